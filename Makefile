# Esterhazy-SBM build

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4
SIGNOFF_CONFIG := signoff/sbm.toml

.PHONY: all test cases model-check lint lanes-check bench ci-flow early signoff clean scan-sim four-state-sim sim-selftest \
	survivors prove-mv-compress prove-mv-compress-selftest premises premises-selftest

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

# LANES values that elaborate and values that must stop, in each tool
lanes-check:
	python3 tests/lanes_values.py --work $(BUILD)/lanes_values

# Testbench, coverage, mutants, the locked limits and the surviving mutants
# Both parts run even when the first fails, so that CI shows each verdict.
test:
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/test || status=1; \
	$(MAKE) --no-print-directory survivors THREADS=$(THREADS) || status=1; \
	exit $$status

# Surviving mutants: the compression proof and the premise checks
survivors: prove-mv-compress prove-mv-compress-selftest premises

prove-mv-compress:
	python3 scripts/prove_mv_compress.py --work $(BUILD)/prove_mv_compress

prove-mv-compress-selftest:
	python3 scripts/prove_mv_compress_selftest.py

premises:
	python3 scripts/premises.py -j $(THREADS) --work $(BUILD)/premises

# Copies of the RTL with each premise broken, which the check must fail on
premises-selftest:
	THREADS=$(THREADS) python3 scripts/premises_selftest.py

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench

include flow/flow.mk

# Flow through global placement, as CI runs it
# The floorplan check, the slice check and the early sign-off run only read
# the placed database, so they go side by side, each with its log in
# build/ci. Every log is printed at the end, and the target fails if any
# check failed.
CI_DIR := $(BUILD)/ci
ci-flow: $(FLOW_DIR)/4_1_global.odb
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR); \
	check() { name=$$1; shift; echo "started $$name"; "$$@" > $(CI_DIR)/$$name.log 2>&1; echo $$? > $(CI_DIR)/$$name.rc; }; \
	check early signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/4_1_global.odb -j $(THREADS) --out $(BUILD)/signoff/early & \
	check floorplan env DB=$(FLOW_DIR)/4_1_global.odb $(OPENROAD_BATCH) scripts/check_floorplan.tcl & \
	check slices env DB=$(FLOW_DIR)/4_1_global.odb $(OPENROAD_BATCH) scripts/check_slices.tcl & \
	check grid_vdd env DB=$(FLOW_DIR)/4_1_global.odb NET=VDD openroad -threads 1 -no_init -exit scripts/check_grid.tcl & \
	check grid_vss env DB=$(FLOW_DIR)/4_1_global.odb NET=VSS openroad -threads 1 -no_init -exit scripts/check_grid.tcl & \
	wait; status=0; \
	for name in floorplan slices grid_vdd grid_vss early; do \
		echo "== $$name"; cat $(CI_DIR)/$$name.log; \
		rc=$$(cat $(CI_DIR)/$$name.rc 2>/dev/null || echo missing); \
		if [ "$$rc" = 0 ]; then echo "PASS  $$name"; else echo "FAIL  $$name (exit $$rc, log $(CI_DIR)/$$name.log)"; status=1; fi; \
	done; \
	exit $$status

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

# Spare cell check on a database and on three faulty copies of it
# The good database must pass. The copies, one group removed, one spare
# output loaded and one spare cell in a slice column, must each fail on
# the rule that covers the fault. The database is read only, and no flow
# stage is run for it.
SPARES_DB ?= $(FLOW_DIR)/final.odb
SPARES_SELFTEST_DIR := $(BUILD)/spares_selftest
.PHONY: spares-selftest
spares-selftest:
	@test -s $(SPARES_DB) || { echo "spares selftest: $(SPARES_DB) is missing or empty" >&2; exit 1; }
	@rm -rf $(SPARES_SELFTEST_DIR) && mkdir -p $(SPARES_SELFTEST_DIR); \
	echo "spares selftest: writing the faulty copies of $(SPARES_DB)"; \
	DB=$(SPARES_DB) WORK=$(SPARES_SELFTEST_DIR) openroad -threads 1 -no_init -exit scripts/spare_faults.tcl \
		> $(SPARES_SELFTEST_DIR)/faults.log 2>&1 || { cat $(SPARES_SELFTEST_DIR)/faults.log; echo "FAIL  the faulty copies were not written"; exit 1; }; \
	grep '^spare_faults:' $(SPARES_SELFTEST_DIR)/faults.log; \
	status=0; \
	for case in good:PASS group_removed:groups output_loaded:outputs slice_intrusion:keep-outs; do \
		name=$${case%%:*}; rule=$${case#*:}; \
		database=$(SPARES_SELFTEST_DIR)/$$name.odb; \
		if [ $$name = good ]; then database=$(SPARES_DB); fi; \
		echo "== $$name"; \
		DB=$$database openroad -threads 1 -no_init -exit scripts/check_spares.tcl > $(SPARES_SELFTEST_DIR)/$$name.log 2>&1; \
		rc=$$?; \
		grep '^check_spares: \(FAIL\|PASS\)' $(SPARES_SELFTEST_DIR)/$$name.log; \
		if [ $$name = good ]; then \
			if [ $$rc = 0 ] && grep -q '^check_spares: PASS ' $(SPARES_SELFTEST_DIR)/$$name.log; then echo "PASS  the check passes on $$database"; \
			else echo "FAIL  the check fails on the good database (exit $$rc, log $(SPARES_SELFTEST_DIR)/$$name.log)"; status=1; fi; \
		elif [ $$rc != 0 ] && grep -q "^check_spares: FAIL $$rule:" $(SPARES_SELFTEST_DIR)/$$name.log; then \
			echo "PASS  the check fails on $$name, on the rule $$rule"; \
		else \
			echo "FAIL  the check does not fail on $$name with the rule $$rule (exit $$rc, log $(SPARES_SELFTEST_DIR)/$$name.log)"; status=1; \
		fi; \
	done; \
	exit $$status

# Worst hold endpoints at FF from the cell ECO to sign-off
# Each ECO pass's timing before its window route, the flow's timing of the
# final block and sign-off's, each mode in sessions of its own. A second
# pass that changed nothing has no point of its own. Run it after make
# signoff.
HOLD_TABLE_DIR := $(BUILD)/hold_table
HOLD_SIGNOFF_DIR ?= $(BUILD)/signoff/sbm
.PHONY: hold-table
hold-table:
	@rm -rf $(HOLD_TABLE_DIR) && mkdir -p $(HOLD_TABLE_DIR); \
	point() { name=$$1; shift; env "$$@" openroad -threads 2 -no_init -exit scripts/hold_table.tcl > $(HOLD_TABLE_DIR)/$$name.log 2>&1 \
		|| { echo "FAIL  $$name (log $(HOLD_TABLE_DIR)/$$name.log)"; return 1; }; }; \
	passes="eco1:6_4_eco_cells_placed.odb:6_2_route.spef"; \
	if [ -f $(FLOW_DIR)/6_5_eco_hold_placed.odb ]; then passes="$$passes eco2:6_5_eco_hold_placed.odb:6_4_eco_cells.spef"; fi; \
	for mode in func scan; do \
		for pass in $$passes; do \
			IFS=: read name database spef <<< "$$pass"; \
			point $${name}_$$mode SESSION=flow CORNERS="slow typical fast" DB=$(FLOW_DIR)/$$database \
				SPEF=$(FLOW_DIR)/$$spef SDC=flow/sbm_$$mode.sdc OUT=$(HOLD_TABLE_DIR)/$${name}_$$mode.tsv & \
		done; \
		point flow_$$mode SESSION=flow DB=$(FLOW_DIR)/final.odb SPEF=$(FLOW_DIR)/final.spef \
			SDC=flow/sbm_$$mode.sdc OUT=$(HOLD_TABLE_DIR)/flow_$$mode.tsv & \
		point signoff_$$mode SESSION=signoff DB=$(HOLD_SIGNOFF_DIR)/layout/final.odb SPEF=$(HOLD_SIGNOFF_DIR)/parasitics/FF.spef \
			SDC=flow/sbm_$$mode.sdc OUT=$(HOLD_TABLE_DIR)/signoff_$$mode.tsv & \
	done; wait; status=0; \
	for mode in func scan; do \
		echo "== $$mode mode"; \
		points=""; \
		for pass in $$passes; do name=$${pass%%:*}; points="$$points --point $$name $(HOLD_TABLE_DIR)/$${name}_$$mode.tsv"; done; \
		python3 scripts/hold_table.py $$points --point flow $(HOLD_TABLE_DIR)/flow_$$mode.tsv \
			--point signoff $(HOLD_TABLE_DIR)/signoff_$$mode.tsv | tee $(HOLD_TABLE_DIR)/table_$$mode.tsv || status=1; \
	done; \
	exit $$status

# Every stage to GDS, the own checks and the whole sign-off run
# The own checks and the sign-off run go side by side, each with its log in
# build/checks. Each check's verdict is printed at the end, and the target
# fails if any failed. SIGNOFF_FLAGS passes options such as --record.
CHECKS_DIR := $(BUILD)/checks
SIGNOFF_FLAGS ?=
SIGNOFF_THREADS ?= 8
signoff: $(FLOW_DIR)/final.gds
	@rm -rf $(CHECKS_DIR) && mkdir -p $(CHECKS_DIR); \
	check() { name=$$1; shift; echo "started $$name"; /usr/bin/time -a -o $(CHECKS_DIR)/times.log -f "$$name: %e s, %M kB peak" "$$@" > $(CHECKS_DIR)/$$name.log 2>&1; echo $$? > $(CHECKS_DIR)/$$name.rc; }; \
	check floorplan env DB=$(FLOW_DIR)/final.odb $(OPENROAD_BATCH) scripts/check_floorplan.tcl & \
	check slices env DB=$(FLOW_DIR)/final.odb $(OPENROAD_BATCH) scripts/check_slices.tcl & \
	check design_report env DB=$(FLOW_DIR)/final.odb $(OPENROAD_BATCH) scripts/report_design.tcl & \
	check clock_report env DB=$(FLOW_DIR)/final.odb SPEF_SLOW=$(FLOW_DIR)/final.spef SPEF_FAST=$(FLOW_DIR)/final.spef \
		$(OPENROAD_BATCH) scripts/report_clock.tcl & \
	check four_state_sim python3 scripts/four_state_sim.py $(FLOW_DIR)/final.v & \
	check scan_shift_sim python3 scripts/scan_shift_sim.py $(FLOW_DIR)/final.v & \
	check spares env DB=$(FLOW_DIR)/final.odb $(OPENROAD_BATCH) scripts/check_spares.tcl & \
	check signoff signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/sbm & \
	wait; status=0; \
	for name in floorplan slices design_report clock_report four_state_sim scan_shift_sim spares signoff; do \
		rc=$$(cat $(CHECKS_DIR)/$$name.rc 2>/dev/null || echo missing); \
		if [ "$$rc" = 0 ]; then echo "PASS  $$name"; else echo "FAIL  $$name (exit $$rc, log $(CHECKS_DIR)/$$name.log)"; status=1; fi; \
	done; \
	tail -1 $(CHECKS_DIR)/signoff.log; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
