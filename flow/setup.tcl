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
proc read_extracted_parasitics {spef} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $spef.raw
  set raw [open $spef.raw]
  set out [open $spef w]
  set section {}
  set dropped 0
  while {[gets $raw line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set section [list $line]
      continue
    }
    if {[llength $section] == 0} {
      puts $out $line
      continue
    }
    lappend section $line
    if {$line eq "*END"} {
      if {[lsearch -glob $section {\*P *}] >= 0} {
        incr dropped
      } else {
        puts $out [join $section \n]
      }
      set section {}
    }
  }
  close $raw
  close $out
  file delete $spef.raw
  puts "parasitics: $dropped port nets left out of $spef"

  # Sign-off scales the extracted capacitance by corner, 1.12 at the slow and
  # 0.88 at the fast one (the C_UNIT of its SPEF), so each corner reads a copy
  # with the same unit.
  foreach {corner unit} {slow 1.12 typ 1 fast 0.88} {
    set source [open $spef]
    set copy [open $spef.$corner w]
    while {[gets $source line] >= 0} {
      if {[string match {\*C_UNIT *} $line]} {
        set line "*C_UNIT $unit PF"
      }
      puts $copy $line
    }
    close $source
    close $copy
    read_spef -corner $corner $spef.$corner
  }
}
