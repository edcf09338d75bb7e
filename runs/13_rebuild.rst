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

The flow's extraction, timed at TT alone over every ``CLK`` pin, puts three clock-gate pins over 60 ps, all
clock-gate copies of lookahead registers that the repair hung on the nearest leaf (``clkbuf_leaf_204_clk`` and
``clkbuf_leaf_225_clk``), whose drivers the polish had already taken to SLVT:

.. code-block:: text

   u_decoder.g_way[0].u_lookahead.g_staged[1].u_group.u_gate.u_cell_clone6_eco7/CLK    60.6 ps
   u_decoder.g_way[1].u_lookahead.g_staged[1].u_group.u_gate.u_cell_clone2_eco14/CLK   60.4 ps
   u_decoder.g_way[1].u_lookahead.g_staged[4].u_group.u_gate.u_cell_clone2_eco16/CLK   60.3 ps

Sign-off's clocks check judges the 14,578 register clock pins and read 51.7 ps at most, so these clock-gate pins are
not among its items. Their cause is in ``flow/eco_clock.tcl``: a clock gate's copy takes its clock from the nearest
leaf of its tree, but only the split nets are judged afterwards, never the leaf that took the copy. Run 13's four
receiving leaves read 41.7 to 53.0 ps on estimated wires and 58.7 to 71.7 ps routed before the polish (1.27 to 1.43
times as much), since leaf wires run on the lower layers while the estimate uses the trunk's M5 values:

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

A version of the stage that judges each receiving leaf against 40 ps on estimated wires split those four leaves
on run 13's swapped database (28 driver copies against 24). It was committed and then withdrawn once sign-off had
passed, since it would need the repair and its routing again and the signed-off database would no longer follow
from the committed flow. It stays a candidate for the next change to the timing ECO.

ECO revision on this database
-----------------------------

``make eco-synth eco-patch`` ran the ECO layout's patch and repair on run 13's final database beside its sign-off.
The patch added 99 cells and removed 97, and the repair added 31, removed 11, resized 36 and moved 18, so 130 cells
are added and 18 moved against the 200 and 300 allowed. On the base's routed parasitics the changed logic reads
-241.8 ps of setup before the repair and -20.5 ps after it (124 endpoints before), with +4.7 ps of hold. The three
worst paths run from a dictionary arbiter's ``freeze`` register through the ECO's new enable logic into the rebuild's
``g_next`` clock-gate enables, whose ICG has 117 ps of setup time and a clock 98 ps earlier than the launch
register's; the last gates on them (two ``OR3x1`` of 80 ps each) are base cells that the repair holds.

.. code-block:: text

   u_decoder.g_dictionary[0].u_arbiter.freeze$_SDFF_PN0_/QN     562.2
   eco_cell_6/Y (AOI21x1_ASAP7_75t_R)                            850.4
   _109035_/Y (OR3x1_ASAP7_75t_R)                               1086.2
   _109043_/Y (OR3x1_ASAP7_75t_R)                               1166.6
   u_rebuild.g_next[5].u_next_gate.u_cell/ENA                   1195.0   required 1174.5, slack -20.5

``make eco-route`` then routed only the changed nets, and stopped after 2 minutes on a pin that the ECO had not
touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_encoder.read_symbol\[0\]\[15\]$_DFF_P_/SE does not have access point

The target went on to route every net again from its guide, as it now does after DRT-1231, and that routing was
stopped after 2 minutes, since on eight threads it would have run past the end of the session beside sign-off. The
ECO's threshold-voltage swaps after routing (``flow/eco_layout_polish.tcl``), which may swap the base's gates on its
paths, have therefore not run either.

Sign-off
--------

``signoff run signoff/mcl_lane.toml -j 6 --record`` took 77 minutes and ended in SIGNOFF PASS, with 28 checks
passed and frozen, antenna, rebuilt, levels, faults and record not applicable. The timing audit of ``func`` at SS was
again the longest part (about 77 minutes with ``patience = 3``).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 620 s
   PASS  electrical   13 of 13 items passed, 616 s
   PASS  ir           2 of 2 items passed, 2292 s
   PASS  drc          3 of 3 items passed, 3889 s
   PASS  gatesim      24 of 24 items passed, 4208 s
   PASS  clocks       16 of 16 items passed, 4627 s
   PASS  sdc          23 of 23 items passed, 4634 s
   SIGNOFF PASS mcl_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 11
   * - setup slack, worst of modes and corners (ps)
     - +2.61
     - -33.2
   * - hold slack, worst of modes and corners (ps)
     - +5.42
     - -8.0
   * - clock-pin slew at TT, registers (ps)
     - 51.7
     - 92.8
   * - static drop, VDD and VSS
     - 1.76% and 1.91%
     - 1.76% and 1.91%
   * - power (mW)
     - 70.0
     - 69.8
   * - cell area (um2)
     - 12,094.1
     - 11,996.4
   * - wire length (um)
     - 777,421
     - 775,171
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The setup and hold figures equal the flow's own extraction after the polish (+2.6 and +5.4 ps). ``runs/signoff.csv``
holds the recorded figures.
