"""DEF whose trunk net keeps only its first wire, for the net route check's failing case"""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# cut clock_trunk_0's route after its first wire
match = re.search(r"^(\s*- clock_trunk_0 .*?\+ ROUTED [^\n]*\n)(.*?)(;\s*\n)", text, re.S | re.M)
if match is None:
    print(f"trunk_gap: {source} has no routed clock_trunk_0")
    sys.exit(1)
kept = [line for line in match.group(2).splitlines(keepends=True) if not line.strip().startswith("NEW")]
text = text[:match.start()] + match.group(1) + "".join(kept) + match.group(3) + text[match.end():]
open(target, "w").write(text)
print(f"trunk_gap: clock_trunk_0 keeps one wire in {target}")
