# ==============================================================================
# floorplan.tcl  Die, core, pad ring, macros, keep-out and scan flops
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_verilog $::env(NETLIST)
link_design $top_module

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================================
# Sizes
# ==============================================================================

# Pad ring depth, die edge inwards
set seal_zone     70.0
set bond_pad      70.0
set pad_depth     180.0
set pad_width     80.0
set corner_size   180.0
set ring_zone     60.0
set pad_gap_min   5.0
set west_pads     22

# Macro arrangement
set macro_halo    10.0
set row_cut_y     5.0
set channel       100.0
set spine         120.0
set short_channel 60.0
set stack_setback 40.0
set keepout_size  200.0
set keepout_rows  5.0

# Target share of the free core area taken by standard cells
set target_util   0.52

set big_master   [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set small_master [[ord::get_db] findMaster RM_IHPSG13_1P_256x32_c2_bm_bist]
set big_w   [expr {[$big_master getWidth] / double($dbu)}]
set big_h   [expr {[$big_master getHeight] / double($dbu)}]
set small_w [expr {[$small_master getWidth] / double($dbu)}]
set small_h [expr {[$small_master getHeight] / double($dbu)}]

# ------------------------------------------------------------------------------
# Macro places
# ------------------------------------------------------------------------------

# Band rows from south: row 1 MX, C1, row 2 R0, back to back, row 3 MX, C2,
# row 4 R0. The macros' pins are on their bottom edge, so MX turns them up
# into the channel above and every channel sees the pins of the rows on both
# sides. The small stacks stand on the band on either side of the spine exit,
# set back from the spine's edges so that the buses leaving the spine have
# room to turn, spare SRAM below and position list above, facing each other
# across the short channel.
set band_w [expr {2 * $macro_halo + 2 * $big_w + $spine}]

proc macro_places {band_x band_y} {
  global macro_halo channel spine short_channel stack_setback big_w big_h small_w small_h
  set spine_x  [expr {$band_x + $macro_halo + $big_w}]
  set band_top [expr {$band_y + 4 * $big_h + 2 * $channel + $macro_halo}]
  set row_y [list \
    $band_y \
    [expr {$band_y + $big_h + $channel}] \
    [expr {$band_y + 2 * $big_h + $channel + $macro_halo}] \
    [expr {$band_y + 3 * $big_h + 2 * $channel + $macro_halo}]]
  set row_orient {MX R0 MX R0}
  set places {}
  for {set bank 0} {$bank < 8} {incr bank} {
    set lun [expr {($bank >> 2) & 1}]
    set row [expr {$bank & 3}]
    set x [expr {$lun ? $spine_x + $spine : $spine_x - $big_w}]
    lappend places [list bank $bank $x [lindex $row_y $row] $big_w $big_h [lindex $row_orient $row]]
  }
  for {set lun 0} {$lun < 2} {incr lun} {
    set x [expr {$lun ? $spine_x + $spine + $stack_setback : $spine_x - $small_w - $stack_setback}]
    set y [expr {$band_top + $macro_halo}]
    lappend places [list spare $lun $x $y $small_w $small_h MX]
    lappend places [list list $lun $x [expr {$y + $small_h + $short_channel}] $small_w $small_h R0]
  }
  return $places
}

# ------------------------------------------------------------------------------
# Blocked area: SRAMs with their halos, keep-out with its row margin
# ------------------------------------------------------------------------------

# Area of a union of boxes {x0 y0 x1 y1}, by a grid on their edges
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 <= $xa && $xb <= $x1 && $y0 <= $ya && $yb <= $y1} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

# The band stands on the core's south edge, so its halo stops there.
set macro_area 0.0
set halo_boxes {}
foreach place [macro_places 0.0 0.0] {
  lassign $place kind index x y w h orient
  set macro_area [expr {$macro_area + $w * $h}]
  lappend halo_boxes [list [expr {$x - $macro_halo}] [expr {max(0.0, $y - $row_cut_y)}] \
                           [expr {$x + $w + $macro_halo}] [expr {$y + $h + $row_cut_y}]]
}
set halo_area    [expr {[union_area $halo_boxes] - $macro_area}]
set keepout_area [expr {($keepout_size + $keepout_rows) ** 2}]
set blocked_area [expr {$macro_area + $halo_area + $keepout_area}]

# ------------------------------------------------------------------------------
# Standard-cell area of the netlist
# ------------------------------------------------------------------------------

# Flops count at the size of the scan flops that replace them below.
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  if {[dict exists $scan_flop_map [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_flop_map [$master getName]]]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr cell_count
}

# ------------------------------------------------------------------------------
# Core and die
# ------------------------------------------------------------------------------

set site_w 0.48
set row_h  3.78

set core_side [expr {sqrt($cell_area / $target_util + $blocked_area)}]
set core_side [expr {max($core_side, $band_w)}]
set core_w [expr {ceil($core_side / $site_w) * $site_w}]
set core_h [expr {ceil($core_side / $row_h) * $row_h}]

set margin_min [expr {$seal_zone + $bond_pad + $pad_depth + $ring_zone}]
set core_die   [expr {max($core_w, $core_h) + 2 * $margin_min}]
set pad_die    [expr {2 * ($seal_zone + $bond_pad + $corner_size) \
                          + $west_pads * $pad_width + ($west_pads + 1) * $pad_gap_min}]

# The outline was frozen at the pad ring's size, which the specification's
# die area bounds, so a netlist that would ask for a larger core at the
# starting utilization fills the frozen core more densely instead.
set die_size   [expr {ceil($pad_die)}]

# The process monitor keeps its place on the die from one netlist to the
# next, so the probe card carries over. The core's northwest corner, which
# holds the keep-out, is therefore fixed on the die, as far northwest as the
# pad ring allows on the site and row grids, and the core grows south and
# east from it.
set monitor_x    380.16
set monitor_top  2131.92

# Where the pad ring sets the die, the core takes at most the room that the
# fixed corner leaves to the south and east, and utilization then rises a
# little above its target.
set room_w [expr {floor(($die_size - $margin_min - $monitor_x) / $site_w + 1e-6) * $site_w}]
set room_h [expr {floor(($monitor_top - $margin_min) / $row_h + 1e-6) * $row_h}]
set core_w [expr {min($core_w, $room_w)}]
set core_h [expr {min($core_h, $room_h)}]
set core_x $monitor_x
set core_y [expr {$monitor_top - $core_h}]
foreach {side depth} [list west $core_x south $core_y \
                           east [expr {$die_size - $core_x - $core_w}] \
                           north [expr {$die_size - $monitor_top}]] {
  if {$depth < $margin_min} {
    error [format "the core leaves %.2f um to the %s die edge, under %.0f um" $depth $side $margin_min]
  }
}

set free_area [expr {$core_w * $core_h - $blocked_area}]

initialize_floorplan \
  -die_area  [list 0 0 $die_size $die_size] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_w}] [expr {$core_y + $core_h}]] \
  -site CoreSite

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------

# Metal1 to Metal5 on the cell grid, not on the pitches of the technology file.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ==============================================================================
# Pads, macros, keep-out
# ==============================================================================

source [file join [file dirname [info script]] pads.tcl]
source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] keepout.tcl]

# ==============================================================================
# Scan flops
# ==============================================================================

scan_replace_flops

# ==============================================================================
# Placement regions
# ==============================================================================

# Groups hold instances, so the region follows the scan swap.
source [file join [file dirname [info script]] regions.tcl]

# ==============================================================================
# Port cells beside their pads
# ==============================================================================

# The DDR output muxes, the host_in_stop flop and the scan-out cells time the
# ports, so each is fixed on the row site nearest its pad, on the core edge
# that faces it, before placement can draw it inwards. The flop is placed at
# the size of its scan flop.
set port_cells {
  u_pad_onfi_dq_0        {u_ddr_out.u_ddr_dq_0}
  u_pad_onfi_dq_1        {u_ddr_out.u_ddr_dq_1}
  u_pad_onfi_dq_2        {u_ddr_out.u_ddr_dq_2}
  u_pad_onfi_dq_3        {u_ddr_out.u_ddr_dq_3}
  u_pad_onfi_dq_4        {u_ddr_out.u_ddr_dq_4}
  u_pad_onfi_dq_5        {u_ddr_out.u_ddr_dq_5}
  u_pad_onfi_dq_6        {u_ddr_out.u_ddr_dq_6}
  u_pad_onfi_dq_7        {u_ddr_out.u_ddr_dq_7}
  u_pad_onfi_dqs         {u_ddr_out.u_ddr_dqs}
  u_pad_host_in_stop     {u_stop_out.*}
  u_pad_host_out_data_0  {u_scan_out_mux_0 u_scan_out_tie_0}
  u_pad_host_out_data_1  {u_scan_out_mux_1 u_scan_out_tie_1}
  u_pad_host_out_data_2  {u_scan_out_mux_2 u_scan_out_tie_2}
  u_pad_host_out_data_3  {u_scan_out_mux_3 u_scan_out_tie_3}
  u_pad_host_out_data_4  {u_scan_out_mux_4 u_scan_out_tie_4}
  u_pad_host_out_data_5  {u_scan_out_mux_5 u_scan_out_tie_5}
  u_pad_host_out_data_6  {u_scan_out_mux_6 u_scan_out_tie_6}
  u_pad_host_out_data_7  {u_scan_out_mux_7 u_scan_out_tie_7}
}

# Row site nearest to a point, for a cell of the given width
proc nearest_site {x y width} {
  set best ""
  set best_distance ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    if {[$box xMax] - [$box xMin] < $width} {
      continue
    }
    set site_x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
    set site_x [expr {max([$box xMin], min($site_x, [$box xMax] - $width))}]
    set distance [expr {abs($site_x - $x) + abs([$box yMin] - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best [list $site_x [$box yMin] [$row getOrient]]
      set best_distance $distance
    }
  }
  return $best
}

set core_box [$block getCoreArea]
set port_cell_count 0
foreach {pad_name patterns} $port_cells {
  set pad [$block findInst $pad_name]
  set pad_box [$pad getBBox]
  set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
  set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
  set target_x [expr {min(max($pad_x, [$core_box xMin]), [$core_box xMax])}]
  set target_y [expr {min(max($pad_y, [$core_box yMin]), [$core_box yMax])}]
  foreach pattern $patterns {
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]]} {
        continue
      }
      set width [[$inst getMaster] getWidth]
      lassign [nearest_site [expr {$target_x - $width / 2}] $target_y $width] site_x site_y orient
      $inst setOrient $orient
      $inst setLocation $site_x $site_y
      $inst setPlacementStatus FIRM
      # The next cell of the same pad goes beside this one.
      set target_x [expr {$target_x < ([$core_box xMin] + [$core_box xMax]) / 2 \
                            ? $site_x + $width * 3 / 2 : $site_x - $width / 2}]
      incr port_cell_count
    }
  }
}
if {$port_cell_count < 18} {
  error "only $port_cell_count port cells found beside their pads"
}

# The constraints may name scan pins, so they are read once the scan flops
# are in.
read_constraints $::env(SDC)

# ==============================================================================
# Report and save
# ==============================================================================

# Free area as the rows measure it, after the macro and keep-out cuts
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}

set report [open $pnr_dir/1_floorplan.rpt w]
foreach {name value} [list \
    standard_cells   $cell_count \
    cell_area_um2    [format %.0f $cell_area] \
    blocked_area_um2 [format %.0f $blocked_area] \
    macro_area_um2   [format %.0f $macro_area] \
    halo_area_um2    [format %.0f $halo_area] \
    keepout_area_um2 [format %.0f $keepout_area] \
    band_width_um    [format %.2f $band_w] \
    strip_um         [format %.2f [expr {($core_w - $band_w) / 2.0}]] \
    core_um          [format "%.2f x %.2f" $core_w $core_h] \
    core_origin_um   [format "%.2f %.2f" $core_x $core_y] \
    keepout_um       [format "%.2f %.2f %.2f %.2f" $core_x [expr {$monitor_top - $keepout_size}] \
                        [expr {$core_x + $keepout_size}] $monitor_top] \
    ring_zone_um     [format "west %.2f east %.2f south %.2f north %.2f" \
                        [expr {$core_x - $margin_min + $ring_zone}] \
                        [expr {$die_size - $core_x - $core_w - $margin_min + $ring_zone}] \
                        [expr {$core_y - $margin_min + $ring_zone}] \
                        [expr {$die_size - $monitor_top - $margin_min + $ring_zone}]] \
    die_from_core_um [format %.2f $core_die] \
    die_from_pads_um [format %.2f $pad_die] \
    die_um           [format %.0f $die_size] \
    free_area_um2    [format %.0f $free_area] \
    start_util_pct   [format %.2f [expr {100.0 * $cell_area / $free_area}]] \
    row_area_um2     [format %.0f $row_area] \
    row_util_pct     [format %.2f [expr {100.0 * $cell_area / $row_area}]] \
    target_util_pct  [format %.2f [expr {100.0 * $target_util}]]] {
  puts $report [format "%-18s %s" $name $value]
  puts [format "floorplan %-18s %s" $name $value]
}
close $report

write_db  $pnr_dir/1_floorplan.odb
write_def $pnr_dir/1_floorplan.def
