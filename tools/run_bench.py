#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import subprocess
import sys
import time


def verdict_lines(text):
    # The simulators add their own closing lines, which sign-off does not read
    return [line for line in text.splitlines()
            if line.strip() and not line.startswith("- ") and not line.startswith("poppy:")]


def judge(text, output, code):
    lines = verdict_lines(output)
    if code != 0:
        return False, f"exit code {code}"
    if not lines:
        return False, "no output"
    if any(line.startswith("BENCH FAIL") for line in verdict_lines(text)):
        return False, "BENCH FAIL"
    if lines[-1].strip() != "BENCH PASS":
        return False, f"last line: {lines[-1].strip()[:60]}"
    return True, "BENCH PASS"


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def main():
    parser = argparse.ArgumentParser(description="Run the bench once for each set of plusargs and judge each run.")
    parser.add_argument("--design", required=True, help="design JSON with the bench's plusargs")
    parser.add_argument("--logs", default="build/tb/runs", help="folder for one log per run")
    parser.add_argument("--plusargs", action="append", help="runs to make instead of the design's list")
    parser.add_argument("--extra", default="", help="plusargs added to every run")
    parser.add_argument("--expect-fail", metavar="TEXT", help="every run must fail and print TEXT")
    parser.add_argument("--print-files", choices=["files", "bench"], help="print a file list of the design JSON and stop")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- simulator command")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    if arguments.print_files == "files":
        print(" ".join(design["files"]))
        return 0
    if arguments.print_files == "bench":
        print(" ".join(design["bench"]["files"]))
        return 0

    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        print("run_bench: no simulator command given", file=sys.stderr)
        return 2
    runs = arguments.plusargs or design["bench"]["plusargs"]

    subprocess.run(["mkdir", "-p", arguments.logs], check=True)
    failures = 0
    total = 0.0
    print(f"{'run':32} {'verdict':12} {'core cycles':>12} {'seconds':>8}  note")
    for plusargs in runs:
        words = shlex.split(plusargs) + shlex.split(arguments.extra)
        start = time.monotonic()
        try:
            result = subprocess.run(command + words, capture_output=True, text=True, timeout=900)
            output = result.stdout
            text = result.stdout + result.stderr
            code = result.returncode
        except subprocess.TimeoutExpired as error:
            text = (error.stdout or b"").decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or "")
            text += "\nrun_bench: time-out after 900 s\n"
            output = text
            code = -1
        seconds = time.monotonic() - start
        total += seconds
        name = run_name(plusargs)
        with open(f"{arguments.logs}/{name}.log", "w") as handle:
            handle.write(text)
        passed, note = judge(text, output, code)
        cycles = re.findall(r"summary: test .*, (\d+) core cycles", text)
        figure = re.findall(r"^FIGURE frame_cycles (\S+)", text, re.MULTILINE)
        if figure:
            note += f", frame_cycles {figure[-1]}"
        if arguments.expect_fail:
            seen = arguments.expect_fail in text
            good = (not passed) and seen
            verdict = "fails, seen" if good else ("passes" if passed else "fails, other")
        else:
            good = passed
            verdict = "pass" if passed else "FAIL"
        failures += 0 if good else 1
        print(f"{name:32} {verdict:12} {cycles[-1] if cycles else '-':>12} {seconds:8.2f}  {note}")
    print(f"{len(runs)} runs in {total:.1f} s")
    print(f"{len(runs) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
