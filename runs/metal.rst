Metal revision runs
===================

Run metal-1
-----------

``make metal-synth metal THREADS=4``, then ``make metal-layers metal-picture`` and
``signoff run signoff/dlt_metal.toml -D build=build/dlt_metal -D base=build/dlt`` without
``--record``, on a copy of the base's final block with spare cells (6_final.odb, SPEF and
netlist) in build/dlt. The patched RTL synthesized in 51 s to 37,059 cells. The ECO took
29 to 31 minutes, and three builds, with ``THREADS=4`` and ``THREADS=8``, wrote the same DEF byte
for byte. Its first session stopped after the detailed router's first pass on a scan enable
pin without an access point (DRT-1231 on ``g_bank[2].u_bank.u_flush_fifo.g_entry[2].data[22]/SE``),
and the second session, which routed ``scan_en_0_113`` again from the start, ended with no
violation. Sign-off took 11 minutes.

.. code-block:: text

   metal ECO: 42 spare cells used, listed in build/dlt_metal/reports/metal_edit.rpt
   metal ECO: 0 violations left by the detailed router, log build/dlt_metal/logs/6_metal_droute.log
   Timing at metal, slow corner: setup WNS -258.2 ps, hold WNS 26.0 ps
   Timing at metal, fast corner: setup WNS 303.1 ps, hold WNS 9.9 ps
   FAIL  slack        35 of 36 items passed, 365 s
           fail setup/func/SS: -0.25824 ns (at least 0), u_cfg_cross.copy[4]$_SDFF_PN0_/QN to g_bank[3].u_bank.stat_drops[0]$_SDFF_PN0_/D; 369 of 18881 endpoints miss, by 53.7 ns in all

The edit is correct and metal-only. Equivalence with the patched RTL passed for all 8,216
registers, and the base's own netlist fails it on 456. Frozen passed with 0 changes to the base
layers, the clock tree, the ports, the pins and the outline. Bench, gate simulation, RTL match,
routing, DRC, LVS and the other layout checks passed, and record had no row for dlt_metal yet.

Setup at SS fails by 258 ps. The threshold leaves the copy registers near the south-west corner
at 455 ps, and the detector's output is at 500 ps, but six BUFx4 stages take it to bank 3 at
841 ps, 165 um away. The hint FIFO logic behind each ``rd_q_hot`` flag leaves the flag
between 117 and 490 ps of slack in the base, so the threshold would have to reach the worst
gates by about 580 ps. At the 35 to 41 ps that one stage took for 40 um here, 165 um cost at
least 150 ps, so no choice of spare cells closes SS setup while the gate reads the threshold
in the push cycle. TT (+111 ps) and FF (+297 ps) setup and every hold check pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - dlt_metal
   * - Setup WNS at SS, flow
     - +34.4 ps
     - -258.2 ps
   * - Hold WNS at SS and FF, flow
     - +26.0 ps and +9.9 ps
     - +26.0 ps and +9.9 ps
   * - Cells added, removed, resized, moved
     - n/a
     - 0, 0, 0, 0
   * - Spare cells used
     - n/a
     - 42
   * - Nets with new connections
     - n/a
     - 80
   * - Nets with changed wires (only moved by the router)
     - n/a
     - 92 (12)

The layer record changed wires and vias from V1 to M7. Above M5, the changes are on nine nets:
the new gate outputs ``metal_hot_n_1_1`` and ``metal_hot_n_1_2``, the flag nets ``_04736_``,
``_07243_``, ``_08289_``, ``net11649`` and ``net11650``, and the neighbours ``_25541_`` and
``net11233``, which the router moved. The router also moved the wires of the clock net
``clknet_leaf_19_clk`` on M2 to M4, which the frozen clock tree check does not judge, because
it compares cells and sinks.

.. code-block:: text

   layer   removed    added  um removed  um added  nets
   V1          249      290        0.00      0.00    83
   M2          463      649      180.83    292.36    90
   V2          428      822        0.00      0.00    89
   M3          321      723      267.95    591.97    91
   V3           66      433        0.00      0.00    74
   M4           47      334      133.43    601.63    74
   V4           11      139        0.00      0.00    33
   M5            8       97      210.89    385.11    33
   V5            4       44        0.00      0.00     9
   M6            2       24       89.09    164.26     9
   V6            0        2        0.00      0.00     1
   M7            0        1        0.00      1.60     1

The record failed as it must on the copy with one filler moved (``FAIL, 1 cells added, removed,
moved or resized, first FILLER_0_10``). The gate-level cross-checks ran with the final
netlists (``make metal-cross`` with ``NETLIST`` and ``BASE_NETLIST``, 58 minutes). The locked bench
failed ``hot_zero`` on dlt_metal's netlist on its own message after 946 s, and the patched bench
failed ``hints_off`` on the base's netlist on its own message after 2,087 s (17 errors, the first
``hint of page 001901c with the hot threshold at 0``). Sign-off's gate simulation ran the twelve
runs of the patched bench on dlt_metal's netlist, and all passed. metal_layout.png shows the spare cells used in red and the wires of the nets with new
connections by layer, with M6 and M7 in black. Run metal-2 drew the picture again over it.

``make metal-views`` wrote the abstract, the timing models at SS and FF and the SDC of both
modes in 3 minutes. Not run: the lock check, which needs the shared lock folder beside the
project, and ``signoff --record``, since the revision does not meet timing.

Run metal-2
-----------

Run metal-1 showed that no choice of spare cells could carry the threshold from the
configuration copy to every bank within the push cycle. The gate is therefore a register now.
Each bank holds ``hints_on = |cfg_hot`` in a flop on ``clk``, loaded in the cycle of the hot
compare, and the push reads it beside ``rd_q_hot`` (*Deneb-DLT specification*, section Metal
revision). In the layout that register is a spare DFFHQNx1 in each bank, whose D is fed by one
nonzero detector at the copy through a BUFx4 tree, and whose QN drives the bank's gates through
a BUFx4 beside it. The long path from the copy now ends at the flops and has a whole cycle.

The ECO ran directly, as the recipe of ``make metal`` does, with ``THREADS=4`` on a copy of the
base's final block (6_final.odb, SPEF, netlist, DEF and GDS) in a folder of its own. Sign-off
ran as ``signoff run signoff/dlt_metal.toml -D build=BUILD -D base=BASE --out OUT`` without
``--record``, and the layer record and the gate-level cross-checks ran as ``make metal-signoff``
runs them, beside sign-off. The patched RTL synthesized to 37,035 cells, and Yosys merged the
four ``hints_on`` registers into one.

.. code-block:: text

   metal ECO: bank 0 takes spare_4_flop_0 on clknet_leaf_248_clk, 39.94 um from its farthest flag load
   metal ECO: bank 1 takes spare_16_flop_0 on clknet_leaf_182_clk, 56.36 um from its farthest flag load
   metal ECO: bank 2 takes spare_17_flop_0 on clknet_leaf_128_clk, 51.31 um from its farthest flag load
   metal ECO: bank 3 takes spare_28_flop_0 on clknet_leaf_612_clk, 18.96 um from its farthest flag load
   metal ECO: 48 spare cells used, listed in .../reports/metal_edit.rpt
   metal ECO: 0 violations left by the detailed router, log .../logs/6_metal_droute.log
   Timing at metal, slow corner: setup WNS 23.7 ps, hold WNS 26.0 ps
   Timing at metal, fast corner: setup WNS 314.5 ps, hold WNS 10.0 ps
   metal timing: worst SS setup slack through the new gates 23.7 ps
   PASS  equiv        6 of 6 items passed, 251 s
   PASS  frozen       5 of 5 items passed, 446 s
   PASS  slack        36 of 36 items passed, 641 s
   SIGNOFF FAIL dlt_metal (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults

Setup at SS passes with 23.7 ps, against 34.4 ps in the base. The worst path is now a flag, not
the threshold. ``rd_q_hot[0]`` of bank 1 had the least slack of all flags in the base (117.2 ps),
and its gate, the AO22 of spare group 21, stands 18 um from its eight loads. It lost 93.5 ps to
the gate and its wire. The paths from the four flops through their buffers have
70 ps and more at SS. Equivalence proved all 8,220 registers, the four spare flops among them
under their spare names, and points.txt is empty. Every other check passed apart from record,
which has no row for ``dlt_metal`` and was not run with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - metal-1
     - metal-2
   * - Setup WNS at SS
     - +34.4 ps
     - -258.2 ps
     - +23.7 ps
   * - Hold WNS at SS and FF
     - +26.0 ps and +9.9 ps
     - +26.0 ps and +9.9 ps
     - +26.1 ps and +10.0 ps
   * - Setup WNS at FF
     - n/a
     - +303.1 ps
     - +315.6 ps
   * - Cells added, removed, resized, moved
     - n/a
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Spare cells used
     - n/a
     - 42
     - 48
   * - Nets with new connections
     - n/a
     - 80
     - 89
   * - Nets with changed wires (only moved by the router)
     - n/a
     - 92 (12)
     - 100 (11)

The 48 cells are the detector (five cells), four tree buffers, four flops with a buffer each and
31 gate cells for the 20 flag nets (9 AO22 and 11 NOR and INV pairs). The layer record changed wires and vias from V1 to M6. Above
M5, nine nets changed on V5 and M6: the flag nets ``_04736_``, ``_08289_``, ``net11649`` and
``net11650``, the new nets ``metal_hints_off_1``, ``metal_hot_nonzero_1``, ``metal_hot_nonzero_2``
and ``metal_hot_nonzero_4``, and the neighbour ``_25541_``. M7 is unchanged. The router again moved
the clock net ``clknet_leaf_19_clk`` on M2 to M4. The record failed as it must on the copy with
one filler moved.

.. code-block:: text

   layer   removed    added  um removed  um added  nets
   V1          262      309        0.00      0.00    92
   M2          511      705      190.44    332.95   100
   V2          461      878        0.00      0.00   100
   M3          349      790      262.43    694.88   100
   V3           63      470        0.00      0.00    78
   M4           45      331      129.79    661.46    78
   V4           10      111        0.00      0.00    27
   M5            7       76      210.60    340.08    27
   V5            4       21        0.00      0.00     9
   M6            2       11       89.09    148.85     9

The first ECO session stopped after 12.5 minutes on the same pin as in run metal-1
(``g_bank[2].u_bank.u_flush_fifo.g_entry[2].data[22]/SE``, DRT-1231), and the second, which
routed ``scan_en_0_113`` again too, ended with no violation. The base's database gives that pin a
preferred access point, so it could not be found ahead of the router.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ECO, first session (stopped by DRT-1231)
     - 12.5 min
   * - ECO, second session
     - 19.6 min
   * - Extraction and timing (metal_timing.tcl)
     - 2.6 min
   * - Sign-off, beside the cross-checks
     - 18 min
   * - Layer record and its broken copy
     - 37 s
   * - Gate-level cross-checks, side by side, builds included
     - 31.4 min
   * - ``make metal-signoff`` steps in all
     - 31.4 min

The gate-level cross-checks ran with the final netlists on ``hot_zero`` and ``hints_off`` alone.
The two bench builds took 11 minutes side by side. The patched bench failed ``hints_off`` on the
base's netlist on its own message and was stopped there after 81 s, where run metal-1 ran it to
its end in 2,087 s. The locked bench failed ``hot_zero`` on dlt_metal's netlist after 1,231 s,
because that run reports its error only at the end of a full scan pass (946 s in run metal-1,
on a less loaded machine). The stand-in bench whose first error is another one was refused.

.. code-block:: text

   FAIL  hot_zero  1230.9 s  as expected, stopped at its first error
         first error: hot threshold 0: 698 resident pages never hinted in a full scan pass
   FAIL  hints_off  81.2 s  as expected, stopped at its first error
         first error: hint of page 001901c with the hot threshold at 0, more than the 20 records held when it took effect
   make metal-cross: both cross-checks failed where they must

Sign-off's gate simulation ran the twelve runs of the patched bench on dlt_metal's netlist, and
all passed. At RTL, ``make metal-src metal-sim metal-cross`` passed in 79 s: 31 model unit
tests, 13 bench runs, both cross-checks and the copy without the gate. The machine was shared
with other runs throughout, so the times are upper figures.

Not run: ``make metal-views``, the lock check, ``signoff --record``, and a second build with
``THREADS=8``, so the independence of the result from the thread count rests on run metal-1.
The ECO and the layer record were run as the recipes of eco/metal_layout.mk run them, but not
through make, whose stamps would have built the base again.

Run metal-3
-----------

``make metal-signoff metal-views THREADS=8`` as part of run signoff-9 (commit 4f7dfec), on that
run's base with 56 spare groups. This is the first build of the revision through make. The ECO
took one session, with no pin lacking an access point, and the detailed router left no violation
after 13 minutes. Sign-off passed with ``--record``, and the gate-level cross-checks ran beside
it.

.. code-block:: text

   metal ECO: 48 spare cells used, listed in build/dlt_metal/reports/metal_edit.rpt
   metal ECO: 0 violations left by the detailed router, log build/dlt_metal/logs/6_metal_droute.log
   Timing at metal, slow corner: setup WNS 22.5 ps, hold WNS 21.5 ps
   Timing at metal, fast corner: setup WNS 317.9 ps, hold WNS 8.5 ps
   SIGNOFF PASS dlt_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   FAIL  hot_zero  921.8 s  as expected, stopped at its first error
   FAIL  hints_off  60.8 s  as expected, stopped at its first error
   make metal-cross: both cross-checks failed where they must

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (signoff-9)
     - metal-3
   * - Setup WNS at SS, sign-off
     - +30.9 ps
     - +22.5 ps
   * - Hold WNS at SS and FF, sign-off
     - +22.4 ps, +9.58 ps
     - +21.0 ps, +9.34 ps
   * - Cells added, removed, resized, moved, fill included
     - n/a
     - 0, 0, 0, 0
   * - Spare cells used
     - n/a
     - 48
   * - Nets with new connections, with changed wires (only moved by the router)
     - n/a
     - 90, 93 (3)
   * - Power at TT
     - 80.75 mW
     - 80.75 mW

The layer record lists changes on V1 to M7. Above M5 they are on ten nets, on V5, M6, V6 and
M7 (0.26 um of M7 on one net), so a mask set for this revision needs the metal and via masks from
V1 to M7, and M8, M9 and every base layer stay.

.. code-block:: text

   layer   removed    added  um removed  um added  nets
   V1          286      334        0.00      0.00    90
   M2          485      722      113.80    361.71    93
   V2          393      886        0.00      0.00    90
   M3          298      729      211.67    647.62    91
   V3           57      375        0.00      0.00    72
   M4           42      288      152.94    511.37    72
   V4           16      118        0.00      0.00    24
   M5           12       75      215.80    410.27    24
   V5            4       25        0.00      0.00    10
   M6            2       14       82.85    197.90    10
   V6            0        2        0.00      0.00     1
   M7            0        1        0.00      0.26     1

Equivalence with the patched RTL synthesized again passed, frozen passed with 5 of 5 items, and
sign-off's gate simulation ran the twelve runs of the patched bench on the revision's netlist.
Not done: keeping the layers above M5 unchanged, which would need the held nets made special in
a scratch session from the DEF. 

Run metal-4
-----------

``make metal-signoff metal-views THREADS=8`` as part of run signoff-10. The first ECO session
stopped on the same pin as the I/O ECO (``scan_en_0_457``), and the second routed with 0
violations. 48 spare cells, 89 nets with new connections and 92 with changed wires, 3 of them
only moved by the router. Sign-off passed with 29 checks: setup +22.9 ps at SS, hold +25.6 ps at
SS and +8.56 ps at FF. The locked bench failed ``hot_zero`` on the revision's netlist after
786 s and the patched bench failed ``hints_off`` on the base's after 35 s, each on its own
message. Wires changed on V1 to M6, on nine nets above M5 (V5 and M6).

Run metal-6
-----------

``make metal-signoff metal-views THREADS=8`` as part of run signoff-12, on the base of commit
b247fe1, with the patches made again against that commit's RTL, bench and Python model. One ECO
session: 741 free spare gates and 13 free spare flops, 44 spare cells used, 82 nets to route
again, 0 router violations. Sign-off passed with 29 checks, frozen 5 of 5 items: setup +36.1 ps at
SS, hold +9.95 ps at SS and +6.90 ps at FF. Through the new gates the worst slacks are +36.1 ps
setup and +150.8 ps hold at SS. The locked bench failed ``hot_zero`` on the revision's netlist
after 1,028 s and the patched bench failed ``hints_off`` on the base's after 40 s, each on its
own message. The picture below (runs/metal_layout.png, ``make metal-picture``) is drawn from
this run: the spare cells used and the wires of the nets with new connections.

.. image:: metal_layout.png

.. code-block:: text

   layer   removed    added  um removed  um added  nets
   V1          290      334        0.00      0.00    82
   M2          548      716      172.60    274.27    82
   V2          523      877        0.00      0.00    82
   M3          374      730      262.67    469.16    82
   V3           63      365        0.00      0.00    59
   M4           38      255       84.89    415.60    59
   V4           10       85        0.00      0.00    23
   M5            6       71       34.75    240.53    23
   V5            0       42        0.00      0.00     7
   M6            0       24        0.00    165.60     7
   V6            0        6        0.00      0.00     1
   M7            0        3        0.00      4.03     1
