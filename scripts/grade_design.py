#!/usr/bin/env python3
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--period-ps", type=int, required=True)
    parser.add_argument("source")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)
    period_ns = args.period_ps / 1000.0

    # clk_rx
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk_rx"]
    if len(clocks) != 1:
        sys.exit(f"{args.source} lists clk_rx {len(clocks)} times, not once")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns

    # Bench runs
    runs = design.get("bench", {}).get("plusargs", [])
    if not runs:
        sys.exit(f"{args.source} has no bench runs")
    for index, run in enumerate(runs):
        if "+period_ns=" in run:
            sys.exit(f"{args.source}: run {index + 1} already sets the period ({run})")
        runs[index] = f"{run} +period_ns={period_ns:g}"

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
