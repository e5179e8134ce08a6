Deneb-DLT interface
===================

The tracker ``dlt`` takes the cache controller's hit events on two ports, keeps a dirty-line
bitmap and two decaying counters for every resident 4 KiB page, and sends flush commands and
read-hot hints on the east edge. You configure it and read its counters over the register ring.
Everything on this page can be observed at the ports, and the testbench and the reference model
are written from it.

Clocks and resets
-----------------

===============  ===========  ========  ==========================================================
Port             Direction    Clock     Description
===============  ===========  ========  ==========================================================
``clk``          input        core      1.0 GHz core clock
``rst_n``        input        core      core reset, active low, asynchronous at the pin
``ring_clk``     input        ring      100 MHz register ring clock, asynchronous to ``clk``
``ring_rst_n``   input        ring      ring reset, active low, asynchronous at the pin
===============  ===========  ========  ==========================================================

Each reset is synchronized to its own clock by two flip-flops, for both edges, so the clock must
run while the reset is asserted. Hold ``rst_n`` low for at least 3 ``clk`` cycles and
``ring_rst_n`` low for at least 3 ``ring_clk`` cycles. A shorter pulse may be ignored.

Event ports
-----------

Two identical ports, ``evt0_*`` and ``evt1_*``, on the west edge. An event is accepted on a
rising edge of ``clk`` at which ``evtN_valid`` and ``evtN_ready`` are both 1.

==================  =========  =====  ============================================================
Port                Direction  Width  Description
==================  =========  =====  ============================================================
``evtN_valid``      input      1      an event is offered
``evtN_ready``      output     1      the port accepts an event at this edge (from a flip-flop)
``evtN_addr``       input      34     64-byte line number
``evtN_write``      input      1      1 for a write hit, 0 for a read hit
==================  =========  =====  ============================================================

The address is split as follows. ``page = addr[33:6]`` and ``line = addr[5:0]``.

===========  ======================  ======================================================
Field        Four banks              Three banks
===========  ======================  ======================================================
bank         ``page[1:0]``           ``page mod 3``
set          ``page[9:2]``           ``page[9:2]``
tag          ``page[27:10]``         ``{page[27:10], page[0]}``
===========  ======================  ======================================================

With three banks, bank, set and ``page[0]`` decide ``page[1:0]`` uniquely, so the page number is
rebuilt from the table entry alone.

``evtN_ready`` is 0 while the core is in reset, during the reset walk that follows it, and until
the core holds a configuration transferred from the ring after that reset. It is also 0 while the
port's two-entry input buffer is full. Otherwise it does not depend on the other port.

Flush port
----------

==================  =========  =====  ============================================================
Port                Direction  Width  Description
==================  =========  =====  ============================================================
``flush_valid``     output     1      a flush command is offered (from a flip-flop)
``flush_ready``     input      1      the flash back end takes the command at this edge
``flush_page``      output     28     page number
``flush_mask``      output     64     lines of the page to write back, bit ``i`` for line ``i``
==================  =========  =====  ============================================================

A command is taken on a rising edge at which ``flush_valid`` and ``flush_ready`` are both 1. While
``flush_valid`` is 1 and the command has not been taken, ``flush_page`` and ``flush_mask`` hold.
``flush_mask`` is never zero in a command. All outputs come from flip-flops.

Hint port
---------

==================  =========  =====  ============================================================
Port                Direction  Width  Description
==================  =========  =====  ============================================================
``hint_valid``      output     1      a read-hot page is offered (from a flip-flop)
``hint_ready``      input      1      the receiver takes the hint at this edge
``hint_page``       output     28     page number
==================  =========  =====  ============================================================

The handshake is the same as the flush port's. Hints are advisory and may be dropped, as described
under `Write-back`_.

Register ring
-------------

The ring carries one frame per ``ring_clk`` cycle. Every frame that enters on ``ring_in_*`` leaves
on ``ring_out_*`` exactly one ``ring_clk`` cycle later.

======================  =========  =====  ========================================================
Port                    Direction  Width  Description
======================  =========  =====  ========================================================
``ring_in_valid``       input      1      a frame is present
``ring_in_write``       input      1      1 for a write, 0 for a read
``ring_in_addr``        input      16     register address, ``addr[15:8]`` selects the node
``ring_in_data``        input      32     write data, or the data a read has collected so far
``ring_out_valid``      output     1      the frame, one cycle later
``ring_out_write``      output     1
``ring_out_addr``       output     16
``ring_out_data``       output     32
======================  =========  =====  ========================================================

The node answers frames whose ``addr[15:8]`` equals the parameter ``RING_NODE`` (0x44 by default).

* A write frame to the node writes the register at ``addr[7:0]`` and leaves unchanged.
* A read frame to the node leaves with ``ring_out_data`` replaced by the register's value.
* Every other frame, and every field while ``ring_in_valid`` is 0, leaves unchanged.

An unmapped address reads as 0 and ignores writes. Bits that a register does not define read as 0.
While the ring is in reset, ``ring_out_valid`` is 0 and frames that arrive are dropped, so a write
during a ring reset is lost. ``ring_out_write``, ``ring_out_addr`` and ``ring_out_data`` are then
undefined. The ring's reset synchronizer keeps the ring in reset for the first two ``ring_clk``
edges after ``ring_rst_n`` rises, so frames at those edges are dropped as well, and the first frame
taken is the one at the third edge.

Registers
~~~~~~~~~

=======  ==================  ======  =============  =============================================
Index    Name                Access  Reset value    Fields
=======  ==================  ======  =============  =============================================
0x00     ``CTRL``            RW      0x0000_0000    ``[0]`` enable
0x01     ``DECAY_INTERVAL``  RW      0x0001_0000    ``[19:0]`` cycles between decay passes
0x02     ``SCAN_INTERVAL``   RW      0x0000_0400    ``[15:0]`` cycles between two scan ops of
                                                    one bank
0x03     ``THRESHOLDS``      RW      0x0000_1001    ``[5:0]`` cold threshold, ``[13:8]`` hot
                                                    threshold
0x04     ``STATUS``          RO      see fields     ``[0]`` core ready, ``[11:8]`` bank count
0x10     ``EVENTS``          RO      0              accepted events
0x11     ``HITS``            RO      0              event ops that hit
0x12     ``MISSES``          RO      0              event ops that missed
0x13     ``EVICTIONS``       RO      0              eviction flush records made
0x14     ``FLUSHES``         RO      0              flush commands taken at the port
0x15     ``HINTS``           RO      0              hints taken at the port
0x16     ``HINT_DROPS``      RO      0              hint records dropped
=======  ==================  ======  =============  =============================================

The configuration registers (0x00 to 0x03) belong to the ring domain. A ring reset returns them
to their reset values and leaves everything else alone. A core reset leaves them alone.

``enable`` starts and stops only the decay sweep and the scan ops. Events are tracked, and
evictions produce flush commands, whatever its value.

``DECAY_INTERVAL`` values below 4,096 act as 4,096, so that a pass (256 op slots in each
bank) leaves event ops at least three slots in four. ``SCAN_INTERVAL`` values below 32 times the
bank count act as that minimum (128 with four banks). The registers read back what was written.

The counters (0x10 to 0x16) are kept in the core, are cleared by a core reset, wrap at 2^32, and
are copied to the ring domain continuously. A read returns a copy that is at most 10 ``ring_clk``
cycles old. From three ``ring_clk`` cycles after ``rst_n`` falls until the core's reset has
ended, every counter and ``STATUS[0]`` read as 0. A read in the first three cycles may return any
value.
``STATUS[0]`` (core ready) is a copy of the core's ready state: out of reset, reset walk ended and
a transferred configuration held, which is when the event ports can accept. Like the counters, the
copy can be up to 10 ``ring_clk`` cycles old.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The ring's writes take effect in the ring registers at once. The core uses its own copy, which it
takes whole from a transfer register, so it never runs on a mix of old and new fields. A transfer
starts when a register has changed since the last one, or when the core asks for one, and a write
that arrives during a transfer is carried by the next. After the last write, the core holds the
ring's values within two transfers, which is within 20 ``ring_clk`` cycles.

The core asks for a transfer whenever it leaves reset, however short the reset was, and its event
ports stay closed until that transfer has arrived. After a ring reset alone, the ring sends its
reset values to the core, which then stops the sweep and scans (``enable`` is 0). The transfer that
the core asks for after a core reset, and the reset values that the ring sends after a ring reset,
land within 20 ``ring_clk`` cycles after both resets have ended. The event ports therefore open
within that time or at the end of the reset walk, whichever is later, and after a ring reset alone
the sweep and scans stop within that time.

A core reset clears the core's copy, so a transferred ``enable`` of 1 counts as a rise: the first
decay pass starts a whole interval after the transfer lands, and the first scan request goes to
bank 0 one step after it.

Tracking
--------

Each bank holds 256 sets of four ways. A way holds a tag, a valid bit, a 6-bit write counter, a
6-bit read counter and a 64-bit dirty mask. The bank works on one op at a time, in the order of
its pipeline. There are four kinds of op, all read-modify-write on one set.

Event op
~~~~~~~~

A way hits when it is valid and its tag equals the event's.

* On a hit, a write sets the line's bit in the mask and adds 1 to the write counter. A read adds 1
  to the read counter. Counters saturate at 63.
* On a miss, a victim is chosen: the lowest-numbered invalid way, or else the valid way with the
  lowest write counter, then the lowest read counter, then the lowest way number. If the victim is
  valid and its mask is not zero, an eviction flush record with the victim's page and mask is
  made. The victim then takes the new tag, a valid bit of 1, counters of 1 for the access type and
  0 for the other, and a mask that holds only the line's bit for a write and is zero for a read.

Decay op
~~~~~~~~

Every counter of every way in the set is halved (shifted right by one). Masks do not change.
While ``enable`` is 1, a pass over all 256 sets starts in every bank each ``DECAY_INTERVAL``
cycles, the first one a whole interval after ``enable`` rises. A new ``DECAY_INTERVAL`` applies to
the interval in progress: a pass starts at once if the new interval has already elapsed, and a
longer one lengthens the current interval. A start that finds a bank's
previous pass still running, including one in the cycle of the pass's last op, is skipped in that
bank. A pass that is running when ``enable`` falls is completed.

Scan op
~~~~~~~

For each way, in way order:

* if it is valid, its mask is not zero and its write counter is at or below the cold threshold, a
  flush record with its page and mask is made and its mask is cleared;
* if it is valid and its read counter is at or above the hot threshold, a hint record with its
  page is made.

While ``enable`` is 1, the scan sequencer sends a scan request to bank 0, 1, 2, 3 (0, 1, 2 with
three banks) in rotation, one every ``SCAN_INTERVAL`` divided by the bank count cycles. When the
bank count does not divide ``SCAN_INTERVAL``, the spacing alternates between the two nearest whole
numbers, so that each bank gets one request per ``SCAN_INTERVAL`` on average (341 and 342 cycles
for 1,024 with three banks). The first request goes to bank 0 one step after ``enable`` rises, and
the rotation starts again at bank 0 each time ``enable`` rises. A request already made when
``enable`` falls is still carried out. A shorter ``SCAN_INTERVAL`` takes effect at once, and a
longer one after the request already due.

Each bank scans its sets in order 0 to 255 and wraps. A bank keeps its set pointer while
``enable`` is 0, and only a core reset returns it to set 0: the restart of the rotation does not
move it. A bank starts a scan op at least 32 cycles times the bank count (128 with four banks, 96
with three) after its previous one, however its requests were delayed, and a request that comes
sooner waits. A request that finds the bank's previous request still waiting is merged with it,
except in the cycle in which that request starts its op, when it stays pending and starts its own
op no sooner than that spacing.

Reset walk
~~~~~~~~~~

After a core reset each bank writes zeros to all three memories of every set, which makes every
way invalid with a clear mask. The walk takes 256 op slots, about 512 cycles.

Op order and arbitration
~~~~~~~~~~~~~~~~~~~~~~~~

A bank starts at most one op every two cycles. The reset walk goes first, then a waiting scan op,
then decay ops and event ops alternately when both are waiting. An op that may make flush records
(an event op: one, a scan op: four) starts only when the bank's flush record FIFO has room for
them after the ops already in flight, so a flush record is never dropped.

A scan op that waits for flush room holds back event ops, so that events cannot starve it, while
decay ops go on. A request that waits only for the spacing of `Scan op`_ holds back no op. When decay and event ops both wait, the kind that did not go last goes next, and
the first such choice after a core reset goes to the event. A scan op needs four free records, so
it starts only when the bank's flush record FIFO is empty with nothing in flight.

Every op sees the result of the op before it in the same bank, whatever the sets. The result of a
bank's ops is exactly that of executing them one at a time in start order.

Ingress order
~~~~~~~~~~~~~

Each port's events enter its own bank queue in the order they were accepted at that port. The
ingress moves at most one event into each bank queue per cycle. When the heads of both input
buffers want the same bank in the same cycle and that bank's queue has room, the port holding the
bank's priority bit goes first and the bit then passes to the other port. The bit changes only on
such a contested grant. After a core reset every bank's priority bit is with port 0. Events of
different banks are independent, so their relative order is free.

Write-back
----------

Every bank has a four-entry flush record FIFO and a four-entry hint FIFO. The east strip takes
records from the bank FIFOs, one flush record and one hint record per cycle at most, in
round-robin order over the banks with a record waiting, into a four-entry flush queue and a
four-entry hint queue. The head entry of each queue is the output port's register.

* Flush records are never dropped. When the flush port is held off, the bank FIFOs fill, the banks
  stop starting event and scan ops, the bank queues fill and the event ports close.
* A hint record that finds its bank's hint FIFO full, after a pop at the same edge, is dropped
  and counted in ``HINT_DROPS``. The records of one scan op enter in way order, so when fewer
  entries are free than records, the lowest ways are kept and the rest are dropped.
  With ``hint_ready`` at 1 no hint is dropped, because a bank starts its scan ops at least
  32 cycles times the bank count apart (see `Scan op`_), and its hint FIFO empties sooner. The
  event ports never wait for hints.

Commands from one bank leave in the order of its ops, and the records of one scan op in way order.
The order between banks is free.

Dirty-line rules
~~~~~~~~~~~~~~~~

* A write event sets its line's bit. The bit leaves in exactly one flush command: the next scan
  snapshot or eviction of that page in the bank's op order.
* A write ordered after a snapshot of its page sets the bit again, and the line stays dirty until
  a later flush.
* A write ordered before a snapshot is in that snapshot's mask and is never flushed twice.

Eviction latency
~~~~~~~~~~~~~~~~

With no other traffic, ``flush_valid`` rises at most 9 cycles after the edge at which the event
that evicts the page was accepted. The design takes 6 or 7, depending on the bank's slot phase.

Where requests meet
-------------------

=========================================  ======================================================
Case                                       Outcome
=========================================  ======================================================
Both ports to one bank in one cycle        One event enters the bank queue, chosen by the
                                           bank's priority bit, and the other the next cycle
                                           with room. The bit passes on each contest.
Back-to-back ops to one set                The second op sees the first's result, as if the
                                           first had finished.
A write against a snapshot of its page     Ordered by the bank. Before: in the snapshot's mask.
                                           After: stays dirty.
A read and a write to one line in one      Both are applied, in the priority bit's order. On a
cycle (two ports)                          hit the result does not depend on it. On a miss the
                                           first allocates and the second hits.
Eviction of a page whose flush is queued   Both commands leave, the snapshot first. The eviction
                                           carries only the bits set since the snapshot, and is
                                           not made if there are none.
A ring write during a transfer             The register takes the value at once. The core gets
                                           it by the next transfer.
A ring read while the core is in reset     Counters and ``STATUS[0]`` read 0, configuration
                                           registers their values.
Two events of one port to different banks  Their order is free.
=========================================  ======================================================

Resets alone
------------

=======================  ======================================================================
Reset                    What it does
=======================  ======================================================================
Core (``rst_n``)         Clears every core flip-flop, discards queued events and records, and
                         zeros the counters. ``evtN_ready``, ``flush_valid`` and ``hint_valid``
                         are 0 until the walk has ended and a fresh configuration has arrived.
                         The ring keeps its registers and goes on forwarding frames.
Ring (``ring_rst_n``)    Returns the configuration registers to their reset values, stops the
                         ring output and drops arriving frames. The core keeps tracking with its
                         old configuration until the reset values are transferred, then stops
                         the sweep and scans. The table and the counters are kept.
=======================  ======================================================================

No port accepts a transfer while the logic behind it is in reset.

Scan
----

==================  =========  =====  ============================================================
Port                Direction  Width  Description
==================  =========  =====  ============================================================
``scan_en``         input      1      shift enable, 0 in functional mode
``scan_in``         input      16     chain inputs
``scan_out``        output     16     chain outputs
==================  =========  =====  ============================================================

Chains are stitched after placement, each within one clock domain. In the RTL the scan outputs
are 0 and the inputs unread. Every clock gate is open while ``scan_en`` is 1.

Metal revision
--------------

The metal revision ``dlt_metal`` lets you stop hints without a new register. In it, a hot
threshold of 0 (``THRESHOLDS[13:8]``) turns hints off. Its ports, registers and reset values are
those of the base, and with a hot threshold of 1 to 63 it behaves exactly as the base.

The base ``dlt`` and the I/O ECO revision ``dlt_eco`` keep the rule of `Scan op`_. In those, a hot
threshold of 0 makes every valid way read-hot, so each scan op makes up to four hint records,
and the bank hint FIFOs overflow into ``HINT_DROPS`` whenever the receiver holds ``hint_ready``
low.

================  ===========================================  ===========================================
Hot threshold     ``dlt`` and ``dlt_eco``                      ``dlt_metal``
================  ===========================================  ===========================================
0                 A hint record for every valid way            No hint record, and nothing added to
                                                               ``HINT_DROPS``
1 to 63           A hint record for every valid way whose      The same
                  read counter is at or above the threshold
================  ===========================================  ===========================================

``THRESHOLDS`` reads back what you wrote, a hot field of 0 included. Only hint records depend on
the hot threshold. The decay sweep and the scan ops go on, and so do the snapshots, the flush
commands and the read counters.

To stop hints, you write ``THRESHOLDS`` with the hot field at 0 and the cold threshold you use.
To start them again, you write a hot threshold of 1 to 63.

When the rule takes effect
~~~~~~~~~~~~~~~~~~~~~~~~~~

The hot threshold takes effect as every configuration field does, when a transfer lands in the
core's copy (see `Configuration transfer`_). A scan op reads that copy in the ``clk`` cycle in
which it compares its read counters, a cycle that ends one edge before the edge at which it
writes its records. That one threshold decides both its read-hot ways and whether it makes hints
at all.
Let E be the rising ``clk`` edge at which the copy takes the transferred word. The rule then
reads as follows.

* A scan op that compared before E uses the old threshold, and writes its records at E + 1 at
  the latest. If the old threshold was nonzero, its hint records enter the bank hint FIFO, or are
  dropped and counted in ``HINT_DROPS`` if the FIFO is full, as in the base. This concerns at
  most one scan op in each bank.
* A hint record written into a bank hint FIFO at E + 1 or earlier is kept. It leaves through the
  hint queue and the hint port in the usual order, as ``hint_ready`` allows, also when the new
  threshold is 0.
* From E + 2 on, while the copy's hot threshold is 0, no scan op writes a hint record into a bank
  hint FIFO, and no hint record is dropped or counted in ``HINT_DROPS``.

With hints off, at most 4 x (bank count + 1) hints can still leave the port, four from each bank
hint FIFO and four from the hint queue. That is 20 with four banks and 16 with three. With
``hint_ready`` at 1 they leave at up to one a cycle. While ``hint_ready`` is 0 they are held,
and none of them is dropped.

E is not visible at the ports. It falls within two transfers of the last ring write, so the core
holds a written hot threshold of 0 within 20 ``ring_clk`` cycles after that write. From 30
``ring_clk`` cycles after the write (20 for the transfer and 10 for the counter copy),
``HINT_DROPS`` reads the same value for as long as the threshold stays 0.

Turning hints on again
~~~~~~~~~~~~~~~~~~~~~~

When the copy changes from 0 to a threshold N, a scan op that compared before E still uses 0 and
makes no hint. Every scan op that compares in the cycle after E or later, and so writes its
records at E + 2 or later, uses N exactly as the base does.

Resets
~~~~~~

A core reset empties the hint FIFOs and the hint queue in every revision, and the copy is loaded
again from the ring afterwards, so a hot threshold of 0 in the ring keeps hints off. A ring reset
returns ``THRESHOLDS`` to its reset value, a hot threshold of 16, and ``enable`` to 0. Once
those values are transferred the scans stop, and hints are on again when you next set
``enable``.
