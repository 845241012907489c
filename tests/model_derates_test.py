"""Check arc corrections of the timing models"""

import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import model_derates  # noqa: E402

MODEL = """  cell ("bpe") {
    pin("d") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("0.10000");
        }
        fall_constraint(scalar) {
          values("0.20000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-0.50000");
        }
      }
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("1.00000,1.10000");
        }
      }
    }
  }
"""

ROWS = [
    "d rise hold clk 0.01000 data 0.2 latency 1.5 bound 0 endpoint f/D",
    "d fall hold clk 0.02000 data 0.2 latency 1.5 bound 0 endpoint f/D",
    "d rise setup clk 1.50000 data 0.3 latency 1.4 bound 1 endpoint f/RESET_B",
]


def run(tmp_path, model=MODEL, rows=ROWS):
    corrections = tmp_path / "model.corrections"
    corrections.write_text("".join(f"{row}\n" for row in rows))
    return model_derates.correct(model, model_derates.read_corrections(str(corrections)))


def test_each_check_value_moves_by_its_correction(tmp_path):
    text, moved = run(tmp_path)
    assert moved == 3
    assert 'values("0.11000");' in text and 'values("0.22000");' in text and 'values("1.00000");' in text
    assert 'values("1.00000,1.10000");' in text


def test_a_value_without_correction_fails(tmp_path):
    with pytest.raises(model_derates.ModelError, match="no correction for d fall hold clk"):
        run(tmp_path, rows=[ROWS[0], ROWS[2]])


def test_a_correction_without_value_fails(tmp_path):
    with pytest.raises(model_derates.ModelError, match="meet no arc"):
        run(tmp_path, rows=ROWS + ["d fall setup clk 0.1 data 0.3 latency 1.4 bound 0 endpoint f/D"])


def test_unparsed_rows_and_repeats_fail(tmp_path):
    with pytest.raises(model_derates.ModelError, match="unparsed line"):
        run(tmp_path, rows=ROWS + ["d rise hold clk 0.01"])
    with pytest.raises(model_derates.ModelError, match="a second correction"):
        run(tmp_path, rows=ROWS + [ROWS[0]])


def test_other_check_kinds_and_tables_fail(tmp_path):
    with pytest.raises(model_derates.ModelError, match="recovery_rising"):
        run(tmp_path, model=MODEL.replace("setup_rising", "recovery_rising"))
    with pytest.raises(model_derates.ModelError, match="not scalar"):
        run(tmp_path, model=MODEL.replace("fall_constraint(scalar)", "fall_constraint(template_2)"))
