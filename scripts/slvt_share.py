#!/usr/bin/env python3
"""SLVT share check"""

import argparse
import os
import re
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIMIT = 0.35
CELL_NAME = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}

results = []


def report(ok, name, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)


def read_lefs():
    """Masters of the kit's LEFs, and whether each has a signal pin"""
    masters = {}
    lef_dir = os.path.join(PLATFORM, "lef")
    for name in sorted(os.listdir(lef_dir)):
        if not name.endswith(".lef"):
            continue
        with open(os.path.join(lef_dir, name)) as handle:
            text = handle.read()
        for block in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            uses = re.findall(r"^\s*USE (\w+)", block.group(2), re.M)
            pins = re.findall(r"^\s*PIN ", block.group(2), re.M)
            signal = len(pins) > sum(1 for use in uses if use in ("POWER", "GROUND"))
            masters[block.group(1)] = signal
    if not masters:
        raise ValueError(f"no masters in the LEFs of {lef_dir}")
    return masters


def read_netlist(path, top):
    """Cell of every instance in module top of a structural netlist"""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = {match.group(1): match.end() for match in re.finditer(r"^\s*module\s+(\S+?)\s*[(;]", text, re.M)}
    if top not in modules:
        raise ValueError(f"{path} has no module {top}")
    start = text.index(";", modules[top]) + 1
    body = text[start:text.index("endmodule", start)]
    cells = []
    for statement in body.split(";"):
        words = statement.split()
        if not words or words[0] in KEYWORDS:
            continue
        match = re.match(r"\s*(\S+)\s+(\\\S+ |\S+?)\s*\(", statement)
        if not match:
            raise ValueError(f"{path}: cannot read the statement '{' '.join(words)[:80]}'")
        cells.append(match.group(1))
    return cells


def count(cells, masters, partition, label):
    """Standard cells by threshold, physical-only cells and macros apart"""
    tally = {"cells": 0, "physical": 0, "macros": 0, "partitions": 0}
    for vt in VT_NAMES.values():
        tally[vt] = 0
    unknown = set()
    for cell in cells:
        if cell == partition:
            tally["partitions"] += 1
        elif cell not in masters:
            unknown.add(cell)
        elif not masters[cell]:
            tally["physical"] += 1
        elif CELL_NAME.search(cell):
            tally["cells"] += 1
            tally[VT_NAMES[CELL_NAME.search(cell).group(1)]] += 1
        else:
            tally["macros"] += 1
    if unknown:
        raise ValueError(f"{label}: {len(unknown)} cells in no LEF of the kit, such as {sorted(unknown)[0]}")
    return tally


def judge(name, tally, limit):
    cells = tally["cells"]
    share = tally["SLVT"] / cells if cells else 0.0
    mix = ", ".join(f"{vt} {tally[vt]}" for vt in VT_NAMES.values() if tally[vt])
    report(cells > 0 and share <= limit, f"{name} SLVT share",
           f"{100 * share:.2f}% of {cells} cells ({mix}), limit {100 * limit:.0f}%; "
           f"left out: {tally['physical']} physical-only, {tally['macros']} macros")


def main():
    results_dir = os.path.join(PROJECT, "build", "{0}", "results", "asap7", "{0}", "base", "6_final.v")
    parser = argparse.ArgumentParser()
    parser.add_argument("--pipe", default=results_dir.format("rce_pipe"), help="final netlist of rce_pipe")
    parser.add_argument("--top", default=results_dir.format("pampas_rce"), help="final netlist of pampas_rce")
    parser.add_argument("--copies", type=int, default=8, help="rce_pipe instances that the top must hold")
    args = parser.parse_args()

    try:
        masters = read_lefs()
        print(f"slvt_share: reading {args.pipe}", flush=True)
        pipe = count(read_netlist(args.pipe, "rce_pipe"), masters, None, "rce_pipe")
        print(f"slvt_share: reading {args.top}", flush=True)
        top = count(read_netlist(args.top, "pampas_rce"), masters, "rce_pipe", "pampas_rce")
    except (OSError, ValueError) as error:
        report(False, "inputs", str(error))
        print(f"slvt_share: {sum(results)} passed, {len(results) - sum(results)} failed", flush=True)
        return 1

    judge("rce_pipe", pipe, LIMIT)
    judge("pampas_rce", top, LIMIT)
    report(top["partitions"] == args.copies, "pampas_rce partitions",
           f"{top['partitions']} instances of rce_pipe, {args.copies} expected")
    whole = {key: top[key] + top["partitions"] * pipe[key] for key in pipe if key != "partitions"}
    judge(f"all levels (pampas_rce and {top['partitions']} x rce_pipe)", whole, LIMIT)

    passed = sum(results)
    failed = len(results) - passed
    print(f"slvt_share: {passed} passed, {failed} failed", flush=True)
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
