#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys
import tempfile

# Rates at four banks. Three banks must carry 3/4 of them and two banks 1/2.
LINE_RATE = {
    "cell_writes_per_kcycle": 1000,
    "read_words_per_kcycle": 4000,
}
FULL_BANKS = 4

FIGURE = re.compile(r"^FIGURE (\S+) (\S+)\s*$")
BANKS_LINE = re.compile(r"^banks((?: \S+)+)\s*$")
SUMMARY = re.compile(r"^BENCH FAIL (\d+) errors\s*$")


def target(name, banks):
    return LINE_RATE[name] * banks // FULL_BANKS


def check(banks, folder):
    log = folder / "workload.log"
    status = folder / "exit_status"
    if not log.is_file():
        return [f"{banks} banks: no log {log}"], {}
    if not status.is_file():
        return [f"{banks} banks: no exit status {status}"], {}

    faults = []
    code = status.read_text().strip()
    if code == "124":
        faults.append(f"{banks} banks: the simulator timed out")
    elif code != "0":
        faults.append(f"{banks} banks: the simulator exited with {code or 'nothing'}")

    # FIGURES AND BANK COUNT
    # The bench prints the bank count that each partition's CONFIG register
    # gives.
    lines = log.read_text(errors="replace").splitlines()
    figures = {}
    reported = None
    for line in lines:
        match = FIGURE.match(line)
        if match and match.group(1) in LINE_RATE:
            figures[match.group(1)] = match.group(2)
        match = BANKS_LINE.match(line)
        if match:
            reported = match.group(1).split()

    if reported is None:
        faults.append(f"{banks} banks: the log gives no bank count")
    elif reported != [str(banks)] * 4:
        faults.append(f"{banks} banks: the partitions report {' '.join(reported)} banks")

    measured = {}
    for name in LINE_RATE:
        if name not in figures:
            faults.append(f"{banks} banks: FIGURE {name} missing")
            continue
        if not figures[name].isdigit():
            faults.append(f"{banks} banks: FIGURE {name} is not a number ({figures[name]})")
            continue
        measured[name] = int(figures[name])
        if measured[name] < target(name, banks):
            faults.append(f"{banks} banks: {name} {measured[name]}, below {target(name, banks)}")

    # VERDICT OF THE RUN
    # The bench holds the rates to the same share of line rate, so any
    # failure it reports fails the check.
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts or not (verdicts[-1] == "BENCH PASS" or SUMMARY.match(verdicts[-1])):
        faults.append(f"{banks} banks: the run ended without a verdict")
        return faults, measured
    summary = SUMMARY.match(verdicts[-1])
    if summary:
        first = next((line for line in lines if line.startswith("BENCH FAIL cycle ")), "none printed")
        faults.append(f"{banks} banks: {summary.group(1)} bench failures, first: {first}")
    return faults, measured


def report(runs):
    faults = []
    print(f"{'banks':>5}  {'writes':>7}  {'target':>6}  {'words':>6}  {'target':>6}")
    for banks, folder in runs:
        found, measured = check(banks, folder)
        faults += found
        writes = measured.get("cell_writes_per_kcycle", "-")
        words = measured.get("read_words_per_kcycle", "-")
        print(f"{banks:>5}  {writes:>7}  {target('cell_writes_per_kcycle', banks):>6}  "
              f"{words:>6}  {target('read_words_per_kcycle', banks):>6}")
    return faults


# SELF-TEST
GOOD = """run workload seed 1 period 0.640 ns
FIGURE steady_start_ns 520
FIGURE steady_end_ns 1175
FIGURE cell_writes_per_kcycle 750
FIGURE read_words_per_kcycle 3000
banks 3 3 3 3
FIGURE cycles 4800
BENCH PASS
"""


def self_test():
    cases = {
        "at the targets": (GOOD, "0", True),
        "writes below": (GOOD.replace("writes_per_kcycle 750", "writes_per_kcycle 749"), "0", False),
        "words below": (GOOD.replace("words_per_kcycle 3000", "words_per_kcycle 2999"), "0", False),
        "writes missing": (GOOD.replace("FIGURE cell_writes_per_kcycle 750\n", ""), "0", False),
        "words garbled": (GOOD.replace("words_per_kcycle 3000", "words_per_kcycle 3e3"), "0", False),
        "four banks reported": (GOOD.replace("banks 3 3 3 3", "banks 4 4 4 4"), "0", False),
        "no bank count": (GOOD.replace("banks 3 3 3 3\n", ""), "0", False),
        "one partition short": (GOOD.replace("banks 3 3 3 3", "banks 3 3 4 3"), "0", False),
        "data error": (GOOD.replace("BENCH PASS", "BENCH FAIL cycle 2000: egr1: word 2 of cell 77 "
                                    "differs\nBENCH FAIL 1 errors"), "0", False),
        "unprinted failure": (GOOD.replace("BENCH PASS", "BENCH FAIL 1 errors"), "0", False),
        "no verdict": (GOOD.replace("BENCH PASS\n", ""), "0", False),
        "crash": (GOOD, "139", False),
        "time-out": (GOOD, "124", False),
    }
    wrong = 0
    with tempfile.TemporaryDirectory() as temporary:
        for name, (text, code, should_pass) in cases.items():
            folder = pathlib.Path(temporary) / name.replace(" ", "_")
            folder.mkdir()
            (folder / "workload.log").write_text(text)
            (folder / "exit_status").write_text(code + "\n")
            faults, _ = check(3, folder)
            passed = not faults
            print(f"self-test {name}: {'pass' if passed else 'fail'} ({'ok' if passed == should_pass else 'WRONG'})")
            for fault in faults:
                print(f"    {fault}")
            wrong += passed != should_pass
        empty = pathlib.Path(temporary) / "empty"
        empty.mkdir()
        faults, _ = check(3, empty)
        print(f"self-test no log: {'fail (ok)' if faults else 'pass (WRONG)'}")
        wrong += not faults
    return wrong == 0


def main():
    parser = argparse.ArgumentParser(description="Hold the workload's rates at each bank count to its share of "
                                                 "line rate.")
    parser.add_argument("runs", nargs="*", metavar="BANKS=FOLDER",
                        help="bank count and the folder of its run (workload.log, exit_status)")
    parser.add_argument("--self-test", action="store_true",
                        help="run on doctored logs and expect the bad ones to fail")
    arguments = parser.parse_args()

    if arguments.self_test:
        if self_test():
            print("RATES SELF-TEST PASS")
            return 0
        print("RATES SELF-TEST FAIL")
        return 1

    runs = []
    for run in arguments.runs:
        banks, _, folder = run.partition("=")
        if banks not in ("2", "3", "4") or not folder:
            print(f"fault: {run} is not BANKS=FOLDER with BANKS of 2, 3 or 4")
            print("RATES FAIL")
            return 1
        runs.append((int(banks), pathlib.Path(folder)))
    if not runs:
        print("fault: no run given")
        print("RATES FAIL")
        return 1

    faults = report(runs)
    for fault in faults:
        print(f"fault: {fault}")
    print("RATES FAIL" if faults else "RATES PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
