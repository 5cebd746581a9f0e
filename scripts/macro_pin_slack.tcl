# ============================================================================
# macro_pin_slack.tcl  SRAM pin slack of a sign-off run in capture mode
# ============================================================================

set corner  $::env(CORNER)
set run     $::env(SIGNOFF_DIR)
set project [file normalize [file join [file dirname [info script]] ..]]
set here    [file normalize $::env(SLACK_OUT)]

# ----------------------------------------------------------------------------
# Views, as sign-off reads them for this corner
# ----------------------------------------------------------------------------

set views {
  slow_1p08V_125C {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C}
  fast_1p32V_m40C {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}
}
set view [dict get $views $corner]

set libs [list \
  /opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $view stdcell].lib \
  /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_[dict get $view io].lib \
  $run/liberty/opt/orfs/flow/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_[dict get $view sram].lib \
  /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_[dict get $view sram].lib \
  $project/flow/views/bondpad_70x70.lib]

suppress_message STA 1212
foreach lib $libs { read_liberty $lib }
read_db $run/layout/final.odb

set spef $run/parasitics/$corner.spef
read_spef $spef

# ----------------------------------------------------------------------------
# Capture mode constraints
# ----------------------------------------------------------------------------

# A load on a supply port crashes the timer, so set_load skips those ports,
# as sign-off does.
foreach command {port_ext_pin_cap port_ext_wire_cap} {
  rename ::sta::set_$command ::sta::board_$command
  proc ::sta::set_$command {port args} [format {
    if {[port_direction $port] ni {power ground}} { board_%s $port {*}$args }
  } $command]
}

cd $project
source constraints/capture.sdc
cd $here

foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC asked for no arrival, but the second read keeps the parasitics
# exactly as sign-off holds them.
read_spef $spef

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------

set_cmd_units -time ns -capacitance fF -resistance kohm
proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }

puts "RESULT corner $corner"
puts "RESULT worst setup [ns [sta::worst_slack_cmd max]]"
puts "RESULT worst hold  [ns [sta::worst_slack_cmd min]]"
foreach clock [all_clocks] {
  puts "RESULT clock [sta::get_name $clock] period [get_property $clock period] propagated [$clock is_propagated]"
}
report_checks -path_delay max -group_path_count 1 -digits 4 > $corner.design_setup.rpt
report_checks -path_delay min -group_path_count 1 -digits 4 > $corner.design_hold.rpt

# ----------------------------------------------------------------------------
# Macro input pins
# ----------------------------------------------------------------------------

set masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set macros {}
foreach master $masters {
  foreach instance [get_cells -hierarchical -filter "ref_name == $master"] { lappend macros $instance }
}
puts "RESULT macros [llength $macros]"

set inputs {}
set clock_pins {}
set clocked {}
foreach instance $macros {
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    set port [get_property $pin lib_pin_name]
    if {$port in {A_CLK A_BIST_CLK}} {
      lappend clock_pins $pin
    } else {
      lappend inputs $pin
    }
  }
}
puts "RESULT macro_input_pins [llength $inputs]"

# Every macro pin's clocks, to show that core_clk reaches both clock pins
foreach pin $clock_pins {
  set names [lmap clock [get_property $pin clocks] { sta::get_name $clock }]
  dict incr clocked "[get_property $pin lib_pin_name] {$names}"
}
dict for {key count} $clocked { puts "RESULT clock_pins $key $count" }

# Worst end per pin, by side
proc end_group {end} {
  if {[$end is_path_delay]} { return path_delay }
  set clock [$end target_clk]
  if {$clock eq "NULL"} { return none }
  return [sta::get_name $clock]
}

proc pin_group {pin} {
  regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {} port
  return $port
}

set worst {}
set roles {}
set out [open $corner.macro_pins.tsv w]
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -to $inputs -group_path_count 1000000 -endpoint_path_count 1]
  set timed {}
  foreach end $ends {
    set pin [$end pin]
    set path [$end path]
    set start [sta::get_full_name [get_property $end startpoint]]
    set slack [ns [$end slack]]
    set group [end_group $end]
    set role [$end check_role]
    dict set timed [sta::get_full_name $pin] 1
    puts $out "$side\t$slack\t[sta::get_full_name $pin]\t$start\t$group\t$role\t[get_property [$pin instance] ref_name]"
    set key "[get_property [$pin instance] ref_name] [pin_group $pin]"
    if {![dict exists $worst $side $key] || $slack < [lindex [dict get $worst $side $key] 0]} {
      dict set worst $side $key [list $slack [sta::get_full_name $pin] $start $group $role]
    }
    dict incr roles "$side $group $role"
  }
  puts "RESULT $side macro_pin_ends [llength $ends]"
  dict for {key count} $roles { if {[lindex $key 0] eq $side} { puts "RESULT group_role $key $count" } }

  # A pin without an end is held constant, or reached by no clock
  set missing {}
  foreach pin $inputs {
    if {[dict exists $timed [sta::get_full_name $pin]]} continue
    set value [sta::pin_sim_logic_value $pin]
    dict incr missing "[pin_group $pin] logic=$value"
  }
  dict for {key count} $missing { puts "RESULT $side untimed $key $count" }
}
close $out

dict for {side keys} $worst {
  dict for {key value} $keys { puts "RESULT $side worst_by_pin $key $value" }
}

report_checks -path_delay max -to $inputs -group_path_count 1 -endpoint_path_count 1 -digits 4 \
  -format full_clock_expanded -fields {slew cap} > $corner.macro_setup.rpt
report_checks -path_delay min -to $inputs -group_path_count 1 -endpoint_path_count 1 -digits 4 \
  -format full_clock_expanded -fields {slew cap} > $corner.macro_hold.rpt

# ----------------------------------------------------------------------------
# Paths from the macro clock pins through A_DOUT
# ----------------------------------------------------------------------------

set flops {}
foreach pin [all_registers -edge_triggered -data_pins] {
  if {[get_property [$pin instance] ref_name] ni $masters} { lappend flops $pin }
}

foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -from $clock_pins -group_path_count 1000000 -endpoint_path_count 1]
  set count 0
  set kinds {}
  set best {}
  foreach end $ends {
    set pin [$end pin]
    set slack [ns [$end slack]]
    if {[$pin is_top_level_port]} {
      set kind port
    } else {
      set kind [get_property [$pin instance] ref_name]
    }
    dict incr kinds $kind
    if {$kind ni $masters && $kind ne "port" && ($best eq {} || $slack < [lindex $best 0])} {
      set best [list $slack [sta::get_full_name $pin] [sta::get_full_name [get_property $end startpoint]] [end_group $end]]
    }
    incr count
  }
  puts "RESULT $side from_a_clk ends $count"
  dict for {kind number} $kinds { puts "RESULT $side from_a_clk end_cell $kind $number" }
  puts "RESULT $side from_a_clk worst_to_flop $best"
}
report_checks -path_delay max -from $clock_pins -to $flops -group_path_count 1 -endpoint_path_count 1 -digits 4 \
  -format full_clock_expanded -fields {slew cap} > $corner.dout_setup.rpt
report_checks -path_delay min -from $clock_pins -to $flops -group_path_count 1 -endpoint_path_count 1 -digits 4 \
  -format full_clock_expanded -fields {slew cap} > $corner.dout_hold.rpt
report_checks -path_delay max -from $clock_pins -group_path_count 1 -endpoint_path_count 1 -digits 4 \
  -format full_clock_expanded > $corner.dout_any.rpt

puts "RESULT done"
