desman-lmu interface
====================

desman-lmu is the local memory and shuffle unit of the sonar beamformer. It serves sixteen lanes from
sixteen 256 x 32 single-port banks at 140 MHz and takes one command a cycle. A command carries one 32-bit word
for each lane. In private mode each lane reaches its own bank through a circular address unit. In vector
mode the sixteen words cross a four-stage butterfly, so that lane i reaches the bank that a stored pattern
names for it. A register port on its own clock loads the patterns and the circular address contexts.

This page gives what you see at the ports and registers, fully enough to verify the unit from it. Every
number that a check needs is given once.

Ports
-----

Lane i owns ``cmd_addr[8i+7:8i]``, ``cmd_wdata[32i+31:32i]``, ``cmd_mask[i]`` and ``rd_data[32i+31:32i]``.
Every input is sampled and every output is launched at the rising edge of its clock.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 140 MHz (7.142 ns) in functional mode, 25 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously, released through a synchronizer in ``clk``
   * - ``cmd_valid``
     - in
     - 1
     - ``clk``
     - a command is offered
   * - ``cmd_op``
     - in
     - 2
     - ``clk``
     - bit 1 vector (1) or private (0), bit 0 write (1) or read (0)
   * - ``cmd_addr``
     - in
     - 128
     - ``clk``
     - one 8-bit word address (vector) or offset (private) for each lane
   * - ``cmd_mask``
     - in
     - 16
     - ``clk``
     - lane enables, a lane with its bit low does no access
   * - ``cmd_pattern``
     - in
     - 5
     - ``clk``
     - vector: pattern number 0 to 31. Private: bits 2:0 select the microthread, bits 4:3 are ignored
   * - ``cmd_tag``
     - in
     - 6
     - ``clk``
     - returned with the read data
   * - ``cmd_wdata``
     - in
     - 512
     - ``clk``
     - write data, one 32-bit word for each lane
   * - ``cmd_ready``
     - out
     - 1
     - ``clk``
     - the command on the ``cmd_`` inputs is accepted at this edge when ``cmd_valid`` is also high
   * - ``rd_valid``
     - out
     - 1
     - ``clk``
     - a read return is presented
   * - ``rd_tag``
     - out
     - 6
     - ``clk``
     - tag of the read command
   * - ``rd_data``
     - out
     - 512
     - ``clk``
     - read data, one 32-bit word for each lane, zero for masked lanes
   * - ``rd_ready``
     - in
     - 1
     - ``clk``
     - the return is taken at this edge when ``rd_valid`` is also high
   * - ``status_busy``
     - out
     - 1
     - ``clk``
     - registered, a command is held or in flight (see Status outputs)
   * - ``status_stall``
     - out
     - 1
     - ``clk``
     - registered, the held command did not leave the command register in the last cycle
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 25 MHz (40 ns), asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low, asserted asynchronously, released through a synchronizer in each
       clock
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - request level of the four-phase handshake
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - write (1) or read (0), stable while ``reg_req`` is high
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - register address, stable while ``reg_req`` is high
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data, stable while ``reg_req`` is high
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - acknowledge level of the four-phase handshake
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 17
     - both
     - chain inputs. Chains 0 to 15 are on ``clk``, chain 16 on ``reg_clk``
   * - ``scan_out``
     - out
     - 17
     - both
     - chain outputs

No input reaches an output without a register in between. ``cmd_ready`` is combinational from registered
state only, so it never depends on ``cmd_valid`` or on ``rd_ready`` in the same cycle.

Commands
--------

A command is transferred at a rising edge of ``clk`` where ``cmd_valid`` and ``cmd_ready`` are both high.
You may hold ``cmd_valid`` high with a changing command while ``cmd_ready`` is low, since only the command
present at the transfer edge counts. A transfer edge is called the acceptance of that command below.

=============  ========  ==========================================================================
``cmd_op``     mode      access of unmasked lane i
=============  ========  ==========================================================================
``2'b00``      private   read bank i at the circular address of context ``cmd_pattern[2:0]`` of lane i
``2'b01``      private   write ``cmd_wdata`` lane i there
``2'b10``      vector    read bank ``pattern[cmd_pattern].bank[i]`` at word ``cmd_addr`` lane i
``2'b11``      vector    write ``cmd_wdata`` lane i there
=============  ========  ==========================================================================

Every read command gives exactly one read return with ``rd_tag`` equal to its ``cmd_tag``, whatever its
mask, and a write command gives none. In a return, lane i carries the word that lane i read, and every
masked lane carries zero. A command whose mask is zero still takes one pass and, for a read, returns all
zeros. The only exception is a core reset, which drops every command accepted before it without a return.

Returns leave in acceptance order, and a read sees every write accepted before it and none accepted after
it, in either mode.

Passes and conflicts
--------------------

The command register holds the accepted command while its lanes are issued to the banks. In every cycle it
issues one pass, which carries the lanes that can go together through the butterfly and the banks. An
unmasked lane is pending from acceptance until its pass, and a masked lane is never pending. Lanes i < j
conflict when both are pending and

* bits [3:t] of their bank numbers are equal, where t is the number of trailing zeros of i xor j (their
  paths would share a butterfly link), and
* they are not both reads of the same bank and the same word.

Lane j goes in a pass when it is pending and no lower pending lane conflicts with it. The command takes P
passes, one a cycle, and at least one. Private commands have no conflicts, so P = 1.

Two lanes of a vector read on one bank word merge into one bank access, and both lanes receive the word.
Lanes of one vector command that meet on one bank in any other way go in different passes, the lower lane
first. In a vector write, when several lanes meet on one word, the highest lane's data remains.

The named patterns use the following bank numbers. You load them into the pattern table yourself, except
the identity, which is every pattern's reset value.

===================  =======================================  ======  ============================
pattern              lane i goes to bank                      passes  note
===================  =======================================  ======  ============================
identity             i                                        1
rotate by r          (i + r) mod 16                           1
bit reversal         i[0], i[1], i[2], i[3] as bits 3 to 0    4       lanes with equal i[1:0] conflict
4x4 corner turn      4 x i[1:0] + i[3:2]                      4       lanes with equal i[1:0] conflict
broadcast read       b for every lane, one word               1       every lane merges
===================  =======================================  ======  ============================

For bit reversal and the corner turn, pass k (k = 0 to 3) carries lanes 4k to 4k + 3. Other bank and
address combinations take the number of passes that the rule gives. A broadcast write, for example, takes
16 passes, and a broadcast read in which lanes 0 to 7 read one word and lanes 8 to 15 another takes 2.

Latency and throughput
----------------------

With no hold up, the command register issues the first pass of a command in the cycle after its acceptance
edge and one pass a cycle after that. ``cmd_ready`` is high when the command register is empty, or when the
pass issued in this cycle is the last of the held command and may issue. A command of P passes therefore
keeps ``cmd_ready`` low for P - 1 cycles, and you can transfer one command every P cycles.

A read accepted at edge N returns with ``rd_valid`` high after edge N + 6 + (P - 1). That is 6 for a private
read, 6 for a one-pass vector read and 9 for bit reversal and the corner turn. A vector read of at most five
passes, which covers every named pattern, returns within 10 cycles. These figures are exact, not bounds, for
a command that is accepted with no hold up and the request queues empty and that meets no hold before it
returns. You can see this at the ports as follows. Let s be the last cycle before acceptance in which
``rd_valid`` was high and ``rd_ready`` low. The latency is exact for a command accepted at edge N when N >=
s + ``REQ_DEPTH`` + 1 and no cycle from N to the return is a stall. ``REQ_DEPTH`` is the depth of the
request queues, 6 in this design. From reset, with ``rd_ready`` always high, every read has the exact
latency.

Without conflicts and with ``rd_ready`` high, the unit accepts one command a cycle, 512 bits at 140 MHz or
71.68 Gb/s. The throughput figure is the number of commands accepted per cycle over a steady window that
starts after the first return, times 512 bits, divided by the clock period.

Read return and back-pressure
-----------------------------

``rd_valid``, ``rd_tag`` and ``rd_data`` hold their values while ``rd_valid`` is high and ``rd_ready`` is low.
A cycle with ``rd_valid`` high and ``rd_ready`` low is a stall. You may hold ``rd_ready`` low for as long
as you like, and no return is lost or reordered.

A stall in cycle c sets the hold register in the top at edge c + 1, and the hold reaches the quads one
register later, at edge c + 2. From then on all sixteen banks stop together and the quads send no returns.
The quads' output registers still deliver the returns they had started, one at edge c + 1 and two after the
hold is set (edges c + 2 and c + 3), and the read return register has a skid of three entries to take them
behind the return on the port. The hold is cleared at the first edge after a cycle without a stall.

While the hold is up the command register goes on issuing passes, and the unit goes on accepting commands,
until the request queues are full (``REQ_DEPTH`` passes each). With one-pass commands offered in every cycle
and a first stall in cycle c, that is ``REQ_DEPTH`` commands, accepted at edges c + 1 to c + ``REQ_DEPTH``,
or fewer when the stall comes before the drain after an earlier hold has ended. ``cmd_ready`` then stays
low. Once the hold has fallen, the command register issues again only when its next pass will find the
request queues empty. The queued passes drain first, so that the queues are bypassed again and the exact
latency comes back. You see this drain as ``cmd_ready`` low while a command waits in the command register.
After a last stall in cycle s, a waiting command issues its next pass in cycle s + ``REQ_DEPTH`` + 1 at the
latest.

The quads hold the read data of the two passes that their banks took before the hold arrived in a return
queue of two entries, and deliver it when the hold falls. Both queues and the skid are sized for the worst
case, so ``rd_ready`` may follow any pattern, including low for a single cycle, toggling every cycle, or
low for a long spell.

Circular addressing
-------------------

Each lane has eight contexts, one for each microthread, of base B and length L (8 bits each, where a length
field of 0 means L = 256). A private access of lane i with offset O (``cmd_addr`` lane i) goes to the word

    address = (B + O - (O >= L ? L : 0)) mod 256

of bank i. One subtraction is done at most. Offsets from 0 to 2L - 1 stay in the window of L words that
starts at B. An offset of 2L or more gives (B + O - L) mod 256, outside the window. For example, base 250,
length 10 and offset 25 give address 9. With a length of 128 or more (0 included) no offset can leave the
window. After a core reset every context is zero, so the address is the offset.

Register port
-------------

The register port uses a four-phase handshake on ``reg_clk``:

#. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and only while
   ``reg_ack`` is low.
#. The unit performs the access once and raises ``reg_ack``. After a read, ``reg_rdata`` is valid and stable
   while ``reg_ack`` is high.
#. You lower ``reg_req``.
#. The unit lowers ``reg_ack``. You may raise the next request in the cycle after ``reg_ack`` is seen low.

The request crosses into ``clk`` through a two-stage synchronizer, and the acknowledge crosses back the same
way. The core starts an access at the third rising edge of ``clk`` after the ``reg_clk`` edge that takes the
request (allow one edge more). A pattern or information access (0x80 to 0xFF) is done in the second ``clk``
cycle after the start. A context access is done in the addressed quad over its registered configuration
bus, in the fifth ``clk`` cycle after the start. The core takes its acknowledge at the end of the cycle
that follows the one in which the access is done, and passes it to the synchronizer one ``clk`` edge
later. With ``clk`` at four or more times the frequency of
``reg_clk``, ``reg_ack`` is high by the fifth rising edge of ``reg_clk`` after the edge that takes the
request, and low by the fourth edge after the edge that samples ``reg_req`` low.

A context write is the one exception. It waits in the core until the command register is free, or issues the
last pass of its command, so that every command accepted before ``reg_req`` rose uses the old context.
``reg_ack`` for a context write is later than the bound above by the ``clk`` cycles from the core's start of
the access to the first cycle in which ``cmd_ready`` is high, rounded up to whole ``reg_clk`` cycles. No
register access delays a command, and only a context write waits for one.

``reg_rdata`` comes from a holding register without reset. It is unknown until the first read after
power-up, and a write leaves the data of the last read. After a read abandoned by ``reg_rst_n``, a write may
leave the data of that read instead, until the next read.

Register map
~~~~~~~~~~~~

================  ======  ==================================================================
``reg_addr``      access  content
================  ======  ==================================================================
0x00 to 0x7F      R/W     context: lane ``reg_addr[6:3]``, microthread ``reg_addr[2:0]``
0x80 to 0xBF      R/W     pattern table: pattern ``reg_addr[5:1]``, half ``reg_addr[0]``
0xC0              R       identification, 0x4C4D5531
0xC1              R       status: bit 0 ``status_busy``, bit 1 ``status_stall``
0xC2              R/W     commands accepted (release 1.4)
0xC3              R/W     stall cycles (release 1.4)
0xC4 to 0xFF      R       zero
================  ======  ==================================================================

Writes to 0xC0, 0xC1 and 0xC4 to 0xFF are acknowledged and have no effect. Releases before 1.4 read
0xC2 and 0xC3 as zero and ignore writes to them, as they do for 0xC4 to 0xFF.

=========  =====  =====================================================================
register   bits   field
=========  =====  =====================================================================
context    7:0    base B
context    15:8   length L, 0 means 256
context    31:16  read as zero, ignored on write
pattern    31:0   half w holds lanes 8w to 8w + 7, lane 8w + k's bank number in bits 4k+3:4k
=========  =====  =====================================================================

After a core reset every context reads 0 and every pattern is the identity (half 0 reads 0x76543210, half 1
reads 0xFEDCBA98).

The status register shows the values of ``status_busy`` and ``status_stall`` in the ``clk`` cycle where the
access is done.

Conflict counters
~~~~~~~~~~~~~~~~~

Release 1.4 adds two counters, so that the sequencer can see how often commands wait. Both are 32-bit
unsigned counts in the ``clk`` domain.

==========  =========================================================================================
register    counts the rising edges of ``clk`` at which
==========  =========================================================================================
0xC2        ``cmd_valid`` and ``cmd_ready`` are both high (a command is accepted)
0xC3        ``status_stall`` is high
==========  =========================================================================================

A count stops at 0xFFFFFFFF and stays there until it is written or reset. A read returns the count in the
``clk`` cycle where the access is done, as for the status register. A write of D sets the count to D at
the edge where the access is done. An event at that same edge is not counted, so the count after the edge
is exactly D. A write of 0 therefore clears a count, and a write near 0xFFFFFFFF lets you test the stop.

The two counts take two accesses, so they form a matched pair only while no command is in the unit
(``status_busy`` low) between the two reads. A command of P passes adds 1 to 0xC2 and P - 1 to 0xC3
when nothing else holds it, and every cycle that a hold, a drain or full request queues keep it waiting
adds 1 more to 0xC3.

``rst_n`` clears both counts, and they read 0 in the first access after a core reset. ``reg_rst_n`` alone
leaves them. It acts on a counter write as on any other access that the core has started: the write is
done once, with its own data, and is not acknowledged (see ``reg_rst_n`` alone).

Status outputs
--------------

Both outputs are registers and are low while the core is in reset.

``status_busy`` is high in cycle t + 1 exactly when, in cycle t, a command is held in the command register,
a pass is in the forward register, a quad input register or a request queue, a read pass has not yet reached
the top, or ``rd_valid`` is high. For a single command accepted at edge N
with no hold, this gives:

* a read of P passes: ``status_busy`` high from edge N + 1 and low from edge T + 1, where T is the edge at
  which the return is taken (T = N + 7 + (P - 1) when ``rd_ready`` is high),
* a write of P passes: ``status_busy`` high from edge N + 1 and low from edge N + 4 + (P - 1), one edge
  after the banks take the last pass at N + 3 + (P - 1).

A write that a hold keeps in a request queue reaches its bank by edge s + ``REQ_DEPTH`` + 3 after the last
stall s, and a one-pass write waiting in the command register by edge s + ``REQ_DEPTH`` + 4. With nothing
else in flight, ``status_busy`` is therefore low from edge s + ``REQ_DEPTH`` + 5 at the latest.

``status_stall`` is high in cycle t + 1 exactly when a command was held in cycle t and did not leave the
command register at edge t + 1. Outside reset ``cmd_ready`` is low exactly in such a cycle, so
``status_stall`` in cycle t + 1 equals the inverse of ``cmd_ready`` in cycle t, except that it stays low until
``cmd_ready`` has been high once after a core reset. It is high for the P - 1 extra cycles of a
multi-pass command and for every cycle in which a hold, a drain or full request queues keep a command waiting.

Resets
------

The two resets are independent. Each may be asserted at any time, for any length, while the other domain
keeps running. Both clocks must run while either reset is asserted or released, and ``clk`` must run at four
times the frequency of ``reg_clk`` or more, because the core side must take a register reset before the
register side leaves it. Outside reset you may stop ``reg_clk`` while no register access is open, and both
clocks while ``status_busy`` is also low.

``rst_n`` alone
~~~~~~~~~~~~~~~

While ``rst_n`` is low and until its synchronized release, ``cmd_ready``, ``rd_valid``, ``status_busy`` and
``status_stall`` are low. All four quads leave reset in the same ``clk`` cycle. ``cmd_ready`` rises after
the third rising edge of ``clk`` that samples ``rst_n`` high, and you should allow one edge more, since the
release is asynchronous. A command offered in the first cycle that ``cmd_ready`` is high is accepted and
served normally, with the exact latency.

A core reset drops every command and return in flight without a return, restores every pattern to the
identity and every context to zero, and leaves every bank word undefined. Words that a command in flight was
writing are undefined as well, and so are words that no command touched, because a reset can cut an SRAM
cycle. Read only words that you have written since the last core reset.

The register port handshake belongs to the ``reg_rst_n`` domain, and ``rst_n`` never clears it. A core
reset only stops the core from starting a register access. An access is in progress in the core from the
edge at which the core starts it to the edge at which the core takes its acknowledge, which ends the cycle
after the one in which the access is done (see Register port). For each phase of an access, a core reset
gives:

===================================================  =================================================
phase when ``rst_n`` falls                           outcome
===================================================  =================================================
``reg_req`` high, access not started in the core     performed once, after the core reset
context access in progress: waiting for the          abandoned and started again after the reset,
command register, over the quad's bus, or done       performed once, after the reset
and not yet acknowledged in the core
pattern or information access in progress            abandoned and performed once, after the reset
acknowledge taken in the core, ``reg_ack`` not yet   ``reg_ack`` rises within four ``reg_clk`` edges,
high                                                 also during the reset, and a write is lost to the
                                                     reset, which restores patterns and contexts
``reg_ack`` high, ``reg_req`` still high             not performed again, ``reg_ack`` stays high
``reg_req`` low, ``reg_ack`` still high              ``reg_ack`` falls as usual
idle                                                 nothing
===================================================  =================================================

A core reset that falls at the edge at which the core takes its acknowledge gives either the outcome of an
access in progress or that of an acknowledge taken in the core. In every phase the access is acknowledged
exactly once, and a read returns one whole word, read either before the reset or after it.

A read performed after a core reset returns the reset value, 0 for a context and the identity for a pattern
half. Apart from an acknowledge already on its way (the table above), ``reg_ack`` does not rise while the
core is in reset, so a request open across a long core reset waits for it, and is then done as one taken at
the first ``reg_clk`` edge after ``rst_n`` rises. The next request after such an access, raised in the first
``reg_clk`` cycle after ``reg_ack`` falls, completes normally.

``reg_rst_n`` alone
~~~~~~~~~~~~~~~~~~~

While ``reg_rst_n`` is low and until its release in ``reg_clk``, ``reg_ack`` is low and no request is taken.
The register side leaves reset at the second rising edge of ``reg_clk`` that samples ``reg_rst_n`` high, so
a request is taken from the third such edge on (allow one edge more, since the release is asynchronous).
``reg_req`` must be low while ``reg_rst_n`` is low, because the register master belongs to the same reset
domain. A request that is still high when the register side leaves reset is taken as a new request.

The assertion reaches the core-side handshake only through a synchronizer into ``clk``, which catches a
pulse of any length. The core captures a request's address and data when it starts the access. An access
that the core has started when the reset arrives finishes with what it captured, so no quad is left with
half an access, but it is not acknowledged. It finishes before the core starts the next access. A context
access that the core has not yet sent to its quad when the reset reaches the core is dropped, for example a
context write that still waits for the command register. An access that the core has not started is
dropped. An access open when ``reg_rst_n`` falls is therefore performed at most once, with its own address
and data, and never acknowledged. You must repeat it after the reset if you need it. The core side
clears its acknowledge before the register side leaves reset, so no acknowledge from before the reset can
complete a later request. A request raised in the first ``reg_clk`` cycle after the release completes
normally, and an abandoned access never takes its address or data from it.

``reg_rst_n`` does not touch the patterns, the contexts, the banks or the command path. Commands continue
while it is low.

Where requests meet
-------------------

Every case where two requests can meet on one address or resource is listed here with its outcome. Where
the order is free, either outcome may occur and the testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - lanes of one vector read on one bank word
     - merged into one access in one pass, every such lane receives the word
   * - lanes of one vector read on one bank, different words
     - different passes, lower lane first, each lane receives its own word
   * - lanes of one vector write on one bank word
     - different passes, lower lane first, the highest lane's data remains
   * - lanes of one vector write on one bank, different words
     - different passes, lower lane first, every word is written
   * - lanes of one vector command on different banks whose paths share a butterfly link
     - different passes, lower lane first, no effect on data
   * - two commands on one bank word, any modes
     - acceptance order: a read sees every earlier write and none later
   * - two commands on one bank port in the same cycle
     - cannot happen, since each pass takes every bank port in its own cycle
   * - pattern write and the commands that use it
     - a command reads its pattern at acceptance. Accepted before ``reg_req`` rises: old pattern. Accepted
       after ``reg_ack`` rises: new pattern. In between: either. Commands already accepted are not affected.
   * - two-word pattern write
     - each half takes effect on its own. A command accepted after ``reg_ack`` of the first half rises and
       before ``reg_req`` of the second half rises sees the new first half and the old second half. Write
       patterns only while no command uses them.
   * - context write and private commands
     - accepted before ``reg_req`` rises: old value. Accepted after ``reg_ack`` rises: new value. In between:
       either. The write waits for the command register (see Register port).
   * - context or pattern read during traffic
     - no interaction, the read returns the last value written
   * - two register accesses
     - never overlap, because the handshake completes one before the next starts
   * - writes to 0xC0, 0xC1 and 0xC4 to 0xFF
     - acknowledged, no effect
   * - a counter write and a counted event at the same ``clk`` edge
     - the write wins: the count after the edge is the written value, and the event is not counted
   * - a counter read and a counted event at the same ``clk`` edge
     - the read returns the count before the edge
   * - ``rst_n`` and a register access
     - see the table under ``rst_n`` alone
   * - ``reg_rst_n`` and a register access
     - performed at most once with its own address and data, never acknowledged
   * - ``rst_n`` and commands in flight
     - dropped, no return, bank contents undefined
   * - ``reg_rst_n`` and commands
     - no effect
   * - first command after ``rst_n``
     - accepted in the first cycle ``cmd_ready`` is high, exact latency, reset patterns and contexts
   * - first request after ``reg_rst_n``
     - taken in the first ``reg_clk`` cycle after the release, performed once, acknowledged normally
