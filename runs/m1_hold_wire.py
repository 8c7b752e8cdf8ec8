#!/usr/bin/env python3
# Probe M1 (runs/m1_topmetal1.rst): on a final layout (9_final.def in the build
# folder named as the argument), the signal nets with TopMetal1 wire and those
# among them that touch a hold delay cell. Uses flow/correlation.py's DEF
# reader. Kept as run, with the reader's path made relative.
import sys, re
from pathlib import Path
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import correlation as c
from pathlib import Path
build = Path(sys.argv[1])
lef = [l.split()[-1] for l in (build/"kit/kit.tcl").read_text().splitlines() if l.startswith("set ::kit_lef_tech ")][0]
routed = c.read_def(str(build/"9_final.def"), lef)
text = (build/"9_final.def").read_text()
comps = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1), re.M))
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
hold = set()
for st in nets.split(";"):
    h = re.match(r"\s*-\s+(\S+)", st)
    if not h: continue
    pins = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", st.split("+ ROUTED")[0])
    if any(comps.get(p, "").startswith("sg13g2_dlygate") for p in pins):
        hold.add(c.plain(h.group(1)))
tm = [(n, l.get("TopMetal1", 0)) for n, (l, v) in routed.items() if l.get("TopMetal1", 0) > 0]
th = [x for x in tm if x[0] in hold]
print(build, "signal nets with TopMetal1 wire", len(tm), round(sum(x[1] for x in tm)/1000, 1), "mm; touching a hold delay cell", len(th), round(sum(x[1] for x in th)/1000, 1), "mm")
