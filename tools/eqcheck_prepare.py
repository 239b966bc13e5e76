#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path
from string import Template


def strip_ports(text, top, ports):
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"eqcheck_prepare: no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"eqcheck_prepare: the netlist has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        declaration = rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;"
        text, count = re.subn(declaration, rf"\1wire\2{port};", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"eqcheck_prepare: no output declaration of {port}")
    return text


INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+[ \t]|\S+)[ \t]*\((.*?)\)[ \t]*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def fold_gate_copies(text, cell):
    # Layout copies a clock gate for each group of its registers, which the golden has once. Each copy whose
    # clock, enable and test enable reach the nets of its original through buffers and inverter pairs is
    # removed, and its loads move to the original's output, so that the gates pair by name again.
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        instances[name] = (master, pins, match.span())
        if re.fullmatch(r"sg13g2_(buf|dlygate\w*)_\d+", master) and {"A", "X"} <= pins.keys():
            drivers[pins["X"]] = (pins["A"], 0)
        elif re.fullmatch(r"sg13g2_inv_\d+", master) and {"A", "Y"} <= pins.keys():
            drivers[pins["Y"]] = (pins["A"], 1)

    def source(net):
        inverted = 0
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            net, flip = drivers[net]
            inverted ^= flip
        return net, inverted

    moved = {}
    removed = []
    for name, (master, pins, span) in instances.items():
        copy = re.fullmatch(r"(.*)_copy\d+", name)
        if master != cell or not copy:
            continue
        original = instances.get(copy.group(1))
        if original is None or original[0] != cell:
            sys.exit(f"eqcheck_prepare: the gate copy {name} has no original {copy.group(1)}")
        for pin in ("CLK", "GATE", "SCE", "GCLK"):
            if pin not in pins or pin not in original[1]:
                sys.exit(f"eqcheck_prepare: the gate copy {name} or its original has no pin {pin}")
        for pin in ("CLK", "GATE", "SCE"):
            if source(pins[pin]) != source(original[1][pin]):
                sys.exit(f"eqcheck_prepare: pin {pin} of the gate copy {name} reaches {source(pins[pin])[0]}, "
                         f"its original's {source(original[1][pin])[0]}")
        moved[pins["GCLK"]] = original[1]["GCLK"]
        removed.append(span)

    pieces = []
    last = 0
    for start, end in sorted(removed):
        pieces.append(text[last:start])
        last = end
    pieces.append(text[last:])

    def reconnect(match):
        net = match.group(2).strip()
        if net not in moved:
            return match.group(0)
        return f".{match.group(1)}({moved[net]} )"

    print(f"eqcheck_prepare: {len(removed)} copies of {cell} folded into their originals")
    return CONNECTION.sub(reconnect, "".join(pieces))


def pairs(words):
    return ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in words.split()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--template", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--constants", required=True)
    parser.add_argument("--resets", required=True)
    parser.add_argument("--reset-cycles", required=True)
    parser.add_argument("--threads", required=True)
    parser.add_argument("--budget", required=True)
    parser.add_argument("--gate-cell")
    args = parser.parse_args()

    work = Path(args.work)
    inputs = work / "in"
    netlist = Path(args.netlist).read_text()
    if args.gate_cell:
        netlist = fold_gate_copies(netlist, args.gate_cell)
    (inputs / "net.v").write_text(strip_ports(netlist, args.top, args.remove_port))
    shutil.copytree(Path(args.stages).resolve(), inputs / "stages")

    # the job compares unknowns strictly; the findings are printed so that a new one is seen
    findings = inputs / "ref.findings"
    if not findings.exists():
        sys.exit(f"eqcheck_prepare: {findings} is missing")
    kinds = {line.split()[0] for line in findings.read_text().splitlines() if line.strip()}
    print(f"eqcheck_prepare: reference findings {' '.join(sorted(kinds)) or 'none'}, golden_x free")

    job = Template(Path(args.template).read_text()).substitute(
        top=args.top,
        resets=pairs(args.resets),
        reset_cycles=args.reset_cycles,
        liberty=", ".join(f"'{Path(path).resolve()}'" for path in args.liberty),
        clocks=", ".join(args.clocks.split()),
        constants=pairs(args.constants),
        budget=args.budget,
        threads=args.threads,
    )
    (work / "job.yaml").write_text(job)


if __name__ == "__main__":
    main()
