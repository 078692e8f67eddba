# Golden and update bitstreams and the combined flash image: make bitstream
#
# The golden image is the routed result of make pnr. The update image is the same
# design with UPDATE_IMAGE set, synthesized and routed again on the committed seed,
# which takes as long as the golden route.
BUILD  ?= build
SEED   ?= $(shell cat flow/seed)
DEVICE ?= --85k --package CABGA381 --speed 8
LPF    ?= constraints/cvl_top.lpf
STAMPS ?= $(BUILD)/stamps

UPDATE_DIR  := $(BUILD)/update
IMAGE_DIR   := $(BUILD)/bitstream
UPDATE_BASE := 0x400000

.PHONY: bitstream bitstream-golden bitstream-update

# update synthesis: flow/synth.ys with the parameter set ahead of synth_ecp5
$(UPDATE_DIR)/synth/synth.ys: flow/synth.ys
	mkdir -p $(@D)
	sed -e '/^synth_ecp5/i chparam -set UPDATE_IMAGE 1 cvl_top' \
	    -e 's#build/synth/cvl_top.json#$(UPDATE_DIR)/synth/cvl_top.json#' $< > $@
	grep -q '^chparam -set UPDATE_IMAGE 1 cvl_top' $@
	grep -q '$(UPDATE_DIR)/synth/cvl_top.json' $@

$(UPDATE_DIR)/synth/cvl_top.json: $(UPDATE_DIR)/synth/synth.ys $(STAMPS)/rtl
	yosys -q -l $(UPDATE_DIR)/synth/synth.log -s $<

# update place and route, with the options of make pnr
$(UPDATE_DIR)/pnr/$(SEED)/routed.json: $(UPDATE_DIR)/synth/cvl_top.json $(STAMPS)/lpf flow/seed
	mkdir -p $(@D)
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --seed $(SEED) --placer static \
	    --pre-place flow/floorplan.py \
	    --report $(@D)/report.json --write $@ \
	    --textcfg $(@D)/cvl_top.config -l $(@D)/pnr.log \
	    || { grep -E "ERROR|Max frequency" $(@D)/pnr.log | tail; exit 1; }
	flow/report_pnr.py $(@D)

# The golden image names the update as its next boot address, and the update
# names address 0, so PROGRAMN always alternates between the two. nextpnr
# writes its result even when a clock fails, so each route's report must pass
# before it is packed.
$(IMAGE_DIR)/golden.bit: $(BUILD)/pnr/$(SEED)/routed.json
	mkdir -p $(@D)
	flow/report_pnr.py $(<D) > $(@D)/golden_route.txt || { cat $(@D)/golden_route.txt; exit 1; }
	ecppack --compress --bootaddr $(UPDATE_BASE) $(<D)/cvl_top.config $@

$(IMAGE_DIR)/update.bit: $(UPDATE_DIR)/pnr/$(SEED)/routed.json
	mkdir -p $(@D)
	flow/report_pnr.py $(<D) > $(@D)/update_route.txt || { cat $(@D)/update_route.txt; exit 1; }
	ecppack --compress --bootaddr 0 $(<D)/cvl_top.config $@

# flash contents from address 0: golden, erased bytes up to the update, update
$(IMAGE_DIR)/flash_image.bin: $(IMAGE_DIR)/golden.bit $(IMAGE_DIR)/update.bit
	golden=$$(stat -c %s $(IMAGE_DIR)/golden.bit); update=$$(stat -c %s $(IMAGE_DIR)/update.bit); \
	if [ $$golden -gt $$(($(UPDATE_BASE))) ] || [ $$update -gt $$(($(UPDATE_BASE))) ]; then \
	    echo "bitstream: an image is larger than its 4 MB region"; exit 1; fi; \
	{ cat $(IMAGE_DIR)/golden.bit; \
	  head -c $$(($(UPDATE_BASE) - golden)) /dev/zero | tr '\000' '\377'; \
	  cat $(IMAGE_DIR)/update.bit; } > $@
	cmp -s -n $$(stat -c %s $(IMAGE_DIR)/golden.bit) $(IMAGE_DIR)/golden.bit $@
	cmp -s -n $$(stat -c %s $(IMAGE_DIR)/update.bit) -i 0:$$(($(UPDATE_BASE))) $(IMAGE_DIR)/update.bit $@

bitstream-golden: $(IMAGE_DIR)/golden.bit

bitstream-update: $(IMAGE_DIR)/update.bit

bitstream: pnr $(IMAGE_DIR)/flash_image.bin
	ls -l $(IMAGE_DIR)
