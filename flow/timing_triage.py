#!/usr/bin/env python3
import argparse
import re
from collections import defaultdict

PIN_LINE = re.compile(r"^\s*(?:(\d+)\s+)?(?:[\d.-]+\s+)*?([\d.-]+)\s+([\d.-]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)")


def register_bank(pin):
    instance = pin.rsplit("/", 1)[0]
    instance = re.sub(r"\$.*$", "", instance)
    instance = re.sub(r"_reg$", "", instance)
    instance = re.sub(r"\\?\[\d+\\?\]", "[*]", instance)
    return instance


def read_paths(path):
    paths = []
    current = None
    arrival = False
    for line in open(path):
        if line.startswith("Startpoint:"):
            current = {"start": line.split()[1], "stages": [], "slack": None}
            paths.append(current)
            arrival = False
        elif current is None:
            continue
        elif line.startswith("Endpoint:"):
            current["end"] = line.split()[1]
        elif "data arrival time" in line:
            arrival = True
        elif line.strip().endswith("(clock network delay (ideal))") or "clock network delay" in line:
            continue
        elif "slack" in line and current["slack"] is None:
            current["slack"] = float(line.split()[0])
        elif not arrival:
            found = PIN_LINE.match(line)
            if found:
                current["stages"].append({
                    "pin": found.group(5),
                    "cell": found.group(6),
                    "delay": float(found.group(2)),
                    "time": float(found.group(3)),
                })
    return [path for path in paths if path["slack"] is not None]


def describe(path):
    lines = [f"  {path['start']} -> {path['end']}, slack {path['slack']:.1f} ps"]
    previous = None
    for stage in path["stages"]:
        instance = stage["pin"].rsplit("/", 1)[0]
        if instance == previous:
            lines[-1] += f" {stage['delay']:+.1f} ({stage['pin'].rsplit('/', 1)[-1]})"
        else:
            lines.append(f"    {stage['time']:7.1f}  {stage['cell']:28s} {stage['delay']:+6.1f}  {stage['pin']}")
        previous = instance
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report_checks -format full output")
    parser.add_argument("--groups", type=int, default=12)
    parser.add_argument("--detail", type=int, default=3)
    args = parser.parse_args()

    paths = read_paths(args.report)
    if not paths:
        raise SystemExit(f"no timing paths in {args.report}")

    groups = defaultdict(list)
    for path in paths:
        groups[(register_bank(path["start"]), register_bank(path["end"]))].append(path)
    ranked = sorted(groups.items(), key=lambda item: min(path["slack"] for path in item[1]))

    failing = [path for path in paths if path["slack"] < 0]
    print(f"{len(paths)} paths read, {len(failing)} failing, worst {min(path['slack'] for path in paths):.1f} ps")
    print()
    print(f"{'worst':>8} {'paths':>5} {'stages':>6}  start -> end")
    for (start, end), members in ranked[:args.groups]:
        worst = min(members, key=lambda path: path["slack"])
        loop = "  (loop)" if start == end else ""
        print(f"{worst['slack']:8.1f} {len(members):5d} {len(worst['stages']) // 2:6d}  {start} -> {end}{loop}")

    print()
    for (start, end), members in ranked[:args.detail]:
        print(describe(min(members, key=lambda path: path["slack"])))
        print()

    loops = [item for item in ranked if item[0][0] == item[0][1]]
    if loops:
        print("worst register loop")
        print(describe(min(loops[0][1], key=lambda path: path["slack"])))


if __name__ == "__main__":
    main()
