#!/usr/bin/env python3
"""Pair the scan chain positions of the routed netlist with the registers of the reference netlist.

Writes the reference netlist with its flip-flops bound to the testbench's own register model, and an include
file for the capture testbench: chain lengths, register names, the load and read tasks of the reference and the
registers whose value may be unknown after capture.
"""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){},.;:\[\]]")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
REFERENCE_FLOPS = ("sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2")
SCAN_FLOPS = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2")
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl]|dll|sdl)")


def fail(message):
    sys.exit(f"scan-capture: {message}")


def bare(name):
    return name[1:] if name.startswith("\\") else name


def output_pins(model_files):
    outputs = {}
    for path in model_files:
        module = None
        with open(path, errors="replace") as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "module":
                    module = re.match(r"module\s+(\w+)", line.strip()).group(1)
                    outputs[module] = set()
                elif words[0] == "endmodule":
                    module = None
                elif module and words[0] == "output":
                    text = re.sub(r"\[[^\]]*\]", " ", line.split("output", 1)[1])
                    text = re.sub(r"\b(reg|wire|logic)\b", " ", text)
                    outputs[module].update(re.findall(r"[A-Za-z_]\w*", text))
    return outputs


def read_netlist(path):
    """Instances of a flat netlist as (cell, name, {pin: [net, ...]}), with the module's input ports."""
    with open(path) as netlist:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", netlist.read(), flags=re.S)

    instances = []
    inputs = set()
    statement = []
    for token in TOKEN.findall(text):
        if token != ";":
            statement.append(token)
            continue
        words, statement = statement, []
        if not words or words[0] in ("module", "output", "wire", "endmodule"):
            continue
        if words[0] == "input":
            if words[1] == "[":
                high, low = int(words[2]), int(words[4])
                inputs.update(f"{words[6]}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                inputs.update(word for word in words[1:] if word != ",")
            continue
        if words[0] == "endmodule":
            continue
        if len(words) < 4 or words[2] != "(" or words[-1] != ")":
            fail(f"unparsed statement in {path}: {' '.join(words[:8])}")

        cell, name = words[0], bare(words[1])
        pins = {}
        position = 3
        while position < len(words) - 1:
            if words[position] != "." or words[position + 2] != "(":
                fail(f"unparsed connection of {name} in {path}: {' '.join(words[position:position + 5])}")
            pin = words[position + 1]
            position += 3
            nets = []
            while words[position] != ")":
                if words[position] not in "{},":
                    nets.append(bare(words[position]))
                position += 1
            position += 1
            if words[position] == ",":
                position += 1
            pins[pin] = nets
        instances.append((cell, name, pins))
    if not instances:
        fail(f"no instance in {path}")
    return instances, inputs


def read_chains(path):
    positions = defaultdict(dict)
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 3:
                fail(f"unreadable line in {path}: {line.rstrip()}")
            positions[int(words[0])][int(words[1])] = words[2].replace("\\", "")
    if not positions:
        fail(f"no chains in {path}")
    chains = []
    for chain in range(max(positions) + 1):
        found = positions.get(chain, {})
        if sorted(found) != list(range(len(found))) or not found:
            fail(f"chain {chain} of {path} does not run from position 0 without gaps")
        chains.append([found[position] for position in range(len(found))])
    return chains


def macro_data_registers(instances, outputs, macros):
    """Registers whose data, clock or reset input is reached from a macro's output through logic."""
    driver = {}
    for cell, name, pins in instances:
        for pin, nets in pins.items():
            if pin in outputs.get(cell, ()):
                for net in nets:
                    driver[net] = (cell, name, pins)

    from_macro = {}

    def reaches_macro(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in from_macro:
                stack.pop()
                continue
            source = driver.get(net)
            if source is None:
                from_macro[net] = False
                stack.pop()
                continue
            cell, name, pins = source
            if cell in macros:
                from_macro[net] = True
                stack.pop()
                continue
            if cell in REFERENCE_FLOPS:
                from_macro[net] = False
                stack.pop()
                continue
            pending = [other for pin, nets in pins.items() if pin not in outputs[cell]
                       for other in nets if other not in from_macro]
            if pending:
                stack.extend(pending)
                continue
            from_macro[net] = any(from_macro[other] for pin, nets in pins.items() if pin not in outputs[cell]
                                  for other in nets)
            stack.pop()
        return from_macro[start]

    flagged = set()
    for cell, name, pins in instances:
        if cell in REFERENCE_FLOPS:
            if any(reaches_macro(net) for pin in ("D", "CLK", "RESET_B") for net in pins[pin]):
                flagged.add(name)
    return flagged


def escape(name):
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain list of the routed netlist")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--reference", required=True, help="synthesized netlist before scan insertion")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models, for pin directions")
    parser.add_argument("--macros", nargs="+", required=True, help="macro cell names")
    parser.add_argument("--out-reference", required=True)
    parser.add_argument("--out-include", required=True)
    args = parser.parse_args()

    outputs = output_pins(args.models)
    chains = read_chains(args.chains)
    in_chain = {}
    for chain, names in enumerate(chains):
        for position, name in enumerate(names):
            if name in in_chain:
                fail(f"register {name} stands twice in the chain list")
            in_chain[name] = (chain, position)

    # partners by name in both netlists
    problems = []
    routed, _ = read_netlist(args.netlist)
    routed_flops = {name for cell, name, pins in routed if SEQUENTIAL.match(cell)}
    for cell, name, pins in routed:
        if SEQUENTIAL.match(cell) and cell not in SCAN_FLOPS:
            problems.append(f"register {name} of the routed netlist is a {cell}, not a scan flip-flop")
    for name in sorted(routed_flops - set(in_chain)):
        problems.append(f"register {name} of the routed netlist is in no chain")
    for name in sorted(set(in_chain) - routed_flops):
        problems.append(f"chain register {name} is not a register of the routed netlist")

    reference, inputs = read_netlist(args.reference)
    unknown = {cell for cell, name, pins in reference if cell not in outputs}
    if unknown:
        fail(f"no model gives the pins of {', '.join(sorted(unknown))}")
    reference_flops = set()
    for cell, name, pins in reference:
        if cell in REFERENCE_FLOPS:
            reference_flops.add(name)
        elif SEQUENTIAL.match(cell):
            problems.append(f"register {name} of the reference is a {cell}, which the testbench does not model")
    for name in sorted(set(in_chain) - reference_flops):
        chain, position = in_chain[name]
        problems.append(f"chain {chain} position {position}: register {name} has no partner in the reference")
    for name in sorted(reference_flops - set(in_chain)):
        problems.append(f"reference register {name} is in no chain")
    for problem in problems[:40]:
        print(f"scan-capture: {problem}")
    if problems:
        fail(f"FAIL, {len(problems)} registers without a partner")

    flagged = macro_data_registers(reference, outputs, set(args.macros))

    # reference netlist with the testbench's register model
    with open(args.reference) as source, open(args.out_reference, "w") as target:
        target.write(f"// written by tests/scan/capture_map.py from {args.reference}\n")
        renamed = False
        for line in source:
            if not renamed and re.match(rf"module\s+{re.escape(args.top)}\s*\(", line):
                line = line.replace(f"module {args.top}", f"module {args.top}_reference", 1)
                renamed = True
            match = INSTANCE.match(line)
            if match and match.group(1) in REFERENCE_FLOPS:
                line = line.replace(match.group(1), "scan_capture_register", 1)
            target.write(line)
        if not renamed:
            fail(f"module {args.top} not found in {args.reference}")

    # include file of the testbench
    longest = max(len(names) for names in chains)
    with open(args.out_include, "w") as include:
        include.write("// written by tests/scan/capture_map.py\n")
        include.write(f"localparam int CHAINS = {len(chains)};\n")
        include.write(f"localparam int LONGEST = {longest};\n")
        include.write(f"localparam int REGISTERS = {len(in_chain)};\n")
        include.write(f"localparam int MACRO_DATA_REGISTERS = {len(flagged)};\n")
        include.write("localparam int CHAIN_LENGTH [CHAINS] = '{"
                      + ", ".join(str(len(names)) for names in chains) + "};\n\n")

        include.write("task automatic name_registers();\n")
        for chain, names in enumerate(chains):
            for position, name in enumerate(names):
                include.write(f'  register_name[{chain}][{position}] = "{name}";\n')
                if name in flagged:
                    include.write(f"  macro_data[{chain}][{position}] = 1'b1;\n")
        include.write("endtask\n\n")

        include.write("task automatic load_reference();\n")
        for chain, names in enumerate(chains):
            for position, name in enumerate(names):
                include.write(f"  reference.{escape(name)}.state = loaded[{chain}][{position}];\n")
        include.write("endtask\n\n")

        include.write("task automatic check_resets();\n")
        include.write("  reset_checks++;\n")
        for chain, names in enumerate(chains):
            for name in names:
                include.write(f"  if (dut.{escape(name)}.RESET_B !== 1'b1) reset_not_held(\"{name}\", "
                              f"dut.{escape(name)}.RESET_B);\n")
        include.write("endtask\n\n")

        include.write("task automatic read_reference();\n")
        for chain, names in enumerate(chains):
            for position, name in enumerate(names):
                include.write(f"  expected[{chain}][{position}] = reference.{escape(name)}.state;\n")
        include.write("endtask\n")

    print(f"scan-capture: {len(chains)} chains of {min(map(len, chains))} to {longest} registers, "
          f"{len(in_chain)} in all, each with its partner in the reference; "
          f"{len(flagged)} take a macro output through logic")


if __name__ == "__main__":
    main()
