# ==============================================================================
# keepout.tcl  Process monitor keep-out at the core's northwest corner
# ==============================================================================

set keepout [list \
  [expr {round($core_x * $dbu)}] \
  [expr {round(($core_y + $core_h - $keepout_size) * $dbu)}] \
  [expr {round(($core_x + $keepout_size) * $dbu)}] \
  [expr {round(($core_y + $core_h) * $dbu)}]]
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1

# ------------------------------------------------------------------------------
# Placement and routing blockage
# ------------------------------------------------------------------------------

odb::dbBlockage_create $block {*}$keepout

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout
}

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------

# Rows are shortened to start east of the keep-out, so that no rail, and with
# it no via of the grid, enters it. The grid trims rails back from the
# obstruction, so rows also keep a margin from it, or the cells beside its
# edge would lose their rail.
set row_margin [expr {round($keepout_rows * $dbu)}]
set row_x1 [expr {$keepout_x1 + $row_margin}]
set row_y0 [expr {$keepout_y0 - $row_margin}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_y1 || [$box yMax] <= $row_y0} {
    continue
  }
  if {[$box xMin] >= $row_x1} {
    continue
  }
  set site       [$row getSite]
  set site_width [$site getWidth]
  set name       [$row getName]
  set orient     [$row getOrient]
  set row_x      [$box xMin]
  set row_y      [$box yMin]
  set row_end    [$box xMax]
  odb::dbRow_destroy $row
  set skipped [expr {($row_x1 - $row_x + $site_width - 1) / $site_width}]
  set start   [expr {$row_x + $skipped * $site_width}]
  set sites   [expr {($row_end - $start) / $site_width}]
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $start $row_y $orient HORIZONTAL $sites $site_width
  }
}
