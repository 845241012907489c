"""Model check's wrapper, constraints and comparison"""

import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import check_model  # noqa: E402

CLOCKS = {"clk": {"mean": 1.8, "early": 1.7, "late": 1.9, "pin": "f/CLK"}}
REFERENCE = "-reference_pin [get_pins {f/CLK}]"

FLAT_SDC = f"""current_design bpe
create_clock -name clk -period 7.5000 [get_ports {{clk}}]
set_max_delay -ignore_clock_latency\\
    -from [get_ports {{rst_n}}] 7.5000
set_case_analysis 0 [get_pins {{u_bist.u_bist_en_buf/X}}]
set_load -pin_load 0.0150 [get_ports {{VDD}}]
set_input_delay 3.4000 -clock [get_clocks {{clk}}] -max -add_delay {REFERENCE} [get_ports {{d[0]}}]
set_input_delay 0.0000 -clock [get_clocks {{clk}}] -min -add_delay {REFERENCE} [get_ports {{d[0]}}]
set_output_delay 3.7500 -clock [get_clocks {{clk}}] -max -add_delay {REFERENCE} [get_ports {{q}}]
set_output_delay 0.0000 -clock [get_clocks {{clk}}] -min -add_delay {REFERENCE} [get_ports {{q}}]
"""


def wrapper_sdc(tmp_path, text):
    flat = tmp_path / "flat.sdc"
    flat.write_text(text)
    out = tmp_path / "wrapper.sdc"
    check_model.write_wrapper_sdc(str(flat), CLOCKS, str(out))
    return out.read_text().splitlines()


def test_port_delays_move_to_the_reference_arrival(tmp_path):
    lines = wrapper_sdc(tmp_path, FLAT_SDC)
    delays = [line.split()[1] for line in lines if line.startswith(("set_input_delay", "set_output_delay"))]
    assert delays == ["5.3000", "1.7000", "1.8500", "-1.7000"]
    assert not any("reference_pin" in line or "get_pins" in line or "VDD" in line for line in lines)
    assert "set_max_delay -ignore_clock_latency -from [get_ports {rst_n}] 7.5000" in lines


def test_inner_constraints_and_unknown_clocks_fail(tmp_path):
    with pytest.raises(check_model.CheckError):
        wrapper_sdc(tmp_path, FLAT_SDC + "set_disable_timing [get_cells {u_x}]\n")
    with pytest.raises(check_model.CheckError):
        wrapper_sdc(tmp_path, FLAT_SDC.replace("{clk}] -max", "{other}] -max"))
    with pytest.raises(check_model.CheckError):
        wrapper_sdc(tmp_path, FLAT_SDC.replace(" -max -add_delay", " -add_delay"))


def test_wrapper_groups_buses(tmp_path):
    ports = {"clk": {"direction": "input"}, "d[1]": {"direction": "input"}, "d[0]": {"direction": "input"},
             "q": {"direction": "output"}}
    path = tmp_path / "wrapper.v"
    check_model.write_wrapper(ports, str(path))
    text = path.read_text()
    assert "input [1:0] d;" in text and "output q;" in text and ".d(d)" in text
    assert text.startswith("module bpe_wrapper (clk, d, q);")


def test_differences_beyond_the_tolerance_fail():
    flat = {"a": {"setup": 1.0, "hold": 0.5}, "b": {"setup": 1.0, "hold": "none"},
            "clk": {"setup": "clock", "hold": "clock"}}
    model = {"a": {"setup": 1.019, "hold": 0.479}, "b": {"setup": 1.0, "hold": 0.3},
             "clk": {"setup": "clock", "hold": "clock"}}
    _, failures = check_model.compare("slow", flat, model)
    assert failures == ["slow: a hold differs by -21.0 ps", "slow: b hold slack is none flat and 0.3 in the model"]
    _, failures = check_model.compare("slow", flat, {"a": model["a"]})
    assert "slow: b is in the flat design only" in failures


def test_the_wrong_arc_scales_one_pin(tmp_path):
    model = tmp_path / "model.lib"
    model.write_text("""cell ("bpe") {
    pin("x") {
      timing() {
        cell_rise(template_1) {
          values("1.00000,2.00000");
        }
        rise_transition(template_1) {
          values("0.10000,0.20000");
        }
      }
    }
    pin("y") {
      timing() {
        cell_rise(template_1) {
          values("1.00000,2.00000");
        }
      }
    }
}
""")
    wrong = tmp_path / "wrong.lib"
    run = subprocess.run([sys.executable, os.path.join(ROOT, "tests", "cases", "model_wrong_arc.py"), "--pin", "x",
                          str(model), str(wrong)], capture_output=True, text=True)
    assert run.returncode == 0, run.stderr
    text = wrong.read_text()
    assert text.count('values("1.25000,2.50000")') == 1
    assert text.count('values("1.00000,2.00000")') == 1
    assert 'values("0.10000,0.20000")' in text
