#!/usr/bin/env python3
"""Fail on negative slack of a routed level that signoff/pending does not list."""
import argparse
import fnmatch
import os
import sys
import tempfile

# The flow's final stage times func mode, setup at the slow corner and hold
# at the fast one, so each figure maps to one sign-off item.
ITEMS = {
    "setup_wns": "slack:setup/func/SS",
    "hold_wns": "slack:hold/func/FF",
}


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            figures[fields[0]] = fields[1]
    return figures


def read_pending(path):
    keys = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and not line.startswith("#"):
                keys.append(fields[0])
    return keys


def listed(level, figure, item, keys):
    # A key without an item path does not list the item, so that each miss
    # needs a row of its own. A miss of the flow's own timing that sign-off
    # does not share stands under a project key, flow-slack/LEVEL/FIGURE.
    # Returns the key that lists the miss, or None.
    name = f"{level}:{item}"
    flow_key = f"flow-slack/{level}/{figure}"
    if flow_key in keys:
        return flow_key
    return next((key for key in keys if fnmatch.fnmatchcase(name, key)), None)


def check(level, figures_path, pending_path):
    figures = read_figures(figures_path)
    keys = read_pending(pending_path)
    failed = False
    for figure, item in ITEMS.items():
        if figure not in figures:
            print(f"FAIL {level}: {figure} missing from {figures_path}")
            failed = True
            continue
        value = float(figures[figure])
        if value >= 0:
            print(f"PASS {level}: {figure} {value:.1f} ps")
        elif (key := listed(level, figure, item, keys)) is not None:
            print(f"LISTED {level}: {figure} {value:.1f} ps (pending row {key})")
        else:
            print(f"FAIL {level}: {figure} {value:.1f} ps, {level}:{item} not in pending")
            failed = True
    return not failed


def self_test():
    with tempfile.TemporaryDirectory() as folder:
        figures = os.path.join(folder, "figures.txt")
        pending = os.path.join(folder, "pending")
        with open(figures, "w") as handle:
            handle.write("setup_wns -12.0\nhold_wns 3.0\n")
        cases = [
            ("unlisted setup miss", "", False),
            ("setup miss listed by item", "ibw_part:slack:setup/func/SS  figure\n", True),
            ("setup miss listed by pattern", "ibw_part:slack:setup/*  figure\n", True),
            ("setup miss under a row of the whole class", "ibw_part:slack  figure\n", False),
            ("setup miss under a row of every item", "ibw_part:*  figure\n", True),
            ("other level listed", "ibw_top:slack  figure\n", False),
            ("hold listed only", "ibw_part:slack:hold/*  figure\n", False),
            ("setup miss under its flow key", "flow-slack/ibw_part/setup_wns  figure\n", True),
            ("setup miss under the hold's flow key", "flow-slack/ibw_part/hold_wns  figure\n", False),
            ("setup miss under another level's flow key", "flow-slack/ibw_top/setup_wns  figure\n", False),
        ]
        ok = True
        for name, text, expected in cases:
            with open(pending, "w") as handle:
                handle.write(text)
            result = check("ibw_part", figures, pending)
            if result != expected:
                print(f"self-test FAIL: {name} gave {result}")
                ok = False
        keys = ["ibw_part:slack:hold/*", "ibw_part:slack:setup/*"]
        if listed("ibw_part", "setup_wns", ITEMS["setup_wns"], keys) != "ibw_part:slack:setup/*":
            print("self-test FAIL: the listing row is not the one named")
            ok = False
        with open(figures, "w") as handle:
            handle.write("setup_wns 1.0\n")
        if check("ibw_part", figures, pending):
            print("self-test FAIL: a missing hold figure passed")
            ok = False
        with open(figures, "w") as handle:
            handle.write("setup_wns 1.0\nhold_wns 2.0 extra\n")
        try:
            check("ibw_part", figures, pending)
            print("self-test FAIL: an unparsed line passed")
            ok = False
        except ValueError:
            pass
    print("self-test " + ("PASS" if ok else "FAIL"))
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--level", action="append", default=[], help="LEVEL=FIGURES_FILE")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    if args.self_test:
        return 0 if self_test() else 1
    if not args.level:
        parser.error("no --level given")
    ok = True
    for entry in args.level:
        level, path = entry.split("=", 1)
        if not os.path.exists(path):
            print(f"FAIL {level}: {path} not found")
            ok = False
            continue
        ok = check(level, path, args.pending) and ok
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
