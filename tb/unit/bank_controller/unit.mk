# Bank controller, readback engine and ping store:
#   make -f tb/unit/bank_controller/unit.mk unit-bank-controller unit-readback-engine
BANK_BUILD   ?= build/bank/unit/bank_controller
BANK_OOC     ?= build/bank
BANK_RTL     := rtl/sram/bank_controller.v rtl/sram/bank_streams.v rtl/sram/bank_engine.v rtl/sram/bank_pads.v \
                rtl/common/async_fifo.v rtl/common/synchronizer.v rtl/common/reset_synchronizer.v
BANK_SIM     := tb/primitives/ODDRX1F.v tb/unit/bank_controller/zbt_sram.v
BANK_TB      := tb/unit/bank_controller/bank_controller_tb.v
BANK_TIMEOUT ?= 600
BANK_SEED    ?= 1
STORE_RTL    := rtl/seq/ping_store.v
READBACK_RTL := rtl/sram/readback_engine.v
READBACK_TB  := tb/unit/bank_controller/readback_engine_tb.v

.PHONY: unit-bank-controller unit-readback-engine unit-bank-controller-lint unit-bank-controller-ooc \
        unit-readback-engine-ooc unit-ping-store-ooc

unit-bank-controller: $(BANK_BUILD)/bank_controller_tb.vvp
	timeout $(BANK_TIMEOUT) vvp -n $< +seed=$(BANK_SEED) > $(BANK_BUILD)/result.txt || true
	cat $(BANK_BUILD)/result.txt
	grep -qx PASS $(BANK_BUILD)/result.txt

$(BANK_BUILD)/bank_controller_tb.vvp: $(BANK_RTL) $(BANK_SIM) $(BANK_TB)
	mkdir -p $(@D)
	iverilog -g2012 -o $@ -s bank_controller_tb $(BANK_TB) $(BANK_SIM) $(BANK_RTL)

unit-readback-engine: $(BANK_BUILD)/readback_engine_tb.vvp
	timeout $(BANK_TIMEOUT) vvp -n $< > $(BANK_BUILD)/readback_result.txt || true
	cat $(BANK_BUILD)/readback_result.txt
	grep -qx PASS $(BANK_BUILD)/readback_result.txt

$(BANK_BUILD)/readback_engine_tb.vvp: $(READBACK_RTL) $(STORE_RTL) $(READBACK_TB)
	mkdir -p $(@D)
	iverilog -g2012 -o $@ -s readback_engine_tb $(READBACK_TB) $(READBACK_RTL) $(STORE_RTL)

unit-bank-controller-lint:
	verilator --lint-only -Wall --timing flow/lint.vlt --top-module bank_controller $(BANK_RTL) \
	    $(shell yosys-config --datdir)/ecp5/cells_bb.v
	verilator --lint-only -Wall --top-module ping_store $(STORE_RTL)
	verilator --lint-only -Wall --top-module readback_engine $(READBACK_RTL)

# The pad registers belong in I/O cells, which exist only in the full place
# and route, so the logic behind them is timed without them.
unit-bank-controller-ooc:
	flow/ooc.sh bank_streams 133 $(BANK_OOC)/ooc_bank_streams tb/unit/bank_controller/ooc_clocks.py \
	    $(filter-out rtl/sram/bank_controller.v rtl/sram/bank_pads.v,$(BANK_RTL))

unit-readback-engine-ooc:
	flow/ooc.sh readback_engine 160 $(BANK_OOC)/ooc_readback_engine - $(READBACK_RTL)

unit-ping-store-ooc:
	flow/ooc.sh ping_store 160 $(BANK_OOC)/ooc_ping_store - $(STORE_RTL)

# Each fault must make the readback test fail: no status 8, bit 6 of the start
# count ignored, the start count checked after the range, and 23 bits of the
# ping count compared.
READBACK_MUTANTS := \
    "s/if (!start_matches) begin/if (1'b0) begin/" \
    "s/readback_ping\[30:24\] == start_count/readback_ping[29:24] == start_count[5:0]/" \
    "s/if (!start_matches) begin/if (!start_matches \&\& !count_bad \&\& !region_bad) begin/" \
    "s/readback_ping\[23:0\] == held_ping/readback_ping[22:0] == held_ping[22:0]/"

.PHONY: unit-readback-engine-mutants

unit-readback-engine-mutants:
	@set -e; index=0; \
	for edit in $(READBACK_MUTANTS); do \
	    index=$$((index + 1)); dir=$(BANK_BUILD)/readback_mutant_$$index; mkdir -p $$dir; \
	    sed "$$edit" $(READBACK_RTL) > $$dir/readback_engine.v; \
	    if cmp -s $(READBACK_RTL) $$dir/readback_engine.v; then echo "mutant $$index: edit did not apply"; exit 1; fi; \
	    iverilog -g2012 -o $$dir/tb.vvp -s readback_engine_tb $(READBACK_TB) $$dir/readback_engine.v $(STORE_RTL) \
	        > $$dir/build.log 2>&1 || { echo "mutant $$index: build failed"; exit 1; }; \
	    timeout $(BANK_TIMEOUT) vvp -n $$dir/tb.vvp > $$dir/run.log 2>&1 || true; \
	    if grep -qx PASS $$dir/run.log; then echo "mutant $$index ($$edit) was not caught"; exit 1; fi; \
	    echo "mutant $$index caught: $$(grep -m1 FAIL $$dir/run.log)"; \
	done
