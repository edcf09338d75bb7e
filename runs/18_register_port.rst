Run 18: the register port change, and a build of it from an empty build/
==========================================================================

Commit de54ce9 changes the register port's acknowledge: ``reg_ack`` rises only while ``reg_req`` is high at the port
and was high on the two ``reg_clk`` edges before. Before it, the rise followed the request as delayed by the pin
register and the ``request`` flop, two edges late. After a core reset in phase B of an access that the core had
already performed, the core's second acknowledge arrives at a time set by its reset, and when it reached the port
within those two edges of the requester dropping ``reg_req``, ``reg_ack`` rose in phase D. A read of ``ID`` raised at
once then completed on that acknowledge and returned 0. The same commit makes ``make signoff-eco`` run the floorplan
check (utilization and SLVT share) on the ECO revision's final database.

This run records the testbench case that shows the fault, and a build of the changed RTL from an empty ``build/``,
which stopped at the flow's own check before sign-off.

Testbench
---------

Every run of the testbench checks on each ``reg_clk`` edge, through resets too, that ``reg_ack`` does not rise with
``reg_req`` low. ``test=core_reset_request`` ends with 306 core resets in phase B of a ``CONTROL`` read (4 to 20
cycles long, ``reg_req`` held 0 to 8 cycles after ``reg_ack`` falls, an ``ID`` read raised on the first or second
cycle of phase D), and ``test=core_reset_handshake`` runs the same sweep alone.

.. list-table::
   :header-rows: 1

   * - register port
     - ``test=core_reset_handshake``
     - the twelve runs
   * - before de54ce9
     - FAIL, first at edge 1,963: ``phase B drop, reset of 4 cycles, hold 1, ID read on cycle 1 of phase D: the ID
       read returned 00000000``, then ``reg_ack rose on a reg_clk edge with reg_req low``
     - ``test=core_reset_request`` fails in the same way, the other eleven pass
   * - de54ce9 without ``request`` in the rise
     - FAIL (``the ID read returned 00000000``, ``CONTROL reads 4d434c01 before the reset``)
     -
   * - de54ce9 without ``request_pin``
     - FAIL (``the ID read returned 00000000``, with the read on cycle 1 of phase D)
     -
   * - de54ce9 without ``reg_req``
     - FAIL (``reg_ack rose on a reg_clk edge with reg_req low``)
     -
   * - de54ce9
     - PASS, 1.0 s
     - PASS, 24 s in all; the ECO bench's sixteen runs pass too

At 29b25a5, ``make signoff-ci`` gave PASS for design, bench, coverage (97.8% of lines, 96.7% of branches) and mutants
(29 of 30, 19 of 20 in control), and ``make four-state``, ``make lockstep`` (12 runs) and ``make eco-lockstep`` (16
runs) passed.

The build
---------

``git clone`` of the main branch at de54ce9 into a new folder, then ``make signoff SIGNOFF_ARGS=--record``, started
at 16:21. The testbench and document commits (7744885, 29b25a5) were pulled into the clone while it ran; no input of
a flow stage changed with them. The bench and CI checks above ran beside the first 45 minutes. This machine's
detailed routing took 1 h 26 min, against 31 to 39 min for builds B and C, with about the same work.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures
   * - synthesis to placement repair
     - 16:52 (31 min)
     -
   * - clock tree
     - 17:08 (16 min)
     - 115 clock gates, 1,066 copies (build C: 1,083)
   * - global route
     - 17:29 (21 min)
     - -49.6 ps setup, +10.0 ps hold (build C: -59.7 ps and +10.0 ps)
   * - detailed route
     - 18:56 (1 h 26 min)
     - 34,203 violations after the first pass (build C: 34,817), 0 at the end, 34.7 GB at its peak, 14 threads
   * - final stage
     - 19:04
     -
   * - threshold-voltage swaps
     - 19:15
     - -63.6 ps setup and -3.3 ps hold on the flow's extraction before them, 1,245 swaps, -43.8 ps setup after them in
       the stage's own reading
   * - timing ECO, placement part
     - 19:38
     - port registers -30.8 to +28.6 ps about the mean at SS; 85 delay buffers for 515 early port registers, 1 clock
       split; 1,895 cells added or resized, 3,831 nets touched
   * - timing ECO, routing of the changed nets
     - stopped at 20:08 (30 min)
     - 4,713 violations after the first pass, 435 after the next; DRT-1231 at
       ``u_decoder.u_assembly.u_stage.data_out[26]$_DFF_P_/SE``, a scan-enable pin that the ECO did not touch; the
       retry with that pin's net unwired started at 20:08
   * - timing ECO, routing retry
     - 21:05 (57 min)
     - 4,733 violations after the first pass, 0 at the end
   * - timing ECO, V1 cut repair
     - 21:46 (41 min)
     - 232,056 router V1 cuts and 235,549 cells' own cuts read; 2 pairs under 25 nm (builds B and C: 4), both a
       clock leaf's router cut 18.4 nm from a clock-gate copy's ``CLK`` cut; the 2 nets routed again from their
       guides, 0 pairs left
   * - polish and the flow's check
     - FAIL at 22:02
     - 9 threshold-voltage swaps, among them ``port_clock_delay_56`` to ``BUFx4_ASAP7_75t_SL``; the timing ECO's stamp
       was written before the check

.. code-block:: text

   slow   clk      registers  14522  insertion  350.1 to  443.0 ps  mean  396.8 ps  skew  92.9 ps
   slow   host_rd_in   registers     6  from mean  -46.7 to   +5.6 ps  spread  52.3 ps  FAIL
   slow   host_rd_out  registers   530  from mean  -46.4 to  +17.5 ps  spread  63.9 ps  FAIL
   slow   worst setup slack   +9.6 ps  pass
   typical clk      registers  14522  insertion  251.1 to  327.6 ps  mean  277.1 ps  skew  76.4 ps
   typical host_rd_in   registers     6  from mean  -18.7 to  +12.6 ps  spread  31.3 ps  pass
   typical host_rd_out  registers   530  from mean  -18.4 to  +15.6 ps  spread  34.0 ps  pass
   typical clock pins  15768  worst slew  47.1 ps at u_registers.u_capture_gate.u_cell/CLK  over 55 ps: 0  pass
   fast   clk      registers  14522  insertion  188.5 to  259.5 ps  mean  209.2 ps  skew  71.0 ps
   fast   host_rd_in   registers     6  from mean   -2.6 to  +14.8 ps  spread  17.4 ps  pass
   fast   host_rd_out  registers   530  from mean   -9.5 to  +14.5 ps  spread  24.1 ps  pass
   fast   worst hold slack   -2.6 ps  FAIL

The check stops the build on ``host_rd_in`` and ``host_rd_out`` registers 46.7 and 46.4 ps before the mean ``clk``
arrival at SS, against 30 ps allowed, and on -2.6 ps of hold at FF. At TT the same interfaces are within 18.7 ps
and at FF within 9.5 ps, and ``clk`` skew is 92.9 ps at SS against 57.9 ps in build C. The earliest of these registers are the earliest ``clk`` sinks of the block at SS. The
cause was not looked for: which leaves carry them, why SS spreads so much further than TT, and whether the polish's
swap of ``port_clock_delay_56`` took part are open, as is the hold path at FF. ``make signoff`` ended after 5 h
43 min with exit status 2.

No sign-off run started, and neither the ECO revision's layout nor the project's own checks of ``make signoff`` ran.
The stamps up to the timing ECO stand in the clone's own ``build/``, so ``make signoff`` in that clone begins again
at the polish. The ECO revision's floorplan check in ``make signoff-eco`` has not yet run on any database.

The routed picture, ``18_routed.png``, is the base's database before the timing ECO (``6_final.odb``), M2 to M7.
