# ==============================================================================
# place.tcl  Global placement, scan stitching, repair and legalization
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_db $pnr_dir/2_pdn.odb
read_constraints $::env(SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
set_global_routing_layer_adjustment Metal1-Metal5 0.3

# ------------------------------------------------------------------------------
# Cells instantiated by hand
# ------------------------------------------------------------------------------

# Timing-driven placement removes buffers and resizes cells. The scan-out
# buffers must survive until stitching, and the port cells beside the pads
# keep the size that the port budgets were set for.
set hand_cells {u_scan_out_tie_* u_scan_out_mux_* u_ddr_out.* u_stop_out.*}
foreach inst [$block getInsts] {
  foreach pattern $hand_cells {
    if {[string match $pattern [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

set place_density 0.60
set place_seed    1

global_placement -timing_driven -density $place_density -random_seed $place_seed

# The legalizer fails on the select regions (DPL-0036) and takes the spine's
# partial blockage for a full one, which emptied the spine. Both serve global
# placement alone and are removed before legalization.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
set region_list [open $pnr_dir/3_place_regions.txt w]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $region_list [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
close $region_list
foreach group [$block getGroups] {
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

stitch_scan_chains $pnr_dir/3_place_scan.rpt

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_tie_fanout -separation 2.0
repair_design_all_modes
detailed_placement
optimize_mirroring
check_placement -verbose

# ==============================================================================
# Checks
# ==============================================================================

global_connect
check_supply_pins
check_power_grid -net VDD -error_file $pnr_dir/3_place_vdd.rpt
check_power_grid -net VSS -error_file $pnr_dir/3_place_vss.rpt

estimate_parasitics -placement

# The timer's own list also holds endpoints that only a set_max_delay from an
# unclocked input bounds, and the forwarded clock's output, which its generated
# clock defines, so each one is looked up again.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
check_setup -verbose -unconstrained_endpoints > $pnr_dir/3_place_unconstrained.rpt
set listed [open $pnr_dir/3_place_unconstrained.rpt]
set untimed {}
foreach line [split [read $listed] "\n"] {
  set endpoint [string trim $line]
  if {$endpoint eq "" || [string match Warning:* $endpoint] || $endpoint in $clock_sources} {
    continue
  }
  set pattern [string map {[ \\[ ] \\]} $endpoint]
  set object [expr {[string first / $endpoint] >= 0 \
                      ? [get_pins -quiet $pattern] : [get_ports -quiet $pattern]}]
  set timed 0
  if {$object ne ""} {
    foreach path_end [find_timing_paths -to $object -path_delay max] {
      if {![$path_end is_unconstrained]} {
        set timed 1
      }
    }
  }
  if {!$timed} {
    lappend untimed $endpoint
  }
}
close $listed
foreach endpoint $untimed {
  puts "unconstrained endpoint: $endpoint"
}
if {[llength $untimed] > 0} {
  error "[llength $untimed] unconstrained endpoints"
}

# ==============================================================================
# Reports and results
# ==============================================================================

report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end > $pnr_dir/3_place_setup.rpt
report_checks -path_delay max -digits 3 > $pnr_dir/3_place_worst.rpt

# Settings that the floorplan check holds to their targets
set tech [ord::get_db_tech]
set settings [open $pnr_dir/3_place.settings w]
puts $settings [format "%-18s %s %s" signal_layers \
  [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] \
  [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]]
puts $settings [format "%-18s %s" place_density $place_density]
set floorplan_report [open $pnr_dir/1_floorplan.rpt]
puts -nonewline $settings [read $floorplan_report]
close $floorplan_report
close $settings

write_db      $pnr_dir/3_place.odb
write_def     $pnr_dir/3_place.def
write_verilog $pnr_dir/3_place.v
