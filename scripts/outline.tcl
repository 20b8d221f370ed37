# ----------------------------------------------------------------------------
# outline.tcl   Outline, utilization, supply taps and grid layers
# ----------------------------------------------------------------------------

proc cannot_measure {message} {
  puts "Error: $message"
  puts "OUTLINE NOT MEASURED"
  exit 2
}

if {![info exists ::env(OUTLINE_DB)] || ![file readable $::env(OUTLINE_DB)]} {
  cannot_measure "set OUTLINE_DB to a readable placed database"
}
if {[catch {read_db $::env(OUTLINE_DB)} message]} {
  cannot_measure "cannot read $::env(OUTLINE_DB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  cannot_measure "$::env(OUTLINE_DB) holds no design"
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set aspect_target      1.5
set aspect_band        0.015
set utilization_target 0.53
set utilization_band   0.01
set strap_pitch        37.8
set tap_layer          TopMetal1
set taps {
  0.25 0.1667
  0.75 0.1667
  0.50 0.5
  0.25 0.8333
  0.75 0.8333
}

set results {}
set misses  0

proc judge {item target value pass} {
  global results misses
  if {!$pass} {
    incr misses
  }
  lappend results [list $item $target $value [expr {$pass ? "PASS" : "FAIL"}]]
}

set dbu  [$block getDbUnitsPerMicron]
set die  [$block getDieArea]
set core [$block getCoreArea]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
if {$die_width <= 0 || $die_height <= 0} {
  cannot_measure "the die has no area"
}
set aspect [expr {$die_width / $die_height}]
judge "die aspect, east-west over north-south" \
  [format "%.2f +/- %.3f" $aspect_target $aspect_band] \
  [format "%.4f (%.2f x %.2f um)" $aspect $die_width $die_height] \
  [expr {abs($aspect - $aspect_target) <= $aspect_band}]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Standard cells and macros over the core. Fill, decap, tap and antenna
# cells hold no logic and are left out.
set placed     1
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
      || [string match *fill* $name] || [string match *decap* $name]} continue
  if {![$inst isPlaced]} {
    set placed 0
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {!$placed} {
  cannot_measure "some instances are not placed"
}
if {$macro_area == 0.0} {
  cannot_measure "no macro found"
}
set core_area   [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
judge "utilization, cells and macros over core" \
  [format "%.0f%% +/- %.0f" [expr {100 * $utilization_target}] [expr {100 * $utilization_band}]] \
  [format "%.1f%%" [expr {100 * $utilization}]] \
  [expr {abs($utilization - $utilization_target) <= $utilization_band}]

# ----------------------------------------------------------------------------
# Supply taps
# ----------------------------------------------------------------------------

# Centres of one supply port's pins on the tap layer
proc pin_centres {net_name} {
  global block tap_layer dbu
  set term [$block findBTerm $net_name]
  if {$term eq "NULL"} {
    return {}
  }
  set centres {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne $tap_layer} continue
      lappend centres [list [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] \
                            [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]]
    }
  }
  return $centres
}

# The nearest centre to a point, with its distance in x and y
proc nearest {centres x y} {
  set best {}
  foreach centre $centres {
    lassign $centre cx cy
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [expr {$cx - $x}] [expr {$cy - $y}] $cx $cy]
    }
  }
  return $best
}

set power_pins  [pin_centres VDD]
set ground_pins [pin_centres VSS]
judge "VDD and VSS pins on $tap_layer" "5 and 5" \
  "[llength $power_pins] and [llength $ground_pins]" \
  [expr {[llength $power_pins] == 5 && [llength $ground_pins] == 5}]

# A VDD pin sits on the VDD strap nearest the tap, so within half a pair of
# straps in x, and its VSS partner exactly one strap pitch east of it.
foreach {fraction_x fraction_y} $taps {
  set x [expr {[$die xMin] / double($dbu) + $fraction_x * $die_width}]
  set y [expr {[$die yMin] / double($dbu) + $fraction_y * $die_height}]
  set item [format "tap at %.2f, %.2f of the die" $fraction_x $fraction_y]

  set power [nearest $power_pins $x $y]
  if {$power eq ""} {
    judge "$item, VDD" "pin within [format %.1f $strap_pitch] um" "none" 0
    continue
  }
  lassign $power distance dx dy px py
  judge "$item, VDD" [format "|dx| <= %.1f, |dy| <= 1 um" $strap_pitch] \
    [format "dx %.1f, dy %.1f um" $dx $dy] [expr {abs($dx) <= $strap_pitch && abs($dy) <= 1.0}]

  set ground [nearest $ground_pins [expr {$px + $strap_pitch}] $py]
  if {$ground eq ""} {
    judge "$item, VSS" "pin one pitch east" "none" 0
    continue
  }
  lassign $ground distance dx dy
  judge "$item, VSS" "one pitch east, 0.5 um" [format "off by %.2f um" $distance] \
    [expr {$distance <= 0.5}]
}

# ----------------------------------------------------------------------------
# Grid layers
# ----------------------------------------------------------------------------

set grid_layers {Metal1 Metal5 TopMetal1}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    cannot_measure "no $net_name net"
  }
  set found {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      lappend found [[$box getTechLayer] getName]
    }
  }
  set found [lsort -unique $found]
  if {$found eq ""} {
    cannot_measure "$net_name has no grid"
  }
  set extra [lmap layer $found {expr {$layer in $grid_layers ? [continue] : $layer}}]
  judge "$net_name grid layers" [join $grid_layers ", "] [join $found ", "] [expr {$extra eq ""}]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

puts ""
puts [format "%-48s %-28s %-30s %s" Item Target Measured Verdict]
puts [string repeat - 114]
foreach row $results {
  puts [format "%-48s %-28s %-30s %s" {*}$row]
}
puts ""
puts "Database $::env(OUTLINE_DB)"

if {$misses} {
  puts "OUTLINE FAIL: $misses of [llength $results] targets missed"
  exit 1
}
puts "OUTLINE PASS"
