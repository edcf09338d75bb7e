Run 06: trial-netlist placement
===============================

This run takes the RTL of the ``trial-netlist`` tag, which is also the RTL of the current revision, through synthesis,
floorplan, global placement and the two-round placement repair of run 05 with ``make -f flow/flow.mk place`` on eight
threads. The build was stale, so it synthesized again. It took 21 min 18 s, of which synthesis took 3 min 39 s and
global placement 9 min 33 s. Figures are setup at the slow corner and hold at the fast corner of ``func`` with ideal
clocks, 5% OCV, 10% on the SRAM views and 30 ps of uncertainty, from placement parasitics. SRAM figures are estimates.
No scan chain is stitched yet.

.. image:: 06_trial_netlist.png
   :width: 640

.. code-block:: text

   [INFO FLW-0911] 5683 decode-loop cells moved to SLVT.
   [INFO FLW-0909] Placement violations .
   worst slack max 0.07
   worst slack min 5.83

.. list-table::
   :header-rows: 1

   * - figure
     - run 05
     - run 06
   * - setup WNS, slow corner
     - +1.0 ps
     - +0.1 ps
   * - setup TNS, slow corner
     - 0
     - 0
   * - hold WNS, fast corner
     - +5.9 ps
     - +5.8 ps
   * - worst decode-loop path
     - +4.1 ps
     - +19.6 ps
   * - worst input path (``scan_en``)
     - +17.6 ps
     - +6.0 ps
   * - worst stream input path (``host_wr_valid``)
     - +50.0 ps
     - +39.9 ps
   * - worst output path
     - +98.8 ps
     - +93.1 ps (``host_wr_ready``)
   * - placed cells, without taps and endcaps
     - 70,467
     - 69,630
   * - flops
     - 14,576
     - 14,576
   * - SLVT share of placed cells
     - 18.6%
     - 19.7%
   * - standard-cell area with taps
     - 10,501 um2
     - 10,467 um2
   * - utilization, cells, taps and macros over the core
     - 47.7%
     - 47.6%
   * - global placement overflow
     - 0.194
     - 0.192

The placed setup WNS of +0.1 ps needs no change before the clock tree, so nothing was
changed.

Worst paths
-----------

The worst setup path runs from a bit of the read input register through the lookahead of way 1, 11 stages with five
repair buffers on the line-bit and window fan-out. The next 22 paths end in the lookahead's loop groups on the same
cone.

.. code-block:: text

   u_decoder.u_input.data_out[529] -> u_decoder.g_way[1].u_lookahead.g_staged[3].u_group.data_out[117], slack +0.1 ps
       0.0  SDFHx1_ASAP7_75t_R     clock to output
     141.0  BUFx6f_ASAP7_75t_SL    line bit fan-out
     434.5  BUFx2_ASAP7_75t_R      4 buffers and 1 gate later, window fan-out
     685.2  BUFx3_ASAP7_75t_R      code-length compare
     906.9  SDFHx1_ASAP7_75t_R     data input

The worst decode-loop path, from an offset copy of way 0 back to another, has +19.6 ps. Its two selections are SLVT, and
the first result crosses two RVT repair buffers (76.2 and 74.4 ps) to the second selection.

.. code-block:: text

   u_decoder.g_way[0].u_loop.offset_copy[7] -> u_decoder.g_way[0].u_loop.offset_copy[51], slack +19.6 ps
     153.1  SDFHx1_ASAP7_75t_R     clock to output
     254.3  BUFx5_ASAP7_75t_R      offset select fan-out
     474.0  INVx4_ASAP7_75t_SL     first selection, 9 stages
     624.6  BUFx2_ASAP7_75t_R      first result fan-out, 2 buffers
     901.7  BUFx3_ASAP7_75t_R      second selection, 6 stages and output buffer

Ports
-----

.. list-table::
   :header-rows: 1

   * - interface
     - worst input path
     - worst output path
   * - host write
     - +39.9 ps (``host_wr_valid`` to ``u_sampler.symbol_index``)
     - +93.1 ps (``host_wr_ready``)
   * - host read
     - +125.6 ps (``host_rd_ready``)
     - +223.1 ps (``host_rd_error``)
   * - memory write
     - +129.3 ps (``mem_wr_ready``)
     - +311.1 ps (``mem_wr_valid``)
   * - memory read
     - +92.7 ps (``mem_rd_header[1]``)
     - +101.7 ps (``mem_rd_ready``)
   * - pass-through
     - +308.5 ps
     - +241.8 ps
   * - register port
     - +5,871.7 ps
     - +5,801.3 ps
   * - scan
     - +6.0 ps (``scan_en`` to a rebuild clock gate)
     - no chain yet

The ``scan_en`` path ends at the test enable of a clock gate, which the input budget of 40% of the period leaves
600 ps for. The clock report of the next stage, not port slack alone, decides whether the port registers stay within
30 ps of the mean arrival.
