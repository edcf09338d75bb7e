# mcl_lane

`mcl_lane` is the lossless Huffman cache-line compression lane of a CXL memory-expander controller, in ASAP7 at
1.0 GHz. It compresses 64-byte lines on their way from the host to memory and decompresses them on the way back, with
canonical codes of up to 12 bits trained from sampled traffic, two table generations, and two decode ways that start
from a fixed split of each line. Both directions are 512-bit valid/ready streams. The block also carries the
neighbouring channel's 576-bit read-return bus through two register stages. It is implemented flat with nine SRAM
macros.

<img src="runs/18_routed.png" width="360" alt="signal wires of mcl_lane on M2 to M7, base revision, run 18">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table in [doc/design_review.rst](doc/design_review.rst), the
testbench in [doc/verification.rst](doc/verification.rst) and the runs in [runs/README.rst](runs/README.rst).

## RTL freeze

The RTL is frozen at tag `rtl-freeze`, with two later changes to the register port's handshake, each for a failing
testbench case: `reg_ack` rises only while `reg_req` is high (commit de54ce9, run record 18), and a request is passed
on to the core again only after `request` has been low on two `reg_clk` edges and the core's acknowledge is then seen
low (commit e9c0dd6, run record 19). The outline follows from each synthesis at 46% starting utilization. For the
current RTL it is a die of 204.552 x 162.000 um, 33,137 um2, with a core of 200.232 x 157.680 um (204.984 x 162.000
um at the tag, 205.848 x 159.840 um in run 18), within the 33,210 um2 that RTL freeze set. Later RTL changes need a
reason from a report, a review finding or a failing test.

## Targets and results

The current RTL has no signed-off layout yet. Its build from an empty `build/` (run 19, run record 19) routed the
base with no global-routing overflow and no router violation, and was stopped in the base's timing ECO. The figures
below are those of run 18, the RTL before commit e9c0dd6.

Run 18 (run record 18) laid out both revisions of the RTL before commit e9c0dd6 from an empty `build/`, on a clean
clone of the main branch. The base ran through the committed flow, and the timing ECO's last stage (the polish) was corrected
twice during the run and ran again from its saved input (commits 684f1ae and 8deac9c). The ECO revision ran on that
base, with corrections of its repair (617cec1) and of its last swap stage (78f1152 and 1d73bc5), the latter run again
on its own database. No ECO script was needed for the register port change, since both revisions were laid out again.
Because of those corrections the steps of `make signoff` ran as pieces in the one clone rather than as a single
command: `signoff run signoff/mcl_lane.toml --record` with four-state, the scan shift through all 16 chains, the clock
report at SS, TT and FF and the floorplan check on the base, and then `make signoff-eco SIGNOFF_ARGS=--record` with the
scan shift, the four gate-level install runs and the floorplan check on the ECO revision.

The base gave SIGNOFF PASS with 27 checks passed (lock, frozen, antenna, rebuilt, levels, faults and record do not
apply; the clone holds no copy of the specification's lock folder), and its own checks passed. The ECO revision gave SIGNOFF PASS with 28 checks passed (lock, antenna, rebuilt, levels,
faults and record do not apply), and its own checks passed.
`signoff/pending` holds no row. `make handoff` wrote the hand-off views of both revisions from these databases in
the same clone (doc/integration.rst).

Release 1.0 is commit fd5ac37, tagged `v1.0`, on the RTL before the register port change (runs 13 and 14). The flow
of release 1.0.1 makes the clock-gate copies and the SRAM clock drivers so that no clock net is split after routing,
holds clock pins, port registers and hold to margins inside sign-off's limits, and stops on a miss before sign-off
(plan, timing budgets). Its earlier builds are in run records 15 to 17. Release 1.0.1 is not tagged.

| target | specification | base revision | ECO revision | source |
|---|---|---|---|---|
| setup at SS, 1.0 ns, 5% OCV, 30 ps uncertainty | slack >= 0 | +9.56 ps at the worst of both modes and three corners | +9.45 ps | run 18, sign-off slack check |
| hold, 8 ps uncertainty | slack >= 0 | +2.29 ps (at SS; +8.73 ps at FF) | +2.12 ps | run 18, sign-off slack check |
| slew at SS | Liberty's 320 ps | no pin over, 291 ps at most | no pin over, 291 ps at most | run 18, sign-off electrical check |
| clock-pin slew at TT | at most 60 ps | 33.4 ps at most on 14,578 register clock pins; the flow's extraction reads 47.1 ps at most on 15,768 clock pins of registers, clock gates and SRAMs | 53.9 ps at most on 14,582 register clock pins (`u_decoder.install_wait_count[1]`) | run 18, sign-off clocks check; `scripts/clock_report.tcl` |
| port registers about the mean clock arrival | within 30 ps at every corner (sign-off: 50 ps for every `clk` register) | all within 30 ps at SS, TT and FF, the furthest -18.8 ps and +23.3 ps (`pass_out`, SS); sign-off: every `clk` register within 36.2 ps of the mean | sign-off: every `clk` register within 36.0 ps of the mean | run 18, `scripts/clock_report.tcl` and sign-off clocks check |
| `clk` register skew | | 61.5 ps at SS, 56.0 ps at TT, 53.6 ps at FF; insertion 397.1, 277.3 and 209.3 ps on average | 61.4 ps at SS, 56.0 ps at TT, 53.4 ps at FF; insertion 397.9, 277.8 and 209.7 ps on average | run 18, `scripts/clock_report.tcl` |
| write rate | at most 8 cycles a line | 8.000 | 8.000 | bench run `test=workload` |
| read rate | at most 8 cycles a line | 8.000 | 8.000 | bench run `test=workload` |
| read latency, input to output register | at most 23 cycles | 20 | 20 | bench run `test=workload` |
| read latency during a rebuild's installs | at most 21 cycles in the ECO revision | up to 534 | 21 (`FIGURE install_read_latency_cycles`), also on the routed netlist | sign-off bench check; `make eco-gate-install` |
| ECO size | at most 200 cells added, 300 moved | | 131 added, 17 moved (69 removed, 22 resized, 425 nets routed again) | run 18, sign-off frozen and goals checks |
| coverage | 90% of lines and branches | 97.8% of lines, 96.7% of branches | 99.0%, 98.4% | sign-off coverage check |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | 30 of 30, 18 of 20 | sign-off mutants check |
| size | about 50,000 placed cells, at most 1.5 x 100,000 synthesized | 65,566 synthesized, 81,974 placed | 65,771 synthesized, 82,036 placed | run 18, sign-off size check |
| outline | about 1.3:1 at 46% starting utilization | 201.5 x 155.5 um core (1.30:1), 46.0% at the floorplan, 53.5% after routing | the same outline, 53.6% after routing | run 18, `flow/floorplan.py` and `scripts/check_floorplan.py` |
| SLVT share | at most 25% of cells | 23.8% | 23.8% | run 18, `scripts/check_floorplan.py` |
| signal routing | M1 to M7, M8 and M9 for power | M2 to M7, no router violation; no open or short; DRC and LVS pass | the same | run 18, sign-off routing, drc and lvs checks |
| static IR drop | within 3% per rail | 2.18% on VDD, 1.92% on VSS (M8 and M9 straps 2.0 um wide at 8 um, 20 um bump pads) | 2.18%, 1.92% | run 18, sign-off ir check |
| power | | 70.9 mW at TT | 70.9 mW | run 18, sign-off power check, SRAM power estimated |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | run 18, `signoff/pending` holds no row |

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

`make signoff` rebuilds every result from the committed files. Each flow stage reruns only when the content of its
inputs changes (`flow/flow.mk`). Detailed routing does not repeat exactly at the same thread count, so a rebuild gives
a database of its own, which needs its own sign-off run. In run 18, on a machine slower than earlier runs', the base
took 31 minutes through placement repair, 16 for the clock tree, 21 for global routing, 1 h 26 min for detailed
routing (34.7 GB at most), 8 for the final stage, 11 for the threshold-voltage swaps, 2 h 31 min for the timing ECO's
repair and routing (a first routing of the changed nets stopped on DRT-1231 after 30 minutes, the retry took 57) with
the V1 cut repair, and 15 for the polish and the flow's check. The ECO layout took 1 h 45 min, 53 minutes of it in
routing (34.4 GB at most). `make signoff` builds the ECO layout before the sign-off runs start, since its routing beside
a sign-off run outgrows the machine's 48 GB. The sign-off run took 86 minutes for the base and 92 for the ECO revision,
on six cores each, side by side for 33 minutes.

## Open items

- The current RTL has no signed-off layout. Run 19's `make signoff SIGNOFF_ARGS=--record`, on a clean clone of
  the main branch, was stopped in the base's timing ECO (run record 19). The base's timing ECO and polish with the
  flow's check, the ECO revision's layout, both sign-off runs, the project's own checks and the hand-off views of the
  current RTL are owed, and doc/integration.rst gives run 18's figures until then. Run 18's `make signoff` ran as
  pieces in one clone, because its last stages were corrected during the run (run record 18). Release 1.0.1 is not
  tagged.
- The ECO layout's changed logic keeps -188.0 ps of setup on estimated wires after its repair (at the clock-gate
  copies of `u_rebuild.g_next`), and only the threshold-voltage swaps after routing close it (14 in run 18). The ECO
  revision's clock pins reach 53.9 ps at TT on the flow's extraction (`u_decoder.install_wait_count[1]`), 1.1 ps under
  the flow's 55.
- The timing ECO's hold repair, the polish and the ECO layout's last swaps read both corners in one session with the
  constraints before the extraction, so their reference register for port budgets is not sign-off's; only the flow's
  check reads in sign-off's order (run record 17).
- ECO routing on a routed database stops on DRT-1231 at scan-enable pins that it did not touch, the same pins for the
  same database: in build B the timing ECO's routing at two (`u_rebuild.work_first[0][67]` and
  `u_decoder.u_control.stage[7]`) and the V1 cut repair at one
  (`u_decoder.g_way[1].u_lookahead.g_staged[0].u_group.data_out[38]`), in build C the timing ECO's routing at one
  (`u_decoder.g_way[1].u_lookahead.g_staged[0].u_group.data_out[80]`), in run 18 the timing ECO's routing at one
  (`u_decoder.u_assembly.u_stage.data_out[26]`). The retries pass, at 17 to 57 minutes a build; why those pins lose
  their access points was not found (`pin_access` alone gives every pin one).
- The polish chooses its clock-driver swaps at TT. An SLVT buffer gains more at SS and FF than at TT, so a swap high
  in the tree moves registers further at those corners; the rules keep to leaves and to buffers whose subtree holds
  no port register, and the flow's check at SS, TT and FF stops a build that still misses (run record 18).
- Sign-off's drc draws 72 of 357 windows. On build C's base, its draw and eleven more (`--seed` 2 to 12) covered 262
  of the 357, with no judged marker (`scripts/drc_windows.py`, run record 17); the other 95, and all but 72 of the ECO
  revision's, were not drawn, and on run 18 only sign-off's own 68 of the die's 336 windows of each revision were
  drawn. The flow's V1
  check reads the whole die, but for that one kind of pair only.
- Margins are small: +9.56 ps setup and +2.29 ps hold in the base, +9.45 ps and +2.12 ps in the ECO revision
  (run 18). The decode loops' registers lack the flow's extra setup uncertainty that the lookahead's have.
- The stamp of run 14's ECO layout was written by hand under the shortened stamp name rather than routing the ECO
  again; a rebuild from an empty `build/` routes it again, and, since detailed routing does not repeat exactly, gives
  a database that needs its own sign-off run (run record 14).
- In run 13's database, the flow's extraction reads three clock-gate copies' clock pins of the base at 60.3 to 60.6
  ps at TT, behind two tree leaves that took those copies in the timing ECO without being judged again; sign-off
  judges register clock pins only (run record 13). The flow now judges those leaves and every clock pin (run record
  15).
- In run 18's timing models the ECO revision's `host_rd_valid` clock-to-output at SS is 637.2 ps against the base's
  571.2 ps. The ECO's changed logic loads the base's `INVx1` ahead of the output buffer, which the ECO keeps at its
  size (doc/integration.rst); the port's setup slack at SS is +167.0 ps.
- The testbench runs at `LOOKAHEAD` 16 only, since its read latency is fixed at 20 cycles, and outside the re-request
  sweep it does not judge `reg_ack` falling with `reg_req` high within 200 ns of a reset (doc/verification.rst).
- Surviving mutants (base 27 and 106, ECO 98 and 106) are listed with the reason that no output changes
  (doc/verification.rst).
- The design has about 67,000 synthesized cells against the estimate of 50,000, at the smallest planned
  `LOOKAHEAD` of 16 (plan, sizing).
- SRAM timing and power rest on the typical-only fakeram views, and the views have not been tried in a chip-level
  flow (doc/integration.rst).
