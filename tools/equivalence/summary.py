import argparse
import json
import os
import sys

# Findings that only list names in use.
NAME_FINDINGS = {"wire", "memory", "module", "file", "box"}


def read_exit_code(work):
    try:
        with open(os.path.join(work, "exit_code")) as source:
            return int(source.read().strip())
    except (OSError, ValueError) as error:
        return f"unreadable ({error})"


def print_log_tail(work):
    try:
        with open(os.path.join(work, "run.log")) as source:
            lines = source.readlines()[-5:]
    except OSError:
        lines = ["(no run.log)\n"]
    for line in lines:
        print(f"  {line.rstrip()}")


def print_findings(work):
    kinds = {}
    try:
        with open(os.path.join(work, "in", "ref.findings")) as source:
            for line in source:
                kind = line.split(" ", 1)[0]
                if kind and kind not in NAME_FINDINGS:
                    kinds[kind] = kinds.get(kind, 0) + 1
    except OSError:
        print("  reference findings: none written")
        return
    listed = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) or "none"
    print(f"  reference findings: {listed}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--expect", choices=["equivalent", "different"], required=True)
    parser.add_argument("work")
    arguments = parser.parse_args()
    work = arguments.work

    exit_code = read_exit_code(work)
    try:
        with open(os.path.join(work, "report.json")) as source:
            report = json.load(source)
        verdict = report["verdict"]
        claim = report["claim"]
        wall = report["resources"]["wall_s"]
        memory = report["resources"]["peak_rss_mb"]
        counted = report["counted"]
        comparison = report["comparison"]
        dropped = counted["instances_dropped"]
        differences = comparison["differences_found"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"{arguments.name}: FAIL, no usable report ({error!r}); exit code {exit_code}")
        print_log_tail(work)
        return 1

    print(f"{arguments.name}: {verdict}, exit code {exit_code}, {wall:.1f} s, {memory} MB")
    print(f"  claim: {claim or '-'}")
    print(f"  compared: {counted['outputs_compared']} outputs, {counted['box_pins_compared']} macro pins, "
          f"state bits {counted['stores'][0]} and {counted['stores'][1]}")
    for difference in comparison["differences"][:5]:
        print(f"  difference: {difference['golden']} ({difference.get('frames', '?')} frames)")
    print_findings(work)

    if arguments.expect == "equivalent":
        problems = []
        if exit_code != 0:
            problems.append(f"exit code {exit_code}")
        if verdict != "EQUIVALENT":
            problems.append(f"verdict {verdict}")
        if differences:
            problems.append(f"{differences} differences")
        if dropped != [0, 0]:
            problems.append(f"instances dropped {dropped[0]} and {dropped[1]}")
    else:
        problems = []
        if exit_code != 1:
            problems.append(f"exit code {exit_code}, not 1")
        if verdict != "NOT-EQUIVALENT":
            problems.append(f"verdict {verdict}")
        if not differences:
            problems.append("no difference reported")

    if problems:
        print(f"{arguments.name}: FAIL, {'; '.join(problems)}")
        print_log_tail(work)
        return 1
    outcome = "proved equal" if arguments.expect == "equivalent" else "rejected the altered netlist"
    print(f"{arguments.name}: PASS, {outcome}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
