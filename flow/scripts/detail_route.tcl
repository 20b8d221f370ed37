# ----------------------------------------------------------------------------
# detail_route.tcl   Filler cells, detailed routing and antenna rounds
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] corner_spef.tcl]

read_db $results/7_global_route.odb
set ::clock_tree_built 1
read_constraints func

source $platform/setRC.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
# Layer figures fitted to extraction replace the platform's, with each
# corner's capacitance scale (settings)
set_route_layer_rc

if {![grt::have_routes]} {
  puts "Error: the database holds no global routes."
  exit 1
}

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------

# Plain fillers only and placed ahead of routing: decap cells broke Metal1
# spacing when added to routed rows.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

set drc_report $reports/detail_route_drc.rpt
set route_arguments [list \
  -output_drc              $drc_report \
  -droute_end_iter         $route_end_iterations \
  -drc_report_iter_step    10 \
  -verbose                 1]

detailed_route {*}$route_arguments

# Each antenna round reroutes the repaired nets from the router's first pass.
# The fillers leave no free site for a diode, so they come out for the
# repair and go back before the router runs again.
set round 0
while {$round < $route_antenna_rounds && [check_antennas]} {
  remove_fillers
  repair_antennas $route_diode_cell -ratio_margin $route_antenna_margin
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_arguments
  incr round
}

global_connect
write_db $results/8_detail_route.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set antenna_nets [check_antennas -report_file $reports/detail_route_antenna.rpt]
set violations [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $drc_report]]]

set file [open $reports/detail_route_summary.rpt w]
puts $file [format "%-24s %8d" "router violations" $violations]
puts $file [format "%-24s %8d" "antenna nets" $antenna_nets]
puts $file [format "%-24s %8d" "antenna rounds" $round]
close $file
puts [exec cat $reports/detail_route_summary.rpt]

estimate_parasitics -global_routing
report_stage_slack detail_route

if {![design_is_routed]} {
  puts "Error: the design has unrouted nets."
  exit 1
}

# Router violations do not stop the flow, so that a run that missed still
# reaches a GDS for sign-off, whose routing and drc checks fail on them.
if {$violations > 0} {
  puts "Warning: $violations router violations remain, see $drc_report."
}
