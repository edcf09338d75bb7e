Run 07: scan chains, clock tree and routing
===========================================

.. image:: 07_clock_tree.png
   :width: 640

This run rebuilds the design with the scan chains stitched after global placement and takes it through the clock
tree with ``make -f flow/flow.mk final`` on eight threads. The clock-tree step was first tried on the placed database
of run 06, which has no chains, to find the failures of the stock tree before the main run reached it. Timing figures
are from placement parasitics with propagated clocks, setup at the slow corner and hold at the fast corner of
``func``, the constraints read again against the built tree. SRAM figures are estimates.

Placement with chains
---------------------

.. code-block:: text

   [INFO FLW-0923] 2 synchronizers, 14519 clk and 53 reg_clk scan flops.
   [INFO FLW-0928] Stitched 16 scan chains of 14572 flops, listed in .../scan_chains.txt.
   worst slack max 1.21
   worst slack min 5.83

Placement with chains gave setup WNS +1.2 ps and hold +5.8 ps with ideal clocks, against +0.1 ps and +5.8 ps in run
06, in 20 min 45 s.

Stock tree
----------

The SRAM clock pins were taken off ``clk`` before the tree and each was hung afterwards on the ungated leaf net of the
nearest register (``flow/sram_clocks.tcl``). The tree builder put the 114 clock gates on a tree of their own and
balanced the 1,493 ungated registers against it with four delay buffers at their root:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 114 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1493 sinks.
   [INFO FLW-0914] u_encoder.g_table\[0\].u_table.u_table.u_macro clocked from clknet_leaf_3_clk_regs, 10.843 um away.

The registers behind a gate arrive up to 200 ps after the gate itself, one gate stage and two or three buffer levels.
The clock report gives the insertion delay and skew at each corner, and the arrivals of the port registers of each
interface against the mean. On this tree it failed, which is its failing demonstration:

.. code-block:: text

   slow   clk      registers  14521  insertion  424.7 to  597.9 ps  mean  482.0 ps  skew 173.2 ps
   slow   reg_clk  registers     55  insertion  191.4 to  194.3 ps  mean  193.0 ps  skew   2.8 ps
   slow   host_wr_in   registers  1056  from mean  -48.4 to  +17.9 ps  spread  66.3 ps  FAIL
   slow   host_rd_in   registers     6  from mean  +21.1 to  +49.9 ps  spread  28.8 ps  FAIL
   slow   host_rd_out  registers   530  from mean  -41.2 to  +49.9 ps  spread  91.1 ps  FAIL
   slow   mem_wr_out   registers   531  from mean  -32.9 to  +12.6 ps  spread  45.5 ps  FAIL
   [ERROR FLW-0920] Clock report at slow: 4 failures.

With the constraints read against this tree, setup fell from +0.1 ps to -393.6 ps on 7,456 endpoints. Three kinds of
path make it up, and each loses the gap between a clock gate's own arrival and the mean of the registers:

.. list-table::
   :header-rows: 1

   * - path
     - slack
     - cause
   * - ``scan_en`` to the test enable of ``u_encoder.u_final_gate``
     - -266.9 ps
     - the input delay counts from the mean arrival (497.6 ps), the gate is clocked at 244.3 ps
   * - ``u_reset_sync.reset_n`` to the enable of a counter gate
     - -178.7 ps
     - launched at 527.1 ps by the delayed register tree, captured by the gate at 309.9 ps
   * - ``scan_en`` to ``u_decoder.u_output.skid_data[166]``
     - -70.6 ps
     - a 459 ps buffer tree to 14,500 scan enables, captured at 394.2 ps
   * - ``u_encoder.hash_address[2][0]`` to an encode table (hold, fast)
     - -103.8 ps
     - the table's clock pin adds 69.7 ps on its leaf

The setup repair cannot recover the clock-gate paths by sizing. After 180 iterations it still stood at -163 ps, and
in the main run it had passed 1,826 iterations at -152.3 ps on 8,677 endpoints, so it was stopped.

Fixes
-----

Port registers. ``flow/port_clocks.tcl`` measures the late arrival of each port register against the mean of all
``clk`` registers at the slow corner. A register more than 25 ps early gets one more delay buffer on its clock net,
and one more than 25 ps late moves up to the net that feeds its leaf buffer, in up to four rounds. The edits are made
in the database, because ``insert_buffer`` stops with EST-0104 once a clock pin has been reconnected.

.. code-block:: text

   [INFO FLW-0930] Port clock round 1: mean 516.5 ps, 6 late and 2096 early registers.
   [INFO FLW-0930] Port clock round 4: mean 522.9 ps, 0 late and 4 early registers.
   [INFO FLW-0931] 11 late port registers moved up a stage, 157 delay buffers added.
   [INFO FLW-0932] Port registers from -24.8 to +33.3 ps about the mean at the slow corner.

Repair. After the tree only hold is repaired (``repair_timing -hold``). With a hold margin of 10 ps it stopped after
15,422 buffers (RSZ-0060, buffer limit of 20% of the instances). Without a margin and with the limit at 30% it
finished:

.. code-block:: text

   [INFO RSZ-0046] Found 5446 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10385 hold buffers.
   worst slack max -346.74
   worst slack min -5.38

Most of those endpoints are scan inputs, where a chain passes between the subtrees of different clock gates, which
arrive up to 91 ps apart at the fast corner. The remaining hold miss is ``scan_out[15]``, whose register chain the
constraints time on ``clk`` while its flops are clocked by ``reg_clk`` at 193 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - placed, ideal clocks
     - after the tree
   * - setup WNS, slow corner
     - +1.2 ps
     - -346.7 ps
   * - hold WNS, fast corner
     - +5.8 ps
     - -5.4 ps
   * - ``clk`` insertion, slow corner
     -
     - 424.7 to 597.9 ps, mean 488.2 ps
   * - ``clk`` register skew, slow corner
     -
     - 173.2 ps
   * - hold buffers
     -
     - 10,385
   * - port clock delay buffers
     -
     - 157

Clock report on the final tree
------------------------------

.. code-block:: text

   slow   host_wr_in   registers  1056  from mean  -14.8 to   +7.7 ps  spread  22.5 ps  pass
   slow   host_rd_in   registers     6  from mean  +17.8 to  +34.2 ps  spread  16.3 ps  FAIL
   slow   host_rd_out  registers   530  from mean   -8.3 to  +31.7 ps  spread  40.0 ps  FAIL
   slow   mem_wr_out   registers   531  from mean   +2.4 to  +14.2 ps  spread  11.9 ps  pass
   slow   mem_rd_in    registers   587  from mean  -20.2 to   +1.3 ps  spread  21.5 ps  pass
   slow   pass_in      registers   576  from mean  -21.0 to  +14.1 ps  spread  35.1 ps  pass
   slow   pass_out     registers   576  from mean  -18.5 to   +2.3 ps  spread  20.8 ps  pass

Every interface but the host read side is now within 30 ps at the slow corner. The host read output flags stay 32 to
34 ps late: moved up a stage they come out 45 ps early, and a delay buffer takes them back past the limit. At the
typical corner only ``host_rd_in`` fails (+32.2 ps), and at the fast corner every interface passes.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` insertion
     - mean
     - register skew
     - ``reg_clk`` insertion
   * - slow
     - 424.7 to 597.9 ps
     - 488.2 ps
     - 173.2 ps
     - 191.4 to 194.3 ps
   * - typical
     - 293.5 to 410.6 ps
     - 338.9 ps
     - 117.1 ps
     - 132.2 to 133.2 ps
   * - fast
     - 218.5 to 309.2 ps
     - 253.6 ps
     - 90.7 ps
     - 97.8 to 98.4 ps

Measured afresh on the written database, with the reference pins chosen again, the tree stage stands at:

.. code-block:: text

   corner slow setup_wns -409.4 setup_tns -1049752.9 hold_wns  -5.7 hold_tns   -6.4
   corner fast setup_wns  +20.8 setup_tns       0.0 hold_wns -20.5 hold_tns -114.2
   setup violating endpoints 14217

Nearly every scan enable fails setup at the slow corner, by 74 ps on average. The 400 ps input budget of
``scan_en`` in ``func`` counts from the mean arrival, so its tree to 14,576 scan flops has what is left after the
budget, and every flop clocked before the mean loses the difference.

After the tree the design has 83,324 cells without taps, 21,740 of them buffers, 11,778 um2 of standard cells with
taps, 51.8% utilization and 17.5% SLVT.

Global routing
--------------

Global routing of 84,159 nets, with the stock 25% derating of every layer, ended with overflow after 30 extra
iterations. Pin access alone took 8 min 43 s.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              699704        351494           50.23%             3 /  0 / 30
   M3              988608        492438           49.81%             0 /  1 /  4
   M4              755937        335928           44.44%             2 /  0 / 41
   M5              777352        242979           31.26%             0 /  2 /  9
   M6              538476        162450           30.17%             2 /  0 / 20
   M7              543181         40784            7.51%             0 /  1 /  1
   Total          4303258       1626073           37.79%             7 /  4 / 105
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 6%
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The congestion report names 64 gcells, each one or two tracks over. Fifty-eight of them lie between x = 10 and 30 um
and y = 40 and 120 um, in the host write band under the west pins, where the 1,056 ingress flops, their delay buffers
and the hold buffers of their chains meet the 529 input wires. The other six are in the north-east corner. Demand is
38% of the derated resources, so the overflow is local, and ``flow/pre_global_route.tcl`` lowers the derating to 10%
before global routing. With it the router cleared the overflow in 16 extra iterations:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              822813        334468           40.65%             0 /  0 /  0
   M3             1160777        417765           35.99%             0 /  0 /  0
   M4              850269        316156           37.18%             0 /  0 /  0
   M5              881859        179037           20.30%             0 /  0 /  0
   M6              698054        185403           26.56%             0 /  0 /  0
   M7              707541         30089            4.25%             0 /  0 /  0
   Total          5121313       1462918           28.57%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 987243 um
   [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - figure
     - derating 25%
     - derating 10%
   * - total overflow
     - 105
     - 0
   * - gcells over capacity
     - 64
     - 0
   * - wire length
     - 1,108,797 um
     - 987,243 um
   * - global-routing step, with pin access
     - failed after 15 min 54 s
     - 17 min 7 s

The kit's LEF has no antenna rules, so the antenna repair found nothing to do.

Detailed routing
----------------

Detailed routing started at once. Its pin access took another 9 min 4 s, and the first of up to 64 iterations had
covered 20% of the design in 6 min 54 s with 17.6 GB of memory when it was stopped so as not to run past the end of
the session. No DRC count, filler, GDS or final report exists yet, and sign-off was not run.

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       Completing 20% with 0 violations.
       elapsed time = 00:06:54, memory = 17584.46 (MB).

Left open
---------

- ``make -f flow/flow.mk final`` resumes at the routing stage, global routing again and then detailed routing, and
  goes on to filler, the final report with the M8 and M9 resistances, and ``6_final.gds``. At this size detailed
  routing will take most of an hour on eight threads.
- Setup fails at the slow corner on nearly every scan enable and on the clock-gate enables and test enables. The gated
  subtrees arrive up to 200 ps after their gates, which the tree builder does not reduce, so the gates would have to
  be replicated next to their registers. The ``scan_en`` budget in ``func`` also leaves its 14,576-load tree no room
  for the skew, and the register chain of ``reg_clk`` is timed against ``clk`` in ``func``.
- Hold fails by 20.5 ps at the fast corner after 10,385 hold buffers, at ``scan_out[15]`` among others.
- The host read flags miss the 30 ps port-register window by up to 4.2 ps at the slow corner and 2.2 ps at the
  typical corner.
