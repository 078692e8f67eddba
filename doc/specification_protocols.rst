Host command protocol
---------------------

A host talks to the image one command at a time. It picks a random 32-bit
session when it starts, numbers its commands from any value and adds one for
each new command. A retry carries the same session, sequence and content as
the first attempt. The image answers every command it executes and every
retry, and it must run each command at most once even though the network
loses, duplicates and reorders datagrams.

The image keeps a retry entry for each client, where a client is a source IPv4
address and UDP port. An entry holds the session, the sequence and the reply
of the last command that the client had executed. There are four entries, and
a fifth client takes the entry that was used least recently. For a command
from a client with an entry in the same session, the image forms
``d = (sequence - stored sequence) mod 2**32`` and acts as follows.

.. list-table::
   :header-rows: 1

   * - Command
     - Action
   * - client without an entry
     - execute, reply, create the entry
   * - entry of another session
     - execute, reply, replace the entry
   * - same session, ``d = 0``
     - resend the stored reply, execute nothing
   * - same session, ``1 <= d < 2**31``
     - execute, reply, update the entry
   * - same session, ``d >= 2**31``
     - drop without a reply, because it is a delayed copy of an older command

The host accepts a reply only when its session and sequence match the command
it is waiting for, and drops every other reply. A host that restarts and keeps
its source address and port must wait one second before its first command of
the new session, so that no copy of an old command is still in the network. A
host that restarts on a new source port may start at once.

The four entries take 4 × 69 words of reply (a 64-word read has a 276-byte
reply) plus their keys, which fits one 512 × 36 block RAM.

Image restarts
~~~~~~~~~~~~~~

A core reset, a reconfiguration or a power cycle clears every entry. A command
that ran just before the restart and whose reply was lost then runs a second
time when its host retries. Only the command that each host is still waiting
for can run twice, because a host sends nothing new before it has its reply,
as long as no copy of an older command is still in the network when the image
comes back. That holds after a reconfiguration or a power cycle. A core reset
from a loss of PLL lock can be short, and a late copy could then run again,
which we accept because it needs both a lost lock and a datagram delayed
across it. Every command of the interface leaves the same state when the last
one runs twice, except a domain reset request, which resets the domain again,
and a flag clear, which also clears a slip that was flagged in between. We
accept both.

Three commands would do harm if they ran again in the new start: a hold takes
a new ping of the same count, a readback reads it, and a reboot restarts the
image that has just come up. They are stamped. A hold and a readback name the
start count, and a reboot names its target image, which is the image that
comes up. A stamped command whose start is not the present one is answered
with status 8 and runs nowhere, and its reply is kept for its retries like any
other.

What the host model found
~~~~~~~~~~~~~~~~~~~~~~~~~

The Murphi model ``formal/host_protocol.m`` runs two hosts and the image over
a network that loses, duplicates and reorders datagrams. Host 0 restarts once
with a new session on the same address and port and may start numbering from
any value. Host 1 starts on host 0's first number. The image may restart once.
The last command of each session is stamped with the start it was sent in.
It checks that a command runs at most once per host, session and sequence
(twice only across an image restart, only for the command still awaited and
never for a stamped command),
that every reply a host accepts and every stored reply the image resends
belongs to that command, and that a reply for a command not yet sent never
arrives. Liveness is checked as a possibility: from every reachable state, a
host that keeps retrying can still complete its session, also with no further
restart to come. Under a network that delivers a retried datagram with some
fixed probability, this means the host gets its reply with probability one.

The interface description's command protocol keeps one stored reply and
executes any command that does not match it, and the host port is built that
way. The model showed three ways for that rule to run a command twice, and
each led to a part of the rule above, which replaces it.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Decision
   * - Host 0's write runs and its reply is lost. Host 1's command runs and
       replaces the single stored reply. Host 0 retries and its write runs again.
     - one entry per client
   * - Host 0's command 0 is duplicated in the network. Command 1 runs, then
       the late copy of command 0 arrives, matches nothing and runs again.
     - sequence compared modulo 2**32, older copies dropped
   * - Host 0 restarts on the same address and port while a copy of its last
       command is in flight. The new session replaces the entry, then the old
       copy arrives from an unknown session and runs again.
     - the host waits one second or uses a new port
   * - (planted) The image matches a retry on client and sequence and ignores
       the session. Restarted host 0 numbers from 0 again, and its new command
       gets the stored reply of its old command 0 without running.
     - session is part of the match
   * - (planted) The image runs a stamped command without comparing its
       start. Host 0's hold runs and its reply is lost, the image restarts,
       and the retry runs the hold again.
     - the start count is compared before anything runs

Sample store slots
------------------

The sequencer owns a table of the four slots, A0, A1, B0 and B1 (bank A or B,
slot 0 or 1). Each entry
holds a complete bit, the ping number and the record length of the ping in
the slot. Ping ``n`` writes bank ``n & 1`` and replays the other bank, which
holds ping ``n - 1``. It writes slot 0 of its bank unless slot 0 is held, and
slot 1 otherwise. The start marks the write slot incomplete. The slot becomes
complete when the ping ended without a drop, every word of it has reached the
SRAM pins, and no SRAM reset was flagged since the start. The partner of ping
``n`` is the slot of ping ``n - 1`` if that slot is complete, and its record
covers the window of ping ``n``. The replay then covers the smaller of the two
records, and cells past the partner's record are skipped and flagged.

The rules below keep the table and the two banks in step. Rules 1 to 5, 8
and 9 describe the bank controller, the sequencer and the readback engine as
built, and the model checks all nine.

1. A write word never reaches a bank ahead of the start of its stream. The
   bank controller carries the start as a token in line with the data.
2. A slot counts as written only when its last word has been driven on the
   SRAM pins, because an SRAM reset can still cut a word that has left the
   FIFO but not the pins. ``write_idle`` is built that way.
3. Replay words carry the tag of the stream that read them, and the core side
   drops every word of an ended stream. A flush alone is not enough, because
   the old stream can still read a word after the flush and before it takes
   its stop.
4. An SRAM reset closes both streams, so words offered after it are dropped,
   and the sequencer handles the peer-reset flag before it marks any slot
   complete. The reset clears the write count on both sides, so a slot checked
   afterwards would look written.
5. A ping starts only after the MAC array has taken the previous ping's last
   partner word (next section). The new ping's write stream opens in the bank
   that the previous ping still replays from.
6. Only a complete slot can be held, and a held slot is never a write slot.
   A hold and a ping start in the same cycle take the hold first, so the
   start writes the other slot of the bank.
7. The command engine of the host port finishes a readback command before it
   takes the next command. A release therefore takes effect after the
   readback's reply, so no readback word comes from a slot that a new ping has
   started to write.

8. A readback read takes only a bank cycle in which no write word waits and
   no replay read is wanted.
9. Readback words carry the two-bit tag of their readback, and the bank's
   core side passes a word only while the readback is open and the tag is
   the current one. A readback that ends with words still to come is closed
   at the bank: by the engine's stop after a time-out, or by the reset that
   cut it, which also empties the readback FIFO.

The sequencer builds rule 6, and the host port's command engine builds rule 7.

What the slot model found
~~~~~~~~~~~~~~~~~~~~~~~~~

The Murphi model ``formal/slot_ownership.m`` runs the sequencer, the slot
table, the quantizer's write stream, both bank controllers (command crossing,
write FIFO, pad stage, replay FIFO, readback reads and readback FIFO), the
readback engine, the MAC array's partner intake and the hold, one clock step
at a time in each domain, at two banks of two slots and records of one or two
cells. The link may drop a ping at any cell,
the host may hold, release and read back at any time, and each domain (link,
SRAM, core) may be reset alone, with its reset draining both sides of every
crossing on its boundary. A core reset in the model leaves the other domains
running, which covers more than the image can do. Every timeout may fire at
any time. The model
checks that a held slot is never written, that no slot is replayed while it
is written, that only complete slots are partners or held, that every partner
word the MAC array takes is the previous ping's data of the same cell, in
cell order, that every readback word the engine takes belongs to the readback
it waits for and is the held ping's word of the cell it expects, read while
the slot was held and not written, that no readback read takes a cycle that a
stream wants, and that pings, full correlations and complete readbacks can
always happen again with no further reset to come. A run with no timeouts,
the readback engine's included, shows that the resets alone never leave a
wait that only a timeout can end.

Our first draft failed four times, and each failure became one of the rules
above.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Rule
   * - A release lands while a readback read of the slot waits in the bank
       behind the stream writes. The next ping takes the slot, and the read
       returns the new ping's data as the held ping's.
     - 7
   * - The core compared free-running write counts, and more words were
       pushed than the count range ahead of the count seen from the SRAM side.
       The counts wrapped, and a slot was marked complete with a word missing.
     - 2, with the FIFO's full flag taken from the count seen
   * - After an SRAM reset the quantizer pushed one more word before the
       sequencer took the flag, and the word sat until a later stream of the
       same two-bit tag wrote it out of order.
     - 4, and a ping starts only when both write FIFOs are idle and no stale
       replay word is left (the bank controller drops stale words at one per
       cycle, long before any start)
   * - A one-bit hold tag on readback words wrapped after two holds, and a
       stale word passed as the current hold's.
     - 7, which makes the tag unnecessary

That draft read a readback in one step. The readback path as built has a
time-out, and a readback that times out leaves words behind, so the bank
controller tags readback words again (rule 9), and the model now follows a
readback word by word.

Readback in the slot model
~~~~~~~~~~~~~~~~~~~~~~~~~~

A readback in the model goes as it does in the image. The host asks for one
or two words of the held record, from cell 0 or 1. The engine takes the held
slot, checks ``bank_ready`` and starts the bank's readback, and the start
reaches the bank's core side one step later. That side opens the readback,
counts its tag up and passes the start through the command FIFO. The SRAM
side reads the words in address order in cycles that the streams leave, and
tags each one. The core side reads the readback FIFO every cycle, and the
engine takes a word that passes while it waits for that bank. The engine
answers when it has every word, when an SRAM reset cuts the readback, or
when it times out, which it may do at any moment, as every other time-out in
the model. A core reset clears the engine and both sides of the bank.

Several decisions keep the model small without hiding an order.

- The read pipeline and the readback FIFO are one place of one word. Every
  word passes through it in order, and a stale word can wait there while the
  next readback opens.
- A time-out's stop goes through the command FIFO behind the start, and the
  bank may read on until it arrives. Every word of the stopped readback is
  then dropped in the same way, so the model lets the stop take effect at
  once and marks the bank instead. The next readback of that bank may find
  one such word ahead of its own.
- At a start no command is still queued and nothing of the readback before
  the last is in flight. A stopped readback's last word leaves within about
  30 core cycles (about five for the stop to cross, six for the reads already
  in the SRAM's pipeline, three for the FIFO crossing and at most 13 words
  read out one per cycle), while two readbacks start at least one command on
  the wire apart (90 byte times, 86 core cycles). The tag therefore never has to tell apart readbacks more
  than one start apart, and its wrap after four starts is not exercised.
- ``bank_ready`` falls only in a reset. It stays low for the whole reset and
  six core cycles after it, so a waiting engine always sees it and answers.
- A bank's tag counter and open flag are set back to 0 and closed whenever
  no start, read or word of its readbacks is left, because nothing can
  compare with them then.
- The exponent and context regions are not modelled. They are read in
  core_clock from the ping store and the sequencer, with no crossing, tag,
  stop or time-out. Their only order is that the held slot is not written
  while it is read, which rules 6 and 7 give and the model checks for the
  samples region.

The design as built passed every run (``runs/murphi_readback.md``). Two
results are worth knowing. The
stop is needed even though the tags never wrap: the engine begins to wait a
cycle before its start reaches the bank, and in that cycle the bank's core
side still passes words with the old tag if the old readback is open
(planted fault 14). So a readback may end without a stop only when none of
its words is left, as after its last word or a reset. The other result is a
dependence. The engine also stops the bank when ``bank_ready`` falls, and the
bank ignores requests while ``bank_ready`` is low. In a reset this is
harmless, because the reset closes the readback, but if ``bank_ready`` fell
for another reason while the engine waited, the readback would stay open as
in planted fault 14. The only other cause is a full command FIFO, which the
bank controller description rules out.

The planted faults below are kept as switches in the model and are rerun by
``make model``. Each was found, and the last section gives the top-level case
of each counterexample, or the reason why it has none.

.. list-table::
   :header-rows: 1

   * - Fault
     - Check that fails
     - Counterexample
   * - a start writes slot 0 even when it is held
     - only a complete slot is held
     - ping 0 is held in slot A0, an SRAM reset drops ping 1, and ping 2 is
       started into A0
   * - a ping starts before the MAC array has the previous partner
     - only a complete slot is a partner
     - ping 1 still correlates against ping 0 in A0 when ping 2 takes A0
   * - a hold is taken on an incomplete slot
     - only a complete slot is held
     - the hold names the ping being written
   * - replay words carry no tag and are not flushed
     - partner word of another stream
     - ping 1 drops at its start while its replay stream reads A0 word 0. The
       word waits in the FIFO, and ping 3 takes it as its partner's word 0
   * - the write count retires when a word leaves the FIFO
     - a complete slot holds its ping
     - ping 0 is marked complete while its last word is still in the pad stage
   * - hold and release do not wait for a readback
     - readback word from a slot not held
     - the release lands while the engine waits, and the bank then reads
       the released slot
   * - the quantizer writes before its bank has opened the stream
     - slot written out of cell order
     - word 0 is dropped as belonging to no stream, word 1 is written
   * - the SRAM peer-reset flag is ignored
     - a complete slot holds its ping
     - the reset clears the counts, and ping 0 is marked complete with word 1
       lost
   * - the replay covers the current record, not the shorter partner's
     - partner is not the previous ping's data
     - ping 0 records one cell, ping 1 records two and replays cell 1 of A0
   * - the link peer-reset flag is ignored
     - deadlock
     - ping 0 waits forever for cells that the reset link will never send
   * - readback words pass without their tag check
     - readback word of an ended readback
     - ping 0 is held in A0, a readback of its word 0 times out, and one of
       its words is still in the FIFO when the next readback opens with the
       next tag
   * - readback reads go ahead of replay reads
     - readback read ahead of a replay read
     - ping 0 is held in A0 while ping 1 replays A0, and the bank reads the
       readback word first
   * - an SRAM reset does not drain the readback FIFO
     - readback word of an ended readback
     - a word of the first readback, tag 1, waits in the FIFO when an SRAM
       reset sets both tag counters to 0, and the first readback after the
       reset has tag 1 again
   * - the time-out does not stop the bank's readback
     - readback word of an ended readback
     - a readback of A0 times out with its word read, the bank stays open,
       and the next readback's engine takes that word in the cycle before
       its start reaches the bank
   * - the engine does not watch ``bank_ready`` while it waits
     - a readback can return its words (liveness, run without time-outs)
     - an SRAM reset cuts a two-word readback of B0 after its first word,
       and nothing ends the engine's wait

The slot model leaves out the following.

- Records have at most two cells, a cell is one word, and the MAC array
  takes one partner word per cell. The ping store, parity, the solver and PPS
  are not modelled, and neither are the readback's exponent and context
  regions.
- Each bank has one ordered channel for its stream commands and another for
  readback starts, and one stream at a time. In the image both share the
  command FIFO, whose order is one of those the model tries. An ended replay
  stream that still reads the slot a new write stream has opened is not
  modelled.
- Time-outs have no durations, only the possibility of firing. The timing
  that the model does assume is stated where it is used: a stopped readback
  is gone before the next readback starts, and a reset lasts longer than a
  core cycle.
- No run combines everything. The ownership runs with two resets have no
  readback, the readback runs have two-cell records and at most one reset,
  and only the run without any time-out has readbacks and two resets
  together. The larger runs that were made by hand are in
  ``runs/murphi_readback.md``.
- Liveness is checked as reachability from every state, also with no further
  reset to come. That is not a bound on time.

Ping start and minimum period
-----------------------------

Every ping start flushes the replay, restarts both bank streams, and opens its
write stream in the bank that the previous ping replays from. A ping therefore
starts only after the MAC array has taken the previous ping's last partner
word. Without that rule the previous ping's last cell loses its partner, or
the new ping writes the slot that is still being replayed (the planted fault
above). The sequencer as built waits a little longer, for the drain, the
solver and the write stream to finish, and its unit description gives the
exact condition.

The minimum period is the time from one start to the point where the MAC
array has taken the last partner word, for a record of ``L`` cells.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - trigger to sample 0 (front end, at most)
     - 100 µs
   * - record
     - ``L`` × 512 µs
   * - quantizer readout of the last cell, 8,192 cycles
     - 68.3 µs
   * - MAC schedule of the last cell, 49,152 cycles
     - 409.6 µs
   * - total
     - ``L`` × 512 µs + 577.9 µs

.. list-table::
   :header-rows: 1

   * - Record
     - Minimum period
   * - 1 cell
     - 1,090 µs
   * - 2 cells
     - 1,602 µs
   * - 16 cells (reset value)
     - 8,770 µs
   * - 128 cells (8,192 samples)
     - 66,114 µs

A period below the minimum is stretched, and the report carries flag 6. For
example, an 8,192-sample record needs 66.11 ms, and even with no front-end
latency at all it needs 66.01 ms, so a period of 65.8 ms is stretched on every
ping.

Domain resets
-------------

The link, SRAM and two Ethernet domains can each be reset alone through the
domain reset register. A core reset comes from bit 4 of that register, and
then the other domains keep running (see the core domain reset section), or
from a loss of the core PLL's lock, which resets every other domain too. A reset drains both sides of
every FIFO and handshake on the domain's boundary, every port on that
boundary reports not ready until both sides are out of reset, and the
sequencer sees a sticky flag for the link and SRAM domains. Normal operation
resumes with the next ping start, which issues both bank streams' commands
afresh. The sequencer never resumes a stream that a reset cut.

.. list-table::
   :header-rows: 1

   * - Domain
     - Boundary ports during the reset
     - Ping in flight
     - Afterwards
   * - link
     - ``link_ready`` low, no ``sample_valid``
     - dropped with flags 0 and 9 and cause 6 when the reset cuts into the
       window, otherwise reported without flags (report validity section)
     - the receiver takes nothing before sample 0 of the next armed ping, and
       the next ping has no partner
   * - SRAM
     - ``bank_ready``, ``write_ready`` and ``write_idle`` low, no
       ``replay_valid``, one ``peer_reset`` pulse
     - dropped with flag 9, and its slot stays incomplete even if every word
       had been written
     - the slot written last loses its complete bit unless it is held, so
       the next ping has no partner unless that ping is held. Other complete
       slots and the hold stay valid
   * - Ethernet transmit
     - the transmit FIFO takes nothing
     - correlated as usual
     - the frame on the line and the frames queued are lost
   * - Ethernet receive
     - the receive FIFO delivers nothing
     - correlated as usual
     - the frame being received is lost, and the host retries
   * - core
     - a requested core reset leaves the other domains running; a loss of
       the core PLL's lock resets every domain
     - lost, with no report
     - the slot table, the hold, the retry entries and the ping count are
       cleared, and the first ping has no partner

A ping whose start finds a bank not ready waits for it up to its limit and
then starts unarmed with flag 9, so reports keep coming while a domain stays
in reset. Every wait on another domain has a limit, listed in the ping
sequencer's unit description, and an expired wait drops the ping with a flag.
The slot model lets every such wait expire at any moment, and no early expiry
broke ownership or data.

The first access after a reset ends is taken in the first cycle that its port
reports ready, and the top-level cases for each domain include one.

Dual boot and updates
---------------------

The unit always powers up in the golden image, which sits at flash address 0
where the ECP5 loads from in master SPI mode. The golden image is packed with
its next boot address set to the update image (``ecppack --bootaddr``), so
driving PROGRAMN low from the golden image loads the update. The update image
is packed with the golden image's address, so a reboot from the update returns
to golden. The next boot address has a resolution of 64 KB, and the update
image starts on such a boundary above the golden image. The flash agent never
erases or programs the golden region.

A boot record decides whether the golden image starts the update. It is kept
in two flash sectors like the configuration, each copy with a CRC and a
sequence count, and the newest valid copy counts.

.. list-table::
   :header-rows: 1

   * - State
     - Written by
     - At power-up the golden image
   * - empty
     - the host, before it writes a new update
     - stays
   * - armed
     - the host, after the update's CRC checked
     - writes tried, reads it back, then starts the update
   * - tried
     - the golden image
     - stays
   * - confirmed
     - the update image, on the host's confirm command
     - starts the update

The golden image therefore starts a new update only once as a trial. The
update runs until the next power cycle or reboot, and the host confirms it
through the update's own host port. An update whose Ethernet port does not
work can never be confirmed, so the next power cycle finds the record at tried
and stays in the golden image, where the host can write the update again. A
power loss while tried is written leaves the armed copy, so the trial is made
once more.

The golden image drives PROGRAMN only by these rules, also when the host sends
it a reboot command. If the update's bitstream fails to load, the ECP5 and
ECP5-5G sysCONFIG Usage Guide (multi-boot section) describes a fallback to the
golden pattern. We do not rely on it, because the next power cycle loads the
golden image from address 0 in any case and finds the record at tried. None of
this has been tried on hardware.

PPS re-acquisition
------------------

The rules of the PPS stamping section also recover from a false first edge
and from an outage, which the first plan did not. Take a period of 1 s. A
glitch at 0.4 s before real edges at 1, 2 and 3 s fails the three-edge test
with the glitch, and the edges at 1, 2 and 3 s acquire, so second 0 starts at
3 s. If the edges stop at 10 s, virtual edges follow at 11, 12 s and so on
with the slip flag set. Edges that return on phase are accepted. Edges that
return 0.3 s off phase are rejected, and the third of three rejected edges one
period apart becomes the new second 0. The case ``pps_glitch_and_outage``
covers both.

Report latency
--------------

A report must leave within 2 ms of the last bottom-window sample. Windows are
whole cells, so that sample closes the last window cell, and we count from the
end of its frame at the link pins.

.. list-table::
   :header-rows: 1

   * - Step
     - Typical
     - Bound
   * - link receiver and crossing (assumed)
     - 1 µs
     - 1 µs
   * - quantizer readout, 8,192 cycles
     - 68.3 µs
     - 68.3 µs
   * - MAC schedule and drain, 49,195 cycles measured, bound the 61,440-cycle
       cell budget
     - 410.0 µs
     - 512.0 µs
   * - surface publication and solve, at most 2,051 cycles
     - 17.1 µs
     - 17.1 µs
   * - host port, one command and one frame ahead
     - 5.0 µs
     - 171.2 µs
   * - report frame on the wire, 102 byte times
     - 0.8 µs
     - 0.8 µs
   * - total
     - 502 µs
     - 771 µs

The bound takes the cell budget for the MAC array, which is what replay
stalls may use. In the host port it takes the longest command, a readback
whose engine gives up after its 150 µs limit (18,000 cycles, twice the
longest wait behind a quantizer write burst), with its reply (8.9 µs) and a
maximum-size frame (1,538 byte times, 12.3 µs) already on the line. A PHY
management write takes 25.6 µs and is shorter. Even the bound leaves 1.23 ms
of the 2 ms.

Write FIFO depth
----------------

The quantizer readout offers 4,096 words per cell in 8,192 core cycles, which
is 60 M words/s for 68.3 µs and nothing for the rest of the cell. A writing
bank takes one word per sram_clock cycle, 100 M words/s, because a stream
never turns the bus around and the SRAM needs no refresh. Readback has the
lowest priority and takes only cycles that the streams leave. Even at the
customer's figure of 70 % efficiency, 70 M words/s, the bank drains faster
than the readout fills, so the FIFO never accumulates a burst and holds only
the words in transit.

A word is in transit for about 65 ns, 38 ns until the SRAM side sees it and
27 ns until the core side sees it leave, as the bank controller's unit
description counts them. That is about eight core cycles, in which the readout
adds four words. The depth is 32
words, eight times that, which fits in distributed RAM. Had the drain been
slower than the fill, say 50 M words/s, each cell would have left
4,096 × (1 − 50/60) = 683 words behind, which is why stream writes keep strict
priority over readback.

Pin count
---------

The architecture's pin table gives these counts by bank. A differential pair
counts two pins.

.. list-table::
   :header-rows: 1

   * - Bank
     - Contents
     - Used
     - Available
   * - 6
     - link clock, four link pairs, two front-end output pairs
     - 14
     - 33
   * - 7
     - oscillator, RGMII (12), MDC, MDIO, PHY reset and interrupt, PPS,
       PROGRAMN drive, two LEDs (21), six SRAM B controls
     - 27
     - 32
   * - 2, 3
     - SRAM A: 20 address, 36 data, clock and 9 controls
     - 66
     - 67
   * - 0, 1
     - SRAM B: 20 address, 36 data, clock and 3 controls
     - 60
     - 60
   * - 8
     - SPI flash
     - 5
     - 13
   * - total
     -
     - 172
     - 205

The requirement states 175 pins of 205. The available 205 matches the sum of
the banks, but we find 172 used, and the pin and bank plan gives the same
172. The three pins of difference are not traced to any signal. The customer's
175 stays the limit, and the plan is 3 pins under it.

Model counterexamples as top-level cases
----------------------------------------

Each counterexample of the two models is repeated at the pins by a top-level
case. The step names are those of the verification description. The
testbench has ``send_stale N`` (send host frame N, a byte-for-byte copy of an
earlier command, and fail if any reply to it arrives within the reply
time-out), but not yet ``lose_reply`` (the PHY model discards the image's next
reply), so a lost reply is stood in for by a retry sent after the reply has
arrived, which is the same input for the image.

.. list-table::
   :header-rows: 1

   * - Case
     - Model run
     - Steps
     - Expected
     - Status
   * - ``retry_and_new_session``
     - host, planted fault 1
     - session A writes trim 0 with sequence 1 and repeats it with another
       value, then session B and a second host use sequence 1
     - the repeat draws the stored reply, both sequence-1 commands of the new
       sessions run
     - exists
   * - ``retry_two_hosts_and_stale_copy``
     - host, first and second counterexamples
     - host A writes a register with sequence 1, host B writes another value
       with its own session and sequence 1, host A retries its sequence 1,
       then a copy of an older host A command arrives (``send_stale``)
     - the retry draws host A's stored reply and writes nothing, so host B's
       value stays, and the old copy draws no reply
     - exists
   * - ``retry_across_image_reset``
     - host, image restart
     - a write whose reply is lost, a core reset, the retry
     - the write runs again and its reply arrives
     - planned, needs a core reset from the testbench
   * - ``hold_across_pings``
     - slot, planted fault 1
     - hold ping 0, run pings 1 to 4, read ping 0 back
     - ping 0 intact, pings 2 and 4 write slot 1 of bank A, every report
       correlated
     - planned, hold not built
   * - ``hold_incomplete``
     - slot, planted fault 3
     - hold the ping being recorded, then hold it after its report
     - the first hold is refused, the second taken
     - planned, hold not built
   * - ``min_period``
     - slot, planted fault 2
     - three pings at the minimum period
     - every report matches, none stretched below the minimum
     - exists
   * - ``drop_mid_ping``
     - slot, planted fault 4
     - a CRC error in ping 1, and a second variant with the error in ping 1's
       first frame, then two good pings
     - ping 2 has no partner, ping 3 correlates bit for bit
     - exists for the mid-ping error, first-frame variant planned
   * - ``domain_reset_sram``
     - slot, planted faults 5 and 8
     - SRAM reset during correlation, and a variant within a few cycles of
       the last write of a ping
     - the ping is flagged 9, its slot never serves as a partner unless all its
       words reached the pins
     - exists for the first, variant planned
   * - ``readback_release``
     - slot, planted fault 6
     - readback of a held ping, a release sent with ``send_nowait`` during it,
       then two pings
     - the readback data is the held ping's, the release reply follows the
       readback reply
     - exists
   * - ``readback_during_correlation``, ``readback_bank_being_written``
     - slot, planted fault 12
     - samples of the held ping read back at line rate while the MAC array
       replays that bank, and while a ping writes the other slot of it
     - every report bit for bit, no overrun
     - exist
   * - ``readback_sram_reset``
     - slot, planted faults 13 and 15
     - an SRAM reset 1 µs into a readback, the same readback after it
     - status 4, then the held ping's samples
     - exists
   * - none
     - slot, planted faults 11 and 14
     - a readback that times out, then the next readback of the same bank
     - no word of the first in the second
     - no case, see below
   * - ``record_length_change``
     - slot, planted fault 9
     - ping 1 records one cell, ping 2 two cells with the window on cell 1,
       ping 3 two cells
     - ping 2 flagged without velocity, ping 3 correlates both cells
     - planned
   * - ``domain_reset_link``
     - slot, planted fault 10
     - link reset 300 µs into ping 1
     - ping 1 flags 0, 9 and cause 6, ping 2 no partner, ping 3 correlated
     - exists, fails today without flag 9
   * - ``flash_update_trial``
     - none
     - boot record armed, then tried, then confirmed, with the flash model
     - PROGRAMN driven at the first and third power-up only
     - planned, flash agent not built

The planted fault in which the quantizer writes before its bank opens the
stream has no case, because the start token travels in line with the data and
no pin-level timing can separate them. The readback faults need a stale
word that outlives the image's timing, or a time-out, which comes only behind
a bank that stays silent for 150 µs and for which the testbench has no step.
``readback_sram_reset`` runs the steps of the counterexamples of faults 13
and 15 at the pins, but at the image's speed a stale word has left the FIFO
long before the next readback, so it cannot show fault 13, and with fault 15
it still answers status 4, only later, by the time-out. The unit tests plant
these faults instead, as the bank controller's description lists: copies without the
readback tag check or with readback ahead of replay failed the bank test, and
copies without the bank-ready check or without the time-out failed the
readback engine's test. A time-out that does not stop the bank (fault 14) is
planted in no test.
