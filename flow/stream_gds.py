import os
import re
import sys
from pathlib import Path

import pya

# the SRAM's layout holds empty placeholder cells of its bit-cell kit
ALLOWED_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|"
                           r"LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")


def fail(message):
    print(f"stream_gds: {message}", file=sys.stderr)
    sys.exit(1)


def kit_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"set ::(\w+) (?:\[list (.*)\]|(\S+))$", line)
        if found:
            settings[found.group(1)] = (found.group(2) or found.group(3) or "").split()
    return settings


def lef_via_names(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*VIA\s+(\S+)", Path(path).read_text(), re.MULTILINE | re.IGNORECASE))
    return names


def def_via_names(path, known):
    text = Path(path).read_text()
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.MULTILINE | re.DOTALL)
    if section:
        known = known | set(re.findall(r"^\s*-\s+(\S+)", section.group(1), re.MULTILINE))
    used = set(re.findall(r"\)\s+(\w+)", text))
    return known & used


for name in ("design", "def_file", "kit", "out"):
    if name not in globals():
        fail(f"missing -rd {name}=...")

settings = kit_settings(kit)
lefs = [settings["kit_lef_tech"][0], settings["kit_lef_cells"][0]] + settings["kit_lef_macros"]
gds_files = settings["kit_gds"]
for path in lefs + gds_files + [def_file]:
    if not Path(path).is_file():
        fail(f"missing {path}")

# LEF and map paths are given whole, and no LEF beside the DEF is read. The
# technology file's own paths count from the DEF's folder, and a miss there
# drops the vias with only a warning.
platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
technology = pya.Technology()
technology.load(str(platform / "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [str(Path(path).resolve()) for path in lefs]
options.lefdef_config.map_file = str((platform / "sg13g2.map").resolve())
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    fail(f"the DEF has no cell {design}")

# vias drawn by the DEF
vias = def_via_names(def_file, lef_via_names(lefs[:1]))
missing = sorted(via for via in vias if layout.cell(f"VIA_{via}") is None or layout.cell(f"VIA_{via}").is_empty())
if missing:
    fail(f"vias without layout: {missing}")
print(f"stream_gds: {len(vias)} via kinds resolved")

# cell layouts from the kit
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)

errors = []
for cell in merged.each_cell():
    if cell.is_empty() and not ALLOWED_EMPTY.match(cell.name):
        errors.append(f"cell {cell.name} has no layout")
    if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is not placed")
if len(merged.top_cells()) != 1:
    errors.append(f"top cells {[cell.name for cell in merged.top_cells()]}")
if errors:
    fail("\n".join(errors))

merged.write(out)
print(f"stream_gds: wrote {out} with top cell {design}")
