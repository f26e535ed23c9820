#!/usr/bin/env python3

import argparse
import os
import re
import resource
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as netlist_reader  # noqa: E402

BENCH_TOP = "ibw_tb"
DUT = "dut"
PLUSARGS = "+test=mbist +seed=1 +period_ns=0.64"
PARTITIONS = 4
BANKS = 4

# MACRO KINDS
# Read pins of each kind of kit macro, which the planted fault needs.
KINDS = {
    "single-port RAM": {"pins": {"clk", "ce_in", "we_in", "addr_in", "rd_out"},
                        "clock": "clk", "read": "ce_in && !we_in", "address": "addr_in", "data": "rd_out"},
    "two-port register file": {"pins": {"rclk", "ren_in", "raddr_in", "rdata_out"},
                               "clock": "rclk", "read": "ren_in", "address": "raddr_in", "data": "rdata_out"},
}


# RESULT REGISTER MAP
# Bit of each macro in a partition's BIST_FAIL and in TOP_BIST_RESULT, as
# the interface specification's register tables give them, with the
# macro's instance below its level.
def partition_map():
    macros = {}
    for bank in range(BANKS):
        for macro in range(4):
            macros[5 * bank + macro] = (f"g_bank[{bank}].u_bank.g_data[{macro}].u_data.u_macro", "fakeram_256x128")
        macros[5 * bank + 4] = (f"g_bank[{bank}].u_bank.u_check.u_macro", "fakeram_256x64")
    for lane in range(8):
        macros[20 + lane] = (f"u_ingress.u_gather.g_lane[{lane}].u_rf.u_macro", "fakeregfile_64x64")
    return macros


def top_map():
    macros = {}
    for destination in range(PARTITIONS):
        macros[destination] = (f"u_writer.g_destination[{destination}].u_free_list.u_list.u_macro", "fakeregfile_64x64")
    for macro in range(8):
        macros[4 + macro] = (f"u_writer.u_link.g_macro[{macro}].u_table.u_macro", "fakeregfile_128x64")
    return macros


class Macro:
    def __init__(self, name, cell, controller, bit, source):
        self.name = name
        self.cell = cell
        self.controller = controller
        self.bit = bit
        self.source = source
        self.result = "not read"


def first_module(path):
    with open(path, errors="replace") as handle:
        for line in handle:
            found = re.match(r"\s*module\s+(\\\S+|\w+)", line)
            if found:
                return netlist_reader.clean(found.group(1))
    raise ValueError(f"{path}: no module")


def scan_instances(path, cells):
    """Instances of the given cells in a netlist, by instance name."""
    instances = {}
    starts = tuple(cells)
    pattern = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    with open(path, errors="replace") as handle:
        for line in handle:
            if not line.lstrip().startswith(starts):
                continue
            found = pattern.match(line)
            if found and found.group(1) in cells:
                instances[netlist_reader.clean(found.group(2))] = found.group(1)
    return instances


def macro_kinds(models):
    """Kind and ports of every kit macro among the models, by cell name."""
    macros = {}
    for path in models:
        for cell, ports in netlist_reader.read_ports(Path(path).read_text()).items():
            for kind, pins in KINDS.items():
                if pins["pins"] <= set(ports):
                    macros[cell] = (kind, ports, path)
    return macros


def write_fault(cell, kind, ports, model, target, word, bit, value, path):
    """A copy of a macro model in which one word and bit of one instance read stuck."""
    pins = KINDS[kind]
    data = ports[pins["data"]]
    address = ports[pins["address"]]
    if bit >= data.width or word >= 2 ** address.width:
        raise ValueError(f"word {word} bit {bit} is outside {cell}")
    text = Path(model).read_text()
    renamed, count = re.subn(rf"\bmodule\s+{cell}\b", f"module {cell}_intact", text)
    if count != 1:
        raise ValueError(f"{model}: module {cell} not found once")
    width = data.width
    lines = [renamed, "", f"module {cell} ("]
    lines.append(",\n".join(f"  {port.direction} wire " + (f"[{port.msb}:{port.lsb}] " if port.msb is not None else "")
                            + port.name for port in ports.values()))
    lines.append(");")
    lines.append("")
    lines.append(f"  wire [{width - 1}:0] intact_data;")
    connections = ", ".join(f".{port.name}({'intact_data' if port.name == pins['data'] else port.name})"
                            for port in ports.values())
    lines.append(f"  {cell}_intact u_intact ({connections});")
    lines.append("")
    lines.append("  // PLANTED FAULT")
    lines.append(f"  localparam [{width - 1}:0] MASK = {width}'d1 << {bit};")
    stuck = "MASK" if value else f"{width}'d0"
    lines.append(f"  localparam [{width - 1}:0] STUCK = {stuck};")
    lines.append(f"  localparam string TARGET = \"{target}\";")
    lines.append("  reg planted = 1'b0;")
    lines.append("  reg stuck_word = 1'b0;")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    if ($sformatf(\"%m\") == TARGET) begin")
    lines.append("      planted = 1'b1;")
    lines.append(f"      $display(\"MBIST FAULT %m word {word} bit {bit} stuck at {value}\");")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append(f"  always @(posedge {pins['clock']})")
    lines.append(f"    if ({pins['read']})")
    lines.append(f"      stuck_word <= planted && {pins['address']} == {address.width}'d{word};")
    lines.append("")
    lines.append(f"  assign {pins['data']} = stuck_word ? (intact_data & ~MASK) | STUCK : intact_data;")
    lines.append("")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Memory BIST of every macro through the bench's mbist run on a netlist.")
    parser.add_argument("--netlist", required=True, help="netlist of ibw_part or ibw_top")
    parser.add_argument("--partition", help="partition netlist, simulated in every partition instance of the top")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--rtl", nargs="*", default=[], help="RTL around a partition netlist")
    parser.add_argument("--bench", nargs="+", required=True, help="bench packages and top")
    parser.add_argument("--stuck", help="INSTANCE:WORD:BIT:VALUE, a stuck bit planted in one macro's model")
    parser.add_argument("--build", required=True)
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    arguments = parser.parse_args()

    started = time.time()
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    problems = []

    # MACROS
    kinds = macro_kinds(arguments.models)
    level = first_module(arguments.netlist)
    if level == "ibw_part":
        partition_netlist = arguments.netlist
        top_source = "RTL"
    elif level == "ibw_top":
        if not arguments.partition:
            sys.exit("mbist: a top netlist needs --partition")
        partition_netlist = arguments.partition
        top_source = "netlist"
    else:
        sys.exit(f"mbist: {arguments.netlist} holds {level}, not ibw_part or ibw_top")

    found = scan_instances(partition_netlist, set(kinds))
    expected = {name: cell for name, cell in partition_map().values()}
    if found != expected:
        problems.append(f"partition netlist macros differ from the register map: missing "
                        f"{sorted(set(expected) - set(found)) or 'none'}, unmapped {sorted(set(found) - set(expected)) or 'none'}")
    if level == "ibw_top":
        found = scan_instances(arguments.netlist, set(kinds) | {"ibw_part"})
        expected = {name: cell for name, cell in top_map().values()}
        expected.update({f"u_part{partition}": "ibw_part" for partition in range(PARTITIONS)})
        if found != expected:
            problems.append(f"top netlist macros differ from the register map: missing "
                            f"{sorted(set(expected) - set(found)) or 'none'}, unmapped {sorted(set(found) - set(expected)) or 'none'}")

    macros = [Macro(name, cell, "top", bit, top_source) for bit, (name, cell) in top_map().items()]
    for partition in range(PARTITIONS):
        macros += [Macro(f"u_part{partition}.{name}", cell, f"u_part{partition}", bit, "netlist")
                   for bit, (name, cell) in partition_map().items()]
    by_name = {macro.name: macro for macro in macros}

    # PLANTED FAULT
    models = [Path(model) for model in arguments.models]
    target = None
    if arguments.stuck:
        fields = arguments.stuck.split(":")
        if len(fields) != 4 or fields[0] not in by_name or fields[3] not in ("0", "1"):
            sys.exit(f"mbist: --stuck {arguments.stuck} is not INSTANCE:WORD:BIT:VALUE on a mapped macro")
        target = by_name[fields[0]]
        kind, ports, model = kinds[target.cell]
        faulty = build / f"{target.cell}_stuck.v"
        write_fault(target.cell, kind, ports, model, f"{BENCH_TOP}.{DUT}.{target.name}",
                    int(fields[1], 0), int(fields[2]), int(fields[3]), faulty)
        models = [faulty if Path(model).resolve() == Path(kinds[target.cell][2]).resolve() else Path(model)
                  for model in models]

    # SIMULATION
    sources = models
    if level == "ibw_top":
        sources.append(Path(arguments.partition))
    sources += [Path(arguments.netlist)] + [Path(path) for path in arguments.rtl] + [Path(path) for path in arguments.bench]
    files = build / "files.f"
    files.write_text("\n".join(str(source.resolve()) for source in sources) + "\n")
    log = build / "sim.log"
    command = arguments.simulator.format(top=BENCH_TOP, files=shlex.quote(str(files))) + " " + PLUSARGS
    (build / "sim.cmd").write_text(command + "\n")
    simulation_started = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, shell=True, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            status = None
    simulation_seconds = time.time() - simulation_started
    peak_gb = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 ** 2
    log_text = log.read_text(errors="replace")
    if status is None:
        problems.append(f"the simulation ran past {arguments.timeout} s and was stopped")
    elif status != 0:
        problems.append(f"the simulator ended with exit {status} (see {log})")

    # BENCH VERDICT
    lines = log_text.splitlines()
    bench_failures = [line for line in lines if line.startswith("BENCH FAIL")]
    bench_passed = "BENCH PASS" in lines and not bench_failures
    if not bench_passed:
        problems.append(f"the bench's mbist run failed ({len(bench_failures)} BENCH FAIL lines)")
        problems += [f"  {line}" for line in bench_failures[:10]]
    planted = [line for line in lines if line.startswith("MBIST FAULT ")]
    if target is not None and len(planted) != 1:
        problems.append(f"the planted fault was announced {len(planted)} times, once expected")

    # RESULT REGISTERS
    registers = {}
    for line in lines:
        found = re.fullmatch(r"MBIST (\w+(?:\[\d\])?) (\S+)", line.strip())
        if not found or found.group(1) == "FAULT":
            continue
        name, value = found.groups()
        if name in registers:
            problems.append(f"{name} printed more than once")
        if not re.fullmatch(r"[0-9a-fA-F]{8}", value):
            problems.append(f"{name} read as {value}, not a known value")
            continue
        registers[name] = int(value, 16)
    wanted = ["STATUS", "TOP_BIST_RESULT"] + [f"BIST_{what}[{partition}]" for partition in range(PARTITIONS)
                                              for what in ("STATUS", "FAIL")]
    missing = [name for name in wanted if name not in registers]
    if missing:
        problems.append(f"result registers not read back: {', '.join(missing)}")

    # FLAGS
    controllers = {}
    if not missing:
        status_register = registers["STATUS"]
        controllers["top"] = {"source": top_source, "busy": status_register & 1, "done": status_register >> 1 & 1,
                              "fail": status_register >> 2 & 1, "map": registers["TOP_BIST_RESULT"], "width": 12}
        for partition in range(PARTITIONS):
            own = registers[f"BIST_STATUS[{partition}]"]
            controllers[f"u_part{partition}"] = {
                "source": "netlist",
                "busy": (status_register >> (4 + partition) & 1) | (own & 1),
                "done": (status_register >> (8 + partition) & 1) & (own >> 1 & 1),
                "fail": (status_register >> (12 + partition) & 1) | (own >> 2 & 1),
                "agree": (status_register >> (12 + partition) & 1) == (own >> 2 & 1) and (status_register >> (8 + partition) & 1) == (own >> 1 & 1),
                "map": registers[f"BIST_FAIL[{partition}]"], "width": 28}
        for name, flags in controllers.items():
            if not flags.get("agree", True):
                problems.append(f"{name}: STATUS and its own BIST_STATUS disagree")
            if flags["map"] >> flags["width"]:
                problems.append(f"{name}: result bits set above bit {flags['width'] - 1} ({flags['map']:08x})")
            if flags["fail"] != (flags["map"] != 0):
                problems.append(f"{name}: fail flag {flags['fail']} against result map {flags['map']:08x}")
            if not flags["done"] or flags["busy"]:
                problems.append(f"{name}: done {flags['done']}, busy {flags['busy']} after the run")
        for macro in macros:
            flags = controllers[macro.controller]
            if flags["map"] >> macro.bit & 1:
                macro.result = "FAIL"
            elif flags["done"] and not flags["busy"]:
                macro.result = "pass"
            else:
                macro.result = "not done"

    # REPORT
    failing = [macro.name for macro in macros if macro.result == "FAIL"]
    passing = [macro for macro in macros if macro.result == "pass"]
    if failing:
        problems.append(f"{len(failing)} of {len(macros)} macros failing: {', '.join(failing)}")
    if len(passing) + len(failing) != len(macros):
        problems.append(f"{len(macros) - len(passing) - len(failing)} macros without a result")
    figure = re.search(r"FIGURE mbist_cycles (\d+)", log_text)
    done_flags = sum(1 for flags in controllers.values() if flags["done"] and not flags["busy"])
    report = [f"netlist {arguments.netlist}", f"top {level}"]
    if level == "ibw_top":
        report.append(f"partition netlist {arguments.partition} in u_part0 to u_part{PARTITIONS - 1}")
    else:
        report.append(f"partition netlist in u_part0 to u_part{PARTITIONS - 1}, top from RTL")
    report.append(f"bench {BENCH_TOP} {PLUSARGS}: {'BENCH PASS' if bench_passed else 'BENCH FAIL'}, "
                  f"mbist_cycles {figure.group(1) if figure else 'not printed'}")
    if planted:
        report.append(planted[0])
    report.append(f"simulation {simulation_seconds:.0f} s, peak memory {peak_gb:.1f} GB")
    report += ["", f"{'controller':<10} {'source':<8} {'done':>4} {'busy':>4} {'fail':>4} {'map':>8}"]
    for name, flags in controllers.items():
        report.append(f"{name:<10} {flags['source']:<8} {flags['done']:>4} {flags['busy']:>4} {flags['fail']:>4} "
                      f"{flags['map']:08x}")
    report += ["", f"{'macro':<52} {'cell':<19} {'bit':>3} {'source':<8} result"]
    for macro in macros:
        report.append(f"{macro.name:<52} {macro.cell:<19} {macro.bit:>3} {macro.source:<8} {macro.result}")
    gate_macros = sum(1 for macro in macros if macro.source == "netlist")
    report += ["", f"done flags {done_flags} of {len(controllers) or PARTITIONS + 1}, "
                   f"pass flags {len(passing)} of {len(macros)} ({gate_macros} macros behind netlist logic)", ""]
    report += problems
    if problems:
        summary = f"MBIST FAIL {level}: " + (f"{len(failing)} of {len(macros)} macros failing: {', '.join(failing)}"
                                              if failing else problems[0])
    else:
        summary = f"MBIST PASS {level}: {len(passing)} of {len(macros)} macros pass"
    report.append(f"{summary} ({time.time() - started:.0f} s)")
    text = "\n".join(report) + "\n"
    (build / "report.txt").write_text(text)
    print(text, end="")
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
