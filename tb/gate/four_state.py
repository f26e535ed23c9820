#!/usr/bin/env python3

import argparse
import fnmatch
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as netlist_reader  # noqa: E402

# CONTROL OUTPUTS
# Valid, ready and response outputs of each level. Data, and fields that a
# valid qualifies, are not checked.
CONTROL_OUTPUTS = {
    "ibw_top": ["hdr?_valid", "egr?_rsp_valid", "desc?_valid",
                "axi_awready", "axi_wready", "axi_bvalid", "axi_bresp",
                "axi_arready", "axi_rvalid", "axi_rresp"],
    "ibw_part": ["hdr_valid", "egr_rsp_valid", "xbo_valid", "sch_push", "sch_commit",
                 "lnk_req_valid", "bist_done", "bist_fail"],
}

CORE_HALF_PERIOD_PS = 320
RESET_CYCLES = 16
IDLE_CYCLES = 24


def write_bench(design, outputs, path):
    ports = design.ports
    lines = ["`timescale 1ps/1ps", "module four_state_tb;", ""]
    lines.append("  logic clk = 1'b0;")
    lines.append("  logic ctl_clk = 1'b0;")
    lines.append("  logic reset_n = 1'b0;")
    for port in outputs:
        bus = f"[{port.msb}:{port.lsb}] " if port.msb is not None else ""
        lines.append(f"  wire {bus}{port.name};")
    lines.append("")

    # ctl_clk rises on every second rising edge of clk.
    lines.append(f"  always #{CORE_HALF_PERIOD_PS} clk = ~clk;")
    lines.append("  initial begin")
    lines.append(f"    #{CORE_HALF_PERIOD_PS};")
    lines.append("    forever begin")
    lines.append("      ctl_clk = 1'b1;")
    lines.append(f"      #{2 * CORE_HALF_PERIOD_PS};")
    lines.append("      ctl_clk = 1'b0;")
    lines.append(f"      #{2 * CORE_HALF_PERIOD_PS};")
    lines.append("    end")
    lines.append("  end")
    lines.append("")

    connections = []
    checked = {port.name for port in outputs}
    for port in ports.values():
        if port.direction == "output":
            if port.name in checked:
                connections.append(f".{port.name}({port.name})")
            continue
        if port.name in ("clk", "ctl_clk"):
            connections.append(f".{port.name}({port.name})")
        elif port.name in ("rst_n", "ctl_rst_n"):
            connections.append(f".{port.name}(reset_n)")
        else:
            connections.append(f".{port.name}('0)")
    lines.append(f"  {design.top} dut (")
    lines.append(",\n".join("    " + connection for connection in connections))
    lines.append("  );")
    lines.append("")

    # Both resets are held together, then every input stays idle.
    format_text = " ".join(f"{port.name}=%b" for port in outputs)
    arguments = "".join(f", {port.name}" for port in outputs)
    lines.append("  initial begin")
    lines.append(f"    for (int cycle = 0; cycle < {RESET_CYCLES + IDLE_CYCLES}; cycle++) begin")
    lines.append("      @(negedge clk);")
    lines.append(f"      if (cycle == {RESET_CYCLES})")
    lines.append("        reset_n = 1'b1;")
    lines.append(f"      $display(\"CYCLE %0d reset_n=%b {format_text}\", cycle, reset_n{arguments});")
    lines.append("    end")
    lines.append("    $display(\"FOUR STATE DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check: no control output is unknown once reset has acted.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--partition", help="partition netlist, simulated in every partition instance of the top")
    parser.add_argument("--build", required=True)
    parser.add_argument("--simulator", required=True, help="command with {top}, {files} and {log}")
    arguments = parser.parse_args()

    started = time.time()
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    problems = []

    # NETLIST
    libraries = netlist_reader.load_libraries(arguments.models)
    if arguments.partition:
        partition = netlist_reader.read_ports(Path(arguments.partition).read_text())
        libraries.update(partition)
    design = netlist_reader.Netlist(arguments.netlist, libraries)
    if any(instance.cell not in libraries for instance in design.instances.values()):
        sys.exit("four_state: the netlist holds cells without a model")
    patterns = CONTROL_OUTPUTS.get(design.top)
    if patterns is None:
        sys.exit(f"four_state: no list of control outputs for {design.top}")
    outputs = []
    for pattern in patterns:
        matched = [port for port in design.ports.values()
                   if port.direction == "output" and fnmatch.fnmatchcase(port.name, pattern)]
        if not matched:
            problems.append(f"control output {pattern} is not a port of {design.top}")
        outputs.extend(matched)

    # SIMULATION
    bench = build / "four_state_tb.sv"
    write_bench(design, outputs, bench)
    sources = [Path(model) for model in arguments.models]
    if arguments.partition:
        sources.append(Path(arguments.partition))
    sources += [Path(arguments.netlist), bench]
    files = build / "files.f"
    files.write_text("\n".join(str(source.resolve()) for source in sources) + "\n")
    log = build / "sim.log"
    command = arguments.simulator.format(top="four_state_tb", files=shlex.quote(str(files)), log=shlex.quote(str(log)))
    simulation_started = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT).returncode
    simulation_seconds = time.time() - simulation_started
    log_text = log.read_text(errors="replace")
    if status != 0:
        problems.append(f"the simulator ended with exit {status} (see {log})")
    if "FOUR STATE DONE" not in log_text:
        problems.append("the simulation did not reach its end")

    # RESULTS
    # An output counts from the last cycle of reset on, when every reset
    # pipeline has acted.
    known_from = {port.name: None for port in outputs}
    unknown_after = {port.name: [] for port in outputs}
    rows = 0
    for line in log_text.splitlines():
        if not line.startswith("CYCLE "):
            continue
        fields = line.split()
        cycle = int(fields[1])
        values = dict(field.split("=", 1) for field in fields[2:])
        rows += 1
        for port in outputs:
            value = values.get(port.name, "x")
            known = all(bit in "01" for bit in value)
            if known and known_from[port.name] is None:
                known_from[port.name] = cycle
            if not known:
                known_from[port.name] = None
                if cycle >= RESET_CYCLES - 1:
                    unknown_after[port.name].append(cycle)
    if rows != RESET_CYCLES + IDLE_CYCLES:
        problems.append(f"{rows} cycles printed, {RESET_CYCLES + IDLE_CYCLES} expected")

    report = [f"netlist {arguments.netlist}", f"top {design.top}",
              f"reset {RESET_CYCLES} cycles, then {IDLE_CYCLES} idle cycles, simulation {simulation_seconds:.0f} s", "",
              f"{'output':<16} {'width':>5} {'known from':>10}  result"]
    for port in outputs:
        cycles = unknown_after[port.name]
        since = known_from[port.name]
        if cycles:
            verdict = f"FAIL unknown in {len(cycles)} cycles from {cycles[0]}"
            problems.append(f"{port.name} is unknown after reset (cycle {cycles[0]})")
        elif since is None:
            verdict = "FAIL never known"
            problems.append(f"{port.name} is never known")
        else:
            verdict = "pass"
        since_text = "-" if since is None else str(since)
        report.append(f"{port.name:<16} {port.width:>5} {since_text:>10}  {verdict}")
    report.append("")
    report.extend(problems)
    report.append(f"FOUR STATE {'PASS' if not problems else 'FAIL'} {design.top} ({time.time() - started:.0f} s)")
    text = "\n".join(report) + "\n"
    (build / "report.txt").write_text(text)
    print(text, end="")
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
