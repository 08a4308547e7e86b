# Team tools: synthesis, the router, the simulator and the equivalence checker

SYNTH_TOOL := gatesyn
ROUTER := laypnr
SIMULATOR := poppy
EQUIV_TOOL := eqcheck

# Tool versions count as inputs of every stage
TOOL_VERSIONS := $(shell for tool in $(SYNTH_TOOL) $(ROUTER) $(SIMULATOR) $(EQUIV_TOOL); do $$tool --version 2>&1 | head -n 1; done)

# For flow/layout.mk: a Tcl script run in the router, and the stock flow's
# variables that point it at the router
ROUTER_RUN = $(ROUTER) -no_init -no_splash -exit -threads $(THREADS)
# Procs that stand in the layout scripts for the router's own commands
ROUTER_HOOKS := tools/router_hooks.tcl
ROUTER_FLOW_VARS = OPENROAD_EXE=$(shell command -v $(ROUTER)) NUM_CORES=$(THREADS)

IHP_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
IHP_SLOW_LIBS := $(IHP_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(IHP_MACROS),$(IHP_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
IHP_MODELS := $(IHP_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(IHP_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(IHP_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(IHP_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(foreach macro,$(IHP_MACROS),$(IHP_REF)/sg13g2_sram/verilog/$(macro).v)

SYNTH_SCRIPT := tools/synth.tcl
EQUIV_SCRIPT := tools/equiv.sh

# Synthesis
# $(call synthesize,TOP,KIT,SDC,OPTIONS,FILES) writes $(@D)/synth.v
synthesize = $(SYNTH_TOOL) $(SYNTH_SCRIPT) -threads $(SYNTH_THREADS) -top $(1) -kit $(2) \
	-out $(@D) -sdc $(3) $(4) $(5) > $(@D)/synth.log 2>&1 \
	|| { tail -n 30 $(@D)/synth.log; exit 1; }

$(BUILD)/qte_trial/synth.v: $(BUILD)/qte_trial/synth.digest
	$(call synthesize,qte_trial,ihp,constraints/qte_trial.func.sdc,-stages,$(TRIAL_RTL))
	@grep -h '\[FLOW-04[0-2]\]' $(@D)/synth.log

$(BUILD)/qte_top/synth.v: $(BUILD)/qte_top/synth.digest
	$(call synthesize,qte_top,ihp,constraints/qte_top.func.sdc,-blackbox qte_trial,$(TOP_RTL))
	@grep -h '\[FLOW-04[0-2]\]' $(@D)/synth.log

$(BUILD)/ref_sky130/synth.v: $(BUILD)/ref_sky130/synth.digest
	$(call synthesize,qte_top,sky130,constraints/qte_top.func.sdc,,$(SKY130_RTL))
	@grep -h '\[FLOW-04[0-2]\]' $(@D)/synth.log

# RTL lint
# The kit's cell models use primitives that lint can't build, so the cells
# that the wrappers place are given as ports alone.
IHP_SRAM_MODELS := $(IHP_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(IHP_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(foreach macro,$(IHP_MACROS),$(IHP_REF)/sg13g2_sram/verilog/$(macro).v)

$(BUILD)/lint/ihp_cells.v:
	@mkdir -p $(@D)
	sed -n '/^module sg13g2_slgcp_1 /,/^endmodule/{/^module\|^\s*\(input\|output\)\|^endmodule/p}' \
		$(IHP_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v > $@

# $(call lint_rtl,TOP,FILES)
lint_rtl = $(SYNTH_TOOL) lint --rules chip --empty-blackboxes --top $(1) \
	--ours $(BUILD)/lint/ihp_cells.v $(addprefix --ours ,$(IHP_SRAM_MODELS)) $(2)

# Bench: one simulator run for each entry of the design's plusargs
# $(call run_bench,NAME,ARGS) writes $(BENCH_DIR)/NAME.log
# The SRAM models print timing-check warnings after the bench's verdict in
# a zero-delay run, so the verdict line is looked for anywhere in the log.
run_bench = $(SIMULATOR) sim --top $(BENCH_TOP) --threads $(THREADS) --seed 1 \
	$(IHP_MODELS) $(TOP_RTL) $(BENCH_FILES) $(2) +period_ns=8.695 \
	> $(BENCH_DIR)/$(1).log 2>&1 \
	&& grep -q '^BENCH PASS' $(BENCH_DIR)/$(1).log && ! grep -q '^BENCH FAIL' $(BENCH_DIR)/$(1).log

# Equivalence of a netlist with the RTL, guided by the synthesis stages;
# LIBS adds the views of macros beyond IHP_MACROS
# $(call prove,TOP,NETLIST,STAGES,CLOCKS,FILES,LIBS)
prove = $(EQUIV_SCRIPT) $(@D) $(1) $(2) $(3) '$(4)' '$(strip $(IHP_SLOW_LIBS) $(6))' $(5)
