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

# The corridor between the descriptor and link banks, and the gaps between
# the counters and between the gate lists, carry the nets that cross the
# macro rows. Cells there would take the corridor's Metal2 and Metal4 for
# their own pins, so each gap beside a macro is kept free of cells too.
set widest_side_gap [expr {round(200.0 * $dbu)}]
set side_blockages 0
foreach west $macros {
  foreach east $macros {
    set a [$west getBBox]
    set b [$east getBBox]
    set y0 [expr {max([$a yMin], [$b yMin])}]
    set y1 [expr {min([$a yMax], [$b yMax])}]
    set gap [expr {[$b xMin] - [$a xMax]}]
    if {$y1 <= $y0 || $gap <= 0 || $gap > $widest_side_gap} continue
    odb::dbBlockage_create $block [$a xMax] $y0 [$b xMin] $y1
    incr side_blockages
  }
}
puts "Gaps beside macros blocked: $side_blockages"

# Cells south of the lowest bank row and north of the highest one reach the
# pin channels only across a row. Both regions, over the cluster's width,
# are kept for the outer macros' pin cells alone. A 40 um band held the
# counters' read flops but not their input diodes as well (45 cells could
# not be legalized in run r11's first global route).
set pin_band [expr {round(60.0 * $dbu)}]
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

# The descriptor banks are 28 um lower than the link banks, so the pairwise
# gaps above leave the corridor open beside them and behind the back-to-back
# rows. Each bank row is blocked over its whole box across the cluster, and
# on to the next row where the two stand back to back.
set bank_rows [dict create]
foreach macro $macros {
  if {![regexp {^g_bank\\?\[(\d+)\\?\]} [$macro getName] -> bank]} continue
  set box [$macro getBBox]
  if {[dict exists $bank_rows $bank]} {
    lassign [dict get $bank_rows $bank] y0 y1
    dict set bank_rows $bank [list [expr {min($y0, [$box yMin])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set bank_rows $bank [list [$box yMin] [$box yMax]]
  }
}
set row_spans [lsort -integer -index 0 [dict values $bank_rows]]
for {set index 0} {$index < [llength $row_spans]} {incr index} {
  lassign [lindex $row_spans $index] y0 y1
  set next [lindex $row_spans [expr {$index + 1}]]
  if {$next ne "" && [lindex $next 0] - $y1 <= $widest_gap} {
    set y1 [lindex $next 0]
  }
  odb::dbBlockage_create $block $cluster_x0 $y0 $cluster_x1 $y1
}
puts "Bank rows blocked: [llength $row_spans]"
puts [format "Cluster ends blocked: south %.1f to %.1f um, north %.1f to %.1f um" \
  [expr {$south_edge / double($dbu)}] [expr {$cluster_y0 / double($dbu)}] \
  [expr {$cluster_y1 / double($dbu)}] [expr {$north_edge / double($dbu)}]]

# Between two bank rows whose pins face each other the channel carries the
# pins' own nets. Filled to the core's density, its global routing cells
# averaged 80% and 88% at global placement, and the row at the pins 90%
# (run r13's trial). A partial blockage caps the cells there, so that the
# logic that does not serve the pins stands elsewhere. The detailed placer
# reads a partial blockage as a full one (DPL-0036 on the cells that global
# placement left there, run r13b's first try), so the blockages come out
# once global placement has spread the cells.
set pin_channels 0
set channel_blockages {}
set halo [expr {round($macro_halo * $dbu)}]
for {set index 0} {$index + 1 < [llength $row_spans]} {incr index} {
  set y0 [lindex $row_spans $index 1]
  set y1 [lindex $row_spans [expr {$index + 1}] 0]
  if {$y1 - $y0 <= $widest_gap} continue
  set channel [odb::dbBlockage_create $block $cluster_x0 [expr {$y0 + $halo}] $cluster_x1 [expr {$y1 - $halo}]]
  $channel setMaxDensity [expr {100.0 * $place_channel_density}]
  lappend channel_blockages $channel
  incr pin_channels
}
puts [format "Pin channels held to %.0f%% density: %d" [expr {100.0 * $place_channel_density}] $pin_channels]

# The queue table's band along the core's bottom edge (settings), clipped to
# the core and removed with the pin channels' blockages
set core_box [$block getCoreArea]
lassign $place_band_box band_x0 band_y0 band_x1 band_y1
set band [odb::dbBlockage_create $block \
  [expr {max([$core_box xMin], round($band_x0 * $dbu))}] [expr {max([$core_box yMin], round($band_y0 * $dbu))}] \
  [expr {min([$core_box xMax], round($band_x1 * $dbu))}] [expr {min([$core_box yMax], round($band_y1 * $dbu))}]]
$band setMaxDensity [expr {100.0 * $place_band_density}]
lappend channel_blockages $band
puts [format "Queue table band blocked to %.0f%% free: %s um" [expr {100.0 * $place_band_density}] $place_band_box]

# ----------------------------------------------------------------------------
# Output flip-flops
# ----------------------------------------------------------------------------

# A flip-flop that drives a listed output port stands at that port's pin,
# so that the port's budget is spent outside the block and not on a wire
# across the die. Its internal loads, if any, are buffered by repair. The
# flops are fixed before placement, in the row nearest the pin, with two
# sites between neighbours for the placement padding.
set core_box  [$block getCoreArea]
set site_dbu  [expr {round(0.48 * $dbu)}]
set occupied  [dict create]

# Full placement blockages, which a fixed flop must not enter
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0.0} { lappend hard_blockages [$blockage getBBox] }
}

proc row_free {row x width} {
  global occupied site_dbu hard_blockages
  set box [$row getBBox]
  if {$x < [$box xMin] + 2 * $site_dbu || $x + $width > [$box xMax] - 2 * $site_dbu} { return 0 }
  foreach blocked $hard_blockages {
    if {$x < [$blocked xMax] && [$blocked xMin] < $x + $width &&
        [$box yMin] < [$blocked yMax] && [$blocked yMin] < [$box yMax]} { return 0 }
  }
  if {![dict exists $occupied [$row getName]]} { return 1 }
  foreach span [dict get $occupied [$row getName]] {
    lassign $span a b
    if {$x < $b + 2 * $site_dbu && $a < $x + $width + 2 * $site_dbu} { return 0 }
  }
  return 1
}

# Rows sorted by their distance from the pin, then the first free spot in
# each, walking from the pin's own position along the row
proc fix_at_pin {inst pin_x pin_y} {
  global block occupied site_dbu
  set width [[$inst getMaster] getWidth]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    set dx [expr {$pin_x < [$box xMin] ? [$box xMin] - $pin_x : ($pin_x > [$box xMax] ? $pin_x - [$box xMax] : 0)}]
    lappend rows [list [expr {$dx + $dy}] $row]
  }
  foreach entry [lrange [lsort -integer -index 0 $rows] 0 40] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set start [expr {min(max($pin_x - $width / 2, [$box xMin] + 2 * $site_dbu), [$box xMax] - $width - 2 * $site_dbu)}]
    set start [expr {[$box xMin] + (($start - [$box xMin]) / $site_dbu) * $site_dbu}]
    for {set step 0} {$step < 400} {incr step} {
      foreach x [list [expr {$start + $step * $site_dbu}] [expr {$start - $step * $site_dbu}]] {
        if {[row_free $row $x $width]} {
          $inst setOrient [$row getOrient]
          $inst setLocation $x [$box yMin]
          $inst setPlacementStatus FIRM
          dict lappend occupied [$row getName] [list $x [expr {$x + $width}]]
          return 1
        }
      }
    }
  }
  return 0
}

set fixed_flops 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set listed 0
  foreach pattern $pin_flop_ports {
    if {[string match $pattern [$bterm getName]]} { set listed 1 }
  }
  if {!$listed} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { set driver [$term getInst] }
  }
  if {$driver eq "" || [$driver findITerm CLK] eq "NULL"} continue
  if {[$driver getPlacementStatus] eq "FIRM"} continue
  set pin [$bterm getBBox]
  if {![fix_at_pin $driver [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]} {
    puts "Error: no free site near the pin of [$bterm getName] for [$driver getName]."
    exit 1
  }
  incr fixed_flops
}
puts "Output flip-flops fixed at their pins: $fixed_flops"

# ----------------------------------------------------------------------------
# Read capture registers
# ----------------------------------------------------------------------------

# A macro's clock-to-output takes up to 6.8 ns of the 8.33 ns period at the
# slow corner, so each register that a macro output drives stands at that
# pin and the long wire follows the register. Left to the placer, bank 2's
# descriptor read register stood seven buffers from its pin (run r22).
set read_flops {}
foreach macro $macros {
  foreach term [$macro getITerms] {
    if {![$term isOutputSignal]} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    lassign [$term getAvgXY] found pin_x pin_y
    foreach load [$net getITerms] {
      set flop [$load getInst]
      if {$flop eq $macro || [$flop findITerm CLK] eq "NULL"} continue
      if {[[$load getMTerm] getName] ne "D" || [$flop getPlacementStatus] eq "FIRM"} continue
      if {![fix_at_pin $flop $pin_x $pin_y]} {
        puts "Error: no free site near [$macro getName]/[[$term getMTerm] getName] for [$flop getName]."
        exit 1
      }
      lappend read_flops $flop
    }
  }
}
puts "Read capture registers fixed at their macro pins: [llength $read_flops]"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Timing-driven placement repairs as it goes and took 20 minutes here, so
# repair waits for the next stage and the landing checks see the sized cells.
global_placement -density $place_density -routability_driven -pad_left 1 -pad_right 1

foreach channel $channel_blockages {
  odb::dbBlockage_destroy $channel
}

# Fixed, the read capture registers kept the legalizer from padding their
# neighbours (DPL-0011 on 279 cells in the place stage), so they go back to
# the legalizer, which moves them only as far as the padding needs.
foreach flop $read_flops {
  $flop setPlacementStatus PLACED
}

source [file join [file dirname [info script]] scan_chains.tcl]

write_db $results/4_global_place.odb

# Unstitched scan pins have no driver, so the check waits for the chains.
check_constrained
