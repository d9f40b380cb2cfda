#!/usr/bin/env python3
import json
import sys

# A flop behind an integrated clock gate takes the gate's latched enable as a clock enable, which is exact when every
# input changes only on the rising edge. Gates behind gates are followed up to the root clock.
GATE = "ICGx1_ASAP7_75t_R"
FLOPS = ("$dff", "$dffe")


def fail(message):
    print(f"clock_enables: {message}", file=sys.stderr)
    sys.exit(1)


def binary(value, width=32):
    return format(value, f"0{width}b")


def main():
    if len(sys.argv) != 3:
        fail("usage: clock_enables.py IN.json OUT.json")
    design = json.load(open(sys.argv[1]))
    if len(design["modules"]) != 1 + sum(1 for name in design["modules"] if name == GATE):
        fail("expected one flattened module beside the gate's blackbox")
    top_name = next(name for name in design["modules"] if name != GATE)
    module = design["modules"][top_name]
    cells = module["cells"]

    used = [bit for cell in cells.values() for bits in cell["connections"].values() for bit in bits]
    used += [bit for net in module["netnames"].values() for bit in net["bits"]]
    used += [bit for port in module["ports"].values() for bit in port["bits"]]
    next_bit = 1 + max(bit for bit in used if isinstance(bit, int))

    def new_bit():
        nonlocal next_bit
        next_bit += 1
        return next_bit - 1

    def add_cell(kind, a, b):
        y = new_bit()
        cells[f"$clock_enables${len(cells)}"] = {
            "hide_name": 1, "type": kind,
            "parameters": {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(1),
                           "B_WIDTH": binary(1), "Y_WIDTH": binary(1)},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [a], "B": [b], "Y": [y]},
        }
        return y

    # GATES
    gates = {name: cell for name, cell in cells.items() if cell["type"] == GATE}
    by_output = {}
    for name, cell in gates.items():
        [gated] = cell["connections"]["GCLK"]
        by_output[gated] = cell

    resolved = {}

    def resolve(gated, depth=0):
        if gated in resolved:
            return resolved[gated]
        if depth > len(gates):
            fail("clock gates form a loop")
        cell = by_output[gated]
        [clock] = cell["connections"]["CLK"]
        [enable] = cell["connections"]["ENA"]
        [test] = cell["connections"]["SE"]
        enable = add_cell("$or", enable, test)
        if clock in by_output:
            upper_clock, upper_enable = resolve(clock, depth + 1)
            clock, enable = upper_clock, add_cell("$and", upper_enable, enable)
        resolved[gated] = (clock, enable)
        return clock, enable

    # FLOPS
    converted = 0
    for name, cell in list(cells.items()):
        if cell["type"] == GATE:
            continue
        clock_bits = cell["connections"].get("CLK", [])
        if not any(bit in by_output for bit in clock_bits):
            continue
        if cell["type"] not in FLOPS:
            fail(f"{cell['type']} {name} is clocked by a gate")
        [gated] = clock_bits
        clock, enable = resolve(gated)
        parameters = cell["parameters"]
        if cell["type"] == "$dffe":
            polarity = int(parameters["EN_POLARITY"], 2)
            own = cell["connections"]["EN"][0]
            if not polarity:
                own = add_cell("$xor", own, "1")
            enable = add_cell("$and", enable, own)
        if not int(parameters["CLK_POLARITY"], 2):
            fail(f"{name} is clocked on the falling edge")
        cell["type"] = "$dffe"
        parameters["EN_POLARITY"] = binary(1)
        cell["connections"]["CLK"] = [clock]
        cell["connections"]["EN"] = [enable]
        cell["port_directions"] = {"CLK": "input", "EN": "input", "D": "input", "Q": "output"}
        converted += 1

    # Nothing else may use a gated clock once the gates are gone
    for name in gates:
        del cells[name]
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if port != "CLK" and any(bit in by_output for bit in bits):
                fail(f"gated clock reaches {name} port {port}")
    for name, net in module["netnames"].items():
        if any(bit in by_output for bit in net["bits"]) and name in module["ports"]:
            fail(f"gated clock leaves through port {name}")

    json.dump(design, open(sys.argv[2], "w"), indent=1)
    print(f"clock_enables: {len(gates)} gates, {converted} flops moved to clock enables")


if __name__ == "__main__":
    main()
