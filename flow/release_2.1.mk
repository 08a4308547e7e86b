# Release 2.1: metal-only ECO on release 2.0's routed top, with release
# 2.0's partition
# The function change is one patch in eco/, applied to a copy of the
# grade's sources. The ECO stage itself is in flow/metal_eco.mk and writes
# the routed top to $(RELEASE_21_TOP). Its taps are drawn against release
# 2.0's wiring as built at commit 30a28ff, before the reset units were
# mended, so the layout stages run at that commit. The patched sources,
# their synthesis and the benches on them still serve release 2.2.

RELEASE_21_PATCH := eco/release-2.1.patch
RELEASE_21_DIR := $(BUILD)/135eco
RELEASE_21_SRC := $(RELEASE_21_DIR)/src
RELEASE_21_TOP := $(RELEASE_21_DIR)/qte_top
RELEASE_21_TOP_RTL := $(addprefix $(RELEASE_21_SRC)/,$(TOP_RTL))
RELEASE_21_SKY130_RTL := $(addprefix $(RELEASE_21_SRC)/,$(SKY130_RTL))
RELEASE_21_BENCH_FILES := $(addprefix $(RELEASE_21_SRC)/,$(BENCH_FILES))
RELEASE_21_DESIGN := designs/qte_top_135_eco.json
RELEASE_21_HANDOFF_DIR := $(BUILD)/handoff-2.1
RELEASE_21_CHECK_DIR := $(BUILD)/checks/135eco

.PHONY: eco-135-src eco-135-synth eco-135-bench eco-135-handoff eco-135-checks eco-135-release \
	eco-135-power-slow signoff-qte_top_135_eco signoff-2.1 check-eco-135-rtl-identity check-eco-135-ports \
	check-eco-135-ports-selftest check-eco-135-handoff-timing check-eco-135-handoff-pins check-eco-135-own \
	check-eco-135-scan-lengths check-eco-135-scan-lengths-selftest check-eco-135-ports-misaddressed

# Patched sources: release 2.0's copy, then the release's patch
$(RELEASE_21_DIR)/src.digest: $(GRADE_SRC)/applied FORCE
	$(call digest,$(GRADE_SRC)/applied $(RELEASE_21_PATCH) $(sort $(shell find $(GRADE_SRC) -type f -name '*.sv')),)

$(RELEASE_21_SRC)/applied: $(RELEASE_21_DIR)/src.digest
	rm -rf $(RELEASE_21_SRC)
	mkdir -p $(RELEASE_21_SRC)
	cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(GRADE_SRC)/tests $(RELEASE_21_SRC)/
	patch --quiet --batch -p1 -d $(RELEASE_21_SRC) < $(RELEASE_21_PATCH)
	touch $@

eco-135-src: $(RELEASE_21_SRC)/applied

# Synthesis of the patched top at the grade's constraints, and its sky130
# reference
# The netlist is the one that sign-off proves the routed ECO against.
$(RELEASE_21_TOP)/synth.digest: $(RELEASE_21_SRC)/applied FORCE
	$(call digest,$(RELEASE_21_TOP_RTL) constraints/qte_top.sdc constraints/qte_top_135.func.sdc \
		$(SYNTH_SCRIPT),$(TOOL_VERSIONS) $(SYNTH_THREADS))

$(RELEASE_21_DIR)/ref_sky130/synth.digest: $(RELEASE_21_SRC)/applied FORCE
	$(call digest,$(RELEASE_21_SKY130_RTL) constraints/qte_top.sdc constraints/qte_top_135.func.sdc \
		$(SYNTH_SCRIPT),$(TOOL_VERSIONS) $(SYNTH_THREADS))

$(RELEASE_21_TOP)/synth.v: $(RELEASE_21_TOP)/synth.digest
	$(call synthesize,qte_top,ihp,constraints/qte_top_135.func.sdc,-blackbox qte_trial,$(RELEASE_21_TOP_RTL))
	@grep -h '\[FLOW-04[0-2]\]' $(@D)/synth.log

$(RELEASE_21_DIR)/ref_sky130/synth.v: $(RELEASE_21_DIR)/ref_sky130/synth.digest
	$(call synthesize,qte_top,sky130,constraints/qte_top_135.func.sdc,,$(RELEASE_21_SKY130_RTL))
	@grep -h '\[FLOW-04[0-2]\]' $(@D)/synth.log

eco-135-synth: $(RELEASE_21_TOP)/synth.v $(RELEASE_21_DIR)/ref_sky130/synth.v

# The patched bench in the simulator, on the patched RTL
# Each run gets the grade's period after its own plusargs, as sign-off adds
# it, so a run that sets its own period keeps it.
RELEASE_21_BENCH_DIR := $(RELEASE_21_DIR)/bench

# $(call release_21_bench,DESIGN,DIR)
define release_21_bench
	@mkdir -p $(2)
	@$(PYTHON) -c 'import json, sys; \
		runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
		json.dump({"generated": "by flow/release_2.1.mk from " + sys.argv[1], \
			"bench": {"plusargs": [run + " +period_ns=" + sys.argv[2] for run in runs]}}, sys.stdout, indent=2)' \
		$(1) $(GRADE_PERIOD) > $(2)/runs.json
	$(MAKE) --no-print-directory bench BENCH_DESIGN=$(2)/runs.json BENCH_DIR=$(2) \
		BENCH_FILES="$(RELEASE_21_BENCH_FILES)" TOP_RTL="$(RELEASE_21_TOP_RTL)"
endef

eco-135-bench: $(RELEASE_21_SRC)/applied
	$(call release_21_bench,$(RELEASE_21_DESIGN),$(RELEASE_21_BENCH_DIR))

# The misaddressed-allocation runs that the design file has no room for,
# since sign-off takes twelve runs at most
RELEASE_21_MISADDRESSED := designs/qte_top_135_eco_misaddressed.json
RELEASE_21_BENCH_SCRIPT := checks/release_21_bench.sh

.PHONY: eco-135-bench-misaddressed eco-135-bench-release-2.0 eco-135-bench-faults

# The misaddressed-allocation runs beyond the design file's twelve, on the
# patched RTL, with the grade's period after each run's own plusargs
RELEASE_21_MISADDRESSED_DIR := $(RELEASE_21_DIR)/bench-misaddressed

eco-135-bench-misaddressed: $(RELEASE_21_SRC)/applied
	$(call release_21_bench,$(RELEASE_21_MISADDRESSED),$(RELEASE_21_MISADDRESSED_DIR))

# The patched bench on release 2.0's RTL, where the locked runs must pass and
# every misaddressed run must fail in its window check, and on faults planted
# in copies of the patched RTL, each of which must fail the runs named for it
release_21_bench_check = SRC=$(RELEASE_21_SRC) BASE=$(GRADE_SRC) PERIOD=$(GRADE_PERIOD) THREADS=$(THREADS) \
	PYTHON=$(PYTHON) DESIGN="$(RELEASE_21_DESIGN) $(RELEASE_21_MISADDRESSED)" \
	bash $(RELEASE_21_BENCH_SCRIPT) $(1) $(RELEASE_21_DIR)/$(2)

eco-135-bench-release-2.0: $(RELEASE_21_SRC)/applied
	@$(call release_21_bench_check,release-2.0,bench-2.0)

eco-135-bench-faults: $(RELEASE_21_SRC)/applied
	@$(call release_21_bench_check,faults,bench-faults)

# The same runs on the sky130 reference, both IHP netlists and the patched
# RTL, whose port traces must agree
RELEASE_21_MISADDRESSED_PORTS := $(RELEASE_21_CHECK_DIR)/ports-misaddressed

check-eco-135-ports-misaddressed: $(RELEASE_21_SRC)/applied
	$(MAKE) --no-print-directory check-ports $(RELEASE_21_CHECK_VARS) $(RELEASE_21_PORT_VARS) \
		CHECK_DIR=$(RELEASE_21_MISADDRESSED_PORTS) TOP_RTL="$(RELEASE_21_TOP_RTL)" PORT_DESIGN=$(RELEASE_21_MISADDRESSED) \
		PORT_BUILDS='sky130 ihp rtl layout'

# RTL identity of the patched copy between the kits, from its own root
check-eco-135-rtl-identity: $(RELEASE_21_SRC)/applied
	@$(call check_inputs,$(RELEASE_21_TOP)/synth.digest $(RELEASE_21_DIR)/ref_sky130/synth.digest \
		$(GRADE_DIR)/qte_trial/synth.digest)
	@cd $(RELEASE_21_SRC) && $(PYTHON) $(CURDIR)/checks/rtl_identity.py --ihp $(TOP_RTL) --sky130 $(SKY130_RTL) \
		--partition $(TRIAL_RTL) --recorded ihp:$(abspath $(RELEASE_21_TOP)/synth.digest) \
		--recorded sky130:$(abspath $(RELEASE_21_DIR)/ref_sky130/synth.digest) \
		--recorded partition:$(abspath $(GRADE_DIR)/qte_trial/synth.digest)

# Builds under check: the ECO's routed top and release 2.0's partition
# The checks write netlists from both databases and never rebuild them.
RELEASE_21_CHECK_VARS := NETLISTS_ihp="$(RELEASE_21_TOP)/synth.v $(GRADE_DIR)/qte_trial/synth.v" \
	NETLISTS_sky130=$(RELEASE_21_DIR)/ref_sky130/synth.v \
	LAYOUT_DB_qte_top=$(RELEASE_21_TOP)/final.odb LAYOUT_DB_qte_trial=$(GRADE_DIR)/qte_trial/final.odb \
	FLAT_NETLIST_qte_top=$(RELEASE_21_TOP)/final.v FLAT_NETLIST_qte_trial=$(GRADE_DIR)/qte_trial/final.v \
	FLAT_SPEF_qte_top=$(RELEASE_21_TOP)/final.spef FLAT_SPEF_qte_trial=$(GRADE_DIR)/qte_trial/final.spef \
	FLAT_SPEF_qte_top_slow=$(RELEASE_21_TOP)/final_slow_1p08V_125C.spef \
	FLAT_SPEF_qte_top_fast=$(RELEASE_21_TOP)/final_fast_1p32V_m40C.spef \
	FLAT_SPEF_qte_trial_slow=$(GRADE_DIR)/qte_trial/final_slow_1p08V_125C.spef \
	FLAT_SPEF_qte_trial_fast=$(GRADE_DIR)/qte_trial/final_fast_1p32V_m40C.spef \
	FLAT_CONSTRAINTS_func=constraints/qte_top_135.func.sdc \
	ANTENNA_GDS_qte_top=$(RELEASE_21_TOP)/final.gds ANTENNA_GDS_qte_trial=$(GRADE_DIR)/qte_trial/final.gds

# Port traces at the grade's period through every run of the patched bench,
# where the sky130 reference, both IHP netlists and the patched RTL must
# agree. The netlists must also match release 2.0's RTL on the runs of
# release 2.0's design file, which must offer no allocation for channel 12
# to 15, since only such an allocation tells the releases apart.
RELEASE_20_PORT_DESIGN := designs/qte_top_135.json
RELEASE_21_PORT_VARS := BENCH_FILES="$(RELEASE_21_BENCH_FILES)" PORT_PERIOD=+period_ns=$(GRADE_PERIOD)
RELEASE_20_PORTS := $(RELEASE_21_CHECK_DIR)/ports-2.0

check-eco-135-ports: $(RELEASE_21_SRC)/applied
	@status=0; \
	$(MAKE) --no-print-directory check-ports $(RELEASE_21_CHECK_VARS) $(RELEASE_21_PORT_VARS) \
		CHECK_DIR=$(RELEASE_21_CHECK_DIR) TOP_RTL="$(RELEASE_21_TOP_RTL)" PORT_DESIGN=$(RELEASE_21_DESIGN) \
		PORT_BUILDS='sky130 ihp rtl layout' || status=1; \
	echo "against release 2.0's RTL:"; \
	$(MAKE) --no-print-directory check-ports $(RELEASE_21_CHECK_VARS) $(RELEASE_21_PORT_VARS) \
		CHECK_DIR=$(RELEASE_20_PORTS) TOP_RTL="$(GRADE_TOP_RTL)" PORT_DESIGN=$(RELEASE_20_PORT_DESIGN) \
		PORT_BUILDS='rtl ihp layout' || status=1; \
	runs=$$(wc -l < $(RELEASE_20_PORTS)/ports/runs.txt) || runs=0; \
	test $$runs -gt 0 || { echo "FAIL no run against release 2.0's RTL"; status=1; }; \
	$(PYTHON) checks/alloc_channels.py $$(seq -f '$(RELEASE_20_PORTS)/ports/rtl.run%g.txt' 1 $$runs) \
		> $(RELEASE_20_PORTS)/allocations.log || status=1; \
	grep -v ': no allocation' $(RELEASE_20_PORTS)/allocations.log; \
	exit $$status

# An allocation for channel 12 to 15 in a trace must fail the guard of the
# check above, where one for channel 11 passes, and so must a cut line.
check-eco-135-ports-selftest:
	@rm -rf $(RELEASE_21_CHECK_DIR)/ports_selftest && mkdir -p $(RELEASE_21_CHECK_DIR)/ports_selftest
	@for channel in 1011 1100; do \
		$(PYTHON) -c 'import sys; sys.path[:0] = ["checks"]; from port_compare import GROUPS; \
			names = [name for name, _ in GROUPS[0]]; \
			start = sum(width for _, width in GROUPS[0][:names.index("mux_alloc_valid")]); \
			inputs = lambda bits: "0" * start + bits + "0" * (sum(width for _, width in GROUPS[0]) - start - 5); \
			rest = " ".join("0" * sum(width for _, width in group) for group in GROUPS[1:]); \
			print(1000, inputs("00000"), rest); print(2000, inputs("1" + sys.argv[1]), rest)' $$channel \
			> $(RELEASE_21_CHECK_DIR)/ports_selftest/channel_$$channel.txt; \
	done
	@head -c 40 $(RELEASE_21_CHECK_DIR)/ports_selftest/channel_1011.txt > $(RELEASE_21_CHECK_DIR)/ports_selftest/cut.txt
	@$(PYTHON) checks/alloc_channels.py $(RELEASE_21_CHECK_DIR)/ports_selftest/channel_1011.txt > /dev/null \
		|| { echo "FAIL the allocation guard failed an allocation for channel 11"; exit 1; }
	@for case in channel_1100 cut; do \
		if $(PYTHON) checks/alloc_channels.py $(RELEASE_21_CHECK_DIR)/ports_selftest/$$case.txt > /dev/null; then \
			echo "FAIL the allocation guard passed $$case.txt"; exit 1; fi; \
	done
	@echo "PASS the allocation guard fails on channel 12 and on a cut trace, and passes channel 11"

# The project's own checks on release 2.1, in $(RELEASE_21_CHECK_DIR): four-state
# simulation, scan shift through every chain, flat timing with release
# 2.0's partitions, and the stricter antenna check of both levels' GDS.
# The scan chains must also keep release 2.0's lengths, since a
# metal-only change never restitches them.
check-eco-135-own: $(RELEASE_21_SRC)/applied
	@rm -f $(RELEASE_21_CHECK_DIR)/scan/lengths.txt
	@status=0; \
	$(MAKE) --no-print-directory -k check-xcheck check-scan check-flat-timing check-antenna \
		$(RELEASE_21_CHECK_VARS) CHECK_DIR=$(RELEASE_21_CHECK_DIR) TOP_RTL="$(RELEASE_21_TOP_RTL)" || status=1; \
	$(MAKE) --no-print-directory check-eco-135-scan-lengths || status=1; \
	exit $$status

# Chain lengths of release 2.0, traced in netlists written from its
# databases, against those that check-scan traced in release 2.1
RELEASE_20_SCAN := $(RELEASE_21_CHECK_DIR)/scan-2.0

check-eco-135-scan-lengths:
	@rm -f $(RELEASE_20_SCAN)/lengths.txt
	@$(MAKE) --no-print-directory $(RELEASE_20_SCAN)/layout/qte_top.v $(RELEASE_20_SCAN)/layout/qte_trial.v \
		CHECK_DIR=$(RELEASE_20_SCAN) LAYOUT_DB_qte_top=$(GRADE_DIR)/qte_top/final.odb \
		LAYOUT_DB_qte_trial=$(GRADE_DIR)/qte_trial/final.odb
	@$(PYTHON) checks/scan_check.py --netlist $(RELEASE_20_SCAN)/layout/qte_top.v \
		--netlist $(RELEASE_20_SCAN)/layout/qte_trial.v $(SCAN_LEVELS) --lengths $(RELEASE_20_SCAN)/lengths.txt \
		> $(RELEASE_20_SCAN)/structure.log || { grep -v ' flops (' $(RELEASE_20_SCAN)/structure.log; exit 1; }
	@$(PYTHON) checks/scan_lengths.py "release 2.0=$(RELEASE_20_SCAN)/lengths.txt" \
		"release 2.1=$(RELEASE_21_CHECK_DIR)/scan/lengths.txt"

# The comparison must fail on a chain one flop longer, on a chain that
# turned inverting, on a missing chain and on a missing list.
check-eco-135-scan-lengths-selftest:
	@rm -rf $(RELEASE_21_CHECK_DIR)/scan_selftest && mkdir -p $(RELEASE_21_CHECK_DIR)/scan_selftest
	@cd $(RELEASE_21_CHECK_DIR)/scan_selftest && printf 'qte_top 16 879 0\nqte_top 17 881 0\n' > reference.txt \
		&& printf 'qte_top 16 880 0\nqte_top 17 881 0\n' > longer.txt \
		&& printf 'qte_top 16 879 1\nqte_top 17 881 0\n' > inverting.txt \
		&& printf 'qte_top 16 879 0\n' > missing.txt
	@$(PYTHON) checks/scan_lengths.py a=$(RELEASE_21_CHECK_DIR)/scan_selftest/reference.txt \
		b=$(RELEASE_21_CHECK_DIR)/scan_selftest/reference.txt > /dev/null \
		|| { echo "FAIL the length comparison failed equal lists"; exit 1; }
	@for case in longer inverting missing absent; do \
		if $(PYTHON) checks/scan_lengths.py a=$(RELEASE_21_CHECK_DIR)/scan_selftest/reference.txt \
			b=$(RELEASE_21_CHECK_DIR)/scan_selftest/$$case.txt > /dev/null; then \
			echo "FAIL the length comparison passed $$case.txt"; exit 1; fi; \
	done
	@echo "PASS the length comparison fails on a longer, an inverting, a missing chain and a missing list"

# Hand-off views of release 2.1, from the ECO's database and release 2.0's
# partition
# Release 2.0's files are read, never made: none is a prerequisite, so no
# rule of release 2.0 runs from here. The partition's files are linked into
# a folder of this release, so that the hand-off's digests and logs for it
# stay out of release 2.0's folder.
RELEASE_21_PARTITION := $(RELEASE_21_DIR)/qte_trial
release_21_partition_links := $(addprefix $(RELEASE_21_PARTITION)/,final.v qte_trial.lef \
	$(foreach corner,$(PARTITION_CORNERS),final_$(corner).spef qte_trial_$(corner).lib))

$(release_21_partition_links):
	@$(call check_inputs,$(GRADE_DIR)/qte_trial/$(@F))
	@mkdir -p $(@D)
	ln -sfr $(GRADE_DIR)/qte_trial/$(@F) $@

RELEASE_21_HANDOFF_VARS := HANDOFF_DIR=$(RELEASE_21_HANDOFF_DIR) HANDOFF_TOP=$(RELEASE_21_TOP) \
	HANDOFF_PARTITION=$(RELEASE_21_PARTITION) HANDOFF_REF=$(RELEASE_21_DIR)/ref_sky130 \
	HANDOFF_CHECK_DIR=$(RELEASE_21_CHECK_DIR)/handoff \
	HANDOFF_ENV_EXTRA='LEVEL=qte_top_135 BLOCK_DIR=$(RELEASE_21_DIR) SDC=constraints/qte_top_135.func.sdc' \
	HANDOFF_INPUTS_EXTRA='$(common_qte_top_135)' \
	HANDOFF_SDC_qte_top_func=constraints/qte_top_135.func.sdc \
	HANDOFF_SDC_qte_trial_func=constraints/qte_trial_135.func.sdc \
	HANDOFF_EXTRA='$(RELEASE_21_HANDOFF_DIR)/qte_top_spare_cells.txt $(RELEASE_21_HANDOFF_DIR)/qte_trial_spare_cells.txt'

# Spare cells: the top's, with those that the change used marked, and the
# partition's as released
$(RELEASE_21_HANDOFF_DIR)/qte_top_spare_cells.txt: $(RELEASE_21_TOP)/eco_cells.txt flow/spare_used.py FORCE
	@$(call check_inputs,$(GRADE_DIR)/qte_top/spare_cells.txt)
	@mkdir -p $(@D)
	$(PYTHON) flow/spare_used.py $(GRADE_DIR)/qte_top/spare_cells.txt $(RELEASE_21_TOP)/eco_cells.txt -o $@

$(RELEASE_21_HANDOFF_DIR)/qte_trial_spare_cells.txt: FORCE
	@$(call check_inputs,$(GRADE_DIR)/qte_trial/spare_cells.txt)
	@mkdir -p $(@D)
	@cmp -s $(GRADE_DIR)/qte_trial/spare_cells.txt $@ || cp $(GRADE_DIR)/qte_trial/spare_cells.txt $@

eco-135-handoff: $(RELEASE_21_DIR)/ref_sky130/synth.v $(release_21_partition_links)
	$(MAKE) --no-print-directory handoff $(RELEASE_21_HANDOFF_VARS)

check-eco-135-handoff-timing:
	$(MAKE) --no-print-directory check-handoff-timing $(RELEASE_21_HANDOFF_VARS)

# Pins, pin order and outline of release 2.1 must be those of release 2.0.
check-eco-135-handoff-pins:
	@$(PYTHON) checks/handoff_pins.py $(GRADE_HANDOFF_DIR) $(RELEASE_21_HANDOFF_DIR) qte_top

eco-135-checks: eco-135-bench eco-135-bench-misaddressed eco-135-bench-release-2.0 eco-135-bench-faults \
	check-eco-135-rtl-identity check-eco-135-ports check-eco-135-ports-misaddressed check-eco-135-ports-selftest \
	check-eco-135-handoff-pins check-eco-135-handoff-timing check-eco-135-own check-eco-135-scan-lengths-selftest

# Sign-off of the ECO, after release 2.0's partition has had its whole run
signoff-qte_top_135_eco: $(RELEASE_21_TOP)/final.def $(RELEASE_21_TOP)/final.gds $(RELEASE_21_TOP)/synth.v \
		$(RELEASE_21_DIR)/ref_sky130/synth.v
	signoff run signoff/qte_top_135_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)

eco-135-release:
	signoff run signoff/qte_top_135_eco.toml -j $(THREADS) --release --out $(BUILD)/signoff/qte_top_135_eco.release

# Power and drop at the slow corner, beside sign-off's typical figures
eco-135-power-slow:
	signoff run signoff/qte_top_135_eco.toml -j $(THREADS) --only power,ir -D power_corner=slow_1p08V_125C \
		--out $(BUILD)/signoff/qte_top_135_eco.slow

# Release 2.1's stages of make signoff, which runs them after every earlier
# release's, so release 2.0's hand-off and the partition's whole sign-off
# run are there to compare with. make signoff-2.1 runs them alone, on the
# results of make signoff-2.0.
RELEASE_21_STAGES := eco-135-synth eco-135 eco-135-timing eco-135-handoff check-eco-135-handoff-timing \
	signoff-qte_top_135_eco eco-135-power-slow eco-135-bench eco-135-bench-misaddressed eco-135-bench-release-2.0 \
	eco-135-bench-faults check-eco-135-rtl-identity check-eco-135-ports check-eco-135-ports-misaddressed \
	check-eco-135-ports-selftest check-eco-135-handoff-pins check-eco-135-own check-eco-135-scan-lengths-selftest

signoff-2.1:
	$(call run_stages,$(RELEASE_21_STAGES),$(BUILD)/signoff_stages_2.1.txt)
