"""ECO netlist planner on small netlists"""

import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import eco_netlist  # noqa: E402

HEADER = """module top(clk, rst_n, a, b, c, y);
  input clk;
  input rst_n;
  input a;
  input b;
  input c;
  output y;
"""

OLD = HEADER + """
  sg13g2_nand2_1 _10_ (.A(a), .B(b), .Y(n1));
  sg13g2_buf_1 _11_ (.A(n1), .X(n2));
  sg13g2_dfrbpq_1 \\r1$_DFF_PN0_ (.CLK(clk), .D(n2), .Q(q1), .RESET_B(rst_n));
  sg13g2_and2_1 _12_ (.A(a), .B(q1), .X(n3));
  sg13g2_dfrbpq_1 \\r2$_DFF_PN0_ (.CLK(clk), .D(n3), .Q(q2), .RESET_B(rst_n));
  sg13g2_buf_1 _13_ (.A(q2), .X(y));
endmodule
"""

# r1 is rebuilt in another shape, r2 changes, r3 is new
NEW = HEADER + """
  sg13g2_and2_1 _20_ (.A(b), .B(a), .X(m0));
  sg13g2_inv_1 _21_ (.A(m0), .Y(m1));
  sg13g2_dfrbpq_1 \\r1$_DFFE_PN0P_ (.CLK(clk), .D(m1), .Q(p1), .RESET_B(rst_n));
  sg13g2_or2_1 _22_ (.A(a), .B(p1), .X(m2));
  sg13g2_dfrbpq_1 \\r2$_DFF_PN0_ (.CLK(clk), .D(m2), .Q(p2), .RESET_B(rst_n));
  sg13g2_xor2_1 _23_ (.A(m1), .B(p2), .X(m3));
  sg13g2_dfrbpq_1 \\r3$_DFF_PN0_ (.CLK(clk), .D(m3), .Q(p3), .RESET_B(rst_n));
  sg13g2_buf_1 _24_ (.A(p2), .X(y));
endmodule
"""


def instance(master, location, **pins):
    return {"master": master, "type": "CORE", "location": location, "status": "PLACED",
            "pins": {pin: list(value) for pin, value in pins.items()}}


def dump(extra_ports=()):
    instances = {
        "input1": instance("sg13g2_buf_4", [0, 0], A=("a", "INPUT"), X=("net1", "OUTPUT")),
        "input2": instance("sg13g2_buf_4", [0, 0], A=("b", "INPUT"), X=("net2", "OUTPUT")),
        "input3": instance("sg13g2_buf_4", [0, 0], A=("rst_n", "INPUT"), X=("net3", "OUTPUT")),
        "input4": instance("sg13g2_buf_4", [0, 0], A=("scan_en", "INPUT"), X=("net4", "OUTPUT")),
        "_10_": instance("sg13g2_nand2_2", [10, 0], A=("net1", "INPUT"), B=("net2", "INPUT"),
                         Y=("n1", "OUTPUT")),
        "r1$_DFF_PN0_": instance("sg13g2_sdfrbpq_1", [20, 0], CLK=("clknet1", "INPUT"), D=("n1", "INPUT"),
                                 Q=("q1", "OUTPUT"), RESET_B=("net3", "INPUT"), SCD=("scan_in", "INPUT"),
                                 SCE=("net4", "INPUT")),
        "_12_": instance("sg13g2_and2_1", [30, 0], A=("net1", "INPUT"), B=("q1", "INPUT"),
                         X=("n3", "OUTPUT")),
        "r2$_DFF_PN0_": instance("sg13g2_sdfrbpq_1", [40, 0], CLK=("clknet1", "INPUT"), D=("n3", "INPUT"),
                                 Q=("q2", "OUTPUT"), RESET_B=("net3", "INPUT"), SCD=("q1", "INPUT"),
                                 SCE=("net4", "INPUT")),
        "output1": instance("sg13g2_buf_4", [50, 0], A=("q2", "INPUT"), X=("y", "OUTPUT")),
    }
    ports = {"clk": ["clk", "INPUT"], "a": ["a", "INPUT"], "b": ["b", "INPUT"], "rst_n": ["rst_n", "INPUT"],
             "scan_en": ["scan_en", "INPUT"], "y": ["y", "OUTPUT"]}
    for port in extra_ports:
        ports[port] = [port, "INPUT"]
    nets = {net: "SIGNAL" for record in instances.values() for net, _ in record["pins"].values()}
    return {"source": "case.odb", "instances": instances, "ports": ports, "nets": nets}


@pytest.fixture(scope="module")
def library():
    return eco_netlist.load_library(eco_netlist.default_liberty_paths())


def plan(tmp_path, library, old_text, new_text, database):
    old_path = tmp_path / "old.v"
    new_path = tmp_path / "new.v"
    old_path.write_text(old_text)
    new_path.write_text(new_text)
    old = eco_netlist.read_verilog(str(old_path)).index(library)
    new = eco_netlist.read_verilog(str(new_path)).index(library)
    planner = eco_netlist.Planner(old, new, eco_netlist.Database(database), library)
    planner.plan()
    return planner


def test_changed_and_new_registers_are_found(tmp_path, library):
    planner = plan(tmp_path, library, OLD, NEW, dump())
    print("changed:", planner.changed, "new:", planner.added)
    assert planner.changed == {"r2": ["D"]}
    assert planner.added == ["r3"]


def test_cones_map_to_database_nets(tmp_path, library):
    planner = plan(tmp_path, library, OLD, NEW, dump())
    cells = {cell["master"]: cell["pins"] for cell in planner.cells}
    print("cells:", json.dumps(planner.cells))
    assert set(cells) == {"sg13g2_or2_1", "sg13g2_xor2_1"}
    assert cells["sg13g2_or2_1"]["A"] == "net1"
    assert cells["sg13g2_or2_1"]["B"] == "q1"
    assert cells["sg13g2_xor2_1"]["A"] == "n1"
    assert planner.reconnections == [{"instance": "r2$_DFF_PN0_", "pin": "D",
                                      "net": cells["sg13g2_or2_1"]["X"]}]
    flop = planner.flops[0]
    assert flop["name"] == "r3$_DFF_PN0_" and flop["master"] == "sg13g2_sdfrbpq_1"
    assert flop["pins"]["D"] == cells["sg13g2_xor2_1"]["X"]
    assert flop["pins"]["RESET_B"] == "net3"
    assert cells["sg13g2_xor2_1"]["B"] == "q2"


def test_dead_gates_are_estimated(tmp_path, library):
    planner = plan(tmp_path, library, OLD, NEW, dump())
    removed = planner.sweep_estimate()
    assert [entry["name"] for entry in removed] == ["_12_"]


def test_unmappable_port_fails(tmp_path, library):
    new_text = NEW.replace(".A(m1), .B(p2), .X(m3)", ".A(c), .B(p2), .X(m3)")
    with pytest.raises(eco_netlist.EcoError, match="port c is not in the database"):
        plan(tmp_path, library, OLD, new_text, dump())


def test_port_without_buffer_fails(tmp_path, library):
    database = dump(extra_ports=["c"])
    database["instances"]["_99_"] = instance("sg13g2_inv_1", [0, 0], A=("c", "INPUT"), Y=("n9", "OUTPUT"))
    database["instances"]["_98_"] = instance("sg13g2_inv_1", [0, 0], A=("c", "INPUT"), Y=("n8", "OUTPUT"))
    new_text = NEW.replace(".A(m1), .B(p2), .X(m3)", ".A(c), .B(p2), .X(m3)")
    with pytest.raises(eco_netlist.EcoError, match="port c drives 2 loads"):
        plan(tmp_path, library, OLD, new_text, database)


def test_command_writes_a_plan(tmp_path):
    (tmp_path / "old.v").write_text(OLD)
    (tmp_path / "new.v").write_text(NEW)
    (tmp_path / "dump.json").write_text(json.dumps(dump()))
    run = subprocess.run([sys.executable, str(ROOT / "scripts" / "eco_netlist.py"), "--old", str(tmp_path / "old.v"),
                          "--new", str(tmp_path / "new.v"), "--dump", str(tmp_path / "dump.json"),
                          "--plan", str(tmp_path / "plan.json")], capture_output=True, text=True)
    print(run.stdout, run.stderr)
    assert run.returncode == 0
    result = json.loads((tmp_path / "plan.json").read_text())
    assert result["scan_enable"] == "net4"
    assert result["estimate"]["cells_added"] == {"sg13g2_or2_1": 1, "sg13g2_sdfrbpq_1": 1, "sg13g2_xor2_1": 1}


def test_command_fails_on_an_unmappable_net(tmp_path):
    (tmp_path / "old.v").write_text(OLD)
    (tmp_path / "new.v").write_text(NEW.replace(".A(m1), .B(p2), .X(m3)", ".A(c), .B(p2), .X(m3)"))
    (tmp_path / "dump.json").write_text(json.dumps(dump()))
    run = subprocess.run([sys.executable, str(ROOT / "scripts" / "eco_netlist.py"), "--old", str(tmp_path / "old.v"),
                          "--new", str(tmp_path / "new.v"), "--dump", str(tmp_path / "dump.json"),
                          "--plan", str(tmp_path / "plan.json")], capture_output=True, text=True)
    print(run.stdout, run.stderr)
    assert run.returncode == 1
    assert "FAIL port c is not in the database" in run.stderr
    assert not (tmp_path / "plan.json").exists()
