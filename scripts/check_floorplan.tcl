# ==============================================================================
# check_floorplan.tcl  Placed chip against its floorplan and scan targets
# ==============================================================================

set script_dir [file dirname [info script]]
set pdk_ref    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $pdk_ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef $platform/lef/bondpad_70x70.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# The clock walk of the scan flow decides each flop's domain and edge.
source [file join $script_dir .. flow scan.tcl]

# ==============================================================================
# Targets
# ==============================================================================

set target_util_pct    52.0
set start_util_margin  1.0
set placed_util_max    60.0
set keepout_size       200.0
set keepout_rows       5.0
set macro_halo         10.0
set macro_row_cut      5.0
set die_area_max_um2   6325225.0
set monitor_corner     {380.16 2131.92}
set pad_gap_min        5.0
set chain_count        8
set signal_layers      {Metal1 Metal5}
set checked_layers     {Metal1 Metal2 Metal3 Metal4 Metal5}
set side_pad_counts    {west 22 north 21 east 21 south 17}
set enable_fanout_max  8

set failures 0
proc report {name passed text} {
  if {$passed} {
    puts "PASS $name  $text"
  } else {
    puts "FAIL $name  $text"
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc covers {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  return [expr {$ox0 <= $ix0 && $oy0 <= $iy0 && $ox1 >= $ix1 && $oy1 >= $iy1}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Area of a union of boxes, by cutting the plane at every box edge
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cell [list [lindex $xs $i] [lindex $ys $j] [lindex $xs $i+1] [lindex $ys $j+1]]
      foreach box $boxes {
        if {[covers $box $cell]} {
          set area [expr {$area + double([lindex $xs $i+1] - [lindex $xs $i]) \
                                  * ([lindex $ys $j+1] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $area
}

# ==============================================================================
# Flow settings
# ==============================================================================

set settings {}
set settings_file [open $::env(CHECK_SETTINGS)]
foreach line [split [read $settings_file] "\n"] {
  if {[llength $line] >= 2 && ![string match #* $line]} {
    dict set settings [lindex $line 0] [lrange $line 1 end]
  }
}
close $settings_file

proc setting {name} {
  if {![dict exists $::settings $name]} {
    return ""
  }
  return [dict get $::settings $name]
}

# ==============================================================================
# Die and core
# ==============================================================================

set die  [box_list [$block getDieArea]]
set core [box_list [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set die_w [expr {$die_x1 - $die_x0}]
set die_h [expr {$die_y1 - $die_y0}]

report die_square [expr {$die_w == $die_h}] \
  [format "die %.1f x %.1f um" [um $die_w] [um $die_h]]
report die_area [expr {[um $die_w] * [um $die_h] <= $die_area_max_um2}] \
  [format "die %.0f um2, at most %.0f um2" [expr {[um $die_w] * [um $die_h]}] $die_area_max_um2]

# ==============================================================================
# Macros
# ==============================================================================

set big_macros {}
set stack_macros {0 {} 1 {}}
set macro_boxes {}
set macro_faults {}
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macro_count
  set name   [$inst getName]
  set orient [$inst getOrient]
  set box    [box_list [$inst getBBox]]
  lassign [$inst getLocation] x y

  if {$orient ni {R0 MX}} {
    lappend macro_faults "$name is $orient"
  }
  if {$x % 5 != 0 || $y % 5 != 0} {
    lappend macro_faults "$name is off the manufacturing grid"
  }
  if {![covers $core $box]} {
    lappend macro_faults "$name leaves the core"
  }
  foreach other $macro_boxes {
    if {[overlaps $other $box]} {
      lappend macro_faults "$name overlaps another macro"
    }
  }
  lappend macro_boxes $box

  if {[regexp {u_page_store\.g_bank\\?\[(\d)\\?\]\.u_sram\.u_macro$} $name -> bank]} {
    set expected [expr {$bank & 1 ? "R0" : "MX"}]
    lappend big_macros [list $bank $box]
  } elseif {[regexp {u_page_store\.u_spare(\d)\.u_macro$} $name -> lun]} {
    set expected MX
    dict lappend stack_macros $lun $box
  } elseif {[regexp {(?:u_injector|g_injector\\?\[)(\d)(?:\\?\]\.u_injector)?\.u_list\.u_macro$} $name -> lun]} {
    set expected R0
    dict lappend stack_macros $lun $box
  } else {
    set expected ""
    lappend macro_faults "$name is not a macro of the floorplan"
  }
  if {$expected ne "" && $orient ne $expected} {
    lappend macro_faults "$name is $orient, its row needs $expected"
  }
}

if {$macro_count != 12} {
  lappend macro_faults "$macro_count macros, the floorplan has 12"
}

# Columns: LUN 0 west of LUN 1; rows: bank bits 1 and 0 from south
foreach item $big_macros {
  lassign $item bank box
  foreach other $big_macros {
    lassign $other other_bank other_box
    set same_lun [expr {($bank >> 2) == ($other_bank >> 2)}]
    if {$same_lun && ($bank & 3) < ($other_bank & 3) && [lindex $box 1] >= [lindex $other_box 1]} {
      lappend macro_faults "bank $bank is not south of bank $other_bank"
    }
    if {!$same_lun && ($bank >> 2) == 0 && [lindex $box 2] > [lindex $other_box 0]} {
      lappend macro_faults "bank $bank is not west of bank $other_bank"
    }
  }
}

report macros [expr {[llength $macro_faults] == 0}] \
  [expr {[llength $macro_faults] ? [join [lrange $macro_faults 0 7] "; "] : "12 macros, R0 and MX only, in their rows"}]

# ==============================================================================
# Keep-out
# ==============================================================================

set keepout [list $core_x0 [expr {$core_y1 - round($keepout_size * $dbu)}] \
                  [expr {$core_x0 + round($keepout_size * $dbu)}] $core_y1]
set keepout_faults {}

foreach inst [$block getInsts] {
  if {[overlaps [box_list [$inst getBBox]] $keepout]} {
    lappend keepout_faults "[$inst getName] lies in it"
  }
}

set blocked 0
foreach blockage [$block getBlockages] {
  if {[covers [box_list [$blockage getBBox]] $keepout] && ![$blockage isSoft]} {
    set blocked 1
  }
}
if {!$blocked} {
  lappend keepout_faults "no placement blockage covers it"
}

foreach layer $checked_layers {
  set obstructed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [covers [box_list $box] $keepout]} {
      set obstructed 1
    }
  }
  if {!$obstructed} {
    lappend keepout_faults "no $layer obstruction covers it"
  }
}

proc shape_layers {sbox} {
  if {![$sbox isVia]} {
    return [list [[$sbox getTechLayer] getName]]
  }
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  set layers {}
  foreach via_box [$via getBoxes] {
    lappend layers [[$via_box getTechLayer] getName]
  }
  return $layers
}

set routed_nets 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![overlaps [box_list $sbox] $keepout]} {
        continue
      }
      foreach layer [shape_layers $sbox] {
        if {$layer in $checked_layers} {
          lappend keepout_faults "[$net getName] has a $layer shape in it"
          break
        }
      }
    }
  }
}

# The process monitor's place on the die is fixed for the probe card.
lassign $monitor_corner monitor_x monitor_top
if {abs([um $core_x0] - $monitor_x) > 0.001 || abs([um $core_y1] - $monitor_top) > 0.001} {
  lappend keepout_faults [format "core northwest corner at %.2f %.2f um, the monitor's place is %.2f %.2f um" \
                            [um $core_x0] [um $core_y1] $monitor_x $monitor_top]
}

# Signal wires are not traced by this script, so a routed design fails here
# until the check reads them.
if {$routed_nets > 0} {
  lappend keepout_faults "$routed_nets routed nets, whose wires this check does not read"
}

report keepout [expr {[llength $keepout_faults] == 0}] \
  [expr {[llength $keepout_faults] ? [join [lrange $keepout_faults 0 7] "; "] \
    : [format "%.0f x %.0f um at the core's northwest corner, empty on Metal1 to Metal5" $keepout_size $keepout_size]}]

# ==============================================================================
# Utilization
# ==============================================================================

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![string match sg13g2_fill_* [$master getName]] \
        && ![string match sg13g2_decap_* [$master getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}

# Blocked: each macro with its halo, where no row stands, and the keep-out
# with its row margin, all clipped to the core
proc halo_box {box halo_x halo_y} {
  lassign $box x0 y0 x1 y1
  set dx [expr {round($halo_x * $::dbu)}]
  set dy [expr {round($halo_y * $::dbu)}]
  return [list [expr {max($x0 - $dx, $::core_x0)}] [expr {max($y0 - $dy, $::core_y0)}] \
               [expr {min($x1 + $dx, $::core_x1)}] [expr {min($y1 + $dy, $::core_y1)}]]
}

set blocked_boxes [list [halo_box $keepout $keepout_rows $keepout_rows]]
foreach item $big_macros {
  lappend blocked_boxes [halo_box [lindex $item 1] $macro_halo $macro_row_cut]
}
dict for {lun boxes} $stack_macros {
  foreach box $boxes {
    lappend blocked_boxes [halo_box $box $macro_halo $macro_row_cut]
  }
}

set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set free_area [expr {$core_area - [union_area $blocked_boxes]}]
set placed_util [expr {100.0 * $cell_area / $free_area}]
set start_util [setting start_util_pct]

# The outline is frozen at the size that the target gave at RTL freeze, so a
# larger netlist starts above the target inside it, never below.
report start_utilization \
  [expr {[string is double -strict $start_util] && $start_util >= $target_util_pct - $start_util_margin
         && $start_util <= $placed_util_max}] \
  [format "%s %% of the free area at the floorplan, target %.0f %% at the frozen outline's sizing, at most %.0f %%" \
    $start_util $target_util_pct $placed_util_max]
report placed_utilization \
  [expr {$placed_util >= $target_util_pct - $start_util_margin && $placed_util <= $placed_util_max}] \
  [format "%.1f %% of %.0f um2 free after scan and repair, at most %.0f %%" \
    $placed_util [expr {$free_area / $dbu / $dbu}] $placed_util_max]

# ==============================================================================
# Pads
# ==============================================================================

set signal_sides {
  onfi_       west
  host_out_   north
  host_in_    east
  core_clk    south
  rst_n       south
  spi_        south
  test_mode   south
  scan_en     south
  bist_       south
}

set pad_faults {}
set side_counts {west 0 north 0 east 0 south 0}
set side_pads {west {} north {} east {} south {}}
set bond_pads 0
set corners 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "bondpad_70x70"} {
    incr bond_pads
  }
  if {$master_name eq "sg13g2_Corner"} {
    incr corners
    lassign [box_list [$inst getBBox]] x0 y0 x1 y1
    set corner_name "corner [$inst getName]"
    dict lappend side_pads [expr {$x0 - $die_x0 < $die_x1 - $x1 ? "west" : "east"}] [list $y0 $y1 $corner_name]
    dict lappend side_pads [expr {$y0 - $die_y0 < $die_y1 - $y1 ? "south" : "north"}] [list $x0 $x1 $corner_name]
  }
  if {![string match sg13g2_IOPad* $master_name]} {
    continue
  }
  set name [$inst getName]
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  set distances [list \
    west  [expr {$x0 - $die_x0}] \
    east  [expr {$die_x1 - $x1}] \
    south [expr {$y0 - $die_y0}] \
    north [expr {$die_y1 - $y1}]]
  set side west
  dict for {edge distance} $distances {
    if {$distance < [dict get $distances $side]} {
      set side $edge
    }
  }
  dict incr side_counts $side
  dict lappend side_pads $side [list [expr {$side in {west east} ? $y0 : $x0}] \
                                     [expr {$side in {west east} ? $y1 : $x1}] $name]

  set expected ""
  if {[regexp {^u_pad_(?:io)?v(?:dd|ss)_(west|north|east|south)\d?$} $name -> supply_side]} {
    set expected $supply_side
  } else {
    dict for {prefix prefix_side} $signal_sides {
      if {[string match "u_pad_$prefix*" $name]} {
        set expected $prefix_side
      }
    }
  }
  if {$expected eq ""} {
    lappend pad_faults "$name belongs to no side"
  } elseif {$expected ne $side} {
    lappend pad_faults "$name is on the $side side, not $expected"
  }
}

dict for {side count} $side_pad_counts {
  if {[dict get $side_counts $side] != $count} {
    lappend pad_faults "[dict get $side_counts $side] pads on the $side side, not $count"
  }
  # The side's two corners are listed with its pads.
  set previous_end ""
  foreach pad [lsort -integer -index 0 [dict get $side_pads $side]] {
    lassign $pad start end name
    if {$previous_end ne "" && [um [expr {$start - $previous_end}]] < $pad_gap_min} {
      lappend pad_faults "$name is closer than $pad_gap_min um to its neighbour on the $side side"
    }
    set previous_end $end
  }
}
if {$bond_pads != 81} {
  lappend pad_faults "$bond_pads bond pads for 81 pads"
}
if {$corners != 4} {
  lappend pad_faults "$corners corner cells"
}

report pads [expr {[llength $pad_faults] == 0}] \
  [expr {[llength $pad_faults] ? [join [lrange $pad_faults 0 7] "; "] \
    : "81 pads on their sides, each with a bond pad and fillers between"}]

# ==============================================================================
# Scan chains
# ==============================================================================

# Loads of a net on one pin name, through the buffers and inverter pairs that
# placement and repair may have put on the way
proc net_loads {net pin} {
  set loads {}
  set nets [list [list $net 0]]
  for {set depth 0} {$depth < 64 && [llength $nets] > 0} {incr depth} {
    set next_nets {}
    foreach item $nets {
      lassign $item current inverted
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        # A repair buffer on the way has the scan-out cell's pin name, so
        # only the scan-out cells and flops end a trace.
        set buffer [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}]
        set scan_out [string match u_scan_out_* [$inst getName]]
        if {[[$iterm getMTerm] getName] eq $pin && ($scan_out || !$buffer)} {
          if {!$inverted} {
            lappend loads $iterm
          }
        } elseif {$scan_out} {
          continue
        } elseif {$buffer} {
          set output [output_iterm $inst]
          if {$output ne "NULL"} {
            lappend next_nets [list [$output getNet] \
              [expr {[string match sg13g2_inv_* $master] ? !$inverted : $inverted}]]
          }
        }
      }
    }
    set nets $next_nets
  }
  return $loads
}

set scan_faults {}
# The spare flops (spare_*) are tied off outside every chain and clock tree.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
}

set chained 0
set chain_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set pad [$block findInst [format $scan_in_pad $chain]]
  set out_cell [$block findInst [format $scan_out_cell $chain]]
  if {$pad eq "NULL" || $out_cell eq "NULL"} {
    lappend scan_faults "chain $chain has no scan-in pad or scan-out cell"
    continue
  }
  set net [[$pad findITerm p2c] getNet]
  set flops {}
  set ended 0
  while {$net ne "NULL" && [llength $flops] <= $scan_flops} {
    set out_pin [$out_cell findITerm A]
    if {$out_pin in [net_loads $net A]} {
      set ended 1
      break
    }
    set loads [net_loads $net SCD]
    if {[llength $loads] != 1} {
      break
    }
    set flop [[lindex $loads 0] getInst]
    lappend flops $flop
    set net [[$flop findITerm Q] getNet]
  }
  if {!$ended} {
    lappend scan_faults "chain $chain does not reach [$out_cell getName] ([llength $flops] flops traced)"
    continue
  }
  if {[llength $flops] == 0} {
    lappend scan_faults "chain $chain holds no flop"
    continue
  }
  incr chained [llength $flops]
  lappend chain_lengths [llength $flops]

  set domains {}
  set seen_rising 0
  foreach flop $flops {
    lassign [flop_clock $flop] domain inverted
    if {$domain ni $domains} {
      lappend domains $domain
    }
    if {!$inverted} {
      set seen_rising 1
    } elseif {$seen_rising} {
      lappend scan_faults "chain $chain has falling-edge [$flop getName] after a rising-edge flop"
      break
    }
  }
  if {[llength $domains] != 1} {
    lappend scan_faults "chain $chain mixes the domains $domains"
  }
  if {[regexp $first_stage_pattern [[lindex $flops end] getName]]} {
    lappend scan_faults "chain $chain ends on the synchronizer stage [[lindex $flops end] getName]"
  }
}

if {$chained != $scan_flops} {
  lappend scan_faults "$chained of $scan_flops scan flops are on a chain"
}

# Every scan enable pin is reached from the scan_en pad through buffers and
# inverter pairs alone.
set enable_pad [$block findInst $scan_enable_pad]
set enables {}
if {$enable_pad ne "NULL" && [[$enable_pad findITerm p2c] getNet] ne "NULL"} {
  set enables [net_loads [[$enable_pad findITerm p2c] getNet] SCE]
}
set enable_faults [expr {$scan_flops - [llength $enables]}]
set enable_fanout 0
foreach iterm $enables {
  set enable_fanout [expr {max($enable_fanout, [llength [[$iterm getNet] getITerms]] - 1)}]
}
if {$enable_fanout > $enable_fanout_max} {
  lappend scan_faults "a scan enable net drives $enable_fanout pins, more than $enable_fanout_max"
}
if {$enable_faults > 0} {
  lappend scan_faults "$enable_faults scan enable pins are not driven from $scan_enable_pad"
}

report scan_chains [expr {[llength $scan_faults] == 0}] \
  [expr {[llength $scan_faults] ? [join [lrange $scan_faults 0 7] "; "] \
    : "$chain_count chains of [join $chain_lengths /] flops, one domain each, largest scan enable fanout $enable_fanout"}]

# ==============================================================================
# Routing layers
# ==============================================================================

report signal_layers [expr {[setting signal_layers] eq $signal_layers}] \
  "signals on [join [setting signal_layers] -], target [join $signal_layers -]"

# ==============================================================================
# Verdict
# ==============================================================================

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
