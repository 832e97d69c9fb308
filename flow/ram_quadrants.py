#!/usr/bin/env python3
"""Block RAM sites for a netlist with new block RAMs: ram_quadrants.py [--quadrants] SITES_CSV NETLIST_JSON [NAME=X,Y ...] > new.csv"""
import json
import re
import sys

# DP16KD columns of every block RAM row in nextpnr-ecp5's LFE5U-85F database
COLUMNS = [4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46, 49, 51, 53,
           55, 58, 60, 62, 64, 69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93, 96, 98, 100, 102,
           105, 107, 109, 111, 114, 116, 118, 120]
ROWS = [22, 46, 70, 82]

# quadrants of doc/floorplan.rst; the host's frame FIFOs sit with lane 0
QUADRANT_OF_LANE = {0: (0, 0), 1: (0, 1), 2: (1, 0), 3: (1, 1)}


def quadrant(site):
    x, y = site
    return (0 if x <= 63 else 1, 0 if y <= 46 else 1)


def owner(name):
    match = re.match(r"core\.lanes\[(\d)\]\.", name)
    if match:
        return QUADRANT_OF_LANE[int(match.group(1))]
    if name.startswith("core.host."):
        return QUADRANT_OF_LANE[0]
    sys.exit(f"ram_quadrants: no quadrant for {name}")


def group(name):
    return name.rsplit(".", 2)[0]


arguments = sys.argv[1:]
by_quadrant = "--quadrants" in arguments
arguments = [a for a in arguments if a != "--quadrants"]
sites_csv, netlist = arguments[0], arguments[1]
overrides = {}
for argument in arguments[2:]:
    name, site = argument.split("=")
    x, y = site.split(",")
    overrides[name] = (int(x), int(y))
listed = {}
source = ""
with open(sites_csv) as handle:
    for line in handle:
        if line.startswith("# generated"):
            source = line[2:].strip()
        if line.startswith("#"):
            continue
        name, x, y = line.rstrip("\n").rsplit(",", 2)
        listed[name] = (int(x), int(y))

with open(netlist) as handle:
    modules = json.load(handle)["modules"]
top = next(m for m in modules.values() if m.get("attributes", {}).get("top"))
cells = sorted(name for name, cell in top["cells"].items() if cell["type"] == "DP16KD")
gone = sorted(set(listed) - set(cells))
if gone:
    sys.exit(f"ram_quadrants: {len(gone)} listed block RAMs are not in the netlist, first {gone[0]}")

# Without --quadrants every listed block keeps its site unless named on the
# command line, and only new blocks are placed.
unknown = sorted(set(overrides) - set(cells))
if unknown:
    sys.exit(f"ram_quadrants: {unknown[0]} is not a block RAM of the netlist")
site_of = {name: site for name, site in listed.items()
           if name not in overrides and (not by_quadrant or quadrant(site) == owner(name))}
for name, site in overrides.items():
    if site not in [(x, y) for y in ROWS for x in COLUMNS]:
        sys.exit(f"ram_quadrants: no block RAM site at {site}")
    if site in site_of.values():
        sys.exit(f"ram_quadrants: site {site} of {name} is still taken")
    site_of[name] = site
moved = sorted(name for name in listed if name not in site_of or name in overrides)
added = [name for name in cells if name not in listed]
taken = set(site_of.values())
free = [(x, y) for y in ROWS for x in COLUMNS if (x, y) not in taken]


def place(name, anchor):
    choices = [site for site in free if quadrant(site) == owner(name)]
    if not choices:
        sys.exit(f"ram_quadrants: no free site for {name} in its quadrant")
    site = min(choices, key=lambda s: (abs(s[0] - anchor[0]) + abs(s[1] - anchor[1]), s[1], s[0]))
    free.remove(site)
    site_of[name] = site


def place_together(names, anchor):
    """A memory that moves whole takes the tightest run of free sites in one row of its quadrant."""
    best = None
    for y in ROWS:
        row = sorted(site for site in free if site[1] == y and quadrant(site) == owner(names[0]))
        for start in range(len(row) - len(names) + 1):
            window = row[start:start + len(names)]
            span = window[-1][0] - window[0][0]
            middle = (window[0][0] + window[-1][0]) / 2
            score = (span + (abs(middle - anchor[0]) + abs(y - anchor[1])) / 4, y, window[0][0])
            if best is None or score < best[0]:
                best = (score, window)
    if best is None:
        for name in names:
            place(name, anchor)
        return
    for name, site in zip(names, best[1]):
        free.remove(site)
        site_of[name] = site


# A memory none of whose blocks may stay moves whole into one row of its
# quadrant. Any other moved block goes to the nearest free site, and a new
# block next to the blocks of its own memory, so that a memory stays
# together.
whole = {}
for name in moved + added:
    if name in site_of:
        continue
    if not any(group(other) == group(name) for other in site_of):
        whole.setdefault(group(name), []).append(name)
for memory, names in sorted(whole.items()):
    old = [listed[name] for name in names if name in listed]
    if not old:
        old = [site for other, site in site_of.items() if owner(other) == owner(names[0])]
    place_together(sorted(names), (sum(s[0] for s in old) / len(old), sum(s[1] for s in old) / len(old)))
for name in moved:
    if name not in site_of:
        place(name, listed[name])
for name in added:
    if name in site_of:
        continue
    mates = [site for other, site in site_of.items() if group(other) == group(name)]
    if not mates:
        sys.exit(f"ram_quadrants: {name} has no placed block of its memory to sit beside")
    place(name, (sum(s[0] for s in mates) / len(mates), sum(s[1] for s in mates) / len(mates)))

rule = "each lane's in its own quadrant" if by_quadrant else "the named blocks moved and the new ones placed beside their memories"
print(f"# generated by flow/ram_quadrants.py from flow/ram_sites.csv ({source}) and the netlist's "
      f"{len(cells)} block RAMs, {rule}; cell,x,y")
for name in moved:
    print(f"# moved: {name}={site_of[name][0]},{site_of[name][1]}")
for name in added:
    print(f"# added: {name}={site_of[name][0]},{site_of[name][1]}")
for name in cells:
    print(f"{name},{site_of[name][0]},{site_of[name][1]}")

counts = {}
for site in site_of.values():
    counts[quadrant(site)] = counts.get(quadrant(site), 0) + 1
for key in sorted(counts):
    capacity = sum(1 for y in ROWS for x in COLUMNS if quadrant((x, y)) == key)
    print(f"ram_quadrants: quadrant {key} holds {counts[key]} of {capacity}", file=sys.stderr)
