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
OPENROAD    := openroad -no_init -exit -threads $(NUM_CORES)
RTL         := $(wildcard rtl/*.sv)

export PROJECT_DIR := $(CURDIR)
export NUM_CORES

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

$(BUILD)/%/synth.v: $(RTL) flow/%/config.mk flow/scripts/synth.tcl
	mkdir -p $(BUILD)/$*/logs
	$(call timed,synth,$(call orfs_synth,$*) > $(BUILD)/$*/logs/synth.log 2>&1,$*)
	cp $(call orfs_results,$*)/1_2_yosys.v $@
	cp $(BUILD)/$*/orfs/reports/asap7/$*/base/synth_stat.txt $(BUILD)/$*/synth_stat.txt

# ------------------------------------------------------------------------------
# OpenROAD stages through placement
# ------------------------------------------------------------------------------
# Each stage reads the previous database and writes build/LEVEL/STAGE.odb
stage = mkdir -p $(BUILD)/$(1)/logs; \
        $(call timed,$(2),LEVEL=$(1) $(OPENROAD) flow/scripts/$(2).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
          || { tail -n 30 $(BUILD)/$(1)/logs/$(2).log; exit 1; },$(1))

$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/synth.v flow/scripts/floorplan.tcl flow/scripts/setup.tcl \
                            flow/%/floorplan.tcl flow/%/constraints/func.sdc
	$(call stage,$*,floorplan)

$(BUILD)/%/2_macros.odb: $(BUILD)/%/1_floorplan.odb flow/scripts/macros.tcl flow/%/macros.tcl
	$(call stage,$*,macros)

$(BUILD)/%/3_taps.odb: $(BUILD)/%/2_macros.odb flow/scripts/taps.tcl
	$(call stage,$*,taps)

$(BUILD)/%/4_pdn.odb: $(BUILD)/%/3_taps.odb flow/scripts/pdn.tcl flow/%/pdn.tcl
	$(call stage,$*,pdn)

$(BUILD)/%/5_pins.odb: $(BUILD)/%/4_pdn.odb flow/scripts/pins.tcl flow/%/pins.tcl
	$(call stage,$*,pins)

$(BUILD)/%/6_global_place.odb: $(BUILD)/%/5_pins.odb flow/scripts/global_place.tcl
	$(call stage,$*,global_place)

$(BUILD)/%/7_repair.odb: $(BUILD)/%/6_global_place.odb flow/scripts/repair.tcl
	$(call stage,$*,repair)

.PHONY: place-part
place-part: $(BUILD)/ulrx_part/7_repair.odb

# ------------------------------------------------------------------------------
# Partition abstract for the top
# ------------------------------------------------------------------------------
# Until the partition is routed, the top is placed against an abstract and a
# timing model of the placed partition.
$(BUILD)/ulrx_part/abstract/ulrx_part.lef: $(BUILD)/ulrx_part/7_repair.odb flow/scripts/abstract.tcl
	$(call stage,ulrx_part,abstract)

.PHONY: abstract-part place-top views-part
abstract-part: $(BUILD)/ulrx_part/abstract/ulrx_part.lef
place-top: $(BUILD)/ulrx/7_repair.odb
$(BUILD)/ulrx/1_floorplan.odb: $(BUILD)/ulrx_part/abstract/ulrx_part.lef

views-part:
	@echo "views-part: the hand-off views follow the routed partition, which this flow does not reach yet"
	@exit 1

# ------------------------------------------------------------------------------
# Floorplan and Vt checks
# ------------------------------------------------------------------------------
# The flow has no scan stage yet, so missing chains are reported as OPEN.
# Set SCAN_STITCHED=1 once chains are stitched to make them a failure.
SCAN_STITCHED ?= 0
scan_flag      = $(if $(filter 1,$(SCAN_STITCHED)),,--before-scan)
check_floorplan = openroad -python -exit scripts/check_floorplan.py

.PHONY: check-floorplan check-floorplan-selftest vt-mix
check-floorplan: $(BUILD)/ulrx_part/7_repair.odb
	$(check_floorplan) --floorplan $(BUILD)/ulrx_part/3_taps.odb --placed $< $(scan_flag)

# Each faulty copy of the placed partition must fail the check
check-floorplan-selftest: $(BUILD)/ulrx_part/7_repair.odb
	mkdir -p $(BUILD)/flow/selftest
	openroad -python -exit tests/cases/floorplan_faults.py $< $(BUILD)/flow/selftest
	for fault in port_south macro_rotated; do \
	  if $(check_floorplan) --floorplan $(BUILD)/ulrx_part/3_taps.odb \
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

vt-mix: $(BUILD)/ulrx_part/7_repair.odb
	$(PYTHON) scripts/vt_mix.py ulrx_part=$(BUILD)/ulrx_part/placed.v \
	  $(if $(wildcard $(BUILD)/ulrx/placed.v),ulrx=$(BUILD)/ulrx/placed.v)

# ------------------------------------------------------------------------------
# Clean
# ------------------------------------------------------------------------------
.PHONY: clean
clean:
	rm -rf $(BUILD)/ulrx_part $(BUILD)/ulrx $(BUILD)/flow/selftest
