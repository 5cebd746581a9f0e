# ==============================================================================
# setup.tcl  Libraries, corners and parasitics for every stage
# ==============================================================================

set pdk_ref  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set pnr_dir  $::env(PNR_DIR)

set top_module nfe_chip

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

define_corners slow typ fast

set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C  sg13g2_io_slow_1p08V_3p0V_125C  slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C    sg13g2_io_typ_1p2V_3p3V_25C     typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C  sg13g2_io_fast_1p32V_3p6V_m40C  fast_1p32V_m55C}
}

set sram_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}

# The cells and the 512x64 SRAM are read from the platform's copies, which
# are the views that sign-off times with.
foreach {corner files} $corner_libs {
  lassign $files cell_lib io_lib sram_suffix
  read_liberty -corner $corner $platform/lib/$cell_lib.lib
  read_liberty -corner $corner $pdk_ref/sg13g2_io/lib/$io_lib.lib
  foreach master $sram_masters {
    set sram_lib $platform/lib/${master}_$sram_suffix.lib
    if {![file exists $sram_lib]} {
      set sram_lib $pdk_ref/sg13g2_sram/lib/${master}_$sram_suffix.lib
    }
    read_liberty -corner $corner $sram_lib
  }
}

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------

# Sign-off reads the technology, cell and I/O views of the open flow's IHP
# platform, whose top-metal via rules and TopMetal1 pitch differ from the
# kit's own LEF, so the layout is made with the same views. The platform has
# no view of the 256x32 SRAM, which comes from the kit.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $pdk_ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef $platform/lef/bondpad_70x70.lef

# ------------------------------------------------------------------------------
# Cells kept out of repair and resizing
# ------------------------------------------------------------------------------

set dont_use_cells {
  sg13g2_IOPad*
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_antennanp
}
set_dont_use $dont_use_cells

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

source $platform/setRC.tcl
# The kit's extraction rules, which sign-off extracts with. The platform's
# copy gave about 1.6 pF on each pad net from the bond pad to the pad.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Every object query of the SDC must find something. A query that comes back
# empty leaves its constraint without effect, which the timer reports only as a
# warning, so the queries are counted here and the stage stops on any miss.
proc read_constraints {sdc_file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  set ::empty_queries {}
  foreach query $queries {
    rename $query sdc_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [uplevel 1 [list sdc_QUERY {*}$args]]
      if {[llength $found] == 0} {
        lappend ::empty_queries "QUERY $args"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $sdc_file} message]
  foreach query $queries {
    rename $query {}
    rename sdc_$query $query
  }
  if {$failed} {
    error $message
  }
  foreach miss $::empty_queries {
    puts "constraint matches nothing: $miss"
  }
  if {[llength $::empty_queries] > 0} {
    error "[llength $::empty_queries] constraint queries in $sdc_file match nothing"
  }
}

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------

proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        if {$open < 20} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are unconnected"
  }
}

# ==============================================================================
# Design repair with the mode pins free
# ==============================================================================

# Case analysis makes the nets of the mode pins constant, and the timer gives
# constant nets no slew, so repair_design would leave scan_en, test_mode and
# bist_mode on long unbuffered wires that every mode switches. The pins are
# freed for the repair and held again after it, at the functional values that
# the flow runs under.
set mode_ports {test_mode scan_en bist_mode}

proc repair_design_all_modes {args} {
  unset_case_analysis [get_ports $::mode_ports]
  repair_design {*}$args
  set_case_analysis 0 [get_ports $::mode_ports]
}

# ==============================================================================
# Clock-path slew
# ==============================================================================

# Every tree buffer whose loads see more than the aim is sized up, a few
# passes over the tree, with the parasitics brought up to date after each.
# Where the driver is already the strongest buffer, a long wire is to blame,
# and with repeat set a repeater takes over the loads above the aim, on nets
# outside the held port branches. It stands halfway to a single such load;
# for several, each load draws it a further 1/(2n) of the remaining way.
proc size_clock_drivers {aim refresh {repeat 0}} {
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set repeaters 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set resized 0
    foreach net [sta::find_all_clk_nets] {
      set driver ""
      set worst 0.0
      set slow_loads {}
      foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
        if {[get_property $pin direction] eq "output"} {
          set driver $pin
          continue
        }
        set slew [get_property $pin slew_max]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $aim && ![[[sta::sta_to_db_pin $pin] getInst] isDoNotTouch]} {
          lappend slow_loads $pin
        }
      }
      if {$driver eq "" || $worst <= $aim} {
        continue
      }
      set cell [get_cells -of_objects $driver]
      if {[[[ord::get_db_block] findInst [get_full_name $cell]] isDoNotTouch]} {
        continue
      }
      set index [lsearch $sizes [get_property $cell ref_name]]
      if {$index < 0 || ($index == [llength $sizes] - 1
                         && (!$repeat || [$net isDoNotTouch] || [llength $slow_loads] == 0))} {
        continue
      }
      if {$index < [llength $sizes] - 1} {
        replace_cell $cell [lindex $sizes [expr {$index + 1}]]
      } else {
        lassign [pin_location $driver] x y
        foreach pin $slow_loads {
          lassign [pin_location $pin] load_x load_y
          set x [expr {$x + ($load_x - $x) / (2.0 * [llength $slow_loads])}]
          set y [expr {$y + ($load_y - $y) / (2.0 * [llength $slow_loads])}]
        }
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $slow_loads -location [list $x $y] \
          -buffer_name clock_repeater_$repeaters -net_name clock_repeated_$repeaters
        incr repeaters
      }
      puts [format "clock slew %.0f ps at %s: %s" [expr {$worst * 1000}] [get_full_name $driver] \
              [expr {$index < [llength $sizes] - 1 ? "sized up" : "repeater"}]]
      incr resized
    }
    puts [format "clock slew pass %d: %d drivers mended, aim %.0f ps" $pass $resized [expr {$aim * 1000}]]
    if {$resized == 0} {
      break
    }
    eval $refresh
  }
}

proc pin_location {pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ==============================================================================
# Decap and fill
# ==============================================================================

# Decap and fill go into every row gap, decap first where it fits. The
# placer filled one gap of four sites with two sg13g2_fill_2 in the ECO of
# run 7, so each run of adjacent fill cells is then laid again, largest cell
# first.
proc place_decap_and_fill {prefix} {
  set masters {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
  filler_placement -prefix ${prefix}FILLER_ $masters
  set block [ord::get_db_block]
  set runs [dict create]
  foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      dict lappend runs [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  set laid 0
  dict for {y cells} $runs {
    set run {}
    foreach cell [concat [lsort -integer -index 0 $cells] {{-1 -1 {}}}] {
      lassign $cell x0 x1 inst
      if {[llength $run] > 0 && $x0 != [lindex $run end 1]} {
        incr laid [lay_fill_run $run $masters]
        set run {}
      }
      lappend run $cell
    }
  }
  puts "decap and fill: $laid runs of fill cells laid again with decap"
}

proc lay_fill_run {run masters} {
  set block [ord::get_db_block]
  set x0 [lindex $run 0 0]
  set x1 [lindex $run end 1]
  set decap_width [[[ord::get_db] findMaster sg13g2_decap_4] getWidth]
  if {$x1 - $x0 < $decap_width} {
    return 0
  }
  set first [lindex $run 0 2]
  set y [lindex [$first getLocation] 1]
  set orient [$first getOrient]
  set name [$first getName]
  foreach cell $run {
    odb::dbInst_destroy [lindex $cell 2]
  }
  set x $x0
  set index 0
  foreach master_name $masters {
    set master [[ord::get_db] findMaster $master_name]
    while {$x + [$master getWidth] <= $x1} {
      set inst [odb::dbInst_create $block $master ${name}_$index]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
      incr index
    }
  }
  return 1
}

# ==============================================================================
# Extracted parasitics
# ==============================================================================

# The wires are extracted with the kit's rules and read back from SPEF, as
# sign-off reads them. The extraction takes the bond pad's and the pad's own
# metal for wire on each net from a port to its pad, about 1.6 pF, where
# sign-off's parasitics hold none, so those nets are left out of the SPEF.
# The platform's RC settings give each via 2 ohm for the estimates, which the
# extraction would take as well. It gets the technology LEF's cut resistances
# instead (20 ohm for Via1 to Via4), as sign-off extracts with: run 7's trial
# ECO read a 350 um clock net at 632 ohm from driver to load where sign-off
# read 1,068 ohm, and the load's slew at 154 against 232 ps.
proc cut_resistances {lef} {
  set found {}
  set layer ""
  set cut 0
  set file [open $lef]
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set found $layer $ohms
    }
  }
  close $file
  return $found
}

proc read_extracted_parasitics {spef} {
  set cuts [cut_resistances $::platform/lef/sg13g2_tech.lef]
  if {[dict size $cuts] < 6} {
    error "only [dict size $cuts] cut resistances in the technology LEF"
  }
  dict for {layer ohms} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $spef.raw

  # Sign-off scales the extracted capacitance by corner, 1.12 at the slow and
  # 0.88 at the fast one (the C_UNIT of its SPEF), so each corner reads a copy
  # with the same unit, written in the same pass.
  set corner_units {slow 1.12 typ 1 fast 0.88}
  set raw [open $spef.raw]
  set out [open $spef w]
  set copies [dict create]
  dict for {corner unit} $corner_units {
    dict set copies $corner [open $spef.$corner w]
  }
  set section {}
  set dropped 0
  while {[gets $raw line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set section [list $line]
      continue
    }
    if {[llength $section] == 0} {
      puts $out $line
      dict for {corner copy} $copies {
        if {[string match {\*C_UNIT *} $line]} {
          puts $copy "*C_UNIT [dict get $corner_units $corner] PF"
        } else {
          puts $copy $line
        }
      }
      continue
    }
    lappend section $line
    if {$line eq "*END"} {
      if {[lsearch -glob $section {\*P *}] >= 0} {
        incr dropped
      } else {
        set text [join $section \n]
        puts $out $text
        dict for {corner copy} $copies {
          puts $copy $text
        }
      }
      set section {}
    }
  }
  close $raw
  close $out
  dict for {corner copy} $copies {
    close $copy
  }
  file delete $spef.raw
  puts "parasitics: $dropped port nets left out of $spef"
  dict for {corner unit} $corner_units {
    read_spef -corner $corner $spef.$corner
  }
}
