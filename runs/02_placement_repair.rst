Run 02: timing repair after detailed placement
===============================================

Run 01's detailed placement was given one round of ``repair_timing`` on placement parasitics, with every violating
endpoint in scope, followed by detailed placement again. The step used the flow's stock post-placement repair script
and took 7 min 46 s on four threads. Figures are setup at the slow corner and hold at the fast corner of ``func``, with
scan flops, clock gates, 5% OCV, 10% on the SRAM views and 30 ps of uncertainty in. SRAM figures are estimates.

.. image:: 02_placement_repair.png
   :width: 640

Repair
------

The repair visited all 10,446 violating endpoints and ended with ``RSZ-0062 Unable to repair all setup violations``.
Most of its gain came from threshold voltage:

.. code-block:: text

   Iter | Removed | Resized | Inserted | Cloned | Pin   | Area  | WNS      | StTNS     | EnTNS     | Viol
        | Buffers | Gates   | Buffers  | Gates  | Swaps |       |          |           |           | Endpts
      0*|       0 |       0 |        0 |      0 |     0 | +0.0% | -211.978 | -133915.3 | -639525.4 | 10446
   final|      19 |    1214 |       56 |     16 |    54 | +0.1% |  -39.562 | -126599.6 |    -569.5 |    69
   RSZ-0051 Resized 1214 instances: 230 up, 0 up match, 0 down, 984 VT

The stock script does not apply the list of cells that must not be used, and 19 NAND2x1p5 and NOR2x1p5 cells came in.
The flow now runs its own repair step (``flow/repair_placed.tcl``), which sets that list first.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 01
     - run 02
   * - setup WNS, slow corner
     - -212.0 ps
     - -43.4 ps
   * - setup TNS, slow corner
     - -639.5 ns
     - -0.91 ns
   * - hold WNS, fast corner
     - +5.3 ps
     - +4.6 ps
   * - worst decode-loop path
     - -148.3 ps
     - -27.6 ps
   * - placed cells
     - 73,789
     - 73,842
   * - SLVT share
     - 10.6%
     - 11.9%
   * - standard-cell area with taps
     - 10,807 um2
     - 10,820 um2

The flow's own figure after repair was -39.6 ps. The report script reads the database afresh and estimates the
parasitics again, and its -43.4 ps is the one kept here. Either way the worst setup slack is within 5% of the period.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - start
     - end
   * - -43.4
     - ``u_decoder.g_way[1].u_loop.u_positions.data_out[2]``
     - ``u_decoder.g_way[1].u_window.u_stage.data_out[23]``
   * - -27.6
     - ``u_decoder.g_way[1].u_loop.offset_copy[0][22]``
     - ``u_decoder.g_way[1].u_loop.offset_copy[0][25]``
   * - -21.6
     - ``u_decoder.u_loop_line.data_out``
     - ``u_decoder.g_way[*].u_window.u_stage.data_out``
   * - -17.5
     - ``u_encoder.read_generation``
     - ``u_encoder.code_word``
   * - -15.9
     - ``u_decoder.u_control.stage``
     - lookahead staging registers of both ways
   * - -6.5
     - ``scan_en``
     - ``u_encoder.ingress_data``

The worst path is the code window selection after the loop. The resolved-position register drives the selection of
every window bit (160 ps clock to output under its load, then an inverter and two buffers that take 227 ps), and the
selection itself takes 578 ps through 13 gates:

.. code-block:: text

       0.0  SDFHx1 u_positions.data_out[2]   clock to output     160.4
     387.0  INVx4, BUFx6f, BUFx6f             select fan-out      226.6
     965.0  13 gates, 11 of them SLVT         window selection    578.0
     965.0  SDFHx1 u_window.u_stage.data_out[23] D

The decode loop now misses by 27.6 ps: 170 ps of select buffering from the offset copy, 257 ps for the first
selection, 185 ps for the two buffers that carry its result, and 266 ps for the second selection.

Ports
-----

.. list-table::
   :header-rows: 1

   * - interface
     - worst path
     - slack (ps)
   * - scan enable, input
     - ``scan_en`` to ``u_encoder.ingress_data``
     - -6.5
   * - host write, input
     - ``host_wr_valid`` to ``u_sampler.line_index``
     - +69.2
   * - memory read, input
     - ``mem_rd_header`` to ``u_decoder.u_input.data_out``
     - +77.3
   * - memory read, output
     - ``u_reset_sync.reset_n`` to ``mem_rd_ready``
     - +89.6
   * - host write, output
     - ``u_reset_sync.reset_n`` to ``host_wr_ready``
     - +175.3
   * - host read, input
     - ``host_rd_ready`` to ``u_decoder.line_decoded``
     - +187.7
   * - host read, output
     - ``u_decoder.u_output.out_valid`` to ``host_rd_valid``
     - +222.1
   * - pass-through, output
     - ``u_passthrough.pass_out`` to ``pass_out``
     - +263.7
   * - memory write, output
     - ``u_encoder.u_output.out_data`` to ``mem_wr_data``
     - +325.1
   * - pass-through, input
     - ``pass_in`` to ``u_passthrough.stage_one``
     - +335.2
   * - memory write, input
     - ``mem_wr_ready`` to ``u_encoder.line_compressed``
     - +348.9
   * - register port
     - ``u_reg_port.reg_rdata`` to ``reg_rdata``
     - +5,726.7

Unchecked
---------

The next-position arrays are spread over 47 x 51 um (way 0) and 92 x 25 um (way 1) between their 10th and 90th
percentiles, beyond the planned 30 um. Run 03 places each way in its own region.
