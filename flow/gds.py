#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream the routed DEF to GDS with the platform's cell layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", default="mamey_tex")
args = parser.parse_args()

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
platform = os.path.join(flow_home, "platforms", "asap7")
sys.path.insert(0, os.path.join(flow_home, "util"))
import def2stream  # noqa: E402

lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
lefs.append(os.path.join(platform, "lef", "fakeram_256x64.lef"))
cells = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]

# technology file
# KLayout resolves the .lyt's LEF paths from the DEF's folder, and a DEF read from elsewhere
# loses its vias with only a warning. The run-time copy names every LEF by absolute path.
template = open(os.path.join(platform, "KLayout", "asap7.lyt")).read()
listed = "".join(f"<lef-files>{path}</lef-files>" for path in lefs)
technology = re.sub(r"(<lef-files>.*?</lef-files>\s*)+", listed, template, count=1)
technology_file = os.path.splitext(args.out)[0] + ".lyt"
with open(technology_file, "w") as out:
    out.write(technology)

# The SRAM has a LEF only, so each fakeram_256x64 stays an empty cell in the GDS.
errors = def2stream.merge_gds(db, technology_file, "", args.def_file, args.top, " ".join(cells), "", args.out,
                              allow_empty="fakeram_256x64")
if errors:
    sys.exit(f"gds: {errors} errors while streaming")

# checks on the stream
layout = db.Layout()
layout.read(args.out)
top = layout.cell(args.top)
shapes = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    shapes[(info.layer, info.datatype)] = db.Region(top.begin_shapes_rec(index)).count()

failures = []
for name, number in [("V1", 21), ("V2", 25)] + [(f"V{n}", 10 * n + 5) for n in range(3, 8)]:
    if not shapes.get((number, 0)):
        failures.append(f"no {name} cuts ({number}/0): the LEF vias were not found")

# ports
# Every port must have a pin shape on datatype 251 and a label, as the platform's layer map gives them.
ports = set()
with open(args.def_file) as source:
    inside = False
    for line in source:
        if line.startswith("PINS"):
            inside = True
        elif line.startswith("END PINS"):
            break
        elif inside and line.lstrip().startswith("- "):
            ports.add(line.split()[1].replace("\\", ""))
labels = set()
pin_shapes = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 251:
        pin_shapes += top.shapes(index).size()
    for shape in top.shapes(index).each(db.Shapes.STexts):
        labels.add(shape.text.string.replace("\\", ""))
missing = sorted(ports - labels)
if missing:
    failures.append(f"{len(missing)} ports without a label, first {missing[0]}")
if pin_shapes < len(ports):
    failures.append(f"{pin_shapes} pin shapes on datatype 251 for {len(ports)} ports")

empty = sorted({cell.name for cell in layout.each_cell() if cell.is_empty()})
print(f"gds: {args.out}, {len(ports)} ports labelled, {pin_shapes} pin shapes on datatype 251")
print("gds: cuts " + ", ".join(f"{layer}/{datatype} {count}" for (layer, datatype), count in sorted(shapes.items())
                                 if datatype == 0 and layer in (21, 25, 35, 45, 55, 65, 75, 85)))
print(f"gds: empty cells {' '.join(empty) if empty else 'none'}")
for failure in failures:
    print(f"gds: FAILED {failure}")
sys.exit(1 if failures else 0)
