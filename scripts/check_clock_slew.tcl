# ==============================================================================
# check_clock_slew.tcl  Clock-tree slew, skew and insertion delay
# ==============================================================================

# Each mode and corner is timed in a session of its own, because an SDC read
# cannot be taken back and generated clocks mix corners in one session.
set script  [file normalize [info script]]
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set modes   [expr {[info exists ::env(CLOCK_MODES)] ? $::env(CLOCK_MODES) :
                   "func:constraints/func.sdc shift:constraints/shift.sdc capture:constraints/capture.sdc bist:constraints/bist.sdc"}]
set default_limit_ps 150.0

# ==============================================================================
# Driver
# ==============================================================================

if {![info exists ::env(CLOCK_MODE)]} {
  set misses 0
  set sessions 0
  set worst_ps -1.0
  set worst_where ""
  foreach entry $modes {
    lassign [split $entry :] mode sdc
    foreach corner $corners {
      set ::env(CLOCK_MODE)   $mode
      set ::env(CLOCK_SDC)    $sdc
      set ::env(CLOCK_CORNER) $corner
      set status [catch {exec [info nameofexecutable] -no_splash -exit $script 2>@1} output]
      set summary ""
      foreach line [split $output \n] {
        if {[regexp {^(clock |pin |limit |clock_slew_ps )} $line]} {
          puts $line
        }
        if {[string match "clock_slew_ps *" $line]} {
          set summary $line
        }
      }
      incr sessions
      if {$summary eq ""} {
        puts "$mode $corner  no result\n[join [lrange [split $output \n] end-10 end] \n]"
        incr misses
        continue
      }
      if {$status != 0} {
        incr misses
      }
      if {[regexp {^clock_slew_ps ([0-9.]+) } $summary -> value] && $value > $worst_ps} {
        set worst_ps $value
        set worst_where "$mode $corner"
      }
    }
  }
  unset ::env(CLOCK_MODE)
  if {$misses > 0} {
    puts [format "clock_slew_ps %.0f worst, %d of %d sessions over the limit or unread, worst in %s" \
            $worst_ps $misses $sessions $worst_where]
    exit 1
  }
  puts [format "clock_slew_ps %.0f worst in %s, within the limit in all %d sessions" \
          $worst_ps $worst_where $sessions]
  exit 0
}

# ==============================================================================
# Session of one mode and corner
# ==============================================================================

set mode   $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set sdc    $::env(CLOCK_SDC)
source [file join [file dirname $script] read_layout.tcl]

# SRAMs are characterized at -55 C for the fast corner.
set lib_dir $pdk_ref
set io_corner   [dict get {slow_1p08V_125C slow_1p08V_3p0V_125C typ_1p20V_25C typ_1p2V_3p3V_25C
                           fast_1p32V_m40C fast_1p32V_3p6V_m40C} $corner]
set sram_corner [dict get {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C
                           fast_1p32V_m40C fast_1p32V_m55C} $corner]
read_liberty $lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $lib_dir/sg13g2_io/lib/sg13g2_io_$io_corner.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $lib_dir/sg13g2_sram/lib/${macro}_$sram_corner.lib
}

# The SDC's clock-path slew limits are caught on their way in.
set sdc_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    lappend ::sdc_limits [lindex [lsearch -inline -all -not -glob $args -*] 0]
  }
  uplevel 1 sdc_set_max_transition $args
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# Extracted parasitics of the corner. Placement estimates serve only for a
# layout without wires, and the result then says so.
set parasitics extracted
if {[info exists ::env(CLOCK_PARASITICS)] && $::env(CLOCK_PARASITICS) eq "placement"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimates"
} else {
  set spef [file join $::env(SPEF_DIR) $corner.spef]
  if {![file readable $spef]} {
    puts "clock_slew_ps unreadable: no parasitics at $spef"
    exit 1
  }
  read_spef $spef
}

if {[llength $sdc_limits] > 0} {
  set limit_ps [expr {1000.0 * [tcl::mathfunc::min {*}$sdc_limits]}]
  set limit_text [format "%.0f ps from the SDC" $limit_ps]
  set judged 1
} else {
  set limit_ps $default_limit_ps
  set limit_text [format "%.0f ps at typical, no clock-path limit in the SDC" $limit_ps]
  set judged [expr {$corner eq "typ_1p20V_25C"}]
}
puts "limit $mode $corner  $limit_text, $parasitics"

# ==============================================================================
# Slew at every pin of every clock net
# ==============================================================================

set pins_checked 0
set over 0
set worst_ps 0.0
set worst_pin ""
set arrivals [dict create]
foreach net [sta::find_all_clk_nets] {
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    set name [get_full_name $pin]
    # A pad's outside pin and its bond pad face the board, whose driver and
    # load set their slew; sign-off holds them to the pad's tables instead.
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^(sg13g2_IOPad|bondpad_)} $cell] && [get_property $pin lib_pin_name] eq "pad"} {
      continue
    }
    set slew_ps [expr {1000.0 * [get_property $pin slew_max]}]
    incr pins_checked
    if {$slew_ps > $worst_ps} {
      set worst_ps $slew_ps
      set worst_pin $name
    }
    if {$judged && $slew_ps > $limit_ps} {
      incr over
      puts [format "pin %s %s  %s  %.0f ps over %.0f ps" $mode $corner $name $slew_ps $limit_ps]
    }
    if {[get_property $pin is_register_clock]} {
      set arrival_ps [expr {1000.0 * [get_property $pin arrival_max_rise]}]
      foreach clock [get_property $pin clocks] {
        dict lappend arrivals [get_name $clock] $arrival_ps
      }
    }
  }
}

# ==============================================================================
# Skew and insertion delay per clock
# ==============================================================================

foreach clock [lsort [dict keys $arrivals]] {
  set values [dict get $arrivals $clock]
  set latest   [tcl::mathfunc::max {*}$values]
  set earliest [tcl::mathfunc::min {*}$values]
  puts [format "clock %s %s %-13s %5d sinks  insertion %6.0f to %6.0f ps  skew %5.0f ps" \
          $mode $corner $clock [llength $values] $earliest $latest [expr {$latest - $earliest}]]
}

if {$pins_checked == 0} {
  puts "clock_slew_ps unreadable: no clock pins found in $mode $corner"
  exit 1
}
set verdict [expr {$over > 0 ? "over" : "within"}]
puts [format "clock_slew_ps %.0f %s %.0f at %s (%s %s), %d of %d clock pins over%s" \
        $worst_ps $verdict $limit_ps $worst_pin $mode $corner $over $pins_checked \
        [expr {$judged ? "" : ", not judged at this corner"}]]
exit [expr {$over > 0}]
