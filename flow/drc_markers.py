#!/usr/bin/env python3
"""List the router check's markers by rule and layer, each marker off the tile lines in full."""

import argparse
import collections
import re
import sys

BBOX = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")
LINE_TOLERANCE = 0.04


def read_markers(path):
    markers = []
    marker = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                marker = {"rule": text.split(":", 1)[1].strip(), "sources": [], "line": number}
                markers.append(marker)
            elif marker is None:
                raise ValueError(f"{path}:{number}: text before the first marker: {text}")
            elif text.startswith("srcs:"):
                marker["sources"] = text.split()[1:]
            elif text.startswith("bbox"):
                match = BBOX.search(text)
                if not match:
                    raise ValueError(f"{path}:{number}: cannot read the box: {text}")
                marker["box"] = tuple(float(value) for value in match.groups()[:4])
                marker["layer"] = match.group(5)
            elif text.startswith("congestion information") or text.startswith("comment"):
                continue
            else:
                raise ValueError(f"{path}:{number}: cannot read: {text}")
    for marker in markers:
        if "box" not in marker:
            raise ValueError(f"{path}:{marker['line']}: marker without a box")
    return markers


def on_tile_line(box, tile):
    return any(abs(value - round(value / tile) * tile) < LINE_TOLERANCE for value in box)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report of drt::check_drc")
    parser.add_argument("--tile", type=float, required=True, help="tile width of the check in um")
    parser.add_argument("--sample", type=int, default=10, help="markers on tile lines to list")
    arguments = parser.parse_args()

    try:
        markers = read_markers(arguments.report)
    except (OSError, ValueError) as error:
        print(f"drc markers: FAILED, {error}")
        return 2

    counts = collections.Counter()
    off_lines = []
    on_lines = []
    for marker in markers:
        line = on_tile_line(marker["box"], arguments.tile)
        counts[(marker["rule"], marker["layer"], "on" if line else "off")] += 1
        (on_lines if line else off_lines).append(marker)

    print(f"drc markers: {len(markers)} in {arguments.report}, {len(off_lines)} off the {arguments.tile:.2f} um tile lines")
    for (rule, layer, where), count in sorted(counts.items()):
        print(f"  {count:5d}  {rule:32s} {layer:4s} {where} the tile lines")
    for title, group in (("off the tile lines", off_lines), ("on the tile lines, first of each rule and layer", on_lines)):
        print(f"markers {title}:")
        seen = collections.Counter()
        for marker in group:
            key = (marker["rule"], marker["layer"])
            seen[key] += 1
            if group is on_lines and seen[key] > 1:
                continue
            if group is on_lines and len(seen) > arguments.sample:
                break
            box = ", ".join(f"{value:.3f}" for value in marker["box"])
            print(f"  {marker['rule']} on {marker['layer']} at ({box}): {' '.join(marker['sources']) or 'no source'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
