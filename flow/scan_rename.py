#!/usr/bin/env python3
"""Carry the committed scan order over to a new synthesized netlist.

Flops are matched by name, first with the hierarchy separator ignored, since a module kept whole
through mapping names its flops INSTANCE/REGISTER where flat synthesis wrote INSTANCE.REGISTER. A flop of the order that the netlist no longer has takes the place of a
netlist flop that the order lacks, from the same register (its name less indices), in sorted order;
unnamed flops pair up the same way. A register's new bits go after its last listed bit. Anything
left over stops the script.
"""

import argparse
import re
import sys
from collections import defaultdict


def netlist_flops(path):
    text = open(path).read()
    flops = set()
    for module in re.split(r"\nmodule ", text):
        header = module.split("(")[0].strip()
        match = re.match(r"\\chest_\w+\$chest\.(\S+)", header)
        prefix = match.group(1) + "/" if match else ""
        for name in re.findall(r"\n\s+(?:DFF|SDF)\w+\s+(\\\S+|\S+)\s*\(", module):
            flops.add(prefix + name.lstrip("\\"))
    return flops


def register(name):
    if re.fullmatch(r"_\d+_", name):
        return "_unnamed_"
    return re.sub(r"\[\d+\]", "[]", name.replace("/", "."))


def order_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("order")
    parser.add_argument("netlist")
    args = parser.parse_args()

    lines = open(args.order).read().splitlines()
    listed = [line.strip().replace("\\", "") for line in lines if line.startswith("  ")]
    flops = netlist_flops(args.netlist)

    renamed = {}
    dotted = {name.replace("/", "."): name for name in flops - set(listed)}
    for name in set(listed) - flops:
        if name.replace("/", ".") in dotted:
            renamed[name] = dotted[name.replace("/", ".")]

    missing = defaultdict(list)
    extra = defaultdict(list)
    for name in sorted(set(listed) - flops - set(renamed), key=order_key):
        missing[register(name)].append(name)
    for name in sorted(flops - set(listed) - set(renamed.values()), key=order_key):
        extra[register(name)].append(name)

    added = defaultdict(list)
    for reg in set(missing) | set(extra):
        old, new = missing.get(reg, []), extra.get(reg, [])
        if len(old) > len(new):
            sys.exit(f"scan_rename: {len(old) - len(new)} flops of {reg} are gone, first {old[len(new)]}")
        renamed.update(zip(old, new))
        if len(new) > len(old):
            owners = [name for name in listed if register(name) == reg]
            if not owners:
                sys.exit(f"scan_rename: {new[len(old)]} belongs to no listed register")
            added[owners[-1]].extend(new[len(old):])

    escape = lambda name: name.replace("[", "\\[").replace("]", "\\]")
    output = []
    counts = []
    for line in lines:
        if line.startswith("chain "):
            counts.append(len(output))
            output.append(line)
            continue
        if not line.startswith("  "):
            output.append(line)
            continue
        name = line.strip().replace("\\", "")
        name = renamed.get(name, name)
        output.append("  " + escape(name))
        for new in added.get(name, []):
            output.append("  " + escape(new))

    # flop counts on the chain lines
    counts.append(len(output))
    for first, end in zip(counts, counts[1:]):
        fields = output[first].split()
        fields[-1] = str(sum(1 for line in output[first + 1:end] if line.startswith("  ")))
        output[first] = " ".join(fields)

    open(args.order, "w").write("\n".join(output) + "\n")
    print(f"scan_rename: {len(renamed)} renamed, {sum(map(len, added.values()))} added")


if __name__ == "__main__":
    main()
