# ----------------------------------------------------------------------------
# antenna_step_no_reroute.tcl   Antenna step that leaves stopped repairs unrouted
# ----------------------------------------------------------------------------

# The ECO stage's antenna step of commit 67480be. After a repair that stops
# in its legalization it removes the diodes without a site and legalizes
# the rest with every cell free, outside any incremental route, so the
# kept diodes' nets are not routed again.
proc repair_antennas_on_held_nets {args} {
  set block [ord::get_db_block]
  set held {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  utl::redirectStringBegin
  set status [catch {repair_antennas {*}$args} result options]
  set output [utl::redirectStringEnd]
  puts -nonewline $output
  foreach net $held {
    $net setDoNotTouch 1
  }
  puts "Antenna repair: [llength $held] held nets opened for diodes and held again"

  # A diode that finds no site near its gate (DPL-0036) stops the repair's
  # legalization. Run r24 then placed every new diode with the other cells
  # locked, up to 370 um away, and three rounds left the same 32 nets. The
  # diodes that failed are removed instead and the rest legalized again.
  set diode_master [[ord::get_db] findMaster [lindex $args 0]]
  set attempt 0
  while {$status && [string match "*DPL-0036*" $result] && $attempt < 3} {
    set removed 0
    foreach {line name} [regexp -all -inline -line {DPL-0035\]\s+(\S+)} $output] {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst getMaster] ne $diode_master} continue
      foreach term [$inst getITerms] {
        $term disconnect
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    puts "Antenna repair: $removed diodes without a site removed"
    if {$removed == 0} break
    utl::redirectStringBegin
    set status [catch {detailed_placement} result options]
    set output [utl::redirectStringEnd]
    puts -nonewline $output
    incr attempt
  }
  return -options $options $result
}
