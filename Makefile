# Quantizer trial engine: RTL checks, synthesis, layout and sign-off

BUILD := build
THREADS ?= 4
# Synthesis and layout repeat exactly only at a fixed thread count, so
# theirs is pinned whatever THREADS gives the checks and sign-off.
SYNTH_THREADS := 4
PYTHON ?= python3
LEVELS := qte_trial qte_top
IHP_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
	RM_IHPSG13_1P_256x64_c2_bm_bist

.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:
.PHONY: all synth ref lint bench layout early equiv signoff signoff-2.0 release ci FORCE \
	$(addprefix synth-,$(LEVELS)) $(addprefix early-,$(LEVELS)) \
	$(addprefix signoff-,$(LEVELS))

# Sources, as the design files list them
design_field = $(shell $(PYTHON) -c 'import json, sys; \
	import os; v = json.load(open(sys.argv[1])) if os.path.exists(sys.argv[1]) else {}; \
	[v := (v or {}).get(k) for k in sys.argv[2:]]; \
	print(" ".join(v) if isinstance(v, list) else (v or ""))' $(1) $(2))
TRIAL_RTL := $(call design_field,designs/qte_trial.json,files)
TOP_RTL := $(call design_field,designs/qte_top.json,files)
SKY130_RTL := $(subst rtl/ihp/,rtl/sky130/,$(TOP_RTL))
BENCH_TOP := $(call design_field,designs/qte_top.json,bench top)
BENCH_FILES := $(filter-out $(TOP_RTL),$(call design_field,designs/qte_top.json,bench files))

# Content digests
# A stage is redone when the digest of its inputs changes. Dates are not
# compared, because the build folder outlives each fresh checkout.
# $(call digest,FILES,WORDS) rewrites $@ only when the sum differs
# Each make writes its sum to a file of its own first, because CI runs two
# makes at once that both check the digests of the patched sources.
define digest
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1) | sed 's/ .*//'; echo '$(strip $(2))'; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$@ changed"; fi
endef

include tools/tools.mk
-include flow/layout.mk
-include flow/handoff.mk
-include flow/eco.mk
-include flow/grade.mk
-include flow/metal_eco.mk
-include flow/release_2.1.mk
-include flow/release_2.2.mk
-include flow/release_2.2_review.mk
-include flow/release_3.0.mk
-include flow/release_4.0.mk
-include flow/release_4.0_review.mk
include checks/checks.mk
include checks/power.mk
include checks/power_corner.mk
include checks/reset_bench.mk

# Synthesis
$(BUILD)/qte_trial/synth.digest: FORCE
	$(call digest,$(TRIAL_RTL) constraints/qte_trial.sdc constraints/qte_trial.func.sdc \
		$(SYNTH_SCRIPT),$(TOOL_VERSIONS) $(SYNTH_THREADS))

$(BUILD)/qte_top/synth.digest: FORCE
	$(call digest,$(TOP_RTL) constraints/qte_top.sdc constraints/qte_top.func.sdc \
		$(SYNTH_SCRIPT),$(TOOL_VERSIONS) $(SYNTH_THREADS))

$(BUILD)/ref_sky130/synth.digest: FORCE
	$(call digest,$(SKY130_RTL) constraints/qte_top.sdc constraints/qte_top.func.sdc \
		$(SYNTH_SCRIPT),$(TOOL_VERSIONS) $(SYNTH_THREADS))

synth-qte_trial: $(BUILD)/qte_trial/synth.v
synth-qte_top: $(BUILD)/qte_top/synth.v
synth: $(addprefix synth-,$(LEVELS))
ref: $(BUILD)/ref_sky130/synth.v

# RTL checks
lint: $(BUILD)/lint/ihp_cells.v
	$(call lint_rtl,qte_trial,$(TRIAL_RTL))
	$(call lint_rtl,qte_top,$(TOP_RTL))

# The bench of a design file, one simulator run for each of its plusargs
BENCH_DESIGN ?= designs/qte_top.json
BENCH_DIR ?= $(BUILD)/bench

bench:
	@mkdir -p $(BENCH_DIR)
	@$(PYTHON) -c 'import json; \
		b = json.load(open("$(BENCH_DESIGN)"))["bench"] or {}; \
		[print(p) for p in b.get("plusargs", [])]' > $(BENCH_DIR)/runs.txt
	@status=0; run=0; while read -r args; do run=$$((run + 1)); \
		if $(call run_bench,run$$run,$$args); then echo "PASS $$args"; \
		else echo "FAIL $$args ($(BENCH_DIR)/run$$run.log)"; status=1; fi; \
	done < $(BENCH_DIR)/runs.txt; exit $$status

# Layout, from flow/layout.mk; the partition is placed and routed first
FINAL_DEF_qte_trial ?= $(BUILD)/qte_trial/final.def
FINAL_DEF_qte_top ?= $(BUILD)/qte_top/final.def
PLACED_NETLIST_qte_trial ?= $(BUILD)/qte_trial/place.v

layout: $(FINAL_DEF_qte_trial) $(FINAL_DEF_qte_top) $(BUILD)/qte_trial/final.spef $(BUILD)/qte_top/final.spef

# Constraint checks before routing, on the placed DEF where the flow names
# one and else on the synthesized netlist
EARLY_qte_trial ?= $(BUILD)/qte_trial/synth.v
EARLY_qte_top ?= $(BUILD)/qte_top/synth.v

early-qte_trial: $(EARLY_qte_trial)
	signoff run signoff/qte_trial.toml --early $< --out $(BUILD)/signoff/qte_trial.early

early-qte_top: $(EARLY_qte_top)
	signoff run signoff/qte_top.toml --early $< $(EARLY_FLAGS_qte_top) --out $(BUILD)/signoff/qte_top.early

# Partition views from its placement, for the top's early checks in CI
# $(call placed_views,ENV,DIR) writes DIR/placed_views, one session a corner
placed_views = rm -rf $(2)/placed_views; \
	for corner in $(PARTITION_CORNERS); do \
		$(1) CORNERS=$$corner $(layout_run) flow/placed_views.tcl > $(2)/placed_view_$$corner.log 2>&1 \
			|| { tail -n 20 $(2)/placed_view_$$corner.log; exit 1; }; \
	done

placed-views: $(BUILD)/qte_trial/place.odb flow/placed_views.tcl
	$(call placed_views,$(call layout_env,qte_trial),$(BUILD)/qte_trial)

early: $(addprefix early-,$(LEVELS))

# A placed level must be legal, fully supplied and fully constrained
placed-sanity-%: $(BUILD)/%/place.odb flow/checks/placed_sanity.tcl
	$(call layout_env,$*) $(ROUTER) -exit flow/checks/placed_sanity.tcl

# Checks of every landing
ci:
	bash scripts/ci.sh

# Equivalence of the partition's netlist after global placement with its RTL
$(BUILD)/qte_trial/equiv.digest: $(PLACED_NETLIST_qte_trial) FORCE
	$(call digest,$(PLACED_NETLIST_qte_trial) $(TRIAL_RTL) $(EQUIV_SCRIPT),$(TOOL_VERSIONS))

$(BUILD)/qte_trial/equiv/report.json: $(BUILD)/qte_trial/equiv.digest
	$(call prove,qte_trial,$(PLACED_NETLIST_qte_trial),$(BUILD)/qte_trial/stages,clk_core,$(TRIAL_RTL))

equiv: $(BUILD)/qte_trial/equiv/report.json

# Sign-off, partition before top
# Every whole run renews its row of runs/signoff.csv.
SIGNOFF_FLAGS ?= --record

signoff-qte_trial: $(FINAL_DEF_qte_trial)
	signoff run signoff/qte_trial.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# The top's check of levels needs the partition's whole run first, which
# make signoff runs ahead of it.
signoff-qte_top: $(FINAL_DEF_qte_top)
	signoff run signoff/qte_top.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# Release bars on both levels and the ECO, after make signoff has recorded the figures
# that they compare with; each run keeps its own report folder.
release:
	signoff run signoff/qte_trial.toml -j $(THREADS) --release --out $(BUILD)/signoff/qte_trial.release
	signoff run signoff/qte_top.toml -j $(THREADS) --release --out $(BUILD)/signoff/qte_top.release
	signoff run signoff/qte_top_eco.toml -j $(THREADS) --release --out $(BUILD)/signoff/qte_top_eco.release
	$(MAKE) --no-print-directory grade-release
	$(MAKE) --no-print-directory lp-release
	$(MAKE) --no-print-directory compact-release
	$(MAKE) --no-print-directory sp-release

# Checks of the project's own that sign-off does not make, from their owners'
# make fragments
OWN_CHECKS ?= checks

# The whole run, stage by stage, the 135 MHz grade of release 2.0 (which
# builds what it needs of the earlier releases on the way), then release
# 1.0 and the ECO of release 1.1, with each stage's wall time in
# $(BUILD)/signoff_stages.txt. A stage that fails is listed and the run
# goes on, so one run shows every miss; the run fails at the end.
# make signoff-2.0 runs the grade's stages alone.
# Release 2.2's stages follow, then 3.0's and 4.0's, and make signoff-2.2
# to make signoff-4.0 run them alone. Release 2.1's metal ECO is drawn
# against release 2.0's wiring as built at commit 30a28ff, before the reset
# units were mended, so its stages (make signoff-2.1) run at that commit
# and are left out here and from the release bars.
# make signoff-1.x runs release 1.0's and 1.1's stages alone, on the
# results of make signoff-2.0.
# The own checks read the routed databases, and the port traces include the
# netlists of the layout.
RELEASE_1X_STAGES := synth ref layout handoff check-handoff-timing equiv signoff-qte_trial \
	signoff-qte_top eco-synth eco eco-handoff check-eco-handoff-timing signoff-qte_top_eco \
	$(OWN_CHECKS) eco-bench eco-bench-release-1.0 check-eco-rtl-identity check-eco-ports \
	check-eco-handoff-pins check-eco-own eco-power-slow
SIGNOFF_STAGES := $(GRADE_STAGES) $(RELEASE_1X_STAGES) $(RELEASE_22_STAGES) \
	$(RELEASE_30_STAGES) $(RELEASE_40_STAGES)
SIGNOFF_MAKE_VARS := LAYOUT_STAGE=final PORT_BUILDS='sky130 ihp rtl layout'

# $(call run_stages,STAGES,LIST)
define run_stages
	@mkdir -p $(BUILD)
	@echo "# stage seconds result ($$(git rev-parse --short HEAD 2>/dev/null), $$(date -u +%FT%TZ))" > $(2)
	@status=0; for stage in $(1); do start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$stage $(SIGNOFF_MAKE_VARS); then result=pass; \
		else result=FAIL; status=1; fi; \
		echo "$$stage $$(( $$(date +%s) - start )) $$result" >> $(2); \
	done; cat $(2); exit $$status
endef

signoff:
	$(call run_stages,$(SIGNOFF_STAGES),$(BUILD)/signoff_stages.txt)

signoff-2.0:
	$(call run_stages,$(GRADE_STAGES),$(BUILD)/signoff_stages_2.0.txt)

signoff-1.x:
	$(call run_stages,$(RELEASE_1X_STAGES),$(BUILD)/signoff_stages_1.x.txt)

all: signoff
