# Full-length run

`make -f tb/sim.mk sim-full-length` runs `tests/full_length/full_length.json`:
four pings of 128 cells (8,192 samples) at 66,114 µs, the specification's
minimum period for that record, and one 16,384-word readback, in Verilator,
with the testbench's own monitors for the rates. It is not part of CI.

## Run on the tree before this round's units

The target was first run on the RTL of commit 18d2e4d with this round's
testbench, on a shared machine. That RTL has no hold or readback, so the
target failed, as it had to, on the model check (flag 15) and on the
readback. The rates it measured:

| Figure | Value | Limit |
|---|---|---|
| Core cycles | 31.2 M in 1,958 s (15,900 cycles/s) | |
| MAC schedule per cell, 372 cells timed | 49,195 core cycles in every cell | 61,440 |
| Write and replay rate of each bank during a ping | 7.93 M words/s | |
| Report latency from the last bottom-window sample | 2 µs for ping 0 (no partner), 497 µs for pings 1 to 3 | 2,000 µs |

The monitor timed 372 cells where 384 were expected, and the cause was not
found. Two faults of the monitors that this run showed were fixed (a 32-bit
constant overflow that made the bank rates negative, and a first MAC measure
that was too high).

## Run on commit 5f05fc9

The target was run again on the RTL of commit 5f05fc9, which has every unit
but the water-track window, in a build folder of its own on a machine shared
with other simulations:

```
full-length full_length: PASS
Simulation: 31,209,329 core cycles in 3,479 s (8,971 cycles/s), exit status 0. Model check: 95 passed, 0 failed.
```

All four reports and every reply of the hold, the three readbacks and the
release matched the model bit for bit, and no model or register check
reported an error.

| Figure | Value | Limit |
|---|---|---|
| MAC schedule per cell, 372 cells timed | 49,195 core cycles in every cell | 61,440 |
| Write rate of the writing bank during a ping | 7.93 M words/s | |
| Replay rate of the other bank during a ping | 7.93 M words/s | |
| Reads of bank B between triggers 2 and 3, replay and readback | 8.18 M words/s | |
| Report latency from the last bottom-window sample | 2 µs for ping 0 (no partner), 497 µs for pings 1 to 3 | 2,000 µs |
| Readback, 81 replies, 20,488 words | 15.21 M words/s over 1,347 µs, 16.63 µs per reply | |

The readback ran while ping 2 was recorded and correlated against ping 1's
held slot, and the MAC schedule and the report latency did not move. The
20,488 words are 16,384 sample words, 4,096 exponent words and 8 context
words. The monitor again timed 372 cells of the 384 that have a partner. It
times a cell only when the replay count since the last ping start has passed
the cell's first partner word, so a cell whose end comes after a later ping
start is not timed. Which 12 cells those were was not traced.

## Run on the landing tree

The target was run again on commit 20968e2, whose RTL is the landing RTL,
with the link duty term and the I/O settings of the final budgets in the
models:

```
full-length full_length: PASS
Simulation: 31,209,329 core cycles in 2,732 s (11,424 cycles/s), exit status 0. Model check: 95 passed, 0 failed.
```

Every figure of the table above came out the same: 49,195 core cycles in
each of the 372 timed cells, 7.93 M words/s for each bank stream, 8.18 M
words/s of bank B reads with the readback, report latencies of 2 µs and
497 µs, and 20,488 readback words in 81 replies at 15.21 M words/s (16.63 µs
a reply). No model or register check reported an error, and the link
registers' least falling-edge margins were 794 ps and 902 ps, as in the
cases.

## Release run of 4e05753

The release run of commit 4e05753 (`runs/release_run.md`) ran the target
from a fresh clone, beside the other full-size targets:

```
Simulation: 31,209,329 core cycles in 1,260 s (24,769 cycles/s), exit status 0. Model check: 95 passed, 0 failed.
full-length full_length: PASS
```

Every figure came out as in the run above: 49,195 core cycles in each of the
372 timed cells against 61,440, 7.93 M words/s for each bank stream and
8.18 M words/s of bank B reads with the readback, report latencies of 2 µs
and 497 µs against 2,000 µs, and 20,488 readback words in 81 replies at
15.21 M words/s.

## Not run

Only one seed and one case were run at full length.
