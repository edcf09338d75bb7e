# mcl_lane

`mcl_lane` is the lossless Huffman cache-line compression lane of a CXL memory-expander controller, in ASAP7 at
1.0 GHz. It compresses 64-byte lines on their way from the host to memory and decompresses them on the way back, with
canonical codes of up to 12 bits trained from sampled traffic, two table generations, and two decode ways that start
from a fixed split of each line. Both directions are 512-bit valid/ready streams. The block also carries the
neighbouring channel's 576-bit read-return bus through two register stages. It is implemented flat with nine SRAM
macros.

<img src="runs/13_routed.png" width="360" alt="signal wires of mcl_lane on M2 to M7 after the timing ECO's routing, run 13">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table in [doc/design_review.rst](doc/design_review.rst), the
testbench in [doc/verification.rst](doc/verification.rst) and the runs in [runs/README.rst](runs/README.rst).

## RTL freeze

The RTL is frozen at tag `rtl-freeze`, with one later change: the register port's acknowledge rises only while
`reg_req` is high (commit de54ce9), for a testbench case in which a core reset in phase B let `reg_ack` rise after
`reg_req` had dropped. The outline that 46% starting utilization gives is a die of 204.984 x
162.000 um, 33,207 um2, with a core of 200.664 x 157.680 um. Later RTL changes need a reason from a report, a review
finding or a failing test.

## Targets and results

No database holds the register port change of commit de54ce9 yet. Every figure and release below is of the RTL
before it, and the hand-off views in `build/handoff/` are written from such databases. Both revisions must be laid
out again and signed off with the change (run record 18).

Release 1.0 is commit fd5ac37, tagged `v1.0`. `make signoff SIGNOFF_ARGS=--record` ran once on a clean clone of
that commit (run record 14, 88 minutes) and gave SIGNOFF PASS for both revisions: 28 checks pass for the base
(frozen, antenna, rebuilt, levels, faults and record do not apply) and 29 for the ECO revision (antenna, rebuilt,
levels, faults and record do not apply). The project's own checks pass in the same run: four-state, the scan shift
through all 16 chains, the clock report at SS, TT and FF and the floorplan check on the base, and the scan shift and
the four gate-level install runs on the ECO revision. The base's database is run 13's, built from an empty `build/`
by the committed flow (run record 13). The ECO revision's layout was built on it by `make signoff` on a clean clone
of ddcc87f and finished by the launch flop stage of fd5ac37; its stamp was written by hand after the stamp's name was
shortened (run record 14). `signoff/pending` holds no row.

A later build of release 1.0's flow inputs (commit be7ce87) from an empty `build/`, run as `make signoff` on a clean
checkout on a machine of the same kind, does not pass: both revisions fail sign-off's clocks check, with five register
clock pins of the base over 60 ps at TT (64.2 ps at most, behind one `ICGx8DC_ASAP7_75t_R` copy of a lookahead clock
gate), and `make signoff` ended with exit status 2 after 2 h 59 min. The same build had `host_rd_in` and `host_rd_out`
registers up to 43.1 ps from the mean clock arrival in `scripts/clock_report.tcl` (30 ps allowed), `clk` skew of
68.9, 62.1 and 56.6 ps at SS, TT and FF (run 13: 58.8, 44.3 and 43.4 ps), hold of +5.15 ps in the base and +1.44 ps
in the ECO revision, and setup of +2.90 and +2.88 ps. Release 1.0 therefore stands on run 13's database alone, and
its flow does not close the block on every build. The flow of release 1.0.1 makes the clock-gate copies and the SRAM
clock drivers so that no clock net is split after routing, holds clock pins, port registers and hold to margins
inside sign-off's limits, and stops on a miss before sign-off (plan, timing budgets).

Release 1.0.1 is not yet tagged. Three builds of its flow from an empty `build/` have run (run records 15 to 17).
Build A (commit e2c4fbd) stopped at the flow's own check with port registers 27.9 ps early (`pass_in`) and 25.2 ps
late (`pass_out`) at SS. Build B was carried through the stages that changed after it: its base revision gave SIGNOFF
PASS at commit 0254785 (setup +5.68 ps, hold +2.47 ps) and its ECO revision at ccd4115 (30 checks; setup +6.07 ps,
hold +2.47 ps), both without `--record`. Build C, `make signoff SIGNOFF_ARGS=--record` on a clean checkout of ccd4115,
stopped at the flow's check on -2.1 ps of setup at SS and -0.7 ps of hold at FF, both on input paths: the check read
the constraints before the extraction, so the port budgets counted from another reference register than sign-off's,
and the same database read in sign-off's order gives +4.9 and +2.8 ps. With the check reading as sign-off reads
(commit 650c5bf), build C carried on through the polish, the ECO layout and both sign-off runs gave SIGNOFF PASS for
both revisions (base: setup +4.95 ps, hold +2.76 ps, `clk` skew 57.9 ps, 70.9 mW, 83,181 cells; ECO: setup +4.94 ps,
hold +2.76 ps, 133 cells added and 9 moved), with four-state, both scan shifts, the clock report at three corners, the
floorplan check and the four install runs passing (run record 17). That took two runs of `make signoff` and no
`--record`, so a `make signoff SIGNOFF_ARGS=--record` run once on a clean checkout of the commit to be tagged is still
to come. The table below keeps release 1.0's figures.

| target | specification | base revision | ECO revision | source |
|---|---|---|---|---|
| setup at SS, 1.0 ns, 5% OCV, 30 ps uncertainty | slack >= 0 | +2.61 ps at the worst of both modes and three corners (run 11: -33.2 ps; run 10: -108.1 ps) | +2.94 ps | run 14, sign-off slack check |
| hold, 8 ps uncertainty | slack >= 0 | +5.42 ps (run 11: -8.0 ps at FF) | +6.44 ps | run 14, sign-off slack check |
| slew at SS | Liberty's 320 ps | no pin over | no pin over | run 14, sign-off electrical check |
| clock-pin slew at TT | at most 60 ps | 51.7 ps at most on 14,578 register clock pins. The flow's extraction reads up to 60.6 ps on three clock-gate copies' clock pins, which sign-off does not judge (run record 13) | 51.6 ps on 14,582 | run 14, sign-off clocks check |
| port registers about the mean clock arrival | within 30 ps at every corner (sign-off: 50 ps) | all within 30 ps at SS, TT and FF; the furthest -26.7 ps (`pass_in`, SS) and +20.4 ps (`host_rd_out`, FF); sign-off: 32.1 ps at most from the mean of all `clk` registers | sign-off: 31.9 ps at most | run 13, `scripts/clock_report.tcl`; run 14, sign-off clocks check |
| `clk` register skew | | 58.8 ps at SS, 44.3 ps at TT, 43.4 ps at FF; insertion 390.7, 272.6 and 205.7 ps on average | insertion 392.2, 273.7 and 206.5 ps on average | run 13, `scripts/clock_report.tcl`; run 14, sign-off clocks check |
| write rate | at most 8 cycles a line | 8.000 | 8.000 | bench run `test=workload` |
| read rate | at most 8 cycles a line | 8.000 | 8.000 | bench run `test=workload` |
| read latency, input to output register | at most 23 cycles | 20 | 20 | bench run `test=workload` |
| read latency during a rebuild's installs | at most 21 cycles in the ECO revision | up to 534 | 21 (`FIGURE install_read_latency_cycles`), also on the routed netlist | sign-off bench check; `make eco-gate-install` |
| ECO size | at most 200 cells added, 300 moved | | 130 added, 8 moved (108 removed, 19 resized) | run 14, sign-off frozen and goals checks |
| coverage | 90% of lines and branches | 97.8% of lines, 96.7% of branches | 99.0%, 98.4% | sign-off coverage check |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | 30 of 30, 18 of 20 | sign-off mutants check |
| size | about 50,000 placed cells, at most 1.5 x 100,000 synthesized | 66,864 synthesized, 82,083 placed | 66,616 synthesized, 82,105 placed | run 14, sign-off size check |
| outline | about 1.3:1 at 46% starting utilization | 200.7 x 157.7 um core (1.27:1), 46.4% at the floorplan, 53.0% after routing | the same outline, 53.0% after routing | runs 13 and 14, `scripts/check_floorplan.py`; run 14, sign-off frozen check |
| SLVT share | at most 25% of cells | 24.4% | 24.4% | runs 13 and 14, `scripts/check_floorplan.py` |
| signal routing | M1 to M7, M8 and M9 for power | M2 to M7, no router violation; no open or short; DRC and LVS pass | the same | run 14, sign-off routing, drc and lvs checks |
| static IR drop | within 3% per rail | 1.76% on VDD, 1.91% on VSS (M8 and M9 straps 2.0 um wide at 8 um, 20 um bump pads); run 10: 5.38% and 5.91% with one feed point a bump | 1.76%, 1.91% | run 14, sign-off ir check |
| power | | 70.0 mW at TT | 70.0 mW | run 14, sign-off power check, SRAM power estimated |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | run 14, `signoff/pending` holds no row |

SRAM timing and power rest on the typical-only fakeram views and are estimates.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts in `/opt/orfs/flow` with
OpenROAD and Yosys, Verilator, Icarus Verilog, and Python 3.11 with pytest. It uses the ASAP7 platform of the flow and
copies none of its files.

## Build and test

`build/` holds every result and is not committed. `make ci` is the test command, and `.ci/run` calls it.

| command | what it does |
|---|---|
| `make ci` | everything below except `place`, `signoff`, `handoff` and `eco-bench` |
| `make model-test` | pytest of the Python reference model |
| `make signoff-ci` | `signoff run signoff/mcl_lane.toml --only lock,design,bench,coverage,mutants` |
| `make bench` | the twelve testbench runs in Verilator (`tb/run.sh`) |
| `make lockstep` | every bench run on the current RTL beside the `trial-netlist` RTL, all outputs compared every cycle |
| `make eco-rtl`, `make eco-tb` | the ECO revision's RTL and bench: copies of `rtl/` and `tb/` in `build/eco/` with the patches of `eco/` |
| `make eco-bench` | the twelve runs and four ECO runs on the ECO RTL, with the arbitration checks |
| `make eco-lockstep` | the ECO RTL beside the frozen RTL up to the fourth rebuild pass, then its read transfers in order |
| `make four-state` | Icarus run in which no control output is unknown after reset |
| `make ci-place` | synthesis, floorplan and global placement, then the placed-design checks, the floorplan check and `signoff run --early` |
| `make place` | through detailed placement and timing repair |
| `make signoff` | the whole flow to GDS with the timing ECO stages (threshold-voltage swaps, clock-net splits, slew, setup and hold repair with the changed nets routed again, last swaps), then the ECO revision's layout (`make eco-flops`), then `signoff run` of each revision, beside the four-state run, the scan shift through every chain, the clock report at three corners and the floorplan check on the base, and the scan shift, the four gate-level install runs and the floorplan check on the ECO revision |
| `make eco-layout`, `make eco-flops` | the ECO revision on the base's routed database: synthesis of the ECO RTL, the patch with its placement and repair, routing, gate swaps, GDS (`eco-layout`); then SLVT launch flops on setup misses that remain and the GDS again (`eco-flops`), in `build/flow_eco/` |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC of each routed revision in `build/handoff/`; `make handoff-revision HANDOFF_REVISION=NAME HANDOFF_DB=FOLDER` writes one |
| `$PYTHON_EXE scripts/drc_windows.py FOLDER...` | the distinct drc windows that sign-off's drc runs (`--seed` draws others) drew, from their `drc` folders |
| `python3 scripts/port_summary.py build/handoff/NAME` | each interface's worst setup, hold and clock-to-output and each clock's tree paths from a revision's timing models |

`make signoff` rebuilds every result from the committed files. In run 13 the flow to GDS took 4 h 41 min from an
empty `build/`: 3 min for synthesis, 8 min for global placement, 15 min for placement repair and 14 min for the clock
tree on eight threads, then on twelve 21 min for global routing with its hold repair, 1 h 31 min for detailed
routing (34 GB at most), 6 min for the final stage, 11 min for the threshold-voltage swaps, 9 min for the clock
splits and repair, 1 h 28 min to route every net again from its guide (33 GB) and 11 min for the extraction, the
polish and the GDS. The sign-off run took 77 minutes on six cores, most of it in the timing audit of `func` at SS.
Each flow stage reruns only when the content of its inputs changes (`flow/flow.mk`). Detailed routing does not
repeat exactly at the same thread count: run 13's first pass left 34,730 violations where run 11's left 34,656 from
the same global route, so a rebuild gives a database of its own, which needs its own sign-off run. In run 14 the ECO
layout took 4 min for synthesis, 15 min for the patch and repair, 22 min for a routing of the changed nets that
stopped on DRT-1231, 1 h 55 min to route every net from its guide on eight threads (31 GB), 12 min for the report,
extraction, gate swaps and GDS, and 8 min for the launch flop stage; both sign-off runs side by side took 88 minutes.
`make signoff` builds the ECO layout before the sign-off runs start, since its routing beside the base's sign-off run
left the machine 0.4 GB free. On the machine of run record 15 the base's flow took 17 minutes through placement,
7 for the clock tree, 10 for global routing, 33 for detailed routing (34 GB), 5 for the final stage, 3 for the
threshold-voltage swaps and 56 for the timing ECO to the flow's check, of which 42 were three tries at routing the
changed nets (the first two stopped on DRT-1231, each on a scan-enable pin, and the nets of the named pins were
unwired for the next try).

## Open items

- The register port change (commit de54ce9) is in no laid-out database: `make signoff SIGNOFF_ARGS=--record` from
  an empty `build/` must give SIGNOFF PASS for both revisions with the project's own checks, the ECO revision's
  floorplan check among them, and then `make handoff` and doc/integration.rst must be renewed from that build. One
  such build of de54ce9 stopped at the flow's check with `host_rd_in` and `host_rd_out` registers 46.7 ps before the
  mean `clk` arrival at SS (30 ps allowed), `clk` skew of 92.9 ps at SS and -2.6 ps of hold at FF; the cause was not looked for (run record
  18). Release 1.0.1 is not tagged.
- Hold is +2.5 ps at FF in build B and +2.8 ps in build C, both revisions, against the 15 ps that the timing ECO
  repairs to on estimated wires; routing some 4,000 changed nets took 12.5 ps of it in build B.
- The timing ECO's hold repair, the polish and the ECO layout's last swaps read both corners in one session with the
  constraints before the extraction, so their reference register for port budgets is not sign-off's; only the flow's
  check reads in sign-off's order (run record 17).
- ECO routing on a routed database stops on DRT-1231 at scan-enable pins that it did not touch, the same pins for the
  same database: in build B the timing ECO's routing at two (`u_rebuild.work_first[0][67]` and
  `u_decoder.u_control.stage[7]`) and the V1 cut repair at one
  (`u_decoder.g_way[1].u_lookahead.g_staged[0].u_group.data_out[38]`), in build C the timing ECO's routing at one
  (`u_decoder.g_way[1].u_lookahead.g_staged[0].u_group.data_out[80]`). The retries pass, at 17 to 35 minutes a
  build; why those pins lose their access points was not found (`pin_access` alone gives every pin one).
- Sign-off's drc draws 72 of 357 windows. On build C's base, its draw and eleven more (`--seed` 2 to 12) covered 262
  of the 357, with no judged marker (`scripts/drc_windows.py`, run record 17); the other 95, and all but 72 of the ECO
  revision's, were not drawn. The flow's V1 check reads the whole die, but for that one kind of pair only.
- Margins are small: +2.61 ps setup and +5.42 ps hold in the base, +2.94 ps and +6.44 ps in the ECO revision. The
  decode loops' registers lack the flow's extra setup uncertainty that the lookahead's have.
- The stamp of run 14's ECO layout was written by hand under the shortened stamp name rather than routing the ECO
  again; a rebuild from an empty `build/` routes it again, and, since detailed routing does not repeat exactly, gives
  a database that needs its own sign-off run (run record 14).
- In run 13's database, the flow's extraction reads three clock-gate copies' clock pins of the base at 60.3 to 60.6
  ps at TT, behind two tree leaves that took those copies in the timing ECO without being judged again; sign-off
  judges register clock pins only (run record 13). The flow now judges those leaves and every clock pin (run record
  15).
- Surviving mutants (base 27 and 106, ECO 98 and 106) are listed with the reason that no output changes
  (doc/verification.rst).
- The design has about 67,000 synthesized cells against the estimate of 50,000, at the smallest planned
  `LOOKAHEAD` of 16 (plan, sizing).
- SRAM timing and power rest on the typical-only fakeram views, and the views have not been tried in a chip-level
  flow (doc/integration.rst).
