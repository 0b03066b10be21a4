# nextpnr-ecp5 --pre-place hook: floorplan of the hub
import os
import re

# The crate ports' pins sit on the left and right edges, rows 26 to 65.
# Left to itself the placer spreads the merge engine across the full width,
# into the columns beside banks 6 and 7, and pushes the left ports towards
# the corners and the middle, up to 100 tiles from their pins. The units of
# the middle are therefore held to the middle columns and each port to the
# columns of its own side.
#
# The middle starts at column 26, where the left ports leave room. The
# static placer solves without the regions and legalises into them last,
# so with the band starting at 34 every middle cell solved further left was
# pushed to its edge. Columns 36 to 47 were then 85 % full against about
# 70 % elsewhere, router2's congestion peaked there, and router1 did not
# finish two seeds of release 1.1.
MIDDLE_UNITS = ("merge.", "registers.", "timing.", "sequencer.", "history.", "monitor.")
MIDDLE_COLUMNS = (26, 92)
# FLOORPLAN_MIDDLE=first,last moves the middle band for a trial placement
if "FLOORPLAN_MIDDLE" in os.environ:
    MIDDLE_COLUMNS = tuple(int(column) for column in os.environ["FLOORPLAN_MIDDLE"].split(","))
SIDE_COLUMNS = {"left": (2, 45), "right": (81, 124)}
# The upstream port and the parent clock block sit beside bank 2, so they
# are held to the right side with crate ports 4 to 7
RIGHT_UNITS = ("upstream.", "parent.")
HEIGHT = 95

# The static placer ignores regions until its last legalisation, which then
# searches outward from each cell's solved position without bound. That
# finishes only while the held cells already lie mostly inside their
# regions, which is why the regions are whole-height bands rather than a
# box per port beside its bank.
REGION_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")
PORT = re.compile(r"g_crate\[(\d+)\]\.port\.")

# Port of every cell
# Carry chain cells that the packer adds are named $nextpnr_CCU2C_<n>. A
# chain is found through its carry nets and given the port that most of
# the cells around it belong to, so that no chain straddles two regions.
port_of = {}
chain_parent = {}


def chain_root(name):
    while chain_parent.get(name, name) != name:
        name = chain_parent[name]
    return name


for name, cell in ctx.cells:
    match = PORT.match(name)
    if match:
        port_of[name] = int(match.group(1))
    if cell.type == "TRELLIS_COMB" and "FCI" in cell.ports:
        carry = cell.ports["FCI"].net
        if carry is not None and carry.driver.cell is not None:
            root, other = chain_root(name), chain_root(carry.driver.cell.name)
            if root != other:
                chain_parent[root] = other

# Votes come from nets of up to 64 users, which leaves out clocks and
# resets. The binding raises RuntimeError for the empty slots that removed
# users leave in a net's user list, and iterating over it fails outright.
votes = {}
for net_name, net in ctx.nets:
    if net.driver.cell is None or len(net.users) > 64:
        continue
    members = [net.driver.cell.name]
    for index in range(len(net.users)):
        try:
            members.append(net.users[index].cell.name)
        except RuntimeError:
            pass
    known = [port_of[member] for member in members if member in port_of]
    for member in members:
        if known and (member in chain_parent or member.startswith("$nextpnr")):
            tally = votes.setdefault(chain_root(member), {})
            for port in known:
                tally[port] = tally.get(port, 0) + 1

for name, cell in ctx.cells:
    if name in chain_parent or name.startswith("$nextpnr"):
        tally = votes.get(chain_root(name))
        if tally:
            port_of[name] = max(tally, key=tally.get)

# Regions
ctx.createRectangularRegion("middle", MIDDLE_COLUMNS[0], 0, MIDDLE_COLUMNS[1], HEIGHT - 1)
for side, (first, last) in SIDE_COLUMNS.items():
    ctx.createRectangularRegion(side, first, 0, last, HEIGHT - 1)

held = {"middle": 0, "left": 0, "right": 0}
for name, cell in ctx.cells:
    if cell.type not in REGION_TYPES:
        continue
    if name.startswith(MIDDLE_UNITS):
        region = "middle"
    elif name.startswith(RIGHT_UNITS):
        region = "right"
    elif name in port_of:
        region = "left" if port_of[name] < 4 else "right"
    else:
        continue
    ctx.constrainCellToRegion(name, region)
    held[region] += 1
for region, count in held.items():
    if count == 0:
        raise SystemExit("floorplan: no cell found for the %s region" % region)
print("floorplan: cells held to the middle %d, left %d, right %d" % (
    held["middle"], held["left"], held["right"]))

# Detector flops
# Each line of the list names a launching flop, the flops that sample it and
# a logic tile. All of them are held to that tile and the one to its right,
# so that every crossing is a route to the same or the neighbouring tile.
# Each held flop needs a slice of those two tiles that no other control set
# has taken, so a group on several clocks in a crowded area can stall the
# legaliser. A BEL attribute would avoid that, but nextpnr 0.11 stops with
# an assertion in the annealing refinement when flops are fixed that way.
detectors = os.environ.get("DETECTOR_LIST", "constraints/detectors.txt")
bels = set()
for bel in ctx.getBels():
    bels.add(bel)
flops = {}
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_FF":
        flops.setdefault(re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", name), []).append(name)

with open(detectors) as handle:
    for number, line in enumerate(handle, 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        where = "%s:%d" % (detectors, number)
        tile = re.fullmatch(r"X(\d+)/Y(\d+)", words[-1])
        if len(words) < 3 or tile is None:
            raise SystemExit("floorplan: %s: expected 'launch sampler... X<n>/Y<n>'" % where)
        x, y = int(tile.group(1)), int(tile.group(2))
        for column in (x, x + 1):
            if "X%d/Y%d/SLICEA.FF0" % (column, y) not in bels:
                raise SystemExit("floorplan: %s: X%d/Y%d is not a logic tile" % (where, column, y))
        region = "detector%d" % number
        ctx.createRectangularRegion(region, x, y, x + 1, y)
        for register in words[:-1]:
            cells = flops.get(register, [])
            if len(cells) != 1:
                raise SystemExit("floorplan: %s: '%s' names %d flops, not one" % (where, register, len(cells)))
            ctx.constrainCellToRegion(cells[0], region)
        print("floorplan: %s held to X%d/Y%d and X%d/Y%d" % (", ".join(words[:-1]), x, y, x + 1, y))
