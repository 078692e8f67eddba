Concurrent requests
-------------------

Hosts, pings, resets and the transmit path can reach the same register, slot,
flash sector or transmit slot at the same time. The command engine executes
commands one at a time in the order their frames arrive, so two commands never
overlap inside the image, and the order in which two hosts' commands arrive is
free. The tables below give the outcome of every other meeting. Where an
outcome is a status, the values are those of the command protocol, with five
more for commands that touch pings and flash.

.. list-table:: Added status values
   :header-rows: 1

   * - Status
     - Meaning
   * - 4
     - not available: the ping is not held, not complete or no longer stored,
       an SRAM reset cut the readback, or the flash agent is busy
   * - 5
     - protected: the flash address lies in the golden image, the boot record
       or the configuration sectors, or in the update region while the boot
       record is not empty
   * - 6
     - not in this image: the command needs the update image, or the boot
       record does not allow it
   * - 7
     - parity error in a word read back, the words are sent as read
   * - 8
     - meant for an earlier start: a reboot into the image that is running,
       or a hold or readback whose start count is not the present one

A hold or readback whose start count is not the present one draws status 8
before any other check. A flash command outside 1 to 9 draws status 2 first,
then status 4 while the agent is busy, and only then 6 or 8.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - a *ping* register (trims included) written while a ping runs
     - the running ping keeps the value it started with, and the next start
       takes the new one
   * - a *ping* register written in the core cycle of a ping start
     - the start takes the old value, and the new one goes to the next ping
   * - *ping* registers changed by more than one command, or by one command
       whose words straddle a ping start (the 128 trims need two), with the
       ping register hold set before the first and cleared after the last
     - the ping that starts in between takes the old values in full, and the
       first start after the clear takes the new values in full
   * - the same without the ping register hold
     - the ping that starts in between takes some old and some new values,
       unflagged
   * - the ping register hold cleared in the core cycle of a ping start
     - the start keeps the old values, and the next start takes the new ones
   * - a ping starts within a few hundred core cycles of the one before
     - the trims follow the same rules, since the trims change at a start
       without a copy
   * - a *now* register written while a report of an earlier ping is pending
     - the report keeps its own ping's settings, and only the destination
       registers matter, taken when its frame is built
   * - a command that changes the local address or command port
     - its reply leaves from the old address and port
   * - two hosts write the same register
     - both run, in arrival order, and the later value stays. The order is
       free
   * - a host reads a register that another host writes
     - the read returns the value before or after the write, by arrival
       order. The order is free
   * - the slip flag is cleared in the cycle a new slip is found
     - the flag stays set, so a slip is never lost
   * - a domain reset is requested for a domain already in reset
     - the reset is held 64 cycles from the new request, with no other effect

Commands and retries
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - a retry (same client, session and sequence)
     - the stored reply is sent again, nothing runs
   * - a delayed copy of an older command of the same session
     - dropped, no reply
   * - a new session reuses a sequence number of the old one
     - the command runs
   * - two clients use the same session and sequence
     - each has its own entry, and both commands run
   * - a fifth client sends while four entries are in use
     - the least recently used entry is given up, and a retry from that
       client runs its command again
   * - a retry arrives after a core reset, reconfiguration or power cycle
     - the command runs again, since the entries are cleared. A hold,
       readback or reboot is refused with status 8 instead, as listed below
   * - commands arrive faster than their replies leave
     - frames are dropped once the receive buffer is full, and the host
       retries

Pings, hold and readback
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - a hold names the ping being recorded
     - status 4, because only a complete ping can be held
   * - a hold names a ping whose slot a later ping has taken
     - status 4
   * - a hold while another ping is held
     - status 4, the host releases first
   * - a hold and a ping start in the same cycle, on the slot the start
       would write
     - the hold is taken first, and the ping writes the other slot of its bank
   * - a release and a ping start in the same cycle
     - the release is taken first, and the ping may write the released slot
   * - a release sent while a readback command runs
     - the release runs after the readback's reply has left, so the readback
       returns the held ping
   * - a readback after the release
     - status 4
   * - a readback of a held ping in the bank being written
     - served from the cycles that the write stream leaves, and the streams
       never wait for it
   * - a readback while the SRAM domain is reset
     - status 4, the hold stays, and the host repeats the readback
   * - a held ping across an SRAM reset
     - still held and intact
   * - a held ping across a core reset
     - released
   * - a hold whose reply was lost, retried after a core reset or a reboot
     - status 8, because the start count has changed, and nothing is held
   * - a readback naming a held ping's start count and ping count after a
       core reset or a reboot
     - status 8

Transmit
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - a report and a readback frame or reply waiting at once
     - the report goes first. A frame already on the line, or a command
       already being handled, finishes first, so a report waits for at most
       one command and one frame
   * - a report while the transmit domain is reset
     - lost, and the IPv4 identification skips it

Flash and boot
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - an erase or program command on the golden image, boot record or
       configuration sectors
     - status 5, nothing is erased or programmed
   * - a confirm command while the golden image runs
     - status 6
   * - a reboot into the update image in the golden image with the boot
       record at empty or tried
     - status 6, the image stays
   * - a reboot into the golden image in the update image with the boot
       record at armed or confirmed
     - status 6, the image stays, because the golden image would start the
       update again. The host writes empty first
   * - a reboot into the image that is running
     - status 8, the image stays
   * - a reboot command whose reply was lost, retried in the image that came
       up
     - status 8, so the reboot runs once. If the update falls back to the
       golden image, the record is at tried and the retry draws status 6
   * - an erase or program command on the update region while the boot
       record is not empty
     - status 5, nothing is erased or programmed. The host writes empty first
   * - power lost while a configuration copy or the boot record is written
     - the other copy, with the older sequence count, is used, unless the
       new copy's last page had been programmed, and then the new one is
   * - a flash command while the agent loads the configuration at start
     - it runs after the load, if it was sent to the address and port that
       the image answers before the load (the reset values). A command sent
       to the saved address is lost until the load has written it, and the
       host retries
   * - a flash command while the agent runs an earlier one
     - status 4, nothing starts, and the host polls the busy bit
   * - a page buffer access while a read or program command runs
     - status 4, nothing is read or written
   * - a copy write whose read-back fails, or whose flash stays busy 5 s
     - the copy that counted before still counts, and a reboot that needed
       the tried record does not happen
   * - a register write while the agent loads the configuration
     - as a flash command: it waits for the load and then runs, so the
       host's value stays

Domain resets
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - a command while the Ethernet receive domain is reset
     - lost, and the host retries
   * - a command while the Ethernet transmit domain is reset
     - runs, its reply may be lost, and a retry draws the stored reply
   * - a command while the link or SRAM domain is reset
     - runs as usual, apart from a readback (status 4)
   * - a command while the core domain is reset
     - lost, and the retry runs after the reset
   * - a core reset request
     - its reply leaves, and the reset begins 20 µs later. A retry of it
       after the reset runs as a new command and resets the core again.
       ``phy_reset_n`` stays high, so the PHY keeps its link and the
       settings written through the PHY management register
   * - a core reset while a ping is recorded or correlated
     - the ping's report is lost, the ping count restarts at 0 and the first
       ping after the reset has no partner
   * - a link drop after the ping's window has closed
     - the report is not flagged, the next ping has no partner
   * - a ping start while a bank is in reset
     - the start waits up to 61,440 cycles for the bank, then the ping starts
       unarmed and reports flag 9
   * - an access in the first cycle after a reset ends
     - taken, if its port reports ready in that cycle. No port is ready
       while the logic behind it is in reset
