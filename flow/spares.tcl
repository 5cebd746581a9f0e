# ==============================================================================
# spares.tcl  Tied-off spare-cell groups within reach of all logic
# ==============================================================================

set spare_reach  150.0
set spare_pitch  130.0
set spare_cells {
  inv    sg13g2_inv_2
  buf    sg13g2_buf_2
  nand2  sg13g2_nand2_2
  nor2   sg13g2_nor2_2
  a21oi  sg13g2_a21oi_1
  mux2   sg13g2_mux2_1
  flop   sg13g2_sdfrbpq_1
}
set spare_tie sg13g2_tielo

# ------------------------------------------------------------------------------
# Group places
# ------------------------------------------------------------------------------

# Groups are laid greedily: a logic cell farther than the pitch from every
# group so far gets a new group at its own place. The pitch stays 20 um inside
# the reach, because legalization moves the members a little.
set bin [expr {round($spare_pitch * $dbu)}]
set reach_dbu [expr {round($spare_pitch * $dbu)}]
set group_bins [dict create]
set group_places {}
set logic {}

# Groups laid by an earlier call stand and count, so a later call only covers
# the cells that came since (clock and repair buffers). Each must still hold
# its flop, which no repair may have removed or resized.
set group_index 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_tielo$} [$inst getName] -> number]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend group_bins "[expr {$x / $bin}],[expr {$y / $bin}]" [list $x $y]
    set group_index [expr {max($group_index, $number + 1)}]
    set flop [$block findInst spare_${number}_flop]
    if {$flop eq "NULL" || [[$flop getMaster] getName] ne [dict get $spare_cells flop]} {
      error "spare group $number has lost its flop"
    }
  }
}
set first_group $group_index
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [string match *fill* [$master getName]] || [string match *decap* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend logic [list [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]]
}
foreach point [lsort -integer -index 1 [lsort -integer -index 0 $logic]] {
  lassign $point y x
  set column [expr {$x / $bin}]
  set row    [expr {$y / $bin}]
  set covered 0
  foreach dc {-1 0 1} {
    foreach dr {-1 0 1} {
      set key "[expr {$column + $dc}],[expr {$row + $dr}]"
      if {![dict exists $group_bins $key]} {
        continue
      }
      foreach place [dict get $group_bins $key] {
        lassign $place gx gy
        if {abs($gx - $x) + abs($gy - $y) <= $reach_dbu} {
          set covered 1
          break
        }
      }
      if {$covered} {
        break
      }
    }
    if {$covered} {
      break
    }
  }
  if {!$covered} {
    dict lappend group_bins "$column,$row" [list $x $y]
    lappend group_places [list $x $y]
  }
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# Every input sits on the group's tie-low net, the flop's clock too, so no
# clock tree or chain reaches the flop.
#
# RESET_B is tied low with the rest. That holds the flop in reset with Q at 0,
# a stable and valid state, and an ECO that uses the flop moves RESET_B to its
# domain's reset.
#
# A dont_touch flop stops the tree builder, so the flop is held only once the
# tree stands: by the clock tree stage, or here in a later call.
set spare_insts {}
foreach place $group_places {
  lassign $place x y
  set prefix spare_${group_index}
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $spare_tie] ${prefix}_tielo]
  set low [odb::dbNet_create $block ${prefix}_low]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $low
    }
  }
  lappend spare_insts $tie
  foreach {kind master_name} $spare_cells {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${prefix}_$kind]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    lappend spare_insts $inst
  }
  foreach inst [lrange $spare_insts end-[expr {[llength $spare_cells] / 2}] end] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {[$inst getName] ne "${prefix}_flop" || [info exists ::clock_tree_built]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  incr group_index
}

puts [format "spare groups: %d new, %d in all, of %d cells each, pitch %.0f um" \
        [expr {$group_index - $first_group}] $group_index [expr {[llength $spare_cells] / 2 + 1}] $spare_pitch]
