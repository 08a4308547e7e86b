# Layout stages of both levels, through placement

PICTURE ?= openroad
CELL_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
LAYOUT_THREADS ?= 8
BUILD ?= build

layout_env = LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth.v \
	SDC=constraints/$(1).func.sdc BLOCK_DIR=$(BUILD) THREADS=$(LAYOUT_THREADS) \
	CELL_DIR=$(CELL_DIR) SRAM_DIR=$(SRAM_DIR) PLATFORM_DIR=$(PLATFORM_DIR)

trial_scripts = flow/setup.tcl flow/outline.tcl flow/trial/settings.tcl
top_scripts = flow/setup.tcl flow/outline.tcl flow/top/settings.tcl

# Partition
$(BUILD)/qte_trial/floorplan.odb: $(BUILD)/qte_trial/synth.v $(trial_scripts) \
		flow/trial/floorplan.tcl flow/trial/pdn.tcl flow/scan_swap.tcl
	$(call layout_env,qte_trial) $(ROUTER) -exit flow/trial/floorplan.tcl > $(BUILD)/qte_trial/floorplan.log 2>&1

$(BUILD)/qte_trial/place.odb: $(BUILD)/qte_trial/floorplan.odb constraints/qte_trial.func.sdc \
		constraints/qte_trial.sdc flow/place.tcl flow/scan_stitch.tcl
	$(call layout_env,qte_trial) $(ROUTER) -exit flow/place.tcl > $(BUILD)/qte_trial/place.log 2>&1

$(BUILD)/qte_trial/qte_trial.lef: $(BUILD)/qte_trial/place.odb flow/abstract.tcl
	$(call layout_env,qte_trial) $(ROUTER) -exit flow/abstract.tcl > $(BUILD)/qte_trial/abstract.log 2>&1

# Top
$(BUILD)/qte_top/floorplan.odb: $(BUILD)/qte_top/synth.v $(BUILD)/qte_trial/qte_trial.lef $(top_scripts) \
		flow/top/floorplan.tcl flow/top/pdn.tcl flow/scan_swap.tcl
	$(call layout_env,qte_top) $(ROUTER) -exit flow/top/floorplan.tcl > $(BUILD)/qte_top/floorplan.log 2>&1

$(BUILD)/qte_top/place.odb: $(BUILD)/qte_top/floorplan.odb constraints/qte_top.func.sdc \
		constraints/qte_top.sdc flow/place.tcl flow/scan_stitch.tcl
	$(call layout_env,qte_top) $(ROUTER) -exit flow/place.tcl > $(BUILD)/qte_top/place.log 2>&1

# Pictures and checks
$(BUILD)/%/place.png: $(BUILD)/%/place.odb flow/picture.tcl
	$(call layout_env,$*) QT_QPA_PLATFORM=offscreen $(PICTURE) -exit flow/picture.tcl > $(BUILD)/$*/picture.log 2>&1

layout-check-%: $(BUILD)/%/place.odb flow/checks/layout_check.tcl
	$(call layout_env,$*) $(ROUTER) -exit flow/checks/layout_check.tcl

.PHONY: place-trial place-top layout-checks
place-trial: $(BUILD)/qte_trial/place.odb $(BUILD)/qte_trial/qte_trial.lef $(BUILD)/qte_trial/place.png
place-top: $(BUILD)/qte_top/place.odb $(BUILD)/qte_top/place.png
layout-checks: layout-check-qte_trial layout-check-qte_top
