"""Netlist reader, scan tracer and SRAM trace logic"""

import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scripts"))
import check_sram_observe  # noqa: E402
import gate_netlist  # noqa: E402
import scan_chains  # noqa: E402

LIBRARY = gate_netlist.read_liberty_cells(gate_netlist.CELL_LIBERTY)
CELLS = gate_netlist.kit_cells()

CHAIN = """
module bpe (clk, csr_clk, scan_en, scan_in, scan_out, d);
  input clk, csr_clk, scan_en, d;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire q0, q1, q2, b0, n0, gclk;
  sg13g2_sdfrbpq_1 \\f0[0]$x (.Q(q0), .CLK(clk), .D(d), .RESET_B(1'b1), .SCD(scan_in[0]), .SCE(scan_en));
  sg13g2_buf_1 buffer (.X(b0), .A(q0));
  sg13g2_slgcp_1 gate (.GCLK(gclk), .GATE(d), .CLK(clk), .SCE(scan_en));
  sg13g2_sdfrbpq_1 f1 (.Q(q1), .CLK(gclk), .D(d), .RESET_B(1'b1), .SCD(b0), .SCE(scan_en));
  sg13g2_inv_1 inverter (.Y(n0), .A(q1));
  assign scan_out[0] = n0;
  sg13g2_sdfrbpq_1 f2 (.Q(q2), .CLK(csr_clk), .D(d), .RESET_B(1'b1), .SCD(scan_in[1]), .SCE(scan_en));
  assign scan_out[1] = q2;
endmodule
"""


def netlist_from(tmp_path, text):
    path = tmp_path / "netlist.v"
    path.write_text(text)
    return gate_netlist.Netlist(str(path), CELLS, top="bpe")


def test_liberty_functions_follow_precedence():
    function = gate_netlist.compile_function("!((A1*A2)+B1)")
    assert [function({"A1": a, "A2": b, "B1": c}) for a, b, c in [(1, 1, 0), (0, 1, 0), (0, 0, 1)]] == [0, 1, 0]
    function = gate_netlist.compile_function("!A&B")
    assert function({"A": 0, "B": 1}) == 1 and function({"A": 1, "B": 1}) == 0
    function = gate_netlist.compile_function("(A^B)'")
    assert function({"A": 1, "B": 1}) == 1 and function({"A": 1, "B": 0}) == 0
    with pytest.raises(gate_netlist.NetlistError):
        gate_netlist.compile_function("A + + B)")


def test_chains_are_traced_with_their_clocks(tmp_path):
    netlist = netlist_from(tmp_path, CHAIN)
    chains, off_chain, _ = scan_chains.trace(netlist, LIBRARY)
    assert [(c["index"], len(c["members"]), c["clock"], c["inverted"]) for c in chains] == [
        (0, 2, "clk", True), (1, 1, "csr_clk", False)]
    assert chains[0]["members"][0][0] == "f0[0]$x"
    assert off_chain == []


def test_a_branch_in_a_chain_fails(tmp_path):
    text = CHAIN.replace(".SCD(scan_in[1])", ".SCD(b0)")
    netlist = netlist_from(tmp_path, text)
    with pytest.raises(scan_chains.ChainError, match="branches"):
        scan_chains.trace(netlist, LIBRARY)


def test_two_drivers_on_a_net_fail(tmp_path):
    text = CHAIN.replace("  assign scan_out[1] = q2;", "  assign scan_out[1] = q2;\n  assign scan_out[1] = q1;")
    with pytest.raises(gate_netlist.NetlistError, match="two drivers"):
        netlist_from(tmp_path, text)


FOLD = """
module bpe (clk, test_mode, a, b, c);
  input clk, test_mode, a, b, c;
  wire folded, picked, held, unused;
  sg13g2_xor2_1 fold (.X(folded), .A(a), .B(b));
  sg13g2_mux2_1 pick (.X(picked), .A0(c), .A1(folded), .S(test_mode));
  sg13g2_sdfrbpq_1 capture (.Q(unused), .CLK(clk), .D(picked), .RESET_B(1'b1), .SCD(1'b0), .SCE(1'b0));
  sg13g2_tiehi tie (.L_HI(held));
endmodule
"""


def test_test_mode_blocks_the_functional_input(tmp_path):
    netlist = netlist_from(tmp_path, FOLD)
    logic = check_sram_observe.Logic(netlist, LIBRARY, {"test_mode": 1})
    assert logic.cone("a", True)[0] == {"capture"}
    assert logic.cone("c", True) == (set(), {"pick"})
    assert logic.cone("c", False)[0] == {"capture"}
    assert logic.values[netlist.find("held")] == 1
    functional = check_sram_observe.Logic(netlist, LIBRARY, {"test_mode": 0})
    assert functional.cone("a", True)[0] == set()
