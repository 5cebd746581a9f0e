# ==============================================================================
# regions.tcl  Placement regions for the bank select and merge logic
# ==============================================================================

# Synthesis pairs banks of the west and east columns in its select gates, so
# every output register of a channel has a wire to the spine. Left free, the
# placer packed those gates into the channel mouths beside the spine, where
# 256 horizontal wires a channel then met in 80 um. Held in the spine along
# the full height of their macro rows, the wires reach them on Metal5 over
# the macros as well as through the channel.

proc is_register {inst} {
  return [regexp {^sg13g2_(s?df|dl|s?lgcp)} [[$inst getMaster] getName]]
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# ------------------------------------------------------------------------------
# Logic between the bank output registers and the merge register
# ------------------------------------------------------------------------------

# Forward from the output registers, each gate collects the banks that reach it.
set reach [dict create]
set work {}
foreach inst [$block getInsts] {
  if {[regexp {u_page_store\.g_bank\[(\d)\]\.out_q} [plain_name $inst] -> bank] && [is_register $inst]} {
    dict set reach [$inst getName] [list $bank]
    lappend work $inst
  }
}
while {[llength $work] > 0} {
  set work [lassign $work inst]
  set banks [dict get $reach [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set gate [$load getInst]
      if {![[$gate getMaster] isCore] || [is_register $gate]} {
        continue
      }
      set name [$gate getName]
      set known [expr {[dict exists $reach $name] ? [dict get $reach $name] : {}}]
      set merged [lsort -unique [concat $known $banks]]
      if {$merged ne $known} {
        dict set reach $name $merged
        lappend work $gate
      }
    }
  }
}

# Backward from the merge register, which leaves out the BIST compare logic.
set toward_merge [dict create]
set work {}
foreach inst [$block getInsts] {
  if {[string match u_core.u_page_store.merge_q* [plain_name $inst]] && [is_register $inst]} {
    lappend work $inst
  }
}
while {[llength $work] > 0} {
  set work [lassign $work inst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      set gate [$driver getInst]
      if {![$driver isOutputSignal] || [is_register $gate] || ![[$gate getMaster] isCore]} {
        continue
      }
      if {![dict exists $toward_merge [$gate getName]]} {
        dict set toward_merge [$gate getName] 1
        lappend work $gate
      }
    }
  }
}

# ------------------------------------------------------------------------------
# One region a channel, in the spine
# ------------------------------------------------------------------------------

# Banks 0, 1, 4 and 5 face channel C1, banks 2, 3, 6 and 7 channel C2. Gates
# that both channels reach join the C2 junction.
set channel_banks {
  C1 {0 1 4 5}
  C2 {0 1 2 3 4 5 6 7}
}
# The regions keep to the rows between the macro halos and end on row edges,
# since the legalizer fails on a region that cuts a row or holds none.
set channel_middle [expr {$core_y + round((2 * $big_h + $channel + $macro_halo / 2.0) / $row_h) * $row_h}]
set channel_spans [list \
  C1 [list $core_y $channel_middle] \
  C2 [list $channel_middle [expr {$core_y + ceil(($band_top + $macro_halo - $core_y) / $row_h) * $row_h}]]]

foreach {channel banks} $channel_banks {
  lassign [dict get $channel_spans $channel] y0 y1
  set region [odb::dbRegion_create $block select_$channel]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region \
    [expr {round(($spine_x + $macro_halo) * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round(($spine_x + $spine - $macro_halo) * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region select_$channel]
  set members 0
  dict for {name reached} $reach {
    if {![dict exists $toward_merge $name]} {
      continue
    }
    set own 1
    foreach bank $reached {
      if {$bank ni $banks} {
        set own 0
      }
    }
    if {$own} {
      $group addInst [$block findInst $name]
      incr members
    }
  }
  puts [format "select region %s: spine from %.2f to %.2f um, %d gates" $channel $y0 $y1 $members]
  if {$members < 64} {
    error "select region $channel holds only $members gates"
  }
}

# ------------------------------------------------------------------------------
# Merge region above the spine exit
# ------------------------------------------------------------------------------

# The spare words, the parameter ROM and the mask meet the page word only at
# the merge register, and were drawn down into the C2 mouth beside the page
# select. They are held over the small macro stacks, where the spare macros'
# pins open on the spine exit.
set merge_registers {
  u_core.u_page_store.merge_q*
  u_core.u_page_store.mask_q*
  u_core.u_page_store.access_mask_q*
  u_core.u_page_store.rom_q*
  u_core.u_page_store.slot_out_rom_index_q*
  u_core.u_page_store.slot3_q*
  u_core.u_page_store.g_assembler*
  u_core.u_page_store.g_spare*
  u_core.u_page_store.u_merge_gate.*
  u_core.u_page_store.u_mask_gate.*
  u_core.u_page_store.u_access_mask_gate.*
  u_core.u_page_store.u_rom_gate.*
}

set merge_members [dict create]
set work {}
foreach inst [$block getInsts] {
  foreach pattern $merge_registers {
    if {[string match $pattern [plain_name $inst]]} {
      dict set merge_members [$inst getName] 1
      lappend work $inst
      break
    }
  }
}
set merge_registers_found [dict size $merge_members]

# Gates whose every input comes from the merge group join it, which takes in
# the parameter ROM behind its index register.
while {[llength $work] > 0} {
  set work [lassign $work inst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set gate [$load getInst]
      if {[dict exists $merge_members [$gate getName]] || [is_register $gate]
          || ![[$gate getMaster] isCore]} {
        continue
      }
      set from_group 1
      foreach input [$gate getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
          continue
        }
        set driven 0
        foreach other [[$input getNet] getITerms] {
          if {[$other isOutputSignal] && [dict exists $merge_members [[$other getInst] getName]]} {
            set driven 1
          }
        }
        if {!$driven} {
          set from_group 0
          break
        }
      }
      if {$from_group} {
        dict set merge_members [$gate getName] 1
        lappend work $gate
      }
    }
  }
}

set merge_y0 [expr {$core_y + ceil(($band_top + $macro_halo - $core_y) / $row_h) * $row_h}]
set merge_y1 [expr {$merge_y0 + floor((2 * $small_h + $short_channel + 200.0) / $row_h) * $row_h}]
set merge_x0 [expr {$spine_x - $small_w}]
set merge_x1 [expr {$spine_x + $spine + $small_w}]
set region [odb::dbRegion_create $block merge]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
  [expr {round($merge_x0 * $dbu)}] [expr {round($merge_y0 * $dbu)}] \
  [expr {round($merge_x1 * $dbu)}] [expr {round($merge_y1 * $dbu)}]
set group [odb::dbGroup_create $region merge]
foreach name [dict keys $merge_members] {
  $group addInst [$block findInst $name]
}
puts [format "merge region: %.2f %.2f to %.2f %.2f um, %d registers, %d cells" \
        $merge_x0 $merge_y0 $merge_x1 $merge_y1 $merge_registers_found [dict size $merge_members]]
if {$merge_registers_found < 400} {
  error "merge region: only $merge_registers_found registers matched"
}
