# Release 4.0: the derivative of release 3.0 with single-port level buffers
# Each lane's level buffer is one single-port 256x48 SRAM behind the wrapper
# qte_sram_1p_256x48. The sources are release 2.2's patched copy with one
# more patch, the partition is synthesized and laid out again in
# $(SP_DIR)/qte_trial, and the top keeps release 2.2's netlist, whose RTL is
# unchanged. The top's layout rules are in flow/release_4.0_top.mk.

SP_PATCH := eco/release-4.0.patch
SP_DIR := $(BUILD)/sp
SP_SRC := $(SP_DIR)/src
SP_MACRO := RM_IHPSG13_1P_256x48_c2_bm_bist
sp_files = $(addprefix $(SP_SRC)/,$(subst qte_sram_2p_512x32,qte_sram_1p_256x48,$(1)))
SP_TRIAL_RTL := $(call sp_files,$(TRIAL_RTL))
SP_TOP_RTL := $(call sp_files,$(TOP_RTL))
SP_SKY130_RTL := $(call sp_files,$(SKY130_RTL))
SP_BENCH_FILES := $(addprefix $(SP_SRC)/,$(BENCH_FILES))
SP_PIN_SOURCE := $(LP_DIR)/qte_trial/final.def

.PHONY: sp-src sp-synth sp-synth-units sp-partition sp-place sp-groute check-sp-layout check-sp-paths \
	signoff-qte_trial_sp sp-placed-sanity check-sp-placed-layout sp-equiv sp-placed-views

# Patched sources: release 2.2's copy, then the release's patch
$(SP_DIR)/src.digest: $(LP_SRC)/applied FORCE
	$(call digest,$(LP_SRC)/applied $(SP_PATCH) $(sort $(shell find $(LP_SRC) -type f -name '*.sv')),)

$(SP_SRC)/applied: $(SP_DIR)/src.digest
	rm -rf $(SP_SRC)
	mkdir -p $(SP_SRC)
	cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_SRC)/tests $(SP_SRC)/
	patch --quiet --batch -p1 -d $(SP_SRC) < $(SP_PATCH)
	touch $@

sp-src: $(SP_SRC)/applied

# Synthesis of the partition at the grade's constraints, and the sky130
# reference of the whole block
# The synthesis script reads the kit's other SRAMs, so the new macro's slow
# view is given to it here.
SP_SYNTH_LIB := $(SRAM_DIR)/lib/$(SP_MACRO)_slow_1p08V_125C.lib

$(SP_DIR)/qte_trial/synth.digest: $(SP_SRC)/applied FORCE
	$(call digest,$(SP_TRIAL_RTL) constraints/qte_trial.sdc constraints/qte_trial_135.func.sdc \
		$(SYNTH_SCRIPT) $(SP_SYNTH_LIB),$(TOOL_VERSIONS) $(SYNTH_THREADS))

$(SP_DIR)/ref_sky130/synth.digest: $(SP_SRC)/applied FORCE
	$(call digest,$(SP_SKY130_RTL) constraints/qte_top.sdc constraints/qte_top_135.func.sdc \
		$(SYNTH_SCRIPT),$(TOOL_VERSIONS) $(SYNTH_THREADS))

$(SP_DIR)/qte_trial/synth.v: $(SP_DIR)/qte_trial/synth.digest
	$(call synthesize,qte_trial,ihp,constraints/qte_trial_135.func.sdc,-stages -lib $(SP_SYNTH_LIB),$(SP_TRIAL_RTL))
	@grep -h '\[FLOW-04[0-2]\]' $(@D)/synth.log

$(SP_DIR)/ref_sky130/synth.v: $(SP_DIR)/ref_sky130/synth.digest
	$(call synthesize,qte_top,sky130,constraints/qte_top_135.func.sdc,,$(SP_SKY130_RTL))
	@grep -h '\[FLOW-04[0-2]\]' $(@D)/synth.log

# Cells by unit at synthesis, beside release 2.2's partition
$(SP_DIR)/qte_trial/synth_units.txt: $(SP_DIR)/qte_trial/synth.v $(LP_DIR)/qte_trial/synth.v flow/trial_sp/synth_units.py \
		checks/power_units.py
	$(PYTHON) flow/trial_sp/synth_units.py --liberty $(SRAM_DIR)/lib/$(SP_MACRO)_typ_1p20V_25C.lib \
		--liberty $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
		2.2=$(LP_DIR)/qte_trial/synth.v 4.0=$(SP_DIR)/qte_trial/synth.v > $@.part && mv $@.part $@
	@cat $@

sp-synth: $(SP_DIR)/qte_trial/synth.v $(SP_DIR)/ref_sky130/synth.v $(SP_DIR)/qte_trial/synth_units.txt
sp-synth-units: $(SP_DIR)/qte_trial/synth_units.txt

# Layout
# The partition reads the settings of qte_trial_sp, its pins come from
# release 2.2's routed partition, and its clock tree is release 2.2's, built
# for power.
SP_CTS_SCRIPT ?= flow/lp/cts.tcl

sp_env = LEVEL=$(1)_sp OUT_DIR=$(SP_DIR)/$(1) NETLIST=$(SP_DIR)/$(1)/synth.v \
	SDC=constraints/$(1)_135.func.sdc BLOCK_DIR=$(SP_DIR) THREADS=$(LAYOUT_THREADS) \
	CELL_DIR=$(CELL_DIR) SRAM_DIR=$(SRAM_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	ROUTER_HOOKS=$(ROUTER_HOOKS) PIN_SOURCE=$(SP_PIN_SOURCE)

common_qte_trial_sp := $(common_qte_trial_lp) flow/trial_sp/settings.tcl

sp_partition_lef := $(SP_DIR)/qte_trial/qte_trial.lef
sp_partition_libs := $(foreach corner,$(PARTITION_CORNERS),$(SP_DIR)/qte_trial/qte_trial_$(corner).lib)

# $(call sp_stage,LEVEL,STAGE,INPUTS,SCRIPT)
define sp_stage
$(SP_DIR)/$(1)/$(2).digest: $(3) FORCE
	$$(call digest,$(3) $(4) $$(common_$(1)_sp),$$(TOOL_VERSIONS) $$(LAYOUT_THREADS) $$(CELL_DIR) $$(SRAM_DIR))

$(SP_DIR)/$(1)/$(2).odb: $(SP_DIR)/$(1)/$(2).digest
	$$(call sp_env,$(1)) $$(layout_run) $(4) > $(SP_DIR)/$(1)/$(2).log 2>&1 \
		|| { tail -n 20 $(SP_DIR)/$(1)/$(2).log; exit 1; }
endef

# Routing, then antenna repair, as for release 2.2
define sp_route_stage
$(SP_DIR)/$(1)/route.digest: $(SP_DIR)/$(1)/groute.odb FORCE
	$$(call digest,$(SP_DIR)/$(1)/groute.odb flow/route.tcl flow/antenna_check.tcl flow/antenna_repair.tcl \
		flow/read_views.tcl $$(common_$(1)_sp),$$(TOOL_VERSIONS) $$(LAYOUT_THREADS) $$(CELL_DIR) $$(SRAM_DIR) \
		$$(shell openroad -version 2>&1 | head -n 1))

$(SP_DIR)/$(1)/route.odb: $(SP_DIR)/$(1)/route.digest
	$$(call sp_env,$(1)) $$(layout_run) flow/route.tcl > $(SP_DIR)/$(1)/route.log 2>&1 \
		|| { tail -n 20 $(SP_DIR)/$(1)/route.log; exit 1; }
	mv $(SP_DIR)/$(1)/route.odb $(SP_DIR)/$(1)/routed.odb
	mv $(SP_DIR)/$(1)/route.def $(SP_DIR)/$(1)/routed.def
	$$(call sp_env,$(1)) DEF=$(SP_DIR)/$(1)/routed.def REPORT=$(SP_DIR)/$(1)/routed_antenna.rpt \
		$$(EXTRACT_RUN) flow/antenna_check.tcl > $(SP_DIR)/$(1)/routed_antenna.log 2>&1
	if grep -q VIOLATED $(SP_DIR)/$(1)/routed_antenna.rpt; then \
		$$(call sp_env,$(1)) ROUTED=$(SP_DIR)/$(1)/routed.odb REPORT=$(SP_DIR)/$(1)/routed_antenna.rpt \
			$$(layout_run) flow/antenna_repair.tcl > $(SP_DIR)/$(1)/antenna_repair.log 2>&1 \
			|| { tail -n 20 $(SP_DIR)/$(1)/antenna_repair.log; exit 1; }; \
	else cp $(SP_DIR)/$(1)/routed.odb $(SP_DIR)/$(1)/route.odb; \
		cp $(SP_DIR)/$(1)/routed.def $(SP_DIR)/$(1)/route.def; fi
	$$(call sp_env,$(1)) DEF=$(SP_DIR)/$(1)/route.def REPORT=$(SP_DIR)/$(1)/route_antenna.rpt \
		$$(EXTRACT_RUN) flow/antenna_check.tcl > $(SP_DIR)/$(1)/route_antenna.log 2>&1
	grep -h 'ANT-000[12]' $(SP_DIR)/$(1)/routed_antenna.log $(SP_DIR)/$(1)/route_antenna.log
	! grep -q VIOLATED $(SP_DIR)/$(1)/route_antenna.rpt
endef

# Partition
$(eval $(call sp_stage,qte_trial,floorplan,$(SP_DIR)/qte_trial/synth.v $(SP_PIN_SOURCE) flow/trial/pdn.tcl \
	flow/scan_swap.tcl flow/spare_cells.tcl,flow/trial_sp/floorplan.tcl))
$(eval $(call sp_stage,qte_trial,place,$(SP_DIR)/qte_trial/floorplan.odb flow/scan_stitch.tcl,flow/place.tcl))
$(eval $(call sp_stage,qte_trial,cts,$(SP_DIR)/qte_trial/place.odb,$(SP_CTS_SCRIPT)))
$(eval $(call sp_stage,qte_trial,groute,$(SP_DIR)/qte_trial/cts.odb,flow/groute.tcl))
$(eval $(call sp_route_stage,qte_trial))
$(eval $(call sp_stage,qte_trial,final,$(SP_DIR)/qte_trial/route.odb,flow/final.tcl))

$(SP_DIR)/%/place.v: $(SP_DIR)/%/place.odb
	@test -f $@

$(SP_DIR)/%/final.def $(SP_DIR)/%/final.gds $(SP_DIR)/%/final.v: $(SP_DIR)/%/final.odb
	@test -f $@

# Hold repair at the SRAM inputs, estimated on the placed partition with
# ideal clocks; the placed database is left as it is.
$(SP_DIR)/qte_trial/hold_estimate.txt: $(SP_DIR)/qte_trial/place.odb flow/trial_sp/hold_estimate.tcl \
		$(common_qte_trial_sp)
	$(call sp_env,qte_trial) $(layout_run) flow/trial_sp/hold_estimate.tcl > $(SP_DIR)/qte_trial/hold_estimate.log 2>&1 \
		|| { tail -n 20 $(SP_DIR)/qte_trial/hold_estimate.log; exit 1; }
	grep -h '^hold estimate' $(SP_DIR)/qte_trial/hold_estimate.log > $@

# Parasitics of each corner
$(SP_DIR)/qte_trial/extract.digest: $(SP_DIR)/qte_trial/final.odb FORCE
	$(call digest,$(SP_DIR)/qte_trial/final.odb flow/extract.tcl $(common_qte_trial_sp),$(TOOL_VERSIONS) \
		$(shell openroad -version 2>&1 | head -n 1))

$(SP_DIR)/qte_trial/final.spef $(foreach corner,$(PARTITION_CORNERS),$(SP_DIR)/qte_trial/final_$(corner).spef) &: \
		$(SP_DIR)/qte_trial/extract.digest
	$(call sp_env,qte_trial) $(EXTRACT_RUN) flow/extract.tcl > $(SP_DIR)/qte_trial/extract.log 2>&1 \
		|| { tail -n 20 $(SP_DIR)/qte_trial/extract.log; exit 1; }

# Partition views, each timing view in a session of its own
$(SP_DIR)/qte_trial/views.digest: $(SP_DIR)/qte_trial/final.odb \
		$(foreach corner,$(PARTITION_CORNERS),$(SP_DIR)/qte_trial/final_$(corner).spef) FORCE
	$(call digest,$(SP_DIR)/qte_trial/final.odb \
		$(foreach corner,$(PARTITION_CORNERS),$(SP_DIR)/qte_trial/final_$(corner).spef) flow/abstract.tcl \
		flow/timing_view.tcl $(common_qte_trial_sp),$(TOOL_VERSIONS) $(PARTITION_CORNERS))

$(sp_partition_lef) $(sp_partition_libs) &: $(SP_DIR)/qte_trial/views.digest
	$(call sp_env,qte_trial) $(layout_run) flow/abstract.tcl > $(SP_DIR)/qte_trial/abstract.log 2>&1
	for corner in $(PARTITION_CORNERS); do \
		$(call sp_env,qte_trial) CORNERS=$$corner $(layout_run) \
			flow/timing_view.tcl > $(SP_DIR)/qte_trial/view_$$corner.log 2>&1 || exit 1; \
	done

# Pictures: the routed level, its clock tree, and the spare cells alone;
# spare cell lists
$(SP_DIR)/%/final.png: $(SP_DIR)/%/final.odb flow/picture.tcl
	$(call sp_env,$*) STAGE=final QT_QPA_PLATFORM=offscreen $(PICTURE) -exit flow/picture.tcl \
		> $(SP_DIR)/$*/picture.log 2>&1

$(SP_DIR)/%/clock.png: $(SP_DIR)/%/final.odb flow/lp/clock_picture.tcl
	$(call sp_env,$*) QT_QPA_PLATFORM=offscreen $(PICTURE) -exit flow/lp/clock_picture.tcl \
		> $(SP_DIR)/$*/clock_picture.log 2>&1

$(SP_DIR)/%/spares.png: $(SP_DIR)/%/final.def flow/spare_picture.tcl
	$(call sp_env,$*) QT_QPA_PLATFORM=offscreen $(PICTURE) -exit flow/spare_picture.tcl \
		> $(SP_DIR)/$*/spare_picture.log 2>&1

$(SP_DIR)/%/spare_cells.txt: $(SP_DIR)/%/final.def flow/spare_list.py
	$(PYTHON) flow/spare_list.py $< > $@

sp_level = $(SP_DIR)/$(1)/final.odb $(SP_DIR)/$(1)/final.spef $(SP_DIR)/$(1)/final.png \
	$(SP_DIR)/$(1)/clock.png $(SP_DIR)/$(1)/spares.png $(SP_DIR)/$(1)/spare_cells.txt

sp-place: $(SP_DIR)/qte_trial/place.odb $(SP_DIR)/qte_trial/hold_estimate.txt
sp-groute: $(SP_DIR)/qte_trial/groute.odb
sp-partition: $(call sp_level,qte_trial) $(sp_partition_lef) $(sp_partition_libs) $(SP_DIR)/qte_trial/hold_estimate.txt

# Floorplan, scan, pin and utilization targets of the partition, at the
# first placement and on the final layout
check-sp-layout: $(SP_DIR)/qte_trial/place.odb $(SP_DIR)/qte_trial/final.odb
	@status=0; for stage in place final; do \
		$(call sp_env,qte_trial) DATABASE=$(SP_DIR)/qte_trial/$$stage.odb \
			$(ROUTER) -exit flow/checks/layout_check.tcl || status=1; \
	done; exit $$status

# The placed partition alone, for CI: its sanity, and its floorplan and
# scan targets before the clock tree
sp-placed-sanity: $(SP_DIR)/qte_trial/place.odb flow/checks/placed_sanity.tcl
	$(call sp_env,qte_trial) $(ROUTER) -exit flow/checks/placed_sanity.tcl

check-sp-placed-layout: $(SP_DIR)/qte_trial/place.odb flow/checks/layout_check.tcl
	$(call sp_env,qte_trial) DATABASE=$< $(ROUTER) -exit flow/checks/layout_check.tcl

# Equivalence of the placed partition's netlist with release 4.0's RTL
$(SP_DIR)/qte_trial/equiv.digest: $(SP_DIR)/qte_trial/place.v FORCE
	$(call digest,$(SP_DIR)/qte_trial/place.v $(SP_TRIAL_RTL) $(EQUIV_SCRIPT) $(SP_SYNTH_LIB),$(TOOL_VERSIONS))

$(SP_DIR)/qte_trial/equiv/report.json: $(SP_DIR)/qte_trial/equiv.digest
	$(call prove,qte_trial,$(SP_DIR)/qte_trial/place.v,$(SP_DIR)/qte_trial/stages,clk_core,$(SP_TRIAL_RTL),$(SP_SYNTH_LIB))

sp-equiv: $(SP_DIR)/qte_trial/equiv/report.json

# Views of the placed partition, for the top's early checks
sp-placed-views: $(SP_DIR)/qte_trial/place.odb flow/placed_views.tcl
	$(call placed_views,$(call sp_env,qte_trial),$(SP_DIR)/qte_trial)

# Slack of the plan's paths and the SRAM clock advance at the slow corner,
# then the level buffer read from its capture registers, the inputs of each
# SRAM on their own, each SRAM's advance and the captures' distance from
# their data pins
check-sp-paths: $(SP_DIR)/qte_trial/final.spef
	@status=0; \
	$(call sp_env,qte_trial) CORNERS=slow_1p08V_125C $(layout_run) checks/path_table.tcl \
		> $(SP_DIR)/qte_trial/paths.log 2>&1 || status=1; \
	grep -h '^PATHS' $(SP_DIR)/qte_trial/paths.log || { tail -n 5 $(SP_DIR)/qte_trial/paths.log; status=1; }; \
	$(call sp_env,qte_trial) CORNERS=slow_1p08V_125C $(layout_run) flow/trial_sp/level_buffer_paths.tcl \
		> $(SP_DIR)/qte_trial/level_buffer_paths.log 2>&1 || status=1; \
	grep -h '^LEVEL BUFFER' $(SP_DIR)/qte_trial/level_buffer_paths.log \
		|| { tail -n 5 $(SP_DIR)/qte_trial/level_buffer_paths.log; status=1; }; \
	exit $$status

# Sign-off of the partition, a whole run
signoff-qte_trial_sp: $(SP_DIR)/qte_trial/final.def $(SP_DIR)/qte_trial/final.gds $(SP_DIR)/qte_trial/synth.v
	signoff run signoff/qte_trial_sp.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# Release 4.0's single-port cases of the partition bench, on a given list
# of the partition's files, through the bench target

# By default release 4.0's patched sources, which hold the cases and the
# locked bench packages in tb/
SP_CASES_PREREQ ?= $(SP_SRC)/applied
SP_CASES_RTL ?= $(SP_TRIAL_RTL)
SP_CASES_TB ?= $(SP_SRC)/tb
SP_CASES_LOCKED_TB ?= $(SP_SRC)/tb
SP_CASES_DIR ?= $(SP_DIR)/cases
SP_CASES_PERIOD ?= $(GRADE_PERIOD)
SP_CASES_RUNS ?= sp_gaps:1 sp_gaps:2 sp_wrap:3 sp_lanes:4 sp_early:5 sp_reset:6 sp_reset:7 sp_pressure:8 sp_rule:9
SP_CASES_BENCH = $(SP_CASES_LOCKED_TB)/qte_model_pkg.sv $(SP_CASES_LOCKED_TB)/qte_trial_bench_pkg.sv \
	$(SP_CASES_TB)/qte_trial_sp_cases_pkg.sv $(SP_CASES_TB)/qte_trial_sp_tb.sv

# Both level buffers' macros, so that release 2.2's partition runs as well
SP_CASES_MACROS ?= RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

# With 1, each run's last level buffer report must count the read-out rule
# breaks that the bench counts at the pins. Release 2.2's RTL prints none.
SP_CASES_RTL_REPORT ?= 1

.PHONY: sp-cases

sp-cases: $(SP_CASES_PREREQ)
	@test -n "$(strip $(SP_CASES_RUNS))" || { echo "FAIL no runs in SP_CASES_RUNS"; exit 1; }
	@test -n "$(SP_CASES_PERIOD)" || { echo "FAIL no clock period"; exit 1; }
	@mkdir -p $(SP_CASES_DIR)
	@rm -f $(SP_CASES_DIR)/run*.log $(SP_CASES_DIR)/summary.txt
	@$(PYTHON) -c 'import json, sys; \
		json.dump({"bench": {"plusargs": ["+test=%s +seed=%s +period_ns=%s" % (*run.split(":"), sys.argv[1]) \
			for run in sys.argv[2:]]}}, sys.stdout, indent=2)' \
		$(SP_CASES_PERIOD) $(SP_CASES_RUNS) > $(SP_CASES_DIR)/runs.json
	@status=0; \
	$(MAKE) --no-print-directory bench BENCH_DESIGN=$(SP_CASES_DIR)/runs.json BENCH_DIR=$(SP_CASES_DIR) \
		BENCH_TOP=qte_trial_sp_tb TOP_RTL="$(SP_CASES_RTL)" BENCH_FILES="$(SP_CASES_BENCH)" \
		IHP_MACROS="$(SP_CASES_MACROS)" || status=1; \
	echo "# Generated by make sp-cases: read-out rule breaks at the pins, one line a run" > $(SP_CASES_DIR)/summary.txt; \
	run=0; for case in $(SP_CASES_RUNS); do run=$$((run + 1)); log=$(SP_CASES_DIR)/run$$run.log; \
		line=$$(grep -m 1 '^READOUT RULE breaks' $$log 2>/dev/null); \
		if [ -z "$$line" ]; then echo "FAIL $$case: no read-out rule line in $$log"; status=1; continue; fi; \
		echo "$$case $$line" >> $(SP_CASES_DIR)/summary.txt; \
		if [ "$(SP_CASES_RTL_REPORT)" = 1 ]; then \
			pins=$$(echo "$$line" | sed -n 's/^READOUT RULE breaks \([0-9]*\) .*/\1/p'); \
			rtl=$$(grep '^LEVEL BUFFER' $$log | tail -n 1 | sed -n 's/.*read-out rule broken \([0-9]*\).*/\1/p'); \
			if [ -z "$$rtl" ] || [ "$$rtl" != "$$pins" ]; then \
				echo "FAIL $$case: the level buffer reports '$$rtl' read-out rule breaks, the pins show $$pins"; status=1; fi; \
		fi; \
	done; \
	cat $(SP_CASES_DIR)/summary.txt; exit $$status

-include flow/release_4.0_top.mk
-include flow/release_4.0_checks.mk
