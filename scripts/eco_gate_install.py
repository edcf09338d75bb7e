#!/usr/bin/env python3
import argparse
import gzip
import json
import os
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
# The arbitration checks of mcl_lane_eco_tb probe nets that synthesis merges away, so the netlist gets the bench
# without them.
BENCH_TOP = "mcl_lane_tb"
COUNTER_FLOP = "u_decoder.install_wait_count"
BUILD_TIMEOUT = 3600
RUN_TIMEOUT = 600

# figures that a run must print, with the bounds that the gate-level run holds them to
FIGURES = {
    "+test=eco_install_load": {"install_read_latency_cycles": (0, 21), "install_forced_cycles": (512, 512),
                               "encoder_freeze_cycles": None, "rebuild_cycles": (0, 21384)},
    "+test=eco_install_backpressure": {"rebuild_cycles": (0, 21384)},
}


def fail(message):
    print(message)
    print("ECO-GATE-INSTALL FAIL")
    sys.exit(1)


def run(command, log, timeout):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{Path(command[0]).name} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        print("".join(Path(log).read_text().splitlines(keepends=True)[-20:]), end="")
        fail(f"{Path(command[0]).name} failed, see {log}")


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


def bench_files(bench):
    # the bench files of design.json, taken from the patched copy
    names = json.loads((ROOT / "design.json").read_text())["bench"]["files"]
    files = [bench / Path(name).relative_to("tb") for name in names]
    for path in files:
        if not path.exists():
            fail(f"{path} is missing, run make eco-tb first")
    return files


def read_log(log):
    lines = log.read_text(errors="replace").splitlines()
    figures = {}
    problems = []
    for line in lines:
        words = line.split()
        if words[:1] == ["FIGURE"]:
            if len(words) == 3 and re.fullmatch(r"-?\d+", words[2]):
                figures[words[1]] = int(words[2])
            else:
                problems.append(f"unreadable figure line: {line}")
    errors = [line for line in lines if "%Error" in line or line.startswith("ERROR") or "BENCH FAIL" in line]
    problems += [line if len(line) <= 160 else line[:160] + " ..." for line in errors[:3]]
    if len(errors) > 3:
        problems.append(f"{len(errors) - 3} more error lines")
    verdicts = [line for line in lines if line.strip() and not line.startswith("- ")]
    if not verdicts:
        problems.append("the run printed nothing")
    elif verdicts[-1] != "BENCH PASS":
        problems.append(f"the run ended without BENCH PASS: {verdicts[-1][:160]}")
    return lines, figures, problems


def judge_figures(plusargs, figures):
    problems = []
    for name, bounds in FIGURES.get(plusargs, {}).items():
        if name not in figures:
            problems.append(f"no FIGURE {name}")
        elif bounds and not bounds[0] <= figures[name] <= bounds[1]:
            problems.append(f"{name} {figures[name]} outside {bounds[0]} to {bounds[1]}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True, help="the ECO revision's routed netlist")
    parser.add_argument("--bench", type=Path, default=ROOT / "build/eco/tb", help="the ECO bench of make eco-tb")
    parser.add_argument("--runs", type=Path, default=ROOT / "eco/bench_runs")
    parser.add_argument("--build", type=Path, default=ROOT / "build/flow_eco/gate_install")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random start of flops and memories")
    args = parser.parse_args()
    start = time.time()

    for tool in ("verilator", "yosys"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    for path in [args.netlist, args.runs] + [ROOT / model for model in SIM_MODELS]:
        if not path.exists():
            fail(f"{path} is missing")
    bench = bench_files(args.bench.resolve())

    runs = [line.strip() for line in args.runs.read_text().splitlines() if line.strip()]
    if not runs:
        fail(f"{args.runs} lists no run")

    # The starvation counter exists only in the ECO revision, so its flops tell the netlists apart.
    text = args.netlist.read_text()
    if not re.search(r"^module\s+mcl_lane\b", text, re.M):
        fail(f"{args.netlist} holds no module mcl_lane")
    counter = re.findall(rf"^\s*\w+\s+\\{re.escape(COUNTER_FLOP)}\[\d\]\S*\s*\(", text, re.M)
    if len(counter) != 5:
        fail(f"{args.netlist} has {len(counter)} {COUNTER_FLOP} flops, not the ECO revision's 5")
    instances = len(re.findall(r"^\s*\w+\s+(?:\\\S+ |\w+)\s*\(", text, re.M))

    # build
    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    models = cell_models(build)
    binary = build / "obj" / BENCH_TOP
    binary.unlink(missing_ok=True)
    build_start = time.time()
    run(["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--timescale", "1ps/1ps", "--x-assign", "unique", "--x-initial", "unique", "--top-module", BENCH_TOP,
         "-Mdir", str(build / "obj"), "-o", BENCH_TOP, str(args.netlist.resolve()), *map(str, models),
         *(str(ROOT / model) for model in SIM_MODELS), *map(str, bench)], build / "build.log", BUILD_TIMEOUT)
    if not binary.exists():
        fail(f"the build wrote no {binary}")
    print(f"{args.netlist}: {instances} instances, bench top {BENCH_TOP}, built in {time.time() - build_start:.0f} s")

    # runs
    failures = 0
    for plusargs in runs:
        name = plusargs.lstrip("+").replace(" +", ",").replace("=", "_").replace("/", "_")
        log = build / f"{name}.log"
        command = [str(binary), *plusargs.split(), "+period_ns=1.0", "+verilator+rand+reset+2",
                   f"+verilator+seed+{args.seed}"]
        (build / f"{name}.cmd").write_text(f"cd {ROOT} && {' '.join(command)}\n")
        run_start = time.time()
        try:
            with open(log, "w") as output:
                result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                        timeout=RUN_TIMEOUT)
        except subprocess.TimeoutExpired:
            failures += 1
            print(f"{plusargs:34} FAIL, ran past {RUN_TIMEOUT} s, see {log}")
            continue
        seconds = time.time() - run_start

        lines, figures, problems = read_log(log)
        problems += judge_figures(plusargs, figures)
        if result.returncode != 0:
            problems.append(f"the simulation exited with {result.returncode}")
        finish = next((line for line in lines if "$finish at" in line), "")
        simulated = re.search(r"\$finish at (\S+);", finish)
        verdict = "FAIL" if problems else "PASS"
        print(f"{plusargs:34} {verdict} {seconds:8.1f} s, {simulated.group(1) if simulated else 'no $finish'}")
        for figure, value in figures.items():
            print(f"    FIGURE {figure} {value}")
        for problem in problems:
            print(f"    {problem}")
        failures += bool(problems)

    print(f"{len(runs)} runs on the netlist, {time.time() - start:.0f} s in all")
    if failures:
        fail(f"{failures} of {len(runs)} runs failed, logs in {build}")
    print("ECO-GATE-INSTALL PASS")


if __name__ == "__main__":
    main()
