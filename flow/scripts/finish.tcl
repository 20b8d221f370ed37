# ----------------------------------------------------------------------------
# finish.tcl   Final database, extraction, timing and GDS
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] corner_spef.tcl]

read_db $results/9_eco.odb
set ::clock_tree_built 1
read_constraints func

source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches.
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells $fill_cells $results/final.v

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------

# The platform has one set of rules; each corner reads it with its
# capacitance scale.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_corner_spef $results/final.spef

report_stage_slack final
report_clock_tree final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_checks -path_delay max -scenes slow -group_path_count 50 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 3 > $reports/final_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 50 -endpoint_path_count 1 \
  -digits 3 >> $reports/final_timing.rpt
report_checks -path_delay min -scenes slow -group_path_count 50 -endpoint_path_count 1 \
  -digits 3 >> $reports/final_timing.rpt
report_design_area >> $reports/final_summary.rpt

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# KLayout finds the LEFs relative to the DEF's folder. A technology file
# made for another folder loses every signal via, with warnings only.
set layout_tech $results/final.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template      $platform/sg13g2.lyt \
  --output        $layout_tech \
  --lef-files     $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
                  {*}[lmap macro $sram_macros {file join $sram_home lef $macro.lef}] \
  --reference-dir $results \
  --map-files     $platform/sg13g2.map

set layout_inputs [list $platform/gds/sg13g2_stdcell.gds]
foreach macro $sram_macros {
  lappend layout_inputs $sram_home/gds/$macro.gds
}

# The SRAM views hold bit-cell kits that are empty by design.
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
file delete $results/final.gds
exec klayout -zz \
  -rd design_name=yoakum_qm \
  -rd in_def=$results/final.def \
  -rd in_files=[join $layout_inputs] \
  -rd seal_file= \
  -rd out_file=$results/final.gds \
  -rd tech_file=$layout_tech \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
if {![file exists $results/final.gds]} {
  puts "Error: no GDS was written."
  exit 1
}

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/final.png
