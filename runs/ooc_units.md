# Out-of-context unit timing

Each unit was timed alone with `flow/ooc.sh TOP FREQ OUTDIR CONSTRAINT SOURCES`
(yosys `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11.1 `--85k --package CABGA381
--speed 8 --out-of-context --placer static`) at a third above its clock:
160 MHz for core_clock logic, 133 MHz for sram_clock and 167 MHz for the
125 MHz domains. Two seeds were run side by side. The unit descriptions give
the same figures; the causes and fixes of the runs that decided something are
in each unit's section of the specification and, for the MAC array, in
`runs/mac_array_ooc.md`.

| Unit | Clock, target | Seed 1 | Seed 2 | LUT4 | FF | CCU2C | EBR | MULT |
|---|---|---|---|---|---|---|---|---|
| mac_array (floorplanned) | core, 160 MHz | 198.0 MHz | 199.6 MHz | 2,751 | 3,998 | 999 | 48 | 96 |
| link_receive_path | link, 167 MHz | 188.2 MHz | 195.5 MHz | 1,480 | 905 | 53 | 1 | 0 |
| link_receive_path | core, 160 MHz | 199.8 MHz | 196.5 MHz | | | | | |
| block_quantizer | core, 160 MHz | 169.8 MHz | 168.7 MHz | 1,531 | 1,677 | 239 | 36 | 4 |
| bank_streams | core, 160 MHz | 162.8 MHz | | 362 | 571 | 59 | 1 | 0 |
| bank_streams | sram, 133 MHz | 142.7 MHz | | | | | | |
| ping_sequencer | core, 160 MHz | 191.6 MHz | 204.9 MHz | 1,087 | 2,188 | 665 | 0 | 0 |
| ping_store (heap placer) | core, 160 MHz | 162.9 MHz | | 12 | 56 | 0 | 18 | 0 |
| lag_binning | core, 160 MHz | 176.3 MHz | 176.3 MHz | 659 | 1,165 | 154 | 8 | 0 |
| velocity_solver | core, 160 MHz | 180.1 MHz | not rerun | 4,603 | 4,328 | 743 | 0 | 4 |
| register_file | core, 160 MHz | 213.4 MHz | 209.1 MHz | 694 | 623 | 25 | 1 | 0 |
| packet_engine | core, 160 MHz | 162.8 MHz | 162.9 MHz | 1,841 | 1,506 | 243 | 2 | 0 |
| rgmii_receive | rx, 167 MHz | 255.8 MHz | 278.9 MHz | 218 | 126 | 6 | 0 | 0 |
| rgmii_transmit | tx, 167 MHz | 184.3 MHz | 184.4 MHz | 246 | 200 | 16 | 1 | 0 |
| flash_agent | core, 160 MHz | 181.2 MHz | 178.4 MHz | 1,215 | 767 | 154 | 1 | 0 |

Every unit met its out-of-context target, except that the static placer never
converged on `ping_store` alone (two seeds stopped after 400 s), so its figure
is from the heap placer. The pads of the link receiver, the bank controllers
and the host port cannot be placed out of context; the bank controller was
also placed and routed alone on the bank A pins from the committed LPF, where
all 60 pad registers went into I/O cells and sram_clock reached 138.6 MHz.

The full chip loses much of this margin: core_clock reached 111.5 MHz in the
second full route (`runs/pnr_full_chip.md`), because the longest full-chip
paths run between units, which no unit's run contains.

The sequencer was rerun after its paths were shortened for the full chip
(run 7 of `runs/pnr_full_chip.md`). Its worst paths are now the PPS
stamper's age counter (seed 1, 4.6 ns) and the write timer's increment
(seed 2, 4.9 ns). Before the change the same command gave 174.2 MHz on
seed 1. The register file's decode was registered after its row above was
measured (run 8 of `runs/pnr_full_chip.md`), and it was not timed out of
context again.

## Packet engine: word-count compares kept in registers

Seed 1 of run 8 in `runs/pnr_full_chip.md` missed core_clock by 0.07 ns on
the packet engine's register bus issue. Its log gives the path from a bit of
`header[14]` (the command's word count) through 8 LUT levels to the clock
enable of `bus_data`, 8.40 ns with 1.84 ns of logic. We added up the routed
arc delays of that run (read back with `flow/route_delays.py`, with the
log's 0.40 ns clock to Q and 0.18 ns a LUT) for every register input of the
engine. The sum gives the log's 8.40 ns for the reported path, and it shows
that the same compare reached three groups of enables. No other path ending
in the engine came within 1 ns of the first.

| Endpoint on seed 1 of run 8 | Delay | LUT levels |
|---|---|---|
| `bus_data` clock enable | 8.40 ns | 8 |
| `read_index` clock enable | 8.12 ns | 8 |
| `bus_address` clock enable | 6.86 ns | 7 |
| next engine path, `pick_payload` from the solver | 7.34 ns | 5 |

In EXEC_WRITE and EXEC_READ the compare `issue_count != word_count[6:0]`
decided whether another word goes out, and `done_count == word_count[6:0]`
decided when the command ends. Both results now sit in flip-flops,
`issue_more` and `done_all`. DECIDE loads them from the word count, and each
is updated in the cycle its count moves, with the count's next value, so it
always equals the old compare. The issue enables now depend only on the
state, `bus_busy`, `data_age` and `issue_more`. The readback prefetch issue
(`fetch_issue`) has the same form, but it tests a counter of its own against
zero and its worst input on seed 1 was 5.19 ns, so it was left alone.

Both versions were timed with `flow/ooc.sh packet_engine 160 OUT - rtl/host/packet_engine.v`
on seeds 1 and 2, and the whole image was synthesized with `flow/synth.ys`
to count the LUT levels in front of the bus enables. The out-of-context
delays of the `bus_data` enable are the same sum over a second routing of
each seed with `--post-route flow/route_delays.py`, which gave the same
maximum frequency.

| Packet engine | Before | After |
|---|---|---|
| core_clock out of context, seed 1 | 178.5 MHz | 184.4 MHz |
| core_clock out of context, seed 2 | 170.7 MHz | 181.7 MHz |
| LUT4, FF, CCU2C out of context | 2,766, 2,380, 463 | 2,747, 2,382, 470 |
| `bus_data` enable out of context, seed 1 and 2 | 5.12 and 5.41 ns | 3.85 and 3.42 ns |
| LUT levels to the `bus_data` enable, whole image | 8 | 4 |
| LUT levels to the `bus_address` enable, whole image | 7 | 3 |
| LUT levels to the `read_index` enable, whole image | 8 | 6 |
| LUT4 and FF of the whole image after synthesis | 19,462, 21,654 | 19,466, 21,656 |

The bus path was not the worst out-of-context path before the change. That
was the prefetch address (`fetch_next`) at 5.60 ns on seed 1 and the header
word pick (`pick_header`) at 5.86 ns on seed 2, so part of the gain comes
from a different placement. After the change the worst path on both seeds is
a block RAM output into its fabric register (5.42 and 5.51 ns), of which
4.26 ns is the RAM's clock to output.

The register bus keeps its cycles. `unit-host-port` passes on both versions
with the same latencies (a write of 64 words in 3.78 µs, a read of 64 words
in 4.31 µs). A copy of each version that logs every bus access, answer and
finish with its time gave identical logs in the unit testbench (284
accesses) and in `two_ping_basic`, `phy_management` and
`flash_interrupted_config` (325 accesses). The changed copy also checked in
every cycle of EXEC_WRITE and EXEC_READ that both flags equal the old
compares. A copy whose flag ran one word too far failed the unit test,
differed from the first log at its sixth line and broke the flag check. All
39 top-level cases (`sim-ci`) gave the same `observed.txt` on both versions,
38 passing and `readback_sram_reset` failing as listed. These runs were on
the working tree at commit 28bb21f.

The full place and route was not repeated, so seed 1's core_clock figure
with this change is not known yet.

## Every unit in the release run of 4e05753

`make ooc-units` (`flow/ooc_units.sh`, three runs side by side) timed every
unit on seeds 1 and 2 in the release run of commit 4e05753
(`runs/release_run.md`), in 550 s. Every unit met its target on both seeds.
`ping_store` runs with the heap placer, as above. The register file and the
flash agent include the registered page decode, the packet engine its
registered report request and the ping store its registered exponent
writes.

| Unit | Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|---|
| mac_array | core_clock | 160 MHz | 197.98 MHz | 199.60 MHz |
| link_receive_path | link_clock | 167 MHz | 185.29 MHz | 179.79 MHz |
| link_receive_path | core_clock | 160 MHz | 201.01 MHz | 187.30 MHz |
| block_quantizer | core_clock | 160 MHz | 179.69 MHz | 179.40 MHz |
| bank_streams | core_clock | 160 MHz | 174.22 MHz | 166.86 MHz |
| bank_streams | sram_clock | 133 MHz | 150.65 MHz | 157.58 MHz |
| readback_engine | core_clock | 160 MHz | 182.82 MHz | 185.84 MHz |
| ping_store | core_clock | 160 MHz | 163.13 MHz | 163.13 MHz |
| ping_sequencer | core_clock | 160 MHz | 218.91 MHz | 221.83 MHz |
| lag_binning | core_clock | 160 MHz | 167.17 MHz | 179.89 MHz |
| velocity_solver | core_clock | 160 MHz | 172.12 MHz | 184.40 MHz |
| register_file | core_clock | 160 MHz | 167.14 MHz | 165.26 MHz |
| packet_engine | core_clock | 160 MHz | 166.97 MHz | 177.81 MHz |
| rgmii_receive | rx_clock | 167 MHz | 248.45 MHz | 283.21 MHz |
| rgmii_transmit | tx_clock | 167 MHz | 185.60 MHz | 185.56 MHz |
| flash_agent | core_clock | 160 MHz | 180.51 MHz | 169.32 MHz |
