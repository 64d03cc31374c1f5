#!/usr/bin/env python3
# ============================================================================
# report_ir_share.py    the tile's static IR drop against its share
# ============================================================================
"""Reads the static drop of each supply net from the items of the ir check
in a sign-off report (report.json) and judges it against the tile's share
of the IR-drop limit (specification, section 11).

Prints one line per rail, in the format of the target report, and exits 1
if a rail is over its share, or if the report holds no ir check, a rail
without a figure, or an item that does not parse. --tamper adds one point
to every figure, to show that the check fails.
"""

import argparse
import json
import re
import sys

PERCENT = re.compile(r"(-?\d+(?:\.\d+)?)\s*%")


def rail_figure(item):
    """The drop in percent that an ir item gives, or None."""
    text = item.get("text", "")
    # The limit follows the figure, so the figure is the first percentage.
    match = PERCENT.search(text)
    if not match:
        return None
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="sign-off report.json")
    parser.add_argument("--share", required=True, action="append",
                        help="NET=PERCENT, the tile's share on that rail")
    parser.add_argument("--tamper", action="store_true",
                        help="add one point to every figure")
    args = parser.parse_args()

    shares = {}
    for entry in args.share:
        net, value = entry.split("=")
        shares[net] = float(value)

    failed = False
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        items = report["checks"]["ir"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"ir_share: no ir check in {args.report} ({error})")
        return 1

    seen = set()
    for item in items:
        name = item.get("name", "")
        net = next((n for n in shares if re.search(rf"\b{n}\b", name)), None)
        if net is None:
            continue
        figure = rail_figure(item)
        if figure is None:
            print(f"ir_share: unparsed item {name}: {item.get('text', '')}")
            failed = True
            continue
        if args.tamper:
            figure += 1.0
        seen.add(net)
        met = figure <= shares[net]
        failed |= not met
        print("%-40s %12s %14s  %s" % (f"ir_share_{net}", f"{figure:.3f} %",
                                       f"<= {shares[net]} %", "PASS" if met else "MISS"))

    for net in shares:
        if net not in seen:
            print("%-40s %12s %14s  FAIL (not measured)" % (f"ir_share_{net}", "-", f"<= {shares[net]} %"))
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
