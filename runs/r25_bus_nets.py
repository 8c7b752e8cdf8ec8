"""Routed length per layer of named nets, read from a DEF's NETS section.

Run R25's record used it on the DEF of build/ebla_dds/8_drt.odb for the BIST
read-back nets of the worst path before the ECO:
    python3 runs/r25_bus_nets.py 8_drt.def net17766 net17588 net17311
"""
import re
import sys

def main():
    if len(sys.argv) < 3:
        sys.exit("usage: r25_bus_nets.py DEF NET...")
    def_path, targets = sys.argv[1], set(sys.argv[2:])
    units = None
    routes = {}
    current = None
    in_nets = False
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("NETS"):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                current = match.group(1) if match.group(1) in targets else None
                if current:
                    routes[current] = {}
                continue
            if current is None:
                continue
            match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(?:\d+\s+)?\(\s*(\d+)\s+(\d+)[^)]*\)\s*\(\s*(\S+)\s+(\S+)", line)
            if match:
                layer = match.group(1)
                x1, y1 = int(match.group(2)), int(match.group(3))
                x2 = x1 if match.group(4) == "*" else int(match.group(4))
                y2 = y1 if match.group(5) == "*" else int(match.group(5))
                routes[current][layer] = routes[current].get(layer, 0) + abs(x2 - x1) + abs(y2 - y1)
    if units is None:
        sys.exit(f"{def_path}: no UNITS DISTANCE line")
    missing = targets - routes.keys()
    if missing:
        sys.exit(f"{def_path}: nets not found: {' '.join(sorted(missing))}")
    for name in sorted(routes):
        if not routes[name]:
            sys.exit(f"{name}: no routed segment read")
        layers = ", ".join(f"{layer} {length / units:.1f} um" for layer, length in sorted(routes[name].items()))
        print(f"{name}: {layers}")

if __name__ == "__main__":
    main()
