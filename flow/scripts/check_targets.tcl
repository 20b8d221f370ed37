# ----------------------------------------------------------------------------
# check_targets.tcl   Placed layout and flow settings held to the floorplan
# ----------------------------------------------------------------------------

set design_home [file normalize [file join [file dirname [info script]] .. ..]]
set settings    $design_home/flow/settings.tcl
if {[info exists ::env(FLOW_SETTINGS)]} {
  set settings $::env(FLOW_SETTINGS)
}
source $settings

read_db $::env(CHECK_DB)

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set core     [$block getCoreArea]
set die      [$block getDieArea]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# ----------------------------------------------------------------------------
# Targets of the floorplan
# ----------------------------------------------------------------------------

# The outline was sized for 53% at the floorplan at RTL freeze. RTL changes
# since have taken it to 54.6% (run r25), and above 55% the outline is to be
# derived again.
set plan_utilization   0.53
set utilization_limit  0.55
set plan_die           {3235.20 2163.42}
set plan_orientations  {R0 MX}
set plan_signal_layers {Metal2 Metal5}
set plan_chains        {clk 14 clk_reg 1 tck 1}
set plan_sides {
  enq_*   west
  tx_*    east
  free_*  north
  time_*  north
  reg_*   south
  tap_*   south
  scan_*  south
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

if {abs($die_width - [lindex $plan_die 0]) > 1e-6 || abs($die_height - [lindex $plan_die 1]) > 1e-6} {
  fail "settings: die $die_width x $die_height um, the plan has [join $plan_die { x }] um"
}
set measured_die [list [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
if {abs([lindex $measured_die 0] - [lindex $plan_die 0]) > 1e-3 ||
    abs([lindex $measured_die 1] - [lindex $plan_die 1]) > 1e-3} {
  fail "die [join $measured_die { x }] um, the plan has [join $plan_die { x }] um"
}
if {[lsort $macro_orientations] ne [lsort $plan_orientations]} {
  fail "settings: macro orientations $macro_orientations, the plan has $plan_orientations"
}
if {[list $signal_layer_bottom $signal_layer_top] ne $plan_signal_layers} {
  fail "settings: signals on $signal_layer_bottom to $signal_layer_top, the plan has [join $plan_signal_layers { to }]"
}
foreach {clock count} $plan_chains {
  if {![dict exists $scan_chains $clock] || [dict get $scan_chains $clock] != $count} {
    fail "settings: the plan has $count scan chains on $clock"
  }
}
foreach {pattern side} $plan_sides {
  if {![dict exists $pin_sides $pattern] || [dict get $pin_sides $pattern] ne $side} {
    fail "settings: $pattern is not on the $side edge"
  }
}
if {$macro_halo <= 0} {
  fail "settings: macros have no halo"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
# Measured before repair, as the outline was sized
set utilization [expr {$used / (double([$core dx]) * [$core dy])}]
puts [format "Utilization %.3f" $utilization]
if {$utilization < $plan_utilization - 0.01 || $utilization > $utilization_limit} {
  fail [format "utilization %.3f, the plan has %.2f to %.3f" $utilization \
          [expr {$plan_utilization - 0.01}] $utilization_limit]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set halo [expr {round($macro_halo * $dbu)}]
set halo_boxes {}
foreach inst $macros {
  if {[$inst getOrient] ni $plan_orientations} {
    fail "[$inst getName] is in [$inst getOrient]"
  }
  set box [$inst getBBox]
  lappend halo_boxes [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc overlaps {box x1 y1 x2 y2} {
  lassign $box name a1 b1 a2 b2
  return [expr {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2}]
}

foreach row [$block getRows] {
  set box [$row getBBox]
  foreach halo_box $halo_boxes {
    if {[overlaps $halo_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      fail "row [$row getName] enters the halo of [lindex $halo_box 0]"
    }
  }
}
# Global placement leaves cells between the rows, so cells are held to the
# halos only once every cell stands on a site.
set site      [[lindex [$block getRows] 0] getSite]
set site_x    [$site getWidth]
set site_y    [$site getHeight]
set legal     1
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {([$box xMin] - [$core xMin]) % $site_x || ([$box yMin] - [$core yMin]) % $site_y} {
    set legal 0
  }
  foreach halo_box $halo_boxes {
    if {[overlaps $halo_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      incr intruders
    }
  }
}
if {!$legal} {
  puts "Placement is not legalized yet, so halos are judged by the rows alone."
} elseif {$intruders} {
  fail "$intruders cells lie in macro halos"
}

# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------

set tech       [ord::get_db_tech]
set bottom     [[$tech findLayer $signal_layer_bottom] getRoutingLevel]
set top        [[$tech findLayer $signal_layer_top] getRoutingLevel]
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set side ""
  foreach {pattern wanted} $pin_sides {
    if {[string match $pattern $name]} {
      set side $wanted
      break
    }
  }
  if {$side eq ""} {
    fail "$name has no edge in the settings"
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < $bottom || $level > $top} {
        fail "$name is on [[$box getTechLayer] getName]"
      }
      set found [expr {
        [$box xMin] <= [$die xMin] ? "west" :
        [$box xMax] >= [$die xMax] ? "east" :
        [$box yMin] <= [$die yMin] ? "south" :
        [$box yMax] >= [$die yMax] ? "north" : "inside"}]
      if {$found ne $side} {
        fail "$name is on the $found edge, not $side"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The clock of a register, traced back through buffers and clock gates
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set source [$driver findITerm CLK]
    if {$source eq "NULL"} {
      set source [$driver findITerm A]
    }
    set net [$source getNet]
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}

set chained  0
set stitched 0
set per_clock {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set clocks {}
  set length 0
  set last ""
  while {$net ne "NULL"} {
    set next ""
    foreach term [$net getITerms] {
      if {[[$term getMTerm] getName] eq "SCD"} {
        set next [$term getInst]
      }
    }
    if {$next eq ""} break
    incr length
    set last $next
    lappend clocks [clock_of $next]
    set net [[$next findITerm Q] getNet]
  }
  if {$length == 0} continue
  incr stitched
  incr chained $length
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1} {
    fail "chain $chain mixes clocks $clocks"
  }
  dict incr per_clock [lindex $clocks 0]
  if {[string match *first_stage* [$last getName]]} {
    fail "chain $chain ends on the synchronizer stage [$last getName]"
  }
  set reaches_port 0
  foreach term [$net getITerms] {
    set output [[$term getInst] findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach port [[$output getNet] getBTerms] {
      if {[$port getName] eq "scan_out\[$chain\]"} {
        set reaches_port 1
      }
    }
  }
  if {!$reaches_port} {
    fail "chain $chain does not reach scan_out\[$chain\]"
  }
  puts "Chain $chain: [lindex $clocks 0], $length flops"
}
if {$stitched} {
  foreach {clock count} $plan_chains {
    if {![dict exists $per_clock $clock] || [dict get $per_clock $clock] != $count} {
      fail "[expr {[dict exists $per_clock $clock] ? [dict get $per_clock $clock] : 0}] chains on $clock, the plan has $count"
    }
  }
  if {$chained != $scan_flops} {
    fail "[expr {$scan_flops - $chained}] of $scan_flops scan flops are on no chain"
  }
} else {
  puts "Scan chains are not stitched yet."
}

if {$failures} {
  puts "check_targets: $failures failures"
  exit 1
}
puts "check_targets: every target met"
