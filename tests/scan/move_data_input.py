#!/usr/bin/env python3
"""Copy a netlist with one register's data input moved to the data net of another register of the chain list."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--register", required=True, help="chain:position of the register to change")
    parser.add_argument("--donor", required=True, help="chain:position of the register whose data net it takes")
    args = parser.parse_args()

    names = {}
    with open(args.chains) as listing:
        for line in listing:
            words = line.split()
            if len(words) == 3 and not words[0].startswith("#"):
                names[f"{words[0]}:{words[1]}"] = words[2].replace("\\", "")
    register, donor = names.get(args.register), names.get(args.donor)
    if register is None or donor is None:
        sys.exit(f"move_data_input: {args.register} or {args.donor} is not in {args.chains}")

    with open(args.netlist) as source:
        lines = source.readlines()

    # the instance runs from the line that names it to the line that closes it
    def data_line(name):
        start = next((index for index, line in enumerate(lines)
                      if re.match(r"\s*sg13g2_\w+\s+" + re.escape("\\" + name) + r"\s", line)), None)
        if start is None:
            sys.exit(f"move_data_input: register {name} not found in {args.netlist}")
        for index in range(start, len(lines)):
            match = re.search(r"\.D\(([^()]*)\)", lines[index])
            if match:
                return index, match.group(1)
            if lines[index].rstrip().endswith(");"):
                break
        sys.exit(f"move_data_input: register {name} has no data pin in {args.netlist}")

    index, net = data_line(register)
    _, donor_net = data_line(donor)
    # an escaped name ends at white space
    if donor_net.startswith("\\") and not donor_net.endswith(" "):
        donor_net += " "
    if net.strip() == donor_net.strip():
        sys.exit(f"move_data_input: {register} and {donor} share the data net {net}")

    before = lines[index]
    lines[index] = before.replace(f".D({net})", f".D({donor_net})", 1)
    with open(args.out, "w") as target:
        target.writelines(lines)
    print(f"move_data_input: {register} takes {donor_net.strip()} instead of {net.strip()}, from {donor}")


if __name__ == "__main__":
    main()
