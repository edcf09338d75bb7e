# mcl_lane

`mcl_lane` is the lossless Huffman cache-line compression lane of a CXL memory-expander controller, in ASAP7 at
1.0 GHz. It compresses 64-byte lines on their way from the host to memory and decompresses them on the way back, with
canonical codes of up to 12 bits trained from sampled traffic, two table generations, and two decode ways that start
from a fixed split of each line. Both directions are 512-bit valid/ready streams. The block also carries the
neighbouring channel's 576-bit read-return bus through two register stages. It is implemented flat with nine SRAM
macros.

<img src="runs/06_trial_netlist.png" width="360" alt="placement of mcl_lane, run 06">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table in [doc/design_review.rst](doc/design_review.rst), the
testbench in [doc/verification.rst](doc/verification.rst) and the runs in [runs/README.rst](runs/README.rst).

## Targets and results

The design is not signed off. Placement meets the timing target, and the clock tree, routing and the full
sign-off run are still open. Figures come from commit `trial-netlist` and the runs named beside them.

| target | specification | measured | source |
|---|---|---|---|
| setup at SS, 1.0 ns, 5% OCV, 30 ps uncertainty | slack >= 0 | +0.1 ps, placed, ideal clocks | run 06 |
| hold at FF, 8 ps uncertainty | slack >= 0 | +5.8 ps, placed, ideal clocks | run 06 |
| write rate | at most 8 cycles a line | 8.000 | bench run `test=workload` |
| read rate | at most 8 cycles a line | 8.000 | bench run `test=workload` |
| read latency, input to output register | at most 23 cycles | 20 | bench run `test=workload` |
| size | about 50,000 placed cells | 69,630 placed cells at `LOOKAHEAD` = 16 | runs 00 and 06 |
| outline | about 1.3:1 at 46% starting utilization | 200.4 x 157.7 um (1.27:1), 46.0% | run 06 |
| SLVT share | at most 25% of cells | 19.7% | run 06 |
| signal routing | M1 to M7, M8 and M9 for power | set in the flow, not yet routed | |
| static IR drop | within 3% per rail | not yet measured | |
| sign-off | SIGNOFF PASS | lock, design, bench, coverage and mutants pass; the rest not yet run | CI |

SRAM timing and power rest on the typical-only fakeram views and are estimates.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts in `/opt/orfs/flow` with
OpenROAD and Yosys, Verilator, Icarus Verilog, and Python 3.11 with pytest. It uses the ASAP7 platform of the flow and
copies none of its files.

## Build and test

`build/` holds every result and is not committed. `make ci` is the test command, and `.ci/run` calls it.

| command | what it does |
|---|---|
| `make ci` | everything below except `place` |
| `make model-test` | pytest of the Python reference model |
| `make signoff-ci` | `signoff run signoff/mcl_lane.toml --only lock,design,bench,coverage,mutants` |
| `make bench` | the twelve testbench runs in Verilator (`tb/run.sh`) |
| `make lockstep` | every bench run on the current RTL beside the `trial-netlist` RTL, all outputs compared every cycle |
| `make four-state` | Icarus run in which no control output is unknown after reset |
| `make ci-place` | synthesis, floorplan and global placement, then the placed-design checks, the floorplan check and `signoff run --early` |
| `make place` | through detailed placement and timing repair |

## Open items

- Clock tree (run 07): scan chains are stitched and the tree is built, but setup falls to -346.7 ps at SS after it,
  because the clock gates arrive up to 200 ps before the registers they feed. The gated subtrees must be balanced
  against the ungated registers before routing is judged. Host read port registers sit 32 to 34 ps from the mean
  arrival at SS, against 30.
- Detailed routing, GDS, static IR drop and the full sign-off run in both modes have not been run, and RTL freeze is
  not declared.
- The design has about 69,600 placed cells against the estimate of 50,000, already at the smallest planned
  `LOOKAHEAD` of 16.
- CI took 20.6 minutes from a clean clone in rehearsal, against an aim of 20.
