# ==============================================================================
# eco.tcl  Repair on the routed database with extracted wires
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $pnr_dir/6_final.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

source [file join [file dirname [info script]] routing_layers.tcl]

# ==============================================================================
# Timing on extracted wires
# ==============================================================================

# The routed stages repaired on estimates. What still misses with the
# extracted wires is repaired here, and only the nets that the repair
# touches are routed again.
read_extracted_parasitics $pnr_dir/7_eco_before.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ==============================================================================
# Repair in place
# ==============================================================================

# Fill and decap give their sites back, and every other cell is locked, so
# that only new and resized cells move in legalization.
remove_fillers
set standing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend standing $inst
  }
}
global_route -start_incremental

# Sign-off's extraction read the worst nets up to 7 % above this one at the
# same corner scaling (run 7), so capacitance and slew are repaired with 10 %
# to spare.
repair_design_all_modes -cap_margin 10 -slew_margin 10

# The routed tree read 232 ps at one leaf buffer's input at the slow corner
# (first trial of this ECO), against the 230 ps clock-path limit, 350 um
# from its sg13g2_buf_16, so the tree is mended once more on the extracted
# wires, aiming 15 % under the limit.
size_clock_drivers [expr {0.85 * $clock_slew_limit}] {} 1
repair_timing -setup -hold -setup_margin 0.0 -hold_margin 0.05

# A resized cell may have grown into its neighbours, so it moves as well.
foreach inst $standing {
  if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}

detailed_placement
foreach inst $standing {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Nets of new and resized cells lose their wires and are routed again.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $changed new or resized cells, [dict size $touched] nets routed again"
global_route -end_incremental

place_decap_and_fill ECO_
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

read_extracted_parasitics $pnr_dir/7_eco.spef
report_clock_properties
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
