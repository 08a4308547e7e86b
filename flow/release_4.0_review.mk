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
# The review cases as test:seed, at the grade's period; the unchanged RTL
# also runs the design file's twelve runs, which must pass with the check
SP_REVIEW_CASES := held_half:1 held_half:2 held_chain:1
# What each survivor must give in each case: the ERROR line that it must
# fail with, or pass where its change does not act
SP_REVIEW_EXPECT_98_held_half := ^ERROR edge [0-9]*: east got
SP_REVIEW_EXPECT_103_held_half := ^ERROR edge [0-9]*: partition 3:
SP_REVIEW_EXPECT_98_held_chain := ^ERROR edge [0-9]*: east got
SP_REVIEW_EXPECT_103_held_chain := pass
# Reuses of the held half that the unchanged RTL must judge in each case
SP_REVIEW_REUSES_held_half := 1
SP_REVIEW_REUSES_held_chain := 8
sp_review_test = $(word 1,$(subst :, ,$(1)))
sp_review_args = +test=$(call sp_review_test,$(1)) +seed=$(word 2,$(subst :, ,$(1))) +period_ns=$(GRADE_PERIOD)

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

# Each survivor is judged case by case: where it must fail, it must give
# its ERROR line, and its flag must be set in its level buffer alone. A
# case of the unchanged RTL must judge its reuses.
SP_REVIEW_INSTANCE_98 := u_trial0
SP_REVIEW_INSTANCE_103 := u_trial3

sp-review-bench: $(SP_SRC)/applied
	rm -rf $(SP_REVIEW_DIR) && mkdir -p $(SP_REVIEW_DIR)
	@printf '%s|%s|%s|%s\n' $(foreach case,$(SP_REVIEW_CASES),'$(call sp_review_args,$(case))' \
		'$(SP_REVIEW_EXPECT_98_$(call sp_review_test,$(case)))' '$(SP_REVIEW_EXPECT_103_$(call sp_review_test,$(case)))' \
		'$(SP_REVIEW_REUSES_$(call sp_review_test,$(case)))') > $(SP_REVIEW_DIR)/cases.txt
	@$(PYTHON) -c 'import json, sys; \
		cases = [line.split("|")[0] for line in open(sys.argv[3] + "/cases.txt")]; \
		runs = [run + " +period_ns=" + sys.argv[2] for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]]; \
		note = "by flow/release_4.0_review.mk from " + sys.argv[1]; \
		json.dump({"generated": note, "bench": {"plusargs": cases + runs}}, open(sys.argv[3] + "/all.json", "w"), indent=2); \
		json.dump({"generated": note, "bench": {"plusargs": cases}}, open(sys.argv[3] + "/cases.json", "w"), indent=2)' \
		$(SP_DESIGN) $(GRADE_PERIOD) $(SP_REVIEW_DIR)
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
	@status=0; run=0; \
	while IFS='|' read -r args expect98 expect103 reuses; do run=$$((run + 1)); \
		got=$$(sed -n 's/^FIGURE held_reuses_checked \([0-9]*\)$$/\1/p' $(SP_REVIEW_DIR)/rtl_as_is/bench/run$$run.log); \
		if [ -z "$$reuses" ] || [ -z "$$got" ] || [ "$$got" -lt "$$reuses" ]; then \
			echo "rtl_as_is run$$run ($$args): '$$got' reuses judged, '$$reuses' wanted"; status=1; \
		else echo "rtl_as_is run$$run ($$args): $$got reuses judged"; fi; \
	done < $(SP_REVIEW_DIR)/cases.txt; \
	test $$run -gt 0 || { echo "no review case listed"; status=1; }; \
	for mutant in 98 103; do \
		case $$mutant in 98) instance=$(SP_REVIEW_INSTANCE_98);; *) instance=$(SP_REVIEW_INSTANCE_103);; esac; \
		start=$$(date +%s); \
		$(call sp_review_bench,mutant_$$mutant,cases) > $(SP_REVIEW_DIR)/mutant_$$mutant.log 2>&1; \
		seconds=$$(( $$(date +%s) - start )); run=0; must=0; caught=0; \
		while IFS='|' read -r args expect98 expect103 reuses; do run=$$((run + 1)); \
			log=$(SP_REVIEW_DIR)/mutant_$$mutant/bench/run$$run.log; \
			if [ $$mutant = 98 ]; then expect=$$expect98; else expect=$$expect103; fi; \
			marks=$$(grep -c '^MUTANT ' $$log 2>/dev/null); \
			if [ "$$marks" != 1 ] || ! grep -q "^MUTANT qte_tb.dut.$$instance.u_level_buffer$$" $$log; then \
				echo "mutant_$$mutant run$$run ($$args): not in $$instance alone ($$log)"; status=1; \
			elif [ -z "$$expect" ]; then \
				echo "mutant_$$mutant run$$run ($$args): no expectation"; status=1; \
			elif [ "$$expect" = pass ]; then \
				if grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
					echo "mutant_$$mutant run$$run ($$args): passes, where the survivor does not act"; \
				else echo "mutant_$$mutant run$$run ($$args): fails where the survivor does not act ($$log)"; status=1; fi; \
			else must=$$((must + 1)); \
				if grep -q '^BENCH PASS' $$log || ! grep -q '^BENCH FAIL' $$log; then \
					echo "mutant_$$mutant run$$run ($$args): passes with the survivor"; status=1; \
				elif ! grep -q "$$expect" $$log; then \
					echo "mutant_$$mutant run$$run ($$args): fails without its ERROR line '$$expect' ($$log)"; status=1; \
				else caught=$$((caught + 1)); \
					echo "mutant_$$mutant run$$run ($$args): '$$expect' from edge $$(grep -h -m 1 "$$expect" $$log | sed 's/^ERROR edge \([0-9]*\):.*/\1/'), first ERROR line: $$(grep -h -m 1 '^ERROR' $$log)"; \
				fi; \
			fi; \
		done < $(SP_REVIEW_DIR)/cases.txt; \
		echo "mutant_$$mutant: caught in $$caught of the $$must runs that must fail, $$run runs in $$seconds s"; \
		test $$must -gt 0 || status=1; \
	done; \
	exit $$status

# Write buffer occupancy under the top's schedule, on the model of the level
# buffer's port logic: its self-test must see survivor 98 overflow, and the
# search over the gaps and heads that the verification notes give must find
# no overflow for the RTL as it is or with survivor 103 (about 8 minutes).
SP_SEARCH_GAPS := 0,1,2,3,4,5,6,7,8,13,14,15,100,203,204,205,206,207,208
SP_SEARCH_HEADS := 0,1,2,3,4,5,13,14,15,97,190,191
.PHONY: sp-held-search

sp-held-search:
	@mkdir -p $(SP_REVIEW_DIR)
	$(PYTHON) checks/held_half_search.py --selftest
	$(PYTHON) checks/held_half_search.py $(SP_SEARCH_GAPS) $(SP_SEARCH_HEADS) none 103 \
		> $(SP_REVIEW_DIR)/held_search.txt
	@cat $(SP_REVIEW_DIR)/held_search.txt
	@! grep -q '^  overflow' $(SP_REVIEW_DIR)/held_search.txt
