Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and were given
only the requirements and the plan. Each looked for one kind of fault: ordinary operation, limits
and mode changes, or budgets. They worked concrete cases through the plan step by step,
recomputed its budgets, and reported only faults they could show with a failing case. The plan was
then fixed, and *Deneb-DLT specification* is the fixed version. The test or run in the row of a
finding covers it, and the last column gives its status.

Review findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 24 24 12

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
     - Testbench runs with a core reset in mid-traffic followed by misses to all ways of
       several sets, and with the hot threshold at 0. The four-state Icarus run.
     - Not run yet
   * - R2
     - A scan op on a set with four write-cold dirty ways owes four records, but the bank had
       one record register, and four banks could form records in one cycle. A record was
       overwritten, and its lines, already cleared, were never flushed.
     - High
     - A four-entry flush record FIFO per bank. An op is chosen only when the FIFO has room,
       after the ops in flight, for all the records it may make (four for a scan, one for
       an event).
     - Testbench run with all four ways of a set write-cold and dirty in all banks, misses
       to dirty victims right after, and ``flush_ready`` toggling. Credit check in the
       protocol model.
     - Not run yet
   * - R3
     - One scan op per bank on a single interval returned up to 16 hint records at once, and
       a four-entry queue dropped at least 11 of them each interval with ``hint_ready`` at 1.
       With fixed priority the same banks lost on each pass.
     - High
     - Scan ops rotate over the banks a quarter interval apart, the interval is at least
       32 cycles a bank, and each bank has a four-entry hint FIFO. A hint is dropped only
       when its FIFO is full.
     - Read-heavy testbench run with ``hint_ready`` high, expecting no drops. Run with
       ``hint_ready`` held low, expecting counted drops while flushes go on.
     - Not run yet
   * - R4
     - Pages allocated on reads all had write counter 0, and ties went to way 0. Two pages
       read in turn in a full set evicted each other from way 0 for ever and were never
       hinted, while dead pages stayed.
     - High
     - The victim is an invalid way, else the lowest write counter, then the lowest read
       counter, then the lower way.
     - Directed testbench case with the alternating reads across a decay pass, expecting
       both pages to stay and be hinted.
     - Not run yet
   * - R5
     - A free-running port toggle lined up with the bank's two-cycle slot, and each free
       queue entry went to one port. A stream of writes on port 0 held port 1 off for about
       120 cycles, and without bound for a hot page.
     - Medium
     - The bank's priority bit flips only on a contested grant.
     - Testbench run with both ports streaming to one bank, checking a bound on each port's
       wait.
     - Not run yet
   * - R6
     - The ring cannot stall, and a handshake takes 5 to 6 ring cycles. Two writes in
       consecutive ring cycles either lost the second one or changed data that the core was
       capturing, so the core could run on a mix of old and new fields.
     - Medium
     - Ring registers are written freely. A transfer register copies them only while the
       handshake is idle, a pending bit starts another transfer, and a transfer follows
       each core reset.
     - Testbench run with back-to-back ring writes at each phase of a transfer and during a
       core reset. Sign-off's crossing check.
     - Not run yet
   * - R7
     - The kit's inferred clock gate ties its test enable low. In shift, about 4,450 gated
       flops were clocked only when their functional enable happened to be 1, and the chains
       through them corrupted.
     - Medium
     - ``dlt_clock_gate`` with its test enable on ``scan_en`` for each gated group, and no
       inferred gates. The flow leaves ``scan_en`` free.
     - Scan shift simulation through all chains on the final netlist. Sign-off timing of
       the ``shift`` mode.
     - Not run yet
   * - R8
     - At 52% the die is about 240 x 192 um, so the two 84 um macro bands leave about 24 um
       between them and the 25 um keep-out reaches into both bands. At x 68 to 93 um it
       overlapped the west bank's DA macro, which is an illegal placement.
     - High
     - The west bank's dirty channel is at least 29 um wide and placed from the keep-out.
       The strips take what is left.
     - CI floorplan check (keep-out clear, macros legal). Sign-off's macro and placement
       checks on the trial placement.
     - Not run yet
   * - R9
     - Forwarding, tag compares, victim choice, way select, a 100 um hop and the merge in one
       cycle from ``rd_q`` added to about 975 ps of the 1,000 ps period at SS.
     - Medium
     - The forwarding mux moves ahead of ``rd_q``, and the compares and victim choice use its
       output in the read cycle. The loop closes over two registers.
     - Slow-corner report of both halves on the trial placement. Pipeline model for the
       forwarding. Back-to-back same-set testbench cases.
     - Not run yet
   * - R10
     - The macros alone draw 85 mA a rail against a 21 mV limit. An edge-fed M6 strap drops
       about 14%, and a grid ending on M6 about 7% when fed from bumps at a 50 um pitch.
     - Medium
     - M5 and M6 straps over the macros, sparse M7 straps, and an M8 and M9 mesh with the
       supply pins, fed at the chip grid's stated pitch.
     - Sign-off's ir run with the feed points at the stated pitch and 5 mW per macro. The
       per-layer budget in the specification.
     - Not run yet

Further cases
-------------

Three more cases were found by reading the fixed plan.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 24 24 12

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
     - The shift timing run
     - Not built yet, in the test plan
   * - F2
     - A core reset shorter than a ``ring_clk`` cycle may never reach the ring domain. The
       ring then sent no transfer, and the core ran without its configuration.
     - Medium
     - The core asks for a transfer after each reset and keeps its event ports closed until
       it arrives.
     - Testbench case with a short core reset
     - Not run yet
   * - F3
     - The effect of ``enable`` on events was undefined, so the testbench and the RTL could
       disagree on whether events are tracked while it is 0.
     - Medium
     - ``enable`` stops only the decay sweep and the scan ops. Events are always tracked and
       evictions always flushed.
     - Testbench case with ``enable`` at 0
     - Not run yet
