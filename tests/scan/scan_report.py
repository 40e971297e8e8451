#!/usr/bin/env python3
"""Judges a scan shift run from the chain table, the simulation log and its exit code."""

import argparse
import json
import re
import sys
from pathlib import Path

TIME_OUT_CODES = {124, 137}

PASSED = re.compile(r"scan: chain (\d+) length (\d+) passed$")
FAILED = re.compile(r"scan: chain (\d+) length (\d+) failed with (.+)$")
SUMMARY = re.compile(r"scan: shifted (\d+) bits through (\d+) chains in (\d+) cycles, (\d+) passed and (\d+) failed$")
FAILED_COUNT = re.compile(r"scan: (\d+) chains failed$")
TIME_OUT = re.compile(r"scan: time-out at (.+)$")


def read_log(path, problems):
    results = {}
    summary = None
    failed_count = None
    for number, line in enumerate(Path(path).read_text(errors="replace").splitlines(), 1):
        found = re.search(r"\bscan: ", line)
        if not found:
            continue
        text = line[found.start():].strip()
        if match := PASSED.match(text):
            chain, length = int(match.group(1)), int(match.group(2))
            entry = (length, "passed", "")
        elif match := FAILED.match(text):
            chain, length = int(match.group(1)), int(match.group(2))
            entry = (length, "failed", match.group(3))
        elif match := SUMMARY.match(text):
            summary = tuple(int(value) for value in match.groups())
            continue
        elif match := FAILED_COUNT.match(text):
            failed_count = int(match.group(1))
            continue
        elif match := TIME_OUT.match(text):
            problems.append(f"the bench timed out at {match.group(1)}")
            continue
        else:
            problems.append(f"line {number} of the log not understood: {line.strip()[:100]}")
            continue
        if chain in results:
            problems.append(f"chain {chain} reported twice")
        results[chain] = entry
    return results, summary, failed_count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chains.json of the traced netlist")
    parser.add_argument("--simulated", help="the netlist simulated, where it is not the traced one")
    parser.add_argument("--log", required=True)
    parser.add_argument("--exit-code", required=True, help="file holding the simulator's exit code")
    parser.add_argument("--seconds", help="file holding the simulation's wall time")
    parser.add_argument("--broken", help="record of the chain broken on purpose, which must fail alone")
    arguments = parser.parse_args()

    # A chain passes when its trace met every rule and the bench shifted its
    # whole pattern through it in exactly its length. A missing file, a line of
    # the bench not understood, a time-out or an unexpected exit code counts as
    # a failure of its own.
    problems = []
    for path in (arguments.chains, arguments.log, arguments.exit_code, *([arguments.broken] if arguments.broken else [])):
        if not Path(path).is_file():
            problems.append(f"missing file {path}")
    if problems:
        for problem in problems:
            print(f"FAILED: {problem}")
        print(f"0 passed, {len(problems)} failed")
        return 1

    table = json.loads(Path(arguments.chains).read_text())
    broken = json.loads(Path(arguments.broken).read_text()) if arguments.broken else None
    broken_chain = broken["chain"] if broken else None
    code_text = Path(arguments.exit_code).read_text().strip()
    code = int(code_text) if re.fullmatch(r"\d+", code_text) else None
    results, summary, failed_count = read_log(arguments.log, problems)

    if code is None:
        problems.append(f"exit code not understood: {code_text!r}")
    elif code in TIME_OUT_CODES:
        problems.append(f"the simulator was stopped after its time limit (exit code {code})")
    if summary is None:
        problems.append("the bench printed no summary, so it did not finish")
    problems += [f"trace: {problem}" for problem in table["problems"]]

    print(f"Traced netlist {table['netlist']}, sha256 {table['sha256'][:16]}")
    if arguments.simulated:
        print(f"Simulated netlist {arguments.simulated}")
    print(f"{'chain':>5}  {'clock':8}  {'flops':>6}  result")
    passed = failed = 0
    broken_failed = False
    others_passed = True
    for entry in table["chains"]:
        chain = entry["chain"]
        reasons = list(entry["problems"])
        length, verdict, detail = results.get(chain, (None, None, ""))
        if verdict is None:
            reasons.append("no result from the simulation")
        elif length != entry["length"]:
            reasons.append(f"simulated as {length} flops")
        elif verdict == "failed":
            reasons.append(f"shift failed with {detail}")
        print(f"{chain:>5}  {entry['clock']:8}  {entry['length']:>6}  {'passed' if not reasons else 'FAILED'}")
        for reason in reasons:
            print(f"{'':>5}  {reason}")
        if reasons:
            failed += 1
        else:
            passed += 1
        if chain == broken_chain:
            seen = re.search(r"whole pattern out after (\d+) shifts", detail)
            broken_failed = verdict == "failed" and not entry["problems"] and seen is not None \
                and int(seen.group(1)) == broken["remaining"]
        elif reasons:
            others_passed = False

    if summary is not None:
        bits, chains, cycles, bench_passed, bench_failed = summary
        print(f"Shifted {bits} bits into each chain over {cycles} cycles")
        failed_lines = sum(1 for result in results.values() if result[1] == "failed")
        if bench_passed + bench_failed != len(table["chains"]) or bench_failed != failed_lines:
            problems.append("the bench's own count differs from its chain lines")
    if arguments.seconds and Path(arguments.seconds).is_file():
        print(f"Simulation wall time {Path(arguments.seconds).read_text().strip()} s")

    if broken is not None:
        bench_failed = summary[4] if summary else None
        if code != 1:
            problems.append(f"the simulator exited {code}, not 1")
        if failed_count != bench_failed:
            problems.append("the bench raised no error for its failed chains")
        for problem in problems:
            print(f"FAILED: {problem}")
        if problems or not broken_failed or not others_passed:
            print(f"scan_shift_sim_bad: chain {broken_chain} was not caught alone, "
                  f"or its pattern did not come out after the {broken['remaining']} shifts expected")
            return 1
        print(f"scan_shift_sim_bad: chain {broken_chain} failed as it must, its pattern out after "
              f"{broken['remaining']} of {broken['length']} shifts, and the other {passed} chains passed")
        return 0

    if code not in (0, None, *TIME_OUT_CODES) and failed == 0:
        problems.append(f"the simulator exited {code}")
    for problem in problems:
        print(f"FAILED: {problem}")
    failed += len(problems)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
