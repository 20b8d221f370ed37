# ----------------------------------------------------------------------------
# place.tcl   Electrical repair, legal placement and placed timing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_db $results/4_global_place.odb
read_constraints func
set_repair_slew
check_constrained

# The platform's don't-use list, which ORFS applies only in its own stages
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

source $platform/setRC.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

# The RTL places each clock gate itself. Repair may buffer the gate's pins
# but has no allowed cell to swap it for, which the count below confirms.
set clock_gates [llength [get_cells -filter "ref_name == sg13g2_slgcp_1" *]]

# ----------------------------------------------------------------------------
# Reset trees
# ----------------------------------------------------------------------------

# Repair buffers the core reset's 5,600 loads as chains of small buffers, 14
# deep, whose last loads missed recovery by 0.68 ns. Each reset gets a tree
# instead: its loads are split by recursive bisection into groups of at most
# the fanout limit, each group gets a buffer at its centroid, and the
# buffers are grouped again up to the synchronizer.
proc split_by_location {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_by_location [lrange $sorted $half end] $limit]]
}

set block [ord::get_db_block]
set reset_buffer_master [[ord::get_db] findMaster $reset_tree_buffer]
foreach driver_name $reset_tree_drivers {
  set driver [$block findInst $driver_name]
  if {$driver eq "NULL"} {
    puts "Error: no reset driver $driver_name."
    exit 1
  }
  set root_net [[$driver getFirstOutput] getNet]
  set loads {}
  foreach term [$root_net getITerms] {
    if {[$term getInst] eq $driver} continue
    lassign [$term getAvgXY] found x y
    lappend loads [list $x $y $term]
  }
  set tag [lindex [split $driver_name .] 0]
  set level 0
  set buffers 0
  while {[llength $loads] > $reset_tree_fanout} {
    set next {}
    foreach group [split_by_location $loads $reset_tree_fanout] {
      set name ${tag}_tree_${level}_$buffers
      set buffer [odb::dbInst_create $block $reset_buffer_master $name]
      set net [odb::dbNet_create $block $name]
      set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm X] connect $net
      foreach load $group {
        set term [lindex $load 2]
        $term disconnect
        $term connect $net
      }
      lappend next [list $x $y [$buffer findITerm A]]
      incr buffers
    }
    set loads $next
    incr level
  }
  foreach load $loads {
    set term [lindex $load 2]
    if {[$term getNet] eq "NULL"} { $term connect $root_net }
  }
  puts "Reset tree of $driver_name: $buffers buffers in $level levels"
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Each signal port gets a buffer between it and the logic, as sign-off's
# electrical group requires (item port_buffers) and as chip integration
# needs for a port's load and drive to stay the Liberty model's. Runs up to
# r21 had none: 126 ports met logic in r18's sign-off, 108 in r21's.
# buffer_ports leaves out the inputs under case analysis (scan_enable,
# test_mode) and the scan ports, which get a buffer at their pin here.
set ports_before [llength [unbuffered_ports]]
buffer_ports -inputs -outputs
set port_buffer_master [[ord::get_db] findMaster $port_buffer_cell]
set port_buffers 0
foreach name [unbuffered_ports] {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  lassign [$bterm getFirstPinLocation] found x y
  set buffer [odb::dbInst_create $block $port_buffer_master port_buffer_$port_buffers]
  set new_net [odb::dbNet_create $block port_buffer_${port_buffers}_net]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {[$bterm getIoType] eq "INPUT"} {
    foreach term [$net getITerms] {
      $term disconnect
      $term connect $new_net
    }
  } else {
    $bterm disconnect
    $bterm connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $new_net
  incr port_buffers
}
puts "Port buffers: $ports_before ports met logic, $port_buffers buffered at their pins after buffer_ports"
if {[llength [unbuffered_ports]] > 0} {
  puts "Error: ports still meet logic: [unbuffered_ports]"
  exit 1
}

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

set_placement_padding -global -left 1 -right 1
detailed_placement

# Setup repair on placement parasitics. The pass count is bounded because
# each pass over a missed design costs several minutes at this size.
estimate_parasitics -placement
repair_timing -setup -max_passes $place_setup_passes -repair_tns $place_repair_tns
remove_buffer_chains
repair_design
repair_timing -setup -max_passes $place_setup_passes -repair_tns $place_repair_tns -skip_buffering
detailed_placement
check_placement -verbose

if {[llength [get_cells -filter "ref_name == sg13g2_slgcp_1" *]] != $clock_gates} {
  puts "Error: repair changed the clock gates."
  exit 1
}

# New buffers take their supply from the rules stored with the grid.
global_connect

# ----------------------------------------------------------------------------
# Supply checks
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$term getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  puts "Error: $unconnected supply pins are unconnected."
  exit 1
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -error_file $reports/place_$net_name.rpt} message]} {
    puts "Error: $net_name fails the grid check: $message"
    exit 1
  }
}

write_db $results/5_place.odb

# ----------------------------------------------------------------------------
# Placed timing
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set timing_report $reports/place_timing.rpt
report_worst_slack -max -digits 3 > $timing_report
report_tns -max -digits 3 >> $timing_report
report_worst_slack -min -digits 3 >> $timing_report
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 3 >> $timing_report
report_checks -path_delay max -scenes slow -group_path_count 200 -format end >> $timing_report
report_design_area >> $timing_report
puts [exec head -3 $timing_report]

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/place.png
