# ----------------------------------------------------------------------------
# clock_tree_late_source.sdc   Every clock arriving 4 ns late
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow constraints func.sdc]

# A source latency beyond the whole insertion target, so that the clock tree
# script must report a miss on every clock, the short clk_reg tree included.
set_clock_latency -source 4.0 [all_clocks]
