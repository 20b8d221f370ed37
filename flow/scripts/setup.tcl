# ----------------------------------------------------------------------------
# setup.tcl   Libraries, corners and paths shared by every stage
# ----------------------------------------------------------------------------

set design_home  [file normalize [file join [file dirname [info script]] .. ..]]
set results      $::env(FLOW_RESULTS)
set reports      $::env(FLOW_REPORTS)
set platform     $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_home    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

source $design_home/flow/settings.tcl

file mkdir $results $reports

set sram_macros {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_2P_512x16_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

define_corners slow fast

read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $sram_macros {
  read_liberty -corner slow $sram_home/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_home/lib/${macro}_fast_1p32V_m55C.lib
}

# ----------------------------------------------------------------------------
# Macro pin edge
# ----------------------------------------------------------------------------

# The edge, bottom or top, on which a macro's signal pins lie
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

# ----------------------------------------------------------------------------
# Buffer chains
# ----------------------------------------------------------------------------

# Setup repair can string a dozen single-load rebuffer cells in series on a
# path and then give up on it (1.5 ns on the worst path of run r11's first
# global route). Every rebuffer cell that drives one other rebuffer cell
# alone, or is driven so, goes. remove_buffers with an empty list would strip
# every buffer, the clock tree too, so it runs only on found names.
proc remove_buffer_chains {} {
  set chained [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [set net [$output getNet]] eq "NULL"} continue
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} { lappend loads [$term getInst] }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} continue
    set load [lindex $loads 0]
    if {![string match rebuffer* [$load getName]]} continue
    dict set chained [$inst getName] 1
    dict set chained [$load getName] 1
  }
  set names [dict keys $chained]
  puts "Rebuffer cells in chains removed: [llength $names]"
  if {[llength $names] > 0} {
    remove_buffers {*}[get_cells $names]
  }
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Signal ports whose net reaches a cell other than a buffer: an input that
# drives logic, or an output that logic drives. Supply and clock ports are
# left out; the clock ports get their own root buffers in the tree stage.
proc unbuffered_ports {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
    if {[$net getSigType] eq "CLOCK" || [$bterm getName] in $clock_ports} continue
    foreach term [$net getITerms] {
      if {![string match sg13g2_buf_* [[[$term getInst] getMaster] getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# ----------------------------------------------------------------------------
# Checks shared by the stages
# ----------------------------------------------------------------------------

# Reads one mode's constraints and stops on any name that matches nothing.
proc read_constraints {mode} {
  global design_home
  sta::redirect_string_begin
  read_sdc $design_home/flow/constraints/$mode.sdc
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp {STA-\d+\] .*(not found|no valid objects)} $messages]} {
    puts "Error: $mode.sdc names an object that does not exist."
    exit 1
  }
}

# Sets the flow's slew target for electrical repair on the whole design,
# tighter than the Liberty limit, after a mode's constraints are read. It is
# never written into a hand-off constraint file.
proc set_repair_slew {} {
  global repair_max_slew
  set_max_transition $repair_max_slew [current_design]
}

# Stops on any endpoint that no clock or path delay constrains.
proc check_constrained {} {
  sta::redirect_string_begin
  check_setup -unconstrained_endpoints
  set messages [sta::redirect_string_end]
  if {[string trim $messages] ne ""} {
    puts $messages
    puts "Error: unconstrained endpoints."
    exit 1
  }
}
