# =============================================================================
# Makefile : solver unit bench
# =============================================================================

ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/solver
GATE    := $(ROOT)/rtl/ulrx_icg.sv $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv
SOURCES := $(addprefix $(ROOT)/rtl/, ulrx_pkg.sv ulrx_solver_mult.sv ulrx_solver_operands.sv \
             ulrx_solver_phasor.sv ulrx_reciprocal.sv ulrx_solver.sv ulrx_coef_gen.sv) $(GATE)

.PHONY: run vectors clean

run: $(BUILD)/Vtb_solver $(BUILD)/Vtb_solver_mult
	$(BUILD)/Vtb_solver_mult | tee $(BUILD)/mult.log
	grep -q "^PASS solver multiplier" $(BUILD)/mult.log
	cd $(ROOT) && $(BUILD)/Vtb_solver | tee $(BUILD)/run.log
	grep -q "^PASS solver unit bench" $(BUILD)/run.log

vectors:
	python3 make_vectors.py

$(BUILD)/Vtb_solver: $(SOURCES) tb_solver.sv
	verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH --top-module tb_solver \
	  --Mdir $(BUILD) -o Vtb_solver $(SOURCES) tb_solver.sv

$(BUILD)/Vtb_solver_mult: $(ROOT)/rtl/ulrx_solver_mult.sv $(GATE) tb_solver_mult.sv
	verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH --top-module tb_solver_mult \
	  --Mdir $(BUILD)/mult -o ../Vtb_solver_mult $(ROOT)/rtl/ulrx_solver_mult.sv $(GATE) tb_solver_mult.sv

clean:
	rm -rf $(BUILD)
