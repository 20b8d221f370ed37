# ----------------------------------------------------------------------------
# corner_spef.tcl   Extracted parasitics read at each corner with the
#                   corner's capacitance scale
# ----------------------------------------------------------------------------

# The platform's extraction rules are nominal. Sign-off times the slow
# corner with their capacitance times 1.12 and the fast corner times 0.88,
# by a SPEF whose capacitance unit carries the factor; the stages that time
# extracted parasitics do the same (corner_cap_scale in the settings).
proc read_corner_spef {spef} {
  global corner_cap_scale
  foreach {corner scale} $corner_cap_scale {
    set scaled [file rootname $spef]_$corner.spef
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
    read_spef -corner $corner $scaled
  }
}
