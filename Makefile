# ==============================================================================
# Makefile : Drywall-ULRX implementation flow
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -e -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

NUM_CORES   ?= 8
BUILD       := $(CURDIR)/build
PYTHON      ?= python3
PYTHON_EXE  ?= /opt/eda/bin/python3
OPENROAD    := openroad -no_init -exit -threads $(NUM_CORES)
RTL         := $(wildcard rtl/*.sv)

export PROJECT_DIR := $(CURDIR)
export NUM_CORES
export TIMING_DRIVEN ?= 1

# ------------------------------------------------------------------------------
# Synthesis through ORFS
# ------------------------------------------------------------------------------
# The platform's list is repeated because a command-line value replaces it.
# DFFHQx4 is left out so that plain flops map to DFFHQN, whose QN output
# matches the ASAP7 scan flop SDFH. Synthesis maps to LVT alone, since ABC
# otherwise picks among equal-area Vt variants at random. RVT and SLVT stay
# loaded for the repair steps.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R *_ASAP7_75t_SL

# The target is the netlist rather than ORFS's 'synth', whose database step
# would need the partition's abstract before the top can be synthesized.
orfs_results = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base
orfs_synth   = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                 DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
                 WORK_HOME=$(BUILD)/$(1)/orfs \
                 DONT_USE_CELLS="$(DONT_USE_CELLS)" \
                 NUM_CORES=$(NUM_CORES) $(call orfs_results,$(1))/1_2_yosys.v

# Stage timer: runs a recipe line and appends its wall time to times.txt
timed = start=$$(date +%s); $(2); \
        echo "$(1) $$(( $$(date +%s) - start )) s" >> $(BUILD)/$(3)/times.txt

.PHONY: synth-part synth-top
synth-part: $(BUILD)/ulrx_part/synth.v
synth-top:  $(BUILD)/ulrx/synth.v

# ORFS keeps its netlist while the RTL is older, whatever the settings, so
# its synthesis results are removed first.
$(BUILD)/%/synth.v: $(RTL) flow/%/config.mk flow/scripts/synth.tcl
	mkdir -p $(BUILD)/$*/logs
	rm -f $(call orfs_results,$*)/1_1_yosys_canonicalize.rtlil $(call orfs_results,$*)/1_2_yosys.v
	$(call timed,synth,$(call orfs_synth,$*) > $(BUILD)/$*/logs/synth.log 2>&1,$*)
	cp $(call orfs_results,$*)/1_2_yosys.v $@
	cp $(BUILD)/$*/orfs/reports/asap7/$*/base/synth_stat.txt $(BUILD)/$*/synth_stat.txt

# ------------------------------------------------------------------------------
# OpenROAD stages through placement
# ------------------------------------------------------------------------------
# Each stage reads the previous database and writes build/LEVEL/STAGE.odb
stage = mkdir -p $(BUILD)/$(1)/logs; \
        $(call timed,$(2),LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) $(OPENROAD) flow/scripts/$(2).tcl \
          > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -n 30 $(BUILD)/$(1)/logs/$(2).log; exit 1; },$(1))

$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/synth.v flow/scripts/floorplan.tcl flow/scripts/setup.tcl \
                            flow/scripts/slots.tcl flow/%/floorplan.tcl flow/%/constraints/func.sdc
	$(call stage,$*,floorplan)

$(BUILD)/%/2_scan.odb: $(BUILD)/%/1_floorplan.odb flow/scripts/scan_swap.tcl
	$(call stage,$*,scan_swap)

$(BUILD)/%/3_macros.odb: $(BUILD)/%/2_scan.odb flow/scripts/macros.tcl flow/%/macros.tcl
	$(call stage,$*,macros)

$(BUILD)/%/4_taps.odb: $(BUILD)/%/3_macros.odb flow/scripts/taps.tcl
	$(call stage,$*,taps)

$(BUILD)/%/5_pdn.odb: $(BUILD)/%/4_taps.odb flow/scripts/pdn.tcl flow/%/pdn.tcl
	$(call stage,$*,pdn)

$(BUILD)/%/6_pins.odb: $(BUILD)/%/5_pdn.odb flow/scripts/pins.tcl flow/%/pins.tcl
	$(call stage,$*,pins)

$(BUILD)/%/7_global_place.odb: $(BUILD)/%/6_pins.odb flow/scripts/global_place.tcl
	$(call stage,$*,global_place)

$(BUILD)/%/8_scan_chains.odb: $(BUILD)/%/7_global_place.odb flow/scripts/scan_chains.tcl
	$(call stage,$*,scan_chains)

$(BUILD)/%/8_legal.odb: $(BUILD)/%/8_scan_chains.odb flow/scripts/legalize.tcl
	$(call stage,$*,legalize)

$(BUILD)/%/9_repair.odb: $(BUILD)/%/8_scan_chains.odb flow/scripts/repair.tcl
	$(call stage,$*,repair)

.PHONY: place-part
place-part: $(BUILD)/ulrx_part/9_repair.odb

# ------------------------------------------------------------------------------
# CI flow
# ------------------------------------------------------------------------------
# The partition from a fresh synthesis through global placement, in its own
# build folder. Placement is not timing-driven there, and the stages stop on
# an unmatched constraint, an unconstrained endpoint, an illegal macro or an
# open supply.
.PHONY: ci-flow
ci-flow:
	rm -rf $(BUILD)/ci
	mkdir -p $(BUILD)/ci
	start=$$(date +%s); \
	$(MAKE) --no-print-directory BUILD=$(BUILD)/ci TIMING_DRIVEN=0 $(BUILD)/ci/ulrx_part/8_legal.odb; \
	echo "ci-flow $$(( $$(date +%s) - start )) s"

# ------------------------------------------------------------------------------
# Partition abstract for the top
# ------------------------------------------------------------------------------
# Until the partition is routed, the top is placed against an abstract and a
# timing model of the placed partition.
$(BUILD)/ulrx_part/abstract/ulrx_part.lef: $(BUILD)/ulrx_part/9_repair.odb flow/scripts/abstract.tcl
	$(call stage,ulrx_part,abstract)

.PHONY: abstract-part place-top views-part
abstract-part: $(BUILD)/ulrx_part/abstract/ulrx_part.lef
place-top: $(BUILD)/ulrx/9_repair.odb
$(BUILD)/ulrx/1_floorplan.odb: $(BUILD)/ulrx_part/abstract/ulrx_part.lef

views-part:
	@echo "views-part: the hand-off views follow the routed partition, which this flow does not reach yet"
	@exit 1

# ------------------------------------------------------------------------------
# Floorplan and Vt checks
# ------------------------------------------------------------------------------
# Chains are stitched after global placement, so missing chains fail. Set
# SCAN_STITCHED=0 to report them as open on a database from before that.
SCAN_STITCHED ?= 1
scan_flag      = $(if $(filter 1,$(SCAN_STITCHED)),,--before-scan)
check_floorplan = openroad -python -exit scripts/check_floorplan.py

.PHONY: check-floorplan check-floorplan-selftest vt-mix
check-floorplan: $(BUILD)/ulrx_part/9_repair.odb
	$(check_floorplan) --floorplan $(BUILD)/ulrx_part/4_taps.odb --placed $< $(scan_flag)

# Each faulty copy of the placed partition must fail the check
check-floorplan-selftest: $(BUILD)/ulrx_part/9_repair.odb
	mkdir -p $(BUILD)/flow/selftest
	openroad -python -exit tests/cases/floorplan_faults.py $< $(BUILD)/flow/selftest
	for fault in port_south macro_rotated chain_cut; do \
	  if $(check_floorplan) --floorplan $(BUILD)/ulrx_part/4_taps.odb \
	       --placed $(BUILD)/flow/selftest/$$fault.odb $(scan_flag); then \
	    echo "selftest: $$fault was not caught"; exit 1; \
	  else \
	    echo "selftest: $$fault caught"; \
	  fi; \
	done
	if $(PYTHON) scripts/vt_mix.py faulty=tests/cases/vt_mix_over.v; then \
	  echo "selftest: SLVT excess was not caught"; exit 1; \
	fi
	LEVEL=ulrx_part $(OPENROAD) tests/cases/flow_check_faults.tcl

vt-mix: $(BUILD)/ulrx_part/9_repair.odb
	$(PYTHON) scripts/vt_mix.py ulrx_part=$(BUILD)/ulrx_part/placed.v \
	  $(if $(wildcard $(BUILD)/ulrx/placed.v),ulrx=$(BUILD)/ulrx/placed.v)

# ------------------------------------------------------------------------------
# Pictures for the run records
# ------------------------------------------------------------------------------
picture_lefs = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, asap7_tech_1x_201209.lef \
                 asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
                 asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef)
picture = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) STAGE=$(2) $(OPENROAD) flow/scripts/picture.tcl \
            > $(BUILD)/$(1)/logs/picture.log 2>&1; \
          $(PYTHON_EXE) flow/scripts/picture.py $(BUILD)/$(1)/$(2).def runs/$(3) $(4) $(picture_lefs) $(5)

.PHONY: pictures
pictures: $(BUILD)/ulrx_part/9_repair.odb $(BUILD)/ulrx/9_repair.odb
	$(call picture,ulrx_part,9_repair,ulrx_part_placed.png,300)
	$(call picture,ulrx,9_repair,ulrx_placed.png,600,$(BUILD)/ulrx_part/abstract/ulrx_part.lef)

# ------------------------------------------------------------------------------
# Clean
# ------------------------------------------------------------------------------
.PHONY: clean
clean:
	rm -rf $(BUILD)/ulrx_part $(BUILD)/ulrx $(BUILD)/ci $(BUILD)/flow/selftest

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
.PHONY: ci ci-check-floorplan
ci:
	bash scripts/ci.sh

ci-check-floorplan:
	$(check_floorplan) --floorplan $(BUILD)/ci/ulrx_part/4_taps.odb --placed $(BUILD)/ci/ulrx_part/8_legal.odb
