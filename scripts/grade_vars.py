#!/usr/bin/env python3
import sys
import tomllib


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: grade_vars.py CONFIG NAME")
    config, name = sys.argv[1], sys.argv[2]
    with open(config, "rb") as handle:
        modes = tomllib.load(handle).get("mode", [])
    if not modes:
        sys.exit(f"{config} has no [[mode]] entries")

    # The flow runs every stage with one value, so the modes must agree.
    values = {mode.get("name", "?"): mode.get("vars", {}).get(name) for mode in modes}
    if None in values.values():
        missing = ", ".join(sorted(mode for mode, value in values.items() if value is None))
        sys.exit(f"{config}: {name} is not set in mode {missing}")
    if len(set(values.values())) != 1:
        sys.exit(f"{config}: {name} differs between modes: {values}")
    print(next(iter(values.values())))


if __name__ == "__main__":
    main()
