#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gate_model.py
# Clock gates rewritten as load enables in a netlist
# -----------------------------------------------------------------------------
import argparse
import json
import sys

GATE = "nse_clock_gate"

# Flops without an enable and the type that adds one. A gated sync reset
# only acts on an open edge, so $sdff becomes $sdffce.
ADD_ENABLE = {
    "$dff": "$dffe",
    "$adff": "$adffe",
    "$sdff": "$sdffce",
    "$aldff": "$aldffe",
    "$dffsr": "$dffsre",
}
HAS_ENABLE = {"$dffe", "$adffe", "$sdffe", "$sdffce", "$aldffe", "$dffsre"}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}


class ModelError(Exception):
    pass


def cut_boxes(module, new_bits):
    """Black boxes leave the netlist: their outputs become inputs and their
    inputs outputs, named instance.pin, so that both sides share them."""
    boxes = [n for n, c in module["cells"].items() if not c["type"].startswith("$") and c["type"] != GATE]
    for name in boxes:
        cell = module["cells"].pop(name)
        for pin, bits in cell["connections"].items():
            direction = cell.get("port_directions", {}).get(pin)
            if direction == "input":
                module["ports"][f"{name}.{pin}"] = {"direction": "output", "bits": list(bits)}
            elif direction == "output":
                fresh = new_bits(len(bits))
                module["ports"][f"{name}.{pin}"] = {"direction": "input", "bits": fresh}
                # The box drove these bits, now the new input does
                for other in module["cells"].values():
                    for other_pin, other_bits in other["connections"].items():
                        other["connections"][other_pin] = [fresh[bits.index(b)] if b in bits else b
                                                           for b in other_bits]
                for port in module["ports"].values():
                    if port["direction"] == "output":
                        port["bits"] = [fresh[bits.index(b)] if b in bits else b for b in port["bits"]]
            else:
                raise ModelError(f"black box {name} has no direction for {pin}")
    return len(boxes)


def rewrite(module, tie, cut=False):
    next_bit = 1 + max(
        [b for net in module["netnames"].values() for b in net["bits"] if isinstance(b, int)]
        + [b for cell in module["cells"].values() for bits in cell["connections"].values()
           for b in bits if isinstance(b, int)])

    def new_bits(width):
        nonlocal next_bit
        bits = list(range(next_bit, next_bit + width))
        next_bit += width
        return bits

    def add_cell(name, kind, params, connections, directions):
        module["cells"][name] = {
            "hide_name": 1, "type": kind, "parameters": params, "attributes": {},
            "port_directions": directions, "connections": connections,
        }

    def binary(kind, name, a, b):
        y = new_bits(1)
        params = {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1}
        add_cell(name, kind, params, {"A": a, "B": b, "Y": y},
                 {"A": "input", "B": "input", "Y": "output"})
        return y

    boxes = cut_boxes(module, new_bits) if cut else 0

    # Tied ports become constants
    for port_name, value in tie.items():
        port = module["ports"].pop(port_name, None)
        if port is None:
            continue
        if port["direction"] != "input":
            raise ModelError(f"tied port {port_name} is not an input")
        constant = {bit: value for bit in port["bits"]}
        for cell in module["cells"].values():
            for pin, bits in cell["connections"].items():
                cell["connections"][pin] = [constant.get(b, b) for b in bits]
        for other in module["ports"].values():
            other["bits"] = [constant.get(b, b) for b in other["bits"]]
        module["netnames"].pop(port_name, None)

    # Gate outputs
    gates = {}
    for name, cell in module["cells"].items():
        if cell["type"] != GATE:
            continue
        pins = cell["connections"]
        for pin in ("clk", "enable", "test_enable", "gated_clk"):
            if len(pins.get(pin, [])) != 1:
                raise ModelError(f"gate {name} has no single-bit {pin}")
        gates[pins["gated_clk"][0]] = name

    for name, cell in module["cells"].items():
        if cell["type"] == GATE and cell["connections"]["clk"][0] in gates:
            raise ModelError(f"gate {name} is clocked by another gate")

    # Flops on a gated clock
    rewritten = 0
    for name in list(module["cells"]):
        cell = module["cells"][name]
        pins = cell["connections"]
        if cell["type"] == GATE:
            continue
        gated = [pin for pin, bits in pins.items() for b in bits if b in gates]
        if not gated:
            continue
        if cell["type"] in LATCHES or gated != ["CLK"] or (cell["type"] not in ADD_ENABLE
                                                          and cell["type"] not in HAS_ENABLE):
            raise ModelError(f"{cell['type']} {name} uses a gated clock on {', '.join(gated)}")
        if int(str(cell["parameters"]["CLK_POLARITY"]), 2) != 1:
            raise ModelError(f"{cell['type']} {name} is clocked on the falling edge of a gate")
        gate = module["cells"][gates[pins["CLK"][0]]]["connections"]
        load = binary("$or", f"$gate_model$load${name}", gate["enable"], gate["test_enable"])
        pins["CLK"] = list(gate["clk"])
        if cell["type"] in ADD_ENABLE:
            cell["type"] = ADD_ENABLE[cell["type"]]
            cell["parameters"]["EN_POLARITY"] = "1"
            cell["port_directions"]["EN"] = "input"
            pins["EN"] = load
        else:
            enable = pins["EN"]
            if int(str(cell["parameters"]["EN_POLARITY"]), 2) != 1:
                enable = binary("$xor", f"$gate_model$invert${name}", enable, ["1"])
            pins["EN"] = binary("$and", f"$gate_model$both${name}", enable, load)
            cell["parameters"]["EN_POLARITY"] = "1"
        rewritten += 1

    for name in [n for n, c in module["cells"].items() if c["type"] == GATE]:
        del module["cells"][name]
    return len(gates), rewritten, boxes


def main():
    parser = argparse.ArgumentParser(description="Rewrite clock gates as load enables")
    parser.add_argument("source", help="flattened netlist (yosys JSON)")
    parser.add_argument("target", help="rewritten netlist (yosys JSON)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tie", action="append", default=[], metavar="PORT=0|1",
                        help="input port held at a constant")
    parser.add_argument("--cut-boxes", action="store_true", help="black boxes become ports")
    args = parser.parse_args()

    tie = {}
    for item in args.tie:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            parser.error(f"bad --tie {item}")
        tie[port] = value

    with open(args.source) as handle:
        design = json.load(handle)
    try:
        module = design["modules"][args.top]
        gates, flops, boxes = rewrite(module, tie, args.cut_boxes)
    except KeyError as error:
        print(f"gate_model FAIL no {error} in {args.source}")
        return 1
    except ModelError as error:
        print(f"gate_model FAIL {error}")
        return 1
    design["modules"] = {args.top: module}
    with open(args.target, "w") as handle:
        json.dump(design, handle)
    note = f", {boxes} black boxes cut" if boxes else ""
    print(f"gate_model {args.top}: {gates} gates, {flops} flop cells given a load enable{note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
