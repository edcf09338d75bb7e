mcl_lane integration
====================

``mcl_lane`` is a flat hard block of 204.552 by 162.000 um in ASAP7 with nine SRAM macros, timed at 1.0 GHz on its
core clock. The chip carries eight instances, two for each DDR5 channel. The base revision's figures below come
from run 19, the routed database of run record 19, and its views. The ECO revision's figures come from the ECO layout
on run 19's base with its closure, also run 19, and its views. Both revisions passed sign-off in run 19. Each figure names the run or
check that gave it.

Views
-----

``make handoff`` writes the views of each revision into ``build/handoff/REVISION/`` from the revision's routed
database (``6_final.odb`` with the GDS and parasitics of the same run). A revision is listed in ``flow/handoff.mk`` as
its name and the results folder of that database. A missing database stops the target. The views are first written
to a staging folder and take the place of the old ones only after each of them has been read back.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - source
   * - ``mcl_lane.gds``
     - layout
     - The flow's GDS of the routed database. The SRAM cells are empty, because the kit's fakeram macros have no
       layout.
   * - ``mcl_lane.lef``
     - abstract with pins, and obstructions on M1 to M9 over the whole block
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``mcl_lane_ss.lib``, ``mcl_lane_tt.lib``, ``mcl_lane_ff.lib``
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
     - ``write_timing_model``, one OpenROAD session for each corner, with the parasitics and the ``func``
       constraints less their driving cells
   * - ``mcl_lane.v``
     - netlist without filler, decap and tap cells
     - ``write_verilog``
   * - ``mcl_lane_physical.v``
     - netlist with filler, decap and tap cells and the ``VDD`` and ``VSS`` connections
     - ``write_verilog -include_pwr_gnd``
   * - ``mcl_lane_ss.spef``, ``mcl_lane_tt.spef``, ``mcl_lane_ff.spef``
     - parasitics
     - The flow's extraction (``6_final.spef``). The kit's extraction rules hold one RC corner, so the three files
       are the same extraction.
   * - ``mcl_lane_func.sdc``, ``mcl_lane_shift.sdc``
     - the block's constraints in each mode
     - The constraints of ``constraints/``, read on the routed database with the three corners loaded and written out
       flat by ``write_sdc``
   * - ``README.txt``
     - the list above and the source database
     -

The timing models are nominal. ``write_timing_model`` leaves the block's 5% OCV derating out, so the chip's own
derating applies to the model's arcs. Each clock-to-output arc holds the latest arrival at its corner, and each setup
and hold arc the largest requirement. The clock-to-output arcs and the minimum and maximum clock tree paths include
the block's clock tree from the ``clk`` and ``reg_clk`` pins. With an ideal clock at the top, OpenSTA takes the
maximum clock tree path out of each clock-to-output arc, so the top must propagate its clocks to see the block's real
output timing. The tool writes ``VDD`` and ``VSS`` as timing inputs, and they are removed from the models so that a
top-level netlist does not tie them off.

The SRAM macros have a typical timing view only, which every corner uses. The block's constraints derate its delays
by 10% rather than 5%, and the models carry no derating for them either. Any figure that rests on an SRAM view (its
clock pin load, its access time, and the power of 3 mW for each ``fakeram_256x64`` and 2 mW for each
``fakeram7_256x32`` at one access a cycle that the sign-off limits give) is therefore an estimate.

In OpenSTA a clock gate whose test enable is held at 1 by case analysis passes no clock edge, so in the ``shift``
mode the registers behind the block's clock gates are untimed there. Sign-off times them.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make handoff`` reads every view back before it moves the folder into place. On run 19 (``make handoff-revision
HANDOFF_REVISION=base HANDOFF_DB=build/flow/results/asap7/mcl_lane/base NUM_CORES=2``, the base half of ``make
handoff``, 15 minutes) the checks gave these results. ``python3 scripts/port_summary.py build/handoff/REVISION``
reads the three timing models and prints the clock tree paths and the port figures of the tables below; it stops with
an error on a port that belongs to no interface or a model without the arcs that it reads.

.. list-table::
   :header-rows: 1

   * - view
     - check
     - result on run 19
   * - GDS
     - one top cell ``mcl_lane`` with the abstract's outline
     - 204.552 x 162.000 um, 189 cells, ``fakeram7_256x32`` and ``fakeram_256x64`` empty
   * - LEF
     - read into OpenROAD, pins counted
     - 3,389 signal pins, supply pins ``VDD`` and ``VSS``
   * - Liberty
     - each corner read into OpenROAD, pins compared with the LEF's, arcs counted
     - 3,389 pins at each corner, 1,670 setup, 1,668 hold, 1,688 clock-to-output, 16 combinational (``scan_en`` to
       ``scan_out``) and 4 clock tree path arcs
   * - Liberty
     - the block linked on its abstract and models, ``clk`` to ``host_rd_valid`` with a propagated clock and no load
       outside the block
     - 575.2 ps at SS, 409.7 ps at TT, 314.5 ps at FF
   * - ``mcl_lane.v``
     - linked on the cell views, with ``mcl_lane_func.sdc`` and the parasitics, without a warning
     - 83,180 instances, with a worst slack at SS of +1.2 ps setup and +21.1 ps hold. Sign-off's slack check gives
       +2.04 ps setup and +21.14 ps hold at SS, and over both modes and three corners its worst hold is +7.32 ps,
       at FF. The check reads SS only; the two setup figures differ by 0.8 ps.
   * - ``mcl_lane_physical.v``
     - linked on the cell views, with ``mcl_lane_shift.sdc`` and the parasitics, without a warning
     - 202,773 instances. The check reports 409 drivers without parasitics and stops on any of them that has a
       load, so every driver with a load is annotated.

The ECO revision's views (``make handoff-revision HANDOFF_REVISION=eco
HANDOFF_DB=build/flow_eco/results/asap7/mcl_lane/eco NUM_CORES=2``, run 19, 21 minutes beside a sign-off run) passed
the same checks: a GDS of 204.552 x 162.000 um with 191 cells, 3,389 signal pins in the LEF and in each model, the
same arc counts, ``clk`` to ``host_rd_valid`` 587.2 ps at SS, 418.3 ps at TT and 320.4 ps at FF, ``mcl_lane.v`` with
83,298 instances at +2.5 ps setup and +22.1 ps hold at SS, and ``mcl_lane_physical.v`` with 202,849 instances and
409 drivers without parasitics, none of them with a load.

Pins
----

The pins stand on the die edge, 0.192 um deep. Pins on M4 and M5 are 0.024 um wide and pins on M6 0.032 um. Positions
are pin centres in the block's coordinates, with the origin at the lower left corner of the die, from run 19's
abstract. The ECO layout keeps the base's outline, ports and pins; sign-off's frozen check compares them on each ECO
revision, and ran on run 19's in the partial run below.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - layer
     - position (um)
   * - host read stream
     - ``host_rd_valid``, ``host_rd_tag``, ``host_rd_data``, ``host_rd_error`` out, ``host_rd_ready`` in
     - west
     - 325 on M4, 206 on M6
     - y 45.3 to 80.0
   * - host write stream
     - ``host_wr_valid``, ``host_wr_tag``, ``host_wr_data`` in, ``host_wr_ready`` out
     - west
     - 324 on M4, 206 on M6
     - y 82.0 to 116.7
   * - memory read stream
     - ``mem_rd_valid``, ``mem_rd_tag``, ``mem_rd_header``, ``mem_rd_data`` in, ``mem_rd_ready`` out
     - east
     - 311 on M4, 221 on M6
     - y 14.8 to 79.9
   * - memory write stream
     - ``mem_wr_valid``, ``mem_wr_tag``, ``mem_wr_header``, ``mem_wr_data`` out, ``mem_wr_ready`` in
     - east
     - 324 on M4, 208 on M6
     - y 82.1 to 147.2
   * - register port
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` in, ``reg_ack``,
       ``reg_rdata`` out
     - north
     - 77 on M5
     - x 4.0 to 11.0
   * - scan
     - ``scan_en``, ``scan_in`` in, ``scan_out`` out
     - north
     - 33 on M5
     - x 11.1 to 15.2
   * - core clock and reset
     - ``clk``, ``rst_n``
     - north
     - 2 on M5
     - x 113.1 and 113.2
   * - pass-through in
     - ``pass_in``
     - north
     - 576 on M5
     - x 135.7 to 201.4
   * - pass-through out
     - ``pass_out``
     - south
     - 576 on M5
     - x 135.7 to 201.4
   * - supply
     - ``VDD``, ``VSS``
     - top
     - 25 ``VDD`` and 25 ``VSS`` straps on M9
     - see Power

The pins of each bus stand in index order along the edge, each on whichever M4 or M6 track comes next, and the LEF
gives every pin's place. The abstract obstructs M1 to M9 over the whole block, so the chip routes no signal across
it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func``
     - period in ``shift``
     - relation
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - core clock
   * - ``reg_clk``
     - 10 ns
     - 10 ns
     - asynchronous to ``clk``

The block's constraints add 30 ps of setup and 8 ps of hold uncertainty to both clocks. The only paths between the two
clocks are the register handshake's synchronized levels and the data that they qualify, bounded by a 1.0 ns
``set_max_delay`` inside the block.

The insertion delay from each clock pin to the block's sinks, rising edge, is given below for run 19. The clock tree
paths are the base models' minimum and maximum (``scripts/port_summary.py``), from the pin with no driver and without
derating. The mean register arrival is that of ``scripts/clock_report.tcl``, midway between early and late, with the
``BUFx2_ASAP7_75t_R`` driving cell of the block's constraints on the clock port. That driving cell adds about 62 ps
at SS to ``clk``, and the chip's own clock driver takes its place. The port budgets below count from the mean
register arrival.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - clock tree path, min to max (ps)
     - mean register arrival (ps)
   * - ``clk``
     - SS
     - 289.3 to 432.6
     - 397.0
   * - ``clk``
     - TT
     - 210.6 to 324.3
     - 277.6
   * - ``clk``
     - FF
     - 163.9 to 260.6
     - 209.9
   * - ``reg_clk``
     - SS
     - 76.2 to 96.1
     - 125.1
   * - ``reg_clk``
     - TT
     - 55.6 to 69.7
     - 86.3
   * - ``reg_clk``
     - FF
     - 43.7 to 54.4
     - 64.3

With the driving cell, the ``clk`` registers' arrivals span 360.6 to 436.2 ps at SS, 251.7 to 315.2 ps at TT and
188.7 to 248.5 ps at FF, a register skew of 75.7, 63.5 and 59.7 ps, and those of ``reg_clk`` span 15.8, 11.2 and 8.4
ps (run 19, ``scripts/clock_report.tcl``). Every port's registers arrive within 30 ps of the mean at each corner, the
furthest at -18.9 ps (``pass_in`` at SS) and +21.7 ps (``host_rd`` outputs at FF). The flow's own check of the final database
(``check-clocks``) holds every register within 45 ps of its clock's mean arrival, 5 ps inside sign-off's clock check.
On run 19 it finds the 14,522 ``clk`` registers between 36.4 ps before the mean and 39.3 ps after it (both at SS).
In the ECO revision's models the clock tree paths are at most 2.7 ps longer (``clk`` 291.3 to 435.3 ps at SS), and
the flow's check of its final database gives mean register arrivals of 398.3, 278.5 and 210.6 ps and a register
skew of 75.8, 63.6 and 59.9 ps at SS, TT and FF (run 19). The chip's tree must deliver ``clk`` to the block's pin early
by about the block's insertion, or the hold requirements at the block's inputs below grow by the difference.

Port timing
-----------

The block's constraints give each interface a budget outside the block, as input and output delays from the mean
register arrival of the interface's clock. The minimum delay is 0 everywhere. Inputs are driven by
``BUFx2_ASAP7_75t_R``, and outputs carry 8 fF on the host side and 4 fF elsewhere.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - budget in ``func`` (ps)
     - budget in ``shift`` (ps)
   * - host read and write streams
     - ``clk``
     - 450
     - 4,000
   * - memory read and write streams
     - ``clk``
     - 400
     - 4,000
   * - ``pass_in``, ``pass_out``
     - ``clk``
     - 550
     - 4,000
   * - register port
     - ``reg_clk``
     - 4,000
     - 4,000
   * - ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 400
     - 4,000
   * - ``scan_in[15]``
     - ``reg_clk``
     - 4,000
     - 4,000
   * - ``scan_out[15]``
     - ``clk`` in ``func``, ``reg_clk`` in ``shift``
     - 400
     - 4,000

``scan_out[15]`` is timed on ``clk`` in ``func`` because ``scan_en`` reaches it through the chain's output gate.

The timing models give the requirement at each pin. The worst figures of each interface in run 19's base models
follow (``scripts/port_summary.py``), with the clock-to-output at the constraint loads. Setup and hold are counted from the clock edge at the block's clock pin, so a
negative setup lets data arrive after the edge there.

.. list-table::
   :header-rows: 1

   * - interface
     - setup at SS (ps)
     - hold at FF (ps)
     - clock-to-output at SS, latest (ps)
     - clock-to-output at FF, earliest (ps)
   * - ``host_wr_valid``, ``host_wr_tag``, ``host_wr_data``
     - 69.8
     - 146.4
     -
     -
   * - ``host_wr_ready``
     -
     -
     - 550.2
     - 290.2
   * - ``host_rd_ready``
     - 57.4
     - 140.7
     -
     -
   * - ``host_rd_valid``, ``host_rd_tag``, ``host_rd_data``, ``host_rd_error``
     -
     -
     - 578.7
     - 254.8
   * - ``mem_rd_valid``, ``mem_rd_tag``, ``mem_rd_header``, ``mem_rd_data``
     - 114.6
     - 144.7
     -
     -
   * - ``mem_rd_ready``
     -
     -
     - 544.9
     - 283.9
   * - ``mem_wr_valid``, ``mem_wr_tag``, ``mem_wr_header``, ``mem_wr_data``
     -
     -
     - 586.3
     - 252.1
   * - ``mem_wr_ready``
     - 110.9
     - 116.0
     -
     -
   * - ``pass_in``
     - -41.6
     - 144.1
     -
     -
   * - ``pass_out``
     -
     -
     - 556.3
     - 247.1
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata[1:0]`` (``reg_clk``)
     - 264.1
     - -4.8
     -
     -
   * - ``reg_ack``, ``reg_rdata`` (``reg_clk``)
     -
     -
     - 273.3
     - 111.6

In the ECO revision's models (run 19) every figure of this table is within 2.6 ps of the base's; the largest
differences are ``host_wr_ready`` at 552.8 ps and ``pass_in`` at -43.5 ps of setup at SS.

``reg_wdata[31:2]`` reach no register and have no arcs. The models also carry setup arcs from ``rst_n`` and ``reg_rst_n`` to their clocks, which come from the bounded reset
paths inside the block. The chip times both resets as asynchronous inputs, as the block does.

Resets
------

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain, both active low. The chip may change either
at any time. Each is sampled by a three-flop synchronizer of its own clock, which synchronizes assertion as well as
release, so the outputs change only on clock edges. The interface specification, section Resets, gives the
behaviour edge by edge and for each phase of a register access.

.. list-table::
   :header-rows: 1

   * - reset
     - clock that must run
     - shortest pulse
     - effect
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` cycles
     - ``host_wr_ready`` and ``mem_rd_ready`` fall on the third sampling edge and the core is reset on the fourth.
       The readies stay low until ``INIT_DONE``, about 260 cycles after ``rst_n`` rises. ``pass_out`` keeps following
       ``pass_in``.
   * - ``reg_rst_n``
     - ``reg_clk``
     - 4 ``reg_clk`` cycles
     - ``reg_ack`` and ``reg_rdata`` are cleared on the fourth sampling edge. The core and its streams keep running.

The specification defines each reset alone. At power-up both are held low with both clocks running for at least four
cycles of their own clock. At power-up, ``rst_n`` must not rise before ``reg_rst_n`` has been sampled low by four
``reg_clk`` edges. A register request raised while the core is in reset waits and is performed once the core's reset
ends. The first stream transfer takes place once ``host_wr_ready`` or ``mem_rd_ready`` rises. Inside the block each
reset reaches its synchronizer within a ``set_max_delay`` of 1.0 ns and has no hold requirement.

Pass-through bus
----------------

``pass_in[575:0]`` enters on the north edge and leaves as ``pass_out[575:0]`` on the south edge exactly two ``clk``
cycles later, unchanged. Bit ``i`` of both buses stands at the same x, so the neighbouring channel's bus crosses the
block in a straight line. The pins are on M5 at a pitch of 0.096 um, in index order from x = 135.7 um, with gaps at
the M5 straps. Inside the block the bus runs on M5 and M7 between a band of first-stage flops under the north edge and
a band of second-stage flops above the south edge. The 1,152 flops have no reset and keep running through a core
reset. Each end has a budget of 550 ps outside the block. In run 19's models the ``pass_in`` hold requirement at FF
is up to 144.1 ps and the latest ``pass_out`` clock-to-output at SS 556.3 ps.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at the kit's voltage of each corner. Its grid has M1 and M2 rails,
M5, M6 and M7 straps, and M8 and M9 straps that carry nothing but power (the plan, section Floorplan, gives each
layer's width and pitch). The M8 straps run east to west and the M9 straps south to north, all 2.0 um wide, in
``VDD`` and ``VSS`` pairs with a strap every 4 um, centre to centre, and a pair every 8 um (run 19's database).

.. list-table::
   :header-rows: 1

   * - rail
     - M9 straps, the LEF pins (centre x, um)
     - M8 straps (centre y, um)
   * - ``VDD``
     - 7.36 + 8k, k = 0 to 24 (7.36 to 199.36)
     - 7.36 + 8k, k = 0 to 19 (7.36 to 159.36)
   * - ``VSS``
     - 3.36 + 8k, k = 0 to 24 (3.36 to 195.36)
     - 3.36 + 8k, k = 0 to 19 (3.36 to 155.36)

The M9 straps run from y = 2.151 um to 160.360 um (``VDD``) and 159.849 um (``VSS``) and are the block's only supply
pins. Power comes from the chip's bump
array above the block, whose bumps alternate between ``VDD`` and ``VSS`` on a 40 um pitch. Sign-off feeds each bump
as a 20 um pad that connects to every M9 strap of its rail under it, at points 2 um apart along the middle 16 um of
the pad (``scripts/bump_sources.py``), with a ``VDD`` bump centred at (21.36, 21.36) um and the rails alternating
from there in both directions. At a pair pitch of 8 um each pad covers two straps of its rail wherever the block lands
under the array; with the bumps shifted by half their pitch the drop was 1.3% and 1.4% on run 10's layout with this
grid (the plan, section Floorplan).

The static drop within the block is limited to 3% of each rail (specification, section Floorplan). The chip's own drop
up to the bumps adds to it, so the chip's budget must leave the block its share.

.. list-table::
   :header-rows: 1

   * - figure
     - base, run 19
     - ECO, run 19
     - source
   * - static drop on ``VDD``
     - 1.73%
     - 1.73%
     - sign-off ir check
   * - static drop on ``VSS``
     - 1.92%
     - 1.92%
     - sign-off ir check
   * - power at the sustained workload, TT
     - 70.9 mW
     - 70.9 mW
     - sign-off power check, SRAM power estimated

Scan
----

Every flop is a scan flop (``SDFHx1`` and its larger sizes). The chains shift with ``scan_en`` at 1 and both clocks
at 10 ns, and ``scan_out`` is held at 0 while ``scan_en`` is 0. The scan flops have only an inverted output, so each
stage inverts, and a chain of odd length returns its pattern inverted. The lengths are from the stitching reports of
run 19's base and of its ECO layout. The scan shift simulation shifted a pattern through every chain of each revision's routed database
(``make scan-shift`` and ``make eco-scan-shift``, run 19; 2,010 shift cycles at 10 ns).

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - ports
     - length in flops
     - returns the pattern
   * - 0 to 2, 4, 6, 8 to 10, 12 to 14
     - ``clk``
     - ``scan_in[i]`` to ``scan_out[i]``
     - 968
     - unchanged
   * - 3 and 11
     - ``clk``
     - ``scan_in[i]`` to ``scan_out[i]``
     - 969
     - inverted
   * - 5
     - ``clk``
     - ``scan_in[5]`` to ``scan_out[5]``
     - 968 in the base revision, 973 in the ECO revision
     - unchanged in the base revision, inverted in the ECO revision
   * - 7
     - ``clk``
     - ``scan_in[7]`` to ``scan_out[7]``
     - 968 in the base revision, 967 in the ECO revision
     - unchanged in the base revision, inverted in the ECO revision
   * - 15
     - ``reg_clk``
     - ``scan_in[15]`` to ``scan_out[15]``
     - 57
     - inverted

The ECO revision's five new flops of the install starvation counter join chain 5, and the rebuild's dictionary hold
flop, which nothing reads in that revision, leaves chain 7. The other chains keep their flops and order. The stitching
follows the placement of each build, so the chains that change differ from build to build.

Revisions
---------

Both revisions are delivered until the customer decides between them. The ECO layout is made on the base's routed
database, and sign-off's frozen check of the ECO revision against that database finds no change to the outline,
ports, pins, pin order or clock tree other than the listed new sinks of the install starvation counter and the
removed dictionary hold flop (run 19).

.. list-table::
   :header-rows: 1

   * - revision
     - routed database
     - difference
   * - base
     - ``build/flow/results/asap7/mcl_lane/base``, run 19
     - Decoding stalls for the whole fourth pass of a rebuild, while the new generation is installed into the
       dictionaries: a read can take up to 534 cycles.
   * - ECO
     - ``build/flow_eco/results/asap7/mcl_lane/eco``, run 19
     - The dictionary arbiters give decode lookups priority, installs take the cycles in which all four dictionaries
       are idle, and a 32-cycle starvation count forces one install access. A read takes at most 21 cycles, and the
       fourth pass takes up to 16,898 cycles at full read load (interface specification, section ECO revision).
       In run 19's gate-level install runs on the routed ECO netlist, a read during installs took at most 21
       cycles, and a rebuild at full read load 18,340 cycles (``test=eco_install_load``).

At the ports the two revisions differ only in timing during the fourth pass of a rebuild; the registers of the
register map, their addresses and their bits are the same. Inside, the ECO revision adds five flops
(``u_decoder.install_wait_count[4:0]``) on the free-running clock leaf that clocks the arbiters' freeze flops and on
scan chain 5, and drops the rebuild's dictionary hold flop, which nothing reads in that revision. Against run 19's
base database the ECO adds 185 cells, removes 67, resizes 24 and moves 4, and 651 nets are routed again (sign-off's
frozen check, run 19). 45 of the cells that it places stand on the sites of removed base cells of their function
and keep those cells' names, so that a base cell there is rewired, and resized where the drive differs.

Open items
----------

- Sign-off's DRC ran on 72 of the die's 357 windows of each revision in run 19. The other windows were not drawn.
- The ECO revision's ``host_rd_valid`` clock-to-output at SS is 587.2 ps against the base's 575.2 ps (run 19's
  views); both meet setup in sign-off's slack check (run 19).
- Margins are small in both revisions. Sign-off's slack check of run 19 gives +2.04 ps setup (at SS) and +7.32 ps
  hold (at FF) in the base, and +2.55 ps setup (at SS) and +5.36 ps hold (at FF) in the ECO revision.
- The static drop figures rest on 20 um bump pads fed along their middle 16 um; the chip's pad size and its own drop
  up to the bumps are the chip's to confirm.
- The SRAM timing and power rest on typical-only views, and the SRAM cells of the GDS are empty.
- The views have not been tried in a chip-level flow.
