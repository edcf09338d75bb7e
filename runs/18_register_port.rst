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
and at FF within 9.5 ps, and ``clk`` skew is 92.9 ps at SS against 57.9 ps in build C. ``make signoff`` ended after
5 h 43 min with exit status 2, before any sign-off run, the ECO revision's layout or the project's own checks.

The cause
---------

The four early registers are ``u_decoder.u_output.freeze``, ``out_flags[0]``, ``out_flags[1]`` and ``out_valid``, all
on the leaf ``clkbuf_leaf_129_clk_regs``, below the port clock copy ``port_clock_split_0``, which hangs on the net of
the tree buffer ``clkbuf_2_2_0_clk_regs``. The polish's clock stage (``flow/eco_clock_vt.tcl``) read at TT:

- ``port_clock_split_0/A`` at 115.9 ps of slew, over its 90 ps rule, so it listed the copy and its driver
  ``clkbuf_2_2_0_clk_regs``, a level-2 tree buffer over a quarter of the tree, for SLVT;
- the four registers 18.7 to 18.9 ps after the mean, over its 18 ps rule, so it listed their leaf
  ``clkbuf_leaf_129_clk_regs`` for SLVT as well, on timing read before the first two swaps.

The three swaps lie in series above the four registers, and an SLVT buffer gains more at SS than at TT. The swap of
``clkbuf_2_2_0_clk_regs`` moved its whole subtree, which set the hold miss at FF. The clock report was run again on
the same database and extraction with swaps undone in the session (``replace_cell``, which keeps the pins and wires):

.. list-table::
   :header-rows: 1

   * - swaps undone
     - ``host_rd`` registers about the mean, SS / TT / FF (ps)
     - ``clk`` skew at SS (ps)
     - setup at SS, hold at FF (ps)
   * - none (the database as checked)
     - -46.7 to +17.5 / -18.7 to +15.6 / -9.5 to +14.8
     - 92.9
     - +9.6, -2.6
   * - ``clkbuf_2_2_0_clk_regs``
     - -26.0 to +17.0 at SS
     - 104.9
     - +9.6, +4.3
   * - ``clkbuf_2_2_0_clk_regs`` and ``clkbuf_leaf_129_clk_regs``
     - -14.0 to +17.0 / -10.3 to +15.3 / -9.7 to +14.6
     - 104.9
     - +9.6, +8.6
   * - ``clkbuf_2_2_0_clk_regs`` and ``port_clock_split_0``
     - -11.9 to +17.0 / -10.3 to +15.3 / -9.7 to +16.3
     - 104.8
     - +9.6, +10.4

Commit 684f1ae changes the clock stage in two ways. A port clock copy over the slew rule goes to SLVT alone where its
driver also drives other tree buffers or clock gates (``clkbuf_2_2_0_clk_regs`` drives four). The swaps chosen for
clock pins and port clock copies are made in the session before the port registers are read, so that a register
behind a swapped copy is judged on its new arrival and gets no second SLVT driver.

The polish, first correction
----------------------------

In the same clone at 684f1ae, ``make signoff SIGNOFF_ARGS=--record`` started again at 22:44 and ran from the polish,
since only the polish stage's inputs changed. The clock stage listed ``port_clock_split_0`` alone for its slew
(``clkbuf_2_2_0_clk_regs`` "drives 4 other tree buffers or clock gates and stays"), and the five port clock delay
buffers of late ``pass_out`` registers, 6 drivers in all; the polish's setup repair added one gate swap, 7 swaps in
all. The check passed at 22:59:

.. code-block:: text

   slow   clk      registers  14522  insertion  360.9 to  465.9 ps  mean  397.2 ps  skew 104.9 ps
   slow   host_rd_in   registers     6  from mean  -14.0 to   +5.2 ps  spread  19.1 ps  pass
   slow   host_rd_out  registers   530  from mean  -13.7 to  +17.0 ps  spread  30.7 ps  pass
   slow   pass_out     registers   576  from mean  -18.9 to  +23.2 ps  spread  42.1 ps  pass
   slow   worst setup slack   +9.6 ps  pass
   typical clk      registers  14522  insertion  251.1 to  340.6 ps  mean  277.3 ps  skew  89.5 ps
   typical clock pins  15768  worst slew  47.1 ps at u_registers.u_capture_gate.u_cell/CLK  over 55 ps: 0  pass
   fast   clk      registers  14522  insertion  188.5 to  267.1 ps  mean  209.3 ps  skew  78.6 ps
   fast   worst hold slack   +8.6 ps  pass

The four registers of the cause read -14.0 to -13.7 ps about the mean at SS, +0.5 to +0.8 ps at TT and +9.2 to +9.5
ps at FF (the clock report with each register printed, on the final database). ``clk`` skew is 104.9 ps at SS,
against 57.9 ps in build C. The latest registers are in the subtree of
``clkbuf_2_2_0_clk_regs``, which the first polish had taken 22.9 ps earlier. Neither the flow nor sign-off limits the
skew itself; the port registers, clock pins, setup and hold that they limit pass.

Sign-off finds a late subtree
-----------------------------

The base's sign-off run of that ``make signoff`` (23:00 to 00:40, six cores) passed 26 checks and failed one:

.. code-block:: text

   FAIL  clocks       13 of 16 items passed, 4824 s
           fail port_skew/func/SS/clk: 0.068645 ns (at most 0.05), u_decoder.u_assembly.hold_valid$_SDFF_PN0_/CLK at 0.4659, mean 0.3972; 14 of 14522 port registers over
           fail port_skew/func/TT/clk: 0.063266 ns (at most 0.05), u_decoder.u_assembly.hold_valid$_SDFF_PN0_/CLK at 0.3406, mean 0.2773; 14 of 14522 port registers over
           fail port_skew/func/FF/clk: 0.057748 ns (at most 0.05), u_decoder.u_assembly.hold_valid$_SDFF_PN0_/CLK at 0.2671, mean 0.2093; 14 of 14522 port registers over
   SIGNOFF FAIL mcl_lane (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Sign-off holds every ``clk`` register, not only those of the interfaces, within 50 ps of the mean arrival. The 14
registers are the nine of ``clkbuf_leaf_130_clk_regs`` and the five of ``clkbuf_leaf_131_clk_regs``, both below
``clkbuf_4_9_0_clk_regs`` in the subtree of ``clkbuf_2_2_0_clk_regs``. They were as late before the polish. The
first polish's swap of ``clkbuf_2_2_0_clk_regs`` had taken the latest register to +46.2 ps at SS, and the ``host_rd``
registers of the same subtree to -46.7 ps. The flow's check judged the interfaces' registers only, so it let the
database pass. The ECO revision's layout had started on this base and was stopped.

The clock report with swaps made in the session (SS / TT / FF, every ``clk`` register about the mean):

.. list-table::
   :header-rows: 1

   * - SLVT drivers added
     - earliest and latest register (ps)
     - hold at FF (ps)
   * - none
     - -36.3 to +68.7 / -26.2 to +63.3 / -20.8 to +57.8
     - +8.6
   * - ``clkbuf_4_9_0_clk_regs``
     - -36.2 to +36.3 / -26.2 to +42.9 / -20.8 to +45.3
     - +8.7
   * - ``clkbuf_4_9_0_clk_regs``, ``clkbuf_leaf_130_clk_regs``, ``clkbuf_leaf_131_clk_regs``
     - -36.2 to +25.3 / -26.1 to +29.8 / -20.8 to +32.8
     - +8.7

Commit 8deac9c adds a rule to the polish's clock stage. A ``clk`` register more than 35 ps after the mean at TT gets
an SLVT driver on its leaf, and one still that late the leaf's own driver as well, where that buffer's subtree holds
no port register and no register more than 10 ps early. The flow's check now holds every register within 45 ps of
the mean at each corner. Given a limit of 30 ps on the final base database, the check fails as it should
(``slow   clk      registers from mean  -36.2 to  +25.4 ps  FAIL``).

The polish, second correction
-----------------------------

At 8deac9c the polish ran again from the repaired database (00:49 to 01:03). The clock stage swapped the two late
leaves and ``clkbuf_leaf_77_clk_regs`` (11 registers at +44.5 ps at TT), then ``clkbuf_4_9_0_clk_regs`` (25 registers,
the earliest +27.9 ps), besides the six drivers of before; with two gate swaps of the setup repair, 12 swaps in all.
The check passed:

.. code-block:: text

   slow   clk      registers  14522  insertion  360.9 to  422.5 ps  mean  397.1 ps  skew  61.5 ps
   slow   clk      registers from mean  -36.2 to  +25.4 ps  pass
   slow   host_rd_out  registers   530  from mean  -13.5 to  +17.1 ps  spread  30.6 ps  pass
   slow   pass_out     registers   576  from mean  -18.8 to  +23.3 ps  spread  42.1 ps  pass
   slow   worst setup slack   +9.6 ps  pass
   typical clk      registers from mean  -26.1 to  +29.9 ps  pass
   typical clock pins  15768  worst slew  47.1 ps at u_registers.u_capture_gate.u_cell/CLK  over 55 ps: 0  pass
   fast   clk      registers from mean  -20.8 to  +32.8 ps  pass
   fast   worst hold slack   +8.7 ps  pass

The ECO revision
----------------

The first ECO layout on this build's base, in the ``make signoff`` that started at 22:44, stopped in the patch's slew
repair:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_decoder.g_dictionary\[0\].u_arbiter.freeze$_SDFF_PN0_/SI' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net eco_net_58

The new flops of the install starvation counter joined chain 3 ahead of that freeze flop, 193.3 um from it, and the
repair holds every cell outside the changed logic. ``repair_design`` stops on a held load pin rather than skip it.
Commit 617cec1 leaves free, for the slew and setup repair, the registers, clock gates and macros with an input on a net
of the changed logic; none of them can be resized, and their other nets stay held. The next ECO layout, on the first
base, was killed by the kernel for memory in its routing beside the base's sign-off run and a hand-off run, and the
one after it was stopped when sign-off found the base's late subtree.

On the base of the second polish, ``make eco-flops`` (01:03 to 02:48, with the base's sign-off run beside it until
01:43, when that run was stopped to leave the routing its memory):

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis of the ECO RTL
     - 5 min
     -
   * - patch, placement and repair (``flow/eco_layout.tcl``)
     - 16 min
     - the patch added 89 cells and removed 62; the repair added 42, removed 7, resized 21 and moved 23. Changed
       logic -492.9 ps setup before the repair and -188.0 ps after it on estimated wires (at
       ``u_rebuild.g_next[11].u_next_gate.u_cell_clone3/ENA``), +17.0 ps hold
   * - detailed routing of the changed nets
     - 53 min, 34.4 GB at most
     - 1,165, 90, 64 and 0 violations; passed on the first try
   * - V1 cut repair, final report, gate swaps, GDS
     - 26 min
     - 0 pairs; -161.4 ps setup before the swaps and +9.4 ps after 14 of them, among them the patch's
       ``eco_cell_20`` and ``eco_cell_23`` and ``_057717_``; hold -3.7 ps (FLW-1140)
   * - launch flop stage and the flow's check
     - FAIL at 02:48
     - ``hold28953`` to SLVT for slew; ``fast   worst hold slack   -3.7 ps  FAIL``

The hold path runs from ``u_rebuild.g_next[12].next[1]`` through ``_057717_``, which the gate swaps had taken to SLVT
for a setup path, to ``addr_in[1]`` of three dictionary macros (-3.7, -2.2 and -1.0 ps at FF). Setting that gate back
alone left setup under 2 ps. Commits 78f1152 and 1d73bc5 give the launch flop stage a hold step: a gate of the gate
swaps on a failing hold path goes back to its own master and is held, setup is repaired again by swaps elsewhere,
and the attempt stands only where setup keeps 2 ps and hold improves.

Sign-off
--------

Both sign-off runs and the project's own checks ran in the clone as the pieces of ``make signoff``: the base's from
02:27, once the ECO layout's routing had ended, and the ECO revision's from 03:20 by ``make signoff-eco
SIGNOFF_ARGS=--record`` after its launch flop stage had run again at 1d73bc5 (hold +2.1 ps with ``_057717_`` back at
RVT and three swaps elsewhere; the flow's check +9.4 ps setup, +4.4 ps hold, 53.9 ps at most on clock pins at TT).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 762 s
   PASS  drc          3 of 3 items passed, 4010 s
   PASS  clocks       16 of 16 items passed, 4146 s
   PASS  gatesim      24 of 24 items passed, 5145 s
   SIGNOFF PASS mcl_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        36 of 36 items passed, 614 s
   PASS  drc          3 of 3 items passed, 4381 s
   PASS  clocks       16 of 16 items passed, 4063 s
   SIGNOFF PASS mcl_lane_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Sign-off read +9.56 ps of setup at SS and +2.29 ps of hold (at SS; +8.73 ps at FF) in the base, every ``clk``
register within 36.2 ps of the mean (at SS), 33.4 ps at most on register clock pins at TT, 2.18% and 1.92% of static
drop and 70.9 mW. Four-state, the scan shift of the base (16 chains), the clock report at SS, TT and FF and the
floorplan check (53.5% after routing, 81,974 cells, 23.8% SLVT) passed. In the ECO revision sign-off read +9.45 ps of setup
and +2.12 ps of hold (+4.39 ps at FF), every ``clk`` register within 36.0 ps of the mean, 53.9 ps at most on register
clock pins at TT (``u_decoder.install_wait_count[1]``), 2.18% and 1.92% of drop and 70.9 mW. Its frozen check found
no change of outline, ports, pins, pin order or clock tree, and counted 131 cells added, 69 removed, 22 resized and 17
moved, and 425 nets routed again. The scan shift of the ECO revision (chain 3 of 974 flops, chain 4 of 967), its four
gate-level install runs (read latency 21 cycles during installs) and its floorplan check (53.6%, 82,036 cells, 23.8%
SLVT) passed.

The routed picture, ``18_routed.png``, is the base's final database after the second polish, M2 to M7.
