# ==============================================================================
# macros.tcl  Page store band and small macro stacks
# ==============================================================================

# ------------------------------------------------------------------------------
# Band geometry
# ------------------------------------------------------------------------------

# Rows from south: row 1 MX, C1, row 2 R0, back to back, row 3 MX, C2, row 4 R0.
# The macros' pins are on their bottom edge, so MX turns them up into the
# channel above and every channel sees the pins of the rows on both sides.
set band_x   [expr {$core_x + ($core_w - $band_w) / 2.0}]
set column_x [list \
  [expr {$band_x + $macro_halo}] \
  [expr {$band_x + $macro_halo + $big_w + $spine}]]
set row_y [list \
  $core_y \
  [expr {$core_y + $big_h + $channel}] \
  [expr {$core_y + 2 * $big_h + $channel + $macro_halo}] \
  [expr {$core_y + 3 * $big_h + 2 * $channel + $macro_halo}]]
set row_orient {MX R0 MX R0}

set spine_x [expr {$band_x + $macro_halo + $big_w}]
set band_top [expr {$core_y + 4 * $big_h + 2 * $channel + $macro_halo}]

# ------------------------------------------------------------------------------
# Small macro stacks beside the spine exit
# ------------------------------------------------------------------------------

# Spare SRAM below, position list above, facing each other across the short
# channel, which opens towards the merge region over the spine.
set stack_x [list \
  [expr {$spine_x - $small_w}] \
  [expr {$spine_x + $spine}]]
set stack_y [list \
  [expr {$band_top + $macro_halo}] \
  [expr {$band_top + $macro_halo + $small_h + $short_channel}]]
set stack_orient {MX R0}

# ------------------------------------------------------------------------------
# Place by instance name
# ------------------------------------------------------------------------------

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_page_store\.g_bank\\?\[(\d)\\?\]\.u_sram\.u_macro$} $name -> bank]} {
    # bank = {lun, plane, phys}: LUN picks the column, plane and phys the row
    set lun  [expr {($bank >> 2) & 1}]
    set row  [expr {$bank & 3}]
    set x    [lindex $column_x $lun]
    set y    [lindex $row_y $row]
    set orient [lindex $row_orient $row]
  } elseif {[regexp {u_page_store\.u_spare(\d)\.u_macro$} $name -> lun]} {
    set x [lindex $stack_x $lun]
    set y [lindex $stack_y 0]
    set orient [lindex $stack_orient 0]
  } elseif {[regexp {(?:u_injector|g_injector\\?\[)(\d)(?:\\?\]\.u_injector)?\.u_list\.u_macro$} $name -> lun]} {
    set x [lindex $stack_x $lun]
    set y [lindex $stack_y 1]
    set orient [lindex $stack_orient 1]
  } else {
    error "macro $name has no place in the floorplan"
  }
  place_macro -macro_name $name \
    -location [list [snap $x $site_w] [snap $y 0.42]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
  incr placed
}

if {$placed != 12} {
  error "placed $placed macros, the floorplan has places for 12"
}

# ------------------------------------------------------------------------------
# Rows under and around the macros
# ------------------------------------------------------------------------------

# Five microns above and below a macro keep the pins reachable for the router
# while leaving the channel rows to the macro's own registers.
cut_rows -halo_width_x $macro_halo -halo_width_y 5.0

# ------------------------------------------------------------------------------
# Spine density
# ------------------------------------------------------------------------------

# The spine carries the read and write buses between the channels and the
# merge region on its two vertical layers. Global placement holds its cells
# to 40 % of the area, beside the bank select gates that the select regions
# put there. The legalizer takes a partial blockage for a full one, so the
# placement stage removes it before legalization.
set spine_density 40
set spine_blockage [odb::dbBlockage_create $block \
  [expr {round($spine_x * $dbu)}] [expr {round($core_y * $dbu)}] \
  [expr {round(($spine_x + $spine) * $dbu)}] [expr {round(($band_top + $macro_halo) * $dbu)}]]
$spine_blockage setMaxDensity $spine_density
