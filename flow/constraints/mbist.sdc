# ----------------------------------------------------------------------------
# mbist.sdc   Memory BIST mode constraints
# ----------------------------------------------------------------------------

set core_period      8.333
set register_period  20.0
set test_period      40.0
set test_mode_value  0
set scan_value       0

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

# Scan inputs matter only while shifting. They are held low here because the
# Liberty checks SCD against the clock whatever scan_enable is.
set_case_analysis 0 [get_ports scan_in*]

# ----------------------------------------------------------------------------
# Macro BIST ports
# ----------------------------------------------------------------------------

# BIST owns the port of every macro. The Liberty conditions no arc on these
# pins, so functional and BIST paths are timed alike in both modes.
set_case_analysis 1 [get_pins {*/A_BIST_EN */B_BIST_EN}]
