# CI time

`.ci/run` was run as CI runs it: a fresh clone of commit 0e49d98, an empty
HOME, `CI=true`, no standard input. It installs pytest and NumPy with pip
where missing, checks that yosys, nextpnr-ecp5, ecppack and Verilator are
present, and runs `make -j8 test`. Two full-chip routes were running on the
same machine at the time, so the figure is on the high side.

```
sim-ci: 13 passed, 0 failed
plant-check: 3 of 3 active rows caught in 225 s
ci: finished in 231 s
real    3m50.423s
```

| Step | Figure |
|---|---|
| lint, model unit tests (80), 50-ping accuracy run | under 30 s |
| Verilator build of the whole image | about 50 s |
| 13 top-level cases at full array size, four at a time | about 2 min |
| synthesis of the whole image and pack | about 2.5 min |
| planted faults: two baselines and three rows | 225 s |
| whole run, steps in parallel | 3 min 51 s |

The array is never shrunk for CI: every case runs all 128 elements and all
16,384 pairs per cell, with one- and two-cell records. The run is well inside
the twenty minutes the sign-off aims at.

## The integrated image

`.ci/run` was run again the same way on a fresh clone of commit 9c6c411, the
RTL that lands, with an empty HOME. The machine was shared with a coverage
run of every case (five at a time) and about a dozen other simulations, so
the figure is well on the high side.

```
238 passed in 154.28s (0:02:34)
plant-check: 4 of 4 active rows caught in 514 s
sim-ci: readback_sram_reset failed, a listed miss: ...
sim-ci: 38 passed, 1 failed
sim-ci: 1 of the failures are listed misses, 0 listed misses passed
ci: finished in 1378 s
real    22m57.407s
```

The run passed in 22 min 57 s, over the twenty minutes the sign-off aims at.
The 39 cases ran six at a time at 4,000 to 7,000 core cycles a second, a
third to a quarter of the speed before this round, because of the new pin
models' setup and hold checks. After this run, the number of cases that
`sim-ci` runs side by side was raised from 6 to 12, which the fifteen cores
of this machine allow when nothing else runs; that setting was not timed.

## CI of commit a0617dc

`.ci/run` was run again from a fresh clone of commit a0617dc with an empty
HOME, on this machine while it was routing two images and building other
simulations (load 4 to 12). The CI run of the previous landing, commit
28bb21f, had taken 828 s.

```
240 passed in 199.70s (0:03:19)
plant-check: 4 of 4 active rows caught in 375 s
sim-ci: 41 passed, 0 failed
sim-ci: 0 of the failures are listed misses, 0 listed misses passed
ci: finished in 559 s
```

The run passed in 9 min 19 s. The 41 cases ran twelve at a time with the
faster board models, and the planted faults ran beside them. The cases ran
at 5,800 to 10,400 core cycles a second.

## CI of commit b7384fa

The same from a fresh clone of commit b7384fa, the tree that lands apart
from records, with an empty HOME, while a netlist build and a full-length run
shared the machine:

```
240 passed in 165.20s (0:02:45)
plant-check: 4 of 4 active rows caught in 329 s
sim-ci: 41 passed, 0 failed
ci: finished in 399 s
```

The run passed in 6 min 39 s.

## CI of commit 4e05753

The CI step of the release run of commit 4e05753 (`runs/release_run.md`),
from a fresh clone with an empty HOME, with the machine otherwise idle:

```
291 passed in 65.06s (0:01:05)
plant-check: 4 of 4 active rows caught in 150 s
sim-ci: 47 passed, 0 failed
sim-ci: 0 of the failures are listed misses, 0 listed misses passed
ci: finished in 191 s
```

The run passed in 3 min 11 s, with 47 cases against 41 before.

## CI of commit e3dbe96

`.ci/run` on a fresh clone of e3dbe96 with an empty HOME, on a replaced
machine with nothing else running, passed in 2 min 51 s with 47 of 47 cases
and 4 of 4 planted rows caught. The CI step of that commit's release run
took 189 s.
