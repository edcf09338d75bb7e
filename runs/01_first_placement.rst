Run 01: first placement of the full design
===========================================

The first synthesis of the complete RTL (``LOOKAHEAD`` at its default of 16) was taken through floorplan, global
placement and detailed placement with ``make -f flow/flow.mk place``, without timing repair. All figures come from the
flow's placement parasitics and the ``func`` constraints at the slow corner, with scan flops, clock gates, 5% OCV and
30 ps of uncertainty in. Every SRAM figure rests on the typical-only fakeram view with its 10% derate and is an
estimate.

.. image:: 01_first_placement.png
   :width: 640

The picture shows placement density, with the encode tables and the sample table on the north edge, the dictionaries
on the south edge and the two pass-through bands in the eastern third.

Synthesis and outline
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells (6,023 of them ABC buffers)
     - 67,289
   * - flops, of which reset synchronizer flops
     - 14,414, 4
   * - clock gates
     - 113
   * - standard-cell area after synthesis, before scan
     - 8,887 um2
   * - standard-cell area with scan flops
     - 10,031 um2
   * - core
     - 201.258 x 157.680 um (31,735 um2)
   * - starting utilization
     - 46.0%

The cell area is 29% above the planned 7,800 um2, of which the scan flops account for 1,050 um2, so the outline grew
from the planned 188 x 144 um.

Placement
---------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells (taps and endcaps aside)
     - 73,789
   * - SLVT share of placed cells
     - 10.6%
   * - utilization after detailed placement
     - 48.4%
   * - global placement overflow at the end
     - 0.194
   * - setup WNS and TNS, slow corner
     - -212.0 ps, -639.5 ns (10,446 endpoints)
   * - hold WNS, fast corner
     - +5.3 ps
   * - worst decode-loop path
     - -148.3 ps
   * - global placement time
     - 11 min 3 s

The placer reported ``GPL-0089 Routability finished. Reverting to minimal observed routing congestion, could not reach
target`` with a weighted congestion of 1.09 in its routing estimate. Its ``GPL-1014 Final placement area: 17064.04
(+60.23%)`` counts its own cell inflation, and the database holds 10,807 um2 of standard cells with taps.

Worst paths
-----------

The worst group runs from the decoder's stage register to the lookahead staging registers of both ways (351 of the 400
worst endpoints). The stage bit is the lookahead's ``group_select``, which steers the 27-bit window of every group in
both ways, and the window bits then fan out to twelve code-length comparisons at each of 16 positions:

.. code-block:: text

   u_decoder.u_control.stage[1] -> u_decoder.g_way[1].u_lookahead.g_staged[6].u_group.data_out[71], slack -212.0 ps
       0.0  SDFHx1     clock to output         84.1
     327.7  3 buffers  select fan-out         243.6
     425.0  OA22x2, AND4x2  window selection   97.3
     583.4  3 buffers  window fan-out         158.4
    1107.0  12 gates and 1 buffer  compare, length, end position   523.6
    1125.0  SDFHx1 D

The decode loop of way 1 misses by 148.3 ps. Of its 1,078 ps, 172 ps are the three buffers of one offset copy's select
fan-out, 330 ps the first selection, 130 ps the buffer that carries the first result to the second selection, and
about 350 ps the second selection with its output buffer:

.. code-block:: text

   u_decoder.g_way[1].u_loop.offset_copy[0][21] -> u_decoder.g_way[1].u_loop.offset_copy[0][22], slack -148.3 ps
       0.0  SDFHx1     clock to output         97.5
     269.4  3 buffers  offset select fan-out  171.9
     599.5  8 gates    first selection        330.1
     729.3  BUFx6f     first result fan-out   129.8
    1058.8  6 gates and 1 buffer  second selection  329.5
    1077.9  SDFHx1 D

The worst port paths are those of ``scan_en``, which reaches the 14,410 scan-enable pins through a buffer tree built
only for slew, and misses by 136.1 ps. Every output port has at least 90.5 ps of slack.

Next step
---------

Timing repair after detailed placement (run 02) takes the buffer trees and the threshold voltage of the critical
gates in hand. The stage-select fan-out of the lookahead remains a structure of the RTL and is reported with its path.
