#!/usr/bin/env python3
# Banned cell check

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def say(message):
    print(f"check_banned: {message}")


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def read_banned(path):
    names = [line.strip() for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    if not names:
        fail(f"{path} names no cell")
    odd = [name for name in names if not re.fullmatch(r"\w+", name)]
    if odd:
        fail(f"{path}: '{odd[0]}' is not a cell name")
    return set(names)


def verilog_instances(text):
    # Take every statement of the form CELL NAME ( ... ); inside a module. Escaped names end at a space.
    instances = []
    for statement in re.split(r";\s*", re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)):
        words = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if words and words[1] not in KEYWORDS:
            instances.append((words[1], words[2]))
    return instances


def def_instances(text):
    section = re.search(r"^COMPONENTS (\d+) ;$(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail("the DEF has no COMPONENTS section")
    instances = re.findall(r"^\s*- (\S+) (\S+)", section[2], re.M)
    if len(instances) != int(section[1]):
        fail(f"the DEF declares {section[1]} components, {len(instances)} were read")
    return [(master, name) for name, master in instances]


def main():
    parser = argparse.ArgumentParser(description="List every instance of a banned cell in a netlist or DEF.")
    parser.add_argument("design", type=Path, help="gate-level Verilog (.v) or DEF (.def)")
    parser.add_argument("banned", type=Path, nargs="?", default=Path("build/kit_update/banned_cells.txt"))
    args = parser.parse_args()

    # read the inputs
    for path in (args.design, args.banned):
        if not path.is_file():
            fail(f"no file {path}")
    banned = read_banned(args.banned)
    text = args.design.read_text()
    if args.design.suffix == ".def":
        instances = def_instances(text)
    elif args.design.suffix == ".v":
        instances = verilog_instances(text)
    else:
        fail(f"{args.design} is neither .v nor .def")
    if not instances:
        fail(f"no cell instance read from {args.design}")
    say(f"{args.design}, {len(instances)} instances, {len(banned)} banned cells from {args.banned}")

    # list the banned ones
    found = sorted((master, name) for master, name in instances if master in banned)
    for master, name in found:
        say(f"banned {master} {name}")
    for master, count in sorted(Counter(master for master, _ in found).items()):
        say(f"{count:6d} {master}")
    if found:
        fail(f"{len(found)} instances of {len({master for master, _ in found})} banned cells")
    say("PASS no banned cell")


if __name__ == "__main__":
    main()
