# Hand-off of the routed top to chip integration: its abstract, timing
# views and pin order, with copies of the other files that integration takes

HANDOFF_DIR ?= $(BUILD)/handoff
TOP_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
handoff_edges := west east north south
handoff_partition := $(BUILD)/qte_trial/qte_trial.lef \
	$(foreach corner,$(TOP_CORNERS),$(BUILD)/qte_trial/qte_trial_$(corner).lib)
handoff_lef := $(HANDOFF_DIR)/qte_top.lef
handoff_pins := $(foreach edge,$(handoff_edges),$(HANDOFF_DIR)/qte_top_pins_$(edge).txt)
handoff_libs := $(foreach corner,$(TOP_CORNERS),$(HANDOFF_DIR)/qte_top_$(corner).lib)
handoff_env = $(call layout_env,qte_top) HANDOFF_DIR=$(HANDOFF_DIR)

.PHONY: handoff

# Views of the top, redone when the routed top, the partition's views, the
# scripts or the top's settings and constraints change
$(BUILD)/qte_top/handoff.digest: $(BUILD)/qte_top/final.odb $(BUILD)/qte_top/final.spef \
		$(handoff_partition) FORCE
	$(call digest,$(BUILD)/qte_top/final.odb $(BUILD)/qte_top/final.spef $(handoff_partition) \
		flow/handoff.tcl flow/handoff_timing.tcl $(common_qte_top),$(TOOL_VERSIONS) $(TOP_CORNERS))

$(handoff_lef) $(handoff_pins) &: $(BUILD)/qte_top/handoff.digest
	@mkdir -p $(HANDOFF_DIR)
	$(handoff_env) $(layout_run) flow/handoff.tcl > $(BUILD)/qte_top/handoff.log 2>&1 \
		|| { tail -n 20 $(BUILD)/qte_top/handoff.log; exit 1; }

# One session a corner, so that each view keeps its own corner's delays
$(handoff_libs): $(HANDOFF_DIR)/qte_top_%.lib: $(BUILD)/qte_top/handoff.digest
	@mkdir -p $(HANDOFF_DIR)
	$(handoff_env) CORNERS=$* $(layout_run) flow/handoff_timing.tcl \
		> $(BUILD)/qte_top/handoff_$*.log 2>&1 \
		|| { tail -n 20 $(BUILD)/qte_top/handoff_$*.log; exit 1; }

# Files handed over as they are built or kept; each is copied again
# whenever its content differs
# $(call handoff_copy,NAME,SOURCE)
define handoff_copy
$(HANDOFF_DIR)/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@cmp -s $$< $$@ || { cp $$< $$@ && echo "$$@ copied from $$<"; }

handoff_copies += $(HANDOFF_DIR)/$(1)
endef

$(eval $(call handoff_copy,qte_top.gds,$(BUILD)/qte_top/final.gds))
$(eval $(call handoff_copy,qte_top.v,$(BUILD)/qte_top/final.v))
$(eval $(call handoff_copy,qte_top.spef,$(BUILD)/qte_top/final.spef))
$(eval $(call handoff_copy,qte_top_sky130.v,$(BUILD)/ref_sky130/synth.v))
$(eval $(call handoff_copy,qte_trial.v,$(BUILD)/qte_trial/final.v))
$(eval $(call handoff_copy,qte_trial.spef,$(BUILD)/qte_trial/final.spef))
$(foreach view,$(notdir $(handoff_partition)),$(eval $(call handoff_copy,$(view),$(BUILD)/qte_trial/$(view))))

# The mode files source the level's common file from their own folder, so
# all six travel together.
$(foreach level,qte_top qte_trial,$(foreach mode,sdc func.sdc shift.sdc, \
	$(eval $(call handoff_copy,$(level).$(mode),constraints/$(level).$(mode)))))

handoff: $(handoff_lef) $(handoff_pins) $(handoff_libs) $(handoff_copies)
