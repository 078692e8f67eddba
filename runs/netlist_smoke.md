# Gate-level smoke test

The netlist that synthesis hands to nextpnr was simulated in the top-level
testbench with cell models of the device, and `two_ping_basic` was checked
against the bit-exact model. The runs used copies of two trees in build
folders of their own: commit 5f05fc9, which brought the faster board models
and primitives, and commit f1bd9a8, which adds the I/O and timing changes
after it. Figures are those of f1bd9a8 unless a line says otherwise. The
commands were:

```
make -f tb/netlist/netlist.mk sim-netlist CASE=two_ping_basic BUILD=<folder>
make -f tb/netlist/netlist.mk netlist-collisions CASE=two_ping_basic BUILD=<folder>
```

The target runs the commands of `flow/synth.ys` with `write_verilog` in
place of the JSON output, copies yosys's ECP5 cell models into the build
folder and replaces three of them with ours from `tb/netlist`. yosys declares
`DP16KD` only as a blackbox, its `TRELLIS_IO` compares T with z, which
Verilator refuses on a pad, and our `TRELLIS_FF` behaves as yosys's but also
keeps the state hash described below. The testbench, board models and
primitives are those of the RTL runs. The flattened netlist keeps none of the
hierarchy that `tb/tb_top.v` reaches into, so the build keeps only the
feature defines of the board models and the SPI clock. A case that needs the
register, hold or readback buses or the flash agent's inputs fails there.

## Result

```
sim-netlist: synthesis took 155 s
sim-netlist: Verilator build took 1308 s
sim-netlist two_ping_basic: 486689 core cycles in 511.2 s, 952 cycles/s
sim-netlist: 83 block RAM ports read a word in the edge that wrote it, 83 block RAMs, see sim.log
10 passed, 0 failed
sim-netlist two_ping_basic: PASS
```

The observation file of the netlist run is identical to that of the RTL run
of the same copy and seed, on both trees, with the same trigger and PPS edges, six replies
and two reports. The machine ran other builds and simulations at a load of 8
to 13 throughout, and every flip-flop of the netlist updates the state hash
on each change, so the times are long. The cost of the hash alone was not
measured.

| | RTL, f1bd9a8 | Netlist, f1bd9a8 | Netlist, 5f05fc9 |
|---|---|---|---|
| Cells | | 19,454 LUT4, 3,864 CCU2C, 21,664 TRELLIS_FF, 207 TRELLIS_DPR16X4, 120 DP16KD, 104 MULT18X18D, 73 TRELLIS_IO, 17 DELAYG, 9 IDDRX1F, 8 ODDRX1F, 3 EHXPLLL, 1 DCCA, 1 USRMCLK | 19,462 LUT4, 3,844 CCU2C, 21,654 TRELLIS_FF, 12 DELAYG, no DCCA, the rest as f1bd9a8 |
| Synthesis | | 155 s | 212 s |
| Verilator build | 77 s | 1,308 s (`-O1`) | 1,231 s |
| `two_ping_basic` | 486,689 core cycles in 51.2 s | 486,689 core cycles in 511.2 s | 486,689 core cycles in 533.8 s |
| Speed | 9,498 cycles/s | 952 cycles/s | 912 cycles/s |
| Model check | 10 of 10 | 10 of 10 | 10 of 10 |

On the tree of commit 18d2e4d the same target took 153 s to synthesize,
467 to 515 s to build and 238.2 s to run, with 109 DP16KD.

## Block RAM collisions

A read of a word in the clock edge in which the other port writes it is
undefined in the device, and the RTL reads the old word, so RTL simulation
can't show a design that depends on it. `tb/netlist/DP16KD.v` logs each
such read and, by default, returns unknown data, which Verilator turns into
a random value. Reads and writes on one port follow the port's write mode
and are not collisions. Every flagged read was a read on port B of a word
that port A wrote in the same edge, and both ports of each of these RAMs
run on one clock (`core_clock`, or `tx_clock` for the transmit ring).

To find out whether any of these reads matters, `netlist-collisions` runs
the case twice, once with the old word and once with the inverted old word
on every colliding read. Every flip-flop and every block RAM word of the
netlist adds a term to a state hash, which is updated on each change and
printed every 10 µs. A read word that the logic uses changes some register
or RAM word, and the two runs then differ until that state is overwritten.
With `+dp16kd_log_collisions` every colliding read is listed.

```
netlist-collisions: state differs at 60 of 405 samples, from [3030000000] to [3620000000]
netlist-collisions: old      netlist state a64190763d83aa95 after 131115639 changes
netlist-collisions: inverted netlist state a64190763d83aa95 after 131117275 changes
netlist-collisions two_ping_basic: PASS, no colliding read changed the final state or the observations
```

Both runs passed the model check, and their observation files are
identical. 5f05fc9 gave the same 60 samples and an equal final state
(`1c9bc8e0e2d10b1a`). On that tree, inverting the collisions of one group at
a time (`+dp16kd_collision_match`, `+dp16kd_collision_skip`) placed the
difference:

| Inverted | Samples that differ |
|---|---|
| every RAM | 60, from 3,030 to 3,620 µs |
| `y_ram` only | 60, from 3,030 to 3,620 µs |
| `x_ram` only | 7, from 3,560 to 3,620 µs |
| every RAM outside `mac.` | none |

The 83 RAMs and their 262 colliding reads fall into three kinds. Paths
are below `tb_top.dut`.

| RAMs | RTL | Reads | Times (µs) | How the word is discarded |
|---|---|---|---|---|
| `mac.groups[*].lanes[*].unit.y_ram.block` (24) | `rtl/mac/mac_operand_ram.v:30` | 24 | 3,029.4 | lane accumulators, see below |
| `mac.groups[*].lanes[*].unit.x_ram.block` (24) | `rtl/mac/mac_operand_ram.v:30` | 48 | 2,359.9 to 2,372.2 and 3,559.9 to 3,572.1 | lane accumulators, see below |
| `quantizer.cells.banks[*].memory.0.*` (16 of 32) | `rtl/quant/quant_cell_buffer.v:25` | 32 | 1,854.7 to 1,855.5 and 3,054.7 to 3,055.5 | no state change |
| `quantizer.trims.bank_one` | `rtl/quant/quant_trim_store.v:35` | 1 | 1,116.0 | no state change |
| `store.energies.0.0` and `.0.1` | `rtl/seq/ping_store.v:88` | 2 | 2,428.2 | no state change |
| `store.exponent_slot_memory[0].exponent_bit[*].exponents` (4) | `rtl/seq/ping_store.v:45` | 4 | 2,359.9 | no state change |
| `binning.surface_0.memory.0.*` and `surface_1` (8) | `rtl/bin/surface_memory.v:12` | 8 | 1,831.1 and 3,031.1 | yosys forwards the write |
| `host.engine.frame_buffer` | `rtl/host/packet_engine.v:78` | 6 | 1,107.8 to 3,629.3 | yosys forwards the write |
| `host.engine.reply_store` | `rtl/host/packet_engine.v:367` | 1 | 1,108.5 | yosys forwards the write |
| `host.transmitter.ring` | `rtl/host/rgmii_transmit.v:23` | 8 | 1,108.8 to 4,054.8 | yosys forwards the write |
| `registers.trim_memory` | `rtl/host/register_file.v:300` | 128 | 1,116.0 to 1,126.7 | yosys forwards the write |

For the six memories of the last kind, the RTL reads the old word and the
device can't, so yosys's `memory_libmap` delays the write by one cycle and
forwards the delayed word when the read address matches it (its log says
"emulate read-first behavior" and "emulate transparency"). The block RAM's
own read in that edge is replaced by the forwarded word, so these
collisions are harmless by construction.

The quantizer, trim, energy and exponent memories carry `no_rw_check`, so
yosys adds nothing, and their comments say that a word being written is
never read for use. Inverting their collisions changed no sample of the
state hash, the final state or the observations.

The MAC operand RAMs are DP16KD instances in the RTL, and port B reads
every cycle. While the array is idle, the read address of every lane rests
on word 0, and every one of the 72 colliding reads was of word 0 in the edge
in which a load wrote it. The word goes into the lane's products and into
its accumulators, which add every cycle, but the first sample of a pair
reloads the accumulators (`rtl/mac/mac_lane.v:81`) and only the last sample
moves them to the drain. The state hash agrees again between 3,620 and
3,630 µs, about 60 µs after the last sample of ping 1 arrived, and the
final state and the reports are equal, so no drain, surface or report took
the word.

No collision whose read data is used was found in this case.

The check was seen to fail on a planted difference, on 5f05fc9. With
`COLLISION_ARGS="+dp16kd_invert_read=groups[0].lanes[0].unit.x_ram
+dp16kd_invert_after_us=3700 +dp16kd_invert_reads=5000"`, which inverts
5,000 ordinary reads of one x RAM while ping 1 is correlated, the target
failed:

```
netlist-collisions: state differs at 95 of 405 samples, from [3030000000] to [4050000000]
netlist-collisions: old      netlist state 1c9bc8e0e2d10b1a after 131108698 changes
netlist-collisions: inverted netlist state 1b1f2e62d0caab02 after 131120685 changes
netlist-collisions two_ping_basic: FAIL, the final state differs
```

The report of ping 1 changed in 6 of its 48 bytes. A single
inverted read at 3,700 µs changed nothing, so that read was not used either,
which is why the planted difference spans many reads.

## The DP16KD blackbox

The first netlist runs, at commit 18d2e4d, sent no reply to any command,
because yosys 0.69 declares `DP16KD` as a blackbox and all block RAMs had
undriven outputs. With that blackbox in place of ours the target failed
with `no reply to host frame 0` and six testbench errors. That run was not
repeated on this tree. `tb/netlist/DP16KD.v` models the configurations that
synth_ecp5 writes and stops on any other. The 48 MAC operand RAMs are
instantiated in the RTL with `REGMODE_B` at `OUTREG`, and the squares table
is the only RAM with initial contents.

## Landing RTL

The target was run once more on commit 20968e2, whose RTL is the landing
RTL (link lanes at 0 steps), in a build folder of its own on a shared
machine:

```
sim-netlist: synthesis took 157 s
sim-netlist: Verilator build took 1324 s
sim-netlist two_ping_basic: 486689 core cycles in 764.3 s, 637 cycles/s
sim-netlist: 83 block RAM ports read a word in the edge that wrote it, 83 block RAMs, see sim.log
10 passed, 0 failed
sim-netlist two_ping_basic: PASS
```

Its `observed.txt` is identical to that of the RTL run of the same tree in
the coverage run (`runs/verification.md`). The collision run was not
repeated on this tree.

## Release run of 4e05753

Both targets ran in the release run of commit 4e05753
(`runs/release_run.md`), from a fresh clone on an idle machine:

```
sim-netlist: synthesis took 83 s
sim-netlist two_ping_basic: 486689 core cycles in 311.8 s, 1561 cycles/s
sim-netlist: 84 block RAM ports read a word in the edge that wrote it, 84 block RAMs, see sim.log
10 passed, 0 failed
sim-netlist two_ping_basic: PASS
netlist-collisions: state differs at 60 of 405 samples, from [3030000000] to [3620000000]
netlist-collisions: old      netlist state 5cb0be094b0a3d92 after 130855631 changes
netlist-collisions: inverted netlist state 5cb0be094b0a3d92 after 130857331 changes
netlist-collisions two_ping_basic: PASS, no colliding read changed the final state or the observations
```

The netlist run's `observed.txt` is identical to that of the RTL run in the
same release run. The colliding reads by instance:

| Instance | RAMs | Reads |
|---|---|---|
| `mac` | 48 | 72 |
| `quantizer` | 18 | 34 |
| `binning` | 8 | 8 |
| `store` | 6 | 6 |
| `host` | 3 | 15 |
| `registers` | 1 | 128 |

These are the memories of the table above, with one more: the trim
store's `bank_zero` now has a colliding read too (10.4 µs), beside
`bank_one`. Both trim banks carry `no_rw_check`, and inverting every
collision again changed neither the final state nor the observations.

## Not checked

- One case and one seed. The other cases were not run on the netlist.
- Apart from the DELAYG and I/O register models of `tb/primitives`, the
  netlist runs without delays. It checks the logic that synthesis produced,
  not timing.
- The DP16KD model follows our reading of the primitive (byte enables on the
  low address pins, the 36-bit word as two 18-bit halves, the write modes).
  It has not been compared with the device, and mixed port widths are
  refused. A collision is flagged only when both edges fall in the same
  simulation time step, so crossings between unrelated clocks are not
  covered.
- The state hash is sampled every 10 µs, so a difference that comes and goes
  between two samples is seen only if it reaches the observations or the
  final state. It covers flip-flops and block RAM words, not LUT RAMs or
  the registers inside the DSP and DDR models.
- GSR is not modelled. Flip-flops start at yosys's `initial` value, and RAM
  contents at their INITVAL.
