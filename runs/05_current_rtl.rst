Run 05: current RTL, two repair rounds and SLVT decode loops
============================================================

This run takes the RTL with the finished read path, whose decode loop keeps its offset copies in one vector, through
the flow of run 03 with ``make -f flow/flow.mk ci-place`` and then ``make -f flow/flow.mk place``. The RTL changed
between the two commands, so the second one synthesized it again. Figures are setup at the slow corner and hold at the
fast corner of ``func``, with scan flops, clock gates, 5% OCV, 10% on the SRAM views and 30 ps of uncertainty in. SRAM
figures are estimates.

.. image:: 05_current_rtl.png
   :width: 640

Synthesis and outline
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells (5,702 of them ABC buffers)
     - 66,665
   * - SLVT share after synthesis
     - 16.6%
   * - scan flops, reset synchronizer flops, clock gates
     - 14,572, 4, 115
   * - standard-cell area with scan flops
     - 9,974 um2
   * - core
     - 200.448 x 157.680 um at 46.0%

Repair
------

With one repair round the worst setup slack was -26.5 ps before legalization and -49.8 ps after it, since
legalization moved the repair's cells in the dense decode regions. A second round after legalization recovered it to
-28.2 ps, still on the decode loop, whose first selection was mostly RVT. The repair step now also moves the 5,414
cells of the two decode regions other than flops and clock gates to SLVT before it starts, as the timing budget of the
specification plans:

.. code-block:: text

   [INFO FLW-0911] 5414 decode-loop cells moved to SLVT.
   round 1:   0* | WNS -119.796 | 5713 endpoints    final | WNS -10.910 | 10 endpoints
   round 2:   0* | WNS  -14.960 |  116 endpoints    final | WNS  +1.050 |  0 endpoints

.. list-table::
   :header-rows: 1

   * - figure
     - one round
     - two rounds
     - two rounds, SLVT loops
   * - setup WNS, slow corner
     - -49.8 ps
     - -28.2 ps
     - +1.0 ps
   * - setup TNS, slow corner
     - -3.39 ns
     - -0.40 ns
     - 0
   * - hold WNS, fast corner
     - +5.9 ps
     - +5.9 ps
     - +5.9 ps
   * - worst decode-loop path
     - -49.8 ps
     - -28.2 ps
     - +4.1 ps
   * - SLVT share of placed cells
     - 10.9%
     - 10.9%
     - 18.6%

The last column is the placed result: 70,467 cells, 10,501 um2 of standard cells with taps, and 47.7% utilization.
The repair step took 3 min 43 s.

Worst paths
-----------

.. code-block:: text

   u_decoder.u_input.data_out[529] -> u_decoder.g_way[1].u_lookahead.g_staged[3].u_group.data_out[124], slack +1.0 ps
       0.0  SDFHx1     clock to output                   104.4
     238.6  3 buffers  line bit fan-out                  134.2
     432.4  2 gates and 2 buffers  window, its fan-out   193.8
     876.8  11 gates   code-length compare and end       444.4

   u_decoder.g_way[0].u_loop.offset_copy[0] -> u_decoder.g_way[0].u_loop.offset_copy[19], slack +4.1 ps
       0.0  SDFHx1     clock to output                    98.4
     221.5  2 buffers  offset select fan-out             123.1
     424.4  8 gates    first selection, all SLVT         202.9
     648.8  3 buffers  first result fan-out, RVT         224.4
     863.2  7 gates    second selection, all SLVT        214.4
     921.0  BUFx3      output buffer                      57.8

The three RVT buffers that carry the first result to the second selection now take more than either selection. They
were inserted by the placer's timing repair, which gives them no region, so they stay RVT.

Ports
-----

Every port path has positive slack. The worst are ``scan_en`` at +17.6 ps, ``host_wr_valid`` to
``u_sampler.symbol_index`` at +50.0 ps and ``mem_rd_header`` to ``u_decoder.u_input`` at +93.2 ps, and every output
has at least +98.8 ps. Median and largest distances from pin to stream register are 30.0 and 65.2 um for host write,
24.4 and 79.9 um for host read, 12.5 and 21.8 um for memory write, 17.6 and 87.7 um for memory read, and 10.5 and 26.5
um for the pass-through input.

Checks
------

The ``ci-place`` part of the run passed its three checks on the globally placed database: the placement checks
(constraints of both modes, macros and supply pins), the floorplan check, and ``signoff run --early`` with PASS on
lock, placement (taps), exceptions, constrained and sdc. It took 21 min 51 s on four threads. The floorplan check also
passed on the final database.
