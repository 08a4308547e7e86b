# Release 1.1: functional ECO on the routed top of release 1.0
# The RTL, bench and model changes stand in eco/ as a patch, applied to a
# copy of rtl/, tb/ and tests/ under the build folder. Release 1.0's scripts
# and sources stay as they are, so make still rebuilds its database, and the
# ECO stage starts from that database.

ECO_PATCH := eco/release-1.1.patch
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_TOP := $(ECO_DIR)/qte_top
ECO_TOP_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_SKY130_RTL := $(addprefix $(ECO_SRC)/,$(SKY130_RTL))
ECO_DESIGN := designs/qte_top_eco.json
ECO_BENCH_FILES := $(addprefix $(ECO_SRC)/,$(BENCH_FILES))
ECO_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
ECO_HANDOFF_DIR := $(BUILD)/handoff-1.1

.PHONY: eco-src eco-synth eco eco-handoff eco-checks signoff-qte_top_eco eco-bench eco-bench-release-1.0 \
	check-eco-ports check-eco-rtl-identity check-eco-handoff-pins check-eco-handoff-timing check-eco-own eco-power-slow

# Patched sources
$(ECO_DIR)/src.digest: FORCE
	$(call digest,$(ECO_PATCH) $(sort $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv tests/*.sv)),)

$(ECO_SRC)/applied: $(ECO_DIR)/src.digest
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests $(ECO_SRC)/
	patch --quiet --batch -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

eco-src: $(ECO_SRC)/applied

# Synthesis of the patched top and of its sky130 reference
$(ECO_TOP)/synth.digest: $(ECO_SRC)/applied FORCE
	$(call digest,$(ECO_TOP_RTL) constraints/qte_top.sdc constraints/qte_top.func.sdc \
		$(SYNTH_SCRIPT),$(TOOL_VERSIONS) $(SYNTH_THREADS))

$(ECO_DIR)/ref_sky130/synth.digest: $(ECO_SRC)/applied FORCE
	$(call digest,$(ECO_SKY130_RTL) constraints/qte_top.sdc constraints/qte_top.func.sdc \
		$(SYNTH_SCRIPT),$(TOOL_VERSIONS) $(SYNTH_THREADS))

$(ECO_TOP)/synth.v: $(ECO_TOP)/synth.digest
	$(call synthesize,qte_top,ihp,constraints/qte_top.func.sdc,-blackbox qte_trial,$(ECO_TOP_RTL))
	@grep -h '\[FLOW-04[0-2]\]' $(@D)/synth.log

$(ECO_DIR)/ref_sky130/synth.v: $(ECO_DIR)/ref_sky130/synth.digest
	$(call synthesize,qte_top,sky130,constraints/qte_top.func.sdc,,$(ECO_SKY130_RTL))
	@grep -h '\[FLOW-04[0-2]\]' $(@D)/synth.log

eco-synth: $(ECO_TOP)/synth.v $(ECO_DIR)/ref_sky130/synth.v

# The new netlist with the released top's scan chains
$(ECO_TOP)/scan.v: $(BUILD)/qte_top/final.v $(ECO_TOP)/synth.v flow/eco_scan_netlist.py
	$(PYTHON) flow/eco_scan_netlist.py $(BUILD)/qte_top/final.v $(ECO_TOP)/synth.v $@

# Tiles of the released top where signal wires take over a quarter of
# Metal2's tracks or 30% of Metal3's, which the ECO keeps its new cells out
# of (flow/eco.tcl, section Tiles under dense wiring)
ECO_WIRING_ARGS := --tile 10 --limit Metal2=0.25 --limit Metal3=0.30
$(ECO_TOP)/wired_tiles.tcl: $(BUILD)/qte_top/final.def flow/eco_wiring_map.py flow/eco.mk
	@mkdir -p $(@D)
	$(PYTHON) flow/eco_wiring_map.py $< $(PLATFORM_DIR)/lef/sg13g2_tech.lef $@ $(ECO_WIRING_ARGS)

# The ECO stage on the released top's database
ECO_HOOKS := tools/eco_hooks.tcl
eco_env = $(call layout_env,qte_top) OUT_DIR=$(ECO_TOP) ECO_START=$(BUILD)/qte_top/final.odb \
	ECO_NETLIST=$(ECO_TOP)/scan.v ECO_HOOKS=$(ECO_HOOKS) ECO_WIRED_TILES=$(ECO_TOP)/wired_tiles.tcl

$(ECO_TOP)/eco.digest: $(BUILD)/qte_top/final.odb $(ECO_TOP)/scan.v $(ECO_TOP)/wired_tiles.tcl \
		$(partition_lef) $(partition_libs) FORCE
	$(call digest,$(BUILD)/qte_top/final.odb $(ECO_TOP)/scan.v $(ECO_TOP)/wired_tiles.tcl \
		$(partition_lef) $(partition_libs) \
		$(BUILD)/qte_trial/final.gds flow/eco.tcl $(ECO_HOOKS) $(common_qte_top),$(TOOL_VERSIONS) $(LAYOUT_THREADS) \
		$(CELL_DIR) $(SRAM_DIR))

$(ECO_TOP)/final.odb: $(ECO_TOP)/eco.digest
	$(eco_env) $(layout_run) flow/eco.tcl > $(ECO_TOP)/eco.log 2>&1 \
		|| { tail -n 20 $(ECO_TOP)/eco.log; exit 1; }

$(ECO_TOP)/final.def $(ECO_TOP)/final.gds $(ECO_TOP)/final.v $(ECO_TOP)/eco_cells.txt: $(ECO_TOP)/final.odb
	@test -f $@

# Parasitics of each corner, as the flow extracts them
$(ECO_TOP)/extract.digest: $(ECO_TOP)/final.odb FORCE
	$(call digest,$(ECO_TOP)/final.odb flow/extract.tcl $(common_qte_top),$(TOOL_VERSIONS) \
		$(shell openroad -version 2>&1 | head -n 1))

$(ECO_TOP)/final.spef $(foreach corner,$(ECO_CORNERS),$(ECO_TOP)/final_$(corner).spef) &: \
		$(ECO_TOP)/extract.digest
	$(eco_env) $(EXTRACT_RUN) flow/extract.tcl > $(ECO_TOP)/extract.log 2>&1 \
		|| { tail -n 20 $(ECO_TOP)/extract.log; exit 1; }

# Picture with the cells that the ECO added, resized or moved marked
$(ECO_TOP)/eco.png: $(ECO_TOP)/final.def $(ECO_TOP)/eco_cells.txt flow/eco_picture.tcl
	$(eco_env) CHANGES=$(ECO_TOP)/eco_cells.txt QT_QPA_PLATFORM=offscreen $(PICTURE) -exit \
		flow/eco_picture.tcl > $(ECO_TOP)/picture.log 2>&1

eco: $(ECO_TOP)/final.odb $(ECO_TOP)/final.spef $(ECO_TOP)/eco.png

# Hand-off views of release 1.1, from the ECO's database; the partition's
# views are release 1.0's.
ECO_HANDOFF_VARS := HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_TOP=$(ECO_TOP) \
	HANDOFF_REF=$(ECO_DIR)/ref_sky130 HANDOFF_CHECK_DIR=$(BUILD)/checks/handoff-1.1

eco-handoff: eco $(ECO_DIR)/ref_sky130/synth.v
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF_VARS)

# Pins, pin order and outline of release 1.1 must be those of release 1.0.
# Both hand-off checks build the views from the present ECO database first.
check-eco-handoff-pins: eco-handoff
	@$(PYTHON) checks/handoff_pins.py $(HANDOFF_DIR) $(ECO_HANDOFF_DIR) qte_top

check-eco-handoff-timing: eco-handoff
	$(MAKE) --no-print-directory check-handoff-timing $(ECO_HANDOFF_VARS)

# Port checks of release 1.1: the sky130 reference from the patched RTL
# against the synthesized and routed IHP netlists and the patched RTL,
# through every run of the patched bench, and the RTL identity of the copy
check-eco-ports: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory check-ports $(ECO_CHECK_VARS) PORT_DESIGN=$(ECO_DESIGN) \
		BENCH_FILES="$(ECO_BENCH_FILES)" PORT_BUILDS='sky130 ihp rtl layout'

# The copy is checked from its own root, where its paths read as the
# project's do.
check-eco-rtl-identity: $(ECO_SRC)/applied
	@$(call check_inputs,$(ECO_TOP)/synth.digest $(ECO_DIR)/ref_sky130/synth.digest $(BUILD)/qte_trial/synth.digest)
	@cd $(ECO_SRC) && $(PYTHON) $(CURDIR)/checks/rtl_identity.py --ihp $(TOP_RTL) --sky130 $(SKY130_RTL) \
		--partition $(TRIAL_RTL) --recorded ihp:$(abspath $(ECO_TOP)/synth.digest) \
		--recorded sky130:$(abspath $(ECO_DIR)/ref_sky130/synth.digest) \
		--recorded partition:$(abspath $(BUILD)/qte_trial/synth.digest)

# The patched bench in the simulator, on the patched RTL, where every run
# must pass, and on release 1.0's RTL, where the bounds check must miss in
# every run and the check of the decision by value in scale_order
ECO_BENCH_VARS := BENCH_DESIGN=$(ECO_DESIGN) BENCH_FILES="$(ECO_BENCH_FILES)"

eco-bench: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory bench $(ECO_BENCH_VARS) BENCH_DIR=$(ECO_DIR)/bench TOP_RTL="$(ECO_TOP_RTL)"

eco-bench-release-1.0: $(ECO_SRC)/applied
	@$(MAKE) --no-print-directory bench $(ECO_BENCH_VARS) BENCH_DIR=$(ECO_DIR)/bench-1.0 \
		> $(ECO_DIR)/bench-1.0.log 2>&1 && { echo "FAIL the patched bench passes release 1.0's RTL"; exit 1; }; \
	status=0; run=0; while read -r args; do run=$$((run + 1)); log=$(ECO_DIR)/bench-1.0/run$$run.log; \
		misses=$$(grep -c '^BOUNDS' $$log); choices=$$(grep -c '^CHOICE' $$log); \
		echo "$$args: $$misses bounds lines, $$choices choice lines on release 1.0's RTL"; \
		test $$misses -gt 0 || status=1; \
		case "$$args" in *scale_order*) test $$choices -gt 0 || status=1;; esac; \
	done < $(ECO_DIR)/bench-1.0/runs.txt; \
	grep -m 1 -h '^BOUNDS' $(ECO_DIR)/bench-1.0/run1.log; \
	grep -m 1 -h '^CHOICE' $$(grep -l 'scale_order' $(ECO_DIR)/bench-1.0/run*.log | head -n 1) 2>/dev/null; \
	exit $$status

# The project's own checks on release 1.1: four-state simulation of the
# patched RTL and netlists, scan shift through the ECO's chains, flat timing
# of the ECO's top with the partitions, and the stricter antenna check of
# its GDS, each in build/checks/eco
ECO_CHECK_VARS := CHECK_DIR=$(BUILD)/checks/eco TOP_RTL="$(ECO_TOP_RTL)" \
	NETLISTS_ihp="$(ECO_TOP)/synth.v $(BUILD)/qte_trial/synth.v" NETLISTS_sky130=$(ECO_DIR)/ref_sky130/synth.v \
	LAYOUT_DB_qte_top=$(ECO_TOP)/final.odb LAYOUT_DB_qte_trial=$(BUILD)/qte_trial/final.odb \
	FLAT_NETLIST_qte_top=$(ECO_TOP)/final.v FLAT_SPEF_qte_top=$(ECO_TOP)/final.spef \
	FLAT_SPEF_qte_top_slow=$(ECO_TOP)/final_slow_1p08V_125C.spef \
	FLAT_SPEF_qte_top_fast=$(ECO_TOP)/final_fast_1p32V_m40C.spef ANTENNA_GDS_qte_top=$(ECO_TOP)/final.gds

check-eco-own: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory -k check-xcheck check-scan check-flat-timing check-antenna $(ECO_CHECK_VARS)

eco-checks: eco-bench eco-bench-release-1.0 check-eco-rtl-identity check-eco-ports check-eco-handoff-pins \
	check-eco-handoff-timing check-eco-own

# Sign-off of the ECO, after the partition's and the released top's
signoff-qte_top_eco: $(ECO_TOP)/final.def $(ECO_TOP)/final.gds $(ECO_DIR)/ref_sky130/synth.v
	signoff run signoff/qte_top_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# Power and drop of release 1.1's top at the slow corner, beside sign-off's
# typical figures; each partition counts at its typical figure here.
eco-power-slow:
	signoff run signoff/qte_top_eco.toml -j $(THREADS) --only power,ir -D power_corner=slow_1p08V_125C \
		--out $(BUILD)/signoff/qte_top_eco.slow
