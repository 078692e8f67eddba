# Readback path in the slot model

The slot model used to read a readback in one step. It now follows a
readback as the image does it: the readback engine takes the request and the
held slot, checks `bank_ready` and starts the bank's readback a cycle later;
the bank's core side opens the readback, counts up its two-bit tag and sends
the start through the command FIFO; the SRAM side reads the words in address
order in cycles that no write word or replay read wants; the core side reads
the readback FIFO every cycle and passes a word only while the readback is
open and its tag is current; and the engine answers when it has every word,
when an SRAM reset cuts the readback, or when it times out. Five planted
faults were added, and `make model` runs two new readback configurations.
The design as built passed every run, so nothing in `rtl/` is affected.

## What ran

`make -f formal/model.mk -j3 model` with `FORMAL_BUILD` in a private folder,
which is what `make model` runs. rumur v2025.02.02-1 turned each
configuration into C, `cc -O2 -mcx16` compiled it, and each verifier ran on
one thread with the 300 s limit. The machine was loaded by other jobs (load
about 10 on 15 cores). The whole target took 614 s on three processes, and
every design run passed and every planted fault was reported with the check
named for it.

| Run | Configuration | States | Time |
|---|---|---|---|
| `host_protocol` | unchanged | 1,413,208 | 43 s |
| `host_protocol_network` | unchanged | 567,330 | 57 s |
| `host_protocol_long` | unchanged | 2,190,782 | 131 s |
| `slot_ownership_resets` | two-cell records, two resets, every timeout, no readback | 1,367,652 | 71 s |
| `slot_ownership_records` | one- and two-cell records, no reset, no readback | 758,129 | 27 s |
| `slot_ownership_waits` | two-cell records, two resets, readbacks of whole records, no timeout at all | 3,065,408 | 154 s |
| `slot_readback` | two-cell records, readbacks of one or two words from cell 0 or 1, every timeout, no reset | 2,881,818 | 126 s |
| `slot_readback_resets` | two-cell records, readbacks of whole records, one reset, only the readback engine times out | 2,610,495 | 119 s |

The ownership runs lost their readback, because with it they no longer fit
in five minutes. Before and after, for the slot runs:

| Run | Before (one-step readback) | After |
|---|---|---|
| `slot_ownership_resets` | 3,176,964 states, 159 s | 1,367,652 states, 71 s, no readback |
| `slot_ownership_records` | 1,834,907 states, 71 s | 758,129 states, 27 s, no readback |
| `slot_ownership_waits` | 1,209,952 states, 55 s | 3,065,408 states, 154 s, readbacks included |
| `slot_readback`, `slot_readback_resets` | none | 2,881,818 and 2,610,495 states |

The "before" figures are those of `runs/model_check.md`, on another load.

## Cutting it down

The first version kept every readback detail and ran out of time: the
records run with two-cell records and no reset had 24.3 million states after
595 s and was still growing. Comparing small configurations (one-cell
records, one-word readbacks, no reset, no sequencer timeout) showed the
cause. Without the readback engine's time-out the model had 45,401 states,
and with it 4,494,013. A stopped readback leaves its stop, its reads and its
words in flight, and an untimed model lets them linger while the pings go
on. Three changes brought it down, each explained in the model and in the
specification's section on readback in the slot model:

- the time-out's stop takes effect at once, and the bank is only marked so
  that the next readback of that bank may find one stale word ahead of its
  own (94,373 states in the same small configuration);
- the read pipeline and the readback FIFO are one place of one word;
- a bank's tag counter and open flag are set back to 0 and closed whenever
  nothing of its readbacks is left.

The timing assumed at a readback start (no command queued, nothing of the
readback before the last still in flight) rests on 86 core cycles at least
between two starts against about 30 for a stopped readback's last word.

Larger configurations ran once each, on the final model and outside
`make model`, because they exceed five minutes or come close. All passed.

| Configuration | States | Time |
|---|---|---|
| one- and two-cell records, whole-record readbacks, every timeout, no reset | 7,724,618 | 330 s |
| two-cell records, whole-record readbacks, every timeout, one reset | 7,460,125 | 408 s |
| two-cell records, whole-record readbacks, two resets, only the readback engine times out | 5,401,268 | 300 s |
| two-cell records, readbacks of any part, every timeout, one reset | 14,160,833 | 820 s |

## Planted faults

| Fault | Check that failed | States |
|---|---|---|
| slot 1 to 5, 7 to 10 | unchanged checks | 5,208, 230,281, 2, 588,704, 1,426, 1,178, 756, 4,530, 630 |
| slot 6, hold and release do not wait for a readback | readback word from a slot not held | 5,656 |
| slot 11, readback words pass without the tag check | readback word of an ended readback | 672 |
| slot 12, readback reads go ahead of replay reads | readback read ahead of a replay read | 1,022 |
| slot 13, an SRAM reset does not drain the readback FIFO | readback word of an ended readback | 5,638 |
| slot 14, the time-out does not stop the bank's readback | readback word of an ended readback | 1,046 |
| slot 15, the engine does not watch `bank_ready` while it waits | liveness "a readback can return its words" | 1,534,451 |

Fault 6 used to fail "slot read back without a hold", a check that belonged
to the one-step readback. It now fails when the engine takes a word that the
bank read after the release.

Fault 14 is the instructive one. Ping 0 is held in A0, a one-word readback
starts, the bank reads the word, and the engine times out without a stop.
The host asks again, and the engine takes the old word before its start has
reached the bank:

```
Rule "host asks for a readback", first: 0, words: 1, stale: false fired.
Rule "core side opens the readback" fired.
Rule "bank takes a readback start", b: 0 fired.
Rule "bank reads a readback word", b: 0 fired.
Rule "readback engine times out" fired.
Rule "readback reply leaves the host port" fired.
Rule "host asks for a readback", first: 0, words: 1, stale: false fired.
Rule "core side takes a readback word", b: 0 fired.
	Assertion failed: slot_fault14.m:946.7-62: readback word of an ended readback
```

The readback engine enters its samples state in the same edge that raises
`bank_readback_start`, and `bank_streams` counts the tag up one edge later,
so for one cycle the engine takes words with the old tag if the old readback
is still open. The tag alone does not cover that cycle, and the stop does.

Fault 13: a word of the first readback after power-up (tag 1) waits in the
FIFO when an SRAM reset sets both tag counters to 0. The engine answers
status 4, and the next readback gets tag 1 and takes the old word. Fault 11:
the readback times out, one of its words is still in the FIFO when the next
readback of the bank opens, and without the tag check it passes. Fault 12:
ping 0 is held in A0 while ping 1 replays A0, and the bank reads the readback
word although a replay read is wanted. Fault 15: ping 1 is held in B0, a
two-word readback has its first word when an SRAM reset cuts it, and with no
time-out in the run nothing ends the engine's wait.

## Checks seen to fail

Three readback checks are reached by no planted fault, so each was run once
on a copy of the model made for it in the build folder:

| Check | Copy | States |
|---|---|---|
| readback words out of order | the bank reads the same cell again instead of the next | 674 |
| readback word is not the held ping's data | fault 1 (a start ignores the hold), with the two hold invariants and the "held slot written" assertion removed, so the bank reads A0 after a new ping has claimed it | 21,842 |
| readback word from a slot being written | the same copy with the data check removed as well | 30,817 |

`run_model.sh` with fault 0 and an expected message stopped with "planted
fault not found" after 94,373 states and exit status 1, so `make model`
fails when a planted fault goes unseen.

## What is not modelled

- The exponent and context regions of a readback. They are read in
  core_clock from the ping store and the sequencer, with no crossing, tag,
  stop or time-out, and their only order (the held slot is not written while
  it is read) is checked through the samples region.
- The tag wrap after four starts, which the assumed timing rules out.
- `bank_ready` falling for any reason other than a reset. The engine's stop
  is ignored while `bank_ready` is low, so if the command FIFO ever filled
  while the engine waited, the readback would stay open as in fault 14. The
  bank controller description argues that it never fills, and the model does
  not check that.
- The bank's bus turnaround and its 16-cycle quiet rule for readback, which
  shape rates and not order, and every rate and duration.
- Readback together with one-cell records, or with two resets and the
  sequencer's timeouts, within `make model`. The larger runs above cover
  some of it once.
- Top-level cases for faults 11, 13, 14 and 15. At the image's speed a stale
  word is gone long before the next readback, and a time-out needs a bank
  silent for 150 µs, for which the testbench has no step.
