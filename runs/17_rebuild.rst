Run 17: a clean build of ccd4115, and the check's reading order
================================================================

The flow of run record 16 (commit ccd4115, whose flow inputs are those of f64a266) was built as release 1.0.1 is to
be built: ``make signoff SIGNOFF_ARGS=--record`` on a clean clone with an empty ``build/`` (build C). It stopped at the
flow's own check after the polish, on one setup and one hold miss at input paths. This run records that build, the
cause of the two misses, which lay in the check's reading of the constraints and not in the database, the change, and
build C carried on through the changed stage.

The clean build of ccd4115
--------------------------

``git clone`` of the main branch at ccd4115 into a new folder, then ``make signoff SIGNOFF_ARGS=--record``. It ended
after 2 h 44 min with exit status 2. Build B's ECO sign-off run was running beside it for its first 47 minutes, so
the detailed routing was held for 7.7 minutes (``SIGSTOP``) while both would have needed more memory than the machine
has; the times below include that hold.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis to placement repair
     - 20 min
     - 
   * - clock tree
     - 8 min
     - 115 clock gates, 1,083 copies (build B: the same)
   * - global route
     - 13 min
     - -59.7 ps setup, +10.0 ps hold (builds A and B: the same)
   * - detailed route
     - 39 min (7.7 min of it held)
     - 34,817 violations after the first pass (build B: 34,338), 0 at the end, 34.7 GB at its peak, 14 threads
   * - final stage, swaps
     - 5 + 6 min
     - 
   * - timing ECO
     - 1 h 06 min
     - 128 delay buffers for 831 early port registers, 2 clock splits, 1,959 cells added or resized, 3,933 nets
       touched; the ECO routing stopped on DRT-1231 at
       ``u_decoder.g_way[1].u_lookahead.g_staged[0].u_group.data_out[80]$_DFF_P_/SE`` (17 min) and passed on the
       retry with that pin's scan-enable net unwired (19 min); the V1 cut repair found the same four pairs as in build
       B, at the same places, and left 0 after one try (22 min)
   * - polish and the flow's check
     - 7 min
     - ``clkbuf_leaf_4_clk_regs`` to SLVT for four port registers +18.3 to +18.8 ps after the mean at TT; clock pins at
       most 48.9 ps at TT; every port register within 18.6 ps of the mean at SS, TT and FF; FAIL on setup at SS and
       hold at FF

.. code-block:: text

   slow   worst setup slack   -2.1 ps  FAIL
   FAIL: setup slack -2.1 ps at slow on the flow's extraction
   fast   worst hold slack   -0.7 ps  FAIL
   FAIL: hold slack -0.7 ps at fast on the flow's extraction
   [ERROR FLW-0920] Clock report at fast: 1 failures.

No sign-off run started, and neither the ECO layout nor the project's own checks of ``make signoff`` ran.

The cause
---------

The failing paths, read in sessions of one corner on the final database and its extraction (``report_checks``):

- setup at SS: ``host_wr_valid`` through an input buffer, a hold buffer (``HB4xp67``, 121.8 ps) and four gates to
  ``u_sampler.line_index[4]$_SDFFE_PN0P_/D``, a register on ``clkbuf_leaf_4_clk_regs``, whose driver the polish had
  just taken to SLVT;
- hold at FF: ``mem_wr_ready`` through an input buffer and an SLVT ``AND4x1`` to
  ``u_encoder.line_compressed$_SDFF_PN0_/D`` (and ``u_encoder.line_raw``, 0.0 ps).

Both are input paths, whose budgets count from the arrival at a reference register: the constraints' ``at_mean_arrival``
picks the register nearest the mean clock arrival while the constraints are read. ``scripts/clock_report.tcl`` read
the constraints before the extraction, so the register was picked on unannotated delays. Sign-off's timing reads the
extraction first, then the constraints, then the extraction again. Read in sign-off's order, the same database gives:

.. list-table::
   :header-rows: 1

   * - reading
     - reference register of ``clk``
     - ``line_index[4]`` setup at SS
     - ``line_compressed`` hold at FF
     - worst setup at SS / hold at FF
   * - the check, constraints first
     - SS: ``u_decoder.g_way[1].u_loop.offset_copy[28]``; FF: ``u_encoder.ingress_data[114]``
     - -2.1 ps
     - -0.7 ps
     - -2.1 / -0.7 ps
   * - sign-off's order, extraction first
     - SS: ``u_decoder.u_output.out_body[332]``; FF: ``u_decoder.g_way[1].u_lookahead.g_staged[1].u_group.data_out[51]``
     - +7.9 ps
     - +4.8 ps
     - +4.9 / +2.8 ps

Before the polish (the repaired database, one corner a session, constraints first) the same reading gave +4.9 ps of
setup and -0.7 ps of hold, so the hold figure was the check's from the start; the setup miss came with the polish's
leaf swap, which took ``line_index[4]``'s clock earlier, read against the register that the check had picked. The
polish itself, with both corners in one session, picked a third register
(``u_decoder.g_way[0].u_lookahead.g_staged[0].u_group.data_out[102]``) and read +4.9 and +2.8 ps before and after its
swap.

Build B's ECO revision
----------------------

Run record 16 left the verdict of build B's ECO revision at f64a266 unprinted. ``make signoff-eco`` ran it again at
ccd4115 (whose flow inputs are f64a266's; every stamp stood, so only the scan shift, the install runs and the sign-off
run ran), beside the first 47 minutes of build C:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 298 s
   PASS  slack        36 of 36 items passed, 301 s
   PASS  drc          3 of 3 items passed, 2389 s
   PASS  clocks       16 of 16 items passed, 2430 s
   PASS  gatesim      24 of 24 items passed, 2924 s
   SIGNOFF PASS mcl_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup +6.07 ps, hold +2.47 ps, 70.9 mW; the scan shift and the four install runs passed. No ``--record`` was given.

The change (commit 650c5bf)
---------------------------

``scripts/clock_report.tcl`` reads the extraction before the constraints, as sign-off does; with estimated wires it
estimates after them, since the estimate needs the constraints' clocks. The script is an input of the base's polish
stage and of the ECO revision's launch flop stage, so both run again; the stages before them keep their stamps.

Read with the changed script, build B's databases pass as before: the base +5.7 ps setup at SS, +2.5 ps hold at FF
and 48.9 ps at most on clock pins at TT (its sign-off slack check: +5.68 and +2.47 ps), and the ECO revision +6.1 ps,
+2.5 ps and 48.9 ps.

The timing ECO's hold repair, the polish and the ECO layout's last swaps still read both corners in one session, with
a reference register picked over both; their figures for input and output paths can differ from sign-off's by a few
ps (above: the polish read +2.8 ps of hold at FF, as sign-off's order does, but on another register).

Build C carried on
------------------

In the same clone, at commit 650c5bf, ``make signoff`` (without ``--record``) ran the polish stage again from the
repaired database, with the same single swap, and the check passed:

.. code-block:: text

   slow   clk      registers  14522  insertion  366.3 to  424.2 ps  mean  395.4 ps  skew  57.9 ps
   slow   pass_in      registers   576  from mean  -18.6 to   +1.7 ps  spread  20.3 ps  pass
   slow   worst setup slack   +4.9 ps  pass
   typical clk      registers  14522  insertion  254.7 to  308.9 ps  mean  276.2 ps  skew  54.1 ps
   typical clock pins  15785  worst slew  48.9 ps at u_decoder.u_output.u_out_gate.u_cell_clone32/CLK  over 55 ps: 0  pass
   fast   clk      registers  14522  insertion  190.7 to  241.5 ps  mean  208.6 ps  skew  50.8 ps
   fast   worst hold slack   +2.8 ps  pass

The ECO layout on this base took 45 minutes (its routing passed on the first try and the cut repair found 0 pairs),
and its launch flop stage swapped ``u_sampler.sampler_busy$_SDFF_PN0_`` to SLVT for slew (FLW-1184), as in build B; its
check passed with +4.9 ps setup at SS, +2.8 ps hold at FF and 48.9 ps at most on 15,789 clock pins at TT. The two
sign-off runs then ran side by side on six cores each (``signoff run ... -j 6``, 40 and 42 minutes):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 476 s
   PASS  clocks       16 of 16 items passed, 2300 s
   PASS  drc          3 of 3 items passed, 2333 s
           note: the deck ran on 72 of the die's 357 windows; --seed draws others
   SIGNOFF PASS mcl_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcl_lane_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The clone has no copy of the specification's lock folder to compare, so lock does not apply there. Sign-off read
+4.946 ps of setup and +2.761 ps of hold in the base, the figures that the check gives when it reads in sign-off's
order. In the same ``make signoff``, four-state, the scan shift of the base (16 chains, 2,002 shift cycles), the clock
report at SS, TT and FF and the floorplan check (53.4% after routing, 83,181 cells, 23.7% SLVT) passed, and so did the
scan shift of the ECO revision (chain 4 of 972 flops, 2,008 shift cycles) and its four gate-level install runs. The ECO
revision's frozen check counted 133 cells added, 96 removed, 24 resized and 9 moved, and 426 nets routed again.

The routed picture is ``17_routed.png``.

DRC windows
-----------

Sign-off's drc draws 72 of the die's 357 windows. On build C's base GDS, ``signoff run signoff/mcl_lane.toml --only drc
--seed N`` drew others: seeds 2 to 12, each a run of its own of 72 windows on two or four cores (10 to 23 minutes
each), all passed with 0 judged markers. ``scripts/drc_windows.py`` counts the distinct windows over the drc folders of
those runs and of the sign-off run: 262 of the 357 (72, then 121, 154, 178, 198, 212, 223, 231, 240, 248, 256 and 262
as each seed was added). The script stops with an error on a folder without window files and on a window without
layer 1/0 shapes, and was run on one of each. The other 95 windows of the base, and every window but the sign-off
run's 72 of the ECO revision, were not drawn.

Spread between builds
---------------------

Sign-off's figures of each build (the slack, clocks, power and ir checks):

.. list-table::
   :header-rows: 1

   * - figure
     - run 13 / run 14
     - clean build of be7ce87
     - build B
     - build C
   * - setup at SS, base / ECO (ps)
     - +2.61 / +2.94
     - +2.90 / +2.88
     - +5.68 / +6.07
     - +4.95 / +4.94
   * - hold at FF, base / ECO (ps)
     - +5.42 / +6.44
     - +5.15 / +1.44
     - +2.47 / +2.47
     - +2.76 / +2.76
   * - register clock pins over 60 ps at TT
     - 0
     - 5 (64.2 ps at most)
     - 0
     - 0
   * - ``clk`` skew, sign-off, base (ps)
     - 
     - 
     - 56.6
     - 57.9
   * - ``clk`` skew at SS / TT / FF, ``scripts/clock_report.tcl`` (ps)
     - 58.8 / 44.3 / 43.4
     - 68.9 / 62.1 / 56.6
     - 56.6 / 53.0 / 50.2
     - 57.9 / 54.1 / 50.8
   * - port registers from the mean, worst (ps)
     - 26.7 (SS)
     - 43.1 (TT)
     - 19.8 (SS)
     - 18.6 (SS)
   * - clock pins at TT, worst, flow's extraction (ps)
     - 60.6
     - 69.6, before the driver swaps
     - 48.9
     - 48.9
   * - power at TT, base (mW); IR drop
     - 70.0; 1.91%
     - 
     - 70.9; 1.93%
     - 70.9; 1.92%
   * - placed cells, base; SLVT share
     - 82,083; 24.4%
     - not read; 24.4%
     - 83,177; 23.9%
     - 83,181; 23.7%

Builds B and C ran the same flow up to the check (build B carried through the changed stages of run record 16,
build C from an empty ``build/``); their detailed routes left 34,338 and 34,817 violations after the first pass, and
their timing at the check differs by 0.8 ps of setup and 0.3 ps of hold.

Open after this run
-------------------

- Release 1.0.1: ``make signoff SIGNOFF_ARGS=--record`` run once on a clean checkout of the commit to be tagged, with an
  empty ``build/``. Build C passed at 650c5bf, but in two runs of ``make signoff`` (the first at ccd4115 stopped at the
  check) and without ``--record``, so it is not that run. Then the renewed record, the hand-off views,
  doc/integration.rst and the tag.
- Hold at +2.5 to +2.8 ps at FF in builds B and C.
- The timing ECO's hold repair, the polish and the ECO layout's last swaps read both corners in one session, with the
  constraints before the extraction, so their figures for port paths are not sign-off's.
- The DRT-1231 stops of the ECO routing at untouched scan-enable pins: build C's at ``data_out[80]`` of
  ``u_decoder.g_way[1].u_lookahead.g_staged[0].u_group``, a pin that build B's runs did not name.
