Design review
=============

The plan was reviewed before any design work, with only the requirements and the plan as input.
Each pass looked for one kind of fault: ordinary operation, limits and mode changes, or budgets.
Concrete cases were worked through the plan step by step, the budgets were recomputed, and only
faults that could be shown with a failing case were reported. The plan was then fixed, and
*Deneb-DLT specification* is the fixed version. The test or run in the row of a finding covers
it, and the last column gives its status.

Review findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 20 24 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The reset walk cleared only the tag macros, and eviction did not test the valid bit.
       After a core reset in mid-traffic, a miss that takes invalid way 0 flushed the old
       page's mask, and after power-up ``flush_valid`` could go unknown. With a hot threshold
       of 0, all invalid ways were hinted.
     - High
     - Each rule that reads a way requires its valid bit. The walk writes zeros to all three
       macros in the same write slot.
     - Run ``core_reset``, case "misses to every way of the filled sets" after "reset in
       mid-traffic, events stay offered across the release". Run ``hot_zero``, cases "empty
       table, no hint may appear" and "sparse pages after the reset". The four-state run
       (``make four-state``) of the synthesized netlist from power-up, with three orders of
       the two resets.
     - Both testbench runs pass. The four-state run first failed when the ring reset outlasted
       the reset walk: the ready, flush and hint valid outputs went unknown, because the core
       captured from an unknown request. With the ring reset cleared into the core's
       acknowledge (commit 282e6bc), all three orders pass, and the run is part of CI.
   * - R2
     - A scan op on a set with four write-cold dirty ways owes four records, but the bank had
       one record register, and four banks could form records in one cycle. A record was
       overwritten, and its lines, already cleared, were never flushed.
     - High
     - A four-entry flush record FIFO per bank. An op is chosen only when the FIFO has room,
       after the ops in flight, for all the records it may make (four for a scan, one for
       an event).
     - Run ``flush_stress``, case "every way write-cold, misses to dirty victims, flush_ready
       toggling" after "four dirty pages in every set of every bank". Credit and reservation
       checks of the protocol model.
     - The run passes, and every written line is flushed after its last write. The protocol
       model finds no error in 1,974,832 states (*Deneb-DLT specification*, section Model
       checking).
   * - R3
     - One scan op per bank on a single interval returned up to 16 hint records at once, and
       a four-entry queue dropped at least 11 of them each interval with ``hint_ready`` at 1.
       With fixed priority the same banks lost on each pass.
     - High
     - Scan ops rotate over the banks a quarter interval apart, the interval is at least
       32 cycles a bank, and each bank has a four-entry hint FIFO. A bank starts its scan ops
       at least 32 cycles times the bank count apart, however its requests were delayed. A
       hint is dropped only when its FIFO is full.
     - Run ``hint_drops``, case "read-hot pages in every set, four ways in sets 0 to 63" with
       ``hint_ready`` at 1, case "scan ops delayed by a held flush port, hint_ready at 1", and
       case "hint_ready low for 6000 cycles, writes go on".
     - Passes. Every resident page is hinted with no drop, and ``HINT_DROPS`` stays 0 after
       twelve holds of the flush port. With ``hint_ready`` low the run counts 474 drops while
       883 flush commands leave.
   * - R4
     - Pages allocated on reads all had write counter 0, and ties went to way 0. Two pages
       read in turn in a full set evicted each other from way 0 for ever and were never
       hinted, while dead pages stayed.
     - High
     - The victim is an invalid way, else the lowest write counter, then the lowest read
       counter, then the lower way.
     - Run ``victim_ties``, case "two pages read alternately in each set across decay passes"
       after "four dead pages read once in each test set".
     - Passes. After the first decay pass no further miss occurs over a full scan pass, and
       both pages of every test set are hinted.
   * - R5
     - A free-running port toggle lined up with the bank's two-cycle slot, and each free
       queue entry went to one port. A stream of writes on port 0 held port 1 off for about
       120 cycles, and without bound for a hot page.
     - Medium
     - The bank's priority bit flips only on a contested grant.
     - Run ``fairness``, cases "both ports streaming to bank 0" and "port 0 writing one page,
       port 1 streaming other pages of its bank" (bank 1).
     - Passes. The longest wait is 3 cycles on each port in both cases, against a bound of 8.
       Banks 2 and 3 are not streamed.
   * - R6
     - The ring cannot stall, and a handshake takes 5 to 6 ring cycles. Two writes in
       consecutive ring cycles either lost the second one or changed data that the core was
       capturing, so the core could run on a mix of old and new fields.
     - Medium
     - Ring registers are written freely. A transfer register copies them only while the
       handshake is idle, a pending bit starts another transfer, and a transfer follows
       each core reset.
     - Run ``config``, cases "enable written twice at every phase of a transfer", "hot
       threshold written twice at every phase of a transfer", "every register written in
       consecutive ring cycles" and "writes during a core reset and in the first ring cycle
       after it". Run ``ring``, case "reads in every ring cycle across a core reset".
       Sign-off's crossing check.
     - Both runs pass. Sign-off's crossing check passes on both revisions (run signoff-4).
   * - R7
     - The kit's inferred clock gate ties its test enable low. In shift, about 4,450 gated
       flops were clocked only when their functional enable happened to be 1, and the chains
       through them corrupted.
     - Medium
     - ``dlt_clock_gate`` with its test enable on ``scan_en`` for each gated group, and no
       inferred gates. The flow leaves ``scan_en`` free.
     - Scan shift simulation through all chains of the final netlist (``make scan-shift``).
       Sign-off timing of the ``shift`` mode.
     - The scan shift simulation passes through all 16 chains of the final netlist of run
       final-4 and fails on a copy with one stage skipped. Sign-off's shift mode passes setup
       and hold at every corner (run signoff-4).
   * - R8
     - At 52% the die is about 240 x 192 um, so the two 84 um macro bands leave about 24 um
       between them and the 25 um keep-out reaches into both bands. At x 68 to 93 um it
       overlapped the west bank's DA macro, which is an illegal placement.
     - High
     - The west bank's dirty channel is at least 29 um wide and placed from the keep-out.
       The strips take what is left.
     - Floorplan check in CI on the placed block (``make floorplan-check``). Sign-off's macro
       check.
     - The floorplan check passes on the placed block of run place-2. The rules keepout,
       keepout_empty, keepout_halo, channel_north, channel_south and orient all pass, and the
       west dirty channel is 29.02 um wide. The check passes again on the final block of run
       final-4, and sign-off's macros and placement checks pass on it (run signoff-4).
   * - R9
     - Forwarding, tag compares, victim choice, way select, a 100 um hop and the merge in one
       cycle from ``rd_q`` added to about 975 ps of the 1,000 ps period at SS.
     - Medium
     - The forwarding mux moves ahead of ``rd_q``, and the compares and victim choice use its
       output in the read cycle. The loop closes over two registers.
     - Merge loop report at SS on the placed block. Pipeline model for the forwarding. Run
       ``directed``, cases "back-to-back ops to one set" (``case_back_to_back``) and "a read
       and a write of one line in one cycle" (``case_same_line_two_ports``).
     - Run place-2 reports both halves of every bank's loop with at least 257 ps of slack at
       SS with ideal clocks (*Placement runs*, section Run place-2), and the routed block of run
       final-4 meets setup at SS with +3.5 ps over all paths (run signoff-4). The pipeline model
       finds no error in 5,322,836 states. The directed run passes.
   * - R10
     - The macros alone draw 85 mA a rail against a 21 mV limit. An edge-fed M6 strap drops
       about 14%, and a grid ending on M6 about 7% when fed from bumps at a 50 um pitch.
     - Medium
     - M5 and M6 straps over the macros, sparse M7 straps, and an M8 and M9 mesh with the
       supply pins, fed at the chip grid's stated pitch.
     - Sign-off's ir run with the feed points at the stated pitch and 5 mW per macro.
     - Failed in run signoff-1: 4.9% on VDD and 4.4% on VSS over the dirty macros, because
       the grid was built with M7 to M9 at 21.6 um and twelve of the forty bump pads covered
       no strap of their net. With M7 to M9 at 10.8 um and denser M5 and M6 straps, run
       signoff-2 passes at 2.56% on VDD and 1.92% on VSS, and runs signoff-3 and signoff-4,
       with a feed point under every assumed bump, at 1.34% and 1.06% (estimates, since the
       macros' power is the stated 5 mW each).

Further cases
-------------

Three more cases were found by reading the fixed plan.

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 20 24 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - Sign-off's shift mode holds ``scan_en`` at 1, and OpenSTA passes no clock edge through
       a clock gate whose enable is held. Flops behind clock gates get no shift timing, so a
       hold violation on a chain through them would pass sign-off.
     - High
     - A post-route shift timing run with ``scan_en`` free and extracted parasitics at SS and
       FF, part of sign-off of both revisions. It fails on any violation and on any scan flop
       without a clock.
     - The shift timing run (``flow/checks/shift_timing.tcl``), once at SS and once at FF,
       part of ``make signoff``.
     - Run on the block of run final-1 with extracted parasitics: every scan flop is clocked,
       SS passes, and FF misses hold by up to 20.5 ps on the same SRAM pins as sign-off's func
       mode. On the block of run final-2 it misses hold at FF by 0.5 ps on one endpoint. On
       the block of run final-3 it passes at SS (hold +15.8 ps) and FF (hold +8.2 ps), and on
       that of run final-4 at SS (hold +24.7 ps) and FF (hold +9.2 ps). It fails as it should
       on a copy with a clock gate cut from the tree.
   * - F2
     - A core reset shorter than a ``ring_clk`` cycle may never reach the ring domain. The
       ring then sent no transfer, and the core ran without its configuration.
     - Medium
     - The core asks for a transfer after each reset and keeps its event ports closed until
       it arrives.
     - Run ``config``, case "5.0 ns core reset between two ring clock edges".
     - Passes. The pulse falls between two ring clock edges, and the core still reports ready
       and uses the hot threshold written before it.
   * - F3
     - The effect of ``enable`` on events was undefined, so the testbench and the RTL could
       disagree on whether events are tracked while it is 0.
     - Medium
     - ``enable`` stops only the decay sweep and the scan ops. Events are always tracked and
       evictions always flushed.
     - Run ``model``, case "random traffic, scans off, every eviction predicted", with
       ``enable`` at its reset value of 0. Run ``config``, case "enable written twice at every
       phase of a transfer".
     - Both runs pass. With ``enable`` at 0 every event is counted, every predicted eviction
       leaves the flush port, and no bank scans.

The testbench runs are those of ``make sim``, and a case is named by the step that its run prints
in the log. The statuses of the runs come from ``make sim`` at commit 8ff0168, in which all
twelve runs passed with four banks, and the same twelve runs pass in the bench group of run
signoff-4.

Clock tree of release 1.1
-------------------------

The clock plan of release 1.1 (*Deneb-DLT specification*, section Clocking) changes the clock
structure, so it was reviewed in the same way before the tree was built, with only the
requirements and the Clocking section as input. The cases worked were a large gate group's
copies, the skew and insertion budgets at SS and FF, hold of the macros' inputs and outputs,
scan hops between gated and ungated flops, and the frozen tree of the ECO revision.

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 20 24 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - The skew target leaves OCV out of the hold budget. A scan hop between two flops whose
       clock paths part at the root has 18 ps at FF, and 5% OCV on the 138 ps below the trunk
       on each side takes 13.8 ps of it, so such a hop fails with far less than 35 ps of skew.
     - High
     - None to the target, which measures the tree. Hold repair at SS and FF runs with OCV and
       buffers the hops that part high. Chains are stitched by location, so most hops share a
       leaf or the net above it. The hold buffer count is the measure of what is left.
     - Runs cts-17 and groute-6 (hold buffers by endpoint pin), and sign-off's hold at SS and
       FF in run signoff-5.
     - 1,849 of the 2,281 hold buffers of the final block sit on scan inputs (run final-5), and
       sign-off's hold passes at SS (+15.7 ps) and FF (+7.9 ps) in run signoff-5.
   * - C2
     - With the 40 ps macro lead at FF, a macro data input fed straight from a register 9 ps
       early, with OCV on both clock paths, would miss hold by up to 15 ps, and most of the
       1,656 macro inputs would need delay cells again.
     - High
     - None to the lead. Every macro input is fed through the write data and address logic,
       which adds more than the shortfall.
     - Run groute-5 (hold buffers by endpoint pin) and sign-off's hold at FF in run signoff-5.
     - No hold buffer stands on a macro input in the final block (run final-5), against 3,565 in
       release 1.0. The macro clocks lead by 34.5 ps at FF and 75.6 ps at SS, and sign-off's
       hold passes at FF (+7.9 ps) in run signoff-5.
   * - C3
     - The lead also brings the macro outputs earlier, and the plan gave no clock-to-output for
       the macro, so hold at the registers that capture ``rd_out`` was not shown.
     - Medium
     - The macro's view gives 218 ps from ``clk`` to ``rd_out`` at every corner (196 ps with
       the 10% hold derate), more than the 153 ps that the worst case needs at SS with an
       80 ps lead. Figures on the typical view are estimates.
     - Sign-off's hold at SS and FF in run signoff-5.
     - Sign-off's hold passes at SS and FF in run signoff-5 (estimates, since they rest on the
       macro's typical view).
   * - C4
     - Moving a port register to another tree net, or giving it a buffer of its own, would
       drop its clock gate if the register is gated.
     - Medium
     - Only ungated port registers move on their own. A gated one moves with its leaf gate.
       The tree stage ends by checking that every gated register sits behind a copy of its
       own gate, and stops otherwise.
     - The check in ``flow/dlt/clock.tcl`` (it stopped the first trial with dummy loads, run
       cts-16) and sign-off's equivalence in run signoff-5.
     - The check passed in the tree stage of run signoff-5, and sign-off's equivalence proves all
       8,204 registers' next states and clocks (6 of 6 items).
   * - C5
     - Balancing at SS alone can leave leaves apart at FF, because wire delay does not scale
       with the corner while cell delay does.
     - Medium
     - The skew target is set and checked at SS, where the specification derives it. The flow's
       clock report gives the FF spread of each run beside it.
     - ``flow/scripts/clock_report.tcl`` in every tree and final stage.
     - Run final-5 spreads over 62.7 ps at SS and 44.5 ps at FF, both over target, and the SS
       miss stands in signoff/pending.
   * - C6
     - A scan hop from a ``ring_clk`` flop to a ``clk`` flop would see the whole difference of
       the two trees' insertion.
     - Medium
     - None needed. Each chain shifts flops of one clock only, and the floorplan check holds
       the chains to that.
     - Floorplan check rule ``chains`` and the shift timing check.
     - The ``chains`` rule passes on the final block and the shift timing check passes at SS
       and FF in run signoff-5.
   * - C7
     - That the flush outputs meet the ECO's 500 ps budget in the base is stated, not derived.
     - Medium
     - The ECO budget check times the base's event inputs and flush outputs at 500 ps.
     - ``make eco-budget`` in run signoff-5.
     - Passes in run signoff-5, with 135.0 ps to spare on the event inputs and 223.9 ps on the
       flush outputs at 500 ps.
   * - C8
     - The leaf gates and buffers sit among the logic, so an ECO that adds or legalizes cells
       could move or resize one and break the freeze.
     - Low
     - The ECO locks every unchanged cell around legalization, and sign-off's ``[frozen]``
       check compares the clock tree with the base.
     - Run eco-3 and the ``frozen`` check of ``dlt_eco`` in run signoff-5.
     - Run eco-3 changed no cell, the ``frozen`` check passes (5 of 5) and the own clock tree
       check finds 0 differences in 1,307 clock cells (run signoff-5).
   * - C9
     - The OCV loss of a pair that parts at the root was given for registers at the mean only,
       and assumed common path pessimism removal.
     - Low
     - The specification gives the loss as a tenth of the insertion below the trunk plus the
       spread, with the common trunk removed by sign-off's reconvergence pessimism removal.
     - None (a figure of the plan).
     - Fixed in the specification.

Clock plan of release 1.2
-------------------------

Release 1.2 gates each macro's clock, restates the leaf and balancing rules and reorders the
scan chains after the tree (*Deneb-DLT specification*, section Clocking). The changed plan was
reviewed with only the requirements and the specification as input. The cases worked were a
macro's enable path at SS and its input hold at FF, the first access after reset and the reset
walk, shift mode with the macros behind gates, the leaf gate count and a larger leaf's slew, a
scan hop between two reordered chain members, and the frozen tree of the ECO revision.

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 20 24 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1
     - A 40 ps lead at FF leaves 7 ps for hold at the macro inputs before OCV and an early
       launching register, so the inputs could be 7 to 14 ps short and the 1,656 macro input
       pins would need delay cells again.
     - High
     - None to the lead, which is measured at FF on the built tree (49.5 ps mean at the tree
       stage). Hold repair runs at FF with OCV, and the count of hold buffers on macro inputs
       measures what is left.
     - Runs cts-20 and groute-8 (hold buffers by endpoint pin), sign-off's hold at FF in run
       signoff-6.
     - No hold buffer sits on a macro input after global routing (1,023 hold buffers, run
       groute-8). In run signoff-6, none sat on a macro input among the 1,069 of the final
       block, and sign-off's hold at FF was +4.0 ps (+17.9 ps at SS).
   * - D2
     - The tap buffer drives up to 250 um of wire to the gate, and the lead has no upper bound,
       so the lead at SS can grow and take setup time from the paths into the macros and from
       the gate's enable.
     - Medium
     - None. The lead at SS is reported beside the one at FF, and the paths into the macros and
       the enables are timed at SS with OCV.
     - Clock report of each tree stage, sign-off's setup at SS in run signoff-6.
     - Run cts-20 puts the macros 101.7 ps ahead of the registers at SS (49.5 ps at FF). No path
       into a macro or gate enable is among the worst setup paths at the tree stage.
   * - D3
     - The plan said the enable must reach the gate 40 ps earlier than the macro's ``ce_in``,
       which is the same net, and named internal signals without defining them.
     - Low
     - The specification states the requirement as a clock gating setup check at the gate's
       clock pin and names the enable's sources.
     - None (wording of the plan).
     - Fixed in the specification.
   * - D4
     - The port register rule read as if a gated flush or hint output register could be moved
       to a tree net or given a buffer, which would take it off its gate.
     - Medium
     - The specification states that only ungated port registers are moved or buffered, and
       that a gated one's gate copy moves. The tree stage already does so, and its last step
       stops the stage if any gated register is not behind a copy of its own gate.
     - That final check of the tree stage, equivalence in sign-off.
     - Fixed in the specification. The check passes in the tree stage of run signoff-6.
   * - D5
     - The plan did not say that chain ends are ungated and never a synchronizer's first stage.
     - Medium
     - The specification states both. Stitching picks such ends, the reorder keeps them, and
       the floorplan check's rules ``chain_ends`` and ``chains`` check them.
     - ``make floorplan-check`` on the placed block (CI) and on the final block in
       ``make signoff``.
     - Fixed in the specification. ``chain_ends`` passes with 32 of 32 ends on the ungated tree
       in CI at commit 649b6e0.
   * - D6
     - The macros are clocked in shift and capture with enables from shifting flops, so a scan
       test leaves random contents in the tables.
     - Medium
     - The specification states that a core reset must follow any scan test, so that the reset
       walk clears the tables. Holding the macros still during shift would change the design
       and was not taken in this release.
     - None (a rule of use). The same holds for release 1.1.
     - Stands as a rule of use.
   * - D7
     - The plan said no macro is clocked until the walk starts, but before the first edge under
       reset the enables are unknown.
     - Low
     - The specification says so and why it is harmless.
     - The four-state run on the synthesized and final netlists.
     - Passes on the synthesized netlist of commit 649b6e0 and in run signoff-6.
   * - D8
     - The case for 16 registers a leaf gave only the benefit of 32 and no slew rule.
     - Low
     - The specification gives the slew rule that sizes leaf drivers before balancing, and the
       measured gain of 32 registers a leaf (2% of clock power, 161 fewer gates) against its
       wider spread (78.1 against 72.9 ps at the tree stage, run cts-19).
     - Run cts-19.
     - Fixed in the specification.
   * - D9
     - The depth-first order fixes each hop's direction, so a hop from an early leaf into a late
       sibling can still need a hold buffer. 18 / 0.53 gives 34 ps, not 35 ps.
     - Low
     - None to the order in this release. The hold buffers left on scan inputs measure it. The
       specification states that 35 ps is the rounded quotient. The target stands, and the
       block misses both values.
     - Runs cts-20 and groute-8 (hold buffers on scan inputs).
     - 452 of the 1,023 hold buffers after global routing sit on scan inputs (run groute-8),
       against 1,849 of 2,281 in release 1.1.
   * - D10
     - The freeze sentence did not name the macro gates, their tap buffers or the delay buffers,
       and the ECO needs the base's reordered chain list.
     - Low
     - None needed. Sign-off's ``[frozen]`` check keeps the whole clock tree of the base, every
       clock cell included, and the ECO changes no scan connection.
     - The ``frozen`` check of ``dlt_eco`` in run signoff-6.
     - The ``frozen`` check of ``dlt_eco`` passed 5 of 5 items in run signoff-6, with 0 cells
       added, moved or resized and the base's 1,396 clock cells unchanged.
   * - D11
     - A bank operation reads all three macros, so a dirty macro should be enabled on at least
       a quarter of the cycles, and the plan did not name the workload.
     - Low
     - The specification names the workload run and notes that a forwarding read skips the
       macros.
     - None (figures of run signoff-5).
     - Fixed in the specification.

Spare cells and the metal revision of release 1.3
-------------------------------------------------

Release 1.3 adds spare cell groups to the base and plans a metal-only revision, ``dlt_metal``,
in which a hot threshold of 0 turns hints off (*Deneb-DLT specification*, sections Spare cells
and Metal revision, and *Deneb-DLT interface*, section Metal revision). The changed plan was
reviewed on paper with only the requirements, the specification and the interface as input. No
run was made for the review. The cases worked were the fix's timing at SS from the configuration
copy to four banks, a spare group's reach from the cells the fix touches, scan, equivalence, the
four-state run and the SLVT share with spares, the frozen checks of both ECO revisions on a base
with spares, and a configuration transfer landing while hint records are queued.

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 20 24 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - The fix's budget at SS totals 925 ps, but it takes 170 um of wire where bank 3's hint
       FIFO lies 190 to 220 um from the copy, and it leaves out the wire between two groups,
       the output wire of each inserted gate, the clock OCV and the 40 ps setup of the merge
       loop's flops. Corrected, the path could miss by 65 to 125 ps.
     - High
     - Time the fix on the routed base with extracted wires, as the metal revision's own run
       does, before the revision is released.
     - Timing of ``dlt_metal`` at SS and FF in its sign-off.
     - Confirmed and fixed. With the gate in the push cycle the revision missed setup at SS by
       258 ps (run metal-1). The gate is now a register per bank, loaded with the threshold of
       the compare cycle, and the revision met setup at SS with +22.5 ps in sign-off (run
       metal-3).
   * - E2
     - The budget ends at the FIFO's entry and occupancy flops, but the push also decides the
       enables of the FIFO's leaf clock gates and may reach ``HINT_DROPS``.
     - Medium
     - Time every endpoint of the gated push terms.
     - Timing of ``dlt_metal`` in its sign-off, which times every endpoint.
     - Passed. Sign-off timed every endpoint of ``dlt_metal`` at SS, TT and FF (run metal-3).
   * - E3
     - The skew line of the budget takes 55 ps from release 1.2, against the 35 ps target.
     - Low
     - None to the target. The budget uses the measured skew, since the target is missed.
     - Register skew of the base in ``make signoff``.
     - Stands. The target is listed as missed in signoff/pending.
   * - E4
     - The fix taps the threshold nets near each hint FIFO, but those nets end at the hot
       compare in the tag channel, 34 to 70 um east of the FIFOs of banks 0 and 2.
     - Medium
     - The ECO script picks spares by distance from the cells it connects and reports each new
       wire's length.
     - The metal ECO's report of new wires.
     - Moot for the registered gate, which takes the threshold from the configuration copy and
       carries it to a spare flop near each bank (run metal-3, metal_edit.rpt).
   * - E5
     - Each group holds one NOR3 and two AND2, so a bank's fix needs two groups, but the spread
       check guarantees only one complete group within 30 um of each cell.
     - Medium
     - The specification gives the distances of the two nearest groups of each FIFO from the
       closing run. A second group can sit up to 50 um further.
     - ``make spare-spread`` and the metal ECO's report.
     - The ECO drew 48 cells from several groups per bank and met timing (run metal-3). A
       group that holds a whole bank's fix was not added.
   * - E6
     - The second group of bank 0 and the nearest of bank 2 can be the same group, which holds
       one NOR3 for both fixes.
     - Medium
     - The ECO script takes each spare once and fails when a bank finds no free cell of a kind.
     - The metal ECO's report of the spares used.
     - Fixed in eco/metal_eco.tcl, which takes only free spares, each once (run metal-3).
   * - E7
     - The flops have only ``QN``, so a push term may exist only inverted, and the recipe then
       needs an inverter and a NAND2 per way.
     - Medium
     - The ECO script derives the polarity from the netlist and uses the AOI21 or OAI21 of a
       group where a fifth NAND2 is needed.
     - Equivalence of ``dlt_metal`` against the patched RTL.
     - Passed. Equivalence of ``dlt_metal`` with the patched RTL passed (run metal-3).
   * - E8
     - The reach is Manhattan distance, but M2 and M3 are blocked over the keep-out, which
       lies about 1 um from the hint FIFOs of banks 0 and 2.
     - Low
     - The metal ECO's wires are measured as routed.
     - The metal ECO's report of new wires.
     - The router left no violation and the revision met timing with extracted wires (run
       metal-3).
   * - E9
     - The flop column of the count table follows a flop reach of twice the group reach, not
       the fixed 60 um.
     - Low
     - Correct the column or state the rule it used.
     - None (a figure of the plan).
     - Fixed. The specification states that the column takes a flop reach of twice the group
       reach.
   * - E10
     - A used spare flop has no scan input and no reset, and the four-state run sees only the
       synthesized netlist.
     - Low
     - The four-state run also runs on the final netlist in ``make signoff``. A fix that needs
       state must reset it from spare gates.
     - ``make signoff`` (four-state on the final netlist).
     - The four-state run on the final netlist is part of ``make signoff``.
   * - E11
     - Nothing in ``dlt_eco``'s frozen checks keeps the spares, and the metal fix is planned only
       on the base.
     - High
     - Run the spread check on ``dlt_eco``'s final database, and state which revision carries
       the hint change.
     - ``make spare-spread DLT_ODB=`` on ``dlt_eco``.
     - ``dlt_eco`` does not carry the hint change in release 1.3. The spread check runs on its
       final block in ``make eco-signoff`` and passed (run signoff-9).
   * - E12
     - The metal revision's frozen rule was not stated, and the spread check fails on it by
       design once spares are used.
     - Medium
     - ``dlt_metal``'s sign-off configuration keeps ``base_layers``, the clock tree, ports, pins
       and outline. The spread check is not run on it.
     - The ``frozen`` check of ``dlt_metal``.
     - Passed, 5 of 5 items with ``base_layers`` kept (run metal-3).
   * - E13
     - In the netlist the drop count may take the push term from another branch than the one
       the fix cuts, so ``HINT_DROPS`` could still count at a threshold of 0.
     - Medium
     - Cut every fanout of the push term, and prove it.
     - Equivalence of ``dlt_metal`` and its patched testbench run ``hints_off`` on its final
       netlist.
     - Passed. Equivalence holds, and sign-off's gate simulation ran ``hints_off`` with the
       other patched runs on the final netlist (run metal-3).
   * - E14
     - The count of 20 held records relies on the east strip's hint transfer register taking a
       queue credit, which the specification does not state.
     - Low
     - State the credit in the specification.
     - The patched run ``hints_off`` (exactly 20 held records leave).
     - The run passes on the patched RTL. The text is open.
   * - E15
     - The testbench window for turning hints back on is not defined.
     - Low
     - Close the check at the ring write of a nonzero threshold.
     - The patched run ``hints_off``.
     - Open.
   * - E16
     - ``HINT_DROPS`` is said to settle 30 ``ring_clk`` cycles after the write, with no margin.
     - Low
     - Quote 31 cycles or state that the last count lands at the edge.
     - The patched run ``hints_off``.
     - Open.
