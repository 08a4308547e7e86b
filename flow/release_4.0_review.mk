# Better test for release 4.0's top mutant survivors 98 and 103, which the
# locked bench does not take: the review patch on a copy of the release's
# sources, run on the RTL as it is, and with each survivor put in by hand in
# the one level buffer where sign-off's draw put it. Survivor 98 loads 1
# into held_lane at the final read in u_trial0, survivor 103 loads
# held_pair on every edge in u_trial3.
SP_REVIEW_PATCH := eco/review/release-4.0-survivors.patch
SP_REVIEW_DIR := $(SP_DIR)/review
SP_REVIEW_RTL := $(subst qte_sram_2p_512x32,qte_sram_1p_256x48,$(TOP_RTL))
# The check reads the rule counter of the locked partition cases
SP_REVIEW_BENCH := tb/qte_model_pkg.sv tb/qte_trial_bench_pkg.sv tb/qte_trial_sp_cases_pkg.sv \
	tb/qte_stimulus_pkg.sv tb/qte_tb.sv
# The review case, at the grade's period; the unchanged RTL also runs the
# design file's twelve runs, which must pass with the new check
SP_REVIEW_CASES := +test=held_half +seed=1,+test=held_half +seed=2

.PHONY: sp-review-bench

# $(call sp_review_bench,BUILD,RUNS)
sp_review_bench = $(MAKE) --no-print-directory bench BENCH_DESIGN=$(SP_REVIEW_DIR)/$(2).json \
	BENCH_DIR=$(SP_REVIEW_DIR)/$(1)/bench TOP_RTL="$(addprefix $(SP_REVIEW_DIR)/$(1)/,$(SP_REVIEW_RTL))" \
	BENCH_FILES="$(addprefix $(SP_REVIEW_DIR)/$(1)/,$(SP_REVIEW_BENCH))" $(SP_MODEL_VARS)

# $(call sp_review_mark,INSTANCE): a flag that is set in that level buffer
# alone, which prints its name at the start of the run
sp_review_mark = -e '/^  logic                    final_read;$$/a\  bit mutant_here;\n  initial begin mutant_here = $$sformatf("%m") == "qte_tb.dut.$(1).u_level_buffer"; if (mutant_here) $$display("MUTANT %m"); end'
SP_REVIEW_SED_98 := $(call sp_review_mark,u_trial0) \
	-e 's/^      held_lane <= lane_q;$$/      held_lane <= mutant_here ? 1'"'"'b1 : lane_q;/'
SP_REVIEW_SED_103 := $(call sp_review_mark,u_trial3) \
	-e '/^      held_pair <= read_address + 1'"'"'b1;$$/{n;s/^    end$$/    end else if (mutant_here)\n      held_pair <= read_address + 1'"'"'b1;/}'

# Each mutant is judged run by run: it must fail with an ERROR line of its
# own kind, the east port's for 98 and the held half check's at the last
# partition for 103, and its flag must be set in its level buffer alone. A
# run of the unchanged RTL must judge at least one reuse.
SP_REVIEW_INSTANCE_98 := u_trial0
SP_REVIEW_INSTANCE_103 := u_trial3
SP_REVIEW_ERROR_98 := ^ERROR edge [0-9]*: east got
SP_REVIEW_ERROR_103 := ^ERROR edge [0-9]*: partition 3:

sp-review-bench: $(SP_SRC)/applied
	rm -rf $(SP_REVIEW_DIR) && mkdir -p $(SP_REVIEW_DIR)
	@$(PYTHON) -c 'import json, sys; \
		period = " +period_ns=" + sys.argv[2]; \
		cases = sys.argv[3].split(","); \
		runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
		note = "by flow/release_4.0_review.mk from " + sys.argv[1]; \
		json.dump({"generated": note, "bench": {"plusargs": [run + period for run in cases + runs]}}, \
			open(sys.argv[4] + "/all.json", "w"), indent=2); \
		json.dump({"generated": note, "bench": {"plusargs": [run + period for run in cases]}}, \
			open(sys.argv[4] + "/cases.json", "w"), indent=2); \
		open(sys.argv[4] + "/cases.txt", "w").writelines(run + period + "\n" for run in cases)' \
		$(SP_DESIGN) $(GRADE_PERIOD) '$(SP_REVIEW_CASES)' $(SP_REVIEW_DIR)
	cp -r $(SP_SRC) $(SP_REVIEW_DIR)/rtl_as_is
	patch --quiet --batch -p1 -d $(SP_REVIEW_DIR)/rtl_as_is < $(SP_REVIEW_PATCH)
	for mutant in 98 103; do cp -r $(SP_REVIEW_DIR)/rtl_as_is $(SP_REVIEW_DIR)/mutant_$$mutant || exit 1; done
	sed -i $(SP_REVIEW_SED_98) $(SP_REVIEW_DIR)/mutant_98/rtl/qte_level_buffer.sv
	sed -i $(SP_REVIEW_SED_103) $(SP_REVIEW_DIR)/mutant_103/rtl/qte_level_buffer.sv
	! cmp -s $(SP_SRC)/rtl/qte_level_buffer.sv $(SP_REVIEW_DIR)/mutant_98/rtl/qte_level_buffer.sv
	! cmp -s $(SP_SRC)/rtl/qte_level_buffer.sv $(SP_REVIEW_DIR)/mutant_103/rtl/qte_level_buffer.sv
	grep -q 'held_lane <= mutant_here' $(SP_REVIEW_DIR)/mutant_98/rtl/qte_level_buffer.sv
	grep -q 'end else if (mutant_here)' $(SP_REVIEW_DIR)/mutant_103/rtl/qte_level_buffer.sv
	@start=$$(date +%s); $(call sp_review_bench,rtl_as_is,all) || exit 1; \
	echo "rtl_as_is: all runs pass in $$(( $$(date +%s) - start )) s"
	@status=0; cases=0; \
	while read -r args; do cases=$$((cases + 1)); \
		reuses=$$(sed -n 's/^FIGURE held_reuses_checked \([0-9]*\)$$/\1/p' $(SP_REVIEW_DIR)/rtl_as_is/bench/run$$cases.log); \
		if [ -z "$$reuses" ] || [ "$$reuses" -eq 0 ]; then \
			echo "rtl_as_is run$$cases ($$args): no reuse judged ('$$reuses')"; status=1; fi; \
	done < $(SP_REVIEW_DIR)/cases.txt; \
	test $$cases -gt 0 || { echo "no review case listed"; status=1; }; \
	for mutant in 98 103; do \
		case $$mutant in 98) instance=$(SP_REVIEW_INSTANCE_98); kind='$(SP_REVIEW_ERROR_98)'; what='east port wrong';; \
			*) instance=$(SP_REVIEW_INSTANCE_103); kind='$(SP_REVIEW_ERROR_103)'; what='held half check fails';; esac; \
		start=$$(date +%s); \
		$(call sp_review_bench,mutant_$$mutant,cases) > $(SP_REVIEW_DIR)/mutant_$$mutant.log 2>&1; \
		seconds=$$(( $$(date +%s) - start )); run=0; caught=0; \
		while read -r args; do run=$$((run + 1)); log=$(SP_REVIEW_DIR)/mutant_$$mutant/bench/run$$run.log; \
			marks=$$(grep -c '^MUTANT ' $$log 2>/dev/null); \
			if [ "$$marks" != 1 ] || ! grep -q "^MUTANT qte_tb.dut.$$instance.u_level_buffer$$" $$log; then \
				echo "mutant_$$mutant run$$run ($$args): not in $$instance alone ($$log)"; status=1; \
			elif grep -q '^BENCH PASS' $$log || ! grep -q '^BENCH FAIL' $$log; then \
				echo "mutant_$$mutant run$$run ($$args): passes with the survivor"; status=1; \
			elif ! grep -q "$$kind" $$log; then \
				echo "mutant_$$mutant run$$run ($$args): fails without the ERROR line it should give ($$log)"; status=1; \
			else caught=$$((caught + 1)); \
				echo "mutant_$$mutant run$$run ($$args): $$what from edge $$(grep -h -m 1 "$$kind" $$log | sed 's/^ERROR edge \([0-9]*\):.*/\1/'), first ERROR line: $$(grep -h -m 1 '^ERROR' $$log)"; \
			fi; \
		done < $(SP_REVIEW_DIR)/cases.txt; \
		echo "mutant_$$mutant: $$caught of $$run runs caught in $$seconds s"; \
		test $$run -gt 0 || status=1; \
	done; \
	exit $$status
