# ==============================================================================
# regions.tcl  Placement regions for the bank select and merge logic
# ==============================================================================

# Facing banks of one column meet first in a 2:1 select of kit muxes, which
# is held in the channel between them. The next stages, the two columns of a
# channel and then C1 with C2, are held in the spine beside their channel, so
# that each channel side sends 64 wires into the spine.

proc is_register {inst} {
  return [regexp {^sg13g2_(s?df|dl|s?lgcp)} [[$inst getMaster] getName]]
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# Logic gates one step from a cell: the loads of its outputs, or the drivers
# of its inputs. Registers, pads and macros end every walk.
proc next_gates {inst toward} {
  set near [expr {$toward eq "loads" ? "isOutputSignal" : "isInputSignal"}]
  set far  [expr {$toward eq "loads" ? "isInputSignal" : "isOutputSignal"}]
  set gates {}
  foreach iterm [$inst getITerms] {
    if {![$iterm $near] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      set gate [$other getInst]
      if {[$other $far] && [[$gate getMaster] isCore] && ![is_register $gate]} {
        lappend gates $gate
      }
    }
  }
  return $gates
}

# Gates whose every input comes from a group join it, until none is left.
proc grow_group {members} {
  set work {}
  foreach name [dict keys $members] {
    lappend work [[ord::get_db_block] findInst $name]
  }
  while {[llength $work] > 0} {
    set work [lassign $work inst]
    foreach gate [next_gates $inst loads] {
      if {[dict exists $members [$gate getName]]} {
        continue
      }
      set from_group 1
      foreach input [$gate getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
          continue
        }
        set driven 0
        foreach other [[$input getNet] getITerms] {
          if {[$other isOutputSignal] && [dict exists $members [[$other getInst] getName]]} {
            set driven 1
          }
        }
        if {!$driven} {
          set from_group 0
          break
        }
      }
      if {$from_group} {
        dict set members [$gate getName] 1
        lappend work $gate
      }
    }
  }
  return $members
}

# ------------------------------------------------------------------------------
# Pair selects in their channel
# ------------------------------------------------------------------------------

# Pair k holds banks 2k and 2k + 1, which face each other across one channel
# in the west column (LUN 0) or the east column (LUN 1).
# The region also holds the output registers and BIST lanes of both banks,
# whose 64-bit read words otherwise leave the band for the lane logic.
proc pair_members {pair} {
  set patterns [list \
    "u_core.u_page_store.g_pair\\\[$pair\\\].u_select.*" \
    "u_core.u_page_store.g_bank\\\[[expr {2 * $pair}]\\\].*" \
    "u_core.u_page_store.g_bank\\\[[expr {2 * $pair + 1}]\\\].*"]
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isCore]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [plain_name $inst]]} {
        lappend members $inst
        break
      }
    }
  }
  return $members
}

for {set pair 0} {$pair < 4} {incr pair} {
  lassign [dict get $places bank[expr {2 * $pair}]] x0 y_low
  set y_high [lindex [dict get $places bank[expr {2 * $pair + 1}]] 1]
  set y0 [expr {$core_y + ceil(($y_low + $big_h + $row_cut_y - $core_y) / $row_h) * $row_h}]
  set y1 [expr {$core_y + floor(($y_high - $row_cut_y - $core_y) / $row_h) * $row_h}]
  set region [odb::dbRegion_create $block pair_$pair]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round(($x0 + $big_w) * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region pair_$pair]
  set members [dict create]
  foreach inst [pair_members $pair] {
    dict set members [$inst getName] 1
  }
  set members [grow_group $members]
  foreach name [dict keys $members] {
    $group addInst [$block findInst $name]
  }
  puts [format "pair region %d: channel from %.2f to %.2f um, %d cells" $pair $y0 $y1 [dict size $members]]
  if {[dict size $members] < 65} {
    error "pair region $pair holds only [dict size $members] cells"
  }
}

# ------------------------------------------------------------------------------
# Logic between the pair selects and the merge register
# ------------------------------------------------------------------------------

# Forward from the pair muxes, each gate collects the pairs that reach it.
set reach [dict create]
set work {}
foreach inst [$block getInsts] {
  if {[regexp {u_page_store\.g_pair\[(\d)\]\.u_select\.g_bit} [plain_name $inst] -> pair]} {
    dict set reach [$inst getName] [list $pair]
    lappend work $inst
  }
}
set seeds [dict size $reach]
while {[llength $work] > 0} {
  set work [lassign $work inst]
  set banks [dict get $reach [$inst getName]]
  foreach gate [next_gates $inst loads] {
    set name [$gate getName]
    set known [expr {[dict exists $reach $name] ? [dict get $reach $name] : {}}]
    set merged [lsort -unique [concat $known $banks]]
    if {$merged ne $known} {
      dict set reach $name $merged
      lappend work $gate
    }
  }
}
foreach key [dict keys $reach] {
  if {[string match "*g_pair*u_select*" $key]} {
    dict unset reach $key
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
  foreach gate [next_gates $inst drivers] {
    if {![dict exists $toward_merge [$gate getName]]} {
      dict set toward_merge [$gate getName] 1
      lappend work $gate
    }
  }
}

# ------------------------------------------------------------------------------
# One region a channel, in the spine
# ------------------------------------------------------------------------------

# Pairs 0 and 2 face channel C1, pairs 1 and 3 channel C2. Gates that both
# channels reach join the C2 junction.
set channel_banks {
  C1 {0 2}
  C2 {0 1 2 3}
}
# The regions keep to the rows between the macro halos and end on row edges,
# since the legalizer fails on a region that cuts a row or holds none.
set channel_middle [expr {$core_y + round((2 * $big_h + $channel + $macro_halo / 2.0) / $row_h) * $row_h}]
set channel_spans [list \
  C1 [list $core_y $channel_middle] \
  C2 [list $channel_middle [expr {$core_y + ceil(($band_top + $macro_halo - $core_y) / $row_h) * $row_h}]]]

# Gates that take the mask, the spare words or the ROM word are the merge
# stage, which stays above the spine exit with those registers.
set merge_sources {
  u_core.u_page_store.mask_q*
  u_core.u_page_store.access_mask_q*
  u_core.u_page_store.rom_q*
  u_core.u_page_store.g_assembler*
  u_core.u_page_store.g_spare*
}
proc takes_merge_source {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      foreach pattern $::merge_sources {
        if {[string match $pattern [plain_name [$driver getInst]]]} {
          return 1
        }
      }
    }
  }
  return 0
}

set select_gates 0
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
    if {![dict exists $toward_merge $name] || [takes_merge_source [$block findInst $name]]} {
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
  incr select_gates $members
}

# How synthesis splits the later stages between the channels varies, but a
# 64-bit select needs at least a gate a bit.
if {$select_gates < 64} {
  error "the select regions hold only $select_gates gates of $seeds pair muxes' fanout"
}

# ------------------------------------------------------------------------------
# Merge region above the spine exit
# ------------------------------------------------------------------------------

# The spare words, the parameter ROM and the mask meet the page word only at
# the merge register, and were drawn down into the C2 mouth beside the page
# select. They are held within 300 um of the spine exit on both sides, over
# the inner halves of the small macro stacks, where the spare macros' pins
# open on the short channel, so that the select's last stage reaches the
# merge register within its cycle.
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
  u_core.u_page_store.issue_mask_q*
  u_core.u_page_store.u_issue_mask_gate.*
  u_core.u_page_store.slot0_*
}

set merge_members [dict create]
foreach inst [$block getInsts] {
  foreach pattern $merge_registers {
    if {[string match $pattern [plain_name $inst]]} {
      dict set merge_members [$inst getName] 1
      break
    }
  }
}
set merge_registers_found [dict size $merge_members]

# Gates fed by the merge group alone join it, which takes in the parameter
# ROM behind its index register.
set merge_members [grow_group $merge_members]

set merge_y0 [expr {$core_y + ceil(($band_top + $macro_halo - $core_y) / $row_h) * $row_h}]
set merge_y1 [expr {$merge_y0 + floor((2 * $small_h + $short_channel + 200.0) / $row_h) * $row_h}]
set merge_reach 300.0
set merge_x0 [expr {$spine_x - $merge_reach}]
set merge_x1 [expr {$spine_x + $spine + $merge_reach}]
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
