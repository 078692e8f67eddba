# Host port and register file unit tests: make -f tb/unit/host_port/unit.mk unit-host-port
HOST_BUILD   ?= build/host/unit
HOST_RTL     := rtl/common/reset_synchronizer.v rtl/common/synchronizer.v rtl/common/async_fifo.v \
                rtl/host/crc32_byte.v rtl/host/rgmii_receive.v rtl/host/rgmii_transmit.v \
                rtl/host/packet_engine.v rtl/host/register_file.v rtl/host/host_port.v rtl/host/mdio_master.v
HOST_TB      := tb/unit/host_port/ecp5_ddr.v tb/unit/host_port/rgmii_phy.v tb/models/phy_management_model.v \
                tb/unit/host_port/tb_host_port.v
HOST_VFLAGS  := --binary --timing --timescale 1ps/1ps -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-INITIALDLY -Wno-ZERODLY \
                --x-assign unique --x-initial unique
HOST_TIMEOUT ?= 600

.PHONY: unit-host-port unit-host-port-lint unit-host-port-icarus

unit-host-port: $(HOST_BUILD)/early/Vtb_host_port $(HOST_BUILD)/late/Vtb_host_port $(HOST_BUILD)/registers/Vtb_register_file
	timeout $(HOST_TIMEOUT) $(HOST_BUILD)/registers/Vtb_register_file +verilator+seed+7 +verilator+rand+reset+2
	timeout $(HOST_TIMEOUT) $(HOST_BUILD)/early/Vtb_host_port +verilator+seed+1 +verilator+rand+reset+2
	timeout $(HOST_TIMEOUT) $(HOST_BUILD)/late/Vtb_host_port +verilator+seed+2 +verilator+rand+reset+2
	@echo "host_port unit tests passed"

$(HOST_BUILD)/early/Vtb_host_port: $(HOST_RTL) $(HOST_TB)
	mkdir -p $(@D)
	verilator $(HOST_VFLAGS) --top-module tb_host_port -Mdir $(@D) $(HOST_RTL) $(HOST_TB)

$(HOST_BUILD)/late/Vtb_host_port: $(HOST_RTL) $(HOST_TB)
	mkdir -p $(@D)
	verilator $(HOST_VFLAGS) -DIDDR_LATE_PAIRING --top-module tb_host_port -Mdir $(@D) $(HOST_RTL) $(HOST_TB)

$(HOST_BUILD)/registers/Vtb_register_file: rtl/host/register_file.v tb/unit/host_port/tb_register_file.v
	mkdir -p $(@D)
	verilator $(HOST_VFLAGS) --top-module tb_register_file -Mdir $(@D) $^

# four-state runs of both testbenches
unit-host-port-icarus:
	mkdir -p $(HOST_BUILD)/icarus
	iverilog -g2012 -o $(HOST_BUILD)/icarus/tb_host_port.vvp -s tb_host_port $(HOST_RTL) $(HOST_TB)
	timeout $(HOST_TIMEOUT) vvp -n $(HOST_BUILD)/icarus/tb_host_port.vvp
	iverilog -g2012 -o $(HOST_BUILD)/icarus/tb_register_file.vvp -s tb_register_file \
	    rtl/host/register_file.v tb/unit/host_port/tb_register_file.v
	timeout $(HOST_TIMEOUT) vvp -n $(HOST_BUILD)/icarus/tb_register_file.vvp

unit-host-port-lint:
	verilator --lint-only -Wall --top-module register_file rtl/host/register_file.v
	verilator --lint-only -Wall --top-module packet_engine rtl/host/packet_engine.v
	verilator --lint-only -Wall --top-module mdio_master rtl/common/synchronizer.v rtl/host/mdio_master.v
	verilator --lint-only -Wall --top-module rgmii_receive rtl/host/crc32_byte.v rtl/host/rgmii_receive.v
	verilator --lint-only -Wall --top-module rgmii_transmit rtl/host/crc32_byte.v rtl/host/rgmii_transmit.v
	verilator --lint-only -Wall --timing --top-module host_port tb/unit/host_port/ecp5_ddr.v $(HOST_RTL)

# Each planted fault must make a unit test fail. The list is file, then a sed expression.
# Faults 2 to 5 break the retry table: session ignored, one stored reply for every
# client, older copies executed, and always the same entry replaced. Faults 10 to 16
# break the action-register count rule, readback and its retry exception, 17 to 19 the
# echo checksum, its reply and the tail of an odd message, 20 the prefetch credits,
# 21 to 24 the MDIO clock, turnaround, reply and read sample, and 25 to 30 the
# register file's load wait, sub-bus answer, save timing, PHY routing, a reset value
# and the status bits. Faults 31 to 35 make the ping register hold unwritable on the
# wire and in the register file, and cut status 8 to three bits in the register file,
# the command reply and the readback reply.
HOST_MUTANTS := \
    "rtl/host/packet_engine.v|s/20'h0C511/20'h0C510/" \
    "rtl/host/packet_engine.v|s/entry_session\[entry\] == command_session/1'b1/" \
    "rtl/host/packet_engine.v|s/target_entry <= |client_match ? encode(client_match) : encode(oldest)/target_entry <= 2'd0/" \
    "rtl/host/packet_engine.v|s/<= older(command_sequence, entry_sequence\[entry\])/<= 1'b0/" \
    "rtl/host/packet_engine.v|s/: encode(oldest)/: 2'd3/" \
    "rtl/host/rgmii_receive.v|s/crc == CRC_RESIDUE \&\&//" \
    "rtl/host/rgmii_transmit.v|s/(sent >= 6'd59) ? FCS : PAD/FCS/" \
    "rtl/host/register_file.v|s/(next_low >= 4'h2 \&\& next_low <= 4'h4)/(next_low <= 4'h4)/" \
    "rtl/host/packet_engine.v|s/17'h00010, 17'h00019/17'h00010, 17'h0001A/" \
    "rtl/host/packet_engine.v|s/(opcode == 8'h01 \&\& action_in_range)/1'b0/" \
    "rtl/host/packet_engine.v|s/take_readback <= for_us \&\& is_command \&\& is_readback;/take_readback <= for_us \&\& is_command \&\& is_readback \&\& !is_retry;/" \
    "rtl/host/packet_engine.v|s/fetch_next      <= building_echo ? 8'd10 : 8'd0;/fetch_next      <= building_echo ? 8'd10 : 8'd1;/" \
    "rtl/host/packet_engine.v|s/readback_status == 4'd0 || readback_status == 4'd7/readback_status != 4'd2/" \
    "rtl/host/packet_engine.v|s/word_count <= 16'd256 \&\& first_address <= 16'd2/word_count <= 16'd256/" \
    "rtl/host/packet_engine.v|s/readback_go   <= readback_ok;/readback_go   <= 1'b1;/" \
    "rtl/host/packet_engine.v|s/11'd20 + {count_value, 2'b00}/11'd16 + {count_value, 2'b00}/" \
    "rtl/host/packet_engine.v|s/if (check_value == 16'hFFFF) begin/if (1'b1) begin/" \
    "rtl/host/packet_engine.v|s/reply_checksum <= ~(reply_fold/reply_checksum <= (reply_fold/" \
    "rtl/host/packet_engine.v|s/2'd1:    echo_tail_mask <= 32'hFF000000;/2'd1:    echo_tail_mask <= 32'hFFFFFFFF;/" \
    "rtl/host/packet_engine.v|s/fetch_credits != 3'd5/fetch_credits != 3'd4/" \
    "rtl/host/mdio_master.v|s/localparam \[5:0\] HALF_PERIOD = 6'd24;/localparam [5:0] HALF_PERIOD = 6'd18;/" \
    "rtl/host/mdio_master.v|s/phy_write_data\[31\] ? 2'b11 : 2'b10/phy_write_data[31] ? 2'b11 : 2'b11/" \
    "rtl/host/mdio_master.v|s/answer <= frame_end || (phy_read || (phy_write \&\& !management_write));/answer <= phy_read || phy_write;/" \
    "rtl/host/mdio_master.v|s/bit_index >= 6'd48)/bit_index >= 6'd49)/" \
    "rtl/host/register_file.v|s/wire load_owns    = load_busy || load_write;/wire load_owns    = load_write;/" \
    "rtl/host/register_file.v|s/local_answer <= access_valid \&\& access_host \&\& !forward;/local_answer <= access_valid \&\& access_host;/" \
    "rtl/host/register_file.v|s/if (save_stage)/if (save_read)/" \
    "rtl/host/register_file.v|s/(next_low == 4'h8 || (!next_write \&\& next_low == 4'h9))/(next_low[3] || (!next_write \&\& next_low == 4'h9))/" \
    "rtl/host/register_file.v|s/bottom_threshold_reg <= 32'd0;/bottom_threshold_reg <= 32'd1;/" \
    "rtl/host/register_file.v|s/{24'd0, update_image, configuration_loaded, ping_held, status}/{24'd0, configuration_loaded, update_image, ping_held, status}/" \
    "rtl/host/packet_engine.v|s/17'h00002, 17'h00007/17'h00002, 17'h00006/" \
    "rtl/host/register_file.v|s/write_select\[SELECT_HOLD\]    <= in_low \&\& low_bits == 4'h7;/write_select[SELECT_HOLD]    <= 1'b0;/" \
    "rtl/host/register_file.v|s/answered_status   <= sub_target == TO_HOLD ? hold_status :/answered_status   <= sub_target == TO_HOLD ? {1'b0, hold_status[2:0]} :/" \
    "rtl/host/packet_engine.v|s/status <= {4'd0, captured_status};/status <= {5'd0, captured_status[2:0]};/" \
    "rtl/host/packet_engine.v|s/status      <= {4'd0, readback_status};/status      <= {5'd0, readback_status[2:0]};/"

# HOST_MUTANT_FIRST and HOST_MUTANT_LAST pick a range of the list, to run it in parts.
HOST_MUTANT_FIRST ?= 1
HOST_MUTANT_LAST  ?= 999

.PHONY: unit-host-port-mutants

unit-host-port-mutants:
	@set -e; index=0; \
	for mutant in $(HOST_MUTANTS); do \
	    index=$$((index + 1)); \
	    if [ $$index -lt $(HOST_MUTANT_FIRST) ] || [ $$index -gt $(HOST_MUTANT_LAST) ]; then continue; fi; \
	    file=$${mutant%%|*}; edit=$${mutant#*|}; \
	    dir=$(HOST_BUILD)/mutant_$$index; mkdir -p $$dir/rtl; \
	    sed "$$edit" $$file > $$dir/rtl/$$(basename $$file); \
	    if cmp -s $$file $$dir/rtl/$$(basename $$file); then echo "mutant $$index: edit did not apply"; exit 1; fi; \
	    sources=""; for source in $(HOST_RTL); do \
	        if [ "$$source" = "$$file" ]; then sources="$$sources $$dir/rtl/$$(basename $$file)"; else sources="$$sources $$source"; fi; \
	    done; \
	    if [ "$$file" = rtl/host/register_file.v ]; then top=tb_register_file; tb=tb/unit/host_port/tb_register_file.v; \
	        sources=$$dir/rtl/register_file.v; else top=tb_host_port; tb="$(HOST_TB)"; fi; \
	    verilator $(HOST_VFLAGS) --top-module $$top -Mdir $$dir/obj $$sources $$tb > $$dir/build.log 2>&1 || \
	        { echo "mutant $$index: build failed, see $$dir/build.log"; exit 1; }; \
	    if timeout $(HOST_TIMEOUT) $$dir/obj/V$$top > $$dir/run.log 2>&1; then \
	        echo "mutant $$index ($$file: $$edit) was not caught"; exit 1; \
	    else echo "mutant $$index caught: $$(grep -m1 FAIL $$dir/run.log || tail -1 $$dir/run.log)"; fi; \
	done

# Out-of-context timing. The pads need real I/O cells, so the MACs and the core logic are
# timed on their own, and the run fails if nextpnr reports a missed clock.
HOST_OOC ?= build/host

.PHONY: ooc-host-port

ooc-host-port:
	flow/ooc.sh register_file 160 $(HOST_OOC)/ooc_register_file - rtl/host/register_file.v
	! grep -q "ERROR: Max frequency" $(HOST_OOC)/ooc_register_file/pnr.log
	flow/ooc.sh packet_engine 160 $(HOST_OOC)/ooc_packet_engine - rtl/host/packet_engine.v
	! grep -q "ERROR: Max frequency" $(HOST_OOC)/ooc_packet_engine/pnr.log
	flow/ooc.sh mdio_master 160 $(HOST_OOC)/ooc_mdio_master - rtl/common/synchronizer.v rtl/host/mdio_master.v
	! grep -q "ERROR: Max frequency" $(HOST_OOC)/ooc_mdio_master/pnr.log
	flow/ooc.sh rgmii_receive 167 $(HOST_OOC)/ooc_rgmii_receive - rtl/host/crc32_byte.v rtl/host/rgmii_receive.v
	! grep -q "ERROR: Max frequency" $(HOST_OOC)/ooc_rgmii_receive/pnr.log
	flow/ooc.sh rgmii_transmit 167 $(HOST_OOC)/ooc_rgmii_transmit - rtl/host/crc32_byte.v rtl/host/rgmii_transmit.v
	! grep -q "ERROR: Max frequency" $(HOST_OOC)/ooc_rgmii_transmit/pnr.log
