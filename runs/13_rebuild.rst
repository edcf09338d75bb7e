Run 13: the whole flow again from the committed files
=====================================================

Run 12's databases were lost with the machine that held them, so this run builds the base revision again with
``make eco`` from an empty ``build/`` at commit 73f74a9 (flow inputs as at 4fcad64), and signs it off with
``signoff run signoff/mcl_lane.toml -j 6 --record`` at commit 98e4ea0, whose flow inputs are the same.

.. image:: 13_routed.png
   :width: 480
   :alt: signal wires of mcl_lane on M2 to M7 after the timing ECO's routing, run 13

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis
     - 2 min 50 s
     -
   * - floorplan
     - 1 min 30 s
     -
   * - global placement
     - 8 min
     -
   * - placement repair
     - 15 min
     - -9.2 ps setup, +5.0 ps hold on placement estimates
   * - clock tree (twelve threads from here on)
     - 13 min 55 s
     - -44.2 ps setup, -2.4 ps hold
   * - global route with hold repair
     - 21 min 30 s
     - -58.7 ps setup, +10.0 ps hold (run 11: the same), no overflow
   * - detailed route
     - 1 h 30 min, 34.2 GB at most
     - 34,730 violations after the first pass (run 11: 34,656), 6,161 after the second, 0 at the end
   * - final stage and GDS
     - 6 min
     -
   * - threshold-voltage swaps
     - 11 min
     - -70.1 ps before, -37.1 ps after 1,067 swaps (run 11: 974), hold -5.1 ps
   * - clock splits and repair
     - 9 min
     - 24 driver copies; 4 slew buffers, 42 setup buffers, 213 resizes, 62 pin swaps, 200 hold buffers; estimate
       +4.0 ps setup, +10.0 ps hold
   * - detailed route of every net from its guide, and fill
     - 1 h 28 min (routing 1 h 19 min), 32.6 GB at most
     - 34,993, 6,206 and 4,910 violations after the first three passes, 0 at the end
   * - extraction
     - 4 min
     - -3.2 ps setup, +5.0 ps hold
   * - polish and GDS
     - 7 min
     - 6 clock drivers to SLVT (the four leaves and two port clock buffers of run 12), 45 gate swaps, no flop;
       +2.6 ps setup, +5.4 ps hold

The slack figures after the clock tree are the flow's own, with the block's constraints (from the timing ECO on,
without the flow's extra lookahead uncertainty) and its extraction at SS and FF. The global route repeated run 11's
figures, but detailed routing on the same twelve threads did not repeat run 11's first pass, so every later figure
differs from run 12's. The whole build took 4 h 41 min.

The project's own checks
------------------------

On the final database: four-state passes, the scan shift passes through all 16 chains (968 or 969 flops each and
56 on ``reg_clk``), the clock report passes at SS, TT and FF, and the floorplan check passes with a final utilization
of 53.0% (82,083 cells, 24.4% SLVT, 14,578 flops).

.. code-block:: text

   slow   clk      registers  14522  insertion  364.0 to  422.8 ps  mean  390.7 ps  skew  58.8 ps
   slow   pass_in      registers   576  from mean  -26.7 to  -13.6 ps  spread  13.2 ps  pass
   typical clk      registers  14522  insertion  253.6 to  297.9 ps  mean  272.6 ps  skew  44.3 ps
   fast   clk      registers  14522  insertion  190.2 to  233.6 ps  mean  205.7 ps  skew  43.4 ps
   fast   host_rd_out  registers   530  from mean   -8.6 to  +20.4 ps  spread  29.0 ps  pass

Clock pins at TT
----------------

The flow's extraction, timed at TT alone, puts three clock pins over sign-off's 60 ps, all clock-gate copies of
lookahead registers that the repair hung on the nearest leaf (``clkbuf_leaf_204_clk`` and ``clkbuf_leaf_225_clk``),
whose drivers the polish had already taken to SLVT:

.. code-block:: text

   u_decoder.g_way[0].u_lookahead.g_staged[1].u_group.u_gate.u_cell_clone6_eco7/CLK    60.6 ps
   u_decoder.g_way[1].u_lookahead.g_staged[1].u_group.u_gate.u_cell_clone2_eco14/CLK   60.4 ps
   u_decoder.g_way[1].u_lookahead.g_staged[4].u_group.u_gate.u_cell_clone2_eco16/CLK   60.3 ps

Before the polish these pins were at 67 to 72 ps (run 12: up to 70.4 ps, and 59.9 ps after its polish).

The cause is in ``flow/eco_clock.tcl``. A clock gate's copy takes its clock from the nearest leaf of its tree, but
only the split nets were judged afterwards, never the leaf that took the copy. Run 13's four receiving leaves read
41.7 to 53.0 ps on estimated wires and 58.7 to 71.7 ps routed before the polish (1.27 to 1.43 times as much), since
leaf wires run on the lower layers while the estimate uses the trunk's M5 values:

.. list-table::
   :header-rows: 1

   * - leaf
     - copies taken
     - estimated (ps)
     - routed, before the polish (ps)
   * - ``clknet_leaf_225_clk``
     - 4
     - 51.8
     - 71.7
   * - ``clknet_leaf_204_clk``
     - 2
     - 53.0
     - 67.4
   * - ``clknet_leaf_205_clk``
     - 2
     - 46.2
     - 58.7
   * - ``clknet_leaf_234_clk``
     - 1
     - 41.7
     - 59.8

The stage now judges every leaf that takes a copy, and its later parts, against 40 ps on estimated wires, which
keeps the routed pins near 57 ps by the largest ratio seen. Run on run 13's swapped database, it splits the four
leaves (28 driver copies against 24) and leaves the three other receiving leaves, at 35.4 to 37.6 ps, as they are.
That change needs the repair and its routing again, and was not run on this database.

Sign-off
--------

The sign-off run had not ended when this part of the record was written. Of the checks that had, lock, size,
structure, placement, design, grid, parasitics, electrical (13 of 13), slack (36 of 36), corners and coverage pass.
