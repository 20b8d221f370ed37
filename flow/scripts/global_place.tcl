# ----------------------------------------------------------------------------
# global_place.tcl   Global placement and scan stitching
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_db $results/3_pdn.odb
read_constraints func

source $platform/setRC.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

# Metal2 carries the cells' pin access and Metal5 runs over the macros, so
# the estimate keeps more of those layers in reserve.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.2
set_global_routing_layer_adjustment Metal5 0.3

# Timing-driven placement repairs as it goes and took 20 minutes here, so
# repair waits for the next stage and the landing checks see the sized cells.
global_placement -density $place_density -routability_driven -pad_left 1 -pad_right 1

source [file join [file dirname [info script]] scan_chains.tcl]

write_db $results/4_global_place.odb

# Unstitched scan pins have no driver, so the check waits for the chains.
check_constrained
