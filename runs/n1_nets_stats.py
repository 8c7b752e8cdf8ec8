"""Summarize a probe_<tag>.nets file: slack distribution of the nets the
reroute took (new or changed guides) and of all signal nets, with the
FastRoute 30% threshold, and TopMetal1 use by group."""
import math
import sys
from collections import Counter

def load(path):
    nets = []
    for line in open(path):
        name, slack, hold, new, changed, tm1_before, tm1 = line.split()
        nets.append((name, float(slack), int(hold), int(new), int(changed), float(tm1_before), float(tm1)))
    return nets

def threshold(slacks, pct):
    s = sorted(slacks)
    index = math.ceil(len(s) * pct / 100)
    th = s[min(index, len(s) - 1)]
    return index, th, sum(1 for x in s if x <= th), sum(1 for x in s if x == th)

def report(title, group):
    slacks = [n[1] for n in group]
    unconstrained = sum(1 for x in slacks if x >= 1e20)
    print(f"{title}: {len(group)} nets, unconstrained {unconstrained}")
    if not group:
        return
    for pct in (10, 30, 60, 100):
        index, th, at_or_below, equal = threshold(slacks, pct)
        label = "unconstrained" if th >= 1e20 else f"{th:.3f} ns"
        print(f"  {pct:3d}%: index {index}, slack_th {label}, nets <= th {at_or_below}, nets == th {equal}")
    finite = sorted(x for x in slacks if x < 1e20)
    if finite:
        q = lambda f: finite[min(len(finite) - 1, int(f * len(finite)))]
        print(f"  finite slacks: min {finite[0]:.3f} p10 {q(0.1):.3f} p30 {q(0.3):.3f} p50 {q(0.5):.3f} p90 {q(0.9):.3f} max {finite[-1]:.3f}")
        top = Counter(round(x, 4) for x in finite).most_common(3)
        print(f"  most repeated finite slack values: {top}")
    tm1 = [n for n in group if n[6] > 0]
    hold_tm1 = sum(1 for n in tm1 if n[2])
    print(f"  with TopMetal1 guides after: {len(tm1)} ({hold_tm1} on hold delay cells), {sum(n[6] for n in tm1):.0f} um")
    if tm1:
        _, th30, _, _ = threshold(slacks, 30)
        below = sum(1 for n in tm1 if n[1] <= th30)
        print(f"  TopMetal1 nets with slack <= 30% threshold: {below}, above: {len(tm1) - below}")
        for lo, hi in ((-1e9, 0), (0, 0.5), (0.5, 2), (2, 5), (5, 1e20), (1e20, 1e40)):
            members = [n for n in group if lo <= n[1] < hi]
            with_tm1 = sum(1 for n in members if n[6] > 0)
            print(f"    slack [{lo:g}, {hi:g}): {len(members)} nets, {with_tm1} with TopMetal1")

for path in sys.argv[1:]:
    nets = load(path)
    print(f"== {path}")
    report("all signal nets", nets)
    report("rerouted (new or guides changed)", [n for n in nets if n[3] or n[4]])
    report("new nets", [n for n in nets if n[3]])
    print(f"  signal nets with TopMetal1 before reroute: {sum(1 for n in nets if n[5] > 0)}, after: {sum(1 for n in nets if n[6] > 0)}")
