# nextpnr pre-route hook for routing a placed design again (--no-pack --no-place).
#
# A placed design read back from JSON carries no clock constraints: nextpnr
# derives the PLL and divider outputs' frequencies while packing and applies
# the LPF's FREQUENCY lines to port nets that packing has since renamed, so
# every clock would be timed against the default 12 MHz and the router would
# spend no effort on it. This hook reads the constraints from the log of the
# run that placed the design (PLACE_LOG) and puts each on the net that now
# carries it: the net of the same name, or the global net whose DCCA the
# constrained net drives. It stops the run when a constraint finds no net or
# when a net that clocks a flop, block RAM or I/O register is left without
# one.
import os
import re

DERIVED = re.compile(r"Derived frequency constraint of ([\d.]+) MHz for net (\S+)")
CONSTRAINED = re.compile(r"constraining clock net '([^']+)' to ([\d.]+) MHz")
CLOCK_PINS = {"CLK", "CLKA", "CLKB", "WCK", "ECLK"}
SUFFIX = "$TRELLIS_IO_IN"


def base(name):
    return name[:-len(SUFFIX)] if name.endswith(SUFFIX) else name


log_path = os.environ.get("PLACE_LOG")
if not log_path:
    raise RuntimeError("route_clocks: PLACE_LOG is not set")
with open(log_path) as handle:
    text = handle.read()

wanted = {}
for match in DERIVED.finditer(text):
    wanted[base(match.group(2))] = float(match.group(1))
for match in CONSTRAINED.finditer(text):
    wanted[base(match.group(1))] = float(match.group(2))
if not wanted:
    raise RuntimeError(f"route_clocks: no clock constraints in {log_path}")

# Each net of the placed design, keyed by the name its constraint was given
# under: its own name, or for a global net the name of its DCCA's input.
targets = {}
for name, net in ctx.nets:
    targets.setdefault(base(name), []).append(name)
    driver = net.driver
    if driver.cell is not None and driver.cell.type == "DCCA":
        source = driver.cell.ports["CLKI"].net
        if source is not None:
            targets.setdefault(base(source.name), []).append(name)

applied = {}
for original, mhz in sorted(wanted.items()):
    nets = targets.get(original)
    if not nets:
        raise RuntimeError(f"route_clocks: constraint on '{original}' matches no net")
    for name in nets:
        if applied.get(name, mhz) != mhz:
            raise RuntimeError(f"route_clocks: '{name}' given {applied[name]} and {mhz} MHz")
        applied[name] = mhz

for name, mhz in sorted(applied.items()):
    ctx.addClock(name, mhz)

missing = set()
for name, cell in ctx.cells:
    for pin, port in cell.ports:
        if pin in CLOCK_PINS and port.net is not None and port.net.name not in applied:
            missing.add(port.net.name)
if missing:
    raise RuntimeError("route_clocks: clock nets without a constraint: " + ", ".join(sorted(missing)))
print(f"route_clocks: {len(applied)} clock nets constrained from {len(wanted)} constraints "
      f"in {log_path}")
