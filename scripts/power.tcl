# ==============================================================================
# power.tcl  Power of a layout from simulated activity
# ==============================================================================

# Without a SPEF the wires are estimated, from placement or from global routes
# (POWER_PARASITICS).
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
foreach file [list $::env(POWER_LAYOUT) $spef] {
  if {$file ne "" && ![file readable $file]} {
    puts "power_failed no readable file $file"
    exit 1
  }
}
set estimate [expr {[info exists ::env(POWER_PARASITICS)] ? $::env(POWER_PARASITICS) : "placement"}]
if {$spef eq "" && $estimate ni {placement global_routing}} {
  puts "power_failed POWER_PARASITICS is $estimate, not placement or global_routing"
  exit 1
}
if {![info exists ::env(POWER_OUT)]} {
  puts "power_failed POWER_OUT not set"
  exit 1
}

set pdk_ref  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out      $::env(POWER_OUT)
file mkdir $out

# ------------------------------------------------------------------------------
# Typical corner
# ------------------------------------------------------------------------------

suppress_message STA 1212
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $pdk_ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib

# The SRAMs' read data leaves through a rising_edge arc without a register
# model, so the pins behind A_DOUT take no activity from the simulation and
# count as unknown (zero). Making that arc combinational instead would put
# them in the clock network and give them the clock's rate.
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $pdk_ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty flow/views/bondpad_70x70.lib

# The router's databases are not readable here, so its layouts come as DEF.
set ::env(CHECK_DEF) $::env(POWER_LAYOUT)
source scripts/read_layout.tcl
if {$spef ne ""} {
  read_spef $spef
} else {
  source $platform/setRC.tcl
  estimate_parasitics -$estimate
}

source constraints/func.sdc

# The SDC's clocks would give every clock pin its source's rate, gated or not.
# Sign-off takes the clock pins' activity from the simulation as well, so the
# clocks are dropped once the loads and drivers are set.
if {[info exists ::env(POWER_SIMULATED_CLOCKS)] && $::env(POWER_SIMULATED_CLOCKS)} {
  delete_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

if {[info exists ::env(POWER_VCD)]} {
  read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
} elseif {[info exists ::env(POWER_SAIF)]} {
  read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
} elseif {[info exists ::env(POWER_ACTIVITY_TCL)]} {
  source $::env(POWER_ACTIVITY_TCL)
} else {
  puts "power_failed no activity given (POWER_VCD, POWER_SAIF or POWER_ACTIVITY_TCL)"
  exit 1
}

# ------------------------------------------------------------------------------
# Totals
# ------------------------------------------------------------------------------

report_power -digits 6 > $out/report_power.txt
puts [exec cat $out/report_power.txt]

# ------------------------------------------------------------------------------
# Instances and annotated pins
# ------------------------------------------------------------------------------

# Only pins with a Liberty cell and a net count, as every other pin takes no
# part in the power sum.
set scene    [sta::cmd_scene]
set table    [open $out/instances.tsv w]
set missing  [open $out/unannotated.txt w]
set pins     0
set annotated 0
array set origins {}
set sums     {0.0 0.0 0.0 0.0}
set pad_sum  0.0
set rows     {}
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set cell  [get_property $inst ref_name]
  set power [sta::instance_power $inst $scene]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}$power] \t]
  set sums [lmap sum $sums value $power { expr {$sum + $value} }]
  if {[string match sg13g2_IO* $cell]} {
    set pad_sum [expr {$pad_sum + [lindex $power 3]}]
  }
  lappend rows [list [get_full_name $inst] $cell [lindex $power 3]]
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    incr origins($origin)
    if {$origin in {vcd saif user}} {
      incr annotated
    } else {
      puts $missing "[get_full_name $pin] $origin"
    }
  }
}
close $table
close $missing

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# The timer's clock group is empty without the SDC's clocks, so the clock
# network is found with them restored, after the power is taken. Asking for it
# before the clocks are dropped leaves the timer pointing at deleted clocks,
# on which it crashes.
if {[info exists ::env(POWER_SIMULATED_CLOCKS)] && $::env(POWER_SIMULATED_CLOCKS)} {
  source constraints/func.sdc
}
set clock_cells [dict create]
foreach pin [get_pins -hierarchical -quiet -filter "direction == output"] {
  if {[sta::is_clock $pin]} {
    dict set clock_cells [get_full_name [$pin instance]] 1
  }
}

# Same order as the timer's own report
array set groups {clock 0.0 sequential 0.0 combinational 0.0 macro 0.0 pad 0.0}
foreach row $rows {
  lassign $row name cell power
  if {[string match RM_IHPSG13* $cell]} {
    set group macro
  } elseif {[string match sg13g2_IO* $cell]} {
    set group pad
  } elseif {[dict exists $clock_cells $name]} {
    set group clock
  } elseif {[regexp {^sg13g2_(s?df|dl[hl])} $cell]} {
    set group sequential
  } else {
    set group combinational
  }
  set groups($group) [expr {$groups($group) + $power}]
}

lassign $sums internal switching leakage total
set core_sum [expr {$total - $pad_sum}]
set summary [open $out/summary.txt w]
foreach {label value} [list \
    total_mw     [expr {$total * 1e3}] \
    pad_mw       [expr {$pad_sum * 1e3}] \
    core_mw      [expr {$core_sum * 1e3}] \
    internal_mw  [expr {$internal * 1e3}] \
    switching_mw [expr {$switching * 1e3}] \
    leakage_mw   [expr {$leakage * 1e3}]] {
  puts $summary [format "%-22s %10.3f" $label $value]
}
foreach group {clock sequential combinational macro pad} {
  puts $summary [format "%-22s %10.3f" ${group}_power_mw [expr {$groups($group) * 1e3}]]
}
puts $summary [format "%-22s %10d" pins $pins]
puts $summary [format "%-22s %10d" annotated_pins $annotated]
puts $summary [format "%-22s %10.2f" annotated_percent [expr {100.0 * $annotated / max($pins, 1)}]]
foreach origin [lsort [array names origins]] {
  puts $summary [format "%-22s %10d" "origin_$origin" $origins($origin)]
}
close $summary
puts [exec cat $out/summary.txt]

set min_percent [expr {[info exists ::env(POWER_MIN_ANNOTATED)] ? $::env(POWER_MIN_ANNOTATED) : 95.0}]
if {100.0 * $annotated / max($pins, 1) < $min_percent} {
  puts "power_failed annotated pins below $min_percent %"
  exit 1
}
