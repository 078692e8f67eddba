# Gate-level smoke test: the synthesized netlist of the whole image in the top-level testbench
#
#   make -f tb/netlist/netlist.mk sim-netlist CASE=two_ping_basic
#   make -f tb/netlist/netlist.mk netlist-collisions CASE=two_ping_basic
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
export TMPDIR := /tmp

BUILD ?= build

NETLIST_DIR      ?= $(BUILD)/netlist
NETLIST          := $(NETLIST_DIR)/cvl_top_netlist.v
NETLIST_BIN      := $(NETLIST_DIR)/obj/Vtb_top
NETLIST_CELLS    := $(NETLIST_DIR)/cells
NETLIST_MODELS   ?= tb/netlist/netlist_signature.v tb/netlist/DP16KD.v tb/netlist/TRELLIS_FF.v \
                    tb/netlist/TRELLIS_IO.v
NETLIST_TIMEOUT  ?= 3600
NETLIST_SEED     ?= 1
NETLIST_ARGS     ?=
NETLIST_JOBS     ?= 2
CASE             ?= two_ping_basic

TB_PACKAGES := tb/models/line_code_8b10b.v tb/models/frame_check.v tb/models/clock_drift.v
TB_MODELS   := $(filter-out $(TB_PACKAGES),$(sort $(wildcard tb/models/*.v tb/primitives/*.v)))
RTL         := $(sort $(shell find rtl -name '*.v'))
STAMP       := $(NETLIST_DIR)/rtl.stamp

# The flattened netlist keeps the instances of cvl_top and some of its wires,
# but no deeper hierarchy, so the testbench features that reach into the
# image are left out. A step that needs one of them fails. The SPI clock is
# taken from the USRMCLK model, which the netlist keeps under its own name,
# and NETLIST lets the testbench leave out its other references.
TB_FEATURES     := $(if $(wildcard tb/sim_features.py),$(shell python3 tb/sim_features.py))
TB_MODEL_ONLY   := $(if $(wildcard tb/sim_features.py),$(shell python3 tb/sim_features.py --models))
NETLIST_DEFINES := $(TB_MODEL_ONLY) $(filter -DTB_FLASH_CLOCK=% -DTB_SPI_FLASH,$(TB_FEATURES)) \
                   -DNETLIST -DNO_INCLUDES

VERILATOR_NETLIST := verilator --binary --timing -O1 --x-assign unique --x-initial unique \
                     --timescale 1ps/1ps --no-sched-zero-delay -Wno-fatal -Wno-lint -Wno-style \
                     -Wno-ZERODLY -Wno-MULTIDRIVEN -Wno-SPECIFYIGN -Wno-UNOPTFLAT \
                     $(NETLIST_DEFINES) -CFLAGS -O1 --build-jobs $(NETLIST_JOBS)

.PHONY: sim-netlist netlist-synth netlist-build netlist-tools netlist-collisions FORCE

netlist-tools:
	@for tool in yosys yosys-config verilator python3; do \
	    command -v $$tool > /dev/null || { echo "sim-netlist: $$tool not found"; exit 1; }; \
	done

$(STAMP): FORCE
	@flow/content_stamp.sh $@ $(RTL) flow/synth.ys

# Synthesis with the commands of flow/synth.ys, writing Verilog in place of
# JSON. The script must still read the RTL and run synth_ecp5 with a -json
# output, or the edit below would no longer match it.
$(NETLIST): $(STAMP) | netlist-tools
	mkdir -p $(NETLIST_DIR)
	grep -q '^read_verilog ' flow/synth.ys
	grep -q '^synth_ecp5 .* -json ' flow/synth.ys
	sed -e 's/ -json [^ ]*//' -e '/^stat$$/d' flow/synth.ys > $(NETLIST_DIR)/synth.ys
	echo "write_verilog -noattr $@.part" >> $(NETLIST_DIR)/synth.ys
	start=$$(date +%s); \
	yosys -q -l $(NETLIST_DIR)/synth.log -s $(NETLIST_DIR)/synth.ys; \
	echo "sim-netlist: synthesis took $$(( $$(date +%s) - start )) s"
	mv $@.part $@
	@grep -oE '^ +[A-Z][A-Z0-9_]+ ' $@ | sort | uniq -c | awk '{ printf "sim-netlist: %7d %s\n", $$1, $$2 }'

netlist-synth: $(NETLIST)

$(NETLIST_CELLS)/cells_sim.v: tb/netlist/cell_library.sh | netlist-tools
	tb/netlist/cell_library.sh $(NETLIST_CELLS)

NETLIST_SOURCES := $(TB_PACKAGES) $(TB_MODELS) $(NETLIST_CELLS)/cells_sim.v $(NETLIST_MODELS) \
                   $(NETLIST) tb/tb_top.v

$(NETLIST_BIN): $(NETLIST_SOURCES) tb/netlist/netlist.mk $(wildcard tb/sim_features.py)
	start=$$(date +%s); \
	$(VERILATOR_NETLIST) -I$(NETLIST_CELLS) --top-module tb_top -Mdir $(NETLIST_DIR)/obj \
	    $(NETLIST_SOURCES) > $(NETLIST_DIR)/build.log 2>&1 || { tail -40 $(NETLIST_DIR)/build.log; exit 1; }; \
	echo "sim-netlist: Verilator build took $$(( $$(date +%s) - start )) s"

netlist-build: $(NETLIST_BIN)

# stimulus from the bit-exact model
$(NETLIST_DIR)/cases/%/script.txt: tests/cases/%.json $(wildcard model/*.py)
	python3 -m model.stimulus $< $(NETLIST_DIR)/cases/$*

# The run fails on any testbench error or time-out, and the model check then
# compares every report. A block RAM read during a write of the same word by
# the other port returns random data and is counted.
sim-netlist: $(NETLIST_BIN) $(NETLIST_DIR)/cases/$(CASE)/script.txt
	@folder=$(NETLIST_DIR)/cases/$(CASE); rm -f $$folder/observed.txt $$folder/check.log; \
	start=$$(date +%s.%N); \
	timeout -k 10 $(NETLIST_TIMEOUT) $(NETLIST_BIN) +case=$$folder +verilator+seed+$(NETLIST_SEED) \
	    +verilator+rand+reset+2 +sram_seed=$(NETLIST_SEED) $(NETLIST_ARGS) > $$folder/sim.log 2>&1 \
	    || { status=$$?; tail -25 $$folder/sim.log; \
	         echo "sim-netlist $(CASE): FAIL, simulation exit status $$status (124 is the $(NETLIST_TIMEOUT) s limit)"; \
	         exit 1; }; \
	edges=$$(sed -n 's/.* after \([0-9]*\) core edges.*/\1/p' $$folder/sim.log | tail -1); \
	grep -q "^tb: PASS" $$folder/sim.log && [ -n "$$edges" ] \
	    || { echo "sim-netlist $(CASE): FAIL, no pass line or core edge count in sim.log"; exit 1; }; \
	awk -v start=$$start -v end=$$(date +%s.%N) -v edges=$$edges -v name=$(CASE) 'BEGIN { \
	    printf "sim-netlist %s: %d core cycles in %.1f s, %.0f cycles/s\n", name, edges, end - start, \
	        edges / (end - start) }'; \
	echo "sim-netlist: $$(grep -c '^DP16KD .* words in the edge' $$folder/sim.log || true) block RAM ports read a word in the edge that wrote it, $$(sed -n 's/^DP16KD \([^ ]*\): port.*/\1/p' $$folder/sim.log | sort -u | wc -l) block RAMs, see sim.log"; \
	python3 -m model.check $$folder > $$folder/check.log 2>&1 \
	    || { cat $$folder/check.log; echo "sim-netlist $(CASE): FAIL in the model check"; exit 1; }; \
	tail -1 $$folder/check.log; echo "sim-netlist $(CASE): PASS"

# A colliding read must not change the netlist's state. The case runs with
# the old word and with the inverted old word on every colliding read. The
# hash of every flip-flop and block RAM word is compared every 10 us, and
# the observations and the final state must be equal. A state that differs
# for a while and then agrees again held the read word only in registers
# that the logic overwrote. COLLISION_ARGS plants a difference.
COLLISION_DIR  ?= $(NETLIST_DIR)/collisions
COLLISION_ARGS ?=

netlist-collisions: $(NETLIST_BIN) $(NETLIST_DIR)/cases/$(CASE)/script.txt
	@pids=""; for mode in old inverted; do \
	    folder=$(COLLISION_DIR)/$(CASE)_$$mode; rm -rf $$folder; mkdir -p $(COLLISION_DIR); \
	    cp -r $(NETLIST_DIR)/cases/$(CASE) $$folder; \
	    rm -f $$folder/observed.txt $$folder/check.log; \
	    extra=$$([ $$mode = inverted ] && echo "$(COLLISION_ARGS)" || true); \
	    timeout -k 10 $(NETLIST_TIMEOUT) $(NETLIST_BIN) +case=$$folder +verilator+seed+$(NETLIST_SEED) \
	        +verilator+rand+reset+2 +sram_seed=$(NETLIST_SEED) +dp16kd_collision=$$mode \
	        +signature_interval_us=10 $$extra $(NETLIST_ARGS) > $$folder/sim.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	old=$(COLLISION_DIR)/$(CASE)_old; inverted=$(COLLISION_DIR)/$(CASE)_inverted; \
	for folder in $$old $$inverted; do \
	    grep -q '^netlist state ' $$folder/sim.log \
	        || { tail -20 $$folder/sim.log; echo "netlist-collisions: no final state in $$folder/sim.log"; status=1; }; \
	done; \
	[ $$status -eq 0 ] || { echo "netlist-collisions $(CASE): FAIL, a run did not finish"; exit 1; }; \
	grep '^DP16KD .* words in the edge' $$old/sim.log | sed 's/^/netlist-collisions: /'; \
	paste <(grep '^\[.*netlist state ' $$old/sim.log) <(grep '^\[.*netlist state ' $$inverted/sim.log) \
	    | awk '{ if ($$4 != $$8) { differ++; if (first == "") first = $$1; last = $$1 } } \
	           END { printf "netlist-collisions: state differs at %d of %d samples", differ, NR; \
	                 if (differ) printf ", from %s to %s", first, last; print "" }'; \
	echo "netlist-collisions: old      $$(grep '^netlist state ' $$old/sim.log)"; \
	echo "netlist-collisions: inverted $$(grep '^netlist state ' $$inverted/sim.log)"; \
	[ "$$(grep '^netlist state ' $$old/sim.log | cut -d' ' -f3)" = "$$(grep '^netlist state ' $$inverted/sim.log | cut -d' ' -f3)" ] \
	    || { echo "netlist-collisions $(CASE): FAIL, the final state differs"; exit 1; }; \
	cmp $$old/observed.txt $$inverted/observed.txt \
	    || { echo "netlist-collisions $(CASE): FAIL, the observations differ"; exit 1; }; \
	echo "netlist-collisions $(CASE): PASS, no colliding read changed the final state or the observations"

FORCE:
