# Checks of the project's own, beyond sign-off

include tools/checks.mk

# Every check reads what synthesis and layout left in the build folder and
# never rebuilds it, so a missing input fails the check.
CHECK_DIR := $(BUILD)/checks
CHECK_TARGETS := check-rtl-identity check-xcheck check-scan check-ports check-flat-timing \
	check-antenna cell-classes
.PHONY: checks check-force $(CHECK_TARGETS) check-flat-timing-placed

checks: $(CHECK_TARGETS)

# Netlists under check
# Synthesis gives the IHP levels and the sky130 reference. The netlists of
# the layout, written from each level's database, carry the scan chains.
NETLISTS_ihp ?= $(BUILD)/qte_top/synth.v $(BUILD)/qte_trial/synth.v
NETLISTS_sky130 ?= $(BUILD)/ref_sky130/synth.v
LAYOUT_STAGE ?= place
LAYOUT_DB_qte_trial ?= $(BUILD)/qte_trial/$(LAYOUT_STAGE).odb
LAYOUT_DB_qte_top ?= $(BUILD)/qte_top/$(LAYOUT_STAGE).odb
NETLISTS_layout := $(CHECK_DIR)/layout/qte_top.v $(CHECK_DIR)/layout/qte_trial.v

$(CHECK_DIR)/layout/qte_trial.v $(CHECK_DIR)/layout/qte_top.v: check-force
	@mkdir -p $(@D)
	@test -f $(LAYOUT_DB_$(basename $(@F))) || { echo "FAIL no database $(LAYOUT_DB_$(basename $(@F)))"; exit 1; }
	@DATABASE=$(LAYOUT_DB_$(basename $(@F))) NETLIST=$@ $(ROUTER_RUN) checks/layout_views.tcl \
		> $(@D)/$(basename $(@F)).log 2>&1 || { tail -n 5 $(@D)/$(basename $(@F)).log; exit 1; }

# Simulation models of each build
# The sky130 SRAM models print every access, so run-time copies are quiet.
SKY130_CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SKY130_SRAM_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
SKY130_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

$(CHECK_DIR)/models/sky130_%.v: $(SKY130_SRAM_MODELS)/sky130_%.v
	@mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@

MODELS_rtl := $(IHP_MODELS)
MODELS_ihp := $(IHP_MODELS)
MODELS_layout := $(IHP_MODELS)
MODELS_sky130 := $(SKY130_CELL_MODELS)/primitives.v $(SKY130_CELL_MODELS)/sky130_fd_sc_hd.v \
	$(SKY130_MACROS:%=$(CHECK_DIR)/models/%.v)
SOURCES_rtl := $(TOP_RTL)
SOURCES_ihp := $(NETLISTS_ihp)
SOURCES_sky130 := $(NETLISTS_sky130)
SOURCES_layout := $(NETLISTS_layout)
OPTIONS_rtl := $(CHECK_RTL)
OPTIONS_ihp := $(CHECK_NETLIST_ihp)
OPTIONS_sky130 := $(CHECK_NETLIST_sky130)
OPTIONS_layout := $(CHECK_NETLIST_ihp)

# $(call check_inputs,FILES) fails on the first file that is missing
check_inputs = for file in $(1); do test -f $$file || { echo "FAIL no input $$file"; exit 1; }; done
# $(call must_fail,COMMAND,CHECK,CASE): a self-test passes only when the
# check fails on its bad case.
must_fail = if $(1); then echo "FAIL $(2) passed $(3)"; exit 1; else echo "PASS $(2) flags $(3)"; fi

# RTL identity between the kits, on the file lists and on the sums that each
# synthesis recorded for its sources
IHP_DIGEST ?= $(BUILD)/qte_top/synth.digest
PARTITION_DIGEST ?= $(BUILD)/qte_trial/synth.digest
SKY130_DIGEST ?= $(BUILD)/ref_sky130/synth.digest

check-rtl-identity:
	@$(call check_inputs,$(IHP_DIGEST) $(PARTITION_DIGEST) $(SKY130_DIGEST))
	@$(PYTHON) checks/rtl_identity.py --ihp $(TOP_RTL) --sky130 $(SKY130_RTL) --partition $(TRIAL_RTL) \
		--recorded ihp:$(IHP_DIGEST) --recorded partition:$(PARTITION_DIGEST) \
		--recorded sky130:$(SKY130_DIGEST)

# Four-state simulation on RTL and every netlist
XCHECK_BUILDS := rtl ihp sky130 layout
XCHECK_TARGETS := $(XCHECK_BUILDS:%=check-xcheck-%)
.PHONY: $(XCHECK_TARGETS)

check-xcheck: $(XCHECK_TARGETS)

check-xcheck-sky130: $(SKY130_MACROS:%=$(CHECK_DIR)/models/%.v)
check-xcheck-layout: $(NETLISTS_layout)

$(XCHECK_TARGETS): check-xcheck-%:
	@mkdir -p $(CHECK_DIR)/xcheck
	@$(call check_inputs,$(SOURCES_$*))
	@$(call check_sim,xcheck_tb,$(CHECK_DIR)/xcheck/$*.log,$(OPTIONS_$*) $(MODELS_$*) \
		$(SOURCES_$*) tests/xcheck_tb.sv); status=$$?; \
		{ grep -h -m 3 '^XCHECK unknown' $(CHECK_DIR)/xcheck/$*.log; \
		grep -h '^XCHECK [0-9aP]\|XCHECK FAIL' $(CHECK_DIR)/xcheck/$*.log; } | sed 's/^/$*: /'; \
		test $$status -eq 0 && grep -q '^XCHECK PASS' $(CHECK_DIR)/xcheck/$*.log

# Scan shift through every chain of the placed or routed levels
# IHP's flop models get 100 ps on Q in a run-time copy. Without a delay, a
# flop behind a clock gate or a clock buffer can take its neighbour's new
# value in a simulation that has none.
SCAN_CHAINS_qte_trial := 4
SCAN_CHAINS_qte_top := 21
SCAN_LEVELS := --level qte_trial:$(SCAN_CHAINS_qte_trial) --level qte_top:$(SCAN_CHAINS_qte_top)
IHP_CELL_VERILOG := $(IHP_REF)/sg13g2_stdcell/verilog

$(CHECK_DIR)/models/sg13g2_stdcell_qdelay.v: $(IHP_CELL_VERILOG)/sg13g2_stdcell.v
	@mkdir -p $(@D)
	awk '/^module/ { flop = ($$2 ~ /^sg13g2_s?df/) } \
		flop && /^[ \t]*buf \(Q(_N)?, / { sub(/buf \(/, "buf #0.1 (") } { print }' $< > $@

check-scan: $(NETLISTS_layout) $(CHECK_DIR)/models/sg13g2_stdcell_qdelay.v
	@mkdir -p $(CHECK_DIR)/scan
	@$(PYTHON) checks/scan_check.py $(addprefix --netlist ,$(NETLISTS_layout)) $(SCAN_LEVELS) \
		--lengths $(CHECK_DIR)/scan/lengths.txt > $(CHECK_DIR)/scan/structure.log \
		|| { grep -v ' flops (' $(CHECK_DIR)/scan/structure.log; exit 1; }
	@length=$$(awk '$$3 > longest { longest = $$3 } END { print longest + 0 }' $(CHECK_DIR)/scan/lengths.txt); \
		$(call check_sim,scan_tb,$(CHECK_DIR)/scan/shift.log,$(CHECK_NETLIST_ihp) \
		$(IHP_CELL_VERILOG)/sg13g2_udp.v $(CHECK_DIR)/models/sg13g2_stdcell_qdelay.v \
		$(IHP_SRAM_MODELS) $(NETLISTS_layout) tests/scan_tb.sv +length=$$length) \
		|| { tail -n 5 $(CHECK_DIR)/scan/shift.log; exit 1; }
	@$(PYTHON) checks/scan_check.py $(addprefix --netlist ,$(NETLISTS_layout)) $(SCAN_LEVELS) \
		--shift $(CHECK_DIR)/scan/shift.log > $(CHECK_DIR)/scan/scan.log; status=$$?; \
		grep -v ' flops (' $(CHECK_DIR)/scan/scan.log; exit $$status

# Port traces of every testbench run on the sky130 reference, the IHP
# netlists and the RTL, compared edge by edge, the first build against all
# others and the second against the rest
PORT_BUILDS ?= sky130 ihp rtl
# The design file whose bench runs are traced
PORT_DESIGN ?= designs/qte_top.json
PORT_PERIOD := +period_ns=8.695

# The layout's netlists drive scan_out from their chains, where the RTL ties
# it low, so scan_out is left out whenever they take part.
PORT_IGNORE := $(if $(filter layout,$(PORT_BUILDS)),--ignore scan_out)

# Every build runs from one copy of the bench and the RTL, taken at the start.
PORT_COPY := $(CHECK_DIR)/ports/sources
port_sources = $(if $(filter rtl,$(1)),$(addprefix $(PORT_COPY)/,$(TOP_RTL)),$(SOURCES_$(1)))

# $(call port_trace,BUILD,RUN,ARGUMENTS)
port_trace = rm -f $(CHECK_DIR)/ports/$(1).$(2).txt; \
	$(call check_sim,qte_trace,$(CHECK_DIR)/ports/$(1).$(2).log,$(OPTIONS_$(1)) $(MODELS_$(1)) \
	$(call port_sources,$(1)) $(addprefix $(PORT_COPY)/,$(BENCH_FILES)) tests/port_trace.sv \
	$(3) $(PORT_PERIOD) +trace=$(CHECK_DIR)/ports/$(1).$(2).txt); \
	echo "$(1) $(2) $(3): $$({ grep -h '^BENCH' $(CHECK_DIR)/ports/$(1).$(2).log \
	|| grep -h -m 1 -i 'error' $(CHECK_DIR)/ports/$(1).$(2).log; } | tail -n 1)"

port_pairs = $(foreach build,$(PORT_BUILDS),$(build)=$(CHECK_DIR)/ports/$(build).$(1).txt)

check-ports: $(SKY130_MACROS:%=$(CHECK_DIR)/models/%.v) \
		$(if $(filter layout,$(PORT_BUILDS)),$(NETLISTS_layout))
	@mkdir -p $(CHECK_DIR)/ports
	@$(call check_inputs,$(foreach build,$(PORT_BUILDS),$(SOURCES_$(build))))
	@rm -rf $(PORT_COPY) && mkdir -p $(PORT_COPY) && cp --parents $(TOP_RTL) $(BENCH_FILES) $(PORT_COPY)
	@$(PYTHON) -c 'import json; \
		[print(p) for p in json.load(open("$(PORT_DESIGN)"))["bench"]["plusargs"]]' \
		> $(CHECK_DIR)/ports/runs.txt
	@status=0; run=0; while read -r args; do run=$$((run + 1)); \
		$(foreach build,$(PORT_BUILDS),$(call port_trace,$(build),run$$run,$$args);) \
		$(PYTHON) checks/port_compare.py $(PORT_IGNORE) $(call port_pairs,run$$run) || status=1; \
		$(PYTHON) checks/port_compare.py $(PORT_IGNORE) \
			$(wordlist 2,$(words $(PORT_BUILDS)),$(call port_pairs,run$$run)) || status=1; \
	done < $(CHECK_DIR)/ports/runs.txt; \
	if [ $$status -eq 0 ]; then echo "PORTS PASS"; else echo "PORTS FAIL"; fi; exit $$status

# Flat timing of the top with its four partitions, from the final netlists
# and extracted parasitics, in both modes at the slow and the fast corner
FLAT_NETLIST_qte_top ?= $(BUILD)/qte_top/final.v
FLAT_NETLIST_qte_trial ?= $(BUILD)/qte_trial/final.v
FLAT_SPEF_qte_top ?= $(BUILD)/qte_top/final.spef
FLAT_SPEF_qte_trial ?= $(BUILD)/qte_trial/final.spef
# Each corner reads its own parasitics, as the final stage writes them.
FLAT_SPEF_qte_top_slow ?= $(BUILD)/qte_top/final_slow_1p08V_125C.spef
FLAT_SPEF_qte_top_fast ?= $(BUILD)/qte_top/final_fast_1p32V_m40C.spef
FLAT_SPEF_qte_trial_slow ?= $(BUILD)/qte_trial/final_slow_1p08V_125C.spef
FLAT_SPEF_qte_trial_fast ?= $(BUILD)/qte_trial/final_fast_1p32V_m40C.spef
FLAT_SPEF_VARIABLES = $(foreach level,qte_top qte_trial,$(foreach corner,slow fast, \
	$(if $(filter qte_top,$(level)),TOP,PARTITION)_SPEF_$(corner)=$(FLAT_SPEF_$(level)_$(corner))))
FLAT_TIMER ?= $(ROUTER_RUN)
FLAT_MODES := func shift
# Functional constraints of the top, where a grade names its own file
FLAT_CONSTRAINTS_func ?=
FLAT_CORNERS := slow fast

# $(call flat_timing,DIRECTORY,TOP NETLIST,TOP SPEF,PARTITION NETLIST,PARTITION SPEF,TREE BUILT)
flat_timing = mkdir -p $(1); status=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
		CORNER=$$corner MODE=$$mode TOP_NETLIST=$(strip $(2)) TOP_SPEF=$(strip $(3)) \
		PARTITION_NETLIST=$(strip $(4)) PARTITION_SPEF=$(strip $(5)) $(FLAT_SPEF_VARIABLES) \
		CONSTRAINTS_func=$(FLAT_CONSTRAINTS_func) \
		CLOCK_TREE_BUILT=$(strip $(6)) CELL_LIB_DIR=$(PLATFORM_DIR)/lib $(FLAT_TIMER) checks/flat_timing.tcl \
		> $(1)/$$mode.$$corner.log 2>&1; \
		grep -h '^FLAT [a-z]* [a-z]* setup' $(1)/$$mode.$$corner.log \
		|| { echo "FLAT FAIL $$mode $$corner did not finish ($(1)/$$mode.$$corner.log)"; status=1; }; \
		grep -q '^FLAT PASS' $(1)/$$mode.$$corner.log || status=1; \
	done; done; exit $$status

check-flat-timing:
	@$(call check_inputs,$(FLAT_NETLIST_qte_top) $(FLAT_NETLIST_qte_trial) \
		$(foreach level,qte_top qte_trial,$(foreach corner,$(FLAT_CORNERS),$(FLAT_SPEF_$(level)_$(corner)))))
	@$(call flat_timing,$(CHECK_DIR)/flat,$(FLAT_NETLIST_qte_top),$(FLAT_SPEF_qte_top), \
		$(FLAT_NETLIST_qte_trial),$(FLAT_SPEF_qte_trial),1)

# A trial of the same script before routing: placed levels, parasitics
# estimated from placement, ideal clocks
FLAT_PLACED_DB_qte_trial ?= $(BUILD)/qte_trial/place.odb
FLAT_PLACED_DB_qte_top ?= $(BUILD)/qte_top/place.odb
FLAT_PLACED_LIBERTY_qte_trial := $(IHP_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(IHP_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
FLAT_PLACED_LIBERTY_qte_top := $(filter-out %512x32_c2_bm_bist_slow_1p08V_125C.lib,$(IHP_SLOW_LIBS)) \
	$(BUILD)/qte_trial/qte_trial_slow_1p08V_125C.lib
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

$(CHECK_DIR)/placed/qte_trial.spef $(CHECK_DIR)/placed/qte_top.spef: check-force
	@mkdir -p $(@D)
	@$(call check_inputs,$(FLAT_PLACED_DB_$(basename $(@F))) $(FLAT_PLACED_LIBERTY_$(basename $(@F))))
	@DATABASE=$(FLAT_PLACED_DB_$(basename $(@F))) NETLIST=$(basename $@).v SPEF=$@ \
		LIBERTY="$(FLAT_PLACED_LIBERTY_$(basename $(@F)))" PLATFORM_DIR=$(PLATFORM_DIR) \
		$(ROUTER_RUN) checks/layout_views.tcl > $(basename $@).log 2>&1 \
		|| { tail -n 5 $(basename $@).log; exit 1; }

check-flat-timing-placed: $(CHECK_DIR)/placed/qte_trial.spef $(CHECK_DIR)/placed/qte_top.spef
	@$(call flat_timing,$(CHECK_DIR)/flat_placed,$(CHECK_DIR)/placed/qte_top.v, \
		$(CHECK_DIR)/placed/qte_top.spef,$(CHECK_DIR)/placed/qte_trial.v, \
		$(CHECK_DIR)/placed/qte_trial.spef,0)

.PHONY: check-antenna-selftest

# Stricter antenna check of both levels' GDS
# The deck is derived from the kit's at run time; a ratio under 220 against
# the limit of 200 may stand (Metal), and under 22 against 20 (vias).
ANTENNA_THREADS ?= 8
ANTENNA_GDS_qte_trial ?= $(BUILD)/qte_trial/final.gds
ANTENNA_GDS_qte_top ?= $(BUILD)/qte_top/final.gds

check-antenna:
	@$(call check_inputs,$(ANTENNA_GDS_qte_trial) $(ANTENNA_GDS_qte_top))
	@status=0; for level in qte_trial qte_top; do \
		gds=$(ANTENNA_GDS_qte_trial); test $$level = qte_trial || gds=$(ANTENNA_GDS_qte_top); \
		$(PYTHON) checks/antenna_strict.py --gds $$gds --top $$level \
			--out $(CHECK_DIR)/antenna --threads $(ANTENNA_THREADS) || status=1; \
	done; exit $$status

# The same check on a cell whose only diode joins on Metal2 must fail, where
# the kit's own deck passes it.
check-antenna-selftest:
	@mkdir -p $(CHECK_DIR)/antenna_selftest
	@$(PYTHON_EXE) tests/cases/antenna_late_diode.py $(CHECK_DIR)/antenna_selftest/antenna_late_diode.gds
	@$(call must_fail,$(PYTHON) checks/antenna_strict.py --gds $(CHECK_DIR)/antenna_selftest/antenna_late_diode.gds \
		--top antenna_late_diode --out $(CHECK_DIR)/antenna_selftest --threads 2,the stricter antenna check,a diode that joins on Metal2)

# Placed cells of both levels by class, against their synthesized netlists
# An earlier stage's database can be given as CELL_STAGE (place, cts,
# groute or route); fill cells come in only at the final stage.
CELL_LEVELS := qte_trial qte_top
CELL_STAGE ?= final
.PHONY: cell-classes

CELL_DB_qte_trial ?= $(BUILD)/qte_trial/$(CELL_STAGE).odb
CELL_DB_qte_top ?= $(BUILD)/qte_top/$(CELL_STAGE).odb
CELL_NETLIST_qte_trial ?= $(BUILD)/qte_trial/synth.v
CELL_NETLIST_qte_top ?= $(BUILD)/qte_top/synth.v

cell-classes:
	@mkdir -p $(CHECK_DIR)/cells
	@status=0; for level in $(CELL_LEVELS); do \
		log=$(CHECK_DIR)/cells/$$level.log; \
		case $$level in qte_trial) database=$(CELL_DB_qte_trial); netlist=$(CELL_NETLIST_qte_trial);; \
			*) database=$(CELL_DB_qte_top); netlist=$(CELL_NETLIST_qte_top);; esac; \
		LEVEL=$$level DATABASE=$$database NETLIST=$$netlist \
			TABLE=$(CHECK_DIR)/cells/$$level.txt $(ROUTER_RUN) checks/cell_classes.tcl > $$log 2>&1; \
		awk '/: placed cells by class/ { table = 1 } table || /^CELLS FAIL/' $$log; \
		grep -q "^CELLS PASS $$level" $$log || { status=1; grep -q '^CELLS' $$log || tail -n 5 $$log; }; \
	done; exit $$status

check-force:

# The kit's DRC deck on release 4.0's top, where sign-off's decks check
# does not end
KIT_DRC_PARTS ?= 4
KIT_DRC_TIMEOUT ?= 10800
KIT_DRC_THREADS ?= 2
KIT_DRC_GDS ?= $(BUILD)/sp/qte_top/final.gds
.PHONY: check-kit-drc-sp-top check-kit-drc-selftest

check-kit-drc-sp-top:
	@$(call check_inputs,$(KIT_DRC_GDS))
	@$(PYTHON) checks/kit_drc.py --gds $(KIT_DRC_GDS) --top qte_top \
		--out $(CHECK_DIR)/kit_drc/sp_top --parts $(KIT_DRC_PARTS) --timeout $(KIT_DRC_TIMEOUT) \
		--threads $(KIT_DRC_THREADS)

# The same check on a Metal1 wire under the least width must fail.
check-kit-drc-selftest:
	@mkdir -p $(CHECK_DIR)/kit_drc_selftest
	@$(PYTHON_EXE) tests/cases/drc_narrow_metal.py $(CHECK_DIR)/kit_drc_selftest/drc_narrow_metal.gds
	@$(call must_fail,$(PYTHON) checks/kit_drc.py --gds $(CHECK_DIR)/kit_drc_selftest/drc_narrow_metal.gds \
		--top drc_narrow_metal --out $(CHECK_DIR)/kit_drc_selftest --parts 2,the kit's DRC check,a Metal1 wire under the least width)
