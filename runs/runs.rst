Runs
====

Each run is named by its stage and a number. Flow runs are ``make STAGE THREADS=8`` from an
empty build folder on the commit given. Timing is at SS with 5% OCV and 30 ps of setup
uncertainty, hold at SS and FF with 8 ps. Before the clock tree, clocks are ideal and hold is not
judged. Area is the standard-cell area without the macros (16,854 um2).
The third pass (place-4 to final-3) ran in an emptied build/dlt. It was stopped twice after
the tree (runs cts-9 and cts-10) and restarted from the tree stage once its script was fixed.
The fourth pass (synth-3 to final-4) is the flow part of run signoff-4, one ``make signoff`` in a
fresh clone with an empty build folder, and the fifth pass (synth-4 to final-5) that of run
signoff-5. Runs cts-15 to cts-17 and groute-5 and groute-6 ran the tree and global routing stages
of release 1.1 on the fourth pass's placed block.
Runs synth-5 to cts-24 and groute-8 ran in build/dlt on the RTL of release 1.2 before its
sign-off run, and the sixth pass (synth-6 to final-6) is the flow part of run signoff-6.
Register skew is the spread of the register clock arrivals at SS that the stage's clock report
gives, and the buffers and delay cells are counted in the final netlist.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC count
     - Cell area (um2)
     - Register skew at SS (ps)
     - Buffers and delay cells
     - Record
   * - synth-1
     - 0613085
     - Synthesis, 4 and 3 banks
     - +293.5
     - 0
     - not judged
     - n/a
     - n/a
     - 4,766 (4 banks)
     - not kept
     - not kept
     - runs/cell_counts.rst
   * - place-1
     - 7654be9
     - Global and detailed placement
     - -1668.0
     - not kept
     - not judged
     - not run
     - not run
     - not kept
     - not kept
     - not kept
     - runs/place.rst
   * - synth-2
     - f7a830b
     - Synthesis
     - +319.4
     - 0
     - not judged
     - n/a
     - n/a
     - 4,774
     - not kept
     - not kept
     - runs/place.rst
   * - place-2
     - f7a830b
     - Global and detailed placement, scan stitched
     - +66.8
     - 0
     - +14.7 (ideal clocks)
     - not run
     - not run
     - 5,925 (taps included)
     - not kept
     - not kept
     - runs/place.rst
   * - place-3
     - e70fda5
     - Global and detailed placement, chains ordered by clock net
     - +37.4
     - 0
     - not judged
     - not run
     - not run
     - 6,191 (taps included)
     - not kept
     - not kept
     - runs/place.rst
   * - cts-1
     - f7a830b
     - Clock tree, stopped in hold repair (RSZ-0060)
     - -263.9 (tree)
     - not kept
     - -399.6 (FF, tree)
     - not run
     - not run
     - not kept
     - not kept
     - not kept
     - runs/cts.rst
   * - cts-2
     - 9100cd6
     - Clock tree, stopped in hold repair (RSZ-0060)
     - +30.6 (tree)
     - not kept
     - -99.6 (SS, tree)
     - not run
     - not run
     - not kept
     - not kept
     - not kept
     - runs/cts.rst
   * - cts-3
     - e70fda5
     - Clock tree, stopped in hold repair (RSZ-0060)
     - -30.7 (tree)
     - not kept
     - -208.8 (SS, tree)
     - not run
     - not run
     - not kept
     - not kept
     - not kept
     - runs/cts.rst
   * - cts-4
     - e70fda5
     - Clock tree and repair; port registers 91 ps off the mean
     - +13.2
     - 0
     - -10.0 (FF)
     - not run
     - not run
     - 6,896 (taps included)
     - not kept
     - not kept
     - runs/cts.rst
   * - cts-7
     - daaa4db
     - Clock tree and repair
     - +13.1
     - 0
     - -9.6 (FF)
     - not run
     - not run
     - 6,893 (taps included)
     - 180.0
     - not kept
     - runs/cts.rst
   * - groute-1
     - daaa4db
     - Global route and repair, no overflow
     - +0.3
     - 0
     - -29.1 (FF)
     - 0
     - n/a
     - not kept
     - not kept
     - not kept
     - runs/route.rst
   * - route-2
     - b1b7127
     - Detailed route and fill
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - not kept
     - not kept
     - not kept
     - runs/route.rst
   * - fix-1
     - cad5378
     - Routed repair, stopped in the detailed router
     - +10.2 (extracted)
     - 0
     - -21.4 (FF, extracted)
     - n/a
     - not kept
     - not kept
     - not kept
     - not kept
     - runs/route.rst
   * - final-1
     - b52aec5
     - Netlist, GDS, extraction
     - +10.2
     - 0
     - -21.4 (FF)
     - 0
     - 0 (router), DRC passed in signoff-1
     - 6,780 (sign-off's cell area)
     - not kept
     - not kept
     - runs/route.rst
   * - cts-8
     - ddab8e4
     - Clock tree and repair, second pass (build/pass2)
     - +13.5
     - 0
     - -9.4 (FF)
     - not run
     - not run
     - 6,875 (taps included)
     - 180.0
     - not kept
     - runs/cts.rst
   * - groute-2
     - 2f47686
     - Global route and repair in two rounds, no overflow
     - +3.2
     - 0
     - +14.7 (FF)
     - 0
     - n/a
     - not kept
     - not kept
     - not kept
     - runs/route.rst
   * - route-3
     - 2f47686
     - Detailed route and fill
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - not kept
     - not kept
     - not kept
     - runs/route.rst
   * - final-2
     - 2f47686
     - Netlist, GDS, extraction
     - -5.0
     - -19.9
     - -0.5 (FF)
     - 0
     - 0 (router), DRC passed in signoff-2
     - 6,854 (sign-off's cell area)
     - 172.2
     - 11,740
     - runs/route.rst
   * - place-4
     - 222f248
     - Global and detailed placement, chain ends on the ungated tree
     - +4.4
     - 0
     - not judged
     - not run
     - not run
     - 5,981 (taps excluded)
     - n/a
     - not counted
     - runs/place.rst
   * - cts-9
     - 222f248
     - Clock tree with gate balancing and repair; one port register 69.2 ps off the mean
     - -2.6
     - -2.6
     - -8.5 (FF)
     - not run
     - not run
     - 6,596
     - 123.4
     - not counted
     - runs/cts.rst
   * - cts-10
     - 222f248 with the port register fix of 94ad0af
     - Clock tree and repair; port registers 50.3 ps off the mean
     - -2.6
     - -2.6
     - -8.5 (FF)
     - not run
     - not run
     - not kept
     - 116.8
     - not counted
     - runs/cts.rst
   * - cts-11
     - 94ad0af
     - Clock tree and repair, third pass
     - -2.6
     - -2.6
     - -8.5 (FF)
     - not run
     - not run
     - 6,596
     - 116.8
     - not counted
     - runs/cts.rst
   * - groute-3
     - 94ad0af
     - Global route and repair in two rounds, no overflow
     - +0.6
     - 0
     - +14.8 (FF)
     - 0
     - n/a
     - not kept
     - not measured
     - not counted
     - runs/route.rst
   * - route-4
     - 94ad0af
     - Detailed route and fill
     - +16.0 (extracted, in fix-4)
     - 0
     - -6.1 (SS, extracted)
     - 0
     - 0
     - not kept
     - not measured
     - not counted
     - runs/route.rst
   * - fix-4
     - e7c9daf
     - Routed repair on extracted wires, every signal wire routed again
     - +15.6 (extracted)
     - 0
     - +8.2 (FF, extracted)
     - n/a
     - 0
     - not kept
     - not measured
     - not counted
     - runs/route.rst
   * - final-3
     - e7c9daf
     - Netlist, GDS, extraction
     - +15.6
     - 0
     - +8.2 (FF)
     - 0
     - 0 (router)
     - not kept
     - 119.1
     - 10,864
     - runs/route.rst
   * - cts-12
     - 88c4e8c
     - Clock tree with leaf buffers at their sinks, and global route (``THREADS=6``, third pass's placed block)
     - +2.3 (groute)
     - 0
     - +15.0 (FF, groute)
     - 0
     - n/a
     - not kept
     - 107.4
     - not counted
     - runs/cts.rst
   * - cts-13
     - d54c970 (side branch, not merged)
     - As cts-12 with leaf balancing, and global route (``THREADS=6``); stopped in detailed routing
     - +1.8 (groute)
     - 0
     - +15.0 (FF, groute)
     - 0
     - n/a
     - not kept
     - 92.1
     - not counted
     - runs/cts.rst
   * - synth-3, place-5
     - d51f3b7
     - Synthesis, floorplan and placement of the fourth pass, identical to the third pass's databases
     - +4.4 (place)
     - 0
     - not judged
     - not run
     - not run
     - not kept
     - n/a
     - not counted
     - runs/route.rst
   * - cts-14
     - d51f3b7
     - Clock tree with leaf buffers at their sinks, and repair, fourth pass
     - +9.2
     - 0
     - -8.5 (FF)
     - not run
     - not run
     - not kept
     - 107.4
     - not counted
     - runs/route.rst
   * - groute-4
     - d51f3b7
     - Global route and repair in two rounds, no overflow
     - +2.3
     - 0
     - +15.0 (FF)
     - 0
     - n/a
     - not kept
     - not measured
     - not counted
     - runs/route.rst
   * - route-5
     - d51f3b7
     - Detailed route and fill
     - -3.5 (extracted, in fix-6)
     - not kept
     - +5.6 (FF, extracted)
     - 0
     - 0
     - not kept
     - not measured
     - not counted
     - runs/route.rst
   * - fix-6
     - d51f3b7
     - Routed repair on extracted wires, every signal wire routed again
     - +3.5 (extracted)
     - 0
     - +9.2 (FF, extracted)
     - n/a
     - 0
     - not kept
     - not measured
     - not counted
     - runs/route.rst
   * - final-4
     - d51f3b7
     - Netlist, GDS, extraction
     - +3.5
     - 0
     - +9.2 (FF)
     - 0
     - 0 (router)
     - 6,817 (sign-off's cell area)
     - 101.2
     - 11,171
     - runs/route.rst
   * - cts-15
     - e479da5 (trial)
     - Clock tree trial with the gates copied before the tree, stopped after the tree
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not kept
     - 107.2 (estimated)
     - not counted
     - runs/cts.rst
   * - cts-16
     - e479da5 (before the early-leaf delays)
     - Clock tree with the gates at its leaves, and repair
     - +8.9
     - 0
     - +7.5 (FF)
     - not run
     - not run
     - 6,395
     - 62.4
     - 4,686
     - runs/cts.rst
   * - groute-5
     - e479da5 (before the early-leaf delays)
     - Global route and repair in two rounds, no overflow
     - +1.6
     - 0
     - +15.0 (FF)
     - 0
     - n/a
     - 6,502
     - not measured
     - 5,856
     - runs/cts.rst
   * - cts-17
     - e479da5
     - Clock tree with the gates at its leaves and the early leaves delayed, and repair
     - +10.4
     - 0
     - +8.0 (FF)
     - not run
     - not run
     - 6,399
     - 43.6
     - 4,710
     - runs/cts.rst
   * - groute-6
     - e479da5
     - Global route and repair in two rounds, no overflow
     - +0.5
     - 0
     - +15.0 (FF)
     - 0
     - n/a
     - 6,506
     - not measured
     - 5,884
     - runs/cts.rst
   * - synth-4, place-6
     - e4eb51e
     - Synthesis, floorplan and placement of the fifth pass, identical to the fourth pass's databases
     - +4.4 (place)
     - 0
     - not judged
     - not run
     - not run
     - not kept
     - n/a
     - not counted
     - runs/route.rst
   * - cts-18
     - e4eb51e
     - Clock tree with the gates at its leaves, fifth pass, identical to cts-17
     - +10.4
     - 0
     - +8.0 (FF)
     - not run
     - not run
     - 6,399
     - 43.6
     - 4,710
     - runs/route.rst
   * - groute-7
     - e4eb51e
     - Global route and repair with a 15 ps setup margin, no overflow
     - +22.4
     - 0
     - +12.3 (FF)
     - 0
     - n/a
     - not kept
     - not measured
     - not counted
     - runs/route.rst
   * - route-6
     - e4eb51e
     - Detailed route and fill
     - +45.1 (extracted, in fix-7)
     - not kept
     - +4.3 (FF, extracted)
     - 0
     - 0
     - not kept
     - not measured
     - not counted
     - runs/route.rst
   * - fix-7
     - e4eb51e
     - Routed repair on extracted wires
     - +47.2 (extracted)
     - 0
     - +7.9 (FF, extracted)
     - n/a
     - 0
     - not kept
     - not measured
     - not counted
     - runs/route.rst
   * - final-5
     - e4eb51e
     - Netlist, GDS, extraction
     - +47.2
     - 0
     - +7.9 (FF)
     - 0
     - 0 (router)
     - 6,509 (sign-off's cell area)
     - 62.7
     - 5,917
     - runs/route.rst
   * - synth-5, place-7
     - RTL of 649b6e0
     - Synthesis, floorplan and placement with the macro clock gates, in build/dlt
     - +31.4 (place)
     - 0
     - not judged
     - not run
     - not run
     - not kept
     - n/a
     - not counted
     - runs/cts.rst
   * - cts-19
     - tree script of c7921f9 with the macro gates
     - Tree alone on place-7, at most 16 and 32 registers a leaf
     - not timed
     - n/a
     - n/a
     - not run
     - not run
     - not kept
     - 72.9 and 78.1
     - not counted
     - runs/cts.rst
   * - cts-20, groute-8
     - 649b6e0 without the leaf buffer for lone registers
     - Tree stage with the scan reorder, then global route and repair, in build/dlt
     - +24.1 (groute)
     - 0
     - +15.0 (FF, groute)
     - 0
     - n/a
     - not kept
     - 71.9
     - not counted
     - runs/cts.rst
   * - cts-21 to cts-23
     - trials on cts-20
     - Tree alone: subtrees for large gates, macro gate at the tap, macro gate on the tap net
     - not timed
     - n/a
     - n/a
     - not run
     - not run
     - not kept
     - 111.7 (cts-21)
     - not counted
     - runs/cts.rst
   * - cts-24
     - 649b6e0
     - Tree alone with the leaf buffer for lone registers
     - not timed
     - n/a
     - n/a
     - not run
     - not run
     - not kept
     - 41.9
     - not counted
     - runs/cts.rst
   * - synth-6 to groute-9
     - 649b6e0
     - Sixth pass, the flow part of signoff-6: synthesis to global route (cts-25 reproduced cts-24's tree, 616 hold buffers)
     - +15.1 (groute)
     - 0
     - +15.0 (FF, groute)
     - 0
     - n/a
     - not kept
     - 47.3 (cts-25)
     - not counted
     - runs/signoff.rst
   * - route-7, fix-8
     - 649b6e0
     - Detailed route and fill, routed repair with a 5 ps setup margin
     - +5.2 (extracted)
     - 0
     - +10.3 (FF, extracted)
     - n/a
     - 0
     - not kept
     - not measured
     - not counted
     - runs/signoff.rst
   * - final-6
     - 649b6e0
     - Netlist, GDS, extraction
     - +5.2
     - 0
     - +4.0 (FF, sign-off)
     - 0
     - 0 (router)
     - 6,470 (sign-off's cell area)
     - 51.4
     - 4,753
     - runs/signoff.rst
   * - fix-9
     - route_fix.tcl of 649b6e0 with a 35 ps setup margin
     - Routed repair trial on route-7's database, outside the build folder, THREADS=4
     - +36.2 (extracted)
     - 0
     - +9.1 (FF, extracted)
     - n/a
     - not measured
     - not kept
     - not measured
     - not counted
     - runs/signoff.rst

Sign-off runs on the sources and the placed database:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Result
   * - bench-1
     - 8ff0168
     - ``signoff run signoff/dlt.toml --only lock,design,bench``
     - lock 2 of 2, design 14 of 14, bench 16 of 16 passed. Sustained 1,774 and peak 2,000
       events per 1,000 cycles, eviction latency 7 cycles
   * - mutants-1
     - 8ff0168
     - ``signoff run signoff/dlt.toml --only mutants``
     - Failed: 25 of 30 caught in the draw over all modules (26 needed), the control draw
       passed. Seven survivors, listed in signoff/pending
   * - early-1
     - f7a830b
     - ``signoff run signoff/dlt.toml --early build/dlt/3_place.odb``
     - SIGNOFF PARTIAL with no failure: lock, placement (taps), exceptions 3 of 3, constrained
       19 of 19, sdc 21 of 21. 36,608 timed endpoints, 22 exceptions
   * - signoff-1
     - b52aec5
     - ``signoff run signoff/dlt.toml --record`` on the block of run final-1
     - SIGNOFF FAIL: 24 checks passed; ir (4.9% on VDD), slack (hold -21.4 ps at FF), clocks
       (slew 79.9 ps at TT, port skew 58.1 ps) and electrical (slew 391 ps at SS) failed.
       Record in runs/signoff.rst
   * - signoff-2
     - 2f47686
     - ``signoff run signoff/dlt.toml -D build=build/pass2 --record`` on the block of run final-2
     - SIGNOFF FAIL: 25 checks passed, ir among them (2.56% on VDD); slack (setup -5.0 ps at SS,
       hold -2.6 ps at FF), clocks (slew 81.5 ps at TT, port skew 58.9 ps) and electrical (slew
       366 ps at FF) failed. Record in runs/signoff.rst
   * - signoff-3
     - 12756ea
     - ``make signoff THREADS=8`` on the block of run final-3: ``signoff run signoff/dlt.toml
       --record`` and ``signoff run signoff/dlt_eco.toml --record`` with every own check
     - Both SIGNOFF OPEN: base 27 checks passed, ECO revision 28 (frozen among them); open in
       both: clocks (slew 67.4 ps at TT on 15 pins). Setup +15.6 ps at SS, hold +8.2 ps at FF.
       Record in runs/signoff.rst
   * - eco-1
     - 12756ea
     - ``make eco THREADS=8`` (part of signoff-3)
     - 0 cells added, moved or resized, 30 hint nets rerouted, 0 router violations. Record in
       runs/eco.rst
   * - release-1
     - 8e9abc4
     - ``signoff run signoff/dlt.toml --release`` and ``signoff run signoff/dlt_eco.toml
       --release`` on the blocks of signoff-3
     - Both SIGNOFF FAIL on the one open item, which the release bars do not allow: base 28
       checks passed, ECO revision 29; failed: clocks (slew 67.4 ps at TT). The record check
       passed on both, so the committed figures were reproduced
   * - signoff-4
     - d51f3b7
     - ``make signoff THREADS=8`` in a fresh clone with an empty build folder: the flow from synthesis (synth-3 to final-4), both revisions' views, ``signoff run signoff/dlt.toml --record`` and ``signoff run signoff/dlt_eco.toml --record`` with every own check
     - Both SIGNOFF PASS: base 28 checks passed, ECO revision 29 (frozen among them). Setup +3.5 ps at SS, hold +9.2 ps at FF, clock slew 53.85 ps at TT. 137 minutes, exit status 0. Record in runs/signoff.rst
   * - eco-2
     - d51f3b7
     - ``make eco THREADS=8`` (part of signoff-4)
     - 0 cells added, moved or resized, 30 hint nets rerouted, 0 router violations. Record in runs/eco.rst
   * - release-2
     - 55bdc36 (flow inputs of d51f3b7)
     - ``make release THREADS=8`` on the blocks of signoff-4
     - Both SIGNOFF PASS: base 29 checks passed, ECO revision 30; the record check reproduced the
       committed figures of both. Record in runs/signoff.rst
   * - signoff-5
     - e4eb51e
     - ``make signoff THREADS=8`` in a fresh clone with an empty build folder: the flow from synthesis (synth-4 to final-5), both revisions' views, ``signoff run signoff/dlt.toml --record`` and ``signoff run signoff/dlt_eco.toml --record`` with every own check
     - Both SIGNOFF PASS: base 28 checks passed, ECO revision 29 (frozen among them). Setup +47.2 ps at SS, hold +7.9 ps at FF, register skew 56.0 ps in sign-off and 62.7 ps in the own check, which fails and is listed in signoff/pending. 135 minutes, exit status 0, ending open on that check. Record in runs/signoff.rst
   * - eco-3
     - e4eb51e
     - ``make eco THREADS=8`` (part of signoff-5)
     - 0 cells added, moved or resized, 30 hint nets rerouted, 0 router violations. Record in runs/eco.rst
   * - release-3
     - acf7d5f (flow inputs of e4eb51e)
     - ``make release`` on the blocks of signoff-5
     - Both SIGNOFF PASS: base 29 checks passed, ECO revision 30; the record check reproduced the
       committed figures of both (19 and 21 items). 24 minutes. Record in runs/signoff.rst
   * - signoff-6
     - 649b6e0
     - ``make signoff THREADS=8`` in a fresh clone with an empty build folder (synth-6 to final-6, eco-4)
     - Both SIGNOFF PASS: base 28 checks passed, ECO revision 29 (frozen among them). Setup +5.2 ps at SS, hold +4.0 ps at FF, power 80.5 mW at TT. 118 minutes, exit status 0, open: register-skew. Record in runs/signoff.rst
   * - release-4
     - c615fae (flow inputs of 649b6e0)
     - ``make release THREADS=8`` on the blocks of signoff-6
     - Both SIGNOFF PASS: base 29 checks passed, ECO revision 30; the record check reproduced the committed figures of both. Record in runs/signoff.rst
   * - signoff-7
     - ade34d5
     - ``make signoff THREADS=8`` in a fresh clone with an empty build folder (synth-7 to final-7, eco-5)
     - Stopped in the routed repair (fix-10, RSZ-0074) and run on with the sizing-only repair: setup +31.8 ps at SS, hold +11.4 ps at FF. The ECO left 2 router violations, so ``make signoff`` stopped before sign-off. Sign-off's timing, run by hand, matched the flow's in ``func``. Record in runs/signoff.rst
   * - rep-1 to rep-9
     - 18650d2
     - Placement and tree stage repeated in several build paths and settings
     - ``optimize_mirroring`` follows the build path, and without it the databases repeat. Record in runs/cts.rst
   * - signoff-8
     - 92a97ec (flow inputs of 0b94d3e)
     - ``make signoff THREADS=8`` in a fresh clone with an empty build folder (synth-8 to final-8, eco-6)
     - The ECO left 3 router violations, so ``make signoff`` stopped. The base, judged by hand with ``--record``: SIGNOFF PASS, 27 checks, setup +34.4 ps at SS, hold +9.95 ps at FF, 80.39 mW. The spare spread check fails by 2.1 um. Record in runs/signoff.rst
   * - metal-2
     - 7cdfcbf (its scripts, before they were committed)
     - The metal revision's ECO, timing, sign-off and gate-level cross-checks on a copy of the
       blocks of signoff-8, run as the recipes run them
     - Registered hint gate: setup +23.7 ps at SS (metal-1: -258.2), 48 spare cells, sign-off
       passed every check but record (no ``--record``). Record in runs/metal.rst
   * - signoff-9
     - 9351d7b for the base's stages, 4f7dfec for the rest
     - ``make final THREADS=8`` (twice, the first killed for memory in the routed repair), then
       ``make signoff THREADS=8`` in a fresh clone with an empty build folder (synth-9 to final-9,
       eco-7, metal-3), then ``make -k eco-signoff eco-views`` after the ECO's sign-off was killed
       for memory
     - SIGNOFF PASS for ``dlt`` (28 checks), ``dlt_eco`` (29) and ``dlt_metal`` (29), open:
       register-skew. Setup +30.9 ps at SS, hold +9.58 ps at FF, power 80.75 mW, but clock network
       power 5.77 mW and register skew 55.2 ps, both worse than signoff-8, from spare flops at the
       core's edges. Record in runs/signoff.rst
   * - eco-7
     - 4f7dfec
     - ``make eco THREADS=8`` (part of signoff-9)
     - One session, 0 router violations, 0 cells added, moved or resized. Record in runs/eco.rst
   * - metal-3
     - 4f7dfec
     - ``make metal-signoff metal-views THREADS=8`` (part of signoff-9)
     - 48 spare cells, 0 router violations, setup +22.5 ps at SS, SIGNOFF PASS, both gate-level
       cross-checks fail as they must. Record in runs/metal.rst
   * - signoff-10
     - 603eda1 for the base's stages, 6776792 for the rest
     - ``make final THREADS=8`` in a fresh clone (synthesis and floorplan taken from signoff-9's
       build with the same inputs; place-12 to final-10), then ``make signoff THREADS=8`` (eco-8,
       metal-4)
     - ``make signoff`` exit 0 in 45 minutes, open: register-skew. SIGNOFF PASS for ``dlt`` (28
       checks), ``dlt_eco`` (29) and ``dlt_metal`` (29). Setup +35.4 ps at SS, hold +8.34 ps at
       FF, power 80.39 mW, clock network 5.36 mW, register skew 54.4 ps (own) and 48.5 ps
       (sign-off). Record in runs/signoff.rst
   * - eco-8
     - 6776792
     - ``make eco THREADS=8`` (part of signoff-10)
     - Two sessions (DRT-1231 in the first), 0 router violations, 0 cells changed. Record in
       runs/eco.rst
   * - metal-4
     - 6776792
     - ``make metal-signoff metal-views THREADS=8`` (part of signoff-10)
     - Two sessions, 48 spare cells, setup +22.9 ps at SS, SIGNOFF PASS, both cross-checks fail
       as they must. Record in runs/metal.rst
   * - release-5
     - 6776792 (blocks of signoff-10)
     - ``make release THREADS=8``
     - SIGNOFF PASS for ``dlt`` (29 checks), ``dlt_eco`` (30) and ``dlt_metal`` (30) with
       ``--release``, 31 minutes. Record in runs/signoff.rst
   * - fix-14, final-11
     - 52d2d89
     - ``make final THREADS=8`` from route-11's block (part of signoff-11)
     - Register skew trim: a ``BUFx2`` ahead of 30 early leaves, spread at SS 53.8 to 46.4 ps in
       the stage, 50.4 ps after routing again. 10 cells resized, 5 hold buffers, 0 router
       violations, setup +40.8 ps at SS, hold +3.4 ps at FF. Record in runs/route.rst
   * - signoff-11
     - 52d2d89
     - ``make final THREADS=8`` in a fresh clone with signoff-10's stages up to route-11, then
       ``make signoff THREADS=8``
     - SIGNOFF PASS for ``dlt`` (28 checks), ``dlt_eco`` (29, run eco-9: one session, 0 router violations) and
       ``dlt_metal`` (29, run metal-5: 48 spare cells, setup +25.7 ps at SS). Setup +40.8 ps at SS, hold +3.39 ps at FF,
       power 80.43 mW, clock network 5.40 mW, register skew 50.4 ps (own) and 43.8 ps
       (sign-off). Record in runs/signoff.rst
   * - bench-2
     - RTL of 5e07f32 with the locked bench of b247fe1
     - ``make sim-one RUN=hint_drops``
     - Failed as reported: ``HINT_DROPS reads 10 with hint_ready at 1 after scan ops waited for
       the flush port``
   * - bench-3
     - b247fe1
     - ``make sim`` (twelve runs, four banks)
     - 12 of 12 pass. Sustained 1,774 and peak 2,000 events per 1,000 cycles, eviction latency
       7 cycles. In ``hint_drops`` 474 drops and 883 flush commands while ``hint_ready`` is low
   * - bench-4
     - b247fe1, with ``NUM_BANKS`` set to 3 in a copy of rtl/dlt.sv outside the repository
     - The twelve runs built by hand with the flags of tb/tb.mk
     - 12 of 12 pass. Sustained 1,330 and peak 2,000 events per 1,000 cycles, eviction latency
       7 cycles
   * - bench-5
     - d3f83c5
     - ``make sim-three``: the twelve runs on a copy of rtl/ with the default of ``NUM_BANKS`` set
       to 3 in dlt.sv, built by tests/three_banks/run with the flags of tb/tb.mk
     - 12 of 12 pass, each reading three banks from STATUS. Sustained 1,330 and peak 2,000 events
       per 1,000 cycles, eviction latency 7 cycles (as bench-4)
   * - bench-6
     - d3f83c5
     - ``make sim-three-mutant``: the same runs with tests/cases/mutant_ingress_mod3.sed applied
       to the copy (the page residue at the event ports takes one bit of each base-4 digit)
     - Caught: 12 of 12 runs fail. The workload run reports a hint of page 000000f, which no
       event had touched, then flushes of pages that no accepted write set
   * - probe-1
     - d3f83c5
     - ``BUILD_DIR=build/probe_NAME tests/three_banks/run --mutant tests/cases/three_banks_NAME.sed
       FILE '.'`` for six one-line cases of the three-bank logic: the page rebuild's bank test,
       the residue of ``page[0]``, the digit map and the residue sum (dlt_bank_page.sv), the
       ingress residue's digit 3 and one term of its sum (dlt_ingress_mod3.sv). Run by hand, not
       in CI
     - Each caught by 12 of 12 runs. The four page rebuild cases flush pages that no write set,
       and the two ingress cases stop the event ports ("event ports stopped accepting"). Read
       from the RTL, not traced: a residue with no bit set steers the event to no bank
   * - function-1
     - b247fe1
     - ``make function`` (lock, design, bench, mutants, coverage)
     - SIGNOFF PARTIAL, 5 of 5 groups passed. Mutants 30 of 30 in the draw over all modules, 19 of
       20 in the control draw: survivor 100 inverts bit 6 of the reset value of bank 0's
       ``scan_gap``, which no run can see (README, Open)
   * - signoff-12
     - b247fe1
     - ``make signoff THREADS=8`` in a fresh clone with an empty build folder and an empty HOME
       (synth-10, place-13, cts-30, groute-14, route-12, fix-15, final-12, eco-10, metal-6)
     - Exit 0 in 119 minutes, open: register-skew. SIGNOFF PASS for ``dlt`` (28 checks),
       ``dlt_eco`` (29) and ``dlt_metal`` (29). Setup +44.0 ps at SS, hold +10.45 ps at SS and
       +10.39 ps at FF, 767 hold buffers, power 80.26 mW, clock network 5.24 mW, register skew
       46.6 ps (own) and 43.0 ps (sign-off). Record in runs/signoff.rst
   * - eco-10
     - b247fe1
     - ``make eco THREADS=8`` (part of signoff-12)
     - One session, 0 router violations, 0 cells added, moved or resized, 30 hint nets rerouted.
       Record in runs/eco.rst
   * - metal-6
     - b247fe1
     - ``make metal-signoff metal-views THREADS=8`` (part of signoff-12)
     - One session, 44 spare cells, 0 router violations, setup +36.1 ps at SS, SIGNOFF PASS, both
       cross-checks fail as they must. Record in runs/metal.rst
