#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

MACROS = ("fakeregfile_64x64", "fakeram_256x64")


def kind(pin, macro_pins):
    if "/" not in pin:
        return "port"
    if pin in macro_pins:
        return "RAM"
    return ""


def main():
    parser = argparse.ArgumentParser(description="Worst hold endpoints from a sign-off run's timing tables")
    parser.add_argument("--run", default="build/signoff/ripple_lm", help="sign-off output folder of the level")
    parser.add_argument("--corner", default="FF")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--modes", default="func,shift,capture")
    args = parser.parse_args()

    failed = False
    print(f"{'mode':8} {'slack_ps':>8}  {'start':5} {'end':5}  {'startpoint':50} endpoint")
    for mode in args.modes.split(","):
        table = Path(args.run) / "timing" / mode / args.corner / "sta.tsv"
        if not table.is_file():
            print(f"HOLD LIST FAIL: {table} is missing")
            failed = True
            continue

        # Macro pins are listed in their own rows, so RAM ends can be told apart.
        holds = []
        macro_pins = set()
        with open(table, newline="") as handle:
            for row in csv.reader(handle, delimiter="\t"):
                if row[:3] == ["slack", "min", "hold"] and len(row) >= 7:
                    holds.append((float(row[4]) * 1000.0, row[6], row[5]))
                elif row and row[0] == "macro_pin" and len(row) > 1:
                    macro_pins.add(row[1])
        if not holds:
            print(f"HOLD LIST FAIL: no hold rows in {table}")
            failed = True
            continue

        for slack, start, end in sorted(holds)[:args.count]:
            print(f"{mode:8} {slack:8.1f}  {kind(start, macro_pins):5} {kind(end, macro_pins):5}  {start:50} {end}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
