#!/usr/bin/env python3
# ============================================================================
# check_banned_cells.py : instances of the kit's banned cells
# ============================================================================
"""Print the banned instances per master and 'banned_instances N PASS|FAIL'."""

import argparse
import re
import sys
from collections import Counter


def fail(reason):
    print(f"banned_instances unreadable FAIL ({reason})")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_dont_use(path):
    with open(path) as listing:
        cells = {line.strip() for line in listing if line.strip() and not line.lstrip().startswith("#")}
    if not cells:
        fail(f"{path} lists no cell")
    return cells


def def_masters(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"no COMPONENTS section in {path}")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} components and lists {len(masters)}")
    return masters


VERILOG_KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
    "supply0", "supply1", "tri", "wand", "wor", "parameter", "localparam",
}
VERILOG_INSTANCE = re.compile(
    r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M | re.S)


def verilog_masters(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    if not re.search(r"^\s*module\b", text, re.M):
        fail(f"no module in {path}")
    masters = [match.group(1) for match in VERILOG_INSTANCE.finditer(text)
               if match.group(1) not in VERILOG_KEYWORDS]
    return masters


# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--dont-use", required=True, help="banned cells, one a line")
parser.add_argument("--netlist", required=True, help="DEF or Verilog netlist")
args = parser.parse_args()

try:
    banned = read_dont_use(args.dont_use)
    if args.netlist.endswith(".def"):
        masters = def_masters(args.netlist)
    elif args.netlist.endswith((".v", ".sv")):
        masters = verilog_masters(args.netlist)
    else:
        fail(f"{args.netlist} is neither .def nor .v")
except OSError as error:
    fail(error)
if not masters:
    fail(f"no instance in {args.netlist}")

counts = Counter(master for master in masters if master in banned)
print(f"instances {len(masters)}")
for master, count in sorted(counts.items()):
    print(f"  {master:<32} {count:>6}")
total = sum(counts.values())
print(f"banned_instances {total} {'FAIL' if total else 'PASS'}")
sys.exit(1 if total else 0)
