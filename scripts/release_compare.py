#!/usr/bin/env python3
"""Before-and-after table of two sign-off runs, with their clock and cell checks."""
import argparse
import json
import re
import sys


def fail(message):
    print(f"RELEASE COMPARE FAIL: {message}")
    sys.exit(1)


def figures(path, any_verdict=False):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    if report.get("verdict") != "PASS" and not any_verdict:
        fail(f"{path} has the verdict {report.get('verdict')}")
    return report["figures"], report.get("verdict")


def clocks(path):
    trees = {}
    pattern = re.compile(r"^\s+(SS|TT|FF)\s+(func|shift|capture)\s+(\S+)\s+(\w+)\s+\d+\s+([\d.]+)\s+[\d.]+\s+[\d.]+\s+([\d.]+)")
    text = open(path).read()
    if "CLOCK CHECK PASS" not in text:
        fail(f"{path} has no CLOCK CHECK PASS")
    for line in text.splitlines():
        match = pattern.match(line)
        if match:
            corner, mode, clock, tree, mean, skew = match.groups()
            trees[(corner, mode, clock, tree)] = (float(mean), float(skew))
    if not trees:
        fail(f"{path} has no clock rows")
    return trees


def cells(path):
    text = open(path).read()
    match = re.search(r"SLVT share \(_SL masters over the cells\)\s+([\d.]+)%", text)
    count = re.search(r"(\d+) standard cells", text)
    if not match or not count or "CELL CHECK PASS" not in text:
        fail(f"{path} has no SLVT share, cell count or CELL CHECK PASS")
    return int(count.group(1)), float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    for side in ("before", "after"):
        parser.add_argument(f"--{side}-run", required=True)
        parser.add_argument(f"--{side}-report", required=True)
        parser.add_argument(f"--{side}-clocks", required=True)
        parser.add_argument(f"--{side}-cells", required=True)
    parser.add_argument("--changes", help="an ECO's change summary, where the later run is an ECO")
    parser.add_argument("--power", action="store_true", help="add a row for the total power")
    parser.add_argument("--any-verdict", action="store_true", help="take the later run's figures whatever its verdict")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before, _ = figures(args.before_report)
    after, after_verdict = figures(args.after_report, args.any_verdict)
    trees = (clocks(args.before_clocks), clocks(args.after_clocks))
    cell_counts = (cells(args.before_cells), cells(args.after_cells))
    changes = open(args.changes).read() if args.changes else ""

    rows = []

    def slack(kind, mode):
        values = []
        for data in (before, after):
            try:
                values.append(" / ".join(f"{1000 * data[f'{kind}_slack_{mode}_{corner}_ns']:+.1f}"
                                         for corner in ("SS", "TT", "FF")))
            except KeyError as error:
                fail(f"no figure {error}")
        rows.append((f"{kind} slack, {mode}, SS / TT / FF (ps)", *values))

    for mode in ("func", "shift", "capture"):
        slack("setup", mode)
        slack("hold", mode)
    rows.append(("static IR drop, worst rail at SS", *(f"{data['ir_drop_pct']:.3f}% ({data['ir_drop_mv']:.1f} mV)"
                                                        for data in (before, after))))

    for clock, tree in (("clk_rx", "rx"), ("clk_sys", "sys"), ("clk_ring", "ring")):
        values = []
        for data in trees:
            mean, _ = data[("SS", "func", clock, tree)]
            skew = max(value[1] for key, value in data.items() if key[3] == tree)
            values.append(f"{mean:.1f} / {skew:.1f}")
        rows.append((f"{tree} tree, insertion at SS / worst skew in any mode and corner (ps)", *values))

    rows.append(("standard cells (cell check)", *(f"{count:,}" for count, _ in cell_counts)))
    rows.append(("SLVT share (%)", *(f"{share:.2f}" for _, share in cell_counts)))
    for name, title in (("cell_area_um2", "cell area (um2)"), ("wire_length_um", "signal wire length (um)"),
                        ("vias", "vias"), ("router_violations", "router violations"),
                        ("drc_violations", "DRC violations")):
        rows.append((title, *(f"{data[name]:,.1f}" if isinstance(data[name], float) and not data[name].is_integer()
                              else f"{int(data[name]):,}" for data in (before, after))))
    if args.power:
        rows.append(("total power at SS (mW)", *(f"{data['power_mw']:.1f}" for data in (before, after))))
    for name in ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"):
        if not args.changes:
            break
        rows.append((f"{name.replace('_', ' ')} ([frozen], against each release's start)",
                     *(f"{int(data[name])}" for data in (before, after))))

    summary = [line for line in changes.splitlines() if re.match(r"^(cells|nets|special)", line)]
    if args.changes and len(summary) < 8:
        fail(f"{args.changes} has no summary")

    lines = [f".. Written by scripts/release_compare.py from the sign-off, clock and cell checks of runs "
             f"{args.before_run} and {args.after_run}.", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - figure", f"     - {args.before_run}", f"     - {args.after_run}"]
    for figure, old, new in rows:
        lines += [f"   * - {figure}", f"     - {old}", f"     - {new}"]
    if after_verdict != "PASS":
        lines += ["", f"The verdict of {args.after_run} is {after_verdict}."]
    if args.changes:
        lines += ["", "The ECO's changes against its start database, from the DEF of each:", ""]
        lines += [f"- {line}" for line in summary]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"Table written to {args.out}")


if __name__ == "__main__":
    main()
