#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a flat ASAP7 netlist."""

import argparse
import collections
import re
import sys

LIMIT_PERCENT = 32.0

# ASAP7 cell names end in the threshold voltage: _L (LVT), _R (RVT), _SL (SLVT).
STANDARD_CELL = re.compile(r"^[A-Za-z0-9_]+_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign"}
IDENTIFIER = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


def statements(text):
    """Yields the token list of each statement, escaped names kept whole."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    statement = []
    for token in TOKEN.findall(text):
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            if statement:
                raise NetlistError("statement not ended before endmodule: " + " ".join(statement[:6]))
            yield [token]
        else:
            statement.append(token)
    if statement:
        raise NetlistError("text after the last statement: " + " ".join(statement[:6]))


def count_cells(path):
    with open(path) as handle:
        text = handle.read()
    modules = 0
    masters = collections.Counter()
    for statement in statements(text):
        head = statement[0] if statement else ""
        if head == "module":
            modules += 1
            continue
        if head in DECLARATIONS or head == "endmodule":
            continue
        # MASTER NAME ( connections )
        if (len(statement) >= 4 and IDENTIFIER.match(head)
                and (IDENTIFIER.match(statement[1]) or statement[1].startswith("\\"))
                and statement[2] == "(" and statement[-1] == ")"):
            masters[head] += 1
            continue
        raise NetlistError("unparsed statement: " + " ".join(statement[:8]))
    if modules != 1:
        raise NetlistError(f"{modules} modules; a flat netlist has exactly one")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()

    try:
        masters = count_cells(args.netlist)
    except (OSError, NetlistError) as error:
        print(f"slvt_share: {args.netlist}: {error}", file=sys.stderr)
        return 2

    by_vt = collections.Counter()
    physical = 0
    others = collections.Counter()
    for master, count in masters.items():
        match = STANDARD_CELL.match(master)
        if not match:
            others[master] += count
        elif PHYSICAL_ONLY.match(master):
            physical += count
        else:
            by_vt[match.group(1)] += count

    cells = sum(by_vt.values())
    if cells == 0:
        print(f"slvt_share: {args.netlist}: no standard cells found", file=sys.stderr)
        return 2
    share = 100.0 * by_vt["SL"] / cells

    print(f"netlist {args.netlist}")
    print(f"{'threshold':<10} {'cells':>8} {'share':>7}")
    for suffix, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        print(f"{name:<10} {by_vt[suffix]:>8} {100.0 * by_vt[suffix] / cells:>6.2f}%")
    print(f"{'total':<10} {cells:>8}")
    print(f"physical-only cells left out: {physical}")
    for master, count in sorted(others.items()):
        print(f"other instance left out: {master} x {count}")
    verdict = "pass" if share <= LIMIT_PERCENT else "FAIL"
    print(f"SLVT share {share:.2f}% against at most {LIMIT_PERCENT:.0f}%: {verdict}")
    return 0 if share <= LIMIT_PERCENT else 1


if __name__ == "__main__":
    sys.exit(main())
