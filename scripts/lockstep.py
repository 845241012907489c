#!/usr/bin/env python3
"""Lockstep top generator"""

import argparse
import io
import json
import os
import re
import subprocess
import sys
import tarfile

KIT = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
CORNER = "typ_1p20V_25C"
STATE_CELLS = {
    "$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
    "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff",
}
# Kit cells that the project models itself, so that Verilator can run them.
OWN_MODELS = {"sg13g2_slgcp_1"}


def fail(message):
    print(f"lockstep: FAIL, {message}")
    sys.exit(1)


def defined_units(text):
    return re.findall(r"^\s*(?:module|macromodule|package|interface)\s+(?:automatic\s+|static\s+)?(\w+)", text, re.M)


def rename(texts, prefix, keep=()):
    """Prefix every module and package that the texts define, except those in keep, wherever it is named."""
    names = sorted({name for text in texts.values() for name in defined_units(text)} - set(keep))
    if not names:
        return texts
    pattern = re.compile(r"\b(" + "|".join(map(re.escape, names)) + r")\b")
    return {path: pattern.sub(lambda match: prefix + match[1], text) for path, text in texts.items()}


def reference_sources(commit, out):
    """Read the design description and its RTL at the commit, and write them under out."""
    try:
        design = json.loads(subprocess.run(["git", "show", f"{commit}:design.json"], check=True,
                                           capture_output=True, text=True).stdout)
    except subprocess.CalledProcessError as error:
        fail(f"git cannot read design.json at {commit}: {error.stderr.strip()}")
    paths = design["files"] + design.get("inc", [])
    archive = subprocess.run(["git", "archive", "--format=tar", commit, "--", *paths], capture_output=True)
    if archive.returncode:
        fail(f"git archive of {commit} failed: {archive.stderr.decode().strip()}")
    texts = {}
    with tarfile.open(fileobj=io.BytesIO(archive.stdout)) as tar:
        for member in tar.getmembers():
            if member.isfile():
                texts[member.name] = tar.extractfile(member).read().decode()
    missing = [path for path in design["files"] if path not in texts]
    if missing:
        fail(f"{commit} lacks {' '.join(missing)}")
    write_tree(out, texts)
    return design, texts


def write_tree(out, texts):
    for path, text in texts.items():
        target = os.path.join(out, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target, "w") as handle:
            handle.write(text)


def cell_libraries(macros):
    libraries = [f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_{CORNER}.lib"]
    libraries += [f"{KIT}/sg13g2_sram/lib/{macro}_{CORNER}.lib" for macro in macros]
    for library in libraries:
        if not os.path.isfile(library):
            fail(f"{library} is missing")
    return libraries


def elaborate(label, root, design, libraries, out):
    """Flatten the design with Yosys, without optimization, and return its top module."""
    files = [os.path.join(root, name) for name in design["files"]]
    incs = " ".join(f"-I {os.path.join(root, name)}" for name in design.get("inc", []))
    netlist = os.path.join(out, f"{label}_flat.json")
    script = "; ".join([
        *(f"read_liberty -lib {library}" for library in libraries),
        f"read_slang {incs} --top {design['top']} {' '.join(files)}",
        f"hierarchy -top {design['top']}",
        "proc",
        "flatten",
        "memory_collect",
        f"write_json {netlist}",
    ])
    log = os.path.join(out, f"{label}_yosys.log")
    done = subprocess.run(["yosys", "-q", "-l", log, "-p", script], capture_output=True, text=True)
    if done.returncode:
        print(done.stdout[-2000:] + done.stderr[-2000:])
        fail(f"Yosys could not read the {label} RTL, see {log}")
    with open(netlist) as handle:
        return json.load(handle)["modules"][design["top"]]


def hierarchical_name(netname):
    hdlname = netname.get("attributes", {}).get("hdlname")
    return ".".join(hdlname.split(" ")) if hdlname else None


def registers(top):
    """Every flip-flop, latch and written memory of a flat module, by RTL name."""
    names = {}
    for name, wire in top["netnames"].items():
        if wire.get("hide_name"):
            continue
        path = hierarchical_name(wire) or name
        for index, bit in enumerate(wire["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((path, index, len(wire["bits"])))

    found = {}
    unnamed = []
    kinds = {"left out": 0}
    for cell_name, cell in top["cells"].items():
        kind = cell["type"]
        if kind in STATE_CELLS:
            kinds[kind] = kinds.get(kind, 0) + 1
            for bit in cell["connections"]["Q"]:
                if not isinstance(bit, int) or bit not in names:
                    unnamed.append(f"{cell_name} ({cell.get('attributes', {}).get('src', 'no source')})")
                    continue
                # take the deepest name where ports alias a register
                path, index, width = sorted(names[bit], key=lambda item: (-item[0].count("."), item[0]))[0]
                entry = found.setdefault(path, {"kind": "flop", "width": width, "mask": 0})
                entry["mask"] |= 1 << index
        elif kind == "$mem_v2":
            # leave out tables and arrays that only combinational logic writes
            parameters = cell["parameters"]
            if int(parameters["WR_PORTS"], 2) == 0 or int(parameters["WR_CLK_ENABLE"], 2) == 0:
                kinds["left out"] += 1
                continue
            if parameters["MEMID"].startswith("$"):
                unnamed.append(f"memory {parameters['MEMID']} ({cell.get('attributes', {}).get('src', 'no source')})")
                continue
            kinds["$mem_v2"] = kinds.get("$mem_v2", 0) + 1
            found[parameters["MEMID"].lstrip("\\")] = {
                "kind": "memory",
                "width": int(parameters["WIDTH"], 2),
                "offset": int(parameters["OFFSET"], 2),
                "size": int(parameters["SIZE"], 2),
            }
    if unnamed:
        fail(f"{len(unnamed)} register bits or memories have no RTL name, the first {unnamed[0]}")
    return found, kinds


def bits_of(entry):
    if entry["kind"] == "memory":
        return entry["width"] * entry["size"]
    return bin(entry["mask"]).count("1")


def ports(top):
    return {name: (port["direction"], len(port["bits"])) for name, port in top["ports"].items()}


def kit_cells(top):
    return {cell["type"] for cell in top["cells"].values() if not cell["type"].startswith("$")}


def write_cell_models(cells, libraries, out):
    """Liberty models of the standard cells that the RTL instantiates and the project does not model."""
    wanted = sorted(name for name in cells if name.startswith("sg13g2_") and name not in OWN_MODELS)
    target = os.path.join(out, "cells.v")
    if not wanted:
        with open(target, "w") as handle:
            handle.write("// no standard cells\n")
        return target
    script = f"read_liberty -ignore_miss_func {libraries[0]}; select {' '.join(wanted)}; " \
             f"write_verilog -noattr -selected {target}"
    done = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if done.returncode:
        fail(f"Yosys could not write the models of {' '.join(wanted)}: {done.stderr.strip()[-500:]}")
    return target


def compare_lists(design, reference):
    problems = []
    for path in sorted(set(design) | set(reference)):
        if path not in design:
            problems.append(f"{path}: the design under test lacks this register of the reference")
        elif path not in reference:
            problems.append(f"{path}: the design under test has this register and the reference does not")
        elif design[path] != reference[path] and not packed_words(design[path], reference[path]):
            problems.append(f"{path}: {describe(design[path])} in the design under test, "
                            f"{describe(reference[path])} in the reference")
    return problems


def packed_words(design, reference):
    """A reference memory that the design holds as a packed array of flops, every bit of every word.

    Words written on their own gated clocks must be packed, since Yosys cannot map a memory with
    several write clocks. The top still compares the array word by word."""
    if reference["kind"] != "memory" or design["kind"] != "flop" or reference["offset"] != 0:
        return False
    bits = reference["width"] * reference["size"]
    return design["width"] == bits and design["mask"] == (1 << bits) - 1


def describe(entry):
    if entry["kind"] == "memory":
        return f"memory of {entry['size']} words of {entry['width']} bits from index {entry['offset']}"
    return f"{bits_of(entry)} flop bits of {entry['width']} (mask {entry['mask']:x})"


def wrapper(top_name, port_list, found, dut_top, ref_top, header):
    """The top that the bench instantiates: both designs side by side and the comparison."""
    widest = max([entry["width"] for entry in found.values()] + [width for _, width in port_list.values()])
    lines = [f"// {line}" for line in header]
    lines += ["", "`timescale 1ns/1ps", "", f"module {top_name} ("]
    declarations = []
    for name, (direction, width) in port_list.items():
        kind = "input " if direction == "input" else "output"
        vector = f"[{width - 1}:0] " if width > 1 else ""
        declarations.append(f"  {kind} logic {vector}{name}")
    lines.append(",\n".join(declarations))
    lines += [");", ""]

    outputs = [name for name, (direction, _) in port_list.items() if direction == "output"]
    lines.append("  // outputs of the reference")
    for name in outputs:
        width = port_list[name][1]
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  logic {vector}reference_{name};")
    lines.append("")

    for instance, module, prefix in (("u_dut", dut_top, ""), ("u_ref", ref_top, "reference_")):
        lines.append(f"  {module} {instance} (")
        connections = []
        for name, (direction, _) in port_list.items():
            signal = prefix + name if direction == "output" else name
            connections.append(f"    .{name} ({signal})")
        lines.append(",\n".join(connections))
        lines += ["  );", ""]

    register_bits = sum(bits_of(entry) for entry in found.values())
    memories = sum(1 for entry in found.values() if entry["kind"] == "memory")
    lines += [
        f"  localparam int REGISTERS = {len(found)};",
        f"  localparam int REGISTER_BITS = {register_bits};",
        f"  localparam int MEMORIES = {memories};",
        f"  localparam int OUTPUTS = {len(outputs)};",
        f"  localparam int WIDEST = {widest};",
        "",
        "  string test_name = \"\";",
        "  longint cycle = 0;",
        "  longint clk_samples = 0;",
        "  longint csr_clk_samples = 0;",
        "  int differences;",
        "  realtime clk_rise = -1.0;",
        "  realtime clk_fall = -1.0;",
        "  realtime csr_clk_rise = -1.0;",
        "  realtime csr_clk_fall = -1.0;",
        "",
        "  initial begin",
        "    string seed;",
        "    void'($value$plusargs(\"test=%s\", test_name));",
        "    if ($value$plusargs(\"seed=%s\", seed)) test_name = {test_name, \" seed=\", seed};",
        "    $display(\"lockstep: comparing %0d registers (%0d bits, %0d memories among them) and %0d outputs\",",
        "             REGISTERS, REGISTER_BITS, MEMORIES, OUTPUTS);",
        "  end",
        "",
        "  always @(posedge clk) cycle <= cycle + 1;",
        "",
        "  function automatic void report(string name, int width, logic [WIDEST-1:0] design_value,",
        "                                 logic [WIDEST-1:0] reference_value, string clock);",
        "    differences++;",
        "    if (differences <= 8)",
        "      $display(\"LOCKSTEP FAIL: test=%s, %s differs at %0.3f ns (cycle %0d, %s low): design %0d'h%0h, reference %0d'h%0h\",",
        "               test_name, name, $realtime, cycle, clock, width, design_value, width, reference_value);",
        "  endfunction",
        "",
        "  task automatic compare(string clock);",
        "    differences = 0;",
    ]
    for name in outputs:
        width = port_list[name][1]
        lines.append(f"    if ({name} != reference_{name}) report(\"output {name}\", {width}, "
                     f"WIDEST'({name}), WIDEST'(reference_{name}), clock);")
    for path in sorted(found):
        entry = found[path]
        width = entry["width"]
        if entry["kind"] == "memory":
            first = entry["offset"]
            last = first + entry["size"] - 1
            lines += [
                f"    for (int i = {first}; i <= {last}; i++)",
                f"      if (u_dut.{path}[i] != u_ref.{path}[i])",
                f"        report($sformatf(\"{path}[%0d]\", i), {width}, WIDEST'($unsigned(u_dut.{path}[i])), "
                f"WIDEST'($unsigned(u_ref.{path}[i])), clock);",
            ]
        else:
            # stream the value, since an unpacked array that is not a memory is flat in Yosys's view
            mask = entry["mask"]
            lines += [
                "    begin",
                f"      logic [{width - 1}:0] design_value, reference_value;",
                f"      design_value = {{>>{{u_dut.{path}}}}};",
                f"      reference_value = {{>>{{u_ref.{path}}}}};",
                f"      if (((design_value ^ reference_value) & {width}'h{mask:x}) != 0)",
                f"        report(\"{path}\", {width}, WIDEST'(design_value), WIDEST'(reference_value), clock);",
                "    end",
            ]
    lines += [
        "    if (differences > 0) begin",
        "      $display(\"LOCKSTEP FAIL: test=%s, %0d differences at %0.3f ns (cycle %0d)\", test_name, differences,",
        "               $realtime, cycle);",
        "      $finish;",
        "    end",
        "  endtask",
        "",
        "  // Sample on the falling edges, when every flop of both designs has settled from the rising edge.",
        "  always @(negedge clk) begin",
        "    clk_fall = $realtime;",
        "    if (csr_clk_rise == clk_fall) coincide(\"clk falls\", \"csr_clk rises\");",
        "    clk_samples++;",
        "    compare(\"clk\");",
        "  end",
        "",
        "  always @(negedge csr_clk) begin",
        "    csr_clk_fall = $realtime;",
        "    if (clk_rise == csr_clk_fall) coincide(\"csr_clk falls\", \"clk rises\");",
        "    csr_clk_samples++;",
        "    compare(\"csr_clk\");",
        "  end",
        "",
        "  // Refuse a sample in the time step of the other clock's rising edge, whose order is not defined.",
        "  always @(posedge clk) begin",
        "    clk_rise = $realtime;",
        "    if (csr_clk_fall == clk_rise) coincide(\"csr_clk falls\", \"clk rises\");",
        "  end",
        "",
        "  always @(posedge csr_clk) begin",
        "    csr_clk_rise = $realtime;",
        "    if (clk_fall == csr_clk_rise) coincide(\"clk falls\", \"csr_clk rises\");",
        "  end",
        "",
        "  function automatic void coincide(string sample, string edge_name);",
        "    $display(\"LOCKSTEP FAIL: test=%s, no comparison possible at %0.3f ns (cycle %0d): %s as %s\",",
        "             test_name, $realtime, cycle, sample, edge_name);",
        "    $finish;",
        "  endfunction",
        "",
        "  final $display(\"lockstep: %0d samples on clk and %0d on csr_clk\", clk_samples, csr_clk_samples);",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", help="description of the design under test")
    parser.add_argument("--ref", default="5014333", help="commit of the reference RTL")
    parser.add_argument("--out", required=True, help="folder for the generated sources")
    args = parser.parse_args()

    if not os.environ.get("PDK_ROOT"):
        fail("PDK_ROOT is not set")
    with open(args.design) as handle:
        design = json.load(handle)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    top = design["top"]

    # take the reference RTL from git
    print(f"lockstep: reading the reference RTL at {args.ref}")
    reference_design, reference_texts = reference_sources(args.ref, os.path.join(out, "reference_original"))
    if reference_design["top"] != top:
        fail(f"the reference's top is {reference_design['top']}, the design's {top}")

    # list the registers of both
    libraries = cell_libraries(sorted(set(design.get("macros") or []) | set(reference_design.get("macros") or [])))
    print("lockstep: listing the registers of both designs with Yosys")
    design_top = elaborate("design", ".", design, libraries, out)
    reference_top = elaborate("reference", os.path.join(out, "reference_original"), reference_design, libraries, out)
    design_registers, design_kinds = registers(design_top)
    reference_registers, reference_kinds = registers(reference_top)
    for label, kinds in (("reference", reference_kinds), ("design", design_kinds)):
        print(f"lockstep: {label} cells " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))

    problems = compare_lists(design_registers, reference_registers)
    if ports(design_top) != ports(reference_top):
        problems.append(f"the ports differ: design {ports(design_top)}, reference {ports(reference_top)}")
    if problems:
        for problem in problems:
            print(f"lockstep: {problem}")
        fail(f"{len(problems)} registers or ports do not match between the design and the reference")

    # rename both copies, keeping the design's package for the bench
    design_texts = {}
    for name in design["files"]:
        with open(name) as handle:
            design_texts[name] = handle.read()
    packages = {name for text in design_texts.values() for name in re.findall(r"^\s*package\s+(\w+)", text, re.M)}
    renamed = {}
    for folder, prefix, texts, origin in (("design", "dut_", design_texts, "the working tree"),
                                          ("reference", "ref_", reference_texts, f"commit {args.ref}")):
        for path, text in rename(texts, prefix, packages if prefix == "dut_" else ()).items():
            note = f"// Generated by scripts/lockstep.py from {path} of {origin}, modules prefixed with {prefix}\n"
            renamed[os.path.join(folder, path)] = note + text
    write_tree(out, renamed)

    header = [
        f"Generated by scripts/lockstep.py: {top} of {args.design} beside {top} of commit {args.ref}.",
        "It is written anew by every run of make lockstep. Do not edit it.",
    ]
    with open(os.path.join(out, "lockstep_top.sv"), "w") as handle:
        handle.write(wrapper(top, ports(design_top), reference_registers, f"dut_{top}", f"ref_{top}", header))

    # standard cells that either RTL instantiates
    cells = kit_cells(design_top) | kit_cells(reference_top)
    models = write_cell_models(cells, libraries, out)

    # list the files for the build, in compile order
    files = [os.path.join(out, "design", path) for path in design["files"]]
    files += [os.path.join(out, "reference", path) for path in reference_design["files"]]
    files += [models, os.path.join(out, "lockstep_top.sv")]
    with open(os.path.join(out, "files.txt"), "w") as handle:
        handle.write("\n".join(files) + "\n")
    with open(os.path.join(out, "registers.txt"), "w") as handle:
        handle.write(f"# Registers compared, generated by scripts/lockstep.py from commit {args.ref}\n")
        for path in sorted(reference_registers):
            handle.write(f"{path} {describe(reference_registers[path])}\n")

    bits = sum(bits_of(entry) for entry in reference_registers.values())
    memories = sum(1 for entry in reference_registers.values() if entry["kind"] == "memory")
    with open(os.path.join(out, "counts.txt"), "w") as handle:
        handle.write(f"{len(reference_registers)} {bits}\n")
    print(f"lockstep: {len(reference_registers)} registers ({bits} bits, {memories} memories) in both designs")
    print(f"lockstep: {len(ports(design_top))} ports, {len(files)} files written to {args.out}")


if __name__ == "__main__":
    main()
