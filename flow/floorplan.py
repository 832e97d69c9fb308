# nextpnr pre-place hook: lane regions beside each lane's link
#
# Lanes 0 and 1 have their links on the left side (banks 7 and 6), lanes 2
# and 3 on the right (banks 2 and 3). In the default loose plan each lane's
# logic LUTs and block RAMs go to its side of the device in overlapping
# halves. FLOORPLAN=1 is the planned layout: every lane in its own quadrant,
# each link's capture, aligner, framer and record FIFO in a strip beside its
# pins and the host in a band under the RGMII bank. FLOORPLAN=blocks places
# only the block RAMs, and FLOORPLAN=0 none. The loose plan also keeps each
# link's capture and aligner in the strip beside its pins, with the copy of
# the link reset that resets them, and the host's transmit MAC and FIFO
# beside the RGMII transmit pins (FLOORPLAN_PINS=0 frees them).
#
# Carry chains, distributed RAMs and flip-flops stay out of every region
# (FLOORPLAN_CLUSTERS=1 and FLOORPLAN_FF=1 put them back). nextpnr's strict
# legaliser never rips up a placed chain or RAM, and it searches without
# limit for a spot inside the region, so with them in the regions it
# stalled at our fill.
import os

MODE = os.environ.get("FLOORPLAN", "loose")
# where the block RAMs go: "lane" (each lane's in its logic region), "rows"
# (each lane's in its own two block RAM rows on its side: lanes 0 and 2 the
# rows at y = 22 and 46, lanes 1 and 3 those at 70 and 82), "free" (no
# region) or "sites" (every one on the site in flow/ram_sites.csv)
RAM = os.environ.get("FLOORPLAN_RAM", "sites")
RAM_SITES = os.environ.get("FLOORPLAN_RAM_SITES", "flow/ram_sites.csv")
# A block RAM that the sites file does not name stops the run, unless
# FLOORPLAN_RAM_UNLISTED=region, which leaves it to the placer inside its
# lane's region. That run's placement then gives the new sites file.
RAM_UNLISTED = os.environ.get("FLOORPLAN_RAM_UNLISTED", "error")
PINS = os.environ.get("FLOORPLAN_PINS", "1") == "1"

QUADRANTS = {
    "lanes[0]": (1, 1, 63, 46),
    "lanes[1]": (1, 47, 63, 94),
    "lanes[2]": (64, 1, 125, 46),
    "lanes[3]": (64, 47, 125, 94),
}

# each lane its side, in overlapping halves
LOOSE = {
    "lanes[0]": (1, 1, 70, 60),
    "lanes[1]": (1, 35, 70, 94),
    "lanes[2]": (56, 1, 125, 60),
    "lanes[3]": (56, 35, 125, 94),
}

RAM_ROWS = {
    "ram[0]": (1, 1, 70, 58),
    "ram[1]": (1, 59, 70, 94),
    "ram[2]": (56, 1, 125, 58),
    "ram[3]": (56, 59, 125, 94),
}

LINKS = {
    "link[0]": (1, 12, 14, 46),
    "link[1]": (1, 47, 14, 90),
    "link[2]": (112, 12, 125, 46),
    "link[3]": (112, 47, 125, 90),
}

# down to the first block RAM row (y = 22), which holds the frame FIFOs
HOST = {"host": (14, 1, 112, 22)}

# the transmit MAC and FIFO of the loose plan, beside the RGMII transmit
# pins (x = 13 to 18) and the transmit FIFO's block RAM at (17, 22)
HOST_TX = {"host_tx": (1, 1, 30, 21)}
HOST_TX_PARTS = ("core.host.transmitter.", "core.host.transmit_fifo.")

# the link's own cells inside a lane, and the capture in card_top
LINK_PARTS = ("framer", "records", "monitor", "aligned_sync", "link_reset_sync")

LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")

if os.environ.get("FLOORPLAN_FF", "0") != "1":
    LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_RAMW", "DP16KD")
CLUSTERS_FREE = os.environ.get("FLOORPLAN_CLUSTERS", "0") != "1"
if MODE == "blocks":
    LOGIC_TYPES = ("TRELLIS_RAMW", "DP16KD")


# the aligner's copy of the link reset, a flop that the placer left beside
# the lane's logic, up to 4.46 ns from the aligner
def aligner_reset_region(name):
    for lane in range(4):
        if name.startswith(f"core.lanes[{lane}].link_reset_sync.chain_copy[1].last"):
            return f"link[{lane}]"
    return None


def region_of(name):
    if MODE in ("loose", "blocks") and PINS and name.startswith(HOST_TX_PARTS):
        return "host_tx"
    for lane in range(4):
        if MODE in ("loose", "blocks") and name.startswith(f"core.lanes[{lane}]."):
            return f"lanes[{lane}]"
        if name.startswith(f"links[{lane}]."):
            return f"link[{lane}]"
        prefix = f"core.lanes[{lane}]."
        if name.startswith(prefix):
            part = name[len(prefix):].split(".")[0]
            if part in LINK_PARTS or part.startswith("link_reset_sync"):
                return f"link[{lane}]"
            return f"lanes[{lane}]"
    if name.startswith("core.host."):
        return "host"
    return None


site_of = {}
if RAM == "sites":
    with open(RAM_SITES) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            name, x, y = line.rstrip("\n").rsplit(",", 2)
            site_of[name] = (int(x), int(y))

if MODE != "0":
    regions = dict(LOOSE if MODE in ("loose", "blocks") else QUADRANTS)
    if MODE not in ("loose", "blocks"):
        regions.update(LINKS)
        regions.update(HOST)
    elif PINS:
        regions.update(LINKS)
        regions.update(HOST_TX)
    if RAM == "rows" and MODE in ("loose", "blocks"):
        regions.update(RAM_ROWS)
    for key, (x0, y0, x1, y1) in regions.items():
        ctx.createRectangularRegion(key, x0, y0, x1, y1)

    counts = {key: 0 for key in regions}
    chains = []
    for name, cell in ctx.cells:
        if PINS and cell.type == "TRELLIS_FF" and aligner_reset_region(name):
            ctx.constrainCellToRegion(name, aligner_reset_region(name))
            counts[aligner_reset_region(name)] += 1
            continue
        if cell.type not in LOGIC_TYPES:
            continue
        if CLUSTERS_FREE and (cell.type == "TRELLIS_RAMW" or "MODE" in cell.params):
            continue
        key = region_of(name)
        if cell.type == "DP16KD" and RAM == "sites" and (name in site_of or RAM_UNLISTED != "region"):
            continue
        if cell.type == "DP16KD" and key is not None and key.startswith("lanes["):
            if RAM == "free":
                continue
            if RAM == "rows" and MODE in ("loose", "blocks"):
                key = "ram" + key[len("lanes"):]
        if key is None:
            if MODE not in ("loose", "blocks") and name.startswith("$nextpnr_CCU2C"):
                chains.append((name, cell))
            continue
        if key in regions:
            ctx.constrainCellToRegion(name, key)
            counts[key] += 1

    # Carry-chain cells lose their hierarchical names in packing, so each
    # follows the region of the cells that drive it, or for the carry-in
    # cell of a chain, which has only constant inputs, the region of the
    # chain cell that it feeds. The binding's user lists cannot be walked
    # safely, so the loads are found from the drivers of every LUT.
    chain_names = set(name for name, cell in chains)
    drivers = {name: [] for name in chain_names}
    loads = {}
    for name, cell in ctx.cells:
        if cell.type != "TRELLIS_COMB":
            continue
        for port_name, port in cell.ports:
            net = port.net
            if net is None or net.driver.cell is None:
                continue
            driver = net.driver.cell.name
            if driver == name:
                continue
            if name in chain_names:
                drivers[name].append(driver)
            if driver in chain_names:
                loads.setdefault(driver, []).append(name)

    assigned = {}
    progress = True
    while progress:
        progress = False
        for name, cell in chains:
            if name in assigned:
                continue
            votes = {}
            for other in drivers[name] + loads.get(name, []):
                key = assigned.get(other) or region_of(other)
                if key in regions:
                    votes[key] = votes.get(key, 0) + 1
            if votes:
                assigned[name] = max(votes, key=votes.get)
                progress = True
    for name, key in assigned.items():
        ctx.constrainCellToRegion(name, key)
        counts[key] += 1

    for key, count in counts.items():
        print(f"floorplan: {count} cells in {key}")
        if count == 0:
            raise RuntimeError(f"floorplan: no cells matched {key}")
    print(f"floorplan: {len(assigned)} of {len(chains)} carry-chain cells follow their neighbours")


# The static placer's solve can hold block RAMs of the lane regions
# overlapping without end, so with "sites" every block RAM is bound to the
# site that a converged placement gave it, and the placer moves none.
if RAM == "sites":
    bels = {}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "DP16KD":
            loc = ctx.getBelLocation(bel)
            if (loc.x, loc.y) in bels:
                raise RuntimeError(f"floorplan: two block RAM sites at ({loc.x},{loc.y})")
            bels[(loc.x, loc.y)] = bel
    bound = 0
    for name, cell in ctx.cells:
        if cell.type != "DP16KD":
            continue
        if name not in site_of:
            if RAM_UNLISTED == "region" and region_of(name):
                print(f"floorplan: block RAM {name} left to the placer in {region_of(name)}")
                continue
            raise RuntimeError(f"floorplan: block RAM {name} has no site in {RAM_SITES}")
        cell.setAttr("BEL", bels[site_of[name]])
        bound += 1
    if bound != len(site_of):
        raise RuntimeError(f"floorplan: {len(site_of) - bound} sites of {RAM_SITES} name no block RAM of the netlist")
    print(f"floorplan: {bound} block RAMs bound to their sites")
