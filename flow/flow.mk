# Implementation flow through placement

FLOW_DIR := build/flow
FLOW_THREADS ?= 4
FLOW_RUN := bash -o pipefail -c
OPENROAD_BATCH := openroad -threads $(FLOW_THREADS) -no_init -exit

# Synthesis through ORFS
# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 is left out because it has no scan twin.
ORFS_WORK := $(CURDIR)/$(FLOW_DIR)/orfs
ORFS_NETLIST := $(ORFS_WORK)/results/asap7/sbm/base/1_2_yosys.v
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

$(FLOW_DIR)/1_synth.v: $(wildcard rtl/*.v) flow/config.mk flow/sbm_func.sdc
	@mkdir -p $(FLOW_DIR)
	$(FLOW_RUN) '$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
		NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(ORFS_NETLIST) 2>&1 | tee $(FLOW_DIR)/1_synth.log'
	cp $(ORFS_NETLIST) $@
	grep -A4 "Chip area for top module" $(ORFS_WORK)/reports/asap7/sbm/base/synth_stat.txt

# Floorplan, grid and placement, each saving its database
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/1_synth.v flow/floorplan.tcl flow/scan.tcl flow/common.tcl flow/sbm_func.sdc
	$(FLOW_RUN) '$(OPENROAD_BATCH) flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/2_floorplan.log'

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/2_floorplan.odb flow/pdn.tcl flow/common.tcl
	$(FLOW_RUN) '$(OPENROAD_BATCH) flow/pdn.tcl 2>&1 | tee $(FLOW_DIR)/3_pdn.log'

$(FLOW_DIR)/4_1_global.odb: $(FLOW_DIR)/3_pdn.odb flow/place_global.tcl flow/slices.tcl flow/scan.tcl flow/common.tcl flow/sbm_func.sdc
	$(FLOW_RUN) '$(OPENROAD_BATCH) flow/place_global.tcl 2>&1 | tee $(FLOW_DIR)/4_1_global.log'

$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/4_1_global.odb flow/place.tcl flow/common.tcl flow/sbm_func.sdc
	$(FLOW_RUN) '$(OPENROAD_BATCH) flow/place.tcl 2>&1 | tee $(FLOW_DIR)/4_place.log'

# Picture of the placed block
$(FLOW_DIR)/4_place.png: $(FLOW_DIR)/4_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD_BATCH) flow/picture.tcl

.PHONY: flow-synth flow-floorplan flow-pdn flow-global flow-place flow-picture flow-check flow-modes
flow-synth: $(FLOW_DIR)/1_synth.v
flow-floorplan: $(FLOW_DIR)/2_floorplan.odb
flow-pdn: $(FLOW_DIR)/3_pdn.odb
flow-global: $(FLOW_DIR)/4_1_global.odb
flow-place: $(FLOW_DIR)/4_place.odb
flow-picture: $(FLOW_DIR)/4_place.png

# Hold the placed block to the floorplan, scan and slice targets
flow-check: $(FLOW_DIR)/4_place.odb
	$(OPENROAD_BATCH) scripts/check_floorplan.tcl
	$(OPENROAD_BATCH) scripts/check_slices.tcl

# Read each mode's constraints on the placed block
flow-modes: $(FLOW_DIR)/4_place.odb
	SDC=flow/sbm_func.sdc $(OPENROAD_BATCH) flow/check_mode.tcl
	SDC=flow/sbm_scan.sdc $(OPENROAD_BATCH) flow/check_mode.tcl
