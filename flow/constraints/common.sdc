# ----------------------------------------------------------------------------
# common.sdc   Clocks, ports and exceptions shared by every mode
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period $core_period     [get_ports clk]
create_clock -name clk_reg -period $register_period [get_ports clk_reg]
create_clock -name tck     -period $test_period     [get_ports tck]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode pins
# ----------------------------------------------------------------------------

# Scan bypasses the reset synchronizers and shifts only while both are high.
set_case_analysis $test_mode_value [get_ports test_mode]
# Scan enable selects the shift path and opens every clock gate.
set_case_analysis $scan_value      [get_ports scan_enable]

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------------

set core_outside [at_mean_arrival clk]

# Enqueue
set_input_delay  {*}$core_outside -max 3.75 [get_ports -filter "direction == input" enq_*]
set_input_delay  {*}$core_outside -min 0.0  [get_ports -filter "direction == input" enq_*]
set_output_delay {*}$core_outside -max 3.75 [get_ports -filter "direction == output" enq_*]
set_output_delay {*}$core_outside -min 0.0  [get_ports -filter "direction == output" enq_*]

# Transmit selection
set_input_delay  {*}$core_outside -max 5.4  [get_ports -filter "direction == input" tx_*]
set_input_delay  {*}$core_outside -min 0.0  [get_ports -filter "direction == input" tx_*]
set_output_delay {*}$core_outside -max 5.4  [get_ports -filter "direction == output" tx_*]
set_output_delay {*}$core_outside -min 0.0  [get_ports -filter "direction == output" tx_*]

# Handle return
set_input_delay  {*}$core_outside -max 3.3  [get_ports -filter "direction == input" free_*]
set_input_delay  {*}$core_outside -min 0.0  [get_ports -filter "direction == input" free_*]
set_output_delay {*}$core_outside -max 3.3  [get_ports -filter "direction == output" free_*]
set_output_delay {*}$core_outside -min 0.0  [get_ports -filter "direction == output" free_*]

# Time
set_input_delay  {*}$core_outside -max 4.2  [get_ports time_*]
set_input_delay  {*}$core_outside -min 0.0  [get_ports time_*]

# ----------------------------------------------------------------------------
# Register port clock interface
# ----------------------------------------------------------------------------

set register_outside [at_mean_arrival clk_reg]

set_input_delay  {*}$register_outside -max 8.0 [get_ports -filter "direction == input" reg_*]
set_input_delay  {*}$register_outside -min 0.0 [get_ports -filter "direction == input" reg_*]
set_output_delay {*}$register_outside -max 8.0 [get_ports -filter "direction == output" reg_*]
set_output_delay {*}$register_outside -min 0.0 [get_ports -filter "direction == output" reg_*]

# ----------------------------------------------------------------------------
# Test clock interface
# ----------------------------------------------------------------------------

set test_outside [at_mean_arrival tck]

set_input_delay  {*}$test_outside -max 20.0 [get_ports -filter "direction == input" tap_*]
set_input_delay  {*}$test_outside -min 0.0  [get_ports -filter "direction == input" tap_*]
set_output_delay {*}$test_outside -max 20.0 [get_ports -filter "direction == output" tap_*]
set_output_delay {*}$test_outside -min 0.0  [get_ports -filter "direction == output" tap_*]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Each reset pin is asynchronous to its clock and meets only the reset
# synchronizers outside scan, and rst_n also the tck copy of core ready,
# which it clears at once. Each pin is bounded to one period of its own
# clock and carries no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# The register port reset is asynchronous, bounded like the core reset.
set_max_delay $register_period -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]
# The test reset is asynchronous, bounded like the core reset.
set_max_delay $test_period -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# ----------------------------------------------------------------------------
# Register port crossings
# ----------------------------------------------------------------------------

# The request level enters clk only through its two-flop synchronizer, so it
# needs no hold check and is bounded to one clk period.
set_max_delay $core_period -ignore_clock_latency \
  -from [get_clocks clk_reg] -to [get_pins u_register_block.u_request_sync.first_stage*/D]
set_false_path -hold \
  -from [get_clocks clk_reg] -to [get_pins u_register_block.u_request_sync.first_stage*/D]

# The command stays still from before the request rises until the
# acknowledge falls, and clk copies it only after the synchronized request.
set_max_delay $core_period -ignore_clock_latency \
  -from [get_cells u_register_block.u_front_end.command_*] -to [get_clocks clk]
set_false_path -hold \
  -from [get_cells u_register_block.u_front_end.command_*] -to [get_clocks clk]

# The acknowledge level enters clk_reg only through its two-flop synchronizer.
set_max_delay $core_period -ignore_clock_latency \
  -from [get_clocks clk] -to [get_pins u_register_block.u_front_end.u_acknowledge_sync.first_stage*/D]
set_false_path -hold \
  -from [get_clocks clk] -to [get_pins u_register_block.u_front_end.u_acknowledge_sync.first_stage*/D]

# Read data stays still while the acknowledge is high, and clk_reg takes it
# only after the synchronized acknowledge.
set_max_delay $core_period -ignore_clock_latency \
  -from [get_cells u_register_block.response_data*] -to [get_clocks clk_reg]
set_false_path -hold \
  -from [get_cells u_register_block.response_data*] -to [get_clocks clk_reg]

# ----------------------------------------------------------------------------
# Test data register crossings
# ----------------------------------------------------------------------------

# The run level enters clk only through its two-flop synchronizer.
set_max_delay $core_period -ignore_clock_latency \
  -from [get_clocks tck] -to [get_pins u_memory_bist.u_run_sync.first_stage*/D]
set_false_path -hold \
  -from [get_clocks tck] -to [get_pins u_memory_bist.u_run_sync.first_stage*/D]

# The macro mask is written only while the core is not running BIST, and the
# core reads it only after a synchronized start.
set_max_delay $core_period -ignore_clock_latency \
  -from [get_cells u_tap_register.macro_mask*] -to [get_clocks clk]
set_false_path -hold \
  -from [get_cells u_tap_register.macro_mask*] -to [get_clocks clk]

# Core ready, busy and done enter tck only through two-flop synchronizers.
set_max_delay $core_period -ignore_clock_latency \
  -from [get_clocks clk] -to [get_pins -of_objects [get_cells u_tap_register.u_*_sync.first_stage*] -filter "name == D"]
set_false_path -hold \
  -from [get_clocks clk] -to [get_pins -of_objects [get_cells u_tap_register.u_*_sync.first_stage*] -filter "name == D"]

# The signature and fail flag stay still while done is set, and tck captures
# them only after the synchronized done.
set_max_delay $core_period -ignore_clock_latency \
  -from [get_cells {u_memory_bist.signature* u_memory_bist.fail*}] -to [get_clocks tck]
set_false_path -hold \
  -from [get_cells {u_memory_bist.signature* u_memory_bist.fail*}] -to [get_clocks tck]
