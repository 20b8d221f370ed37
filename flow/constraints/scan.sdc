# ----------------------------------------------------------------------------
# scan.sdc   Scan shift mode constraints
# ----------------------------------------------------------------------------

set core_period      40.0
set register_period  40.0
set test_period      40.0
set test_mode_value  1
set scan_value       1

# ORFS reads a copy of this file from its results folder, so there the shared
# part is found through DESIGN_HOME.
set constraints_home [file dirname [info script]]
if {[info exists ::env(DESIGN_HOME)]} {
  set constraints_home $::env(DESIGN_HOME)/flow/constraints
}
source $constraints_home/common.sdc

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chains 0 to 13 shift on clk, chain 14 on clk_reg and chain 15 on tck.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 14} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

set_input_delay  {*}$core_outside     -max 20.0 [get_ports $core_scan_in]
set_input_delay  {*}$core_outside     -min 0.0  [get_ports $core_scan_in]
set_output_delay {*}$core_outside     -max 20.0 [get_ports $core_scan_out]
set_output_delay {*}$core_outside     -min 0.0  [get_ports $core_scan_out]

set_input_delay  {*}$register_outside -max 20.0 [get_ports {scan_in[14]}]
set_input_delay  {*}$register_outside -min 0.0  [get_ports {scan_in[14]}]
set_output_delay {*}$register_outside -max 20.0 [get_ports {scan_out[14]}]
set_output_delay {*}$register_outside -min 0.0  [get_ports {scan_out[14]}]

set_input_delay  {*}$test_outside     -max 20.0 [get_ports {scan_in[15]}]
set_input_delay  {*}$test_outside     -min 0.0  [get_ports {scan_in[15]}]
set_output_delay {*}$test_outside     -max 20.0 [get_ports {scan_out[15]}]
set_output_delay {*}$test_outside     -min 0.0  [get_ports {scan_out[15]}]

set_input_delay  {*}$core_outside     -max 20.0 [get_ports scan_enable]
set_input_delay  {*}$core_outside     -min 0.0  [get_ports scan_enable]
set_input_delay  {*}$register_outside -max 20.0 -add_delay [get_ports scan_enable]
set_input_delay  {*}$register_outside -min 0.0  -add_delay [get_ports scan_enable]
set_input_delay  {*}$test_outside     -max 20.0 -add_delay [get_ports scan_enable]
set_input_delay  {*}$test_outside     -min 0.0  -add_delay [get_ports scan_enable]
