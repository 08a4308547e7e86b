# Release 3.0: the compact derivative of the 135 MHz low-power part
# Release 2.2's function and partition in the new chip's slot. The top's
# netlist and the partition's views are release 2.2's, taken from $(LP_DIR)
# as release 2.2's stages build them, and only the top is laid out again, in
# $(COMPACT_DIR).

COMPACT_DIR ?= $(BUILD)/compact
COMPACT_TOP := $(COMPACT_DIR)/qte_top
COMPACT_HANDOFF_DIR := $(BUILD)/handoff-3.0
COMPACT_CHECK_DIR := $(BUILD)/checks/compact
COMPACT_PIN_SOURCE := $(LP_DIR)/qte_top/final.def

.PHONY: compact-layout compact-floorplan compact-place compact-groute

compact_env = LEVEL=qte_top_compact OUT_DIR=$(COMPACT_TOP) NETLIST=$(LP_DIR)/qte_top/synth.v \
	SDC=constraints/qte_top_135.func.sdc BLOCK_DIR=$(LP_DIR) THREADS=$(LAYOUT_THREADS) \
	CELL_DIR=$(CELL_DIR) SRAM_DIR=$(SRAM_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	ROUTER_HOOKS=$(ROUTER_HOOKS) PIN_SOURCE=$(COMPACT_PIN_SOURCE) $(if $(COMPACT_TRIAL),COMPACT_TRIAL=$(abspath $(COMPACT_TRIAL)))

common_qte_top_compact := $(common_qte_top_lp) flow/top_compact/settings.tcl

# $(call compact_stage,STAGE,INPUTS,SCRIPT)
define compact_stage
$(COMPACT_TOP)/$(1).digest: $(2) FORCE
	$$(call digest,$(2) $(3) $$(common_qte_top_compact),$$(TOOL_VERSIONS) $$(LAYOUT_THREADS) $$(CELL_DIR) $$(SRAM_DIR))

$(COMPACT_TOP)/$(1).odb: $(COMPACT_TOP)/$(1).digest
	$$(compact_env) $$(layout_run) $(3) > $(COMPACT_TOP)/$(1).log 2>&1 \
		|| { tail -n 20 $(COMPACT_TOP)/$(1).log; exit 1; }
endef

$(eval $(call compact_stage,floorplan,$(LP_DIR)/qte_top/synth.v $(lp_partition_lef) $(COMPACT_PIN_SOURCE) \
	flow/top/pdn.tcl flow/scan_swap.tcl flow/spare_cells.tcl flow/compact/fence.tcl,flow/compact/floorplan.tcl))
$(eval $(call compact_stage,place,$(COMPACT_TOP)/floorplan.odb $(lp_partition_libs) flow/scan_stitch.tcl,flow/place.tcl))
COMPACT_CTS_SCRIPT ?= flow/lp/cts.tcl
$(eval $(call compact_stage,cts,$(COMPACT_TOP)/place.odb,$(COMPACT_CTS_SCRIPT)))
$(eval $(call compact_stage,groute,$(COMPACT_TOP)/cts.odb,flow/groute.tcl))
$(eval $(call compact_stage,final,$(COMPACT_TOP)/route.odb $(LP_DIR)/qte_trial/final.gds,flow/final.tcl))

# Hold repair at placement, estimated on a copy with the compact's margin,
# slew limit and skew target; the placed database is left as it is.
$(COMPACT_TOP)/hold_estimate.txt: $(COMPACT_TOP)/place.odb flow/compact/hold_estimate.tcl flow/compact/sides.tcl
	$(compact_env) $(layout_run) flow/compact/hold_estimate.tcl > $(COMPACT_TOP)/hold_estimate.log 2>&1 \
		|| { tail -n 20 $(COMPACT_TOP)/hold_estimate.log; exit 1; }
	grep -h '^hold estimate' $(COMPACT_TOP)/hold_estimate.log > $@

# Routing, then antenna repair, as for release 2.2
$(COMPACT_TOP)/route.digest: $(COMPACT_TOP)/groute.odb FORCE
	$(call digest,$(COMPACT_TOP)/groute.odb flow/route.tcl flow/antenna_check.tcl flow/antenna_repair.tcl \
		flow/read_views.tcl $(common_qte_top_compact),$(TOOL_VERSIONS) $(LAYOUT_THREADS) $(CELL_DIR) $(SRAM_DIR) \
		$(shell openroad -version 2>&1 | head -n 1))

$(COMPACT_TOP)/route.odb: $(COMPACT_TOP)/route.digest
	$(compact_env) $(layout_run) flow/route.tcl > $(COMPACT_TOP)/route.log 2>&1 \
		|| { tail -n 20 $(COMPACT_TOP)/route.log; exit 1; }
	mv $(COMPACT_TOP)/route.odb $(COMPACT_TOP)/routed.odb
	mv $(COMPACT_TOP)/route.def $(COMPACT_TOP)/routed.def
	$(compact_env) DEF=$(COMPACT_TOP)/routed.def REPORT=$(COMPACT_TOP)/routed_antenna.rpt \
		$(EXTRACT_RUN) flow/antenna_check.tcl > $(COMPACT_TOP)/routed_antenna.log 2>&1
	if grep -q VIOLATED $(COMPACT_TOP)/routed_antenna.rpt; then \
		$(compact_env) ROUTED=$(COMPACT_TOP)/routed.odb REPORT=$(COMPACT_TOP)/routed_antenna.rpt \
			$(layout_run) flow/antenna_repair.tcl > $(COMPACT_TOP)/antenna_repair.log 2>&1 \
			|| { tail -n 20 $(COMPACT_TOP)/antenna_repair.log; exit 1; }; \
	else cp $(COMPACT_TOP)/routed.odb $(COMPACT_TOP)/route.odb; \
		cp $(COMPACT_TOP)/routed.def $(COMPACT_TOP)/route.def; fi
	$(compact_env) DEF=$(COMPACT_TOP)/route.def REPORT=$(COMPACT_TOP)/route_antenna.rpt \
		$(EXTRACT_RUN) flow/antenna_check.tcl > $(COMPACT_TOP)/route_antenna.log 2>&1
	grep -h 'ANT-000[12]' $(COMPACT_TOP)/routed_antenna.log $(COMPACT_TOP)/route_antenna.log
	! grep -q VIOLATED $(COMPACT_TOP)/route_antenna.rpt

$(COMPACT_TOP)/final.def $(COMPACT_TOP)/final.gds $(COMPACT_TOP)/final.v: $(COMPACT_TOP)/final.odb
	@test -f $@

# Parasitics of each corner
$(COMPACT_TOP)/extract.digest: $(COMPACT_TOP)/final.odb FORCE
	$(call digest,$(COMPACT_TOP)/final.odb flow/extract.tcl $(common_qte_top_compact),$(TOOL_VERSIONS) \
		$(shell openroad -version 2>&1 | head -n 1))

$(COMPACT_TOP)/final.spef $(foreach corner,$(PARTITION_CORNERS),$(COMPACT_TOP)/final_$(corner).spef) &: \
		$(COMPACT_TOP)/extract.digest
	$(compact_env) $(EXTRACT_RUN) flow/extract.tcl > $(COMPACT_TOP)/extract.log 2>&1 \
		|| { tail -n 20 $(COMPACT_TOP)/extract.log; exit 1; }

# Pictures and the spare cell list
$(COMPACT_TOP)/final.png: $(COMPACT_TOP)/final.odb flow/picture.tcl
	$(compact_env) STAGE=final QT_QPA_PLATFORM=offscreen $(PICTURE) -exit flow/picture.tcl \
		> $(COMPACT_TOP)/picture.log 2>&1

$(COMPACT_TOP)/clock.png: $(COMPACT_TOP)/final.odb flow/lp/clock_picture.tcl
	$(compact_env) QT_QPA_PLATFORM=offscreen $(PICTURE) -exit flow/lp/clock_picture.tcl \
		> $(COMPACT_TOP)/clock_picture.log 2>&1

$(COMPACT_TOP)/spares.png: $(COMPACT_TOP)/final.def flow/spare_picture.tcl
	$(compact_env) QT_QPA_PLATFORM=offscreen $(PICTURE) -exit flow/spare_picture.tcl \
		> $(COMPACT_TOP)/spare_picture.log 2>&1

$(COMPACT_TOP)/spare_cells.txt: $(COMPACT_TOP)/final.def flow/spare_list.py
	$(PYTHON) flow/spare_list.py $< > $@

compact-floorplan: $(COMPACT_TOP)/floorplan.odb
compact-place: $(COMPACT_TOP)/place.odb $(COMPACT_TOP)/hold_estimate.txt
compact-groute: $(COMPACT_TOP)/groute.odb

compact-layout: $(COMPACT_TOP)/final.odb $(COMPACT_TOP)/final.spef $(COMPACT_TOP)/final.png \
	$(COMPACT_TOP)/clock.png $(COMPACT_TOP)/spares.png $(COMPACT_TOP)/spare_cells.txt \
	$(COMPACT_TOP)/hold_estimate.txt

# Hand-off views of release 3.0: the compact top with release 2.2's
# partition, with both levels' spare cell lists
COMPACT_HANDOFF_VARS := HANDOFF_DIR=$(COMPACT_HANDOFF_DIR) HANDOFF_TOP=$(COMPACT_TOP) \
	HANDOFF_PARTITION=$(LP_DIR)/qte_trial HANDOFF_REF=$(LP_DIR)/ref_sky130 \
	HANDOFF_CHECK_DIR=$(COMPACT_CHECK_DIR)/handoff \
	HANDOFF_ENV_EXTRA='LEVEL=qte_top_compact BLOCK_DIR=$(LP_DIR) SDC=constraints/qte_top_135.func.sdc' \
	HANDOFF_INPUTS_EXTRA='$(common_qte_top_compact)' \
	HANDOFF_SDC_qte_top_func=constraints/qte_top_135.func.sdc \
	HANDOFF_SDC_qte_trial_func=constraints/qte_trial_135.func.sdc \
	HANDOFF_EXTRA='$(COMPACT_HANDOFF_DIR)/qte_top_spare_cells.txt $(COMPACT_HANDOFF_DIR)/qte_trial_spare_cells.txt'

$(COMPACT_HANDOFF_DIR)/qte_top_spare_cells.txt: $(COMPACT_TOP)/spare_cells.txt
	@mkdir -p $(@D)
	cp $< $@

$(COMPACT_HANDOFF_DIR)/qte_trial_spare_cells.txt: $(LP_DIR)/qte_trial/spare_cells.txt
	@mkdir -p $(@D)
	cp $< $@

.PHONY: compact-congestion compact-handoff check-compact-handoff-timing check-compact-pins check-compact-partition \
	check-compact-ports check-compact-own check-compact-layout check-compact-paths check-compact-cuts \
	compact-sides signoff-qte_top_compact compact-release compact-power compact-power-units \
	compact-clock-report signoff-3.0

compact-handoff: compact-layout lp-layout $(LP_DIR)/ref_sky130/synth.v
	$(MAKE) --no-print-directory handoff $(COMPACT_HANDOFF_VARS)

check-compact-handoff-timing:
	$(MAKE) --no-print-directory check-handoff-timing $(COMPACT_HANDOFF_VARS)

# Pins keep release 2.2's edges, layers and order along each edge, at new
# positions.
check-compact-pins:
	@$(PYTHON) checks/pin_order.py --selftest
	@$(PYTHON) checks/pin_order.py $(LP_HANDOFF_DIR) $(COMPACT_HANDOFF_DIR) qte_top

# The partition is release 2.2's: its netlist, DEF, GDS, abstract and timing
# views in this build, and release 2.2's top and sky130 netlists, must equal
# the sums recorded for release 2.2 with the mended reset units. The
# partition's lines equal those of release 3.0's first record.
COMPACT_PARTITION_SUMS := runs/2026-12-24-reset-mend/partition-2.2.sha256

check-compact-partition:
	@mkdir -p $(COMPACT_CHECK_DIR)
	@grep -v '^#' $(COMPACT_PARTITION_SUMS) > $(COMPACT_CHECK_DIR)/partition.sha256
	@cd $(BUILD) && sha256sum --check --strict $(abspath $(COMPACT_CHECK_DIR))/partition.sha256 \
		> $(abspath $(COMPACT_CHECK_DIR))/partition.log 2>&1; status=$$?; \
		sed 's/^/partition: /' $(abspath $(COMPACT_CHECK_DIR))/partition.log; \
		if [ $$status -eq 0 ]; then echo "PASS the partition's views equal release 2.2's record"; \
		else echo "FAIL the partition's views differ from release 2.2's record"; fi; exit $$status

# Builds under check: release 2.2's netlists and partition, the compact top
COMPACT_CHECK_VARS := NETLISTS_ihp="$(LP_DIR)/qte_top/synth.v $(LP_DIR)/qte_trial/synth.v" \
	NETLISTS_sky130=$(LP_DIR)/ref_sky130/synth.v \
	LAYOUT_DB_qte_top=$(COMPACT_TOP)/final.odb LAYOUT_DB_qte_trial=$(LP_DIR)/qte_trial/final.odb \
	FLAT_NETLIST_qte_top=$(COMPACT_TOP)/final.v FLAT_NETLIST_qte_trial=$(LP_DIR)/qte_trial/final.v \
	FLAT_SPEF_qte_top=$(COMPACT_TOP)/final.spef FLAT_SPEF_qte_trial=$(LP_DIR)/qte_trial/final.spef \
	FLAT_SPEF_qte_top_slow=$(COMPACT_TOP)/final_slow_1p08V_125C.spef \
	FLAT_SPEF_qte_top_fast=$(COMPACT_TOP)/final_fast_1p32V_m40C.spef \
	FLAT_SPEF_qte_trial_slow=$(LP_DIR)/qte_trial/final_slow_1p08V_125C.spef \
	FLAT_SPEF_qte_trial_fast=$(LP_DIR)/qte_trial/final_fast_1p32V_m40C.spef \
	FLAT_CONSTRAINTS_func=constraints/qte_top_135.func.sdc \
	ANTENNA_GDS_qte_top=$(COMPACT_TOP)/final.gds ANTENNA_GDS_qte_trial=$(LP_DIR)/qte_trial/final.gds \
	CELL_DB_qte_top=$(COMPACT_TOP)/final.odb CELL_DB_qte_trial=$(LP_DIR)/qte_trial/final.odb \
	CELL_NETLIST_qte_top=$(LP_DIR)/qte_top/synth.v CELL_NETLIST_qte_trial=$(LP_DIR)/qte_trial/synth.v

# Port traces at the grade's period through every run of release 2.1's
# bench, the design file's and the misaddressed ones: the sky130 reference,
# the synthesized netlists and the compact top's routed netlist against
# release 2.2's patched RTL
COMPACT_PORT_VARS := BENCH_FILES="$(LP_BENCH_FILES)" PORT_PERIOD=+period_ns=$(GRADE_PERIOD) \
	TOP_RTL="$(LP_TOP_RTL)" PORT_BUILDS='rtl sky130 ihp layout'

check-compact-ports: $(LP_SRC)/applied
	@status=0; \
	$(MAKE) --no-print-directory check-ports $(COMPACT_CHECK_VARS) $(COMPACT_PORT_VARS) \
		CHECK_DIR=$(COMPACT_CHECK_DIR) PORT_DESIGN=$(LP_DESIGN) || status=1; \
	$(MAKE) --no-print-directory check-ports $(COMPACT_CHECK_VARS) $(COMPACT_PORT_VARS) \
		CHECK_DIR=$(COMPACT_CHECK_DIR)/misaddressed PORT_DESIGN=$(RELEASE_21_MISADDRESSED) || status=1; \
	exit $$status

# Four-state simulation, scan shift through every chain, flat timing with
# the partitions, the stricter antenna check of both levels' GDS and the
# cell classes
check-compact-own: $(LP_SRC)/applied
	$(MAKE) --no-print-directory -k check-xcheck check-scan check-flat-timing check-antenna cell-classes \
		$(COMPACT_CHECK_VARS) CHECK_DIR=$(COMPACT_CHECK_DIR) TOP_RTL="$(LP_TOP_RTL)"

# Floorplan, scan and pin targets of the placed and the final top, and the
# compact outline's own: the slot, whole-row channels, the partitions on
# the row grid and their pins on the top's tracks, the queue in its fence
check-compact-layout: $(COMPACT_TOP)/place.odb $(COMPACT_TOP)/final.odb
	@status=0; for stage in place final; do \
		$(compact_env) DATABASE=$(COMPACT_TOP)/$$stage.odb \
			$(ROUTER) -exit flow/checks/layout_check.tcl || status=1; \
		$(compact_env) DATABASE=$(COMPACT_TOP)/$$stage.odb \
			$(ROUTER) -exit flow/checks/compact_check.tcl || status=1; \
	done; exit $$status

# Slack of the plan's paths and the SRAM clock advance at the slow corner
check-compact-paths:
	@$(compact_env) CORNERS=slow_1p08V_125C $(layout_run) checks/path_table.tcl \
		> $(COMPACT_TOP)/paths.log 2>&1 || { tail -n 5 $(COMPACT_TOP)/paths.log; exit 1; }
	@grep -h '^PATHS' $(COMPACT_TOP)/paths.log

# Routing demand across the cut lines: release 2.2's global route against
# the tracks of the compact widths, and the compact top's own global route
$(COMPACT_DIR)/guides_2.2.txt: $(LP_DIR)/qte_top/groute.odb checks/guide_dump.tcl
	@mkdir -p $(@D)
	DATABASE=$< GUIDES=$@ $(layout_run) checks/guide_dump.tcl > $(basename $@).log 2>&1 \
		|| { tail -n 5 $(basename $@).log; exit 1; }

$(COMPACT_DIR)/guides_3.0.txt: $(COMPACT_TOP)/groute.odb checks/guide_dump.tcl
	@mkdir -p $(@D)
	DATABASE=$< GUIDES=$@ $(layout_run) checks/guide_dump.tcl > $(basename $@).log 2>&1 \
		|| { tail -n 5 $(basename $@).log; exit 1; }

check-compact-cuts: $(COMPACT_DIR)/guides_2.2.txt $(COMPACT_DIR)/guides_3.0.txt
	@$(PYTHON) checks/cut_lines.py --selftest
	@$(PYTHON) checks/cut_lines.py $(COMPACT_DIR)/guides_2.2.txt --measured $(COMPACT_DIR)/guides_3.0.txt

# Placeable area and density of each side, placed and routed, beside
# release 2.2's
compact-sides: $(COMPACT_TOP)/place.odb $(COMPACT_TOP)/final.odb flow/compact/sides.tcl
	@for database in $(LP_DIR)/qte_top/place.odb $(LP_DIR)/qte_top/final.odb \
			$(COMPACT_TOP)/place.odb $(COMPACT_TOP)/final.odb; do \
		$(compact_env) DATABASE=$$database $(layout_run) flow/compact/side_table.tcl \
			| grep '^side' || exit 1; \
	done

# Sign-off of the compact top, on release 2.2's partition and its whole run
signoff-qte_top_compact: $(COMPACT_TOP)/final.def $(COMPACT_TOP)/final.gds $(LP_DIR)/qte_top/synth.v \
		$(LP_DIR)/ref_sky130/synth.v $(BUILD)/signoff/qte_trial_lp/report.json
	signoff run signoff/qte_top_compact.toml -j $(THREADS) $(SIGNOFF_FLAGS)

compact-release:
	signoff run signoff/qte_top_compact.toml -j $(THREADS) --release --out $(BUILD)/signoff/qte_top_compact.release

# Power at the typical and slow corners on sign-off's activity, with each
# instance's own activity for the partition, and the breakdown by class and
# unit
COMPACT_POWER_DIR := $(BUILD)/power/3.0
COMPACT_POWER_VARS := POWER_CORNER_DIR=$(COMPACT_POWER_DIR) POWER_PARTITION_DIR=$(LP_DIR)/qte_trial \
	POWER_TOP_DIR=$(COMPACT_TOP) \
	POWER_PARTITION_ACTIVITY=$(BUILD)/signoff/qte_trial_lp/activity/activity.tcl \
	POWER_TOP_ACTIVITY=$(BUILD)/signoff/qte_top_compact/activity/activity.tcl \
	POWER_DESIGN=$(LP_DESIGN) POWER_SOURCES=$(LP_SRC)

compact-power: $(LP_SRC)/applied
	$(MAKE) --no-print-directory power-instances $(COMPACT_POWER_VARS)

compact-power-units:
	$(call lp_units,qte_top_compact,$(COMPACT_TOP),qte_top_compact, \
		PARTITION_REPORTS=qte_trial=$(BUILD)/signoff/qte_trial_lp/report.json)

# Clock tree of the compact top: cells, capacitance, the registers'
# arrivals, the SRAM clock advance per SRAM and the hold cells (release
# 2.2's figures are in its record)
compact-clock-report:
	@mkdir -p $(COMPACT_CHECK_DIR)/clock
	$(compact_env) DATABASE=$(COMPACT_TOP)/final.odb SPEF=final \
		ACTIVITY=$(BUILD)/signoff/qte_top_compact/activity/activity.tcl \
		CORNERS='slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C' \
		$(layout_run) flow/lp/clock_report.tcl > $(COMPACT_CHECK_DIR)/clock/qte_top_compact.log 2>&1 \
		|| { tail -n 5 $(COMPACT_CHECK_DIR)/clock/qte_top_compact.log; exit 1; }
	@grep -h -E '^(clock cells|clock capacitance|register clock|SRAM clock|partition clock|power|slack|hold cells)' \
		$(COMPACT_CHECK_DIR)/clock/qte_top_compact.log

# Release 3.0's stages of make signoff, after release 2.2's, whose layout,
# partition sign-off and hand-off they read. make signoff-3.0 runs them
# alone, with the partition's layout and whole sign-off run ahead of them.
RELEASE_30_STAGES := compact-layout compact-handoff check-compact-handoff-timing signoff-qte_top_compact \
	compact-power compact-power-units compact-clock-report check-compact-partition check-compact-ports \
	check-compact-pins check-compact-own check-compact-layout check-compact-paths check-compact-cuts \
	compact-sides compact-congestion lp-bench

signoff-3.0:
	$(call run_stages,lp-layout lp-handoff signoff-qte_trial_lp $(RELEASE_30_STAGES),$(BUILD)/signoff_stages_3.0.txt)

# Routing congestion at global route of release 2.2's top and the compact
# top, as pictures for the record
$(COMPACT_DIR)/congestion_2.2.csv: $(LP_DIR)/qte_top/groute.odb flow/compact/congestion_map.tcl
	@mkdir -p $(@D)
	$(call lp_env,qte_top) HEATMAP_FILE=$@ QT_QPA_PLATFORM=offscreen $(PICTURE) -gui -exit \
		flow/compact/congestion_map.tcl > $(basename $@).log 2>&1 || { tail -n 5 $(basename $@).log; exit 1; }

$(COMPACT_DIR)/congestion_3.0.csv: $(COMPACT_TOP)/groute.odb flow/compact/congestion_map.tcl
	@mkdir -p $(@D)
	$(compact_env) HEATMAP_FILE=$@ QT_QPA_PLATFORM=offscreen $(PICTURE) -gui -exit \
		flow/compact/congestion_map.tcl > $(basename $@).log 2>&1 || { tail -n 5 $(basename $@).log; exit 1; }

$(COMPACT_DIR)/congestion_%.png: $(COMPACT_DIR)/congestion_%.csv $(COMPACT_DIR)/guides_%.txt checks/congestion_picture.py
	$(PYTHON) checks/congestion_picture.py $< $(COMPACT_DIR)/guides_$*.txt $@

compact-congestion: $(COMPACT_DIR)/congestion_2.2.png $(COMPACT_DIR)/congestion_3.0.png
