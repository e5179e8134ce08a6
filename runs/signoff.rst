Sign-off runs
=============

Run signoff-1
-------------

``signoff run signoff/dlt.toml --record`` on the block of run final-1 (commit b52aec5), the first
whole run of every check, both modes at SS, TT and FF. It took nine minutes and ended in
``SIGNOFF FAIL`` with four checks failed. The figures went into runs/signoff.csv. The tool's own
lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 24 s
           note: the design has 33431 of the 100000 cells planned
   PASS  structure    6 of 6 items passed, 26 s
   PASS  design       14 of 14 items passed, 52 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    6 of 6 items passed, 71 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 81 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  bench        16 of 16 items passed, 82 s
   PASS  coverage     3 of 3 items passed, 87 s
           note: 6 points in constant functions, or in code that constants switch off, are not counted
   PASS  placement    4 of 4 items passed, 172 s
   PASS  rtl          6 of 6 items passed, 208 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  lvs          7 of 7 items passed, 223 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  grid         7 of 7 items passed, 234 s
   PASS  macros       7 of 7 items passed, 260 s
   PASS  gatesim      24 of 24 items passed, 287 s
   PASS  power        4 of 4 items passed, 302 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   FAIL  electrical   11 of 13 items passed, 328 s
           fail slew/func/SS: 8 pins over; worst g_bank[1].u_bank.walk_set[1]$_SDFFE_PN0P_/SI 0.3909 ns (at most 0.32), _52099_/A 0.3823 ns (at most 0.32)
           fail slew/shift/SS: 8 pins over; worst g_bank[1].u_bank.walk_set[1]$_SDFFE_PN0P_/SI 0.3909 ns (at most 0.32), _52099_/A 0.3823 ns (at most 0.32)
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 329 s
   PASS  corners      11 of 11 items passed, 330 s
           note: one set of RC rules serves the slow and the fast corner
   FAIL  slack        34 of 36 items passed, 330 s
           fail hold/func/FF: -0.021412 ns (at least 0), g_bank[1].u_bank.wd_q_tag[85]$_SDFF_PP0_/QN to g_bank[1].u_bank.u_sram_tag.u_macro/wd_in[85]; 129 of 17884 endpoints miss, by 0.9709 ns in all
           fail hold/shift/FF: -0.021412 ns (at least 0), g_bank[1].u_bank.wd_q_tag[85]$_SDFF_PP0_/QN to g_bank[1].u_bank.u_sram_tag.u_macro/wd_in[85]; 129 of 17884 endpoints miss, by 0.9709 ns in all
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
           note: the worst paths are in /var/cache/dlt-build/signoff/dlt/timing/MODE/CORNER/setup.rpt and hold.rpt
   PASS  routing      5 of 5 items passed, 430 s
   FAIL  clocks       13 of 16 items passed, 476 s
           fail port_skew/func/SS/clk: 0.058089 ns (at most 0.05), g_bank[1].u_bank.u_hint_fifo.g_entry[2].data[11]$_DFFE_PP_/CLK at 0.4459, mean 0.3878; 2 of 332 port registers over
           fail slew/func/TT: 79.93 ps (at most 60), g_bank[3].u_bank.u_flush_fifo.g_entry[2].data[79]$_DFFE_PP_/CLK; 22 of 8204 pins over
           fail slew/shift/TT: 79.93 ps (at most 60), g_bank[3].u_bank.u_flush_fifo.g_entry[2].data[79]$_DFFE_PP_/CLK; 22 of 8204 pins over
   PASS  constrained  19 of 19 items passed, 476 s
           note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
   PASS  exceptions   3 of 3 items passed, 476 s
   PASS  sdc          21 of 21 items passed, 477 s
   FAIL  ir           0 of 2 items passed, 484 s
           fail drop/VDD: 4.8873 % (at most 3), 34.2 mV at g_bank[2].u_bank.u_sram_dirty_b.u_macro (104.318, 45.336)
           fail drop/VSS: 4.3529 % (at most 3), 30.5 mV at g_bank[0].u_bank.u_sram_dirty_b.u_macro (104.318, 149.904)
           note: static, with ideal supplies: VDD at the 32 points of power.sources; VSS at the 24 points of power.sources
   PASS  drc          3 of 3 items passed, 525 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 100 of the die's 500 windows; --seed draws others
           note: 42134 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 537 s
           note: all: set aside by rule, without proof, and redrawn: 24. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 101 (control): rtl/dlt_cfg_cross.sv:100: 'req_core & ~ack' inverted in 'req_core & ~ack & ~ring_rst_core', in the logic of u_cfg_cross.capture
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL dlt (not signed off): 24 passed; failed: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Diagnosis and fix
~~~~~~~~~~~~~~~~~

ir
   The drop peaks over the dirty macros of banks 0 and 2, 4.9% on VDD and 4.4% on VSS against 3%.
   With M7 to M9 at a 21.6 um pitch, twelve of the forty assumed bump pads cover no strap of
   their net and feed nothing, and the mesh between the fed ones is twice as resistive as the
   10 um mesh that the budget in the specification assumed. The fix rebuilds the grid with M5
   and M6 straps at 2.16 and 4.32 um and M7 to M9 at 10.8 um, so that every pad covers a strap.

slack
   Hold at FF misses by up to 21.4 ps on 129 endpoints, the write data, address and enables of
   bank 1's tag macro and a few scan inputs. The tree stage repaired hold with a 10 ps margin on
   estimated wires, and routing moved the arrivals further than that. Global routing now repairs
   hold with a 30 ps margin. The routed repair stage (run fix-1) is to take the last misses once
   it routes its changes.

clocks
   Clock slew at TT reaches 79.9 ps on 22 flush FIFO entry clock pins against 60 ps. Those leaf
   buffers drive a whole entry of 90 flops. The tree stage now upsizes every clock buffer whose
   sinks see more than 70 ps at SS. Port skew reaches 58 ps at SS on two scan chain heads,
   which the tree stage had not counted as port registers because their only port is
   ``scan_in``. The scan ports now count.

electrical
   Eight pins at SS exceed the 320 ps slew limit, the worst a scan input on a long chain hop
   (391 ps). Global routing now repairs slew with a 20% margin on the routed estimate.

The project's own checks on the same block: the scan shift simulation passes through all 16
chains and fails on the broken copy (64 mismatches on chain 3); the four-state run passes all
three reset orders; the SLVT share is 4.0% of instances with fill counted; the floorplan check
passes every rule, the chains included; the shift timing run passes at SS and fails at FF with
the same hold misses as sign-off. The ECO budget check, run on its own, fails on the event inputs:

.. code-block:: text

   eco budget: event inputs worst slack -1.6 ps, evt1_valid to u_ingress.u_skid1.spare_data[35]$_DFFE_PP_/D
   eco budget: flush outputs worst slack 217.9 ps, u_east.u_flush.out_valid$_SDFF_PN0_/QN to flush_valid

``evt1_valid`` enables the 39 flops of the skid buffer's spare entry through a buffer tree, and
at a 500 ps budget that path is 1.6 ps short. The flush outputs keep 217.9 ps.

Run signoff-2
-------------

``signoff run signoff/dlt.toml -D build=build/pass2 --record`` on the block of run final-2
(commit 2f47686), with the feed points generated for the first pass's grid (32 on ``VDD`` and
24 on ``VSS``, which lie on every second M9 strap of the new grid). It took eleven minutes and
ended in ``SIGNOFF FAIL`` with three checks failed. The static IR drop now passes, at 2.56% on
``VDD`` and 1.92% on ``VSS``. The tool's own lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 24 s
           note: the design has 33431 of the 100000 cells planned
   PASS  structure    6 of 6 items passed, 27 s
   PASS  design       14 of 14 items passed, 42 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    6 of 6 items passed, 75 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  bench        16 of 16 items passed, 81 s
   PASS  equiv        6 of 6 items passed, 85 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  coverage     3 of 3 items passed, 94 s
           note: 6 points in constant functions, or in code that constants switch off, are not counted
   PASS  placement    4 of 4 items passed, 200 s
   PASS  grid         7 of 7 items passed, 254 s
   PASS  gatesim      24 of 24 items passed, 257 s
   PASS  lvs          7 of 7 items passed, 285 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  rtl          6 of 6 items passed, 300 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  macros       7 of 7 items passed, 306 s
   FAIL  electrical   7 of 13 items passed, 373 s
           fail slew/func/SS: 37 pins over; worst _53883_/B 0.3444 ns (at most 0.32), _53884_/A1 0.3443 ns (at most 0.32)
           fail slew/func/TT: 37 pins over; worst _53883_/B 0.3472 ns (at most 0.32), _53884_/A1 0.347 ns (at most 0.32)
           fail slew/func/FF: 43 pins over; worst _53883_/B 0.3661 ns (at most 0.32), _53884_/A1 0.3659 ns (at most 0.32)
           fail slew/shift/SS: 37 pins over; worst _53883_/B 0.3444 ns (at most 0.32), _53884_/A1 0.3443 ns (at most 0.32)
           fail slew/shift/TT: 37 pins over; worst _53883_/B 0.3472 ns (at most 0.32), _53884_/A1 0.347 ns (at most 0.32)
           fail slew/shift/FF: 43 pins over; worst _53883_/B 0.3661 ns (at most 0.32), _53884_/A1 0.3659 ns (at most 0.32)
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 374 s
   PASS  corners      11 of 11 items passed, 375 s
           note: one set of RC rules serves the slow and the fast corner
   FAIL  slack        33 of 36 items passed, 376 s
           fail setup/func/SS: -0.005043 ns (at least 0), g_bank[1].u_bank.rd_event$_SDFF_PN0_/QN to g_bank[1].u_bank.u_flush_fifo.g_entry[2].data[50]$_DFFE_PP_/D; 10 of 18118 endpoints miss, by 0.01991 ns in all
           fail hold/func/FF: -0.002632 ns (at least 0), scan_in[7] to g_bank[2].u_queue.g_entry[0].data[33]$_DFF_P_/SI; 1 of 17884 endpoints miss, by 0.002632 ns in all
           fail hold/shift/FF: -0.002632 ns (at least 0), scan_in[7] to g_bank[2].u_queue.g_entry[0].data[33]$_DFF_P_/SI; 1 of 17884 endpoints miss, by 0.002632 ns in all
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
           note: the worst paths are in /var/cache/dlt-build/signoff/dlt2/timing/MODE/CORNER/setup.rpt and hold.rpt
   PASS  power        4 of 4 items passed, 437 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  mutants      2 of 2 items passed, 578 s
           note: all: set aside by rule, without proof, and redrawn: 24. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 101 (control): rtl/dlt_cfg_cross.sv:100: 'req_core & ~ack' inverted in 'req_core & ~ack & ~ring_rst_core', in the logic of u_cfg_cross.capture
   FAIL  clocks       13 of 16 items passed, 594 s
           fail port_skew/func/SS/clk: 0.058893 ns (at most 0.05), g_bank[1].u_bank.u_hint_fifo.g_entry[2].data[11]$_DFFE_PP_/CLK at 0.4431, mean 0.3842; 2 of 332 port registers over
           fail slew/func/TT: 81.521 ps (at most 60), g_bank[3].u_bank.u_flush_fifo.g_entry[2].data[79]$_DFFE_PP_/CLK; 17 of 8204 pins over
           fail slew/shift/TT: 81.521 ps (at most 60), g_bank[3].u_bank.u_flush_fifo.g_entry[2].data[79]$_DFFE_PP_/CLK; 17 of 8204 pins over
   PASS  constrained  19 of 19 items passed, 594 s
           note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
   PASS  exceptions   3 of 3 items passed, 594 s
   PASS  sdc          21 of 21 items passed, 595 s
   PASS  drc          3 of 3 items passed, 654 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 100 of the die's 500 windows; --seed draws others
           note: 93027 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  routing      5 of 5 items passed, 677 s
   PASS  ir           2 of 2 items passed, 682 s
           note: static, with ideal supplies: VDD at the 32 points of power.sources; VSS at the 24 points of power.sources
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL dlt (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Diagnosis and planned fix
~~~~~~~~~~~~~~~~~~~~~~~~~

slack
   Setup at SS misses by up to 5.0 ps on ten endpoints, the flush FIFO entry data of bank 1,
   whose paths run from ``rd_event`` through the record selection and the new hold mux. The
   denser straps lengthened the routes by about 1% and cost 15 ps against run final-1. One scan
   input, the head of chain 7, misses hold at FF by 2.6 ps on its path from ``scan_in[7]``.
   The planned fix is a working routed repair stage (after a full global route of the repaired
   netlist) and, for the FIFO data, taking the hold mux off the critical path by loading each
   entry only from the record selection's registered form.

clocks
   Clock slew at TT still reaches 81.5 ps on 17 flush FIFO entry clock pins. The upsizing found
   12 buffers over 70 ps at SS and none in its second round, so the worst leaves are not
   buffers of the sizes it handles; they are to be looked at net by net. Port skew reaches
   58.9 ps on two scan chain heads behind a hint FIFO gate: the upsizing moved the arrivals after
   the port registers had been placed. Commit 5f34188 upsizes first, not run yet.

electrical
   Data slew exceeds 320 ps on 37 pins at SS and 43 at FF (worst 366 ps at FF, ``_53883_/B``),
   more than in signoff-1. That a net is worse at FF than at SS shows it is a long wire with a
   weak driver. The global route stage repairs slew with a 20% margin on its estimate, which the
   detailed routes around the denser straps exceeded. The planned fix is a slew repair in the
   routed repair stage on extracted wires.

A rerun of power and ir alone (``--only power,ir``) with the 112 feed points generated for the
built grid, under every assumed bump pad, gave 1.34% (9.37 mV) on ``VDD`` at the tag macro of
bank 2 and 1.06% (7.42 mV) on ``VSS``.

The project's own checks on the same block: the scan shift simulation passes all 16 chains and
fails on the broken copy; the four-state run passes all three reset orders; the SLVT share is
4.0%; the floorplan check passes every rule; the shift timing run passes at SS and misses hold at
FF by 0.5 ps on one endpoint. The ECO budget check fails on the event inputs by 29.7 ps:

.. code-block:: text

   eco budget: event inputs worst slack -29.7 ps, evt0_valid to u_ingress.u_skid0.spare_data[16]$_DFFE_PP_/D
   eco budget: flush outputs worst slack 212.5 ps, u_east.u_flush.out_valid$_SDFF_PN0_/QN to flush_valid

At the I/O ECO's 500 ps budget, ``evt0_valid`` has too little time to enable the 39 flops of
the skid buffer's spare entry. The ECO may add or move 3% of the instances, which leaves room to
buffer that enable, but the precondition that the base revision meets 500 ps is not met.

Data slew and DRC classes of signoff-2
--------------------------------------

The block of run final-2 was timed again at SS and FF with its SPEF and the func constraints,
which reproduced the sign-off slew figures to the last digit shown (344.5 ps at SS and 366.1 ps
at FF on ``_53883_/B``). Every pin over the 320 ps limit, 37 at SS and TT and 43 at FF, is a
load of one net.

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Routed length (um)
     - Fanout
     - Worst slew SS / FF (ps)
     - Kind
   * - ``net11950``
     - ``place11951`` (BUFx10)
     - 69.1 (M2 25.2, M3 41.7, M4 2.0)
     - 80
     - 344.5 / 366.1
     - placement repair buffer at one end of its load column
   * - ``net11862`` (bank 3 twin, for comparison)
     - ``place11863`` (BUFx10)
     - 56.8
     - 80
     - 207.0 / 207.7
     - same structure, passes
   * - ``net12095`` (next worst in the block)
     - ``place12096`` (BUFx10)
     - 51.5
     - 78
     - 248.1 / 257.1
     - passes

``net11950`` is bank 2's forward select (``issue_forward``) fanned out to the 80 mux bits that
choose between the forwarded word and the tag macro's read data. Its buffer sits at the top of a
33 um column of loads, 3.28 kOhm of M2 and M3 from the farthest one, so the edge leaves the
driver at 86 ps (SS) and degrades along the wire. FF is worse than SS because the fast
libraries give the loads about 15% more input capacitance while the wire stays the same. No
hold delay chain, scan hop or plain logic net is among the violators. The flow's placement
estimate read 174 ps on that pin, half the extracted value, and the last slew repair before
sign-off ran on global-route estimates. The fix is the routed repair stage, which repairs slew
on the extracted wires with a 10% margin (commit 4491c83). A larger driver would not help,
because the slew builds up in the wire.

The DRC check passed in both runs but listed more markers in rules that stock blocks break too.

.. list-table::
   :header-rows: 1

   * - Rule
     - signoff-1
     - signoff-2
   * - V4.M5.AUX.2
     - 12,192
     - 27,944
   * - V7.M8.AUX.2
     - 7,175
     - 24,450
   * - V2.M3.AUX.2
     - 5,311
     - 13,198
   * - V6.M7.AUX.2
     - 4,780
     - 11,792
   * - V5.M6.AUX.2
     - 2,315
     - 5,018
   * - M1.S.4-5
     - 0
     - 1
   * - 12 other rules
     - 10,361
     - 10,624
   * - Total
     - 42,134 in 17 rules
     - 93,027 in 18 rules

The new rule, M1.S.4-5 (31 nm between short M1 edges), has one marker inside ``_40889_``
(AO31x2), where the router landed a VIA12 of net ``_14437_`` on pin A2 with its M1 enclosure
11 nm below the pin bar and 30.2 nm from the pin's own stub. In signoff-1 the same cell stood at
the same place and the via landed 53 nm further from the stub, so the marker is a pin-access
choice of the detailed router, not of the grid. Every routing run redraws it.

Each AUX.2 rule asks a via cut to be flush with an edge of the metal above it. Every marker of
V2.M3, V4.M5, V6.M7 and V7.M8, and all but the signal VIA56 markers of V5.M6, sits exactly on a
power grid cut, and the grid cuts grew by 1.8 to 4 times with the denser grid of commit ddab8e4
(M5 at 2.16 um, M6 at 4.32 um, M7 to M9 at 10.8 um), which the IR drop needed. The stock ASAP7
grid breaks V2, V4 and V5 the same way with the same strap widths. A trial of the grid in memory
showed that ``add_pdn_connect -max_columns 2`` on the M2 to M5 stack would put both V2 cuts flush
with their landing and clear V2.M3.AUX.2. The other four classes would need straps as narrow as
a cut. That V2 change would rerun the flow from the floorplan and was not made in the third
pass. These classes are not judged by sign-off and are left as they are.

Run signoff-3
-------------

``make signoff THREADS=8`` at commit 12756ea, on build/dlt of the third pass (the block of run
final-3, flow inputs unchanged since e7c9daf). It wrote the hand-off views of both revisions,
ran ``signoff run signoff/dlt.toml --record``, the project's own checks on the base, then built
the ECO revision (run eco-1), ran ``signoff run signoff/dlt_eco.toml --record`` and the ECO's own
checks. It ended with ``make signoff: every step passed``, both sign-off runs ``SIGNOFF OPEN``
with the clock slew at TT as the only open item. The base run's own lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  structure    6 of 6 items passed, 25 s
   PASS  design       14 of 14 items passed, 42 s
   PASS  crossings    6 of 6 items passed, 76 s
   PASS  equiv        6 of 6 items passed, 79 s
   PASS  bench        16 of 16 items passed, 82 s
   PASS  coverage     3 of 3 items passed, 86 s
   PASS  rtl          6 of 6 items passed, 262 s
   PASS  placement    4 of 4 items passed, 324 s
   PASS  gatesim      24 of 24 items passed, 366 s
   PASS  grid         7 of 7 items passed, 404 s
   PASS  macros       7 of 7 items passed, 421 s
   PASS  electrical   13 of 13 items passed, 423 s
   PASS  parasitics   3 of 3 items passed, 426 s
   PASS  corners      11 of 11 items passed, 427 s
   PASS  slack        36 of 36 items passed, 428 s
   PASS  lvs          7 of 7 items passed, 487 s
   PASS  mutants      2 of 2 items passed, 540 s
   PASS  power        4 of 4 items passed, 548 s
   PASS  drc          3 of 3 items passed, 702 s
   OPEN  clocks       14 of 16 items passed, 750 s
           fail slew/func/TT: 67.42 ps (at most 60), g_bank[1].u_bank.u_flush_fifo.g_entry[3].data[76]$_DFFE_PP_/CLK; 15 of 8204 pins over
           fail slew/shift/TT: 67.42 ps (at most 60), g_bank[1].u_bank.u_flush_fifo.g_entry[3].data[76]$_DFFE_PP_/CLK; 15 of 8204 pins over
   PASS  constrained  19 of 19 items passed, 750 s
   PASS  exceptions   3 of 3 items passed, 750 s
   PASS  sdc          21 of 21 items passed, 750 s
   PASS  ir           2 of 2 items passed, 871 s
   PASS  routing      5 of 5 items passed, 894 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN dlt (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO revision's run passed the same checks and the frozen check (5 of 5: clock tree, ports,
pins with the 30 hint pins excepted, outline) and ended
``SIGNOFF OPEN dlt_eco (not signed off): 28 passed; open: clocks``. Its goals held
``cells_added + cells_moved`` at 0 against 1,581. An earlier run of the base with the old
pending rows still listed (build/signoff/dlt3) had failed only on those rows, which no longer
matched a failure, and on the record against signoff-2's figures.

.. list-table::
   :header-rows: 1

   * - Class
     - signoff-2 (final-2)
     - signoff-3 (final-3)
   * - Setup at SS
     - -5.0 ps, 10 endpoints
     - +15.6 ps
   * - Hold at FF
     - -2.6 ps, 1 endpoint
     - +8.2 ps
   * - Clock slew at TT
     - 81.5 ps, 17 pins
     - 67.4 ps, 15 pins (open)
   * - Port skew at SS
     - 58.9 ps
     - 45.4 ps
   * - Data slew
     - 366 ps, 37 to 43 pins
     - under 320 ps everywhere
   * - Register skew at SS
     - 172.2 ps
     - 112.9 ps
   * - Buffers and delay cells
     - 11,740
     - 10,864
   * - Static IR drop, VDD and VSS
     - 1.34% and 1.06% (rerun with 56 feed points a rail)
     - 1.34% and 1.06%
   * - DRC markers in rules stock blocks break
     - 93,027 in 18 rules
     - 93,434 in 17 rules (M1.S.4-5 gone)
   * - Power at TT
     - 102.2 mW
     - 102.6 mW

The own checks on the base: the scan shift simulation passes all 16 chains (0 mismatches) and
fails on the broken copy; the four-state run passes; the SLVT share is 7.0% of instances with
fill counted; the floorplan and scan check passes every rule, ``chain_ends`` among them; the shift
timing run with ``scan_en`` free passes at SS (hold +15.8 ps) and FF (hold +8.2 ps) and fails on
the copy with a gate cut from the tree; the ECO budget check passes (event inputs +104.2 ps and
flush outputs +196.4 ps at 500 ps) and fails at 900 ps. On the ECO revision the SDC budget, cell
budget, clock tree, fixed objects and hint pin checks pass and each fails on its broken input.

Clock slew stays open. The 15 pins hang on four flush FIFO entry leaves whose drivers the tree
stage had already taken to BUFx16f and BUFx24; at SS their sinks read up to 145 ps on the
extracted wires, so the slew builds up in the wire. Run fix-5 (runs/route.rst) split every clock
net over 60 ps at SS in the routed repair, which moved the arrivals of half of each net's sinks
and left 1,081 endpoints short of hold; the repair's 2,544 hold buffers then left 8 nets with
pins outside their guides and the stage stopped. That attempt was not taken into the flow.

Run signoff-4
-------------

``make signoff THREADS=8`` at commit d51f3b7 in a fresh clone whose build folder was an empty
directory, with an empty home directory and only ``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE`` set:
the one uninterrupted run from a clean checkout. It built the base from synthesis to GDS (runs
synth-3 to final-4, runs/route.rst), wrote the hand-off views of both revisions, built the ECO
revision (run eco-2), ran ``signoff run signoff/dlt.toml --record``, the own checks on the base,
``signoff run signoff/dlt_eco.toml --record`` and the ECO's own checks. It took 137 minutes and
ended ``make signoff: every step passed`` with exit status 0. signoff/pending was empty. The base
run's own lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  structure    6 of 6 items passed, 33 s
   PASS  crossings    6 of 6 items passed, 83 s
   PASS  bench        16 of 16 items passed, 86 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  equiv        6 of 6 items passed, 90 s
   PASS  coverage     3 of 3 items passed, 104 s
   PASS  rtl          6 of 6 items passed, 203 s
   PASS  grid         7 of 7 items passed, 258 s
   PASS  lvs          7 of 7 items passed, 320 s
   PASS  placement    4 of 4 items passed, 354 s
   PASS  macros       7 of 7 items passed, 389 s
   PASS  gatesim      24 of 24 items passed, 393 s
   PASS  electrical   13 of 13 items passed, 398 s
   PASS  parasitics   3 of 3 items passed, 400 s
   PASS  corners      11 of 11 items passed, 401 s
   PASS  slack        36 of 36 items passed, 401 s
   PASS  power        4 of 4 items passed, 450 s
   PASS  mutants      2 of 2 items passed, 521 s
   PASS  drc          3 of 3 items passed, 593 s
   PASS  clocks       16 of 16 items passed, 664 s
   PASS  constrained  19 of 19 items passed, 664 s
   PASS  exceptions   3 of 3 items passed, 664 s
   PASS  sdc          21 of 21 items passed, 664 s
   PASS  ir           2 of 2 items passed, 719 s
   PASS  routing      5 of 5 items passed, 871 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dlt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO revision's run passed the same checks and the frozen check (5 of 5, with the 30 hint pins
excepted) and ended ``SIGNOFF PASS dlt_eco: 29 passed; not applicable: antenna, rebuilt, levels,
faults, record``. Its goals held ``cells_added + cells_moved`` at 0 against 1,555.

.. list-table::
   :header-rows: 1

   * - Class
     - signoff-2 (final-2)
     - signoff-3 (final-3)
     - signoff-4 (final-4)
   * - Setup at SS
     - -5.0 ps, 10 endpoints
     - +15.6 ps
     - +3.5 ps
   * - Hold at FF
     - -2.6 ps, 1 endpoint
     - +8.2 ps
     - +9.2 ps
   * - Clock slew at TT
     - 81.5 ps, 17 pins
     - 67.4 ps, 15 pins (open)
     - 53.85 ps, 0 pins over 60
   * - Port skew at SS
     - 58.9 ps
     - 45.4 ps
     - 37.9 ps
   * - Data slew
     - 366 ps, 37 to 43 pins
     - under 320 ps everywhere
     - 265 ps worst, under 320 ps everywhere
   * - Register skew at SS
     - 172.2 ps
     - 112.9 ps
     - 97.1 ps (101.2 ps in the final stage's clock report)
   * - Buffers and delay cells
     - 11,740
     - 10,864
     - 11,171
   * - Static IR drop, VDD and VSS
     - 1.34% and 1.06% (rerun with 56 feed points a rail)
     - 1.34% and 1.06%
     - 1.34% and 1.06%
   * - DRC markers in rules stock blocks break
     - 93,027 in 18 rules
     - 93,434 in 17 rules
     - 93,423 in 17 rules
   * - Power at TT
     - 102.2 mW
     - 102.6 mW
     - 102.6 mW

The own checks on the base: the scan shift simulation passes all 16 chains (0 mismatches) and
fails on the broken copy (64 mismatches on chain 3); the four-state run passes; the SLVT share is
7.0% of instances with fill counted; the floorplan and scan check passes every rule,
``chain_ends`` among them; the shift timing run with ``scan_en`` free passes at SS (hold
+24.7 ps) and FF (hold +9.2 ps) and fails on the copy with a gate cut from the tree (87
endpoints); the ECO budget check passes (event inputs +93.8 ps and flush outputs +200.4 ps at
500 ps) and fails at 900 ps. On the ECO revision the SDC budget, cell budget (0 of 1,564, 3% of
52,144), clock tree, fixed objects and hint pin checks pass and each fails on its broken input.

The clock slew at TT, open since signoff-1, closed at its cause: the flush FIFO leaves' buffers
now sit at their sinks (run cts-12), and the worst clock pin reads 53.85 ps against 60. The
release bars were run on these blocks as run release-2.

Run release-1
-------------

``signoff run signoff/dlt.toml --release`` and ``signoff run signoff/dlt_eco.toml --release`` on
the blocks of run signoff-3, at commit 8e9abc4. The release bars allow nothing open, so the clock
slew at TT fails both:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL dlt (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL dlt_eco (not signed off): 29 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults

The record check passed on both, so the figures in runs/signoff.csv were reproduced by a second
run of sign-off on the same blocks.

Run release-2
-------------

``make release THREADS=8`` (``signoff run signoff/dlt.toml --release`` and ``signoff run
signoff/dlt_eco.toml --release``) on the blocks of run signoff-4, in the same clone at commit
d51f3b7 with runs/signoff.csv as signoff-4 recorded it (committed in 55bdc36). 26 minutes, exit
status 0:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dlt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dlt_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both revisions pass the release bars, and the record check reproduced every committed figure of
both (setup +3.5 ps, hold +9.2 ps, power 102.61 mW, 0 ECO cells changed among them).

Run signoff-5
-------------

``make signoff THREADS=8`` at commit e4eb51e in a fresh clone whose build folder was an empty
directory, with an empty home directory and only ``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE`` set.
It built the base from synthesis to GDS with the leaf-gate clock tree (runs synth-4 to final-5,
runs/route.rst), wrote the hand-off views of both revisions, built the ECO revision (run eco-3),
ran ``signoff run signoff/dlt.toml --record``, the own checks on the base, ``signoff run
signoff/dlt_eco.toml --record`` and the ECO's own checks. It took 135 minutes and ended ``make
signoff: open, listed in signoff/pending: register-skew`` with exit status 0. signoff/pending
held the one row ``register_skew``. The base run's own lines:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    6 of 6 items passed, 36 s
   PASS  crossings    6 of 6 items passed, 91 s
   PASS  design       14 of 14 items passed, 91 s
   PASS  bench        16 of 16 items passed, 97 s
   PASS  equiv        6 of 6 items passed, 101 s
   PASS  coverage     3 of 3 items passed, 111 s
   PASS  rtl          6 of 6 items passed, 190 s
   PASS  lvs          7 of 7 items passed, 307 s
   PASS  placement    4 of 4 items passed, 340 s
   PASS  parasitics   3 of 3 items passed, 352 s
   PASS  electrical   13 of 13 items passed, 352 s
   PASS  corners      11 of 11 items passed, 352 s
   PASS  slack        36 of 36 items passed, 352 s
   PASS  power        4 of 4 items passed, 394 s
   PASS  grid         7 of 7 items passed, 399 s
   PASS  gatesim      24 of 24 items passed, 438 s
   PASS  macros       7 of 7 items passed, 470 s
   PASS  mutants      2 of 2 items passed, 569 s
   PASS  drc          3 of 3 items passed, 593 s
   PASS  constrained  19 of 19 items passed, 607 s
   PASS  clocks       16 of 16 items passed, 607 s
   PASS  exceptions   3 of 3 items passed, 607 s
   PASS  sdc          21 of 21 items passed, 608 s
   PASS  ir           2 of 2 items passed, 665 s
   PASS  routing      5 of 5 items passed, 731 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dlt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO revision's run passed the same checks and the frozen check (5 of 5, with the 30 hint pins
excepted) and ended ``SIGNOFF PASS dlt_eco: 29 passed; not applicable: antenna, rebuilt, levels,
faults, record``. Its goals held ``cells_added + cells_moved`` at 0, 0% of the 40,124 placed cells
against 3%.

.. list-table::
   :header-rows: 1

   * - Class
     - signoff-4 (final-4)
     - signoff-5 (final-5)
   * - Setup at SS
     - +3.5 ps
     - +47.2 ps
   * - Hold at SS and FF
     - +18.6 ps and +9.2 ps
     - +15.7 ps and +7.9 ps
   * - Clock slew at TT
     - 53.85 ps, 0 pins over 60
     - 38.99 ps, 0 pins over 60
   * - Port skew at SS
     - 37.9 ps
     - 24.2 ps
   * - Register skew at SS
     - 97.1 ps (101.2 ps in the final stage's clock report)
     - 56.0 ps (62.7 ps in the clock report and in ``make register-skew``)
   * - Mean clock arrival at SS
     - 362.8 ps
     - 339.0 ps
   * - Buffers and delay cells
     - 11,171
     - 5,917
   * - Standard-cell area
     - 6,816.98 um2
     - 6,509.39 um2
   * - Static IR drop, VDD and VSS
     - 1.34% and 1.06%
     - 1.36% and 1.07%
   * - DRC markers in rules stock blocks break
     - 93,423 in 17 rules
     - 93,955 in 16 rules
   * - Power at TT, of it the clock network
     - 102.6 mW, 4.19 mW
     - 104.5 mW, 5.95 mW

The own checks on the base: the scan shift simulation passes all 16 chains (0 mismatches) and
fails on the broken copy (64 mismatches on chain 3). The four-state run passes, and the SLVT share
is 6.8% of instances with fill counted. The floorplan and scan check passes every rule. The shift
timing run with ``scan_en`` free passes at SS (hold +8.9 ps) and FF (hold +7.9 ps) and fails on
the copy with a gate cut from the tree (16 unclocked scan flops). The register skew check reads
62.7 ps against 35 ps and fails, and it fails as it should on the copy with one register on the
``clk`` port (374.4 ps against a 150 ps target). Its miss is listed in signoff/pending. The ECO
budget check passes (event inputs +135.0 ps and flush outputs +223.9 ps at 500 ps) and fails at
900 ps. On the ECO revision the SDC budget, cell budget (0 of 1,417, 3% of 47,246), clock tree,
fixed objects and hint pin checks pass and each fails on its broken input.

Power at TT rose by 1.9 mW, almost all of it in the clock network (5.95 mW against 4.19 mW),
against the release's aim of no increase. It is listed in signoff/pending with its likely cause.

Run release-3
-------------

``make release`` (``signoff run signoff/dlt.toml --release`` and ``signoff run
signoff/dlt_eco.toml --release``) on the blocks of run signoff-5, in the same clone at commit
acf7d5f, whose flow inputs are those of e4eb51e and whose runs/signoff.csv is the one signoff-5
recorded. signoff/pending held the two rows ``register_skew`` and ``power_tt``, which are the
project's own. 24 minutes, exit status 0:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dlt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dlt_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both revisions pass the release bars, and the record check reproduced every committed figure of
both (setup +47.2 ps, hold +7.9 ps, power 104.47 mW, 0 ECO cells changed among them).

Run signoff-6
-------------

``make signoff THREADS=8`` at commit 649b6e0 in a fresh clone whose build folder was an empty
directory, with an empty home directory and only ``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE`` set.
It built the base from synthesis to GDS with the macro clock gates and the reordered scan chains
(runs synth-6, place-8, cts-25, groute-9, route-7, fix-8 and final-6), wrote the hand-off views
of both revisions, built the ECO revision (run eco-4), ran ``signoff run signoff/dlt.toml
--record``, the own checks on the base with the power split, ``signoff run signoff/dlt_eco.toml
--record`` and the ECO's own checks. It took 118 minutes and ended ``make signoff: open, listed in
signoff/pending: register-skew`` with exit status 0. The base run's own lines:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    6 of 6 items passed, 32 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  crossings    6 of 6 items passed, 80 s
   PASS  bench        16 of 16 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 87 s
   PASS  coverage     3 of 3 items passed, 99 s
   PASS  rtl          6 of 6 items passed, 188 s
   PASS  grid         7 of 7 items passed, 260 s
   PASS  lvs          7 of 7 items passed, 284 s
   PASS  placement    4 of 4 items passed, 338 s
   PASS  macros       7 of 7 items passed, 377 s
   PASS  power        4 of 4 items passed, 429 s
   PASS  gatesim      24 of 24 items passed, 434 s
   PASS  parasitics   3 of 3 items passed, 489 s
   PASS  electrical   13 of 13 items passed, 489 s
   PASS  corners      11 of 11 items passed, 490 s
   PASS  slack        36 of 36 items passed, 490 s
   PASS  mutants      2 of 2 items passed, 628 s
   PASS  drc          3 of 3 items passed, 662 s
   PASS  ir           2 of 2 items passed, 681 s
   PASS  constrained  19 of 19 items passed, 747 s
   PASS  clocks       16 of 16 items passed, 747 s
   PASS  exceptions   3 of 3 items passed, 747 s
   PASS  sdc          21 of 21 items passed, 748 s
   PASS  routing      5 of 5 items passed, 810 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dlt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO revision's run passed the same checks and the frozen check (5 of 5, with the 30 hint pins
excepted) and ended ``SIGNOFF PASS dlt_eco: 29 passed; not applicable: antenna, rebuilt, levels,
faults, record``. Its goals held ``cells_added + cells_moved`` at 0, 0% of the 39,679 placed cells
against 3%, with 30 nets rerouted.

.. list-table::
   :header-rows: 1

   * - Class
     - signoff-5 (final-5)
     - signoff-6 (final-6)
   * - Setup at SS
     - +47.2 ps
     - +5.2 ps
   * - Hold at SS and FF
     - +15.7 ps and +7.9 ps
     - +17.9 ps and +4.0 ps
   * - Clock slew at TT
     - 38.99 ps, 0 pins over 60
     - 36.64 ps, 0 pins over 60
   * - Port skew at SS
     - 24.2 ps
     - 21.3 ps
   * - Register skew at SS
     - 56.0 ps (62.7 ps in ``make register-skew``)
     - 44.8 ps (51.4 ps in ``make register-skew``)
   * - Mean clock arrival at SS
     - 339.0 ps
     - 336.2 ps
   * - Hold buffers (tree, global route, routed repair)
     - 2,281 (1,254, 1,019, 8), 1,849 on scan inputs
     - 1,069 (616, 450, 3), 459 on scan inputs, none on macro inputs
   * - Buffers and delay cells
     - 5,917
     - 4,753
   * - Clock buffers and clock gates
     - 458 and 849
     - 550 and 846
   * - Standard-cell area
     - 6,509.39 um2
     - 6,470.28 um2
   * - Static IR drop, VDD
     - 1.36%
     - 1.05%
   * - DRC markers in rules stock blocks break
     - 93,955
     - 93,594
   * - Power at TT
     - 104.5 mW
     - 80.5 mW
   * - of it in the macros, with 12 x 5 mW added by sign-off
     - 93.9 mW
     - 70.4 mW
   * - of it in the clock network
     - 5.95 mW
     - 5.47 mW

The own checks on the base: the scan shift simulation passes all 16 chains on the reordered list
(0 mismatches) and fails on the broken copy. The four-state run passes, and the SLVT share is 6.2%
of instances with fill counted. The floorplan and scan check passes every rule, chain ends
included. The shift timing run with ``scan_en`` free passes at SS (hold +16.5 ps) and FF (hold
+1.9 ps) and fails on the copy with a gate cut from the tree. The register skew check reads 51.4
ps against 35 ps and fails, as listed in signoff/pending, and fails as it should on its broken
copy (389.2 ps against a 150 ps target). The ECO budget check passes (event inputs +93.1 ps and
flush outputs +196.7 ps at 500 ps) and fails at 900 ps. The power split reproduces sign-off's
clock figure (runs/power.rst). On the ECO revision the SDC budget, cell budget, clock tree, fixed
objects and hint pin checks pass and each fails on its broken input.

The macro clock gates took the macros' Liberty power from 33.9 to 10.4 mW. The setup slack fell
from +47.2 to +5.2 ps. The worst path runs from bank 3's flush FIFO occupancy to bank 1's across
the core (runs/paths.rst), with the capture clock 62 ps earlier than the launch clock with OCV.
Global routing left +15.1 ps and the routed repair works to a 5 ps margin. A trial on the same
routed block with a 35 ps margin (run fix-9, ``THREADS=4``, outside the build folder) resized 13
cells, 12 of them to a faster Vt, and reached +36.2 ps at SS on extracted wires with hold +9.1 ps
at FF. It is not in this release. The setup aim of +30 ps and the clock network power are listed
in signoff/pending with the register skew.

Run release-4
-------------

``make release`` on the blocks of run signoff-6, in the same clone at commit c615fae, whose flow
inputs are those of 649b6e0 and whose runs/signoff.csv is the one signoff-6 recorded. 27 minutes,
exit status 0:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dlt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dlt_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
