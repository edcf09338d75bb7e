# mcl_lane

`mcl_lane` is the lossless Huffman cache-line compression lane of a CXL memory-expander controller, in ASAP7 at
1.0 GHz. It compresses 64-byte lines on their way from the host to memory and decompresses them on the way back, with
canonical codes of up to 12 bits trained from sampled traffic, two table generations, and two decode ways that start
from a fixed split of each line. Both directions are 512-bit valid/ready streams. The block also carries the
neighbouring channel's 576-bit read-return bus through two register stages. It is implemented flat with nine SRAM
macros.

<img src="runs/19_routed.png" width="360" alt="signal wires of mcl_lane on M2 to M7, base revision, run 19">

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

Run 19 (run record 19) laid out both revisions of the current RTL from an empty `build/`, on a clean clone of the
main branch, with `make signoff SIGNOFF_ARGS=--record` for the base and `make signoff-eco SIGNOFF_ARGS=--record` for
the ECO revision, in the same clone. It was started again after each correction of the flow and once after the
machine stopped it, each time from the first stage whose inputs had changed or that had not ended (run record 19).

The base gave SIGNOFF PASS with 27 checks passed (lock, frozen, antenna, rebuilt, levels, faults and record do not
apply; the clone holds no copy of the specification's lock folder), and its own checks passed. The ECO revision gave SIGNOFF PASS with 28 checks passed (lock, antenna, rebuilt, levels, faults and record do not
apply), 185 cells added against the 200 that it may, and its own checks passed.
`make handoff-revision` wrote both revisions' hand-off views from their databases in the same clone and read each
of them back (doc/integration.rst).

Release 1.0 is commit fd5ac37, tagged `v1.0`, on the RTL before the register port changes (runs 13 and 14). The flow
of release 1.0.1 makes the clock-gate copies and the SRAM clock drivers so that no clock net is split after routing,
holds clock pins, port registers and hold to margins inside sign-off's limits, and stops on a miss before sign-off
(plan, timing budgets). Its earlier builds are in run records 15 to 17. Release 1.0.1 is not tagged.

| target | specification | base revision | ECO revision | source |
|---|---|---|---|---|
| setup at SS, 1.0 ns, 5% OCV, 30 ps uncertainty | slack >= 0 | +2.04 ps at the worst of both modes and three corners (`func`, SS) | +2.55 ps at the worst of both modes and three corners (`func`, SS) | run 19, sign-off slack check |
| hold, 8 ps uncertainty | slack >= 0 | +7.32 ps (at FF; +21.14 ps at SS) | +5.36 ps (at FF; +22.08 ps at SS) | run 19, sign-off slack check |
| slew at SS | Liberty's 320 ps | no pin over, 303.4 ps at most | no pin over, 312.9 ps at most | run 19, sign-off electrical check |
| clock-pin slew at TT | at most 60 ps | 47.9 ps at most on 14,579 register clock pins; the flow's extraction reads 53.0 ps at most on 15,754 clock pins of registers, clock gates and SRAMs | 47.9 ps at most on 14,583 register clock pins; the flow's extraction reads 53.0 ps at most on 15,758 clock pins | run 19, sign-off clocks check; `scripts/clock_report.tcl` |
| port registers about the mean clock arrival | within 30 ps at every corner (sign-off: 50 ps for every `clk` register) | all within 30 ps at SS, TT and FF, the furthest -18.9 ps (`pass_in`, SS) and +21.7 ps (`host_rd` outputs, FF); sign-off: every `clk` register within 39.3 ps of the mean | all within 30 ps at SS, TT and FF on the flow's check; sign-off: every `clk` register within 40.9 ps of the mean | run 19, `scripts/clock_report.tcl` and sign-off clocks check |
| `clk` register skew |  | 75.7 ps at SS, 63.5 ps at TT, 59.7 ps at FF; insertion 397.0, 277.6 and 209.9 ps on average | 75.8 ps at SS, 63.6 ps at TT, 59.9 ps at FF on the flow's check; insertion 398.3, 278.5 and 210.6 ps on average | run 19, `scripts/clock_report.tcl` |
| write rate | at most 8 cycles a line | 8.000 | 8.000 | bench run `test=workload` |
| read rate | at most 8 cycles a line | 8.000 | 8.000 | bench run `test=workload` |
| read latency, input to output register | at most 23 cycles | 20 | 20 | bench run `test=workload` |
| read latency during a rebuild's installs | at most 21 cycles in the ECO revision | up to 534 | 21 in sign-off's bench, and 21 (`FIGURE install_read_latency_cycles`) on the routed ECO netlist | sign-off bench check; `make eco-gate-install` |
| ECO size | at most 200 cells added, 300 moved |  | 185 added, 4 moved (67 removed, 24 resized, 651 nets routed again); 45 more of the cells that it places stand on the sites of removed base cells under their names, rewired | run 19, sign-off frozen and goals checks |
| coverage | 90% of lines and branches | 97.8% of lines, 96.7% of branches | 99.0%, 98.4% | sign-off coverage check |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | 30 of 30, 18 of 20 | sign-off mutants check |
| size | about 50,000 placed cells, at most 1.5 x 100,000 synthesized | 66,459 synthesized, 83,171 placed | 66,454 synthesized, 83,289 placed | run 19, sign-off size check |
| outline | about 1.3:1 at 46% starting utilization | 200.2 x 157.7 um core (1.27:1), 46% at the floorplan, 53.7% after routing | the same outline, 53.7% after routing | run 19, `flow/floorplan.py` and `scripts/check_floorplan.py` |
| SLVT share | at most 25% of cells | 24.3% | 24.3% | run 19, `scripts/check_floorplan.py` |
| signal routing | M1 to M7, M8 and M9 for power | M2 to M7, no router violation; no open or short; DRC and LVS pass | M2 to M7, no router violation; no open or short; DRC and LVS pass | run 19, sign-off routing, drc and lvs checks |
| static IR drop | within 3% per rail | 1.73% on VDD, 1.92% on VSS (M8 and M9 straps 2.0 um wide at 8 um, 20 um bump pads) | 1.73% on VDD, 1.92% on VSS | run 19, sign-off ir check |
| power |  | 70.9 mW at TT | 70.9 mW at TT | run 19, sign-off power check, SRAM power estimated |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | run 19 |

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
| `make signoff` | the whole flow to GDS with the timing ECO stages (threshold-voltage swaps, clock-net splits, slew, setup and hold repair with the changed nets routed again, last swaps), then the ECO revision's layout and its closure (`make eco-close`), then `signoff run` of each revision, beside the four-state run, the scan shift through every chain, the clock report at three corners and the floorplan check on the base, and the scan shift, the four gate-level install runs and the floorplan check on the ECO revision |
| `make eco-patched`, `make eco-layout`, `make eco-flops`, `make eco-close` | the ECO revision on the base's routed database, in `build/flow_eco/`: synthesis of the ECO RTL and the patch with its placement and repair (`eco-patched`), then routing, gate swaps, GDS (`eco-layout`); SLVT launch flops on setup misses that remain (`eco-flops`); then the closure on the routed database (clock-gate enables moved one buffer earlier, delay cells on hold misses, added cells on the sites of removed base cells of their function), the changed nets routed again, the final views, the GDS and the flow's check (`eco-close`) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC of each routed revision in `build/handoff/`; `make handoff-revision HANDOFF_REVISION=NAME HANDOFF_DB=FOLDER` writes one |
| `$PYTHON_EXE scripts/drc_windows.py FOLDER...` | the distinct drc windows that sign-off's drc runs (`--seed` draws others) drew, from their `drc` folders |
| `python3 scripts/port_summary.py build/handoff/NAME` | each interface's worst setup, hold and clock-to-output and each clock's tree paths from a revision's timing models |

`make signoff` rebuilds every result from the committed files. Each flow stage reruns only when the content of its
inputs changes (`flow/flow.mk`). Detailed routing does not repeat exactly at the same thread count, so a rebuild gives
a database of its own, which needs its own sign-off run. In run 19 the base took 5 minutes for synthesis, 49 through
placement repair, 18 for the clock tree, 23 for global routing, 1 h 5 min for detailed routing with fill (57 minutes
in the router, 33.8 GB at most), 10 for the final stage, 17 for the threshold-voltage swaps, 2 h 31 min for the timing
ECO's repair and routing with the V1 cut repair (its routing of the changed nets stopped twice on DRT-1231, and the
second retry took 43 minutes), and 16 for the polish and the flow's check. The ECO layout took 3 minutes for the ECO
synthesis, 19 for the patch with its repair, 1 h 27 min for routing (a first routing stopped on DRT-1231 after 37
minutes, the retry took 50, 34.9 GB at most), and 25 for the V1 cut check, the final report, the swaps and the GDS.
The launch flop step took 9 minutes, and the closure 1 h 2 min: 7 for its changes, 43 for routing the changed nets
(31 minutes in the router, 33.4 GB at most), 6 for the V1 cut check, the final views and the GDS, and 6 for the
flow's check. `make signoff` builds the ECO layout before the sign-off runs start,
since its routing beside a sign-off run outgrows the machine's 48 GB. The base's sign-off run took 94 minutes on six
cores, the ECO revision's 97.

## Open items

- Run 19's `make signoff SIGNOFF_ARGS=--record` ran in one clean clone, but was started again after three corrections
  of the flow and after the machine stopped it. The ECO revision was routed by `make signoff-eco` after two
  corrections of the ECO layout's hold repair and one of its launch flop swaps, and closed after the closure stage
  was added (7dac0ad); its sign-off run was stopped twice on the pending rows that the closure had made stale (7d12eb6
  meant to take them out and left the file unchanged) and run again after 080e18b took them out. Release 1.0.1 is not tagged.
- In run 19's clone the ECO layout's stamps were renamed by hand when the ECO rules after the layout moved out of
  `flow/eco.mk`, which names the layout's stamp, rather than routing the ECO layout again (run record 19). A rebuild
  from an empty `build/` routes it again and needs its own sign-off run.
- Up to commit 7fac9a0 the ECO revision's launch flop step (`flow/eco_layout_flops.tcl`) also swapped clock gates
  whose enable check kept under 5 ps at SS to SLVT, as the base's polish does; run 19's first ECO layout made that
  swap on `u_reg_port.u_read_gate.u_cell`, a change of the frozen clock tree. From 7dac0ad the ECO closure moves
  such an enable pin one buffer earlier instead.
- The ECO closure judges each of its changes on the routed parasitics with the nets that it changes estimated, and
  each reuse of a removed base cell's site against the estimate at the cell's own place; only the flow's check and
  sign-off read the result routed.
- The ECO layout's changed logic keeps -150.8 ps of setup on estimated wires after its repair (at the clock-gate
  copies of `u_rebuild.g_next`; run 18: -188.0 ps), and only the threshold-voltage swaps after routing close it.
  The ECO revision's clock pins reach 53.0 ps at TT on the flow's extraction, 2.0 ps under the flow's 55.
- The timing ECO's hold repair, the polish and the ECO layout's last swaps read both corners in one session with the
  constraints before the extraction, so their reference register for port budgets is not sign-off's; only the flow's
  check reads in sign-off's order (run record 17).
- ECO routing on a routed database stops on DRT-1231 at scan pins that it did not touch, the same pins for the
  same database: in build B the timing ECO's routing at two (`u_rebuild.work_first[0][67]` and
  `u_decoder.u_control.stage[7]`) and the V1 cut repair at one
  (`u_decoder.g_way[1].u_lookahead.g_staged[0].u_group.data_out[38]`), in build C the timing ECO's routing at one
  (`u_decoder.g_way[1].u_lookahead.g_staged[0].u_group.data_out[80]`), in run 18 the timing ECO's routing at one
  (`u_decoder.u_assembly.u_stage.data_out[26]`), in run 19 the timing ECO's routing at a scan-enable pin
  (`u_decoder.g_way[1].u_lookahead.g_loop[6].u_group.data_out[92]`) and then at a scan-in pin
  (`u_decoder.u_second_buffer.data_out[305]`). The retries pass, at 17 to 83 minutes a build; why those pins lose
  their access points was not found (`pin_access` alone gives every pin one).
- The polish chooses its clock-driver swaps at TT. An SLVT buffer gains more at SS and FF than at TT, so a swap high
  in the tree moves registers further at those corners; the rules keep to leaves and to buffers whose subtree holds
  no port register, and the flow's check at SS, TT and FF stops a build that still misses (run record 18).
- Sign-off's drc draws 72 of 357 windows. On build C's base, its draw and eleven more (`--seed` 2 to 12) covered 262
  of the 357, with no judged marker (`scripts/drc_windows.py`, run record 17); the other 95, and all but 72 of the ECO
  revision's, were not drawn, and on run 19 only sign-off's own 72 of the die's 357 windows of each revision were
  drawn. The flow's V1 check reads the whole die, but for that one kind of pair only.
- Margins are small: +2.04 ps setup and +7.32 ps hold in the base, +2.55 ps and +5.36 ps in the ECO revision (run 19). The decode loops' registers lack the flow's extra setup uncertainty that the lookahead's have.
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
