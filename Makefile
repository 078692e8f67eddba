# Build, test and implementation flow of the CVL spatial correlator
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
export TMPDIR := /tmp

BUILD   := build
RTL     := $(shell find rtl -name '*.v' | sort)
LPF     := constraints/cvl_top.lpf
SEED    := $(shell cat flow/seed)
DEVICE  := --85k --package CABGA381 --speed 8
STAMPS  := $(BUILD)/stamps

.PHONY: all test lint synth pinplan-check clock-check pack pnr pnr-seeds bitstream accuracy accuracy-short \
        model-tests unit-tests ooc-units FORCE

all: test

# content stamps
$(STAMPS)/rtl: FORCE
	@flow/content_stamp.sh $@ $(RTL) flow/synth.ys

$(STAMPS)/lpf: FORCE
	@flow/content_stamp.sh $@ $(LPF)

# lint of the design as simulated; the primitives are yosys's black boxes
PRIMITIVES := $(shell yosys-config --datdir)/ecp5

lint:
	verilator --lint-only -Wall --timing --timescale 1ns/1ps flow/lint.vlt --top-module cvl_top \
	    $(RTL) $(PRIMITIVES)/cells_bb.v

# synthesis
$(BUILD)/synth/cvl_top.json: $(STAMPS)/rtl
	mkdir -p $(BUILD)/synth
	yosys -q -l $(BUILD)/synth/synth.log -s flow/synth.ys
	flow/report_utilization.py $(BUILD)/synth/synth.log

synth: $(BUILD)/synth/cvl_top.json

# Pack for the device. nextpnr accepts an I/O standard that its bank's VCCIO
# cannot serve, so the pin plan check runs first: it compares every port's
# ball, bank and standard with the device database and the committed LPF with
# the plan.
pinplan-check:
	python3 flow/pinplan.py --check

# LPF frequencies and PLL settings against the clock plan
clock-check:
	python3 flow/clock_check.py

pack: pinplan-check $(BUILD)/synth/cvl_top.json $(STAMPS)/lpf
	mkdir -p $(BUILD)/pack
	nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/cvl_top.json --lpf $(LPF) --pack-only -l $(BUILD)/pack/pack.log --quiet
	grep -q "Info: Packing" $(BUILD)/pack/pack.log

# Place and route, one folder per seed. The post-route script writes every
# routed arc delay for the crossing check.
$(BUILD)/pnr/%/routed.json: $(BUILD)/synth/cvl_top.json $(STAMPS)/lpf
	mkdir -p $(@D)
	ROUTE_DELAYS=$(@D)/route_delays.json.gz \
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --seed $* --placer static \
	    --pre-place flow/floorplan.py --post-route flow/route_delays.py \
	    --report $(@D)/report.json --write $@ \
	    --textcfg $(@D)/cvl_top.config -l $(@D)/pnr.log \
	    || { grep -E "ERROR|Max frequency" $(@D)/pnr.log | tail; exit 1; }

pnr: $(BUILD)/pnr/$(SEED)/routed.json
	flow/report_pnr.py $(BUILD)/pnr/$(SEED)
	flow/crossings.py $(BUILD)/pnr/$(SEED)
	flow/placement_png.py $< runs/placement.png

# seeds 1 to 4 side by side, each reported even when another fails
PNR_SEEDS := 1 2 3 4

pnr-seeds: $(BUILD)/synth/cvl_top.json $(STAMPS)/lpf
	status=0; \
	$(MAKE) --no-print-directory -k -j$(words $(PNR_SEEDS)) \
	    $(foreach seed,$(PNR_SEEDS),$(BUILD)/pnr/$(seed)/routed.json) || status=1; \
	for seed in $(PNR_SEEDS); do \
	    echo "== seed $$seed"; \
	    flow/report_pnr.py $(BUILD)/pnr/$$seed || status=1; \
	    flow/crossings.py $(BUILD)/pnr/$$seed || status=1; \
	done; \
	exit $$status

# every unit testbench, each reported even when another fails
UNIT_TESTS := bank_controller:unit-bank-controller bank_controller:unit-readback-engine \
              block_quantizer:unit-block-quantizer block_quantizer:unit-trim-store \
              clock_reset:unit-clock-reset \
              flash_agent:unit-flash-agent flash_agent:unit-flash-model host_port:unit-host-port \
              lag_binning:unit-lag-binning link_receiver:unit-link-receiver mac_array:unit_mac_array \
              ping_sequencer:unit-ping-sequencer ping_sequencer:unit-ping-sequencer-depth \
              velocity_solver:unit-velocity-solver

unit-tests:
	mkdir -p $(BUILD)
	status=0; \
	for pair in $(UNIT_TESTS); do \
	    unit=$${pair%%:*}; target=$${pair#*:}; \
	    if $(MAKE) --no-print-directory -f tb/unit/$$unit/unit.mk $$target > $(BUILD)/unit-$$target.log 2>&1; \
	    then echo "pass $$target"; else echo "FAIL $$target, see $(BUILD)/unit-$$target.log"; status=1; fi; \
	done; \
	exit $$status

# every unit out of context, a third above its clock
ooc-units:
	flow/ooc_units.sh

# reference model
model-tests:
	python3 -m pytest model/tests -q

accuracy:
	python3 -m model.accuracy --pings 1000

accuracy-short:
	python3 -m model.accuracy --pings 50

include tb/sim.mk
include scripts/plant_bugs.mk
include formal/model.mk
include flow/bitstream.mk

# continuous integration
test: lint model-tests accuracy-short sim-ci clock-check synth pack plant-check
