#!/usr/bin/env python3
"""Census of the load conditions: clock power that each one's gate would save"""

import argparse
import collections
import json
import re
import sys

CYCLE_NS = 7.5
LEAF_SLEW_NS = 0.12
SUPPLY_V = 1.2
GATED_NET_F = 20e-15


def fail(message):
    sys.exit(f"census_table: FAIL, {message}")


def read_saif(path, scope):
    """T0 and T1 of every net directly under the scope, in the file's time unit"""
    text = open(path).read()
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not duration:
        fail(f"{path} gives no duration")
    # walk the instance tree down to the scope
    position = 0
    for name in scope:
        match = re.compile(r"\(INSTANCE\s+" + re.escape(name) + r"\b").search(text, position)
        if not match:
            fail(f"{path} has no instance {name}")
        position = match.end()
    nets = {}
    block = re.compile(r"\(NET\b").search(text, position)
    if not block:
        fail(f"{path} has no nets under {'/'.join(scope)}")
    for match in re.finditer(r"\(([\w\\\[\]\.$]+)\s+\(T0\s+(\d+)\)\s+\(T1\s+(\d+)\)", text[block.end():]):
        nets.setdefault(match.group(1).replace("\\", ""), (int(match.group(2)), int(match.group(3))))
    return int(duration.group(1)), nets


def liberty_cell(text, cell):
    start = text.find(f"cell ({cell})")
    if start < 0:
        fail(f"the Liberty has no {cell}")
    end = text.find("\n  cell (", start + 10)
    return text[start:end if end > 0 else len(text)]


def pin_groups(cell_text, pin):
    start = cell_text.find(f"pin ({pin})")
    if start < 0:
        fail(f"no pin {pin}")
    end = cell_text.find("\n    pin (", start + 10)
    block = cell_text[start:end if end > 0 else len(cell_text)]
    return re.findall(r"internal_power \(\) \{(.*?)\n      \}", block, re.S)


def energy_at(group, slew):
    """rise plus fall energy of an internal power group at an input slew, in joules"""
    total = 0.0
    for table in re.findall(r"_power \((\w+)\) \{(.*?)\}", group, re.S):
        index = re.search(r'index_1 \("([^"]+)"\)', table[1])
        values = [float(value) for value in re.search(r'values \( \\?\s*"([^"]+)"', table[1]).group(1).split(",")]
        if index is None:
            total += values[0]
            continue
        points = [float(value) for value in index.group(1).split(",")]
        below = max(i for i, point in enumerate(points) if point <= slew)
        above = min(below + 1, len(points) - 1)
        weight = 0 if above == below else (slew - points[below]) / (points[above] - points[below])
        total += values[below] + weight * (values[above] - values[below])
    return total * 1e-12


def clock_energies(liberty):
    """A flip-flop's clock pin with Q held, and a gate's clock pin closed and its output switching"""
    text = open(liberty).read()
    flop = [group for group in pin_groups(liberty_cell(text, "sg13g2_sdfrbpq_1"), "CLK")
            if re.search(r'when : "\(!?D \* RESET_B \* !SCE \* !?Q\)"', group)]
    if len(flop) != 2:
        fail("the scan flip-flop's clock pin has no held-state power in the Liberty")
    flop_j = sum(energy_at(group, LEAF_SLEW_NS) for group in flop) / 2
    gate = liberty_cell(text, "sg13g2_slgcp_1")
    closed = [group for group in pin_groups(gate, "CLK") if "when" not in group]
    opened = [group for group in pin_groups(gate, "GCLK") if 'related_pin : "CLK"' in group]
    if len(closed) != 1 or len(opened) != 1:
        fail("the clock gate's power groups are not as expected")
    return flop_j, energy_at(closed[0], LEAF_SLEW_NS), energy_at(opened[0], LEAF_SLEW_NS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--groups", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--workload", required=True)
    parser.add_argument("--virus", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--target-mw", type=float, default=10.0)
    parser.add_argument("--lead-mw", type=float, default=3.07)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rst", required=True)
    arguments = parser.parse_args()

    groups = json.load(open(arguments.groups))["groups"]
    power = json.load(open(arguments.power))
    flop_j, closed_j, opened_j = clock_energies(arguments.liberty)
    period = CYCLE_NS * 1e-9
    pin_w = flop_j / period
    closed_w = closed_j / period
    opened_w = (opened_j + GATED_NET_F * SUPPLY_V ** 2) / period
    print(f"census_table: clock pin with Q held {pin_w * 1e6:.3f} uW, gate closed {closed_w * 1e6:.3f} uW, "
          f"gate open {closed_w * 1e6 + opened_w * 1e6:.3f} uW")

    # floorplan bands between the rows of SRAMs
    macros = power["macros"]
    edges = sorted({box[2] for box in macros} | {box[4] for box in macros})
    scope = ["bpe_activity_tb", "bench", "dut"]
    activity = {name: read_saif(path, scope) for name, path in
                (("workload", arguments.workload), ("power_virus", arguments.virus))}

    # each flip-flop's clock pin and its share of the leaf driver above it
    flops = {}
    for name, master, net, driver, sinks, watts, x, y in power["flops"]:
        register = name.replace("\\", "").split("$_")[0]
        share = power["drivers"].get(driver, 0.0) / max(sinks, 1) if net.startswith("clknet_leaf") else 0.0
        band = sum(1 for edge in edges if edge <= y)
        flops[register] = {"pin_w": pin_w, "leaf_w": share, "net": net, "band": band}
    print(f"census_table: {len(flops)} flip-flops on the database, {len(edges) + 1} floorplan bands")

    rows = []
    for group in groups:
        if group["clock"] != "clk" or group["enable"] is None:
            continue
        missing = [name for name in group["registers"] if name not in flops]
        found = [flops[name] for name in group["registers"] if name in flops]
        if len(missing) > len(group["registers"]) // 10:
            fail(f"group {group['probe']} ({group['registers'][0]}): {len(missing)} of {group['flops']} "
                 f"flip-flops are not on the database")
        group_pin_w = sum(flop["pin_w"] for flop in found)
        leaf_w = sum(flop["leaf_w"] for flop in found)

        # one gate a region, by the floorplan band of the flip-flops (rows of banks)
        bands = collections.Counter(flop["band"] for flop in found)
        gates = max(1, sum(1 for count in bands.values() if count >= 8))
        row = {"probe": group["probe"], "enable": group["enable"], "polarity": group["polarity"],
               "flops": group["flops"], "on_database": len(found), "units": group["units"],
               "first": group["registers"][0], "last": group["registers"][-1],
               "clock_w": group_pin_w + leaf_w, "pin_w": group_pin_w, "leaf_w": leaf_w, "gates": gates,
               "bands": dict(bands)}
        for test, (duration, nets) in activity.items():
            if group["probe"] not in nets:
                fail(f"{test} activity has no {group['probe']}")
            low, high = nets[group["probe"]]
            if low + high == 0:
                fail(f"{test} activity of {group['probe']} is empty")
            duty = (high if group["polarity"] == "P" else low) / (low + high)
            row[f"duty_{test}"] = duty
            row[f"saving_{test}_w"] = (group_pin_w + leaf_w) * (1 - duty) - gates * (closed_w + opened_w * duty)
        rows.append(row)

    # choose in order of the power virus saving until the target
    # Then take the other entries of each queue or array that has one chosen, so that its entries are
    # gated alike.
    rows.sort(key=lambda row: -row["saving_power_virus_w"])
    virus = 0.0
    for row in rows:
        row["family"] = re.sub(r"\[\d+\]", "", row["first"])
        row["chosen"] = virus < arguments.target_mw * 1e-3 and row["saving_power_virus_w"] > 0
        if row["chosen"]:
            virus += row["saving_power_virus_w"]
    families = {row["family"] for row in rows if row["chosen"]}
    for row in rows:
        if not row["chosen"] and row["family"] in families and row["saving_power_virus_w"] > 0:
            row["chosen"] = "entry"
    virus = sum(row["saving_power_virus_w"] for row in rows if row["chosen"])
    workload = sum(row["saving_workload_w"] for row in rows if row["chosen"])
    print(f"census_table: {sum(1 for row in rows if row['chosen'])} groups chosen, {sum(row['flops'] for row in rows if row['chosen'])} flip-flops, "
          f"power virus saving {virus * 1e3:.2f} mW, workload saving {workload * 1e3:.2f} mW")
    lead_kept = workload >= virus - arguments.lead_mw * 1e-3
    print(f"census_table: workload saving {'at least' if lead_kept else 'BELOW'} the virus's less its lead "
          f"({(virus - arguments.lead_mw * 1e-3) * 1e3:.2f} mW)")
    write_rst(arguments.rst, rows, f"Chosen: {sum(1 for row in rows if row['chosen'])} load conditions, "
              f"{sum(row['flops'] for row in rows if row['chosen'])} flip-flops, power virus saving "
              f"{virus * 1e3:.2f} mW, workload saving {workload * 1e3:.2f} mW.")
    json.dump({"pin_w": pin_w, "gate_closed_w": closed_w, "gate_open_w": closed_w + opened_w, "target_mw": arguments.target_mw, "lead_mw": arguments.lead_mw,
               "virus_saving_mw": virus * 1e3, "workload_saving_mw": workload * 1e3, "lead_kept": lead_kept,
               "rows": rows}, open(arguments.out, "w"), indent=1)


def write_rst(path, rows, totals):
    def name_of(row):
        first, last = row["first"], row["last"]
        prefix = first[:next((i for i, (a, b) in enumerate(zip(first, last)) if a != b), len(first))]
        return (prefix.rstrip("[_.") or first) + ("*" if first != last else "")

    lines = [".. Generated by scripts/census/table.py (make census); do not edit.", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - load condition", "     - flops", "     - gates", "     - clock power (uW)",
             "     - duty, workload", "     - duty, power virus", "     - saving, workload (uW)",
             "     - saving, power virus (uW)", "     - chosen"]
    for row in rows:
        lines += [f"   * - ``{name_of(row)}`` (``{row['enable']}``)", f"     - {row['flops']}", f"     - {row['gates']}",
                  f"     - {row['clock_w'] * 1e6:.1f}", f"     - {row['duty_workload']:.3f}",
                  f"     - {row['duty_power_virus']:.3f}", f"     - {row['saving_workload_w'] * 1e6:.1f}",
                  f"     - {row['saving_power_virus_w'] * 1e6:.1f}", f"     - {'yes' if row['chosen'] is True else 'yes, entry' if row['chosen'] else 'no'}"]
    lines += ["", totals, ""]
    open(path, "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
