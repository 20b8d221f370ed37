# ----------------------------------------------------------------------------
# stopped_repair.tcl   Stands in for a repair_antennas whose legalization
# stopped on DPL-0036
# ----------------------------------------------------------------------------
#
# Every placed cell is made FIRM, as the real command does for its
# legalization. Twelve diodes go on routed signal nets, each at the first
# gate of its net, and the detailed placer legalizes them. Two are then put where no
# site is and reported as the detailed placer reports cells it could not
# place (DPL-0034, DPL-0035), and the call fails with DPL-0036. Like the
# real command at that point, it leaves the nets' wires and guides as they
# were, and the cells FIRM.

rename repair_antennas real_repair_antennas
proc repair_antennas {args} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $args 0]]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
    }
  }
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    set gate ""
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        set gate $term
        break
      }
    }
    if {$gate eq ""} continue
    incr count
    set diode [odb::dbInst_create $block $master ANTENNA_T$count]
    $diode setLocation {*}[[$gate getInst] getLocation]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    if {$count == 12} break
  }
  detailed_placement
  utl::info DPL 34 "Detailed placement failed on the following 2 instances:"
  foreach name {ANTENNA_T3 ANTENNA_T7} {
    set diode [$block findInst $name]
    lassign [$diode getLocation] x y
    $diode setLocation [expr {$x + 1000}] $y
    utl::info DPL 35 " $name"
  }
  error "\[ERROR DPL-0036\] Detailed placement failed."
}
