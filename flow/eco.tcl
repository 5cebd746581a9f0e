# ==============================================================================
# eco.tcl  Routed-database ECO for the last sign-off misses
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $pnr_dir/6_final.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] routing_layers.tcl]

# The fill cells near an edit give their sites back and are placed again at
# the end. Every other cell stays where it is.

proc free_sites_near {inst reach_um} {
  set block [ord::get_db_block]
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  lassign [$inst getLocation] x y
  set freed 0
  foreach other [$block getInsts] {
    set master [[$other getMaster] getName]
    if {![string match sg13g2_fill_* $master] && ![string match sg13g2_decap_* $master]} {
      continue
    }
    lassign [$other getLocation] ox oy
    if {abs($ox - $x) <= $reach && abs($oy - $y) <= $reach} {
      odb::dbInst_destroy $other
      incr freed
    }
  }
  return $freed
}

# ==============================================================================
# host_in_stop flop clock
# ==============================================================================

# The flop takes host_clk from the pad net, about 900 um of wire from the
# clock pad, and sign-off read 219 ps of slew at its clock pin against 150.
# A buffer beside the flop drives the pin alone.
set stop_flop ""
foreach inst [$block getInsts] {
  if {[string match {u_stop_out.*} [string map {\\ ""} [$inst getName]]]
      && [$inst findITerm CLK] ne "NULL"} {
    set stop_flop $inst
  }
}
if {$stop_flop eq ""} {
  error "eco: no host_in_stop flop"
}
set clock_pin [$stop_flop findITerm CLK]
set clock_net [$clock_pin getNet]
lassign [$stop_flop getLocation] flop_x flop_y
puts "eco: [free_sites_near $stop_flop 20.0] fill cells taken out beside [$stop_flop getName]"

set standing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend standing $inst
  }
}
global_route -start_incremental

$stop_flop setDoNotTouch 0
set stop_buffer [insert_buffer -buffer_cell sg13g2_buf_4 \
  -load_pins [get_pins -of_objects [get_cells [$stop_flop getName]] -filter "name == CLK"] \
  -location [list [expr {double($flop_x) / $dbu}] [expr {double($flop_y) / $dbu}]] \
  -buffer_name stop_clock_buffer -net_name stop_clock]
$stop_flop setDoNotTouch 1
set touched [list $clock_net [$clock_pin getNet]]

# ==============================================================================
# Legalize, route the touched nets again
# ==============================================================================

detailed_placement
foreach inst $standing {
  $inst setPlacementStatus PLACED
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

filler_placement -prefix ECO_FILLER_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_supply_pins

detailed_route \
  -bottom_routing_layer Metal1 \
  -top_routing_layer    Metal5 \
  -output_drc           $pnr_dir/7_eco_drc.rpt \
  -droute_time_limit    3600 \
  -verbose              1

check_placement -verbose
check_antennas

# ==============================================================================
# Views and timing
# ==============================================================================

# Written ahead of extraction, which drops the router's patches.
write_db      $pnr_dir/7_eco.odb
write_def     $pnr_dir/7_eco.def
write_verilog $pnr_dir/7_eco.v

set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_clock_properties
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
