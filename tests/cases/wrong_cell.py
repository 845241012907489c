"""Netlist of the ECO with one patch cell of another function, for the proof's failing case"""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# turn the first NOR3 of the patch into an OR3, which has the same pins
pattern = re.compile(r"\bsg13g2_nor3_1(\s+eco_cell_\d+\b)")
match = pattern.search(text)
if match is None:
    print(f"wrong_cell: {source} has no nor3 cell of the patch")
    sys.exit(1)
# the OR3 drives X where the NOR3 drives Y
end = text.index(";", match.end())
cell = text[match.end():end].replace(".Y(", ".X(")
text = text[:match.start()] + "sg13g2_or3_1" + match.group(1) + cell + text[end:]
open(target, "w").write(text)
print(f"wrong_cell: {match.group(1).strip()} is an OR3 in {target}")
