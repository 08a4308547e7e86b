# Hand-off of the routed top to chip integration: its abstract, timing
# views, pin order and self-contained constraints, with copies of the other
# files that integration takes

HANDOFF_DIR ?= $(BUILD)/handoff
# Folders of the routed top, the routed partition and the sky130 reference;
# an ECO or a grade names its own
HANDOFF_TOP ?= $(BUILD)/qte_top
HANDOFF_PARTITION ?= $(BUILD)/qte_trial
HANDOFF_REF ?= $(BUILD)/ref_sky130
level_dir = $(if $(filter qte_top,$(1)),$(HANDOFF_TOP),$(HANDOFF_PARTITION))
# Constraints of a level and mode, where a grade names other files
handoff_constraints = $(or $(HANDOFF_SDC_$(1)_$(2)),constraints/$(1).$(2).sdc)
TOP_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_LEVELS := qte_top qte_trial
HANDOFF_MODES := func shift
handoff_edges := west east north south
handoff_partition := $(HANDOFF_PARTITION)/qte_trial.lef \
	$(foreach corner,$(TOP_CORNERS),$(HANDOFF_PARTITION)/qte_trial_$(corner).lib)
handoff_spefs = $(foreach corner,$(TOP_CORNERS),$(call level_dir,$(1))/final_$(corner).spef)
handoff_lef := $(HANDOFF_DIR)/qte_top.lef
handoff_pins := $(foreach edge,$(handoff_edges),$(HANDOFF_DIR)/qte_top_pins_$(edge).txt)
handoff_libs := $(foreach corner,$(TOP_CORNERS),$(HANDOFF_DIR)/qte_top_$(corner).lib)
handoff_env = $(call layout_env,qte_top) OUT_DIR=$(HANDOFF_TOP) HANDOFF_DIR=$(HANDOFF_DIR) $(HANDOFF_ENV_EXTRA)

# The constraints and their check run in OpenROAD's timer.
STA_RUN ?= sta -no_init -no_splash -threads $(THREADS) -exit
HANDOFF_TIMER = $(STA_RUN)

.PHONY: handoff check-handoff-timing

# Views of the top, redone when the routed top, the partition's views, the
# scripts or the top's settings and constraints change
$(HANDOFF_TOP)/handoff.digest: $(HANDOFF_TOP)/final.odb $(call handoff_spefs,qte_top) \
		$(handoff_partition) FORCE
	$(call digest,$(HANDOFF_TOP)/final.odb $(call handoff_spefs,qte_top) $(handoff_partition) \
		flow/handoff.tcl flow/handoff_timing.tcl $(common_qte_top) $(HANDOFF_INPUTS_EXTRA),$(TOOL_VERSIONS) $(TOP_CORNERS))

$(handoff_lef) $(handoff_pins) &: $(HANDOFF_TOP)/handoff.digest
	@mkdir -p $(HANDOFF_DIR)
	$(handoff_env) $(layout_run) flow/handoff.tcl > $(HANDOFF_TOP)/handoff.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_TOP)/handoff.log; exit 1; }

# One session a corner, so that each view keeps its own corner's delays
$(handoff_libs): $(HANDOFF_DIR)/qte_top_%.lib: $(HANDOFF_TOP)/handoff.digest
	@mkdir -p $(HANDOFF_DIR)
	$(handoff_env) CORNERS=$* $(layout_run) flow/handoff_timing.tcl \
		> $(HANDOFF_TOP)/handoff_$*.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_TOP)/handoff_$*.log; exit 1; }

# Self-contained constraints, one file a level, mode and corner
# Each is timed on the level's routed netlist and that corner's parasitics,
# with the cells' Liberty that layout and sign-off read (the flow platform's
# copy, an earlier revision than the kit's), and the top on the partition's
# views.
handoff_liberty = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(2).lib \
	$(foreach macro,$(IHP_MACROS),$(IHP_REF)/sg13g2_sram/lib/$(macro)_$(subst m40C,m55C,$(2)).lib) \
	$(if $(filter qte_top,$(1)),$(HANDOFF_PARTITION)/qte_trial_$(2).lib)

define handoff_sdc_digest
$(call level_dir,$(1))/handoff_sdc.digest: $(call level_dir,$(1))/final.v FORCE
	$$(call digest,$(call level_dir,$(1))/final.v $(call handoff_spefs,$(1)) \
		$(foreach corner,$(TOP_CORNERS),$(call handoff_liberty,$(1),$(corner))) \
		constraints/$(1).sdc $(foreach mode,$(HANDOFF_MODES),$(call handoff_constraints,$(1),$(mode))) \
		flow/handoff_sdc.tcl,$$(STA_RUN))
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_sdc_digest,$(level))))

# $(call handoff_sdc,LEVEL,MODE,CORNER)
define handoff_sdc
$(HANDOFF_DIR)/$(1)_$(2)_$(3).sdc: $(call level_dir,$(1))/handoff_sdc.digest
	@mkdir -p $$(@D)
	LEVEL=$(1) CORNER=$(3) CONSTRAINTS=$(call handoff_constraints,$(1),$(2)) NETLIST=$(call level_dir,$(1))/final.v \
		SPEF=$(call level_dir,$(1))/final_$(3).spef LIBERTY="$(strip $(call handoff_liberty,$(1),$(3)))" \
		OUTPUT=$$@ $$(HANDOFF_TIMER) flow/handoff_sdc.tcl > $(call level_dir,$(1))/handoff_sdc_$(2)_$(3).log 2>&1 \
		|| { rm -f $$@; tail -n 20 $(call level_dir,$(1))/handoff_sdc_$(2)_$(3).log; exit 1; }

handoff_sdcs += $(HANDOFF_DIR)/$(1)_$(2)_$(3).sdc
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(TOP_CORNERS), \
	$(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

# Files handed over as they are built or kept; each is copied again
# whenever its content differs
# $(call handoff_copy,NAME,SOURCE)
define handoff_copy
$(HANDOFF_DIR)/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@cmp -s $$< $$@ || { cp $$< $$@ && echo "$$@ copied from $$<"; }

handoff_copies += $(HANDOFF_DIR)/$(1)
endef

$(eval $(call handoff_copy,qte_top.gds,$(HANDOFF_TOP)/final.gds))
$(eval $(call handoff_copy,qte_top.v,$(HANDOFF_TOP)/final.v))
$(eval $(call handoff_copy,qte_top_sky130.v,$(HANDOFF_REF)/synth.v))
$(eval $(call handoff_copy,qte_trial.v,$(HANDOFF_PARTITION)/final.v))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(TOP_CORNERS), \
	$(eval $(call handoff_copy,$(level)_$(corner).spef,$(call level_dir,$(level))/final_$(corner).spef))))
$(foreach view,$(notdir $(handoff_partition)),$(eval $(call handoff_copy,$(view),$(HANDOFF_PARTITION)/$(view))))

# Integration reads the whole folder, so a file that the hand-off no longer
# holds, such as an SDC copy that sourced the sign-off budget script, is removed.
handoff_files = $(handoff_lef) $(handoff_pins) $(handoff_libs) $(handoff_sdcs) $(handoff_copies) $(HANDOFF_EXTRA)

handoff: $(handoff_files)
	@for file in $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)*); do \
		case " $(handoff_files) " in *" $$file "*) ;; *) rm -f $$file && echo "$$file removed";; esac; \
	done

# Timing from the hand-off folder and the kit alone, at the slow and the fast
# corner, against the project's constraints read with the sign-off budget script
# on the same netlist and parasitics. Each case is a reference session and a
# hand-off session, and the check never rebuilds the hand-off.
HANDOFF_CHECK_CORNERS := slow_1p08V_125C fast_1p32V_m40C
HANDOFF_CHECK_DIR ?= $(BUILD)/checks/handoff

# $(call handoff_timing,LEVEL,MODE,CORNER)
define handoff_timing
.PHONY: check-handoff-timing-$(1)-$(2)-$(3)
check-handoff-timing-$(1)-$(2)-$(3):
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@HANDOFF_DIR=$(HANDOFF_DIR) LEVEL=$(1) MODE=$(2) CORNER=$(3) CONSTRAINTS=$(call handoff_constraints,$(1),$(2)) \
		FIGURES=$(HANDOFF_CHECK_DIR)/$(1)_$(2)_$(3).project.txt CELL_LIB_DIR=$(PLATFORM_DIR)/lib $$(HANDOFF_TIMER) checks/handoff_timing.tcl \
		> $(HANDOFF_CHECK_DIR)/$(1)_$(2)_$(3).project.log 2>&1 \
		|| { grep -h '^HANDOFF' $(HANDOFF_CHECK_DIR)/$(1)_$(2)_$(3).project.log; \
		echo "HANDOFF FAIL $(1) $(2) $(3): the project's constraints ($(HANDOFF_CHECK_DIR)/$(1)_$(2)_$(3).project.log)"; exit 1; }
	@HANDOFF_DIR=$(HANDOFF_DIR) LEVEL=$(1) MODE=$(2) CORNER=$(3) \
		REFERENCE=$(HANDOFF_CHECK_DIR)/$(1)_$(2)_$(3).project.txt \
		FIGURES=$(HANDOFF_CHECK_DIR)/$(1)_$(2)_$(3).txt CELL_LIB_DIR=$(PLATFORM_DIR)/lib $$(HANDOFF_TIMER) checks/handoff_timing.tcl \
		> $(HANDOFF_CHECK_DIR)/$(1)_$(2)_$(3).log 2>&1; status=$$$$?; \
		grep -h '^HANDOFF \(finding\|FAIL\|.* against\)' $(HANDOFF_CHECK_DIR)/$(1)_$(2)_$(3).log; \
		grep -q '^HANDOFF PASS' $(HANDOFF_CHECK_DIR)/$(1)_$(2)_$(3).log && test $$$$status -eq 0

check-handoff-timing: check-handoff-timing-$(1)-$(2)-$(3)
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS), \
	$(eval $(call handoff_timing,$(level),$(mode),$(corner))))))
