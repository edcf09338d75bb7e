Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and worked only from the requirements
and the plan. Each finding below came with a failing case, and each was fixed in the plan before the specification was
written. The last column names the bench run, model test or flow run that covers it. Bench runs are named by their
plusargs, as the sign-off bench check names them. R15 to R19 come from a second review of the plan after the
trial netlist, whose cases were each run on the design as it stood, and R20 to R23 from a review of the closure and
ECO plan after run 10. E1 to E9, in the last table, come from a review of the ECO revision's design before its RTL
was written.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A full table of 256 values whose escape is shorter than the longest codes. The rank base counted the escape,
       so the last value got rank 256, wrapped to 0 and overwrote the most frequent value's dictionary word, and reads
       decoded it wrongly without an error.
     - serious
     - The rank base counts only codes other than the escape, with one definition shared by the rebuild and the
       decoder.
     - Bench run ``test=case,case=full_table.hex``. Model test ``test_full_table_ranks``.
   * - R2
     - A core reset between the core's write and the requester dropping ``reg_req`` made the core perform the write
       again after the reset. A register-domain reset let an old access complete after it.
     - serious
     - After its reset the core performs a waiting request only if it did not perform it before the reset (R18).
       After a register-domain reset ``reg_ack`` stays low until the core's acknowledge is seen low, and a request
       that was high when the reset began is not passed on. The interface specification gives the outcome for each
       phase.
     - Bench run ``test=reg_reset``.
   * - R3
     - After reset no generation is installed and raw lines carry header bit 1 = 0, so every raw line read back was
       flagged as an error by the generation check.
     - serious
     - Generation and code checks apply only to compressed lines. Raw lines pass unchanged whatever bit 1 holds.
     - Bench run ``test=case,case=basic.hex`` (raw lines before any rebuild) and
       ``test=case,case=corrupt.hex`` (raw line with header bit 1 set).
   * - R4
     - Sampling all-zero traffic for 0.24 s saturated the count at 65,535 while the sampled-symbol total kept
       growing, so the escape weight became 14.9 M, zero got a 9-bit code and zero lines went raw.
     - serious
     - The sampled-symbol counter is 16 bits and sampling stops with a status bit at 65,504, so no count saturates
       and E = S - T is exact.
     - Bench run ``test=case,case=dominant.hex``. Model test ``test_dominant_value``.
   * - R5
     - ``reg_addr`` with a 4.0 ns input delay under a 1.0 ns ``set_max_delay`` had at most -3.0 ns of slack, and
       ``reg_rdata`` from core flops the same.
     - serious
     - Every register-port pin has a ``reg_clk`` flop timed against the 4 ns budgets. ``set_max_delay`` of at most
       1.0 ns covers only flop-to-flop crossings and the reset inputs.
     - ``signoff run --early`` in CI (sdc, constrained, exceptions in both modes). Sign-off timing of the ``reg_*``
       ports and the crossings check are owed by the first full sign-off run.
   * - R6
     - The loop budget took 70 ps of flop overhead. SDFHx1 at SS has 91 to 103 ps clock-to-output and 27 to 40 ps
       setup, which leaves 795 ps, and the two 128-to-1 selections take about 810 ps in RVT.
     - serious
     - Budget restated at 130 ps of overhead. Offset registers replicated by select group, and the selection trees
       and select buffers of the loops planned in SLVT within the 25% limit.
     - Placed timing of the trial netlist at SS with scan flops, clock gates, OCV and uncertainty (run records under
       ``runs/``), and the SLVT share from the floorplan check.
   * - R7
     - In the ECO revision the third pass installed encode and dictionary entries together, so under full read load
       every access waited for the forced slot and the encoder stayed frozen for about 17,000 cycles.
     - serious
     - Encode tables and dictionaries are installed in separate passes. The encoder freezes only for its own pass,
       and every install access waits for its macro's arbiter grant in both revisions.
     - Bench run ``test=rebuild_load`` (``FIGURE encoder_freeze_cycles``). The ECO revision's own runs are owed by
       the ECO.
   * - R8
     - ``rst_n`` falling just after an edge left the ready flops high until the next edge, so a transfer completed
       into logic in reset.
     - minor
     - The readies are cleared one cycle before the rest of the core is reset (R17). The first fix, each ready ANDed
       with the asynchronously asserted reset, was withdrawn under R17.
     - Bench run ``test=core_reset``.
   * - R9
     - A corrupt half whose first 15 codes end exactly at bit 128 made the 16th code start at 128, which wrapped to
       position 0 and decoded silently.
     - minor
     - A code that starts at 128 or later, or ends past 128, flags an error.
     - Bench run ``test=case,case=corrupt.hex``. Model test ``test_decode_errors``.
   * - R10
     - The ECO revision freezes decode one cycle in 33 during an install, so it cannot match the base revision in
       lockstep on install runs.
     - minor
     - Lockstep holds every base-revision RTL on all runs. The ECO revision is held in lockstep up to the first cycle
       of the fourth pass, and after it to the base revision's ``host_rd`` transfers in order, to the model and to
       the 21-cycle bound (R21).
     - Lockstep checks in CI (``scripts/lockstep.py``, ``make eco-lockstep``).
   * - R11
     - Sixteen balanced chains cannot include a register-domain chain of about 80 flops.
     - minor
     - Fifteen balanced core chains of about 930 flops and one short register-domain chain.
     - Scan shift simulation through every chain (``make scan-shift``), and the chain report of the stitching step
       (run 07).
   * - R12
     - Channels of 12 to 14 um between facing macros are rows under 14 um, which get no taps.
     - minor
     - Channels of at least 14 um, other gaps closed or at least 14 um.
     - Floorplan check in CI (keep-outs) and the tap rule of ``signoff run --early``.
   * - R13
     - Macro area was given as 4,472 um2. Four 16.72 x 42 um and five 8.36 x 42 um macros make 4,565 um2.
     - minor
     - Corrected. The outline is recomputed from the first synthesis.
     - Placement figures of the trial netlist in ``runs/``.
   * - R14
     - Below 16 lookahead positions the plan's ``ceil(128/N)`` cycles per line is slower than the requirements'
       ``128/N``, and at 12 the latency reaches 23 to 24.
     - minor
     - ``LOOKAHEAD`` is set within 16 to 24 from the first synthesis.
     - Cell count of the first synthesis and the chosen value, in ``runs/``.
   * - R15
     - With ``G`` = 0, a write of ``CONTROL.REBUILD`` is interrupted by a register-domain reset before ``reg_ack``
       rises, and the requester keeps ``reg_req`` high through a reset longer than the rebuild. If the request were
       passed on again after the reset, a second rebuild would overwrite generation 0 and stored lines would decode
       wrongly, mostly without ``host_rd_error``.
     - serious
     - No change. A request that is high when the register domain enters reset is never passed on again, so one
       write starts one rebuild. The rule is now stated in the plan as well as in the interface specification.
     - Bench run ``test=reg_reset_rebuild``.
   * - R16
     - A core reset of this lane alone, with the neighbouring channel's reads on the pass-through bus. Cleared
       pass-through flops would drive zeros, which a linear ECC accepts as a valid codeword.
     - serious
     - No change. The pass-through flops have no reset, and ``pass_out`` follows ``pass_in`` two cycles behind it
       through a core reset.
     - Bench run ``test=core_reset`` with pass-through traffic through the reset.
   * - R17
     - ``rst_n`` falls alone, mid-traffic, just before a ``clk`` edge. The asynchronously asserted synchronizer output
       reached the data inputs of the valid flops and, through an AND gate, the stream readies, so flops could go
       metastable and ``host_wr_ready`` could change inside the link layer's setup window.
     - serious
     - Both reset synchronizers assert as well as release synchronously, through three flops. The stream readies
       are cleared from the second stage one cycle before the domain's reset, and every output comes straight from
       a flop.
     - Bench run ``test=core_reset`` (outputs change only on ``clk`` edges, as the interface specification's edge
       table gives). The crossing check of the sign-off run on the synchronizers.
   * - R18
     - Both resets are asserted at power-up and ``reg_rst_n`` ends first. A write of ``CONTROL`` raised while
       ``rst_n`` is still low was acknowledged without being performed, because after its reset the core treated
       every high request as one it might already have performed.
     - serious
     - The core's request synchronizer and a flag run through the core's reset. The flag is set whenever the request
       is seen low and cleared by an access, so a request that the core never performed is performed after the
       reset, and only one it did perform is acknowledged without a second access.
     - Bench run ``test=core_reset_request``.
   * - R19
     - After 114 sampled lines with every symbol in the table, ``S`` = 3,648 and ``E`` = 1, and no length from 1 to
       12 meets the bound for the escape. Rare values at ``S`` = 65,504 are in the same position.
     - serious
     - No change. The plan gives such a value or escape the length 12, and the model and the RTL do so. Kraft still
       holds, since 8/9 + 257/4096 is below 1.
     - Bench run ``test=long_sampling`` (``S`` over 3,640 with ``E`` = 1). Model test ``test_no_length_qualifies``.
   * - R20
     - A new ECO flop hung on the nearest clock leaf can land on a gated leaf. On the output hold register's leaf the
       starvation counter ticks only in frozen cycles and never forces an install at full read rate, on a line-group
       leaf the fourth pass takes about 130,000 cycles, and equivalence fails on the gate's enable. A leaf that clocks
       the dictionaries would move the SRAM clock against its 50 ps of input hold.
     - serious
     - The new flops hang on the free-running leaf that clocks the arbiters' freeze flop, found by querying its
       driver, and never on a gated leaf or a leaf of macros or port registers.
     - The ECO layout stage's check of the leaf's driver. Sign-off equivalence and hold of the ECO revision. The
       four install runs of the ECO bench on the routed ECO netlist (``make eco-gate-install``), which force 512
       install accesses with reads of at most 21 cycles on the ECO layouts of run 11's and run 13's databases (run
       14), and fail with the counter's flops unclocked.
   * - R21
     - Eleven of the twelve bench runs rebuild, so lockstep "on runs without an install" compares nothing, and the
       bench's 5,000-cycle rebuild bound fails the ECO's fourth pass of about 16,900 cycles under full read load.
     - serious
     - Lockstep up to the first cycle of the fourth pass, then the ``host_rd`` transfers in order against the base
       revision's and each read against the model and the 21-cycle bound. The rebuild bound moves to 21,384 cycles
       in the ECO's bench patch.
     - ``make eco-lockstep`` in CI, seen to fail on a copy whose arbiter flips a decode address bit.
   * - R22
     - Run 10's grid dropped 5.4% on VDD and 5.9% on VSS at one feed point a bump. Wider M7 straps cannot be built,
       since 0.544 um is the widest M7 width and more M7 pairs would take the M5 tracks of the 576 pass-through pins.
       Bump pads alone shorten only the first 8 um of each M9 arm from a feed point and leave VSS at about 5.3%.
     - serious
     - M8 and M9 carry only power, in straps 2.0 um wide at a pair pitch of 8 um, derived from the drop (plan,
       power grid). M7 keeps its width and pitch.
     - Sign-off ir check of the routed run within 3% on each rail. The grid on run 10's layout with one feed point
       a bump, with the bump pads and with the bumps shifted, in ``runs/11_closure.rst``.
   * - R23
     - With M9 pairs 40 um apart, a 20 um pad covers a strap of its rail only within about 9 um of run 10's
       alignment. Eight lanes of 204.984 um drift by 4.984 um a lane against the 40 um bump pitch, so in the fourth
       lane no pad lands on a strap of its rail and the modelled feed points do not exist.
     - minor
     - At a pair pitch of 8 um every pad covers two straps of each rail wherever the lane lands. Each bump feeds
       every strap of its rail under its pad, along the middle 16 um.
     - Sign-off ir analysis with the bumps shifted by half their pitch, in ``runs/11_closure.rst``.

.. list-table:: ECO revision
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - With a counter and progress of its own in each dictionary, escapes put the forced cycles of the four
       dictionaries a few cycles apart, and one read meets up to four of them (24 cycles).
     - serious
     - One counter for the four arbiters. An install access covers all four dictionaries and is performed only in a
       cycle in which none has a lookup, or in a forced cycle.
     - ``test=eco_install_idle`` (escapes in one way only), with the arbitration checks of ``make eco-bench``.
   * - E2
     - A saturating counter cleared only at the start of the fourth pass stays at 31 and forces every later access
       after one waiting cycle, so a read meets about ten forced cycles.
     - serious
     - The count is cleared by a core reset and by every cycle that is not a waiting cycle.
     - ``test=eco_install_idle`` (idle cycles exactly 32 cycles apart, no access forced).
   * - E3
     - Forcing the port in the 32nd waiting cycle while the registered freeze takes effect only in the next cycle
       loses that cycle's decode read, and the line leaves with a wrong symbol and no error.
     - serious
     - The 32nd waiting cycle raises the registered freeze, and the access is performed in the next, frozen cycle.
       An access under full load takes exactly 33 cycles.
     - ``test=eco_install_load`` (512 forced cycles, lines exactly four apart across each), the arbitration checks.
   * - E4
     - Decode reads between an install's read and its write would give the write the other generation's half of a
       decoded word, and lines of that generation would decode wrongly with no error.
     - serious
     - No change. The rebuild keeps the read half in a register loaded only by its own read, as in the base
       revision.
     - ``test=eco_install_idle`` (most install writes wait), every rank of both generations read back.
   * - E5
     - Lockstep up to the first dictionary access of the fourth pass fails a correct ECO, since the base freezes on
       the pass's hold before any access and a pass may begin with empty entries.
     - minor
     - Lockstep ends at the first cycle of the fourth pass.
     - ``make eco-lockstep``, ``test=eco_install_idle`` (empty rebuild, first 100 entries empty).
   * - E6
     - A 21-cycle bound on every read fails correct reads in runs with back-pressure.
     - minor
     - The bound is 21 cycles plus the cycles with ``host_rd_ready`` low while the line is in the decoder.
     - ``test=eco_install_backpressure``.
   * - E7
     - Lines that name the generation being installed decode in one revision and return an error in the other,
       since the ECO revision installs later.
     - minor
     - The ordered comparison leaves out lines whose generation stood differently in the two copies; the model
       still judges them.
     - ``make eco-lockstep``, ``test=eco_install_idle``.
   * - E8
     - "About 17,000 cycles" is not exact enough for the bench's rebuild bound.
     - minor
     - The fourth pass takes 514 + 64n cycles under full read load for n non-empty entries, 16,898 for a full
       table, and the bound is 21,384 cycles.
     - ``test=eco_install_load`` (fourth pass 16,898 cycles, rebuild 18,340).
   * - E9
     - The specification described only the base revision.
     - minor
     - The plan and the interface specification have ECO sections.
     - The ECO bench, written from them.
