# Release 2.0: the 135 MHz grade, a new layout of both levels with release
# 1.1's function
# Its sources are release 1.1's patched copy with the grade's own changes,
# kept as one patch in grade/ and applied to a copy under the build folder.
# Every result of the grade stands in $(GRADE_DIR), one folder a level, so
# the top finds the partition's views where the layout scripts look.

GRADE_PATCH := grade/release-2.0.patch
GRADE_DIR := $(BUILD)/135
GRADE_SRC := $(GRADE_DIR)/src
GRADE_TOP_RTL := $(addprefix $(GRADE_SRC)/,$(TOP_RTL))
GRADE_TRIAL_RTL := $(addprefix $(GRADE_SRC)/,$(TRIAL_RTL))
GRADE_SKY130_RTL := $(addprefix $(GRADE_SRC)/,$(SKY130_RTL))
GRADE_BENCH_FILES := $(addprefix $(GRADE_SRC)/,$(BENCH_FILES))
GRADE_HANDOFF_DIR := $(BUILD)/handoff-2.0
GRADE_CHECK_DIR := $(BUILD)/checks/135
GRADE_PERIOD := 7.407

.PHONY: grade-src grade-synth grade-layout grade-handoff grade-checks signoff-qte_trial_135 signoff-qte_top_135 \
	check-grade-constraints check-grade-constraints-selftest check-grade-rtl-identity check-grade-ports \
	check-grade-handoff-pins check-grade-handoff-timing check-grade-own check-grade-layout check-grade-paths grade-release grade-power-slow \
	grade-review-bench check-grade-placed-trial grade-placed-views

# Patched sources: release 1.1's copy, then the grade's patch
$(GRADE_DIR)/src.digest: $(ECO_SRC)/applied FORCE
	$(call digest,$(ECO_SRC)/applied $(GRADE_PATCH) $(sort $(shell find $(ECO_SRC) -type f -name '*.sv')),)

$(GRADE_SRC)/applied: $(GRADE_DIR)/src.digest
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests $(GRADE_SRC)/
	patch --quiet --batch -p1 -d $(GRADE_SRC) < $(GRADE_PATCH)
	touch $@

grade-src: $(GRADE_SRC)/applied

# Synthesis at the grade's period, and the sky130 reference
$(GRADE_DIR)/qte_trial/synth.digest: $(GRADE_SRC)/applied FORCE
	$(call digest,$(GRADE_TRIAL_RTL) constraints/qte_trial.sdc constraints/qte_trial_135.func.sdc \
		$(SYNTH_SCRIPT),$(TOOL_VERSIONS) $(SYNTH_THREADS))

$(GRADE_DIR)/qte_top/synth.digest: $(GRADE_SRC)/applied FORCE
	$(call digest,$(GRADE_TOP_RTL) constraints/qte_top.sdc constraints/qte_top_135.func.sdc \
		$(SYNTH_SCRIPT),$(TOOL_VERSIONS) $(SYNTH_THREADS))

$(GRADE_DIR)/ref_sky130/synth.digest: $(GRADE_SRC)/applied FORCE
	$(call digest,$(GRADE_SKY130_RTL) constraints/qte_top.sdc constraints/qte_top_135.func.sdc \
		$(SYNTH_SCRIPT),$(TOOL_VERSIONS) $(SYNTH_THREADS))

$(GRADE_DIR)/qte_trial/synth.v: $(GRADE_DIR)/qte_trial/synth.digest
	$(call synthesize,qte_trial,ihp,constraints/qte_trial_135.func.sdc,-stages,$(GRADE_TRIAL_RTL))
	@grep -h '\[FLOW-04[0-2]\]' $(@D)/synth.log

$(GRADE_DIR)/qte_top/synth.v: $(GRADE_DIR)/qte_top/synth.digest
	$(call synthesize,qte_top,ihp,constraints/qte_top_135.func.sdc,-blackbox qte_trial,$(GRADE_TOP_RTL))
	@grep -h '\[FLOW-04[0-2]\]' $(@D)/synth.log

$(GRADE_DIR)/ref_sky130/synth.v: $(GRADE_DIR)/ref_sky130/synth.digest
	$(call synthesize,qte_top,sky130,constraints/qte_top_135.func.sdc,,$(GRADE_SKY130_RTL))
	@grep -h '\[FLOW-04[0-2]\]' $(@D)/synth.log

grade-synth: $(GRADE_DIR)/qte_trial/synth.v $(GRADE_DIR)/qte_top/synth.v $(GRADE_DIR)/ref_sky130/synth.v

# Layout
# The grade's levels read the settings of qte_trial_135 and qte_top_135,
# and the top copies its pins from release 1.1's routed DEF.
RELEASED_TOP := $(ECO_TOP)/final.def

grade_env = LEVEL=$(1)_135 OUT_DIR=$(GRADE_DIR)/$(1) NETLIST=$(GRADE_DIR)/$(1)/synth.v \
	SDC=constraints/$(1)_135.func.sdc BLOCK_DIR=$(GRADE_DIR) THREADS=$(LAYOUT_THREADS) \
	CELL_DIR=$(CELL_DIR) SRAM_DIR=$(SRAM_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	ROUTER_HOOKS=$(ROUTER_HOOKS) RELEASED_TOP=$(RELEASED_TOP) \
	$(if $(FINAL_INPUT_$(1)),FINAL_INPUT=$(FINAL_INPUT_$(1)))

common_qte_trial_135 := flow/setup.tcl $(ROUTER_HOOKS) flow/outline.tcl flow/trial/settings.tcl \
	flow/trial_135/settings.tcl constraints/qte_trial.sdc constraints/qte_trial_135.func.sdc
common_qte_top_135 := flow/setup.tcl $(ROUTER_HOOKS) flow/outline.tcl flow/top/settings.tcl \
	flow/top_135/settings.tcl constraints/qte_top.sdc constraints/qte_top_135.func.sdc

grade_partition_lef := $(GRADE_DIR)/qte_trial/qte_trial.lef
grade_partition_libs := $(foreach corner,$(PARTITION_CORNERS),$(GRADE_DIR)/qte_trial/qte_trial_$(corner).lib)

# $(call grade_stage,LEVEL,STAGE,INPUTS,SCRIPT), as layout_stage for the grade
define grade_stage
$(GRADE_DIR)/$(1)/$(2).digest: $(3) FORCE
	$$(call digest,$(3) $(4) $$(common_$(1)_135),$$(TOOL_VERSIONS) $$(LAYOUT_THREADS) $$(CELL_DIR) $$(SRAM_DIR))

$(GRADE_DIR)/$(1)/$(2).odb: $(GRADE_DIR)/$(1)/$(2).digest
	$$(call grade_env,$(1)) $$(layout_run) $(4) > $(GRADE_DIR)/$(1)/$(2).log 2>&1 \
		|| { tail -n 20 $(GRADE_DIR)/$(1)/$(2).log; exit 1; }
endef

# Routing, then antenna repair on the routed database
# The router's antenna check missed two violations at the grade's top that
# sign-off's check (OpenROAD's) found, so the routed DEF is checked in
# OpenROAD, the router puts a diode beside each reported pin and routes
# those nets again, and the check must then find nothing. The database
# before the repair stays as routed.odb.
define grade_route_stage
$(GRADE_DIR)/$(1)/route.digest: $(GRADE_DIR)/$(1)/groute.odb FORCE
	$$(call digest,$(GRADE_DIR)/$(1)/groute.odb flow/route.tcl flow/antenna_check.tcl flow/antenna_repair.tcl \
		flow/read_views.tcl $$(common_$(1)_135),$$(TOOL_VERSIONS) $$(LAYOUT_THREADS) $$(CELL_DIR) $$(SRAM_DIR) \
		$$(shell openroad -version 2>&1 | head -n 1))

$(GRADE_DIR)/$(1)/route.odb: $(GRADE_DIR)/$(1)/route.digest
	$$(call grade_env,$(1)) $$(layout_run) flow/route.tcl > $(GRADE_DIR)/$(1)/route.log 2>&1 \
		|| { tail -n 20 $(GRADE_DIR)/$(1)/route.log; exit 1; }
	mv $(GRADE_DIR)/$(1)/route.odb $(GRADE_DIR)/$(1)/routed.odb
	mv $(GRADE_DIR)/$(1)/route.def $(GRADE_DIR)/$(1)/routed.def
	$$(call grade_env,$(1)) DEF=$(GRADE_DIR)/$(1)/routed.def REPORT=$(GRADE_DIR)/$(1)/routed_antenna.rpt \
		$$(EXTRACT_RUN) flow/antenna_check.tcl > $(GRADE_DIR)/$(1)/routed_antenna.log 2>&1
	if grep -q VIOLATED $(GRADE_DIR)/$(1)/routed_antenna.rpt; then \
		$$(call grade_env,$(1)) ROUTED=$(GRADE_DIR)/$(1)/routed.odb REPORT=$(GRADE_DIR)/$(1)/routed_antenna.rpt \
			$$(layout_run) flow/antenna_repair.tcl > $(GRADE_DIR)/$(1)/antenna_repair.log 2>&1 \
			|| { tail -n 20 $(GRADE_DIR)/$(1)/antenna_repair.log; exit 1; }; \
	else cp $(GRADE_DIR)/$(1)/routed.odb $(GRADE_DIR)/$(1)/route.odb; \
		cp $(GRADE_DIR)/$(1)/routed.def $(GRADE_DIR)/$(1)/route.def; fi
	$$(call grade_env,$(1)) DEF=$(GRADE_DIR)/$(1)/route.def REPORT=$(GRADE_DIR)/$(1)/route_antenna.rpt \
		$$(EXTRACT_RUN) flow/antenna_check.tcl > $(GRADE_DIR)/$(1)/route_antenna.log 2>&1
	grep -h 'ANT-000[12]' $(GRADE_DIR)/$(1)/routed_antenna.log $(GRADE_DIR)/$(1)/route_antenna.log
	! grep -q VIOLATED $(GRADE_DIR)/$(1)/route_antenna.rpt
endef

# Partition
$(eval $(call grade_stage,qte_trial,floorplan,$(GRADE_DIR)/qte_trial/synth.v flow/trial/pdn.tcl flow/scan_swap.tcl flow/spare_cells.tcl,flow/trial_135/floorplan.tcl))
$(eval $(call grade_stage,qte_trial,place,$(GRADE_DIR)/qte_trial/floorplan.odb flow/scan_stitch.tcl,flow/place.tcl))
$(eval $(call grade_stage,qte_trial,cts,$(GRADE_DIR)/qte_trial/place.odb,flow/cts.tcl))
$(eval $(call grade_stage,qte_trial,groute,$(GRADE_DIR)/qte_trial/cts.odb,flow/groute.tcl))
$(eval $(call grade_route_stage,qte_trial))
$(eval $(call grade_stage,qte_trial,final,$(GRADE_DIR)/qte_trial/route.odb,flow/final.tcl))

# Partition views, each timing view in a session of its own
$(GRADE_DIR)/qte_trial/views.digest: $(GRADE_DIR)/qte_trial/final.odb \
		$(foreach corner,$(PARTITION_CORNERS),$(GRADE_DIR)/qte_trial/final_$(corner).spef) FORCE
	$(call digest,$(GRADE_DIR)/qte_trial/final.odb \
		$(foreach corner,$(PARTITION_CORNERS),$(GRADE_DIR)/qte_trial/final_$(corner).spef) flow/abstract.tcl \
		flow/timing_view.tcl $(common_qte_trial_135),$(TOOL_VERSIONS) $(PARTITION_CORNERS))

$(grade_partition_lef) $(grade_partition_libs) &: $(GRADE_DIR)/qte_trial/views.digest
	$(call grade_env,qte_trial) $(layout_run) flow/abstract.tcl > $(GRADE_DIR)/qte_trial/abstract.log 2>&1
	for corner in $(PARTITION_CORNERS); do \
		$(call grade_env,qte_trial) CORNERS=$$corner $(layout_run) \
			flow/timing_view.tcl > $(GRADE_DIR)/qte_trial/view_$$corner.log 2>&1 || exit 1; \
	done

# Top, on the partition's views
$(eval $(call grade_stage,qte_top,floorplan,$(GRADE_DIR)/qte_top/synth.v $(grade_partition_lef) $(RELEASED_TOP) flow/top/pdn.tcl flow/scan_swap.tcl flow/spare_cells.tcl,flow/top_135/floorplan.tcl))
$(eval $(call grade_stage,qte_top,place,$(GRADE_DIR)/qte_top/floorplan.odb $(grade_partition_libs) flow/scan_stitch.tcl,flow/place.tcl))
$(eval $(call grade_stage,qte_top,cts,$(GRADE_DIR)/qte_top/place.odb,flow/cts.tcl))
$(eval $(call grade_stage,qte_top,groute,$(GRADE_DIR)/qte_top/cts.odb,flow/groute.tcl))
$(eval $(call grade_route_stage,qte_top))

# The SRAM outputs' loads on the routed wires, then fill and GDS
# Repair before routing left an output of the VBV SRAM over its limit on
# the routed wires, so the top moves the buffer of such an output beside
# its pin before the final stage.
FINAL_INPUT_qte_top := loads
$(eval $(call grade_stage,qte_top,loads,$(GRADE_DIR)/qte_top/route.odb,flow/sram_output_loads.tcl))
$(eval $(call grade_stage,qte_top,final,$(GRADE_DIR)/qte_top/loads.odb $(GRADE_DIR)/qte_trial/final.gds,flow/final.tcl))

$(GRADE_DIR)/%/place.v: $(GRADE_DIR)/%/place.odb
	@test -f $@

$(GRADE_DIR)/%/final.def $(GRADE_DIR)/%/final.gds $(GRADE_DIR)/%/final.v: $(GRADE_DIR)/%/final.odb
	@test -f $@

# Parasitics of each corner
define grade_extract
$(GRADE_DIR)/$(1)/extract.digest: $(GRADE_DIR)/$(1)/final.odb FORCE
	$$(call digest,$(GRADE_DIR)/$(1)/final.odb flow/extract.tcl $$(common_$(1)_135),$$(TOOL_VERSIONS) \
		$$(shell openroad -version 2>&1 | head -n 1))

$(GRADE_DIR)/$(1)/final.spef $(foreach corner,$(PARTITION_CORNERS),$(GRADE_DIR)/$(1)/final_$(corner).spef) &: \
		$(GRADE_DIR)/$(1)/extract.digest
	$$(call grade_env,$(1)) $$(EXTRACT_RUN) flow/extract.tcl > $(GRADE_DIR)/$(1)/extract.log 2>&1 \
		|| { tail -n 20 $(GRADE_DIR)/$(1)/extract.log; exit 1; }
endef

$(foreach level,qte_trial qte_top,$(eval $(call grade_extract,$(level))))

# Pictures: the routed level, and the spare cells alone; spare cell lists
$(GRADE_DIR)/%/final.png: $(GRADE_DIR)/%/final.odb flow/picture.tcl
	$(call grade_env,$*) STAGE=final QT_QPA_PLATFORM=offscreen $(PICTURE) -exit flow/picture.tcl \
		> $(GRADE_DIR)/$*/picture.log 2>&1

$(GRADE_DIR)/%/place.png: $(GRADE_DIR)/%/place.odb flow/picture.tcl
	$(call grade_env,$*) STAGE=place QT_QPA_PLATFORM=offscreen $(PICTURE) -exit flow/picture.tcl \
		> $(GRADE_DIR)/$*/picture.log 2>&1

$(GRADE_DIR)/%/spares.png: $(GRADE_DIR)/%/final.def flow/spare_picture.tcl
	$(call grade_env,$*) QT_QPA_PLATFORM=offscreen $(PICTURE) -exit flow/spare_picture.tcl \
		> $(GRADE_DIR)/$*/spare_picture.log 2>&1

$(GRADE_DIR)/%/spare_cells.txt: $(GRADE_DIR)/%/final.def flow/spare_list.py
	$(PYTHON) flow/spare_list.py $< > $@

grade_level = $(GRADE_DIR)/$(1)/final.odb $(GRADE_DIR)/$(1)/final.spef $(GRADE_DIR)/$(1)/final.png \
	$(GRADE_DIR)/$(1)/spares.png $(GRADE_DIR)/$(1)/spare_cells.txt

grade-layout: $(call grade_level,qte_trial) $(grade_partition_lef) $(grade_partition_libs) $(call grade_level,qte_top)

# Floorplan, scan and utilization targets of both levels, at the first
# placement and on the final layout
check-grade-layout: $(GRADE_DIR)/qte_trial/place.odb $(GRADE_DIR)/qte_top/place.odb
	@status=0; for stage in place final; do \
		$(call grade_env,qte_trial) DATABASE=$(GRADE_DIR)/qte_trial/$$stage.odb \
			$(ROUTER) -exit flow/checks/layout_check.tcl || status=1; \
		$(call grade_env,qte_top) DATABASE=$(GRADE_DIR)/qte_top/$$stage.odb \
			$(ROUTER) -exit flow/checks/layout_check.tcl || status=1; \
	done; exit $$status

# The partition alone at its first placement, for CI: utilization at most
# 53% before any routing (design review, finding GR-2)
check-grade-placed-trial: $(GRADE_DIR)/qte_trial/place.odb
	$(call grade_env,qte_trial) DATABASE=$< $(ROUTER) -exit flow/checks/layout_check.tcl

# Views of the placed partition, for the early checks of the grade's tops
grade-placed-views: $(GRADE_DIR)/qte_trial/place.odb flow/placed_views.tcl
	$(call placed_views,$(call grade_env,qte_trial),$(GRADE_DIR)/qte_trial)

# Slack of the paths that the plan's period table names, and the SRAM clock
# advance, at the slow corner of each level
check-grade-paths:
	@status=0; for level in qte_trial qte_top; do \
		LEVEL=$${level}_135 OUT_DIR=$(GRADE_DIR)/$$level SDC=constraints/$${level}_135.func.sdc \
			BLOCK_DIR=$(GRADE_DIR) THREADS=$(LAYOUT_THREADS) CELL_DIR=$(CELL_DIR) SRAM_DIR=$(SRAM_DIR) \
			PLATFORM_DIR=$(PLATFORM_DIR) ROUTER_HOOKS=$(ROUTER_HOOKS) CORNERS=slow_1p08V_125C \
			$(layout_run) checks/path_table.tcl > $(GRADE_DIR)/$$level/paths.log 2>&1 || status=1; \
		echo "$$level:"; grep -h '^PATHS' $(GRADE_DIR)/$$level/paths.log || status=1; \
	done; exit $$status

# Hand-off views of release 2.0, with both levels' spare cell lists
GRADE_HANDOFF_VARS := HANDOFF_DIR=$(GRADE_HANDOFF_DIR) HANDOFF_TOP=$(GRADE_DIR)/qte_top \
	HANDOFF_PARTITION=$(GRADE_DIR)/qte_trial HANDOFF_REF=$(GRADE_DIR)/ref_sky130 \
	HANDOFF_CHECK_DIR=$(GRADE_CHECK_DIR)/handoff \
	HANDOFF_ENV_EXTRA='LEVEL=qte_top_135 BLOCK_DIR=$(GRADE_DIR) SDC=constraints/qte_top_135.func.sdc' \
	HANDOFF_INPUTS_EXTRA='$(common_qte_top_135)' \
	HANDOFF_SDC_qte_top_func=constraints/qte_top_135.func.sdc \
	HANDOFF_SDC_qte_trial_func=constraints/qte_trial_135.func.sdc \
	HANDOFF_EXTRA='$(GRADE_HANDOFF_DIR)/qte_top_spare_cells.txt $(GRADE_HANDOFF_DIR)/qte_trial_spare_cells.txt'

$(GRADE_HANDOFF_DIR)/%_spare_cells.txt: $(GRADE_DIR)/%/spare_cells.txt
	@mkdir -p $(@D)
	cp $< $@

grade-handoff: grade-layout $(GRADE_DIR)/ref_sky130/synth.v
	$(MAKE) --no-print-directory handoff $(GRADE_HANDOFF_VARS)

check-grade-handoff-timing:
	$(MAKE) --no-print-directory check-handoff-timing $(GRADE_HANDOFF_VARS)

# Pins, pin order and outline of release 2.0 must be those of release 1.1.
check-grade-handoff-pins:
	@$(PYTHON) checks/handoff_pins.py $(ECO_HANDOFF_DIR) $(GRADE_HANDOFF_DIR) qte_top

# The grade's constraints differ from release 1.1's in the core period
# alone; the shift mode reads the released files themselves.
check-grade-constraints:
	@$(PYTHON) checks/constraint_diff.py --period $(GRADE_PERIOD) \
		constraints/qte_trial.func.sdc=constraints/qte_trial_135.func.sdc \
		constraints/qte_top.func.sdc=constraints/qte_top_135.func.sdc

# The same check must fail on a copy whose west input delay differs, and on
# one with another period.
check-grade-constraints-selftest:
	@rm -rf $(GRADE_CHECK_DIR)/constraints && mkdir -p $(GRADE_CHECK_DIR)/constraints
	@cp constraints/*.sdc $(GRADE_CHECK_DIR)/constraints/
	@sed -i 's/-max 3.5 \[get_ports in_\*\]/-max 3.4 [get_ports in_*]/' $(GRADE_CHECK_DIR)/constraints/qte_top.sdc
	@if $(PYTHON) checks/constraint_diff.py --period $(GRADE_PERIOD) \
		constraints/qte_top.func.sdc=$(GRADE_CHECK_DIR)/constraints/qte_top_135.func.sdc; then \
		echo "FAIL the constraint check passed a changed west input delay"; exit 1; fi
	@if $(PYTHON) checks/constraint_diff.py --period 7.5 \
		constraints/qte_trial.func.sdc=constraints/qte_trial_135.func.sdc; then \
		echo "FAIL the constraint check passed another period"; exit 1; fi
	@echo "PASS the constraint check fails on a changed input delay and on another period"

# RTL identity of the grade's copy between the kits, from its own root
check-grade-rtl-identity: $(GRADE_SRC)/applied
	@$(call check_inputs,$(GRADE_DIR)/qte_top/synth.digest $(GRADE_DIR)/ref_sky130/synth.digest \
		$(GRADE_DIR)/qte_trial/synth.digest)
	@cd $(GRADE_SRC) && $(PYTHON) $(CURDIR)/checks/rtl_identity.py --ihp $(TOP_RTL) --sky130 $(SKY130_RTL) \
		--partition $(TRIAL_RTL) --recorded ihp:$(abspath $(GRADE_DIR)/qte_top/synth.digest) \
		--recorded sky130:$(abspath $(GRADE_DIR)/ref_sky130/synth.digest) \
		--recorded partition:$(abspath $(GRADE_DIR)/qte_trial/synth.digest)

# The project's own checks on the grade, each in $(GRADE_CHECK_DIR)
GRADE_CHECK_VARS := CHECK_DIR=$(GRADE_CHECK_DIR) TOP_RTL="$(GRADE_TOP_RTL)" \
	NETLISTS_ihp="$(GRADE_DIR)/qte_top/synth.v $(GRADE_DIR)/qte_trial/synth.v" \
	NETLISTS_sky130=$(GRADE_DIR)/ref_sky130/synth.v \
	LAYOUT_DB_qte_top=$(GRADE_DIR)/qte_top/final.odb LAYOUT_DB_qte_trial=$(GRADE_DIR)/qte_trial/final.odb \
	FLAT_NETLIST_qte_top=$(GRADE_DIR)/qte_top/final.v FLAT_NETLIST_qte_trial=$(GRADE_DIR)/qte_trial/final.v \
	FLAT_SPEF_qte_top=$(GRADE_DIR)/qte_top/final.spef FLAT_SPEF_qte_trial=$(GRADE_DIR)/qte_trial/final.spef \
	FLAT_SPEF_qte_top_slow=$(GRADE_DIR)/qte_top/final_slow_1p08V_125C.spef \
	FLAT_SPEF_qte_top_fast=$(GRADE_DIR)/qte_top/final_fast_1p32V_m40C.spef \
	FLAT_SPEF_qte_trial_slow=$(GRADE_DIR)/qte_trial/final_slow_1p08V_125C.spef \
	FLAT_SPEF_qte_trial_fast=$(GRADE_DIR)/qte_trial/final_fast_1p32V_m40C.spef \
	FLAT_CONSTRAINTS_func=constraints/qte_top_135.func.sdc \
	ANTENNA_GDS_qte_top=$(GRADE_DIR)/qte_top/final.gds ANTENNA_GDS_qte_trial=$(GRADE_DIR)/qte_trial/final.gds \
	CELL_DB_qte_top=$(GRADE_DIR)/qte_top/final.odb CELL_DB_qte_trial=$(GRADE_DIR)/qte_trial/final.odb \
	CELL_NETLIST_qte_top=$(GRADE_DIR)/qte_top/synth.v CELL_NETLIST_qte_trial=$(GRADE_DIR)/qte_trial/synth.v

check-grade-own: $(GRADE_SRC)/applied
	$(MAKE) --no-print-directory -k check-xcheck check-scan check-flat-timing check-antenna cell-classes \
		$(GRADE_CHECK_VARS)

# Port traces of the grade's sky130 reference, synthesized and routed IHP
# netlists against release 1.1's RTL, through every run of the locked bench
# at the grade's period
check-grade-ports: $(GRADE_SRC)/applied $(ECO_SRC)/applied
	$(MAKE) --no-print-directory check-ports $(GRADE_CHECK_VARS) TOP_RTL="$(ECO_TOP_RTL)" \
		PORT_DESIGN=designs/qte_top_135.json BENCH_FILES="$(GRADE_BENCH_FILES)" \
		PORT_BUILDS='sky130 ihp rtl layout' PORT_PERIOD=+period_ns=$(GRADE_PERIOD)

grade-checks: check-grade-constraints check-grade-constraints-selftest check-grade-rtl-identity check-grade-ports check-grade-handoff-pins \
	check-grade-handoff-timing check-grade-own check-grade-layout check-grade-paths

# Sign-off of the grade, partition before top
signoff-qte_trial_135: $(GRADE_DIR)/qte_trial/final.def $(GRADE_DIR)/qte_trial/final.gds
	signoff run signoff/qte_trial_135.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-qte_top_135: $(GRADE_DIR)/qte_top/final.def $(GRADE_DIR)/qte_top/final.gds $(GRADE_DIR)/ref_sky130/synth.v
	signoff run signoff/qte_top_135.toml -j $(THREADS) $(SIGNOFF_FLAGS)

grade-release:
	signoff run signoff/qte_trial_135.toml -j $(THREADS) --release --out $(BUILD)/signoff/qte_trial_135.release
	signoff run signoff/qte_top_135.toml -j $(THREADS) --release --out $(BUILD)/signoff/qte_top_135.release

# Power and drop at the slow corner, beside sign-off's typical figures
grade-power-slow:
	signoff run signoff/qte_trial_135.toml -j $(THREADS) --only power,ir -D power_corner=slow_1p08V_125C \
		--out $(BUILD)/signoff/qte_trial_135.slow
	signoff run signoff/qte_top_135.toml -j $(THREADS) --only power,ir -D power_corner=slow_1p08V_125C \
		--out $(BUILD)/signoff/qte_top_135.slow

# The grade's stages of make signoff; the hand-off of release 1.1 comes
# first, because the grade's pins are checked against it.
GRADE_STAGES := grade-synth grade-layout eco-handoff grade-handoff check-grade-handoff-timing \
	signoff-qte_trial_135 signoff-qte_top_135 grade-power-slow check-grade-constraints \
	check-grade-constraints-selftest check-grade-rtl-identity check-grade-ports check-grade-handoff-pins \
	check-grade-own check-grade-layout check-grade-paths

# Better tests for the top's mutant survivors, which the locked bench does
# not take: the review patch on a copy of the grade's sources, run on the
# RTL as it is, and with survivor 94 (lane_busy stuck at 1) and survivor 101
# (mb_last_q3 stuck at 1) put in by hand, where every run must fail.
GRADE_REVIEW_PATCH := grade/review/partition-internals.patch
GRADE_REVIEW_DIR := $(GRADE_DIR)/review
review_bench = $(MAKE) --no-print-directory bench BENCH_DESIGN=designs/qte_top_135.json \
	BENCH_DIR=$(GRADE_REVIEW_DIR)/$(1)/bench TOP_RTL="$(addprefix $(GRADE_REVIEW_DIR)/$(1)/,$(TOP_RTL))" \
	BENCH_FILES="$(addprefix $(GRADE_REVIEW_DIR)/$(1)/,$(BENCH_FILES))"

grade-review-bench: $(GRADE_SRC)/applied
	rm -rf $(GRADE_REVIEW_DIR) && mkdir -p $(GRADE_REVIEW_DIR)
	cp -r $(GRADE_SRC) $(GRADE_REVIEW_DIR)/rtl_as_is
	patch --quiet --batch -p1 -d $(GRADE_REVIEW_DIR)/rtl_as_is < $(GRADE_REVIEW_PATCH)
	cp -r $(GRADE_REVIEW_DIR)/rtl_as_is $(GRADE_REVIEW_DIR)/mutant_94
	cp -r $(GRADE_REVIEW_DIR)/rtl_as_is $(GRADE_REVIEW_DIR)/mutant_101
	sed -i 's/assign lane_enable = valid_q || lane_busy;/assign lane_enable = valid_q || 1'"'"'b1;/' \
		$(GRADE_REVIEW_DIR)/mutant_94/rtl/qte_trial.sv
	sed -i 's/<= {mb_last, mb_last_q1, mb_last_q2, mb_last_q3,/<= {mb_last, mb_last_q1, mb_last_q2, 1'"'"'b1,/' \
		$(GRADE_REVIEW_DIR)/mutant_101/rtl/qte_trial.sv
	! cmp -s $(GRADE_SRC)/rtl/qte_trial.sv $(GRADE_REVIEW_DIR)/mutant_94/rtl/qte_trial.sv
	! cmp -s $(GRADE_SRC)/rtl/qte_trial.sv $(GRADE_REVIEW_DIR)/mutant_101/rtl/qte_trial.sv
	$(call review_bench,rtl_as_is)
	@for mutant in mutant_94 mutant_101; do \
		$(call review_bench,$$mutant) > $(GRADE_REVIEW_DIR)/$$mutant.log 2>&1; \
		passed=$$(grep -c '^PASS' $(GRADE_REVIEW_DIR)/$$mutant.log); \
		echo "$$mutant: $$passed runs pass, first miss: $$(grep -h -m 1 '^ERROR' $(GRADE_REVIEW_DIR)/$$mutant/bench/run1.log)"; \
		test $$passed -eq 0 || exit 1; \
	done
