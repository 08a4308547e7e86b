# Release 2.1: metal-only ECO on release 2.0's routed top (the 135 MHz grade)
# The change of function is wired from the top's spare cells on the routed
# database: a scratch session routes the changed nets alone, every other net
# held as it is, and their wiring is spliced into release 2.0's final DEF,
# from which the final database, GDS, netlist and parasitics are made as
# the released stages make them. Release 2.0's files in $(GRADE_DIR) are
# only read. The stage ends with sign-off's frozen check and fails with it.
# The taps fit release 2.0's layout as built at commit 30a28ff; on the
# layout of the mended reset units the stage stops at the first tap.

ECO135_DIR := $(BUILD)/135eco
ECO135_TOP := $(ECO135_DIR)/qte_top
ECO135_START := $(GRADE_DIR)/qte_top/final.def
ECO135_SPEC := flow/eco_135/eco_135.json
ECO135_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
# Layers that the changed nets are routed on; Via1 and Metal1 change too,
# at the cells' pins
ECO135_LAYERS := Metal2-Metal3
# New wires keep this far (um) from clock wires on those layers, so that
# the clock arrivals stay release 2.0's (design review ER-1)
ECO135_CLOCK_HALO := 1.0
# The layout's runs are pinned to 8 threads, whatever LAYOUT_THREADS gives.
ECO135_THREADS := 8
ECO135_SCRIPTS := flow/eco_135/eco_def.py flow/eco_135/defnets.py flow/eco_135/route_changed.tcl \
	flow/eco_135/database.tcl flow/eco_135/eco_report.py flow/final.tcl flow/antenna_check.tcl flow/read_views.tcl
ECO135_FROZEN_OUT := $(BUILD)/signoff/qte_top_135_eco.frozen

eco135_env = LEVEL=qte_top_135 OUT_DIR=$(ECO135_TOP) NETLIST=$(GRADE_DIR)/qte_top/synth.v \
	SDC=constraints/qte_top_135.func.sdc BLOCK_DIR=$(GRADE_DIR) THREADS=$(ECO135_THREADS) \
	CELL_DIR=$(CELL_DIR) SRAM_DIR=$(SRAM_DIR) PLATFORM_DIR=$(PLATFORM_DIR) ROUTER_HOOKS=$(ROUTER_HOOKS)
eco135_router = $(ROUTER) -no_init -no_splash -exit -threads $(ECO135_THREADS)
eco135_openroad = openroad -no_init -no_splash -exit -threads $(ECO135_THREADS)

.PHONY: eco-135 eco-135-timing eco-135-equiv

# Release 2.0's files are inputs by content alone: they are no prerequisites,
# so that this stage never sets off release 2.0's rules, which would write
# into $(GRADE_DIR). make grade-layout (or make signoff-2.0) builds them.
ECO135_RELEASED := $(ECO135_START) $(grade_partition_lef) $(grade_partition_libs) $(GRADE_DIR)/qte_trial/final.gds \
	$(GRADE_DIR)/qte_top/final.v $(foreach corner,$(ECO135_CORNERS),$(GRADE_DIR)/qte_top/final_$(corner).spef)

$(ECO135_TOP)/eco.digest: FORCE
	@for file in $(ECO135_RELEASED); do test -f $$file || { echo "no $$file: make grade-layout first"; exit 1; }; done
	$(call digest,$(ECO135_RELEASED) $(ECO135_SPEC) $(ECO135_SCRIPTS) $(common_qte_top_135),$(TOOL_VERSIONS) \
		$(shell openroad -version 2>&1 | head -n 1) $(ECO135_THREADS) $(ECO135_LAYERS) $(ECO135_CLOCK_HALO) \
		$(CELL_DIR) $(SRAM_DIR))

# The stage: connect the spare pins, route the changed nets in the scratch
# session, splice their wiring, build the database and the final views as
# flow/final.tcl does, then the record and OpenROAD's antenna check. The
# router's count of violations on the changed nets, the final DRC and the
# wiring faults must all be 0.
$(ECO135_TOP)/final.odb: $(ECO135_TOP)/eco.digest
	@mkdir -p $(ECO135_TOP)
	$(PYTHON) flow/eco_135/eco_def.py connect $(ECO135_START) $(ECO135_SPEC) \
		$(ECO135_TOP)/eco_connected.def $(ECO135_TOP)/eco_route_nets.txt
	$(eco135_env) CONNECTED=$(ECO135_TOP)/eco_connected.def ROUTE_NETS=$(ECO135_TOP)/eco_route_nets.txt \
		LAYERS=$(ECO135_LAYERS) CLOCK_HALO=$(ECO135_CLOCK_HALO) ROUTED=$(ECO135_TOP)/eco_scratch.def \
		DRC_REPORT=$(ECO135_TOP)/eco_route_drc.rpt $(eco135_router) flow/eco_135/route_changed.tcl \
		> $(ECO135_TOP)/eco_route.log 2>&1 || { tail -n 20 $(ECO135_TOP)/eco_route.log; exit 1; }
	@grep -h '^eco:' $(ECO135_TOP)/eco_route.log | grep -v 'eco: routing'
	@last=$$(grep 'Number of violations' $(ECO135_TOP)/eco_route.log | tail -n 1 | sed 's/.*= //; s/\.$$//'); \
		echo "eco: router's detailed-route violations on the changed nets: $$last"; test "$$last" = 0
	$(PYTHON) flow/eco_135/eco_def.py splice $(ECO135_TOP)/eco_connected.def $(ECO135_TOP)/eco_scratch.def \
		$(ECO135_TOP)/eco_route_nets.txt $(ECO135_TOP)/eco.def
	$(eco135_env) ECO_DEF=$(ECO135_TOP)/eco.def $(eco135_router) flow/eco_135/database.tcl \
		> $(ECO135_TOP)/database.log 2>&1 || { tail -n 20 $(ECO135_TOP)/database.log; exit 1; }
	$(eco135_env) $(eco135_router) flow/final.tcl > $(ECO135_TOP)/final.log 2>&1 \
		|| { tail -n 20 $(ECO135_TOP)/final.log; exit 1; }
	@grep -h 'wiring faults\|check_drc:' $(ECO135_TOP)/final.log
	@grep -q '^wiring faults: 0$$' $(ECO135_TOP)/final.log && grep -q 'check_drc: 0 violations' $(ECO135_TOP)/final.log
	$(PYTHON) flow/eco_135/eco_report.py $(ECO135_START) $(ECO135_TOP)/final.def $(ECO135_SPEC) \
		$(CELL_DIR)/lef/sg13g2_tech.lef $(ECO135_TOP)
	$(eco135_env) DEF=$(ECO135_TOP)/final.def REPORT=$(ECO135_TOP)/antenna.rpt \
		$(eco135_openroad) flow/antenna_check.tcl > $(ECO135_TOP)/antenna.log 2>&1
	@grep -h 'ANT-000[12]' $(ECO135_TOP)/antenna.log
	! grep -q VIOLATED $(ECO135_TOP)/antenna.rpt

$(ECO135_TOP)/final.def $(ECO135_TOP)/final.gds $(ECO135_TOP)/final.v $(ECO135_TOP)/eco_cells.txt \
		$(ECO135_TOP)/eco_nets.txt $(ECO135_TOP)/eco_layers.txt: $(ECO135_TOP)/final.odb
	@test -f $@

# Parasitics of each corner, with the released extraction script
$(ECO135_TOP)/extract.digest: $(ECO135_TOP)/final.odb FORCE
	$(call digest,$(ECO135_TOP)/final.def flow/extract.tcl $(common_qte_top_135),$(TOOL_VERSIONS) \
		$(shell openroad -version 2>&1 | head -n 1))

$(ECO135_TOP)/final.spef $(foreach corner,$(ECO135_CORNERS),$(ECO135_TOP)/final_$(corner).spef) &: \
		$(ECO135_TOP)/extract.digest
	$(eco135_env) $(eco135_openroad) flow/extract.tcl > $(ECO135_TOP)/extract.log 2>&1 \
		|| { tail -n 20 $(ECO135_TOP)/extract.log; exit 1; }
	@grep -h '^corner' $(ECO135_TOP)/extract.log

# Picture with the changed nets and the spare cells used marked
$(ECO135_TOP)/eco.png: $(ECO135_TOP)/final.def $(ECO135_TOP)/eco_cells.txt $(ECO135_TOP)/eco_nets.txt \
		flow/eco_135/eco_picture.tcl
	$(eco135_env) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen $(PICTURE) -exit flow/eco_135/eco_picture.tcl \
		> $(ECO135_TOP)/picture.log 2>&1 || { tail -n 20 $(ECO135_TOP)/picture.log; exit 1; }

ECO135_OUTPUTS := $(addprefix $(ECO135_TOP)/,final.odb final.def final.gds final.v final.spef \
	$(foreach corner,$(ECO135_CORNERS),final_$(corner).spef) eco_cells.txt eco_nets.txt eco_layers.txt eco.png)

# The stage ends with sign-off's own frozen check, against release 2.0's
# final DEF, and fails when that fails.
eco-135: $(ECO135_OUTPUTS)
	@cat $(ECO135_TOP)/eco_layers.txt | tail -n 4
	signoff run signoff/qte_top_135_eco.toml --only frozen -D build=$(BUILD) --out $(ECO135_FROZEN_OUT)

# Timing of release 2.1 beside release 2.0 in OpenSTA, one session a
# corner, on each final netlist with its corner's SPEF and release 2.0's
# partition views
ECO135_TIMING_DIR := $(ECO135_TOP)/timing

eco-135-timing: $(ECO135_TOP)/final.v $(ECO135_TOP)/final.spef flow/eco_135/timing_report.tcl flow/eco_135/timing_table.py
	@mkdir -p $(ECO135_TIMING_DIR)
	@for release in 2.0 2.1; do \
		if [ $$release = 2.0 ]; then dir=$(GRADE_DIR)/qte_top; else dir=$(ECO135_TOP); fi; \
		for corner in $(ECO135_CORNERS); do \
			RELEASE=$$release CORNER=$$corner NETLIST=$$dir/final.v SPEF=$$dir/final_$$corner.spef \
				SDC=constraints/qte_top_135.func.sdc CELL_DIR=$(CELL_DIR) SRAM_DIR=$(SRAM_DIR) BLOCK_DIR=$(GRADE_DIR) \
				ARRIVALS=$(ECO135_TIMING_DIR)/arrivals_$${release}_$$corner.txt \
				sta -no_init -no_splash -exit flow/eco_135/timing_report.tcl \
				> $(ECO135_TIMING_DIR)/$${release}_$$corner.log 2>&1 || { tail -n 20 $(ECO135_TIMING_DIR)/$${release}_$$corner.log; exit 1; }; \
		done; \
	done
	$(PYTHON) flow/eco_135/timing_table.py $(ECO135_TIMING_DIR)/*.log > $(ECO135_TIMING_DIR)/table.txt \
		|| { cat $(ECO135_TIMING_DIR)/table.txt; exit 1; }
	@for corner in $(ECO135_CORNERS); do \
		paste $(ECO135_TIMING_DIR)/arrivals_2.0_$$corner.txt $(ECO135_TIMING_DIR)/arrivals_2.1_$$corner.txt \
		| awk -v corner=$$corner '$$1 != $$3 { bad = 1 } { d = $$4 - $$2; if (d < 0) d = -d; if (d > m) m = d } \
			END { if (bad) { print "register lists differ"; exit 1 } \
			printf "clk_core arrival at %s: largest move at one register %.4f ns\n", corner, m }'; \
	done | tee -a $(ECO135_TIMING_DIR)/table.txt
	@cat $(ECO135_TIMING_DIR)/table.txt

# Equivalence of the ECO's netlist with the synthesized patched RTL, once
# $(ECO135_TOP)/synth.v exists (release 2.1's make rules write it)
eco-135-equiv: $(ECO135_TOP)/final.def
	signoff run signoff/qte_top_135_eco.toml --only equiv -D build=$(BUILD) --out $(BUILD)/signoff/qte_top_135_eco.equiv
