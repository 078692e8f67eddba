# Accuracy run

The customer's target is that over 1,000 pings the INT8 path raises the
velocity standard deviation by at most 10 % over a double-precision model of
the same algorithm, on each axis. We run both paths of the model on the same
synthetic echoes and compare the spread of their velocity errors.

```
python3 -m model.accuracy --pings 1000
```

The echoes come from the model's seabed generator with seed 1. The record and
the window are both 4 cells, the pings are 100 ms apart (T = 12,000,000 core
cycles), and the array moves at a constant 68.7 mm/s forward, -31.2 mm/s
starboard and 8.1 mm/s down, which is 2.75 column lags, 1.25 row lags and
0.32 pi of phase per ping. The bottom return has an SNR of 20 dB at its peak,
successive pings keep an amplitude correlation of 0.9, and the direction
cosines of the return fill a disc of radius 0.35. Every element carries a gain
error of 10 % rms and a phase error of 20° rms, and the trims undo them.
A typical ping peaks near 30,000 of the 16-bit range, and about four samples
in a million clip.

```
1000 pings, seed 1, 4-cell window, mounting 0x0000, SNR 20 dB, coherence 0.9, velocity (0.0687, -0.0312, 0.0081) m/s, 24.4 s, 0 peaks on an edge
axis        double std   INT8 std   ratio   INT8 samples, double solve std   ratio   INT8-double std   (10 um/s)
forward           39.02      39.12  1.0026                            39.01  0.9999              4.43   pass
starboard         43.01      43.07  1.0014                            43.01  1.0001              4.12   pass
down               6.90       6.88  0.9978                             6.90  1.0004              0.45   pass
3 passed, 0 failed
```

| Axis | Double std (mm/s) | INT8 std (mm/s) | Ratio | Limit |
|---|---|---|---|---|
| forward | 0.390 | 0.391 | 1.003 | 1.10 |
| starboard | 0.430 | 0.431 | 1.001 | 1.10 |
| down | 0.069 | 0.069 | 0.998 | 1.10 |

The target is met on every axis. The short version for CI,
`python3 -m model.accuracy --pings 50`, takes 1.7 s and gave 1.008, 1.022
and 1.008.

## Can the check fail

The first version drew a new random velocity for every ping. We changed to
constant motion, which is how a velocity standard deviation is normally
quoted, and which moves the interpolation bias into the mean error. The ratios
barely moved.

| Motion (1,000 pings, seed 1) | Forward | Starboard | Down |
|---|---|---|---|
| random per ping, up to 0.1, 0.06 and 0.015 m/s | 1.0118 | 1.0046 | 1.0005 |
| constant | 1.0026 | 1.0014 | 0.9978 |

To see whether the check can fail at all, we then made the quantizer coarser
by raising every exponent. Over 200 pings, three bits fewer gave at most 1.016
and five bits fewer, about 3-bit samples, still passed with at most 1.087 for
either kind of motion. The estimate is limited by speckle and decorrelation,
and a Gaussian echo keeps most of its correlation when it is coarsely
quantized, so this target constrains the quantizer very little.

The check does fail on an arithmetic fault of the kind the RTL could have.
With the partner's exponent left out of the drain shift, 50 pings give a
starboard ratio of 1.40 and the run exits with `2 passed, 1 failed`. The unit
tests repeat that case.

## Where the INT8 loss comes from

The run also solves the INT8 samples in double precision. Those ratios stay
within 0.9996 and 1.0004, so the quantizer costs under 0.1 %. What remains
comes from the fixed-point solver, mainly because the block scale is chosen
before the pair-count normalization and leaves the peak bin about 10 bits.
On a quieter seabed the difference shows. As a trial only, we took the block
scale after the normalization instead, and the ratios at that point came back
to 1.002.

| Run (1,000 pings) | Forward | Starboard | Down |
|---|---|---|---|
| 1-cell window, seed 2 | 1.0035 | 1.0005 | 0.9959 |
| mounting 0x1000 (22.5°), seed 3 | 1.0059 | 1.0057 | 0.9976 |
| SNR 40 dB, coherence 0.99, seed 5 | 1.0142 | 1.0097 | 1.0097 |
| same, block scale after normalization (trial) | 1.0022 | 0.9990 | 1.0006 |

The specification keeps the block scale where it is, because every run meets
the target with a wide margin and the binning and solver units follow the
arithmetic as written.

## Not checked

The echoes are synthetic. No recorded seabed data was run, so the figures rest
on the generator's plane-wave seabed, its fixed coherence and white noise.
Motion within a cell, range walk, the beam pattern, windows longer than 4
cells and peaks near the surface edge were not exercised. The mean error (up
to 0.27 mm/s horizontally, from the interpolation bias) is printed but not
judged, because the target concerns the spread. The standard deviations
themselves carry about 2 % sampling uncertainty at 1,000 pings. The ratio is
steadier, because both paths see the same echoes and differ by only about
0.04 mm/s rms. This run compares the two model paths only. Whether the RTL
matches the bit-exact path is for the top-level testbench to show.

## Release run of 4e05753

`make accuracy` in the release run of commit 4e05753 (`runs/release_run.md`)
gave ratios 1.0026, 1.0014 and 0.9978 in 13 s, 3 passed and 0 failed, the
same as the run above.
