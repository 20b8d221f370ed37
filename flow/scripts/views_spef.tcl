# ----------------------------------------------------------------------------
# views_spef.tcl   Parasitics of the block at one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] views_corner.tcl]
source [file join [file dirname [info script]] corner_spef.tcl]

# Sign-off extracts with the platform's nominal rules and times the slow
# corner with their capacitance times 1.12 and the fast corner times 0.88,
# by the SPEF's capacitance unit. Each corner's view is written the same
# way, so that the models agree with sign-off.
set cap_scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]

# A database from before routing has no wires to extract. Its SPEF then
# holds the placement estimate, so that the views can be tried early.
set wired 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}

if {$wired} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/yoakum_qm_${corner}_nominal.spef
  write_scaled_spef $views/yoakum_qm_${corner}_nominal.spef $views/yoakum_qm_$corner.spef $cap_scale
  file delete $views/yoakum_qm_${corner}_nominal.spef
} else {
  puts "Warning: no routed nets, so the SPEF holds placement estimates."
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $views/yoakum_qm_$corner.spef
}
