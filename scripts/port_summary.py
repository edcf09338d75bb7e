#!/usr/bin/env python3
"""Port timing and clock tree summary of a revision's hand-off timing models.

Reads mcl_lane_ss.lib, mcl_lane_tt.lib and mcl_lane_ff.lib from a folder that make handoff wrote and prints, for
each interface of the block, the largest setup requirement at SS, the largest hold requirement at FF, the latest
clock-to-output at SS and the earliest at FF, each at the constraint load of the interface's outputs (8 fF on the
host side, 4 fF elsewhere, as the block's constraints give), and for each clock the models' minimum and maximum
clock tree paths, rising edge, at each corner. The tables of doc/integration.rst are taken from its output.

Every port of the models must fall in one interface, every interface must have its arcs, and every timing group
must be one this script reads; anything else stops it with an error, so that a model that changed shape is not
summarized in part.
"""
import argparse
import bisect
import re
import sys
from pathlib import Path

CORNERS = ("ss", "tt", "ff")

# interface name, port names (the part before any bus index), direction, related clock
INTERFACES = [
    ("host write stream in", ["host_wr_valid", "host_wr_tag", "host_wr_data"], "input", "clk"),
    ("host write stream out", ["host_wr_ready"], "output", "clk"),
    ("host read stream in", ["host_rd_ready"], "input", "clk"),
    ("host read stream out", ["host_rd_valid", "host_rd_tag", "host_rd_data", "host_rd_error"], "output", "clk"),
    ("memory read stream in", ["mem_rd_valid", "mem_rd_tag", "mem_rd_header", "mem_rd_data"], "input", "clk"),
    ("memory read stream out", ["mem_rd_ready"], "output", "clk"),
    ("memory write stream out", ["mem_wr_valid", "mem_wr_tag", "mem_wr_header", "mem_wr_data"], "output", "clk"),
    ("memory write stream in", ["mem_wr_ready"], "input", "clk"),
    ("pass_in", ["pass_in"], "input", "clk"),
    ("pass_out", ["pass_out"], "output", "clk"),
    ("register port in", ["reg_req", "reg_write", "reg_addr", "reg_wdata"], "input", "reg_clk"),
    ("register port out", ["reg_ack", "reg_rdata"], "output", "reg_clk"),
]
# ports outside the table: clocks, resets (their setup arcs are the bounded reset paths) and scan
OTHER_PORTS = {"clk", "reg_clk", "rst_n", "reg_rst_n", "scan_en", "scan_in", "scan_out"}
# write data bits that no register stores, and so reach no flop and have no arc
UNREAD_INPUTS = {f"reg_wdata[{i}]" for i in range(2, 32)}
HOST_LOAD_FF = 8.0
OTHER_LOAD_FF = 4.0
KNOWN_TYPES = {"setup_rising", "hold_rising", "rising_edge", "combinational", "min_clock_tree_path",
               "max_clock_tree_path"}


class ModelError(Exception):
    pass


def parse_liberty(path):
    """Returns {pin: {"direction": str, "timing": [group]}}, group = {"related_pin", "timing_type", tables}."""
    text = Path(path).read_text()
    unit = re.search(r'capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)', text)
    if not unit or unit.group(2).lower() != "ff" or float(unit.group(1)) != 1.0:
        raise ModelError(f"{path}: capacitive_load_unit is not 1 ff")
    time_unit = re.search(r'time_unit\s*:\s*"?1ps"?', text)
    if not time_unit:
        raise ModelError(f"{path}: time_unit is not 1ps")
    pins = {}
    # a pin group ends where the next pin group or the end of the cell starts
    starts = [m for m in re.finditer(r'pin\("([^"]+)"\)\s*\{', text)]
    if not starts:
        raise ModelError(f"{path}: no pin groups")
    for i, m in enumerate(starts):
        end = starts[i + 1].start() if i + 1 < len(starts) else len(text)
        body = text[m.end():end]
        direction = re.search(r'direction\s*:\s*(\w+)\s*;', body)
        if not direction:
            raise ModelError(f"{path}: pin {m.group(1)} has no direction")
        groups = []
        for t in re.split(r'\btiming\(\)\s*\{', body)[1:]:
            ttype = re.search(r'timing_type\s*:\s*(\w+)\s*;', t)
            if not ttype or ttype.group(1) not in KNOWN_TYPES:
                raise ModelError(f"{path}: pin {m.group(1)} has a timing group of unknown type")
            related = re.search(r'related_pin\s*:\s*"([^"]+)"\s*;', t)
            tables = {}
            for tm in re.finditer(r'(\w+)\((\w+)\)\s*\{([^}]*)\}', t):
                name, _template, tbody = tm.groups()
                index = re.search(r'index_1\("([^"]+)"\)', tbody)
                values = re.search(r'values\("([^"]+)"\)', tbody)
                if not values:
                    raise ModelError(f"{path}: pin {m.group(1)} table {name} has no values")
                tables[name] = (
                    [float(x) for x in index.group(1).split(",")] if index else None,
                    [float(x) for x in values.group(1).split(",")],
                )
            groups.append({"related_pin": related.group(1) if related else None,
                           "timing_type": ttype.group(1), "tables": tables})
        pins[m.group(1)] = {"direction": direction.group(1), "timing": groups}
    return pins


def at_load(table, load):
    """Linear interpolation of a one-dimensional load table; a scalar table is its value."""
    index, values = table
    if index is None:
        if len(values) != 1:
            raise ModelError("a table without an index holds more than one value")
        return values[0]
    if len(index) != len(values) or len(index) < 2:
        raise ModelError("a load table's index and values differ in length")
    if not index[0] <= load <= index[-1]:
        raise ModelError(f"load {load} fF lies outside the table's {index[0]} to {index[-1]} fF")
    k = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    x0, x1, y0, y1 = index[k - 1], index[k], values[k - 1], values[k]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def base_name(pin):
    return pin.split("[", 1)[0]


def groups_of(pins, name, ttype, related):
    found = [g for g in pins[name]["timing"] if g["timing_type"] == ttype and g["related_pin"] == related]
    return found


def summarize(models):
    interface_of = {}
    for iface, names, direction, clock in INTERFACES:
        for n in names:
            interface_of[n] = (iface, direction, clock)
    for corner, pins in models.items():
        for pin, data in pins.items():
            b = base_name(pin)
            if b in OTHER_PORTS:
                continue
            if b not in interface_of:
                raise ModelError(f"{corner}: port {pin} belongs to no interface")
            if data["direction"] != interface_of[b][1]:
                raise ModelError(f"{corner}: port {pin} is an {data['direction']}, not an {interface_of[b][1]}")

    rows = []
    for iface, names, direction, clock in INTERFACES:
        load = HOST_LOAD_FF if names[0].startswith("host_") else OTHER_LOAD_FF
        row = {"interface": iface, "clock": clock, "ports": 0}
        if direction == "input":
            for key, corner, ttype in (("setup_ss", "ss", "setup_rising"), ("hold_ff", "ff", "hold_rising")):
                pins = models[corner]
                worst = None
                count = 0
                for pin in pins:
                    if base_name(pin) not in names:
                        continue
                    groups = groups_of(pins, pin, ttype, clock)
                    if pin in UNREAD_INPUTS:
                        if groups:
                            raise ModelError(f"{corner}: {pin}, which no register reads, has a {ttype} arc")
                        continue
                    count += 1
                    if len(groups) != 1:
                        raise ModelError(f"{corner}: {pin} has {len(groups)} {ttype} arcs to {clock}")
                    for table in ("rise_constraint", "fall_constraint"):
                        if table not in groups[0]["tables"]:
                            raise ModelError(f"{corner}: {pin} {ttype} lacks {table}")
                        v = at_load(groups[0]["tables"][table], load)
                        worst = v if worst is None else max(worst, v)
                if count == 0:
                    raise ModelError(f"{corner}: interface {iface} has no ports")
                row[key] = worst
                row["ports"] = count
        else:
            for key, corner, pick in (("c2q_ss_late", "ss", max), ("c2q_ff_early", "ff", min)):
                pins = models[corner]
                best = None
                count = 0
                for pin in pins:
                    if base_name(pin) not in names:
                        continue
                    count += 1
                    groups = groups_of(pins, pin, "rising_edge", clock)
                    if len(groups) != 1:
                        raise ModelError(f"{corner}: {pin} has {len(groups)} clock-to-output arcs from {clock}")
                    for table in ("cell_rise", "cell_fall"):
                        if table not in groups[0]["tables"]:
                            raise ModelError(f"{corner}: {pin} clock-to-output lacks {table}")
                        v = at_load(groups[0]["tables"][table], load)
                        best = v if best is None else pick(best, v)
                if count == 0:
                    raise ModelError(f"{corner}: interface {iface} has no ports")
                row[key] = best
                row["ports"] = count
        rows.append(row)

    clocks = []
    for clock in ("clk", "reg_clk"):
        for corner in CORNERS:
            pins = models[corner]
            if clock not in pins:
                raise ModelError(f"{corner}: no pin {clock}")
            figures = {}
            for ttype in ("min_clock_tree_path", "max_clock_tree_path"):
                groups = [g for g in pins[clock]["timing"] if g["timing_type"] == ttype]
                if len(groups) != 1 or "cell_rise" not in groups[0]["tables"]:
                    raise ModelError(f"{corner}: {clock} has no single {ttype} with cell_rise")
                figures[ttype] = at_load(groups[0]["tables"]["cell_rise"], 0.0)
            clocks.append((clock, corner, figures["min_clock_tree_path"], figures["max_clock_tree_path"]))
    return rows, clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("folder", help="a revision's folder of build/handoff")
    args = parser.parse_args()
    try:
        models = {c: parse_liberty(Path(args.folder) / f"mcl_lane_{c}.lib") for c in CORNERS}
        rows, clocks = summarize(models)
    except (ModelError, OSError) as error:
        print(f"PORT-SUMMARY FAIL: {error}", file=sys.stderr)
        return 1

    def fmt(v):
        return "" if v is None else f"{v:.1f}"

    print(f"{'interface':26s} {'clock':8s} {'ports':>5s} {'setup SS':>9s} {'hold FF':>8s} "
          f"{'c2q SS late':>12s} {'c2q FF early':>13s}")
    for r in rows:
        print(f"{r['interface']:26s} {r['clock']:8s} {r['ports']:5d} {fmt(r.get('setup_ss')):>9s} "
              f"{fmt(r.get('hold_ff')):>8s} {fmt(r.get('c2q_ss_late')):>12s} {fmt(r.get('c2q_ff_early')):>13s}")
    print()
    print(f"{'clock':8s} {'corner':6s} {'tree min':>9s} {'tree max':>9s}")
    for clock, corner, lo, hi in clocks:
        print(f"{clock:8s} {corner:6s} {lo:9.1f} {hi:9.1f}")
    print("PORT-SUMMARY PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
