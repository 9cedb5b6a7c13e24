# Floorplan regions, applied after packing

import collections
import csv
import itertools
import json
import os

from nextpnrpy_ecp5 import STRENGTH_USER

# Regions as unions of rectangles (x0, y0, x1, y1) in tile coordinates of
# the LFE5U-85F. Logic sits in columns 2 to 124 and rows 2 to 93, DP16KD in
# rows 22, 46, 70 and 82, MULT18X18D in rows 10, 34 and 58.
regions = {
    "texel_edge":    [(2, 2, 7, 93)],
    "host_geometry": [(8, 2, 124, 18), (100, 19, 120, 39)],
    "pipe0":         [(8, 19, 52, 45)],
    "pipe1":         [(53, 19, 99, 45)],
    "pipe2":         [(8, 46, 52, 57), (8, 58, 34, 58), (8, 59, 52, 69)],
    "pipe3":         [(53, 46, 99, 69)],
    "walker":        [(100, 40, 120, 69), (75, 70, 120, 93)],
    "list_edge":     [(121, 19, 124, 93)],
    "post_bottom":   [(8, 70, 74, 93), (35, 58, 52, 58)],
}


def read_regions(path):
    with open(path) as handle:
        text = "".join(line for line in handle if not line.startswith("#"))
    print(f"floorplan: regions from {path}")
    return {name: [tuple(box) for box in boxes] for name, boxes in json.loads(text).items()}


# Choose the mode. The lanes mode constrains only the span pipelines and
# their texel lanes, in regions drawn around the free placement, and leaves
# every other cell to the placer.
mode = os.environ.get("FLOORPLAN_MODE", "units")
if mode not in ("units", "lanes"):
    raise RuntimeError(f"floorplan: unknown mode {mode}")
print(f"floorplan: {mode} mode")
if mode == "lanes":
    regions = read_regions("flow/lane_regions.txt")

# Take another region table when FLOORPLAN_REGIONS names one, so that the
# checks below can be shown rejecting a bad floorplan
if os.environ.get("FLOORPLAN_REGIONS"):
    regions = read_regions(os.environ["FLOORPLAN_REGIONS"])

# Regions that must keep a tenth of every resource for the stencil upgrade
upgrade_regions = {"pipe0", "pipe1", "pipe2", "pipe3", "post_bottom"}
if mode == "lanes":
    upgrade_regions = set(regions)
upgrade_growth = 1.10

# A slice shares its clock, set/reset and enable between two flip-flops, so
# no region is planned above this fill of its logic sites.
logic_fill_limit = 0.80

# Cells by instance prefix, first match wins. No fabric cell is left free:
# the annealing refinement swaps a free cell with a constrained one without
# testing the region of the latter, which moves it out of its region. The
# request slices of a lane sit with its pipeline, so that the long hop
# starts from a register, and the return slices with the crossing FIFO, so
# that it starts from a register rather than from block RAM. The constant
# drivers stay free, because the packer may pair one with a flip-flop whose
# D input is tied off in any unit.
assignments = [
    ("mem.core.g_lane[0].request_slice.", "pipe0"),
    ("mem.core.g_lane[1].request_slice.", "pipe1"),
    ("mem.core.g_lane[2].request_slice.", "pipe2"),
    ("mem.core.g_lane[3].request_slice.", "pipe3"),
    ("mem.core.list", "list_edge"),
    ("mem.core.geom_", "list_edge"),
    ("mem.core.walk_", "list_edge"),
    ("mem.list_pads", "list_edge"),
    ("mem.", "texel_edge"),
    ("pipe[0].", "pipe0"),
    ("pipe[1].", "pipe1"),
    ("pipe[2].", "pipe2"),
    ("pipe[3].", "pipe3"),
    ("walk.", "walker"),
    ("host.", "host_geometry"),
    ("host_", "host_geometry"),
    ("qspi_", "host_geometry"),
    ("geom.", "host_geometry"),
    ("finish.", "post_bottom"),
    ("resets.", "host_geometry"),
    ("render_hard_sync.", "host_geometry"),
    ("mem_reset_sync.", "host_geometry"),
    ("any_reset_sync.", "host_geometry"),
    ("$PACKER_", "free"),
]
fallback_region = "host_geometry"

# Lanes mode: the lane of pipeline k is every cell of its request and return
# path, slices, crossing FIFOs, head buffer and reset synchronizers. Every
# other cell is free, so a refinement swap can still carry a constrained cell
# out of its region, and flow/pnr.sh checks the routed placement for that.
if mode == "lanes":
    assignments = [(f"mem.core.g_lane[{k}].", f"lane{k}") for k in range(4)]
    assignments += [(f"pipe[{k}].", f"pipe{k}") for k in range(4)]

fabric_types = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_RAMW"]
short_names = {"TRELLIS_COMB": "LUT", "TRELLIS_FF": "FF", "DP16KD": "EBR",
               "MULT18X18D": "MULT", "TRELLIS_RAMW": "RAMW"}
failures = []


def region_of(name):
    for prefix, region in assignments:
        if name.startswith(prefix):
            return region
    return None


# Walk the users of a net by hand, because the iterator of the Python
# binding cannot be used in a for loop
def users_of(net):
    iterator = iter(net.users)
    while True:
        try:
            yield next(iterator)
        except StopIteration:
            return


# Count the sites of every region and find shared ones. The lane regions
# are drawn around the free placement, where the pipelines overlap, so only
# the unit regions must be disjoint.
sites = {name: collections.Counter() for name in regions}
holders = {}
owner = {}
shared = collections.Counter()
for bel in ctx.getBels():
    bel_type = ctx.getBelType(bel)
    if bel_type not in fabric_types:
        continue
    location = ctx.getBelLocation(bel)
    names = tuple(name for name, rectangles in regions.items()
                  if any(x0 <= location.x <= x1 and y0 <= location.y <= y1 for x0, y0, x1, y1 in rectangles))
    if not names:
        continue
    holders[bel] = names
    owner[bel] = names[0]
    for name in names:
        sites[name][bel_type] += 1
    for name in names[1:]:
        shared[(names[0], name)] += 1
for (first, second), count in sorted(shared.items()):
    if mode == "units":
        failures.append(f"{first} and {second} share {count} sites")

# Assign fabric cells by prefix
placed = {}
unmatched = []
for cell_name, cell in ctx.cells:
    if cell.type not in fabric_types:
        continue
    region = region_of(cell_name)
    if region is None and mode == "lanes":
        placed[cell_name] = "free"
    elif region is None:
        unmatched.append(cell_name)
    else:
        placed[cell_name] = region

# Give carry feed cells and top-level glue the region of the cells they
# drive or are driven by, over nets of low fanout only
for attempt in range(4 if unmatched else 0):
    still = []
    for cell_name in unmatched:
        votes = collections.Counter()
        for port_name, port in ctx.cells[cell_name].ports:
            net = port.net
            if net is None or len(net.users) > 32:
                continue
            for end in [net.driver.cell] + [user.cell for user in users_of(net)]:
                if end is not None and end.name in placed:
                    votes[placed[end.name]] += 1
        if votes:
            placed[cell_name] = votes.most_common(1)[0][0]
        else:
            still.append(cell_name)
    print(f"floorplan: pass {attempt + 1} assigned {len(unmatched) - len(still)} cells by their neighbours")
    if len(still) == len(unmatched):
        break
    unmatched = still
for cell_name in unmatched:
    placed[cell_name] = fallback_region

# Keep cells that the packer puts into one slice in one region: a LUT and
# the flip-flop it feeds, the links of a carry chain, the halves of a wide
# LUT and the parts of a distributed RAM. A group split over two disjoint
# regions can never be legalised, and the placers then search forever.
parent = {}


def root_of(name):
    while parent.get(name, name) != name:
        parent[name] = parent.get(parent[name], parent[name])
        name = parent[name]
    return name


slice_links = {("F", "DI"), ("OFX", "DI"), ("FCO", "FCI"), ("OFX", "FXA"), ("OFX", "FXB")}
for net_name, net in ctx.nets:
    driver = net.driver.cell
    if driver is None or driver.name not in placed or len(net.users) > 8:
        continue
    for user in users_of(net):
        if user.cell is None or user.cell.name not in placed:
            continue
        link = (str(net.driver.port), str(user.port))
        if link in slice_links or link[0].startswith(("WADO", "WDO")):
            parent[root_of(user.cell.name)] = root_of(driver.name)

groups = collections.defaultdict(list)
for cell_name in placed:
    groups[root_of(cell_name)].append(cell_name)
split = 0
moved = 0
joined = 0
for members in groups.values():
    votes = collections.Counter(placed[cell_name] for cell_name in members if placed[cell_name] != "free")
    if not votes:
        continue
    region = votes.most_common(1)[0][0]
    split += len(votes) > 1
    for cell_name in members:
        if placed[cell_name] not in ("free", region):
            placed[cell_name] = region
            moved += 1
        elif placed[cell_name] == "free" and mode == "lanes":
            placed[cell_name] = region
            joined += 1
print(f"floorplan: {split} slice groups spanned two regions, {moved} cells moved to the group's region")

# A free cell packed with a constrained one joins its region, because the
# legaliser places such a group as a whole
if mode == "lanes":
    print(f"floorplan: {joined} free cells joined the region of their slice group")

# Count the cells of every region
cells = collections.defaultdict(collections.Counter)
for cell_name, region in placed.items():
    cells[region][ctx.cells[cell_name].type] += 1
for region in sorted(set(placed.values()) - set(regions) - {"free"}):
    failures.append(f"{sum(cells[region].values())} cells belong to {region}, which the table lacks")
if unmatched:
    print(f"floorplan: WARNING {len(unmatched)} fabric cells match no unit and go to {fallback_region}")
    for cell_name in sorted(unmatched)[:50]:
        print(f"floorplan: unassigned {cell_name}")

# Print the sizing table
header = "".join(f"{short_names[bel_type]:>18}" for bel_type in fabric_types)
print(f"floorplan: {'region':<14}{header}")
for name in regions:
    growth = upgrade_growth if name in upgrade_regions else 1.0
    row = ""
    for bel_type in fabric_types:
        used, room = cells[name][bel_type], sites[name][bel_type]
        limit = room * (logic_fill_limit if bel_type in ("TRELLIS_COMB", "TRELLIS_FF") else 1.0)
        row += f"{used:>8}/{room:<6}{(100 * used / room if room else 0):>3.0f}%"
        if used * growth > limit:
            failures.append(f"{name} holds {used} {short_names[bel_type]}, x {growth:.2f} above {limit:.0f}")
    print(f"floorplan: {name:<14}{row}")

# Overlapping regions must also hold the cells of every set of them, grown
# by a tenth, in the sites of its union, so that one region's spare is not
# counted again by its neighbour. Report the tightest set of each resource.
if mode == "lanes":
    layers = collections.Counter((names, ctx.getBelType(bel)) for bel, names in holders.items())
    for bel_type in fabric_types:
        fill = logic_fill_limit if bel_type in ("TRELLIS_COMB", "TRELLIS_FF") else 1.0
        tightest = (0.0, None, 0, 0)
        for size in range(1, len(regions) + 1):
            for group in itertools.combinations(regions, size):
                used = sum(cells[name][bel_type] for name in group)
                room = sum(count for (names, kind), count in layers.items()
                           if kind == bel_type and set(names) & set(group))
                if not used:
                    continue
                need = used * upgrade_growth / (room * fill) if room else float("inf")
                tightest = max(tightest, (need, group, used, room))
                if size > 1 and need > 1:
                    failures.append(f"{'+'.join(group)} hold {used} {short_names[bel_type]},"
                                    f" x {upgrade_growth:.2f} above {room * fill:.0f}")
        need, group, used, room = tightest
        if group:
            print(f"floorplan: tightest {short_names[bel_type]} {'+'.join(group)}: {used} of {room} sites,"
                  f" {100 * need:.0f} % of the limit after growth")

# Stop before placement rather than let the legaliser search for sites
# that do not exist
if failures:
    for failure in failures:
        print(f"floorplan: FAIL {failure}")
    raise RuntimeError(f"floorplan: {len(failures)} faults in the region table")
if mode == "units":
    print(f"floorplan: {len(regions)} disjoint regions within their sites,"
          f" {upgrade_growth:.2f} x for {', '.join(sorted(upgrade_regions))}")
else:
    print(f"floorplan: {len(regions)} regions, every set of them within its sites at {upgrade_growth:.2f} x")
free_count = sum(1 for region in placed.values() if region == "free")
print(f"floorplan: {len(placed) - free_count} fabric cells constrained, {free_count} free")

# Write the regions and the region of every constrained cell for the check
# after routing
if os.environ.get("FLOORPLAN_OUT"):
    with open(os.path.join(os.environ["FLOORPLAN_OUT"], "floorplan_regions.txt"), "w") as handle:
        json.dump(regions, handle, indent=1)
    with open(os.path.join(os.environ["FLOORPLAN_OUT"], "floorplan_cells.csv"), "w") as handle:
        handle.write("cell,region\n")
        for cell_name, region in sorted(placed.items()):
            if region != "free":
                handle.write(f"{cell_name},{region}\n")

# Build each region from its first rectangle, add the sites of the others,
# and constrain the cells
for name, rectangles in regions.items():
    x0, y0, x1, y1 = rectangles[0]
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
for bel, names in holders.items():
    location = ctx.getBelLocation(bel)
    for name in names:
        x0, y0, x1, y1 = regions[name][0]
        if not (x0 <= location.x <= x1 and y0 <= location.y <= y1):
            ctx.addBelToRegion(name, bel)
for cell_name, region in placed.items():
    if region != "free":
        ctx.constrainCellToRegion(cell_name, region)

# Fix every EBR and MULT18 of a region on a contiguous run of its sites,
# centred in the region. The static placer treats placed cells as fixed
# anchors, so the logic around them is pulled into its region from the
# first solve; its solver knows nothing of regions otherwise.
for kind in ("DP16KD", "MULT18X18D") if mode == "units" else ():
    for name in regions:
        members = sorted(cell_name for cell_name, region in placed.items()
                         if region == name and ctx.cells[cell_name].type == kind)
        if not members:
            continue
        free_sites = [bel for bel, region in owner.items() if region == name and ctx.getBelType(bel) == kind]
        free_sites.sort(key=lambda bel: (ctx.getBelLocation(bel).y, ctx.getBelLocation(bel).x, ctx.getBelLocation(bel).z))
        start = (len(free_sites) - len(members)) // 2
        for cell_name, bel in zip(members, free_sites[start:]):
            ctx.bindBel(bel, ctx.cells[cell_name], STRENGTH_USER)
        print(f"floorplan: {name} {short_names[kind]} fixed on sites {start + 1} to {start + len(members)} of {len(free_sites)}")

# Lanes mode: fix every EBR and MULT18 of a region on the site that the free
# placement gave it, or on the nearest free site of its region where that
# site lies outside. The refinement swaps a free cell with a constrained one
# without testing the region of the latter, and an EBR or MULT18 carried
# onto a row outside its region is then searched for, without end, in a
# window at the region's edge that holds no site of its type (run 19).
if mode == "lanes":
    with open("flow/lane_anchors.csv") as handle:
        anchors = {row["cell"]: (int(row["x"]), int(row["y"]))
                   for row in csv.DictReader(line for line in handle if not line.startswith("#"))}
    hard_types = ("DP16KD", "MULT18X18D")
    site_at = {}
    for bel in holders:
        location = ctx.getBelLocation(bel)
        if ctx.getBelType(bel) in hard_types:
            site_at[(ctx.getBelType(bel), location.x, location.y)] = bel
    hard_cells = sorted(cell_name for cell_name, region in placed.items()
                        if region != "free" and ctx.cells[cell_name].type in hard_types)

    # Take the free placement's site where it lies in the cell's own region
    taken = set()
    later = []
    for cell_name in hard_cells:
        kind = ctx.cells[cell_name].type
        bel = site_at.get((kind, *anchors.get(cell_name, (-1, -1))))
        if bel is None or placed[cell_name] not in holders[bel] or bel in taken or not ctx.checkBelAvail(bel):
            later.append(cell_name)
            continue
        ctx.bindBel(bel, ctx.cells[cell_name], STRENGTH_USER)
        taken.add(bel)

    # Put the others on the nearest free site of their region
    for cell_name in later:
        kind = ctx.cells[cell_name].type
        x0, y0, x1, y1 = regions[placed[cell_name]][0]
        x, y = anchors.get(cell_name, ((x0 + x1) // 2, (y0 + y1) // 2))
        choices = [bel for bel, names in holders.items()
                   if placed[cell_name] in names and ctx.getBelType(bel) == kind
                   and bel not in taken and ctx.checkBelAvail(bel)]
        if not choices:
            raise RuntimeError(f"floorplan: no free {short_names[kind]} site in {placed[cell_name]} for {cell_name}")
        bel = min(choices, key=lambda bel: (abs(ctx.getBelLocation(bel).x - x) + abs(ctx.getBelLocation(bel).y - y),
                                            ctx.getBelLocation(bel).y, ctx.getBelLocation(bel).x))
        ctx.bindBel(bel, ctx.cells[cell_name], STRENGTH_USER)
        taken.add(bel)
    print(f"floorplan: {len(hard_cells) - len(later)} EBR and MULT18 fixed on their free-placement sites,"
          f" {len(later)} on the nearest free site of their region")
