#!/usr/bin/env python3
"""Give the registers of split unpacked arrays their RTL names in the synthesized netlist."""
import re
import sys


def read_arrays(path):
    arrays = []
    with open(path) as table:
        for line in table:
            if line.strip():
                instance, name, width, per_half = line.split()
                arrays.append((instance, name, int(width), int(per_half)))
    return arrays


def main():
    table, source, target = sys.argv[1:4]
    with open(source) as netlist:
        text = netlist.read()

    for instance, name, width, per_half in read_arrays(table):
        # The module of one instance is uniquified as \module$top.instance.
        header = re.search(r"^module \\\S+\$\w+\." + re.escape(instance) + r" ", text, re.M)
        if not header:
            sys.exit(f"register_names: no module of {instance} in {source}")
        end = text.index("\nendmodule", header.start())
        body = text[header.start():end]
        pattern = re.compile(r"\\" + re.escape(name) + r"\[(\d+)\]\[(\d+)\](\$\S*)")
        count = 0

        def rename(match):
            nonlocal count
            half, flat, suffix = int(match.group(1)), int(match.group(2)), match.group(3)
            if half > 1 or flat >= width * per_half:
                sys.exit(f"register_names: {instance}/{name}[{half}][{flat}] lies outside two halves of {per_half} x {width} bits")
            count += 1
            return f"\\{name}[{half * per_half + flat // width}][{flat % width}]{suffix}"

        body = pattern.sub(rename, body)
        if count != 2 * width * per_half:
            sys.exit(f"register_names: {count} registers of {instance}/{name}, expected {2 * width * per_half}")
        text = text[:header.start()] + body + text[end:]
        print(f"register_names: {count} registers of {instance}/{name} renamed")

    with open(target, "w") as netlist:
        netlist.write(text)


if __name__ == "__main__":
    main()
