# ----------------------------------------------------------------------------
# outline_moved_tap.tcl   Database with one VDD tap pin moved
# ----------------------------------------------------------------------------

# OUTLINE_DB=5_place.odb OUTLINE_FAULTY_DB=moved_tap.odb \
#   openroad -exit -no_init tests/cases/outline_moved_tap.tcl
#
# The VDD pin nearest the die centre moves 100 um east, past the next VDD
# strap, so the outline script must report the centre tap as missed.

read_db $::env(OUTLINE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set layer [[ord::get_db_tech] findLayer TopMetal1]

set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set chosen   ""
foreach pin [[$block findBTerm VDD] getBPins] {
  foreach box [$pin getBoxes] {
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2 - $centre_x, ([$box yMin] + [$box yMax]) / 2 - $centre_y)}]
    if {$chosen eq "" || $distance < [lindex $chosen 0]} {
      set chosen [list $distance $pin $box]
    }
  }
}
if {$chosen eq ""} {
  puts "Error: VDD has no pin"
  exit 1
}

lassign $chosen distance pin box
set shift [expr {round(100.0 * $dbu)}]
set bounds [list [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
set term [$pin getBTerm]
odb::dbBPin_destroy $pin
set moved [odb::dbBPin_create $term]
odb::dbBox_create $moved $layer {*}$bounds
$moved setPlacementStatus FIRM
puts "VDD pin moved to x [expr {([lindex $bounds 0] + [lindex $bounds 2]) / (2.0 * $dbu)}] um"

write_db $::env(OUTLINE_FAULTY_DB)
