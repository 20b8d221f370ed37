# ----------------------------------------------------------------------------
# config.mk   ORFS synthesis settings for yoakum_qm
# ----------------------------------------------------------------------------

export PLATFORM       = ihp-sg13g2
export DESIGN_NAME    = yoakum_qm
export DESIGN_HOME   := $(abspath $(dir $(DESIGN_CONFIG))..)
export SOURCE_HOME   ?= $(DESIGN_HOME)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

export VERILOG_FILES  = $(addprefix $(SOURCE_HOME)/,$(shell python3 -c \
                          'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                          $(SOURCE_HOME)/design.json))
export SDC_FILE       = $(DESIGN_HOME)/flow/constraints/func.sdc

export SYNTH_HDL_FRONTEND = slang

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

SRAM_HOME             = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS           = RM_IHPSG13_1P_512x64_c2_bm_bist \
                        RM_IHPSG13_2P_512x16_c2_bm_bist \
                        RM_IHPSG13_1P_256x48_c2_bm_bist \
                        RM_IHPSG13_1P_256x64_c2_bm_bist \
                        RM_IHPSG13_2P_256x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MACROS),$(SRAM_HOME)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_HOME)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_HOME)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_HOME)/lib/$(m)_typ_1p20V_25C.lib)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export CORNERS                = slow fast
export ABC_AREA               = 1
# ABC maps for 5.5 ns of logic, because placed paths across this die spend
# 2 to 3 ns of the 8.333 ns period in wires and fanout trees.
export ABC_CLOCK_PERIOD_IN_PS = 5500
export REMOVE_ABC_BUFFERS     = 1
export SYNTH_HIERARCHICAL    ?= 0
export SYNTH_REPEATABLE_BUILD = 1
