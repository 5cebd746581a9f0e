# ==============================================================================
# macros.tcl  Page store band and small macro stacks
# ==============================================================================

# ------------------------------------------------------------------------------
# Band geometry
# ------------------------------------------------------------------------------

# The band is centred across the core on its south edge.
set band_x   [expr {$core_x + ($core_w - $band_w) / 2.0}]
set spine_x  [expr {$band_x + $macro_halo + $big_w}]
set band_top [expr {$core_y + 4 * $big_h + 2 * $channel + $macro_halo}]

set places [dict create]
foreach place [macro_places $band_x $core_y] {
  lassign $place kind index x y w h orient
  dict set places $kind$index [list $x $y $orient]
}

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
    set place bank$bank
  } elseif {[regexp {u_page_store\.u_spare(\d)\.u_macro$} $name -> lun]} {
    set place spare$lun
  } elseif {[regexp {(?:u_injector|g_injector\\?\[)(\d)(?:\\?\]\.u_injector)?\.u_list\.u_macro$} $name -> lun]} {
    set place list$lun
  } else {
    error "macro $name has no place in the floorplan"
  }
  lassign [dict get $places $place] x y orient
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
cut_rows -halo_width_x $macro_halo -halo_width_y $row_cut_y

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
