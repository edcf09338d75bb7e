Run 15: margins against the spread between builds
=================================================

Release 1.0 signed off on run 13's database, and a later build of its flow inputs (commit be7ce87) from an empty
``build/``, run as ``make signoff`` on a clean checkout on a machine of the same kind, failed sign-off's clocks check in
both revisions. This run records what that build gave, what the flow changes at each cause, and a build of the changed
flow (commit e2c4fbd) from an empty ``build/`` in a clean clone.

A clean build of release 1.0's flow inputs
------------------------------------------

The build of be7ce87 ended after 2 h 59 min with exit status 2 (its detailed routing took 35 minutes there, against run
13's 1 h 30 min here):

.. code-block:: text

   global route            -58.7 ps setup, +10.0 ps hold (runs 11 and 13: the same)
   detailed route          34,215 violations after the first pass (run 13: 34,730; run 11: 34,656), 0 at the end
   [WARNING FLW-1125] u_decoder.g_way[0].u_lookahead.g_staged[3].u_group.data_out[19]$_DFF_P_/CLK is at 64.2 ps behind ICGx8DC_ASAP7_75t_R, which has no SLVT swap here.
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 64.193 ps (at most 60), u_decoder.g_way[0].u_lookahead.g_staged[3].u_group.data_out[19]$_DFF_P_/CLK; 5 of 14578 pins over
   SIGNOFF FAIL mcl_lane (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL mcl_lane_eco (not signed off): 28 passed; failed: clocks; not applicable: lock, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run 13 / run 14
     - clean build of be7ce87
   * - setup at SS, base / ECO (ps)
     - +2.61 / +2.94
     - +2.90 / +2.88
   * - hold, base / ECO (ps)
     - +5.42 / +6.44
     - +5.15 / +1.44
   * - register clock pins over 60 ps at TT
     - 0 (51.7 ps at most)
     - 5 (64.2 ps at most), base and ECO
   * - ``clk`` skew at SS / TT / FF (ps)
     - 58.8 / 44.3 / 43.4
     - 68.9 / 62.1 / 56.6
   * - port registers from the mean, worst (``scripts/clock_report.tcl``, 30 ps allowed)
     - pass at every corner
     - ``host_rd_in`` and ``host_rd_out`` at +42.2 ps (SS), +43.1 ps (TT), +41.5 ps (FF)
   * - clock-gate copies' clock pins at TT, flow's extraction
     - up to 60.6 ps
     - up to 69.6 ps before the driver swaps

Causes, read on run 13's database
---------------------------------

Every clock net of run 13's final database was timed at TT on the flow's extraction, with its driver, sink count and
the half perimeter of its pins (1,571 nets).

- Clock-gate copies. The timing ECO split 13 copies of lookahead clock gates after routing, each of 16 registers, at
  67 to 91 ps routed (``flow/eco_clock.tcl``). After the splits, copies spanning under 30 um read at most 30.1 ps,
  those spanning 30 to 50 um up to 44.6 ps and those spanning 60 to 70 um up to 51.7 ps. The copies are made before
  the tree by register count alone (``flow/clone_clock_gates.tcl``), so groups of 16 that the median split left wide
  came out slow, and each split put a new copy on the nearest tree leaf, where four leaves read 58.7 to 71.7 ps before
  the polish.
- SRAM clocks. Each SRAM's pin joined the nearest ungated leaf, up to 36 um away. Five such leaves read 64 to 135 ps
  routed, and their splits put driver copies on the tree's branch nets: ``clknet_4_1_0_clk_regs`` and
  ``clknet_4_13_0_clk_regs`` read 98.9 and 96.6 ps at their buffer inputs, and the second also feeds the port clock
  buffer ``port_clock_split_0`` of the host read registers, whose input the polish had to take to SLVT (91.9 ps at
  TT). The clean build's host read registers, 42 ps late, fit this path; its database was not read here.
- Clock wire estimate. On the final wires the leaves' estimate with the M5 resistance of ``flow/parasitics.tcl``
  read a median 9% under the extraction on leaves over 20 um (up to 9.6 ps under), and a median 2% with 2.6e-2
  ohm/um. Clock-gate outputs, dominated by their pins, read within 2% at any of the four values tried.

Changes (commit e2c4fbd)
------------------------

- ``flow/clone_clock_gates.tcl`` halves each group again until its registers span at most 30 um: 1,083 copies where
  run 13 had 921.
- ``flow/sram_clocks.tcl`` gives each SRAM a copy of the nearest ungated leaf's driver, fed from that leaf's input
  and placed beside the SRAM's pin, before timing repair and routing.
- ``flow/parasitics_clock.tcl`` estimates clock wires at 2.6e-2 ohm/um from the clock tree on.
- ``flow/eco_clock.tcl`` judges every leaf that takes a clock gate's copy again, against 45 ps estimated.
- ``flow/eco_clock_vt.tcl`` swaps the driver of every clock pin over 52 ps at TT to SLVT, clock gates included, and
  stops with FLW-1125 where a pin over 55 ps has no swap left.
- Hold is repaired to 15 ps after routing in both revisions (``flow/eco_repair.tcl``, ``flow/eco_layout.tcl``), and
  the launch-flop swaps are undone where hold would fall below 5 ps.
- ``make check-clocks`` ends the base's flow and the ECO's launch-flop stage: every clock pin of a register, clock
  gate or SRAM at most 55 ps at TT, every port register within 25 ps of the mean arrival at SS, TT and FF, and no
  negative setup at SS or hold at FF, on the flow's extraction. On run 13's database it fails, as it should: five
  clock-gate pins over 55 ps (60.6 ps at most) and ``pass_in`` registers 26.7 ps early at SS; setup +2.6 ps and hold
  +5.4 ps equal sign-off's.
- ``flow/eco_polish_apply.tcl`` reads the extraction into each corner before it prints slack.
- The timing ECO routes only the changed nets, and every net again from its guide only where the router stops on a
  pin without an access point (DRT-1231); routing every net took 1 h 28 min in run 13.
- Fourteen threads from the clock tree on, and for the ECO layout, which run alone.

Two trials at the clock tree, on run 13's placement, were not kept:

- ``-sink_clustering_max_diameter 30`` left the clock gates' leaves as they were (299 clusters either way) and
  halved the ungated registers' leaves (64 against 133), and the port balancing then moved 1,257 registers up a
  stage, against 195.
- A port-balancing limit of 15 ps at SS in ``flow/port_clocks.tcl`` (with the diameter above) moved 2,110 registers
  up a stage in eight rounds and ended with registers from -19.1 to +31.3 ps about the mean. The limit stays at 20 ps.

First build of the changed flow (build A)
-----------------------------------------

Commit e2c4fbd was built in a clean clone with an empty ``build/`` (``make place`` on the unchanged placement inputs of
be7ce87, then ``make signoff SIGNOFF_ARGS=--record``). It stopped where the flow's own check found a miss, so no
sign-off run started and the ECO layout was not built.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - clock tree
     - 16 min
     - 1,083 clock-gate copies, 21 port branch splits, 193 registers moved up, 32 delay buffers; port registers
       -19.1 to +22.3 ps about the mean at SS on estimated wires; clock pins at most 49.7 ps at TT
   * - global route
     - 22 min
     - -59.7 ps setup, +10.0 ps hold (runs 11 and 13: -58.7 ps)
   * - detailed route
     - 1 h 20 min
     - 34,385 violations after the first pass, 0 at the end, 33.8 GB at its peak, 14 threads
   * - timing ECO
     - 
     - 2 clock nets over 52 ps at TT after routing (run 13: 18), 2 driver copies, 53 setup and 350 hold buffers
   * - ECO routing
     - 10 min + 1 h 16 min
     - the changed nets stopped on DRT-1231 (``u_encoder.read_symbol[2][11]``, pin SE); every net again from its
       guide, 0 violations
   * - polish
     - 
     - no clock or setup swap
   * - ``make check-clocks``
     - 
     - FAIL: ``pass_in`` registers 27.9 ps before the mean and ``pass_out`` registers 25.2 ps after it at SS (25 ps
       allowed); clock pins at most 48.9 ps at TT (15,785 pins); setup +2.3 ps at SS, hold +6.8 ps at FF

The clock-pin slew, which failed sign-off in the clean build of be7ce87, held at 48.9 ps; the port registers did not.
From the tree's estimate to the routed extraction the earliest moved 8.8 ps earlier and the latest 2.9 ps later, and
the tree had left the latest at +22.3 ps, over its own 20 ps. ``flow/eco_polish_apply.tcl`` printed -34.1 ps of setup
and +7.2 ps of hold with the extraction read into two corners of one session, where the check, one corner a session,
read +2.3 ps and +6.8 ps.

Changes after build A
---------------------

The port registers' drift was read on build A's figures and on trees of this placement, before and after global
routing (global-route parasitics put the port registers 4.5 to 10 ps earlier than the placement estimate did). Three
trials at the tree were tried and not kept, each on its own database:

- An early limit of 12 ps with the RVT BUFx4 delay buffer (36.5 ps at SS with eight registers behind it, measured)
  put 810 registers behind buffers in the first round, most of which came out over 20 ps late; the rounds ended at
  -16.2 to +33.1 ps with 1,429 registers moved up. That build was stopped in global routing.
- With an SLVT BUFx3 (20.5 ps) for at most eight registers the rounds settled at -12.0 to +21.7 ps, but setup after
  the tree fell from -40.4 to -90.0 ps and global routing read -111.5 ps (build A: -59.7 ps). The early-only round
  on global-route parasitics that followed stopped on EST-0104 (the estimator refuses clock nets that the database
  edits changed), so that build was stopped too.
- A second balancing pass after legalization (on the harness database, not routed) moved hundreds of registers again
  and spread them to +34 ps.

The tree is therefore built as in build A (20 ps either side), and the margin is taken after routing:

- ``flow/eco_clock.tcl`` reads the routed extraction at TT and puts each port register more than 18 ps before the
  mean behind an SLVT BUFx3 delay buffer for at most eight registers, which ``flow/eco_repair.tcl`` adds with the
  clock splits (each copy now connects its own output) before its hold repair and routing. On a harness database
  (the tree's, estimated, with the limit set to 8 ps) it wrote and applied 134 buffers for 842 registers.
- ``flow/eco_clock_vt.tcl`` gives a port register more than 18 ps after the mean at TT an SLVT leaf driver, tree
  buffer or clock gate, and names any still more than 18 ps early.
- ``flow/unwire_blocked_pins.tcl``: where an ECO's detailed routing stops on DRT-1231, the nets of the named pins
  lose their wires and the changed nets are routed again, twice at most, before every net is. Both revisions use it.
  It was run on the floorplan database with a log naming one pin (the scan-enable net found), one naming a pin that
  is not in the database (FLW-1161) and one naming none (FLW-1160).
- ``flow/eco_polish_apply.tcl`` prints no slack; the check that follows reads each corner in a session of its own.

Second build (build B)
----------------------

A new checkout, with an empty ``build/`` on a new machine of the same kind: ``make place`` on the placement inputs
of e2c4fbd (unchanged since be7ce87, place stamp ``place-58ecddc571a7231f``) in 17 minutes, then the two trials above
at the tree, then ``make final`` on 2e022d5, whose tree is build A's (20 ps either side):

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - clock tree
     - 7 min
     - 18 port branch splits, 198 registers moved up, 32 delay buffers; port registers -19.7 to +22.3 ps about the
       mean at SS on estimated wires; -40.4 ps setup, -4.5 ps hold after its repair (build A: the same)
   * - global route
     - 10 min
     - -59.7 ps setup, +10.0 ps hold (build A: the same)
   * - detailed route
     - 33 min
     - 34,338 violations after the first pass, 0 at the end, 34.3 GB at its peak, 14 threads (build A: 1 h 20 min on
       another machine)
   * - timing ECO, port delays judged at TT
     - 
     - port registers -20.2 to +18.3 ps at TT, routed; 16 delay buffers for 74 registers; 2 clock splits; 55 setup
       and 453 hold buffers (estimate +2.6 ps setup, +15.0 ps hold)
   * - ECO routing
     - 8 + 21 + 19 min
     - the changed nets stopped on DRT-1231 at ``u_rebuild.work_first[0][67]``, pin SE, while finding access points;
       with its scan-enable net unwired, the second try stopped in its third pass on ``u_decoder.u_control.stage[7]``,
       pin SE (the pin of run 12's second trial); with both nets unwired the third try ended with 0 violations
   * - polish and ``make check-clocks``
     - 
     - one late port register's leaf to SLVT; FAIL at SS: ``pass_in`` -28.1 to -6.6 ps and ``pass_out`` -25.0 to
       +13.0 ps about the mean; TT and FF pass (``pass_in`` -20.3 and -16.2 ps at worst); clock pins at most 48.9 ps
       at TT; setup +3.6 ps at SS, hold +2.4 ps at FF

The early port registers read earliest at SS, 7.8 ps further than at TT, so a limit judged at TT left them outside.
Commit ae111b2 judges them at SS (``flow/eco_port_delays.tcl``, 16 ps) and the timing ECO was run again from the
swapped database: port registers -27.1 to +20.4 ps about the mean at SS, routed; 119 delay buffers for 767 registers;
55 setup and 471 hold buffers (estimate +2.6 ps setup, +15.0 ps hold). The timing ECO from the swapped database to
the check took 56 minutes: 1 minute for the port delays, 1 for the clock splits, 4 for the repair, 8 + 16 + 18 for
routing (the same two pins as before stopped the first two tries, and the third ended with 0 violations), 2 for the
final stage, 4 for the polish (no clock or port swap) and 2.5 for the check, which passed:

.. code-block:: text

   slow    pass_in      registers   576  from mean  -19.8 to   +2.5 ps  spread  22.3 ps  pass
   slow    pass_out     registers   576  from mean  -16.6 to  +12.4 ps  spread  29.0 ps  pass
   slow    host_wr_in   registers  1056  from mean  -12.8 to  +19.6 ps  spread  32.4 ps  pass
   slow    worst setup slack   +2.6 ps  pass
   typical clock pins  15785  worst slew  48.9 ps at u_decoder.u_output.u_out_gate.u_cell_clone32/CLK  over 55 ps: 0  pass
   fast    worst hold slack   +2.5 ps  pass

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - clean build of be7ce87
     - build B (ae111b2), flow's extraction
   * - setup at SS (ps)
     - +2.61
     - +2.90
     - +2.6
   * - hold at FF (ps)
     - +5.42
     - +5.15
     - +2.5
   * - clock pins at TT, worst (ps)
     - 51.7 (registers); 60.6 (clock-gate copies)
     - 64.2
     - 48.9, registers, clock gates and SRAMs
   * - ``clk`` skew at SS / TT / FF (ps)
     - 58.8 / 44.3 / 43.4
     - 68.9 / 62.1 / 56.6
     - 56.6 / 53.0 / 50.2
   * - port registers from the mean, worst (ps)
     - 26.7 (SS)
     - 43.1 (TT)
     - 19.8 (SS), 17.7 (TT), 18.6 (FF)
   * - SLVT share, utilization after routing
     - 24.4%, 53.0%
     - 24.4%, 53.0%
     - 23.9%, 53.4% (83,177 cells)

Hold came out at +2.5 ps at FF against the repair's 15 ps on estimated wires, the least of the three builds: the
routing of about 4,000 changed nets took 12.5 ps of it.

The floorplan check on the final database passed (53.4% used, 83,177 cells, 23.9% SLVT). The routed picture is
``15_routed.png``.

Sign-off of build B
-------------------

``signoff run signoff/mcl_lane.toml -j 14`` on the base revision, without ``--record``, took 33 minutes:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 755 s
           fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (145.97, 112.15) in mcl_lane; stock blocks have none
           note: the deck ran on 72 of the die's 357 windows; --seed draws others
   PASS  clocks       16 of 16 items passed, 1951 s
   SIGNOFF FAIL mcl_lane (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, slack (setup +6.0 ps, hold +2.5 ps), clocks, electrical, lvs, ir (70.9 mW), routing and
gatesim among them. The marker lies on the
clock-gate copy ``u_rebuild.g_tables[0].u_table_gate.u_cell_clone27`` (``ICGx8DC_ASAP7_75t_R``), read from the
database by location; which nets' cuts meet there was not read. The detailed router reported no violation, and the
deck draws 72 of 357 windows, so other markers of the kind may lie outside them. The ECO revision's layout was not
built on this database, and no ``runs/signoff.csv`` row was recorded.

Open after this run
-------------------

- The V1.S.2 marker: find the nets whose cuts meet, route them again in a scripted stage on the routed database, and
  run drc on every window (``--seed``) before sign-off.
- Hold at +2.5 ps at FF: routing the timing ECO's changed nets took 12.5 ps of the repair's 15 ps.
- The ECO routing's DRT-1231 stops at two scan-enable pins repeat from build to build; the tries cost about
  25 minutes.
- The ECO revision's layout and sign-off, a second build from an empty ``build/``, the renewed record, the hand-off
  views and the tag of release 1.0.1.
