Verification of mcl_lane
========================

The self-checking testbench ``mcl_lane_tb`` drives every port of ``mcl_lane`` and judges every output in every
cycle in which the interface specification defines it. It was written from the specification and the interface
specification alone. Its expected values come from a reference model in ``tb/mcl_lane_model_pkg.sv`` that follows the
specification's hash, sampler, rebuild arithmetic, line format and decode rules, and from the directed case files that
the Python model writes. The bench has twelve runs, selected by plusargs, the most that the sign-off bench check
takes. Together they take about 27 s in Verilator, of which the dominant case takes about 14 s, and the build
takes about 40 s more.

Structure
---------

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``tb/mcl_lane_tb.sv``
     - top module ``mcl_lane_tb``: clocks, stream sources and sinks, monitors, register port, runs, case interpreter
   * - ``tb/mcl_lane_model_pkg.sv``
     - reference model: sample table, code tables of both generations, encoder, decoder
   * - ``tb/run.sh``
     - builds the bench into ``build/tb/`` with Verilator and runs the runs named on its command line

``clk`` runs at the period given by ``+period_ns=`` (1.0 ns by default) and ``reg_clk`` at 10 ns, with its first
rising edge 3.37 ns into the run, so the edges of the two clocks never coincide. The timescale is 1 ps.

Inputs are driven and outputs are judged at the falling edge of ``clk``, half a period away from the edges at which
transfers happen. A planned input transfer is taken at the next rising edge, in a core reset too, since a ready
changes only on a ``clk`` edge. The register port is driven at the falling edge of ``reg_clk`` and judged a quarter
period after its rising edge. No ``$urandom`` is used. A fixed xorshift generator makes every run repeat exactly,
whatever seeds a simulator gives.

Each stream has a source queue and a queue of lines in flight. A source line may carry a delay, the least number
of cycles from the transfer of the line before it to its own. At an input transfer the model predicts the outcome:
one image for a write (two while a rebuild may flip the generation) and one result for a read (two while an install
may be on either side of the clear or of the flip). At an output transfer the line at the head must match a
prediction and, in case runs, the case file's expectation. Images that the lane wrote are kept by tag, and later
reads of them must return the line that was written.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - order and tags
     - each output line is the oldest line in flight of its direction, with its tag
   * - content
     - ``mem_wr`` header and image and ``host_rd`` error and data equal the prediction
   * - line format
     - a raw line has header ``00`` and the host's data, a compressed line has ``data[511:256]`` zero, a line with
       ``host_rd_error`` has zero data
   * - holding
     - while valid is high without ready, valid stays high and tag, header, data and error hold
   * - no spurious line
     - an output valid with no line in flight fails, which also covers the valids after a core reset
   * - latency
     - no line leaves before 13 (write) or 20 (read) cycles, and exactly then when its output has been ready for 40
       or 48 cycles and no rebuild runs
   * - line rate
     - an input accepts lines at least 8 cycles apart, and exactly 8 apart while the next line waits and its
       direction is uncontended
   * - registered outputs
     - every stream output, both readies and ``pass_out`` change only at a rising edge of ``clk``, ``reg_ack`` and
       ``reg_rdata`` only at a rising edge of ``reg_clk``
   * - core reset edges
     - Edge 1 is taken as the first or the second ``clk`` edge after ``rst_n`` falls, with one count for every output
       of the reset. A ready high after edge 3, a valid high after edge 4, a held valid falling on any other edge
       than 4, or a ready of an idle input falling before edge 3, fails. Lines taken on edges 1 to 3 and every line
       still inside the lane at edge 4 are dropped, and lines leaving up to edge 4 are judged as usual.
   * - readies after reset
     - ``host_wr_ready`` and ``mem_rd_ready`` stay low until 256 cycles after ``rst_n`` rises
   * - register-domain reset
     - ``reg_ack`` and ``reg_rdata`` are 0 from the fourth ``reg_clk`` edge after ``reg_rst_n`` falls, counted in the
       same way, and with no access open neither changes before it
   * - pass-through
     - ``pass_out`` equals ``pass_in`` of two cycles before, in every cycle from the third, through both resets
   * - scan
     - ``scan_out`` is 0 while ``scan_en`` is 0
   * - register handshake
     - ``reg_ack`` rises only while ``reg_req`` is high, falls only after ``reg_req`` has fallen (outside resets), and
       ``reg_rdata`` holds while ``reg_ack`` is high
   * - counters
     - ``COMPRESSED_LINES``, ``RAW_LINES``, ``DECODED_LINES``, ``ERROR_LINES``, ``SAMPLED_LINES``, ``SAMPLE_COUNT``
       and ``STATUS`` equal the bench's own counts at every quiet point where a run reads them
   * - watchdog
     - a run fails when it passes its cycle limit, when an input waits 20,000 cycles or when lines in flight make no
       progress for 30,000 cycles

A rebuild is started by a ``CONTROL`` write and followed by polling ``STATUS``. While it is busy, ``STATUS`` must
show the generation being installed as not installed until ``G`` flips, and as installed after. The rebuild must end
within 20,000 cycles and flip ``G``.

Runs
----

.. list-table::
   :header-rows: 1

   * - plusargs
     - checks
     - figures
   * - ``+test=workload``
     - Raw lines before any rebuild, read back with either generation bit. Training on skewed data with sampling on,
       a rebuild while quiet, then 2,000 lines in each direction at full rate with both outputs always ready. Writes
       are fresh lines (about nine in ten compressible), reads are images that the lane wrote earlier. The sustained
       window must not be slower than 8 cycles per line in either direction.
     - ``write_cycles_per_line``, ``read_cycles_per_line``, ``read_latency_cycles`` (largest uncontended latency from
       the ``mem_rd`` transfer to the edge that raises ``host_rd_valid`` with the line)
   * - ``+test=backpressure``
     - 1,400 lines in each direction with random gaps on both inputs and ready patterns on both outputs that
       alternate free, choppy and stalled stretches of up to 430 cycles. Each direction's latency and rate are held
       exact whenever its own output is free, so a stall of one direction that slows the other fails. Then a stall
       sweep of 80 trials in both directions at once, with every line a table hit of at most 8 bits. In each trial
       the output is held from before line K leaves until line L, taken right after K, has filled the skid line,
       and for 0 to 3 cycles more. Line M is taken 8 to 27 cycles after L, so the freeze begins in every cycle of
       M's encoding and decoding, the cycle after each encode-table and dictionary read included. Every image and
       every decoded line is compared with the model bit for bit. Then halves built from a newly trained table whose
       first 15 codes end exactly on bit 128, whose 16 codes end exactly on bit 128, and whose 16th code or literal
       runs past bit 128, in either half, and random traffic with back-pressure, images with one flipped bit, random
       compressed images of either generation, raw lines with header bit 1 set, a register-domain reset and a core
       reset in mid-traffic.
     -
   * - ``+test=rebuild_load``
     - Three rebuilds from different data, so that both generations are installed with different tables. The third
       runs under full read and write load, with reads of both generations and of raw lines. Lines of ``G`` decode
       correctly throughout, lines of the generation being installed return ``host_rd_error`` during the install,
       and each write carries the old or the new generation, never the old after the new. The longest ``host_wr``
       stall must lie between 256 and 1,000 cycles (the third pass), the rebuild must take under 5,000 cycles and
       no read may wait over 1,000. Old lines of the reinstalled generation are read afterwards and decode as the
       new tables define.
     - ``encoder_freeze_cycles``, ``rebuild_read_latency_cycles``, ``rebuild_cycles``
   * - ``+test=core_reset``
     - Nine core resets with ``pass_in`` changing in every cycle, asserted 1 ps, 37 ps, 300 ps and a quarter period
       after a rising edge, 166 ps after a falling edge, and 30 ps and 7 ps before a rising edge. Five come in
       mid-traffic with both input valids held high, four of them after an edge that raised a ready. Two come on an
       idle lane, where both readies must stay high on edges 1 and 2 and fall on edge 3. Two come with one line held
       on each stalled output beside idle inputs, where in the same reset both readies must fall on edge 3 and both
       valids must stay high with their lines until edge 4 and fall on it. One reset is four cycles long, the least
       allowed. ``STATUS`` reads 0 from a register access raised as the reset ends, the held
       input lines are taken within 300 cycles of the release, and counters, ``CONTROL``, ``S`` and both generations
       are cleared, so old compressed lines read back with ``host_rd_error``. Then a register-domain reset with both
       streams running, and ``pass_in`` held still for a stretch.
     -
   * - ``+test=core_reset_request``
     - Both resets from power-up with ``reg_rst_n`` released first, and a ``CONTROL`` write of ``SAMPLE_ENABLE``
       raised while ``rst_n`` is low. ``reg_ack`` stays low through the core's reset, the write is acknowledged
       after it and before ``INIT_DONE``, ``CONTROL`` reads 1, and the lines written afterwards are sampled from the
       first. Both resets again with an ``ID`` read raised in the same way, which returns the ``ID`` value. Then
       phase A of the core-reset column, with ``rst_n`` falling 0.2 to 29.2 ns after the request rose, a read and a
       write at each offset. Either the access is performed after the reset (the read returns ``ID``, ``CONTROL``
       reads 1) or it was performed before and is acknowledged after the reset with read data 0 and ``CONTROL`` 0.
       Both outcomes must occur, a reset that comes before the request can have passed its synchronizer must give
       the first, and a write at an offset where the read was performed before must leave ``CONTROL`` at 0. When the
       core had already raised its acknowledge, ``reg_ack`` rises during the reset with the read data and falls
       again, as in phase B. Then phase B for a read and a write, where ``reg_ack`` falls during the reset, rises
       again after it with read data 0, and the write is not repeated. Then 306 core resets in phase B of a
       ``CONTROL`` read, 4 to 20 cycles long, with ``reg_req`` held 0 to 8 ``reg_clk`` cycles after ``reg_ack`` falls
       and then dropped, and an ``ID`` read raised on the first or second cycle of phase D. Every ``ID`` read must
       return the ``ID`` value, a second acknowledge while ``reg_req`` is held must carry read data 0, and both
       orders of the drop and the second acknowledge must occur. Last, 577 core resets of 4, 6, 9, 13 and 20 cycles in
       phase B or C of a ``CONTROL`` read, whose start moves in 1 ns steps from 34 ns after the drop of ``reg_req`` to
       the reset's length plus 70 ``clk`` cycles before it. The requester holds ``reg_req`` for the fewest ``reg_clk``
       cycles after the acknowledge that keep the reset after it, drops it, and raises an ``ID`` read, held in the
       same way, on the first falling edge at which ``reg_ack`` is low. ``reg_req`` is then low on exactly one edge
       whenever the reset has already taken ``reg_ack`` down. On every ``reg_clk`` edge ``reg_ack`` must rise once for
       each request and stay high until ``reg_req`` falls, except that a reset beginning while ``reg_req`` is high
       allows one fall and one more rise, with read data 0 after a reset in phase B. Each ``CONTROL`` read must return
       the bench's value and each ``ID`` read the ``ID`` value. At each offset, a request held until ``reg_ack`` rises
       again gives the edge of that second rise. A read raised after one low edge, whose drop was first seen three
       edges before that edge, was raised while a second acknowledge that the core raised just before it saw the drop
       was crossing the port. The run prints how many reads were raised after one low edge (252) and how many of them
       while such an acknowledge was crossing (50), and fails when there is none. Both sweeps also run alone as
       ``+test=core_reset_handshake``, which is not one of the twelve runs.
     -
   * - ``+test=reg_reset``
     - A reset of each domain alone in each phase (A request, B acknowledged, C release, D idle) of a register write
       and of a register read, with both streams running. The outcome table of the interface specification is
       checked: an access raised just before a core reset performed once after it, no second access after a core
       reset in phase B, a read acknowledged after such a reset returns 0, ``reg_ack`` and ``reg_rdata`` cleared by
       a register-domain reset and no acknowledge left over from before it, and a write acknowledged before a
       register-domain reset performed. An access raised in the first cycle after each reset ends is performed
       normally. Then the register map: ``ID``, ``CONTROL`` bits, every unmapped address reads 0, writes to unmapped
       and read-only registers change nothing, ``CONTROL.REBUILD`` ignored during initialization and while busy,
       ``SAMPLE_ENABLE`` written during a rebuild taking effect at once, lines accepted during a rebuild not sampled
       but counted by the 64-line index, counters against the bench's counts, and a rebuild with nothing sampled,
       after which every line stays raw.
     -
   * - ``+test=reg_reset_rebuild``
     - Two rebuilds from reset install generation 1 and then generation 0, so that ``G`` is 0, and compressed lines
       of generation 0 are stored. A write of ``CONTROL.REBUILD`` is raised one ``reg_clk`` cycle after ``reg_rst_n``
       falls, so the register domain enters its reset before ``reg_ack`` can rise, and ``reg_req`` is held high for
       5 us through a reset of 3 us, longer than a rebuild, with writes and reads of generation 0 running.
       ``reg_ack`` must never rise for it, and ``reg_rdata`` is cleared. After ``reg_req`` falls the next access
       completes normally, ``STATUS`` shows one flip of ``G``, both generations installed and no rebuild busy, also
       3,000 cycles later, the encoder froze exactly once for 256 cycles or more, and every stored line of
       generation 0 reads back as written without ``host_rd_error``.
     -
   * - ``+test=long_sampling``
     - Sampling on for 7,296 lines built only from 32 values with distinct hash entries, so 114 lines are sampled,
       ``S`` = ``T`` = 3,648 and ``E`` = 1, and no length meets the escape's bound. After a rebuild the bench model
       gives the escape 12 bits, and 400 lines of table values with up to three escapes each are written, compared
       with the model image by image, and read back without ``host_rd_error``. At least 50 compressed lines with
       escapes and 50 without are required.
     -
   * - ``+test=case +case=tests/cases/basic.hex``
     - Raw lines before any rebuild, training, two rebuilds, compressed images, decoded reads of both generations
       and a core reset, against the model.
     -
   * - ``+test=case +case=tests/cases/full_table.hex``
     - A full table of 256 values with a short escape, lines of the first and last ranked values.
     -
   * - ``+test=case +case=tests/cases/dominant.hex``
     - One dominant value sampled until ``SAMPLE_FULL``, rebuild, and its lines compressed to the model's image.
       This run takes about 1.05 million cycles.
     -
   * - ``+test=case +case=tests/cases/corrupt.hex``
     - Corrupt compressed lines, raw lines with header bit 1 set, and lines of an uninstalled generation.
     -

The workload run is the one for power. Its activity is mostly compressible writes and decoded reads at full rate,
with about one line in ten raw and ``pass_in`` changing in one cycle of four.

Case files
----------

A case file is written by ``model/make_cases.py`` and read with ``$readmemh`` into up to 4,096 words of 532 bits. Each
line of the file holds one word as 133 hexadecimal digits, most significant first, laid out as ``{op[3:0],
arg[15:0], data[511:0]}``. The first line is a comment that names the generator.

.. list-table::
   :header-rows: 1

   * - op
     - name
     - action of the bench
   * - 0x0
     - END
     - drain both directions, check that nothing more leaves, compare the counters
   * - 0x1
     - WRITE
     - give one line on ``host_wr`` with tag ``arg`` and data ``data``
   * - 0x2
     - REPEAT
     - give the previous WRITE line ``data[31:0]`` more times, back to back
   * - 0x3
     - SAMPLE
     - drain, then write ``CONTROL.SAMPLE_ENABLE`` from ``data[0]``
   * - 0x4
     - REBUILD
     - drain, write ``CONTROL.REBUILD`` and poll ``STATUS`` until ``REBUILD_BUSY`` clears
   * - 0x5
     - EXPECT_WR
     - the preceding WRITE must leave with header ``arg[1:0]`` and image ``data``
   * - 0x6
     - READ
     - give one line on ``mem_rd`` with header ``arg[1:0]``, tag ``arg[15:2]`` and data ``data``
   * - 0x7
     - EXPECT_RD
     - the preceding READ must leave with ``host_rd_error`` equal to ``arg[0]`` and data ``data``
   * - 0x8
     - EXPECT_REG
     - drain, read register ``arg[7:0]`` and compare it with ``data[31:0]``
   * - 0x9
     - RESET
     - hold ``rst_n`` low for ``data[7:0]`` cycles (at least 4) and wait for ``INIT_DONE``

Consecutive WRITE and REPEAT words, and consecutive READ words, go out at full rate, and the two streams run
independently. Every case starts with a core reset and ``SAMPLE_ENABLE`` at 0, so the first line written has sampler
index 0, and every WRITE and REPEAT copy advances the index. The bench's own model runs beside the case and must agree
with it on every line, the unchecked REPEAT copies included.

Review findings
---------------

Runs are named below as the sign-off bench check names them, from their plusargs with the case file's base name.

.. list-table::
   :header-rows: 1

   * - finding
     - run
     - message on failure or success
   * - R1
     - ``test=case,case=full_table.hex``, and ``test=rebuild_load`` for reads of both generations
     - ``host_rd tag ...: ... case expects ...``
   * - R2
     - ``test=reg_reset``
     - ``R2 core reset in phase B of a register write: ...``, and ``R2 core/write/1: outcome as specified`` on
       success
   * - R3
     - ``test=workload``, ``test=reg_reset``, ``test=case,case=basic.hex`` and
       ``test=case,case=corrupt.hex``
     - ``R3: a raw line read before any rebuild came back with host_rd_error``
   * - R4
     - ``test=case,case=dominant.hex``
     - ``register 02 reads ..., case expects ...`` and ``mem_wr tag ...: ... case expects ...``
   * - R5
     - every run, as a functional check only
     - ``R5: reg_ack or reg_rdata changed away from a reg_clk edge``
   * - R6
     - ``test=workload``, as a functional check only
     - ``FIGURE read_cycles_per_line``, which is 8.0 only if each way resolves two codes per cycle
   * - R7
     - ``test=rebuild_load``
     - ``R7: encoder frozen N cycles during the rebuild, not about the third pass``
   * - R8
     - ``test=core_reset``, and every run that resets the core
     - ``R17: a ready is high on clk edge N after rst_n fell, against the reset edge table`` in a reset, and
       ``R8: a ready is high in reset or before initialization ended`` after it
   * - R9
     - ``test=backpressure`` and ``test=case,case=corrupt.hex``
     - ``R9: ...`` from the boundary patterns, and the model comparison of each read
   * - R15
     - ``test=reg_reset_rebuild``
     - ``R15: reg_ack rose for the request held through the reset``, ``R15: STATUS ... after the held request``,
       ``R15: the encoder froze N times for the held request, not once``, and ``R15: one rebuild for the held
       request, N lines of generation 0 read back`` on success
   * - R16
     - ``test=core_reset``, and ``pass_out`` is judged in every cycle of every run
     - ``pass_out ... is not pass_in of two cycles before ...``, and ``R16: pass_out followed pass_in two cycles
       behind for N cycles, through 9 core resets`` on success
   * - R17
     - ``test=core_reset``, and every run that resets the core
     - ``R17: a stream output or ready changed away from a clk edge``, ``R17: ... on clk edge N after rst_n fell,
       against the reset edge table``, and ``R17: readies fell on edge 3 and valids on edge 4 in 4 resets observed
       exactly`` on success
   * - R18
     - ``test=core_reset_request``, and ``test=reg_reset`` for phases A and B
     - ``R18 ...: reg_ack rose while the core was in reset``, ``R18 ...: read returned ..., not ...``, ``R18 ...:
       performed before the reset and again after it``, ``phase B drop, ...: the ID read returned ...``,
       ``re-request, ...: reg_ack fell while reg_req was high``, ``re-request, ...: reg_ack rose 2 times for one
       request``, and
       ``R18: a write and a read raised in the core's reset were performed once after it`` on success. In every
       run, through resets too, ``reg_ack rose on a reg_clk edge with reg_req low``
   * - R19
     - ``test=long_sampling``
     - ``R19: the bench model gives the escape N bits, not 12``, the model comparison of each image, and ``R19: S =
       3648, T = 3648, E = 1, escape length 12`` on success
   * - R7, ECO revision
     - ``test=eco_install_load`` on the ECO RTL
     - ``R7: encoder frozen for N cycles under full read load, not about the third pass``, and ``FIGURE
       encoder_freeze_cycles``
   * - R10
     - ``make eco-lockstep``, every run of the ECO bench
     - ``lockstep: ...`` for each difference, and ``eco lockstep: N passed, M failed``
   * - R20
     - ``make eco-gate-install``, the four ECO runs on the routed ECO netlist
     - ``REBUILD_BUSY still set after ...`` or a failed comparison of a read with the model, and ``FIGURE
       install_forced_cycles 512`` and ``ECO-GATE-INSTALL PASS`` on success

The phase B sweep and the ``reg_ack`` check were seen to fail on the register port before commit de54ce9, whose
acknowledge rose on the delayed request alone. ``test=core_reset_handshake`` failed at its first reset of 4 cycles
with ``phase B drop, reset of 4 cycles, hold 1, ID read on cycle 1 of phase D: the ID read returned 00000000`` and
then ``reg_ack rose on a reg_clk edge with reg_req low``. With any one of ``request``, ``request_pin`` or ``reg_req``
taken out of the mended rise condition, the same run failed as well. Of the twelve runs on the unmended port, only
``test=core_reset_request``, which holds the sweep, failed, in the same way.

The re-request sweep was seen to fail on the register port before commit e9c0dd6, which passed a new request on
as soon as it saw the core's acknowledge low. ``test=core_reset_request`` failed at the first point at which a
second acknowledge was crossing, with ``re-request, reset of 4 cycles 2.43 ns after reg_ack rose, hold 3, address
00: reg_ack fell while reg_req was high`` and then ``reg_ack rose 2 times for one request``. Every such failure was
on the ``ID`` read, whose data was right. With the error limit lifted, the same 50 points failed and no other, and
of the twelve runs only ``test=core_reset_request`` failed.

The timing of R5 and R6 is judged by sign-off timing, not by the bench.

Running
-------

``tb/run.sh`` takes runs as words without the plus signs, for example ``tb/run.sh test=workload "test=case
case=tests/cases/basic.hex"``. It builds with the RTL files of ``design.json``, ``sim/sram/*.sv`` and
``sim/cells/*.sv``, runs each run with ``+period_ns=1.0``, prints its verdict, time and figures, keeps its log in
``build/tb/``, and exits with an error when any run fails. ``signoff run signoff/mcl_lane.toml --only design,bench``
runs the same twelve runs.

Lockstep with the trial netlist
-------------------------------

The RTL of the trial netlist carries the git tag ``trial-netlist``. ``scripts/lockstep.py`` takes the RTL files that
``design.json`` lists at that tag and at the working tree, renames the modules of each copy apart, and builds the bench
with a ``mcl_lane`` of its own that drives both copies from the same inputs. On every falling edge of ``clk`` and of
``reg_clk`` it compares each output of the two copies, X and Z included, and any difference is an error. Both copies
are built with X assignments and initial values at 0, so undefined SRAM read data match. A run counts only when the
bench finished it. ``make lockstep`` runs every bench run this way.

The reset rework of review rows R17 and R18 changed the outputs around resets on purpose: the readies and valids
now fall on the third and fourth edge of a core reset, and register requests raised around a core reset are
performed after it. Outputs are therefore compared only while their domain's reset input is high, and the five runs
that reset the lane in mid-traffic (``test=backpressure``, ``test=core_reset``, ``test=core_reset_request``,
``test=reg_reset`` and ``test=reg_reset_rebuild``) are reported as changed rather than failed, because they still
differ after the reset ends. Such a run that comes out equal fails the check, as does any difference in another run.
These five runs are judged by the bench alone.

The check was seen to fail once on a deliberately changed output. In a scratch clone, ``pass_out[0]`` was inverted in
the current copy, and the pass-through run of that time failed on its first compared edge with ``lockstep: pass_out
differs``.

Four-state reset check
----------------------

``scripts/four_state.sh`` simulates ``mcl_lane`` in Icarus with ``tb/four_state_tb.sv``. Every register starts
unknown, every input is held at a known value, and both resets are applied off both clocks, which keep running. Each
domain is reset on the fourth edge of its clock, so on every ``clk`` edge from the fifth ``reg_clk`` edge of the
reset, through the release, initialization, one raw line in each direction and an ``ID`` read, the control outputs
``host_wr_ready``, ``host_rd_valid``, ``host_rd_error``, ``mem_wr_valid``, ``mem_rd_ready``, ``reg_ack`` and
``scan_out`` must be 0 or 1. The check failed on the first version of the output stages, whose ``host_rd_error``
came from an unreset register, which then got its reset. It also failed, as it should, on a copy with the reset of the
encoder's ingress valid removed. Judged from the first edge instead, before either reset has acted, it reports every
control output but ``scan_out`` unknown.

Floorplan check
---------------

``scripts/check_floorplan.py`` reads a database and the flow's settings and holds them to the floorplan and scan
targets: pin edges, macro orientation, channels and flush edges, scan flops and their enables, routing layers, the
SLVT share and utilization. Utilization is held at the stage given with ``--stage``, against the window that the
plan gives for it, and reported as a figure on the final database. CI runs it on the floorplan and the global
placement, and ``make signoff`` on the final database. It failed, as it should, when run 10's global placement
(47.6%) was checked against the floorplan window of 45 to 47%.

ECO revision
------------

The ECO revision's testbench is the frozen bench with the patch ``eco/tb.patch``. ``make eco-tb`` applies it to a
fresh copy of ``tb/`` in ``build/eco/tb`` and fails on any hunk that does not apply exactly. ``make eco-bench`` builds
the ECO RTL of ``make eco-rtl`` with it and runs the twelve runs of ``design.json`` and the four of
``eco/bench_runs``, which stand apart because the sign-off bench check takes at most twelve runs a bench. The bench
still sees only the ports. The patch changes these checks in every run.

.. list-table::
   :header-rows: 1

   * - check
     - rule in the ECO revision
   * - read latency
     - every read reaches the output register within 21 cycles, plus the cycles with ``host_rd_ready`` low from the
       cycle before it was taken until it leaves, since a full skid line freezes the decoder only after such cycles
   * - rebuild under load
     - ``test=rebuild_load`` rebuilds within 21,384 cycles and no read in it takes over 21 cycles, where the base
       revision allows 5,000 and 1,000
   * - rebuild polling
     - ``REBUILD_BUSY`` must clear within 36,384 cycles of the ``CONTROL`` write

The four runs of the ECO revision use full tables, trained from sixteen blocks of 64 lines of which the sampler takes
one each. Each run reads every rank of both generations after each install and compares the lines with the model, so
an install write that loses the ``G`` half of its word fails there.

.. list-table::
   :header-rows: 1

   * - plusargs
     - checks
     - figures
   * - ``+test=eco_install_load``
     - A full table installed under full read load of generation ``G`` lines without escapes, ``host_rd_ready``
       always high, with writes at full rate beside it. Lines leave 8 cycles apart, or 9 across a forced cycle, and
       every two lines 9 apart are exactly four lines apart, which holds only for forced cycles 33 cycles apart. The
       pass has exactly 512 of them, one for each install access. The rebuild stays within 21,384 cycles, and the
       longest ``host_wr`` stall lies between 256 and 1,000 cycles (the third pass, R7).
     - ``install_read_latency_cycles`` (at most 21), ``install_forced_cycles``, ``encoder_freeze_cycles``,
       ``rebuild_cycles``
   * - ``+test=eco_install_idle``
     - An empty rebuild, whose fourth pass has no access. A full table installed beside lines that each carry one
       pair of four escapes, so an idle cycle comes within 15 cycles of any other, no access may be forced and every
       read must take exactly 20 cycles, while most install writes wait between their read and their write. A full
       table installed beside lines with escapes in one way only (two dictionaries idle, which grants nothing) and a
       pair of four escapes in one line of four, with lines of the generation being installed read during the pass,
       which must return ``host_rd_error``. A full table installed beside a pair of four escapes in every fourth
       line, so idle cycles come exactly 32 cycles apart. Every access after the first then waits 31 cycles and takes
       the idle cycle, which is no waiting cycle, so none may be forced and every read must take exactly 20 cycles.
       Last, a table whose first 100 sample entries are empty, at light load.
     -
   * - ``+test=eco_install_backpressure``
     - A full table installed under full read load while ``host_rd`` stalls for 1 to 20 cycles, 12 to 61 cycles
       apart, so that skid-line freezes begin at every phase of the forced cycles.
     - ``rebuild_cycles``
   * - ``+test=eco_install_resets``
     - A core reset in the fourth pass of a full-table install under full read load, after four forced cycles, with
       both input valids held. ``STATUS`` reads 0 from a register access raised as the reset ends, the held lines are
       taken within 300 cycles of the release, ``STATUS`` then shows neither generation installed and no rebuild
       busy, and 96 compressed lines at full rate all return ``host_rd_error`` with no forced cycle. Then a second
       install under full read load with a register-domain reset after four forced cycles and a ``CONTROL`` access
       raised as it ends. The pass must still have exactly 512 forced cycles, four lines apart.
     -

``eco/mcl_lane_eco_tb.sv`` wraps the bench as the top ``mcl_lane_eco_tb`` and follows the dictionary arbitration
inside the lane in every cycle outside a core reset. An install access is never performed beside a lookup and never
waits in a cycle without one. ``install_wait_count`` equals the waiting cycles of the current access, modulo 32.
``install_force`` is high exactly in an access's 32nd waiting cycle. The four freezes rise together, only in the
cycle after a force, and in that cycle the access is performed and ``advance`` is low. Forced cycles are at least 33
cycles apart. A fourth pass, from the rise of ``dict_install_hold`` to its fall, takes 514 cycles plus its waiting
cycles, and the loaded pass of ``test=eco_install_load`` takes 16,898 cycles with 512 forced accesses
(``FIGURE fourth_pass_cycles``). In ``test=eco_install_backpressure`` at least one forced cycle must fall in a
skid-line freeze. ``make eco-bench`` builds with these checks, and ``BENCH_TOP=mcl_lane_tb`` leaves them out, which
is the bench as the sign-off bench check and mutant draw see it.

.. list-table::
   :header-rows: 1

   * - run
     - result on the ECO RTL
   * - ``test=eco_install_load``
     - 512 forced cycles, reads of at most 21 cycles, fourth pass of 16,898 cycles, rebuild of 18,340 cycles,
       encoder frozen for 521 cycles
   * - ``test=eco_install_idle``
     - no forced cycle beside a pair of four escapes in every line (pass of 4,095 cycles, longest wait 14 cycles),
       157 forced of 512 beside one-way escapes, none beside idle cycles 32 cycles apart with 511 accesses granted
       in an idle cycle after 31 waiting cycles, 58 forced of 64 for the table with 100 empty entries first
   * - ``test=eco_install_backpressure``
     - 197 forced of 512, 17 of them in a skid-line freeze, rebuild of 9,100 cycles
   * - ``test=eco_install_resets``
     - the core reset cut the pass after 4 forced accesses, the pass through the register-domain reset had all 512

The sign-off gate-level check runs only the design's twelve runs on the netlists. The four ECO runs are run on the
routed ECO netlist by ``scripts/eco_gate_install.py``, which ``make eco-gate-install`` calls, and ``make
signoff-eco`` beside the ECO scan shift. It builds the bench of ``make eco-tb`` in Verilator around ``6_final.v`` of
the ECO layout. Cell models are written by Yosys from the TT Liberty files, and the clock gates and SRAMs take the
models of ``sim/cells`` and ``sim/sram``. Every flop and memory starts from random values (seed 1), and the bench
holds ``scan_en`` and ``scan_in`` at 0. A run fails on a bench error, a crash, a last line other than ``BENCH PASS``
or a run past 600 s. ``test=eco_install_load`` must also print its four figures within the bounds above, and
``test=eco_install_backpressure`` its rebuild length. The script also fails when a file is missing, when the build
fails, and when the netlist lacks the five ``install_wait_count`` flops that only the ECO revision has.

The bench top on the netlist is ``mcl_lane_tb``. The arbitration checks of ``mcl_lane_eco_tb`` cannot run there,
because they probe nets such as ``install_perform``, ``install_force`` and ``dict_install_valid`` that synthesis
merged into unnamed nets, and ``dict_install_hold``, whose flop the ECO removes. The netlist is therefore held to the
checks that the bench patch makes at the ports: the 21-cycle read bound, the forced cycles that show as lines 9
cycles apart, the rebuild bounds and the data of every read.

On run 14's ECO layout, built on run 13's signed-off database (82,115 instances), ``make signoff`` ran the four
runs: the build took 699 s beside both sign-off runs and all four pass with the figures of the ECO RTL (reads of at
most 21 cycles, 512 forced cycles, rebuilds of 18,340 and 9,100 cycles). On the earlier ECO layout of run 11's
routed database (81,283 instances) the build took 450 s on two cores with the same results, which the table gives.

.. list-table::
   :header-rows: 1

   * - run
     - result on the ECO netlist
     - run time
   * - ``test=eco_install_load``
     - reads of at most 21 cycles, 512 forced cycles, rebuild of 18,340 cycles, encoder frozen for 521 cycles
     - 3.4 s for 42 us
   * - ``test=eco_install_idle``
     - passes
     - 6.8 s for 85 us
   * - ``test=eco_install_backpressure``
     - rebuild of 9,100 cycles
     - 1.6 s for 31 us
   * - ``test=eco_install_resets``
     - passes
     - 3.2 s for 62 us

The check was seen to fail on two altered copies of that netlist. With the ECO's only AOI21 cell (``eco_cell_6``)
changed to an OAI21, every run failed on wrong read data after its first rebuild, first at edge 21,377 of
``test=eco_install_load``. With the clock pins of the five ``install_wait_count`` flops tied low, no install access
was ever forced. ``test=eco_install_load`` then failed with ``REBUILD_BUSY`` still set after 36,384 cycles, and
``test=eco_install_resets`` saw no forced cycle before either of its resets. ``test=eco_install_idle`` and
``test=eco_install_backpressure`` still passed, since their installs find idle cycles.

Lockstep with the frozen revision
---------------------------------

``eco/lockstep.py``, run by ``make eco-lockstep``, builds the ECO bench with the ECO RTL and the frozen RTL of
``rtl/`` side by side. Its module ``mcl_lane`` (``eco/mcl_lane_lockstep.sv``) drives both copies from the ports, and
the ECO copy's outputs go back to the bench. Every output of the two copies must be equal on every falling edge of
its clock, while its domain's reset input is high, up to the first cycle in which ``dict_install_hold`` is high. That
cycle begins the fourth pass in both copies, and from the next one the base revision freezes its decoder. The check
ends there and not at the first dictionary access, since the base freezes on the hold and a pass may begin with empty
entries.

From then on the base copy takes the reads that the ECO copy took, in the same order, as fast as it accepts them,
with ``host_rd_ready`` high. The ``host_rd`` transfers of both copies are compared in order: tag, data and error. A
compressed line is left out of the comparison when its generation stood differently in the two copies as each loaded
it, either installed in one and not the other or installed by passes that wrote other values, because the ECO
revision flips ``G`` later. The ECO bench still judges every read against its model and the 21-cycle bound. A core
reset drops the lines in flight of both copies. A run passes when the bench passes, nothing differs and each copy has
delivered every line that the other delivered. CI runs the check, which takes about 2.5 minutes with its build.

No line is compressed before the first rebuild, and every run's first fourth pass comes before its first compressed
read, so the cycle-by-cycle part holds the two revisions equal only while the arbiters have nothing to arbitrate. The
changed arbitration is held to the base revision by the ordered comparison.

.. list-table::
   :header-rows: 1

   * - run
     - fourth pass begins
     - transfers equal after it
     - left out
   * - ``test=workload``
     - edge 16,542
     - 2,000
     - 0
   * - ``test=backpressure``
     - edge 7,832
     - 2,529
     - 0
   * - ``test=rebuild_load``
     - edge 7,832
     - 1,043
     - 57
   * - ``test=core_reset``
     - edge 7,722
     - 285
     - 0
   * - ``test=core_reset_request``
     - never, equal throughout
     - 0
     - 0
   * - ``test=reg_reset``
     - edge 7,832
     - 666
     - 0
   * - ``test=reg_reset_rebuild``
     - edge 7,832
     - 772
     - 0
   * - ``test=long_sampling``
     - edge 62,062
     - 400
     - 0
   * - ``test=case,case=basic.hex``
     - edge 71,682
     - 26
     - 0
   * - ``test=case,case=full_table.hex``
     - edge 35,582
     - 19
     - 0
   * - ``test=case,case=dominant.hex``
     - edge 1,052,462
     - 5
     - 0
   * - ``test=case,case=corrupt.hex``
     - edge 27,282
     - 21
     - 0
   * - ``test=eco_install_load``
     - edge 10,902
     - 2,341
     - 0
   * - ``test=eco_install_idle``
     - edge 2,592
     - 5,455
     - 12
   * - ``test=eco_install_backpressure``
     - edge 10,902
     - 1,177
     - 0
   * - ``test=eco_install_resets``
     - edge 10,902
     - 2,578
     - 0

Surviving mutants
-----------------

Sign-off's mutant draws leave three mutants alive, and no port check can catch them, for the reasons below. The
first two were simulated beside the unmutated RTL with every output of both clocks compared on every edge (12 base
runs, and the 16 runs of the ECO bench), and no output differed.

.. list-table::
   :header-rows: 1

   * - mutant
     - revision
     - why no output changes
   * - bit 1 of ``u_decoder.install_wait_count``'s next value inverted (``mcl_decoder.sv`` of the ECO RTL, the
       clear to ``5'd0``)
     - ECO
     - The mutant inverts bit 1 in every cycle, not only at reset. The counter then holds 2 after a clear and reads
       k+2, k, k-2 or k after k waiting cycles, so it reaches 31 on the 32nd waiting cycle, as the unmutated one
       does. Pairing both counters from reset with ``install_wait`` free reaches 32 state pairs, and
       ``install_force`` is equal in all of them. ``make eco-bench`` catches the mutant only by its per-cycle check
       of the count.
   * - the case match of ``INSTALL_READ`` in ``mcl_rebuild.sv`` stuck at 1
     - base and ECO
     - ``enc_install_valid`` becomes ``!dictionary_pass`` in every state. The extra accesses are a write of zero to
       entry 0, which is already zero, in the last INIT cycle while the readies are low, and reads at
       ``install_index`` in PREFETCH and LOAD, while the encoder is frozen for the third pass. Nothing loads their
       data: the code stage loads only on ``advance && read_valid``, ``hold_data`` is loaded from the lookup issued
       before the freeze, and the rebuild reads ``read_half`` only in INSTALL_WRITE.
   * - ``read_done`` stuck at 0 for ``kept_valid`` in the rebuild
     - base
     - Install writes of the base revision never wait, so ``kept_valid`` is never set. This one rests on reading the
       RTL and was not simulated.

Not checked
-----------

- Counter wrap at 2^32, and ``SAMPLE_FULL`` outside the dominant case.
- The shift mode. ``scan_en`` stays 0, and scan chains are checked by the scan shift simulation.
- Exact latency of lines that waited behind a stall or a rebuild freeze. Only the lower bound and the order hold for
  them.
- The cycle of the generation flip and of the clear of ``installed[!G]``. A line near either may take either side.
- Which line the sampler takes next after ``SAMPLE_ENABLE`` is written under traffic. The register-domain cases of
  ``test=reg_reset`` do that, and that run then stops comparing ``SAMPLE_COUNT`` and ``SAMPLED_LINES`` until its next
  core reset.
- A read of a line of ``!G`` that is still in the decoder when the fourth pass begins, whose payload is not defined.
- Whether a write in phase A of a register access was performed before a register-domain reset. Before a core reset
  it is judged from the read raised at the same offset, since a read and a write reach the core on the same edge.
- Which of its two candidates is edge 1 of a reset. The bench takes either, with one count for all outputs of the
  reset.
- The edge on which each domain leaves its reset, and the register access latency, which the specification leaves
  open beyond naming the two-flop synchronizers. No request is raised in the last cycles of a core reset.
- In the ECO revision, at lighter read load, the cycle in which each install access is performed. The bench judges
  the read bound, the data and the rebuild length there, and only the arbitration checks of ``mcl_lane_eco_tb``
  follow each access.
- Other values of ``LOOKAHEAD`` than 16. The bench's read latency is fixed at 20 cycles, which is that of 16, and at 24
  (18 cycles) ``test=workload`` fails at once. With the instance set to 24 and the latency to 18 in a scratch copy,
  ``test=core_reset_request`` passed.
- Outside the re-request sweep of ``test=core_reset_request``, whether ``reg_ack`` falls while ``reg_req`` is high
  within 200 ns of a reset's edge. The protocol monitor is off for that time after either reset.
- On the ECO netlist, the arbitration checks of ``mcl_lane_eco_tb``, whose nets synthesis merged or removed. The
  sign-off gate-level runs and the install runs of ``make eco-gate-install`` judge that netlist at its ports.
