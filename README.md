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

The RTL is frozen at tag `rtl-freeze`. The outline that 46% starting utilization gives is a die of 204.984 x
162.000 um, 33,207 um2, with a core of 200.664 x 157.680 um. Later RTL changes need a reason from a report, a review
finding or a failing test.

## Targets and results

The figures are those of run 13 (run record 13), which built the base revision with `make eco` from an empty
`build/` at the flow of commit 4fcad64 and ran `signoff run signoff/mcl_lane.toml --record` on it at commit 98e4ea0.
It gave SIGNOFF PASS for the base revision: 28 checks pass, and frozen, antenna, rebuilt, levels, faults and
record do not apply. The project's own checks pass on the same database: four-state, the scan shift through all 16
chains, the clock report at SS, TT and FF, and the floorplan check. The ECO revision is not signed off (Open items).

| target | specification | measured | source |
|---|---|---|---|
| setup at SS, 1.0 ns, 5% OCV, 30 ps uncertainty | slack >= 0 | +2.61 ps at the worst of both modes and three corners (run 11: -33.2 ps on 63 endpoints; run 10: -108.1 ps) | run 13, sign-off slack check |
| hold, 8 ps uncertainty | slack >= 0 | +5.42 ps at the worst of both modes and three corners (run 11: -8.0 ps at FF) | run 13, sign-off slack check |
| slew at SS | Liberty's 320 ps | no pin over (run 11: 3 pins up to 342.8 ps) | run 13, sign-off electrical check |
| clock-pin slew at TT | at most 60 ps | 51.7 ps at most on the 14,578 register clock pins (run 11: 92.8 ps on 121 pins over). The flow's extraction reads up to 60.6 ps on three clock-gate copies' clock pins, which sign-off does not judge (run record 13) | run 13, sign-off clocks check; the flow's extraction at TT |
| port registers about the mean clock arrival | within 30 ps at every corner | all within 30 ps at SS, TT and FF; the furthest -26.7 ps (`pass_in`, SS) and +20.4 ps (`host_rd_out`, FF) | run 13, `scripts/clock_report.tcl` |
| `clk` register skew | | 58.8 ps at SS, 44.3 ps at TT, 43.4 ps at FF; insertion 390.7, 272.6 and 205.7 ps on average | run 13, `scripts/clock_report.tcl` |
| write rate | at most 8 cycles a line | 8.000 | bench run `test=workload` |
| read rate | at most 8 cycles a line | 8.000 | bench run `test=workload` |
| read latency, input to output register | at most 23 cycles | 20 | bench run `test=workload` |
| coverage | 90% of lines and branches | 97.8% of lines, 96.7% of branches | sign-off coverage check |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | sign-off mutants check |
| size | about 50,000 placed cells, at most 1.5 x 100,000 synthesized | 66,864 synthesized, 82,083 placed | run 13, sign-off size check, `scripts/check_floorplan.py` |
| outline | about 1.3:1 at 46% starting utilization | 200.7 x 157.7 um core (1.27:1), 46.4% at the floorplan, 53.0% after routing | run 13, `scripts/check_floorplan.py` |
| SLVT share | at most 25% of cells | 24.4% | run 13, `scripts/check_floorplan.py` |
| signal routing | M1 to M7, M8 and M9 for power | M2 to M7, no router violation; no open or short; DRC and LVS pass | run 13, sign-off routing, drc and lvs checks |
| static IR drop | within 3% per rail | 1.76% on VDD, 1.91% on VSS (M8 and M9 straps 2.0 um wide at 8 um, 20 um bump pads); run 10: 5.38% and 5.91% with one feed point a bump, and on its layout with the new grid and the bumps shifted by half their pitch 1.33% and 1.35% | run 13, sign-off ir check; run record 11 |
| power | | 70.0 mW at TT | run 13, sign-off power check, SRAM power estimated |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (base revision); `signoff/pending` holds no row | run 13, `signoff/pending` |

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
| `make signoff` | the whole flow to GDS with the timing ECO stages (threshold-voltage swaps, clock-net splits, slew, setup and hold repair with the changed nets routed again, last swaps), then `signoff run` beside the four-state run, the scan shift through every chain, the clock report at three corners and the floorplan check |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC of each routed revision in `build/handoff/` |

`make signoff` rebuilds every result from the committed files. In run 13 the flow to GDS took 4 h 41 min from an
empty `build/`: 3 min for synthesis, 8 min for global placement, 15 min for placement repair and 14 min for the clock
tree on eight threads, then on twelve 21 min for global routing with its hold repair, 1 h 31 min for detailed
routing (34 GB at most), 6 min for the final stage, 11 min for the threshold-voltage swaps, 9 min for the clock
splits and repair, 1 h 28 min to route every net again from its guide (33 GB) and 11 min for the extraction, the
polish and the GDS. The sign-off run took 77 minutes on six cores, most of it in the timing audit of `func` at SS.
Each flow stage reruns only when the content of its inputs changes (`flow/flow.mk`). Detailed routing does not
repeat exactly at the same thread count: run 13's first pass left 34,730 violations where run 11's left 34,656 from
the same global route, so a rebuild gives a database of its own, which needs its own sign-off run. CI on a clean
checkout passed in 17.3 minutes beside a flow run.

## Open items

- The ECO revision is not signed off. On run 13's database the ECO layout's patch and repair add 130 cells and move
  18 (at most 200 and 300), and the changed logic reads -20.5 ps of setup on the base's routed parasitics, from a
  dictionary arbiter's `freeze` register into the rebuild's `g_next` clock-gate enables, through two base `OR3x1`
  gates that the repair holds. Routing only the changed nets stopped on a pin that the ECO had not touched
  (DRT-1231); `make eco-route` now routes every net again from its guide after that error, and the ECO's
  threshold-voltage swaps after routing (`flow/eco_layout_polish.tcl`) are written for such paths. Neither has run to the
  end (run record 13).
- The hand-off views of run 13 and of the ECO revision are not built; `make handoff` stops while the ECO revision's
  database is missing, and doc/integration.rst still gives run 10's figures. `v1.0` is not tagged.
- The flow's extraction reads three clock-gate copies' clock pins at 60.3 to 60.6 ps at TT, behind two tree leaves
  that took those copies in the timing ECO without being judged again; sign-off judges register clock pins only
  (run record 13).
- The decode loops' registers lack the flow's extra setup uncertainty that the lookahead's have, and the margins
  left are small (+2.6 ps setup, +5.4 ps hold).
- Surviving mutants (one in the base draw, two in the ECO draw) are listed with the reason that no output changes
  (doc/verification.rst).
- The design has about 67,000 synthesized cells against the estimate of 50,000, at the smallest planned
  `LOOKAHEAD` of 16 (plan, sizing).
