#!/usr/bin/env python3
"""Netlist copy for eqcheck, with the named outputs of the top made into plain wires."""

import re
import sys

TOP = "kasese_tsc"


def strip_port(text, name):
    header = re.search(r"\bmodule\s+" + TOP + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"eqcheck_netlist: no module {TOP} in the netlist")
    ports = [port.strip() for port in header.group(1).split(",")]
    if name not in ports:
        sys.exit(f"eqcheck_netlist: {TOP} has no port {name}")
    kept = ", ".join(port for port in ports if port != name)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # turn the output declaration into a wire, unless a wire is declared already
    output = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
    if not output.search(text):
        sys.exit(f"eqcheck_netlist: no output declaration of {name}")
    wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(name) + r"\s*;", re.M)
    replacement = "" if wire.search(text) else r"\1wire\2" + name + ";"
    return output.sub(replacement, text, count=1)


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: eqcheck_netlist.py NETLIST COPY [OUTPUT ...]")
    source, copy, names = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()
    for name in names:
        text = strip_port(text, name)
        print(f"eqcheck_netlist: took {name} off the netlist copy")
    with open(copy, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
