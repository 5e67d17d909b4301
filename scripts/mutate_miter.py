#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# mutate_miter.py : flattened design made ready for a miter
# -----------------------------------------------------------------------------

import argparse
import json
import re
import sys

CLOCK_GATE = "ICGx1_ASAP7_75t_R"
FLOPS = {"$dff"}


def fail(message):
    print(f"mutate_miter.py: {message}", file=sys.stderr)
    sys.exit(1)


def port_name(text):
    return re.sub(r"[^A-Za-z0-9_]", "_", text)


def main():
    parser = argparse.ArgumentParser(description="Prepare one flattened design for a sequential miter.")
    parser.add_argument("design")
    parser.add_argument("output")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--zero", action="append", default=[], help="input held at 0")
    parser.add_argument("--implies", nargs=2, metavar=("NET", "OTHER"),
                        help="keep one output, high when the one-bit NET is 1 and OTHER is 0")
    parser.add_argument("--probe", action="append", default=[],
                        help="net made an output named probe_NET, for invariants over the miter")
    args = parser.parse_args()

    modules = json.load(open(args.design))["modules"]
    tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        fail(f"expected one top module, found {tops}")
    module = modules[tops[0]]
    cells = module["cells"]
    ports = module["ports"]
    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))

    def new_bits(width):
        nonlocal next_bit
        bits = list(range(next_bit, next_bit + width))
        next_bit += width
        return bits

    def add_cell(name, kind, parameters, connections, directions):
        cells[name] = {"hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
                       "port_directions": directions, "connections": connections}

    # Inputs held at 0
    zero = {}
    for name in args.zero:
        if name not in ports or ports[name]["direction"] != "input":
            fail(f"no input {name}")
        zero.update({bit: "0" for bit in ports.pop(name)["bits"]})
    for cell in cells.values():
        cell["connections"] = {pin: [zero.get(bit, bit) for bit in bits] for pin, bits in cell["connections"].items()}
    clock = ports[args.clock]["bits"]

    # Registers behind a clock gate take the gate's enable as a multiplexer on
    # their data. The gate latches its enable while the clock is low, so the
    # value just before the edge counts, as for a flop enable.
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] != CLOCK_GATE:
            continue
        pins = cell["connections"]
        if pins["CLK"] != clock:
            fail(f"clock gate {name} is not fed by {args.clock}")
        enable = new_bits(1)
        add_cell(f"{name}.enable", "$or", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
                 {"A": pins["ENA"], "B": pins["SE"], "Y": enable},
                 {"A": "input", "B": "input", "Y": "output"})
        gates[pins["GCLK"][0]] = enable
        del cells[name]
    for name, cell in list(cells.items()):
        if cell["type"] in FLOPS:
            clock_bit = cell["connections"]["CLK"][0]
            if clock_bit in gates:
                d = cell["connections"]["D"]
                q = cell["connections"]["Q"]
                held = new_bits(len(d))
                add_cell(f"{name}.hold", "$mux", {"WIDTH": len(d)},
                         {"A": q, "B": d, "S": gates[clock_bit], "Y": held},
                         {"A": "input", "B": "input", "S": "input", "Y": "output"})
                cell["connections"]["D"] = held
                cell["connections"]["CLK"] = clock
            elif [clock_bit] != clock:
                fail(f"register {name} has a clock other than {args.clock}")
        elif not cell["type"].startswith("$") and not cell.get("port_directions"):
            fail(f"cell {name} of type {cell['type']} has no port directions")
        elif cell["type"].startswith("$") and cell["type"] not in FLOPS and any(
                bit in gates for bits in cell["connections"].values() for bit in bits):
            fail(f"cell {name} reads a gated clock")

    # Boxes become ports: their outputs are inputs of the miter, which both
    # designs share, and their inputs are outputs that it compares
    boxes = 0
    for name, cell in list(cells.items()):
        if cell["type"].startswith("$"):
            continue
        for pin, bits in cell["connections"].items():
            direction = "input" if cell["port_directions"][pin] == "output" else "output"
            ports[port_name(f"box_{name}_{pin}")] = {"direction": direction, "bits": bits}
        del cells[name]
        boxes += 1

    # Property instead of the outputs
    if args.implies:
        nets = []
        for net in args.implies:
            if net not in module["netnames"] or len(module["netnames"][net]["bits"]) != 1:
                fail(f"no one-bit net {net}")
            nets += module["netnames"][net]["bits"]
        for name in [name for name, port in ports.items() if port["direction"] == "output"]:
            del ports[name]
        inverted = new_bits(1)
        bad = new_bits(1)
        add_cell("property.not", "$not", {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1},
                 {"A": [nets[1]], "Y": inverted}, {"A": "input", "Y": "output"})
        add_cell("property.and", "$and", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
                 {"A": [nets[0]], "B": inverted, "Y": bad}, {"A": "input", "B": "input", "Y": "output"})
        ports["bad"] = {"direction": "output", "bits": bad}

    # Probes of inner nets
    for net in args.probe:
        if net not in module["netnames"]:
            fail(f"no net {net}")
        ports[port_name(f"probe_{net}")] = {"direction": "output", "bits": module["netnames"][net]["bits"]}

    for name, port in ports.items():
        module["netnames"].setdefault(name, {"hide_name": 0, "bits": port["bits"], "attributes": {}})
    json.dump({"creator": "mutate_miter.py", "modules": {tops[0]: module}}, open(args.output, "w"))
    print(f"{args.output}: {len(gates)} clock gates as enables, {boxes} boxes as ports, "
          f"{len(ports)} ports")


if __name__ == "__main__":
    main()
