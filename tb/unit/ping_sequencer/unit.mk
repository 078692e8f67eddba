# Ping sequencer unit test: make -f tb/unit/ping_sequencer/unit.mk unit-ping-sequencer
SEQUENCER_BUILD   ?= build/bank/unit/ping_sequencer
SEQUENCER_RTL     := rtl/seq/ping_sequencer.v rtl/seq/pps_stamper.v rtl/common/synchronizer.v
SEQUENCER_TB      := tb/unit/ping_sequencer/ping_sequencer_tb.v
SEQUENCER_RULES   := tb/unit/ping_sequencer/sequencer_rules_tb.v
SEQUENCER_VFLAGS  := --binary --timing -O2 --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style
SEQUENCER_TIMEOUT ?= 600
SEQUENCER_ICARUS_TIMEOUT ?= 1800

.PHONY: unit-ping-sequencer unit-ping-sequencer-icarus unit-ping-sequencer-lint unit-ping-sequencer-ooc \
        unit-ping-sequencer-depth

# Two runs differ in the first start, which moves a ping start against a
# missing PPS edge. The rules test covers hold, contexts, tracking, late drops
# and the SRAM-reset abort.
unit-ping-sequencer: $(SEQUENCER_BUILD)/obj/Vping_sequencer_tb $(SEQUENCER_BUILD)/rules/Vsequencer_rules_tb
	timeout $(SEQUENCER_TIMEOUT) $< +start_delay=110000 > $(SEQUENCER_BUILD)/result.txt || true
	timeout $(SEQUENCER_TIMEOUT) $< +start_delay=111988 > $(SEQUENCER_BUILD)/result_edge.txt || true
	timeout $(SEQUENCER_TIMEOUT) $(SEQUENCER_BUILD)/rules/Vsequencer_rules_tb > $(SEQUENCER_BUILD)/result_rules.txt || true
	cat $(SEQUENCER_BUILD)/result.txt $(SEQUENCER_BUILD)/result_edge.txt $(SEQUENCER_BUILD)/result_rules.txt
	grep -qx PASS $(SEQUENCER_BUILD)/result.txt
	grep -qx PASS $(SEQUENCER_BUILD)/result_edge.txt
	grep -qx PASS $(SEQUENCER_BUILD)/result_rules.txt

$(SEQUENCER_BUILD)/obj/Vping_sequencer_tb: $(SEQUENCER_RTL) $(SEQUENCER_TB)
	mkdir -p $(SEQUENCER_BUILD)/obj
	verilator $(SEQUENCER_VFLAGS) --top-module ping_sequencer_tb -Mdir $(SEQUENCER_BUILD)/obj \
	    $(SEQUENCER_TB) $(SEQUENCER_RTL) > $(SEQUENCER_BUILD)/build.log 2>&1 || { tail -20 $(SEQUENCER_BUILD)/build.log; exit 1; }

$(SEQUENCER_BUILD)/rules/Vsequencer_rules_tb: $(SEQUENCER_RTL) $(SEQUENCER_RULES)
	mkdir -p $(SEQUENCER_BUILD)/rules
	verilator $(SEQUENCER_VFLAGS) --top-module sequencer_rules_tb -Mdir $(SEQUENCER_BUILD)/rules \
	    $(SEQUENCER_RULES) $(SEQUENCER_RTL) > $(SEQUENCER_BUILD)/rules.log 2>&1 || { tail -20 $(SEQUENCER_BUILD)/rules.log; exit 1; }

# the same test in Icarus, about twenty times slower
unit-ping-sequencer-icarus:
	mkdir -p $(SEQUENCER_BUILD)
	iverilog -g2005 -o $(SEQUENCER_BUILD)/ping_sequencer_tb.vvp -s ping_sequencer_tb $(SEQUENCER_TB) $(SEQUENCER_RTL)
	timeout $(SEQUENCER_ICARUS_TIMEOUT) vvp -n $(SEQUENCER_BUILD)/ping_sequencer_tb.vvp +start_delay=110000 \
	    > $(SEQUENCER_BUILD)/result_icarus.txt || true
	iverilog -g2005 -o $(SEQUENCER_BUILD)/sequencer_rules_tb.vvp -s sequencer_rules_tb $(SEQUENCER_RULES) $(SEQUENCER_RTL)
	timeout $(SEQUENCER_ICARUS_TIMEOUT) vvp -n $(SEQUENCER_BUILD)/sequencer_rules_tb.vvp > $(SEQUENCER_BUILD)/result_rules_icarus.txt || true
	cat $(SEQUENCER_BUILD)/result_icarus.txt $(SEQUENCER_BUILD)/result_rules_icarus.txt
	grep -qx PASS $(SEQUENCER_BUILD)/result_icarus.txt
	grep -qx PASS $(SEQUENCER_BUILD)/result_rules_icarus.txt

unit-ping-sequencer-lint:
	verilator --lint-only -Wall --top-module ping_sequencer $(SEQUENCER_RTL)

unit-ping-sequencer-ooc:
	flow/ooc.sh ping_sequencer 160 build/bank/ooc_ping_sequencer - $(SEQUENCER_RTL)

# LUT levels into the sequencer's registers, counted in the netlist of the
# whole image, where the unit is spread between the units it serves
SEQUENCER_DEPTH_LIMIT ?= 6

unit-ping-sequencer-depth:
	$(MAKE) --no-print-directory synth
	python3 tb/unit/ping_sequencer/logic_depth.py build/synth/cvl_top.json cvl_top $(SEQUENCER_DEPTH_LIMIT)

# Each fault must make the rules test fail: a hold of another start taken, the
# start's slot worked out ahead for such a hold, status 4 in place of 8, bit 6
# of the start count ignored, hold read data keeping a released ping, record
# and window inputs blind to the ping register hold, the mode's hold tap a
# cycle late, the start's take a cycle early, the period loaded under the hold,
# and the taken record and the sound speed not at their reset values after a
# core reset.
SEQUENCER_MUTANTS := \
    "s/hold_evaluate_operation == HOLD_HOLD \&\& hold_evaluate_start \&\&/hold_evaluate_operation == HOLD_HOLD \&\&/" \
    "s/HOLD_HOLD \&\& hold_same_start \&\& !held_valid/HOLD_HOLD \&\& !held_valid/" \
    "s/!hold_evaluate_start ? STATUS_OTHER_START :/!hold_evaluate_start ? STATUS_NOT_AVAILABLE :/" \
    "s/hold_write_data\[30:24\] == start_count/hold_write_data[29:24] == start_count[5:0]/" \
    "s/{held_valid, start_count, held_valid ? held_ping : 24'd0}/{held_valid, start_count, held_ping}/" \
    "s/next_record       <= hold_line\[0\] ? taken_record : record_clamped;/next_record       <= record_clamped;/" \
    "s/next_mode         <= hold_line\[4\] ? taken_mode : window_mode;/next_mode         <= hold_line[3] ? taken_mode : window_mode;/" \
    "s/wire       start_takes = !hold_line\[6\];/wire       start_takes = !hold_line[5];/" \
    "s/period_left      <= start_takes ? period_load : taken_period;/period_left      <= period_load;/" \
    "s/taken_record         <= 8'd16;/taken_record         <= 8'd1;/" \
    "s/active_sound         <= 16'd24000;/active_sound         <= 16'd0;/"

.PHONY: unit-ping-sequencer-mutants

unit-ping-sequencer-mutants:
	@set -e; index=0; \
	for edit in $(SEQUENCER_MUTANTS); do \
	    index=$$((index + 1)); dir=$(SEQUENCER_BUILD)/mutant_$$index; mkdir -p $$dir; \
	    sed "$$edit" rtl/seq/ping_sequencer.v > $$dir/ping_sequencer.v; \
	    if cmp -s rtl/seq/ping_sequencer.v $$dir/ping_sequencer.v; then echo "mutant $$index: edit did not apply"; exit 1; fi; \
	    verilator $(SEQUENCER_VFLAGS) --top-module sequencer_rules_tb -Mdir $$dir/obj $(SEQUENCER_RULES) \
	        $$dir/ping_sequencer.v rtl/seq/pps_stamper.v rtl/common/synchronizer.v > $$dir/build.log 2>&1 \
	        || { echo "mutant $$index: build failed"; exit 1; }; \
	    timeout $(SEQUENCER_TIMEOUT) $$dir/obj/Vsequencer_rules_tb > $$dir/run.log 2>&1 || true; \
	    if grep -qx PASS $$dir/run.log; then echo "mutant $$index ($$edit) was not caught"; exit 1; fi; \
	    echo "mutant $$index caught: $$(grep -m1 FAIL $$dir/run.log)"; \
	    rm -rf $$dir/obj; \
	done
