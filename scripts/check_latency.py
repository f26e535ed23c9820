#!/usr/bin/env python3

import argparse
import json
import pathlib
import re
import sys
import tempfile

LIMITS = {
    "read_latency_max_cycles": 5,
    "header_latency_max_cycles": 6,
}

FIGURE = re.compile(r"^FIGURE (\S+) (\S+)\s*$")


def read_figures(log):
    figures = {}
    for line in log.read_text(errors="replace").splitlines():
        match = FIGURE.match(line)
        if match and match.group(1) in LIMITS:
            try:
                figures[match.group(1)] = float(match.group(2))
            except ValueError:
                figures[match.group(1)] = None
    return figures


def check(folder):
    faults = []
    logs = sorted((folder / "bench").glob("run.*.log"))
    if not logs:
        return [f"no bench run logs in {folder / 'bench'}"]

    worst = {name: None for name in LIMITS}
    for log in logs:
        run = log.name[len("run."):-len(".log")]
        figures = read_figures(log)
        for name, limit in LIMITS.items():
            if name not in figures:
                faults.append(f"{run}: FIGURE {name} missing")
                continue
            value = figures[name]
            if value is None:
                faults.append(f"{run}: FIGURE {name} is not a number")
                continue
            print(f"{run:60s} {name} {value:g}")
            if value > limit:
                faults.append(f"{run}: {name} {value:g} over the limit of {limit}")
            if worst[name] is None or value > worst[name]:
                worst[name] = value

    # the report's maximum over the runs must agree with the logs
    report = folder / "report.json"
    if report.exists():
        try:
            figures = json.loads(report.read_text()).get("figures", {})
        except json.JSONDecodeError as error:
            return faults + [f"{report}: {error}"]
        for name in LIMITS:
            reported = figures.get(f"bench_max_{name}")
            if reported is None:
                faults.append(f"{report}: bench_max_{name} missing")
            elif worst[name] is not None and reported != worst[name]:
                faults.append(f"{report}: bench_max_{name} {reported:g}, logs give {worst[name]:g}")
    return faults


def self_test():
    good = ("run test=x seed 1\nFIGURE read_latency_max_cycles 5\n"
            "FIGURE header_latency_max_cycles 3\nBENCH PASS\n")
    cases = {
        "good": (good, True),
        "read over": (good.replace("read_latency_max_cycles 5", "read_latency_max_cycles 6"), False),
        "header over": (good.replace("header_latency_max_cycles 3", "header_latency_max_cycles 7"), False),
        "header missing": (good.replace("FIGURE header_latency_max_cycles 3\n", ""), False),
        "read garbled": (good.replace("read_latency_max_cycles 5", "read_latency_max_cycles x"), False),
    }
    wrong = 0
    with tempfile.TemporaryDirectory() as temporary:
        for name, (text, should_pass) in cases.items():
            folder = pathlib.Path(temporary) / name.replace(" ", "_")
            (folder / "bench").mkdir(parents=True)
            (folder / "bench" / "run.test=x.log").write_text(text)
            faults = check(folder)
            passed = not faults
            verdict = "ok" if passed == should_pass else "WRONG"
            print(f"self-test {name}: {'pass' if passed else 'fail'} ({verdict})")
            for fault in faults:
                print(f"    {fault}")
            wrong += passed != should_pass
        empty = pathlib.Path(temporary) / "empty"
        empty.mkdir()
        if not check(empty):
            print("self-test empty folder: pass (WRONG)")
            wrong += 1
        else:
            print("self-test empty folder: fail (ok)")
    return wrong == 0


def main():
    parser = argparse.ArgumentParser(description="Hold the bench's latency figures to their limits.")
    parser.add_argument("folder", nargs="*", default=["build/signoff/ibw_top"],
                        help="sign-off output folder of a bench run (holds bench/run.*.log)")
    parser.add_argument("--self-test", action="store_true",
                        help="run on doctored logs and expect the bad ones to fail")
    arguments = parser.parse_args()

    if arguments.self_test:
        if self_test():
            print("LATENCY SELF-TEST PASS")
            return 0
        print("LATENCY SELF-TEST FAIL")
        return 1

    faults = []
    for folder in arguments.folder:
        faults += check(pathlib.Path(folder))
    for fault in faults:
        print(f"fault: {fault}")
    print("LATENCY FAIL" if faults else "LATENCY PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
