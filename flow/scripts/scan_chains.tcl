# ----------------------------------------------------------------------------
# scan_chains.tcl   Scan chains stitched by location within each clock
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Scan flops of each clock with their placed centres. A synchronizer's first
# stage is left out here and joins the chain just ahead of its own second
# stage, so that it feeds exactly one flop in shift as in function.
set flops  [dict create]
set leader [dict create]
foreach cell [get_cells -filter "ref_name =~ sg13g2_sdf*" *] {
  set name  [get_full_name $cell]
  set clock [get_property [get_pins -of_objects $cell -filter "name == CLK"] clocks]
  set inst  [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {[regexp {^(.*)\.first_stage} $name -> owner]} {
    dict set leader $owner $inst
    continue
  }
  set box [$inst getBBox]
  dict lappend flops [get_full_name $clock] \
    [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Each clock's flops are cut into as many vertical strips as it has chains.
# A chain snakes through its strip in bands of 20 um, turning at each band.
set band        [expr {round(20.0 * $dbu)}]
set first_chain 0
set chains      {}
dict for {clock count} $scan_chains {
  if {![dict exists $flops $clock]} {
    puts "Error: no scan flop is clocked by $clock."
    exit 1
  }
  set members [lsort -integer -index 0 [dict get $flops $clock]]
  set total   [llength $members]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last  [expr {($strip + 1) * $total / $count - 1}]
    set keyed {}
    foreach flop [lrange $members $first $last] {
      lassign $flop x y inst
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $key $inst]
    }
    set order {}
    foreach flop [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      set inst [lindex $flop 2]
      set name [string map {\\ {}} [$inst getName]]
      if {[regexp {^(.*)\.(second_stage|data_out)} $name -> owner] && [dict exists $leader $owner]} {
        lappend order [dict get $leader $owner]
        dict unset leader $owner
      }
      lappend order $inst
    }

    lappend chains [expr {$first_chain + $strip}] $clock $order
  }
  incr first_chain $count
}
if {[dict size $leader]} {
  puts "Error: synchronizer stages without their second stage: [dict keys $leader]"
  exit 1
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set and_master [[ord::get_db] findMaster sg13g2_and2_1]
set test_mode  [[$block findBTerm test_mode] getNet]
set summary    [open $reports/scan_chains.txt w]

foreach {chain clock order} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_net_$chain"]
    $scan_in connect $net
  }
  foreach inst $order {
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
  }

  # scan_out is low outside scan test, so the chain leaves through an AND
  # with test_mode in place of the tie that the RTL left on the port.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach term [$out_net getITerms] {
    if {[$term isOutputSignal]} {
      set tie [$term getInst]
      $term disconnect
      odb::dbInst_destroy $tie
    }
  }
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_mode
  [$gate findITerm X] connect $out_net
  set last_box [[lindex $order end] getBBox]
  $gate setLocation [$last_box xMin] [$last_box yMin]
  $gate setPlacementStatus PLACED

  puts $summary [format "%2d %-8s %5d %s %s" $chain $clock [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $summary
puts "Scan chains stitched: [expr {[llength $chains] / 3}]"
