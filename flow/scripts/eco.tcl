# ----------------------------------------------------------------------------
# eco.tcl   Timing repair and rerouting of the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] corner_spef.tcl]
source [file join [file dirname [info script]] weak_drivers.tcl]

read_db $results/8_detail_route.odb
set ::clock_tree_built 1
read_constraints func
set_repair_slew

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

source $platform/setRC.tcl
set_route_layer_rc
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Test pins are freed as in global routing, so that shift paths keep their
# hold repair.
unset_case_analysis [get_ports {scan_enable test_mode}]
unset_case_analysis [get_ports scan_in*]
# The scan inputs take the scan mode's hold bound (no input delay at the
# mean arrival of their chain's clock), which the func constraints leave
# out; sign-off of run r14 found hold -0.063 ns in scan from scan_in[5],
# which no repair had seen.
for {set chain 0} {$chain < 16} {incr chain} {
  set outside [expr {$chain < 14 ? $::core_outside : ($chain == 14 ? $::register_outside : $::test_outside)}]
  set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
}

set block [ord::get_db_block]

# Extraction rewrites every routed wire in driver order, and the detailed
# router reads a turn into an extended point of such a wire back as one
# diagonal segment (DRT-1010 on run r13a's incremental reroute, and 818,280
# violations in a first pass). The routed wires are copied aside before each
# extraction and put back after it.
proc extract_keeping_wires {spef} {
  global platform
  set block [ord::get_db_block]
  set saved {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    lappend saved $net $copy
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach {net copy} $saved {
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
  }
}

# The global router's incremental routes can leave guides marked congested,
# and the detailed router refuses any marked guide (DRT-0352). Run r18's
# ECO stage stopped so once after global_route -end_incremental
# -allow_congestion (a second try of the same inputs found none marked
# there) and once after the diodes of its antenna round. The overflow is
# left to the detailed router, as -allow_congestion means, so each marked
# guide is written again unmarked, with its other flags. Returns the count.
proc unmark_congested_guides {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set marked {}
    foreach guide [$net getGuides] {
      if {[$guide isCongested]} { lappend marked $guide }
    }
    foreach guide $marked {
      set layer     [$guide getLayer]
      set via_layer [$guide getViaLayer]
      set box       [$guide getBox]
      set jumper    [$guide isJumper]
      set term      [$guide isConnectedToTerm]
      odb::dbGuide_destroy $guide
      set copy [odb::dbGuide_create $net $layer $via_layer $box 0]
      $copy setIsJumper $jumper
      $copy setIsConnectedToTerm $term
      incr count
    }
  }
  return $count
}

# Manhattan distance between two points in database units, in um
proc dist {a b} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($dbu)}]
}

# A pin's centre, or its cell's origin where the pin has no shape
proc term_xy {term} {
  lassign [$term getAvgXY] found x y
  if {!$found} { lassign [[$term getInst] getLocation] x y }
  return [list $x $y]
}

# A buffer of the named cell at place (database units), driven by net, that
# takes over the given pins as the loads of a new net; the buffer is named
# <prefix>_buffer_<index> and its net <prefix>_net_<index>
proc insert_load_buffer {cell prefix index net loads place} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    puts "Error: no cell $cell for the ECO buffers."
    exit 1
  }
  set buffer   [odb::dbInst_create $block $master ${prefix}_buffer_$index]
  set load_net [odb::dbNet_create $block ${prefix}_net_$index]
  foreach load $loads {
    $load disconnect
    $load connect $load_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $load_net
  $buffer setLocation {*}$place
  $buffer setPlacementStatus PLACED
}

# Nets at the SRAM macros' signal pins. Sign-off of run r18 found its
# electrical misses at macro pins only (slow: 3 slew, 5 capacitance), and
# repair_design left every one of them as it was, on the extraction too
# (diagnosis in record r20). Three causes were read there:
# - a tie cell hundreds of um from the macro input that it holds (764 of
#   the 1,489 tied macro inputs lie over 20 um from their tie; the
#   worst, A_BM[19] of bank 3's descriptor macro, carries 0.43 pF);
# - an antenna diode of the global-route stage left behind on a macro
#   output net when repair moved its gate to another net, so that the
#   macro drives a wire to the diode (u_limit A_DOUT[30], 71 fF);
# - a weak gate far from a macro input (an sg13g2_inv_1 205 um from
#   u_limit's A_BIST_REN) and a macro output whose only load is a wire
#   buffer 235 um away (bank 3's A_DOUT[37], 76 fF against 64 fF).
# Each is mended here, before repair_design: a far tie goes beside its pin,
# a diode on a macro output left far from every gate of its net goes
# beside the nearest gate, a gate driving a macro input over the slew
# target is sized up (a hold delay cell or a flop without a larger size
# gets a buffer beside the pin instead), and a macro output over the
# capacitance target gets a buffer beside its pin. Diodes on macro inputs
# stay where they are: 1,250 of them lie over 30 um from their pin, as the
# crowded pin channels left them at global route, and the legalizer would
# put them back there. Returns the counts as a dict.
proc repair_macro_pins {} {
  global macro_halo route_diode_cell eco_tie_distance eco_diode_distance
  global eco_macro_input_slew eco_macro_output_cap eco_macro_buffer
  global eco_macro_buffers
  if {![info exists eco_macro_buffers]} { set eco_macro_buffers 0 }
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set dbu   [$block getDbUnitsPerMicron]
  set offset [expr {round($macro_halo * $dbu)}]
  set counts [dict create ties 0 diodes 0 sized 0 input_buffers 0 output_buffers 0]

  # Decisions first, with every timing query, then the edits, so that no
  # query meets a half-edited netlist.
  set moves   {}
  set swaps   {}
  set inserts {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box  [$macro getBBox]
    set edge [pin_edge $macro]
    foreach term [$macro getITerms] {
      set net   [$term getNet]
      set mterm [$term getMTerm]
      if {$net eq "NULL" || [$mterm getSigType] ne "SIGNAL"} continue
      lassign [term_xy $term] x y
      # The point beside the pin outside the halo, where the global-route
      # stage puts the pin's diode
      set y_out [expr {$edge eq "bottom" ? [$box yMin] - $offset : [$box yMax] + $offset}]
      set beside [list $x $y_out]

      set driver {}
      set gates {}
      set diodes {}
      set macro_pins 0
      foreach other [$net getITerms] {
        if {$other eq $term} continue
        set master [[$other getInst] getMaster]
        if {[$master isBlock] && [$other isInputSignal]} {
          incr macro_pins
        } elseif {[$master getName] eq $route_diode_cell} {
          lappend diodes $other
        } elseif {[$other isOutputSignal]} {
          set driver $other
        } elseif {[$other isInputSignal] && ![$master isBlock]} {
          lappend gates $other
        }
      }
      set pin [get_pins -quiet "[$macro getName]/[$mterm getName]"]
      if {$pin eq ""} continue

      if {[$mterm getIoType] eq "INPUT"} {
        if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
          # Only a tie that holds this pin alone (diodes aside) moves.
          if {[llength $gates] == 0 && $macro_pins == 0 && [dist [term_xy $driver] $beside] > $eco_tie_distance} {
            lappend moves $inst $beside
            dict incr counts ties
          }
          continue
        }
        set slew [get_property $pin slew_max]
        if {$slew <= $eco_macro_input_slew} continue
        # The next drive strength of the same cell that is at least the
        # slew's share stronger, up to 16. A hold delay cell or a flop
        # keeps its size, and a buffer beside the pin takes the pin and its
        # diodes there instead.
        set larger ""
        if {[regexp {^(sg13g2_(?:buf|inv|nand|nor|and|or|a|o|x|mux)\w*)_(\d+)$} $master -> family strength]} {
          set wanted [expr {$strength * $slew / $eco_macro_input_slew}]
          foreach size {2 4 8 16} {
            if {$size <= $strength} continue
            set candidate [$db findMaster ${family}_$size]
            if {$candidate eq "NULL"} continue
            set larger $candidate
            if {$size >= $wanted} break
          }
        }
        if {$larger ne ""} {
          lappend swaps $inst $larger
          dict incr counts sized
          continue
        }
        set loads [list $term]
        foreach diode $diodes {
          if {[dist [term_xy $diode] $beside] <= $eco_diode_distance} { lappend loads $diode }
        }
        lappend inserts $net $loads $beside
        dict incr counts input_buffers
      } else {
        set moved 0
        foreach diode $diodes {
          set nearest ""
          set nearest_dist 1e12
          foreach gate $gates {
            set d [dist [term_xy $gate] [term_xy $diode]]
            if {$d < $nearest_dist} {
              set nearest_dist $d
              set nearest $gate
            }
          }
          if {$nearest ne "" && $nearest_dist > $eco_diode_distance} {
            lappend moves [$diode getInst] [[$nearest getInst] getLocation]
            dict incr counts diodes
            set moved 1
          }
        }
        # A diode moved here was the long wire; otherwise a buffer beside
        # the pin takes every load of an output over the target.
        if {$moved} continue
        set cap [expr {[sta::Net_capacitance [get_nets -of_objects $pin] [sta::find_scene slow] max] * 1e12}]
        if {$cap <= $eco_macro_output_cap} continue
        lappend inserts $net [concat $gates $diodes] $beside
        dict incr counts output_buffers
      }
    }
  }

  foreach {inst place} $moves {
    $inst setLocation {*}$place
  }
  foreach {inst master} $swaps {
    $inst swapMaster $master
  }
  foreach {net loads place} $inserts {
    insert_load_buffer $eco_macro_buffer eco_macro [incr eco_macro_buffers] $net $loads $place
  }
  return $counts
}

# Signal nets on each pin of a cell, as pin and net pairs
proc cell_nets {inst} {
  set pairs {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    lappend pairs [[$term getMTerm] getName] [$net getName]
  }
  return $pairs
}

# Leaf clock buffers that the legalization moved away from their
# registers drive long wires. Run r15 try c's sign-off found 27 clock pins
# over the 150 ps typical slew limit, the worst 233 ps (0.394 ns at slow)
# behind a buffer 200 um from its two registers. Each leaf buffer whose
# registers see more than eco_clock_slew_bound at the slow corner is
# resized to eco_clock_leaf_buffer, on the extraction alone, since the
# resizer stopped on a swap made under the global-route estimate
# (EST-0104). Returns the names of the resized buffers.
proc resize_slow_clock_leaves {} {
  global cts_leaf_buffer eco_clock_slew_bound eco_clock_leaf_buffer
  set larger  [[ord::get_db] findMaster $eco_clock_leaf_buffer]
  set resized {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $cts_leaf_buffer} continue
    set slew 0.0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    if {$slew > $eco_clock_slew_bound} {
      puts [format "Leaf clock buffer %s resized: %.3f ns at its registers" [[$driver getInst] getName] $slew]
      [$driver getInst] swapMaster $larger
      lappend resized [[$driver getInst] getName]
    }
  }
  return $resized
}

# Every cell's place, master and pin nets, for legalize_changed
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] [cell_nets $inst]]
  }
  return $states
}

# Legalizes the cells that changed since the states were taken (new and
# resized cells) with every unchanged cell locked, then removes the routed
# wire of each touched net, so that the incremental global route and the
# detailed router route it again. A net is touched when a cell on it is
# new, removed, moved or resized, or when a pin of a kept cell changed net
# (pin swaps). Returns the counts of touched nets and removed wires.
#
# Wire buffers that the repair puts over the bank cluster can lie further
# from a free site than the legalizer searches among locked cells (four
# on r15 try c with the repair margins, DPL-0036). Legalization then runs
# again with every cell free; a kept cell that it moves counts as touched.
proc legalize_changed {before} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lrange [dict get $before $name] 0 2] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[catch {detailed_placement} message]} {
    puts "Legalization among locked cells failed ($message); legalizing with every cell free."
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName] [cell_nets $inst]]
    if {[dict exists $before $name]} {
      set was [dict get $before $name]
      if {$was eq $now} continue
      foreach {pin net_name} [lindex $was 3] { dict set touched $net_name 1 }
    }
    foreach {pin net_name} [lindex $now 3] { dict set touched $net_name 1 }
  }
  dict for {name was} $before {
    if {[$block findInst $name] ne "NULL"} continue
    foreach {pin net_name} [lindex $was 3] { dict set touched $net_name 1 }
  }
  set unrouted 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
  return [list [dict size $touched] $unrouted]
}

# The platform has one set of rules; each corner reads it with its
# capacitance scale.
define_process_corner -ext_model_index 0 X
remove_fillers

set route_arguments [list \
  -output_drc              $reports/eco_drc.rpt \
  -droute_end_iter         $eco_route_end_iterations \
  -verbose                 1]

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------

# Each round repairs on the extraction of the wires as they stand, then
# reroutes only the nets that the repair touched, so that untouched wires
# and their timing stay as extracted.
for {set round 1} {$round <= $eco_rounds} {incr round} {
  # The round times every net on the extraction of its routed wires.
  extract_keeping_wires $results/9_eco_round$round.spef
  read_corner_spef $results/9_eco_round$round.spef

  set before [cell_states]

  set clock_buffers [llength [resize_slow_clock_leaves]]
  puts "Round $round: $clock_buffers leaf clock buffers resized"

  # Nets that the repair changes are timed on their new global routes, and
  # every other net on the extraction. With the SPEF alone the resizer fell
  # back to wire load models for changed nets (EST-0027), and its -0.356 ns
  # on r15 try c read -0.874 ns once routed. Congestion is allowed from the
  # start, as at the end: run r22's hold repair (0.08 ns margin, 474
  # endpoints, worst at a macro's BIST address pin) stopped the stage when
  # the repair's own incremental route met an overfull edge (GRT-0232).
  # The overflow is left to the detailed router, as -end_incremental
  # -allow_congestion leaves it.
  global_route -start_incremental -allow_congestion
  estimate_parasitics -global_routing
  read_corner_spef $results/9_eco_round$round.spef
  report_stage_slack eco_round${round}_before

  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  if {$eco_setup_passes > 0} {
    # Without buffer removal: with 100 passes, a removal's merged global
    # route stopped the repair (GRT-0703, no segment reaches a pin) on
    # run r18's routed database (record r20).
    repair_timing -setup -max_passes $eco_setup_passes -repair_tns $eco_repair_tns \
      -setup_margin $eco_setup_margin -skip_buffer_removal
  }
  repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations
  set weak [weak_driver_decisions $eco_setup_margin $eco_weak_driver_slew]
  puts "Round $round: weak drivers: [dict get $weak sized] sized, [dict get $weak buffered] buffered"

  # The macro pin edits come after the resizer, inside the incremental
  # route, which routes their nets at its end. Made before the estimate
  # they stopped it (EST-0005, the global router had no routes), and made
  # between the estimate and the resizer they stopped the resizer
  # (EST-0104, inconsistent parasitics); with the guides read ahead of
  # them, repair_design stopped on a route that missed two pins of an
  # untouched net (RSZ-0074). Every timing query is made before the
  # first edit.
  puts "Round $round: macro pins: [repair_macro_pins]"
  apply_weak_driver_edits $weak $eco_weak_driver_buffer $round

  # Unchanged cells are locked so that only new and resized cells move.
  lassign [legalize_changed $before] touched unrouted
  puts "Round $round: $touched nets touched, $unrouted wires removed"

  # The repair's own incremental routes leave some overflow on the kept
  # routes (GRT-0116 on r15 try c), which the detailed router clears.
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt
  puts "Round $round: [unmark_congested_guides] congested guides unmarked"
  detailed_route {*}$route_arguments
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The clock tree stage holds its trunk buffers' output nets (dont_touch),
# and the database refuses any new pin on such a net (ODB-0373). A diode
# adds only its pin capacitance and moves no trunk buffer, so the hold is
# lifted while the diodes go in and set again after them.
#
# repair_antennas routes the nets that its diodes change, and those of the
# cells that its legalization moves, only once that legalization has ended.
# A diode that finds no site near its gate (DPL-0036) stops the
# legalization and with it that route: each such net keeps its routed wire
# and its old guides, neither of which reaches the new diode, and the
# detailed router leaves the diode unconnected, an open in sign-off. After
# such a stop, the diodes without a site are removed and the others
# legalized with every other cell locked, inside an incremental global
# route. The repair makes every cell FIRM for its legalization and makes
# them PLACED again only when that legalization ends, so each cell that
# was PLACED before the repair is set PLACED again here. Each new diode's pin, and each pin of a cell that the stopped
# legalization moved, is connected again there, so that the incremental
# route takes its net as changed: it removes the net's wire and routes it
# again, and the detailed router then routes it to every pin.
proc repair_antennas_on_held_nets {args} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster [lindex $args 0]]
  set held {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
  }

  utl::redirectStringBegin
  set status [catch {repair_antennas {*}$args} result options]
  set output [utl::redirectStringEnd]
  puts -nonewline $output

  if {$status && [string match "*DPL-0036*" $result]} {
    global_route -start_incremental -allow_congestion
    set new_diodes {}
    set moved {}
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $before $name]} {
        if {[$inst getMaster] eq $diode_master} {
          lappend new_diodes $name
        }
        continue
      }
      lassign [dict get $before $name] location placement
      if {$location ne [$inst getLocation]} {
        lappend moved $name
      }
      if {$placement eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set attempt 0
    set removed 0
    while {$status && [string match "*DPL-0036*" $result] && $attempt < 3} {
      set failed 0
      foreach {line name} [regexp -all -inline -line {DPL-0035\]\s+(\S+)} $output] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst getMaster] ne $diode_master
            || [lsearch -exact $new_diodes $name] < 0} continue
        foreach term [$inst getITerms] {
          $term disconnect
        }
        odb::dbInst_destroy $inst
        incr failed
      }
      incr removed $failed
      if {$failed == 0} break
      utl::redirectStringBegin
      set status [catch {detailed_placement} result options]
      set output [utl::redirectStringEnd]
      puts -nonewline $output
      incr attempt
    }
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    set rewired 0
    foreach name [concat $new_diodes $moved] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        $term disconnect
        $term connect $net
      }
      incr rewired
    }
    if {!$status} {
      global_route -end_incremental -allow_congestion
    }
    puts "Antenna repair stopped in its legalization: $removed diodes without a site removed,\
      [expr {[llength $new_diodes] - $removed}] kept, [llength $moved] moved cells;\
      $rewired cells' nets routed again by an incremental global route"
  }

  foreach net $held {
    $net setDoNotTouch 1
  }
  puts "Antenna repair: [llength $held] held nets opened for diodes and held again"
  return -options $options $result
}

if {$eco_antenna_passes > 0} {
  repair_antennas_on_held_nets $route_diode_cell -iterations $eco_antenna_passes -ratio_margin $route_antenna_margin
}

# Antenna rounds on the routed wires: diodes at the gates of each
# offending net, then the router mends what they touch. Each round
# reruns the router over the die from its first pass.
# Rounds stop once one leaves as many nets as it found.
set antenna_round 0
set antenna_before [check_antennas]
while {$antenna_round < $eco_antenna_rounds && $antenna_before > 0} {
  repair_antennas_on_held_nets $route_diode_cell -iterations 1 -ratio_margin $route_antenna_margin
  puts "Antenna round [expr {$antenna_round + 1}]: [unmark_congested_guides] congested guides unmarked"
  detailed_route {*}$route_arguments
  incr antenna_round
  set antenna_after [check_antennas]
  puts "Antenna round $antenna_round: $antenna_before nets before, $antenna_after after"
  if {$antenna_after >= $antenna_before} break
  set antenna_before $antenna_after
}
puts "Antenna rounds: $antenna_round"

# ----------------------------------------------------------------------------
# Leaf clock slew on the last wires
# ----------------------------------------------------------------------------

# The repair, macro pin and antenna edits and their routes come after the
# round's check of the leaf clock buffers. Each leaf is checked again on an
# extraction of the wires as they now stand, and a resized one is
# legalized among locked cells and its nets routed again.
extract_keeping_wires $results/9_eco_clock.spef
read_corner_spef $results/9_eco_clock.spef
set before [cell_states]
set late_leaves [resize_slow_clock_leaves]
puts "Leaf clock buffers resized after the antenna rounds: [llength $late_leaves]"
if {[llength $late_leaves] > 0} {
  global_route -start_incremental -allow_congestion
  lassign [legalize_changed $before] touched unrouted
  check_placement
  puts "Leaf clock buffers: $touched nets touched, $unrouted wires removed"
  global_route -end_incremental -allow_congestion
  puts "Leaf clock buffers: [unmark_congested_guides] congested guides unmarked"
  detailed_route {*}$route_arguments
}

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $results/9_eco.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set violations [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $reports/eco_drc.rpt]]]
set antenna_nets [check_antennas -report_file $reports/eco_antenna.rpt]
puts [format "%-24s %8d" "router violations" $violations]
puts [format "%-24s %8d" "antenna nets" $antenna_nets]
puts [format "%-24s %8d" "antenna rounds" $antenna_round]

# Slack on the new wires. Global-route parasitics read hold -0.726 ns here
# on r13b's rerouted database and do not describe it.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/9_eco.spef
read_corner_spef $results/9_eco.spef
report_stage_slack eco

# Clock pins over the leaf bound at the slow corner on the final wires
set clock_over 0
set clock_worst 0.0
set clock_worst_pin ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
    set slew [get_property [get_pins $name] slew_max]
    if {$slew > $eco_clock_slew_bound} { incr clock_over }
    if {$slew > $clock_worst} {
      set clock_worst $slew
      set clock_worst_pin $name
    }
  }
}
puts [format "%-24s %8d" "clock pins over bound" $clock_over]
puts [format "worst clock pin slew at slow: %.3f ns at %s" $clock_worst $clock_worst_pin]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt

# Router violations are left to sign-off's routing check, which lists them.
if {![design_is_routed]} {
  puts "Error: the ECO left unrouted nets."
  exit 1
}
