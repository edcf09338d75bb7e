Run 16: V1 cuts at cells' own cuts, and build B carried to sign-off
===================================================================

Build B of run record 15 failed its base revision's sign-off on one drc marker (V1.S.2) at a clock-gate copy, and its
ECO revision's layout had not been built. This run records the marker's cause, the flow stage that now mends it, a
second cause found on the way in the ECO revision (the scan enable's path into the ``reg_clk`` clock gates), and build
B carried through the changed stages to sign-off of both revisions.

The marker's cause
------------------

The marker's box, (145.962, 112.137) to (145.972, 112.161) um, lies between two V1 cuts of the net
``clknet_leaf_154_clk`` at the clock pin of ``u_rebuild.g_tables[0].u_table_gate.u_cell_clone27``
(``ICGx8DC_ASAP7_75t_R``, placed at (143.640, 112.050) FS), read from the final DEF and the GDS:

- the cell's own V1 cut of its ``CLK`` pin, at (145.972, 112.158) to (145.990, 112.176) um: the kit's ICGx*DC gates
  draw V1 and an M2 strap inside the ``CLK`` and ``GCLK`` pins;
- the router's ``VIA12`` at (145.953, 112.131), on the pin's M1, with an M2 stub to a ``VIA23``.

The two cuts are 10 nm apart in x and 18 nm in y, 20.6 nm corner to corner. The technology LEF gives V1 a spacing of
18 nm, which the router keeps; the deck asks 23 nm corner to corner where both cuts have an M2 end-cap (V1.S.2).

Every router V1 cut of build B's final database was then read against every V1 cut that the cells draw in their pins
and obstructions (236,778 router cuts, 235,528 cell cuts). Four pairs lie under 23 nm, all on clock-gate clock pins and
each between the router's access via and the pin's own cut:

.. list-table::
   :header-rows: 1

   * - net
     - cell cut
     - distance
   * - ``clknet_leaf_154_clk``
     - ``u_rebuild.g_tables[0].u_table_gate.u_cell_clone27/CLK``
     - 20.6 nm (the marker)
   * - ``clknet_leaf_182_clk``
     - ``u_decoder.u_input.u_gate.u_cell_clone27/CLK``
     - 20.6 nm
   * - ``clknet_leaf_202_clk``
     - ``u_decoder.g_way[1].u_lookahead.g_staged[1].u_group.u_gate.u_cell_clone13/CLK``
     - 18.4 nm
   * - ``clknet_leaf_259_clk``
     - ``u_decoder.g_way[0].u_lookahead.g_loop[5].u_group.u_gate.u_cell_clone4/CLK``
     - 18.4 nm

The three others lie outside the 72 windows that the deck drew. Next in distance come 2,577 diagonal pairs at 25.5 nm
beside the flops' obstruction cuts and one at 28.4 nm, and face to face the router keeps 18.0 nm; the deck drew no
marker of any V1 rule on those in its windows.

The repair (commit ae2aa28)
---------------------------

``flow/cut_repair.tcl`` runs after each ECO's detailed routing and fill, in both revisions, with the procedures of
``flow/cut_spacing.tcl``. It reads every router V1 cut against the cells' cuts; a pair under 25 nm corner to corner, or
under 18 nm face to face, has its net's wires removed, a V1 obstruction put over the cell's cut grown by 7 nm (so that
the router's 18 nm keep 25 nm), the net routed again from its guide, and the obstructions removed. The stage reads the
database again and stops with FLW-1175 where a pair is left. As the ECO's routing does, it is run up to twice more
when the router stops on DRT-1231, with the nets of the pins named in the earlier logs unwired too
(``flow/unwire_blocked_pins.tcl``).

On build B's final database (a copy, before the flow ran it) the check found the four pairs above. The repair's first
routing stopped on DRT-1231 at ``u_decoder.g_way[1].u_lookahead.g_staged[0].u_group.data_out[38]$_DFF_P_/SE``, which
no obstruction lies near (126.5, 11.9 um; the nearest obstruction is at 72.4, 36.3 um); the try with that pin's net
unwired too took 15 minutes, went from 35 router violations after the first pass to 0 after five, and the check then
read 0 pairs.

Build B carried on
------------------

Build B's databases, from an empty ``build/`` in run record 15 up to the swap stage, were kept, and the stages whose
inputs changed were run on them at the commits named below; the stages before them have the same inputs at each of
these commits, so their stamps stood.

- Timing ECO (commit ae2aa28, 1 h 05 min): its routing stopped on DRT-1231 at the same two scan-enable pins as in run
  record 15 and passed on the third try, and found the same four pairs; the cut repair's first try stopped on DRT-1231
  at ``data_out[38]`` as above and its retry left 0 pairs (13 minutes, 34.5 GB peak).
- Last swaps and the flow's check (commit 0254785): the two ``reg_clk`` read-data gates ``u_reg_port.u_read_gate.u_cell``
  and its copy went to SLVT (their enable checks at +2.98 and +3.02 ps; see below). Setup +5.7 ps at SS, hold +2.5 ps at
  FF, clock pins at most 48.9 ps at TT, every port register within 20.1 ps of the mean at SS.
- ECO layout (commit 0254785): its routing passed on the first try and the cut repair found 0 pairs; its check passed
  with setup +6.1 ps, hold +2.5 ps and clock pins at most 48.9 ps.

Two further causes
------------------

Before the gate swaps, the ECO layout's check stopped on setup at -0.6 ps at SS: ``scan_en``, an input timed on
``clk``, into the ``SE`` pin of the ``reg_clk`` gate ``u_reg_port.u_read_gate.u_cell`` (``ICGx8DC_ASAP7_75t_R``, 111.4
ps of setup at SS). The base kept +3.0 ps on the same path; the ECO's tree moved the port's ``clk``-referred arrival
3.6 ps later. Swapped to ``ICGx8DC_ASAP7_75t_SL``, the path read +46.7 ps with hold unchanged. The last swaps of both
revisions now put every clock gate whose enable check keeps under 5 ps at SS into SLVT (commit 81ad4f7). Their first
version found nothing in the base, since ``find_timing_paths -slack_max`` reads ps, the SDC's unit, and the scripts
gave 5e-12; the ECO layout's launch-flop margin of 2e-12 had the same fault (commit 0254785).

The ECO revision's sign-off at 0254785 then failed its electrical check on one net:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 316 s
           fail slew/func/SS: 5 pins over; worst eco_cell_44/A1 0.3302 ns (at most 0.32), eco_cell_79/A 0.3278 ns (at most 0.32)
   SIGNOFF FAIL mcl_lane_eco (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults

All five pins are on ``table_ready``, driven by ``u_sampler.sampler_busy$_SDFF_PN0_/QN`` (``SDFHx1_ASAP7_75t_R``), whose
loads the ECO moved. In the ECO layout's last swaps, the driver of each pin over the slew limit at SS now goes to SLVT
with the same hold guard (commit f64a266); on that database the SLVT flop left no pin over, with hold +2.5 ps and
setup +6.1 ps. The gate-level scan shift of both revisions and the ECO's install runs stopped on the SLVT clock gate,
for which the project had no model; ``sim/cells`` now holds SLVT models of the three gates.

Sign-off
--------

Base revision, ``make signoff`` at commit 0254785 (``signoff run signoff/mcl_lane.toml -j 6``, no ``--record``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 303 s
   PASS  clocks       16 of 16 items passed, 2041 s
   PASS  drc          3 of 3 items passed, 2242 s
   SIGNOFF PASS mcl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run 13 / run 14
     - clean build of be7ce87
     - build B, this run
   * - setup at SS, base / ECO (ps)
     - +2.61 / +2.94
     - +2.90 / +2.88
     - +5.68 / +6.07 (ECO: run at 0254785)
   * - hold, base / ECO (ps)
     - +5.42 / +6.44
     - +5.15 / +1.44
     - +2.47 / +2.47
   * - ``clk`` skew, sign-off (ps)
     - 
     - 
     - 56.6 / 56.8
   * - drc markers judged, base / ECO
     - 0 / 0
     - 
     - 0 / 0 (72 of 357 windows each)
   * - power at TT, base (mW)
     - 70.0
     - 
     - 70.9
   * - IR drop, base
     - 1.76% / 1.91%
     - 
     - 1.93%

The floorplan check read 53.4% after routing, 83,177 cells and 23.9% SLVT. Four-state and the clock report at SS, TT
and FF passed in the same ``make signoff``; the scan shift failed there on the missing SLVT gate model, and passed
with the models of commit f64a266 (16 chains, 2,002 shift cycles, ``make scan-shift``).
The ECO revision's frozen check counted 133 cells added, 95 removed, 23 resized and 8 moved, 423 nets routed again.

ECO revision at commit f64a266
------------------------------

``make signoff-eco`` ran the ECO layout's last swaps again (``u_sampler.sampler_busy$_SDFF_PN0_`` to
``SDFHx1_ASAP7_75t_SL`` for slew, FLW-1184), the flow's check (setup +6.1 ps at SS, hold +2.5 ps at FF, clock pins at
most 48.9 ps at TT: pass), then the sign-off run beside the scan shift and the install runs. Its outcome is below.

The scan shift of the ECO netlist and the four install runs passed. In the sign-off run, electrical (13 of 13, no pin
over the slew limit), slack (36 of 36), drc (3 of 3, 0 markers judged in 72 of 357 windows), clocks (16 of 16) and
mutants passed, with the checks before them; the run had not printed its verdict (gatesim still running) when this
record was committed, so the ECO revision's sign-off at f64a266 is not on record as passed.

Open after this run
-------------------

- ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of the commit to be tagged, with an empty ``build/``;
  then the renewed record, the hand-off views, doc/integration.rst and the tag.
- Hold at +2.5 ps at FF in both revisions.
- The DRT-1231 stops at untouched scan-enable pins repeat for a given database and cost about 35 minutes a build.
- The deck drew 72 of 357 windows; no run drew the others.


