#!/usr/bin/env python3
"""Netlist copy without some outputs"""

import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_outputs.py TOP IN.v OUT.v PORT...")
    top, source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3], set(sys.argv[4:])
    text = open(source).read()

    # find the top module
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"drop_outputs: FAIL: no module {top} in {source}")
    end = text.find("endmodule", match.end())
    header = match.group(1)
    body = text[match.end():end]

    # take the ports off the header
    names = [name.strip() for name in header.split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"drop_outputs: FAIL: {top} has no port {', '.join(sorted(missing))}")
    kept = [name for name in names if name not in ports]
    new_header = ",\n    ".join(kept)

    # declare each dropped output as a wire
    dropped = 0
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = pattern.subn(r"\1wire\2" + port + ";", body)
        if count != 1:
            sys.exit(f"drop_outputs: FAIL: {port} is not declared once as an output of {top}")
        dropped += count

    text = text[:match.start(1)] + new_header + text[match.end(1):match.end()] + body + text[end:]
    open(target, "w").write(text)
    print(f"drop_outputs: {dropped} outputs of {top} taken off in {target}")


if __name__ == "__main__":
    main()
