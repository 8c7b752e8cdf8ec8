#!/usr/bin/env python3
# Probe M1 (runs/m1_topmetal1.rst): the correlation's least-squares fit on a
# final layout (9_final.def, 9_final_typ.spef in the build folder named as
# the argument), with the TopVia1 count as a further column for resistance
# and for capacitance. Uses flow/correlation.py's readers (path below). Kept
# as run.
import sys, numpy
from pathlib import Path
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import correlation as c
from pathlib import Path
build = Path(sys.argv[1])
lef = [l.split()[-1] for l in (build/"kit/kit.tcl").read_text().splitlines() if l.startswith("set ::kit_lef_tech ")][0]
routed = c.read_def(str(build/"9_final.def"), lef)
ext = c.read_spef(str(build/"9_final_typ.spef"))
cutr = c.read_cut_resistance(lef)
sel = [(n, l, v) for n, (l, v) in routed.items() if sum(l.values()) >= 100 and n in ext]
layers = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
tm1 = [s for s in sel if s[1].get("TopMetal1", 0) >= 0.05 * sum(s[1].values())]
print(build, "nets", len(sel), "with TopMetal1 share", len(tm1), "TopMetal1 um in them", round(sum(s[1].get("TopMetal1", 0) for s in tm1)),
      "TopVia1 per TopMetal1 mm", round(1000 * sum(s[2].get("TopVia1", 0) for s in tm1) / sum(s[1].get("TopMetal1", 0) for s in tm1), 1))
rows = [[l.get(x, 0.0) for x in layers] for _, l, _ in sel]
vias = sorted({k for _, _, v in sel for k in v})
R = [ext[n][1] - sum(k * cutr[cut] for cut, k in v.items()) for n, _, v in sel]
C = [ext[n][0] for n, _, _ in sel]
s = c.fit(rows, R); e = c.standard_error(rows, R, s)
print("R fit, LEF vias:", " ".join(f"{x} {a:.3e}({b/abs(a):.0%})" for x, a, b in zip(layers, s, e)))
rows2 = [[l.get(x, 0.0) for x in layers] + [v.get("TopVia1", 0)] for _, l, v in sel]
R2 = [ext[n][1] - sum(k * cutr[cut] for cut, k in v.items() if cut != "TopVia1") for n, _, v in sel]
s = c.fit(rows2, R2); e = c.standard_error(rows2, R2, s)
print("R fit, TopVia1 free:", " ".join(f"{x} {a:.3e}({b/abs(a):.0%})" for x, a, b in zip(layers + ["TopVia1"], s, e)), "LEF TopVia1", cutr.get("TopVia1"))
s = c.fit(rows, C); e = c.standard_error(rows, C, s)
print("C fit:", " ".join(f"{x} {a:.3e}({b/abs(a):.0%})" for x, a, b in zip(layers, s, e)))
s = c.fit(rows2, C); e = c.standard_error(rows2, C, s)
print("C fit, TopVia1 term:", " ".join(f"{x} {a:.3e}({b/abs(a):.0%})" for x, a, b in zip(layers + ["TopVia1"], s, e)))
