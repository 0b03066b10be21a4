# nextpnr post-route hook: write the clock net and source line of every clocked cell
import json
import os

CLOCK_PINS = {"CLK", "CLKA", "CLKB", "WCK", "ECLK", "CLKI"}

clocks = {}
for name, cell in ctx.cells:
    pins = {}
    for pin, port in cell.ports:
        if pin in CLOCK_PINS and port.net is not None:
            pins[pin] = port.net.name
    if pins:
        clocks[name] = {"type": cell.type, "pins": pins}
        # The crossing check finds a crossing's own registers by their
        # source, because Yosys may name a flop after the net it drives
        if "src" in cell.attrs:
            clocks[name]["src"] = str(cell.attrs["src"])

with open(os.environ["CLOCK_MAP"], "w") as handle:
    json.dump(clocks, handle, indent=1, sort_keys=True)
print(f"export_clocks: {len(clocks)} clocked cells written to {os.environ['CLOCK_MAP']}")
