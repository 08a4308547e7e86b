# Reset sequencing bench on the sources of every delivered release

.PHONY: reset-bench reset-bench-rtl

RESET_DIR := $(BUILD)/reset_bench
RESET_BENCH := tests/reset_tb.sv
RESET_TESTS := core_fall_after_rise link_fall_after_rise alloc_restart link_outputs
RESET_SECONDS ?= 300

# The cut test runs clk_core at 3.5 ns, where edge k+37 comes less than a
# clk_mux period after the link's last allocation, so the core is reset
# before any acknowledge can reach the link. The link still sees the fall
# before edge k+37, as at the rated clocks.
RESET_CUT_PERIOD := 3.5

reset_packages = $(1)/tb/qte_model_pkg.sv $(1)/tb/qte_stimulus_pkg.sv

# $(call reset_runs,NAME,PERIOD,FILES) runs every test in a subshell and
# prints one line a run; a run passes only with exit 0 and RESET PASS.
reset_runs = ( mkdir -p $(RESET_DIR)/$(1); status=0; \
	for run in $(addsuffix :$(2),$(RESET_TESTS)) alloc_restart_cut:$(RESET_CUT_PERIOD); do \
		test=$${run%:*}; period=$${run\#*:}; log=$(RESET_DIR)/$(1)/$$test.log; start=$$(date +%s); \
		timeout $(RESET_SECONDS) $(call check_sim,reset_tb,$$log,$(CHECK_RTL) $(3) $(RESET_BENCH) \
			+test=$$test +period_ns=$$period); code=$$?; seconds=$$(( $$(date +%s) - start )); \
		if [ $$code -eq 0 ] && grep -q '^RESET PASS' $$log && ! grep -q '^RESET FAIL' $$log; then \
			echo "PASS $(1) $$test at $$period ns ($$seconds s)"; \
		else \
			status=1; echo "FAIL $(1) $$test at $$period ns, exit $$code ($$seconds s, $$log)"; \
			grep -h -m 3 '^ERROR' $$log | sed 's/^/    /'; \
			if grep -q '^RESET' $$log; then grep -h '^RESET' $$log; else tail -n 3 $$log; fi | sed 's/^/    /'; \
		fi; \
	done; exit $$status )

# Release 1.1 at 115 MHz, releases 2.2 and 4.0 at the grade's period.
# Release 3.0's top sources are release 2.2's.
reset-bench: $(ECO_SRC)/applied $(LP_SRC)/applied $(SP_SRC)/applied
	@status=0; \
	$(call reset_runs,release-1.1,8.695,$(IHP_MODELS) $(ECO_TOP_RTL) $(call reset_packages,$(ECO_SRC))) \
		|| status=1; \
	$(call reset_runs,release-2.2,$(GRADE_PERIOD),$(IHP_MODELS) $(LP_TOP_RTL) \
		$(call reset_packages,$(LP_SRC))) || status=1; \
	$(call reset_runs,release-4.0,$(GRADE_PERIOD),$(IHP_MODELS) \
		$(IHP_REF)/sg13g2_sram/verilog/$(SP_MACRO).v $(SP_TOP_RTL) $(call reset_packages,$(SP_SRC))) \
		|| status=1; \
	exit $$status

# The same runs on the RTL folder of another tree, for example an older
# checkout, with this checkout's bench packages
RESET_RTL_DIR ?= rtl
RESET_PERIOD ?= 8.695
RESET_RTL_NAME ?= rtl$(subst /,_,$(abspath $(RESET_RTL_DIR)))

reset-bench-rtl:
	@$(call check_inputs,$(patsubst rtl/%,$(RESET_RTL_DIR)/%,$(TOP_RTL)))
	@$(call reset_runs,$(RESET_RTL_NAME),$(RESET_PERIOD),$(IHP_MODELS) \
		$(patsubst rtl/%,$(RESET_RTL_DIR)/%,$(TOP_RTL)) $(call reset_packages,.))
