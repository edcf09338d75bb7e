Run 04: global placement without the routability mode
======================================================

In runs 01 to 03 the global placer's routability mode ended with ``GPL-0089 Routability finished. Reverting to
minimal observed routing congestion, could not reach target`` after three reverts, and global placement is most of
the time of the continuous-integration flow. This run repeats run 03 on the same netlist with the decode-loop regions
but without the stream bands, and with ``GPL_ROUTABILITY_DRIVEN=0`` given on the command line.

.. image:: 04_no_routability.png
   :width: 640

.. list-table::
   :header-rows: 1

   * - figure
     - run 03
     - run 04
   * - global placement command time (other runs beside it)
     - 714 s
     - 422 s
   * - setup WNS before repair, slow corner
     - -173.8 ps
     - -132.5 ps
   * - setup WNS after repair, slow corner
     - -34.6 ps
     - -25.2 ps
   * - setup TNS after repair, slow corner
     - -1.93 ns
     - -1.28 ns
   * - hold WNS, fast corner
     - +5.8 ps
     - +4.0 ps
   * - worst decode-loop path
     - -27.0 ps
     - -25.2 ps
   * - placed cells
     - 72,271
     - 72,036
   * - median distance, memory write registers
     - 11.7 um
     - 53.0 um
   * - median distance, host write registers
     - 26.4 um
     - 47.1 um

Without the routability mode the placer saved about five minutes and placed about 25 ps better, but the run had no
stream bands, so the two effects are not separated. The routability mode stays on until a routed run shows whether the
placement without it routes: its congestion estimate reached 1.09 and it is the only guard against the 512-bit buses
crowding the macro channels.
