# ----------------------------------------------------------------------------
# uniform_grid.tcl   Layout copy with the grid before its hot-spot straps
# ----------------------------------------------------------------------------

# The before map of the virus IR drop is taken on the closed layout with the
# uniform grid of run r10. This copy takes the east Metal5 straps and their
# vias out and narrows each 6.4 um TopMetal1 strap to the 3.2 um of that
# grid, about its centre. The Metal5 to TopMetal1 via arrays keep their
# 6.4 um top plates, which the narrowed straps no longer cover.

proc cannot_write {message} {
  puts "Error: $message"
  puts "UNIFORM GRID NOT WRITTEN"
  exit 2
}

foreach name {GRID_DB GRID_OUT} {
  if {![info exists ::env($name)]} {
    cannot_write "set GRID_DB to the closed layout and GRID_OUT to the copy"
  }
}
if {[catch {read_db $::env(GRID_DB)} message]} {
  cannot_write "cannot read $::env(GRID_DB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  cannot_write "$::env(GRID_DB) holds no design"
}
set dbu [$block getDbUnitsPerMicron]

set tech      [ord::get_db_tech]
set metal5    [$tech findLayer Metal5]
set top_layer [$tech findLayer TopMetal1]

set east_width    [expr {round(2.6 * $dbu)}]
set strap_width   [expr {round(6.4 * $dbu)}]
set uniform_width [expr {round(3.2 * $dbu)}]

# ----------------------------------------------------------------------------
# Straps
# ----------------------------------------------------------------------------

set removed_straps 0
set removed_vias   0
set narrowed       0
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    set narrow {}
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [string match east_via_* [$via getName]]} {
          odb::dbSBox_destroy $box
          incr removed_vias
        }
        continue
      }
      set layer [$box getTechLayer]
      if {$layer eq $metal5 && [$box getDY] == $east_width} {
        odb::dbSBox_destroy $box
        incr removed_straps
      } elseif {$layer eq $top_layer && [$box getDX] == $strap_width} {
        lappend narrow [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbSBox_destroy $box
      }
    }
    foreach strap $narrow {
      lassign $strap x0 y0 x1 y1
      set centre [expr {($x0 + $x1) / 2}]
      odb::dbSBox_create $wire $top_layer [expr {$centre - $uniform_width / 2}] $y0 \
        [expr {$centre + $uniform_width / 2}] $y1 STRIPE
      incr narrowed
    }
  }
}

puts "East Metal5 straps removed: $removed_straps, their vias: $removed_vias"
puts "TopMetal1 straps narrowed to 3.2 um: $narrowed"
if {$removed_straps == 0 || $removed_vias == 0 || $narrowed == 0} {
  cannot_write "the layout does not hold the grid with the east straps"
}

write_db $::env(GRID_OUT)
puts "UNIFORM GRID WRITTEN"
