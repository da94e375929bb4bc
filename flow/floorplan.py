# Floorplan for nextpnr-ecp5 (--pre-place): output stage by the DAC banks, link by its banks
import re

# Regions in tile coordinates, x0 y0 x1 y1 inclusive. The DAC pins sit in
# column 0 from row 11 to row 80, the link pins in column 126 from row 14 to
# row 71.
REGIONS = {
    "dac_banks": (1, 6, 34, 88),
    "link_banks": (96, 6, 125, 80),
}

# Cells by hierarchy, and every flip-flop on the DAC slow clock wherever it is
MEMBERS = {
    "dac_banks": [r"output_stage\.", r"clocks\.dac_slow_reset\."],
    "link_banks": [r"link_in\.", r"link_out\."],
}
CLOCKS = {"dac_banks": "dac_slow_clk"}

# Placed cells only, never the I/O and clock cells that the LPF or the packer fix
PLACED_TYPES = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B"}
FILL_LIMIT = 0.7


def in_region(loc, box):
    return box[0] <= loc.x <= box[2] and box[1] <= loc.y <= box[3]


def clock_of(cell):
    port = cell.ports["CLK"] if "CLK" in cell.ports else None
    return port.net.name if port is not None and port.net is not None else ""


sites = {name: {} for name in REGIONS}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind not in PLACED_TYPES:
        continue
    loc = ctx.getBelLocation(bel)
    for name, box in REGIONS.items():
        if in_region(loc, box):
            sites[name][kind] = sites[name].get(kind, 0) + 1

members = {name: [] for name in REGIONS}
for cell_name, cell in ctx.cells:
    if cell.type not in PLACED_TYPES:
        continue
    for name in REGIONS:
        by_name = any(re.match(pattern, cell_name) for pattern in MEMBERS[name])
        by_clock = cell.type == "TRELLIS_FF" and CLOCKS.get(name, "\0") in clock_of(cell)
        if by_name or by_clock:
            members[name].append((cell_name, cell.type))
            break

# A region that catches nothing or is filled past the limit stops the run
for name, box in REGIONS.items():
    if not members[name]:
        raise RuntimeError(f"floorplan: region {name} holds no cell")
    counts = {}
    for _, kind in members[name]:
        counts[kind] = counts.get(kind, 0) + 1
    for kind, count in sorted(counts.items()):
        available = sites[name].get(kind, 0)
        if count > FILL_LIMIT * available:
            raise RuntimeError(f"floorplan: region {name} needs {count} {kind} of {available}")
        print(f"floorplan: {name} {kind} {count} of {available}")

    ctx.createRectangularRegion(name, *box)
    for cell_name, _ in members[name]:
        ctx.constrainCellToRegion(cell_name, name)
