#!/usr/bin/env python3
"""Judge the victim count through the repeaters at the SRAM pins
(tools/crosstalk_through.tcl) from the layout tool's log.

Fails (exit 1) when
  - a line of the session is missing or can't be read: the repeaters taken
    out, those left, the nets routed again, the router's last violation
    count, the routed summary that comes before the count, or the count's
    closing line;
  - no repeater was taken out, or one is left;
  - the router left violations on the nets routed again;
  - a net into an SRAM pin could be flipped by switching neighbours, unless
    signoff/pending lists LEVEL-crosstalk-through-victims.

The bad input (the repair left out) must fail on the victims: its target
looks for the line that starts with 'FAIL: victims'.
"""
import argparse
import re
import sys

TAKEN = re.compile(r"^crosstalk-through: (\d+) repeaters taken out \((.*)\)$")
LEFT = re.compile(r"^crosstalk-through: (\d+) of them left$")
ROUTED_AGAIN = re.compile(r"^crosstalk-through: (\d+) nets routed again$")
ROUTER = re.compile(r"DRT-0199\]\s+Number of violations = (\d+)\.")
BEGINS = "crosstalk-through: victim count begins"
ENDS = "crosstalk-through: victim count ends"
ROUTED = re.compile(r"RCX-0910\] Routed: ")
VICTIMS = re.compile(r"RCX-0931\] Switching neighbours could flip (\d+) net\(s\) into pins of blocks, such as (\S+?)\. ")


def read_pending(path):
    rows = set()
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                rows.add(line.split()[0])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, help="level's name in the pending rows (frozen or eco)")
    parser.add_argument("--pending", required=True, help="signoff/pending")
    parser.add_argument("log", help="the session's log")
    arguments = parser.parse_args()
    pending = read_pending(arguments.pending)

    with open(arguments.log) as handle:
        lines = handle.read().splitlines()

    failures = []
    taken = left = routed_again = None
    kinds = ""
    router = []
    begun = ended = routed = False
    victims = 0
    example = "-"
    for line in lines:
        match = TAKEN.match(line)
        if match:
            taken, kinds = int(match.group(1)), match.group(2)
        match = LEFT.match(line)
        if match:
            left = int(match.group(1))
        match = ROUTED_AGAIN.match(line)
        if match:
            routed_again = int(match.group(1))
        match = ROUTER.search(line)
        if match and not begun:
            router.append(int(match.group(1)))
        if line.strip() == BEGINS:
            begun = True
        if begun and ROUTED.search(line):
            routed = True
        match = VICTIMS.search(line)
        if match and begun:
            victims, example = int(match.group(1)), match.group(2)
        if line.strip() == ENDS:
            ended = True

    if taken is None:
        failures.append("no line of repeaters taken out")
    elif taken == 0:
        failures.append("no repeater was taken out")
    if left is None:
        failures.append("no line of repeaters left")
    elif left != 0:
        failures.append(f"{left} repeaters were left in")
    if routed_again is None:
        failures.append("no line of nets routed again")
    if not router:
        failures.append("no violation count of the router")
    elif router[-1] != 0:
        failures.append(f"the router left {router[-1]} violations")
    if not begun or not routed:
        failures.append("the count did not run (no routed summary after its start)")
    if not ended:
        failures.append("the session did not reach the end of the count")

    print(f"Victim count through the repeaters at the SRAM pins, {arguments.level} level "
          "(layout tool's model, exact extraction with couplings by pairs)")
    print(f"Repeaters taken out: {taken if taken is not None else '-'} ({kinds}); left: "
          f"{left if left is not None else '-'}; nets routed again: "
          f"{routed_again if routed_again is not None else '-'}; router violations: "
          f"{router[-1] if router else '-'}")
    print(f"Nets into SRAM pins that switching neighbours could flip: {victims} (such as {example})")
    status = 0
    for failure in failures:
        print(f"FAIL: {failure}")
        status = 1
    row = f"{arguments.level}-crosstalk-through-victims"
    if victims > 0:
        if row in pending:
            print(f"OPEN: victims: {victims}; listed in signoff/pending as {row}")
        else:
            print(f"FAIL: victims: {victims} nets into SRAM pins could be flipped, and signoff/pending has no row {row}")
            status = 1
    print(f"crosstalk-through: {'FAIL' if status else 'PASS'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
