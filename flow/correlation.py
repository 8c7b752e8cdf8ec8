#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy

WIRE_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CUT_METALS = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"), "Via3": ("Metal3", "Metal4"),
              "Via4": ("Metal4", "Metal5"), "TopVia1": ("Metal5", "TopMetal1"), "TopVia2": ("TopMetal1", "TopMetal2")}
LONG_NET_UM = 100.0
LAYER_SHARE = 0.05
TOLERANCE = 0.10


def fail(message):
    sys.exit(f"correlation: {message}")


def plain(name):
    return name.replace("\\", "")


def read_estimate(path):
    layers = {}
    vias = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*set_layer_rc -corner \$corner -layer (\S+) -resistance (\S+) "
                         r"-capacitance \[expr \{(\S+) \* \$scale\}\]$", line)
        if found:
            layers[found.group(1)] = (float(found.group(2)), float(found.group(3)))
        found = re.match(r"set_layer_rc -via (\S+) -resistance (\S+)", line)
        if found:
            vias[found.group(1)] = float(found.group(2))
    if set(layers) != set(WIRE_LAYERS):
        fail(f"estimate names layers {sorted(layers)}")
    return layers, vias


def read_cut_resistance(path):
    resistance = {}
    layer = None
    cut = False
    for line in Path(path).read_text().splitlines():
        line = line.split("#")[0]
        found = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if found:
            layer, cut = found.group(1), False
            continue
        if layer and re.match(r"\s*TYPE\s+CUT\s*;", line):
            cut = True
        found = re.match(r"\s*RESISTANCE\s+([\d.eE+-]+)\s*;", line)
        if layer and cut and found:
            resistance[layer] = float(found.group(1)) / 1000.0
        if layer and re.match(rf"\s*END\s+{re.escape(layer)}\s*$", line):
            layer = None
    if not resistance:
        fail(f"no cut resistance in {path}")
    return resistance


def via_cut_layers(lef_path, def_text):
    # cut layer of each via, from the technology LEF and the DEF's own VIAS
    cuts = {}
    current = None
    for line in Path(lef_path).read_text().splitlines():
        found = re.match(r"\s*VIA\s+(\S+)", line, re.I)
        if found:
            current = found.group(1)
            continue
        found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if current and found and re.match(r"(Via\d|TopVia\d)$", found.group(1)):
            cuts[current] = found.group(1)
        if current and re.match(rf"\s*END\s+{re.escape(current)}\s*$", line):
            current = None
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.M | re.S)
    if section:
        for block in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", block)
            cut = re.search(r"\+\s*CUTLAYER\s+(\S+)", block) or re.search(r"\+\s*LAYERS\s+\S+\s+(\S+)", block)
            if name and cut:
                cuts[name.group(1)] = cut.group(1)
    return cuts


def read_def(path, lef_path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cuts = via_cut_layers(lef_path, text)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"no NETS in {path}")
    nets = {}
    unknown_vias = set()
    for statement in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        # clock nets carry the tree's wider rule and have an estimate of their own
        if not head or re.search(r"\+ USE (POWER|GROUND|CLOCK)|\+ NONDEFAULTRULE", statement):
            continue
        lengths = defaultdict(float)
        via_counts = defaultdict(int)
        for route in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            tokens = re.findall(r"\(\s*[^)]*\)|[^\s()]+", route)
            if not tokens:
                continue
            layer = tokens[0]
            previous = None
            for token in tokens[1:]:
                if token.startswith("("):
                    values = token.strip("() ").split()
                    if len(values) < 2:
                        continue
                    if previous is None:
                        x, y = values[0], values[1]
                        previous = (float(x) / units, float(y) / units)
                        continue
                    x = previous[0] if values[0] == "*" else float(values[0]) / units
                    y = previous[1] if values[1] == "*" else float(values[1]) / units
                    if len(values) == 4:
                        # a RECT patch, not a wire
                        continue
                    lengths[layer] += abs(x - previous[0]) + abs(y - previous[1])
                    previous = (x, y)
                elif token in ("RECT", "VIRTUAL", "MASK", "+", "SHAPE", "STRIPE", "TAPER", "TAPERRULE", "STYLE"):
                    continue
                elif re.match(r"^[A-Za-z]", token) and token not in WIRE_LAYERS:
                    if token in cuts:
                        # a via carries the path on to its other metal
                        via_counts[cuts[token]] += 1
                        bottom, top = CUT_METALS[cuts[token]]
                        layer = top if layer == bottom else bottom
                    else:
                        unknown_vias.add(token)
        nets[plain(head.group(1))] = (dict(lengths), dict(via_counts))
    if unknown_vias:
        fail(f"vias without a cut layer: {sorted(unknown_vias)[:10]}")
    return nets


def read_spef(path):
    text = Path(path).read_text()
    names = dict(re.findall(r"^(\*\d+)\s+(\S+)", text.split("*D_NET", 1)[0], re.M))
    scale_cap = {"PF": 1.0, "FF": 1e-3}[re.search(r"\*C_UNIT\s+1\s+(\w+)", text).group(1).upper()]
    scale_res = {"OHM": 1e-3, "KOHM": 1.0}[re.search(r"\*R_UNIT\s+1\s+(\w+)", text).group(1).upper()]
    nets = {}
    for block in text.split("*D_NET")[1:]:
        head = block.split(None, 2)
        name = plain(names.get(head[0], head[0]))
        capacitance = float(head[1]) * scale_cap
        resistance = 0.0
        if "*RES" in block:
            for line in block.split("*RES", 1)[1].split("*END", 1)[0].strip().splitlines():
                fields = line.split()
                if len(fields) == 4:
                    resistance += float(fields[3]) * scale_res
        nets[name] = (capacitance, resistance)
    if not nets:
        fail(f"no nets in {path}")
    return nets


def fit(rows, targets):
    solution, *_ = numpy.linalg.lstsq(numpy.array(rows), numpy.array(targets), rcond=None)
    return solution


def standard_error(rows, targets, solution):
    # each figure's standard error from the residuals of the least-squares fit
    rows = numpy.array(rows)
    residuals = numpy.array(targets) - rows @ solution
    variance = residuals @ residuals / (len(targets) - len(solution))
    return numpy.sqrt(numpy.diag(variance * numpy.linalg.pinv(rows.T @ rows)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("estimate", help="the flow's set_layer_rc file")
    parser.add_argument("lef_tech")
    parser.add_argument("report")
    arguments = parser.parse_args()

    estimate, estimate_vias = read_estimate(arguments.estimate)
    cut_resistance = read_cut_resistance(arguments.lef_tech)
    routed = read_def(arguments.def_file, arguments.lef_tech)
    extracted = read_spef(arguments.spef_file)

    # long routed nets, with every layer that carries a share of them
    selected = []
    for name, (lengths, vias) in routed.items():
        total = sum(lengths.values())
        if total >= LONG_NET_UM and name in extracted:
            selected.append((name, lengths, vias))
    if len(selected) < 100:
        fail(f"only {len(selected)} routed nets over {LONG_NET_UM:g} um")

    layers = [layer for layer in WIRE_LAYERS
              if sum(1 for _, lengths, _ in selected
                     if lengths.get(layer, 0) >= LAYER_SHARE * sum(lengths.values())) >= 20]
    cut_layers = sorted({cut for _, _, vias in selected for cut in vias})
    unknown_cuts = [cut for cut in cut_layers if cut not in cut_resistance]
    if unknown_cuts:
        fail(f"cut layers without resistance: {unknown_cuts}")

    # extraction's figures per layer, fitted over the selected nets. The vias'
    # resistance is the technology's, which extraction uses. Their capacitance
    # is left in the layers' figures, because the estimate has none of its own.
    length_rows = [[lengths.get(layer, 0.0) for layer in layers] for _, lengths, _ in selected]
    capacitance_targets = [extracted[name][0] for name, _, _ in selected]
    resistance_targets = [
        extracted[name][1] - sum(count * cut_resistance[cut] for cut, count in vias.items())
        for name, _, vias in selected]
    capacitance = fit(length_rows, capacitance_targets)
    resistance = fit(length_rows, resistance_targets)
    capacitance_error = standard_error(length_rows, capacitance_targets, capacitance)
    resistance_error = standard_error(length_rows, resistance_targets, resistance)

    # net totals as the estimate gives them
    ratios_c = []
    ratios_r = []
    for name, lengths, vias in selected:
        estimate_c = sum(length * estimate[layer][1] for layer, length in lengths.items() if layer in estimate)
        estimate_r = sum(length * estimate[layer][0] for layer, length in lengths.items() if layer in estimate)
        estimate_r += sum(count * estimate_vias.get(cut, 0.0) for cut, count in vias.items())
        ratios_c.append(estimate_c / extracted[name][0])
        if extracted[name][1] > 0:
            ratios_r.append(estimate_r / extracted[name][1])

    # signal wire per layer over every routed net, so that a layer left out
    # of the fit shows how much it carries
    wire = defaultdict(float)
    for lengths, _ in routed.values():
        for layer, length in lengths.items():
            wire[layer] += length
    lines = [f"routed nets over {LONG_NET_UM:g} um: {len(selected)} of {len(routed)}",
             "signal wire per layer (mm): " + " ".join(f"{layer} {wire.get(layer, 0.0) / 1000:.1f}" for layer in WIRE_LAYERS),
             f"layers fitted (each at least {LAYER_SHARE:.0%} of 20 nets or more): {' '.join(layers)}",
             "",
             f"{'layer':<10} {'est R':>11} {'ext R':>11} {'R ratio':>8} {'est C':>11} {'ext C':>11} {'C ratio':>8} {'result':>7}"
             f" {'R s.e.':>7} {'C s.e.':>7}"]
    failed = []
    for index, layer in enumerate(layers):
        estimate_r, estimate_c = estimate[layer]
        ratio_r = estimate_r / resistance[index] if resistance[index] > 0 else float("inf")
        ratio_c = estimate_c / capacitance[index] if capacitance[index] > 0 else float("inf")
        verdict = "pass" if abs(ratio_r - 1) <= TOLERANCE and abs(ratio_c - 1) <= TOLERANCE else "FAIL"
        if verdict == "FAIL":
            failed.append(layer)
        lines.append(f"{layer:<10} {estimate_r:11.4e} {resistance[index]:11.4e} {ratio_r:8.3f} "
                     f"{estimate_c:11.4e} {capacitance[index]:11.4e} {ratio_c:8.3f} {verdict:>7}"
                     f" {resistance_error[index] / abs(resistance[index]):7.1%}"
                     f" {capacitance_error[index] / abs(capacitance[index]):7.1%}")
    lines += ["",
              "units: kohm/um and pF/um; ratio is estimate over extraction; s.e. is the standard error of the"
              " extracted figure's fit, relative to it",
              f"net totals, estimate over extraction: capacitance median {numpy.median(ratios_c):.3f}, "
              f"resistance median {numpy.median(ratios_r):.3f}",
              "",
              "fitted set_layer_rc lines:"]
    lines += [f"set_layer_rc -layer {layer} -resistance {resistance[index]:.6g} -capacitance {capacitance[index]:.6g}"
              for index, layer in enumerate(layers)]
    lines += [f"set_layer_rc -via {cut} -resistance {cut_resistance[cut]:.6g}" for cut in cut_layers]
    verdict = f"correlation: {'FAIL on ' + ' '.join(failed) if failed else 'pass'} (within {TOLERANCE:.0%} per layer)"
    lines.append("")
    lines.append(verdict)
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
