#!/usr/bin/env python3
"""Sums the power of the crosstalk repeaters (flow/repair_power.tcl) by class of SRAM pin.

Reads PREFIX.tsv (repeater, SRAM pin that its chain reaches) and
PREFIX_instances.rpt (the timer's instance power), or, given as a second
argument, the instance power table of sign-off's power check on the workload. Classes: the pin kind
(din, csb, web) and the bank kind (coefficient, delay line or reorder). Exits 1 on a
repeater without power or without an SRAM pin, or on a line it can't read.
"""
import collections
import re
import sys


def read_workload(path):
    """Instance power from sign-off's power check on the workload (instances.tsv)."""
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SystemExit(f"{path}: unexpected header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = [float(value) for value in fields[2:6]]
    return power


def main():
    prefix = sys.argv[1]
    workload = sys.argv[2] if len(sys.argv) > 2 else None
    pins = {}
    with open(prefix + ".tsv") as handle:
        next(handle)
        for line in handle:
            name, pin = line.rstrip("\n").split("\t")
            pins[name] = pin
    power = {}
    row = re.compile(r"^\s*([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+(\S+)$")
    with open(prefix + "_instances.rpt") as handle:
        for line in handle:
            match = row.match(line)
            if match:
                power[match.group(5)] = [float(match.group(i)) for i in range(1, 5)]
            elif line.strip() and not line.lstrip().startswith(("Internal", "Power", "---", "[INFO")):
                print(f"unread line: {line.rstrip()}")
                return 1
    if workload:
        # The same classes, priced with the workload's activity instead.
        power = read_workload(workload)
        print(f"instance power on the workload, from {workload}")
    else:
        print("instance power with the timer's default activity")
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, pin in pins.items():
        if name not in power:
            print(f"no power for {name}")
            return 1
        match = re.search(r"(g_coef|g_delay|u_reorder_bank)\\?[\[_]\d+\\?\]?\.(?:u_bank\.u_sram\.)?u_macro/(din|csb|web)", pin)
        if not match:
            print(f"{name} reaches no SRAM pin ({pin!r})")
            return 1
        bank = {"g_coef": "coefficient", "g_delay": "delay line", "u_reorder_bank": "reorder"}[match.group(1)]
        key = f"{match.group(2)} of {bank} banks"
        sums[key][0] += 1
        for i in range(4):
            sums[key][i + 1] += power[name][i]
    total = [0, 0.0, 0.0, 0.0, 0.0]
    print(f"{'class':32s} {'repeaters':>9s} {'internal uW':>12s} {'switching uW':>13s} {'leakage uW':>11s} {'total uW':>10s}")
    for key in sorted(sums):
        values = sums[key]
        total = [a + b for a, b in zip(total, values)]
        print(f"{key:32s} {values[0]:9d} {values[1]*1e6:12.1f} {values[2]*1e6:13.1f} {values[3]*1e6:11.3f} {values[4]*1e6:10.1f}")
    print(f"{'all':32s} {total[0]:9d} {total[1]*1e6:12.1f} {total[2]*1e6:13.1f} {total[3]*1e6:11.3f} {total[4]*1e6:10.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
