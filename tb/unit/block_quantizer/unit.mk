# Block quantizer unit tests: make -f tb/unit/block_quantizer/unit.mk unit-block-quantizer
QUANT_UNIT_BUILD   ?= build/front/quant
QUANT_UNIT_DIR     := tb/unit/block_quantizer
QUANT_UNIT_RTL     := rtl/quant/block_quantizer.v rtl/quant/quant_trim_store.v rtl/quant/quant_calibrate.v \
                      rtl/common/dsp_product.v rtl/quant/quant_cell_buffer.v rtl/quant/quant_readout.v \
                      rtl/quant/quant_stream_fifo.v
QUANT_UNIT_VFLAGS  := --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style \
                      --x-assign unique --x-initial unique
QUANT_UNIT_TIMEOUT ?= 300

.PHONY: unit-block-quantizer unit-block-quantizer-icarus unit-block-quantizer-lint \
        unit-block-quantizer-ooc unit-trim-store unit-trim-store-icarus unit-trim-store-mutants

unit-block-quantizer: unit-trim-store $(QUANT_UNIT_BUILD)/obj/block_quantizer_tb $(QUANT_UNIT_BUILD)/case/expected.txt
	rm -f $(QUANT_UNIT_BUILD)/case/observed.txt
	timeout $(QUANT_UNIT_TIMEOUT) $(QUANT_UNIT_BUILD)/obj/block_quantizer_tb +case=$(QUANT_UNIT_BUILD)/case \
	    +verilator+seed+5 +verilator+rand+reset+2 | tee $(QUANT_UNIT_BUILD)/run.txt
	grep -q "stimulus done" $(QUANT_UNIT_BUILD)/run.txt
	python3 $(QUANT_UNIT_DIR)/quant_stimulus.py check $(QUANT_UNIT_BUILD)/case

$(QUANT_UNIT_BUILD)/case/expected.txt: $(QUANT_UNIT_DIR)/quant_stimulus.py model/arithmetic.py
	python3 $(QUANT_UNIT_DIR)/quant_stimulus.py stimulus $(QUANT_UNIT_BUILD)/case

$(QUANT_UNIT_BUILD)/obj/block_quantizer_tb: $(QUANT_UNIT_RTL) $(QUANT_UNIT_DIR)/block_quantizer_tb.v \
        tb/primitives/MULT18X18D.v
	mkdir -p $(@D)
	verilator $(QUANT_UNIT_VFLAGS) --top-module block_quantizer_tb -Mdir $(@D) -o block_quantizer_tb \
	    $(QUANT_UNIT_DIR)/block_quantizer_tb.v $(QUANT_UNIT_RTL) tb/primitives/MULT18X18D.v

# The same test in Icarus, four-state, which also checks for unknown control outputs
unit-block-quantizer-icarus: $(QUANT_UNIT_BUILD)/case/expected.txt
	mkdir -p $(QUANT_UNIT_BUILD)/icarus
	cp $(QUANT_UNIT_BUILD)/case/stimulus.txt $(QUANT_UNIT_BUILD)/case/expected.txt $(QUANT_UNIT_BUILD)/icarus/
	rm -f $(QUANT_UNIT_BUILD)/icarus/observed.txt
	iverilog -g2012 -o $(QUANT_UNIT_BUILD)/icarus/tb.vvp -s block_quantizer_tb \
	    $(QUANT_UNIT_DIR)/block_quantizer_tb.v $(QUANT_UNIT_RTL) tb/primitives/MULT18X18D.v
	timeout 1800 vvp -n $(QUANT_UNIT_BUILD)/icarus/tb.vvp +case=$(QUANT_UNIT_BUILD)/icarus \
	    | tee $(QUANT_UNIT_BUILD)/icarus/run.txt
	grep -q "stimulus done" $(QUANT_UNIT_BUILD)/icarus/run.txt
	python3 $(QUANT_UNIT_DIR)/quant_stimulus.py check $(QUANT_UNIT_BUILD)/icarus

unit-block-quantizer-lint:
	verilator --lint-only -Wall flow/lint.vlt --top-module block_quantizer $(QUANT_UNIT_RTL) \
	    tb/primitives/MULT18X18D.v

unit-block-quantizer-ooc:
	flow/ooc.sh block_quantizer 160 $(QUANT_UNIT_BUILD)/ooc - $(QUANT_UNIT_RTL)

# The trim store alone, against a reference of the swap rules, with a read every cycle
TRIM_UNIT_TB := $(QUANT_UNIT_DIR)/trim_store_tb.v

unit-trim-store: $(QUANT_UNIT_BUILD)/trim/trim_store_tb
	timeout $(QUANT_UNIT_TIMEOUT) $< +verilator+seed+5 +verilator+rand+reset+2 | tee $(QUANT_UNIT_BUILD)/trim/run.txt
	grep -q "^PASS" $(QUANT_UNIT_BUILD)/trim/run.txt

$(QUANT_UNIT_BUILD)/trim/trim_store_tb: rtl/quant/quant_trim_store.v $(TRIM_UNIT_TB)
	mkdir -p $(@D)
	verilator $(QUANT_UNIT_VFLAGS) --top-module trim_store_tb -Mdir $(@D)/obj -o ../trim_store_tb \
	    $(TRIM_UNIT_TB) rtl/quant/quant_trim_store.v > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

unit-trim-store-icarus:
	mkdir -p $(QUANT_UNIT_BUILD)/trim
	iverilog -g2012 -o $(QUANT_UNIT_BUILD)/trim/tb.vvp -s trim_store_tb $(TRIM_UNIT_TB) rtl/quant/quant_trim_store.v
	timeout $(QUANT_UNIT_TIMEOUT) vvp -n $(QUANT_UNIT_BUILD)/trim/tb.vvp | tee $(QUANT_UNIT_BUILD)/trim/run_icarus.txt
	grep -q "^PASS" $(QUANT_UNIT_BUILD)/trim/run_icarus.txt

# Each fault must make the trim test fail: the write bank looked up before the
# swap of the write's own cycle, a write in a swap cycle not kept for the next
# start, the reset fill over an element that a swap has moved to bank one, and
# a read in the swap cycle that sees the new trims.
TRIM_UNIT_MUTANTS := \
    "s/request_groups\[group\] <= active_next\[/request_groups[group] <= active[/" \
    "s/^            if (trim_write)$$/            if (trim_write \&\& !swap)/" \
    "s/(request_fill ? !request_active : request_active)/(request_fill ? 1'b1 : request_active)/" \
    "s/read_groups\[slice\] <= active\[/read_groups[slice] <= active_next[/"

unit-trim-store-mutants:
	@set -e; index=0; \
	for edit in $(TRIM_UNIT_MUTANTS); do \
	    index=$$((index + 1)); dir=$(QUANT_UNIT_BUILD)/trim/mutant_$$index; mkdir -p $$dir; \
	    sed "$$edit" rtl/quant/quant_trim_store.v > $$dir/quant_trim_store.v; \
	    if cmp -s rtl/quant/quant_trim_store.v $$dir/quant_trim_store.v; then echo "mutant $$index: edit did not apply"; exit 1; fi; \
	    verilator $(QUANT_UNIT_VFLAGS) --top-module trim_store_tb -Mdir $$dir/obj -o trim_store_tb \
	        $(TRIM_UNIT_TB) $$dir/quant_trim_store.v > $$dir/build.log 2>&1 || { echo "mutant $$index: build failed"; exit 1; }; \
	    timeout $(QUANT_UNIT_TIMEOUT) $$dir/obj/trim_store_tb > $$dir/run.log 2>&1 || true; \
	    if grep -q "^PASS" $$dir/run.log; then echo "mutant $$index ($$edit) was not caught"; exit 1; fi; \
	    echo "mutant $$index caught: $$(grep -m1 FAIL $$dir/run.log)"; \
	done
