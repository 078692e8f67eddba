# Model check record

`make -f formal/model.mk -j2 model` turns each configuration into C with rumur
2025.02.02 (the Debian package), compiles it with `cc -O2 -mcx16` and runs the
verifier on one thread with a limit of 300 s. The whole target took 7 min 44 s
on two cores. Every design run passed, and every planted fault was reported
with the check named for it.

| Run | Configuration | States | Time |
|---|---|---|---|
| `host_protocol` | 2 datagrams in flight, 2 commands a session, image restart | 1,413,208 | 40 s |
| `host_protocol_network` | 4 datagrams, no image restart | 567,330 | 53 s |
| `host_protocol_long` | 3 datagrams, 3 commands a session, 8 sequence numbers | 2,190,782 | 130 s |
| `slot_ownership_resets` | two-cell records, two resets, timeouts at any time | 3,176,964 | 159 s |
| `slot_ownership_records` | one- and two-cell records, no reset | 1,834,907 | 71 s |
| `slot_ownership_waits` | as the resets run, no timeout | 1,209,952 | 55 s |

The slot runs above are those of the model before its readback path was
modelled word by word. The slot runs were then reconfigured, and their
present figures are in `runs/murphi_readback.md`.

## Host protocol

The retry rule as the interface description states it keeps one stored reply
and executes any command that does not match it. Written that way (planted
faults 2 and 3 keep it), the model ran a command twice in two ways: with two
hosts, because the second host's command replaces the first host's stored
reply, and with one host, because a delayed copy of command 0 arrives after
command 1 and matches nothing. We changed the rule to one entry per client and
a sequence compared modulo 2**32, with older copies dropped. A restarted host
that keeps its address and port while a copy of its old command is still in
flight breaks even that rule (planted fault 4), and no image state can tell the
sessions apart, so the host waits one second after a restart.

The first draft of the model reported a command run twice across an image
restart when the reply was already in flight. That was the ghost's fault, not
the protocol's, and the check now allows a second run only for the command a
host still waits for.

The seeded fault matches a retry on client and sequence alone. The model found
it in 835 states:

```
Assertion failed: build/formal/host_fault1.m:206.5-207.47: stored reply resent for another command
Rule "host sends next command", h: 0, p: place_t_1 fired.      session 0, sequence 0
Rule "deliver", p: place_t_1 fired.                            executed[0][0]:1
Rule "host 0 restarts with a new session" fired.               host[0].session:1
Rule "host 0 begins numbering", s: 0 fired.
Rule "host sends next command", h: 0, p: place_t_1 fired.      session 1, sequence 0
Rule "deliver", p: place_t_1 fired.
```

Before the resend assertion existed, the same fault was found only by the
liveness check, after the whole state space. The restarted host 0 started
numbering at 3 against a stored 1, so each of its commands looked older than
the stored one and was dropped, and it retried forever.

| Rule | Before | After |
|---|---|---|
| retry memory | one stored reply: run twice (2,409 states) | one entry per client: passes |
| other commands | all executed: run twice (1,859 states) | older copies dropped: passes |
| restarted host | starts at once: run twice (10,000 states) | waits one second: passes |
| retry match | client and sequence: wrong reply (835 states) | session included: passes |

## Slot ownership

The draft failed four times before it passed, each time on a real hazard.

- A release landed while a readback read waited in the bank behind the write
  stream, and the next ping took the slot. The command engine now finishes a
  readback before the next command.
- Free-running write counts wrapped when the core ran further ahead than their
  range, and a slot was marked complete with a word missing. The write FIFO's
  full flag now uses the count that crossed back.
- A word pushed between an SRAM reset and the sequencer's handling of its flag
  waited until a stream with the same two-bit tag opened, and was written out
  of order. A reset now closes both streams, and a ping starts only with both
  write FIFOs idle and no stale replay word left.
- A one-bit tag on readback words wrapped after two holds. The rule above made
  the tag unnecessary, and it was removed.

The ownership check "slot replayed while it is written" first fired on a slot
that the next ping had claimed but whose bank had not yet taken the write
command. Nothing had been written, so we now count a slot as being written from
the moment its bank opens the stream.

The seeded fault lets a ping start write slot 0 of its bank even when it is
held. The model found it in 4,822 states. Ping 0 was written to slot A0 and
held, an SRAM reset dropped ping 1, and ping 2 was started into A0, which
fails `only a complete slot is held` at once.

| Planted fault | Check that failed | States |
|---|---|---|
| host 1, retry matched without session | stored reply resent for another command | 835 |
| host 2, one stored reply | command executed twice | 2,409 |
| host 3, older copy executed | command executed twice | 1,859 |
| host 4, restart without the quiet second | command executed twice | 10,000 |
| host 5, retry dropped instead of answered | host 1 completes its session (liveness) | 45,354 |
| slot 1, start ignores the hold | only a complete slot is held | 4,822 |
| slot 2, start before the MAC has the partner | only a complete slot is a partner | 77,659 |
| slot 3, hold on an incomplete slot | only a complete slot is held | 2 |
| slot 4, replay without tag or flush | partner word of another stream | 139,829 |
| slot 5, write count retired at the FIFO | a complete slot holds its ping | 1,426 |
| slot 6, release during a readback | slot read back without a hold | 3,458 |
| slot 7, write before the stream opens | slot written out of cell order | 1,178 |
| slot 8, SRAM peer-reset flag ignored | a complete slot holds its ping | 756 |
| slot 9, replay longer than the partner | partner is not the previous ping's data | 3,030 |
| slot 10, link peer-reset flag ignored | deadlock | 630 |

Slot fault 4 first passed, because a flush at every ping start was enough
once each bank's commands were ordered. It was changed to a replay with neither
tag nor flush, which is the plan's original hazard, and then failed.

## Cut down, and not checked

Larger configurations ran once each, by hand, and are not part of
`make model`, because they exceed five minutes. None found an error.

| Configuration | States | Time |
|---|---|---|
| host, 3 datagrams with image restart | 5,835,974 | 362 s |
| slot, one- and two-cell records with two resets | 17,676,112 | 985 s |
| slot, one- and two-cell records with one reset | 9,166,393 | 415 s |
| slot, one- and two-cell records, two resets, no timeout | 7,150,156 | 319 s |

The three slot runs were made before planted fault 10 and a rewrite of fault
9's lines were added, with the design itself unchanged.

The models leave out the following.

- The host model treats every command as one that must not run twice, and it
  does not model a fifth client evicting an entry, ARP, or frame loss inside
  the image. An Ethernet domain reset only loses frames, which the network's
  loss already covers.
- The slot model gives each bank one ordered command channel and one stream at
  a time. The bank controller as built carries a write start in line with the
  data and a replay stop in its command FIFO, so in one bank an ended replay
  stream can still read the slot that a new write stream has opened. Its words
  carry the old tag and are dropped before the MAC array, but that overlap is
  not in the model.
- Records have at most two cells and the window is the whole record, a cell is
  one word, and the MAC array takes one partner word per cell. The ping store,
  parity errors, the solver and PPS are not modelled.
- Pings are named by age, with every ping three or more starts back taken as
  one, and the content of a slot that is not complete is forgotten at each
  start. Each run allows at most two resets, one at a time, and timeouts have
  no durations, only the possibility of firing.
- Liveness is checked as reachability from every state, also with no further
  reset or restart to come. That is not a bound on time.

## Release run of 4e05753

`make model` in the release run of commit 4e05753 (`runs/release_run.md`)
took 721 s. Every design run passed and all 21 planted faults (6 in the
host model, 15 in the slot model) were reported with the check named for
each.

| Run | States | Time |
|---|---|---|
| `host_protocol` | 1,313,858 | 29 s |
| `host_protocol_network` | 567,330 | 45 s |
| `host_protocol_long` | 2,190,782 | 97 s |
| `slot_ownership_resets` | 1,367,652 | 49 s |
| `slot_ownership_records` | 758,129 | 18 s |
| `slot_ownership_waits` | 3,065,408 | 104 s |
| `slot_readback` | 2,881,818 | 84 s |
| `slot_readback_resets` | 2,610,495 | 80 s |
