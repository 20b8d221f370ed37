# ----------------------------------------------------------------------------
# corner_spef.tcl   Extracted parasitics read at each corner with the
#                   corner's capacitance scale
# ----------------------------------------------------------------------------

# The platform's extraction rules are nominal. Sign-off times the slow
# corner with their capacitance times 1.12 and the fast corner times 0.88,
# by a SPEF whose capacitance unit carries the factor; the stages that time
# extracted parasitics, and the SPEF views, do the same (corner_cap_scale
# in the settings).

# Copies a SPEF with its capacitance unit multiplied by scale, and stops on
# a SPEF without a capacitance unit line of 1 PF in its header.
proc write_scaled_spef {spef scaled scale} {
  set in [open $spef]
  set out [open $scaled w]
  set unit_lines 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF$} $line]} {
      set line "*C_UNIT $scale PF"
      incr unit_lines
    }
    puts $out $line
    if {[string match "\*D_NET*" $line] || [string match "\*NAME_MAP*" $line]} break
  }
  fcopy $in $out
  close $in
  close $out
  if {$unit_lines != 1} {
    puts "Error: $spef has no capacitance unit line of 1 PF."
    exit 1
  }
}

proc read_corner_spef {spef} {
  global corner_cap_scale
  foreach {corner scale} $corner_cap_scale {
    set scaled [file rootname $spef]_$corner.spef
    write_scaled_spef $spef $scaled $scale
    read_spef -corner $corner $scaled
  }
}

# Layer figures fitted to extraction (route_layer_rc), with each corner's
# capacitance scale, for the estimates on global routes
proc set_route_layer_rc {} {
  global route_layer_rc corner_cap_scale
  foreach {layer ohms farads} $route_layer_rc {
    foreach {corner scale} $corner_cap_scale {
      set_layer_rc -corner $corner -layer $layer -resistance [expr {$ohms * 1e-3}] \
        -capacitance [expr {$farads * $scale * 1e-3}]
    }
  }
}
