# SRAM clock phase and readback in the bank controllers

The bank controller gained a readback stream (lowest priority, after writes
and replay), a tagged readback FIFO per bank into core_clock, and the
`readback_engine` that serves the host's readback commands. The SRAM clock is
now forwarded inverted and delayed by 2.5 ns in its I/O cell, the pad
registers take their reset on a clock edge, and the testbench's SRAM models
check setup and hold with the figures of the I/O timing description. The
top-level cases were run on a copy of the tree with the readback ports of
`cvl_top` tied off, because `cvl_top` does not instantiate the readback
engine yet.

## SRAM clock phase

With the clock forwarded in phase, the SRAM's hold check was −0.9 ns on the
assumed figures. An ODDRX1F with D0 = 0, D1 = 1 and a DELAYG of 100 steps in
the clock pin's cell put the SRAM's edge 7.5 ns after the launching edge. The
read capture stays on the third edge after the command, and the budget gives
5.15 ns and 1.15 ns at the SRAM's inputs and 2.35 ns and 1.15 ns at the read
capture. `tb/models/sync_sram_model.v` and the unit test's model check these
figures at their pins.

A copy of the design with the in-phase clock failed the `two_ping_basic`
case:

```
[3553840000] sram_b: ERROR hold violated on a control input
[3553850000] sram_b: ERROR hold violated on the address or write enable
[3553870000] sram_b: ERROR hold violated on the write data
[4049816068] %Fatal: tb_top.v:281: Assertion failed in tb_top.finish_run: tb: FAIL with 33882 errors
```

Its report also carried flag 10, because words captured outside the model's
read window arrive inverted and fail their parity. The same copy failed the
bank controller unit test with hold errors and parity flags on every replay
word.

Two problems of the first attempt were found on the way. With the pad
registers reset asynchronously, a reset could change a pin inside the SRAM's
setup and hold window, which the new model flags and which could write a
corrupt address on a board. The pads now take their reset from a register on
sram_clock and start deselected. And the Verilator build evaluated the right
side of a delayed nonblocking assignment only when its delay ended, so the
SRAM model returned the next read's word. The model now keeps its output
changes in a queue.

## Pads in their I/O cells

A place and route of `bank_controller` alone on the bank A pins of
`constraints/cvl_top.lpf` (a wrapper with the core PLL and a pseudo-random
source on the core side, seed 1, static placer) first crashed nextpnr 0.11.1
while packing:

```
ERROR: net '$PACKER_GND_NET' user port 'M' missing on cell 'bank.pads.data_bit[9].tristate_flop'
terminate called after throwing an instance of 'nextpnr_ecp5::assertion_failure'
```

The tristate `TRELLIS_FF` instances had their CE and M inputs tied to
constants. With those inputs left unconnected it routed:

```
Info: Max frequency for clock '$glbnet$sram_clock': 162.70 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock '$glbnet$core_clock': 151.80 MHz (PASS at 120.00 MHz)
I/O registers: 65 SRAM and RGMII pads checked, 0 without a register.
word: IOLOGICC.DELAY.DEL_VALUE 1100100
enum: IOLOGICC.DELAY.OUTDEL ENABLED
```

60 IOLOGIC cells were used: 36 data, 20 address, three controls and the
clock's ODDRX1F with its output delay.

## Out-of-context timing

| Run | core_clock (160) | sram_clock (133) |
|---|---|---|
| `bank_streams` with readback, seed 1 | 145.3 FAIL | 148.3 |
| same, seed 2 | 147.3 FAIL | 138.2 |
| same, seed 3 | 150.8 FAIL | 131.7 FAIL |
| registered write FIFO level and room check levels, seed 1 | 175.6 | 153.8 |
| same, seed 2 | 172.4 | 155.0 |
| `readback_engine`, seeds 1 and 2 | 175.7, 180.8 | |
| `ping_store` with the readback port, heap placer | 130.6 FAIL | |
| same, one more register on the readback port | 167.5 | |

The failing core path ran from the write FIFO's full flag through
`write_ready` into the FIFO's write enable (6.9 ns, 7 logic levels), the
failing sram path from the replay FIFO's synchronized read pointer through
the level and the room check (7.6 ns). The ping store's readback port ran
from a block RAM output (4.1 ns clock to output) across the die to the slot
OR.

## Unit tests

`make -f tb/unit/bank_controller/unit.mk unit-bank-controller` (seeds 1 to 4)
and `unit-readback-engine`:

```
write: 8192 words accepted in 9800 core cycles
readback beside writes: first readback took 8535 core cycles
readback beside writes: 1 readbacks of 256 words, 0 write stalls, write FIFO peak 3
readback between write bursts: 4 readbacks of 256 words, 0 write stalls, write FIFO peak 5
readback alone: 256 words in 324 core cycles
readback beside replay: 137 readbacks of 256 words, 0 replay underruns
readback cut by an SRAM reset after 30 words
sram model: 22967 writes, 60749 reads, 0 errors
PASS
readback engine: 27 requests, longest answer 3003 cycles
PASS
```

Faults planted by hand in copies (each run once): the bank test failed
without the readback tag check (56 data errors, stale words after a stop and
after a new start), with readback ahead of replay (replay starved) and with
the in-phase clock. It passed without the 16-cycle quiet rule (write FIFO
peak 5 instead of 3) and without the readback room check, which the core
side's rate makes unreachable. The engine test failed without the byte swap,
with the exponent order reversed, with two cycles of exponent latency, with
the range check one word short, ignoring bit 31 of the ping count, without
the parity status, without the bank-ready check and without the time-out, and
with a ping store that read the readback through the write address.

## Top-level cases

`make -f tb/sim.mk sim-ci` on the copy of the tree, three cases at a time:

```
sim two_ping_basic: 485952 core cycles in 30.6 s, 15902 cycles/s
sim-ci: 13 passed, 0 failed
```

## Not checked

The readback path has no top-level case, because `cvl_top` does not wire the
readback engine and the packet engine's side is not built in this tree. The
budget's figures are assumed, the DELAYG step above all. The phase of the
real forwarded clock was not measured, and nextpnr times none of it.

## Output enable through an SRAM reset

`readback_sram_reset` resets the SRAM domain while a readback is running. It
failed in the SRAM model with two errors, `read data held back by output
enable`, because the pad register of output enable went high on the first
edge of the reset while two reads were still in the SRAM's pipeline. The
model check of its reports passed. The words were lost anyway, as the reset
closes the readback, but the SRAM was left with words to drive and its
outputs disabled, which the model rightly treats as a controller fault.

The pads now keep a three-edge history of the reads they issued, and during
a reset output enable goes high only when that history is empty. Chip enable
and write enable still go high on the first edge, so no new access starts,
and the data bus is released as before.

| Case (copy of commit 5f05fc9 with the change) | Before | After |
|---|---|---|
| `readback_sram_reset` | 2 SRAM model errors, reports 18 of 18 | pass, reports 18 of 18 |
| `domain_reset_sram` | pass | pass |
| `first_access_sram` | pass | pass |
| `first_ping_after_reset` | pass | pass |
| `two_ping_basic` | pass | pass |

The case is no longer a listed miss. The full set of cases was run again
with the integrated tree (`runs/verification.md`).

The first form of the change read the history from the chip enable and
write enable pad registers. Those registers then fed fabric logic as well,
so they no longer fitted their I/O cells, and `make pack` stopped on their
`syn_useioff` attribute. The history now takes the read from the command, a
register of its own with the same value on every edge. On a copy of commit
bf4b693 with that form, `make pack` passed and `readback_sram_reset` (18 of
18) and `domain_reset_sram` (15 of 15) passed without a model error.
