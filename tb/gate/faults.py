#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as netlist_reader  # noqa: E402
from scan_shift import follow_back, synchronizer_outputs, trace_chains  # noqa: E402

FAULTS = ("broken-chain", "plain-flop", "inverted-chain", "unknown-control", "inverted-output", "chain-through-first-stage",
          "no-reset-bypass")


def statement_span(text, name):
    """Start and end of the statement that instantiates NAME."""
    escaped = re.escape("\\" + name + " ") if not re.fullmatch(r"[A-Za-z_]\w*", name) else re.escape(name) + r"\s"
    found = re.search(r"^\s*\S+\s+" + escaped + r"\s*\(", text, re.M)
    if not found:
        raise ValueError(f"instance {name} not found")
    end = text.index(";", found.end())
    return found.start(), end + 1


def replace_in_statement(text, name, old, new):
    start, end = statement_span(text, name)
    statement = text[start:end]
    changed, count = re.subn(old, new, statement, count=1)
    if count != 1:
        raise ValueError(f"{old} not found in {name}")
    return text[:start] + changed + text[end:]


def output_flop(design, port_bit):
    """The flop behind an output, through buffers."""
    net, _ = follow_back(design, port_bit)
    driver = design.driver.get(net)
    if not driver or driver[0] is None or not driver[0].cell.startswith("SDFH"):
        raise ValueError(f"{port_bit} is not driven by a scan flop")
    return driver[0]


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a netlist with one fault, for the self-test of the gate-level checks.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--partition", help="partition netlist, for a top")
    parser.add_argument("--fault", choices=FAULTS, required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    libraries = netlist_reader.load_libraries(arguments.models)
    if arguments.partition:
        libraries.update(netlist_reader.read_ports(Path(arguments.partition).read_text()))
    design = netlist_reader.Netlist(arguments.netlist, libraries)
    text = Path(arguments.netlist).read_text()
    chains = trace_chains(design, [])
    longest = max(chains, key=lambda chain: len(chain["flops"]))
    middle = longest["flops"][len(longest["flops"]) // 2]
    fault = arguments.fault

    # A flop in the middle of the longest chain loses its scan input.
    if fault == "broken-chain":
        text = replace_in_statement(text, middle.name, r"\.SI\([^)]*\)", ".SI()")

    # The same flop becomes a plain flop of the synthesized netlist.
    elif fault == "plain-flop":
        start, end = statement_span(text, middle.name)
        statement = text[start:end]
        statement = re.sub(r"SDFH(x\d)", r"DFFHQN\1", statement, count=1)
        statement = re.sub(r",?\s*\.S[EI]\([^)]*\)", "", statement)
        statement = statement.replace("(,", "(")
        text = text[:start] + statement + text[end:]

    # The buffer in front of the longest chain's scan output becomes an inverter.
    elif fault == "inverted-chain":
        out_bit = f"scan_out[{longest['index']}]"
        instance, _ = design.driver[out_bit]
        if not instance.cell.startswith("BUF"):
            raise ValueError(f"{out_bit} is not driven by a buffer")
        flavour = instance.cell.split("_ASAP7_75t_")[1]
        start, end = statement_span(text, instance.name)
        statement = re.sub(r"^(\s*)\S+", r"\g<1>INVx2_ASAP7_75t_" + flavour, text[start:end], count=1)
        text = text[:start] + statement + text[end:]

    # The flop behind the first valid output loads an undriven net.
    elif fault == "unknown-control":
        port = next(name for name in ("hdr_valid", "hdr0_valid") if name in design.ports)
        flop = output_flop(design, f"{port}[0]")
        text = replace_in_statement(text, flop.name, r"\.D\([^)]*\)", ".D(selftest_undriven)")

    # The output buffer of the first valid output becomes an inverter.
    elif fault == "inverted-output":
        port = next(name for name in ("hdr_valid", "hdr0_valid") if name in design.ports)
        instance, _ = design.driver[f"{port}[0]"]
        if not instance.cell.startswith("BUF"):
            raise ValueError(f"{port}[0] is not driven by a buffer")
        flavour = instance.cell.split("_ASAP7_75t_")[1]
        start, end = statement_span(text, instance.name)
        statement = re.sub(r"^(\s*)\S+", r"\g<1>INVx2_ASAP7_75t_" + flavour, text[start:end], count=1)
        text = text[:start] + statement + text[end:]

    # A reset synchronizer's first stage is put at the head of the chain of
    # its second stage.
    elif fault == "chain-through-first-stage":
        firsts = [instance for instance in design.instances.values() if "RESETN" in instance.pins]
        if not firsts:
            raise ValueError("no reset synchronizer in this netlist")
        first = firsts[0]
        target = None
        for chain in chains:
            for flop in chain["flops"]:
                if follow_back(design, flop.pins.get("D", ""))[0] == first.pins["QN"]:
                    target = flop
        if target is None:
            raise ValueError("no second stage on a chain")
        scan_input = target.pins["SI"]
        text = replace_in_statement(text, target.name, r"\.SI\([^)]*\)", f".SI({first.pins['QN']})")
        text = replace_in_statement(text, first.name, r"\.D\([^)]*\)", f".D({scan_input})")

    # The synchronized reset of the core no longer sees test_mode.
    elif fault == "no-reset-bypass":
        _, synchronizers = synchronizer_outputs(design, [])
        if not synchronizers:
            raise ValueError("no reset synchronizer in this netlist")
        gate, _ = design.driver[synchronizers[0]["net"]]
        pin = next(pin for pin, net in gate.pins.items()
                   if follow_back(design, net)[0] == "test_mode")
        text = replace_in_statement(text, gate.name, r"\." + pin + r"\([^)]*\)", f".{pin}(selftest_low)")
        text = text.replace("\n wire ", "\n wire selftest_low = 1'b0;\n wire ", 1)

    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text(text)
    print(f"{fault}: {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
