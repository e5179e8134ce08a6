Deneb-DLT integration
=====================

``dlt`` is delivered as a hardened block with its GDS, LEF, Liberty, netlist, SPEF and
constraints, in three revisions: the base, the I/O ECO and the metal revision. It takes hit
events from the cache controller on the west edge, sends flush commands to the flash back end and
read-hot hints on the east edge, and is configured over the register ring on the south edge. The
ports and registers are specified in *Deneb-DLT interface*.

The I/O ECO revision ``dlt_eco`` moves the hint pins to the north edge and widens the event and
flush budgets. The metal revision ``dlt_metal`` keeps the base's pins, budgets, clock trees and
views in every respect but one: a hot threshold of 0 turns hints off (*Deneb-DLT interface*,
section Metal revision). Its base layers are those of the base, so the two differ only in the
metal and via masks. It does not carry the I/O ECO's changes, and the I/O ECO revision keeps the
base's hint rule.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 20 16 50

   * - Clock
     - Frequency
     - Edge
     - Source
   * - ``clk``
     - 1.0 GHz
     - West
     - A quarter of the DDR5-8000 memory clock, the same clock that the cache controller uses.
   * - ``ring_clk``
     - 100 MHz
     - South
     - The chip's register ring clock, asynchronous to ``clk``.

The event, flush and hint ports are synchronous to ``clk``. The cache controller runs on the same
clock, so no crossing is needed at the event ports. Whatever receives flush commands and hints
must take ``clk``, or a clock in phase with it, at the boundary. The ring ports are synchronous to
``ring_clk``. All crossings between the two clocks are inside the block.

In the ``shift`` mode both clocks run at 100 MHz from the tester's shift clock.

The block's clock trees start at its clock pins, and the chip's tree must allow for their
insertion delay when it balances the block against its neighbours. The table gives the mean
arrival at the block's registers from the clock pin in the ``func`` mode, as sign-off measured it
on the final block of run signoff-12. The I/O ECO and the metal revision keep the same trees, and
the registers of ``clk`` spread over 43.0 ps at SS. The Liberty views carry the same latency in their arcs, so a top
that times with them needs no extra figure.

.. list-table::
   :header-rows: 1
   :widths: 20 26 27 27

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 348.5 ps
     - 269.9 ps
     - 225.5 ps
   * - ``ring_clk``
     - 180.8 ps
     - 131.1 ps
     - 103.9 ps

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` resets the ring node. Both are active low and
asynchronous at the pin, and each is synchronized to its own clock by two flops inside the block.
You can assert and release them in any order and at any time, alone or together. Hold each one
low for at least the minimum width given in *Deneb-DLT interface*, section Clocks and resets, with
its clock running.

After ``rst_n`` is released, the event ports stay closed while the table is cleared and until the
configuration has been transferred from the ring. You do not need to write the configuration
again after a core reset.

Drivers and loads
-----------------

The constraints and the Liberty view assume the following at the ports. A weaker driver or a
larger load at the chip level needs a new timing run.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Assumption
   * - Input driver
     - ``BUFx4_ASAP7_75t_R`` on every input, clocks included
   * - Output load
     - 10 fF on every output
   * - Minimum port delay
     - 0 ps, inputs and outputs

All outputs come straight from flops, and no output depends combinationally on an input.

Port budgets
------------

A budget is the delay outside the block, counted from the mean arrival of the block's clock at
its registers. A valid/ready interface carries its figure in both directions, so the ready inputs
and outputs have the same budget as their data.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 30

   * - Interface
     - Clock
     - Input delay
     - Output delay
     - ECO revision
   * - Event ports (``evt0_*``, ``evt1_*``)
     - ``clk``
     - 400 ps
     - 400 ps
     - input 500 ps
   * - Flush port (``flush_*``)
     - ``clk``
     - 420 ps
     - 420 ps
     - output 500 ps
   * - Hint port (``hint_*``)
     - ``clk``
     - 400 ps
     - 400 ps
     - unchanged
   * - Register ring (``ring_in_*``, ``ring_out_*``)
     - ``ring_clk``
     - 4.5 ns (45%)
     - 4.5 ns (45%)
     - unchanged
   * - Scan ports in ``func``
     - ``clk``
     - 400 ps
     - 400 ps
     - unchanged
   * - Scan ports and core ports in ``shift``
     - both, 100 MHz
     - 4.0 ns (40%)
     - 4.0 ns (40%)
     - unchanged

In the ECO revision the event inputs get 500 ps and the flush outputs 500 ps. The event ready
outputs and the ``flush_ready`` input keep their base figures.

Scan and modes
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Port
     - Width
     - Use
   * - ``scan_en``
     - 1
     - Tie to 0 in functional operation. Set to 1 to shift.
   * - ``scan_in``
     - 16
     - Chain inputs
   * - ``scan_out``
     - 16
     - Chain outputs

The block has two modes. In the ``func`` mode ``clk`` runs at 1.0 GHz, ``ring_clk`` at 100 MHz
and ``scan_en`` is 0. In the ``shift`` mode both clocks run at 100 MHz and ``scan_en`` is 1, which
opens all clock gates. Each of the 16 chains stays within one clock domain. One chain is clocked
by ``ring_clk`` and the others by ``clk``. The chain order is written out with the netlist after
stitching.

Pin edges
---------

The table gives the edges. *Deneb-DLT pin map* lists the layer and position of every pin group
in the base and the I/O ECO revision, and of each hint pin. The metal revision has the base's
pins.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Ports
     - Edge and position
   * - ``evt0_*``, ``evt1_*``
     - West, near the middle of the edge
   * - ``clk``, ``rst_n``
     - West
   * - ``flush_*``
     - East, near the middle of the edge
   * - ``hint_*``
     - East, at the north end. North edge, east half, in the ECO revision.
   * - ``ring_in_*``, ``ring_out_*``, ``ring_clk``, ``ring_rst_n``
     - South, within the westmost 49 um
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - South, within the westmost 49 um
   * - ``VDD``, ``VSS``
     - M8 and M9 mesh over the whole block

Supply
------

The block has one supply, ``VDD`` at 0.7 V nominal, and its ground ``VSS``. The top of the
block's grid is a mesh on M8 and M9 that carries no signals. Each net has 1.6 um straps at a
10.8 um pitch on both layers, and the block's supply pins are its M9 straps. You connect the chip
grid to these straps from above.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Pin
     - M9 strap centres, x (um)
     - Extent in y (um)
   * - ``VDD``
     - 8.44 + 10.8k for k = 0 to 21, which is 8.44 to 235.24
     - 3.23 to 192.84
   * - ``VSS``
     - 5.24 + 10.8k for k = 0 to 21, which is 5.24 to 232.04
     - 3.23 to 192.25

The block's drop budget of 21 mV a rail (3%) is measured from the feed points. The drop of the
chip grid above them is the chip's share and must be budgeted there. The IR budget inside the
block assumes the following feed points.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Assumption
   * - Bump pitch
     - One bump for each net every 50 um in x and in y, with 16 um pads
   * - ``VDD`` bumps
     - x = 8, 58, 108, 158 and 208 um, at y = 21, 71, 121 and 171 um
   * - ``VSS`` bumps
     - x = 33, 83, 133, 183 and 233 um, at the same rows
   * - Feed points
     - Two on each M9 strap of the net whose centre lies within 8 um of the bump centre in x,
       at 5 um to either side of the bump centre in y
   * - Current per rail
     - About 121 mA (85.7 mA for the twelve macros at 5 mW each, 36 mA for the logic)
   * - Current per bump
     - About 6 mA on average, and up to 10 mA over two macros and the channel between them

At the 10.8 um pitch every pad holds one or two straps of its net. The pads at x = 58 and
208 um on ``VDD`` and at x = 33 and 183 um on ``VSS`` hold two straps and get four feed points
each, and the other pads hold one strap and get two. Every bump feeds the block, with 56 feed
points on each net. With these positions the block's estimated drop is 8.5 mV, within its 21 mV.
*Deneb-DLT specification*, section Static IR drop, derives the estimate and gives the drops
measured in sign-off.

The positions are measured from the south-west corner of the 244.35 x 195.48 um die. If the chip
places its bumps elsewhere, the sign-off ir run must be repeated with the real positions, because
the drop close to a feed point depends on where it lands. The logic current is an allowance until
the power run on the final netlist replaces it.
