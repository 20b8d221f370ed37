# ----------------------------------------------------------------------------
# global_place.tcl   Global placement and scan stitching
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_db $results/3_pdn.odb
read_constraints func

source $platform/setRC.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

# Metal2 carries the cells' pin access and Metal5 runs over the macros, so
# the estimate keeps more of those layers in reserve.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.2
set_global_routing_layer_adjustment Metal5 0.3

# ----------------------------------------------------------------------------
# Macro gaps
# ----------------------------------------------------------------------------

# The SRAMs leave no vertical track free, so a cell in the gap between two
# stacked macros whose pins face away reaches any other channel only around
# the whole bank cluster. Global routing did not converge with such cells
# there, so each back-to-back gap gets a placement blockage.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set widest_gap [expr {round(100.0 * $dbu)}]

proc pin_edge {macro} {
  set box [$macro getBBox]
  set ys {}
  foreach term [$macro getITerms] {
    if {[[$term getMTerm] getSigType] ne "SIGNAL"} continue
    lassign [$term getAvgXY] found x y
    if {$found} { lappend ys $y }
  }
  set mean [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  return [expr {$mean - [$box yMin] < [$box yMax] - $mean ? "bottom" : "top"}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set blockages 0
foreach lower $macros {
  foreach upper $macros {
    set a [$lower getBBox]
    set b [$upper getBBox]
    set x0 [expr {max([$a xMin], [$b xMin])}]
    set x1 [expr {min([$a xMax], [$b xMax])}]
    set gap [expr {[$b yMin] - [$a yMax]}]
    if {$x1 <= $x0 || $gap <= 0 || $gap > $widest_gap} continue
    if {[pin_edge $lower] ne "bottom" || [pin_edge $upper] ne "top"} continue
    odb::dbBlockage_create $block $x0 [$a yMax] $x1 [$b yMin]
    incr blockages
  }
}
puts "Back-to-back macro gaps blocked: $blockages"

# Cells south of the lowest bank row and north of the highest one reach the
# pin channels only across a row. Both regions, over the cluster's width,
# are kept for the outer macros' pin cells alone.
set pin_band [expr {round(40.0 * $dbu)}]
set banks {}
foreach macro $macros {
  if {[string match g_bank* [$macro getName]]} { lappend banks [$macro getBBox] }
}
set cluster_x0 [tcl::mathfunc::min {*}[lmap box $banks {$box xMin}]]
set cluster_x1 [tcl::mathfunc::max {*}[lmap box $banks {$box xMax}]]
set cluster_y0 [tcl::mathfunc::min {*}[lmap box $banks {$box yMin}]]
set cluster_y1 [tcl::mathfunc::max {*}[lmap box $banks {$box yMax}]]
set south_edge [[$block getCoreArea] yMin]
set north_edge [[$block getCoreArea] yMax]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMax] <= $cluster_x0 || [$box xMin] >= $cluster_x1} continue
  if {[$box yMax] <= $cluster_y0} {
    set south_edge [expr {max($south_edge, [$box yMax] + $pin_band)}]
  } elseif {[$box yMin] >= $cluster_y1} {
    set north_edge [expr {min($north_edge, [$box yMin] - $pin_band)}]
  }
}
odb::dbBlockage_create $block $cluster_x0 $south_edge $cluster_x1 $cluster_y0
odb::dbBlockage_create $block $cluster_x0 $cluster_y1 $cluster_x1 $north_edge
puts [format "Cluster ends blocked: south %.1f to %.1f um, north %.1f to %.1f um" \
  [expr {$south_edge / double($dbu)}] [expr {$cluster_y0 / double($dbu)}] \
  [expr {$cluster_y1 / double($dbu)}] [expr {$north_edge / double($dbu)}]]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Timing-driven placement repairs as it goes and took 20 minutes here, so
# repair waits for the next stage and the landing checks see the sized cells.
global_placement -density $place_density -routability_driven -pad_left 1 -pad_right 1

source [file join [file dirname [info script]] scan_chains.tcl]

write_db $results/4_global_place.odb

# Unstitched scan pins have no driver, so the check waits for the chains.
check_constrained
