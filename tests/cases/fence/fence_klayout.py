# ---------------------------------------------------------------------------
# fence_klayout.py : fenced cells against the region, as KLayout reads them
# ---------------------------------------------------------------------------

import os
import re

import pya

lef_dir = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
def_file = os.environ["FENCE_DEF"]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [lef_dir + "asap7_tech_1x_201209.lef", lef_dir + "asap7sc7p5t_28_R_1x_220121a.lef"]
config.produce_regions = True
config.produce_cell_outlines = True
config.instance_property_name = "name"
# LEF geometry for the cells, so that each has its outline
config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
dbu = layout.dbu

regions = layout.find_layer(pya.LayerInfo("REGIONS"))
outline = layout.find_layer(pya.LayerInfo("OUTLINE"))
if regions is None or outline is None:
    raise SystemExit("klayout: no region or outline layer in " + def_file)
region = pya.Region(top.begin_shapes_rec(regions))
print("klayout: region boxes in um: "
      + ", ".join("(%.3f %.3f %.3f %.3f)" % (b.left * dbu, b.bottom * dbu, b.right * dbu, b.top * dbu)
                  for b in (polygon.bbox() for polygon in region.each())))

# Group members come from the DEF's text: KLayout keeps no groups.
text = open(def_file).read()
groups = re.search(r"^GROUPS \d+ ;(.*?)^END GROUPS", text, re.M | re.S)
if groups is None:
    raise SystemExit("klayout: no GROUPS section in " + def_file)
members = {}
for entry in groups.group(1).split(";"):
    words = entry.split()
    if words and words[0] == "-":
        region_name = words[words.index("REGION") + 1] if "REGION" in words else None
        names = words[2:words.index("+")] if "+" in words else words[2:]
        members[words[1]] = (region_name, set(names))

boxes = {}
for instance in top.each_inst():
    name = instance.property("name")
    cell_box = instance.cell.bbox_per_layer(outline)
    boxes[name] = cell_box.transformed(instance.trans)

for group, (region_name, names) in members.items():
    missing = [name for name in names if name not in boxes]
    if missing:
        raise SystemExit("klayout: group %s names %d cells that the DEF does not place" % (group, len(missing)))
    inside = sum(1 for name in names if (pya.Region(boxes[name]) - region).is_empty())
    print("klayout: group %s (region %s): %d of %d cells inside a region box" % (group, region_name, inside, len(names)))
