"""ECO netlist tools on a small database"""

import json
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPTS = ROOT / "scripts"
sys.path.insert(0, str(SCRIPTS))

import eco_netlist  # noqa: E402

PLATFORM = Path("/opt/orfs/flow/platforms/ihp-sg13g2")
PDK_LIBERTY = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / eco_netlist.STDCELL_LIB
OPENROAD = ["openroad", "-threads", "2", "-no_init", "-no_splash", "-exit"]

PORTS = """module top(clk, rst_n, a, b, scan_en, scan_in, y, scan_out);
  input clk;
  input rst_n;
  input a;
  input b;
  input scan_en;
  input scan_in;
  output y;
  output scan_out;
"""

OLD = PORTS + """
  sg13g2_nand2_1 _10_ (.A(a), .B(b), .Y(n1));
  sg13g2_dfrbpq_1 \\r1$_DFF_PN0_ (.CLK(clk), .D(n1), .Q(q1), .RESET_B(rst_n));
  sg13g2_and2_1 _12_ (.A(a), .B(q1), .X(n3));
  sg13g2_dfrbpq_1 \\r2$_DFF_PN0_ (.CLK(clk), .D(n3), .Q(q2), .RESET_B(rst_n));
  sg13g2_buf_1 _13_ (.A(q2), .X(y));
endmodule
"""

# r2 takes a NOR3 cone, r3 is new
NEW = PORTS + """
  sg13g2_nand2_1 _20_ (.A(b), .B(a), .Y(m1));
  sg13g2_dfrbpq_1 \\r1$_DFF_PN0_ (.CLK(clk), .D(m1), .Q(p1), .RESET_B(rst_n));
  sg13g2_nor3_1 _21_ (.A(a), .B(b), .C(p1), .Y(m2));
  sg13g2_dfrbpq_1 \\r2$_DFF_PN0_ (.CLK(clk), .D(m2), .Q(p2), .RESET_B(rst_n));
  sg13g2_xor2_1 _22_ (.A(m1), .B(p2), .X(m3));
  sg13g2_dfrbpq_1 \\r3$_DFF_PN0_ (.CLK(clk), .D(m3), .Q(p3), .RESET_B(rst_n));
  sg13g2_buf_1 _23_ (.A(p2), .X(y));
endmodule
"""

# The old netlist as the flow leaves it: port buffers, scan flops on one chain, a clock buffer
LAYOUT = PORTS + """
  sg13g2_buf_4 input1 (.A(a), .X(net1));
  sg13g2_buf_4 input2 (.A(b), .X(net2));
  sg13g2_buf_4 input3 (.A(rst_n), .X(net3));
  sg13g2_buf_4 input4 (.A(scan_en), .X(net4));
  sg13g2_buf_4 input5 (.A(scan_in), .X(net5));
  sg13g2_buf_8 clkbuf_0_clk (.A(clk), .X(clknet));
  sg13g2_nand2_2 _10_ (.A(net1), .B(net2), .Y(n1));
  sg13g2_sdfrbpq_1 \\r1$_DFF_PN0_ (.CLK(clknet), .D(n1), .Q(q1), .RESET_B(net3), .SCD(net5), .SCE(net4));
  sg13g2_and2_1 _12_ (.A(net1), .B(q1), .X(n3));
  sg13g2_sdfrbpq_1 \\r2$_DFF_PN0_ (.CLK(clknet), .D(n3), .Q(q2), .RESET_B(net3), .SCD(q1), .SCE(net4));
  sg13g2_buf_4 output1 (.A(q2), .X(y));
  sg13g2_buf_4 output2 (.A(q2), .X(scan_out));
endmodule
"""

DATABASE = f"""read_lef {PLATFORM}/lef/sg13g2_tech.lef
read_lef {PLATFORM}/lef/sg13g2_stdcell.lef
read_liberty {PLATFORM}/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_verilog layout.v
link_design top
initialize_floorplan -die_area "0 0 60 60" -core_area "10 10 50 50" -site CoreSite

# place the cells side by side, row after row
set core [[ord::get_db_block] getCoreArea]
set x [$core xMin]
set y [$core yMin]
foreach inst [[ord::get_db_block] getInsts] {{
  set master [$inst getMaster]
  if {{$x + [$master getWidth] > [$core xMax]}} {{
    set x [$core xMin]
    set y [expr {{$y + [$master getHeight]}}]
  }}
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set x [expr {{$x + [$master getWidth]}}]
}}
write_db base.odb
puts "eco_tools_test: wrote base.odb"
"""


def run(command, work, **env):
    print("running:", " ".join(str(part) for part in command), flush=True)
    result = subprocess.run([str(part) for part in command], cwd=work, env={**os.environ, **env},
                            capture_output=True, text=True, timeout=120)
    print(result.stdout, result.stderr, flush=True)
    return result


def step(command, work, **env):
    result = run(command, work, **env)
    assert result.returncode == 0, f"{command[-1]} exited with {result.returncode}"
    return result


@pytest.fixture(scope="module")
def eco(tmp_path_factory):
    work = tmp_path_factory.mktemp("eco")
    for path in (PLATFORM / "lef" / "sg13g2_stdcell.lef", PDK_LIBERTY):
        assert path.exists(), f"{path} is not installed"
    (work / "old.v").write_text(OLD)
    (work / "new.v").write_text(NEW)
    (work / "layout.v").write_text(LAYOUT)
    (work / "database.tcl").write_text(DATABASE)

    # build the base database
    step(OPENROAD + ["database.tcl"], work)

    # dump, plan, apply and write the patched netlist
    step(OPENROAD + ["-python", SCRIPTS / "eco_dump.py"], work, ECO_FROM="base.odb", ECO_DUMP="dump.json")
    step([sys.executable, SCRIPTS / "eco_netlist.py", "--old", "old.v", "--new", "new.v", "--dump", "dump.json",
          "--plan", "plan.json"], work)
    step(OPENROAD + ["-python", SCRIPTS / "eco_apply.py"], work, ECO_PLAN="plan.json", ECO_FROM="base.odb",
         ECO_TO="eco.odb", ECO_REPORT="apply.json")
    step(OPENROAD + [SCRIPTS / "eco_verilog.tcl"], work, ECO_DB="eco.odb", ECO_VERILOG="eco.v")
    return work


def test_dump_records_the_database(eco):
    dump = json.loads((eco / "dump.json").read_text())
    print("instances:", sorted(dump["instances"]))
    assert len(dump["instances"]) == 12
    assert dump["ports"]["scan_en"] == ["scan_en", "INPUT"]
    flop = dump["instances"]["r2$_DFF_PN0_"]
    assert flop["master"] == "sg13g2_sdfrbpq_1"
    assert flop["status"] == "PLACED"
    assert flop["pins"]["D"] == ["n3", "INPUT"]
    assert flop["pins"]["Q"] == ["q2", "OUTPUT"]
    assert json.loads((eco / "plan.json").read_text())["scan_enable"] == "net4"


def test_apply_adds_places_and_sweeps(eco):
    report = json.loads((eco / "apply.json").read_text())
    print("report:", json.dumps(report))
    assert report["cells_added"] == {"sg13g2_nor3_1": 1, "sg13g2_sdfrbpq_1": 1, "sg13g2_xor2_1": 1}
    assert report["cells_removed"] == [{"name": "_12_", "master": "sg13g2_and2_1"}]
    assert report["nets_dropped"] == ["n3"]

    # dump the patched database to see where the new cells went
    step(OPENROAD + ["-python", SCRIPTS / "eco_dump.py"], eco, ECO_FROM="eco.odb", ECO_DUMP="eco_dump.json")
    instances = json.loads((eco / "eco_dump.json").read_text())["instances"]
    added = [name for name in instances if name.startswith("eco_cell_") or name.startswith("r3")]
    assert len(added) == 3
    for name in added:
        x, y = instances[name]["location"]
        print(f"{name} at {x} {y}")
        assert instances[name]["status"] == "PLACED"
        assert 10000 <= x <= 50000 and 10000 <= y <= 50000


def test_verilog_holds_the_patch(eco):
    library = eco_netlist.load_library([str(PDK_LIBERTY)])
    gate = eco_netlist.read_verilog(str(eco / "eco.v")).index(library)
    assert "_12_" not in gate.instances
    master, pins = gate.instances["r2$_DFF_PN0_"]
    driver = gate.drivers[pins["D"]][0]
    cone = gate.instances[driver]
    print("r2 D from", driver, cone)
    assert cone[0] == "sg13g2_nor3_1"
    assert sorted(net for pin, net in cone[1].items() if pin != "Y") == ["net1", "net2", "q1"]
    master, pins = gate.instances["r3$_DFF_PN0_"]
    assert master == "sg13g2_sdfrbpq_1"
    assert "CLK" not in pins and pins["SCE"] == "net4"


def test_proof_passes_on_the_patch(eco):
    result = run([sys.executable, SCRIPTS / "eco_proof.py", "--gold", "new.v", "--gate", "eco.v",
                  "--work", "proof"], eco)
    assert result.returncode == 0
    assert "eco_proof: PASS all 9 outputs are equal" in result.stdout


def test_proof_fails_on_a_wrong_cell(eco):
    step([sys.executable, ROOT / "tests" / "cases" / "wrong_cell.py", "eco.v", "wrong_cell.v"], eco)
    result = run([sys.executable, SCRIPTS / "eco_proof.py", "--gold", "new.v", "--gate", "wrong_cell.v",
                  "--work", "proof_wrong_cell"], eco)
    assert result.returncode == 1
    assert "differs: r2/D" in result.stdout
    assert "eco_proof: FAIL" in result.stdout
