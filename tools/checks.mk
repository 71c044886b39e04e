# Simulator and equivalence commands and recipes
# They are kept apart from the build's recipes in tools.mk, which the stage
# stamps hash, so that a change here does not rebuild the layouts.

POPPY = poppy
EQCHECK = eqcheck

# prove LEVEL NETLIST [LIST STAGES FOLDER]: equivalence of a netlist with the
# level's RTL, or with the RTL of another file list, in build/LEVEL/equiv
define prove
	@echo "equivalence of $(2) with the RTL of $(or $(3),designs/$(1).f)"
	@EQUIV_TOP=$(1) \
	EQUIV_NETLIST=$(2) \
	EQUIV_FILE_LIST=$(or $(3),designs/$(1).f) \
	EQUIV_STAGES=$(or $(4),build/$(1)/synth/stages) \
	EQUIV_WORK=$(or $(5),build/$(1)/equiv) \
	EQUIV_RESET=$(EQUIV_RESET_$(1)) \
	EQUIV_RESET_CYCLES=$(EQUIV_RESET_CYCLES) \
	EQUIV_LIBS='$(SLOW_CELL_LIBS) $(call macro_libs,$(1))' \
	EQUIV_BLACKBOXES='$(BLOCKS_$(1))' \
	EQUIV_THREADS=$(THREADS) \
	EQUIV_WALL_S=$(EQUIV_WALL_S) \
	tclsh tools/equiv.tcl
endef
EQUIV_WALL_S = 3600
# Where registers are not paired one to one, as after a metal change, set
# EQUIV_RESET_LEVEL to the level's reset port: the proof then starts from
# that reset held for the shortest time allowed. Without it the proof starts
# from free states.
EQUIV_RESET_CYCLES = 4

# simulate LEVEL: every run of the level's bench and of its own benches, a log each,
# in build/LEVEL/sim. A run passes when its last line, before the simulator's closing
# messages, is BENCH PASS and no line says BENCH FAIL.
define simulate
	rm -rf build/$(1)/sim
	mkdir -p build/$(1)/sim
	$(PYTHON) scripts/bench_runs.py $(1) build/$(1)/sim
	@failed=0; number=0; \
	top=$$(cat build/$(1)/sim/top.txt); \
	{ sed "s|^|$$top |" build/$(1)/sim/runs.txt; [ ! -f build/$(1)/sim/own_runs.txt ] || cat build/$(1)/sim/own_runs.txt; } > build/$(1)/sim/all_runs.txt; \
	while read -r bench plusargs; do \
	  number=$$((number + 1)); \
	  log=build/$(1)/sim/run$$number.log; \
	  list=build/$(1)/sim/files.f; \
	  [ "$$bench" = "$$top" ] || list=build/$(1)/sim/$$bench.f; \
	  echo "run $$number: $$bench $$plusargs"; \
	  $(POPPY) sim --threads $(THREADS) --build-threads $(THREADS) -f $$list --top $$bench --seed 1 $$plusargs > $$log 2>&1 \
	    || { echo "  simulator exit $$?, see $$log"; failed=1; continue; }; \
	  if [ "$$(grep -v '^poppy: ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "  passed"; \
	  else \
	    echo "  failed, see $$log"; failed=1; \
	  fi; \
	done < build/$(1)/sim/all_runs.txt; \
	[ $$number -gt 0 ] || { echo "no run in the bench of $(1)"; failed=1; }; \
	exit $$failed
endef

# run_errata LEVEL: each run that shows an erratum of the level, its log and its
# exit status in build/LEVEL/errata, where the check script judges them. A run
# is stopped after ERRATA_SECONDS, which the script reads as a time-out.
ERRATA_SECONDS = 300
define run_errata
	rm -rf build/$(1)/errata
	mkdir -p build/$(1)/errata
	$(PYTHON) scripts/bench_runs.py $(1) build/$(1)/errata
	@number=0; \
	while IFS=$$'\t' read -r bench plusargs check; do \
	  number=$$((number + 1)); \
	  log=build/$(1)/errata/run$$number.log; \
	  echo "erratum run $$number: $$bench $$plusargs, expected to fail at: $$check"; \
	  status=0; \
	  timeout $(ERRATA_SECONDS) $(POPPY) sim --threads $(THREADS) --build-threads $(THREADS) -f build/$(1)/errata/$$bench.f \
	    --top $$bench --seed 1 $$plusargs > $$log 2>&1 || status=$$?; \
	  echo $$status > build/$(1)/errata/run$$number.status; \
	done < build/$(1)/errata/errata.txt
	$(PYTHON) scripts/errata_check.py build/$(1)/errata
endef

# gate_sim FILES TOP LOG PLUSARGS: a gate-level bench without timing, from
# unknown state; the file list sets the include folders
define gate_sim
$(POPPY) sim -nospecify --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS) -f $(1) --top $(2) --seed 1 $(4) > $(3) 2>&1
endef

# gate_runs FILES RUNS BENCH FOLDER: each run of BENCH that the RUNS list
# gives, on a netlist in the simulator from unknown state, a log each in FOLDER.
# A run passes when its last line, before the simulator's closing messages, is
# BENCH PASS and no line says BENCH FAIL.
define gate_runs
	@failed=0; number=0; \
	while read -r bench plusargs; do \
	  [ "$$bench" = $(3) ] || continue; \
	  number=$$((number + 1)); \
	  log=$(4)/run$$number.log; \
	  echo "gate-level run $$number: $$bench $$plusargs"; \
	  timeout $(GATE_SIM_SECONDS) $(call gate_sim,$(1),$(3),$$log,$$plusargs) \
	    || { echo "  simulator exit $$?, see $$log"; failed=1; continue; }; \
	  if [ "$$(grep -v '^poppy: ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "  passed"; \
	  else \
	    echo "  failed, see $$log"; failed=1; \
	  fi; \
	done < $(2); \
	[ $$number -gt 0 ] || { echo "no run of $(3) in $(2)"; failed=1; }; \
	exit $$failed
endef
