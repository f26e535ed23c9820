#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from collections import Counter

LIMIT = 0.35
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
# Cells without a logic function. Their flavour is the kit's choice, and a
# netlist leaves them out while a DEF lists them, so they count on neither side.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fake(ram|regfile)_")
KEYWORDS = ("input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri")


class Fault(Exception):
    pass


class Unreadable(Exception):
    pass


def read_verilog(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    modules = {}
    for found in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        name, body = found.groups()
        header_end = body.find(";")
        if header_end < 0:
            raise Unreadable(f"module {name} has no header")
        instances = []
        for statement in body[header_end + 1:].split(";"):
            statement = statement.strip()
            if not statement or statement.split()[0] in KEYWORDS:
                continue
            cell = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", statement, re.S)
            if not cell:
                raise Unreadable(f"unparsed statement in module {name}: {statement[:80]}")
            instances.append(cell.group(1))
        modules[name] = Counter(instances)
    if not modules:
        raise Unreadable(f"no module in {path}")
    tail = text[text.rfind("endmodule") + len("endmodule"):].strip() if "endmodule" in text else text
    if tail:
        raise Unreadable(f"text after the last module: {tail[:80]}")
    return modules


def flatten(modules):
    used = {master for counts in modules.values() for master in counts}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise Unreadable(f"expected one top module, found {len(tops)}: {' '.join(tops[:5])}")
    masters = Counter()

    def expand(module, copies):
        for master, count in modules[module].items():
            if master in modules:
                expand(master, copies * count)
            else:
                masters[master] += copies * count

    expand(tops[0], 1)
    return tops[0], masters


def read_def(path):
    text = open(path).read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not design or not section or not re.search(r"^END DESIGN\s*$", text, re.M):
        raise Unreadable(f"{path} lacks its DESIGN, COMPONENTS or END DESIGN line")
    masters = Counter()
    statements = [part.strip() for part in section.group(2).split(";") if part.strip()]
    for statement in statements:
        found = re.match(r"- (\S+) (\S+)", statement)
        if not found:
            raise Unreadable(f"unparsed component: {statement[:80]}")
        masters[found.group(2)] += 1
    if len(statements) != int(section.group(1)):
        raise Unreadable(f"COMPONENTS says {section.group(1)} and lists {len(statements)}")
    return design.group(1), masters


def classify(masters, blocks):
    flavours = Counter()
    left_out = Counter()
    for master, count in masters.items():
        found = FLAVOUR.search(master)
        if PHYSICAL_ONLY.match(master):
            left_out["physical-only"] += count
        elif found:
            flavours[found.group(1)] += count
        elif MACRO.match(master):
            left_out["macros"] += count
        elif master in blocks:
            left_out["partitions"] += count
        else:
            raise Unreadable(f"cell {master} is of no known kind")
    return flavours, left_out


def measure(path, blocks):
    if not os.path.exists(path):
        raise Unreadable(f"cannot read {path}")
    if path.endswith(".def"):
        top, masters = read_def(path)
    else:
        top, masters = flatten(read_verilog(path))
    flavours, left_out = classify(masters, blocks)
    standard = sum(flavours.values())
    if standard == 0:
        raise Unreadable(f"{path} holds no standard cells")
    return top, standard, flavours, left_out


def report(label, path, blocks):
    top, standard, flavours, left_out = measure(path, blocks)
    share = flavours["SL"] / standard
    print(f"slvt {label}: {top} from {os.path.basename(path)}, {standard} standard cells")
    for flavour, name in (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT")):
        print(f"slvt {label}: {name:4s} {flavours[flavour]:8d} {100 * flavours[flavour] / standard:5.1f}%")
    print(f"slvt {label}: left out " + ", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())))
    if share > LIMIT:
        raise Fault(f"SLVT share {100 * share:.1f}% is over {100 * LIMIT:.0f}%")
    return share


def selftest(arguments):
    os.makedirs(arguments.selftest, exist_ok=True)
    text = open(arguments.input).read()
    suffix = os.path.splitext(arguments.input)[1]
    cases = {}

    # Enough RVT cells turned SLVT to pass the limit.
    top, standard, flavours, _ = measure(arguments.input, arguments.block)
    needed = int(LIMIT * standard) - flavours["SL"] + 1
    remaining = [needed]

    def turn(found):
        if PHYSICAL_ONLY.match(found.group(1)) or remaining[0] <= 0:
            return found.group(0)
        remaining[0] -= 1
        return f"{found.group(1)}_ASAP7_75t_SL"

    turned = re.sub(r"\b(\w+)_ASAP7_75t_R\b", turn, text)
    cases["slvt over the limit"] = (turned, "SLVT share")

    # A master of no known kind.
    unknown = re.sub(r"\b(\w+)_ASAP7_75t_R\b", "MYSTERY_CELL", text, count=1)
    cases["unknown cell"] = (unknown, "no known kind")

    # The file cut off in the middle.
    cases["cut off"] = (text[: len(text) // 2], "could not measure")

    failures = 0
    for label, (content, reason) in cases.items():
        path = os.path.join(arguments.selftest, label.replace(" ", "_") + suffix)
        open(path, "w").write(content)
        command = [sys.executable, os.path.abspath(__file__), "--level", arguments.level, path]
        for block in arguments.block:
            command += ["--block", block]
        result = subprocess.run(command, capture_output=True, text=True)
        said = (result.stdout + result.stderr).strip().splitlines()
        last = said[-1] if said else "no message"
        if result.returncode == 0:
            print(f"selftest: {label}: passed, but should have failed")
            failures += 1
        elif reason not in last:
            print(f"selftest: {label}: failed for another reason ({last})")
            failures += 1
        else:
            print(f"selftest: {label}: failed as it should ({last})")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Holds a level's share of SLVT standard cells to the limit.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--block", action="append", default=[], help="module of a hardened level inside this one")
    parser.add_argument("--selftest", metavar="FOLDER", help="write faulty copies here and check that each fails")
    parser.add_argument("input", help="netlist (.v) or DEF (.def)")
    arguments = parser.parse_args()
    try:
        report(arguments.level, arguments.input, set(arguments.block))
    except Fault as fault:
        print(f"slvt {arguments.level}: FAIL: {fault}")
        return 1
    except (Unreadable, OSError, ValueError, IndexError, RecursionError) as error:
        print(f"slvt {arguments.level}: FAIL: could not measure: {error}")
        return 1
    print(f"slvt {arguments.level}: PASS")
    if arguments.selftest:
        failures = selftest(arguments)
        print(f"slvt selftest: {'FAIL' if failures else 'PASS'}")
        return 1 if failures else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
