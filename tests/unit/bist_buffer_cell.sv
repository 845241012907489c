// Buffer cell model

// verilator lint_off DECLFILENAME
module sg13g2_buf_1 (
  output logic X,
  input  logic A
);

  assign X = A;

endmodule
