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
     - stopped by hand at 11:42
     - in the router's optimization passes when the build was stopped; the stamps up to the placement part stand,
       so the same command in the clone starts again at the routing of the changed nets

Between the swaps and the timing ECO, at 09:43, the build was stopped, the clone brought to cf82495 (the timing ECO's
repair, routing and cut repair stamped apart), and ``make signoff SIGNOFF_ARGS=--record`` started again. It went on
at the timing ECO, since no earlier stage's inputs had changed.

.. image:: 19_routed.png
   :width: 360
   :alt: signal wires of mcl_lane on M2 to M7, base revision, run 19, after the threshold-voltage swaps

The picture is the base after its threshold-voltage swaps (``7_eco_swapped.odb``, ``make layout-image``), before the
timing ECO.
