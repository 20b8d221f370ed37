# ----------------------------------------------------------------------------
# settings.tcl   Layout targets and settings by flow stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set core_utilization     0.53
set core_aspect          1.5
set core_margin          10.08
set macro_halo           10.0
set macro_orientations   {R0 MX}

# Edge of each port group, by name pattern
set pin_sides {
  enq_*        west
  tx_*         east
  free_*       north
  time_*       north
  reg_*        south
  tap_*        south
  scan_*       south
  clk          south
  clk_reg      south
  tck          south
  rst_n        south
  rst_reg_n    south
  trst_n       south
  test_mode    south
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains per clock, so that no chain crosses a domain
set scan_chains {
  clk       14
  clk_reg   1
  tck       1
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density        0.60

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layer_bottom  Metal2
set signal_layer_top     Metal5
