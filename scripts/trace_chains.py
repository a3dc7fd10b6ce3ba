#!/usr/bin/env python3
# Scan chain trace

import json
import re
import sys

netlist_json, lengths_file = sys.argv[1], sys.argv[2]
chain_count = 8

# Load the top module
with open(netlist_json) as handle:
    modules = json.load(handle)["modules"]
top = next(name for name, module in modules.items() if module.get("attributes", {}).get("top"))
module = modules[top]
ports = module["ports"]
cells = module["cells"]
print(f"trace: {top}, {len(cells)} cells")

# Map each net bit to the cell output that drives it
drivers = {}
for name, cell in cells.items():
    directions = cell.get("port_directions", {})
    for pin, bits in cell["connections"].items():
        if directions.get(pin) == "output":
            for bit in bits:
                drivers[bit] = (name, pin)

input_ports = {}
for name, port in ports.items():
    if port["direction"] == "input":
        for index, bit in enumerate(port["bits"]):
            input_ports[bit] = f"{name}[{index}]" if len(port["bits"]) > 1 else name

flop_pattern = re.compile(r"sky130_fd_sc_hd__s(e)?df")
buffer_pattern = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)")
inverter_pattern = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp)_")


# Follow one chain back from scan_out to scan_in
# Buffers and inverters between the flops are passed, so hold and repair
# buffers do not break the trace.
def trace(index):
    bit = ports["scan_out"]["bits"][index]
    start = ports["scan_in"]["bits"][index]
    flops = []
    inverted = False
    seen = set()
    while bit != start:
        if isinstance(bit, str):
            return flops, inverted, f"tied to constant {bit}"
        if bit in input_ports:
            return flops, inverted, f"reaches input {input_ports[bit]}"
        if bit in seen:
            return flops, inverted, "loops back on itself"
        seen.add(bit)
        if bit not in drivers:
            return flops, inverted, "undriven net"
        name, pin = drivers[bit]
        kind = cells[name]["type"]
        connections = cells[name]["connections"]
        if flop_pattern.match(kind) and pin in ("Q", "Q_N"):
            flops.append(name)
            inverted ^= pin == "Q_N"
            bit = connections["SCD"][0]
        elif buffer_pattern.match(kind):
            bit = connections["A"][0]
        elif inverter_pattern.match(kind):
            inverted = not inverted
            bit = connections["A"][0]
        else:
            return flops, inverted, f"passes through {name} ({kind}) pin {pin}"
    flops.reverse()
    return flops, inverted, ""


# Trace every chain
broken = 0
on_chain = set()
with open(lengths_file, "w") as output:
    for index in range(chain_count):
        flops, inverted, problem = trace(index)
        on_chain.update(flops)
        if problem:
            broken += 1
            print(f"trace: chain {index} BROKEN after {len(flops)} flops from scan_out[{index}]: {problem}")
            output.write(f"{index} 0 0\n")
            continue
        print(f"trace: chain {index}: {len(flops)} flops{', inverted' if inverted else ''}, "
              f"{flops[0]} to {flops[-1]}")
        output.write(f"{index} {len(flops)} {int(inverted)}\n")

# Count scan flops outside every chain
scan_flops = [name for name, cell in cells.items() if flop_pattern.match(cell["type"])]
other_flops = [name for name, cell in cells.items()
               if re.match(r"sky130_fd_sc_hd__(df|edf|dlx|dlr)", cell["type"])]
off_chain = [name for name in scan_flops if name not in on_chain]
print(f"trace: {len(on_chain)} of {len(scan_flops)} scan flops on a chain, {len(other_flops)} registers without scan")
for name in off_chain[:10]:
    print(f"trace: off every chain: {name}")
sys.exit(1 if broken or off_chain or other_flops else 0)
