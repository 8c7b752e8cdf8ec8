"""Probe H1: compare global route's hold paths with the routed extraction's.

python3 runs/h1_hold_compare.py grt.csv drt.csv [MARGIN]

Both lists come from runs/h1_hold_endpoints.tcl at the fast corner. For
the endpoints under MARGIN ns (the ECO's hold margin, 0.15 by default) in
the extraction, prints their global-route slack, and for every endpoint in
both lists the median change from global route to extraction of slack,
launch clock, required time and data delay, by endpoint kind (SRAM or
register) and start kind (port or register). Used for run R22
(runs/r19_release.rst).
"""
import csv
import statistics
import sys
from collections import defaultdict


def load(path):
    rows = {row["endpoint"]: row for row in csv.DictReader(open(path))}
    if not rows:
        sys.exit(f"h1_hold_compare: no rows in {path}")
    return rows


grt = load(sys.argv[1])
drt = load(sys.argv[2])
margin = float(sys.argv[3]) if len(sys.argv) > 3 else 0.15
value = lambda rows, e, key: float(rows[e][key])

low = [e for e in drt if value(drt, e, "slack") < margin]
print(f"extraction: {len(low)} endpoints under {margin} ns; "
      f"global route: {sum(value(grt, e, 'slack') < margin for e in grt)}")
for limit in (0.0, 0.05, 0.10):
    print(f"  extraction under {limit:.2f} ns: {sum(value(drt, e, 'slack') < limit for e in drt)}")
known = [e for e in low if e in grt]
if known:
    slacks = sorted(value(grt, e, "slack") for e in known)
    print(f"  {len(known)} of them in global route's list, its slack min {slacks[0]:.3f} "
          f"median {statistics.median(slacks):.3f} max {slacks[-1]:.3f}")
band = [e for e in grt if margin <= value(grt, e, "slack") < margin + 0.05]
print(f"global route endpoints in [{margin}, {margin + 0.05:.2f}) ns: {len(band)}, "
      f"of them under {margin} ns in the extraction: "
      f"{sum(e in drt and value(drt, e, 'slack') < margin for e in band)}")

groups = defaultdict(list)
for e in drt:
    if e not in grt:
        continue
    start = "port" if "/" not in drt[e]["startpoint"] else "register"
    end = "sram" if "macro" in e else "register"
    groups[f"{end} from {start}"].append(e)
print("kind, endpoints, median change (extraction - global route) in ns: "
      "slack, launch clock, required, data delay; slack change's 10th and 90th "
      "percentiles; under margin")
for kind, ends in sorted(groups.items()):
    medians = [statistics.median(value(drt, e, k) - value(grt, e, k) for e in ends)
               for k in ("slack", "launch_clock", "required", "data_delay")]
    changes = sorted(value(drt, e, "slack") - value(grt, e, "slack") for e in ends)
    spread = f"{changes[len(changes) // 10]:+.3f} {changes[(9 * len(changes)) // 10]:+.3f}"
    under = sum(value(drt, e, "slack") < margin for e in ends)
    print(f"  {kind:22s} {len(ends):5d} " + " ".join(f"{m:+.3f}" for m in medians) + f"  {spread}  {under}")
