# ==============================================================================
# hold_shift.tcl  Hold repair under the scan shift constraints
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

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
# The scan-in pins reach the chain heads over long pad nets, and a head
# behind a clock gate sees its clock up to 0.3 ns after the tree's mean, so
# placement estimates give these paths more hold slack than the extracted
# wires. Each chain head therefore takes two delay cells ahead of its scan
# input before the repair, and what the extracted wires still show is mended
# on the routed database (eco_shift.tcl). A wider margin for every scan path
# would pad nearly every chain link, since consecutive flops sit on different
# leaves of the tree.
set shift_hold_margin 0.10
set block [ord::get_db_block]

# Repair buffers may stand between a scan-in pad and its chain head, so the
# head is found forward from the pad through buffers and delay cells.
proc chain_head {pad} {
  set work [list [[$pad findITerm p2c] getNet]]
  set heads {}
  while {[llength $work] > 0} {
    set work [lassign $work net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend heads $inst
      } elseif {[regexp {^sg13g2_(buf_\d+|dlygate\w+)$} $master]} {
        lappend work [[$inst findITerm X] getNet]
      }
    }
  }
  if {[llength $heads] != 1} {
    error "scan-in pad [$pad getName] reaches [llength $heads] chain heads"
  }
  return [lindex $heads 0]
}

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set head [chain_head [$block findInst [format $scan_in_pad $chain]]]
  lassign [$head getLocation] head_x head_y

  # A port register at a chain head keeps its own cell and place, but its
  # scan input may take the delay cells.
  set kept [$head isDoNotTouch]
  $head setDoNotTouch 0
  foreach stage {a b} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 \
      -load_pins [get_pins "[$head getName]/SCD"] \
      -location [list [expr {double($head_x) / [$block getDbUnitsPerMicron]}] \
                      [expr {double($head_y) / [$block getDbUnitsPerMicron]}]] \
      -buffer_name scan_in_delay_${chain}_$stage -net_name scan_in_delayed_${chain}_$stage
  }
  $head setDoNotTouch $kept
}
puts "shift hold: two delay cells ahead of each of $scan_chain_count chain heads"

# The host_in_stop flop's output also starts a chain link, and a hold buffer
# there would delay the port, so its output net is left alone. The flop is
# clocked ahead of the tree, so its link takes a delay cell at the next
# flop's scan input instead.
set held_nets {}
set link_delays 0
foreach inst [$block getInsts] {
  if {[string match {u_stop_out.*} [string map {\\ ""} [$inst getName]]] && [$inst findITerm Q] ne "NULL"} {
    set net [[$inst findITerm Q] getNet]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ne "SCD"} {
        continue
      }
      set next [$iterm getInst]
      lassign [$next getLocation] next_x next_y
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 \
        -load_pins [get_pins "[$next getName]/SCD"] \
        -location [list [expr {double($next_x) / [$block getDbUnitsPerMicron]}] \
                        [expr {double($next_y) / [$block getDbUnitsPerMicron]}]] \
        -buffer_name stop_link_delay_$link_delays -net_name stop_link_delayed_$link_delays
      incr link_delays
    }
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "shift hold: $link_delays delay cells on the host_in_stop flop's scan links"
repair_timing -hold -hold_margin $shift_hold_margin
foreach net $held_nets {
  $net setDoNotTouch 0
}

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
