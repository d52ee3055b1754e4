import argparse
import itertools
import json
import re
import sys

FLOPS = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffsr": "$dffsre",
         "$dffe": "$dffe", "$adffe": "$adffe", "$aldffe": "$aldffe", "$dffsre": "$dffsre"}
UNSUPPORTED = re.compile(r"^\$(sdff|sdffe|sdffce|dlatch|adlatch|dlatchsr|mem|mem_v2|memwr|memwr_v2|memrd|memrd_v2|"
                         r"ff|_.*)$")


def fail(message):
    sys.exit(f"gate_enable: {message}")


parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--top", required=True)
parser.add_argument("--pair", nargs=2, metavar=("FIRST", "SECOND"))
parser.add_argument("--initial", help="net that is high in the first cycle only")
parser.add_argument("--alone", action="append", default=[], metavar="REGISTER",
                    help="register of one copy that has no partner in the other")
arguments = parser.parse_args()
if (arguments.pair is None) != (arguments.initial is None):
    fail("--pair and --initial go together")

design = json.load(open(arguments.source))
module = design["modules"].get(arguments.top) or fail(f"module {arguments.top} not found")
cells = module["cells"]
nets = module["netnames"]
next_bit = 1 + max([bit for net in nets.values() for bit in net["bits"] if isinstance(bit, int)] + [1])
serial = itertools.count()


def new_bits(width):
    global next_bit
    bits = list(range(next_bit, next_bit + width))
    next_bit += width
    return bits


def add_cell(kind, parameters, ports):
    name = f"$equiv${next(serial)}"
    cells[name] = {
        "hide_name": 1,
        "type": kind,
        "parameters": {key: format(value, "032b") if isinstance(value, int) else value
                       for key, value in parameters.items()},
        "attributes": {},
        "port_directions": {port: direction for port, (direction, _) in ports.items()},
        "connections": {port: bits for port, (_, bits) in ports.items()},
    }
    return name


def gate2(kind, a, b):
    y = new_bits(1)
    add_cell(kind, {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
             {"A": ("input", [a]), "B": ("input", [b]), "Y": ("output", y)})
    return y[0]


def invert(a):
    y = new_bits(1)
    add_cell("$not", {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1}, {"A": ("input", [a]), "Y": ("output", y)})
    return y[0]


# BUFFERS
alias = {}
for cell in cells.values():
    if cell["type"] in ("$buf", "$pos") and len(cell["connections"]["A"]) == len(cell["connections"]["Y"]):
        for a, y in zip(cell["connections"]["A"], cell["connections"]["Y"]):
            alias[y] = a


def resolve(bit):
    seen = set()
    while bit in alias and bit not in seen:
        seen.add(bit)
        bit = alias[bit]
    return bit


# GATES
gates = {}
for name, cell in cells.items():
    if cell["type"] == "clock_gate":
        ports = cell["connections"]
        if any(len(ports.get(port, [])) != 1 for port in ("clk", "enable", "test_enable", "gated_clk")):
            fail(f"gate {name} has a port that is not one bit wide")
        gates[resolve(ports["gated_clk"][0])] = name
opened = {}


def gate_open(name):
    if name not in opened:
        ports = cells[name]["connections"]
        opened[name] = gate2("$or", ports["enable"][0], ports["test_enable"][0])
    return opened[name]


# REGISTERS BEHIND GATES
moved = 0
for name, cell in list(cells.items()):
    kind = cell["type"]
    if kind == "clock_gate":
        continue
    ports = cell["connections"]
    gated_inputs = [port for port, bits in ports.items()
                    if cell["port_directions"].get(port) == "input" and any(resolve(b) in gates for b in bits)]
    if not gated_inputs:
        continue
    if kind not in FLOPS or gated_inputs != ["CLK"]:
        fail(f"{kind} {name} uses a gated clock on {', '.join(gated_inputs)}")
    if cell["parameters"].get("CLK_POLARITY", "1").lstrip("0") != "1":
        fail(f"{kind} {name} is clocked on the falling edge of a gated clock")
    clock = resolve(ports["CLK"][0])
    enable = None
    depth = 0
    while clock in gates:
        term = gate_open(gates[clock])
        enable = term if enable is None else gate2("$and", enable, term)
        clock = resolve(cells[gates[clock]]["connections"]["clk"][0])
        depth += 1
        if depth > 8:
            fail(f"gate chain above {name} does not end")
    if "EN" in ports:
        own = ports["EN"][0]
        if cell["parameters"].get("EN_POLARITY", "1").lstrip("0") != "1":
            own = invert(own)
        enable = gate2("$and", own, enable)
    cell["type"] = FLOPS[kind]
    cell["parameters"]["EN_POLARITY"] = format(1, "032b")
    cell["port_directions"]["EN"] = "input"
    ports["EN"] = [enable]
    ports["CLK"] = [clock]
    moved += 1

for name in set(gates.values()):
    del cells[name]

for name, cell in cells.items():
    if UNSUPPORTED.match(cell["type"]):
        fail(f"cell type {cell['type']} ({name}) is not handled")

# FREE VALUES
free = [name for name, net in nets.items() if "anyseq" in net.get("attributes", {})]
for name in free:
    if any(not isinstance(bit, int) for bit in nets[name]["bits"]):
        fail(f"free value {name} has constant bits")

# INITIAL STATE
# Every register bit of one copy must have a partner of the same name in the other copy. The pairs start
# equal, and the reset pulse of the first cycle then overrides those that have a reset. A miter of one
# copy leaves its initial state free. A register that one copy has alone (--alone) starts free, and the
# miter must set its start.
if arguments.pair is None:
    json.dump(design, open(arguments.target, "w"), indent=1)
    print(f"{len(set(gates.values()))} gates, {moved} registers moved to enables, {len(free)} free values, "
          f"initial state free")
    sys.exit(0)

flop_bits = set()
for cell in cells.values():
    if cell["type"] in FLOPS:
        flop_bits.update(b for b in cell["connections"]["Q"] if isinstance(b, int))
first, second = (prefix + "." for prefix in arguments.pair)

# A register of the miter that drives an input of both copies is named in both. It is no copy's own and
# starts free, as the miter's other registers do.
seen = {first: set(), second: set()}
for name, net in nets.items():
    for prefix in seen:
        if name.startswith(prefix):
            seen[prefix].update(bit for bit in net["bits"] if bit in flop_bits)
flop_bits -= seen[first] & seen[second]

names = {}
ranked = sorted(nets.items(), key=lambda item: (not item[0].startswith((first, second)),
                                                item[1].get("hide_name", 0), len(item[0])))
for name, net in ranked:
    for offset, bit in enumerate(net["bits"]):
        if bit in flop_bits and bit not in names:
            names[bit] = (name, offset)
unnamed = [bit for bit in flop_bits if bit not in names]
if unnamed:
    fail(f"{len(unnamed)} register bits have no name")


# MEMORY WORDS
# memory_map names the words of a memory name[0], name[1] and so on. They are paired as one packed array,
# word w at bit w times the word width, so that a memory of one copy meets a packed array in the other.
def packed(name, offset):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match is None:
        return name, offset
    return match.group(1), int(match.group(2)) * len(nets[name]["bits"]) + offset


by_name = {}
for bit in flop_bits:
    key = packed(*names[bit])
    if key in by_name:
        fail(f"two register bits are named {key[0]}[{key[1]}]")
    by_name[key] = bit
left, right, unmatched = [], [], []
alone = set(arguments.alone)
missing = alone - {name for name, _ in by_name}
if missing:
    fail(f"registers given with --alone not found: {', '.join(sorted(missing))}")
for (name, offset), bit in sorted(by_name.items()):
    if name in alone:
        continue
    if name.startswith(first):
        partner = by_name.get((second + name[len(first):], offset))
        if partner is None:
            unmatched.append(f"{name}[{offset}]")
        else:
            left.append(bit)
            right.append(partner)
    elif name.startswith(second) and (first + name[len(second):], offset) not in by_name:
        unmatched.append(f"{name}[{offset}]")
if unmatched:
    fail(f"registers without a partner: {', '.join(unmatched[:10])}")
initial = nets.get(arguments.initial) or fail(f"net {arguments.initial} not found")
same = new_bits(1)
add_cell("$eq", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(left), "B_WIDTH": len(right), "Y_WIDTH": 1},
         {"A": ("input", left), "B": ("input", right), "Y": ("output", same)})
add_cell("$assume", {}, {"A": ("input", same), "EN": ("input", initial["bits"])})

json.dump(design, open(arguments.target, "w"), indent=1)
print(f"{len(set(gates.values()))} gates, {moved} registers moved to enables, {len(free)} free values, "
      f"{len(left)} register bit pairs start equal")
