#!/usr/bin/env python3
"""Pairs the figures of scripts/liberty_arcs.tcl from the block and from its Liberty model."""
import re
import sys

LINE = re.compile(r"^arcs: (model|block|derated) (\S+) (\S+) (-?[0-9.]+)$")


def read(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("arcs:"):
                continue
            match = LINE.match(line.strip())
            if not match:
                sys.exit(f"liberty_arcs.py: unparsed line in {path}: {line.strip()}")
            side, kind, pin, value = match.groups()
            figures[(side, kind, pin)] = float(value)
    return figures


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: liberty_arcs.py CORNER BLOCK_FIGURES MODEL_FIGURES")
    corner, block_path, model_path = sys.argv[1:]
    figures = read(block_path)
    figures.update(read(model_path))
    keys = sorted({(kind, pin) for side, kind, pin in figures if side == "model"})
    if not keys:
        sys.exit("liberty_arcs.py: no model figures")
    print(f"| corner | arc | pin | Liberty | database | difference | database with derates |")
    print("|---|---|---|---|---|---|---|")
    for kind, pin in keys:
        if ("block", kind, pin) not in figures:
            sys.exit(f"liberty_arcs.py: no database figure for {kind} {pin}")
        model = figures[("model", kind, pin)]
        block = figures[("block", kind, pin)]
        derated = figures.get(("derated", kind, pin))
        unit = "fF" if kind == "capacitance" else "ps"
        derated_text = f"{derated:.2f}" if derated is not None else "n/a"
        print(f"| {corner} | {kind} | {pin} | {model:.2f} | {block:.2f} | {model - block:+.2f} {unit} | {derated_text} |")


main()
