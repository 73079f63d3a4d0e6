"""Lists the flip-flops that merging would join: in each module of the design that scripts/twin_registers.tcl
writes, the flip-flops whose type, parameters and input connections are the same. Prints one group a line, module
first, and exits 1 when the file holds no module with flip-flops.

usage: python3 scripts/twin_registers.py build/twins.json
"""
import collections
import json
import sys


def bit_names(module):
    names = {}
    for name, net in module["netnames"].items():
        if name.startswith("$"):
            continue
        bits = net["bits"]
        for index, bit in enumerate(bits):
            names.setdefault(bit, f"{name}[{index}]" if len(bits) > 1 else name)
    return names


def groups(module):
    names = bit_names(module)
    found = collections.defaultdict(list)
    for cell in module["cells"].values():
        if "dff" not in cell["type"].lower():
            continue
        directions = cell["port_directions"]
        inputs = tuple((port, tuple(map(str, bits))) for port, bits in sorted(cell["connections"].items())
                       if directions[port] == "input")
        key = (cell["type"], json.dumps(cell.get("parameters", {}), sort_keys=True), inputs)
        outputs = [names.get(bit, str(bit)) for port, bits in sorted(cell["connections"].items())
                   if directions[port] == "output" for bit in bits]
        found[key].append(" ".join(outputs))
    return found


def main(path):
    design = json.load(open(path))
    flops = 0
    for name, module in sorted(design["modules"].items()):
        if module.get("attributes", {}).get("blackbox"):
            continue
        found = groups(module)
        flops += sum(len(members) for members in found.values())
        for members in found.values():
            if len(members) > 1:
                print(name.split("$")[0], " ".join(sorted(members)))
    if flops == 0:
        print("no flip-flop in any module", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
