"""Splice the routed wiring of the changed nets into the edited layout.

usage: eco2_splice.py EDITED.def ROUTED.def NETS.txt OUT.def
"""
import re
import sys


def net_entries(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    entries = {}
    for match in re.finditer(r"^    - (\S+) .*?;\n", text[start:end + 1], re.M | re.S):
        entries[match.group(1)] = (start + match.start(), start + match.end(), match.group(0))
    return entries


def main():
    edited_path, routed_path, nets_path, out_path = sys.argv[1:5]
    edited = open(edited_path).read()
    routed = open(routed_path).read()
    names = [line.strip() for line in open(nets_path) if line.strip()]
    edited_nets = net_entries(edited)
    routed_nets = net_entries(routed)
    pieces = []
    position = 0
    for start, end, name in sorted((edited_nets[key][0], edited_nets[key][1], key) for key in edited_nets):
        pieces.append(edited[position:start])
        key = name.replace("\\", "")
        if key in names or name in names:
            if name not in routed_nets:
                sys.exit(f"eco2 splice: {name} has no routed entry in {routed_path}")
            entry = routed_nets[name][2]
            if "+ ROUTED" not in entry:
                sys.exit(f"eco2 splice: {name} is not routed in {routed_path}")
            pieces.append(entry)
        else:
            pieces.append(edited[start:end])
        position = end
    pieces.append(edited[position:])
    spliced = [name for name in edited_nets if name.replace("\\", "") in names or name in names]
    if len(spliced) != len(names):
        sys.exit(f"eco2 splice: {len(names)} changed nets listed, {len(spliced)} found in {edited_path}")
    open(out_path, "w").write("".join(pieces))
    print(f"eco2 splice: {len(spliced)} nets take their new wiring, {len(edited_nets) - len(spliced)} keep theirs")


main()
