# ------------------------------------------------------------------
# yoakum_qm.toml  Sign-off configuration of the yoakum_qm block
# ------------------------------------------------------------------

include  = "signoff/yoakum_qm.limits.toml"
design   = "design.json"
patience = 4

# The database can be swapped for a copy (make ir-before).
[vars]
odb = "build/flow/results/final.odb"

[files]
synth = "build/flow/results/1_synth.v"
odb   = "$odb"
gds   = "build/flow/results/final.gds"

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc"]

[[mode]]
name = "scan"
sdc  = ["flow/constraints/scan.sdc"]

[[mode]]
name = "mbist"
sdc  = ["flow/constraints/mbist.sdc"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

# Scan flops, their enables and the chains are added in the layout
# stages. The RTL already has every scan port, with scan_out tied low.
[[inserted]]
hold   = { scan_enable = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain ones after synthesis and the chains are stitched by placement. Each chain leaves through an AND with test_mode, which keeps scan_out low in function as in the RTL"

# ------------------------------------------------------------------
# Register port crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_block.u_front_end.request_level"]
reason = "request level of the four-phase register handshake, clk_reg to clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_block.acknowledge_level"]
reason = "acknowledge level of the four-phase register handshake, clk to clk_reg"

[[crossing]]
scheme = "qualified"
from   = ["u_register_block.u_front_end.command_*"]
reason = "command held from the rising request until the acknowledge falls, and copied on clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_register_block.response_data"]
reason = "read data held while the acknowledge is high, and loaded on clk_reg only on the synchronized acknowledge"

# ------------------------------------------------------------------
# Test data register crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap_register.run_request"]
reason = "BIST run level, tck to clk. A run starts on its synchronized rising edge"

[[crossing]]
scheme = "qualified"
from   = ["u_tap_register.macro_mask"]
reason = "macro mask written only while no run is pending, and read on clk only at the start that the synchronized run level gives"

[[crossing]]
scheme = "synchroniser"
from   = ["u_memory_bist.core_ready", "u_memory_bist.busy", "u_memory_bist.done"]
reason = "BIST status levels core_ready, busy and done, clk to tck"

[[crossing]]
scheme = "synchroniser"
from   = ["u_memory_bist.run_mark"]
reason = "BIST run mark, clk to tck. It toggles two clk cycles after each start, once done is low, and ends the hiding of the previous result on tck"

[[crossing]]
scheme = "qualified"
from   = ["u_memory_bist.signature", "u_memory_bist.fail"]
reason = "signature and fail flag held while done is set, and captured on tck only behind the synchronized done"

# ------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------

# test_mode is 0 in func and mbist, so each raw reset meets only its
# own reset synchronizer there, and the core reset also the tck copy of
# core_ready.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_tap_register.u_core_ready_sync.*"]
modes  = ["func", "mbist"]
reason = "the core reset pin clears the tck copy of core_ready at once, so that an Update-DR during a core reset is refused. Both stages reset to 0 and take 0 until the core is out of reset, so the release changes no value"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "rst_reg_n", "trst_n"]
modes  = ["func", "mbist"]
reason = "asynchronous active-low resets, asserted at once and released through a two-flop reset synchronizer in their own domain"

# In scan the bypass mux drives every register's reset straight from
# its pin, so that the tester controls it.
[[crossing]]
scheme = "other"
from   = ["rst_n", "rst_reg_n", "trst_n"]
modes  = ["scan"]
reason = "test_mode selects the reset pins past the synchronizers, and the tester holds them steady while it shifts and captures"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

[power]

# The workload run reaches the sustained virus only after the gate
# lists are loaded and the traffic has settled, so power is taken over
# its measurement window alone (39.52 to 72.86 us at 8.333 ns).
from_ns = 39600
to_ns   = 72800

# The ten TopMetal1 supply pins, where the chip's TopMetal2 trunks
# land on the block. They follow the outline and move with it, and
# are read off the pins of run r09 (die 3235.20 x 2163.42 um).
sources.VDD = [
  ["TopMetal1",  786.08,  360.64],
  ["TopMetal1", 2449.28,  360.64],
  ["TopMetal1", 1617.68, 1081.71],
  ["TopMetal1",  786.08, 1802.78],
  ["TopMetal1", 2449.28, 1802.78],
]
sources.VSS = [
  ["TopMetal1",  823.88,  360.64],
  ["TopMetal1", 2487.08,  360.64],
  ["TopMetal1", 1655.48, 1081.71],
  ["TopMetal1",  823.88, 1802.78],
  ["TopMetal1", 2487.08, 1802.78],
]
