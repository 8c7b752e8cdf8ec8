#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

MACRO = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}

# cells that neither synthesis nor repair may pick
DONT_USE = {
    "sg13g2_lgcp_1": "clock gates appear only where the RTL instantiates them",
    "sg13g2_slgcp_1": "clock gates appear only where the RTL instantiates them",
    "sg13g2_sighold": "bus keeper, no logic function",
    "sg13g2_antennanp": "antenna diode, placed only by antenna repair",
    "sg13g2_ebufn_2": "tri-state driver",
    "sg13g2_ebufn_4": "tri-state driver",
    "sg13g2_ebufn_8": "tri-state driver",
    "sg13g2_einvn_2": "tri-state driver",
    "sg13g2_einvn_4": "tri-state driver",
    "sg13g2_einvn_8": "tri-state driver",
}

# the fanout limit of 8 holds on clock nets, so drive 1 is too weak for the tree
CLOCK_FAMILY = r"sg13g2_(buf|inv)_\d+"
CLOCK_REMOVED = ("sg13g2_buf_1", "sg13g2_inv_1")

HOLD_FAMILY = r"sg13g2_dlygate4sd\d_\d+"

TIE_HI = ("sg13g2_tiehi", "L_HI")
TIE_LO = ("sg13g2_tielo", "L_LO")

# layer, resistance (kohm/um), capacitance (pF/um), source
# Metal2 to TopMetal1 are fitted to the extraction of this block's routed
# signal nets over 100 um (flow/correlation.py). The kit flow's figures gave
# 1.4 to 5.8 times the resistance and half of Metal5's capacitance. The first
# fit, from the two-lane layout of run R1, gave 17% too little capacitance on
# Metal3 and 32% on TopMetal1 in the denser one-lane layout of run R4, so
# these figures are fitted to R4. TopMetal1's resistance is that of run R8,
# 1.28e-5 kohm/um, which is the technology LEF's 0.021 ohm a square over the
# minimum width of 1.64 um, where R4 had read 1.04e-5.
# TopMetal1's capacitance is fitted to the final layouts of runs R16 and R18,
# whose extractions both read 9.39e-5 pF/um (standard error 4.0%). Their
# nets reach TopMetal1 by one rule that does not read its capacitance: the
# worst 30% of nets by placement slack, which the estimate's single signal
# wire figure times, routed on the layers of least resistance. Run E4 (global
# route of R18's clock-tree database, runs/e4_topmetal1.tcl) routed 114.6 mm
# on TopMetal1 with 1.05e-4 pF/um and 120.1 mm with 3.0e-4, every other
# layer within 1%: the estimate under test does not steer the wire. The
# earlier fits (1.21e-4 of run R4, 1.05e-4 of E2 and E3) came from layouts
# of other rules.
# The final layouts of this rule then extracted 9.39e-5 (R16, R18), 9.99e-5
# (R22, R24, 146.5 mm of TopMetal1) and 1.114e-4 pF/um (R25, 170.4 mm): the
# figure moves with the layout by more than the 10% band, since it is the
# coupling of each wire to its neighbours there. The estimate is the middle of
# that spread, 1.02e-4 (the geometric mean of its ends, 1.023e-4, to three
# digits), which lies within 9% of each of those layouts.
LAYER_RC = [
    ("Metal1", 8.54576e-3, 1.69121e-4,
     "ORFS platform correlation for resistance. Its capacitance (1e-10) is a placeholder, so Metal2's is used, "
     "because the extraction rules give both layers 6.1e-5 pF/um over substrate with one free track beside. "
     "No signal is routed on Metal1"),
    ("Metal2", 4.36e-4, 1.16e-4, "fitted to this block's extraction"),
    ("Metal3", 4.43e-4, 1.74e-4, "fitted to this block's extraction"),
    ("Metal4", 4.36e-4, 1.52e-4, "fitted to this block's extraction"),
    ("Metal5", 4.43e-4, 2.05e-4, "fitted to this block's extraction"),
    ("TopMetal1", 1.28e-5, 1.02e-4, "fitted to this block's extraction (capacitance: the middle of runs R16 to R25)"),
]

# via, resistance per cut (kohm), source
VIA_RC = [
    ("Via1", 20.0e-3, "technology LEF, which extraction uses"),
    ("Via2", 20.0e-3, "technology LEF, which extraction uses"),
    ("Via3", 20.0e-3, "technology LEF, which extraction uses"),
    ("Via4", 20.0e-3, "technology LEF, which extraction uses"),
    ("TopVia1", 4.0e-3, "technology LEF, which extraction uses"),
    ("TopVia2", 2.2e-3, "technology LEF, which extraction uses"),
]

# for nets before global routing, the median per um of this block's extracted
# nets, vias included (run R1): signal nets over 100 um, clock nets over 50 um
WIRE_RC = {
    "signal": (1.21e-3, 1.60e-4),
    "clock": (2.51e-3, 1.61e-4),
}

# tracks on the cells' grid: layer, x pitch, y pitch, x offset, y offset (um)
TRACKS = [
    ("Metal1", 0.48, 0.42, 0.0, 0.0),
    ("Metal2", 0.48, 0.42, 0.0, 0.0),
    ("Metal3", 0.48, 0.42, 0.0, 0.0),
    ("Metal4", 0.48, 0.42, 0.0, 0.0),
    ("Metal5", 0.48, 0.42, 0.0, 0.0),
]


def fail(message):
    sys.exit(f"kit: {message}")


def need(path):
    if not path.is_file():
        fail(f"missing {path}")
    return path


def liberty_cells(path):
    cells = {}
    name = None
    for line in path.read_text().splitlines():
        found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if found:
            name = found.group(1)
            cells[name] = {"filler": False, "decap": False, "pins": set()}
            continue
        if name is None:
            continue
        attribute = re.match(r"\s*is_(filler|decap)_cell\s*:\s*(\w+)", line)
        if attribute:
            cells[name][attribute.group(1)] = attribute.group(2) == "true"
        pin = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if pin:
            cells[name]["pins"].add(pin.group(1))
    return cells


def unquoted(path):
    return re.sub(r'max_capacitance(\s*):(\s*)"6.4e-14"', r"max_capacitance\1:\g<2>0.064", path.read_text())


def lef_macros(path):
    macros = {}
    name = None
    for line in path.read_text().splitlines():
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            name = found.group(1)
            macros[name] = {"class": "", "pins": set()}
            continue
        if name is None:
            continue
        kind = re.match(r"\s*CLASS\s+([^;]+);", line)
        if kind and not macros[name]["class"]:
            macros[name]["class"] = " ".join(kind.group(1).split())
        pin = re.match(r"\s*PIN\s+(\S+)", line)
        if pin:
            macros[name]["pins"].add(pin.group(1))
    return macros


def lef_site(path):
    sites = re.findall(r"^\s*SITE\s+(\S+)\s*\n\s*CLASS\s+CORE", path.read_text(), re.MULTILINE)
    if len(sites) != 1:
        fail(f"expected one core site in {path}, found {sites}")
    return sites[0]


def lef_layers(path):
    return set(re.findall(r"^\s*LAYER\s+(\S+)\s*$", path.read_text(), re.MULTILINE))


def family(cells, pattern):
    return sorted(name for name in cells if re.fullmatch(pattern, name))


def remove(cells, removed):
    for name in removed:
        if name not in cells:
            fail(f"{name} is not among the cells it is removed from: {cells}")
    return [name for name in cells if name not in removed]


def check(names, cells, macros, what):
    if not names and what != "tap":
        fail(f"the {what} list is empty")
    for name in names:
        if name not in cells:
            fail(f"{what} cell {name} is not in the Liberty")
        if name not in macros:
            fail(f"{what} cell {name} is not in the cell LEF")


def tcl_list(items):
    return " ".join("{" + item + "}" if " " in item else item for item in items)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    out = parser.parse_args().out

    # Sign-off reads the ORFS platform's views, so the flow takes the same ones. The
    # SRAM's Liberty comes from the PDK, whose copy differs only in a max_capacitance
    # that the platform's quotes ("6.4e-14") and OpenSTA then reads as 6.4e-14 pF.
    for variable in ("PDK_ROOT", "FLOW_HOME", "RCX_SCALE_SLOW", "RCX_SCALE_TYP", "RCX_SCALE_FAST"):
        if variable not in os.environ:
            fail(f"{variable} is not set")
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
    sram_lib = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib"

    lef_tech = need(platform / "lef" / "sg13g2_tech.lef")
    lef_cells = need(platform / "lef" / "sg13g2_stdcell.lef")
    lef_macro = need(platform / "lef" / f"{MACRO}.lef")
    gds = [need(platform / "gds" / "sg13g2_stdcell.gds"), need(platform / "gds" / f"{MACRO}.gds")]
    verilog = [need(platform / "verilog" / "sg13g2_stdcell.v"), need(platform / "verilog" / f"{MACRO}.v")]

    libs = {}
    for corner, (cell_corner, macro_corner) in CORNERS.items():
        macro_lib = need(sram_lib / f"{MACRO}_{macro_corner}.lib")
        platform_lib = need(platform / "lib" / f"{MACRO}_{macro_corner}.lib")
        if unquoted(platform_lib) != macro_lib.read_text():
            fail(f"{macro_lib} and {platform_lib} differ beyond the quoted max_capacitance")
        libs[corner] = [need(platform / "lib" / f"sg13g2_stdcell_{cell_corner}.lib"), macro_lib]

    cells = liberty_cells(libs["slow"][0])
    for corner in ("typ", "fast"):
        other = liberty_cells(libs[corner][0])
        if set(other) != set(cells):
            fail(f"the {corner} Liberty has other cells than the slow one: {sorted(set(other) ^ set(cells))}")
    macros = lef_macros(lef_cells)
    if MACRO not in lef_macros(lef_macro):
        fail(f"{lef_macro} does not define {MACRO}")
    for lib in (libs["slow"][1], libs["typ"][1], libs["fast"][1]):
        if MACRO not in liberty_cells(lib):
            fail(f"{lib} does not define {MACRO}")

    offered = sorted(set(cells) & set(macros))
    remove(offered, DONT_USE)
    dont_use = sorted(DONT_USE)
    check(dont_use, cells, macros, "dont-use")

    clock = remove(family(cells, CLOCK_FAMILY), CLOCK_REMOVED)
    check(clock, cells, macros, "clock")
    hold = family(cells, HOLD_FAMILY)
    check(hold, cells, macros, "hold")

    for cell, pin in (TIE_HI, TIE_LO):
        check([cell], cells, macros, "tie")
        if pin not in cells[cell]["pins"] or pin not in macros[cell]["pins"]:
            fail(f"tie cell {cell} has no pin {pin}")

    fill = sorted(name for name, cell in cells.items() if cell["filler"] and not cell["decap"])
    check(fill, cells, macros, "fill")
    for name in fill:
        if macros[name]["class"] != "CORE SPACER":
            fail(f"fill cell {name} has LEF class {macros[name]['class']}")

    # the library has no well-tap cells, because every cell ties its own wells
    taps = sorted(name for name, macro in macros.items() if macro["class"] == "CORE WELLTAP")
    if taps:
        fail(f"the kit now offers tap cells {taps}; choose them in kit.py")

    site = lef_site(lef_cells)
    layers = lef_layers(lef_tech)
    for layer, *_ in LAYER_RC + VIA_RC + TRACKS:
        if layer not in layers:
            fail(f"layer {layer} is not in {lef_tech}")

    out = out.absolute()
    out.mkdir(parents=True, exist_ok=True)
    rc = out / "rc.tcl"
    scales = " ".join(f"{corner} {float(os.environ['RCX_SCALE_' + corner.upper()]):g}" for corner in CORNERS)
    lines = ["# Capacitance is scaled at each corner as extraction scales it, because the",
             "# fit is to the typical extraction and the slow one reads 12% more.",
             "foreach corner $::env(CORNERS) {",
             f"  set scale [dict get {{{scales}}} $corner]"]
    for layer, resistance, capacitance, source in LAYER_RC:
        lines.append(f"  # {layer}: {source}")
        lines.append(f"  set_layer_rc -corner $corner -layer {layer} -resistance {resistance:.6g} "
                     f"-capacitance [expr {{{capacitance:.6g} * $scale}}]")
    for kind, (resistance, capacitance) in WIRE_RC.items():
        lines.append(f"  set_wire_rc -corner $corner -{kind} -resistance {resistance:.6g} "
                     f"-capacitance [expr {{{capacitance:.6g} * $scale}}]")
    lines.append("}")
    for via, resistance, source in VIA_RC:
        lines.append(f"set_layer_rc -via {via} -resistance {resistance:.6g}")
    rc.write_text("\n".join(lines) + "\n")

    kit = out / "kit.tcl"
    text = [
        f"set ::kit_lib_slow [list {tcl_list(map(str, libs['slow']))}]",
        f"set ::kit_lib_typ [list {tcl_list(map(str, libs['typ']))}]",
        f"set ::kit_lib_fast [list {tcl_list(map(str, libs['fast']))}]",
        f"set ::kit_lef_tech {lef_tech}",
        f"set ::kit_lef_cells {lef_cells}",
        f"set ::kit_lef_macros [list {lef_macro}]",
        f"set ::kit_gds [list {tcl_list(map(str, gds))}]",
        f"set ::kit_verilog [list {tcl_list(map(str, verilog))}]",
        f"set ::kit_macro {MACRO}",
        f"set ::kit_site {site}",
        f"set ::kit_dont_use [list {tcl_list(dont_use)}]",
        f"set ::kit_cells_clock [list {tcl_list(clock)}]",
        f"set ::kit_cells_hold [list {tcl_list(hold)}]",
        f"set ::kit_tie_hi [list {TIE_HI[0]} {TIE_HI[1]}]",
        f"set ::kit_tie_lo [list {TIE_LO[0]} {TIE_LO[1]}]",
        f"set ::kit_cells_fill [list {tcl_list(fill)}]",
        "# the kit has no well-tap cells, since every cell ties its own wells",
        "set ::kit_cells_tap [list]",
        f"set ::kit_tracks [list {tcl_list(' '.join(map(str, row)) for row in TRACKS)}]",
        f"set ::kit_rc {rc}",
    ]
    kit.write_text("\n".join(text) + "\n")
    print(f"kit: wrote {kit} and {rc}")


if __name__ == "__main__":
    main()
