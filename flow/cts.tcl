# ==============================================================================
# cts.tcl  Spare cells, clock trees and timing repair
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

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
# Clock roots beside the pads
# ==============================================================================

# Each clock pad drives one sg13g2_buf_16 on the core edge in front of it and
# nothing else, so the pad's weak output sees a few microns of wire and the
# tree starts from a strong driver. Every load of the pad net moves behind it.
proc pad_centre {pad} {
  set box [$pad getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set core_box [$block getCoreArea]
set core_x0 [expr {[$core_box xMin] / double($dbu)}]
set core_y0 [expr {[$core_box yMin] / double($dbu)}]
set core_x1 [expr {[$core_box xMax] / double($dbu)}]
set core_y1 [expr {[$core_box yMax] / double($dbu)}]

set clock_pads {
  core u_pad_core_clk
  onfi u_pad_onfi_clk
  host u_pad_host_in_clk
}
set clock_roots [dict create]
foreach {clock pad_name} $clock_pads {
  set pad [$block findInst $pad_name]
  set pad_net [[$pad findITerm p2c] getNet]
  set loads {}
  set held {}
  foreach iterm [$pad_net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $pad} {
      continue
    }
    lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  lassign [pad_centre $pad] pad_x pad_y
  set root_x [expr {min(max($pad_x, $core_x0 + 2.0), $core_x1 - 12.0)}]
  set root_y [expr {min(max($pad_y, $core_y0 + 2.0), $core_y1 - 6.0)}]
  set root [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $loads] \
              -location [list $root_x $root_y] \
              -buffer_name ${clock}_clock_root -net_name ${clock}_clock_trunk]
  set root [$block findInst [get_full_name $root]]
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  dict set clock_roots $clock $root
  puts [format "clock root %s: %s at %.1f %.1f um, %d loads" \
          $clock [$root getName] $root_x $root_y [llength $loads]]
}
detailed_placement
dict for {clock root} $clock_roots {
  $root setPlacementStatus FIRM
}

# ==============================================================================
# Clock trees
# ==============================================================================

# Liberty's fanout limit of 8 binds the tree as well, so leaf clusters hold
# eight sinks at most. The leaves aim below the constraints' clock-path slew
# limit, which leaves room for the routed wires.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

clock_tree_synthesis \
  -buf_list                     $clock_buffers \
  -root_buf                     sg13g2_buf_16 \
  -sink_clustering_size         8 \
  -sink_clustering_max_diameter 60 \
  -max_skew                     0.15 \
  -max_slew                     0.20 \
  -apply_ndr                    none

# Spare flops held
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_flop$} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# ==============================================================================
# Port branches
# ==============================================================================

# The registers that time the ONFI ports, the DDR output mux selects and the
# host_in_stop flop hang on branches of one buffer below their clock root,
# which the tree's depth would otherwise spread by the width of the domain.
proc move_to_net {inst pin net} {
  set iterm [$inst findITerm $pin]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
}

proc root_net {clock} {
  return [[[dict get $::clock_roots $clock] findITerm X] getNet]
}

# A cell of the port branches is created from its input net, placed, and kept
# out of repair; its output net is returned. The nets are kept out of repair
# only once every branch is connected, since a held net takes no new pins.
set branch_nets {}
proc branch_cell {master name source location} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  [$cell findITerm A] connect $source
  [$cell findITerm [expr {[$cell findITerm X] ne "NULL" ? "X" : "Y"}]] connect $net
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  $cell setDoNotTouch 1
  lappend ::branch_nets $net
  return $net
}

# One buffer, or an inverter for falling-edge sinks, drives a group of sinks
# from the root, placed at their centre, behind an optional chain of delay
# buffers beside it.
proc branch {name master source sinks {delay_cells {}}} {
  set sum_x 0
  set sum_y 0
  foreach {inst pin} $sinks {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [expr {[llength $sinks] / 2}]
  set centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set index 0
  foreach delay_master $delay_cells {
    set source [branch_cell $delay_master ${name}_delay_$index $source $centre]
    incr index
  }
  set net [branch_cell $master ${name}_buffer $source $centre]
  foreach {inst pin} $sinks {
    move_to_net $inst $pin $net
  }
  puts "port branch $name: $count sinks, [llength $delay_cells] delay cells"
}

# The ONFI root also drives the top of its tree, so the ONFI branches share
# one buffer below it, which keeps the root within the fanout limit of 8.
set onfi_branch_net [branch_cell sg13g2_buf_16 onfi_port_root [root_net onfi] \
                       [[dict get $clock_roots onfi] getLocation]]

# ------------------------------------------------------------------------------
# DDR output mux selects
# ------------------------------------------------------------------------------

# The selects of DQ[3:0] and of DQS with DQ[7:4] sit on either side of the
# clock pad, so each group gets its own buffer.
set select_groups {
  low  {u_ddr_out.u_ddr_dq_0 u_ddr_out.u_ddr_dq_1 u_ddr_out.u_ddr_dq_2 u_ddr_out.u_ddr_dq_3}
  high {u_ddr_out.u_ddr_dqs u_ddr_out.u_ddr_dq_4 u_ddr_out.u_ddr_dq_5 u_ddr_out.u_ddr_dq_6
        u_ddr_out.u_ddr_dq_7}
}
foreach {group names} $select_groups {
  set sinks {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no DDR output mux $name"
    }
    lappend sinks $inst S
  }
  branch ddr_select_$group sg13g2_buf_8 $onfi_branch_net $sinks
}

# The DDR muxes drive their pads' inputs over the ring zone, and the weakest
# reached 239 ps of slew there at the slow corner (run 5). A buffer beside
# each mux drives the pad instead, the same for DQ and DQS, so the DQ to DQS
# window keeps its balance.
foreach name [concat {*}[dict values $select_groups]] {
  set mux [$block findInst $name]
  set pad_input [lindex [lmap iterm [[[$mux findITerm X] getNet] getITerms] {
    expr {[[$iterm getInst] getName] ne $name ? $iterm : [continue]}
  }] 0]
  set pad [$pad_input getInst]
  $mux setDoNotTouch 0
  $pad setDoNotTouch 0
  lassign [$mux getLocation] mux_x mux_y
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 \
                -load_pins [get_pins "[$pad getName]/[[$pad_input getMTerm] getName]"] \
                -location [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu}]] \
                -buffer_name ${name}_drive -net_name ${name}_pad]
  [$block findInst [get_full_name $buffer]] setDoNotTouch 1
  $mux setDoNotTouch 1
  $pad setDoNotTouch 1
}

# ------------------------------------------------------------------------------
# ONFI port registers
# ------------------------------------------------------------------------------

# The registers that the data and command pads reach through logic alone are
# found forward from the pads, then cut into groups of eight from south to
# north along the west edge.
set port_pads {}
foreach inst [$block getInsts] {
  if {[regexp {^u_pad_onfi_(dq_\d|ale|cle|wr_n|ce_n_\d)$} [$inst getName]]} {
    lappend port_pads $inst
  }
}
# Registers are found from a net through logic alone: forward to the data
# pins that it reaches, or backward to the registers that drive it.
proc registers_through_logic {nets direction} {
  set found {}
  set seen [dict create]
  set work $nets
  while {[llength $work] > 0} {
    set work [lassign $work net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![[$inst getMaster] isCore]} {
        continue
      }
      if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
        if {($direction eq "backward" || [[$iterm getMTerm] getName] eq "D") && $inst ni $found} {
          lappend found $inst
        }
        continue
      }
      foreach next [$inst getITerms] {
        if {($direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal])
            && [$next getNet] ne "NULL"} {
          lappend work [$next getNet]
        }
      }
    }
  }
  return $found
}

set pad_nets {}
set enable_nets {}
foreach pad $port_pads {
  lappend pad_nets [[$pad findITerm p2c] getNet]
  set enable [$pad findITerm c2p_en]
  if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
    lappend enable_nets [$enable getNet]
  }
}
# The DQ drivers' enable register times the DQ outputs and joins them.
set port_registers [registers_through_logic $pad_nets forward]
foreach inst [registers_through_logic $enable_nets backward] {
  if {$inst ni $port_registers} {
    lappend port_registers $inst
  }
}

if {[llength $port_registers] < 22} {
  error "only [llength $port_registers] ONFI port registers found"
}

# Falling-edge registers take their clock through an inverter of the tree,
# so their branches start with an inverter in place of the buffer.
set edge_registers [dict create rise {} fall {}]
foreach inst $port_registers {
  lassign [flop_clock $inst] domain inverted
  dict lappend edge_registers [expr {$inverted ? "fall" : "rise"}] $inst
}
set branch_cells {rise sg13g2_buf_8 fall sg13g2_inv_8}

# The input pad passes the falling CLK edge later than the rising one, 0.72
# against 0.13 ns at the slow corner with the board's driver, so the
# falling-edge registers stand about 0.6 ns behind balanced rising-edge ones.
# Both sit near the mean of the domain's tree once the rising-edge branches
# start with four lightly loaded sg13g2_buf_1, about 0.43 ns at the slow
# corner, placed with their branch buffer. Each edge of that chain stays
# near 50 ps, far inside the clock-path slew limit.
set branch_delays {rise {sg13g2_buf_1 sg13g2_buf_1 sg13g2_buf_1 sg13g2_buf_1} fall {}}

dict for {edge registers} $edge_registers {
  set by_height [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
  }}} $registers]
  set groups [expr {([llength $by_height] + 7) / 8}]
  if {$groups == 0} {
    continue
  }
  set per_group [expr {([llength $by_height] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set sinks {}
    foreach inst [lrange $by_height [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]] {
      lappend sinks $inst CLK
    }
    branch onfi_port_${edge}_$group [dict get $branch_cells $edge] $onfi_branch_net $sinks \
      [dict get $branch_delays $edge]
  }
}

# ------------------------------------------------------------------------------
# host_in_stop flop
# ------------------------------------------------------------------------------

# The flop stands beside its pad at the south end of the east side, about
# 900 um from the clock pad, and launches its port, so it gets a buffer of
# its own beside it.
set stop_sinks {}
foreach inst [$block getInsts] {
  if {[string match {u_stop_out.*} [string map {\\ ""} [$inst getName]]]
      && [$inst findITerm CLK] ne "NULL"} {
    if {[lindex [flop_clock $inst] 1]} {
      error "the host_in_stop flop [$inst getName] is clocked on the falling edge"
    }
    lappend stop_sinks $inst CLK
  }
}
branch host_stop sg13g2_buf_4 [root_net host] $stop_sinks
foreach net $branch_nets {
  $net setDoNotTouch 1
}
detailed_placement

# ==============================================================================
# Timing repair behind the tree
# ==============================================================================

# Port budgets follow the tree, so the constraints are read again once it
# stands.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement

# ==============================================================================
# Clock-path slew
# ==============================================================================

# The tree builder aims its leaves at the slew limit, but a small buffer on a
# long trunk wire still missed it
# (run 5: 430 ps at the input of a core trunk buffer at the slow corner).
# The extracted wires read up to 1.3 times the estimate's slew on long tree
# nets (a trial of run 8: 182 against 234 ps), so every tree buffer whose
# loads see more than 60 % of the limit is sized up, or gets a repeater where
# it is already the strongest, here ahead of every hold repair. A change of
# the tree in the ECO moves latencies that the shift hold repair has already
# settled. The tree builds from sg13g2_buf_4 upwards for the same reason.

size_clock_drivers [expr {0.60 * $clock_slew_limit}] {estimate_parasitics -placement} 1

repair_design_all_modes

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
