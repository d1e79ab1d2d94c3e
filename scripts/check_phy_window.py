#!/usr/bin/env python3
"""PHY capture window check.

Reads sign-off's timing of one configuration (TIMING/MODE/CORNER/sta.tsv,
the per-endpoint table that sign-off writes) and judges every PHY capture
flop, u_lane[L].u_capture/half_a[B]_reg and half_b[B]_reg, in func and
capture at SS and FF: its worst setup and its worst hold slack must each
keep the margin. The plan asks for at least 5 ps on each side.

Every flop of LANES x BITS x 2 must appear with a setup and a hold slack in
every table, and every slack line must parse; a missing table, flop or
field fails the check.

Usage: check_phy_window.py --timing DIR [--margin-ps 5] [--lanes 8] [--bits 24]
"""
import argparse
import re
import sys
from pathlib import Path

FLOP = re.compile(r"^u_lane\[(\d+)\]\.u_capture/half_([ab])\[(\d+)\]_reg/D$")
MODES = ("func", "capture")
CORNERS = ("SS", "FF")
SIDES = {"max": "setup", "min": "hold"}


def read_table(path, expected):
    """{(pin, side): least slack in ps} for the PHY capture flops."""
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    found = {}
    slack_lines = 0
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            slack_lines += 1
            if len(fields) < 6 or fields[1] not in ("max", "min"):
                raise ValueError(f"{path}:{number}: unparsed slack line: {line.rstrip()}")
            pin = fields[5]
            if not FLOP.match(pin):
                continue
            check = fields[2]
            if check not in ("setup", "hold"):
                raise ValueError(f"{path}:{number}: a PHY capture flop with a {check} check")
            try:
                value = float(fields[4]) * 1000.0
            except ValueError:
                raise ValueError(f"{path}:{number}: unparsed slack '{fields[4]}'") from None
            key = (pin, SIDES[fields[1]])
            found[key] = min(value, found.get(key, value))
    if slack_lines == 0:
        raise ValueError(f"{path} holds no slack line")
    missing = [f"{pin} {side}" for pin in expected for side in ("setup", "hold") if (pin, side) not in found]
    if missing:
        raise ValueError(f"{path}: {len(missing)} PHY capture flop slacks missing, first {missing[0]}")
    extra = {pin for pin, _ in found} - set(expected)
    if extra:
        raise ValueError(f"{path}: capture flops outside {len(expected)} expected, first {sorted(extra)[0]}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--timing", required=True, type=Path, help="sign-off's timing folder of one configuration")
    parser.add_argument("--margin-ps", type=float, default=5.0)
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--bits", type=int, default=24)
    parser.add_argument("--list", type=int, default=5, help="flops listed per side and table")
    args = parser.parse_args()

    expected = [f"u_lane[{lane}].u_capture/half_{half}[{bit}]_reg/D"
                for lane in range(args.lanes) for half in "ab" for bit in range(args.bits)]
    failures = 0
    try:
        tables = {(mode, corner): read_table(args.timing / mode / corner / "sta.tsv", expected)
                  for mode in MODES for corner in CORNERS}
    except ValueError as error:
        print(f"PHY WINDOW CHECK FAIL: {error}")
        return 1

    print(f"PHY capture window, {len(expected)} flops, margin {args.margin_ps:.1f} ps, from {args.timing}")
    print(f"{'mode':8} {'corner':6} {'side':6} {'least ps':>9}  {'under':>5}  flop")
    for (mode, corner), table in tables.items():
        for side in ("setup", "hold"):
            values = sorted((table[(pin, side)], pin) for pin in expected)
            under = [entry for entry in values if entry[0] < args.margin_ps]
            least, pin = values[0]
            print(f"{mode:8} {corner:6} {side:6} {least:9.2f}  {len(under):5d}  {pin}")
            for value, name in under[:args.list]:
                print(f"    under the margin: {value:.2f} ps {name}")
            failures += len(under)
    if failures:
        print(f"PHY WINDOW CHECK FAIL: {failures} flop sides under {args.margin_ps:.1f} ps")
        return 1
    print("PHY WINDOW CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
