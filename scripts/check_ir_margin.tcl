# ==============================================================================
# check_ir_margin.tcl  Static IR drop at 1.25 times the peak workload
# ==============================================================================

package require json

set report_file  [lindex $argv 0]
set scale        1.25
set limit_pct    2.0

proc fail_run {text} {
  puts "ir_margin_pct unreadable: $text"
  exit 1
}

if {$report_file eq "" || ![file readable $report_file]} {
  fail_run "no sign-off report at '$report_file'"
}
set stream [open $report_file]
set text [read $stream]
close $stream
if {[catch {json::json2dict $text} report]} {
  fail_run "$report_file is not JSON"
}
if {![dict exists $report checks ir items]} {
  fail_run "$report_file has no ir check; the sign-off run must include it"
}

# ==============================================================================
# Drop per rail
# ==============================================================================

# Static drop is linear in current, so the drop at the peak workload scales
# straight to 1.25 times that workload.
set rails   0
set misses  0
set worst   -1.0
set where   ""
foreach item [dict get $report checks ir items] {
  set name [dict get $item name]
  if {![string match drop/* $name]} continue
  set net [string range $name 5 end]
  set item_text [dict get $item text]
  if {![regexp {^\s*([-+0-9.eE]+) %} $item_text -> drop_pct] || ![string is double -strict $drop_pct]} {
    puts "$net  no drop measured: $item_text"
    incr misses
    incr rails
    continue
  }
  set scaled [expr {$drop_pct * $scale}]
  set passed [expr {$scaled <= $limit_pct}]
  puts [format "%-8s %6.3f %% at the peak workload, %6.3f %% at %.2f times, limit %.1f %%  %s" \
          $net $drop_pct $scaled $scale $limit_pct [expr {$passed ? "pass" : "FAIL"}]]
  if {!$passed} {
    incr misses
  }
  if {$scaled > $worst} {
    set worst $scaled
    set where $net
  }
  incr rails
}

# ==============================================================================
# Summary
# ==============================================================================

if {$rails < 2} {
  fail_run "$rails rails in the ir check of $report_file, expected VDD and VSS"
}
if {$misses > 0} {
  puts [format "ir_margin_pct %.3f over %.1f at %s" $worst $limit_pct $where]
  exit 1
}
puts [format "ir_margin_pct %.3f within %.1f at %s" $worst $limit_pct $where]
