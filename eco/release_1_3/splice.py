#!/usr/bin/env python3
# ==========================================================================
# splice.py : wiring of the changed nets into the edited DEF
# ==========================================================================
"""Usage: splice.py EDITED_DEF SCRATCH_DEF CHANGED_LIST OUT_DEF

Each changed net's entry in the NETS section of the edited DEF is replaced
by its routed entry from the scratch DEF. Every other line is kept as it is.
The connections of each replaced entry must equal those of the edited DEF.
"""

import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")


def nets_section(lines, path):
    """Entries of the NETS section: name -> (first line, last line)."""
    entries = {}
    inside = False
    index = 0
    while index < len(lines):
        line = lines[index]
        if re.match(r"^NETS \d+ ;", line):
            inside = True
        elif line.startswith("END NETS"):
            return entries
        elif inside:
            found = ENTRY.match(line)
            if found:
                first = index
                while not lines[index].rstrip().endswith(";"):
                    index += 1
                    if index == len(lines):
                        sys.exit(f"splice: FAIL entry {found.group(1)} of {path} has no end")
                entries[found.group(1)] = (first, index)
        index += 1
    sys.exit(f"splice: FAIL {path} has no whole NETS section")


def connections(lines):
    """The pins of an entry, up to its first property."""
    text = " ".join(line.strip() for line in lines)
    return text.split(" + ", 1)[0].rstrip(" ;")


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    edited_path, scratch_path, list_path, out_path = sys.argv[1:]
    edited = open(edited_path).read().splitlines(keepends=True)
    scratch = open(scratch_path).read().splitlines(keepends=True)
    changed = [name.strip() for name in open(list_path) if name.strip()]

    edited_entries = nets_section(edited, edited_path)
    scratch_entries = nets_section(scratch, scratch_path)

    replacement = {}
    for name in changed:
        if name not in edited_entries or name not in scratch_entries:
            sys.exit(f"splice: FAIL net {name} is missing from a DEF")
        first, last = edited_entries[name]
        old = edited[first:last + 1]
        start, end = scratch_entries[name]
        new = scratch[start:end + 1]
        if connections(old) != connections(new):
            sys.exit(f"splice: FAIL net {name} has other pins in the scratch DEF")
        if not any("ROUTED" in line for line in new):
            sys.exit(f"splice: FAIL net {name} has no routing in the scratch DEF")
        replacement[first] = (last, new)

    out = []
    index = 0
    while index < len(edited):
        if index in replacement:
            last, new = replacement[index]
            out.extend(new)
            index = last + 1
        else:
            out.append(edited[index])
            index += 1
    with open(out_path, "w") as handle:
        handle.writelines(out)
    print(f"splice: {len(replacement)} nets spliced into {out_path}")


if __name__ == "__main__":
    main()
