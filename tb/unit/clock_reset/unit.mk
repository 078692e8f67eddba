# Clock and reset unit test: make -f tb/unit/clock_reset/unit.mk unit-clock-reset
CLOCK_UNIT_BUILD   ?= build/top/clock_reset
CLOCK_UNIT_DIR     := tb/unit/clock_reset
CLOCK_UNIT_RTL     := rtl/top/clock_reset.v rtl/common/reset_synchronizer.v
CLOCK_UNIT_MODELS  := tb/primitives/EHXPLLL.v tb/primitives/DCCA.v
CLOCK_UNIT_VFLAGS  := --binary --timing --timescale 1ps/1ps -O2 -Wno-fatal -Wno-lint -Wno-style \
                      --x-assign unique --x-initial unique
CLOCK_UNIT_TIMEOUT ?= 300

.PHONY: unit-clock-reset unit-clock-reset-icarus unit-clock-reset-lint unit-clock-reset-mutants

unit-clock-reset: $(CLOCK_UNIT_BUILD)/obj/clock_reset_tb
	timeout $(CLOCK_UNIT_TIMEOUT) $(CLOCK_UNIT_BUILD)/obj/clock_reset_tb +verilator+seed+5 \
	    +verilator+rand+reset+2 | tee $(CLOCK_UNIT_BUILD)/run.txt
	grep -q "^PASS" $(CLOCK_UNIT_BUILD)/run.txt

$(CLOCK_UNIT_BUILD)/obj/clock_reset_tb: $(CLOCK_UNIT_RTL) $(CLOCK_UNIT_MODELS) $(CLOCK_UNIT_DIR)/clock_reset_tb.v
	mkdir -p $(@D)
	verilator $(CLOCK_UNIT_VFLAGS) --top-module clock_reset_tb -Mdir $(@D) -o clock_reset_tb \
	    $(CLOCK_UNIT_DIR)/clock_reset_tb.v $(CLOCK_UNIT_RTL) $(CLOCK_UNIT_MODELS)

# The same test four-state, where the start count must come up 0 from its initial value too
unit-clock-reset-icarus:
	mkdir -p $(CLOCK_UNIT_BUILD)/icarus
	iverilog -g2012 -o $(CLOCK_UNIT_BUILD)/icarus/clock_reset_tb.vvp -s clock_reset_tb \
	    $(CLOCK_UNIT_DIR)/clock_reset_tb.v $(CLOCK_UNIT_RTL) $(CLOCK_UNIT_MODELS)
	timeout 900 vvp -n $(CLOCK_UNIT_BUILD)/icarus/clock_reset_tb.vvp | tee $(CLOCK_UNIT_BUILD)/icarus/run.txt
	grep -q "^PASS" $(CLOCK_UNIT_BUILD)/icarus/run.txt

unit-clock-reset-lint:
	verilator --lint-only -Wall --timescale 1ns/1ps flow/lint.vlt --top-module clock_reset \
	    $(CLOCK_UNIT_RTL) $(shell yosys-config --datdir)/ecp5/cells_bb.v

# Each fault must make the test fail: the request delay one cycle short, the
# request counter cleared by the reset it makes, a cold start flag that a
# requested reset does not clear, a start count that counts the reset of
# configuration, one that wraps at 32, and a PHY reset counter that a
# requested core reset clears.
CLOCK_UNIT_MUTANTS := \
    "s/CORE_RESET_DELAY = 12'd2400/CORE_RESET_DELAY = 12'd2399/" \
    "s/posedge core_clock or posedge core_lock_reset)/posedge core_clock or posedge core_reset)/" \
    "s/if (core_reset \&\& core_has_run)/if (core_lock_reset \&\& core_has_run)/" \
    "s/if (reset_seen \&\& !core_reset \&\& core_has_run)/if (reset_seen \&\& !core_reset)/" \
    "s/start_count_value + 6'd1/{1'b0, start_count_value[4:0] + 5'd1}/" \
    "/PHY reset, held/,/assign phy_reset_n/s/core_lock_reset/core_reset/g"

unit-clock-reset-mutants:
	@set -e; index=0; \
	for edit in $(CLOCK_UNIT_MUTANTS); do \
	    index=$$((index + 1)); dir=$(CLOCK_UNIT_BUILD)/mutant_$$index; mkdir -p $$dir; \
	    sed "$$edit" rtl/top/clock_reset.v > $$dir/clock_reset.v; \
	    if cmp -s rtl/top/clock_reset.v $$dir/clock_reset.v; then echo "mutant $$index: edit did not apply"; exit 1; fi; \
	    verilator $(CLOCK_UNIT_VFLAGS) --top-module clock_reset_tb -Mdir $$dir/obj -o clock_reset_tb \
	        $(CLOCK_UNIT_DIR)/clock_reset_tb.v $$dir/clock_reset.v rtl/common/reset_synchronizer.v \
	        $(CLOCK_UNIT_MODELS) > $$dir/build.log 2>&1 || { echo "mutant $$index: build failed"; exit 1; }; \
	    timeout $(CLOCK_UNIT_TIMEOUT) $$dir/obj/clock_reset_tb > $$dir/run.log 2>&1 || true; \
	    if grep -q "^PASS" $$dir/run.log; then echo "mutant $$index ($$edit) was not caught"; exit 1; fi; \
	    echo "mutant $$index caught: $$(grep -m1 FAIL $$dir/run.log)"; \
	done
