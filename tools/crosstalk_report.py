#!/usr/bin/env python3
"""Summarize and judge the crosstalk analysis of one level (tools/crosstalk.tcl).

Reads, for each session given as PREFIX, PREFIX.tsv (one line a reading) and
PREFIX.log (the layout tool's log). The session given with --count also
holds the victim count: the tool's warning of nets into pins of blocks that
switching neighbours could flip, priced on an exact extraction.

Fails (exit 1) when
  - a session's log lacks its closing line, or a table or line can't be read;
  - the quiet reading (crosstalk terms off) differs from the plain timing;
  - the count session did not print the routed summary that comes before
    the count, so that no count was made;
  - a net into an SRAM pin could be flipped, or setup or hold slack is
    negative with crosstalk, unless signoff/pending lists LEVEL-crosstalk-victims,
    LEVEL-crosstalk-setup or LEVEL-crosstalk-hold.
"""
import argparse
import csv
import re
import sys

FIELDS = ["reading", "corner", "mode", "setup_ns", "hold_ns", "tns_ns", "setup_ends", "hold_ends",
          "insertion_ns", "skew_ns"]
VICTIMS = re.compile(r"RCX-0931\] Switching neighbours could flip (\d+) net\(s\) into pins of blocks, such as (\S+?)\. ")
THROWN = re.compile(r"RCX-0949\] Switching neighbours could throw (\d+) net\(s\) further than sign-off lets pass")
RESETS = re.compile(r"RSZ-9971\] Switching neighbours could flip (\d+) net\(s\) ahead of set or reset pins: (\S+)")
ROUTED = re.compile(r"RCX-0910\] Routed: ")


def fail(message):
    print(f"FAIL: {message}")
    return 1


def read_pending(path):
    rows = set()
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                rows.add(line.split()[0])
    return rows


def read_session(prefix):
    with open(prefix + ".log") as handle:
        log = handle.read()
    if "crosstalk: done" not in log:
        raise ValueError(f"{prefix}.log has no closing line: the session did not finish")
    with open(prefix + ".tsv") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if [row["reading"] for row in rows] != ["crosstalk", "quiet", "plain"]:
        raise ValueError(f"{prefix}.tsv does not hold the three readings")
    for row in rows:
        if list(row.keys()) != FIELDS:
            raise ValueError(f"{prefix}.tsv has unexpected columns {list(row.keys())}")
        for field in FIELDS[3:]:
            row[field] = float(row[field])
    return {row["reading"]: row for row in rows}, log


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True, help="level's name in the pending rows (frozen or eco)")
    parser.add_argument("--pending", required=True, help="signoff/pending")
    parser.add_argument("--count", required=True, help="prefix of the session that holds the victim count")
    parser.add_argument("sessions", nargs="+", help="prefixes of all sessions, the count session among them")
    arguments = parser.parse_args()

    pending = read_pending(arguments.pending)
    status = 0
    print(f"Crosstalk analysis, {arguments.level} level (layout tool's model, exact extraction with couplings by pairs)")
    print(f"{'corner':8s} {'mode':11s} {'reading':10s} {'setup ns':>9s} {'hold ns':>8s} {'TNS ns':>9s} "
          f"{'setup ends':>10s} {'hold ends':>9s} {'clk ins ns':>10s} {'skew ns':>8s}")
    worst_setup = None
    worst_hold = None
    count_log = None
    for prefix in arguments.sessions:
        try:
            readings, log = read_session(prefix)
        except (OSError, ValueError, KeyError) as error:
            status = fail(str(error))
            continue
        if prefix == arguments.count:
            count_log = log
        for name in ("crosstalk", "quiet", "plain"):
            row = readings[name]
            print(f"{row['corner']:8s} {row['mode']:11s} {name:10s} {row['setup_ns']:9.3f} {row['hold_ns']:8.3f} "
                  f"{row['tns_ns']:9.3f} {int(row['setup_ends']):10d} {int(row['hold_ends']):9d} "
                  f"{row['insertion_ns']:10.3f} {row['skew_ns']:8.3f}")
        quiet, plain, crosstalk = readings["quiet"], readings["plain"], readings["crosstalk"]
        for field in FIELDS[3:]:
            if abs(quiet[field] - plain[field]) > 0.0005:
                status = fail(f"{prefix}: the quiet reading's {field} {quiet[field]} differs from the plain "
                              f"timing's {plain[field]}, so the readings differ by more than crosstalk")
        print(f"{'':8s} {'':11s} {'share':10s} {crosstalk['setup_ns'] - quiet['setup_ns']:9.3f} "
              f"{crosstalk['hold_ns'] - quiet['hold_ns']:8.3f}   (crosstalk reading less quiet reading)")
        if worst_setup is None or crosstalk["setup_ns"] < worst_setup[0]:
            worst_setup = (crosstalk["setup_ns"], crosstalk["corner"], crosstalk["mode"])
        if worst_hold is None or crosstalk["hold_ns"] < worst_hold[0]:
            worst_hold = (crosstalk["hold_ns"], crosstalk["corner"], crosstalk["mode"])

    if count_log is None:
        status = fail(f"the count session {arguments.count} was not read")
        return status
    begin = count_log.find("crosstalk: victim count begins")
    end = count_log.find("crosstalk: victim count ends")
    if begin < 0 or end < begin:
        return fail("the count session has no victim count")
    counted = count_log[begin:end]
    if not ROUTED.search(counted):
        return fail("the count session printed no routed summary, so no count was made")
    match = VICTIMS.search(counted)
    victims = int(match.group(1)) if match else 0
    example = match.group(2) if match else "-"
    thrown = THROWN.search(counted)
    resets = RESETS.search(counted)
    print(f"Nets into SRAM pins that switching neighbours could flip: {victims} (such as {example})")
    print(f"Nets that switching neighbours could throw further than sign-off lets pass: "
          f"{thrown.group(1) if thrown else 0}")
    print(f"Nets ahead of set or reset pins that switching neighbours could flip: "
          f"{resets.group(1) if resets else 0}" + (f" (first {resets.group(2)})" if resets else ""))
    if worst_setup is not None:
        print(f"Worst setup slack with crosstalk: {worst_setup[0]:.3f} ns ({worst_setup[1]}, {worst_setup[2]})")
        print(f"Worst hold slack with crosstalk: {worst_hold[0]:.3f} ns ({worst_hold[1]}, {worst_hold[2]})")

    checks = [
        (victims > 0, "victims", f"{victims} nets into SRAM pins could be flipped"),
        (worst_setup is not None and worst_setup[0] < 0, "setup", "setup slack with crosstalk is negative"),
        (worst_hold is not None and worst_hold[0] < 0, "hold", "hold slack with crosstalk is negative"),
    ]
    for missed, item, text in checks:
        row = f"{arguments.level}-crosstalk-{item}"
        if missed and row in pending:
            print(f"OPEN: {text}; listed in signoff/pending as {row}")
        elif missed:
            status = fail(f"{text}, and signoff/pending has no row {row}")
    print("crosstalk: " + ("PASS" if status == 0 else "FAIL"))
    return status


if __name__ == "__main__":
    sys.exit(main())
