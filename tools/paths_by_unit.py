#!/usr/bin/env python3
"""Sums up a full path report of gatesyn (report_checks) or laypnr (report_checks -format full) by unit.

The unit of a path is the module path of its endpoint, or of its startpoint
where the endpoint is a port: two levels of hierarchy at most.
"""
import re
import sys

GATESYN_END = re.compile(r"^Endpoint (\S+), slack (-?[\d.]+)")
GATESYN_START = re.compile(r"^Startpoint (\S+)")
STA_START = re.compile(r"^Startpoint: (\S+)")
STA_END = re.compile(r"^Endpoint: (\S+)")
STA_SLACK = re.compile(r"^\s+(-?[\d.]+)\s+slack")
STA_CELL = re.compile(r"\s[\^v]\s+\S+/\S+ \(([A-Za-z0-9_]+)\)")
GATESYN_CELL = re.compile(r"->.*\(([A-Za-z0-9_]+)\)")


def unit_of(name):
    name = name.replace("\\", "").rstrip(",")
    register = "$" in name or re.search(r"/[A-Z]+$", name) is not None
    name = re.sub(r"/[A-Z]+$", "", name)
    parts = re.split(r"[./]", re.sub(r"\[[^\]]*\]", "", name))
    if len(parts) == 1:
        return "top" if register else None
    return ".".join(parts[:-1][:2])


def port_group(name):
    return re.sub(r"\[.*$", "", name).split("_")[0] + "_ port"


def parse(lines):
    paths = []
    current = None
    for line in lines:
        found = GATESYN_END.match(line)
        if found:
            current = {"end": found.group(1), "slack": float(found.group(2)), "levels": 0, "start": "?"}
            paths.append(current)
            continue
        found = GATESYN_START.match(line) or STA_START.match(line)
        if found:
            if line.startswith("Startpoint:"):
                current = {"start": found.group(1).rstrip(","), "levels": 0, "slack": None, "end": "?"}
                paths.append(current)
            elif current is not None:
                current["start"] = found.group(1).rstrip(",")
            continue
        if current is None:
            continue
        found = STA_END.match(line)
        if found:
            current["end"] = found.group(1)
            continue
        found = STA_SLACK.match(line)
        if found and current["slack"] is None:
            current["slack"] = float(found.group(1))
            continue
        cell = GATESYN_CELL.search(line) or STA_CELL.search(line)
        if cell and not cell.group(1).startswith(("DFF", "SDF")):
            current["levels"] += 1
    return [path for path in paths if path["slack"] is not None]


def main(path, count=10):
    paths = parse(open(path).read().splitlines())
    for entry in paths:
        entry["unit"] = unit_of(entry["end"]) or unit_of(entry["start"]) or port_group(entry["end"])
        start_unit = unit_of(entry["start"]) or port_group(entry["start"])
        entry["from"] = start_unit
    paths.sort(key=lambda entry: entry["slack"])
    print(f"worst {count} paths of {path}")
    print(f"{'slack ps':>9} {'levels':>6}  {'unit':<28} {'from':<28} startpoint -> endpoint")
    for entry in paths[:count]:
        print(f"{entry['slack']:9.1f} {entry['levels']:6d}  {entry['unit']:<28} {entry['from']:<28} {entry['start']} -> {entry['end']}")
    print()
    print("worst path of each unit, by where it starts")
    seen = set()
    for entry in paths:
        if (entry["unit"], entry["from"]) in seen:
            continue
        seen.add((entry["unit"], entry["from"]))
        print(f"{entry['slack']:9.1f} {entry['levels']:6d}  {entry['unit']:<28} {entry['from']:<28} {entry['start']} -> {entry['end']}")


if __name__ == "__main__":
    main(sys.argv[1])
