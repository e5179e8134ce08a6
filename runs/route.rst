Routing runs
============

Run groute-1
------------

Commit daaa4db, ``make groute THREADS=8`` on the
database of run cts-7. Global routing runs on M2 to M7 (clock nets from M4) with 25% of each
layer's tracks held back, then repairs setup and hold on the routed estimate and routes the
repaired nets again.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              808860        176718           21.85%             0 /  0 /  0
   M3             1046226        286844           27.42%             0 /  0 /  0
   M4              824150         91330           11.08%             0 /  0 /  0
   M5              957434         84328            8.81%             0 /  0 /  0
   M6              780438         80917           10.37%             0 /  0 /  0
   M7              831528           542            0.07%             0 /  0 /  0
   Total          5248636        720679           13.73%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 505930 um
   Timing at groute, slow corner: setup WNS -46.9 ps, hold WNS -5.2 ps
   Timing at groute, fast corner: setup WNS 316.2 ps, hold WNS -26.1 ps
   [INFO RSZ-0046] Found 845 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1284 hold buffers.
   Timing at groute: WNS 0.3 ps, TNS 0.0 ps, register to register 0.3 ps
   Timing at groute, slow corner: setup WNS 0.3 ps, hold WNS 20.3 ps
   Timing at groute, fast corner: setup WNS 307.8 ps, hold WNS -29.1 ps

No edge overflows, and the routed estimate costs 60 ps of setup that repair wins back. The
worst hold misses left at FF are write data pins of bank 1's tag macro and scan inputs in the
status crossing, whose repair moved wires that the final incremental route lengthened. Hold is
repaired again on extracted wires after detailed routing, so detailed routing starts here.

Run route-1
-----------

Commit b1b7127 with the routing scripts before it, ``make route THREADS=8``. Detailed routing
left no violations after 17 minutes, but fill stopped (``DPL-0050 No fillers found for RVTN``),
because each Vt has its own implant layer and the fill list held only LVT cells. Since then the
fill list holds a filler of each Vt, and the routed database is saved before fill.

Run route-2
-----------

Commit b1b7127, ``make route THREADS=8`` on the database of run groute-1.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 01:56:37, elapsed time = 00:15:43, memory = 9957.24 (MB), peak = 11155.02 (MB)
   Route: 0 violations left by the detailed router, listed in build/dlt/reports/route_drc.rpt

Run fix-1
---------

Commit cad5378, ``make final THREADS=8``, which then ran the routed repair stage first. On the
extracted wires the block met setup at SS by 10.2 ps and missed hold at FF by 21.4 ps. Repair
added 83 hold buffers, but after ``read_db`` the incremental global route has no routing of its
own to start from, so it made no guides for the 905 nets to route again, and the detailed router
found their pins unvisited and crashed (exit 139).

.. code-block:: text

   Timing at route, slow corner: setup WNS 10.2 ps, hold WNS 10.3 ps
   Timing at route, fast corner: setup WNS 312.7 ps, hold WNS -21.4 ps
   [INFO RSZ-0046] Found 294 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 83 hold buffers.
   Error: _19047_ 8 pin not visited #guides = 67

The final stage takes the detailed route directly since commit b52aec5. A working routed repair
needs a full global route after the edits, with the wires of the touched nets destroyed.

Run final-1
-----------

Commit b52aec5, ``make final THREADS=8``: netlist, GDS, extraction and reports. The routed
picture is runs/route.png, in which fill covers the rows.

.. code-block:: text

   Timing at final, slow corner: setup WNS 10.2 ps, hold WNS 10.3 ps
   Timing at final, fast corner: setup WNS 312.7 ps, hold WNS -21.4 ps
   Clock clk at slow: 7815 registers, insertion mean 414.7 ps, min 333.1, max 502.5, skew 169.4 ps
   Clock clk at slow: port registers up to 37.9 ps from the mean, within the 50.0 ps limit
   Clock clk at slow: 12 SRAM clocks, mean 366.3 ps, 48.4 ps ahead of the registers
   Clock clk at fast: 7815 registers, insertion mean 220.8 ps, min 177.4, max 265.0, skew 87.6 ps
   Clock clk at fast: port registers up to 26.1 ps from the mean, within the 50.0 ps limit
   Clock clk at fast: 12 SRAM clocks, mean 212.4 ps, 8.4 ps ahead of the registers

The final block holds 44,618 logic cells, of which 10,775 are buffers and delay cells, with
7,110 taps and the 12 macros: 51,740 instances without fill.

Run groute-2
------------

Commit 2f47686, ``make final BUILD=build/pass2 THREADS=8`` from the tree of run cts-8, with the
denser grid. A first attempt at commit ddab8e4 repaired hold with a 30 ps margin, put 11,486
endpoints under repair and had not finished its first iteration after six minutes, so it was
stopped. With a 15 ps margin in two rounds:

.. code-block:: text

   Timing at groute, slow corner: setup WNS -43.4 ps, hold WNS -5.3 ps
   Timing at groute, fast corner: setup WNS 316.3 ps, hold WNS -16.3 ps
   [INFO RSZ-0046] Found 2019 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2327 hold buffers.
   Timing at groute round 1, slow corner: setup WNS -1.7 ps, hold WNS 25.2 ps
   Timing at groute round 1, fast corner: setup WNS 276.6 ps, hold WNS 11.4 ps
   [INFO RSZ-0046] Found 105 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 112 hold buffers.
   Timing at groute round 2, slow corner: setup WNS 3.2 ps, hold WNS 25.2 ps
   Timing at groute round 2, fast corner: setup WNS 276.6 ps, hold WNS 14.7 ps
   M2              808543        177564           21.96%             0 /  0 /  0
   M3              983311        277237           28.19%             0 /  0 /  0
   M4              798202         90654           11.36%             0 /  0 /  0
   M5              893592         92610           10.36%             0 /  0 /  0
   M6              754566         81386           10.79%             0 /  0 /  0
   M7              786925          2110            0.27%             0 /  0 /  0

No edge overflows. The denser straps leave 3 to 7% fewer tracks on M3, M5 and M6 than in groute-1.

Run route-3
-----------

The same command, detailed routing of run groute-2. The router began with 16,537 violations,
against 8,130 in route-2, because the denser straps crowd M5 and M6, and ended with none after
17 minutes.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16537.
   [INFO DRT-0199]   Number of violations = 2671.
   [INFO DRT-0199]   Number of violations = 0.
   Route: 0 violations left by the detailed router, listed in build/pass2/reports/route_drc.rpt

Run final-2
-----------

The same command, final stage.

.. code-block:: text

   Timing at final, slow corner: setup WNS -5.0 ps, hold WNS 9.3 ps
   Timing at final, fast corner: setup WNS 274.8 ps, hold WNS -0.5 ps
   Clock clk at slow: 7815 registers, insertion mean 411.0 ps, min 327.7, max 499.9, skew 172.2 ps
   Clock clk at slow: port registers up to 62.4 ps from the mean, outside the 50.0 ps limit (g_bank[1].u_bank.u_hint_fifo.g_entry[2].data[11]$_DFFE_PP_)
   Clock clk at slow: 12 SRAM clocks, mean 352.7 ps, 58.3 ps ahead of the registers
   Clock clk at fast: 7815 registers, insertion mean 217.9 ps, min 172.9, max 262.4, skew 89.5 ps
   Clock clk at fast: port registers up to 29.4 ps from the mean, within the 50.0 ps limit
   Clock clk at fast: 12 SRAM clocks, mean 203.4 ps, 14.5 ps ahead of the registers

Hold at FF improved from -21.4 to -0.5 ps, and setup at SS lost 15 ps to the longer routes
around the denser straps. The block holds 45,583 logic cells, 11,740 of them buffers and delay
cells, with 7,110 taps and the 12 macros: 52,705 instances without fill.

Runs fix-2 and fix-3
--------------------

Both ran the rewritten routed repair stage (commit 4491c83) with 4 threads on a copy of the
routed block of run final-2. In run fix-2 the incremental global route made guides for all 40
changed nets, every pin inside them, but the detailed router routed every net with guides again
over the wires it had kept: its first pass held 1.55 million violations and the run crashed
(``checkConnectivity break, net rst_n``, exit 139). The stage therefore destroys every signal
wire and keeps the guides. Run fix-3 did so:

.. code-block:: text

   Timing at route, slow corner: setup WNS -5.0 ps, hold WNS 9.3 ps
   Timing at route, fast corner: setup WNS 274.8 ps, hold WNS -0.5 ps
   Fix: 12 cells added, 3 resized, 40 nets to route again
   [INFO DRT-0199]   Number of violations = 16409.
   [INFO DRT-0199]   Number of violations = 46.
   [INFO DRT-0199]   Number of violations = 0.

The repair added 11 hold buffers and one slew buffer (on ``net11950``, the only net over the
slew limit) and resized 3 cells. Detailed routing took 37 minutes and ended clean. The run then
stopped on the stage's own check, which looked for a DRC report that the router writes only when
violations remain, so no slack after routing was measured. The check now reads the count from
the router's log.

Runs route-4, fix-4 and final-3
-------------------------------

The third pass (commit 94ad0af for the tree and routing, e7c9daf for the routed repair and the
final stage). Detailed routing ended with 0 violations. On the extracted wires the routed block
met setup at SS by 16.0 ps and missed hold by 6.1 ps at SS and 0.5 ps at FF. The routed repair
(run fix-4, 8 threads, 25.2 minutes) added 77 hold buffers and one slew buffer and routed every
signal wire again with 0 violations:

.. code-block:: text

   Timing at route, slow corner: setup WNS 16.0 ps, hold WNS -6.1 ps
   Timing at route, fast corner: setup WNS 292.6 ps, hold WNS -0.5 ps
   Fix: 78 cells added, 0 resized, 156 nets to route again
   Fix: 0 violations left by the detailed router, listed in build/dlt/reports/fix_drc.rpt
   Timing at fix, slow corner: setup WNS 15.6 ps, hold WNS 15.8 ps
   Timing at fix, fast corner: setup WNS 289.9 ps, hold WNS 8.2 ps
   Slew: 0 pins over their limit after the repair
   Clock clk at slow: 7815 registers, insertion mean 378.5 ps, min 325.0, max 444.1, skew 119.1 ps
   Clock clk at slow: port registers up to 45.8 ps from the mean, within the 50.0 ps limit

The stage's slack after the repair equals sign-off's to the 0.1 ps (signoff-3: setup +15.6 ps
at SS, hold +8.2 ps at FF). runs/route.png and runs/layout.png are drawn from this block.

Run fix-5
---------

An attempt on a copy of the third pass's routed block, with the routed repair extended to split
every clock net whose sinks read more than 60 ps at SS: the half of the sinks farthest from the
driver moved to a second buffer of the same size on the driver's input net. It split 14 nets,
among them the flush FIFO leaves that miss the clock slew at TT, but the moved halves arrived
earlier, and the repair found 1,081 endpoints short of hold and inserted 2,544 hold buffers.
Global routing then left 8 nets with pins outside their guides, and the stage stopped. The change
was not committed.

Fourth pass: runs synth-3 to final-4
------------------------------------

Commit d51f3b7, ``make signoff THREADS=8`` in a fresh clone with an empty build folder, the run
that signoff-4 judged (137 minutes in all, of which 71 to the final block). Synthesis, the
floorplan and placement reproduced the third pass's databases byte for byte; the tree stage moved
51 leaf buffers to their sinks (run cts-12 describes the change).

.. code-block:: text

   Clock: 51 leaf buffers moved to the median of their sinks, the farthest by 56.9 um
   [INFO RSZ-0032] Inserted 3671 hold buffers.
   Timing at cts, slow corner: setup WNS 9.2 ps, hold WNS 13.0 ps
   [INFO RSZ-0032] Inserted 1745 hold buffers.
   [INFO RSZ-0032] Inserted 284 hold buffers.
   Timing at groute: WNS 2.3 ps, TNS 0.0 ps, register to register 2.3 ps
   Timing at route, slow corner: setup WNS -3.5 ps, hold WNS 12.6 ps
   Timing at route, fast corner: setup WNS 293.7 ps, hold WNS 5.6 ps
   Fix: 17 cells added, 1 resized, 44 nets to route again
   Fix: 0 violations left by the detailed router, listed in build/dlt/reports/fix_drc.rpt
   Timing at fix, slow corner: setup WNS 3.5 ps, hold WNS 14.1 ps
   Timing at fix, fast corner: setup WNS 293.0 ps, hold WNS 9.2 ps
   Slew: 0 pins over their limit after the repair
   Fix: stage took 22.4 minutes
   Clock clk at slow: 7815 registers, insertion mean 388.6 ps, min 334.6, max 435.8, skew 101.2 ps
   Clock clk at slow: port registers up to 38.3 ps from the mean, within the 50.0 ps limit (u_east.u_flush.transfer_valid$_SDFF_PN0_)

Detailed routing (run route-5) ended with 0 violations and left 17 setup endpoints up to 3.5 ps
short at SS on the extracted wires; the routed repair (run fix-6) added 3 slew buffers and 14
hold buffers, resized one cell and closed them. The stage's slack again equals sign-off's
(signoff-4: setup +3.5 ps at SS, hold +9.2 ps at FF).

The final block (run final-4) holds 52,144 instances without fill: 45,022 logic cells, 11,171 of
them buffers and delay cells, 7,110 taps and 12 macros: 307 logic cells more than final-3 (44,715,
10,864 of them buffers and delay cells), and 305 more hold buffers (6,429 against 6,124).

Clock slew on the routed leaves, read with the flow's extraction at TT on the routed block
before the repair, fell as intended: the worst leaf is now ``clkbuf_leaf_91_clk_regs`` at 47.2 ps
(11 sinks up to 63.5 um from its driver, the same as in final-3), and no
flush FIFO leaf is above 33.4 ps. Sign-off reads 53.85 ps at TT as the worst clock pin
(signoff-4), against 67.4 ps in signoff-3.

.. list-table::
   :header-rows: 1

   * - Figure
     - final-3 (signoff-3)
     - final-4 (signoff-4)
   * - Clock slew at TT, worst clock pin
     - 67.4 ps, 15 pins over 60
     - 53.85 ps, 0 pins over
   * - Setup WNS at SS
     - +15.6 ps
     - +3.5 ps
   * - Hold WNS at FF
     - +8.2 ps
     - +9.2 ps
   * - Port register spread at SS (sign-off)
     - 45.4 ps
     - 37.9 ps
   * - Register skew at SS (clock report)
     - 119.1 ps
     - 101.2 ps
   * - Hold buffers at the tree, global routing, routed repair
     - 3,491, 2,268, 77
     - 3,671, 2,029, 14
   * - Logic cells, of them buffers and delay cells
     - 44,715, 10,864
     - 45,022, 11,171

Fifth pass: runs synth-4 to final-5
-----------------------------------

Commit e4eb51e, ``make signoff THREADS=8`` in a fresh clone with an empty build folder, the run
that signoff-5 judged. Synthesis, the floorplan and placement reproduced the fourth pass's
databases, and the tree stage reproduced run cts-17 line for line (run cts-18). Global routing
repaired setup with its new 15 ps margin (run groute-7).

.. code-block:: text

   Clock: 77 of 111 early leaves delayed by a buffer, 7815 registers at SS from 341.9 to 385.2 ps (1% 344.2, 99% 380.2), mean 360.1, spread 43.3 ps
   [INFO RSZ-0032] Inserted 1254 hold buffers.
   [INFO RSZ-0032] Inserted 881 hold buffers.
   [INFO RSZ-0032] Inserted 138 hold buffers.
   Timing at groute: WNS 22.4 ps, TNS 0.0 ps, register to register 22.4 ps
   Timing at route, slow corner: setup WNS 45.1 ps, hold WNS 9.0 ps
   Timing at route, fast corner: setup WNS 299.0 ps, hold WNS 4.3 ps
   Fix: 10 cells added, 0 resized, 20 nets to route again
   Fix: 0 violations left by the detailed router, listed in build/dlt/reports/fix_drc.rpt
   Timing at fix, slow corner: setup WNS 47.2 ps, hold WNS 12.2 ps
   Timing at fix, fast corner: setup WNS 303.9 ps, hold WNS 7.9 ps
   Clock clk at slow: 7815 registers, insertion mean 364.2 ps, min 335.1, max 397.7, skew 62.7 ps
   Clock clk at fast: 7815 registers, insertion mean 203.2 ps, min 185.1, max 229.6, skew 44.5 ps
   Clock clk at slow: 12 SRAM clocks, mean 288.6 ps, 75.6 ps ahead of the registers
   Clock clk at fast: 12 SRAM clocks, mean 168.6 ps, 34.5 ps ahead of the registers

Detailed routing (run route-6) ended with 0 violations, and the routed repair (run fix-7) added
8 hold buffers and 2 slew buffers. The final block (run final-5) holds 47,246 instances without
fill: 40,124 logic cells, 5,917 of them buffers and delay cells, 7,110 taps and 12 macros.

Register skew rose from 43.6 ps on the tree stage's estimated wires to 62.7 ps on the routed
block. The tree stage balances on wires estimated on M5, and the routed clock wires differ from
that estimate, but which leaves moved and why was not analyzed in this run. The spread is well
under release 1.0's 101.2 ps and still over the 35 ps target, and it stands in signoff/pending.

.. list-table::
   :header-rows: 1

   * - Figure
     - final-4 (signoff-4)
     - final-5 (signoff-5)
   * - Register skew at SS (clock report)
     - 101.2 ps
     - 62.7 ps
   * - Insertion at SS, min / mean / max
     - 334.6 / 388.6 / 435.8 ps
     - 335.1 / 364.2 / 397.7 ps
   * - Macro clock lead at FF
     - about 0 ps
     - 34.5 ps
   * - Hold buffers at the tree, global routing, routed repair
     - 3,671, 2,029, 14
     - 1,254, 1,019, 8
   * - Setup WNS at SS, flow's extraction
     - +3.5 ps
     - +47.2 ps
   * - Hold WNS at FF, flow's extraction
     - +9.2 ps
     - +7.9 ps
   * - Logic cells, of them buffers and delay cells
     - 45,022, 11,171
     - 40,124, 5,917
   * - Standard-cell area
     - 6,817.0 um2
     - 6,509.4 um2
   * - Clock buffers and clock gates
     - 1,283 and 70
     - 458 and 849

Release 1.2
-----------

Run signoff-6 (commit 649b6e0) routed the block with the macro clock gates and the reordered scan
chains. Global routing (groute-9) repaired setup to +15.1 ps at SS with 450 hold buffers and no
overflow. Detailed routing (route-7) left +8.5 ps at SS, with hold -0.5 ps at SS and -0.1 ps at
FF on extracted wires, and the routed repair (fix-8) closed at +5.2 ps setup and +10.3 ps hold at
FF with 3 hold buffers. The spread of the register clocks grew from 41.9 ps at the tree stage to
51.4 ps on the routed block. A routed repair with a 35 ps setup margin on route-7's database
(run fix-9) reached +36.2 ps, which runs/signoff.rst records.

.. code-block:: text

   Timing at groute: WNS 15.1 ps, TNS 0.0 ps, register to register 15.1 ps
   Timing at route, slow corner: setup WNS 8.5 ps, hold WNS -0.5 ps
   Timing at fix, slow corner: setup WNS 5.2 ps, hold WNS 27.0 ps
   Timing at fix, fast corner: setup WNS 292.2 ps, hold WNS 10.3 ps

Release 1.3 trials
------------------

Run signoff-7 (commit ade34d5, no spare cells yet) was the first with the port reference taken on
each stage's own parasitics and with setup repaired to 35 ps at global routing. Global routing
(groute-10) reached +36.2 ps at SS, with hold +21.8 ps at SS and +15.0 ps at FF, after 577 hold
buffers at the tree and 466 in the two rounds of global routing. Detailed routing (route-8) lost
10.6 ps of setup and left hold -5.8 ps at SS on extracted wires.

.. code-block:: text

   Timing at groute, slow corner: setup WNS 36.2 ps, hold WNS 21.8 ps
   Timing at route, slow corner: setup WNS 25.6 ps, hold WNS -5.8 ps
   [ERROR RSZ-0074] Failed to build tree from global routes for pin
     'g_bank\[1\].u_bank.rd_q_hit\[3\]$_DFF_P_/QN' and net '_08293_' at grid (141645, 139935):
     found route to 1 pins, expected 6

The routed repair (fix-10) stopped in its first setup move. Its buffering builds a tree from the
net's global route, and the route of one net reached one of its six pins, also after a full new
global route of the block. The routed repair now sizes cells and swaps their Vt only
(``-skip_buffering -skip_gate_cloning``). Run again so on route-8's database, it resized 3 cells,
added 8 hold buffers, routed 27 nets again and closed at setup +31.8 ps and hold +15.8 ps at SS
and +11.4 ps at FF in 22.9 minutes.

The worst path after global routing shows how the setup is lost to the clocks. It runs inside
bank 3 from ``u_flush_fifo.occupied[0]`` to a data flop of a flush FIFO entry. The launch leaf
is a ``BUFx8`` with nine flops, late at 370.4 ps with the late derate. The capture flop hangs on
a copy of its entry's clock gate with three flops (1.7 fF), which sits right on a level-7 tree
net and gives its edge at 300.9 ps with the early derate. The 5% OCV on the branches below the
common buffer takes about 33 ps, and clock reconvergence pessimism gives back 21.7 ps. Light gate
copies are the earliest sinks of the tree: at the tree stage of signoff-7 the 481 registers on
gate copies with at most four sinks arrived at 364.4 ps on average and 348.2 ps at the earliest,
against 368.3 ps and 349.1 ps for the gate copies with 9 to 16 sinks. The tree delays a leaf only
when it is more than 12 ps early and a buffer brings it nearer the mean, so such a leaf can stay
up to 12 ps early on estimated wires, and the routed wires move it again. The repair margin at
global routing covers this loss instead of the tree.

.. code-block:: text

        9    9.2   23.3   44.1  369.4 ^ clkbuf_leaf_537_clk/Y (BUFx8_ASAP7_75t_L)
       10   23.7   28.8   31.1 1270.1 ^ clkbuf_7_90_0_clk/Y (BUFx16f_ASAP7_75t_L)
        3    1.7   25.5   30.7 1300.9 ^ g_bank[3].u_bank.u_flush_fifo.g_entry[2].u_gate.u_icg_6/GCLK (ICGx1_ASAP7_75t_L)
                              21.7 1292.6   clock reconvergence pessimism

Run signoff-8 (commit 92a97ec with the flow of 0b94d3e) added the spare groups and kept the
margins. The tree stage (cts-27) put 655 hold buffers in and left setup +1.4 ps at SS. Global
routing (groute-11) repaired from -31.8 to +35.6 ps with 346 hold buffers. Detailed routing
(route-9) lost 22.9 ps of setup, more than route-8's 10.6 ps, and the routed repair (fix-11)
resized 4 cells, 3 of them to a faster Vt, added 2 hold buffers and closed at +34.4 ps.

.. code-block:: text

   Timing at groute, slow corner: setup WNS 35.6 ps, hold WNS 26.5 ps
   Timing at route, slow corner: setup WNS 12.7 ps, hold WNS 5.7 ps
   Timing at fix, slow corner: setup WNS 34.4 ps, hold WNS 27.3 ps
   Timing at fix, fast corner: setup WNS 314.1 ps, hold WNS 9.9 ps

Run fix-14: register skew trim on the routed wires
--------------------------------------------------

Run signoff-11 (commit 52d2d89) took route-11's routed block of run signoff-10, whose stages up
to detailed routing had the same inputs, and ran the routed repair with the register skew trim
(fix-14), then the final stage (final-11). On the extracted wires the trim read the registers at
SS from 344.8 to 398.7 ps (53.8 ps). It put a ``BUFx2`` ahead of 30 leaves more than 46 ps
before the latest register, 22.4 to 32.2 ps each, and left the core configuration copy's leaf
``u_cfg_cross.u_copy_gate.u_icg_4`` (352.3 ps) as it was. Every buffered leaf then lay between
372.4 and 383.2 ps. The repair resized 10 cells to a faster Vt and added 5 hold buffers.

.. code-block:: text

   Skew trim: 941 leaves, registers at SS from 344.8 to 398.7 ps, spread 53.8 ps
   Skew trim: 30 of 30 early leaves delayed, aiming at a spread of 46.0 ps
   Fix: 35 cells added, 10 resized, 85 nets to route again
   Fix: 0 violations left by the detailed router, listed in build/dlt/reports/fix_drc.rpt
   Timing at fix, slow corner: setup WNS 40.8 ps, hold WNS 18.7 ps
   Timing at fix, fast corner: setup WNS 314.9 ps, hold WNS 3.4 ps
   Clock clk at slow: 7829 registers, insertion mean 369.0 ps, min 348.2, max 398.5, skew 50.4 ps

Routing every wire again moved the registers that the trim left alone by -5.4 to +5.8 ps
(standard deviation 1.0 ps, the routed block against the repaired one), more than the 4.5 ps
measured in run signoff-10. The earliest register after the repair,
``g_bank[0].u_queue.g_entry[1].data[17]``, moved from 353.5 to 348.2 ps, so the spread is 50.4 ps
rather than the 46.4 ps that the trim aimed at, 1.0 ps under release 1.2's 51.4 ps. The trim costs hold margin at FF: the worst hold path there is now a scan
hop in bank 2's flush FIFO into a delayed leaf (``g_entry[3].data[36]`` to
``g_entry[1].data[36]/SI``), +3.4 ps, which the repair had brought to its 10 ps margin on the
extracted wires before the new routes.

Run fix-15: routed repair of run signoff-12
-------------------------------------------

The routed repair and trim of commit b247fe1 on route-12, the first routed block with the scan op
spacing, as part of run signoff-12. On the extracted wires the registers lay from 346.7 to
396.0 ps at SS (49.3 ps), so only four leaves were early enough to trim:

.. code-block:: text

   Skew trim: g_bank[1].u_queue.g_entry[2].u_gate.u_icg_3 delayed by 29.5 ps, its registers now at 379.1 to 379.1 ps, launch slack 758.5 ps
   Skew trim: g_bank[1].u_queue.g_entry[3].u_gate.u_icg_3 delayed by 29.5 ps, its registers now at 379.2 to 379.2 ps, launch slack 776.1 ps
   Skew trim: g_bank[2].u_bank.u_wd_gate.u_icg delayed by 29.3 ps, its registers now at 376.0 to 376.1 ps, launch slack 388.8 ps
   Skew trim: g_bank[2].u_queue.g_entry[1].u_gate.u_icg delayed by 29.3 ps, its registers now at 378.7 to 378.7 ps, launch slack 764.3 ps
   Skew trim: 4 of 4 early leaves delayed, aiming at a spread of 46.0 ps
   Fix: 10 cells added, 30 resized, 97 nets to route again
   Fix: 0 violations left by the detailed router, listed in build/dlt/reports/fix_drc.rpt
   Timing at fix, slow corner: setup WNS 44.0 ps, hold WNS 10.4 ps
   Timing at fix, fast corner: setup WNS 320.3 ps, hold WNS 10.4 ps

The final block reads 353.0 to 399.6 ps (46.6 ps) in ``make register-skew``. The repair took
setup from +21.9 ps after detailed routing to +44.0 ps and added 6 hold buffers. The worst hold
path at FF is a scan hop between two entries of bank 2's event queue, +10.39 ps in sign-off.
How far the second routing moved the untrimmed registers was not measured in this run.
