# ==============================================================================
# synth.tcl  Synthesis of nfe_chip at the slow corner
# ==============================================================================

lassign $argv out_dir inj_comparators threads

set pdk_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The first Liberty sets the units, and the macros come last.
read_liberty $pdk_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $pdk_ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $pdk_ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $pdk_ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

read_lef -tech $pdk_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $pdk_ref/sg13g2_io/lef/sg13g2_io.lef
read_lef $pdk_ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $pdk_ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

# Pads and clock gates come only from the RTL's own instances. Scan flops are
# swapped in by the layout flow, and latches, keepers, tri-state drivers and
# delay cells serve no inferred logic.
set_dont_use {
  sg13g2_IOPad*
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sdf*
  sg13g2_dl*
  sg13g2_sighold
  sg13g2_ebufn_*
  sg13g2_einvn_*
  sg13g2_antennanp
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set package [file normalize rtl/nfe_pkg.sv]
set sources [list $package]
foreach file [lsort [glob rtl/*.sv]] {
  if {[file normalize $file] ne $package} {
    lappend sources $file
  }
}

read_rtl -top nfe_chip -parameter INJ_COMPARATORS=$inj_comparators $sources

# The equivalence and RTL checks pair registers by name and stored value.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design nfe_chip

# ------------------------------------------------------------------------------
# Instances kept as written
# ------------------------------------------------------------------------------

set_dont_touch [get_cells {u_pad_* u_ddr_out.u_ddr_* u_scan_out_* u_stop_out.*}]
set_dont_touch [get_cells *gate.u_cell]
set_dont_touch [get_cells {*.stage1* *.stage2*}]
set_dont_touch [get_cells {*.u_clear_mux *.u_bypass_mux}]
set_dont_touch [get_cells {*.u_select.g_bit*.u_mux}]

# ------------------------------------------------------------------------------
# Constraints and build
# ------------------------------------------------------------------------------

read_sdc constraints/func.sdc

# The DQ and DQS pins see the board's driver and its 5 pF load at once, and
# only pads and kept muxes lie on their paths, so no logic could gain from
# them. Cut here, they no longer make synthesis give up on onfi_clk.
set_false_path -from [get_ports {onfi_dq[*] onfi_dqs}]
set_false_path -to   [get_ports {onfi_dq[*] onfi_dqs}]

# Synthesis also times a loop from each DQ pad's driver back through its own
# receiver, which sign-off timing does not trace.
set_false_path -through [get_pins {u_pad_onfi_dq_*/c2p u_pad_onfi_dq_*/c2p_en}] \
  -through [get_pins u_pad_onfi_dq_*/p2c]

# Every port ends at a pad, so the layout adds no port buffers.
set_layout_estimate -no_port_buffers

synthesize -effort high -stages $out_dir/stages

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_netlist -flat $out_dir/nfe_chip.v
write_register_record $out_dir/nfe_chip.registers.tsv

file mkdir $out_dir/reports
report_results                     > $out_dir/reports/results.txt
report_cell_usage                  > $out_dir/reports/cells.txt
report_estimate                    > $out_dir/reports/estimate.txt
report_self_check                  > $out_dir/reports/self_check.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/electrical.txt

# Instances by kind. Sign-off's size rule counts logic without buffers,
# inverters and ties, and without the SRAM macros.
set counts [dict create instances 0 buffers 0 inverters 0 ties 0 pads 0 macros 0 registers 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts instances
  if {[string match sg13g2_IOPad* $master]} {
    dict incr counts pads
  } elseif {[get_property $cell is_macro]} {
    dict incr counts macros
  } elseif {[string match sg13g2_tie* $master]} {
    dict incr counts ties
  } elseif {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[get_property $cell is_inverter]} {
    dict incr counts inverters
  } elseif {[string match sg13g2_*df* $master]} {
    dict incr counts registers
  }
}
set logic [expr {[dict get $counts instances] - [dict get $counts macros] - [dict get $counts ties]
                 - [dict get $counts buffers] - [dict get $counts inverters]}]
set channel [open $out_dir/reports/counts.txt w]
puts $channel "INJ_COMPARATORS $inj_comparators"
dict for {kind count} $counts {
  puts $channel [format "%-16s %d" $kind $count]
}
puts $channel [format "%-16s %d" logic $logic]
close $channel

foreach clock {core_clk onfi_clk host_clk} {
  report_checks -to [all_registers -clock $clock] -path_count 10 > $out_dir/reports/paths_$clock.txt
}
report_checks -to [all_outputs] -path_count 20 > $out_dir/reports/paths_outputs.txt
