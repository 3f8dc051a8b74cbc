#!/usr/bin/env python3
"""Reads the register-by-register proof of a netlist with spares: every register and clock gate paired but the spare flops."""

import argparse
import json
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(", re.M)
FLOP = re.compile(r"^(SDF|DFF|ICG)")


def spare_flops(path, prefix):
    text = open(path).read()
    names = [name.lstrip("\\") for master, name in INSTANCE.findall(text) if FLOP.match(master)]
    if not names:
        raise ValueError("%s holds no flop" % path)
    return len(names), sum(1 for name in names if name.startswith(prefix))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of the proof")
    parser.add_argument("netlist", help="the netlist with spares, the proof's second design")
    parser.add_argument("--prefix", default="spare_")
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
        verdict = report["verdict"]
        registers = report["registers"]
        paired = registers["paired"]
        unpaired_golden, unpaired_netlist = registers["unpaired"]
        flops, spares = spare_flops(args.netlist, args.prefix)
    except (OSError, ValueError, KeyError, TypeError) as error:
        print("spare proof: FAIL, cannot read: %s: %s" % (type(error).__name__, error))
        return 2

    faults = []
    if verdict != "EQUIVALENT":
        faults.append("verdict %s" % verdict)
    if unpaired_golden:
        faults.append("%d registers of the reference unpaired" % unpaired_golden)
    if unpaired_netlist != spares:
        faults.append("%d registers of the netlist unpaired, against %d spare flops" % (unpaired_netlist, spares))
    if paired + spares != flops:
        faults.append("%d paired and %d spare flops, against %d flops and clock gates in the netlist" % (paired, spares, flops))
    print("spare proof: %s, %d registers paired, %d spare flops unpaired (the netlist holds %d flops and clock gates)"
          % (verdict, paired, unpaired_netlist, flops))
    for fault in faults:
        print("FAULT:", fault)
    print("spare proof: %s" % ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
