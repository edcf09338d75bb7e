Run 03: decode-loop regions and stream-register bands
======================================================

Run 02 left each way's next-position array spread over 47 x 51 um and 92 x 25 um, and the ingress registers of the
memory read stream a median 79 um from their pins. This run places, on run 01's netlist:

* each decode way's loop registers, its next-position array and the selections between them in a region of 36 x 36
  um east of the dictionaries, way 0 first, found from the loop registers' fan-in;
* the first scan flops reached from each input stream and the last ones driving each output stream in a band along
  their own pins, beside the macro rows, found from the ports.

Buffers whose neighbours all lie in one region join it before legalization, since the resizer places its buffers in no
region. The flow's detailed placement optimizer moved 60 region members across region edges and failed its own check
(``DPL-0008 Region placement check failed (60)``), so it is now off. The timing repair of run 02 follows, now in the
flow's own step with the list of cells that must not be used applied.

.. image:: 03_regions_and_bands.png
   :width: 640

The bands stand along the west and east edges and the two regions in the lower half east of the dictionaries.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 02
     - run 03
   * - setup WNS before repair, slow corner
     - -212.0 ps
     - -173.8 ps
   * - setup WNS after repair, slow corner
     - -43.4 ps
     - -34.6 ps
   * - setup TNS after repair, slow corner
     - -0.91 ns
     - -1.93 ns
   * - hold WNS, fast corner
     - +4.6 ps
     - +5.8 ps
   * - worst decode-loop path
     - -27.6 ps
     - -27.0 ps
   * - next-position array of way 0 (10th to 90th percentile)
     - 47 x 51 um
     - 31 x 32 um
   * - next-position array of way 1 (10th to 90th percentile)
     - 92 x 25 um
     - 31 x 32 um
   * - placed cells
     - 73,842
     - 72,271
   * - SLVT share
     - 11.9%
     - 11.7%
   * - utilization
     - 48.5%
     - 48.0%
   * - global placement time (other runs beside it)
     - 11 min 3 s
     - 12 min 44 s

Median and largest distance from a pin to its stream register:

.. list-table::
   :header-rows: 1

   * - stream
     - run 02
     - run 03
   * - host write, input
     - 30.5 um, 154.5 um
     - 26.4 um, 81.5 um
   * - host read, output
     - 14.9 um, 93.8 um
     - 24.7 um, 73.7 um
   * - memory write, output
     - 8.4 um, 65.7 um
     - 11.7 um, 22.4 um
   * - memory read, input
     - 79.0 um, 164.0 um
     - 14.9 um, 89.6 um

Every port path has positive slack, the worst being ``scan_en`` at +23.7 ps and ``host_wr_valid`` to
``u_sampler.line_index`` at +53.4 ps. The largest distances belong to registers that an input reaches beside its
stream register, such as the sampler's line index, which stay outside the band.

Worst paths
-----------

The worst path now runs from an offset copy through the first selection to the resolved-position register, and the
loop itself misses by 27.0 ps:

.. code-block:: text

   u_decoder.g_way[0].u_loop.offset_copy[3][8] -> u_decoder.g_way[0].u_loop.u_positions.data_out[7], slack -34.6 ps
       0.0  SDFHx1     clock to output                 97.9
     200.8  3 buffers  offset select fan-out          102.9
     553.7  8 gates    first selection                352.9
     728.7  3 buffers  first result fan-out           175.0
     962.7  7 gates    position decode                234.0

   u_decoder.g_way[0].u_loop.offset_copy[3][8] -> itself, slack -27.0 ps
     553.7  as above, to the end of the first selection
     717.6  3 buffers  first result fan-out           163.9
     955.7  6 gates    second selection               238.1

The two selections with their fan-out take 858 ps, against the 795 ps that the timing budget of the specification
leaves them. Seven of the 14 gates and three of the six buffers on the loop are still RVT.

The lookahead paths from the decoder's input register and stage register follow at -22.9 ps and -8.9 ps.
