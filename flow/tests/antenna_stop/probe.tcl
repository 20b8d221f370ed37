# ----------------------------------------------------------------------------
# probe.tcl   Antenna step on a routed block, then routing and extraction
# ----------------------------------------------------------------------------
# Inputs (environment): BLOCK routed database, PROCEDURE the antenna step
# cut from the ECO stage script, STOPPED the stand-in repair command.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_db $::env(BLOCK)
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5
remove_fillers
source $::env(PROCEDURE)
source $::env(STOPPED)

# As in the ECO stage, an incremental global route has run before the
# antenna step in the same session.
global_route -start_incremental -allow_congestion
global_route -end_incremental -allow_congestion

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getPlacementStatus]
}
catch {repair_antennas_on_held_nets sg13g2_antennanp -iterations 1 -ratio_margin 10} message
puts "Antenna step returned: $message"
set kept {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend kept [$inst getName]
  }
}
# Cells placed before the step and no longer free to move
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq "PLACED"
      && [$inst getPlacementStatus] ne "PLACED"} {
    lappend held $name
  }
}
set file [open held.txt w]
puts $file [join $held \n]
close $file

detailed_route -droute_end_iter 10 -verbose 0
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef out.spef
set file [open diodes.txt w]
puts $file [join $kept \n]
close $file
