# ==============================================================================
# config.mk : top-level synthesis settings for ORFS
# ==============================================================================

PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
ULRX_RTL    ?= $(PROJECT_DIR)/rtl/ulrx_pkg.sv \
               $(filter-out %/ulrx_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))

export PLATFORM           = asap7
export DESIGN_NAME        = ulrx
export VERILOG_FILES      = $(ULRX_RTL)
export SDC_FILE           = $(PROJECT_DIR)/flow/ulrx/constraints/func.sdc

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export SYNTH_SCRIPT           = $(PROJECT_DIR)/flow/scripts/synth.tcl
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT

# Register arrays become flops before the memory passes. Left as memories,
# the dot-product unit's carry words lost their constant bit 0 and every
# flop took the name of the bit below it (runs/top_rtl_check_1.rst).
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/scripts/canonicalize.tcl

# The partitions are hardened once and placed as blocks. A blackbox has no
# size for the keep threshold, so every module of the top keeps its hierarchy.
export SYNTH_BLACKBOXES         = ulrx_part
export SYNTH_MINIMUM_KEEP_SIZE  =

# The solver's quarter-wave sine table (256 x 17 bits) is a constant case
# table that Yosys counts as a memory, though it maps to gates
export SYNTH_MEMORY_MAX_BITS    = 8192

# ABC's generic optimization ahead of mapping (no -noabc) and its area
# script for the mapping, with the stock Kogge-Stone carry map. The solver's
# multipliers came out 418 ps short without wires (runs/top_place_2.rst),
# as the partition's did with these settings.
export ADDER_MAP_FILE     =
export ABC_AREA           = 1
export SYNTH_ARGS         =

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                            $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
