# ==============================================================================
# cts.tcl  Spare cells, clock trees and timing repair
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $pnr_dir/3_place.odb
read_constraints $::env(SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] routing_layers.tcl]

# ==============================================================================
# Spare cells
# ==============================================================================

source [file join [file dirname [info script]] spares.tcl]
detailed_placement

# ==============================================================================
# Clock trees
# ==============================================================================

# Liberty's fanout limit of 8 binds the tree as well, so leaf clusters hold
# eight sinks at most.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

clock_tree_synthesis \
  -buf_list                     $clock_buffers \
  -root_buf                     sg13g2_buf_16 \
  -sink_clustering_size         8 \
  -sink_clustering_max_diameter 60 \
  -max_skew                     0.15 \
  -max_slew                     0.25 \
  -apply_ndr                    none

# ------------------------------------------------------------------------------
# Port registers on short branches
# ------------------------------------------------------------------------------

# The DDR output muxes select on onfi_clk and the host_in_stop flop launches
# its port, so both take their clock ahead of the tree. The flop's offset from
# the tree's mean is listed in the sign-off configuration.
proc move_to_net {inst pin net} {
  set iterm [$inst findITerm $pin]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
  puts "short branch: [$inst getName]/$pin on [$net getName]"
}

# The selects of DQ[3:0] and of DQS with DQ[7:4] sit on either side of the
# clock pad, so each group gets its own buffer.
set onfi_root [[[$block findInst u_pad_onfi_clk] findITerm p2c] getNet]
set select_groups {
  low  {u_ddr_out.u_ddr_dq_0 u_ddr_out.u_ddr_dq_1 u_ddr_out.u_ddr_dq_2 u_ddr_out.u_ddr_dq_3}
  high {u_ddr_out.u_ddr_dqs u_ddr_out.u_ddr_dq_4 u_ddr_out.u_ddr_dq_5 u_ddr_out.u_ddr_dq_6
        u_ddr_out.u_ddr_dq_7}
}
foreach {group names} $select_groups {
  set select_net [odb::dbNet_create $block ddr_select_$group]
  set select_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] \
                       ddr_select_${group}_buffer]
  [$select_buffer findITerm A] connect $onfi_root
  [$select_buffer findITerm X] connect $select_net
  set mux_x 0
  set mux_y 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no DDR output mux $name"
    }
    lassign [$inst getLocation] x y
    set mux_x [expr {$mux_x + $x}]
    set mux_y [expr {$mux_y + $y}]
    move_to_net $inst S $select_net
  }
  $select_buffer setLocation [expr {$mux_x / [llength $names]}] [expr {$mux_y / [llength $names]}]
  $select_buffer setPlacementStatus PLACED
  $select_buffer setDoNotTouch 1
  $select_net setDoNotTouch 1
}

set host_root [[[$block findInst u_pad_host_in_clk] findITerm p2c] getNet]
foreach inst [$block getInsts] {
  if {[string match {u_stop_out.*} [string map {\\ ""} [$inst getName]]]
      && [$inst findITerm CLK] ne "NULL"} {
    move_to_net $inst CLK $host_root
  }
}

# ==============================================================================
# Timing repair behind the tree
# ==============================================================================

# Port budgets follow the tree, so the constraints are read again once it
# stands.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_design

# Hold into the SRAMs needs a margin of 0.1 ns to survive extraction.
set hold_margin 0.10
repair_timing -setup -hold -setup_margin 0.0 -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ==============================================================================
# Reports and results
# ==============================================================================

global_connect
check_supply_pins

estimate_parasitics -placement
report_clock_skew
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end > $pnr_dir/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $pnr_dir/4_cts_hold.rpt

write_db      $pnr_dir/4_1_cts.odb
