# Release 4.0's top: release 2.2's synthesized top laid out again in the
# second revision's slot, on release 4.0's partition from $(SP_DIR). The
# rules follow release 3.0's, with the top in $(SP_TOP).

SP_TOP ?= $(SP_DIR)/qte_top
SP_TOP_PIN_SOURCE := $(COMPACT_TOP)/final.def
SP_TOP_PINS_DIR = $(SP_TOP)/pins
SP_TOP_CHECK_DIR := $(BUILD)/checks/sp
SP_TOP_NETLIST := $(LP_DIR)/qte_top/synth.v

.PHONY: sp-top-floorplan sp-top-place sp-top-groute sp-top-layout sp-top-hold-estimate sp-top-sizing \
	sp-top-sides sp-top-congestion check-sp-top-cuts check-sp-top-pins check-sp-top-layout check-sp-top-paths \
	sp-top-clock-report signoff-qte_top_sp

sp_top_env = LEVEL=qte_top_sp OUT_DIR=$(SP_TOP) NETLIST=$(SP_TOP_NETLIST) \
	SDC=constraints/qte_top_135.func.sdc BLOCK_DIR=$(SP_DIR) THREADS=$(LAYOUT_THREADS) \
	CELL_DIR=$(CELL_DIR) SRAM_DIR=$(SRAM_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	ROUTER_HOOKS=$(ROUTER_HOOKS) PIN_SOURCE=$(SP_TOP_PIN_SOURCE) $(if $(SP_TOP_TRIAL),SP_TOP_TRIAL=$(abspath $(SP_TOP_TRIAL)))

common_qte_top_sp := $(common_qte_top_lp) flow/top_sp/settings.tcl

# The floorplan is release 3.0's script, unchanged: it takes the pins from
# PIN_SOURCE, here release 3.0's routed top, and the outline, strips and
# fence from the level's settings (flow/top_sp/settings.tcl). Its error
# messages name release 2.2, the pin source that it was written for.

# $(call sp_top_stage,STAGE,INPUTS,SCRIPT)
define sp_top_stage
$(SP_TOP)/$(1).digest: $(2) FORCE
	$$(call digest,$(2) $(3) $$(common_qte_top_sp),$$(TOOL_VERSIONS) $$(LAYOUT_THREADS) $$(CELL_DIR) $$(SRAM_DIR))

$(SP_TOP)/$(1).odb: $(SP_TOP)/$(1).digest
	$$(sp_top_env) $$(layout_run) $(3) > $(SP_TOP)/$(1).log 2>&1 \
		|| { tail -n 20 $(SP_TOP)/$(1).log; exit 1; }
endef

$(eval $(call sp_top_stage,floorplan,$(SP_TOP_NETLIST) $(sp_partition_lef) $(SP_TOP_PIN_SOURCE) flow/top/pdn.tcl \
	flow/scan_swap.tcl flow/spare_cells.tcl flow/compact/fence.tcl,flow/compact/floorplan.tcl))
$(eval $(call sp_top_stage,place,$(SP_TOP)/floorplan.odb $(sp_partition_libs) flow/scan_stitch.tcl,flow/place.tcl))
$(eval $(call sp_top_stage,cts,$(SP_TOP)/place.odb,flow/lp/cts.tcl))
$(eval $(call sp_top_stage,groute,$(SP_TOP)/cts.odb,flow/groute.tcl))
$(eval $(call sp_top_stage,final,$(SP_TOP)/route.odb $(SP_DIR)/qte_trial/final.gds,flow/final.tcl))

# Routing, then antenna repair as for release 3.0, then the SRAM clock
# trim: each round measures the advance in OpenROAD, as the final
# extraction does, and trims it in the router, until every SRAM lies in
# the window.
SP_TRIM_ROUNDS := 4

$(SP_TOP)/route.digest: $(SP_TOP)/groute.odb FORCE
	$(call digest,$(SP_TOP)/groute.odb flow/route.tcl flow/antenna_check.tcl flow/antenna_repair.tcl \
		flow/read_views.tcl flow/sp_top/clock_advance.tcl flow/sp_top/clock_trim.tcl \
		$(common_qte_top_sp),$(TOOL_VERSIONS) $(LAYOUT_THREADS) $(CELL_DIR) $(SRAM_DIR) \
		$(shell openroad -version 2>&1 | head -n 1))

$(SP_TOP)/route.odb: $(SP_TOP)/route.digest
	$(sp_top_env) $(layout_run) flow/route.tcl > $(SP_TOP)/route.log 2>&1 \
		|| { tail -n 20 $(SP_TOP)/route.log; exit 1; }
	mv $(SP_TOP)/route.odb $(SP_TOP)/routed.odb
	mv $(SP_TOP)/route.def $(SP_TOP)/routed.def
	$(sp_top_env) DEF=$(SP_TOP)/routed.def REPORT=$(SP_TOP)/routed_antenna.rpt \
		$(EXTRACT_RUN) flow/antenna_check.tcl > $(SP_TOP)/routed_antenna.log 2>&1
	if grep -q VIOLATED $(SP_TOP)/routed_antenna.rpt; then \
		$(sp_top_env) ROUTED=$(SP_TOP)/routed.odb REPORT=$(SP_TOP)/routed_antenna.rpt \
			$(layout_run) flow/antenna_repair.tcl > $(SP_TOP)/antenna_repair.log 2>&1 \
			|| { tail -n 20 $(SP_TOP)/antenna_repair.log; exit 1; }; \
	else cp $(SP_TOP)/routed.odb $(SP_TOP)/route.odb; \
		cp $(SP_TOP)/routed.def $(SP_TOP)/route.def; fi
	rm -f $(SP_TOP)/advance_*.log $(SP_TOP)/trim_*.log
	@round=0; while :; do \
		$(sp_top_env) CORNERS=slow_1p08V_125C ADVANCE=$(SP_TOP)/advance.txt $(EXTRACT_RUN) \
			flow/sp_top/clock_advance.tcl > $(SP_TOP)/advance_$$round.log 2>&1 \
			|| { tail -n 20 $(SP_TOP)/advance_$$round.log; exit 1; }; \
		grep -h '^advance:' $(SP_TOP)/advance_$$round.log; \
		$(sp_top_env) ADVANCE=$(SP_TOP)/advance.txt $(layout_run) flow/sp_top/clock_trim.tcl \
			> $(SP_TOP)/trim_$$round.log 2>&1 || { tail -n 20 $(SP_TOP)/trim_$$round.log; exit 1; }; \
		grep -h '^trim:' $(SP_TOP)/trim_$$round.log; \
		if grep -q '^trim: within' $(SP_TOP)/trim_$$round.log; then break; fi; \
		round=$$((round + 1)); \
		if [ $$round -ge $(SP_TRIM_ROUNDS) ]; then echo "trim: not within the window after $$round rounds"; exit 1; fi; \
	done
	$(sp_top_env) DEF=$(SP_TOP)/route.def REPORT=$(SP_TOP)/route_antenna.rpt \
		$(EXTRACT_RUN) flow/antenna_check.tcl > $(SP_TOP)/route_antenna.log 2>&1
	grep -h 'ANT-000[12]' $(SP_TOP)/routed_antenna.log $(SP_TOP)/route_antenna.log
	! grep -q VIOLATED $(SP_TOP)/route_antenna.rpt

$(SP_TOP)/final.def $(SP_TOP)/final.gds $(SP_TOP)/final.v: $(SP_TOP)/final.odb
	@test -f $@

# Parasitics of each corner
$(SP_TOP)/extract.digest: $(SP_TOP)/final.odb FORCE
	$(call digest,$(SP_TOP)/final.odb flow/extract.tcl $(common_qte_top_sp),$(TOOL_VERSIONS) \
		$(shell openroad -version 2>&1 | head -n 1))

$(SP_TOP)/final.spef $(foreach corner,$(PARTITION_CORNERS),$(SP_TOP)/final_$(corner).spef) &: $(SP_TOP)/extract.digest
	$(sp_top_env) $(EXTRACT_RUN) flow/extract.tcl > $(SP_TOP)/extract.log 2>&1 \
		|| { tail -n 20 $(SP_TOP)/extract.log; exit 1; }

# Pictures and the spare cell list
$(SP_TOP)/final.png: $(SP_TOP)/final.odb flow/picture.tcl
	$(sp_top_env) STAGE=final QT_QPA_PLATFORM=offscreen $(PICTURE) -exit flow/picture.tcl > $(SP_TOP)/picture.log 2>&1

$(SP_TOP)/clock.png: $(SP_TOP)/final.odb flow/lp/clock_picture.tcl
	$(sp_top_env) QT_QPA_PLATFORM=offscreen $(PICTURE) -exit flow/lp/clock_picture.tcl > $(SP_TOP)/clock_picture.log 2>&1

$(SP_TOP)/spares.png: $(SP_TOP)/final.def flow/spare_picture.tcl
	$(sp_top_env) QT_QPA_PLATFORM=offscreen $(PICTURE) -exit flow/spare_picture.tcl > $(SP_TOP)/spare_picture.log 2>&1

$(SP_TOP)/spare_cells.txt: $(SP_TOP)/final.def flow/spare_list.py
	$(PYTHON) flow/spare_list.py $< > $@

# Hold repair at placement
# Each clock pin is put where release 3.0's tree stage put it, at the fast
# corner, and hold is repaired on the placed top in memory; the placed
# database is left as it is.
SP_SIZING_DIR := $(SP_DIR)/sizing
SP_TOP_ARRIVALS := $(SP_SIZING_DIR)/clock_arrivals_3.0.txt

$(SP_TOP_ARRIVALS): $(COMPACT_TOP)/cts.odb flow/sp_top/clock_arrivals.tcl
	@mkdir -p $(@D)
	$(compact_env) DATABASE=$< CORNERS=fast_1p32V_m40C ARRIVALS=$@ $(layout_run) flow/sp_top/clock_arrivals.tcl \
		> $(basename $@).log 2>&1 || { rm -f $@; tail -n 20 $(basename $@).log; exit 1; }
	@grep -h '^arrivals' $(basename $@).log

$(SP_TOP)/hold_estimate.txt: $(SP_TOP)/place.odb $(SP_TOP_ARRIVALS) flow/sp_top/hold_estimate.tcl flow/sp_top/sides.tcl \
		$(common_qte_top_sp)
	$(sp_top_env) CORNERS=fast_1p32V_m40C ARRIVALS=$(SP_TOP_ARRIVALS) $(layout_run) flow/sp_top/hold_estimate.tcl \
		> $(SP_TOP)/hold_estimate.log 2>&1 || { tail -n 20 $(SP_TOP)/hold_estimate.log; exit 1; }
	grep -h '^hold estimate' $(SP_TOP)/hold_estimate.log > $@

sp-top-floorplan: $(SP_TOP)/floorplan.odb
sp-top-place: $(SP_TOP)/place.odb $(SP_TOP)/hold_estimate.txt
sp-top-groute: $(SP_TOP)/groute.odb
sp-top-hold-estimate: $(SP_TOP)/hold_estimate.txt
	@cat $<

sp-top-layout: $(SP_TOP)/final.odb $(SP_TOP)/final.spef $(SP_TOP)/final.png $(SP_TOP)/clock.png \
	$(SP_TOP)/spares.png $(SP_TOP)/spare_cells.txt $(SP_TOP)/hold_estimate.txt

# Side sizing
# Release 3.0's cells by side, placed and routed, its hold estimate by the
# same method and its demand across the cut lines, set against the sites
# and tracks of release 4.0's outline. The table is made before the
# widths are fixed, and again whenever the settings or the partition's
# abstract change.
$(SP_SIZING_DIR)/sides_3.0_%.txt: $(COMPACT_TOP)/%.odb flow/sp_top/side_table.tcl flow/sp_top/sides.tcl
	@mkdir -p $(@D)
	$(compact_env) DATABASE=$< $(layout_run) flow/sp_top/side_table.tcl > $(basename $@).log 2>&1 \
		|| { tail -n 5 $(basename $@).log; exit 1; }
	grep -h '^side' $(basename $@).log > $@

$(SP_SIZING_DIR)/hold_3.0.txt: $(COMPACT_TOP)/place.odb $(SP_TOP_ARRIVALS) flow/sp_top/hold_estimate.tcl \
		flow/sp_top/sides.tcl
	@mkdir -p $(@D)
	$(compact_env) CORNERS=fast_1p32V_m40C ARRIVALS=$(SP_TOP_ARRIVALS) $(layout_run) flow/sp_top/hold_estimate.tcl \
		> $(basename $@).log 2>&1 || { tail -n 20 $(basename $@).log; exit 1; }
	grep -h '^hold estimate' $(basename $@).log > $@

SP_TOP_SETTINGS := flow/outline.tcl flow/top/settings.tcl flow/top_135/settings.tcl flow/top_lp/settings.tcl \
	flow/top_sp/settings.tcl

sp-top-sizing: $(SP_SIZING_DIR)/sides_3.0_place.txt $(SP_SIZING_DIR)/sides_3.0_final.txt \
		$(SP_SIZING_DIR)/hold_3.0.txt $(COMPACT_DIR)/guides_3.0.txt $(sp_partition_lef)
	@$(PYTHON) flow/sp_top/sizing.py --selftest
	@$(PYTHON) flow/sp_top/sizing.py sides --partition $(sp_partition_lef) --settings $(SP_TOP_SETTINGS) \
		--placed $(SP_SIZING_DIR)/sides_3.0_place.txt --routed $(SP_SIZING_DIR)/sides_3.0_final.txt \
		--hold $(SP_SIZING_DIR)/hold_3.0.txt --guides $(COMPACT_DIR)/guides_3.0.txt

# Placeable area and density of each side, placed and routed, beside
# release 3.0's
sp-top-sides: $(SP_SIZING_DIR)/sides_3.0_place.txt $(SP_SIZING_DIR)/sides_3.0_final.txt $(SP_TOP)/place.odb \
		$(SP_TOP)/final.odb flow/sp_top/side_table.tcl flow/sp_top/sides.tcl
	@cat $(SP_SIZING_DIR)/sides_3.0_place.txt $(SP_SIZING_DIR)/sides_3.0_final.txt
	@for stage in place final; do \
		$(sp_top_env) DATABASE=$(SP_TOP)/$$stage.odb $(layout_run) flow/sp_top/side_table.tcl | grep '^side' || exit 1; \
	done

# Routing demand across the cut lines: release 3.0's global route and
# release 4.0's own, against release 4.0's tracks
$(SP_TOP)/guides.txt: $(SP_TOP)/groute.odb checks/guide_dump.tcl
	DATABASE=$< GUIDES=$@ $(layout_run) checks/guide_dump.tcl > $(basename $@).log 2>&1 \
		|| { tail -n 5 $(basename $@).log; exit 1; }

check-sp-top-cuts: $(COMPACT_DIR)/guides_3.0.txt $(SP_TOP)/guides.txt $(sp_partition_lef)
	@$(PYTHON) flow/sp_top/sizing.py --selftest
	@$(PYTHON) flow/sp_top/sizing.py cuts --partition $(sp_partition_lef) --settings $(SP_TOP_SETTINGS) \
		--guides $(COMPACT_DIR)/guides_3.0.txt --measured $(SP_TOP)/guides.txt

# Routing congestion at global route, as a picture
$(SP_TOP)/congestion.csv: $(SP_TOP)/groute.odb flow/compact/congestion_map.tcl
	$(sp_top_env) HEATMAP_FILE=$@ QT_QPA_PLATFORM=offscreen $(PICTURE) -gui -exit \
		flow/compact/congestion_map.tcl > $(basename $@).log 2>&1 || { tail -n 5 $(basename $@).log; exit 1; }

$(SP_TOP)/congestion.png: $(SP_TOP)/congestion.csv $(SP_TOP)/guides.txt checks/congestion_picture.py
	$(PYTHON) checks/congestion_picture.py $< $(SP_TOP)/guides.txt $@

sp-top-congestion: $(SP_TOP)/congestion.png

# Pins keep release 3.0's edges, layers, shapes and order along each edge,
# at new positions. The top's abstract and pin order files are written
# from the routed top as for a hand-off.
$(SP_TOP_PINS_DIR)/qte_top.lef: $(SP_TOP)/final.odb flow/handoff.tcl
	@mkdir -p $(@D)
	$(sp_top_env) HANDOFF_DIR=$(@D) $(layout_run) flow/handoff.tcl > $(@D)/pins.log 2>&1 \
		|| { tail -n 20 $(@D)/pins.log; exit 1; }

check-sp-top-pins: $(SP_TOP_PINS_DIR)/qte_top.lef
	@$(PYTHON) checks/pin_order.py --selftest
	@$(PYTHON) checks/pin_order.py $(COMPACT_HANDOFF_DIR) $(SP_TOP_PINS_DIR) qte_top

# Floorplan, scan and pin targets of the placed and the final top, and the
# outline's own: the slot, the column in R0, whole-row channels, the
# partitions on the row grid with their pins on the top's tracks, the queue
# in its fence
check-sp-top-layout: $(SP_TOP)/place.odb $(SP_TOP)/final.odb
	@status=0; for stage in place final; do \
		$(sp_top_env) DATABASE=$(SP_TOP)/$$stage.odb $(ROUTER) -exit flow/checks/layout_check.tcl || status=1; \
		$(sp_top_env) DATABASE=$(SP_TOP)/$$stage.odb $(ROUTER) -exit flow/sp_top/outline_check.tcl || status=1; \
	done; exit $$status

# Slack of the plan's paths, the SRAM clock advance and the east queue's
# paths at the slow corner, on the routed top
check-sp-top-paths: $(SP_TOP)/final.spef
	@status=0; \
	$(sp_top_env) CORNERS=slow_1p08V_125C $(layout_run) checks/path_table.tcl > $(SP_TOP)/paths.log 2>&1 || status=1; \
	grep -h '^PATHS' $(SP_TOP)/paths.log || status=1; \
	$(sp_top_env) CORNERS=slow_1p08V_125C $(layout_run) flow/sp_top/paths.tcl > $(SP_TOP)/sp_paths.log 2>&1 \
		|| status=1; \
	grep -h '^PATHS' $(SP_TOP)/sp_paths.log || status=1; \
	exit $$status

# Clock tree of the top: cells, capacitance, the registers' arrivals, the
# SRAM clock advance per SRAM and the hold cells, at the typical corner on
# the activity of sign-off's whole run
SP_TOP_ACTIVITY ?= $(BUILD)/signoff/qte_top_sp/activity/activity.tcl

sp-top-clock-report: $(SP_TOP)/final.spef
	@mkdir -p $(SP_TOP_CHECK_DIR)/clock
	$(sp_top_env) DATABASE=$(SP_TOP)/final.odb SPEF=final ACTIVITY=$(SP_TOP_ACTIVITY) \
		CORNERS='slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C' \
		$(layout_run) flow/lp/clock_report.tcl > $(SP_TOP_CHECK_DIR)/clock/qte_top_sp.log 2>&1 \
		|| { tail -n 5 $(SP_TOP_CHECK_DIR)/clock/qte_top_sp.log; exit 1; }
	@grep -h -E '^(clock cells|clock capacitance|register clock|SRAM clock|partition clock|power|slack|hold cells)' \
		$(SP_TOP_CHECK_DIR)/clock/qte_top_sp.log

# Sign-off of the top, on release 4.0's partition and its whole run
signoff-qte_top_sp: $(SP_TOP)/final.def $(SP_TOP)/final.gds $(SP_TOP_NETLIST) $(SP_DIR)/ref_sky130/synth.v \
		$(BUILD)/signoff/qte_trial_sp/report.json
	signoff run signoff/qte_top_sp.toml -j $(THREADS) $(SIGNOFF_FLAGS)
