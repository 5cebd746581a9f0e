# ==============================================================================
# hold_shift.tcl  Hold repair under the scan shift constraints
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $pnr_dir/4_1_cts.odb

# The scan inputs reach the first flop of each chain from their pads, and the
# chain links reach their next flop's scan data pin, which the functional
# constraints leave untimed, so hold is repaired once more in a session of its
# own under the shift constraints.
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]

set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

estimate_parasitics -placement
report_worst_slack -min -digits 3
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] 1
}
# The shift paths get no repair after this one, while the routed wires and
# the later functional repairs moved their hold by up to 0.17 ns at the fast
# corner in sign-off run 5, so they keep a wider margin than the functional
# paths. Only scan paths are left to repair here, since the D checks are off
# in shift mode, so the margin costs no functional path any delay.
set shift_hold_margin 0.25
repair_timing -hold -hold_margin $shift_hold_margin

# The functional repairs that follow see no hold check on these paths and
# would take the new buffers out again.
set added 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
    incr added
  }
}
puts "shift hold: $added new cells kept"
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

write_db  $pnr_dir/4_cts.odb
write_def $pnr_dir/4_cts.def
