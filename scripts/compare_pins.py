#!/usr/bin/env python3
import argparse
import csv
import re
import sys


# A pin is its attributes and the set of its shapes in die coordinates, so
# that the order in which a writer lists the ports does not count.
def pin_shapes(path, name, text):
    if "+ PORT" in text:
        attributes, *ports = text.split("+ PORT")
    else:
        attributes = text.split("+ LAYER")[0]
        ports = [text]
    shapes = set()
    for port in ports:
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
        boxes = re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        if not place or not boxes:
            sys.exit(f"{path}: pin {name} has a port without a place or a shape")
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        if orient != "N":
            sys.exit(f"{path}: pin {name} has a port in orientation {orient}, which this script does not turn")
        for layer, x0, y0, x1, y1 in boxes:
            shapes.add((layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1)))
    return " ".join(attributes.split()), frozenset(shapes)


def describe(pin):
    attributes, shapes = pin
    return f"{attributes} with {len(shapes)} shapes"


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    if not die:
        sys.exit(f"{path}: no DIEAREA")
    rows = re.findall(r"^ROW .*?;", text, re.M)
    if not rows:
        sys.exit(f"{path}: no ROW")
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"{path}: no PINS section")
    pins = {}
    for entry in re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]:
        name = entry.split()[0]
        pins[name] = pin_shapes(path, name, " ".join(entry.split()[1:]))
    if len(pins) != int(section.group(1)):
        sys.exit(f"{path}: PINS says {section.group(1)}, {len(pins)} read")
    return die.group(1).split(), rows, pins


def read_table(path):
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    table = list(csv.DictReader(lines))
    if not table:
        sys.exit(f"{path}: no pins")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release-def", required=True)
    parser.add_argument("--grade-def", required=True)
    parser.add_argument("--release-pins", required=True)
    parser.add_argument("--grade-pins", required=True)
    args = parser.parse_args()

    problems = []
    release_die, release_rows, release_pins = read_def(args.release_def)
    grade_die, grade_rows, grade_pins = read_def(args.grade_def)

    # OUTLINE AND ROWS
    if release_die != grade_die:
        problems.append(f"die polygon {' '.join(grade_die)}, release {' '.join(release_die)}")
    if release_rows != grade_rows:
        differing = len(set(release_rows) ^ set(grade_rows))
        problems.append(f"rows: {len(grade_rows)} against {len(release_rows)}, {differing} differ")

    # DEF PINS
    for name in sorted(set(release_pins) | set(grade_pins)):
        if name not in grade_pins:
            problems.append(f"pin {name} missing")
        elif name not in release_pins:
            problems.append(f"pin {name} not in release")
        elif release_pins[name][0] != grade_pins[name][0]:
            problems.append(f"pin {name}: {describe(grade_pins[name])} | release {describe(release_pins[name])}")
        elif release_pins[name][1] != grade_pins[name][1]:
            grade_only = sorted(grade_pins[name][1] - release_pins[name][1])
            release_only = sorted(release_pins[name][1] - grade_pins[name][1])
            problems.append(f"pin {name}: {len(grade_only)} shapes only in the grade, first {grade_only[:2]}, "
                            f"{len(release_only)} only in the 1.107 GHz block, first {release_only[:2]}")

    # PIN TABLE AND ORDER
    # Budgets follow the grade, so only the place of each pin is compared.
    columns = ["port", "direction", "side", "layer", "x_um", "y_um"]
    release_table = read_table(args.release_pins)
    grade_table = read_table(args.grade_pins)
    for table, path in ((release_table, args.release_pins), (grade_table, args.grade_pins)):
        missing = [column for column in columns if column not in table[0]]
        if missing:
            sys.exit(f"{path}: no column {', '.join(missing)}")
    release_places = [[row[column] for column in columns] for row in release_table]
    grade_places = [[row[column] for column in columns] for row in grade_table]
    if release_places != grade_places:
        changed = sum(1 for one, other in zip(release_places, grade_places) if one != other)
        problems.append(f"pin table: {changed} of {len(release_places)} rows differ in place or order"
                        f" ({len(grade_places)} rows against {len(release_places)})")

    for problem in problems[:40]:
        print(problem)
    if problems:
        print(f"PIN COMPARE FAIL: {len(problems)} differences")
        sys.exit(1)
    print(f"PIN COMPARE PASS: die, {len(grade_rows)} rows, {len(grade_pins)} DEF pins and "
          f"{len(grade_table)} table rows equal the 1.107 GHz block's")


if __name__ == "__main__":
    main()
