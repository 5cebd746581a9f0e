# ==============================================================================
# eco_shift.tcl  Shift hold repair on the routed database with extracted wires
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] eco_steps.tcl]

read_db $pnr_dir/7_1_eco.odb

# The clock tree stage repairs shift hold on placement estimates, which give
# the paths from the scan-in pins to the chain heads up to 0.3 ns more hold
# slack than the extracted wires: these paths run from the pads across the
# core to flops whose clock, behind clock gates, arrives late. Shift hold is
# therefore repaired once more here, in a session of its own under the shift
# constraints, on the routed wires. The functional repair comes first, so
# that nothing after this stage changes these paths.
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] routing_layers.tcl]

# This extraction reads shift hold up to 19 ps above sign-off's at the chain
# heads (runs/route_08_shift_eco.rst), so the repair aims 50 ps past zero at
# every corner.
set shift_eco_hold_margin 0.05

# The worst shift hold path of each corner, and the one from each scan-in pin
proc report_shift_hold {report} {
  set lines {}
  foreach corner {slow typ fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner \
                    -group_path_count 1 -endpoint_count 1 -sort_by_slack] {
      set line [format "%s worst %.3f %s" $corner [get_property $path slack] \
                  [get_full_name [get_property $path endpoint]]]
      puts "shift hold: $line"
      lappend lines $line
    }
    for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
      foreach path [find_timing_paths -from [get_ports "host_in_data\[$chain\]"] -path_delay min \
                      -corner $corner -group_path_count 1 -endpoint_count 1 -sort_by_slack] {
        lappend lines [format "%s chain %d %.3f %s" $corner $chain [get_property $path slack] \
                         [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  set file [open $report w]
  puts $file [join $lines \n]
  close $file
  foreach corner {slow typ fast} {
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end >> $report
  }
}

read_extracted_parasitics $pnr_dir/7_2_eco_shift_before.spef
report_shift_hold $pnr_dir/7_2_eco_shift_before.rpt

# ==============================================================================
# Repair in place
# ==============================================================================

eco_open

# Every end that misses the margin at some corner takes a delay cell at its
# scan data input, placed at the pin, and the ends are timed again, up to six
# rounds. The new net is a stub at the pin and is timed without wire. The
# cells are placed one by one, since the timing repair pads ends well past
# their need on these paths. Only scan data inputs are mended: the functional
# modes do not select them, so the functional timing keeps its repair.
proc shift_hold_misses {margin} {
  set misses [dict create]
  foreach corner {slow typ fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                    -group_path_count 10000 -endpoint_count 1] {
      set name [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $misses $name] || $slack < [dict get $misses $name]} {
        dict set misses $name $slack
      }
    }
  }
  return $misses
}

set delay_cells 0
set unmended {}
for {set round 0} {$round < 6} {incr round} {
  set misses [shift_hold_misses $shift_eco_hold_margin]
  set mended 0
  set unmended {}
  dict for {name slack} $misses {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [get_property $pin lib_pin_name] ne "SCD"} {
      lappend unmended [format "%s %.3f" $name $slack]
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -location [pin_location $pin] \
      -buffer_name shift_eco_delay_$delay_cells -net_name shift_eco_delayed_$delay_cells
    $inst setDoNotTouch $kept
    puts [format "shift eco round %d: %.3f ns at %s, one delay cell" $round $slack $name]
    incr delay_cells
    incr mended
  }
  if {$mended == 0} {
    break
  }
}
foreach miss $unmended {
  puts "shift eco: not a scan data input, left as it is: $miss"
}
if {$mended > 0} {
  puts "shift eco: ends still under the margin after six rounds"
}

set added [eco_changed_cells]
foreach inst $added {
  $inst setDoNotTouch 1
}
puts "shift eco: $delay_cells delay cells, [llength $added] new or resized cells"

eco_close 7_2_eco_shift SHIFT_ECO_

# ==============================================================================
# Views and timing
# ==============================================================================

# Written ahead of extraction, which drops the router's patches.
write_db      $pnr_dir/7_eco.odb
write_def     $pnr_dir/7_eco.def
write_verilog $pnr_dir/7_eco.v

read_extracted_parasitics $pnr_dir/7_eco.spef
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
report_shift_hold $pnr_dir/7_eco_shift_hold.rpt
