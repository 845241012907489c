"""Drop the named nets from a SPEF, so that their parasitics come from the router's estimates"""

import sys


def main():
    source, nets_file, target = sys.argv[1:4]
    drop = {line.strip() for line in open(nets_file) if line.strip()}

    # read the name map, then copy every net block but the dropped ones
    names = {}
    dropped = set()
    kept = 0
    in_map = False
    skipping = False
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1]
                elif words:
                    in_map = False
            if line.startswith("*D_NET"):
                in_map = False
                words = line.split()
                name = names.get(words[1], words[1])
                if name in drop:
                    skipping = True
                    dropped.add(name)
                    continue
                kept += 1
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            out.write(line)
    if kept == 0:
        print(f"eco_spef: FAIL, {source} holds no net")
        sys.exit(1)
    print(f"eco_spef: {len(dropped)} of {len(drop)} listed nets dropped, {kept} nets kept, "
          f"{len(drop - dropped)} listed nets were not in the SPEF (new nets)")


main()
