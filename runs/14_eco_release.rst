Run 14: the ECO revision's layout and the release sign-off
==========================================================

The ECO revision's layout was built on run 13's signed-off database by ``make signoff`` on a clean clone of commit
ddcc87f, and finished by the launch flop stage of commit fd5ac37 (``make eco-flops``). ``make signoff
SIGNOFF_ARGS=--record`` then ran once on a clean clone of fd5ac37, with both layouts built, and signed off both
revisions side by side.

.. image:: 14_routed_eco.png
   :width: 480
   :alt: signal wires of the ECO revision of mcl_lane on M2 to M7, run 14

ECO layout
----------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis of the ECO RTL
     - 4 min
     - 66,625 cells (the base: 66,873)
   * - patch, placement and repair against the base's routed parasitics (``flow/eco_layout.tcl``)
     - 15 min
     - the patch added 99 cells and removed 97; the repair added 31, removed 11, resized 36 and moved 18. The new
       flops join ``clknet_leaf_2_clk_regs``, the leaf of ``u_decoder.g_dictionary[0].u_arbiter.freeze``, and chain 4.
       Changed logic -241.8 ps setup before the repair and -20.5 ps after it, +4.7 ps hold (run 13's figures again)
   * - detailed routing of the changed nets only
     - 22 min, beside the base's sign-off run
     - stopped at the end of its first iteration on a pin that the ECO had not touched:
       ``[ERROR DRT-1231] Pin u_encoder.read_symbol\[0\]\[15\]$_DFF_P_/SE does not have access point``
   * - detailed routing of every net from its guide (``ECO_ROUTE_ALL=1``), eight threads
     - 1 h 55 min, 31.2 GB at most
     - 26,774, 5,759, 4,287, 202, 13, 2 and 2 violations after the first seven passes, 0 at the end
   * - final report and extraction
     - 7 min
     - -15.2 ps setup, +2.9 ps hold on 19 endpoints (the block's constraints)
   * - gate swaps (``flow/eco_layout_polish.tcl``)
     - 5 min
     - 6 threshold-voltage swaps of gates, no register or clock driver; -0.8 ps setup, +2.9 ps hold
   * - launch flop swaps (``flow/eco_layout_flops.tcl``), a stage added by this run
     - 8 min
     - ``u_decoder.g_way[1].u_loop.offset_copy[0]`` to ``SDFHx1_ASAP7_75t_SL``: +2.9 ps setup, +2.9 ps hold

The slack figures are the flow's extraction at SS and FF with the block's constraints. After every net was routed
again, the ECO's own paths met timing and the worst path was a base one in way 1's decode loop, from an RVT launch
flop through SLVT gates, which the gate swaps cannot reach since they hold every register. The apply steps print
their figures with the flow's SDC, which adds the lookahead's extra uncertainty, and so read -31.6 ps; that figure
is not the block's.

Three things about this run are out of the ordinary.

- Beside the ECO's routing, the base revision's sign-off run of the same ``make signoff`` took the machine to 0.4 GB
  free (routing at 29 GB, a routing check tile at 9 GB, the sign-off process at 6 GB) and was stopped. ``make
  signoff`` now builds the ECO layout before both sign-off runs start.
- The ECO layout's stamp could not be written: its name, which carried the base's whole stamp name, passed the file
  system's 255 bytes. ``flow/eco.mk`` now names the base's stamp by a digest. That change alters the digest of the
  layout stage's own inputs, so the stamp of this layout was written by hand under the new name rather than routing
  the ECO again for two hours; the layout's recipes are those of ddcc87f, unchanged.
- The first launch flop apply stopped on its own check (FLW-1154), since the swap file carried the timer's names
  without the escapes of the bus indices; the choose step now writes the database's names, and the stage ran again.

Release sign-off
----------------

``make signoff SIGNOFF_ARGS=--record`` on the clean clone of fd5ac37 found every base stage and both ECO stages
built, and ran the two sign-off runs side by side on six cores each, beside the base's four-state run, scan shift,
clock report and floorplan check and the ECO's scan shift and four gate-level install runs. It took 88 min 37 s and
exited 0. fd5ac37 is tagged ``v1.0``.

.. code-block:: text

   SIGNOFF PASS mcl_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mcl_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   FOUR-STATE PASS
   SCAN-SHIFT PASS      (base: chains of 968 or 969 flops and 56 on reg_clk)
   clock report at slow, typical and fast passed; floorplan check passed
   SCAN-SHIFT PASS      (ECO: chain 4 of 972 flops, 2008 shift cycles)
   ECO-GATE-INSTALL PASS (82,115 instances; reads of at most 21 cycles, 512 forced cycles, rebuilds of 18,340
                          and 9,100 cycles)

.. list-table::
   :header-rows: 1

   * - figure
     - base (run 13's database)
     - ECO (run 14)
   * - setup slack, worst of modes and corners (ps)
     - +2.61 (way 0's loop line into a window stage)
     - +2.94 (way 0's decode loop, ``offset_copy``)
   * - hold slack, worst of modes and corners (ps)
     - +5.42 at FF
     - +6.44 at FF
   * - register clock-pin slew at TT (ps)
     - 51.7 on 14,578 pins
     - 51.6 on 14,582 pins
   * - port registers about the mean arrival, ``clk`` at SS (ps)
     - 32.1 at most (50 allowed)
     - 31.9 at most
   * - static drop, VDD and VSS
     - 1.76% and 1.91%
     - 1.76% and 1.91%
   * - power (mW)
     - 70.0
     - 70.0
   * - cell area (um2)
     - 12,094.1
     - 12,099.4
   * - placed cells
     - 82,083
     - 82,105
   * - wire length (um)
     - 777,421
     - 780,707
   * - coverage, lines and branches
     - 97.8%, 96.7%
     - 99.0%, 98.4%
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 30 of 30, 18 of 20
   * - frozen check against run 13
     -
     - 130 cells added (at most 200), 8 moved (at most 300), 108 removed, 19 resized; no change to outline, ports,
       pins, pin order or clock tree

The floorplan check on the ECO database, run by hand after the release run, passes with 53.0% final utilization,
82,105 cells, 24.4% SLVT and 14,582 flops. The base figures equal run 13's sign-off. The ECO revision's setup and hold equal the flow's extraction after the
launch flop stage (+2.9 ps and +2.9 ps at SS with the block's constraints; sign-off's hold figure is at FF). The
survivors are those written down in the verification plan: base 27 and 106, ECO 98 and 106. ``runs/signoff.csv``
holds the recorded figures of both revisions.

Hand-off views
--------------

``make handoff-revision`` wrote the views of each revision beside this run's ECO layout and sign-off: the base's
from run 13's database in 17 minutes, the ECO's on two cores beside the sign-off runs. Every view was read back;
``scripts/port_summary.py`` summarizes their timing models, and the integration notes give the figures.
