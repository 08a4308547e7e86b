# Release 2.2: low-power revision of the 135 MHz part, a full-layer
# revision of release 2.1 with release 2.1's function
# The top's clock gates are one patch in eco/, applied to a copy of release
# 2.1's sources. The partition keeps release 2.1's RTL and gets a layout of
# its own. Every result stands in $(LP_DIR), one folder a level, so the top
# finds the partition's views where the layout scripts look.

LP_PATCH := eco/release-2.2.patch
LP_DIR := $(BUILD)/lp
LP_SRC := $(LP_DIR)/src
LP_TOP_RTL := $(addprefix $(LP_SRC)/,$(TOP_RTL))
LP_TRIAL_RTL := $(addprefix $(LP_SRC)/,$(TRIAL_RTL))
LP_SKY130_RTL := $(addprefix $(LP_SRC)/,$(SKY130_RTL))
LP_BENCH_FILES := $(addprefix $(LP_SRC)/,$(BENCH_FILES))
LP_DESIGN := designs/qte_top_lp.json
LP_HANDOFF_DIR := $(BUILD)/handoff-2.2
LP_CHECK_DIR := $(BUILD)/checks/lp

.PHONY: lp-src lp-synth lp-bench lp-layout lp-placed-views

# Patched sources: release 2.1's copy, then the revision's patch
$(LP_DIR)/src.digest: $(RELEASE_21_SRC)/applied FORCE
	$(call digest,$(RELEASE_21_SRC)/applied $(LP_PATCH) $(sort $(shell find $(RELEASE_21_SRC) -type f -name '*.sv')),)

$(LP_SRC)/applied: $(LP_DIR)/src.digest
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r $(RELEASE_21_SRC)/rtl $(RELEASE_21_SRC)/tb $(RELEASE_21_SRC)/tests $(LP_SRC)/
	patch --quiet --batch -p1 -d $(LP_SRC) < $(LP_PATCH)
	touch $@

lp-src: $(LP_SRC)/applied

# Synthesis at the grade's constraints, and the sky130 reference
$(LP_DIR)/qte_trial/synth.digest: $(LP_SRC)/applied FORCE
	$(call digest,$(LP_TRIAL_RTL) constraints/qte_trial.sdc constraints/qte_trial_135.func.sdc \
		$(SYNTH_SCRIPT),$(TOOL_VERSIONS) $(SYNTH_THREADS))

$(LP_DIR)/qte_top/synth.digest: $(LP_SRC)/applied FORCE
	$(call digest,$(LP_TOP_RTL) constraints/qte_top.sdc constraints/qte_top_135.func.sdc \
		$(SYNTH_SCRIPT),$(TOOL_VERSIONS) $(SYNTH_THREADS))

$(LP_DIR)/ref_sky130/synth.digest: $(LP_SRC)/applied FORCE
	$(call digest,$(LP_SKY130_RTL) constraints/qte_top.sdc constraints/qte_top_135.func.sdc \
		$(SYNTH_SCRIPT),$(TOOL_VERSIONS) $(SYNTH_THREADS))

$(LP_DIR)/qte_trial/synth.v: $(LP_DIR)/qte_trial/synth.digest
	$(call synthesize,qte_trial,ihp,constraints/qte_trial_135.func.sdc,-stages,$(LP_TRIAL_RTL))
	@grep -h '\[FLOW-04[0-2]\]' $(@D)/synth.log

$(LP_DIR)/qte_top/synth.v: $(LP_DIR)/qte_top/synth.digest
	$(call synthesize,qte_top,ihp,constraints/qte_top_135.func.sdc,-blackbox qte_trial,$(LP_TOP_RTL))
	@grep -h '\[FLOW-04[0-2]\]' $(@D)/synth.log

$(LP_DIR)/ref_sky130/synth.v: $(LP_DIR)/ref_sky130/synth.digest
	$(call synthesize,qte_top,sky130,constraints/qte_top_135.func.sdc,,$(LP_SKY130_RTL))
	@grep -h '\[FLOW-04[0-2]\]' $(@D)/synth.log

lp-synth: $(LP_DIR)/qte_trial/synth.v $(LP_DIR)/qte_top/synth.v $(LP_DIR)/ref_sky130/synth.v

# Release 2.1's bench, unchanged, on the revision's RTL
# Each run gets the grade's period after its own plusargs, as sign-off adds
# it, so a run that sets its own period keeps it.
LP_BENCH_DIR := $(LP_DIR)/bench

lp-bench: $(LP_SRC)/applied
	@mkdir -p $(LP_BENCH_DIR)
	@$(PYTHON) -c 'import json, sys; \
		runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
		json.dump({"generated": "by flow/release_2.2.mk from " + sys.argv[1], \
			"bench": {"plusargs": [run + " +period_ns=" + sys.argv[2] for run in runs]}}, sys.stdout, indent=2)' \
		$(LP_DESIGN) $(GRADE_PERIOD) > $(LP_BENCH_DIR)/runs.json
	$(MAKE) --no-print-directory bench BENCH_DESIGN=$(LP_BENCH_DIR)/runs.json BENCH_DIR=$(LP_BENCH_DIR) \
		BENCH_FILES="$(LP_BENCH_FILES)" TOP_RTL="$(LP_TOP_RTL)"

# Layout
# Both levels read the settings of qte_trial_lp and qte_top_lp. The stages
# are the grade's, but for the clock tree, which is built for power.
LP_CTS_SCRIPT ?= flow/lp/cts.tcl

lp_env = LEVEL=$(1)_lp OUT_DIR=$(LP_DIR)/$(1) NETLIST=$(LP_DIR)/$(1)/synth.v \
	SDC=constraints/$(1)_135.func.sdc BLOCK_DIR=$(LP_DIR) THREADS=$(LAYOUT_THREADS) \
	CELL_DIR=$(CELL_DIR) SRAM_DIR=$(SRAM_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	ROUTER_HOOKS=$(ROUTER_HOOKS) RELEASED_TOP=$(RELEASED_TOP)

common_qte_trial_lp := $(common_qte_trial_135) flow/trial_lp/settings.tcl
common_qte_top_lp := $(common_qte_top_135) flow/top_lp/settings.tcl

lp_partition_lef := $(LP_DIR)/qte_trial/qte_trial.lef
lp_partition_libs := $(foreach corner,$(PARTITION_CORNERS),$(LP_DIR)/qte_trial/qte_trial_$(corner).lib)

# $(call lp_stage,LEVEL,STAGE,INPUTS,SCRIPT)
define lp_stage
$(LP_DIR)/$(1)/$(2).digest: $(3) FORCE
	$$(call digest,$(3) $(4) $$(common_$(1)_lp),$$(TOOL_VERSIONS) $$(LAYOUT_THREADS) $$(CELL_DIR) $$(SRAM_DIR))

$(LP_DIR)/$(1)/$(2).odb: $(LP_DIR)/$(1)/$(2).digest
	$$(call lp_env,$(1)) $$(layout_run) $(4) > $(LP_DIR)/$(1)/$(2).log 2>&1 \
		|| { tail -n 20 $(LP_DIR)/$(1)/$(2).log; exit 1; }
endef

# Routing, then antenna repair, as for the grade
define lp_route_stage
$(LP_DIR)/$(1)/route.digest: $(LP_DIR)/$(1)/groute.odb FORCE
	$$(call digest,$(LP_DIR)/$(1)/groute.odb flow/route.tcl flow/antenna_check.tcl flow/antenna_repair.tcl \
		flow/read_views.tcl $$(common_$(1)_lp),$$(TOOL_VERSIONS) $$(LAYOUT_THREADS) $$(CELL_DIR) $$(SRAM_DIR) \
		$$(shell openroad -version 2>&1 | head -n 1))

$(LP_DIR)/$(1)/route.odb: $(LP_DIR)/$(1)/route.digest
	$$(call lp_env,$(1)) $$(layout_run) flow/route.tcl > $(LP_DIR)/$(1)/route.log 2>&1 \
		|| { tail -n 20 $(LP_DIR)/$(1)/route.log; exit 1; }
	mv $(LP_DIR)/$(1)/route.odb $(LP_DIR)/$(1)/routed.odb
	mv $(LP_DIR)/$(1)/route.def $(LP_DIR)/$(1)/routed.def
	$$(call lp_env,$(1)) DEF=$(LP_DIR)/$(1)/routed.def REPORT=$(LP_DIR)/$(1)/routed_antenna.rpt \
		$$(EXTRACT_RUN) flow/antenna_check.tcl > $(LP_DIR)/$(1)/routed_antenna.log 2>&1
	if grep -q VIOLATED $(LP_DIR)/$(1)/routed_antenna.rpt; then \
		$$(call lp_env,$(1)) ROUTED=$(LP_DIR)/$(1)/routed.odb REPORT=$(LP_DIR)/$(1)/routed_antenna.rpt \
			$$(layout_run) flow/antenna_repair.tcl > $(LP_DIR)/$(1)/antenna_repair.log 2>&1 \
			|| { tail -n 20 $(LP_DIR)/$(1)/antenna_repair.log; exit 1; }; \
	else cp $(LP_DIR)/$(1)/routed.odb $(LP_DIR)/$(1)/route.odb; \
		cp $(LP_DIR)/$(1)/routed.def $(LP_DIR)/$(1)/route.def; fi
	$$(call lp_env,$(1)) DEF=$(LP_DIR)/$(1)/route.def REPORT=$(LP_DIR)/$(1)/route_antenna.rpt \
		$$(EXTRACT_RUN) flow/antenna_check.tcl > $(LP_DIR)/$(1)/route_antenna.log 2>&1
	grep -h 'ANT-000[12]' $(LP_DIR)/$(1)/routed_antenna.log $(LP_DIR)/$(1)/route_antenna.log
	! grep -q VIOLATED $(LP_DIR)/$(1)/route_antenna.rpt
endef

# Partition
$(eval $(call lp_stage,qte_trial,floorplan,$(LP_DIR)/qte_trial/synth.v flow/trial/pdn.tcl flow/scan_swap.tcl flow/spare_cells.tcl,flow/trial_135/floorplan.tcl))
$(eval $(call lp_stage,qte_trial,place,$(LP_DIR)/qte_trial/floorplan.odb flow/scan_stitch.tcl,flow/place.tcl))
$(eval $(call lp_stage,qte_trial,cts,$(LP_DIR)/qte_trial/place.odb,$(LP_CTS_SCRIPT)))
$(eval $(call lp_stage,qte_trial,groute,$(LP_DIR)/qte_trial/cts.odb,flow/groute.tcl))
$(eval $(call lp_route_stage,qte_trial))
$(eval $(call lp_stage,qte_trial,final,$(LP_DIR)/qte_trial/route.odb,flow/final.tcl))

# Partition views, each timing view in a session of its own
$(LP_DIR)/qte_trial/views.digest: $(LP_DIR)/qte_trial/final.odb \
		$(foreach corner,$(PARTITION_CORNERS),$(LP_DIR)/qte_trial/final_$(corner).spef) FORCE
	$(call digest,$(LP_DIR)/qte_trial/final.odb \
		$(foreach corner,$(PARTITION_CORNERS),$(LP_DIR)/qte_trial/final_$(corner).spef) flow/abstract.tcl \
		flow/timing_view.tcl $(common_qte_trial_lp),$(TOOL_VERSIONS) $(PARTITION_CORNERS))

$(lp_partition_lef) $(lp_partition_libs) &: $(LP_DIR)/qte_trial/views.digest
	$(call lp_env,qte_trial) $(layout_run) flow/abstract.tcl > $(LP_DIR)/qte_trial/abstract.log 2>&1
	for corner in $(PARTITION_CORNERS); do \
		$(call lp_env,qte_trial) CORNERS=$$corner $(layout_run) \
			flow/timing_view.tcl > $(LP_DIR)/qte_trial/view_$$corner.log 2>&1 || exit 1; \
	done

# Top, on the partition's views
$(eval $(call lp_stage,qte_top,floorplan,$(LP_DIR)/qte_top/synth.v $(lp_partition_lef) $(RELEASED_TOP) flow/top/pdn.tcl flow/scan_swap.tcl flow/spare_cells.tcl,flow/top_135/floorplan.tcl))
$(eval $(call lp_stage,qte_top,place,$(LP_DIR)/qte_top/floorplan.odb $(lp_partition_libs) flow/scan_stitch.tcl,flow/place.tcl))
$(eval $(call lp_stage,qte_top,cts,$(LP_DIR)/qte_top/place.odb,$(LP_CTS_SCRIPT)))
$(eval $(call lp_stage,qte_top,groute,$(LP_DIR)/qte_top/cts.odb,flow/groute.tcl))
$(eval $(call lp_route_stage,qte_top))
$(eval $(call lp_stage,qte_top,final,$(LP_DIR)/qte_top/route.odb $(LP_DIR)/qte_trial/final.gds,flow/final.tcl))

$(LP_DIR)/%/place.v: $(LP_DIR)/%/place.odb
	@test -f $@

$(LP_DIR)/%/final.def $(LP_DIR)/%/final.gds $(LP_DIR)/%/final.v: $(LP_DIR)/%/final.odb
	@test -f $@

# Parasitics of each corner
define lp_extract
$(LP_DIR)/$(1)/extract.digest: $(LP_DIR)/$(1)/final.odb FORCE
	$$(call digest,$(LP_DIR)/$(1)/final.odb flow/extract.tcl $$(common_$(1)_lp),$$(TOOL_VERSIONS) \
		$$(shell openroad -version 2>&1 | head -n 1))

$(LP_DIR)/$(1)/final.spef $(foreach corner,$(PARTITION_CORNERS),$(LP_DIR)/$(1)/final_$(corner).spef) &: \
		$(LP_DIR)/$(1)/extract.digest
	$$(call lp_env,$(1)) $$(EXTRACT_RUN) flow/extract.tcl > $(LP_DIR)/$(1)/extract.log 2>&1 \
		|| { tail -n 20 $(LP_DIR)/$(1)/extract.log; exit 1; }
endef

$(foreach level,qte_trial qte_top,$(eval $(call lp_extract,$(level))))

# Pictures: the routed level, its clock tree, and the spare cells alone;
# spare cell lists
$(LP_DIR)/%/final.png: $(LP_DIR)/%/final.odb flow/picture.tcl
	$(call lp_env,$*) STAGE=final QT_QPA_PLATFORM=offscreen $(PICTURE) -exit flow/picture.tcl \
		> $(LP_DIR)/$*/picture.log 2>&1

$(LP_DIR)/%/clock.png: $(LP_DIR)/%/final.odb flow/lp/clock_picture.tcl
	$(call lp_env,$*) QT_QPA_PLATFORM=offscreen $(PICTURE) -exit flow/lp/clock_picture.tcl \
		> $(LP_DIR)/$*/clock_picture.log 2>&1

$(LP_DIR)/%/spares.png: $(LP_DIR)/%/final.def flow/spare_picture.tcl
	$(call lp_env,$*) QT_QPA_PLATFORM=offscreen $(PICTURE) -exit flow/spare_picture.tcl \
		> $(LP_DIR)/$*/spare_picture.log 2>&1

$(LP_DIR)/%/spare_cells.txt: $(LP_DIR)/%/final.def flow/spare_list.py
	$(PYTHON) flow/spare_list.py $< > $@

lp_level = $(LP_DIR)/$(1)/final.odb $(LP_DIR)/$(1)/final.spef $(LP_DIR)/$(1)/final.png \
	$(LP_DIR)/$(1)/clock.png $(LP_DIR)/$(1)/spares.png $(LP_DIR)/$(1)/spare_cells.txt

lp-layout: $(call lp_level,qte_trial) $(lp_partition_lef) $(lp_partition_libs) $(call lp_level,qte_top)

# Views of the placed partition, for the early checks of the tops on it
lp-placed-views: $(LP_DIR)/qte_trial/place.odb flow/placed_views.tcl
	$(call placed_views,$(call lp_env,qte_trial),$(LP_DIR)/qte_trial)

# Floorplan, scan and utilization targets of both levels, at the first
# placement and on the final layout
check-lp-layout: $(LP_DIR)/qte_trial/place.odb $(LP_DIR)/qte_top/place.odb
	@status=0; for stage in place final; do \
		$(call lp_env,qte_trial) DATABASE=$(LP_DIR)/qte_trial/$$stage.odb \
			$(ROUTER) -exit flow/checks/layout_check.tcl || status=1; \
		$(call lp_env,qte_top) DATABASE=$(LP_DIR)/qte_top/$$stage.odb \
			$(ROUTER) -exit flow/checks/layout_check.tcl || status=1; \
	done; exit $$status

# Hand-off views of release 2.2, with both levels' spare cell lists
LP_HANDOFF_VARS := HANDOFF_DIR=$(LP_HANDOFF_DIR) HANDOFF_TOP=$(LP_DIR)/qte_top \
	HANDOFF_PARTITION=$(LP_DIR)/qte_trial HANDOFF_REF=$(LP_DIR)/ref_sky130 \
	HANDOFF_CHECK_DIR=$(LP_CHECK_DIR)/handoff \
	HANDOFF_ENV_EXTRA='LEVEL=qte_top_lp BLOCK_DIR=$(LP_DIR) SDC=constraints/qte_top_135.func.sdc' \
	HANDOFF_INPUTS_EXTRA='$(common_qte_top_lp)' \
	HANDOFF_SDC_qte_top_func=constraints/qte_top_135.func.sdc \
	HANDOFF_SDC_qte_trial_func=constraints/qte_trial_135.func.sdc \
	HANDOFF_EXTRA='$(LP_HANDOFF_DIR)/qte_top_spare_cells.txt $(LP_HANDOFF_DIR)/qte_trial_spare_cells.txt'

$(LP_HANDOFF_DIR)/%_spare_cells.txt: $(LP_DIR)/%/spare_cells.txt
	@mkdir -p $(@D)
	cp $< $@

lp-handoff: lp-layout $(LP_DIR)/ref_sky130/synth.v
	$(MAKE) --no-print-directory handoff $(LP_HANDOFF_VARS)

check-lp-handoff-timing:
	$(MAKE) --no-print-directory check-handoff-timing $(LP_HANDOFF_VARS)

# Pins, pin order and outline of release 2.2 must be those of release 2.1,
# which kept release 2.0's by its frozen check.
check-lp-handoff-pins:
	@$(PYTHON) checks/handoff_pins.py $(GRADE_HANDOFF_DIR) $(LP_HANDOFF_DIR) qte_top

# RTL identity of the patched copy between the kits, from its own root
check-lp-rtl-identity: $(LP_SRC)/applied
	@$(call check_inputs,$(LP_DIR)/qte_top/synth.digest $(LP_DIR)/ref_sky130/synth.digest \
		$(LP_DIR)/qte_trial/synth.digest)
	@cd $(LP_SRC) && $(PYTHON) $(CURDIR)/checks/rtl_identity.py --ihp $(TOP_RTL) --sky130 $(SKY130_RTL) \
		--partition $(TRIAL_RTL) --recorded ihp:$(abspath $(LP_DIR)/qte_top/synth.digest) \
		--recorded sky130:$(abspath $(LP_DIR)/ref_sky130/synth.digest) \
		--recorded partition:$(abspath $(LP_DIR)/qte_trial/synth.digest)

# The partition's RTL is release 2.1's: its files in the revision's copy
# must equal release 2.1's, byte for byte.
check-lp-partition-rtl: $(LP_SRC)/applied $(RELEASE_21_SRC)/applied
	@for file in $(TRIAL_RTL); do cmp $(RELEASE_21_SRC)/$$file $(LP_SRC)/$$file || exit 1; done
	@echo "PASS the partition's $(words $(TRIAL_RTL)) source files equal release 2.1's"

# Builds under check
LP_CHECK_VARS := NETLISTS_ihp="$(LP_DIR)/qte_top/synth.v $(LP_DIR)/qte_trial/synth.v" \
	NETLISTS_sky130=$(LP_DIR)/ref_sky130/synth.v \
	LAYOUT_DB_qte_top=$(LP_DIR)/qte_top/final.odb LAYOUT_DB_qte_trial=$(LP_DIR)/qte_trial/final.odb \
	FLAT_NETLIST_qte_top=$(LP_DIR)/qte_top/final.v FLAT_NETLIST_qte_trial=$(LP_DIR)/qte_trial/final.v \
	FLAT_SPEF_qte_top=$(LP_DIR)/qte_top/final.spef FLAT_SPEF_qte_trial=$(LP_DIR)/qte_trial/final.spef \
	FLAT_SPEF_qte_top_slow=$(LP_DIR)/qte_top/final_slow_1p08V_125C.spef \
	FLAT_SPEF_qte_top_fast=$(LP_DIR)/qte_top/final_fast_1p32V_m40C.spef \
	FLAT_SPEF_qte_trial_slow=$(LP_DIR)/qte_trial/final_slow_1p08V_125C.spef \
	FLAT_SPEF_qte_trial_fast=$(LP_DIR)/qte_trial/final_fast_1p32V_m40C.spef \
	FLAT_CONSTRAINTS_func=constraints/qte_top_135.func.sdc \
	ANTENNA_GDS_qte_top=$(LP_DIR)/qte_top/final.gds ANTENNA_GDS_qte_trial=$(LP_DIR)/qte_trial/final.gds \
	CELL_DB_qte_top=$(LP_DIR)/qte_top/final.odb CELL_DB_qte_trial=$(LP_DIR)/qte_trial/final.odb \
	CELL_NETLIST_qte_top=$(LP_DIR)/qte_top/synth.v CELL_NETLIST_qte_trial=$(LP_DIR)/qte_trial/synth.v

# Port traces at the grade's period through every run of release 2.1's
# bench, the design file's and the misaddressed ones, where the sky130
# reference and both IHP netlists of the revision must agree with release
# 2.1's RTL
LP_PORT_VARS := BENCH_FILES="$(LP_BENCH_FILES)" PORT_PERIOD=+period_ns=$(GRADE_PERIOD) \
	TOP_RTL="$(RELEASE_21_TOP_RTL)" PORT_BUILDS='rtl sky130 ihp layout'

check-lp-ports: $(LP_SRC)/applied $(RELEASE_21_SRC)/applied
	@status=0; \
	$(MAKE) --no-print-directory check-ports $(LP_CHECK_VARS) $(LP_PORT_VARS) \
		CHECK_DIR=$(LP_CHECK_DIR) PORT_DESIGN=$(LP_DESIGN) || status=1; \
	$(MAKE) --no-print-directory check-ports $(LP_CHECK_VARS) $(LP_PORT_VARS) \
		CHECK_DIR=$(LP_CHECK_DIR)/misaddressed PORT_DESIGN=$(RELEASE_21_MISADDRESSED) || status=1; \
	exit $$status

# The project's own checks on release 2.2, in $(LP_CHECK_DIR): four-state
# simulation, scan shift through every chain, flat timing with the
# revision's partitions, the stricter antenna check of both levels' GDS and
# the cell classes.
check-lp-own: $(LP_SRC)/applied
	$(MAKE) --no-print-directory -k check-xcheck check-scan check-flat-timing check-antenna cell-classes \
		$(LP_CHECK_VARS) CHECK_DIR=$(LP_CHECK_DIR) TOP_RTL="$(LP_TOP_RTL)"

# Slack of the paths that the plan's period table names, and the SRAM clock
# advance, at the slow corner of each level
check-lp-paths:
	@status=0; for level in qte_trial qte_top; do \
		$(call lp_env,$$level) LEVEL=$${level}_lp SDC=constraints/$${level}_135.func.sdc \
			CORNERS=slow_1p08V_125C OUT_DIR=$(LP_DIR)/$$level \
			$(layout_run) checks/path_table.tcl > $(LP_DIR)/$$level/paths.log 2>&1 || status=1; \
		echo "$$level:"; grep -h '^PATHS' $(LP_DIR)/$$level/paths.log || status=1; \
	done; exit $$status

# Sign-off of the revision, partition before top
signoff-qte_trial_lp: $(LP_DIR)/qte_trial/final.def $(LP_DIR)/qte_trial/final.gds $(LP_DIR)/qte_trial/synth.v
	signoff run signoff/qte_trial_lp.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-qte_top_lp: $(LP_DIR)/qte_top/final.def $(LP_DIR)/qte_top/final.gds $(LP_DIR)/qte_top/synth.v \
		$(LP_DIR)/ref_sky130/synth.v
	signoff run signoff/qte_top_lp.toml -j $(THREADS) $(SIGNOFF_FLAGS)

lp-release:
	signoff run signoff/qte_trial_lp.toml -j $(THREADS) --release --out $(BUILD)/signoff/qte_trial_lp.release
	signoff run signoff/qte_top_lp.toml -j $(THREADS) --release --out $(BUILD)/signoff/qte_top_lp.release

# Power
# Sign-off gives the typical figure alone at these levels, so both
# corners, the breakdown by class and unit, and the partition with each
# instance's own activity come from the project's scripts, on sign-off's
# activity and on the same workload. Release 2.1's figures are made the same
# way, to stand beside them.
LP_POWER_DIR := $(BUILD)/power/2.2
RELEASE_21_POWER_DIR := $(BUILD)/power/2.1

LP_POWER_VARS := POWER_CORNER_DIR=$(LP_POWER_DIR) POWER_PARTITION_DIR=$(LP_DIR)/qte_trial \
	POWER_TOP_DIR=$(LP_DIR)/qte_top \
	POWER_PARTITION_ACTIVITY=$(BUILD)/signoff/qte_trial_lp/activity/activity.tcl \
	POWER_TOP_ACTIVITY=$(BUILD)/signoff/qte_top_lp/activity/activity.tcl \
	POWER_DESIGN=$(LP_DESIGN) POWER_SOURCES=$(LP_SRC)
RELEASE_21_POWER_VARS := POWER_CORNER_DIR=$(RELEASE_21_POWER_DIR)

.PHONY: lp-power lp-power-2.1 lp-power-units

lp-power: $(LP_SRC)/applied
	$(MAKE) --no-print-directory power-instances $(LP_POWER_VARS)

lp-power-2.1: $(RELEASE_21_SRC)/applied
	$(MAKE) --no-print-directory power-instances $(RELEASE_21_POWER_VARS)

# Breakdown by class and unit of both levels, from sign-off's own runs
lp_units = $(MAKE) --no-print-directory $(BUILD)/power/units/$(1).txt NETLIST=$(2)/final.v \
	POWER_TSV=$(BUILD)/signoff/$(3)/power/instances.tsv REPORT=$(BUILD)/signoff/$(3)/report.json \
	POWER_UNITS_OPTIONS=--unloaded $(4)

lp-power-units:
	$(call lp_units,qte_trial_lp,$(LP_DIR)/qte_trial,qte_trial_lp,)
	$(call lp_units,qte_top_lp,$(LP_DIR)/qte_top,qte_top_lp, \
		PARTITION_REPORTS=qte_trial=$(BUILD)/signoff/qte_trial_lp/report.json)

# Clock trees of both levels on their routed layouts and extracted
# parasitics: cells, capacitance, insertion delay, the SRAM clock advance
# per SRAM and the level buffer captures fed straight from their SRAM
# (the design review, finding PR-4)
lp_clock_report = $(call lp_env,$(1)) LEVEL=$(2) BLOCK_DIR=$(3) DATABASE=$(4)/final.odb SPEF=final \
	SDC=constraints/$(1)_135.func.sdc ACTIVITY=$(BUILD)/signoff/$(5)/activity/activity.tcl \
	CORNERS='slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C' \
	$(layout_run) flow/lp/clock_report.tcl > $(LP_CHECK_DIR)/clock/$(5).log 2>&1 \
	|| { tail -n 5 $(LP_CHECK_DIR)/clock/$(5).log; exit 1; }

lp-clock-report:
	@mkdir -p $(LP_CHECK_DIR)/clock
	$(call lp_clock_report,qte_trial,qte_trial_lp,$(LP_DIR),$(LP_DIR)/qte_trial,qte_trial_lp)
	$(call lp_clock_report,qte_top,qte_top_lp,$(LP_DIR),$(LP_DIR)/qte_top,qte_top_lp)
	@for name in qte_trial_lp qte_top_lp; do echo "$$name:"; \
		grep -h -E '^(clock cells|clock capacitance|register clock|SRAM clock|partition clock|level buffer|power|slack|hold cells)' \
			$(LP_CHECK_DIR)/clock/$$name.log | sed 's/^/  /'; done

# Release 2.2's stages of make signoff, which runs them after release
# 2.0's, so release 2.0's hand-off is there to compare pins with. make
# signoff-2.2 runs them alone, on the results of the earlier releases'
# stages. The power stages read the whole runs' activity.
RELEASE_22_STAGES := lp-synth lp-bench lp-layout lp-handoff check-lp-handoff-timing \
	signoff-qte_trial_lp signoff-qte_top_lp lp-power lp-power-units lp-clock-report \
	check-lp-partition-rtl check-lp-rtl-identity check-lp-ports check-lp-handoff-pins check-lp-own \
	check-lp-layout check-lp-paths power-units-selftest lp-review-bench

signoff-2.2:
	$(call run_stages,$(RELEASE_22_STAGES),$(BUILD)/signoff_stages_2.2.txt)

# Downsizing after routing, as tried on the revision's routed top: the
# routed database is copied into a folder of its own, cells on paths with
# 0.3 ns of setup slack or more are made smaller, the changed nets are
# routed again and sign-off's power and slack judge the result. It saved
# 0.05 mW for 0.31 ns of setup slack, so the release does not take it
# (release 2.2's record, section Measures).
LP_RECOVER_DIR := $(LP_DIR)/recover

lp-recover-trial: $(LP_DIR)/qte_top/route.odb $(lp_partition_lef) $(lp_partition_libs) $(LP_DIR)/qte_trial/final.gds
	rm -rf $(LP_RECOVER_DIR) && mkdir -p $(LP_RECOVER_DIR)/qte_top
	cp -r $(LP_DIR)/qte_trial $(LP_RECOVER_DIR)/
	cp $(LP_DIR)/qte_top/synth.v $(LP_RECOVER_DIR)/qte_top/
	cp $(LP_DIR)/qte_top/route.odb $(LP_RECOVER_DIR)/qte_top/unrecovered.odb
	printf 'set recover_percent 100\nset recover_setup_margin 0.3\nsource flow/lp/recover.tcl\n' \
		> $(LP_RECOVER_DIR)/recover.tcl
	$(call lp_env,qte_top) OUT_DIR=$(LP_RECOVER_DIR)/qte_top BLOCK_DIR=$(LP_RECOVER_DIR) \
		$(layout_run) $(LP_RECOVER_DIR)/recover.tcl > $(LP_RECOVER_DIR)/qte_top/recover.log 2>&1 \
		|| { tail -n 20 $(LP_RECOVER_DIR)/qte_top/recover.log; exit 1; }
	$(call lp_env,qte_top) OUT_DIR=$(LP_RECOVER_DIR)/qte_top BLOCK_DIR=$(LP_RECOVER_DIR) \
		$(layout_run) flow/final.tcl > $(LP_RECOVER_DIR)/qte_top/final.log 2>&1 \
		|| { tail -n 20 $(LP_RECOVER_DIR)/qte_top/final.log; exit 1; }
	signoff run signoff/qte_top_lp.toml -j $(THREADS) --only power,slack,electrical -D revision=lp/recover \
		--out $(BUILD)/signoff/qte_top_lp.recover

# Placed cells by class of release 2.1's top, beside release 2.2's from
# make check-lp-own (release 2.1's partition is release 2.0's, whose classes
# release 2.0's checks give). The ECO's cells are release 2.0's, so they
# are classed against release 2.0's synthesis.
lp-cells-2.1:
	$(MAKE) --no-print-directory cell-classes CHECK_DIR=$(LP_CHECK_DIR)/cells-2.1 CELL_LEVELS=qte_top \
		CELL_DB_qte_top=$(RELEASE_21_TOP)/final.odb CELL_NETLIST_qte_top=$(GRADE_DIR)/qte_top/synth.v
