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
# SLACK_SPEF is the flow's SPEF, whose copies end in the corner, or a
# sign-off run's parasitics folder, whose files carry the corner's name
set signoff_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
foreach corner {slow typ fast} {
  if {[file isdirectory $::env(SLACK_SPEF)]} {
    read_spef -corner $corner $::env(SLACK_SPEF)/[dict get $signoff_corners $corner].spef
  } else {
    read_spef -corner $corner $::env(SLACK_SPEF).$corner
  }
}

foreach corner {slow typ fast} {
  foreach {check delay} {setup max hold min} {
    report_checks -corner $corner -path_delay $delay -group_path_count 200000 \
      -endpoint_path_count 1 -format end -digits 3 \
      > $::env(SLACK_OUT)_${corner}_$check.txt
  }
}
