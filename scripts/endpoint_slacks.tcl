# ==============================================================================
# endpoint_slacks.tcl  Setup and hold slack of every timing endpoint
# ==============================================================================

# Writes the worst setup and hold slack of every endpoint of one mode, at
# each corner, on the given database and parasitics, so that two layouts can
# be compared endpoint by endpoint (scripts/slack_changes.py).
source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(SLACK_DB)
set ::clock_tree_built 1
read_constraints $::env(SLACK_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow typ fast} {
  read_spef -corner $corner $::env(SLACK_SPEF).$corner
}

foreach corner {slow typ fast} {
  foreach {check delay} {setup max hold min} {
    report_checks -corner $corner -path_delay $delay -group_path_count 200000 \
      -endpoint_path_count 1 -format end -digits 3 \
      > $::env(SLACK_OUT)_${corner}_$check.txt
  }
}
