#!/usr/bin/env python3
# ============================================================================
# check_cells.py  Netlist or database holds only approved cells
# ============================================================================

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
    "parameter", "localparam", "supply0", "supply1", "tri", "defparam",
}

# Instances written by Yosys and OpenROAD: CELL NAME ( or CELL #( ... ) NAME (
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.S)

DUMP_MASTERS = """
read_db {database}
foreach inst [[ord::get_db_block] getInsts] {{
  puts "MASTER [[$inst getMaster] getName] [$inst getName]"
}}
puts "MASTERS END"
"""


def netlist_cells(path):
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = set(re.findall(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)", text))
    if not modules:
        sys.exit(f"error: no module in {path}")
    found = []
    for statement in text.split(";"):
        statement = statement.strip()
        statement = re.sub(r"^(module|endmodule)\b.*?(\n|$)", "", statement).strip()
        match = INSTANCE.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        if match.group(1) not in modules:
            found.append((match.group(1), match.group(2)))
    return found


def database_cells(path, openroad):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(DUMP_MASTERS.format(database=path.resolve()))
    try:
        result = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", script.name],
                                capture_output=True, text=True, timeout=1800)
    finally:
        os.unlink(script.name)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "MASTERS END" not in lines:
        sys.stderr.write(result.stdout[-2000:] + result.stderr[-2000:])
        sys.exit(f"error: openroad could not list the instances of {path}")
    return [tuple(line.split()[1:3]) for line in lines if line.startswith("MASTER ")]


def main():
    parser = argparse.ArgumentParser(description="Fail when a netlist or database uses a cell outside the approved list.")
    parser.add_argument("design", type=Path, help="Verilog netlist (.v) or OpenROAD database (.odb)")
    parser.add_argument("--approved", type=Path, required=True, help="approved_cells.txt")
    parser.add_argument("--macro", action="append", default=[], help="macro master allowed besides the cells")
    parser.add_argument("--openroad", default="openroad")
    options = parser.parse_args()

    approved = set(options.approved.read_text().split())
    if not approved:
        sys.exit(f"error: {options.approved} is empty")
    allowed = approved | set(options.macro)

    if options.design.suffix == ".odb":
        cells = database_cells(options.design, options.openroad)
    elif options.design.suffix in (".v", ".sv"):
        cells = netlist_cells(options.design)
    else:
        sys.exit(f"error: {options.design} is neither a netlist (.v) nor a database (.odb)")
    if not cells:
        sys.exit(f"error: no cell instance found in {options.design}")

    counts = collections.Counter(master for master, _ in cells)
    illegal = sorted(master for master in counts if master not in allowed)
    for master in illegal:
        example = next(name for cell, name in cells if cell == master)
        print(f"FAIL  {master:<34} {counts[master]:>7} instances, e.g. {example}")
    macros = sum(counts[master] for master in options.macro)
    print(f"{options.design}: {len(cells)} instances of {len(counts)} masters, {macros} macros")
    if illegal:
        print(f"check_cells: FAIL, {len(illegal)} masters outside the approved list")
        sys.exit(1)
    print("check_cells: PASS")


if __name__ == "__main__":
    main()
