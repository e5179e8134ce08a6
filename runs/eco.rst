I/O ECO runs
============

Run eco-1
---------

``make eco THREADS=8`` at commit 12756ea, on the base's final block of run final-3 in
build/dlt, written to build/dlt_eco. The stage read the base database and its SPEF with the ECO
constraints, moved the 30 hint pins, looked for event input and flush output endpoints under
10 ps of slack at the new 500 ps budgets, routed the changed nets again and refilled the rows.
It took about 12 minutes, 9 of them in the detailed router.

.. code-block:: text

   Ports at base, event inputs: setup 112.9, hold 68.3, setup 297.6, hold 14.1 ps (slow setup and hold, fast setup and hold)
   Ports at base, flush outputs: setup 187.7, hold 113.9, setup 307.9, hold 59.6 ps (slow setup and hold, fast setup and hold)
   ECO: 0 event input and 0 flush output endpoints under 10 ps of slack
   ECO: 0 new or resized cells legalized
   ECO: 30 nets to route again
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 0.
   Timing at eco, slow corner: setup WNS 15.6 ps, hold WNS 15.8 ps
   Timing at eco, fast corner: setup WNS 289.9 ps, hold WNS 8.2 ps

The base already meets the ECO's budgets with margin: the event inputs keep 112.9 ps at SS
against 500 ps, since the skid buffer loads its payload without the port's valid (commit
05aae81), and the flush outputs keep 187.7 ps. The ECO therefore repaired nothing. It added,
moved and resized no cell, which is 0 of the 1,555 instances that 3% of the base's 51,837
instances without fill allows, and it rerouted only the 30 hint nets. The hint pins lie on M5
at the north edge from x 225.0 to 239.6 um, above their output flops, which
*Deneb-DLT pin map* lists pin by pin. The ECO needed no RTL or test change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO (base block, ECO constraints)
     - After the ECO
   * - Setup WNS at SS
     - +15.6 ps
     - +15.6 ps
   * - Hold WNS at SS and FF
     - +15.8 ps and +8.2 ps
     - +15.8 ps and +8.2 ps
   * - Event inputs at 500 ps, setup at SS
     - +112.9 ps
     - met (signoff-3)
   * - Flush outputs at 500 ps, setup at SS
     - +187.7 ps
     - met (signoff-3)
   * - Hint outputs at 400 ps, setup at SS
     - +257.1 ps (east edge)
     - met (signoff-3), north edge
   * - Cells added, moved, resized
     - n/a
     - 0, 0, 0
   * - Nets rerouted
     - n/a
     - 30

Run signoff-3 judged the ECO revision with ``signoff/dlt_eco.toml``: 28 checks passed, the frozen
check among them, and the clock slew at TT stays open as in the base, since the tree is frozen
(67.4 ps on the same 15 pins). The ECO's own checks all passed and each failed on its broken
input (runs/signoff.rst).

Run eco-2
---------

``make eco THREADS=8`` at commit d51f3b7, as part of run signoff-4 in a fresh clone, on the base's
final block of run final-4. The same script as eco-1; it took about 13 minutes, 8 of them in the
detailed router.

.. code-block:: text

   Ports at base, event inputs: setup 97.7, hold 54.8, setup 287.0, hold 12.8 ps (slow setup and hold, fast setup and hold)
   Ports at base, flush outputs: setup 196.5, hold 111.7, setup 317.8, hold 58.2 ps (slow setup and hold, fast setup and hold)
   Ports at base, hint outputs: setup 271.8, hold 127.8, setup 414.5, hold 66.0 ps (slow setup and hold, fast setup and hold)
   ECO: 0 event input and 0 flush output endpoints under 10 ps of slack
   ECO: 0 new or resized cells legalized
   ECO: 30 nets to route again
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 0.
   ECO: 0 violations left by the detailed router, log build/dlt_eco/logs/6_eco_droute.log
   Timing at eco, slow corner: setup WNS 3.5 ps, hold WNS 14.1 ps
   Timing at eco, fast corner: setup WNS 287.0 ps, hold WNS 9.2 ps
   Ports at eco, event inputs: setup 97.7, hold 54.8, setup 287.0, hold 12.8 ps (slow setup and hold, fast setup and hold)
   Ports at eco, flush outputs: setup 196.5, hold 111.7, setup 317.8, hold 58.2 ps (slow setup and hold, fast setup and hold)
   Ports at eco, hint outputs: setup 262.9, hold 134.4, setup 406.9, hold 70.0 ps (slow setup and hold, fast setup and hold)

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO (base block, ECO constraints)
     - After the ECO
   * - Setup WNS at SS
     - +3.5 ps
     - +3.5 ps
   * - Hold WNS at SS and FF
     - +14.1 ps and +9.2 ps
     - +14.1 ps and +9.2 ps
   * - Event inputs at 500 ps, setup at SS
     - +97.7 ps
     - +97.7 ps
   * - Flush outputs at 500 ps, setup at SS
     - +196.5 ps
     - +196.5 ps
   * - Hint outputs at 400 ps, setup at SS
     - +271.8 ps (east edge)
     - +262.9 ps (north edge)
   * - Cells added, moved, resized
     - n/a
     - 0, 0, 0
   * - Nets rerouted
     - n/a
     - 30

The ECO again repaired nothing and changed no cell: 0 of the 1,555 instances that
signoff/dlt_eco.toml allows (3% of final-3's 51,837; the own cell budget check allows 1,564,
3% of final-4's 52,144). Run signoff-4 judged the revision: ``SIGNOFF PASS dlt_eco``, 29 checks
passed, the frozen check among them, and the ECO's own checks passed and failed on their broken
inputs (runs/signoff.rst).

Run eco-3
---------

``make eco THREADS=8`` at commit e4eb51e, as part of run signoff-5 in a fresh clone, on the base's
final block of run final-5, whose clock tree has its gates at the leaves. The script is the same
as in eco-2.

.. code-block:: text

   Timing at base, slow corner: setup WNS 47.2 ps, hold WNS 12.2 ps
   Timing at base, fast corner: setup WNS 301.0 ps, hold WNS 7.9 ps
   Ports at base, event inputs: setup 138.5, hold 57.0, setup 301.0, hold 15.3 ps (slow setup and hold, fast setup and hold)
   Ports at base, flush outputs: setup 220.3, hold 105.9, setup 343.0, hold 50.5 ps (slow setup and hold, fast setup and hold)
   Ports at base, hint outputs: setup 248.6, hold 126.7, setup 393.8, hold 66.7 ps (slow setup and hold, fast setup and hold)
   ECO: 0 event input and 0 flush output endpoints under 10 ps of slack
   ECO: 0 new or resized cells legalized
   ECO: 30 nets to route again
   ECO: 0 violations left by the detailed router, log build/dlt_eco/logs/6_eco_droute.log
   Timing at eco, slow corner: setup WNS 47.2 ps, hold WNS 12.2 ps
   Timing at eco, fast corner: setup WNS 301.0 ps, hold WNS 7.9 ps
   Ports at eco, event inputs: setup 138.5, hold 57.0, setup 301.0, hold 15.3 ps (slow setup and hold, fast setup and hold)
   Ports at eco, flush outputs: setup 220.3, hold 105.9, setup 343.0, hold 50.5 ps (slow setup and hold, fast setup and hold)
   Ports at eco, hint outputs: setup 234.6, hold 133.7, setup 386.1, hold 70.9 ps (slow setup and hold, fast setup and hold)

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-2 (base final-4)
     - eco-3 (base final-5)
   * - Setup WNS at SS after the ECO
     - +3.5 ps
     - +47.2 ps
   * - Hold WNS at SS and FF after the ECO
     - +14.1 ps and +9.2 ps
     - +12.2 ps and +7.9 ps
   * - Event inputs at 500 ps, setup at SS
     - +97.7 ps
     - +138.5 ps
   * - Flush outputs at 500 ps, setup at SS
     - +196.5 ps
     - +220.3 ps
   * - Hint outputs at 400 ps, setup at SS (north edge)
     - +262.9 ps
     - +234.6 ps
   * - Cells added, moved, resized
     - 0, 0, 0
     - 0, 0, 0
   * - Nets rerouted
     - 30
     - 30

The ECO again repaired nothing and changed no cell. signoff/dlt_eco.toml now bounds the changes
at 3% of the placed cells of the revision (0% of 40,124), and the own cell budget check at 3% of
the base's 47,246 instances (0 of 1,417). Run signoff-5 judged the revision: ``SIGNOFF PASS
dlt_eco``, 29 checks passed, the frozen check among them with the tree of 1,307 clock cells
unchanged, and the ECO's own checks passed and failed on their broken inputs (runs/signoff.rst).

Run eco-7
---------

``make eco THREADS=8`` as part of run signoff-9, on that run's base, with the routing of commit
f8c8a68. In runs signoff-7 and signoff-8 the ECO had left 3 violations at the new pins of
``hint_page[10]`` and ``hint_page[0]`` after three rounds. Two causes were found on a copy of
signoff-8's base:

- The detailed router reads the design once in a session and keeps it, with its violation
  markers, for the next ``detailed_route``. In the signoff-8 log the design was read once for
  four ``detailed_route`` calls, and every later call started with the 3 violations that the
  first, stopped by DRT-1231, had left. Destroying the named nets in rounds 2 and 3 changed
  nothing. The ECO now runs one ``detailed_route`` a session. A session that meets a pin without
  access point, or leaves violations, writes the nets to route again to
  ``eco_reroute_nets.txt`` and stops, and ``make eco`` starts a new one, three at most. On the
  copy of signoff-8's base the second session ended with 0 violations.
- ``hint_page[10]`` sat one M5 track from a 120 nm strap, 48 nm away, where M5's spacing table
  asks 72 nm. Its jog left two V4 cuts 24 nm apart. Pins now keep that spacing from the straps.

On signoff-9's base the first session routed the 30 hint nets with 0 violations in 13 minutes,
and no pin lacked an access point. No event input or flush output endpoint was under 10 ps of
slack, so nothing was repaired.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-6 (signoff-8)
     - eco-7 (signoff-9)
   * - Sessions, router violations left
     - 1 session of 4 routing rounds, 3
     - 1, 0
   * - Cells added, moved, resized
     - n/a
     - 0, 0, 0
   * - Setup WNS at SS, hold WNS at FF
     - not signed off
     - +30.9 ps, +9.58 ps
   * - Hint pins
     - 30 on M5, north edge
     - 30 on M5, x 227.052 to 240.492 um
   * - Sign-off
     - not run
     - PASS, 29 checks, frozen 5 of 5

``make eco-checks`` passed, with 0 cells added or moved and no change to the clock tree, the
macros or the other pins, and its broken inputs failed. The spare spread check passes on the
ECO's final block. Not exercised on a real base: a session that ends with violations, and the
nets within 1 um of a violation that it then carries to the next session.

Run eco-8
---------

``make eco THREADS=8`` as part of run signoff-10. The first session stopped on DRT-1231 at
``g_bank[1].u_bank.u_flush_fifo.g_entry[2].data[24]$_DFFE_PP_/SE`` and wrote ``scan_en_0_457``
to ``eco_reroute_nets.txt``, and the second session routed the 30 hint nets and that net with 0
violations. Setup WNS at SS +35.4 ps and hold WNS at FF +8.3 ps in the flow, +35.4 ps and
+8.34 ps in sign-off, which passed with 29 checks. ``make eco-checks`` and the spare spread check
on the ECO's final block passed.

Run eco-10
----------

``make eco THREADS=8`` as part of run signoff-12, on the base of commit b247fe1. One session
routed the 30 hint nets with 0 violations. No event input or flush output endpoint was under
10 ps of slack, so no cell was added, moved or resized. The hint pins lie on M5 on the north
edge, x 230.700 to 240.300 um, over the hint registers of this base (doc/pin_map.rst). Setup WNS
at SS +44.0 ps and hold WNS at FF +10.4 ps in the flow, +44.04 ps and +10.39 ps in sign-off,
which passed with 29 checks, frozen 5 of 5 items with 0 changes. ``make eco-checks`` and the
spare spread check on the ECO's final block passed.
