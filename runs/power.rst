Power by clock cell class
=========================

``make power-split`` (``flow/scripts/power_split.tcl``) reads sign-off's power of each instance
(power/instances.tsv, at TT with the workload's activity) and puts each instance in a class by
walking the ``clk`` and ``ring_clk`` trees from their ports on the final database. Its clock
classes add up to sign-off's ``clock_power_mw`` exactly, so sign-off's clock figure is the power
of the clock buffers and gates, with the switching power of the nets that they drive. The
registers' clock pins are counted in sign-off's sequential figure, and the table of each instance
cannot separate them from the registers' other pins. The script stops on a missing input, an
instance found on only one side, or a line that does not parse. It was seen to stop on a copy of
the table with one line cut short.

Release 1.1
-----------

The final block of run signoff-5 (commit e4eb51e), split from that run's power table.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Power (mW)
   * - Trunk buffer (``BUFx24``)
     - 1
     - 0.021
   * - Tree buffers, levels 1 to 5
     - 47
     - 0.609
   * - Tree buffers, level 6 (55 ``BUFx24``, 22 ``BUFx16f``, 51 ``BUFx12``, 6 ``BUFx4``)
     - 134
     - 2.733
   * - Delay buffers ahead of early leaves, level 7 (``BUFx4``)
     - 71
     - 0.225
   * - Leaf buffers
     - 117
     - 0.854
   * - Leaf gates (``ICGx1`` to ``ICGx5``)
     - 847
     - 1.082
   * - Macro clock buffers (feed and pin buffers)
     - 24
     - 0.399
   * - ``ring_clk`` tree
     - 66
     - 0.029
   * - All clock cells (sign-off's clock figure)
     - 1,307
     - 5.953
   * - Registers behind a gate
     - 7,092
     - 1.538
   * - Registers without a gate
     - 1,112
     - 1.552
   * - Macros (Liberty, without the 5 mW that sign-off adds to each)
     - 12
     - 33.908

The tree above the leaves, which takes the clock on every cycle, is 60% of the clock power
(3.59 mW), and its 63 ``BUFx24`` and 22 ``BUFx16f`` are the tree builder's ``BUFx12`` sized up
by the clock slew repair. The leaf gates take 18%. Of the macros' 33.9 mW, 32.3 mW is the
Liberty energy on their clock pins, paid on every edge whatever the chip enable, which the
macro clock gates of release 1.2 address. An ungated register draws about 1.4 uW against 0.2 uW
for a gated one.

Release 1.2
-----------

The final block of run signoff-6 (commit 649b6e0), split by ``make power-split`` in that run.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Power (mW)
     - Release 1.1 (mW)
   * - Trunk buffer and tree buffers, levels 1 to 5
     - 32
     - 0.461
     - 0.630
   * - Tree buffers, level 6 (21 ``BUFx24``, 29 ``BUFx16f``, 78 ``BUFx12``, 2 ``BUFx4``)
     - 130
     - 2.212
     - 2.733
   * - Delay buffers ahead of early leaves (``BUFx4``)
     - 198
     - 0.617
     - 0.225
   * - Leaf buffers
     - 113
     - 0.840
     - 0.854
   * - Leaf gates
     - 832
     - 1.060
     - 1.082
   * - Macro clock cells (12 feed buffers and 12 macro clock gates)
     - 24
     - 0.246
     - 0.399
   * - ``ring_clk`` tree
     - 67
     - 0.030
     - 0.029
   * - All clock cells (sign-off's clock figure)
     - 1,396
     - 5.466
     - 5.953
   * - Macros (Liberty, without the 5 mW that sign-off adds to each)
     - 12
     - 10.410
     - 33.908

The macro clock gates took 23.5 mW off the macros. The clock network fell by 0.49 mW, because
fewer level 6 buffers were sized up to ``BUFx24`` and the macro gates stop their pins' wires on
idle cycles, but the second round of delay buffers added 0.39 mW. The tree above the leaves still
takes 3.29 mW on every cycle.
