# ----------------------------------------------------------------------------
# path_parasitics.tcl   Worst setup paths of a database on one kind of
#                       parasitics, for comparing estimate with extraction
# ----------------------------------------------------------------------------
# Environment:
#   DB     database to read
#   KIND   spef: read SPEF (extracted); gr: route the database globally again
#          with the global route stage's settings and use its estimate
#   SPEF   the SPEF file (KIND spef)
#   LAYER_RC  fitted (KIND gr): use the settings' route_layer_rc; platform:
#          the platform's figures only
#   EPS    optional file of endpoint pins; without it the 300 worst
#          violating endpoints at the slow corner
#   OUT    report file: per endpoint a line "END pin slack" and its path
# FLOW_RESULTS and FLOW_REPORTS must be set, as setup.tcl reads them.
# Used for the comparisons in runs/r15_layer_rc.rst (scripts/compare_paths.py).

source [file join [file dirname [info script]] .. flow scripts setup.tcl]
read_db $::env(DB)
set ::clock_tree_built 1
read_constraints func
source $platform/setRC.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

if {$::env(KIND) eq "spef"} {
  read_spef -corner slow $::env(SPEF)
  read_spef -corner fast $::env(SPEF)
} elseif {$::env(KIND) eq "gr"} {
  if {$::env(LAYER_RC) eq "fitted"} {
    foreach {layer ohms farads} $route_layer_rc {
      set_layer_rc -layer $layer -resistance [expr {$ohms * 1e-3}] -capacitance [expr {$farads * 1e-3}]
    }
  } elseif {$::env(LAYER_RC) ne "platform"} {
    puts "Error: LAYER_RC must be fitted or platform."
    exit 1
  }
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  # The macro regions as in the global route stage; the pin strip
  # obstructions are already in the database.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {[pin_edge $macro] eq "bottom"} {
      set y0 [expr {$y0 + $route_macro_pin_strip}]
    } else {
      set y1 [expr {$y1 - $route_macro_pin_strip}]
    }
    foreach {layer adjustment} $route_macro_adjustments {
      set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer -adjustment $adjustment
    }
  }
  set sram_masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master isBlock]} { lappend sram_masters $master }
    }
  }
  foreach master $sram_masters { $master setType CORE }
  global_route -congestion_iterations $route_overflow_passes -allow_congestion
  foreach master $sram_masters { $master setType BLOCK }
  estimate_parasitics -global_routing
} else {
  puts "Error: KIND must be spef or gr."
  exit 1
}

if {[info exists ::env(EPS)]} {
  set file [open $::env(EPS)]
  set endpoints [split [string trim [read $file]] \n]
  close $file
} else {
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 300 -endpoint_path_count 1 \
                      -slack_max 0 -sort_by_slack -corner slow] {
    lappend endpoints [get_full_name [get_property $path_end endpoint]]
  }
}
set out [open $::env(OUT) w]
foreach endpoint $endpoints {
  set path_end [find_timing_paths -path_delay max -to [get_pins $endpoint] -corner slow]
  if {$path_end eq ""} {
    puts $out "END $endpoint none"
    continue
  }
  puts $out "END $endpoint [get_property $path_end slack]"
  sta::redirect_string_begin
  report_checks -to [get_pins $endpoint] -path_delay max -corner slow -format full_clock \
    -fields {slew cap} -digits 4
  puts $out [sta::redirect_string_end]
}
close $out
