#!/usr/bin/env python3
"""Flip-flops of the synthesized RTL grouped by load condition"""

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import time

# the synthesis script's steps up to the flip-flops with enables, before they are mapped to cells
FRONT = """read_rtlil {rtlil}
hierarchy -check -top bpe
proc
flatten
memory_collect
memory_map
synth -top bpe -run coarse:fine -nofsm -booth
opt -fast -full
memory_map
opt -full
techmap
opt -fast
splitnets
rename -wire t:$_*DFF*
opt -purge
"""


def run_yosys(script, log):
    start = time.time()
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"census_groups: FAIL, yosys stopped, see {log}")
    print(f"census_groups: yosys {os.path.basename(script)} took {time.time() - start:.0f} s", flush=True)


def bit_names(module):
    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
            names[bit].append((net.get("hide_name", 0), len(label), label))
    return {bit: sorted(labels)[0][2] for bit, labels in names.items()}


def unit_of(register):
    head = register.split(".")[0]
    return head if head.startswith("u_") else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtlil", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    # flip-flops with their enables, as Yosys infers them
    script = os.path.join(arguments.work, "groups.ys")
    design = os.path.join(arguments.work, "groups.json")
    with open(script, "w") as stream:
        stream.write(FRONT.format(rtlil=arguments.rtlil))
        stream.write(f"write_json {design}\n")
    run_yosys(script, os.path.join(arguments.work, "groups.log"))
    module = json.load(open(design))["modules"]["bpe"]
    names = bit_names(module)

    # group by clock net, enable net and the enable's polarity
    groups = collections.defaultdict(list)
    kinds = collections.Counter()
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if "DFF" not in kind:
            continue
        if not re.fullmatch(r"\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|ALDFF|ALDFFE|DFFSR|DFFSRE)_[PN01]+_", kind):
            sys.exit(f"census_groups: FAIL, flip-flop type {kind} is not understood")
        kinds[kind] += 1
        connections = cell["connections"]
        clock = names.get(connections["C"][0], "?")
        # The synthesis script names each flip-flop after its register bit, and the layout keeps the name.
        register = cell_name.split("$_")[0]
        if register.startswith("$"):
            sys.exit(f"census_groups: FAIL, a {kind} has no register name ({cell_name})")
        if "E" in connections:
            enable = connections["E"][0]
            polarity = kind.strip("_")[-1]
            key = (clock, enable, polarity)
        else:
            key = (clock, None, None)
        groups[key].append(register)
    print("census_groups: flip-flop types " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))

    # one row a group, with an output port for each enable so that simulation can read its duty
    rows = []
    probes = []
    for (clock, enable, polarity), registers in sorted(groups.items(), key=lambda item: (-len(item[1]), item[1][0])):
        registers.sort()
        row = {"clock": clock, "flops": len(registers), "registers": registers,
               "units": dict(collections.Counter(unit_of(name) for name in registers).most_common())}
        if enable is None:
            row["enable"] = None
        else:
            probe = f"census_enable_{len(probes)}"
            probes.append((probe, enable))
            row.update(enable=names.get(enable, str(enable)), polarity=polarity, probe=probe)
        rows.append(row)
    enabled = sum(row["flops"] for row in rows if row["enable"])
    total = sum(row["flops"] for row in rows)
    print(f"census_groups: {total} flip-flops, {enabled} in {len(probes)} groups with an enable, "
          f"{total - enabled} without")

    # a netlist with the enables as outputs, for the activity bench
    script = os.path.join(arguments.work, "probes.ys")
    with open(script, "w") as stream:
        stream.write(FRONT.format(rtlil=arguments.rtlil))
        for probe, enable in probes:
            stream.write(f"add -output {probe} 1\n")
            stream.write(f"connect -set {probe} {names[enable]}\n")
        stream.write(f"write_verilog -noattr {os.path.join(arguments.work, 'probes.v')}\n")
    run_yosys(script, os.path.join(arguments.work, "probes.log"))
    json.dump({"groups": rows}, open(arguments.out, "w"), indent=1)
    print(f"census_groups: {len(rows)} groups written to {arguments.out}")


if __name__ == "__main__":
    main()
