# Flash agent: unit test, planted faults and out-of-context timing

The flash agent (`rtl/flash`) was tested alone against `spi_flash_model`, and
timed out of context at 160 MHz, a third above core_clock. The sections up to
"Not checked" record the first version. The last section records the update
region lock and the configuration copy's value count, and its figures are
those of the present RTL.

## Unit test

`make -f tb/unit/flash_agent/unit.mk unit-flash-agent` (Verilator 5.046)
passed: 11,993 checks, none failed, in 28 ms of simulated time and 12 s. The copies that
the agent wrote were checked again with `zlib.crc32` (`flash_images.py
--check`), and the same dump with one byte changed failed that check.

```
flash agent: 11993 checks, 0 failed, load of two valid copies 44491 cycles, longest load 62293 cycles
flash agent: shortest select high time 150012 ps
flash_images: configuration copy 0 valid, sequence 3
flash_images: configuration copy 1 valid, sequence 2
```

The load of two valid copies takes 44,491 cycles (371 µs). The longest load
is the one that waits for an erase that a core reset cut into.

`unit-flash-agent-icarus`, the same test in Icarus 13 with four-state
values, passed with the same 11,993 checks in 16 min 29 s.

`unit-flash-model` passed: every good input of the model's own test gave no
error, and each of its 11 bad inputs gave exactly one.

## Planted faults

`unit-flash-agent-mutants` plants 28 faults in `rtl/flash`, one at a time.
All 28 were caught (14 min with three runs side by side), for example:

```
3 caught: FAIL load wrap to copy 0: loaded value: got 1fe28c09, expected 5842f6d9
13 caught: FAIL update trial: update reboot 2,400 cycles after the reply: got 00000961, expected 00000960
16 caught: FAIL read-back failure: record still empty: got 00000001, expected 00000000
22 caught: [1216597] spi_flash_model: ERROR select high time too short
flash_agent mutants: 28 of 28 caught
```

In the first run, fault 20 (half the page buffer cleared at reset) was not
caught, because the Verilator runs of the faults started with zeroed memories
and the test read the buffer only after the first reset. The test now fills
the page buffer and reads it after a core reset, and the fault runs use random
initial values as the main run does.

## Out-of-context timing

`flow/ooc.sh flash_agent 160 ... rtl/flash/flash_spi.v rtl/flash/flash_agent.v`,
nextpnr-ecp5 0.11.1, static placer.

| Version | Seed 1 | Seed 2 | Critical path |
|---|---|---|---|
| first | 131.2 MHz | 138.2 MHz | buffer RAM output without register (4.26 ns clock to output) into the program word |
| read registered twice | 142.3 MHz | | 32-bit sequence subtraction of the newest-copy rule into the state logic |
| differences registered | 154.3 MHz | 148.6 MHz | transfer sequencer decode to a clock enable |
| ready, last word and page end registered | 140.5 MHz | 129.5 MHz | command status decode into the task sequencer |
| accepted command registered | 163.2 MHz | 176.2 MHz | buffer address into a read-during-write bypass |
| no read in a write cycle | 181.2 MHz | 178.4 MHz | |

```
Info: Max frequency for clock 'core_clock': 181.19 MHz (PASS at 160.00 MHz)
```

Resources of the last version: 1,215 LUT4, 767 flip-flops, 154 CCU2C and one
DP16KD.

Each fix moves work one cycle earlier without changing what is seen at the
ports, apart from the page buffer read, which now answers two cycles after the
request. The unit test passed after every step.

## USRMCLK on the real pins

The agent with a USRMCLK instance, the oscillator as its clock and the flash,
PROGRAMN and LED pins of the committed LPF was placed and routed on the whole
device (not out of context) and packed with `ecppack --compress --bootaddr
0x400000`. nextpnr placed the USRMCLK (`USRMCLK: 1/1`), and ecppack wrote the
bitstream.

## Bitstream options

`flow/bitstream.mk` was run on the routed configuration of the committed seed
(the present top level, without the agent) standing in for both images, with
the route targets marked old. ecppack took about 3 s per image. The golden
image unpacked with `ecpunpack` shows `BOOTADDR 01000000`, which is 0x40 in
units of 64 KB, and the combined image holds the golden image at 0 and the
update at 0x400000 (checked with `cmp`).

## Not checked

The MISO budget of the unit description rests on assumed figures. Hold is not
reported by nextpnr-ecp5 0.11.1. The agent is not yet in the top level, so the
full route and `make bitstream` with two images have not been run.

## Update region lock and value count

The design review of this round's flash changes showed two faults of the
first version. A confirmed boot record could not be left: the update image refused command 6,
and either image could erase the update region, so a power loss after such an
erase made golden reboot into an erased region at every power-up. And a
configuration copy had a fixed 149 words, so a later image that saves more
registers would write copies this one rejects.

The fix follows the specification's flash and boot section. Command 6 runs in
both images. Erase and program in 0x400000 to 0x7FFFFF give status 5 unless
the boot record that counts is empty. A configuration copy carries a value
count `N` in word 2 (this image writes `N = 146`, 150 words). The read takes
its end from `N`, checks the CRC over all `N + 3` words, keeps only words 0 to
148 in the buffer and loads the first `min(N, 146)` values. A count outside 1
to 16,380, or a wrong magic, ends the read after word 3. Nothing was added for
a power loss after the last page of a copy: that copy is whole and newer, so it
loads, and the test now expects that.

### Unit test

`make -f tb/unit/flash_agent/unit.mk unit-flash-agent` (Verilator 5.046)
passed, 49 ms of simulated time, 2 min with the build:

```
flash agent: 19479 checks, 0 failed, load of two valid copies 44773 cycles, longest load 2313181 cycles
flash agent: shortest select high time 150012 ps
flash_images: configuration copy 0 valid, sequence 3, 146 values
flash_images: configuration copy 1 valid, sequence 2, 146 values
```

The longest load is the one with a copy of `N = 16,380`, which fills its
sector: 2,313,181 cycles (19.3 ms), about 35 cycles for each of its 65,536
bytes. `unit-flash-agent-icarus` passed with
the same 19,479 checks in 20 min 41 s.

| Figure | Before | After |
|---|---|---|
| checks | 11,993 | 19,479 |
| load of two valid copies | 44,491 cycles | 44,773 cycles |
| longest load | 62,293 cycles (reset in an erase) | 2,313,181 cycles (`N = 16,380`) |
| planted faults caught | 28 of 28 | 41 of 41 |

The new checks were each seen failing. The new testbench against the
committed agent (old format, old command rules) failed 2,681 of 20,973 checks, among
them every load of the new copy format and:

```
FAIL replace, confirmed: command status: got 00000000, expected 00000005
FAIL replace, confirmed: record empty from the update image: got 00000003, expected 00000000
```

A copy of the testbench that clears one byte of the new copy's CRC before the
power cut at the read-back, and cuts the last page only after its program
has ended, failed each power-loss check (295 checks, for example
`FAIL power failure, save, read-back: reloaded value` and
`FAIL power failure, save, last page: reloaded value`).
`flash_images.py --check` failed on a dump whose copy 0 says `N = 147` with a
right CRC. The copy with `N = 16,381` has its last value chosen so that its
CRC equals the next sector's first word (copy 1's magic), so an agent whose
index reached that word and had no upper limit would take it as valid.

### Planted faults

Thirteen faults were added for the new rules (29 to 41 in `unit.mk`): empty
refused in the update image, the update region never locked, only its lower
half locked, locked only when confirmed, the free region locked too, always
146 values loaded, count 0 accepted, no upper count limit, count bits 31:14
ignored, the CRC always after 146 values, the load one word early, no early end
on a bad count, and a saved copy with count 147.

`unit-flash-agent-mutants` caught all 41 (44 min with two runs side by side),
for example:

```
29 caught: FAIL replace, confirmed: command status: got 00000006, expected 00000000
32 caught: FAIL replace, armed: command status: got 00000000, expected 00000005
34 caught: FAIL load 100 values: load writes: got 00000092, expected 00000064
36 caught: FAIL load count 16,381: load ends: got 00000001, expected 00000000
38 caught: FAIL load 200 values: loaded value: got 5842f6d9, expected 2282a5b9
40 caught: FAIL load blank: load ends: got 00000001, expected 00000000
flash_agent mutants: 41 of 41 caught
```

Faults 36 and 40 never end the read: the 14-bit word index wraps before it
meets the end that a count of 16,381 or an erased count word (0xFFFFFFFF)
gives, so the early end on a bad count is needed even for a blank flash.

### Out-of-context timing

`SEED=1` and `SEED=2 flow/ooc.sh flash_agent 160 ... rtl/flash/flash_spi.v
rtl/flash/flash_agent.v`.

| Version | Seed 1 | Seed 2 | Critical path |
|---|---|---|---|
| committed | 181.2 MHz | 178.4 MHz | |
| value count, first | 152.4 MHz | 160.4 MHz | sequence difference, copy choice, then `count - 1` on the chosen count into `load_last` |
| last value index kept per copy | 176.7 MHz | 161.9 MHz | agent state decode through `busy` and the command status into a clock enable |

```
Info: Max frequency for clock 'core_clock': 176.65 MHz (PASS at 160.00 MHz)
Info: Max frequency for clock 'core_clock': 161.89 MHz (PASS at 160.00 MHz)
```

The fix keeps `min(N, 146) - 1` for each copy when it is read, so the choice
of copy is a plain multiplexer. Resources: 1,321 LUT4, 810 flip-flops, 177
CCU2C and one DP16KD (1,215, 767, 154 and one before). Seed 2 passes with
0.07 ns to spare. Its path (1.48 ns logic, 4.70 ns routing) runs from the
agent state through `busy` and the command status decode, which the update
region lock now also feeds with the boot record state.

### Not checked

The top-level cases were not run, because the flash images of the top-level
testbench come from the model's copy writer, which changes to the new format
separately. A load of two copies with `N = 16,380` (about 4.5 million cycles)
was not simulated. The MISO budget and hold remain as above.

## make bitstream on the landing RTL

`make bitstream` was run on commit a0617dc, in the build folder of the
committed seed's route (`runs/pnr_full_chip.md`, run 10). The update image
was synthesized with `UPDATE_IMAGE` set and routed on seed 2 in 17 minutes,
and it met every clock:

```
| core (`$glbnet$core_clock`) | 120.0 | 127.1 | met |
| ethernet rx (`$glbnet$rgmii_rx_clock$TRELLIS_IO_IN`) | 125.0 | 145.3 | met |
| sram (`$glbnet$sram_clock`) | 100.0 | 145.6 | met |
| ethernet tx (`$glbnet$tx_clock`) | 125.0 | 173.9 | met |
| link (`link_clock`) | 125.0 | 175.0 | met |
Hold: nextpnr's post-route analysis checked every register input against its own clock in 5 clocks and listed 0 violations, with 0 related clock pairs.
I/O registers: 141 SRAM and RGMII pads checked, 0 without a register.
```

ecppack then packed both images (`--bootaddr 0x400000` for the golden image,
`--bootaddr 0` for the update), 1,072,968 and 1,073,771 bytes, and the
target wrote the 5,268,075-byte flash image with both `cmp` checks passing.
Neither image was loaded into a device.
