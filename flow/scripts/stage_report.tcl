# ----------------------------------------------------------------------------
# stage_report.tcl   Slack summary written after each back-end stage
# ----------------------------------------------------------------------------

# Writes worst and total slack by corner to the stage's report, and returns
# the lines so that the log shows them too.
proc report_stage_slack {stage} {
  global reports
  set lines {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
      lappend lines [format "%-6s %-5s  wns %9.3f  tns %12.3f" $check $corner $worst $total]
    }
  }
  set file [open $reports/${stage}_summary.rpt a]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}

# Writes clk insertion and skew at the slow corner over flip-flop and SRAM
# clock pins, with each SRAM pin's lead on the flip-flop mean. Clock gates
# are left to the gating checks.
proc report_clock_tree {stage} {
  global reports
  set block [ord::get_db_block]
  set clock_report $reports/${stage}_clock.rpt
  set file [open $clock_report w]

  lassign [::clock_arrival::measure clk] clock_name flop_pins flop_means
  set flop_mean [sta::time_sta_ui [dict get $flop_means slow]]
  set arrivals {}
  dict for {pin corners} $flop_pins {
    lappend arrivals [sta::time_sta_ui [dict get $corners slow]]
  }
  puts $file [format "%-28s %8.3f ns" "flip-flop mean (slow)" $flop_mean]
  puts $file [format "%-28s %8.3f ns" "flip-flop earliest (slow)" [tcl::mathfunc::min {*}$arrivals]]
  puts $file [format "%-28s %8.3f ns" "flip-flop latest (slow)" [tcl::mathfunc::max {*}$arrivals]]
  puts $file [format "%-28s %8d" "flip-flop clock pins" [llength $arrivals]]
  puts $file ""

  puts $file [format "%-48s %8s %8s" "SRAM clock pin" "arrival" "lead"]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
      set pin_name [[$term getMTerm] getName]
      if {![string match *CLK $pin_name] || [$term getNet] eq "NULL"} continue
      set pin [get_pins [$inst getName]/$pin_name]
      set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow]]
      lappend arrivals $arrival
      puts $file [format "%-48s %8.3f %8.3f" [string map {\\ {}} [$inst getName]]/$pin_name $arrival [expr {$flop_mean - $arrival}]]
    }
  }

  set insertion [tcl::mathfunc::max {*}$arrivals]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$arrivals]}]
  puts $file ""
  puts $file [format "%-28s %8.3f ns" "insertion (slow)" $insertion]
  puts $file [format "%-28s %8.3f ns" "skew (slow)" $skew]
  close $file
  puts [exec cat $clock_report]
}
