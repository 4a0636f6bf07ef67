#!/usr/bin/env python3
# ============================================================================
# prepare.py
# Design and one mutant as two netlist modules
# ============================================================================

import json
import re
import sys

TIED = ("core_clk", "fabric_clk", "scan_en", "test_mode")
RESETS = ("core_rst_n", "fabric_rst_n")


def new_bit(module):
    used = [b for net in module["netnames"].values() for b in net["bits"] if isinstance(b, int)]
    used += [b for cell in module["cells"].values() for bits in cell["connections"].values() for b in bits if isinstance(b, int)]
    return max(used) + 1


def replace_reads(module, bit, value):
    readers = 0
    for cell in module["cells"].values():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input" and bit in bits:
                cell["connections"][pin] = [value if b == bit else b for b in bits]
                readers += 1
    return readers


def add_cell(module, name, cell_type, parameters, connections, directions):
    module["cells"][name] = {
        "hide_name": 0, "type": cell_type, "parameters": parameters, "attributes": {},
        "port_directions": directions, "connections": connections,
    }


def driver(module, bit):
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output" and bit in bits:
                return name, cell
    sys.exit(f"no cell drives bit {bit}")


# --------------------------------------------------------------------------
# Mutation
# --------------------------------------------------------------------------

def mutate(module, net, path, mode):
    match = re.fullmatch(r"(.+?)(?:\[(\d+)\])?", net)
    name, index = match.group(1), int(match.group(2) or 0)
    if name not in module["netnames"]:
        sys.exit(f"no net {name}")
    bit = module["netnames"][name]["bits"][index]
    constant = {"const0": "0", "const1": "1"}.get(mode)

    # A stuck net reaches every reader as the constant
    if path == "-":
        readers = replace_reads(module, bit, constant)
        if readers == 0:
            sys.exit(f"{net} has no reader")
        return f"{net} stuck at {constant} at {readers} readers"

    # Otherwise one input pin, found from the net's driver through cell type
    # and pin pairs ($mux.A.$mux.B is pin B of the mux that drives pin A)
    steps = path.split(".")
    for position in range(0, len(steps), 2):
        cell_type, pin = steps[position], steps[position + 1]
        cell_name, cell = driver(module, bit)
        if cell["type"] != cell_type:
            sys.exit(f"{cell_name} is a {cell['type']}, not a {cell_type}")
        if len(cell["connections"][pin]) != 1:
            sys.exit(f"pin {pin} of {cell_name} is not one bit")
        bit = cell["connections"][pin][0]

    if mode == "inv":
        inverted = new_bit(module)
        add_cell(module, "mutant_inverter", "$not",
                 {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1},
                 {"A": [bit], "Y": [inverted]},
                 {"A": "input", "Y": "output"})
        cell["connections"][pin] = [inverted]
    else:
        cell["connections"][pin] = [constant]
    return f"{net} {path} {mode}"


# --------------------------------------------------------------------------
# Register copy
# --------------------------------------------------------------------------

def follow(module, net, path):
    bit = module["netnames"][net]["bits"][0]
    steps = path.split(".")
    for position in range(0, len(steps), 2):
        cell_name, cell = driver(module, bit)
        if cell["type"] != steps[position]:
            sys.exit(f"{cell_name} is a {cell['type']}, not a {steps[position]}")
        bit = cell["connections"][steps[position + 1]][0]
    return bit


def inside(cell_name, instances):
    plain = cell_name.replace("$flatten\\", "").replace("\\", "")
    return any(plain.startswith(instance + ".") for instance in instances)


# A copy of the named registers loads under another enable, and the listed
# instances read the copy. A chain of such pairs, one instance further each
# time, leads from the design to a mutant of that enable.
def copy_registers(module, nets, enable, instances):
    remap = {}
    for net in nets:
        register = next(name for name, cell in module["cells"].items()
                        if cell["type"] == "$ff" and cell["connections"]["Q"] == module["netnames"][net]["bits"])
        flop = module["cells"][register]
        select_name, select = driver(module, flop["connections"]["D"][0])
        hold = flop["connections"]["Q"]
        if select["type"] != "$mux" or select["connections"]["A"] != hold:
            sys.exit(f"{net} is not loaded through a hold multiplexer")
        first = new_bit(module)
        copy = list(range(first, first + len(hold)))
        loaded = list(range(first + len(hold), first + 2 * len(hold)))
        add_cell(module, f"copy_{net}_select", "$mux", select["parameters"],
                 {"A": copy, "B": select["connections"]["B"], "S": [enable], "Y": loaded},
                 select["port_directions"])
        add_cell(module, f"copy_{net}_flop", "$ff", flop["parameters"],
                 {"D": loaded, "Q": copy}, flop["port_directions"])
        module["netnames"][f"copy_{net}"] = {"hide_name": 0, "bits": copy, "attributes": {}}
        remap.update(zip(hold, copy))

    moved = 0
    for name, cell in module["cells"].items():
        if inside(name, instances):
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input" and set(bits) & remap.keys():
                    cell["connections"][pin] = [remap.get(b, b) for b in bits]
                    moved += 1
    for name, port in module["ports"].items():
        prefixes = [re.sub(r"\W+", "_", instance).strip("_") + "_" for instance in instances]
        if port["direction"] == "output" and any(name.startswith(prefix) for prefix in prefixes):
            if set(port["bits"]) & remap.keys():
                port["bits"] = [remap.get(b, b) for b in port["bits"]]
                module["netnames"][name]["bits"] = port["bits"]
                moved += 1
    if instances and moved == 0:
        sys.exit(f"no reader of {nets} in {instances}")


# --------------------------------------------------------------------------
# Functional mode
# --------------------------------------------------------------------------

design_file, top, case_file, out_file = sys.argv[1:5]
design = json.load(open(design_file))
case = {}
for line in open(case_file):
    if line.split():
        case.setdefault(line.split()[0], []).extend(line.split()[1:])
module = design["modules"][top]

# Cut instance pins become ports with plain names
for old in list(module["ports"]):
    new = re.sub(r"\W+", "_", old).strip("_")
    if new != old:
        module["ports"][new] = module["ports"].pop(old)
        module["netnames"][new] = module["netnames"].pop(old)

# Clocks, scan enable and test mode are tied low. After the clock gates
# became enables, the clock only selects whether the enable is taken.
for name in TIED:
    if name in module["ports"]:
        for bit in module["ports"][name]["bits"]:
            replace_reads(module, bit, "0")
        del module["ports"][name]

# Every reset input is held in the first cycle, which leaves a copy in a
# state that the functional mode can reach.
started = new_bit(module)
add_cell(module, "proof_started_flop", "$ff", {"WIDTH": 1},
         {"D": ["1"], "Q": [started]}, {"D": "input", "Q": "output"})
module["netnames"]["proof_started"] = {"hide_name": 0, "bits": [started], "attributes": {"init": "0"}}
for name in RESETS:
    if name in module["ports"]:
        bit = module["ports"][name]["bits"][0]
        held = new_bit(module)
        replace_reads(module, bit, held)
        add_cell(module, f"proof_{name}_gate", "$and",
                 {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
                 {"A": [bit], "B": [started], "Y": [held]},
                 {"A": "input", "B": "input", "Y": "output"})

# Each SRAM's shared read data needs its compared pins
for port in module["ports"]:
    if port.endswith("_read_word"):
        for pin in ("idle_word", "read_address", "write_enable", "written_word"):
            if port.replace("read_word", pin) not in module["ports"]:
                sys.exit(f"{port} has no {pin} beside it")

gold = json.loads(json.dumps(module))
mutant = json.loads(json.dumps(module))
if "mutation" in case:
    print("mutation:", mutate(mutant, *case["mutation"]))
else:
    enable = follow(module, *case["enable"])
    print("mutation: copy loaded by bit", enable, "read by", case["gold"], "against", case["mutant"])
    copy_registers(gold, case["copy"], enable, case["gold"])
    copy_registers(mutant, case["copy"], enable, case["mutant"])

json.dump({"modules": {"gold": gold, "mutant": mutant}}, open(out_file, "w"))
