# Simulator calls of the project's own checks, for checks/checks.mk

# $(call check_sim,TOP,LOG,FILES AND PLUSARGS) runs one four-state simulation
# from the project's root, in ns wherever a file sets no time scale
check_sim = $(SIMULATOR) sim --top $(1) --threads $(THREADS) --seed 1 --timescale 1ns/1ps \
	$(3) < /dev/null > $(2) 2>&1

# The SRAM models' timing checks fire on every access in a simulation without
# delays, so RTL runs without them too.
CHECK_RTL := -nospecify

# Netlists run with their cells' functions alone
CHECK_NETLIST_ihp := -nospecify
CHECK_NETLIST_sky130 := -nospecify -DFUNCTIONAL -DUNIT_DELAY=
