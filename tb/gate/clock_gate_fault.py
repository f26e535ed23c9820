#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^)]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a netlist in which a copy of one clock gate takes "
                                     "the enable of another and clocks half of the first gate's flops.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    statements = Path(arguments.netlist).read_text().split(";")
    instances = []
    for index, statement in enumerate(statements):
        found = INSTANCE.match(statement)
        if found and found.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            instances.append((index, found.group(1), found.group(2), dict(PIN.findall(found.group(3)))))
    if not instances:
        raise SystemExit("clock_gate_fault.py: no instances in the netlist")

    # GATES AND THEIR FLOPS
    gates = [entry for entry in instances if entry[1].startswith("ICG")]
    flops_by_clock = {}
    for index, cell, name, pins in instances:
        if cell.startswith(("SDF", "DFF")) and "CLK" in pins:
            flops_by_clock.setdefault(pins["CLK"], []).append(index)
    target = next((gate for gate in gates if len(flops_by_clock.get(gate[3]["GCLK"], [])) >= 2), None)
    if target is None:
        raise SystemExit("clock_gate_fault.py: no clock gate drives two flops")
    donor = next((gate for gate in gates if gate[3]["ENA"] != target[3]["ENA"]), None)
    if donor is None:
        raise SystemExit("clock_gate_fault.py: every clock gate has the same enable")

    # FAULTY COPY
    _, cell, name, pins = target
    flops = flops_by_clock[pins["GCLK"]]
    moved = flops[len(flops) // 2:]
    for index in moved:
        statements[index] = statements[index].replace(f".CLK({pins['GCLK']})", ".CLK(selftest_gated_clock)", 1)
    copy = (f"\n {cell} selftest_gate_copy (.CLK({pins['CLK']}),\n    .ENA({donor[3]['ENA']}),\n"
            f"    .SE({pins['SE']}),\n    .GCLK(selftest_gated_clock))")
    first = instances[0][0]
    statements[first] = re.sub(r"^(\s*)", r"\1wire selftest_gated_clock;\n ", statements[first], count=1)
    statements.insert(first + 1, copy)
    Path(arguments.output).write_text(";".join(statements))
    print(f"{name.strip()}: a copy with the enable of {donor[2].strip()} clocks {len(moved)} of its {len(flops)} flops")


if __name__ == "__main__":
    main()
