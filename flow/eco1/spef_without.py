# Copy of a SPEF without the named nets, whose pins the ECO changes
#
#   python3 flow/eco1/spef_without.py IN.spef NETS.txt OUT.spef
#
# The ECO estimates those nets from placement, since their extracted parasitics name pins that
# they no longer have. odb escapes only a name's brackets and the SPEF every special character,
# so names are compared without their backslashes.

import sys

source, names_file, target = sys.argv[1:4]
def plain(name):
    return name.replace("\\", "")


wanted = {plain(name) for name in open(names_file).read().split()}
indices = set()
dropped = set()
skipping = False
in_map = False
with open(source) as spef, open(target, "w") as out:
    for line in spef:
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*") and not line[1:2].isdigit():
            in_map = False
        elif in_map and line.startswith("*"):
            index, name = line.split(None, 1)
            if plain(name.strip()) in wanted:
                indices.add(index)
        if line.startswith("*D_NET"):
            net = line.split()[1]
            skipping = net in indices or plain(net) in wanted
            if skipping:
                dropped.add(net)
        if not skipping:
            out.write(line)
        elif line.startswith("*END"):
            skipping = False
print(f"spef_without: {len(dropped)} nets dropped of {len(wanted)} named")
if len(dropped) != len(wanted):
    sys.exit(f"spef_without: {len(wanted) - len(dropped)} named nets have no parasitics in {source}")
