#!/usr/bin/env python3
"""Copy a flat netlist without some of its output ports."""

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py NETLIST COPY PORT...")
    source, copy, *ports = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    for port in ports:
        text, declared = re.subn(r"^\s*output\s+(\[\d+:\d+\]\s*)?%s\s*;\n" % re.escape(port), "", text, flags=re.M)
        if not declared:
            sys.exit(f"drop_ports.py: no output {port} in {source}")
        header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
        names = re.sub(r"(^|,)\s*%s\s*(?=,|$)" % re.escape(port), r"\1", header.group(1).strip(), count=1)
        names = re.sub(r",\s*,", ",", names).strip(", \n")
        text = text[:header.start(1)] + names + text[header.end(1):]
        # the drivers stay, with nothing on their outputs
        text = re.sub(r"\(\s*%s(\s*\[\d+\])?\s*\)" % re.escape(port), "()", text)
        text = re.sub(r"^\s*assign\s+%s(\s*\[\d+\])?\s*=.*?;\n" % re.escape(port), "", text, flags=re.M)
    with open(copy, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
