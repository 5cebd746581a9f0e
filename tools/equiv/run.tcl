# ==============================================================================
# run.tcl  Equivalence of a chip netlist with the RTL
# ==============================================================================

lassign $argv netlist out_dir threads budget

set pdk_ref  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set here     [file dirname [file normalize [info script]]]
set top      nfe_chip

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the resolved folder with its inputs one level below.
set start [pwd]
set work  [file normalize $out_dir]
file delete -force $work
file mkdir $work/in

# ------------------------------------------------------------------------------
# Libraries and sources
# ------------------------------------------------------------------------------

set cell_lib $pdk_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_libs [list \
  $pdk_ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $pdk_ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib]

set package [file normalize rtl/nfe_pkg.sv]
set sources [list $package]
foreach file [lsort [glob rtl/*.sv]] {
  if {[file normalize $file] ne $package} {
    lappend sources [file normalize $file]
  }
}

# Pads are read as their logic, from the bench's pad models, so that the
# held ports reach the core through them. In the netlist copy each
# three-state pad is replaced in place by a three-state cell, as the checker
# takes a three-state driver only as a library cell in the top module.
file copy [file join $here .. .. tb pad_models.sv] $work/in/pads.v

# ------------------------------------------------------------------------------
# Jobs
# ------------------------------------------------------------------------------

# functional: scan and test mode held off, every port compared.
# capture: scan_en held off, test_mode free; the scan outputs share
# host_out_data with the link, so that bus is left out on both sides.
set jobs {
  functional {constants {scan_en: 0, test_mode: 0} removed {}}
  capture    {constants {scan_en: 0}               removed {host_out_data}}
}

set failed {}
foreach {job settings} $jobs {
  set constants [dict get $settings constants]
  set removed   [dict get $settings removed]
  file mkdir $work/$job/in

  # Reference from the RTL
  set remove_words {}
  foreach port $removed {
    lappend remove_words --remove-port $port
  }
  set lib_words [list --lib $cell_lib]
  foreach lib $sram_libs {
    lappend lib_words --lib $lib
  }
  exec gatesyn ref --top $top --three-state --all-boxes {*}$lib_words {*}$remove_words \
    --findings $work/$job/in/reference.found -o $work/$job/in/reference.v \
    $work/in/pads.v {*}$sources \
    >& $work/$job/reference.log

  # Candidate, with the same ports taken off its header
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  foreach port $removed {
    regsub "(module\\s+$top\\s*\\(\[^;\]*?)\\m$port\\M\\s*,?" $text {\1} text
    regsub "\\moutput(\\s*\\\[\[^\\\]\]*\\\])?\\s+$port\\s*;" $text "wire\\1 $port;" text
  }

  # Bond pads, corners, pad fillers and supply pads hold no logic. The
  # checker refuses ignored cells with pins on signal nets, so they leave the
  # copy, as the supply pads leave the reference.
  regsub -all {\n\s*(bondpad_70x70|sg13g2_Corner|sg13g2_Filler[0-9]+|sg13g2_IOPad(IO)?V(dd|ss))\s+[^;]*;} $text "" text

  # Three-state pads as an inverter, a three-state buffer and the receiver
  set pattern {(sg13g2_IOPadInOut16mA|sg13g2_IOPadTriOut16mA)\s+(\S+)\s*\(([^;]*)\);}
  foreach {whole master instance body} [regexp -all -inline $pattern $text] {
    set pins {}
    foreach {all pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*[^()\s])?\s*\)} $body] {
      dict set pins $pin $net
    }
    set off "\\$instance.off "
    set cells    "wire $off;\n"
    append cells "  sg13g2_inv_1 \\$instance.enable  (.A([dict get $pins c2p_en] ), .Y($off));\n"
    append cells "  sg13g2_ebufn_2 $instance (.A([dict get $pins c2p] ), .TE_B($off), .Z([dict get $pins pad] ));"
    if {[dict exists $pins p2c] && [dict get $pins p2c] ne ""} {
      append cells "\n  assign [dict get $pins p2c] = [dict get $pins pad] ;"
    }
    set text [string map [list $whole $cells] $text]
  }

  set channel [open $work/$job/in/candidate.v w]
  puts -nonewline $channel $text
  close $channel
  file copy $work/in/pads.v $work/$job/in

  # Every clock pin is listed. With several clocks the pulse rule has to be
  # off, so glitches and crossings are left to the crossing check.
  set channel [open $work/$job/job.yaml w]
  puts $channel "input_paths:"
  puts $channel "  - \['in/reference.v', 'in/reference.v.boxes'\]"
  puts $channel "  - \['in/candidate.v', 'in/pads.v', 'in/reference.v.boxes'\]"
  puts $channel "verilog_design1_top: '$top'"
  puts $channel "verilog_design2_top: '$top'"
  puts $channel "liberty_files: \['[join [concat [list $cell_lib] $sram_libs] {', '}]'\]"
  puts $channel "mode: replace"
  puts $channel "golden_x: dont_care"
  puts $channel "coarse_cells: true"
  puts $channel "three_state: logic"
  puts $channel "clock: \[core_clk, onfi_clk, host_in_clk\]"
  puts $channel "control_rule: off"
  puts $channel "constants: {$constants}"
  puts $channel "reset: {rst_n: 0}"
  puts $channel "reset_cycles: 4"
  puts $channel "threads: $threads"
  puts $channel "budget_wall_s: $budget"
  puts $channel "report_json: report.json"
  puts $channel "log_file: eqcheck.log"
  close $channel

  # Only exit 0 passes. 1 is a difference, 2 no answer within the budget.
  cd $work/$job
  set status [catch {exec eqcheck --config job.yaml >& run.log} message options]
  cd $start
  set code 0
  if {$status} {
    set code [lindex [dict get $options -errorcode] end]
  }
  puts "equivalence $job: exit $code"
  if {$code != 0} {
    lappend failed $job
  }
}

if {[llength $failed] > 0} {
  puts "equivalence failed: $failed (see $work)"
  exit 1
}
