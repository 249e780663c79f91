#!/usr/bin/env python3
"""Copy a SPEF without the named nets."""

import sys


def plain(name):
    return name.replace("\\", "")


def main():
    source, names_file, target = sys.argv[1:4]
    with open(names_file) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}
    names = {}
    dropped = set()
    skipping = False
    with open(source) as spef, open(target, "w") as out:
        in_map = False
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
            if in_map and line[1:2].isdigit():
                index, name = line.split(None, 1)
                names[index] = plain(name.strip())
            if line.startswith("*D_NET"):
                key = line.split()[1]
                name = names.get(key, plain(key))
                skipping = name in wanted
                if skipping:
                    dropped.add(name)
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    missing = wanted - dropped
    print(f"spef_drop: {len(dropped)} nets dropped from {source}, {len(missing)} not in it")
    if len(dropped) == 0 and wanted:
        sys.exit("spef_drop: none of the nets found")


if __name__ == "__main__":
    main()
