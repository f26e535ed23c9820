#!/usr/bin/env python3
"""Counts the cells of a mapped netlist by kind and threshold flavour."""
import argparse
import os
import re
import sys
import tempfile
from collections import Counter, defaultdict

CELL = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
KEYWORDS = ("module", "input", "output", "wire", "assign", "inout")

INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
NET = re.compile(r"\\\S+(?:\s*\[\d+\])?|[A-Za-z_][\w$]*(?:\s*\[\d+\])?")
CONSTANT = re.compile(r"\d+'[bdh][0-9a-fA-FxzXZ_]+")
STANDARD_OUTPUTS = {"Y", "Q", "QN", "SN", "CON", "GCLK", "H", "L"}
ANONYMOUS = re.compile(r"^_\d+_$")
GENERATE = re.compile(r"^(g|gen)_\w+\[\d+\]$")
KINDS = ("flops", "gates", "memories", "blocks", "other")

# Cells that the layout flow adds, by the names it gives them
ADDED = [
    ("clock buffers", re.compile(r"^(clkbuf_|clock_)|_clock_\d+$")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("repair buffers", re.compile(r"^(rebuffer|load_slew|wire|split|max_length)\d+$")),
    ("logic rewritten in placement", re.compile(r"^remap\d+$")),
    ("port buffers", re.compile(r"^(input\d+|output\d+|port_buffer_)")),
    ("scan enable tree", re.compile(r"^test_tree_")),
]
PHYSICAL = {"FILLER": "fillers", "TAPCELL": "taps"}


def main(path):
    text = open(path).read()
    module = text.split("endmodule")[0]
    kinds = Counter()
    flavours = Counter()
    for master, _ in CELL.findall(module):
        if master in KEYWORDS:
            continue
        kinds[master] += 1
        found = FLAVOUR.search(master)
        flavours[found.group(1) if found else "macro or block"] += 1
    standard = sum(count for flavour, count in flavours.items() if flavour != "macro or block")
    flops = sum(count for master, count in kinds.items() if master.startswith(("DFF", "SDF")))
    gates = sum(count for master, count in kinds.items() if master.startswith("ICG"))
    print(f"cells {sum(kinds.values())}")
    print(f"standard cells {standard}")
    print(f"flops {flops}")
    print(f"clock gates {gates}")
    for flavour in ("L", "R", "SL"):
        share = 100.0 * flavours[flavour] / standard if standard else 0.0
        print(f"flavour {flavour} {flavours[flavour]} {share:.1f}%")
    print(f"macros and blocks {flavours['macro or block']}")
    for master, count in sorted(kinds.items()):
        if not FLAVOUR.search(master):
            print(f"  {master} {count}")


# NETLIST READING

def kind_of(master):
    if master.startswith(("DFF", "SDF")):
        return "flops"
    if master.startswith("ICG"):
        return "gates"
    if FLAVOUR.search(master):
        return "other"
    if master.startswith(("fakeram", "fakeregfile")):
        return "memories"
    return "blocks"


def read_cells(path):
    text = open(path).read()
    if "endmodule" not in text:
        raise ValueError(f"{path}: no endmodule, the netlist is cut short")
    text = text.split("endmodule")[0]
    cells = []
    for found in INSTANCE.finditer(text):
        master, name, body = found.groups()
        if master in KEYWORDS:
            continue
        name = name.lstrip("\\")
        pins = []
        for pin, expression in PIN.findall(body):
            nets = [re.sub(r"\s+", "", net) for net in NET.findall(CONSTANT.sub("", expression))]
            pins.append((pin, nets))
        rest = PIN.sub("", body).replace(",", "").strip()
        if rest:
            raise ValueError(f"{path}: {name}: unparsed connection {rest[:60]!r}")
        cells.append((master, name, pins))
    if not cells:
        raise ValueError(f"{path}: no cells found")
    return cells


# UNITS

def unit_of(name, depth):
    scopes = name.split(".")[:-1]
    kept = []
    modules = 0
    for scope in scopes:
        if modules == depth:
            break
        kept.append(scope)
        if not GENERATE.match(scope):
            modules += 1
    while kept and GENERATE.match(kept[-1]):
        kept.pop()
    return ".".join(kept)


def attribute(cells, depth):
    # Synthesis names registers, macros and gates by hierarchy but most logic
    # only by number. Such a cell goes to the unit of the nearest named cells
    # that it feeds, or failing that of those that feed it, by majority.
    units = [None] * len(cells)
    driver = {}
    loads = defaultdict(list)
    for index, (master, name, pins) in enumerate(cells):
        anonymous = ANONYMOUS.match(name)
        if not anonymous:
            units[index] = unit_of(name, depth)
        if not FLAVOUR.search(master):
            continue
        driven = [net for pin, nets in pins if pin in STANDARD_OUTPUTS for net in nets]
        if anonymous and not driven:
            raise ValueError(f"{name} ({master}) drives nothing that is known as an output")
        for net in driven:
            if net in driver:
                raise ValueError(f"net {net} is driven by {cells[driver[net]][1]} and {name}")
            driver[net] = index
        if anonymous:
            for pin, nets in pins:
                if pin not in STANDARD_OUTPUTS:
                    for net in nets:
                        loads[net].append(index)

    def inputs(index):
        master, _, pins = cells[index]
        standard = FLAVOUR.search(master)
        return [net for pin, nets in pins if not (standard and pin in STANDARD_OUTPUTS) for net in nets]

    def outputs(index):
        master, _, pins = cells[index]
        standard = FLAVOUR.search(master)
        return [net for pin, nets in pins if not standard or pin in STANDARD_OUTPUTS for net in nets]

    def spread(frontier, neighbours):
        reached = 0
        while frontier:
            votes = defaultdict(Counter)
            for index in frontier:
                for other in neighbours(index):
                    if units[other] is None:
                        votes[other][units[index]] += 1
            frontier = []
            for other, counter in votes.items():
                units[other] = max(sorted(counter), key=counter.get)
                frontier.append(other)
            reached += len(frontier)
        return reached

    # A block of the lower level belongs to no unit of this one, so it claims nothing.
    def sources():
        return [index for index, unit in enumerate(units) if unit is not None and kind_of(cells[index][0]) != "blocks"]

    by_fanout = spread(sources(), lambda index: [driver[net] for net in inputs(index) if net in driver])
    by_fanin = spread(sources(), lambda index: [load for net in outputs(index) for load in loads.get(net, ())])
    return units, by_fanout, by_fanin


def fold(unit):
    return re.sub(r"\[\d+\]", "[k]", unit)


def count_units(path, depth):
    cells = read_cells(path)
    units, by_fanout, by_fanin = attribute(cells, depth)
    table = defaultdict(Counter)
    copies = defaultdict(set)
    for (master, _, _), unit in zip(cells, units):
        key = fold(unit) if unit is not None else None
        table[key][kind_of(master)] += 1
        copies[key].add(unit)
    named = sum(1 for _, name, _ in cells if not ANONYMOUS.match(name))
    return table, copies, len(cells), named, by_fanout, by_fanin


def print_units(path, depth):
    module = os.path.basename(path).split(".")[0]
    table, copies, total, named, by_fanout, by_fanin = count_units(path, depth)
    width = max(len(key or "") for key in table) + 2
    print(f"{'unit':<{width}} copies " + " ".join(f"{kind:>8}" for kind in KINDS) + f" {'cells':>8}")
    ordered = sorted((key for key in table if key is not None), key=lambda key: (key != "", key))
    if None in table:
        ordered.append(None)
    totals = Counter()
    for key in ordered:
        label = "ports only" if key is None else key or f"{module} itself"
        row = table[key]
        totals.update(row)
        print(f"{label:<{width}} {len(copies[key]):>6} " + " ".join(f"{row[kind]:>8}" for kind in KINDS)
              + f" {sum(row.values()):>8}")
    print(f"{'all':<{width}} {'':>6} " + " ".join(f"{totals[kind]:>8}" for kind in KINDS) + f" {total:>8}")
    print(f"named {named}, by the cells they feed {by_fanout}, by the cells that feed them {by_fanin}, "
          f"neither {total - named - by_fanout - by_fanin}")


# ROUTED NETLIST

def names_and_masters(path):
    # Read line by line: the routed top is a quarter of a gigabyte.
    with open(path) as handle:
        for line in handle:
            if line.startswith("endmodule"):
                return
            found = CELL.match(line)
            if found and found.group(1) not in KEYWORDS:
                yield found.group(1), found.group(2).lstrip("\\")
    raise ValueError(f"{path}: no endmodule, the netlist is cut short")


def count_routed(path, synthesized_path):
    synthesized = {name: master for master, name in names_and_masters(synthesized_path)}
    groups = Counter()
    physical = Counter()
    kept = Counter()
    unknown = Counter()
    for master, name in names_and_masters(path):
        physical_kind = next((label for prefix, label in PHYSICAL.items() if master.startswith(prefix)), None)
        if physical_kind:
            physical[physical_kind] += 1
        elif name in synthesized:
            kept[kind_of(master)] += 1
        elif master.startswith(("TIEHI", "TIELO")):
            groups["tie cells"] += 1
        elif master.startswith("ICG"):
            groups["clock gate copies"] += 1
        else:
            group = next((label for label, pattern in ADDED if pattern.search(name)), None)
            if group is None:
                unknown[re.sub(r"\d+", "N", name)] += 1
                group = "other"
            groups[group] += 1
    return len(synthesized), kept, groups, physical, unknown


def print_routed(path, synthesized_path):
    synthesized, kept, groups, physical, unknown = count_routed(path, synthesized_path)
    cells = sum(kept.values()) + sum(groups.values())
    print(f"cells {cells}")
    print(f"from synthesis {sum(kept.values())} of {synthesized}, removed {synthesized - sum(kept.values())}")
    for kind in KINDS:
        print(f"  {kind} {kept[kind]}")
    print(f"added {sum(groups.values())}")
    for label, count in groups.most_common():
        print(f"  {label} {count}")
    for pattern, count in unknown.most_common(10):
        print(f"    other: {pattern} {count}")
    print("not counted: " + ", ".join(f"{label} {count}" for label, count in sorted(physical.items())))


# SELF-TEST

GOOD = """module level(clk, a, y);
  input clk;
  input a;
  output y;
  DFFHQNx1_ASAP7_75t_R \\u_one.state$_DFF_P_  (.CLK(clk), .D(_10_), .QN(_11_));
  INVx1_ASAP7_75t_R _1_ (.A(_11_), .Y(_10_));
  AND2x2_ASAP7_75t_R _2_ (.A(_11_), .B(a), .Y(_12_));
  BUFx2_ASAP7_75t_R _3_ (.A(_12_), .Y(y));
  ICGx1_ASAP7_75t_R \\u_two.g_lane[0].u_gate.u_gate  (.CLK(clk), .ENA(_13_), .SE(1'b0), .GCLK(_14_));
  ICGx1_ASAP7_75t_R \\u_two.g_lane[1].u_gate.u_gate  (.CLK(clk), .ENA(_13_), .SE(1'b0), .GCLK(_15_));
  fakeregfile_64x64 \\u_two.u_file.u_macro  (.rclk(_14_), .wclk(_15_), .raddr_in({ _13_, a }));
  OR2x2_ASAP7_75t_R _4_ (.A(a), .B(_11_), .Y(_13_));
  DFFHQNx1_ASAP7_75t_R \\u_two.g_lane[0].hold$_DFF_P_  (.CLK(_14_), .D(_13_), .QN(_16_));
endmodule
"""
ROUTED = """module level(clk, a, y);
  SDFHx1_ASAP7_75t_R \\u_one.state$_DFF_P_  (.CLK(clk));
  INVx2_ASAP7_75t_R _1_ (.A(_11_));
  BUFx2_ASAP7_75t_R hold7 (.A(a));
  BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk));
  ICGx4_ASAP7_75t_SL \\u_two.g_lane[0].u_gate.u_gate_copy3  (.CLK(clk));
  AO21x1_ASAP7_75t_R remap12 (.A(a));
  TIEHIx1_ASAP7_75t_L \\u_two.u_file.u_macro_5  (.H(_20_));
  TAPCELL_ASAP7_75t_R TAP_1 ();
endmodule
"""
BAD = {
    "two drivers": GOOD.replace(".B(a), .Y(_12_)", ".B(a), .Y(_10_)"),
    "cut connection": GOOD.replace(".B(a), .Y(_12_)", ".B(a), Y(_12_)"),
    "no output": GOOD.replace(".A(_12_), .Y(y)", ".A(_12_), .B(y)"),
    "no cells": "module level(a);\n  input a;\nendmodule\n",
    "its end cut off": GOOD[:GOOD.index("  OR2x2")],
}


def self_test():
    ok = True

    def expect(label, found, wanted):
        nonlocal ok
        if found != wanted:
            print(f"self-test FAIL: {label}: {found} instead of {wanted}")
            ok = False

    with tempfile.TemporaryDirectory() as folder:
        good = os.path.join(folder, "good.v")
        routed = os.path.join(folder, "routed.v")
        with open(good, "w") as handle:
            handle.write(GOOD)
        with open(routed, "w") as handle:
            handle.write(ROUTED)
        table, copies, total, named, by_fanout, by_fanin = count_units(good, 2)
        expect("cells", total, 9)
        expect("u_one", dict(table["u_one"]), {"flops": 1, "other": 3})
        expect("u_two", dict(table["u_two"]), {"flops": 1, "other": 1})
        expect("gates", dict(table["u_two.g_lane[k].u_gate"]), {"gates": 2})
        expect("gate copies", len(copies["u_two.g_lane[k].u_gate"]), 2)
        expect("memory", dict(table["u_two.u_file"]), {"memories": 1})
        expect("attribution", (named, by_fanout, by_fanin), (5, 2, 2))
        synthesized, kept, groups, physical, unknown = count_routed(routed, good)
        expect("kept", dict(kept), {"flops": 1, "other": 1})
        expect("added", dict(groups), {"hold buffers": 1, "clock buffers": 1, "clock gate copies": 1,
                                       "logic rewritten in placement": 1, "tie cells": 1})
        expect("taps", dict(physical), {"taps": 1})
        with open(routed, "w") as handle:
            handle.write(ROUTED[:ROUTED.index("endmodule")])
        try:
            count_routed(routed, good)
            print("self-test FAIL: a routed netlist without its end was counted")
            ok = False
        except ValueError as error:
            print(f"self-test: routed netlist without its end: refused ({error})")
        for label, text in BAD.items():
            bad = os.path.join(folder, "bad.v")
            with open(bad, "w") as handle:
                handle.write(text)
            try:
                count_units(bad, 2)
                print(f"self-test FAIL: a netlist with {label} was counted")
                ok = False
            except ValueError as error:
                print(f"self-test: {label}: refused ({error})")
    print("self-test " + ("PASS" if ok else "FAIL"))
    return ok


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--units", action="store_true", help="cells of each unit by kind")
    parser.add_argument("--depth", type=int, default=2, help="module levels that name a unit")
    parser.add_argument("--synthesized", help="synthesized netlist of a routed one: what the flow added")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(0 if self_test() else 1)
    if not args.netlist:
        parser.error("no netlist given")
    try:
        if args.units:
            print_units(args.netlist, args.depth)
        elif args.synthesized:
            print_routed(args.netlist, args.synthesized)
        else:
            main(args.netlist)
    except ValueError as error:
        print(f"FAIL {error}")
        sys.exit(1)
