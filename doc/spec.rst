Deneb-DLT specification
=======================

Deneb-DLT (``dlt``) is the dirty-line and write-intensity tracker of a CXL Type-3 memory
expander with a flash back tier. It watches the cache controller's read and write hits, keeps a
64-bit dirty-line mask and two decaying counters for each resident 4 KiB page, and decides which
dirty pages go back to flash. The block is one flat ASAP7 design timed at 1.0 GHz, with about
50,000 cells and twelve ``fakeram_256x128`` macros. A second revision, the I/O ECO, is made on the
routed database of the first.

The ports, the registers and the outcomes that you can observe at them are specified in
*Deneb-DLT interface*. This specification covers how the block produces them and derives the
sizes, floorplan, clocks and budgets that the implementation must meet.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Placed in
     - Function
   * - Ingress
     - West strip
     - Each event port has a two-entry skid buffer whose ready comes from a flop. Steering
       decodes the bank and moves at most one event into each bank queue per cycle over a
       broadcast bus along the middle band. When both ports want one bank in the same cycle,
       that bank's priority bit picks the winner, and the bit changes only on such a contest.
   * - Bank queue
     - Tag channel
     - Four entries per bank, bypassed when empty.
   * - Bank pipeline
     - Tag channel and dirty channels
     - Arbiter, three macros, forwarding mux, tag compares, victim choice, mask merge and
       counter update. One op every two cycles per bank.
   * - Decay sweep
     - West strip and banks
     - An interval timer starts a pass in all banks at once. A pass rewrites the 256 sets of the
       bank with all counters halved.
   * - Write-back scheduler
     - Banks, middle band and east strip
     - A scan sequencer sends scan ops to the banks in rotation. Each bank has a four-entry
       flush record FIFO and a four-entry hint FIFO in the middle band. The east strip pulls
       records round-robin into a four-entry flush queue and a four-entry hint queue, whose
       heads are the output registers.
   * - Register ring node
     - West strip, near the south edge
     - Runs on ``ring_clk``. Holds the configuration registers and a mirror of the core's
       status counters.
   * - Crossings
     - West strip
     - A transfer register and a request/acknowledge handshake carry the configuration to the
       core. A second handshake carries the status counters back.
   * - Wrappers
     - Throughout
     - ``dlt_sram`` around ``fakeram_256x128``, ``dlt_clock_gate`` around
       ``ICGx1_ASAP7_75t_*`` with its test enable on ``scan_en``, and ``dlt_sync`` (two flops).

Address mapping and table layout
--------------------------------

The split of the line address into page, line, bank, set and tag is given in *Deneb-DLT
interface*, section Event ports. Inside a bank the set number addresses all three macros at once,
so one read returns the whole set, 380 bits wide.

.. list-table::
   :header-rows: 1
   :widths: 22 54 24

   * - Macro
     - Word contents
     - Bits used
   * - Tag (T)
     - Four 31-bit way entries, each with an 18-bit tag, a valid bit, a 6-bit write counter and
       a 6-bit read counter
     - 124 of 128
   * - Dirty A (DA)
     - Line masks of ways 0 and 1
     - 128
   * - Dirty B (DB)
     - Line masks of ways 2 and 3
     - 128

Way ``w`` occupies bits ``31w`` to ``31w+30`` of the tag word. Inside an entry the tag takes the
low bits, followed by the valid bit, the write counter and the read counter. With three banks the
tag grows to 19 bits and the entry to 32, which fills all 128 bits. Flush and hint records carry a
page number that is rebuilt from the tag, the set and the bank number.

Every rule that reads a way (hit, eviction, write-cold and read-hot) requires its valid bit. The
reset walk writes zeros to all three macros of a set in the same write slot. Together these keep
a stale or unknown mask from ever reaching a flush command.

Bank pipeline
-------------

The macros are single-ported. An op is therefore a read-modify-write over two SRAM slots. A bank
keeps a local slot phase and reads on even edges and writes on odd edges, which gives it one op
in two cycles.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Stage
   * - t-1 (odd)
     - The arbiter chooses the op (event, decay, scan or reset walk) for the next slot and
       registers the choice, with the address and the forwarding select.
   * - t (even)
     - The registered choice drives the address and chip enable of all three macros, which read.
       The op's fields are registered as the issue stage.
   * - t+1
     - The forwarding mux passes the macro output or, when the set equals that of the previous
       op, that op's ``wd_q``. The 380 bits are registered in ``rd_q`` together with the hit way,
       the victim way and the write-cold and read-hot flags, all computed from the mux output
       in this cycle.
   * - t+2
     - The line-bit merge, the counter update and the new tag entry are registered in ``wd_q``.
       Flush and hint records enter the bank FIFOs at the same edge.
   * - t+3 (odd)
     - ``wd_q`` is written. A macro whose word did not change keeps its write enable low.

The choice is made a cycle ahead so that the flush FIFO level and the east strip's pop stay off
the paths into the macro pins. No op issues and no record is pushed at an odd edge, so only a pop
can change the FIFO room in that cycle, and the pop only selects between two choices prepared for
it.

The next op reads at t+2, one edge before the write at t+3. When its set matches, it therefore
takes the previous result from ``wd_q`` instead of the macro, and the read is skipped. The set
match is compared when the op is chosen and then registered. Only the mux select reaches the loop.
One op back is the whole forwarding window, because ops in one bank are two cycles apart.

This is the bank's merge loop. It closes over two registers. The first half runs from ``wd_q``
and the macro outputs through the forwarding mux, the four tag compares and the victim choice
into ``rd_q``. The second half runs from ``rd_q`` through the hit-way select, the merge into the
256 mask bits and the counter saturation back into ``wd_q``. Both halves are budgeted under
`Merge loop timing`_.

The victim choice ranks the four ways by validity, write counter, read counter and way number, in
that order. An invalid way goes first, and pages with equal write counters are told apart by
their reads. The rule itself is given in *Deneb-DLT interface*, section Event op.

An op that may make flush records is chosen only when its bank's flush record FIFO has room, after
the records owed by ops already in flight, for all the records it may make. That is one for an event
op and four for a scan op. Room is reserved when the op is chosen, and a record cannot be refused
later in the pipeline. A waiting scan op holds back event ops, which keeps it from being starved,
while decay ops make no records and go on. Hint records never wait. One that finds its bank's hint
FIFO full is dropped and counted.

A bank starts its scan ops at least 32 cycles times the bank count apart. A count is loaded when
a scan op is picked, and no scan op is picked until it has run out, however the requests were
delayed: by a wait for flush room, by a request kept pending in the cycle of its op, or by the
rotation's restart when ``enable`` rises. A request that waits for the count holds back no event or
decay op. Each scan op makes at most four hint records, which fill the bank's hint FIFO at most.
With ``hint_ready`` at 1 the hint queue drains one record per cycle, so the east strip moves one
hint record per cycle while any waits, and its round-robin serves a bank with a record waiting at
least once every bank-count cycles. A bank's four records therefore leave within about 4 x bank
count cycles, an eighth of the spacing, before its next scan op. The testbench run
``hint_drops`` holds the flush port off so that scan ops wait for flush room, and checks that
``HINT_DROPS`` stays 0.

Write hits and scan snapshots are both ops of this pipeline, which orders them. A write
ordered before a snapshot is in its mask and is cleared with it, and a write ordered after it sets
the bit again.

Throughput
----------

Each bank completes one op in two cycles, and four banks can do two ops per cycle. The testbench
measures the event rates below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Required
     - Measured as
   * - Sustained events
     - at least 1,000 per 1,000 cycles
     - Both ports offer an event on each cycle with pages spread over the banks, decay and scans
       enabled, over at least 10,000 cycles
   * - Peak events
     - at least 2,000 per 1,000 cycles
     - The best 16-cycle window from idle, scaled to 1,000 cycles

At one event per cycle with pages spread evenly, each bank receives a quarter of an event per
cycle and uses half of its op slots. The other half serves the decay sweep and the scan ops. A
decay pass needs 256 slots per ``DECAY_INTERVAL`` (at least 4,096 cycles) and a bank gets one scan
op per ``SCAN_INTERVAL`` (at least 128 cycles with four banks). Decay and event ops alternate when
both wait, so events keep at least half of the slots that scans leave. With both intervals at
their minimum the sweep and scans take 256 + 32 of a bank's 2,048 slots in 4,096 cycles at most,
which leaves 1.72 events per cycle over four banks. With three banks each bank receives a third of
an event per cycle, and the sweep and the scans at their minimum intervals (a scan op every 96
cycles) leave 1.28 events per cycle. With the reset values the sweep and scans take about 1% of the
slots.

The peak of two events per cycle is the sum of the four bank rates. Three banks add up to 1.5
events per cycle, so with three banks the peak of two per cycle holds only in the best 16-cycle
window from idle outside a decay pass; inside a pass a 16-cycle window takes about 25 events. The
peak holds as long as the two ports' events of each cycle go to different banks with queue room. The skid buffers (two entries a
port) and the bank queues (four entries a bank) absorb the slots that decay and scans take during
a 16-cycle window. Both ports can therefore accept on each cycle of that window.

Eviction latency
----------------

With no other traffic, ``flush_valid`` rises 6 or 7 cycles after the edge at which the evicting
event was accepted, depending on the bank's slot phase. Nine cycles are allowed, and the two
spare cycles can take a repeater stage on a long bus. The testbench measures the worst eviction
without contention in a run of its own.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - The event or its record
   * - 0
     - Accepted into the west skid buffer.
   * - 1
     - Written into the bank queue over the broadcast bus (up to 200 um). The queue is bypassed
       when empty.
   * - 2 or 3
     - Read slot. The macros capture the set address.
   * - 3 or 4
     - ``rd_q`` with the victim way.
   * - 4 or 5
     - ``wd_q``, and the eviction record in the bank's flush record FIFO.
   * - 5 or 6
     - Transfer register in the east strip, after the bus from the middle band (up to 200 um).
   * - 6 or 7
     - Flush output register. ``flush_valid`` is high from this edge.

Enable and configuration
------------------------

``enable`` starts and stops only the decay sweep and the scan ops. Accepted events are always
tracked, and evictions always produce flush commands, whatever its value. A testbench case with
``enable`` at 0 checks this.

The core works from its own copy of the configuration, which it takes whole from the transfer
register. After any core reset, however short, the core asks for a fresh transfer and keeps its
event ports closed until that transfer has arrived. A core reset can be shorter than one
``ring_clk`` cycle, and the ring domain may then never see it. Only the core knows that its copy
is gone, and the request therefore comes from the core. Its loaded flag, which the reset clears, is
synchronized into the ring domain, and the ring side starts a full transfer whenever it finds the
flag low and its handshake idle.

Reset and initialization
------------------------

Both resets are asynchronous at the pin and are released through a ``dlt_sync`` in their own
domain. Inside, a flop has a synchronous reset or none, because ASAP7 has no scan flop with an
asynchronous reset.

A core reset alone clears the core's control state, empties the queues and FIFOs, and zeros the
status counters. When it ends, each bank runs its reset walk, which writes zeros to all three
macros of each set, one set in each of its 256 write slots. The event ports open when
all banks have finished their walks and the core holds a transferred configuration. The ring domain
keeps its registers throughout.

A ring reset alone returns the configuration registers to their reset values and stops the ring
output. The ring side then sends those values to the core, which stops the sweep and scans because
``enable`` resets to 0. The table and the core's counters are kept. The transfer register itself
is not reset, because the core may be capturing it at that moment. The ring reset also reaches
the core through a synchronizer of its own, which clears the core's acknowledge and blocks any
capture while it lasts. The request and its synchronizer have no defined value until the ring
reset has acted, so without this a core that leaves reset first could take an undefined transfer
word and open its ports with it.

The outcomes at the ports, including the status read during a core reset, are given in
*Deneb-DLT interface*, section Resets alone.

Sizes
-----

Table and flops
~~~~~~~~~~~~~~~

Each bank holds three macros of 256 x 128 bits, 98,304 bits in all, of which 256 x 380 = 97,280
are used. Four banks hold 4,096 pages in 393,216 bits of macro.

The flop count is estimated from the pipeline layout.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Group
     - Per bank
     - Block
   * - Bank queue (4 x 35 bits)
     - 140
     - 560
   * - Issue stage and ``rd_q`` (380 data bits, flags, one-hot line, tag and set)
     - 540
     - 2,160
   * - ``wd_q`` and write enables
     - 395
     - 1,580
   * - Flush record FIFO (4 x 92) and hint FIFO (4 x 28)
     - 490
     - 1,960
   * - Arbiter, phase, walk, sweep and scan state
     - 50
     - 200
   * - Ingress skid buffers
     -
     - 150
   * - East strip transfer registers, queues and output registers
     -
     - 600
   * - Core status counters, crossings and timers
     -
     - 560
   * - Ring node and ring side of the crossings
     -
     - 390
   * - Total
     -
     - about 8,200

At 0.36 um2 for ``SDFHx1_ASAP7_75t_L`` the flops alone take about 3,000 um2, roughly half of the
standard-cell estimate below.

Macro area and die
~~~~~~~~~~~~~~~~~~

The twelve macros take 12 x 16.72 x 84 = 16,854 um2. Let A\ :sub:`std` be the standard-cell area
after scan insertion. The trial synthesis measures it, and the estimate is 6,000 to 7,000 um2.
Cells and macros fill 52% of the core, and the outline is 1.25 times as wide as it is high, so

.. math::

   A_{core} = \frac{A_{std} + 16{,}854\ \mu m^2}{0.52}, \qquad
   W = \sqrt{1.25\,A_{core}}, \qquad H = W / 1.25

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - A\ :sub:`std` (um2)
     - A\ :sub:`core` (um2)
     - W x H (um)
     - Middle band (um)
     - Keep-out x (um)
   * - 6,000
     - 43,950
     - 234.4 x 187.5
     - 19.5
     - 65.6 to 90.6
   * - 7,000
     - 45,873
     - 239.5 x 191.6
     - 23.6
     - 67.3 to 92.3

The figures treat the core and the die as one rectangle. The outline is set from the measured
A\ :sub:`std` at RTL freeze and then stays fixed. The rest of this page uses the upper estimate,
rounded to a die of 240 x 192 um.

Keep-out and the west dirty channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 25 x 25 um keep-out is centred one third of the way in from the west edge and halfway up,
which on the 240 x 192 um die is x 67.5 to 92.5 um and y 83.5 to 108.5 um. It holds no cells or
macros, and M1 to M3 are blocked over it.

The two macro bands are 84 um tall each and leave a middle band of H - 168 um, which is 19.5 to 23.6
um. That is less than the keep-out's 25 um. The keep-out therefore reaches into the rows of both
bands and must lie in a channel between macros. Each macro keeps a 2 um halo, and the channel must
be at least 25 + 2 x 2 = 29 um wide. The west bank's dirty channel is that channel. It is placed
from the keep-out (x 65.5 to 94.5 um), and its two dirty macros stand on either side of it. The
strips take what remains at the two ends.

Floorplan
---------

Each macro has its 267 pins on its west edge on M4. The macros stand upright with their pins
facing a channel. North band macros are placed N or FN, and south band macros S or FS. The north
band holds banks 0 and 1 and is flush with the north core edge. The south band holds banks 2 and 3
and is flush with the south core edge. Within a band the west bank is the lower-numbered one.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Part, west to east
     - x (um)
     - Contents
   * - West strip
     - 0 to 48.8
     - Ingress at the west edge. Ring node, crossings, decay timer and the ``ring_clk`` tree near
       the south edge.
   * - West bank DA, pins east
     - 48.8 to 65.5
     -
   * - West dirty channel, 29 um
     - 65.5 to 94.5
     - West bank's mask ``rd_q``, merge and ``wd_q``. Contains the keep-out.
   * - West bank DB, pins west
     - 94.5 to 111.2
     -
   * - West bank T, pins east
     - 111.2 to 127.9
     -
   * - Tag channel, 20 um
     - 127.9 to 147.9
     - Both banks' tag logic, bank queues and arbiters.
   * - East bank T, pins west
     - 147.9 to 164.7
     -
   * - East bank DA, pins east
     - 164.7 to 181.4
     -
   * - East dirty channel, 22 um
     - 181.4 to 203.4
     - East bank's mask ``rd_q``, merge and ``wd_q``.
   * - East bank DB, pins west
     - 203.4 to 220.1
     -
   * - East strip
     - 220.1 to 240
     - Scan sequencer, transfer registers, flush and hint queues and the output registers.

With the lower estimate of A\ :sub:`std` the west strip shrinks to 46.9 um and the east strip to
16.2 um, while the channels keep their widths.

The middle band between the macro bands carries the bank queues' broadcast bus eastward, the
bank record FIFOs, the record buses to the east strip and the configuration. Over the keep-out and
over the macros these buses cross on M4 to M7. M6 is the only horizontal signal layer over a macro,
because the macros block M1 to M4 and M8 belongs to the supply. The hop from the tag channel to a
dirty channel is about 55 to 58 um across and up to about 40 um along the channel, about 100 um in
all.

The north edge above the east strip stays free of pins and macros, and the hint output flops are
placed at the north-east corner, ready for the ECO to move the hint pins there.

Pins are placed by script from the data flow. Events and ``clk`` enter on the west edge near the
middle band, flush commands leave on the east edge near the middle band, hints leave at the north
end of the east edge, and the ring and scan ports sit on the south edge within the west strip. The
full list is in *Deneb-DLT integration*, section Pin edges.

Signals route on M1 to M7. The supply uses M1 and M2 rails, M5 and M6 straps that reach the macros'
M4 supply pins, M7 straps at the pitch of the mesh above, and a mesh on M8 and M9 that carries no
signals and holds the block's supply pins. The grid and its drop are given under `Static IR drop`_.

Clocking
--------

``clk`` enters on the west edge and drives one tree over the whole core. The plan below sets the
tree's structure and its targets. ``flow/dlt/clock.tcl`` builds it, and
``flow/scripts/scan_reorder.tcl`` orders the scan chains on it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Plan
   * - Root and trunk
     - A ``BUFx16f`` beside the ``clk`` pin drives the trunk to the tree's root buffer at the
       middle of the registers. The port's driver then sees only a short wire. The clock slew
       repair of the tree stage can size it up, and it is a ``BUFx24`` in the final blocks of
       releases 1.1 and 1.2.
   * - Register tree
     - The tree builder builds one tree over all 7,815 ``clk`` registers, with every clock gate
       taken off the net first, so that there are no gate subtrees to balance against the
       ungated registers. Buffers are ``BUFx4``, ``BUFx8`` and ``BUFx12``, and no dummy loads are
       added, because the leaves are rebuilt afterwards. The tree has up to seven buffer levels
       between the root buffer and the leaf drivers, and fewer where registers are sparse.
   * - Clock gates
     - Each register clock gate is copied at the leaves. The registers under each net above
       the leaves are grouped by their gate and split by location into leaves of at most 16
       registers. A gated leaf is driven by a copy of its gate (``ICGx1`` to ``ICGx5``, with the
       same enable and test enable), placed at the median of its registers, and an ungated leaf
       by a leaf buffer. Both hang on the same net, so gated and ungated registers sit at the
       same depth. The tree above the leaves takes the clock on every cycle. Larger leaves do
       not pay for that, because the placer interleaves the registers of neighboring gates:
       at most 32 registers a leaf still left 685 of the 846 gates and lowered the estimated
       clock power by 2%, and a gate at the root of its own subtree for the nine gates of 200
       registers or more lowered it by 15% but spread the registers over 112 ps (runs cts-19
       and cts-21, estimates on the placed block with every gate enabled a fifth of the
       time). Before the leaves are balanced, every clock buffer and gate whose sinks see more
       than 50 ps of slew at SS on estimated wires is sized up, 20 ps inside the flow's 70 ps
       limit at SS, which keeps TT below sign-off's 60 ps. A leaf's slew therefore limits its
       size ahead of its arrival.
   * - Balancing
     - A leaf more than 8 ps from the register mean at SS moves to the tree net whose arrival
       brings it nearest the mean, within 40 um of one of that net's loads and 30 um of its
       driver, so that the new wire stays short once routed. Each leaf driver is then sized to
       the size that brings its leaf nearest the mean, measured rather than assumed. A leaf
       still more than 12 ps early, which hangs two levels higher than its neighbors, gets a
       ``BUFx4`` ahead of its driver, and a second one if it is still that early.
   * - Macros
     - Each macro is clocked through a clock gate of its own in ``dlt_sram``, enabled by the
       macro's chip enable. The gate is taken off the tree before it is built, placed beside the
       macro's clock pin, and fed by a buffer at a tree net whose arrival puts the pin 40 ps
       ahead of the registers at FF.
   * - Layers and rules
     - Clock wires are estimated on M5 while the tree is built, and clock nets are routed on M4
       and above. No non-default rule is applied, because repair after the tree stops with
       ODB-0445 on nets that carry one.
   * - Scan order
     - Once the tree is built, each chain is reordered between its fixed head and tail, so
       that consecutive flops share a leaf wherever they can and otherwise part as low in the
       tree as they can. The chain list for the scan shift simulation follows the new order.
   * - ``ring_clk``
     - A separate small tree in the west strip, over about 390 flops.

The skew target follows from the hold budget of a direct connection between two flops, such as
a scan hop. At FF a scan flop's clock-to-output is 31 ps, its scan input needs up to 5 ps of
hold, and the hold uncertainty is 8 ps, so such a connection absorbs 18 ps of capture clock
arriving late before it needs a delay cell. The tree's delays at FF are about 0.53 of those at
SS, so the target is 35 ps of register skew at SS (18 ps at FF). The quotient is 34 ps, rounded
to 35 ps. The skew is taken as the spread of the registers' late arrivals at SS with OCV.
The target measures the tree and leaves OCV out of the hop's budget. A hop between flops whose clock paths part high in the tree also loses 5% of the
insertion below the parting point on each side, and hold repair with OCV buffers those hops.
The chains are stitched by location at placement, before the tree regroups the registers into
leaves by gate, so in release 1.1 only 62% of the hops shared a leaf and 1,849 of the 2,281 hold
buffers sat on scan inputs. The tree stage therefore reorders each chain by leaf. The members,
the head and the tail of every chain stay as stitched, and the chain's flops are sorted by a
depth-first walk of the tree and then by location within a leaf.

The tree stage balances on wires estimated at placement, and routing then moves each register by
a few picoseconds either way. With the same tree, the routed spread was 51.3 ps in run signoff-8
and 54.4 ps in run signoff-10, set in both by a few leaves at each end. The routed repair
therefore trims the early end on its extracted wires: each leaf whose earliest register lies
more than 46 ps before the latest register gets a ``BUFx2`` ahead of its driver, at the driver's
place, which delays its registers by 22 to 32 ps. A buffer is kept only where the leaf's
registers then lie between that bound and 3 ps before the latest register, and where the paths
that they launch keep the repair's 35 ps setup margin after the delay. The 46 ps leaves room
under release 1.2's 51.4 ps for the routed repair's new routes, which moved register arrivals by
up to 4.5 ps in run signoff-10. The core configuration copy keeps its clock, since the metal
revision's hint gate starts there (section Metal revision).

The insertion target follows from OCV. Each launch and capture path carries 5% on the part of
the tree that it does not share with the other. Sign-off removes the pessimism on the shared
part, so a pair of registers that part at the root loses a tenth of the insertion below the
trunk plus a tenth of the skew. Release 1.0 had a mean insertion of 390 ps at SS, about 70 ps of
it in the trunk, and lost up to 42 ps that way. The target is 340 ps mean at SS, so that with
the skew target no pair loses more than 30 ps.

The macros need 50 ps of hold on their inputs, and at FF a register's clock-to-output is only
about 30 ps. With the 8 ps hold uncertainty and the 10% derate of the macros' typical view, the
inputs would be about 33 ps short with aligned clocks. The 40 ps lead at FF covers that without
delay cells on the 1,656 macro input pins. In release 1.0 the macro's buffer sat at its tap and
drove up to 100 um of wire into the 25 fF pin. That wire's delay does not shrink at FF, the lead
was gone there, and 3,565 of the 5,714 hold buffers stood on macro inputs. The lead is about 80
ps at SS, which the paths into the macros can spare (118 ps of setup slack at 40 ps in release
1.0). It gives the same time to the read path in the first half of the merge loop, which the
budget below does not count.

Each macro takes its Liberty clock energy (2.69 pJ a cycle) on every edge at its clock pin,
whatever its chip enable, so in release 1.1 the twelve macros drew 32.3 mW on idle cycles as
much as on accesses. In the workload run of sign-off (run signoff-5), ``ce_in`` was high on 36%
of the cycles at a tag macro and on 22 to 24% at a dirty macro. A read that forwards the previous
result skips the macros, which is why a dirty macro is enabled less often than a bank takes an
operation. ``dlt_sram`` therefore clocks its macro through a ``dlt_clock_gate`` whose enable is
the macro's chip enable (``ce``) and whose test enable is ``scan_en``. Without ``ce_in`` the
macro neither reads nor writes and its output holds, so stopping its clock changes no function.
The enable is decoded in the bank from registers of the cycle before the edge: the event
queue's valid, the registered forwarding flag and the slot's registered enables. The gate checks
it at its own clock pin, which leads the registers by the macro lead plus the gate's delay, so
the flow and sign-off time it as a clock gating setup check against that earlier edge. From the
first clock edge under reset the slot's enables and the queue's valid are low, so no macro is
clocked after that edge until the reset walk starts, and the walk's writes enable their own
clocks. Before that edge the enables are unknown, which harms nothing, because the walk writes
every set. In shift mode the gates are open and the macros are clocked on every shift and
capture cycle with enables from shifting flops, as in release 1.1, so a scan test overwrites
the tables. A core reset must follow any scan test, so that the reset walk clears them. The gate's own delay is about 30 ps at FF, so it is placed beside the pin and fed
by a buffer at the tap, and the taps are searched over 250 um.

Port registers must stay within 50 ps of the register mean at every corner, which a tree within
the skew target meets by itself. The tree stage still moves a port register that ends up more
than 30 ps from the mean to a nearby tree net, and gives those that no nearby net brings within
30 ps a clock buffer of their own. Only ungated port registers are moved or buffered. For a gated
one the gate's copy moves instead, because the register must stay behind its gate. Scan chains
start and end on ungated flops, because the chain ends are port registers through the scan
ports, and no chain ends on a synchronizer's first stage. The reorder keeps both ends, and the
floorplan check's chain rules check them on every block.

Port flops sit at their edges. The event input flops and the flush output flops therefore already
meet the ECO's 500 ps budgets in the base, and the ECO need not move them. The ECO revision keeps
the tree exactly as built, including every gate copy.

``dlt_clock_gate`` instances gate the bank queue entries, ``rd_q``, ``wd_q``, the record FIFOs, the
east strip's transfer registers, the flush and hint queues and the twelve macros. They are instantiated in the RTL
for each gated group, and synthesis infers none, because the kit's inferred gate ties its test
enable low and would break the shift. The gate copies at the leaves are made by the tree stage on
the placed netlist and leave the RTL unchanged. Equivalence, the gate-level simulation and the
scan shift simulation run on the final netlist with the copies.

Setup is closed at SS (0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty, and hold at SS and
FF with 8 ps. The macros have only a typical timing view. Their arcs carry a 10% derate, and any
figure that rests on them is an estimate.

Merge loop timing
-----------------

Both halves of the loop must close at SS with margin. The tables give the budget at SS in ps
against the 1,000 ps period. Each half has two branches that run side by side, and the longer one
sets the half. OCV is 5% of the cell delays and of the clock path that the two ends do not share.
The trial placement replaces these estimates with measured paths, and this specification keeps the
budget until then.

First half, from the macro clock at t to ``rd_q`` at t+1:

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Step
     - Hit-way branch
     - Victim branch
   * - SRAM clock-to-output, 218 ps with the 10% derate
     - 240
     - 240
   * - Read bus into the channel logic
     - 30
     - 30
   * - Forwarding mux, select already registered
     - 35
     - 35
   * - Four 18-bit tag compares with valid
     - 125
     -
   * - Victim choice, six pairwise compares of {invalid, write counter, read counter} and the
       priority pick
     -
     - 200
   * - Way encoding
     - 30
     - 30
   * - ``rd_q`` setup
     - 40
     - 40
   * - OCV, 5%
     - 25
     - 30
   * - Setup uncertainty
     - 30
     - 30
   * - Total
     - 555
     - 635

The first half needs 635 ps, which leaves 365 ps of slack.

Second half, from ``rd_q`` at t+1 to ``wd_q`` at t+2:

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Step
     - Mask branch
     - Counter branch
   * - ``rd_q`` clock-to-output
     - 70
     - 70
   * - Hit-way and victim select
     - 40
     - 40
   * - Hop from the tag channel to the dirty channel, about 100 um, repeated
     - 100
     -
   * - Select fanout to 256 mask bits
     - 90
     -
   * - Line-bit merge or snapshot clear
     - 60
     -
   * - Counter increment, saturation or halving, and entry mux
     -
     - 150
   * - ``wd_q`` setup
     - 40
     - 40
   * - OCV, 5%
     - 35
     - 30
   * - Setup uncertainty
     - 30
     - 30
   * - Total
     - 465
     - 360

The second half needs 465 ps, which leaves 535 ps of slack. The counters sit in the tag channel
beside the tag macros, so their update runs alongside the hop and does not add to it.

Modes and scan
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 24 24 38

   * - Mode
     - ``clk``
     - ``ring_clk``
     - ``scan_en``
   * - ``func``
     - 1.0 GHz
     - 100 MHz
     - 0
   * - ``shift``
     - 100 MHz
     - 100 MHz
     - 1

Full scan covers both domains. Chains are stitched after placement and kept within one clock
domain, and no lockup latches are needed. The ring domain fills one chain and the core shares the
other 15 of the 16 chains on the scan ports, about 500 flops each. The test enable of each clock
gate is ``scan_en``, which opens the gates during the shift.

The scan shift simulation runs the final netlist in Icarus Verilog with the kit's cell models
against the chain list of the tree stage. Each chain is fed from one maximal-length sequence of
degree 16, at an offset that gives every flop of the block its own phase. Once a chain has shifted
for exactly its length, the ``QN`` of every listed flop is compared with its own bit on 17
consecutive cycles, one more than the longest run of equal bits in the sequence. A flop at any
other position of any chain, a stuck flop and an unknown value therefore all fail, and so does a
listed flop that the netlist lacks. The same run checks each chain's length at ``scan_out``.

Sign-off's shift constraints hold ``scan_en`` at 1 by case analysis. OpenSTA passes no clock edge
through a clock gate whose enable is held at 1, so the flops behind the gates get no shift timing
in that run. The flow's constraints leave ``scan_en`` free, and those paths still get hold
repair. To close the gap, sign-off of both revisions includes a post-route shift timing run with
``scan_en`` free and extracted parasitics at SS and FF. That run must fail on any setup or hold
violation and on any scan flop that has no clock.

Spare cells
-----------

The base carries spare cells, so that a functional fix found after tape-out can be wired on the
metal layers alone. The spares stand in groups among the logic. Every logic cell has a complete
group within 30 um and a spare flop within 60 um, both measured as Manhattan distance to the
farthest cell concerned. ``flow/scripts/spares.tcl`` adds the groups in the placement stage,
right after global placement and ahead of scan stitching, and ``flow/dlt/spares.tcl`` holds the
contents and distances that it uses. ``make spare-spread`` checks the placed block, and with
``DLT_ODB`` set it checks any later database, such as the final one.

Groups
~~~~~~

Each group holds the fifteen cells below, all LVT and all from the cells that the flow may use,
so the ``xp`` and ``x1p`` sizes are not among them. The kit has no mux cell, so the mux is an
``AO22x1`` with one of the group's inverters on its select. Each kind is the smallest size that
the flow allows, because a fix drives a local net within the group's reach. The buffers are the
exception, since they must repeat a wire across the core.

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 10 48

   * - Kind
     - Cell
     - Count
     - Inputs tied
     - Use
   * - ``inv``
     - ``INVx1_ASAP7_75t_L``
     - 2
     - low
     - Polarity of a new term, the select of the mux, the inverted zero test below
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_L``
     - 2
     - high
     - Product terms, the combining gate of a zero test
   * - ``and2``
     - ``AND2x2_ASAP7_75t_L``
     - 2
     - high
     - Gating a register output with an enable
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_L``
     - 1
     - low
     - Sum terms, a clear or a hold condition
   * - ``nor3``
     - ``NOR3x1_ASAP7_75t_L``
     - 1
     - low
     - Zero test of three bits, or a second NOR2 with one input left tied
   * - ``aoi21``
     - ``AOI21x1_ASAP7_75t_L``
     - 1
     - low
     - Set or clear term on a state bit in one stage
   * - ``oai21``
     - ``OAI21x1_ASAP7_75t_L``
     - 1
     - low
     - Condition with an override in one stage
   * - ``mux``
     - ``AO22x1_ASAP7_75t_L``
     - 1
     - low
     - 2-input mux
   * - ``buf``
     - ``BUFx4_ASAP7_75t_L``
     - 2
     - low
     - Repeaters for a long wire, see `Spacing`_
   * - ``tielo``, ``tiehi``
     - ``TIELOx1_ASAP7_75t_L``, ``TIEHIx1_ASAP7_75t_L``
     - 1 each
     -
     - Drive the tied inputs, and give a fix its constants
   * - ``flop``
     - ``DFFHQNx1_ASAP7_75t_L``
     - 1, in some groups
     - low
     - A new state bit or a retimed signal, see `Spare flops`_

A cell is named ``spare_<group>_<kind>_<n>`` and the tie nets ``spare_<group>_low`` and
``spare_<group>_high``. Every input is tied to a tie cell of its own group. The inputs of NAND2 and
AND2 are tied high and all others low. That is the level at which an input does not control its
gate, or for the AOI, OAI and mux cells its first-stage OR term, so a fix can use fewer inputs
than the cell has and leave the others tied. A NOR3 with one input left low is a NOR2, and an
AO22 with one term left low is an AND2. Every output rests at a constant.

One fix is already foreseen. It stops a bank's hint pushes while the 6-bit hot threshold
(``THRESHOLDS[13:8]``) is 0. It needs two NOR3, a NAND2 and an inverter for the threshold test,
and four 2-input AND gates that gate the bank's four ``hint_push`` bits with its result. Two groups
together hold two NOR3, four NAND2, four inverters and four AND2, so the two groups nearest a
bank's hint logic can take its fix. On the first tree built with spares, the two groups nearest
the centre of a bank's hint FIFO lay within the distances below.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Bank
     - Hint FIFO centre (um)
     - Nearest group (um)
     - Second group (um)
   * - 0
     - (78.0, 109.4)
     - 12.5
     - 29.3
   * - 1
     - (124.6, 102.4)
     - 14.8
     - 20.3
   * - 2
     - (93.5, 87.5)
     - 17.4
     - 24.3
   * - 3
     - (157.7, 95.3)
     - 10.9
     - 22.7

Count
~~~~~

A group holds 15 cells, and some of the groups among the logic hold a flop as well, as many as
the flop reach needs. The groups added for the empty spots of the rows (section Spacing) get no
flop. A flop is a clock sink, and in run signoff-9, where those groups could take flops too, a
flop at the south edge and three at the east edge widened the tree builder's sink region, which
gave the tree another level of 64 ``BUFx12`` and raised the clock network's power from 5.36 to
5.77 mW. In run signoff-10 the placement has 45 groups for the logic and 11 for the empty spots,
with 14 flops, which makes 854 cells, or 2.2% of the about 39,700 logic cells. The table applies
the rule for the logic alone to the placed block of the run without spares, which is why its
count for 30 um differs a little from the run's. Its flop column takes a flop reach of twice the
group reach, which is the block's 60 um at 30 um. The reach of 30 um is the shortest that keeps
the spares for the logic under 2% of the logic cells, and the empty spots add about 0.4% on top.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 18 18 20

   * - Reach (um)
     - Groups
     - Flops
     - Spare cells
     - Share of logic
     - Wire of one inserted gate at SS (ps)
   * - 20
     - 111
     - 31
     - 1,696
     - 4.3%
     - 31
   * - 25
     - 68
     - 20
     - 1,040
     - 2.6%
     - 40
   * - 30
     - 48
     - 14
     - 734
     - 1.8%
     - 49
   * - 35
     - 41
     - 11
     - 626
     - 1.6%
     - 59
   * - 40
     - 34
     - 9
     - 519
     - 1.3%
     - 68

Spacing
~~~~~~~

A fix that inserts a spare gate cuts an existing net near its load, runs it to the group, and
runs the spare's output back. Both wires are up to one reach long and run on M2 and M3. The
platform's RC values give M2 46.2 ohm/um and 0.185 fF/um and M3 36.3 ohm/um and 0.154 fF/um,
about 41 ohm/um and 0.17 fF/um together. An x1 gate at SS (``NAND2x1_ASAP7_75t_L``, 20 ps input
slew) slows by 5.1 ps/fF rising and 3.3 ps/fF falling, 4.2 ps/fF on average. A wire of L um
therefore adds

.. math::

   t = 4.2\ \mathrm{ps/fF} \cdot 0.17\,L + \tfrac{1}{2} \cdot 41 \cdot 0.17\,L^2\ \mathrm{fs}

which is 21.4 + 3.2 = 24.6 ps at 30 um, and both wires of an inserted gate add 49 ps. With the
spare's own delay of about 20 ps, an inserted gate costs about 70 ps of setup at SS. On the tree
stage of the first run with spares, 90% of the register data inputs (scan inputs and scan
enables left out) had at least 100 ps of setup slack at SS, and 99% at least 50 ps. A fix of one
gate therefore fits on most paths without other changes. Hold is not at risk, because the detour
only adds delay, about half as much at FF as at SS.

Cells added after global placement must lie in reach as well: repair buffers, hold buffers and
the tree's buffers go where the placer finds room, which can be a part of the rows that held no
logic at global placement, such as a halo's edge or a strip between macros. In run signoff-8,
whose groups covered only the placed logic, two repair buffers of the global-route repair lay
32.1 um from their nearest group. The groups therefore also cover every spot of the rows on a
5 um grid (``spare_grid``), after the logic is covered, so that any cell placed later in the rows
has a group within reach, whatever stage adds it.

The groups are placed 4 um inside the reach, which covers the group's own size and its
legalization. A group is laid out in rows of 2.5 um and moved by up to 5 um to a spot where the
cut rows hold it whole, so that no group straddles a macro halo or the keep-out. Cells that
global placement leaves over a macro until legalization are not taken as places. In run
signoff-10 the placement moved 5 groups by 0.92 um at most, and on the final block every logic
cell lies within 28.1 um of a complete group, 1.9 um inside the reach, and the widest group
spans 3.6 um between its farthest cells.

The buffers serve a wire across the core, which is 244 x 195 um, up to about 440 um Manhattan. A
``BUFx4`` adds 1.1 ps/fF at SS, and with 33 ps of its own, a repeater every 60 um on M2 and M3
(10.2 fF of wire and 0.5 fF of the next input) costs about 57 ps a stage, close to the 1 ps/um
that `Merge loop timing`_ allows a repeated hop. Its output slews at about 40 ps. Every group has
another within 50 um, so such a wire finds a buffer in every stage, and the whole crossing takes
about 420 ps. A ``BUFx8`` would save about 5 ps a stage but loads the stage before with 0.82 fF
instead of 0.53 fF.

Spare flops
~~~~~~~~~~~

A spare flop is clocked from a leaf of the ``clk`` tree. Its clock pin sits on ``clk`` when the
tree is built, and the tree builder takes it as an ungated register. A flop whose clock is tied
costs nothing, but a fix could use it only by adding a sink to the tree, which the frozen tree of
the ECO does not allow. A flop on a leaf is clocked on every cycle, and so it costs power.

``DFFHQNx1_ASAP7_75t_L`` takes 0.608 fJ from its clock pin on each edge pair at TT with a 20 ps
clock slew, ``D`` low and ``QN`` high, in each of the Liberty's ``VDD`` and ``VSS`` tables, and
OpenSTA adds the two to 1.24 uW at 1.0 GHz. Its 0.49 fF pin and about 0.5 fF of leaf wire add
0.49 uW of switching in the leaf driver. A spare flop thus costs about 1.7 uW. The clock network
may grow by at most 1% of its 5.47 mW, 55 uW for all spares together, and a flop in each of 45
groups would take 77 uW. The flops are therefore placed by a second covering of the logic, with
a reach of 60 um over the group places, which gives 14 flops and about 24 uW. A flop drives and
is driven over a whole cycle, so its longer reach costs two hops of about 55 ps each at SS, which
the cycle can take.

On the first tree built with spares, OpenSTA put 17.4 uW at TT in the 14 spare flops' clock pins
and 4.9 uW in the leaf drivers for their load, 22.3 uW together. Sign-off counts the first part
as sequential power, so its clock figure sees about 5 uW of them. The tree as a whole is built
again on any change of the placement, and in the same estimate it came out 40 uW above the tree
without spares, most of which is that variation and not the spares' load. The spare flops'
clock arrivals at SS lay between 355 and 377 ps, inside the spread of the other registers, so
they do not set the register skew.

Repair, scan and checks
~~~~~~~~~~~~~~~~~~~~~~~

Every spare except the flop is ``dont_touch``, and so are the tie nets, so that repair neither
resizes nor removes a spare nor buffers a tie net for its fanout. The flop stays free, because
the tree builder stops with ODB-0370 on a ``dont_touch`` register. ``global_connect`` skips
``dont_touch`` cells, so the script connects the supplies first. No step of the flow removes an
unloaded spare, and ``make spare-spread`` finds all of them complete on the placed block and on
the tree stage's database.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Subject
     - Treatment of the spares
   * - Scan
     - The spares are added before the chains are stitched. ``DFFHQNx1`` has no scan input and the
       stitching takes only ``SDFH`` flops, so no spare joins a chain. A fix that uses a spare flop
       adds a flop outside the chains, whose faults the scan test then misses.
   * - Equivalence
     - A spare drives nothing, so it is no compare point, and sign-off needs no entry for it.
   * - Four-state run
     - ``make four-state`` runs on the synthesized netlist, which has no spares. On the final
       netlist the spares reach no port, and the spare flop is unknown only until its first clock
       edge, after which ``QN`` stays high.
   * - Vt
     - LVT, the flow's first Vt, so that a fix is as fast as the logic around it. The Vt is an
       implant layer and cannot change after tape-out. The spares add no SLVT cells, and the SLVT
       share of the tree stage's instances is 10.4% with them and 10.6% without.
   * - Power
     - The spare gates do not switch and add only their leakage. OpenSTA's vectorless estimate
       takes the tie nets as switching and gives the spare gates and ties 53 uW at TT. With the
       workload's activity the tie nets are constant.

``make spare-spread`` counts as logic every placed core cell except the spares, ties, taps, fill
and clock cells. Clock cells are the clock gates and the cells that drive a clock net. A fix never
rewires the frozen tree, and the registers that the clock cells drive are counted themselves. A
group is complete when it holds every kind in its count, each cell placed, each input on its own
group's tie at the level above, and each cell other than the flop ``dont_touch``. A spare flop
must have its data input on its group's low tie and its clock on ``clk`` or on a clock net. The
check prints the count, the mix, the groups, the widest group and the worst distances, and ends on
a PASS or FAIL line. It fails on a logic cell without a complete group within 30 um or a spare flop
within 60 um, on a faulty group, and on a database it cannot read. ``tests/spares/run_broken``
removes the group nearest the south-west corner of the core from a copy and expects the check to
fail.

Using a spare
~~~~~~~~~~~~~

An ECO that uses a spare first clears ``dont_touch`` on the cell and on its tie nets, since odb
refuses to connect to or disconnect from a ``dont_touch`` net (ODB-0372 and ODB-0373). It then
moves the inputs that the fix needs from the tie to their nets and connects the output. The cell
keeps its place, so the base layers stay as they are. A spare flop is already a sink of the tree,
so using it adds no clock cell and no sink.

Static IR drop
--------------

The static drop must stay within 3% of 0.7 V, which is 21 mV on each rail, with 5 mW in each
macro at full activity. The drops in this section are estimates, except those of the sign-off
run under `Sign-off result`_.

The macros draw 12 x 5 mW / 0.7 V = 85.7 mA on each rail. The logic is taken at 25 mW (half a
microwatt per cell at 1.0 GHz) until the power run gives its figure. That adds 35.7 mA, and each
rail carries about 121 mA. Spread over the 244.35 x 195.48 um die, that is 2.5 uA/um2. A macro
draws 5.1 uA/um2 over its area, and the layers below M8 are estimated at that density. The mesh
is estimated at 4 uA/um2, the average over a pod of two macros and their channel.

Grid
~~~~

The grid is built in the floorplan stage, and the figures below are read from the floorplan
database. The sheet resistances come from the ASAP7 platform's OpenRCX extraction rules, as the
resistance per micron at minimum width times that width. The technology LEF carries no sheet
resistance.

.. list-table::
   :header-rows: 1
   :widths: 14 18 20 48

   * - Layer
     - Sheet resistance (ohm/sq)
     - Use
     - Geometry per net
   * - M1
     - 0.56
     - Rails
     - 0.018 um wide, one every 0.54 um
   * - M2
     - 0.53
     - Rails over the M1 rails
     - 0.018 um wide, one every 0.54 um
   * - M5
     - 0.46
     - Straps
     - 0.12 um wide, 2.16 um pitch, and 2.7 um pitch over the macros
   * - M6
     - 0.38
     - Straps
     - 0.288 um wide, 4.32 um pitch
   * - M7
     - 0.40
     - Straps
     - 0.544 um wide, 10.8 um pitch
   * - M8, M9
     - 0.34, 0.36
     - Mesh
     - 1.6 um wide, 10.8 um pitch

The straps above M5 lie at the following positions, counting k from 0. The M9 straps are the
block's supply pins and are listed in *Deneb-DLT integration*, section Supply.

.. list-table::
   :header-rows: 1
   :widths: 12 16 26 26 20

   * - Layer
     - Direction
     - ``VDD`` (um)
     - ``VSS`` (um)
     - Straps per net
   * - M6
     - Horizontal
     - y = 4.137 + 4.32k
     - y = 3.753 + 4.32k
     - 44
   * - M7
     - Vertical
     - x = 6.328 + 10.8k
     - x = 5.24 + 10.8k
     - 22
   * - M8
     - Horizontal
     - y = 8.44 + 10.8k
     - y = 5.24 + 10.8k
     - 18

Vias take the per-cut resistances of the platform's RC settings and the cut counts in the
database.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Via
     - Cuts per crossing
     - Ohm per cut
     - Crossing
   * - V2, V3, V4
     - 3, 2, 2
     - 17.2, 17.2, 11.8
     - M2 rail to M5 strap, about 20 ohm for the stack
   * - V4
     - 2
     - 11.8
     - Macro M4 pin to M5 strap
   * - V5
     - 2
     - 11.8
     - M5 to M6
   * - V6
     - 28
     - 8.2
     - M6 to M7
   * - V7
     - 147
     - 8.2
     - M7 to M8
   * - V8
     - 196
     - 6.3
     - M8 to M9

Feed points
~~~~~~~~~~~

The block is fed from the chip grid at assumed bump positions, one bump for each rail every 50 um
in x and in y, given in *Deneb-DLT integration*, section Supply. A bump's current enters the mesh
on every M9 strap of its rail under the bump's 16 um pad, at two points 5 um to either side of
the bump centre in y. At the 10.8 um strap pitch every pad holds one or two straps of its rail.
On each rail, the eight bumps at x = 58 and 208 um (``VDD``) or x = 33 and 183 um (``VSS``) have
two straps and four feed points, and the other twelve have one strap and two feed points. All
forty bumps feed the block, with 56 feed points on each rail and 112 in all for the sign-off ir
run. ``flow/scripts/power_sources.tcl`` writes them from the floorplan database.

Drop estimates
~~~~~~~~~~~~~~

A strap of resistance r per micron, loaded evenly with j per micron and fed at both ends a length
L apart, drops j r L\ :sup:`2` / 8 at its middle. An M6 strap between two M7 straps carries
5.1 uA/um2 x 4.32 um = 22.0 uA/um over 10.8 um at 1.32 ohm/um, which gives 0.42 mV. An M5 strap
over a macro carries 5.1 uA/um2 x 2.7 um = 13.8 uA/um over 4.32 um at 3.83 ohm/um, which gives
0.12 mV. The macros' M4 pins run on for up to 4.7 um past the last M5 strap over a macro and drop
0.2 mV at their ends. The vias from M4 to M7 add 0.5 mV at macro density, most of it in the
two-cut V5 vias, which carry 60 uA each. In the logic, where M5 has a 2.16 um pitch, the same
path comes to 0.7 mV at 4 uA/um2, more than three times the logic's average density on the
present allowance.

An M7 strap between two M8 straps carries 5.1 uA/um2 x 10.8 um = 55 uA/um over 10.8 um at
0.735 ohm/um, which gives 0.59 mV. Each V7 array carries 0.60 mA and each V8 array 0.47 mA, which
add 0.05 mV together.

An M1 rail carries 4 uA/um2 x 0.54 um = 2.2 uA/um over 2.16 um between two M5 straps at
31 ohm/um, which gives 0.04 mV. The stack up to M5 adds 0.09 mV for the 4.7 uA that it takes to
each strap. The M2 rail over the M1 rail is left out, so this is an upper bound.

The M8 and M9 mesh acts as a sheet of 0.35 x 10.8 / 1.6 = 2.4 ohm/sq for each net. Each bump
feeds a 50 x 50 um cell, which is taken as a disc of radius R = 28 um fed at the pad's radius
a = 8 um. The drop to the edge of the cell is

.. math::

   \Delta V = R_s J \left( \frac{R^2}{2} \ln\frac{R}{a} - \frac{R^2 - a^2}{4} \right)

which gives 3.0 mV at 4 uA/um2. Under a pad with one strap, each of the two feed points carries
5 mA, and the crowding around it, from the 0.8 um half-width of a strap out to 5 um, adds
:math:`R_s I \ln(5/0.8) / 2\pi`, which is 3.4 mV. Under a pad with two straps the four points
carry 2.5 mA each and add 1.7 mV. The table takes the pads with one strap.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part of the path
     - Estimate (mV)
     - Budget (mV)
     - Budget (%)
   * - Feed points on the chip grid's connections
     - 3.4
     - 5
     - 0.71
   * - M8 and M9 mesh between bumps
     - 3.0
     - 5
     - 0.71
   * - M7 straps, with V7 and V8
     - 0.6
     - 2
     - 0.29
   * - M5 and M6 straps, with V4 to V6 and the macro pins
     - 1.2
     - 2
     - 0.29
   * - M1 rails, with the stacks up to M5
     - 0.1
     - 0.5
     - 0.07
   * - Reserve
     -
     - 6.5
     - 0.93
   * - Total
     - 8.5
     - 21
     - 3.0

The estimates add up to 8.5 mV before rounding, which leaves 12.5 mV of the 21 mV limit. Each
line of the budget is set well above its estimate, and 6.5 mV is kept in reserve for the logic
power, which is still an allowance, and for the bump positions, which are assumed. The worst
points of the layers do not coincide, so the sum is an upper bound. The drop of the chip grid
above the feed points belongs to the chip's share of the limit and is not in these 21 mV.

The mesh reaches close to the north and east core edges, at 192.24 and 241.11 um. The last M8
straps lie at y = 192.04 um (``VDD``) and 188.84 um (``VSS``), and the last M9 straps lie 5.9
and 9.1 um from the east edge. In the north, M7 runs on for about 0.8 um past the last M8
strap. In the east strip, M6 runs on for up to 7.0 um past the last M7 strap and drops 0.6 mV
at its end at 4 uA/um2. That is 0.1 mV more than the M6 figure above, and the table does not
include it.

Sign-off result
~~~~~~~~~~~~~~~

Sign-off run signoff-2 measured the drop on the routed block of commit 2f47686, which carries
this grid. Its feed points were still the set made for the older grid with M7 to M9 at a
21.6 um pitch, 32 on ``VDD`` and 24 on ``VSS``. They lie on every second M9 strap of this grid,
and the twelve bumps at x = 108 um (``VDD``) and at x = 83 and 233 um (``VSS``) feed nothing in
that set. The ir check was then run again on the same block with the 112 feed points described
above (run signoff-2 ir rerun). The power check of both runs puts 102.2 mW in the block at TT,
93.9 mW of it in the twelve macros, where the estimates above assume 85 mW with 60 mW in the
macros.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - Run
     - Feed points
     - ``VDD`` drop
     - ``VSS`` drop
   * - signoff-2
     - 32 and 24
     - 2.56% (17.9 mV)
     - 1.92% (13.4 mV)
   * - signoff-2 ir rerun
     - 56 and 56
     - 1.34% (9.37 mV)
     - 1.06% (7.42 mV)

Both runs pass the 3% limit on both rails. In signoff-2 the worst ``VDD`` point is at the dirty
macro of bank 2, near (104.3, 45.3) um, between two of the unfed bumps at x = 108 um, whose
neighbours feed about twice the area. With R = 40 um the formulas above give about 8.5 mV in the
mesh and 6.9 mV at each of the neighbours' feed points, about 17 mV in all near those bumps.

With every bump fed, the worst ``VDD`` point moves to the tag macro of bank 2, near
(121.1, 45.3) um, and the worst ``VSS`` point lies at the dirty macro of bank 2, near
(104.3, 45.3) um. The measured 9.37 mV on ``VDD`` is close to the 8.5 mV estimate, although the
macros draw more in the power check than the estimates assume.

ECO revision
------------

After the base signs off, the ECO runs as a script on its routed database and makes three changes.

* The event input delay rises from 400 to 500 ps.
* The flush output delay rises from 420 to 500 ps.
* The hint pins move to the east half of the north edge, above the east strip.

The clock tree is frozen. No clock cell is added, resized or moved, and the port flops stay on
their leaves. At most 3% of instances (about 1,500) may be added or moved, and the macros, the
keep-out and the other pins stay in place. The base is built to need little. Its port flops
already sit at the edges, and the hint output flops already sit at the north-east corner. The moved
hint pins need only short new routes. The ECO has a separate sign-off configuration with the
same limits and a table of what must stay frozen. The locked 400 and 420 ps budgets bind first,
and a script of the project checks the 500 ps values in the ECO's constraints.

The ECO needs no RTL or test change. The base's event inputs keep about 135 ps and its flush
outputs about 220 ps at the 500 ps budgets (run eco-3), so the ECO script repairs nothing, moves
only the 30 hint pins and routes their nets again. The hint pins land on M5 above their output
flops.

Metal revision
--------------

The third revision, ``dlt_metal``, carries one functional change for firmware, which needs a way
to stop hints without a new register. A hot threshold of 0 turns hints off. The outcomes at the
ports, including the edge at which the rule takes effect, are given in *Deneb-DLT interface*,
section Metal revision. The base and the I/O ECO revision keep the rule of that page's section
Scan op.

The revision is to be made as a metal-only ECO on the routed base, from spare cells. The change
is therefore kept to a few gates and one spare flop in each bank, and leaves the clock tree, the
macros and the pins alone.

RTL
~~~

Each bank already receives the six hot threshold bits of the core's configuration copy for its
hot compare. The bank registers whether the threshold is nonzero, on the free-running ``clk``,
and gates its hint pushes with that register.

.. code-block:: systemverilog

   always_ff @(posedge clk) begin
     hints_on <= |cfg_hot;
   end

   assign hint_push = rd_q_hot & {WAYS{rd_scan & hints_on}};

``hints_on`` samples the threshold in the same cycle as the hot compare, the cycle before edge
t+1 of `Bank pipeline`_, and is read in the push cycle together with ``rd_q_hot``. A scan op is
therefore judged by one threshold, the one that the copy holds in its compare cycle, for both its
read-hot flags and the gate. This is the rule of every other configuration field, which is
read by the op in the cycle in which it uses it. Records already in a FIFO or in the hint queue
are untouched and leave as usual. A refused record is counted where it is pushed, so
``HINT_DROPS`` counts nothing for an op that compared against 0.

When the copy changes at edge E, the scan op that compared in the cycle before E pushes at E + 1
under the old threshold. From N to 0 it can still make up to four hint records, which enter the
FIFO or are dropped and counted as in the base. From 0 to N it makes none. Every later op sees
the new threshold in both places. A gate that read the threshold in the push cycle instead would
have split that one op between two thresholds, and would have needed a whole path from the copy
to the FIFOs in one cycle.

``hints_on`` has no reset. It is read only together with ``rd_scan``, which is reset, and it is
loaded at every edge of ``clk``, during reset as well. ``rd_scan`` can first be 1 one edge after
an issued scan op, by which time ``hints_on`` holds the threshold of the reset copy or of a later
transfer.

Every rule that reads a way still requires its valid bit. With hints off at 0, the valid term of
the hot compare no longer changes any outcome, because an invalid way holds zero counters and no
nonzero threshold finds it read-hot.

Cells
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Function
     - Cells
     - Made from
   * - Nonzero threshold
     - 5 for the block
     - ``INV(NOR3(NAND2(t0, t1), NAND2(t2, t3), AOI21(t4, t5, 0)))``, where tN is threshold bit
       N inverted on the QN of its copy register
   * - Distribution
     - A few BUFx4
     - A tree from the detector to the flops, one stage at most every 60 um
   * - ``hints_on``
     - 1 DFFHQNx1 a bank
     - The spare flop nearest the bank's hint FIFO logic, which keeps its clock-tree leaf. Its QN
       is the inverse of ``hints_on`` and drives a BUFx4 beside it.
   * - Push terms gated
     - 1 or 2 for each flag net
     - An AO22 (QN of ``rd_q_hot`` or 1 while ``hints_on`` is 0), or a NOR with an inverter

The detector sits at the configuration copy near the south-west corner and reads the QN nets of
the copy registers, which take one more load each. The path from there to the flops is a whole
cycle, so its length costs nothing at the FIFOs. *Deneb-DLT metal revision layout*, section Choice
of spare cells, describes how the spare cells are chosen.

Timing
~~~~~~

Two paths are new. The path from the configuration copy through the detector and the tree to
the D pin of each bank's flop is an ordinary single-cycle path of up to about 250 um. The copy
changes only when a transfer lands, but it must still stay a single-cycle path, or the flops of
different banks could take the new value a cycle apart. The path from each bank's flop through
its buffer and the gates into the hint FIFO starts at a clock-tree leaf like the ``rd_q_hot``
flags, and runs beside them through the same push logic. Its budget is the flags' own, less the
flop's reach of up to 60 um. The flags themselves gain one gate, or a NOR and an inverter. In the
built revision the tree had 496 ps of setup slack at SS, the paths from the flops 70 ps and more,
and the worst flag 23.7 ps, against 117.2 ps in the base (*Metal revision runs*, section Run
metal-2).

Verification
~~~~~~~~~~~~

The revision is checked at RTL level by patches to copies of the sources, because the base RTL,
testbench and scripts stay as they are. ``make metal-sim`` runs the patched testbench on the
patched RTL, and ``make metal-cross`` runs the testbench of each side on the design of the other.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Run or check
     - What it shows
   * - ``hints_off``
     - Hints off from the start with read probes in every set, while scans still snapshot the
       write probes, and ``HINTS`` and ``HINT_DROPS`` stay 0. A threshold of 3 then brings hints
       back. A 0 written in mid-traffic, with every bank hint FIFO and the hint queue full,
       stops ``HINT_DROPS``, and exactly the 20 held records leave when ``hint_ready`` rises.
       A threshold of 2 brings hints back again. ``THRESHOLDS`` reads back 0.
   * - ``hot_one``
     - The base's ``hot_zero`` run at a hot threshold of 1, with every page read at least once
       and the decay sweep at its longest interval, so that every resident page is still hinted
   * - Every run
     - A hint that leaves after a threshold of 0 has landed, beyond the 20 records that can be
       held, is an error
   * - Locked testbench on the patched RTL
     - Fails in ``hot_zero`` only, with resident pages never hinted
   * - Patched testbench on the base RTL
     - Fails in ``hints_off`` only, on hints beyond the held records
   * - Python reference model
     - ``Tracker(revision="dlt_metal")`` applies the rule, and the other revisions keep the
       base's

The testbench cannot see the edge at which the copy changes, so it allows hints until the
transfer has surely landed and checks the count of held records from then on. A scan op that
compared before that edge and pushes after it is covered by the same count, because its records
either enter a FIFO and are held, or are dropped while the FIFOs are full, before the testbench
first reads ``HINT_DROPS`` after the write. The exact edge comes from the RTL and the
interface's rule, not from a port check.

The same cross-checks run on the gate-level netlists of both revisions, which the targets take
in place of the RTL, with the runs ``hot_zero`` and ``hints_off`` only. A netlist runs at about
60 simulated cycles a second, so the two checks run side by side, and the run that must fail is
stopped at its first error, which must carry the expected message.

Model checking
--------------

Two Murphi models check the write-back protocol and the bank pipeline before the RTL. The
protocol model (``model/murphi/dlt_protocol.m``) follows the messages between the bank, its record
FIFOs, the east strip and the output ports. The pipeline model (``model/murphi/dlt_pipeline.m``)
follows one bank clock edge by clock edge. Both run at the smallest size at which requests meet
on one set, one page, one FIFO and one queue.

You run both with ``make -C model model``. Each model is translated by rumur, compiled with
``-O2 -mcx16`` and run on 2 threads with a limit of 300 s. The target prints each model's verdict
and state count, and fails on an error, a deadlock or the time limit.

Results
~~~~~~~

==============  ==================================================  ===========  ======  ========
Model           Size                                                States       Time    Result
==============  ==================================================  ===========  ======  ========
dlt_protocol    2 banks, 1 set, 2 ways, 3 pages, 1 line             1,974,832    105 s   no error
dlt_pipeline    2 sets, 2 ways, 3 tags, 2 lines, 1-bit counters     5,322,836    89 s    no error
==============  ==================================================  ===========  ======  ========

Neither model found a counterexample in the design as specified, so no testbench case comes
from them.

Protocol model
~~~~~~~~~~~~~~

Every transfer is a message with a kind (write event op, scan op, flush record, hint record),
and the fields that a kind does not use are undefined. Each receiver switches on the kind, and
any other kind is an error. A record that arrives at a full record FIFO or at a full east queue is
also an error, because the reservation and the credits must have prevented it.

A bank issues an op only when its flush record FIFO has room for every record that the op may
make, after the records reserved by ops in flight (one for a write event op, one per way for a
scan op). The op writes its records at write-back and releases its reservation there. The east
strip moves a record only with a credit for a free entry of its queue, and the port returns the
credit when it takes the command. Backpressure on either port is the port rule not firing, so
``flush_ready`` and ``hint_ready`` can stay low for any stretch. A hint record that finds its FIFO
full is dropped.

These checks apply in every state:

* Ownership. A ghost count records, for every line bit, the writes not yet taken at the port. A
  line bit is in the table exactly when a write has set it since the last snapshot or eviction of
  its page, and the number of records in flight that hold it equals the number of snapshots and
  evictions that took it. A bit is in the table and in a record at once only when a write ordered
  after the snapshot set it again.
* Data. Every line of a command taken at the port was written and not yet flushed, and no mask is
  zero.
* Order. Each record carries a ghost count of the older records of its bank in flight, which must
  be zero when the port takes it.
* Credits and reservations. Credits plus queue entries plus records on the wire equal the queue
  depth, and a bank's records plus its reservations never exceed its FIFO depth.
* Deadlock. A ghost flag can stop new ops at any time. The records in flight must then all reach
  the ports, otherwise a state without an enabled rule is reached and rumur reports a deadlock.

The model leaves out the following, and you must not read its result as covering them:

* Counters. The write-cold and read-hot decisions and the victim among valid ways are free
  choices at each op, which covers every counter value and threshold. Decay ops change only
  counters and are left out. Read events are left out, because a scan leaves clean valid ways.
* Ingress and bank queues. An op is made when the bank issues it, which covers every arrival
  order at one bank. Either op kind may issue whenever it has room, which covers any priority
  between a waiting scan op and events.
* Sizes. The record FIFO has two entries, one per way as in the design. The flush queue has one
  entry behind one transfer stage, and the hint FIFO and hint queue one entry each. Up to two ops
  are in flight, one more than the design allows.
* The east strip may pick any bank with a record waiting, which covers the round-robin order for
  every safety check but not its fairness. Hint records carry no page, and the claim that no hint
  is dropped while ``hint_ready`` stays 1 depends on the scan spacing, which the model has no
  notion of.
* One line per page, and bank 1 writes one page only.
* Resets, the reset walk and the configuration crossing.

Rumur's own liveness check was tried first for the drain property. It explored the states but
then proved the liveness constraints at about 3,000 a second, with over four million left, so the
drain flag and the deadlock check replace it.

Pipeline model
~~~~~~~~~~~~~~

The model clocks one bank. Ops issue at even edges, when the three macros read the set. At the
next odd edge the forwarding mux takes ``wd_q`` when the op's set matched the previous op's set
(compared at issue and registered), and the macros' output otherwise, and registers the word in
``rd_q`` with the hit way and the victim way. At the next even edge the merge registers the new
word and the records in ``wd_q``, which the macros take at the odd edge after. There is no other
stall or bypass. The arbiter may leave any slot empty, which stands for every reason not to
issue.

A sequential reference executes each op when it issues. Its word and records are carried with
the op and compared with ``wd_q`` and the records formed there, and the macros must equal the
reference whenever no op is in flight. This checks ownership, data and order of every dirty bit
against the op order of the bank.

The model leaves out the following:

* Counters are 1 bit wide, with the cold threshold at 0 and the hot threshold at 1. A run with
  2-bit counters (cold 0, hot 2) explored 25.7 million states in 300 s without an error but did
  not finish.
* Set 1 sees one tag only, so only set 0 evicts. Scan and decay ops may pick either set, which
  covers the sequential set pointers.
* The record FIFOs, the reservation stall and the east strip are in the protocol model. Records
  are compared when they are formed.
* Each write stores the whole word, so the write enable of a macro whose word did not change is
  not checked.
* The reset walk. The table starts with every way invalid and every mask clear.
* The pipeline cannot stall by itself, so its deadlock check passes trivially.

Planted faults
~~~~~~~~~~~~~~

Each model was run once with a fault planted in a copy under ``build/model/``, to show that its
checks fail.

==============  ==========================================  ======================================  =======
Model           Fault                                       Check that failed                       Trace
==============  ==========================================  ======================================  =======
dlt_protocol    A scan op reserves one record               Reservations cover the records          9 rules
dlt_protocol    The east strip needs two credits to move    Deadlock                                5 rules
dlt_pipeline    Forwarding from ``wd_q`` removed            ``wd_q`` differs from the reference     5 edges
==============  ==========================================  ======================================  =======

In the forwarding trace, a write to set 0 takes way 0, and a write of another tag to set 0 in
the next slot reads the stale set, finds every way invalid and takes way 0 again.

