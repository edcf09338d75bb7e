Run 19: the register port's request rule, and a build of it from an empty build/
=================================================================================

Commit e9c0dd6 changes when the register port passes a request on to the core again. Before it, ``request`` rose on
the edge after it fell whenever ``acknowledge_sync`` was low. ``acknowledge_sync`` on an edge is the core's
acknowledge as sampled two ``reg_clk`` edges before, so that sample could predate the fall of ``request``. After a
core reset in phase B, when the requester dropped ``reg_req`` on the edge on which ``reg_ack`` fell and raised an
``ID`` read after one edge low, the core's second acknowledge of the dropped ``CONTROL`` read, raised just before the
core saw ``request`` fall, reached ``acknowledge_sync`` after the new request had been passed on. ``reg_ack`` then
rose for the ``ID`` read on that acknowledge, fell with ``reg_req`` still high, and rose again. The data was right,
because the core had performed the ``ID`` read by then.

Now ``request`` is passed on again only when it has been low on two edges and ``acknowledge_sync`` is then low
(``request_last`` holds ``request`` of the edge before). The sample is then taken no earlier than the edge on which
``request`` fell, and the core drops an acknowledge that it raised before seeing that fall within five ``clk``
cycles, before the next sample. In a normal access the acknowledge is seen low three edges after ``request`` falls
in both versions, so back-to-back accesses keep their timing.

This run records the testbench case that shows the fault and the build of the changed RTL from an empty ``build/``.

Testbench
---------

``test=core_reset_request`` ends with a second sweep (commit b0ebb79): 577 core resets of 4, 6, 9, 13 and 20 cycles
in phase B or C of a ``CONTROL`` read, started in 1 ns steps, with the requester dropping ``reg_req`` as soon as it
may and raising an ``ID`` read on the first falling edge at which it sees ``reg_ack`` low. 252 ``ID`` reads follow
one low edge, 50 of them while the core's second acknowledge of the dropped read is crossing the port, and the run
fails if there is none.

.. list-table::
   :header-rows: 1

   * - register port
     - ``test=core_reset_request``
     - the twelve runs
   * - before e9c0dd6
     - FAIL at the first of the 50 points: ``re-request, reset of 4 cycles 2.43 ns after reg_ack rose, hold 3,
       address 00: reg_ack fell while reg_req was high``, then ``reg_ack rose 2 times for one request``. With the
       error limit lifted, exactly the 50 points fail.
     - the other eleven pass
   * - e9c0dd6
     - PASS, about 5 s (2.5 s before the sweep)
     - PASS; ``make eco-bench`` passes its sixteen runs

With the instance's ``LOOKAHEAD`` set to 24 and the bench's read latency to 18 cycles in a scratch copy,
``test=core_reset_request`` passed with the same counts. At e9c0dd6 with the earlier bench, ``make signoff-ci``
passed lock, design, bench, coverage and mutants (survivors 27 and 106, as before).

The build
---------

``git clone`` of the main branch at e9c0dd6 into a new folder, then ``make signoff SIGNOFF_ARGS=--record``, started
at 05:43. Synthesis gave 66,468 cells (run 18: 65,575), and ``flow/floorplan.py`` an outline of 204.552 by
162.000 um, 33,137 um2 (run 18: 205.848 by 159.840 um, 32,903 um2).

Detailed placement stopped after 24 minutes:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 4 instances:
   [INFO DPL-0035]  fanout23184
   [INFO DPL-0035]  fanout23183
   [INFO DPL-0035]  fanout23182
   [INFO DPL-0035]  fanout23181
   [ERROR DPL-0036] Detailed placement failed.

The four are ``BUFx2`` buffers of the scan-enable net that placement repair put 6.5 to 9.4 um from the block's left
edge, inside the ``host_read`` band (2.16 to 37.314 um), and that drive only ``SE`` pins of
``u_decoder.u_output.out_body`` registers in that band. ``flow/join_regions.tcl`` joins a chain of region-less
buffers to a region only when every neighbour of the chain lies in that one region. This chain runs on up the
scan-enable tree to registers of other regions, so it joined none, and the buffers, about 31 um deep in the band,
were out of the legalizer's reach (500 sites, 27 um) for leaving it. The same tree gave no such branch in run 18.

Commit cd8b9c0 adds a second rule: a region-less buffer or inverter that stands inside a region joins it when every
load below it, through the buffers and inverters that it drives, lies in that region. On the failed database it
joins those four cells and no other (a first form of the rule without the condition on standing inside the region
joined 3,818 buffers and moved 3,814 of them into their regions, and was dropped), and ``detailed_placement`` then
legalizes every cell, with at most 1.0 um of displacement. The clone was brought to cd8b9c0 and ``make signoff
SIGNOFF_ARGS=--record`` started again at 06:19, from global placement, since the script is one of that stage's
inputs. Global placement stopped after 16 minutes, at the new rule:

.. code-block:: text

   [INFO FLW-0908] 5217 buffers joined the region of their neighbours.
   Error: global_place.tcl, 78 can't read "load_memo": no such variable

ORFS sources its hook scripts inside a procedure, so the script's own variable was local there and the rule's
procedure did not see it. The rule had been tried by sourcing the script at the top level. Commit 4068b94 makes the
variable global, and the script, sourced inside a procedure on run 18's placed database, runs to its end. The clone
was brought to 4068b94 and the build started again at 06:41, from global placement.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures
   * - global placement
     - 06:56 (15 min)
     - 5,217 buffers joined by the chain rule and 85 by the new rule
   * - placement repair
     - 07:30 (34 min)
     - 537 buffers joined by the new rule after repair; -29.5 ps setup, +5.6 ps hold on estimated wires. CI's
       rehearsal ran beside it for 28 minutes.
   * - clock tree
     - 07:48 (18 min)
     - 41 clock buffers split and 460 registers moved up for late port registers, 62 delay buffers; port registers
       -18.7 to +30.2 ps about the mean at SS; -43.8 ps setup, -3.4 ps hold
   * - global route
     - 08:11 (23 min)
     - no overflow, 26.1% of the resources used; -65.0 ps setup, +10.0 ps hold (run 18: -49.6 ps and +10.0 ps)
   * - detailed route
     - 09:16 (1 h 5 min with fill)
     - 33,495 violations after the first pass (run 18: 34,203), 0 at the end, 33.8 GB at its peak, 14 threads, 57
       minutes in the router (run 18: 1 h 26 min)
   * - final stage
     - 09:26
     -
   * - threshold-voltage swaps
     - 09:43
     - -64.4 ps setup and +0.2 ps hold on the flow's extraction before them, 1,150 swaps, -42.6 ps setup after them in
       the stage's own reading (run 18: -63.6 ps, 1,245 swaps, -43.8 ps)
   * - timing ECO, placement part
     - 09:58
     - 59 delay buffers for 381 early port registers, 1 clock split (``clknet_leaf_15_clk``, 52.5 ps at TT); 1,839
       cells added or resized, 3,704 nets touched; -7.9 ps setup and +15.0 ps hold on estimated wires after the repair
   * - timing ECO, routing of the changed nets
     - stopped at 10:21 (10 min)
     - DRT-1231 at ``u_decoder.g_way[1].u_lookahead.g_loop[6].u_group.data_out[92]$_DFF_P_/SE``, a scan-enable pin
       that the ECO did not touch; the retry with that pin's net unwired started at 10:21
   * - timing ECO, routing retry
     - stopped at 10:51 (30 min)
     - DRT-1231 at ``u_decoder.u_second_buffer.data_out[305]$_DFF_P_/SI``, a scan-in pin that the ECO did not touch;
       the second retry, with both pins' nets unwired, started at 10:51
   * - timing ECO, second routing retry
     - 11:34 (43 min)
     - 0 violations at the end, 33 minutes in the router, 33.8 GB at its peak; no antenna violation
   * - timing ECO, cut repair and final database
     - 12:14 (40 min)
     - one router V1 cut 20.6 nm from a cell's own cut (``clknet_leaf_122_clk``), its net routed again, then no pair
       under 25 nm; -2.0 ps setup and +3.6 ps hold in the final database's report
   * - polish
     - stopped at 12:17
     - its clock-driver threshold-voltage choice had run (203 late port registers and one late register's leaf, 22
       clock drivers to SLVT) when the machine's session ended; the stamps up to the timing ECO's final database
       stand, and the same command in the clone started again at the polish at 15:02
   * - polish and the flow's check
     - 15:18 (16 min)
     - 22 clock drivers to SLVT, then 25 threshold-voltage swaps: +2.0 ps setup and +7.3 ps hold on the flow's
       extraction; ``check-clocks`` passed, with 53.0 ps at most on the 15,754 clock pins at TT and the ``clk``
       registers from -36.4 to +39.3 ps about the mean at SS

Between the swaps and the timing ECO, at 09:43, the build was stopped, the clone brought to cf82495 (the timing ECO's
repair, routing and cut repair stamped apart), and ``make signoff SIGNOFF_ARGS=--record`` started again. It went on
at the timing ECO, since no earlier stage's inputs had changed.

The base's sign-off
-------------------

The same ``make signoff`` ran the base's sign-off (15:39 to 17:13, six cores) beside the project's own checks.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 879 s
   PASS  drc          3 of 3 items passed, 4994 s
   PASS  gatesim      24 of 24 items passed, 5117 s
   PASS  clocks       16 of 16 items passed, 5608 s
   SIGNOFF PASS mcl_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Sign-off read +2.04 ps of setup (``func``, SS) and +7.32 ps of hold (at FF; +21.14 ps at SS), 303.4 ps at most of
slew at SS, every ``clk`` register within 39.3 ps of the mean (at SS), 47.9 ps at most on register clock pins at TT,
1.73% and 1.92% of static drop and 70.9 mW. Its drc drew 72 of the die's 357 windows. Four-state, the scan shift of
the base (15 chains of 968 or 969 flops and chain 15 of 57, 654 s), the clock report at SS, TT and FF (``clk``
register skew 75.7, 63.5 and 59.7 ps; every port register within 30 ps of the mean) and the floorplan check (53.7%
after routing, 83,171 cells, 24.3% SLVT) passed.

``make handoff-revision HANDOFF_REVISION=base HANDOFF_DB=build/flow/results/asap7/mcl_lane/base NUM_CORES=2`` wrote
the base's views from 17:29 to 17:44, beside the ECO revision's routing, and read each of them back: GDS 204.552 x
162.000 um with 189 cells, LEF and the three models with 3,389 signal pins and the arc counts of run 18, ``clk`` to
``host_rd_valid`` 575.2, 409.7 and 314.5 ps at SS, TT and FF, ``mcl_lane.v`` with 83,180 instances at +1.2 ps setup
and +21.1 ps hold at SS, and ``mcl_lane_physical.v`` with 202,773 instances (doc/integration.rst).

The ECO layout
--------------

``make eco-flops``, the ECO layout inside ``make signoff``, stopped at 15:39 in the hold repair of the changed logic:

.. code-block:: text

   [INFO FLW-1034] Changed logic: worst setup -150.8 ps at u_rebuild.g_next[10].u_next_gate.u_cell_clone1/ENA,
                   worst hold -55.7 ps at u_decoder.g_dictionary[0].u_dictionary.u_macro/addr_in[1].
   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'eco_cell_121/Y'.

The hold repair holds every cell outside the changed logic and the drivers of its nets, and the resizer stops with an
error rather than skip a driver whose violating loads are all held. Commit 53728aa frees the registers and macros on
those nets, as the setup repair already did, and stamps the synthesis and patch part apart (``eco-patched``). Run
again from 15:47 (``make eco-patched``), the repair passed that driver and stopped at 16:07 after 40 passes (-13.3 ps
left) at the output of the base's register ``u_rebuild.install_index[2]``, whose violating loads were gates of the
base. Commit cef8ba4 frees every cell with an input on those nets for the hold repair, and the patch, run again from
16:14, ended at 16:36:

.. code-block:: text

   [INFO FLW-0990] 131 cells added, 110 removed, 297 nets to route again.
   [INFO FLW-1035] The patch added 131 cells and removed 110. The repair added 89, removed 2, resized 25 and moved 15.
   [INFO FLW-1034] Changed logic: worst setup -150.8 ps at u_rebuild.g_next[10].u_next_gate.u_cell_clone1/ENA,
                   worst hold 15.1 ps at u_decoder.g_dictionary[3].u_dictionary.u_macro/addr_in[7].

That is 220 cells added, over the ECO's limit of 200. Run 18's patch, from the same ECO RTL on the base netlist before
e9c0dd6, added 89 cells (84 gates) and removed 62, and its repair 42. The proof found the same shape of change (39
refuted nets and 69 changed endpoints, against 38 and 69), but the ECO synthesis mapped the changed cones to 126 gates,
and the patch copies each as a new cell. The repair's 89 are, by name, 31 hold, 22 setup, 22 fan-out tree and 14 slew
buffers. A trial in a scratch copy that limited the hold repair to the changed logic's 96 endpoints, by a hold false
path to the others during the repair, inserted 14 hold buffers against 17 and brought the repair to 86, still 217 in
all, and was not taken. The miss is listed in ``signoff/pending`` before the ECO revision's sign-off run.

The ECO revision's routing and sign-off
---------------------------------------

``make signoff-eco SIGNOFF_ARGS=--record`` in the same clone started at 17:23 from the routing of the patched
database, since the patch's stamp stood. The routing of the changed nets stopped at 18:00 on DRT-1231 at
``u_rebuild.work_rank_base[0][36]$_DFF_P_/SE``, a scan-enable pin that the ECO did not touch, and the retry with that
pin's net unwired ended at 18:50 with no violation (34 minutes in the router, 34.9 GB at its peak) and no antenna
violation. The V1 cut check found no router cut under 25 nm, the polish made 20 threshold-voltage swaps
(worst setup -150.2 ps before them on the flow's extraction, -4.9 ps after, at ``u_reg_port.u_read_gate.u_cell/SE``,
a path from ``scan_en``), and the layout's stamp was written at 19:15. The launch flop step then stopped with STA-2201:
it took the start of each failing path for a register, and that path starts at the ``scan_en`` port. Commit cfb18b6
passes over a path without a launch flop; ``make signoff-eco SIGNOFF_ARGS=--record``, started again at 19:21, made
one clock-gate swap (+2.5 ps setup at SS), and the flow's check at 19:39 passed its clock limits at SS, TT and FF and
stopped the build on hold:

.. code-block:: text

   fast   worst hold slack   -7.6 ps  FAIL
   FAIL: hold slack -7.6 ps at fast on the flow's extraction
   [ERROR FLW-0920] Clock report at fast: 1 failures.

The path runs from ``u_rebuild.g_next[12].next[5]`` through ``eco_cell_62``, ``eco_cell_61`` and ``eco_cell_96`` to
``u_decoder.g_dictionary[2].u_dictionary.u_macro/addr_in[5]`` in 151.5 ps, and the SRAM's clock arrives 101.2 ps
after the flop's, with a hold requirement of 50 ps. The hold repair of the ECO layout ran before routing on estimated
wires with 15 ps of margin, and read +15.1 ps at its worst changed endpoint; the routed wires took the rest. The
hold miss was already in the polish's first reading after routing. No hold repair runs after the ECO layout's
routing, so the ECO revision stops here, before sign-off.

To see the rest in sign-off's terms, its size, frozen, electrical, slack and goals checks ran alone on the ECO
revision's database (``signoff run signoff/mcl_lane_eco.toml --only frozen,slack,electrical,size,goals`` with the
ECO build's variables and an output folder of its own, 19:40 to 19:48):

.. code-block:: text

   PASS  size         2 of 2 items passed, 64 s
   FAIL  frozen       5 of 6 items passed, 322 s
   PASS  electrical   13 of 13 items passed, 467 s
   FAIL  slack        34 of 36 items passed, 472 s
   SIGNOFF FAIL mcl_lane_eco (not signed off): 2 passed; failed: frozen, slack, goals; not run: ...

Setup is +2.53 ps at SS, hold -7.62 ps at FF in both modes on 4 endpoints (17.7 ps in all), the worst the path
above. The frozen check finds no change of outline, ports, pins or pin order, and one of the clock tree: the launch
flop step's swap of the base's clock gate ``u_reg_port.u_read_gate.u_cell`` to SLVT. It counts 220 cells added, 112
removed, 19 resized and 4 moved, and 631 nets routed again; the goals check fails ``cells_added`` (220, at most 200)
and cannot judge the figures of the checks that did not run. The three misses are listed in ``signoff/pending``.

The ECO revision's closure
--------------------------

Commit 7dac0ad adds a closure stage after the launch flop step, on the ECO revision's routed database
(``flow/eco_layout_close.tcl``, ``make eco-close``), and takes the clock-gate swap out of the launch flop step. The
stage moves a clock gate's enable pin that misses setup one buffer earlier in its data path, puts a delay cell in
front of each register or macro pin under 6 ps of hold, and lets a cell that the ECO adds take the site and name of a
removed base cell of its function nearby, where the site is free and the slack through the cell stays above its
margin; then the changed nets are routed again as in the base's timing ECO, with the V1 cut check, the final views
and the flow's check. The ECO rules after the layout moved from ``flow/eco.mk`` to ``flow/eco_signoff.mk``.

The clone was brought to 7dac0ad. ``flow/eco.mk`` is an input of the ECO layout's stamps, and only its rules after
the layout changed, so the patch's and the layout's stamps were renamed by hand to their new names rather than
routing the ECO again. The launch flop step of the earlier attempt had already swapped the gate in ``6_final.odb``
in place, so the layout's last steps (final report, polish choose and apply, GDS) ran again from its
``6_1_fill.odb`` with the committed scripts, ending at 21:31. They made the same 20 swaps with the same figures, and
the stage started from the layout's own final database.

Trials of the closure script on that database, which wrote only its ``7_eco_placed.odb`` (written again by
the stage), found that an estimate of a net alone does not tell the timer that its delays changed: a cell moved 20 um
read the same slack. The stage therefore
connects each pin of a cell again after it moves, which does, and compares each move with the estimate of its own
nets at both places. Its first form also took a base buffer into a region by ``flow/join_regions.tcl`` while that
buffer was held outside it (DPL-0033); the stage now legalizes its delay cells in no region.

``make signoff-eco SIGNOFF_ARGS=--record`` started at 22:07. The launch flop step chose no swap (22:16). The closure
ran from 22:17 to 22:24:

.. code-block:: text

   [INFO FLW-1193] u_reg_port.u_read_gate.u_cell/SE moves from scan_enable_1319 to scan_enable_register, ahead of
                   scan_enable_buffer_1319: setup -4.9 to 20.1 ps, at the net's driver -4.9 to 20.1 ps, hold 197.2 ps.
   [INFO FLW-1197] eco_hold_7 (HB1xp67_ASAP7_75t_R) in front of
                   u_decoder.g_dictionary[2].u_dictionary.u_macro/addr_in[5]: hold -7.6 to 15.6 ps, setup 128.7 to
                   71.0 ps.
   [INFO FLW-1198] 10 delay cells placed; placement violations .
   [INFO FLW-1203] 112 nets touched, the wires of 0 removed; 45 cells on removed base cells' sites. Against the
                   base, before fill: 185 cells added, 24 resized, 4 moved.

The ten delay cells went in front of dictionary address and write-enable pins between -7.6 and +5.6 ps of hold, each
an ``HB1xp67``. Of the 45 cells that took a removed base cell's site, 31 are hold buffers of the ECO layout's repair
and delay cells of the closure on the sites of the base's hold buffers, 12 are gates of the patch and 2 other buffers
of its repair. 51 other pairs, of 19 cells (13 of them gates of the changed logic), stayed, on setup. The worst slack that the stage prints after the
reuse (-28.8 ps setup) is that of the estimated nets of cells that stayed, whose routed wires are kept; the global
router's incremental end takes the wires of the nets that it routes again, as in the base's timing ECO, hence "0
removed". Routing of the changed nets ran from 22:24 to 23:07 (30 minutes 50 seconds in the router, 33.4 GB at its
peak): 817 violations after the first pass, none at the end, no DRT-1231 and no antenna violation. The V1 cut check
found no pair under 25 nm. The final database read +2.5 ps setup at SS and +5.4 ps hold at FF on the flow's
extraction, and the flow's check passed at 23:19: clock pins at most 53.0 ps at TT, every port register within its
25 ps, ``clk`` registers from -34.9 to +40.9 ps of the mean at SS.

Sign-off started at 23:19 beside the ECO scan shift (which passed: 16 chains, 2,010 shift cycles, 538.5 s). Its slack
check failed only on the pending hold row, under which nothing failed any more, and a frozen check run alone
(``--only frozen``, an output folder of its own) failed only on the pending clock-tree row and counted 185 cells added,
67 removed, 24 resized, 4 moved and 651 nets routed again. The run was stopped at 23:35. Commit 7d12eb6 was to take
the three pending rows of the ECO revision out, but the command that emptied the file stopped on ``grep``'s status
for an empty result, and the commit left the file as it was. ``make signoff-eco SIGNOFF_ARGS=--record``, started
again at 23:41 on the same database since every stamp stood, failed frozen and slack on the same stale rows and was
stopped at 00:03. Commit 080e18b emptied ``signoff/pending``, and the run started again at 00:03.

It ended at 01:41 (97 minutes on six cores), beside the ECO scan shift (pass), the four gate-level install runs
(pass; a read during installs took at most 21 cycles, a rebuild at full load 18,340 cycles) and the floorplan check
(53.7% utilization, 83,289 cells, 24.3% SLVT; pass):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 573 s
   PASS  slack        36 of 36 items passed, 1279 s
   PASS  gatesim      24 of 24 items passed, 5004 s
   PASS  drc          3 of 3 items passed, 5371 s
   PASS  clocks       16 of 16 items passed, 5804 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS mcl_lane_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Setup is +2.55 ps at SS, hold +5.36 ps at FF (+22.08 ps at SS), the worst slew 312.9 ps at SS, clock pins at most
47.9 ps at TT, every ``clk`` register within 40.9 ps of the mean, 1.73% and 1.92% of static drop, 70.9 mW. The frozen
check counts 185 cells added, 67 removed, 24 resized and 4 moved, and 651 nets routed again. Coverage is 99.0% of
lines and 98.4% of branches, and the mutants 30 of 30 and 18 of 20 in control (survivors 98 and 106).

``make handoff-revision HANDOFF_REVISION=eco HANDOFF_DB=build/flow_eco/results/asap7/mcl_lane/eco NUM_CORES=2``
wrote the ECO revision's views beside the first sign-off run, from 23:20 to 23:41, and read each of them back: GDS of
191 cells, 3,389 signal pins in the LEF and each model with the base's arc counts, ``clk`` to ``host_rd_valid``
587.2, 418.3 and 320.4 ps at SS, TT and FF, ``mcl_lane.v`` with 83,298 instances at +2.5 ps setup and +22.1 ps hold at
SS (doc/integration.rst).

``runs/signoff.csv`` holds the figures of both revisions of run 19, each written by its sign-off run.

.. image:: 19_routed.png
   :width: 360
   :alt: signal wires of mcl_lane on M2 to M7, base revision, run 19, final database

The picture is the base's final database after the polish (``6_final.odb``, ``make layout-image``), M2 to M7.

.. image:: 19_routed_eco.png
   :width: 360
   :alt: signal wires of mcl_lane on M2 to M7, ECO revision, run 19, final database after the closure
