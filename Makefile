# Esterhazy-SBM build

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4
SIGNOFF_CONFIG := signoff/sbm.toml

.PHONY: all test cases model-check lint bench ci-flow early signoff clean scan-sim four-state-sim sim-selftest

all: test

# Reference model and generated cases
model-check:
	python3 model/check_model.py

cases:
	python3 model/gen_cases.py

# RTL lint
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-PINCONNECTEMPTY \
		--top-module sbm flow/lint.vlt rtl/*.v views/fakeram7_64x256.v \
		$(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x256.v $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v \
		$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Testbench, mutants and the locked limits
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff/test

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench

include flow/flow.mk

# Flow through global placement, as CI runs it
ci-flow: $(FLOW_DIR)/4_1_global.odb
	DB=$(FLOW_DIR)/4_1_global.odb $(OPENROAD_BATCH) scripts/check_floorplan.tcl
	DB=$(FLOW_DIR)/4_1_global.odb $(OPENROAD_BATCH) scripts/check_slices.tcl
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/4_1_global.odb -j $(THREADS) --out $(BUILD)/signoff/early

# Early sign-off on the repaired placement
early: $(FLOW_DIR)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/4_place.odb -j $(THREADS) --out $(BUILD)/signoff/early_place

# Own gate-level checks on the final netlist
NETLIST ?= $(FLOW_DIR)/final.v

scan-sim: $(NETLIST)
	python3 scripts/scan_shift_sim.py $(NETLIST)

four-state-sim: $(NETLIST)
	python3 scripts/four_state_sim.py $(NETLIST)

# Broken copies of the netlist that each check must fail on
sim-selftest: $(NETLIST)
	python3 scripts/scan_shift_sim_selftest.py $(NETLIST)
	python3 scripts/four_state_sim_selftest.py $(NETLIST)

# Every stage to GDS, the own checks and the whole sign-off run
# The own checks run first and each prints its verdict. The sign-off run
# then gives the last word, and the target fails if any verdict failed.
signoff: $(FLOW_DIR)/final.gds
	status=0; \
	DB=$(FLOW_DIR)/final.odb $(OPENROAD_BATCH) scripts/check_floorplan.tcl || status=1; \
	DB=$(FLOW_DIR)/final.odb $(OPENROAD_BATCH) scripts/check_slices.tcl || status=1; \
	DB=$(FLOW_DIR)/final.odb $(OPENROAD_BATCH) scripts/report_design.tcl || status=1; \
	DB=$(FLOW_DIR)/final.odb SPEF_SLOW=$(FLOW_DIR)/final.spef SPEF_FAST=$(FLOW_DIR)/final.spef \
		$(OPENROAD_BATCH) scripts/report_clock.tcl || status=1; \
	python3 scripts/four_state_sim.py $(FLOW_DIR)/final.v || status=1; \
	python3 scripts/scan_shift_sim.py $(FLOW_DIR)/final.v || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(BUILD)/signoff/sbm || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
