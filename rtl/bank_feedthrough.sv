// One-cycle register for a neighbour's stream that crosses the bank, its word clock-gated on the valid.
module bank_feedthrough #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_word,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_word
);

  logic word_clk;

  reasm_clock_gate u_gate (.clk(clk), .enable(in_valid), .test_enable(scan_en), .gated_clk(word_clk));

  always_ff @(posedge clk) begin
    out_valid <= in_valid & reset_n;
  end

  always_ff @(posedge word_clk) begin
    out_word <= in_word;
  end

endmodule
