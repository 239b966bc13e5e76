"""Relocate the patched copy of the sources so that it runs from the project's root."""
import argparse
import json
import pathlib
import re

parser = argparse.ArgumentParser()
parser.add_argument("copy", help="folder of the patched copy, relative to the project's root")
args = parser.parse_args()
copy = pathlib.Path(args.copy)
prefix = args.copy.rstrip("/") + "/"

# design description
design_file = copy / "design.json"
design = json.loads(design_file.read_text())
design["files"] = [prefix + name for name in design["files"]]
design["inc"] = [prefix + name for name in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [prefix + name for name in bench[key]]
design["model"] = prefix + design["model"]
design_file.write_text(json.dumps(design, indent=2) + "\n")

# source list of synthesis
file_list = copy / "rtl" / "files.f"
lines = []
for line in file_list.read_text().splitlines():
    name = line.split("//")[0].strip()
    lines.append(prefix + name if name else line)
file_list.write_text("\n".join(lines) + "\n")

# case folder of the testbench
bench_file = copy / "tb" / "bfe_tb.sv"
text, count = re.subn(r'"tests/cases/"', '"' + prefix + 'tests/cases/"', bench_file.read_text())
if count == 0:
    raise SystemExit(f"eco_relocate: no case folder found in {bench_file}")
bench_file.write_text(text)
