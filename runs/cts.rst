Clock tree runs
===============

Each run is ``make cts THREADS=8``. The tree stage builds the ``clk`` and ``ring_clk`` trees,
hangs the twelve SRAM clock pins back on the ``clk`` tree, reads the constraints again with the
clock propagated, and repairs setup at SS and hold at SS and FF with both corners loaded.

Run cts-1
---------

Commit f7a830b. The SRAM clock pins were hung directly on the leaf net nearest to the wanted
arrival. The run stopped in hold repair.

.. code-block:: text

   Timing at tree, slow corner: setup WNS -263.9 ps, hold WNS -360.9 ps
   Timing at tree, fast corner: setup WNS -32.2 ps, hold WNS -399.6 ps
   [INFO RSZ-0046] Found 5202 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8785 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

A macro clock pin loads its net with 25 fF. Four of them on one leaf net, up to 70 um away, gave
that leaf a slew of up to 900 ps, so the macros and the flops beside them were clocked up to
350 ps late, and every write data pin of those macros missed hold by up to 400 ps at FF. The
setup misses were the enables of the flush FIFO entries' clock gates (15 endpoints, worst
-160.9 ps): each gate sits above its 90 flops in the tree and sees the clock about 170 ps before
them, while its enable came from the record selection of the same cycle.

Two fixes followed. Each SRAM gets a clock buffer of its own, fed from the ungated tree net that
puts its pin about 40 ps ahead of the registers, with three measured corrections (commit 9100cd6).
The FIFO entry gates open from registered terms, and the entries hold their data through a mux
(commit ec2d09e).

Run cts-2
---------

Commit 9100cd6 with the routing split of the commit after it.

.. code-block:: text

   Timing at place: WNS 49.7 ps, TNS 0.0 ps, register to register 49.7 ps
   Timing at tree, slow corner: setup WNS 30.6 ps, hold WNS -99.6 ps
   Timing at tree, fast corner: setup WNS 302.6 ps, hold WNS -65.6 ps
   [INFO RSZ-0046] Found 4667 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9144 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Setup now meets after the tree. Of the 2,350 hold misses at FF before repair, 1,154 were SRAM
write data pins and 1,006 were scan inputs. The SRAM lead was set at SS, and the macro's clock
path is dominated by its wire, which does not speed up at FF like the cells of the register
paths do, so at FF the macros were clocked up to 54 ps after the flops that drive them. The scan
inputs missed where the stitcher had put a gated and an ungated flop side by side, whose clocks
differ by up to 130 ps.

The stitcher now keeps the flops of each clock net together on the chains, the SRAM taps are
chosen within 50 um with a heavier penalty on wire, and hold repair may add buffers up to 30% of
the instances.

Run cts-3
---------

Commit e70fda5, with the SRAM taps limited to 50 um and a wire penalty of 2 ps per um.

.. code-block:: text

   Timing at tree, slow corner: setup WNS -30.7 ps, hold WNS -208.8 ps
   Timing at tree, fast corner: setup WNS 299.7 ps, hold WNS -201.4 ps
   [INFO RSZ-0046] Found 2520 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 13725 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The chains ordered by clock net left only 29 scan inputs short of hold at FF, against 1,006 in
cts-2. The tighter tap limits were a mistake: no early net lay within 50 um of most macros, so
their clocks came 70 to 190 ps after the registers and 1,103 write data pins missed hold by more
than 50 ps. The taps went back to 100 um and 0.5 ps per um.

Run cts-4
---------

Commit e70fda5 with the taps of cts-2. The stage completed.

.. code-block:: text

   [INFO RSZ-0046] Found 2172 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4757 hold buffers.
   Timing at cts, slow corner: setup WNS 13.2 ps, hold WNS -7.2 ps
   Timing at cts, fast corner: setup WNS 288.4 ps, hold WNS -10.0 ps
   Clock clk at slow: port registers up to 91.0 ps from the mean, outside the 50.0 ps limit

The hint output registers at the north-east corner, moved there for the I/O ECO, were clocked
91 ps after the register mean at SS, and sign-off holds the registers on port paths to 50 ps of
the mean. Runs cts-5 and cts-6 tried moving the late registers to nearby tree nets, but the
selection also took the port's clock gates for registers and moved one onto a leaf net, so the
gated hint data registers came 143.5 ps late. Clock gates are left out of the selection since.

Run cts-7
---------

Commit daaa4db.

.. code-block:: text

   Clock: port register u_east.u_hint.out_valid$_SDFF_PN0_ moved to clknet_leaf_95_clk_regs, was +81.6 ps from the mean
   Timing at tree, slow corner: setup WNS -22.7 ps, hold WNS -47.2 ps
   Timing at tree, fast corner: setup WNS 299.7 ps, hold WNS -49.5 ps
   [INFO RSZ-0032] Inserted 4712 hold buffers.
   Timing at cts, slow corner: setup WNS 13.1 ps, hold WNS 17.8 ps
   Timing at cts, fast corner: setup WNS 299.3 ps, hold WNS -9.6 ps
   Clock clk at slow: 7815 registers, insertion mean 421.5 ps, min 334.0, max 514.0, skew 180.0 ps
   Clock clk at slow: port registers up to 39.6 ps from the mean, within the 50.0 ps limit
   Clock clk at slow: 12 SRAM clocks, mean 384.5 ps, 37.0 ps ahead of the registers
   Clock clk at fast: 7815 registers, insertion mean 223.7 ps, min 176.5, max 285.6, skew 109.1 ps
   Clock clk at fast: port registers up to 29.3 ps from the mean, within the 50.0 ps limit
   Clock clk at fast: 12 SRAM clocks, mean 224.7 ps, -1.1 ps ahead of the registers
   Area: 43330 cell instances, 6686 um2
   Area: utilization 52.8%

Setup meets at SS, and hold at FF is left 9.6 ps short on 234 SRAM write data pins, which the
routing stage repairs again. At FF the SRAM clocks arrive with the registers rather than ahead of
them, because their wire does not speed up with the cells. The fast-corner figures of the clock
report are the earliest arrivals with both corners loaded.

Run cts-8
---------

Commit ddab8e4, ``make final BUILD=build/pass2 THREADS=8``, the second full pass. The tree stage
now upsizes clock buffers whose sinks see more than 70 ps at SS, and counts the scan ports as
port paths.

.. code-block:: text

   Clock: round 1, 12 clock buffers upsized for slew
   Clock: round 2, 0 clock buffers upsized for slew
   [INFO RSZ-0032] Inserted 4466 hold buffers.
   Timing at cts, slow corner: setup WNS 13.5 ps, hold WNS -6.7 ps
   Timing at cts, fast corner: setup WNS 311.0 ps, hold WNS -9.4 ps
   Clock clk at slow: 7815 registers, insertion mean 421.8 ps, min 334.0, max 514.0, skew 180.0 ps
   Clock clk at slow: port registers up to 58.0 ps from the mean, outside the 50.0 ps limit (g_bank[1].u_bank.u_hint_fifo.g_entry[2].data[16]$_DFFE_PP_)
   Clock clk at slow: 12 SRAM clocks, mean 379.4 ps, 42.5 ps ahead of the registers

The head of a scan chain, behind a hint FIFO gate, still ends 58 ps after the mean. The port
registers were placed on the tree before the upsizing moved the arrivals, so commit 5f34188
upsizes first and measures the mean again. That order has not run yet.

Tree trials T1 to T7
--------------------

Run final-2 showed 172.2 ps of register skew at SS, and a breakdown of its arrivals by branch
(extracted wires, SS) found the cause: the 68 clock gates hung on the tree builder's own gate
tree, whose latency balancing left their clock pins between 212 and 405 ps, so the gate groups
ended between 372 and 498 ps. Inside a group the spread was under 20 ps, except for the write
data groups (up to 58 ps). The ungated registers spread from 370 to 454 ps.

Each trial ran the tree stage of ``flow/dlt/clock.tcl`` as it then stood, on the placed block of
commit 17e24ec, up to the finished tree and before timing repair, and timed it on estimated wires
at SS. The balancing moves a group's root pin to a point of a nearby ungated tree net whose
arrival brings the group's mean to the ungated registers' mean (394.8 ps).

.. list-table::
   :header-rows: 1

   * - Trial
     - What moved
     - Registers, min to max (ps)
     - Setup WNS at the tree (ps)
     - Hold WNS at the tree (ps)
   * - T1
     - Gates and ungated leaves, to the tap net's mean arrival, 30 um leaf clusters
     - 297.6 to 567.8
     - -65.6
     - -161.4
   * - T2
     - Gates only, to the tap net's mean arrival, 30 um leaf clusters
     - 306.9 to 436.5
     - -22.6
     - -81.0
   * - T3
     - Gates and ungated leaves, to single tap points, fixed target
     - 304.0 to 438.6
     - -3.8
     - -91.0
   * - T4
     - As T3, and registers hung on trunk nets
     - 304.0 to 442.1
     - -3.8
     - -75.3
   * - T5
     - As T4, and leaves allowed on frozen leaf nets
     - 331.6 to 461.8
     - -33.7
     - -84.7
   * - T6
     - As T5, five rounds, after the slew upsizing
     - 328.9 to 456.6
     - -46.3
     - -75.8
   * - T7
     - Gates only, to single tap points, five rounds after the upsizing, default leaf clusters
     - 354.9 to 458.1
     - -52.7
     - -40.1

Moving ungated leaves did not converge: every leaf that moved changed the load of the trunk net
it joined, and the next round found new groups 100 ps off. Narrower leaf clusters (30 um, meant
to shorten the flush FIFO leaves' wires) made the ungated tree shallower and its spread wider.
T7 keeps the tree builder's ungated tree and moves only the gates. Its gate groups end between
362 and 414 ps, and the remaining spread is that of the ungated tree's far leaves. The flow keeps
T7 (commit d09280c).

Run cts-9
---------

Commit 222f248, ``make route THREADS=8``, the third full pass.

.. code-block:: text

   Clock: 68 gated branches to balance against 997 ungated registers at 393.6 ps
   Clock: balance round 5, gate group means 361.8 to 420.9 ps before it, 3 gates moved, ungated mean now 398.3 ps
   Clock: 56 gate moves, 16 unloaded tree buffers removed
   [INFO RSZ-0032] Inserted 3470 hold buffers.
   Timing at cts, slow corner: setup WNS -2.6 ps, hold WNS 21.3 ps
   Timing at cts, fast corner: setup WNS 289.7 ps, hold WNS -8.5 ps
   Clock clk at slow: 7815 registers, insertion mean 390.8 ps, min 336.6, max 460.0, skew 123.4 ps
   Clock clk at slow: port registers up to 69.2 ps from the mean, outside the 50.0 ps limit (u_east.u_hint.queue_count[1]$_SDFF_PN0_)

Skew fell from 180.0 ps (cts-8) to 123.4 ps and the tree stage's hold buffers from 4,466 to
3,470. The hint queue counter in the north-east corner, a port register through ``hint_ready``,
stayed 69.2 ps late: the port register step looked registers up by their timing name, whose
brackets the database escapes, so it found and moved only registers without brackets in their
names. The step now escapes the name and picks a single tap point, and the run was stopped in
global routing and restarted from the tree.

Run cts-12
----------

Commit 88c4e8c, the tree and global routing stages (``flow/scripts/cts.tcl`` and
``flow/scripts/groute.tcl`` with ``THREADS=6``) on the placed block of the third pass, which the
fourth pass reproduced bit for bit.

Reading the routed block of signoff-3 found the cause of the clock slew miss: the four flush
FIFO leaves over the limit had their buffers 39 to 54 um from the middle of their sinks, and
their sinks within about 15 um of each other. The tree builder had left the leaf buffers of each
gate's subtree at the subtree's branch points, near the gate. The whole distance was therefore
leaf wire, which the global router lays on the signal layers (27.8 um of M2 on the worst leaf),
with every sink on it. Driver upsizing could not help, since the slew built up along the wire.

.. list-table::
   :header-rows: 1

   * - Leaf of signoff-3 (TT)
     - Driver
     - Sinks
     - Driver to sinks' middle (um)
     - Slew at the driver (ps)
     - Worst sink slew (ps)
   * - bank 1 flush FIFO entry 3
     - BUFx24
     - 14
     - 40.8
     - 9.8
     - 67.4
   * - bank 3 flush FIFO entry 2
     - BUFx24
     - 11
     - 54.4
     - 10.0
     - 61.2
   * - bank 1 flush FIFO entry 1
     - BUFx16f
     - 13
     - 38.9
     - 13.0
     - 54.5
   * - bank 3 flush FIFO entry 3
     - BUFx12
     - 9
     - 38.2
     - 15.7
     - 53.9

The tree stage now moves every leaf buffer more than 10 um from the median of its sinks onto
it, before the SRAM buffers, the slew sizing and the gate balancing. The distance then lies on
the net above, which drives buffer pins only and is routed on the clock layers (M4 and up).

.. code-block:: text

   Clock: 51 leaf buffers moved to the median of their sinks, the farthest by 56.9 um
   Clock: balance round 5, gate group means 361.8 to 413.7 ps before it, 1 gates moved, ungated mean now 397.8 ps
   [INFO RSZ-0032] Inserted 3671 hold buffers.
   Timing at cts, slow corner: setup WNS 9.2 ps, hold WNS 13.0 ps
   Clock clk at slow: 7815 registers, insertion mean 390.6 ps, min 336.6, max 444.0, skew 107.4 ps
   Timing at groute: WNS 2.3 ps, TNS 0.0 ps, register to register 2.3 ps

Against the same stages of the third pass (cts-11, groute-3): register skew at the tree 116.8 to
107.4 ps, hold buffers at the tree 3,491 to 3,671 and at global routing 2,268 to 2,029. The run
decided the change; the fourth pass (cts-14 onwards) carries it.

Run cts-13
----------

Commit d54c970 on a side branch, never merged: a third attempt at the register skew target, run
as ``make signoff THREADS=6`` in a fresh clone and stopped in detailed routing once the global
route had decided it. After the gate balancing, each leaf buffer whose sinks missed the ungated
registers' mean by more than 10 ps moved its input to a point of its own tree (the ungated tree,
or its gate's subtree) whose arrival brought them onto it, in three rounds.

.. code-block:: text

   Clock: leaf round 1, leaf means 359.5 to 466.0 ps before it, 50 leaves moved, ungated mean now 397.2 ps
   Clock: leaf round 3, leaf means 374.7 to 468.3 ps before it, 6 leaves moved, ungated mean now 396.4 ps
   [INFO RSZ-0032] Inserted 3627 hold buffers.
   Clock clk at slow: 7815 registers, insertion mean 391.5 ps, min 336.6, max 428.7, skew 92.1 ps

Register skew at the tree fell from 107.4 to 92.1 ps, but global routing then added 2,563 hold
buffers against 2,029, so the two stages together placed 6,190 against 5,700. The change was not
taken. On the tree of cts-13 the ungated registers alone spread over 72 ps on estimated wires,
and the largest gate groups (the read and write data registers of each bank, 380 to 504
registers) over 30 to 68 ps each, so the 35 ps target needs a tree built for it (for instance one
gate for each branch of the large groups, or the gated nets built with the ungated tree's
insertion delay as their target), which was not tried.

Run cts-15
----------

A trial of the tree stage on the placed block of the fourth pass, stopped after the tree: each
large gate copied before the tree was built, into groups of at most 16 registers by location,
and the stock tree builder left to balance the 534 copies against the 997 ungated registers.
It built a separate tree for the copies and one for the registers, and its latency balancing
left the registers spread over 107.2 ps at SS with a mean insertion of 450.5 ps, behind 6,077
clock cells. Copying the gates before the tree was dropped.

Run cts-16
----------

The tree stage and global routing (groute-5) with ``THREADS=8`` on the placed block of the
fourth pass, with the scripts of commit e479da5 before the early leaves got their delay buffers.
Several trials of the tree alone came first and decided its parts. Each figure is the register
spread at SS on estimated wires.

.. list-table::
   :header-rows: 1

   * - Trial
     - Register skew at SS (ps)
     - What it showed
   * - Register tree with every gate taken off ``clk``
     - 59.1
     - The tree builder's own spread. Leaf buffers drive 3 to 17 registers, and the spread
       comes from the nets above them (7.6 ps standard deviation at the leaves' inputs).
   * - A gate copy for every gate on every leaf
     - 132.7
     - 2,354 copies with 2.9 registers each, because the placer interleaves the registers
       of neighboring gates. Grouping under the net above the leaves gives 541 to 847.
   * - Macro buffer at its tap, then beside its pin fed by a second buffer
     - 99.8, then 67.6
     - A macro's 100 um wire on a tree net slowed the whole tree by 28 ps. With a buffer at
       each end the tap net sees one pin, and the lead at FF reached 20 to 40 ps.
   * - Leaf sizing by error sign
     - 67.6 to 83.7
     - A larger leaf driver is slower on these light loads (``BUFx24`` 38 ps against
       ``BUFx8`` 35 ps), so sizing a late leaf up made it later. Sizes are now tried and kept
       only where measured better.
   * - Without dummy loads
     - 58.3
     - The tree builder had added 796 dummy loads (``BUFx4`` and ``BUFx8`` among them) on the
       leaf nets, which hid 3,723 gated registers from the regrouping. The gate check at the
       end of the stage stopped the trial, and the tree is now built with
       ``-dont_use_dummy_load``.

.. code-block:: text

   Clock: 68 clock gates placed as 847 leaf gates, 950 leaves in all, 0 leaf buffers added and 828 removed
   [INFO RSZ-0032] Inserted 1307 hold buffers.
   Timing at cts, slow corner: setup WNS 8.9 ps, hold WNS 18.8 ps
   Clock clk at slow: 7815 registers, insertion mean 358.4 ps, min 322.1, max 384.5, skew 62.4 ps
   Clock clk at fast: 7815 registers, insertion mean 197.6 ps, min 178.4, max 220.3, skew 41.9 ps
   Timing at groute: WNS 1.6 ps, TNS 0.0 ps, register to register 1.6 ps

Global routing added 994 hold buffers, 1,847 of the 2,301 hold buffers of both stages sit on
scan inputs, and none on macro inputs, against 3,565 of 5,714 in release 1.0. The leaf moves did
not narrow the spread, because the tree builder's levels differ by region. Some leaves hang two
levels higher than their neighbors (on nets at 275 ps against 335 ps), and no net within reach
lies between.

Run cts-17
----------

Commit e479da5, the tree stage and global routing (groute-6) with ``THREADS=8`` on the same
placed block. A leaf still more than 12 ps early after the moves and sizing gets a ``BUFx4``
ahead of its driver, kept only where it brought the leaf nearer the mean (77 of 111).

.. code-block:: text

   Clock: 77 of 111 early leaves delayed by a buffer, 7815 registers at SS from 341.9 to 385.2 ps (1% 344.2, 99% 380.2), mean 360.1, spread 43.3 ps
   [INFO RSZ-0032] Inserted 1254 hold buffers.
   Timing at cts, slow corner: setup WNS 10.4 ps, hold WNS 18.8 ps
   Clock clk at slow: 7815 registers, insertion mean 359.4 ps, min 339.4, max 383.0, skew 43.6 ps
   Clock clk at fast: 7815 registers, insertion mean 198.2 ps, min 185.8, max 220.9, skew 35.1 ps
   Clock clk at slow: 12 SRAM clocks, mean 284.9 ps, 74.5 ps ahead of the registers
   Clock clk at fast: 12 SRAM clocks, mean 164.8 ps, 33.3 ps ahead of the registers
   Timing at groute: WNS 0.5 ps, TNS 0.0 ps, register to register 0.5 ps

The late 1% of the registers (380 to 385 ps) sit under the most heavily loaded nets of the tree
builder's upper levels. A trial that gave each leaf more than 10 ps late a buffer of its own
beside its net's driver kept 48 of 95 and moved the late end by less than 1 ps, so it was not
taken. The worst setup path at global routing ends on a flush FIFO entry whose leaf arrives
early (launch 359.4 ps, capture 304.8 ps with OCV), so global routing now repairs setup with a
15 ps margin (commit e4eb51e). Run signoff-5 carries both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (cts-14, groute-4)
     - cts-16, groute-5
     - cts-17, groute-6
   * - Register skew at SS, tree stage (ps)
     - 107.4
     - 62.4
     - 43.6
   * - Insertion at SS, min / mean / max (ps)
     - 336.6 / 390.6 / 444.0
     - 322.1 / 358.4 / 384.5
     - 339.4 / 359.4 / 383.0
   * - Macro clock lead at FF (ps)
     - about 0
     - 32.8
     - 33.3
   * - Hold buffers, tree / global route
     - 3,671 / 2,029
     - 1,307 / 994
     - 1,254 / 1,002
   * - Setup WNS at SS, tree / global route (ps)
     - 9.2 / 2.3
     - 8.9 / 1.6
     - 10.4 / 0.5
   * - Clock buffers / clock gates at the tree stage
     - 1,283 / 70 (final block)
     - 381 / 849
     - 458 / 849

Release 1.2: trials of the tree stage
-------------------------------------

The RTL of release 1.2 clocks each macro through a gate enabled by its chip enable, so the block
was synthesized and placed again (runs synth-5 and place-7, setup +31.4 ps at placement). The
trials below ran the tree stage on that placed block with ``THREADS=4`` (the tree stage gave the
same figures at 4 and 8 threads). Clock power here is an estimate on the placed block at SS, with
every clock gate's enable taken high a fifth of the time (close to the workload's 15 to 20% on
the large gates). It compares trials only. Sign-off's figure at TT is in runs/signoff.rst.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Register skew at SS (ps)
     - Clock power estimate (mW)
     - Result
   * - cts-19
     - Release 1.1's tree script on the new placement, with at most 16 and at most 32
       registers a leaf
     - 72.9 and 78.1
     - 4.55 and 4.44
     - 32 registers a leaf left 685 of 846 leaf gates, because neighboring gates' registers
       interleave, and saved 2% of clock power for a wider spread. The leaf limit stays at 16.
       The earliest leaves were up to 45 ps ahead of the mean with one delay buffer.
   * - cts-20
     - Leaf moves within 30 um of the new net's driver, a second round of delay buffers on
       still-early leaves, the macro gate beside its pin fed by a tap buffer with taps
       searched over 250 um, scan chains reordered by leaf
     - 71.9
     - 4.72
     - Kept. The spread was set by one register left by the tree builder on a net that drives
       leaves (``g_bank[0].u_bank.wd_we_tag``, 48 ps ahead of the mean). Macro lead 49.5 ps at
       FF and 101.7 ps at SS. Also run as a stage in build/dlt with global routing (groute-8).
   * - cts-21
     - A gate of 200 registers or more (the banks' ``rd_q`` and ``wd_q`` gates and the status
       snapshot gate, 3,761 registers) keeps its own subtree, gated at its root and fed from
       the tap that puts its registers on the mean
     - 111.7
     - 4.00
     - Dropped. After the tap feed the subtrees' means were within 20 ps of the register mean,
       but their registers reached 448 ps against a mean of 388 ps, because the leaves inside a
       subtree are not balanced. It saved 15% of clock power.
   * - cts-22
     - Macro gate at the tap, driving the wire to the pin
     - n/a
     - n/a
     - Dropped. The wire behind the gate made the lead at FF range from -38.8 to +45.8 ps.
   * - cts-23
     - Macro gate beside its pin, its clock pin a load of the tap net
     - n/a
     - n/a
     - Dropped. Several macro wires on one tap net slowed each other, and the three rounds of
       correction oscillated, ending with leads of 8.2 to 67.7 ps at FF.
   * - cts-24
     - cts-20 with a leaf buffer for ungated registers left on nets that drive leaves
     - 41.9
     - not estimated
     - Kept (commit 649b6e0). One register on one net moved, the spread fell from 71.9 to
       41.9 ps, below release 1.1's 43.6 ps.

.. code-block:: text

   Clock: after the port registers, 7815 registers at SS from 350.2 to 392.1 ps (1% 352.8, 99% 389.6), mean 369.4, spread 41.9 ps
   Scan reorder: all             8188  5070/729/1224/1165       7131/536/315/206
   [INFO RSZ-0032] Inserted 597 hold buffers.
   Clock clk at fast: 12 SRAM clocks, mean 151.1 ps, 49.5 ps ahead of the registers

The first two lines are cts-24 and cts-20. The scan reorder line counts the hops that share a
leaf net, and those whose clocks part one, two, and three or more levels above it, before and
after the reorder. Run groute-8 (global routing of cts-20 with its repair) added 388 and 38 hold
buffers to the 597 of the tree stage, 1,023 in all, of which 452 sit on scan inputs and none on
macro inputs. On global-route parasitics the registers of groute-8 spread from 327.5 ps (the
register of cts-20 above) to 408.7 ps at SS, the latest on a bank 1 ``rd_q`` leaf gate 44 um
from its net's BUFx24 driver, with 66 ps of slew at the gate's input on estimated wires. Its
setup WNS after repair was +24.1 ps at SS, hold +15.0 ps at FF.

The scan reorder was first judged on release 1.1's tree (its ``4_1_tree`` database, then the
rest of the tree stage): hold buffers at the tree stage fell from 1,228 to 446, those on scan
inputs from 949 to 155, and the scan hop length from 36,984 to 29,078 um. The shift simulation
passes on the reordered netlist. It also passes with the old chain list, because it reads only
each chain's length, so the order is checked by the reorder itself, which traces the chains in
the database against the list before and after, and stops on a named flop that is missing,
repeated or out of place (seen on a list with one flop named twice, built by
``tests/cases/scan_reorder_repeated_flop.tcl``).

Repeats of placement and the tree stage
---------------------------------------

A reproduction of commit 18650d2 on another machine gave a different tree from run cts-24 (577
hold buffers at the tree stage against 616). The placement and tree stages were run again here,
each with ``THREADS=8`` from one synthesized netlist and floorplan (floorplan MD5 a05e93258c6b),
on a machine with 15 processors. The table gives the first 12 hex digits of each database's MD5.
``build/dlt`` is the flow's own relative build path, the others are absolute.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Build path
     - Other setting
     - ``3_place.odb``
     - ``4_cts.odb``
     - Mirrored at placement
     - Hold buffers at the tree
   * - rep-1, rep-2
     - 18650d2
     - ``build/dlt``
     - none, side by side
     - 146f64300aeb
     - 143c5030fcf8
     - 14,518
     - 577
   * - rep-3
     - 18650d2, tree stage on rep-2's placement
     - 26 characters
     - FMA and AVX code paths of the C library turned off
     - (rep-2)
     - 143c5030fcf8
     - (rep-2)
     - 577
   * - rep-4
     - 18650d2, placement only
     - 26 characters
     - ``OMP_NUM_THREADS=3``
     - be95d35e7193
     - not run
     - 14,512
     - not run
   * - rep-5, rep-6
     - 18650d2
     - 26 characters
     - ``OMP_NUM_THREADS=8``, on 6 and on 15 processors
     - be95d35e7193
     - ea6babf1c5f9
     - 14,512
     - 616
   * - rep-7
     - 18650d2, placement only
     - 26 characters
     - none
     - be95d35e7193
     - not run
     - 14,512
     - not run
   * - signoff-7
     - 29db790 (same placement script)
     - ``build/dlt``
     - ``OMP_NUM_THREADS=8``
     - 146f64300aeb
     - (other tree script)
     - 14,518
     - 577
   * - rep-8, rep-9
     - 18650d2 without ``optimize_mirroring``
     - 26 and 62 characters
     - side by side
     - 3c49fd987345
     - bb2aea6cda9d
     - none
     - 581

Every setting repeats exactly, so nothing in the stages depends on thread timing, and neither the
C library's vector code nor OpenMP's thread count changes the result. The length of the build
path does. The logs of rep-1 and rep-4 agree line by line up to ``optimize_mirroring``, which then
mirrors 14,518 and 14,512 cells. The path's text is held in memory that the tool allocates, so a
step whose result follows the order of cells in memory gives another block when the path, the
environment or the machine changes. With ``optimize_mirroring`` taken out of placement and the
tree stage, paths of 26 and 62 characters give the same databases (rep-8 and rep-9). Runs cts-24 and
cts-25 of release 1.2 and the reproduction ran in other folders and environments. That this step
also parted them is likely, but it was not tested, since those environments are gone.

``optimize_mirroring`` is no longer run. It had shortened the wire length by 1.0% at each call
(HPWL 357,335 against 360,817 um after placement). Without it, rep-8 reached setup +29.6 ps at
placement (+31.4 ps with it) and +13.2 ps after the tree's repair (+8.3 ps), with 581 hold buffers
(577) and 38.4 ps of spread over the scan flops (40.5 ps).
