# Floorplan for nextpnr-ecp5, run with --pre-place
# Each crate port is kept beside its own pins, four on each side of the die,
# and everything else is left to the placer, which puts the merge engine
# between them. Without this the placer pulls the ports into one central
# blob, which left port logic 100 columns from its gearboxes and congested
# the middle of the die.

import re

# Crate pins sit at rows 26, 38, 50 and 62 on each side (Pin and bank plan).
# Each port region holds about 830 tiles, so a port of about 3,300 flops
# fills it to about 55 % once the block RAM rows are taken out.
PORT_ROWS = [(12, 30), (30, 48), (48, 66), (66, 84)]
LEFT = (1, 46)
RIGHT = (80, 125)

regions = {}


def region(name, x0, y0, x1, y1):
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    regions[name] = (x0, y0, x1, y1)
    return name


for crate in range(8):
    side = LEFT if crate < 4 else RIGHT
    rows = PORT_ROWS[crate % 4]
    region("crate%d" % crate, side[0], rows[0], side[1], rows[1])

def target_of(name):
    match = re.match(r"g_crate\[(\d)\]\.", name)
    if match:
        return "crate" + match.group(1)
    return None


# Carry chains
# A chain is placed as one cluster from its first cell, which the packer
# renames, so every cell of a chain gets the region of its named members.
chain_next = {}
chain_previous = set()
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_COMB":
        continue
    for port_name, port in cell.ports:
        if port_name == "FCO" and port.net is not None:
            for user in port.net.users:
                if user.port == "FCI":
                    chain_next[name] = user.cell.name
                    chain_previous.add(user.cell.name)

chain_target = {}
for start in chain_next:
    if start in chain_previous:
        continue
    members = [start]
    while members[-1] in chain_next:
        members.append(chain_next[members[-1]])
    targets = {target_of(member) for member in members} - {None}
    target = targets.pop() if len(targets) == 1 else None
    for member in members:
        chain_target[member] = target

counts = {name: 0 for name in regions}
for name, cell in ctx.cells:
    target = chain_target[name] if name in chain_target else target_of(name)
    if target is None:
        continue
    if cell.type in ("TRELLIS_IO", "DCCA", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS",
                     "TRELLIS_ECLKBUF", "DP16KD") or "IOLOGIC" in cell.type:
        continue
    ctx.constrainCellToRegion(name, target)
    counts[target] += 1

for name in sorted(counts):
    x0, y0, x1, y1 = regions[name]
    print("floorplan: %-7s %6d cells in x %d..%d, y %d..%d" % (name, counts[name], x0, x1, y0, y1))
