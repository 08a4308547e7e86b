# Layout stages of both levels, from the floorplan to GDS and the
# partition's views
# Each stage writes STAGE.odb and STAGE.def and is redone only when the
# digest of its inputs changes: the previous stage's database, its scripts,
# constraints and settings, and the tool versions.

PICTURE ?= openroad
CELL_DIR ?= $(PLATFORM_DIR)
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
LAYOUT_THREADS ?= 8
BUILD ?= build
PARTITION_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

layout_env = LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth.v \
	SDC=constraints/$(1).func.sdc BLOCK_DIR=$(BUILD) THREADS=$(LAYOUT_THREADS) \
	CELL_DIR=$(CELL_DIR) SRAM_DIR=$(SRAM_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	ROUTER_HOOKS=$(ROUTER_HOOKS)

# Settings and constraints that every stage of a level reads
common_qte_trial := flow/setup.tcl $(ROUTER_HOOKS) flow/outline.tcl flow/trial/settings.tcl \
	constraints/qte_trial.sdc constraints/qte_trial.func.sdc
common_qte_top := flow/setup.tcl $(ROUTER_HOOKS) flow/outline.tcl flow/top/settings.tcl \
	constraints/qte_top.sdc constraints/qte_top.func.sdc
# The router's command with the layout's thread count
layout_run = $(foreach THREADS,$(LAYOUT_THREADS),$(ROUTER_RUN))

partition_lef := $(BUILD)/qte_trial/qte_trial.lef
partition_libs := $(foreach corner,$(PARTITION_CORNERS),$(BUILD)/qte_trial/qte_trial_$(corner).lib)

# $(call layout_stage,LEVEL,STAGE,INPUTS,SCRIPT) runs SCRIPT in the router
# when the digest of INPUTS, the script and the level's settings changes.
define layout_stage
$(BUILD)/$(1)/$(2).digest: $(3) FORCE
	$$(call digest,$(3) $(4) $$(common_$(1)),$$(TOOL_VERSIONS) $$(LAYOUT_THREADS) $$(CELL_DIR) $$(SRAM_DIR))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).digest
	$$(call layout_env,$(1)) $$(layout_run) $(4) > $(BUILD)/$(1)/$(2).log 2>&1 \
		|| { tail -n 20 $(BUILD)/$(1)/$(2).log; exit 1; }
endef

# Partition
$(eval $(call layout_stage,qte_trial,floorplan,$(BUILD)/qte_trial/synth.v flow/trial/pdn.tcl flow/scan_swap.tcl,flow/trial/floorplan.tcl))
$(eval $(call layout_stage,qte_trial,place,$(BUILD)/qte_trial/floorplan.odb flow/scan_stitch.tcl,flow/place.tcl))
$(eval $(call layout_stage,qte_trial,cts,$(BUILD)/qte_trial/place.odb,flow/cts.tcl))
$(eval $(call layout_stage,qte_trial,groute,$(BUILD)/qte_trial/cts.odb,flow/groute.tcl))
$(eval $(call layout_stage,qte_trial,route,$(BUILD)/qte_trial/groute.odb,flow/route.tcl))
$(eval $(call layout_stage,qte_trial,final,$(BUILD)/qte_trial/route.odb,flow/final.tcl))

# Partition views for the top: abstract, and one timing view a corner,
# each written in a session of its own
$(BUILD)/qte_trial/views.digest: $(BUILD)/qte_trial/final.odb \
		$(foreach corner,$(PARTITION_CORNERS),$(BUILD)/qte_trial/final_$(corner).spef) FORCE
	$(call digest,$(BUILD)/qte_trial/final.odb \
		$(foreach corner,$(PARTITION_CORNERS),$(BUILD)/qte_trial/final_$(corner).spef) flow/abstract.tcl \
		flow/timing_view.tcl $(common_qte_trial),$(TOOL_VERSIONS) $(PARTITION_CORNERS))

$(partition_lef) $(partition_libs) &: $(BUILD)/qte_trial/views.digest
	$(call layout_env,qte_trial) $(layout_run) flow/abstract.tcl \
		> $(BUILD)/qte_trial/abstract.log 2>&1
	for corner in $(PARTITION_CORNERS); do \
		$(call layout_env,qte_trial) CORNERS=$$corner $(layout_run) \
			flow/timing_view.tcl > $(BUILD)/qte_trial/view_$$corner.log 2>&1 || exit 1; \
	done

# Top, on the partition's views
$(eval $(call layout_stage,qte_top,floorplan,$(BUILD)/qte_top/synth.v $(partition_lef) flow/top/pdn.tcl flow/scan_swap.tcl,flow/top/floorplan.tcl))
$(eval $(call layout_stage,qte_top,place,$(BUILD)/qte_top/floorplan.odb $(partition_libs) flow/scan_stitch.tcl,flow/place.tcl))
$(eval $(call layout_stage,qte_top,cts,$(BUILD)/qte_top/place.odb,flow/cts.tcl))
$(eval $(call layout_stage,qte_top,groute,$(BUILD)/qte_top/cts.odb,flow/groute.tcl))

# The top's routing, then antenna repair on the routed database, as the
# later releases' flows make it. OpenROAD's check, which sign-off makes,
# finds long Metal4 wires into partition pins that the router's own check
# passes; the router puts a diode beside each reported pin and routes those
# nets again, and the check must then find nothing. The database before the
# repair stays as routed.odb.
$(BUILD)/qte_top/route.digest: $(BUILD)/qte_top/groute.odb FORCE
	$(call digest,$(BUILD)/qte_top/groute.odb flow/route.tcl flow/antenna_check.tcl flow/antenna_repair.tcl \
		flow/read_views.tcl $(common_qte_top),$(TOOL_VERSIONS) $(LAYOUT_THREADS) $(CELL_DIR) $(SRAM_DIR) \
		$(shell openroad -version 2>&1 | head -n 1))

$(BUILD)/qte_top/route.odb: $(BUILD)/qte_top/route.digest
	$(call layout_env,qte_top) $(layout_run) flow/route.tcl > $(BUILD)/qte_top/route.log 2>&1 \
		|| { tail -n 20 $(BUILD)/qte_top/route.log; exit 1; }
	mv $(BUILD)/qte_top/route.odb $(BUILD)/qte_top/routed.odb
	mv $(BUILD)/qte_top/route.def $(BUILD)/qte_top/routed.def
	$(call layout_env,qte_top) DEF=$(BUILD)/qte_top/routed.def REPORT=$(BUILD)/qte_top/routed_antenna.rpt \
		$(EXTRACT_RUN) flow/antenna_check.tcl > $(BUILD)/qte_top/routed_antenna.log 2>&1
	if grep -q VIOLATED $(BUILD)/qte_top/routed_antenna.rpt; then \
		$(call layout_env,qte_top) ROUTED=$(BUILD)/qte_top/routed.odb REPORT=$(BUILD)/qte_top/routed_antenna.rpt \
			$(layout_run) flow/antenna_repair.tcl > $(BUILD)/qte_top/antenna_repair.log 2>&1 \
			|| { tail -n 20 $(BUILD)/qte_top/antenna_repair.log; exit 1; }; \
	else cp $(BUILD)/qte_top/routed.odb $(BUILD)/qte_top/route.odb; \
		cp $(BUILD)/qte_top/routed.def $(BUILD)/qte_top/route.def; fi
	$(call layout_env,qte_top) DEF=$(BUILD)/qte_top/route.def REPORT=$(BUILD)/qte_top/route_antenna.rpt \
		$(EXTRACT_RUN) flow/antenna_check.tcl > $(BUILD)/qte_top/route_antenna.log 2>&1
	grep -h 'ANT-000[12]' $(BUILD)/qte_top/routed_antenna.log $(BUILD)/qte_top/route_antenna.log
	! grep -q VIOLATED $(BUILD)/qte_top/route_antenna.rpt

$(eval $(call layout_stage,qte_top,final,$(BUILD)/qte_top/route.odb $(BUILD)/qte_trial/final.gds,flow/final.tcl))

# The placement stage writes its netlist, and the final stage the GDS,
# netlist and parasitics, beside their databases.
$(BUILD)/%/place.v: $(BUILD)/%/place.odb
	@test -f $@

$(BUILD)/%/final.def $(BUILD)/%/final.gds $(BUILD)/%/final.v: $(BUILD)/%/final.odb
	@test -f $@

# Parasitics of each corner, extracted from the final DEF in OpenROAD with
# the extractor that sign-off uses
EXTRACT_RUN = openroad -no_init -no_splash -exit -threads $(LAYOUT_THREADS)

define extract_stage
$(BUILD)/$(1)/extract.digest: $(BUILD)/$(1)/final.odb FORCE
	$$(call digest,$(BUILD)/$(1)/final.odb flow/extract.tcl $$(common_$(1)),$$(TOOL_VERSIONS) \
		$$(shell openroad -version 2>&1 | head -n 1))

$(BUILD)/$(1)/final.spef $(foreach corner,$(PARTITION_CORNERS),$(BUILD)/$(1)/final_$(corner).spef) &: \
		$(BUILD)/$(1)/extract.digest
	$$(call layout_env,$(1)) $$(EXTRACT_RUN) flow/extract.tcl > $(BUILD)/$(1)/extract.log 2>&1 \
		|| { tail -n 20 $(BUILD)/$(1)/extract.log; exit 1; }
endef

$(foreach level,qte_trial qte_top,$(eval $(call extract_stage,$(level))))

# Pictures and checks
$(BUILD)/%/place.png: $(BUILD)/%/place.odb flow/picture.tcl
	$(call layout_env,$*) STAGE=place QT_QPA_PLATFORM=offscreen $(PICTURE) -exit flow/picture.tcl > $(BUILD)/$*/picture.log 2>&1

$(BUILD)/%/final.png: $(BUILD)/%/final.odb flow/picture.tcl
	$(call layout_env,$*) STAGE=final QT_QPA_PLATFORM=offscreen $(PICTURE) -exit flow/picture.tcl > $(BUILD)/$*/picture.log 2>&1

layout-check-%: $(BUILD)/%/place.odb flow/checks/layout_check.tcl
	$(call layout_env,$*) $(ROUTER) -exit flow/checks/layout_check.tcl

.PHONY: place-trial place-top layout-trial layout-top layout-checks
place-trial: $(BUILD)/qte_trial/place.odb $(BUILD)/qte_trial/place.png
place-top: $(BUILD)/qte_top/place.odb $(BUILD)/qte_top/place.png
layout-trial: $(BUILD)/qte_trial/final.odb $(BUILD)/qte_trial/final.spef $(partition_lef) $(partition_libs) \
	$(BUILD)/qte_trial/final.png
layout-top: $(BUILD)/qte_top/final.odb $(BUILD)/qte_top/final.spef $(BUILD)/qte_top/final.png
layout-checks: layout-check-qte_trial layout-check-qte_top
