# Implementation flow through placement

FLOW_DIR := build/flow
FLOW_THREADS ?= 4
# Detailed routing's memory does not follow its thread count: at the end of
# its first batch the router held 18.5 GB at 6 threads and 18.7 GB at 8 in
# run 17's probes, and run 14 and 16 peaked alike at 10 and 8. What it holds
# is the finished workers of a batch (run 17's record), so the router runs on
# 14 of the machine's 15 cores.
ROUTE_THREADS ?= 14
# Each stage appends its wall time and peak memory to stage_times.log
FLOW_RUN = /usr/bin/time -a -o $(FLOW_DIR)/stage_times.log -f '$(notdir $@): %e s, %M kB peak' bash -o pipefail -c
OPENROAD_BATCH := openroad -threads $(FLOW_THREADS) -no_init -exit

# Content stamps
# Each stage depends on a stamp of its sources, which is rewritten only when
# their content changes. A fresh checkout, with new file dates, then redoes
# only the stages whose sources differ from the ones the build was made from.
STAMP_DIR := $(FLOW_DIR)/stamps
FORCE:
$(STAMP_DIR)/%.stamp: FORCE
	@scripts/stamp.sh $@ $(STAGE_SOURCES_$*)

STAGE_SOURCES_synth := $(sort $(wildcard rtl/*.v)) flow/config.mk flow/sbm_func.sdc
STAGE_SOURCES_floorplan := flow/floorplan.tcl flow/scan.tcl flow/common.tcl flow/sbm_func.sdc
STAGE_SOURCES_pdn := flow/pdn.tcl flow/common.tcl
STAGE_SOURCES_global := flow/place_global.tcl flow/spares.tcl flow/slices.tcl flow/scan.tcl flow/common.tcl flow/sbm_func.sdc
STAGE_SOURCES_place := flow/place.tcl flow/common.tcl flow/sbm_func.sdc
STAGE_SOURCES_cts := flow/cts.tcl flow/eco_clock.tcl flow/common.tcl flow/sbm_func.sdc
STAGE_SOURCES_branch := flow/cts_branch.tcl flow/scan_reorder.tcl flow/common.tcl flow/sbm_func.sdc
STAGE_SOURCES_hold := flow/grt_hold.tcl flow/scan_reset.tcl flow/common.tcl flow/sbm_func.sdc
STAGE_SOURCES_grt := flow/global_route.tcl flow/common.tcl flow/sbm_func.sdc
STAGE_SOURCES_route := flow/detail_route.tcl flow/common.tcl flow/sbm_func.sdc
STAGE_SOURCES_extract := flow/extract.tcl flow/common.tcl flow/sbm_func.sdc
STAGE_SOURCES_eco := flow/eco.tcl flow/vt_eco.tcl flow/scan_reset.tcl flow/common.tcl flow/sbm_func.sdc
STAGE_SOURCES_eco_cells := flow/eco_insert.tcl flow/eco_cells.tcl flow/eco_route.tcl flow/eco_clock.tcl flow/vt_eco.tcl \
	flow/scan_reset.tcl flow/common.tcl flow/sbm_func.sdc scripts/compare_wires.py
STAGE_SOURCES_final := flow/finish.tcl flow/common.tcl flow/sbm_func.sdc
STAGE_SOURCES_gds := flow/gds.sh

# Synthesis through ORFS
# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 is left out because it has no scan twin.
ORFS_WORK := $(CURDIR)/$(FLOW_DIR)/orfs
ORFS_NETLIST := $(ORFS_WORK)/results/asap7/sbm/base/1_2_yosys.v
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

$(FLOW_DIR)/1_synth.v: $(STAMP_DIR)/synth.stamp
	@mkdir -p $(FLOW_DIR)
	$(FLOW_RUN) '$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
		NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(ORFS_NETLIST) 2>&1 | tee $(FLOW_DIR)/1_synth.log'
	cp $(ORFS_NETLIST) $@
	grep -A4 "Chip area for top module" $(ORFS_WORK)/reports/asap7/sbm/base/synth_stat.txt

# Floorplan, grid and placement, each saving its database
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/1_synth.v $(STAMP_DIR)/floorplan.stamp
	$(FLOW_RUN) '$(OPENROAD_BATCH) flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/2_floorplan.log'

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/2_floorplan.odb $(STAMP_DIR)/pdn.stamp
	$(FLOW_RUN) '$(OPENROAD_BATCH) flow/pdn.tcl 2>&1 | tee $(FLOW_DIR)/3_pdn.log'

$(FLOW_DIR)/4_1_global.odb: $(FLOW_DIR)/3_pdn.odb $(STAMP_DIR)/global.stamp
	$(FLOW_RUN) '$(OPENROAD_BATCH) flow/place_global.tcl 2>&1 | tee $(FLOW_DIR)/4_1_global.log'

$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/4_1_global.odb $(STAMP_DIR)/place.stamp
	$(FLOW_RUN) '$(OPENROAD_BATCH) flow/place.tcl 2>&1 | tee $(FLOW_DIR)/4_place.log'

# Clock trees, routing and the final database
$(FLOW_DIR)/5_1_tree.odb: $(FLOW_DIR)/4_place.odb $(STAMP_DIR)/cts.stamp
	$(FLOW_RUN) '$(OPENROAD_BATCH) flow/cts.tcl 2>&1 | tee $(FLOW_DIR)/5_1_tree.log'

$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/5_1_tree.odb $(STAMP_DIR)/branch.stamp
	$(FLOW_RUN) '$(OPENROAD_BATCH) flow/cts_branch.tcl 2>&1 | tee $(FLOW_DIR)/5_cts.log'

$(FLOW_DIR)/6_0_hold.odb: $(FLOW_DIR)/5_cts.odb $(STAMP_DIR)/hold.stamp
	$(FLOW_RUN) '$(OPENROAD_BATCH) flow/grt_hold.tcl 2>&1 | tee $(FLOW_DIR)/6_0_hold.log'

$(FLOW_DIR)/6_1_global_route.odb: $(FLOW_DIR)/6_0_hold.odb $(STAMP_DIR)/grt.stamp
	$(FLOW_RUN) '$(OPENROAD_BATCH) flow/global_route.tcl 2>&1 | tee $(FLOW_DIR)/6_1_global_route.log'

$(FLOW_DIR)/6_2_route.odb: $(FLOW_DIR)/6_1_global_route.odb $(STAMP_DIR)/route.stamp
	$(FLOW_RUN) 'openroad -threads $(ROUTE_THREADS) -no_init -exit flow/detail_route.tcl 2>&1 | tee $(FLOW_DIR)/6_2_route.log'

$(FLOW_DIR)/6_2_route.spef: $(FLOW_DIR)/6_2_route.odb $(STAMP_DIR)/extract.stamp
	$(FLOW_RUN) 'STAGE=6_2_route $(OPENROAD_BATCH) flow/extract.tcl 2>&1 | tee $(FLOW_DIR)/6_2_extract.log'

$(FLOW_DIR)/6_3_eco.odb: $(FLOW_DIR)/6_2_route.odb $(FLOW_DIR)/6_2_route.spef $(STAMP_DIR)/eco.stamp
	$(FLOW_RUN) 'openroad -threads $(ROUTE_THREADS) -no_init -exit flow/eco.tcl 2>&1 | tee $(FLOW_DIR)/6_3_eco.log'

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/6_5_eco_hold.odb $(STAMP_DIR)/final.stamp
	$(FLOW_RUN) '$(OPENROAD_BATCH) flow/finish.tcl 2>&1 | tee $(FLOW_DIR)/final.log'

$(FLOW_DIR)/final.v $(FLOW_DIR)/final.def $(FLOW_DIR)/final.spef: $(FLOW_DIR)/final.odb

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb $(STAMP_DIR)/gds.stamp
	$(FLOW_RUN) 'FLOW_DIR=$(FLOW_DIR) flow/gds.sh 2>&1 | tee $(FLOW_DIR)/gds.log'

# Cell ECO on the routed block, in two passes
# The second pass repairs hold again on the first pass's extraction, since
# the window route moves the wires of nets beside the ones it routes, and
# their coupling changes. Each result is removed if any untouched net's
# wires changed.
ECO_PASS = $(FLOW_RUN) 'FLOW_DIR=$(FLOW_DIR) FLOW_THREADS=$(FLOW_THREADS) ECO_STAGE=$(1) ECO_INPUT=$(2) ECO_SPEF=$(3) \
		openroad -threads $(FLOW_THREADS) -no_init -exit flow/eco_insert.tcl 2>&1 | tee $(FLOW_DIR)/$(1).log' && \
	bash -o pipefail -c 'python3 scripts/compare_wires.py $(FLOW_DIR)/$(1)_before.def $(FLOW_DIR)/$(1).def \
		--touched $(FLOW_DIR)/reports/$(1)_touched_nets.txt 2>&1 | tee $(FLOW_DIR)/reports/$(1)_wires.txt' \
		|| { rm -f $(FLOW_DIR)/$(1).odb; exit 1; }
$(FLOW_DIR)/6_4_eco_cells.odb: $(FLOW_DIR)/6_3_eco.odb $(FLOW_DIR)/6_2_route.spef $(STAMP_DIR)/eco_cells.stamp
	$(call ECO_PASS,6_4_eco_cells,6_3_eco,6_2_route.spef)
$(FLOW_DIR)/6_5_eco_hold.odb: $(FLOW_DIR)/6_4_eco_cells.odb $(STAMP_DIR)/eco_cells.stamp
	$(call ECO_PASS,6_5_eco_hold,6_4_eco_cells,6_4_eco_cells.spef)

# Picture of the placed block
$(FLOW_DIR)/4_place.png: $(FLOW_DIR)/4_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -gui -threads 1 -no_init -exit flow/picture.tcl

.PHONY: FORCE flow-synth flow-floorplan flow-pdn flow-global flow-place flow-cts flow-grt flow-route flow-eco flow-eco-cells \
	flow-eco-hold flow-final flow-gds flow-picture flow-check flow-modes
flow-synth: $(FLOW_DIR)/1_synth.v
flow-floorplan: $(FLOW_DIR)/2_floorplan.odb
flow-pdn: $(FLOW_DIR)/3_pdn.odb
flow-global: $(FLOW_DIR)/4_1_global.odb
flow-place: $(FLOW_DIR)/4_place.odb
flow-cts: $(FLOW_DIR)/5_cts.odb
flow-grt: $(FLOW_DIR)/6_1_global_route.odb
flow-route: $(FLOW_DIR)/6_2_route.odb
flow-eco: $(FLOW_DIR)/6_3_eco.odb
flow-eco-cells: $(FLOW_DIR)/6_4_eco_cells.odb
flow-eco-hold: $(FLOW_DIR)/6_5_eco_hold.odb
flow-final: $(FLOW_DIR)/final.odb
flow-gds: $(FLOW_DIR)/final.gds
flow-picture: $(FLOW_DIR)/4_place.png

# Hold the placed block to the floorplan, scan and slice targets
flow-check: $(FLOW_DIR)/4_place.odb
	$(OPENROAD_BATCH) scripts/check_floorplan.tcl
	$(OPENROAD_BATCH) scripts/check_slices.tcl

# Read each mode's constraints on the placed block
flow-modes: $(FLOW_DIR)/4_place.odb
	SDC=flow/sbm_func.sdc $(OPENROAD_BATCH) flow/check_mode.tcl
	SDC=flow/sbm_scan.sdc $(OPENROAD_BATCH) flow/check_mode.tcl

# Hand-off views
# Each timing view is written in an OpenROAD session of its own corner.
# The views take the flow's results as they are: each result has a content
# stamp in the views folder, and no flow stage is ever run for it, so a
# missing result stops the view at once, and FLOW_DIR may name the flow
# folder of another build without anything being written there.
VIEWS_DIR := build/views
VIEW_STAMP_DIR := $(VIEWS_DIR)/stamps
VIEW_INPUT_database := final.odb
VIEW_INPUT_layout := final.def
VIEW_INPUT_stream := final.gds
VIEW_INPUT_floorplan := 2_floorplan.odb
VIEW_SOURCES := $(VIEW_STAMP_DIR)/database.stamp flow/views.tcl flow/common.tcl
VIEW_SHELL := bash -o pipefail -c
VIEW_RUN = mkdir -p $(VIEWS_DIR) && $(VIEW_SHELL) 'FLOW_DIR=$(FLOW_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEW=$(1) CORNER=$(2) MODE=$(3) \
	$(OPENROAD_BATCH) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/$(1)$(if $(2),_$(2))$(if $(3),_$(3)).log'
VIEW_FILES := sbm.gds sbm.def sbm.lef sbm.v sbm_physical.v sbm_ss.spef sbm_tt.spef sbm_ff.spef \
	sbm_ss.lib sbm_tt.lib sbm_ff.lib sbm_ss_early.lib sbm_tt_early.lib sbm_ff_early.lib \
	$(foreach mode,func scan,$(foreach tag,ss tt ff,sbm_$(mode)_$(tag).sdc)) sbm_slices.tsv sbm_check_slices.tcl sbm_spares.tsv

$(VIEW_STAMP_DIR)/%.stamp: FORCE
	@test -s $(FLOW_DIR)/$(VIEW_INPUT_$*) || { echo "views: $(FLOW_DIR)/$(VIEW_INPUT_$*) is missing; make flow-gds builds it" >&2; exit 1; }
	@scripts/stamp.sh $@ $(FLOW_DIR)/$(VIEW_INPUT_$*)

# Layout, abstract and netlists
$(VIEWS_DIR)/sbm.gds: $(VIEW_STAMP_DIR)/stream.stamp
	cp $(FLOW_DIR)/final.gds $@.part && mv $@.part $@
$(VIEWS_DIR)/sbm.def: $(VIEW_STAMP_DIR)/layout.stamp
	cp $(FLOW_DIR)/final.def $@.part && mv $@.part $@
$(VIEWS_DIR)/sbm.lef: $(VIEW_SOURCES)
	$(call VIEW_RUN,lef,,)
$(VIEWS_DIR)/sbm.v: $(VIEW_SOURCES)
	$(call VIEW_RUN,netlist,,)
$(VIEWS_DIR)/sbm_physical.v: $(VIEW_SOURCES)
	$(call VIEW_RUN,physical,,)

# Parasitics and timing models
$(VIEWS_DIR)/sbm_ss.spef: $(VIEW_SOURCES)
	$(call VIEW_RUN,spef,slow,)
$(VIEWS_DIR)/sbm_tt.spef: $(VIEW_SOURCES)
	$(call VIEW_RUN,spef,typical,)
$(VIEWS_DIR)/sbm_ff.spef: $(VIEW_SOURCES)
	$(call VIEW_RUN,spef,fast,)
$(VIEWS_DIR)/sbm_ss.lib: $(VIEWS_DIR)/sbm_ss.spef $(VIEW_SOURCES) flow/sbm_func.sdc
	$(call VIEW_RUN,lib,slow,)
$(VIEWS_DIR)/sbm_tt.lib: $(VIEWS_DIR)/sbm_tt.spef $(VIEW_SOURCES) flow/sbm_func.sdc
	$(call VIEW_RUN,lib,typical,)
$(VIEWS_DIR)/sbm_ff.lib: $(VIEWS_DIR)/sbm_ff.spef $(VIEW_SOURCES) flow/sbm_func.sdc
	$(call VIEW_RUN,lib,fast,)

# Early timing models
# Each late model's clock-to-output arcs, moved to the early arrivals that
# the late model's session measured.
$(VIEWS_DIR)/sbm_%_early.lib: $(VIEWS_DIR)/sbm_%.lib scripts/early_model.py
	python3 scripts/early_model.py $< $(VIEWS_DIR)/sbm_$*_arrivals.tsv $@

# Constraints of each mode on the routed block, one file a corner
VIEW_CORNER_ss := slow
VIEW_CORNER_tt := typical
VIEW_CORNER_ff := fast
$(VIEWS_DIR)/sbm_func_%.sdc: $(VIEWS_DIR)/sbm_%.spef $(VIEW_SOURCES) flow/sbm_func.sdc
	$(call VIEW_RUN,sdc,$(VIEW_CORNER_$*),func)
$(VIEWS_DIR)/sbm_scan_%.sdc: $(VIEWS_DIR)/sbm_%.spef $(VIEW_SOURCES) flow/sbm_scan.sdc
	$(call VIEW_RUN,sdc,$(VIEW_CORNER_$*),scan)

# Slice table and the check that the top runs on the macro
# The check runs on the handed-off DEF first, and the script is copied
# only once it passes there.
$(VIEWS_DIR)/sbm_slices.tsv: $(VIEW_SOURCES) $(VIEW_STAMP_DIR)/floorplan.stamp
	$(call VIEW_RUN,slices,,)
$(VIEWS_DIR)/sbm_check_slices.tcl: scripts/check_macro_slices.tcl $(VIEWS_DIR)/sbm_slices.tsv $(VIEWS_DIR)/sbm.def
	$(VIEW_SHELL) 'SLICE_TABLE=$(VIEWS_DIR)/sbm_slices.tsv MACRO_DEF=$(VIEWS_DIR)/sbm.def \
		$(OPENROAD_BATCH) $< 2>&1 | tee $(VIEWS_DIR)/check_slices.log'
	cp $< $@

# Spare cell list
$(VIEWS_DIR)/sbm_spares.tsv: $(VIEW_SOURCES)
	$(call VIEW_RUN,spares,,)

# Timing model check
# Each corner's model is timed under a wrapper of the block's ports, and the
# flat block from the handed-off netlist and that corner's parasitics, both
# in sta and under the same constraints. Every port's slack must agree.
VIEW_CHECK_DIR := $(VIEWS_DIR)/timing_check
VIEW_CHECK_JOBS ?= 6
VIEW_CHECK_INPUTS := $(addprefix $(VIEWS_DIR)/,sbm.v sbm_func_ss.sdc sbm_ss.spef sbm_tt.spef sbm_ff.spef)
$(VIEW_CHECK_DIR)/passed: scripts/check_view_timing.py scripts/view_timing.tcl $(VIEW_CHECK_INPUTS) \
		$(addprefix $(VIEWS_DIR)/,sbm_ss.lib sbm_tt.lib sbm_ff.lib sbm_ss_early.lib sbm_tt_early.lib sbm_ff_early.lib)
	python3 scripts/check_view_timing.py --views $(VIEWS_DIR) --work $(VIEW_CHECK_DIR) --jobs $(VIEW_CHECK_JOBS)

# Abstract check
# The abstract is held to the DEF and GDS of the same run: outline, pins,
# supply straps, obstructions, and the GDS's top cell and pin labels.
# The GDS is read with KLayout's Python module, so the check runs under
# $(PYTHON_EXE), the interpreter that flow/gds.sh streams the layout with.
ABSTRACT_CHECK_DIR := $(VIEWS_DIR)/abstract_check
ABSTRACT_VIEWS := $(addprefix $(VIEWS_DIR)/,sbm.lef sbm.def sbm.gds)
$(ABSTRACT_CHECK_DIR)/passed: scripts/check_abstract.py $(ABSTRACT_VIEWS)
	@rm -f $@
	@test -n "$(PYTHON_EXE)" || { echo "abstract check: PYTHON_EXE must name the python3 that has the klayout module" >&2; exit 1; }
	$(PYTHON_EXE) scripts/check_abstract.py --lef $(VIEWS_DIR)/sbm.lef --def $(VIEWS_DIR)/sbm.def \
		--gds $(VIEWS_DIR)/sbm.gds --work $(ABSTRACT_CHECK_DIR)

# Mode constraint check
# The flat block is timed at each corner under each handed-off mode SDC
# and under the flow's own constraints of that mode, which sign-off times,
# one corner a session as at sign-off. Every port's and clock's worst setup
# and hold must agree.
MODE_CHECK_DIR := $(VIEWS_DIR)/mode_check
MODE_CHECK_INPUTS := $(addprefix $(VIEWS_DIR)/,sbm.v sbm_ss.spef sbm_tt.spef sbm_ff.spef) \
	$(foreach mode,func scan,$(foreach tag,ss tt ff,$(VIEWS_DIR)/sbm_$(mode)_$(tag).sdc)) flow/sbm_func.sdc flow/sbm_scan.sdc
$(MODE_CHECK_DIR)/passed: scripts/check_mode_constraints.py scripts/mode_timing.tcl $(MODE_CHECK_INPUTS)
	python3 scripts/check_mode_constraints.py --views $(VIEWS_DIR) --work $(MODE_CHECK_DIR) --jobs $(VIEW_CHECK_JOBS)

# Self-test of the view checks
# Five faulty abstracts (a pin moved by one track, a pin deleted, a gap in
# the M4 obstruction, a signal pin on M9 and a size one site wider) must
# each fail the abstract check. Two faulty fast models, one written with
# the input drivers kept and one with the slow corner loaded as well, must
# each fail the timing model check. Three faulty scan-mode SDC files, one
# without case analysis, one without derates and one with a budget 1 ps
# off, must each fail the mode constraint check.
VIEW_SELFTEST_DIR := $(VIEWS_DIR)/selftest
.PHONY: views-selftest
views-selftest: scripts/check_abstract.py scripts/abstract_faults.py $(ABSTRACT_VIEWS) \
		scripts/check_view_timing.py scripts/view_timing.tcl $(VIEW_CHECK_INPUTS) $(VIEW_SOURCES) \
		scripts/check_mode_constraints.py scripts/mode_timing.tcl $(MODE_CHECK_INPUTS)
	@test -n "$(PYTHON_EXE)" || { echo "abstract check: PYTHON_EXE must name the python3 that has the klayout module" >&2; exit 1; }
	@rm -rf $(VIEW_SELFTEST_DIR); status=0; \
	$(PYTHON_EXE) scripts/abstract_faults.py --views $(VIEWS_DIR) --work $(VIEW_SELFTEST_DIR)/abstract || status=1; \
	for fault in no_case no_derate budget; do \
		mkdir -p $(VIEW_SELFTEST_DIR)/mode_$$fault; \
		( python3 scripts/check_mode_constraints.py --views $(VIEWS_DIR) --work $(VIEW_SELFTEST_DIR)/mode_$$fault \
			--modes scan --corners fast --jobs 2 --fault $$fault > $(VIEW_SELFTEST_DIR)/mode_$$fault/check.log 2>&1; \
			echo $$? > $(VIEW_SELFTEST_DIR)/mode_$$fault/check.rc ) & \
	done; \
	for fault in driving_cell corners; do \
		mkdir -p $(VIEW_SELFTEST_DIR)/$$fault; \
		ln -s $(abspath $(VIEWS_DIR))/sbm_ss.spef $(abspath $(VIEWS_DIR))/sbm_ff.spef $(VIEW_SELFTEST_DIR)/$$fault/; \
		( FLOW_DIR=$(FLOW_DIR) VIEWS_DIR=$(VIEW_SELFTEST_DIR)/$$fault VIEW=lib CORNER=fast MODEL_FAULT=$$fault \
			$(OPENROAD_BATCH) flow/views.tcl > $(VIEW_SELFTEST_DIR)/$$fault/lib_fast.log 2>&1; \
			echo $$? > $(VIEW_SELFTEST_DIR)/$$fault/lib_fast.rc ) & \
	done; wait; \
	for fault in driving_cell corners; do \
		echo "== model written with the fault $$fault"; \
		if [ "$$(cat $(VIEW_SELFTEST_DIR)/$$fault/lib_fast.rc)" != 0 ]; then \
			tail -5 $(VIEW_SELFTEST_DIR)/$$fault/lib_fast.log; echo "FAIL  $$fault: the faulty model was not written"; status=1; continue; \
		fi; \
		python3 scripts/early_model.py $(VIEW_SELFTEST_DIR)/$$fault/sbm_ff.lib $(VIEW_SELFTEST_DIR)/$$fault/sbm_ff_arrivals.tsv \
			$(VIEW_SELFTEST_DIR)/$$fault/sbm_ff_early.lib || { status=1; continue; }; \
		python3 scripts/check_view_timing.py --views $(VIEWS_DIR) --models $(VIEW_SELFTEST_DIR)/$$fault \
			--work $(VIEW_SELFTEST_DIR)/$$fault/check --corners fast --expect-miss || status=1; \
	done; \
	for fault in no_case no_derate budget; do \
		echo "== scan-mode constraints with the fault $$fault"; \
		tail -n 12 $(VIEW_SELFTEST_DIR)/mode_$$fault/check.log; \
		[ "$$(cat $(VIEW_SELFTEST_DIR)/mode_$$fault/check.rc)" = 0 ] || status=1; \
	done; \
	exit $$status

# Hashes of the hand-off files
# Each file's SHA-256 as written, and without the dates that the SPEF and
# GDS writers stamp, so that a later build can be compared on any machine.
VIEW_HASH_FILES := $(addprefix $(VIEWS_DIR)/,sbm.v sbm.def sbm_ss.spef sbm_tt.spef sbm_ff.spef sbm.gds sbm.lef sbm_spares.tsv)
.PHONY: views-hashes
views-hashes: scripts/release_hashes.py $(VIEW_HASH_FILES)
	python3 scripts/release_hashes.py $(VIEW_HASH_FILES) > $(VIEWS_DIR)/hashes.tsv.part
	mv $(VIEWS_DIR)/hashes.tsv.part $(VIEWS_DIR)/hashes.tsv
	@cat $(VIEWS_DIR)/hashes.tsv

# Hash of the synthesized netlist
# Without the checkout's folder, which synthesis writes into every source
# attribute, so that two checkouts of equal RTL give equal hashes.
.PHONY: synth-hash
synth-hash: scripts/release_hashes.py
	@test -s $(FLOW_DIR)/1_synth.v || { echo "synth-hash: $(FLOW_DIR)/1_synth.v is missing; make flow-synth builds it" >&2; exit 1; }
	python3 scripts/release_hashes.py --root $(CURDIR) $(FLOW_DIR)/1_synth.v

.PHONY: views
views: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES)) $(VIEW_CHECK_DIR)/passed $(ABSTRACT_CHECK_DIR)/passed \
		$(MODE_CHECK_DIR)/passed
	@cd $(VIEWS_DIR) && ls -l $(VIEW_FILES)
	@tail -1 $(ABSTRACT_CHECK_DIR)/report.txt
	@tail -1 $(VIEW_CHECK_DIR)/report.txt
	@tail -1 $(MODE_CHECK_DIR)/report.txt
