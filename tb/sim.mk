# Top-level simulation in Verilator and the testbench model self-tests
#
#   make -f tb/sim.mk sim CASE=two_ping_basic   one case, then the model check
#   make -f tb/sim.mk sim-ci                    every case in tests/cases, side by side
#   make -f tb/sim.mk sim-coverage              every case with line coverage of rtl/
#   make -f tb/sim.mk sim-four-state            a short Icarus run with no unknown outputs
#   make -f tb/sim.mk tb-selftest               the models against each other
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
export TMPDIR := /tmp

BUILD ?= build

SIM_DIR      := $(BUILD)/sim
SIM_BIN      := $(SIM_DIR)/obj/Vtb_top
SIM_TIMEOUT  ?= 1800
SIM_JOBS     ?= 12
SIM_THREADS  ?= 1
SIM_SEED     ?= 1
SIM_ARGS     ?=
SIM_CASES    ?= $(sort $(basename $(notdir $(wildcard tests/cases/*.json))))
SIM_COVERAGE ?= 0

# packages first, then the models, the primitives and the design
TB_PACKAGES  := tb/models/line_code_8b10b.v tb/models/frame_check.v tb/models/clock_drift.v
TB_MODELS    := $(filter-out $(TB_PACKAGES),$(sort $(wildcard tb/models/*.v tb/primitives/*.v)))
SIM_RTL      := $(sort $(shell find rtl -name '*.v'))
SIM_SOURCES  := $(TB_PACKAGES) $(TB_MODELS) $(SIM_RTL) tb/tb_top.v

# The testbench reaches into the image for the SPI clock, the flash agent
# and a few nets, and some steps need features of the models. Each is
# switched on when the sources have it, and a step without it fails.
TB_DEFINES   := $(shell python3 tb/sim_features.py)

VERILATOR_SIM := verilator --binary --timing -O3 --x-assign unique --x-initial unique \
                 --timescale 1ps/1ps --no-sched-zero-delay --threads $(SIM_THREADS) \
                 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-MULTIDRIVEN \
                 -CFLAGS -O2 --build-jobs 2 $(if $(filter 1,$(SIM_COVERAGE)),--coverage-line) $(TB_DEFINES)

.PHONY: sim sim-build sim-ci sim-coverage sim-four-state tb-selftest
.PRECIOUS: $(BUILD)/cases/%/script.txt

# One build serves every case. The lock lets cases started side by side
# share it without building twice.
$(SIM_BIN): $(SIM_SOURCES) tb/sim.mk tb/sim_features.py
	mkdir -p $(SIM_DIR)
	flock $(SIM_DIR)/build.lock bash -c '\
	    start=$$(date +%s); \
	    $(VERILATOR_SIM) --top-module tb_top -Mdir $(SIM_DIR)/obj $(SIM_SOURCES) \
	        > $(SIM_DIR)/build.log 2>&1 || { tail -40 $(SIM_DIR)/build.log; exit 1; }; \
	    echo "sim: Verilator build took $$(( $$(date +%s) - start )) s"'

sim-build: $(SIM_BIN)

# stimulus from the bit-exact model
$(BUILD)/cases/%/script.txt: tests/cases/%.json $(wildcard model/*.py)
	python3 -m model.stimulus $< $(BUILD)/cases/$*

# One case with a wall-clock limit. The run fails on any testbench error or
# time-out, and the model check then compares every report. A case may add
# plusargs of its own (its "plusargs" list), so one build serves every case.
CASE_PLUSARGS := import json, sys; words = json.load(open(sys.argv[1])).get("plusargs", []); \
    sys.exit("plusargs must be a list of single words starting with +") \
    if not all(isinstance(w, str) and w.startswith("+") and w.split() == [w] for w in words) \
    else print(" ".join(words))

sim-case-%: $(SIM_BIN) $(BUILD)/cases/%/script.txt
	@folder=$(BUILD)/cases/$*; rm -f $$folder/observed.txt $$folder/result; \
	case_args=$$(python3 -c '$(CASE_PLUSARGS)' $$folder/case.json) \
	    || { echo "sim $*: FAIL, plusargs of the case"; echo fail > $$folder/result; exit 1; }; \
	start=$$(date +%s.%N); \
	timeout -k 10 $(SIM_TIMEOUT) $(SIM_BIN) +case=$$folder +verilator+seed+$(SIM_SEED) \
	    +verilator+rand+reset+2 +sram_seed=$(SIM_SEED) $(SIM_ARGS) $$case_args \
	    $(if $(filter 1,$(SIM_COVERAGE)),+verilator+coverage+file+$$folder/coverage.dat) \
	    > $$folder/sim.log 2>&1 \
	    || { status=$$?; tail -25 $$folder/sim.log; \
	         echo "sim $*: FAIL, simulation exit status $$status (124 is the $(SIM_TIMEOUT) s limit)"; \
	         echo fail > $$folder/result; exit 1; }; \
	edges=$$(sed -n 's/.* after \([0-9]*\) core edges.*/\1/p' $$folder/sim.log | tail -1); \
	awk -v start=$$start -v end=$$(date +%s.%N) -v edges=$$edges -v name=$* 'BEGIN { \
	    printf "sim %s: %d core cycles in %.1f s, %.0f cycles/s\n", name, edges, end - start, \
	        edges / (end - start) }'; \
	python3 -m model.check $$folder > $$folder/check.log 2>&1 \
	    || { cat $$folder/check.log; echo "sim $*: FAIL in the model check"; echo fail > $$folder/result; exit 1; }; \
	tail -1 $$folder/check.log; echo pass > $$folder/result

sim: $(if $(CASE),sim-case-$(CASE),sim-without-case)

sim-without-case:
	@echo "sim: give the case as CASE=<name>"; exit 1

# Every case, side by side. The summary line counts cases.
sim-ci: $(SIM_BIN)
	@status=0; $(MAKE) --no-print-directory -f tb/sim.mk -k -j$(SIM_JOBS) \
	    $(addprefix sim-case-,$(SIM_CASES)) || status=1; \
	passed=0; failed=0; listed=0; unexpected=0; \
	for name in $(SIM_CASES); do \
	    miss=$$(awk -F'\t' -v name=$$name '$$1 == name { print $$2 }' tests/known_misses.tsv); \
	    if [ "$$(cat $(BUILD)/cases/$$name/result 2>/dev/null)" = pass ]; then \
	        passed=$$((passed + 1)); \
	        if [ -n "$$miss" ]; then \
	            unexpected=$$((unexpected + 1)); echo "sim-ci: $$name passed but is listed as a miss"; \
	        fi; \
	    else \
	        failed=$$((failed + 1)); \
	        if [ -n "$$miss" ]; then \
	            listed=$$((listed + 1)); echo "sim-ci: $$name failed, a listed miss: $$miss"; \
	        else \
	            echo "sim-ci: $$name failed"; \
	        fi; \
	    fi; \
	done; \
	echo "sim-ci: $$passed passed, $$failed failed"; \
	echo "sim-ci: $$listed of the failures are listed misses, $$unexpected listed misses passed"; \
	[ $$failed -eq $$listed ] && [ $$unexpected -eq 0 ]

# Line coverage of rtl/ over every case, merged. The release asks for 90 %.
COVERAGE_MIN ?= 90

sim-coverage:
	@status=0; \
	rm -f $(addprefix $(BUILD)/cases/,$(addsuffix /coverage.dat,$(SIM_CASES))); \
	$(MAKE) --no-print-directory -f tb/sim.mk sim-ci SIM_DIR=$(BUILD)/sim/coverage SIM_COVERAGE=1 \
	    || status=1; \
	verilator_coverage --write-info $(BUILD)/sim/coverage/rtl.info \
	    $$(ls $(addprefix $(BUILD)/cases/,$(addsuffix /coverage.dat,$(SIM_CASES))) 2>/dev/null) \
	    || exit 1; \
	awk -F'[:,]' -v minimum=$(COVERAGE_MIN) ' \
	    /^SF:/ { unit = ""; if ($$2 ~ /^rtl\//) { split($$2, part, "/"); unit = part[2] } } \
	    unit != "" && /^DA:/ { lines[unit]++; total++; if ($$3 > 0) { hit[unit]++; covered++ } } \
	    END { if (total == 0) { print "sim-coverage: no rtl lines in the coverage data"; exit 1 } \
	          for (name in lines) \
	              printf "sim-coverage: rtl/%-7s %5d of %5d lines, %5.1f %%\n", name, hit[name], lines[name], \
	                  100 * hit[name] / lines[name] | "sort"; \
	          close("sort"); \
	          printf "sim-coverage: %d of %d rtl lines, %.1f %%\n", covered, total, 100 * covered / total; \
	          exit (100 * covered / total < minimum) }' $(BUILD)/sim/coverage/rtl.info \
	    || status=1; \
	[ $$status -eq 0 ]

# Four-state run in Icarus: the image comes out of reset with the SRAMs
# unwritten, and no control output may be unknown after FOUR_STATE_CHECK_US.
FOUR_STATE_DIR      := $(BUILD)/sim/icarus
FOUR_STATE_CASE     ?= two_ping_basic
FOUR_STATE_US       ?= 40
FOUR_STATE_CHECK_US ?= 20

$(FOUR_STATE_DIR)/tb_top.vvp: $(SIM_SOURCES) tb/sim.mk tb/sim_features.py
	mkdir -p $(FOUR_STATE_DIR)
	rm -f $@
	iverilog -g2012 $(TB_DEFINES) -o $@ $(SIM_SOURCES) 2>&1 | { grep -v "explicit lifetime" || true; }

sim-four-state: $(FOUR_STATE_DIR)/tb_top.vvp $(BUILD)/cases/$(FOUR_STATE_CASE)/script.txt
	rm -rf $(FOUR_STATE_DIR)/case
	cp -r $(BUILD)/cases/$(FOUR_STATE_CASE) $(FOUR_STATE_DIR)/case
	timeout -k 10 $(SIM_TIMEOUT) vvp $< +case=$(FOUR_STATE_DIR)/case +sram_fill_x \
	    +stop_us=$(FOUR_STATE_US) +unknown_check_us=$(FOUR_STATE_CHECK_US) \
	    > $(FOUR_STATE_DIR)/sim.log 2>&1 || { tail -20 $(FOUR_STATE_DIR)/sim.log; exit 1; }
	! grep "VVP ERROR" $(FOUR_STATE_DIR)/sim.log
	grep "tb: PASS" $(FOUR_STATE_DIR)/sim.log

tb-selftest:
	tb/selftest/run.sh $(BUILD)/tbself

include tb/full_length.mk
