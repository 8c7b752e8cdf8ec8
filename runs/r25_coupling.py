"""Ground and coupling capacitance of named nets in a SPEF, with their largest neighbours.

Run R25's record used it on build/ebla_dds/8_drt_slow.spef (the routed
extraction before the ECO) for the BIST read-back nets of the worst path:
    python3 runs/r25_coupling.py build/ebla_dds/8_drt_slow.spef net17766 net17588 net17311
"""
import collections
import re
import sys

def main():
    if len(sys.argv) < 3:
        sys.exit("usage: r25_coupling.py SPEF NET...")
    spef_path, targets = sys.argv[1], sys.argv[2:]
    names = {}
    nets = {}
    current = None
    in_caps = False
    with open(spef_path) as handle:
        for line in handle:
            match = re.match(r"\*(\d+)\s+(\S+)\s*$", line)
            if match and not nets and current is None:
                names["*" + match.group(1)] = match.group(2)
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                name = names.get(fields[1], fields[1])
                current = name if name in targets else None
                if current:
                    nets[current] = {"total": float(fields[2]), "ground": 0.0, "coupling": collections.Counter()}
                in_caps = False
                continue
            if current is None:
                continue
            if line.startswith("*CAP"):
                in_caps = True
                continue
            if line.startswith("*RES") or line.startswith("*END"):
                in_caps = False
                if line.startswith("*END"):
                    current = None
                continue
            if in_caps:
                fields = line.split()
                if len(fields) == 3:
                    nets[current]["ground"] += float(fields[2])
                elif len(fields) == 4:
                    first = names.get(fields[1].split(":")[0], fields[1].split(":")[0])
                    second = names.get(fields[2].split(":")[0], fields[2].split(":")[0])
                    other = second if first == current else first
                    nets[current]["coupling"][other] += float(fields[3])
    missing = [name for name in targets if name not in nets]
    if missing:
        sys.exit(f"{spef_path}: nets not found: {' '.join(missing)}")
    for name in targets:
        net = nets[name]
        coupling = sum(net["coupling"].values())
        if net["ground"] + coupling <= 0.0:
            sys.exit(f"{name}: no capacitance read")
        largest = ", ".join(f"{other} {value * 1000:.1f} fF" for other, value in net["coupling"].most_common(4))
        print(f"{name}: total {net['total'] * 1000:.1f} fF, ground {net['ground'] * 1000:.1f} fF, "
              f"coupling {coupling * 1000:.1f} fF; largest: {largest}")

if __name__ == "__main__":
    main()
