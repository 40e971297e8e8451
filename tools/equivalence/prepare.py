import argparse
import os
import re
import string
import sys

# Tap, decap and fill cells have no signal pins and no function.
PHYSICAL_CELL = r"sky130_(?:fd|ef)_sc_hd__(?:tapvpwrvgnd|decap|fill)_\d+"
INSTANCE_NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"


def fail(message):
    sys.exit(f"prepare: {message}")


def remove_ports(text, top, ports):
    header = re.search(rf"^\s*module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S | re.M)
    if header is None:
        fail(f"no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            fail(f"the netlist has no port {port}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # The port becomes an unread wire, so its drivers stay as they are.
    for port in ports:
        output = re.compile(rf"^([ \t]*)output\s+(\[[^\]]*\]\s*)?{re.escape(port)}\s*;[ \t]*\n", re.M)
        wire = re.compile(rf"^[ \t]*wire\s+(\[[^\]]*\]\s*)?{re.escape(port)}\s*;", re.M)
        if not output.search(text):
            fail(f"no output declaration of {port}")
        if wire.search(text):
            text = output.sub("", text, count=1)
        else:
            text = output.sub(lambda match: f"{match.group(1)}wire {match.group(2) or ''}{port};\n", text, count=1)
    return text


def remove_physical_cells(text):
    every = len(re.findall(rf"^\s*{PHYSICAL_CELL}\s", text, re.M))
    pinless = re.compile(rf"^[ \t]*{PHYSICAL_CELL}\s+{INSTANCE_NAME}\s*\(\s*\)\s*;[ \t]*\n", re.M)
    text, removed = pinless.subn("", text)
    if removed != every:
        fail(f"{every - removed} tap, decap or fill cells have connections")
    return text, removed


def swap_gate(text, old_cell, new_cell):
    instance = re.search(rf"^([ \t]*){re.escape(old_cell)}(\s+)({INSTANCE_NAME})", text, re.M)
    if instance is None:
        fail(f"no instance of {old_cell} to swap")
    print(f"prepare: {instance.group(3).strip()} swapped from {old_cell} to {new_cell}")
    return text[:instance.start()] + instance.group(1) + new_cell + instance.group(2) + instance.group(3) \
        + text[instance.end():]


def write_job(template, work, libraries, threads, budget):
    with open(template) as source:
        job = string.Template(source.read())
    liberty_files = ", ".join(f"'{os.path.realpath(library)}'" for library in libraries)
    text = job.substitute(liberty_files=liberty_files, threads=threads, budget=budget)
    with open(os.path.join(work, "job.yaml"), "w") as target:
        target.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--template", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--budget", type=int, required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--swap-gate", nargs=2, metavar=("CELL", "NEW_CELL"))
    parser.add_argument("--golden-netlist", help="a netlist that stands as the golden design in place of the RTL")
    arguments = parser.parse_args()

    work = os.path.realpath(arguments.work)
    os.makedirs(os.path.join(work, "in"), exist_ok=True)
    sources = [(arguments.netlist, "net.v")]
    if arguments.golden_netlist:
        sources.append((arguments.golden_netlist, "golden.v"))
    for path, name in sources:
        with open(path) as source:
            text = source.read()
        text = remove_ports(text, arguments.top, arguments.remove_port)
        text, removed = remove_physical_cells(text)
        if removed:
            print(f"prepare: {removed} tap, decap and fill cells left out of {name}")
        if arguments.swap_gate and name == "net.v":
            text = swap_gate(text, *arguments.swap_gate)
        with open(os.path.join(work, "in", name), "w") as target:
            target.write(text)
    write_job(arguments.template, work, arguments.lib, arguments.threads, arguments.budget)


if __name__ == "__main__":
    main()
