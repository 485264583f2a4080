# ==============================================================================
# Makefile : Drywall-ULRX implementation flow
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -e -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

NUM_CORES       ?= 8
TOP_ROUTE_CORES ?= 12
BUILD           := $(CURDIR)/build
PYTHON          ?= python3
PYTHON_EXE      ?= /opt/eda/bin/python3
OPENROAD        := openroad -no_init -exit -threads $(NUM_CORES)
RTL             := $(wildcard rtl/*.sv)

export PROJECT_DIR := $(CURDIR)
export NUM_CORES
export TOP_ROUTE_CORES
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

views_dir  = $(BUILD)/ulrx_part/views
part_views = $(views_dir)/ulrx_part.lef $(views_dir)/ulrx_part_slow.lib $(views_dir)/ulrx_part_fast.lib

# Stage timer: runs a recipe line and appends its wall time to times.txt
timed = start=$$(date +%s); $(2); \
        echo "$(1) $$(( $$(date +%s) - start )) s" >> $(BUILD)/$(3)/times.txt

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stage is redone when the content of its inputs changes, not their dates.
# Each stage depends on a stamp holding the hash of its scripts, constraints
# or sources, and the stamp is rewritten only when that hash changes.
stamp = $(BUILD)/$(1)/stamps/$(2).sha

define stamp_rule
$(call stamp,$(1),$(2)): FORCE
	@mkdir -p $$(@D)
	@sum=$$$$(cat $(3) | sha256sum | cut -c1-64); \
	  if [ "$$$$(cat $$@ 2>/dev/null)" != "$$$$sum" ]; then echo "$$$$sum" > $$@; fi
endef

.PHONY: FORCE
FORCE:

PART_RTL = rtl/ulrx_pkg.sv $(filter-out rtl/ulrx_pkg.sv,$(sort $(wildcard rtl/ulrx_part*.sv) \
             rtl/ulrx_sram_256x128.sv rtl/ulrx_sram_256x64.sv rtl/ulrx_icg.sv))
TOP_RTL  = rtl/ulrx_pkg.sv $(filter-out rtl/ulrx_pkg.sv,$(sort $(RTL)))
SETUP    = flow/scripts/setup.tcl

stage_inputs.synth          = flow/scripts/synth.tcl flow/scripts/canonicalize.tcl
stage_inputs.floorplan      = $(SETUP) flow/scripts/floorplan.tcl flow/scripts/slots.tcl
stage_inputs.scan_swap      = $(SETUP) flow/scripts/scan_swap.tcl
stage_inputs.macros         = $(SETUP) flow/scripts/macros.tcl
stage_inputs.taps           = $(SETUP) flow/scripts/taps.tcl
stage_inputs.pdn            = $(SETUP) flow/scripts/pdn.tcl flow/scripts/bumps.tcl
stage_inputs.pins           = $(SETUP) flow/scripts/pins.tcl flow/scripts/pin_tracks.tcl \
                              flow/scripts/supply_pins.tcl
stage_inputs.global_place   = $(SETUP) flow/scripts/global_place.tcl
stage_inputs.scan_chains    = $(SETUP) flow/scripts/scan_chains.tcl
stage_inputs.legalize       = $(SETUP) flow/scripts/legalize.tcl
stage_inputs.repair         = $(SETUP) flow/scripts/repair.tcl flow/scripts/case_analysis.tcl
stage_inputs.abstract       = $(SETUP) flow/scripts/abstract.tcl flow/scripts/partition_lef.tcl \
                              flow/scripts/view_checks.tcl flow/ulrx_part/constraints/func.sdc
stage_inputs.cts            = $(SETUP) flow/scripts/cts.tcl
stage_inputs.modes_shift    = $(SETUP) flow/scripts/modes.tcl
stage_inputs.modes_mbist    = $(SETUP) flow/scripts/modes.tcl
stage_inputs.global_route   = $(SETUP) flow/scripts/global_route.tcl flow/scripts/case_analysis.tcl
stage_inputs.detail_route   = $(SETUP) flow/scripts/detail_route.tcl flow/scripts/pin_tracks.tcl
stage_inputs.eco            = $(SETUP) flow/scripts/eco.tcl flow/scripts/eco_route.tcl \
                              flow/scripts/extract.tcl \
                              flow/scripts/case_analysis.tcl
stage_inputs.eco_swap       = $(SETUP) flow/scripts/eco_swap.tcl flow/scripts/case_analysis.tcl
stage_inputs.final          = $(SETUP) flow/scripts/final.tcl flow/scripts/supply_pins.tcl
stage_inputs.views          = $(SETUP) flow/scripts/views.tcl flow/scripts/partition_lef.tcl \
                              flow/scripts/view_checks.tcl

level_inputs.ulrx_part.synth        = $(PART_RTL) flow/ulrx_part/config.mk
level_inputs.ulrx.synth             = $(TOP_RTL) flow/ulrx/config.mk
level_inputs.ulrx.floorplan         = $(BUILD)/ulrx_part/abstract/ulrx_part.lef \
                                      $(BUILD)/ulrx_part/abstract/ulrx_part_slow.lib \
                                      $(BUILD)/ulrx_part/abstract/ulrx_part_fast.lib flow/ulrx/plan.tcl
level_inputs.ulrx.global_route      = $(views_dir)/ulrx_part_slow.lib $(views_dir)/ulrx_part_fast.lib
level_inputs.floorplan              = flow/$(1)/floorplan.tcl flow/$(1)/constraints/func.sdc
level_inputs.macros                 = flow/$(1)/macros.tcl
level_inputs.pdn                    = flow/$(1)/pdn.tcl
level_inputs.pins                   = flow/$(1)/pins.tcl
level_inputs.cts                    = flow/$(1)/constraints/func.sdc
level_inputs.modes_shift            = flow/$(1)/constraints/shift.sdc
level_inputs.modes_mbist            = flow/$(1)/constraints/mbist.sdc
level_inputs.global_route           = flow/$(1)/constraints/func.sdc
level_inputs.eco                    = flow/$(1)/constraints/func.sdc
level_inputs.eco_swap               = flow/$(1)/constraints/func.sdc
level_inputs.final                  = flow/$(1)/constraints/func.sdc
level_inputs.views                  = flow/$(1)/constraints/func.sdc

STAGES = synth floorplan scan_swap macros taps pdn pins global_place scan_chains legalize \
         repair abstract cts modes_shift modes_mbist global_route detail_route eco eco_swap final views

$(foreach level,ulrx_part ulrx,$(foreach step,$(STAGES), \
  $(eval $(call stamp_rule,$(level),$(step),$(stage_inputs.$(step)) \
    $(level_inputs.$(level).$(step)) $(call level_inputs.$(step),$(level))))))

# The top's stamps read the partition's models, which must be made first
$(call stamp,ulrx,floorplan):    $(BUILD)/ulrx_part/abstract/ulrx_part.lef
$(call stamp,ulrx,global_route): $(part_views)

.PHONY: synth-part synth-top
synth-part: $(BUILD)/ulrx_part/synth.v
synth-top:  $(BUILD)/ulrx/synth.v

# ORFS keeps its netlist while the RTL is older, whatever the settings, so
# its synthesis results are removed first.
$(BUILD)/%/synth.v: $(call stamp,%,synth)
	mkdir -p $(BUILD)/$*/logs
	rm -f $(call orfs_results,$*)/1_1_yosys_canonicalize.rtlil $(call orfs_results,$*)/1_2_yosys.v
	$(call timed,synth,$(call orfs_synth,$*) > $(BUILD)/$*/logs/synth.log 2>&1,$*)
	cp $(call orfs_results,$*)/1_2_yosys.v $@
	cp $(BUILD)/$*/orfs/reports/asap7/$*/base/synth_stat.txt $(BUILD)/$*/synth_stat.txt

# ------------------------------------------------------------------------------
# OpenROAD stages through placement
# ------------------------------------------------------------------------------
# The top reads the partition's abstract models through its test-mode
# stages and the routed views from global routing on (setup.tcl).
routed_view_stages = global_route detail_route eco eco_swap final
views_of           = $(if $(filter $(1),$(routed_view_stages)),routed,abstract)

# Each stage reads the previous database and writes build/LEVEL/STAGE.odb
stage = mkdir -p $(BUILD)/$(1)/logs; \
        $(call timed,$(2),LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PARTITION_VIEWS=$(call views_of,$(2)) \
          $(OPENROAD) flow/scripts/$(2).tcl \
          > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -n 30 $(BUILD)/$(1)/logs/$(2).log; exit 1; },$(1))

$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/synth.v $(call stamp,%,floorplan)
	$(call stage,$*,floorplan)

$(BUILD)/%/2_scan.odb: $(BUILD)/%/1_floorplan.odb $(call stamp,%,scan_swap)
	$(call stage,$*,scan_swap)

$(BUILD)/%/3_macros.odb: $(BUILD)/%/2_scan.odb $(call stamp,%,macros)
	$(call stage,$*,macros)

$(BUILD)/%/4_taps.odb: $(BUILD)/%/3_macros.odb $(call stamp,%,taps)
	$(call stage,$*,taps)

$(BUILD)/%/5_pdn.odb: $(BUILD)/%/4_taps.odb $(call stamp,%,pdn)
	$(call stage,$*,pdn)

$(BUILD)/%/6_pins.odb: $(BUILD)/%/5_pdn.odb $(call stamp,%,pins)
	$(call stage,$*,pins)

$(BUILD)/%/7_global_place.odb: $(BUILD)/%/6_pins.odb $(call stamp,%,global_place)
	$(call stage,$*,global_place)

$(BUILD)/%/8_scan_chains.odb: $(BUILD)/%/7_global_place.odb $(call stamp,%,scan_chains)
	$(call stage,$*,scan_chains)

$(BUILD)/%/8_legal.odb: $(BUILD)/%/8_scan_chains.odb $(call stamp,%,legalize)
	$(call stage,$*,legalize)

$(BUILD)/%/9_repair.odb: $(BUILD)/%/8_scan_chains.odb $(call stamp,%,repair)
	$(call stage,$*,repair)

.PHONY: place-part
place-part: $(BUILD)/ulrx_part/9_repair.odb

# ------------------------------------------------------------------------------
# Clock tree, routing and the final database
# ------------------------------------------------------------------------------
# A stage run with extra settings, logged under its own name
stage_as = mkdir -p $(BUILD)/$(1)/logs; \
           $(call timed,$(2),LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PARTITION_VIEWS=$(call views_of,$(3)) $(4) \
             $(OPENROAD) flow/scripts/$(3).tcl \
             > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -n 30 $(BUILD)/$(1)/logs/$(2).log; exit 1; },$(1))

$(BUILD)/%/10_cts.odb: $(BUILD)/%/9_repair.odb $(call stamp,%,cts)
	$(call stage,$*,cts)

$(BUILD)/%/10_shift.odb: $(BUILD)/%/10_cts.odb $(call stamp,%,modes_shift)
	$(call stage_as,$*,modes_shift,modes,MODE=shift FROM_STAGE=10_cts TO_STAGE=10_shift)

$(BUILD)/%/10_modes.odb: $(BUILD)/%/10_shift.odb $(call stamp,%,modes_mbist)
	$(call stage_as,$*,modes_mbist,modes,MODE=mbist FROM_STAGE=10_shift TO_STAGE=10_modes)

$(BUILD)/%/11_global_route.odb: $(BUILD)/%/10_modes.odb $(call stamp,%,global_route)
	$(call stage,$*,global_route)

$(BUILD)/%/12_route.odb: $(BUILD)/%/11_global_route.odb $(call stamp,%,detail_route)
	$(call stage,$*,detail_route)

# Timing repair on the extracted routed database, with the changed nets
# routed again
$(BUILD)/%/12_eco.odb: $(BUILD)/%/12_route.odb $(call stamp,%,eco)
	$(call stage,$*,eco)

# Vt swaps on the extracted ECO database, which keep every wire
$(BUILD)/%/12_eco_swap.odb: $(BUILD)/%/12_eco.odb $(call stamp,%,eco_swap)
	$(call stage,$*,eco_swap)

$(BUILD)/%/final.odb: $(BUILD)/%/12_eco_swap.odb $(call stamp,%,final)
	$(call stage,$*,final)

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
# The layer file's LEF paths count from the DEF's folder, so it is written
# beside the DEF. The fakeram macros have no layout, hence the empty cells.
# The GDS is written again without dates, so that a rebuild of one DEF gives
# the same file, which the top's levels check compares.
klayout_lefs = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
               $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, asap7sc7p5t_28_L_1x_220121a.lef \
                 asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
                 fakeram_256x128.lef fakeram_256x64.lef)
cell_gds     = $(addprefix $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_, L_220121a.gds R_220121a.gds SL_220121a.gds)

$(BUILD)/ulrx_part/final.gds: $(BUILD)/ulrx_part/final.odb flow/scripts/gds_dates.py
	$(call gds,ulrx_part,$(klayout_lefs),$(cell_gds))

$(BUILD)/ulrx/final.gds: $(BUILD)/ulrx/final.odb $(BUILD)/ulrx_part/final.gds flow/scripts/gds_dates.py
	$(call gds,ulrx,$(klayout_lefs) $(BUILD)/ulrx_part/views/ulrx_part.lef,$(cell_gds) $(BUILD)/ulrx_part/final.gds)

gds = $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
        --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
        --output $(BUILD)/$(1)/klayout.lyt --lef-files $(2) --reference-dir $(BUILD)/$(1) \
        > $(BUILD)/$(1)/logs/gds.log 2>&1; \
      GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=$(1) -rd in_def=$(BUILD)/$(1)/final.def \
        -rd in_files="$(3)" -rd seal_file="" -rd out_file=$@ \
        -rd tech_file=$(BUILD)/$(1)/klayout.lyt -rd layer_map="" \
        -r $(FLOW_HOME)/util/def2stream.py >> $(BUILD)/$(1)/logs/gds.log 2>&1 \
        && klayout -zz -rd gds_file=$@ -r flow/scripts/gds_dates.py >> $(BUILD)/$(1)/logs/gds.log 2>&1 \
        || { tail -n 20 $(BUILD)/$(1)/logs/gds.log; exit 1; }

# ------------------------------------------------------------------------------
# Partition views
# ------------------------------------------------------------------------------
$(views_dir)/ulrx_part_%.lib: $(BUILD)/ulrx_part/final.odb $(call stamp,ulrx_part,views)
	$(call stage_as,ulrx_part,views_$*,views,CORNER=$*)

$(views_dir)/ulrx_part.lef: $(views_dir)/ulrx_part_slow.lib

.PHONY: route-part views-part final-part
route-part: $(BUILD)/ulrx_part/12_route.odb
final-part: $(BUILD)/ulrx_part/final.odb $(BUILD)/ulrx_part/final.gds
views-part: $(views_dir)/ulrx_part.lef $(views_dir)/ulrx_part_slow.lib \
            $(views_dir)/ulrx_part_fast.lib $(views_dir)/ulrx_part_typical.lib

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
# Until the partition is routed, the top is placed against an abstract and
# slow and fast timing models of the placed partition.
$(BUILD)/ulrx_part/abstract/ulrx_part.lef: $(BUILD)/ulrx_part/10_modes.odb $(call stamp,ulrx_part,abstract)
	$(call stage_as,ulrx_part,abstract_slow,abstract,CORNER=slow)
	$(call stage_as,ulrx_part,abstract_fast,abstract,CORNER=fast)

.PHONY: abstract-part place-top
abstract-part: $(BUILD)/ulrx_part/abstract/ulrx_part.lef
place-top: abstract-part $(BUILD)/ulrx/9_repair.odb

# The top is placed and routed against the abstract of the partition after
# its clock tree, whose LEF the routed view must equal. The top's floorplan
# follows the abstract's content through its stamp, and abstract-part must
# have been made first.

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
picture = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) STAGE=$(2) PICTURE_BOXES=$(BUILD)/$(1)/$(2)_picture.txt \
            $(OPENROAD) flow/scripts/picture.tcl > $(BUILD)/$(1)/logs/picture_$(2).log 2>&1 \
            || { tail -n 5 $(BUILD)/$(1)/logs/picture_$(2).log; exit 1; }; \
          $(PYTHON_EXE) flow/scripts/picture.py $(BUILD)/$(1)/$(2)_picture.txt runs/$(3) $(4)

.PHONY: pictures pictures-final
pictures: $(BUILD)/ulrx_part/9_repair.odb $(BUILD)/ulrx/9_repair.odb
	$(call picture,ulrx_part,9_repair,ulrx_part_placed.png,300)
	$(call picture,ulrx,9_repair,ulrx_placed.png,600)

pictures-final: $(BUILD)/ulrx_part/final.odb $(BUILD)/ulrx/final.odb
	$(call picture,ulrx_part,final,ulrx_part_routed.png,300)
	$(call picture,ulrx,final,ulrx_routed.png,600)

# ------------------------------------------------------------------------------
# IR maps for the grid plan
# ------------------------------------------------------------------------------
# Drawn from the pin voltages of each level's sign-off IR run, one picture a
# supply net, red at the worst drop of that net.
ir_map = $(PYTHON) scripts/ir_map.py $(BUILD)/signoff/$(1)/ir/$(2).voltage.csv runs/$(1)_ir_$(2).png $(3)

.PHONY: ir-maps
ir-maps:
	$(call ir_map,ulrx_part,VDD,--bin 1.0 --zoom 2)
	$(call ir_map,ulrx_part,VSS,--ground --bin 1.0 --zoom 2)
	$(call ir_map,ulrx,VDD,--bin 4.0 --zoom 1)
	$(call ir_map,ulrx,VSS,--ground --bin 4.0 --zoom 1)

# ------------------------------------------------------------------------------
# Scan shift and four-state reset simulations
# ------------------------------------------------------------------------------
# The flow's final netlists by default. SCAN_NETLIST=placed runs the scan
# check on the placed netlists, which already hold the stitched chains.
SCAN_NETLIST ?= final
scan_part     = $(BUILD)/ulrx_part/$(SCAN_NETLIST).v
scan_top      = $(BUILD)/ulrx/$(SCAN_NETLIST).v
scan_faults   = $(BUILD)/simscripts/scan_faults
reset_fault   = $(BUILD)/simscripts/reset_x_fault

.PHONY: scan-shift scan-shift-selftest reset-x reset-x-selftest
scan-shift:
	$(PYTHON) scripts/scan_shift.py --part $(scan_part) --top $(scan_top) --work $(BUILD)/simscripts/scan

# Each faulty copy of the partition netlist must fail, for its own reason
scan-shift-selftest:
	$(PYTHON) tests/cases/scan_chain_faults.py $(scan_part) $(scan_faults)
	for case in "chain_cut:reaches the constant" "chain_short:flops on no chain" \
	            "chain_cross:traces back to scan_in"; do \
	  fault=$${case%%:*}; \
	  if $(PYTHON) scripts/scan_shift.py --part $(scan_faults)/$$fault.v \
	       --work $(scan_faults)/$$fault > $(scan_faults)/$$fault.log; then \
	    echo "selftest: $$fault was not caught"; exit 1; \
	  fi; \
	  grep -q "$${case#*:}" $(scan_faults)/$$fault.log || \
	    { echo "selftest: $$fault failed for another reason"; tail -n 12 $(scan_faults)/$$fault.log; exit 1; }; \
	  echo "selftest: $$fault caught"; \
	done

reset-x:
	$(PYTHON) scripts/reset_x.py --work $(BUILD)/simscripts/reset_x

# The partition's BIST done flag without its reset must be found unknown
reset-x-selftest:
	$(PYTHON) tests/cases/reset_x_faults.py $(reset_fault)
	if $(PYTHON) scripts/reset_x.py --replace $(reset_fault)/ulrx_part_mbist.sv \
	     --work $(reset_fault) > $(reset_fault)/run.log; then \
	  echo "selftest: the unreset flop was not caught"; exit 1; \
	fi
	grep -q "u_part0 bist_done unknown" $(reset_fault)/run.log || \
	  { echo "selftest: the fault failed for another reason"; tail -n 12 $(reset_fault)/run.log; exit 1; }
	echo "selftest: the unreset flop was caught"

# ------------------------------------------------------------------------------
# Project checks beyond signoff
# ------------------------------------------------------------------------------
# Each -selftest target feeds its check faulty inputs, and each of them must
# fail for its own reason.
CHECKS_OUT     := $(BUILD)/physscripts
SELFTEST_OUT   := $(CHECKS_OUT)/selftest
flat_timing     = $(PYTHON) scripts/flat_timing.py --jobs 2
instance_ir     = openroad -python -exit -threads 1 scripts/instance_ir.py
check_targets   = openroad -python -exit -threads 1 scripts/check_targets.py

# Case name, command, pattern that the output must show
expect_fail = if $(2) > $(SELFTEST_OUT)/$(1).txt 2>&1; then \
                echo "selftest: $(1) was not caught"; exit 1; \
              fi; \
              grep -q -E '$(3)' $(SELFTEST_OUT)/$(1).txt || \
                { echo "selftest: $(1) failed for another reason"; tail -n 5 $(SELFTEST_OUT)/$(1).txt; exit 1; }; \
              echo "selftest: $(1) caught"

.PHONY: own-checks own-checks-selftest flat-timing flat-timing-selftest instance-ir instance-ir-selftest
.PHONY: check-targets check-targets-selftest bump-map bump-map-selftest

# Every check runs, and the target fails if any of them failed. The instance
# IR check reads both levels' sign-off runs, so it follows them.
own_check = $(MAKE) --no-print-directory $(1) || echo "$(1)" >> $(CHECKS_OUT)/own_misses.txt
own-checks:
	mkdir -p $(CHECKS_OUT)
	rm -f $(CHECKS_OUT)/own_misses.txt
	$(call own_check,scan-shift)
	$(call own_check,reset-x)
	$(call own_check,flat-timing)
	$(call own_check,check-targets)
	$(call own_check,instance-ir)
	$(call own_check,select-check)
	@if [ -s $(CHECKS_OUT)/own_misses.txt ]; then echo "own checks failed:"; cat $(CHECKS_OUT)/own_misses.txt; exit 1; fi

own-checks-selftest: flat-timing-selftest check-targets-selftest instance-ir-selftest bump-map-selftest \
                     scan-shift-selftest reset-x-selftest select-check-selftest

# The final stage writes final.v and final.spef beside final.odb
flat-timing: $(BUILD)/ulrx/final.odb $(BUILD)/ulrx_part/final.odb
	$(flat_timing) --out $(CHECKS_OUT)/flat_timing

flat_stub = $(flat_timing) --top-netlist tests/cases/flat_timing/linked_top.v \
              --part-netlist tests/cases/flat_timing/part_stub.v --sdc-dir tests/cases/flat_timing \
              --part-sdc-dir tests/cases/flat_timing/part --out $(SELFTEST_OUT)/flat
stub_spef = --top-spef $(SELFTEST_OUT)/stub/linked_top.spef --part-spef $(SELFTEST_OUT)/stub/part_stub.spef

flat-timing-selftest:
	mkdir -p $(SELFTEST_OUT)
	$(PYTHON) tests/cases/flat_timing/stub_spef.py $(SELFTEST_OUT)/stub
	$(flat_stub) $(stub_spef) --modes mbist
	$(call expect_fail,flat_slack,$(flat_stub) $(stub_spef) --modes func,^func +slow .*setup slack negative)
	$(call expect_fail,flat_case,$(flat_stub) $(stub_spef) --modes shift,is 0. not 1. in shift)
	$(call expect_fail,flat_annotation,$(flat_stub) --top-spef tests/cases/flat_timing/clock_only.spef \
	  --part-spef tests/cases/flat_timing/clock_only.spef --modes mbist,unannotated)
	$(call expect_fail,flat_link,$(flat_stub) $(stub_spef) \
	  --top-netlist tests/cases/flat_timing/unlinked_top.v --modes mbist,spine_stage_ASAP7_75t_L not found)
	$(call expect_fail,flat_missing,$(flat_stub) --top-spef $(SELFTEST_OUT)/none.spef \
	  --part-spef $(SELFTEST_OUT)/none.spef --modes mbist,missing .*none.spef)
	$(call expect_fail,flat_dry,$(flat_stub) --no-spef --modes mbist,dry run without parasitics)
	$(call expect_fail,flat_part_pin,$(flat_stub) $(stub_spef) --modes mbist \
	  --part-sdc-dir tests/cases/flat_timing/part_missing_pin,bist_sel_reg/QN .*matches no pin in u_part0)
	$(call expect_fail,flat_part_line,$(flat_stub) $(stub_spef) --modes mbist \
	  --part-sdc-dir tests/cases/flat_timing/part_unparsed,mbist.sdc line 7 cannot be parsed)
	$(call expect_fail,flat_part_load,$(flat_stub) $(stub_spef) --modes mbist \
	  --part-sdc-dir tests/cases/flat_timing/part_conflict,test_hold/C on u_part0/bist_sel_q_reg/QN is 1. not 0)

instance-ir: $(BUILD)/ulrx/final.odb
	$(instance_ir) --top-odb $<

instance-ir-selftest: $(BUILD)/ulrx/9_repair.odb
	mkdir -p $(SELFTEST_OUT)/ir
	openroad -python -exit -threads 1 tests/cases/instance_ir_cases.py $< $(SELFTEST_OUT)/ir
	$(instance_ir) --top-odb $< --top-report $(SELFTEST_OUT)/ir/good/top/report.json \
	  --part-report $(SELFTEST_OUT)/ir/good/part/report.json --top-ir $(SELFTEST_OUT)/ir/good/top/ir
	$(call expect_fail,ir_over,$(instance_ir) --top-odb $< --top-report $(SELFTEST_OUT)/ir/over/top/report.json \
	  --part-report $(SELFTEST_OUT)/ir/over/part/report.json --top-ir $(SELFTEST_OUT)/ir/over/top/ir,u_part6 +VDD .*FAIL)
	$(call expect_fail,ir_garbled,$(instance_ir) --top-odb $< --top-report $(SELFTEST_OUT)/ir/garbled/top/report.json \
	  --part-report $(SELFTEST_OUT)/ir/garbled/part/report.json --top-ir $(SELFTEST_OUT)/ir/garbled/top/ir,cannot read)
	$(call expect_fail,ir_no_vss,$(instance_ir) --top-odb $< --top-report $(SELFTEST_OUT)/ir/no_vss/top/report.json \
	  --part-report $(SELFTEST_OUT)/ir/no_vss/part/report.json --top-ir $(SELFTEST_OUT)/ir/no_vss/top/ir,VSS.voltage.csv)

check-targets: $(BUILD)/ulrx_part/4_taps.odb $(BUILD)/ulrx_part/final.odb $(BUILD)/ulrx/final.odb
	$(check_targets)

# Faulty copies of the placed databases and of the bump map
targets_placed = --part-start $(BUILD)/ulrx_part/4_taps.odb --part-final $(BUILD)/ulrx_part/9_repair.odb \
                 --top $(BUILD)/ulrx/9_repair.odb --part-netlist $(BUILD)/ulrx_part/placed.v \
                 --top-netlist $(BUILD)/ulrx/placed.v

check-targets-selftest: $(BUILD)/ulrx_part/4_taps.odb $(BUILD)/ulrx/9_repair.odb $(BUILD)/ulrx_part/9_repair.odb
	mkdir -p $(SELFTEST_OUT)/targets
	openroad -python -exit -threads 1 tests/cases/targets_faults.py $(BUILD)/ulrx_part/4_taps.odb \
	  $(BUILD)/ulrx/9_repair.odb doc/bump_map.csv $(SELFTEST_OUT)/targets
	$(call expect_fail,part_dense,$(check_targets) $(targets_placed) \
	  --part-start $(SELFTEST_OUT)/targets/part_dense.odb,FAIL +partition start)
	$(call expect_fail,top_channel,$(check_targets) $(targets_placed) \
	  --top $(SELFTEST_OUT)/targets/top_channel.odb,FAIL +channels)
	$(call expect_fail,top_flipped,$(check_targets) $(targets_placed) \
	  --top $(SELFTEST_OUT)/targets/top_flipped.odb,FAIL +facing)
	$(call expect_fail,vt_over,$(check_targets) $(targets_placed) \
	  --part-netlist tests/cases/vt_mix_over.v,FAIL +vt ulrx_part)
	$(call expect_fail,clock_slew,$(check_targets) $(targets_placed) \
	  --sdc tests/cases/clock_slew_limited.sdc,FAIL +clock slew)
	$(call expect_fail,bumps_notch,$(check_targets) $(targets_placed) \
	  --bumps $(SELFTEST_OUT)/targets/bumps_notch.csv,FAIL +bumps .*centred over the notch)
	$(call expect_fail,bumps_same_net,$(check_targets) $(targets_placed) \
	  --bumps $(SELFTEST_OUT)/targets/bumps_same_net.csv,FAIL +bumps .*both VDD)
	$(call expect_fail,bumps_hole,$(check_targets) $(targets_placed) \
	  --bumps $(SELFTEST_OUT)/targets/bumps_hole.csv,FAIL +bumps .*missing from sites)
	$(call expect_fail,bumps_no_title,$(check_targets) $(targets_placed) \
	  --bumps $(SELFTEST_OUT)/targets/bumps_no_title.csv,FAIL +bumps .*naming its generator)

# The committed bump map is written again only on request; sign-off compares
# it with the one that the top's grid stage writes.
bump-map: $(BUILD)/ulrx/5_pdn.odb
	mkdir -p $(CHECKS_OUT)
	BUMP_DB=$< BUMP_MAP=doc/bump_map.csv $(OPENROAD) scripts/bump_map.tcl > $(CHECKS_OUT)/bump_map.log 2>&1 || \
	  { tail -n 5 $(CHECKS_OUT)/bump_map.log; exit 1; }
	$(PYTHON) scripts/power_sources.py $(BUILD)/ulrx/bumps.csv signoff/ulrx.sources.toml

# A fresh map beside the committed one, which sign-off compares
.PHONY: bump-map-check
bump-map-check: $(BUILD)/ulrx/5_pdn.odb
	mkdir -p $(CHECKS_OUT)
	BUMP_DB=$< BUMP_MAP=$(CHECKS_OUT)/bump_map_check.csv $(OPENROAD) scripts/bump_map.tcl \
	  > $(CHECKS_OUT)/bump_map_check.log 2>&1 || { tail -n 5 $(CHECKS_OUT)/bump_map_check.log; exit 1; }

# The committed map matches a fresh one, and a database without the L is refused
bump-map-selftest: $(BUILD)/ulrx/5_pdn.odb $(BUILD)/ulrx_part/5_pdn.odb
	mkdir -p $(SELFTEST_OUT)
	BUMP_DB=$(BUILD)/ulrx/5_pdn.odb BUMP_MAP=$(SELFTEST_OUT)/bump_map.csv $(OPENROAD) scripts/bump_map.tcl \
	  > $(SELFTEST_OUT)/bump_map.log 2>&1
	diff doc/bump_map.csv $(SELFTEST_OUT)/bump_map.csv
	$(call expect_fail,bump_map_part,BUMP_DB=$(BUILD)/ulrx_part/5_pdn.odb \
	  BUMP_MAP=$(SELFTEST_OUT)/bump_map_part.csv $(OPENROAD) scripts/bump_map.tcl,not an L)

# ------------------------------------------------------------------------------
# BIST select window
# ------------------------------------------------------------------------------
# The partition SDCs hold bist_sel_q by case analysis. The top bench, with a
# checker bound into every partition, shows that no macro samples its enable
# at the edge of a select change or at the two edges after it.
SELECT_OUT   ?= $(BUILD)/select
SELECT_JOBS  ?= 2
select_check  = $(PYTHON) tests/unit/select/run.py --jobs $(SELECT_JOBS)

.PHONY: select-check select-check-selftest
select-check:
	$(select_check) --work $(SELECT_OUT)/check

# u_part3's March enable one cycle early must fail, and so must a run that
# never moves the select. Both cases share one build, since the forced
# enable waits for a select rise.
select-check-selftest: SELFTEST_OUT := $(SELECT_OUT)/selftest
select-check-selftest:
	mkdir -p $(SELFTEST_OUT)
	$(call expect_fail,select_early,$(select_check) --work $(SELFTEST_OUT)/bench \
	  --extra tests/unit/select/select_early.sv --run +test=mbist,u_part3: macro enable 1+ at edge 2 after bist_sel_q changed to 1)
	$(call expect_fail,select_idle,$(select_check) --work $(SELFTEST_OUT)/bench \
	  --extra tests/unit/select/select_early.sv --run +test=workload,u_part0: no select change seen)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# Both levels from their sources to GDS, then the sign-off command at each
# level and the project's own checks. Every step runs, and the target fails
# unless each level says SIGNOFF PASS and every own check passes.
.PHONY: route-top final-top signoff
route-top: $(BUILD)/ulrx/12_route.odb
final-top: $(BUILD)/ulrx/final.odb $(BUILD)/ulrx/final.gds

signoff_misses = $(BUILD)/signoff_misses.txt
verdict        = signoff run signoff/$(1).toml --record > $(BUILD)/signoff_$(1).log 2>&1; \
                 tail -n 1 $(BUILD)/signoff_$(1).log; \
                 tail -n 1 $(BUILD)/signoff_$(1).log | grep -q "SIGNOFF PASS" || echo "$(1)" >> $(signoff_misses)

# The partition's sign-off runs beside the top's build, two recipes at a
# time. The top's own sign-off reads the partition's report for its power,
# so it comes after both.
.PHONY: signoff-part
signoff-part: final-part views-part
	$(call verdict,ulrx_part)

signoff:
	rm -f $(signoff_misses)
	$(MAKE) abstract-part
	$(MAKE) -j2 signoff-part final-top bump-map-check
	$(call verdict,ulrx)
	$(MAKE) own-checks || echo "own checks" >> $(signoff_misses)
	@if [ -s $(signoff_misses) ]; then echo "not signed off:"; cat $(signoff_misses); exit 1; fi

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
