# Simulator command lines for the project's own checks, included by checks.mk
#
#   $(call simulate,FILES,TOP)          RTL bench in four states
#   $(call simulate_netlist,FILES,TOP)  bench around a layout netlist and the kit's cell models
#
# Both compile and run at once, and exit non-zero on $fatal, $error or a failed assertion.

simulate = $(SIM) sim -f $(1) --top $(2) --seed 1 --threads 4

# The kit's specify blocks hold zero delays and zero-width checks, so they are left out.
simulate_netlist = $(call simulate,$(1),$(2)) -nospecify

# RTL bench with its plusargs, compiled and run at once (poppy); the compiled image is kept in
# CACHE for the next run of the same sources.
#   $(call simulate_bench,FILES,TOP,INCLUDE,CACHE,PLUSARGS)
SIM ?= poppy
simulate_bench = $(SIM) sim --timescale 1ns/1ps --threads 1 --build-threads 2 --cache $(4) -I$(3) --top-module $(2) \
	$(1) $(5)
