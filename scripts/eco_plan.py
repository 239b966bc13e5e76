"""Metal-only edits of a routed netlist that give one register the function it has in a resynthesized netlist."""
import argparse
import re
import subprocess
import sys
import tempfile

parser = argparse.ArgumentParser()
parser.add_argument("--routed", required=True, help="netlist of the routed database")
parser.add_argument("--resynthesized", required=True, help="netlist synthesized from the changed RTL")
parser.add_argument("--liberty", required=True, help="standard cell Liberty, for the cell functions")
parser.add_argument("--register", required=True, help="instance name of the changed register, * allowed")
parser.add_argument("--out", required=True, help="plan for the layout stage, as Tcl")
parser.add_argument("--solver", default="z3")
args = parser.parse_args()


# cell functions
def read_liberty(path):
    text = open(path).read()
    cells = {}
    for cell_match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = cell_match.group(1)
        start = cell_match.end()
        depth = 1
        position = start
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        body = text[start:position]
        sequential = re.search(r"\b(ff|latch|clock_gating_integrated_cell|statetable)\s*[\(:]", body) is not None
        pins = {}
        for pin_match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_start = pin_match.end()
            pin_end = body.find("timing", pin_start)
            head = body[pin_start:pin_end if pin_end > 0 else pin_start + 4000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", head)
            function = re.search(r'function\s*:\s*"([^"]*)"', head)
            pins[pin_match.group(1)] = (direction.group(1) if direction else None,
                                        function.group(1) if function else None)
        cells[name] = {"sequential": sequential, "pins": pins}
    return cells


# netlists
instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


def read_netlist(path, library):
    text = open(path).read()
    module = text[text.index("module"):]
    inputs = set()
    for declaration in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s*)?(\w+)\s*;", module, re.M):
        if declaration.group(1):
            high, low = int(declaration.group(2)), int(declaration.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                inputs.add(f"{declaration.group(4)}[{bit}]")
        else:
            inputs.add(declaration.group(4))
    instances = {}
    driver = {}
    loads = {}
    for match in instance_pattern.finditer(module):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = net_name(name)
        pins = {pin: net_name(net) for pin, net in pin_pattern.findall(body) if net.strip()}
        instances[name] = (cell, pins)
        info = library.get(cell)
        for pin, net in pins.items():
            direction = info["pins"].get(pin, (None, None))[0] if info else None
            if direction == "output" or (info is None and pin in ("Q", "Y", "X") ):
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return {"inputs": inputs, "instances": instances, "driver": driver, "loads": loads}


library = read_liberty(args.liberty)


def is_logic(design, name):
    cell = design["instances"][name][0]
    info = library.get(cell)
    return info is not None and not info["sequential"]


def find_register(design, pattern):
    expression = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
    found = [name for name, (cell, pins) in design["instances"].items()
             if expression.match(name) and not is_logic(design, name) and "D" in pins]
    if len(found) != 1:
        sys.exit(f"eco_plan: {len(found)} registers match {pattern}: {found[:5]}")
    return found[0]


# SMT terms of a net, with leaves named by their driver: register or macro pins, inputs and constants
def smt_function(function, operands):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()01]", function)
    position = 0

    def expression():
        nonlocal position
        terms = [term()]
        while position < len(tokens) and tokens[position] in "+^":
            operator = tokens[position]
            position += 1
            right = term()
            terms = [f"(or {terms[0]} {right})" if operator == "+" else f"(xor {terms[0]} {right})"]
        return terms[0]

    def term():
        nonlocal position
        factors = [factor()]
        while position < len(tokens) and (tokens[position] == "*" or tokens[position] not in "+^)"):
            if tokens[position] == "*":
                position += 1
            factors.append(factor())
        return factors[0] if len(factors) == 1 else "(and " + " ".join(factors) + ")"

    def factor():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return f"(not {factor()})"
        if token == "(":
            inner = expression()
            position += 1
            return inner
        if token == "0":
            return "false"
        if token == "1":
            return "true"
        return operands[token]

    return expression()


class Cone:
    def __init__(self, design, prefix, tied=None):
        self.design = design
        self.prefix = prefix
        self.tied = tied or {}
        self.definitions = []
        self.terms = {}
        self.leaves = set()
        self.gates = set()

    def leaf(self, name):
        symbol = "|" + name.replace("|", "/") + "|"
        self.leaves.add(symbol)
        return symbol

    def net(self, net):
        if net in self.terms:
            return self.terms[net]
        if net in ("1'b0", "1'h0"):
            return "false"
        if net in ("1'b1", "1'h1"):
            return "true"
        source = self.design["driver"].get(net)
        if source is None:
            if net not in self.design["inputs"]:
                sys.exit(f"eco_plan: net {net} has no driver and is no input")
            term = self.leaf("port " + net)
        elif not is_logic(self.design, source[0]):
            term = self.leaf(f"{source[0]}/{source[1]}")
        else:
            name, pin = source
            cell, pins = self.design["instances"][name]
            self.gates.add(name)
            operands = {}
            for input_pin, (direction, _) in library[cell]["pins"].items():
                if direction != "input":
                    continue
                if (name, input_pin) in self.tied:
                    operands[input_pin] = self.tied[(name, input_pin)]
                else:
                    operands[input_pin] = self.net(pins[input_pin])
            function = library[cell]["pins"][pin][1]
            if function is None:
                sys.exit(f"eco_plan: {cell}/{pin} has no function")
            symbol = f"{self.prefix}{len(self.definitions)}"
            self.definitions.append(f"(define-fun {symbol} () Bool {smt_function(function, operands)})")
            term = symbol
        self.terms[net] = term
        return term


def endpoint_net(design, endpoint):
    kind, name = endpoint
    if kind == "port":
        return name
    return design["instances"][name][1]["D"]


def prove_equal(pairs):
    """pairs of (old cone, new cone, old term, new term); True when every pair is equal for all leaves"""
    leaves = set()
    lines = ["(set-logic QF_UF)"]
    for old, new, _, _ in pairs:
        leaves |= old.leaves | new.leaves
    for symbol in sorted(leaves):
        lines.append(f"(declare-fun {symbol} () Bool)")
    for old, new, _, _ in pairs:
        lines += old.definitions + new.definitions
    differences = [f"(not (= {a} {b}))" for _, _, a, b in pairs]
    lines.append("(assert (or " + " ".join(differences) + " false))")
    lines.append("(check-sat)")
    with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as query:
        query.write("\n".join(lines) + "\n")
    result = subprocess.run([args.solver, "-T:60", query.name], capture_output=True, text=True)
    answer = result.stdout.strip()
    if answer not in ("sat", "unsat"):
        sys.exit(f"eco_plan: the solver gave no answer ({answer or result.stderr.strip()}) on {query.name}")
    return answer == "unsat"


routed = read_netlist(args.routed, library)
resynthesized = read_netlist(args.resynthesized, library)
register = find_register(routed, args.register)
if register not in resynthesized["instances"]:
    sys.exit(f"eco_plan: {register} is not in {args.resynthesized}")


def fanout_endpoints(design, gate):
    """registers and output ports that a gate reaches through logic alone"""
    found = set()
    stack = [gate]
    seen = set()
    while stack:
        name = stack.pop()
        if name in seen:
            continue
        seen.add(name)
        cell, pins = design["instances"][name]
        for pin, net in pins.items():
            if library[cell]["pins"].get(pin, (None, None))[0] != "output":
                continue
            if net not in design["loads"] and net not in design["inputs"]:
                found.add(("port", net))
            for load, load_pin in design["loads"].get(net, []):
                if is_logic(design, load):
                    stack.append(load)
                elif load_pin == "D":
                    found.add(("register", load))
                else:
                    found.add(("pin", f"{load}/{load_pin}"))
    return found


def same(endpoints, tied):
    pairs = []
    for index, endpoint in enumerate(sorted(endpoints)):
        if endpoint[0] == "pin":
            return False
        if endpoint[0] == "register" and endpoint[1] not in resynthesized["instances"]:
            return False
        old = Cone(routed, f"o{index}_", tied)
        new = Cone(resynthesized, f"n{index}_")
        pairs.append((old, new, old.net(endpoint_net(routed, endpoint)),
                      new.net(endpoint_net(resynthesized, endpoint))))
    return prove_equal(pairs)


# the register's logic as routed and as resynthesized
target = ("register", register)
cone = Cone(routed, "o_")
cone.net(endpoint_net(routed, target))
print(f"eco_plan: {register}: {len(cone.gates)} gates in its next-state logic, {len(cone.leaves)} inputs")
if same({target}, {}):
    sys.exit(f"eco_plan: {register} has the same next-state function in both netlists; nothing to change")

# every input pin of that logic tied to 0 and to 1
edits = []
for gate in sorted(cone.gates):
    cell, pins = routed["instances"][gate]
    reach = fanout_endpoints(routed, gate)
    for pin, (direction, _) in sorted(library[cell]["pins"].items()):
        if direction != "input":
            continue
        for value in (0, 1):
            if same(reach | {target}, {(gate, pin): "true" if value else "false"}):
                edits.append((gate, pin, value, cell, pins[pin], len(reach)))
                print(f"eco_plan: {gate} ({cell}) pin {pin} tied to {value} gives the new function "
                      f"at every register and port that the gate reaches ({len(reach | {target})})")

if not edits:
    sys.exit("eco_plan: no single pin tied to a constant gives the new function; the change needs new cells")

with open(args.out, "w") as plan:
    plan.write(f"# generated by scripts/eco_plan.py from {args.routed} and {args.resynthesized}; do not edit\n")
    plan.write(f"set eco_register {{{register}}}\n")
    plan.write("set eco_edits {\n")
    for gate, pin, value, cell, net, reach in edits:
        plan.write(f"  {{{{{gate}}} {pin} {value} {cell} {{{net}}}}}\n")
    plan.write("}\n")
print(f"eco_plan: {len(edits)} edits written to {args.out}")
