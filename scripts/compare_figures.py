#!/usr/bin/env python3
"""Holds a figure of one layout's report to the same figure of another's.

Each line of a report is 'NAME VALUE' or 'LABEL NAME VALUE NAME VALUE ...'.
"""
import argparse
import sys


def read(path, figure):
    values = {}
    for number, line in enumerate(open(path), 1):
        tokens = line.split()
        if not tokens:
            continue
        label = ""
        if len(tokens) % 2:
            label, tokens = tokens[0], tokens[1:]
        pairs = dict(zip(tokens[0::2], tokens[1::2]))
        if figure in pairs:
            try:
                values[label] = float(pairs[figure])
            except ValueError:
                sys.exit(f"compare_figures: {path}:{number}: {figure} is not a number: {line.strip()}")
    if not values:
        sys.exit(f"compare_figures: no {figure} in {path}")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("new")
    parser.add_argument("old")
    bound = parser.add_mutually_exclusive_group(required=True)
    bound.add_argument("--at-most", metavar="FIGURE")
    bound.add_argument("--at-least", metavar="FIGURE")
    bound.add_argument("--report", metavar="FIGURE", help="print both figures and hold them to no bound")
    args = parser.parse_args()

    figure = args.at_most or args.at_least or args.report
    new = read(args.new, figure)
    old = read(args.old, figure)
    if set(new) != set(old):
        sys.exit(f"compare_figures: {args.new} and {args.old} name different items: {sorted(new)} {sorted(old)}")
    failed = 0
    for label in sorted(new):
        if args.report:
            change = f"{100.0 * (new[label] / old[label] - 1.0):+.1f}%" if old[label] else "n/a"
            print(f"report {label or figure}: {figure} {new[label]:g} against {old[label]:g} ({change})")
            continue
        worse = new[label] > old[label] if args.at_most else new[label] < old[label]
        verdict = "FAIL" if worse else "pass"
        failed += worse
        print(f"{verdict} {label or figure}: {figure} {new[label]:g} against {old[label]:g}")
    if args.report:
        print(f"compare_figures: {len(new)} reported")
    else:
        print(f"compare_figures: {len(new) - failed} of {len(new)} pass")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
