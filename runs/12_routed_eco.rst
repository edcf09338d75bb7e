Run 12: timing ECO on the routed database
==========================================

Run 12 is run 11's routed database carried on by a longer timing ECO stage. Synthesis, placement, the clock tree
and routing are those of run 11 and were not run again. Run 11 missed sign-off on four items, each of them small and
local:

* setup at SS, -33.2 ps on 63 endpoints at the decode loops' registers (``u_loop.offset_copy``, ``second_end``),
* hold at FF, -8.0 ps on 30 lookahead scan-in and data pins,
* slew at SS, 3 pins up to 342.8 ps against 320 ps,
* clock-pin slew at TT, 121 pins up to 92.8 ps against 60 ps.

Causes
------

The worst setup path runs between two registers of one decode loop that hang on opposite halves of the tree. The
launch register is clocked at 438.8 ps and the capture register at 372.2 ps at SS, so 52 ps of the miss is skew after
reconvergence credit. The data path itself holds three BUFx2 and two BUFx3 fan-out buffers of 5 to 10 loads each.

.. code-block:: text

   clkbuf_leaf_209_clk/Y ... u_loop.u_gate.u_cell_clone1/GCLK      436.8   launch
   u_decoder.g_way[1].u_loop.offset_copy[0]$_DFF_P_/QN              559.4
   fanout26278/Y (BUFx2_ASAP7_75t_SL), 5 loads                       618.2
   fanout21296/Y (BUFx2_ASAP7_75t_SL), 9 loads                       999.2
   u_decoder.g_way[1].u_loop.offset_copy[8]$_DFF_P_/D               1357.0
   clkbuf_leaf_206_clk/Y ... u_loop.u_gate.u_cell_clone2/GCLK     1370.0   capture
   slack                                                           -33.2

The hold misses are scan-in pins fed straight from a register's ``QN`` on another branch of the tree, 38 ps apart at
FF. The slew misses are two register outputs and one placement buffer that drive long nets in the decode region.

Clock-pin slew at TT has two causes, seen on the flow's extraction at TT, which gives the same 121 pins as
sign-off. Fourteen clock-gate copies of 16 lookahead or assembly registers drive two clusters of eight up to 40 um
apart, with the gate beside one of them (``gated_clk_clone6`` of ``g_staged[1]``: 31.6 ps at the gate, 33 to 43 ps at
its own cluster, 75 to 93 ps at the far one). Five ungated leaves also drive SRAM clock pins 50 um away, which loads
their registers to 61 to 85 ps and the SRAM pins to 135 ps. The copies come from ``flow/clone_clock_gates.tcl``,
which halves a gate's registers at the median by count and never looks at the span of a half.

Fix
---

The ECO stage after the threshold-voltage swaps now runs three more steps on the routed database.

``flow/eco_clock.tcl`` reads the routed parasitics at TT and takes every clock net whose register, clock-gate or SRAM
clock pins exceed 52 ps (8 ps under the limit, for the error of estimated wires). Each such net is halved by
location, the far half gets a copy of the driver beside it, and halves still over the limit on estimated wires are
halved again, for at most three rounds. A clock gate's copy takes its clock from the nearest leaf of the same tree,
so its registers stay at the depth of the others, while a leaf buffer's copy hangs on the leaf's own parent. The
splits are written to a list, and the session writes no database.

``flow/eco_repair.tcl`` reads the routed parasitics of both corners, applies the splits, and repairs slew (5% margin),
setup (15 ps margin, sizing, pin swaps and buffers, with no move to SLVT) and hold (10 ps margin, HB delay cells)
against the block's own constraints, without the flow's extra lookahead uncertainty. Nets left alone keep their
routed values and every changed net is estimated as placed. The new and resized cells are legalized with every other
cell locked, and only the nets whose pins changed or whose cells moved lose their wires and are routed again.
``flow/eco_final.tcl`` writes the final database, DEF and netlist, extracts the parasitics and reports slack.

First trial
-----------

The first trial hung each gate's copy on the gate's own leaf. The repair's estimate was +6.4 ps of setup and
+8.0 ps of hold, and routing ended with no violation (45 minutes on twelve threads, 35.9 GB), but the extraction read
otherwise:

.. code-block:: text

   clkbuf_leaf_242_clk/Y (BUFx12_ASAP7_75t_R)                    8   66.6   35.7   32.4  208.9 ^
   u_decoder.g_way[0].u_lookahead.g_staged[3].u_group.u_gate.u_cell_clone6_eco9/CLK   136.6   44.3  253.2 ^
   u_decoder.g_way[0].u_lookahead.g_staged[3].u_group.data_out[113]$_DFF_P_/SI      hold slack  -31.3 (FF)

The wire from the leaf to a copy at the far cluster put 44 ps and 137 ps of slew ahead of it at FF. Hold missed by
31.3 ps at FF (14 lookahead endpoints) and 18.1 ps at TT, eight clock pins stayed over 60 ps at TT (the copies' own
clock pins), and one setup endpoint (``u_encoder.hash_address[0][5]``) missed by 5.5 ps after routing. Slew at SS
passed. A copy now takes its clock from the nearest leaf, and the setup margin rose from 8 to 15 ps.

Second trial
------------

With each copy on the nearest leaf, the repair's estimate was +7.4 ps of setup and +10.0 ps of hold after 25 driver
copies, 253 resizes, 46 setup buffers and 485 hold buffers. Detailed routing stopped in its third pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 382.
   [ERROR DRT-1231] Pin u_decoder.u_control.stage\[7\]$_SDFF_PN0_/SE does not have access point

The router finds access points only for the pins of the nets it has to route. Ripping up a routed net beside one of
the new cells, it met a pin that had none. The repair now also routes again the nets of every cell within 2 um of a
new, resized or moved cell.

Third trial
-----------

The first reach, 2 um in both directions, took in 34,161 cells and 41,649 nets, half the block, and was stopped
before routing. Cells within 1 um in the changed cell's own row took in 3,065 cells, and 6,821 nets were routed
again. The repair's figures were those of the second trial. Detailed routing left 16,574 violations after its first pass,
against 4,132 in the second trial, and 1,228 after its second, then stopped in its third on another pin:

.. code-block:: text

   [ERROR DRT-1231] Pin u_decoder.u_output.out_body\[325\]$_DFF_P_/D does not have access point

The router rips up nets well beyond the changed cells' rows while it clears violations, so routing a neighbourhood
again does not give every pin it may meet an access point.

Fourth trial
------------

Every signal and clock net now loses its wires after the repair and is routed again from its guide, which the
incremental global route kept for untouched nets and rebuilt for changed ones. The repair writes the database before
detailed routing, and ``flow/eco_route.tcl`` routes it with the flow's own router settings. The repair's figures were
those of the second trial (25 driver copies, 253 resizes, 80 pin swaps, 52 buffers for setup and slew, 485 hold
buffers). Routing converged as run 11's had, with no pin left without an access point:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 34676.     (run 11: 34,656)
   [INFO DRT-0199]   Number of violations = 6539.      (run 11: 6,084)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 15:21:47, elapsed time = 01:26:29, memory = 28608.50 (MB), peak = 32772.12 (MB)

The extraction read -7.4 ps of setup at SS on three decode-loop endpoints, -2.1 ps of hold at FF on one lookahead
scan-in pin and 13 clock pins over 60 ps at TT (up to 70.4 ps), all on three leaves that had taken the clock of a
far clock-gate copy. The wire from ``clkbuf_leaf_204_clk`` to two such copies 32 um away adds 23 ps of slew, and the
same copies clock the capture side of the hold miss 18 ps late.

Polish
------

Three steps on the routed database keep every pin and wire. ``flow/eco_clock_vt.tcl`` reads the routed parasitics at
TT and lists for SLVT the drivers of clock nets with a pin over 57 ps (four leaf buffers), and each port clock
buffer whose input is over 90 ps together with its driver (``port_clock_split_0`` and ``clkbuf_4_13_0_clk_regs``,
which took the ``host_rd`` port registers from 45 ps to 21 ps after the mean arrival at FF). ``flow/eco_polish.tcl``
applies those swaps, swaps gates on the setup misses to faster threshold voltages (10 swaps), and where a failing
path runs through SLVT gates already, takes its launch flop to SLVT if hold stays above 1 ps everywhere (one flop,
``u_decoder.g_way[1].u_loop.offset_copy[0]``). It writes the swaps to a list, and ``flow/eco_polish_apply.tcl``
applies them to a fresh copy of the repaired database with ``swapMaster`` and extracts.

In its first form the polish made the swaps in the session that wrote the database, with an incremental global
route open, as the resizer needs. The 39 nets of the swapped cells lost their wires in the database that it wrote
and were missing from the extraction, which read -26.7 ps of setup and -13.8 ps of hold. The swaps are therefore
chosen in one session and applied in another, and the written database has no signal net without wires.

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - routed repair
     - after polish
   * - setup at SS, worst (ps)
     - -33.2
     - -7.4
     - +2.4
   * - hold at FF, worst (ps)
     - -8.0
     - -2.1
     - +1.9
   * - slew over the limit at SS (pins)
     - 3
     - 0
     - 0
   * - clock pins over 60 ps at TT
     - 121
     - 13
     - 0 (worst 59.9 ps)

The figures come from the flow's extraction, timed in one session a corner with the block's own constraints, which
gave the same misses as sign-off on run 11's database. The whole ECO took 2 h 10 min: 2 minutes for the splits,
9 for the repair, 98 for detailed routing and fill, 4 for the extraction and 15 for the polish and GDS.

Open
----

* Sign-off of this database has not finished. A ``signoff run`` of it in both modes passed lock, size, placement,
  structure, design, grid, crossings, equiv, lvs, coverage, parasitics, electrical (13 of 13), slack (36 of 36) and
  corners before the machine that ran it was replaced; drc, gatesim, mutants, rtl, routing, antenna, power, ir,
  clocks, sdc, constrained, exceptions and the others had not ended, and their result is not known. The database
  has to be rebuilt (``make eco``) and signed off in one run.
* ``flow/clone_clock_gates.tcl`` still halves a gate's registers by count alone. The splits here mend its copies on
  the routed database. Splitting by span there as well needs a new clock tree and routing, so it waits for the next
  full run.
* The decode loops' registers still lack the flow's extra setup uncertainty that the lookahead's have.
* The margins left are small: +2.4 ps of setup at SS and +1.9 ps of hold at FF on the flow's extraction.
