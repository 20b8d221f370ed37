# ----------------------------------------------------------------------------
# place.tcl   Electrical repair, legal placement and placed timing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_db $results/4_global_place.odb
read_constraints func
check_constrained

# The platform's don't-use list, which ORFS applies only in its own stages
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

source $platform/setRC.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# The RTL places each clock gate itself. Repair may buffer the gate's pins
# but has no allowed cell to swap it for, which the count below confirms.
set clock_gates [llength [get_cells -filter "ref_name == sg13g2_slgcp_1" *]]

estimate_parasitics -placement
repair_design

set_placement_padding -global -left 1 -right 1
detailed_placement

# Setup repair on placement parasitics. The pass count is bounded because
# each pass over a missed design costs several minutes at this size.
estimate_parasitics -placement
repair_timing -setup -max_passes $place_setup_passes -repair_tns $place_repair_tns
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
