# ==============================================================================
# config.mk : partition synthesis settings for ORFS
# ==============================================================================

PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
ULRX_RTL    ?= $(PROJECT_DIR)/rtl/ulrx_pkg.sv \
               $(sort $(wildcard $(PROJECT_DIR)/rtl/ulrx_part*.sv) \
                 $(PROJECT_DIR)/rtl/ulrx_sram_256x128.sv $(PROJECT_DIR)/rtl/ulrx_sram_256x64.sv \
                 $(PROJECT_DIR)/rtl/ulrx_icg.sv)

export PLATFORM           = asap7
export DESIGN_NAME        = ulrx_part
export VERILOG_FILES      = $(ULRX_RTL)
export SDC_FILE           = $(PROJECT_DIR)/flow/ulrx_part/constraints/func.sdc

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_SCRIPT           = $(PROJECT_DIR)/flow/scripts/synth.tcl
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT

# Flat synthesis with Yosys's own Brent-Kung carry logic, no generic ABC
# pass ahead of mapping (-noabc) and ABC's area script for the mapping.
# The generic pass turns the parallel carry trees into ripple chains, and
# the stock Kogge-Stone map doubles the adders' cells. SYNTH_OPERATIONS_ARGS
# must be set to leave the stock map out (runs/part_synth_2.rst). -booth
# maps the complex multipliers' products, which take a quarter fewer cells
# than without it (runs/part_place_4.rst).
export SYNTH_HIERARCHICAL     = 0
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/scripts/canonicalize.tcl
export SYNTH_OPERATIONS_ARGS  = -booth
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_AREA               = 1

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                            $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
