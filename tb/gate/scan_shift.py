#!/usr/bin/env python3

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as netlist_reader  # noqa: E402

SCAN_FLOP = re.compile(r"^SDFH")
LOCKUP = re.compile(r"^DLL")
PASS_CELL = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SEQUENTIAL = re.compile(r"^(SDFH|DFF|DHL|DLL|ICG|fakeram|fakeregfile|ibw_part)")
PARTITION = "ibw_part"
WINDOW = 256


def follow_back(design, net):
    """Net and inversion count behind a run of buffers and inverters."""
    inversions = 0
    for _ in range(10000):
        driver = design.driver.get(net)
        if driver is None or driver[0] is None:
            return net, inversions
        instance, _ = driver
        if PASS_CELL.match(instance.cell):
            net = instance.pins["A"]
        elif INVERTER.match(instance.cell):
            net = instance.pins["A"]
            inversions += 1
        else:
            return net, inversions
    raise RuntimeError(f"buffer loop at {net}")


def clock_root(design, net):
    """Port that clocks a flop, through buffers, inverters and clock gates."""
    for _ in range(200):
        net, _ = follow_back(design, net)
        driver = design.driver.get(net)
        if driver is None:
            return None
        instance, pin = driver
        if instance is None:
            return pin
        if instance.cell.startswith("ICG"):
            net = instance.pins["CLK"]
        else:
            return None
    return None


def bit_index(bit):
    found = re.search(r"\[(\d+)\]$", bit)
    return int(found.group(1)) if found else 0


def trace_chains(design, problems):
    """Walk every chain from scan_out back to scan_in."""
    scan_in = sorted(design.ports["scan_in"].bits(), key=bit_index)
    scan_out = sorted(design.ports["scan_out"].bits(), key=bit_index)
    if len(scan_in) != len(scan_out):
        problems.append(f"{len(scan_in)} scan inputs against {len(scan_out)} scan outputs")
    chains = []
    for index, out_bit in enumerate(scan_out):
        flops, boxes, latches, inversions = [], [], [], 0
        net = out_bit
        ended = False
        for _ in range(200000):
            net, inverted = follow_back(design, net)
            inversions += inverted
            driver = design.driver.get(net)
            if driver is None:
                problems.append(f"chain {index}: net {net} has no driver")
                break
            instance, pin = driver
            if instance is None:
                if pin != f"scan_in[{index}]":
                    problems.append(f"chain {index}: starts at {pin}, not at scan_in[{index}]")
                ended = True
                break
            if SCAN_FLOP.match(instance.cell) and pin == "QN":
                flops.append(instance)
                inversions += 1
                net = instance.pins.get("SI", "")
                if not net:
                    problems.append(f"chain {index}: scan flop {instance.name} has no scan input")
                    break
                continue
            if LOCKUP.match(instance.cell) and pin == "Q":
                latches.append(instance)
                net = instance.pins.get("D", "")
                continue
            if instance.cell == PARTITION and pin.startswith("scan_out["):
                inner = pin[len("scan_out["):-1]
                boxes.append(f"{instance.name}.{inner}")
                net = instance.pins.get(f"scan_in[{inner}]", "")
                continue
            if "RESETN" in instance.pins or "SETN" in instance.pins:
                problems.append(f"chain {index}: passes through reset synchronizer first stage {instance.name}")
            else:
                problems.append(f"chain {index}: passes through {instance.cell} {instance.name} pin {pin}")
            break
        chains.append({"index": index, "flops": flops, "boxes": boxes, "latches": latches,
                       "inversions": inversions, "complete": ended})
    return chains


def synchronizer_outputs(design, problems):
    """The synchronized reset of every first stage that has an asynchronous clear."""
    firsts = [instance for instance in design.instances.values() if "RESETN" in instance.pins or "SETN" in instance.pins]
    found = []
    test_mode = set(design.ports["test_mode"].bits()) if "test_mode" in design.ports else set()
    for first in firsts:
        reset_net, _ = follow_back(design, first.pins.get("RESETN", ""))
        driver = design.driver.get(reset_net)
        pin = driver[1] if driver and driver[0] is None else None
        seconds = []
        for instance, load_pin in loads_through_buffers(design, first.pins["QN"]):
            if SCAN_FLOP.match(instance.cell) and load_pin == "D":
                seconds.append(instance)
        if pin is None or len(seconds) != 1:
            problems.append(f"reset synchronizer {first.name}: no pin reset or no single second stage")
            continue
        second = seconds[0]
        wanted = {pin, second.name} | test_mode
        output = None
        frontier = [second.pins["QN"]]
        seen = set()
        while frontier and output is None:
            net = frontier.pop(0)
            if net in seen:
                continue
            seen.add(net)
            for instance, _ in design.loads.get(net, []):
                if SEQUENTIAL.match(instance.cell):
                    continue
                result = instance.pins.get("Y")
                if result is None:
                    continue
                support = combinational_support(design, result)
                if support == wanted:
                    output = result
                    break
                if support <= wanted:
                    frontier.append(result)
        if output is None:
            problems.append(f"reset synchronizer {first.name}: no net selects between {pin} and its second stage under test_mode")
            continue
        found.append({"first": first.name, "second": second.name, "pin": pin, "net": output})
    return firsts, found


def loads_through_buffers(design, net, depth=0):
    result = []
    for instance, pin in design.loads.get(net, []):
        if (PASS_CELL.match(instance.cell) or INVERTER.match(instance.cell)) and depth < 50:
            result.extend(loads_through_buffers(design, instance.pins["Y"], depth + 1))
        else:
            result.append((instance, pin))
    return result


def combinational_support(design, net, memo=None, depth=0):
    """Ports and flops that a net depends on through logic alone."""
    memo = {} if memo is None else memo
    if net in memo:
        return memo[net]
    driver = design.driver.get(net)
    if driver is None:
        return frozenset({"?" + net})
    instance, pin = driver
    if instance is None:
        support = frozenset({pin})
    elif SEQUENTIAL.match(instance.cell) or instance.cell.startswith("TIE") or depth > 40:
        support = frozenset({instance.name})
    else:
        support = frozenset()
        for other, other_net in instance.pins.items():
            if other != pin and other_net:
                support |= combinational_support(design, other_net, memo, depth + 1)
    memo[net] = support
    return support


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def write_bench(design, chains, synchronizers, clocks, reset_pins, cycles, stub_names, path):
    """A bench that shifts its own random pattern through every chain."""
    count = len(chains)
    lines = ["module scan_shift_tb;", ""]
    lines.append("  logic shift_clock = 1'b0;")
    lines.append(f"  logic [{count - 1}:0] scan_in_value = '0;")
    lines.append(f"  wire [{count - 1}:0] scan_out_value;")
    lines.append(f"  logic [{max(len(reset_pins), 1) - 1}:0] reset_value = '1;")
    lines.append("")
    lines.append("  always #2.5 shift_clock = ~shift_clock;")
    lines.append("")

    connections = []
    for port in design.ports.values():
        if port.direction == "output":
            if port.name == "scan_out":
                connections.append(".scan_out(scan_out_value)")
            continue
        if port.name in clocks:
            connections.append(f".{port.name}(shift_clock)")
        elif port.name in reset_pins:
            connections.append(f".{port.name}(reset_value[{reset_pins.index(port.name)}])")
        elif port.name in ("test_mode", "scan_en"):
            connections.append(f".{port.name}(1'b1)")
        elif port.name == "scan_in":
            connections.append(".scan_in(scan_in_value)")
        else:
            connections.append(f".{port.name}('0)")
    lines.append(f"  {design.top} dut (")
    lines.append(",\n".join("    " + connection for connection in connections))
    lines.append("  );")
    lines.append("")

    # Scan inputs change on the falling edge and outputs are read just after,
    # so that a chain of N flops shows its input N lines later.
    probes = " ".join("%b" for _ in synchronizers)
    probe_args = "".join(f", dut.{verilog_name(sync['net'])}" for sync in synchronizers)
    lines.append("  initial begin")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append("      @(negedge shift_clock);")
    lines.append("      for (int chain = 0; chain < $bits(scan_in_value); chain++)")
    lines.append("        scan_in_value[chain] = $urandom_range(0, 1);")
    if reset_pins:
        lines.append("      if (cycle % 16 == 0)")
        lines.append("        reset_value = $urandom_range(0, (1 << $bits(reset_value)) - 1);")
    lines.append("      #0.5;")
    lines.append(f"      $display(\"SHIFT %0d %b %b %b{' ' if probes else ''}{probes}\", cycle, scan_in_value, scan_out_value, reset_value{probe_args});")
    lines.append("    end")
    lines.append("    $display(\"SHIFT DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    lines.append("")
    for name, ports in stub_names.items():
        lines.extend(partition_stub(name, ports))
    Path(path).write_text("\n".join(lines))


def partition_stub(name, ports):
    """A partition that passes its scan chains straight through and drives 0 elsewhere."""
    lines = [f"module {name} ("]
    declarations = []
    for port in ports.values():
        bus = f"[{port.msb}:{port.lsb}] " if port.msb is not None else ""
        kind = "input  wire" if port.direction == "input" else "output wire"
        declarations.append(f"  {kind} {bus}{port.name}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    for port in ports.values():
        if port.direction == "output":
            value = "scan_in" if port.name == "scan_out" else "'0"
            lines.append(f"  assign {port.name} = {value};")
    lines.append("endmodule")
    lines.append("")
    return lines


def analyse(log_text, chains, synchronizers, problems):
    rows = []
    for line in log_text.splitlines():
        if line.startswith("SHIFT ") and line != "SHIFT DONE":
            rows.append(line.split()[2:])
    if "SHIFT DONE" not in log_text or not rows:
        problems.append("the simulation did not finish its shift")
        return {}
    count = len(chains)
    inputs = [row[0][::-1] for row in rows]
    outputs = [row[1][::-1] for row in rows]
    measured = {}
    for chain in chains:
        index = chain["index"]
        series_in = [bits[index] for bits in inputs]
        series_out = [bits[index] for bits in outputs]
        result = None
        for delay in range(0, len(rows) - WINDOW):
            for inverted in (0, 1):
                if all(series_out[cycle] == str(int(series_in[cycle - delay]) ^ inverted)
                       for cycle in range(delay, len(rows))):
                    result = (delay, inverted)
                    break
            if result:
                break
        measured[index] = result
    if count and len(inputs[0]) != count:
        problems.append(f"bench shifted {len(inputs[0])} chains, the netlist has {count}")
    for position, sync in enumerate(synchronizers):
        column = 3 + position
        relations = set()
        for row in rows:
            pins = row[2][::-1]
            value = row[column]
            pin_index = sync["pin_index"]
            if value not in "01":
                relations.add("x")
            else:
                relations.add(int(value) ^ int(pins[pin_index]))
        pin_values = {row[2][::-1][sync["pin_index"]] for row in rows}
        sync["follows"] = len(relations) == 1 and "x" not in relations and pin_values == {"0", "1"}
        if not sync["follows"]:
            problems.append(f"synchronized reset {sync['net']} of {sync['first']} does not follow {sync['pin']} under test_mode")
    return measured


def main():
    parser = argparse.ArgumentParser(description="Scan shift check of a netlist: chain structure, then a shift simulation.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--partition", help="partition netlist, simulated in every partition instance of the top")
    parser.add_argument("--partition-ports", help="partition netlist or RTL, for a stub that passes the chains through")
    parser.add_argument("--build", required=True)
    parser.add_argument("--simulator", required=True, help="command with {top}, {files} and {log}")
    parser.add_argument("--expect-chains", type=int)
    arguments = parser.parse_args()

    started = time.time()
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    problems = []

    # NETLIST
    libraries = netlist_reader.load_libraries(arguments.models)
    stub_names = {}
    partition_chains = {}
    if arguments.partition:
        partition_design = netlist_reader.Netlist(arguments.partition, libraries)
        libraries[PARTITION] = partition_design.ports
        partition_problems = []
        for chain in trace_chains(partition_design, partition_problems):
            partition_chains[str(chain["index"])] = chain
        problems.extend(f"partition: {problem}" for problem in partition_problems)
    elif arguments.partition_ports:
        partition = netlist_reader.read_ports(Path(arguments.partition_ports).read_text())
        if PARTITION not in partition:
            sys.exit(f"scan_shift: no module {PARTITION} in {arguments.partition_ports}")
        libraries[PARTITION] = partition[PARTITION]
        stub_names[PARTITION] = partition[PARTITION]
    design = netlist_reader.Netlist(arguments.netlist, libraries)
    for name in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if name not in design.ports:
            sys.exit(f"scan_shift: {design.top} has no port {name}")
    if any(instance.cell == PARTITION for instance in design.instances.values()) and PARTITION not in libraries:
        sys.exit("scan_shift: the netlist holds partitions; give --partition or --partition-ports")

    # STRUCTURE
    # A chain through a simulated partition adds that partition chain's flops.
    chains = trace_chains(design, problems)
    for chain in chains:
        chain["length"] = len(chain["flops"])
        for box in chain["boxes"]:
            inner = partition_chains.get(box.rsplit(".", 1)[1]) if partition_chains else None
            if inner is not None:
                chain["length"] += len(inner["flops"])
                chain["inversions"] += inner["inversions"]
    if arguments.expect_chains is not None and len(chains) != arguments.expect_chains:
        problems.append(f"{len(chains)} chains, expected {arguments.expect_chains}")
    scan_flops = [instance for instance in design.instances.values() if SCAN_FLOP.match(instance.cell)]
    seen = {}
    for chain in chains:
        for flop in chain["flops"]:
            seen[flop.name] = seen.get(flop.name, 0) + 1
    off_chain = [flop.name for flop in scan_flops if flop.name not in seen]
    repeated = [name for name, times in seen.items() if times > 1]
    if off_chain:
        problems.append(f"{len(off_chain)} scan flops on no chain, first {off_chain[0]}")
    if repeated:
        problems.append(f"{len(repeated)} scan flops on a chain loop, first {repeated[0]}")
    other_flops = [instance for instance in design.instances.values()
                   if re.match(r"^(DFF|DHL|DLL)", instance.cell)]  # synchronizer stages and lockups

    scan_enable = set(design.ports["scan_en"].bits())
    wrong_enable = [flop.name for flop in scan_flops if follow_back(design, flop.pins.get("SE", ""))[0] not in scan_enable]
    if wrong_enable:
        problems.append(f"{len(wrong_enable)} scan flops with SE not on scan_en, first {wrong_enable[0]}")

    clocks = set()
    for chain in chains:
        roots = {clock_root(design, flop.pins.get("CLK", "")) for flop in chain["flops"]}
        roots |= {clock_root(design, design.instances[box.rsplit(".", 1)[0]].pins.get("clk", "")) for box in chain["boxes"]}
        chain["clocks"] = sorted(str(root) for root in roots)
        if None in roots:
            problems.append(f"chain {chain['index']}: a flop has no clock from a port")
        if len(roots) > 1 and not chain["latches"]:
            problems.append(f"chain {chain['index']}: mixes clocks {', '.join(chain['clocks'])} with no lockup")
        clocks |= {root for root in roots if root}
    for flop in other_flops:
        root = clock_root(design, flop.pins.get("CLK", ""))
        if root:
            clocks.add(root)

    firsts, synchronizers = synchronizer_outputs(design, problems)
    reset_pins = sorted({sync["pin"] for sync in synchronizers})
    if "rst_n" in design.ports and "rst_n" not in reset_pins:
        reset_pins.append("rst_n")
    for sync in synchronizers:
        sync["pin_index"] = reset_pins.index(sync["pin"])

    # SIMULATION
    longest = max((chain["length"] for chain in chains), default=0)
    cycles = longest + WINDOW + 32
    bench = build / "scan_shift_tb.sv"
    write_bench(design, chains, synchronizers, sorted(clocks), reset_pins, cycles, stub_names, bench)
    files = build / "files.f"
    sources = [Path(model) for model in arguments.models]
    if arguments.partition:
        sources.append(Path(arguments.partition))
    sources += [Path(arguments.netlist), bench]
    files.write_text("\n".join(str(source.resolve()) for source in sources) + "\n")
    log = build / "sim.log"
    command = arguments.simulator.format(top="scan_shift_tb", files=shlex.quote(str(files)), log=shlex.quote(str(log)))
    simulation_started = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT).returncode
    simulation_seconds = time.time() - simulation_started
    log_text = log.read_text(errors="replace")
    if status != 0:
        problems.append(f"the simulator ended with exit {status} (see {log})")
    measured = analyse(log_text, chains, synchronizers, problems)

    # REPORT
    report = [f"netlist {arguments.netlist}", f"top {design.top}",
              f"scan flops {len(scan_flops)}, on chains {len(seen)}, other flops and latches {len(other_flops)}",
              f"shift cycles {cycles}, simulation {simulation_seconds:.0f} s", "",
              f"{'chain':>5} {'clock':<10} {'flops':>6} {'parts':>5} {'measured':>8} {'inverts':>7}  result"]
    for chain in chains:
        index = chain["index"]
        length = chain["length"]
        found = measured.get(index)
        expected_inversion = chain["inversions"] % 2
        if found is None:
            verdict = "FAIL no pattern at scan_out"
            problems.append(f"chain {index}: the pattern never reached scan_out[{index}] intact")
        elif found[0] != length:
            verdict = f"FAIL measured {found[0]} flops"
            problems.append(f"chain {index}: {found[0]} flops in simulation, {length} in the netlist")
        elif found[1] != length % 2 or found[1] != expected_inversion:
            verdict = "FAIL inversion"
            problems.append(f"chain {index}: inversion {found[1]} with {length} flops")
        elif not chain["complete"]:
            verdict = "FAIL broken"
        else:
            verdict = "pass"
        measured_text = "-" if found is None else str(found[0])
        inversion_text = "-" if found is None else str(found[1])
        clock_text = ",".join(chain.get("clocks", [])) or "-"
        report.append(f"{index:>5} {clock_text:<10} {length:>6} {len(chain['boxes']):>5} {measured_text:>8} {inversion_text:>7}  {verdict}")
    report.append("")
    if firsts:
        for sync in synchronizers:
            state = "follows the pin" if sync.get("follows") else "does not follow the pin"
            place = "on a chain" if any(sync["first"] in problem for problem in problems) else "off every chain"
            report.append(f"reset synchronizer {sync['first']}: {place}, output {sync['net']} {state} ({sync['pin']})")
    else:
        report.append("no reset synchronizer at this level")
    report.append("")
    report.extend(problems)
    report.append(f"SCAN SHIFT {'PASS' if not problems else 'FAIL'} {design.top} ({time.time() - started:.0f} s)")
    text = "\n".join(report) + "\n"
    (build / "report.txt").write_text(text)
    print(text, end="")
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
