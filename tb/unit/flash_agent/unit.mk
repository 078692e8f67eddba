# Flash agent unit tests: make -f tb/unit/flash_agent/unit.mk unit-flash-agent
FLASH_BUILD   ?= build/flash
FLASH_RTL     := rtl/flash/flash_spi.v rtl/flash/flash_agent.v
FLASH_MODELS  := tb/primitives/USRMCLK.v tb/models/spi_flash_model.v
FLASH_TB      := tb/unit/flash_agent/tb_flash_agent.v
FLASH_VFLAGS  := --binary --timing --timescale 1ps/1ps -O2 --x-assign unique --x-initial unique \
                 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-INITIALDLY
FLASH_TIMEOUT ?= 900

.PHONY: unit-flash-agent unit-flash-model unit-flash-agent-icarus unit-flash-agent-lint \
        unit-flash-agent-mutants unit-flash-agent-ooc

$(FLASH_BUILD)/images/one_copy.hex: tb/unit/flash_agent/flash_images.py
	python3 $< $(FLASH_BUILD)/images

$(FLASH_BUILD)/agent/Vtb_flash_agent: $(FLASH_RTL) $(FLASH_MODELS) $(FLASH_TB)
	mkdir -p $(FLASH_BUILD)/agent
	verilator $(FLASH_VFLAGS) --top-module tb_flash_agent -Mdir $(FLASH_BUILD)/agent $^ \
	    > $(FLASH_BUILD)/agent/build.log 2>&1 || { tail -20 $(FLASH_BUILD)/agent/build.log; exit 1; }

# The copies that the agent wrote are checked again with zlib's CRC-32, and a dump
# with one byte changed must fail that check.
unit-flash-agent: $(FLASH_BUILD)/agent/Vtb_flash_agent $(FLASH_BUILD)/images/one_copy.hex
	rm -f $(FLASH_BUILD)/copies.hex
	timeout $(FLASH_TIMEOUT) $< +images=$(FLASH_BUILD)/images +verilator+seed+3 +verilator+rand+reset+2 \
	    > $(FLASH_BUILD)/result.txt 2>&1 || true
	grep -E "FAIL|ERROR|flash agent:" $(FLASH_BUILD)/result.txt | head -40 || true
	grep -qx PASS $(FLASH_BUILD)/result.txt
	python3 tb/unit/flash_agent/flash_images.py --check $(FLASH_BUILD)/copies.hex
	sed '2s/^\(..\)/5A/' $(FLASH_BUILD)/copies.hex > $(FLASH_BUILD)/copies_bad.hex
	! python3 tb/unit/flash_agent/flash_images.py --check $(FLASH_BUILD)/copies_bad.hex > /dev/null
	@echo "flash_agent unit test passed"

# the model against its own bad inputs
unit-flash-model:
	mkdir -p $(FLASH_BUILD)/model
	verilator $(FLASH_VFLAGS) --top-module tb_spi_flash_model -Mdir $(FLASH_BUILD)/model \
	    tb/models/spi_flash_model.v tb/unit/flash_agent/tb_spi_flash_model.v > $(FLASH_BUILD)/model/build.log 2>&1 \
	    || { tail -20 $(FLASH_BUILD)/model/build.log; exit 1; }
	timeout $(FLASH_TIMEOUT) $(FLASH_BUILD)/model/Vtb_spi_flash_model > $(FLASH_BUILD)/model/result.txt 2>&1 || true
	grep -E "FAIL|bad input" $(FLASH_BUILD)/model/result.txt || true
	grep -qx PASS $(FLASH_BUILD)/model/result.txt

# Four-state run of the agent test. Icarus spends most of its time erasing the
# model's 16 MB at every image load.
FLASH_ICARUS_TIMEOUT ?= 3600

unit-flash-agent-icarus: $(FLASH_BUILD)/images/one_copy.hex
	mkdir -p $(FLASH_BUILD)/icarus
	iverilog -g2012 -o $(FLASH_BUILD)/icarus/tb_flash_agent.vvp -s tb_flash_agent $(FLASH_RTL) $(FLASH_MODELS) $(FLASH_TB)
	timeout $(FLASH_ICARUS_TIMEOUT) vvp -n $(FLASH_BUILD)/icarus/tb_flash_agent.vvp +images=$(FLASH_BUILD)/images \
	    > $(FLASH_BUILD)/icarus/result.txt 2>&1 || true
	grep -E "FAIL|ERROR|flash agent:" $(FLASH_BUILD)/icarus/result.txt | head -40 || true
	grep -qx PASS $(FLASH_BUILD)/icarus/result.txt

unit-flash-agent-lint:
	verilator --lint-only -Wall --top-module flash_agent $(FLASH_RTL)

# Each planted fault must make the agent test fail. The list is file, then a sed expression:
#  1 CRC ignored, 2 magic ignored, 3 any other count newer, 4 half a turn counts as newer,
#  5 boot state above 3 accepted, 6 copy sectors unprotected, 7 only 2 MB of golden protected,
#  8 word alignment taken for page alignment, 9 no busy status, 10 armed and empty allowed in the
#  update, 11 confirm from any record state, 12 reboot from tried in golden, 13 reboot one cycle
#  late, 14 copy written over the counting one, 15 sequence count plus two, 16 read-back ignored,
#  17 saved register map shifted, 18 load_busy dropped before the writes, 19 no wait for a busy
#  flash at start, 20 half the page buffer cleared, 21 page buffer open during a page command,
#  22 select high for three cycles, 23 no busy limit, 24 boot rule after any core reset,
#  25 boot rule starts tried instead of confirmed, 26 no reboot after writing tried,
#  27 no page boundary in a program, 28 program CRC over zero bytes, 29 empty refused in the
#  update image, 30 update region never locked, 31 only its lower half locked, 32 locked only when
#  confirmed, 33 free region locked too, 34 always 146 values loaded, 35 count 0 accepted,
#  36 no upper count limit, 37 count bits 31:14 ignored, 38 CRC always after 146 values,
#  39 load one word early, 40 no early end on a bad count, 41 saved copy with count 147,
#  42 reboot into the update accepted in the update image, 43 reboot into golden accepted in
#  golden, 44 reboot into golden under an armed or confirmed record, 45 command 10 accepted,
#  46 no reboot delay for command 9.
FLASH_MUTANTS := \
    "rtl/flash/flash_agent.v|s/check_crc     <= word_register == ~crc;/check_crc <= 1'b1;/" \
    "rtl/flash/flash_agent.v|s/check_magic <= word_register == magic;/check_magic <= 1'b1;/" \
    "rtl/flash/flash_agent.v|s/newer = difference != 32'd0 \&\& !difference\[31\];/newer = difference != 32'd0;/" \
    "rtl/flash/flash_agent.v|s/newer = difference != 32'd0 \&\& !difference\[31\];/newer = difference != 32'd0 \&\& difference <= 32'h80000000;/" \
    "rtl/flash/flash_agent.v|s/check_state_ok <= word_register\[31:2\] == 30'd0;/check_state_ok <= 1'b1;/" \
    "rtl/flash/flash_agent.v|s/ || byte_address\[23:18\] == 6'b111111;/;/" \
    "rtl/flash/flash_agent.v|s/byte_address\[23:22\] == 2'b00/byte_address[23:21] == 3'b000/" \
    "rtl/flash/flash_agent.v|s/page_aligned     = byte_address\[7:0\] == 8'd0/page_aligned = byte_address[1:0] == 2'd0/" \
    "rtl/flash/flash_agent.v|s/else if (busy)/else if (1'b0)/" \
    "rtl/flash/flash_agent.v|s/command_status = update_image ? 4'd6 : 4'd0;/command_status = 4'd0;/" \
    "rtl/flash/flash_agent.v|s/(!update_image || boot_record != TRIED)/(!update_image)/" \
    "rtl/flash/flash_agent.v|s/record_settled = boot_record == EMPTY || boot_record == TRIED;/record_settled = boot_record == EMPTY;/" \
    "rtl/flash/flash_agent.v|s/REBOOT_DELAY\[11:0\] - 12'd1/REBOOT_DELAY[11:0]/" \
    "rtl/flash/flash_agent.v|s/write_target   <= config_known ? !config_index/write_target <= config_known ? config_index/" \
    "rtl/flash/flash_agent.v|s/config_sequence + 32'd1/config_sequence + 32'd2/" \
    "rtl/flash/flash_agent.v|s/write_ok     <= check_valid \&\& /write_ok <= 1'b1 || /" \
    "rtl/flash/flash_agent.v|s/16'h0020 + {8'd0, k - 8'd10}/16'h0020 + {8'd0, k - 8'd9}/" \
    "rtl/flash/flash_agent.v|s/task_state      <= |config_valid ? T_LOAD_WRITE : T_LOAD_END;/task_state <= |config_valid ? T_LOAD_WRITE : T_LOAD_END; load_busy <= 1'b0;/" \
    "rtl/flash/flash_agent.v|s/task_state <= T_SETTLE;/task_state <= T_READ_COPY;/" \
    "rtl/flash/flash_agent.v|s/if (clear_index == 6'd63)/if (clear_index == 6'd31)/" \
    "rtl/flash/flash_agent.v|s/wire agent_owns_page = load_busy || page_command;/wire agent_owns_page = load_busy;/" \
    "rtl/flash/flash_spi.v|s/parameter integer DESELECT_CYCLES = 16/parameter integer DESELECT_CYCLES = 2/" \
    "rtl/flash/flash_agent.v|s/else if (poll_read \&\& wait_count == BUSY_LIMIT\[29:0\])/else if (1'b0)/" \
    "rtl/flash/flash_agent.v|s/wire golden_rule = cold_start \&\& !update_image;/wire golden_rule = !update_image;/" \
    "rtl/flash/flash_agent.v|s/golden_rule \&\& boot_record == CONFIRMED/golden_rule \&\& boot_record == TRIED/" \
    "rtl/flash/flash_agent.v|s/if (reboot_after)/if (1'b0)/" \
    "rtl/flash/flash_agent.v|s/page_end      <= flash_pointer\[7:0\] == 8'hFE;/page_end <= 1'b0;/" \
    "rtl/flash/flash_agent.v|s/crc <= crc_step(crc, word_register\[31:24\]);/crc <= crc_step(crc, 8'h00);/" \
    "rtl/flash/flash_agent.v|s/4'd5:    command_status = update_image/4'd5, 4'd6: command_status = update_image/" \
    "rtl/flash/flash_agent.v|s/update_locked    = byte_address\[23:22\] == 2'b01 \&\& boot_record != EMPTY;/update_locked = 1'b0;/" \
    "rtl/flash/flash_agent.v|s/update_locked    = byte_address\[23:22\] == 2'b01/update_locked = byte_address[23:21] == 3'b010/" \
    "rtl/flash/flash_agent.v|s/2'b01 \&\& boot_record != EMPTY;/2'b01 \&\& boot_record == CONFIRMED;/" \
    "rtl/flash/flash_agent.v|s/update_locked    = byte_address\[23:22\] == 2'b01/update_locked = byte_address[23:22] != 2'b00/" \
    "rtl/flash/flash_agent.v|s/if (load_index == load_last)/if (load_index == SAVED_VALUES - 8'd1)/" \
    "rtl/flash/flash_agent.v|s/word_register\[13:0\] != 14'd0 \&\&//" \
    "rtl/flash/flash_agent.v|s/word_register\[13:0\] <= MOST_VALUES;/1'b1;/" \
    "rtl/flash/flash_agent.v|s/count_ok    = word_register\[31:14\] == 18'd0 \&\&/count_ok = /" \
    "rtl/flash/flash_agent.v|s/penultimate_index <= word_register\[13:0\] + 14'd2;/penultimate_index <= penultimate_index;/" \
    "rtl/flash/flash_agent.v|s/{config_index, load_index + 8'd3}/{config_index, load_index + 8'd2}/" \
    "rtl/flash/flash_agent.v|s/last_word         <= !(check_magic \&\& count_ok);/last_word <= 1'b0;/" \
    "rtl/flash/flash_agent.v|s/word_register <= {24'd0, SAVED_VALUES};/word_register <= {24'd0, SAVED_VALUES} + 32'd1;/" \
    "rtl/flash/flash_agent.v|s/command_status = update_image ? 4'd8 : record_settled/command_status = update_image ? 4'd0 : record_settled/" \
    "rtl/flash/flash_agent.v|s/command_status = !update_image ? 4'd8 : !record_settled/command_status = !update_image ? 4'd0 : !record_settled/" \
    "rtl/flash/flash_agent.v|s/!update_image ? 4'd8 : !record_settled ? 4'd6 : 4'd0;/!update_image ? 4'd8 : 4'd0;/" \
    "rtl/flash/flash_agent.v|s/command > 32'd9/command > 32'd10/" \
    "rtl/flash/flash_agent.v|s/(command\[3:0\] == 4'd8 || command\[3:0\] == 4'd9)/(command[3:0] == 4'd8)/"

FLASH_MUTANT_JOBS ?= 3

unit-flash-agent-mutants: $(FLASH_BUILD)/images/one_copy.hex
	@rm -rf $(FLASH_BUILD)/mutant_*; printf '%s\n' $(FLASH_MUTANTS) > $(FLASH_BUILD)/mutants.txt
	@seq $$(wc -l < $(FLASH_BUILD)/mutants.txt) | xargs -P $(FLASH_MUTANT_JOBS) -I{} \
	    $(MAKE) --no-print-directory -f tb/unit/flash_agent/unit.mk flash-mutant-{}
	@caught=$$(cat $(FLASH_BUILD)/mutant_*/verdict | grep -c " caught"); \
	total=$$(wc -l < $(FLASH_BUILD)/mutants.txt); \
	cat $(FLASH_BUILD)/mutant_*/verdict | sort -n; \
	echo "flash_agent mutants: $$caught of $$total caught"; [ $$caught -eq $$total ]

flash-mutant-%:
	@index=$*; line=$$(sed -n "$${index}p" $(FLASH_BUILD)/mutants.txt); file=$${line%%|*}; edit=$${line#*|}; \
	dir=$(FLASH_BUILD)/mutant_$$index; mkdir -p $$dir/rtl; \
	sed "$$edit" $$file > $$dir/rtl/$$(basename $$file); \
	if cmp -s $$file $$dir/rtl/$$(basename $$file); then echo "$$index not applied: $$edit" > $$dir/verdict; exit 0; fi; \
	sources=""; for source in $(FLASH_RTL); do \
	    if [ "$$source" = "$$file" ]; then sources="$$sources $$dir/rtl/$$(basename $$file)"; else sources="$$sources $$source"; fi; \
	done; \
	if ! verilator $(FLASH_VFLAGS) --top-module tb_flash_agent -Mdir $$dir/obj $$sources $(FLASH_MODELS) $(FLASH_TB) \
	    > $$dir/build.log 2>&1; then echo "$$index did not build: $$edit" > $$dir/verdict; exit 0; fi; \
	timeout $(FLASH_TIMEOUT) $$dir/obj/Vtb_flash_agent +images=$(FLASH_BUILD)/images +verilator+seed+3 \
	    +verilator+rand+reset+2 > $$dir/run.log 2>&1 || true; \
	if grep -qx PASS $$dir/run.log; then echo "$$index NOT caught: $$edit" > $$dir/verdict; \
	else echo "$$index caught: $$(grep -m1 -E 'FAIL|ERROR' $$dir/run.log)" > $$dir/verdict; fi; \
	rm -rf $$dir/obj

# out-of-context timing at 160 MHz, a third above core_clock
unit-flash-agent-ooc:
	flow/ooc.sh flash_agent 160 $(FLASH_BUILD)/ooc - $(FLASH_RTL)
	! grep -q "ERROR: Max frequency" $(FLASH_BUILD)/ooc/pnr.log
