# Pre-place floorplan for nextpnr-ecp5: block RAM anchors per unit, SDRAM PHY region

# Region constraints on the lanes or the header unit keep the static placer's
# legaliser busy for more than 40 minutes at this fill level, so we bind each
# unit's block RAMs instead. The static placer keeps pre-placed cells fixed
# while it solves, which pulls every lane into its own tile, and the annealer
# may still move the RAMs afterwards.

import re
from collections import Counter, defaultdict

LANE_COLUMNS = 3
LANE_ROWS = 2
LANE_OVERLAP_X = 4
LANE_OVERLAP_Y = 3
HEADER_SPARE = 0.3
SDRAM_SPARE = 0.6
PHY_COLUMNS = 9
MIN_SPARE = 0.15

UNITS = [
    (re.compile(r"^lanes\[(\d+)\]\."), "lane"),
    (re.compile(r"^header\."), "header"),
    (re.compile(r"^sdram\.phy\."), "sdram_phy"),
    (re.compile(r"^sdram\."), "sdram"),
]
PLACED_TYPES = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"}


def unit_of(name):
    for pattern, unit in UNITS:
        match = pattern.match(name)
        if match:
            return f"lane{match.group(1)}" if unit == "lane" else unit
    return None


# device grid
comb_at = Counter()
bram_at = Counter()
bels_at = defaultdict(list)
for bel in ctx.getBels():
    kind = str(ctx.getBelType(bel))
    loc = ctx.getBelLocation(bel)
    bels_at[(loc.x, loc.y)].append(bel)
    if kind == "TRELLIS_COMB":
        comb_at[(loc.x, loc.y)] += 1
    elif kind == "DP16KD":
        bram_at[(loc.x, loc.y)] += 1

x_min = min(x for x, _ in comb_at)
x_max = max(x for x, _ in comb_at)
y_min = min(y for _, y in comb_at)
y_max = max(y for _, y in comb_at)


def tiles(box, holes=()):
    x0, y0, x1, y1 = box
    return {(x, y) for x in range(x0, x1 + 1) for y in range(y0, y1 + 1)
            if not any(h[0] <= x <= h[2] and h[1] <= y <= h[3] for h in holes)}


def capacity(area):
    return sum(comb_at[tile] for tile in area), sum(bram_at[tile] for tile in area)


# cells per unit
unit_cells = defaultdict(list)
for name, cell in ctx.cells:
    if str(cell.type) in PLACED_TYPES:
        unit_cells[unit_of(name)].append(name)


def count(unit, kind):
    return sum(1 for name in unit_cells[unit] if str(ctx.cells[name].type) == kind)


def anchor(unit, area):
    sites = [bel for tile in area for bel in bels_at.get(tile, ())
             if str(ctx.getBelType(bel)) == "DP16KD" and ctx.checkBelAvail(bel)]
    middle_x = sum(x for x, _ in area) / len(area)
    middle_y = sum(y for _, y in area) / len(area)
    sites.sort(key=lambda bel: abs(ctx.getBelLocation(bel).x - middle_x)
               + abs(ctx.getBelLocation(bel).y - middle_y))
    memories = sorted(name for name in unit_cells[unit] if str(ctx.cells[name].type) == "DP16KD")
    for name, bel in zip(memories, sites):
        ctx.bindBel(bel, ctx.cells[name], STRENGTH_WEAK)


def check(unit, box, area):
    comb, bram = capacity(area)
    need_comb, need_bram = count(unit, "TRELLIS_COMB"), count(unit, "DP16KD")
    print(f"floorplan: {unit} X{box[0]}-{box[2]} Y{box[1]}-{box[3]}: "
          f"{need_comb} of {comb} logic cells, {need_bram} of {bram} DP16KD")
    if need_comb > comb / (1 + MIN_SPARE) or need_bram > bram / (1 + MIN_SPARE):
        raise RuntimeError(f"floorplan: {unit} has less than {MIN_SPARE:.0%} spare")


# lane grid, rows split where the logic capacity halves
lanes = sorted((unit for unit in unit_cells if unit and unit.startswith("lane")),
               key=lambda unit: int(unit[4:]))
column_edges = [x_min + round(i * (x_max - x_min + 1) / LANE_COLUMNS) for i in range(LANE_COLUMNS + 1)]
total_comb = sum(comb_at.values())
running = 0
row_edges = [y_min]
for y in range(y_min, y_max + 1):
    running += sum(n for (_, row), n in comb_at.items() if row == y)
    if len(row_edges) < LANE_ROWS and running >= total_comb * len(row_edges) / LANE_ROWS:
        row_edges.append(y + 1)
row_edges.append(y_max + 1)

# header unit in a square at the device centre
need_comb = count("header", "TRELLIS_COMB") * (1 + HEADER_SPARE)
need_bram = count("header", "DP16KD") * (1 + HEADER_SPARE)
centre_x = (x_min + x_max) // 2
centre_y = row_edges[1]
half = 4
while True:
    header_box = (centre_x - half, centre_y - half, centre_x + half, centre_y + half)
    comb, bram = capacity(tiles(header_box))
    if comb >= need_comb and bram >= need_bram:
        break
    half += 1
check("header", header_box, tiles(header_box))
anchor("header", tiles(header_box))

# lanes left to right along the top and back along the bottom, so that
# neighbours in the row-store chain share an edge
for index, unit in enumerate(lanes):
    row = index // LANE_COLUMNS
    column = index % LANE_COLUMNS if row % 2 == 0 else LANE_COLUMNS - 1 - index % LANE_COLUMNS
    box = (max(x_min, column_edges[column] - LANE_OVERLAP_X),
           max(y_min, row_edges[row] - LANE_OVERLAP_Y),
           min(x_max, column_edges[column + 1] - 1 + LANE_OVERLAP_X),
           min(y_max, row_edges[row + 1] - 1 + LANE_OVERLAP_Y))
    area = tiles(box, [header_box])
    check(unit, box, area)
    anchor(unit, area)

# SDRAM PHY and its reset copy next to the pads
# The reset copy drives the LSR of every SDRAM output register, and the
# placer left it 110 columns away without this region. It holds two cells,
# so the legaliser is not slowed down.
pad_rows = []
for name, cell in ctx.cells:
    if name.startswith("sdram") and str(cell.type) == "TRELLIS_IO":
        bel = re.match(r"X(\d+)/Y(\d+)/", str(cell.attrs["BEL"]))
        pad_rows.append(int(bel.group(2)))
phy_box = (x_max - PHY_COLUMNS + 1, max(y_min, min(pad_rows) - 2), x_max, min(y_max, max(pad_rows) + 2))
check("sdram_phy", phy_box, tiles(phy_box))
ctx.createRectangularRegion("sdram_phy", *phy_box)
for name in unit_cells["sdram_phy"]:
    ctx.constrainCellToRegion(name, "sdram_phy")

# SDRAM controller core in a square at the pads' mean height
need_comb = count("sdram", "TRELLIS_COMB") * (1 + SDRAM_SPARE)
need_bram = count("sdram", "DP16KD") * (1 + SDRAM_SPARE)
centre_y = sum(pad_rows) // len(pad_rows)
size = 8
while True:
    core_box = (x_max - size + 1, centre_y - size // 2, x_max, centre_y + size // 2)
    comb, bram = capacity(tiles(core_box))
    if comb >= need_comb and bram >= need_bram:
        break
    size += 1
check("sdram", core_box, tiles(core_box))
anchor("sdram", tiles(core_box))
