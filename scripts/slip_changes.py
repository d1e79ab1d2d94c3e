#!/usr/bin/env python3
"""Cells and nets that differ between two DEF files of one block.

A component differs when it is added, removed, or has another master,
place or orientation. A net differs when its connections or its routing
differ. Special nets are compared as a whole.
"""
import argparse
import re
import sys


def sections(path):
    components = {}
    nets = {}
    special = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                match = re.match(r"(COMPONENTS|NETS|SPECIALNETS)\s+\d+\s*;", stripped)
                if match:
                    section = match.group(1)
                continue
            if stripped.startswith("END "):
                section = None
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            words = text.split()
            if len(words) < 2 or words[0] != "-":
                print(f"SLIP CHANGES FAIL: unparsed {section} statement in {path}: {text[:80]}")
                sys.exit(1)
            target = {"COMPONENTS": components, "NETS": nets, "SPECIALNETS": special}[section]
            target[words[1]] = " ".join(words[2:])
    if not components or not nets:
        print(f"SLIP CHANGES FAIL: {path} has no COMPONENTS or NETS section")
        sys.exit(1)
    return components, nets, special


def connections(text):
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    old_components, old_nets, old_special = sections(args.before)
    new_components, new_nets, new_special = sections(args.after)

    lines = [f"Written by scripts/slip_changes.py from {args.before} and {args.after}", ""]

    def master(text):
        return text.split()[0]

    added = sorted(set(new_components) - set(old_components))
    removed = sorted(set(old_components) - set(new_components))
    changed = sorted(name for name in set(old_components) & set(new_components)
                     if old_components[name] != new_components[name])
    fill = re.compile(r"(FILLER|DECAP)")
    for title, names, source in (("cells added", added, new_components),
                                 ("cells removed", removed, old_components),
                                 ("cells changed in master, place or orientation", changed, new_components)):
        logic = [name for name in names if not fill.match(master(source[name]))]
        lines.append(f"{title}: {len(names)} ({len(logic)} logic, {len(names) - len(logic)} fill)")
        for name in names:
            lines.append(f"  {name} {master(source[name])}")

    added = sorted(set(new_nets) - set(old_nets))
    removed = sorted(set(old_nets) - set(new_nets))
    rewired = sorted(name for name in set(old_nets) & set(new_nets)
                     if connections(old_nets[name]) != connections(new_nets[name]))
    # The router writes a wire of a non-default rule again without its TAPER
    # flag. Such a net keeps its shapes and is listed on its own.
    def shapes(text):
        return text.replace(" TAPER ", " ")

    differ = sorted(name for name in set(old_nets) & set(new_nets)
                    if name not in rewired and old_nets[name] != new_nets[name])
    rerouted = [name for name in differ if shapes(old_nets[name]) != shapes(new_nets[name])]
    tapered = [name for name in differ if shapes(old_nets[name]) == shapes(new_nets[name])]
    for title, names in (("nets added", added), ("nets removed", removed),
                         ("nets with other connections", rewired),
                         ("nets with the same connections and other wiring", rerouted),
                         ("nets that differ only in the TAPER flag of their wires", tapered)):
        lines.append(f"{title}: {len(names)}")
        for name in names:
            lines.append(f"  {name}")

    special = sorted(name for name in set(old_special) | set(new_special)
                     if old_special.get(name) != new_special.get(name))
    lines.append(f"special nets changed: {len(special)}")
    for name in special:
        lines.append(f"  {name}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("  ")))


if __name__ == "__main__":
    main()
