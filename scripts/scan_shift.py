#!/usr/bin/env python3
import argparse
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
SIM_MODELS = ["sim/sram/fakeram_256x64.sv", "sim/sram/fakeram7_256x32.sv", "sim/cells/ICGx1_ASAP7_75t_R.sv",
               "sim/cells/ICGx4_ASAP7_75t_R.sv", "sim/cells/ICGx8DC_ASAP7_75t_R.sv",
               "sim/cells/ICGx1_ASAP7_75t_SL.sv", "sim/cells/ICGx4_ASAP7_75t_SL.sv", "sim/cells/ICGx8DC_ASAP7_75t_SL.sv"]
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
FLAVORS = ["RVT", "SLVT"]
PERIOD_NS = 10
WINDOW = 32
MARGIN = 64


def fail(message):
    print(message)
    print("SCAN-SHIFT FAIL")
    sys.exit(1)


def run(command, log, timeout):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        print("".join(Path(log).read_text().splitlines(keepends=True)[-20:]), end="")
        fail(f"{command[0]} failed, see {log}")


def read_chains(path):
    lengths = {}
    orders = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0] == "chain":
            continue
        if words[0] == "order" and len(words) == 4:
            chain, position = int(words[1]), int(words[2])
            flops = orders.setdefault(chain, [])
            if position != len(flops):
                fail(f"{path}:{number}: position {position} of chain {chain} is out of order")
            flops.append(words[3])
        elif len(words) == 6 and words[0].isdigit():
            lengths[int(words[0])] = int(words[3])
        else:
            fail(f"{path}:{number}: unreadable line: {line}")
    if sorted(lengths) != list(range(16)):
        fail(f"{path} lists chains {sorted(lengths)}, not 0 to 15")
    for chain, length in lengths.items():
        if len(orders.get(chain, [])) != length:
            fail(f"{path}: chain {chain} is {length} flops long but lists {len(orders.get(chain, []))}")
    return [orders[chain] for chain in range(16)]


def verilog_name(name):
    plain = re.sub(r"\\(.)", r"\1", name)
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def netlist_ports(text):
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width.strip())
    return ports


def cell_models(build):
    liberty_dir = FLOW_HOME / "platforms/asap7/lib/NLDM"
    sources = []
    for group in LIBERTY_GROUPS:
        for flavor in FLAVORS:
            found = sorted(liberty_dir.glob(f"asap7sc7p5t_{group}_{flavor}_TT_nldm_*.lib*"))
            if len(found) != 1:
                fail(f"no single TT Liberty file for {group} {flavor} in {liberty_dir}")
            sources.append(found[0])
    physical = FLOW_HOME / "platforms/asap7/verilog/stdcell/empty.v"
    if not physical.exists():
        fail(f"{physical} is missing")

    # Icarus gets zero-delay flops with nonblocking updates from Liberty, so a flop behind a clock gate
    # never sees the new value of a flop clocked earlier in the same time step.
    unpacked = build / "liberty"
    unpacked.mkdir(exist_ok=True)
    commands = []
    for source in sources:
        target = unpacked / source.name.removesuffix(".gz")
        opener = gzip.open if source.suffix == ".gz" else open
        with opener(source, "rb") as reader, open(target, "wb") as writer:
            shutil.copyfileobj(reader, writer)
        commands.append(f"read_liberty -ignore_miss_func {target}")
    models = build / "cells.v"
    commands.append(f"write_verilog -noattr {models}")
    run(["yosys", "-q", "-p", "; ".join(commands)], build / "cells.log", 300)
    return [models, physical]


def patterns(chains, edges):
    # Each chain gets its own random bits, redrawn until every position's window of snapshot values,
    # inverted as its QN count requires, differs from every other position's, so that any flop standing
    # elsewhere than the report says shows in the snapshots.
    longest = max(len(flops) for flops in chains)
    snapshot = longest + MARGIN // 2
    streams = []
    for chain, flops in enumerate(chains):
        for attempt in range(100):
            generator = random.Random(1000 * chain + attempt)
            stream = [generator.getrandbits(1) for _ in range(edges)]
            windows = {expected_window(stream, position, snapshot) for position in range(len(flops))}
            if len(windows) == len(flops):
                break
        else:
            fail(f"no pattern found that tells the {len(flops)} positions of chain {chain} apart")
        streams.append(stream)
    return streams, snapshot


def expected_qn(stream, position, edge):
    return stream[edge - 1 - position] ^ (position & 1) ^ 1


def expected_window(stream, position, snapshot):
    return tuple(expected_qn(stream, position, edge) for edge in range(snapshot, snapshot + WINDOW))


def testbench(build, ports, chains, edges, snapshot):
    # every other input is held at 0
    lines = ["`timescale 1ns / 1ps", "", "module scan_shift_tb;", ""]
    lines.append("  reg clk = 1'b0;")
    lines.append("  reg reg_clk = 1'b0;")
    lines.append("  reg [15:0] scan_in = 16'b0;")
    lines.append("  wire [15:0] scan_out;")
    lines.append(f"  reg [15:0] stimulus [0:{edges - 1}];")
    lines.append("  integer trace;")
    lines.append("  integer cycle;")
    lines.append("")
    fixed = {"clk": "clk", "reg_clk": "reg_clk", "scan_in": "scan_in", "scan_out": "scan_out",
             "scan_en": "1'b1", "rst_n": "1'b1", "reg_rst_n": "1'b1"}
    connections = []
    for name, (direction, width) in ports.items():
        if name in fixed:
            connections.append(f"    .{name}({fixed[name]})")
        elif direction == "input":
            connections.append(f"    .{name}('0)")
        else:
            connections.append(f"    .{name}()")
    lines.append("  mcl_lane dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    for chain, flops in enumerate(chains):
        pins = ",\n    ".join(f"dut.{verilog_name(flop)}.QN" for flop in flops)
        lines.append(f"  wire [{len(flops) - 1}:0] chain_{chain} = {{\n    {pins}}};")
    lines.append("")
    lines.append(f"  always #{PERIOD_NS // 2} clk = ~clk;")
    lines.append(f"  always #{PERIOD_NS // 2} reg_clk = ~reg_clk;")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f'    $readmemb("{build / "stimulus.txt"}", stimulus);')
    lines.append(f'    trace = $fopen("{build / "trace.txt"}", "w");')
    lines.append("    scan_in = stimulus[0];")
    lines.append(f"    for (cycle = 1; cycle <= {edges}; cycle = cycle + 1) begin")
    lines.append("      @(negedge clk);")
    lines.append('      $fwrite(trace, "out %0d %b\\n", cycle, scan_out);')
    lines.append(f"      if (cycle >= {snapshot} && cycle < {snapshot + WINDOW}) begin")
    for chain in range(len(chains)):
        lines.append(f'        $fwrite(trace, "state %0d {chain} %b\\n", cycle, chain_{chain});')
    lines.append("      end")
    lines.append(f"      if (cycle < {edges})")
    lines.append("        scan_in = stimulus[cycle];")
    lines.append("    end")
    lines.append("    $fclose(trace);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    path = build / "scan_shift_tb.v"
    path.write_text("\n".join(lines) + "\n")
    return path


def lag_of(stream, outputs, edges):
    for lag in range(1, edges - MARGIN):
        known = [(edge, value) for edge, value in outputs.items() if edge >= lag and value in "01"]
        if len(known) < MARGIN:
            continue
        for inversion in (0, 1):
            if all(int(value) == stream[edge - lag] ^ inversion for edge, value in known):
                return lag, inversion
    return None


def check(trace, chains, streams, edges, snapshot):
    outputs = {chain: {} for chain in range(16)}
    states = {chain: {} for chain in range(16)}
    for line in trace.read_text().splitlines():
        words = line.split()
        if words[0] == "out" and len(words) == 3 and len(words[2]) == 16:
            for chain in range(16):
                outputs[chain][int(words[1])] = words[2][15 - chain]
        elif words[0] == "state" and len(words) == 4:
            states[int(words[2])][int(words[1])] = words[3]
        else:
            fail(f"{trace}: unreadable line: {line}")
    if any(len(outputs[chain]) != edges for chain in range(16)):
        fail(f"{trace} ends before edge {edges}")

    failures = 0
    for chain, flops in enumerate(chains):
        length = len(flops)
        stream = streams[chain]
        wrong = [edge for edge in range(length, edges + 1)
                 if outputs[chain][edge] != str(stream[edge - length] ^ (length & 1))]
        if wrong:
            failures += 1
            found = lag_of(stream, outputs[chain], edges)
            if found is None:
                print(f"chain {chain}: scan_out[{chain}] returns no copy of its pattern "
                      f"(first wrong at edge {wrong[0]}), so the chain is broken")
            else:
                lag, inversion = found
                print(f"chain {chain}: scan_out[{chain}] returns its pattern after {lag} cycles"
                      f"{' inverted' if inversion else ''}, expected {length}{' inverted' if length & 1 else ''}")
            continue

        misplaced = []
        for position, flop in enumerate(flops):
            seen = tuple(int(states[chain][edge][position]) if states[chain][edge][position] in "01" else None
                         for edge in range(snapshot, snapshot + WINDOW))
            if seen != expected_window(stream, position, snapshot):
                misplaced.append((position, flop))
        if misplaced:
            failures += 1
            for position, flop in misplaced[:4]:
                print(f"chain {chain}: {flop} does not hold position {position}'s values")
            print(f"chain {chain}: {len(misplaced)} flops out of the reported order")
    return failures


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", type=Path, help="stitched Verilog netlist")
    source.add_argument("--db", type=Path, help="placed or routed database to write the netlist from")
    parser.add_argument("--chains", type=Path, required=True, help="scan_chains.txt from the stitching")
    parser.add_argument("--build", type=Path, default=ROOT / "build/scan")
    args = parser.parse_args()
    start = time.time()
    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)

    for tool in ("iverilog", "vvp", "yosys") + (("openroad",) if args.db else ()):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    for path in [args.chains, args.netlist or args.db] + [ROOT / model for model in SIM_MODELS]:
        if not path.exists():
            fail(f"{path} is missing")

    netlist = args.netlist
    if args.db:
        netlist = build / "scan_stitched.v"
        script = build / "write_netlist.tcl"
        # filler and decap cells of a routed database have no function and no model
        script.write_text(
            f"read_db {args.db.resolve()}\n"
            "set fill {}\n"
            "foreach lib [[ord::get_db] getLibs] { foreach master [$lib getMasters] {\n"
            "  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {\n"
            "    lappend fill [$master getName] } } }\n"
            f"write_verilog -remove_cells $fill {netlist}\n")
        run(["openroad", "-no_splash", "-exit", str(script)], build / "write_netlist.log", 600)
    text = netlist.read_text()
    if not re.search(r"^module\s+mcl_lane\b", text, re.M):
        fail(f"{netlist} holds no module mcl_lane")

    chains = read_chains(args.chains)
    instances = set(re.findall(r"^\s*\w+\s+(\\\S+ |\w+)\s*\(", text, re.M))
    for chain, flops in enumerate(chains):
        for flop in flops:
            if verilog_name(flop) not in instances:
                fail(f"flop {flop} of chain {chain} is not in {netlist}")

    longest = max(len(flops) for flops in chains)
    edges = 2 * longest + MARGIN
    streams, snapshot = patterns(chains, edges)
    with open(build / "stimulus.txt", "w") as stimulus:
        for edge in range(edges):
            stimulus.write("".join(str(streams[chain][edge]) for chain in reversed(range(16))) + "\n")

    models = cell_models(build)
    bench = testbench(build, netlist_ports(text), chains, edges, snapshot)
    simulation = build / "scan_shift.vvp"
    run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(simulation), str(bench), str(netlist),
         *map(str, models), *(str(ROOT / model) for model in SIM_MODELS)], build / "build.log", 900)
    trace = build / "trace.txt"
    trace.unlink(missing_ok=True)
    run(["vvp", "-n", str(simulation)], build / "run.log", 1800)
    if not trace.exists():
        fail(f"the simulation wrote no {trace}")

    failures = check(trace, chains, streams, edges, snapshot)
    lengths = ", ".join(str(len(flops)) for flops in chains)
    print(f"chains of {lengths} flops, {edges} shift cycles at {PERIOD_NS} ns, {time.time() - start:.1f} s")
    if failures:
        fail(f"{failures} of 16 chains failed")
    print("SCAN-SHIFT PASS")


if __name__ == "__main__":
    main()
