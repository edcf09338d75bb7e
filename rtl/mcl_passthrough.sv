module mcl_passthrough (
  input  logic         clk,
  input  logic [575:0] pass_in,
  output logic [575:0] pass_out
);

  logic [575:0] stage_one;
  logic [575:0] stage_two;

  // no reset, so the bus keeps moving through a core reset
  always_ff @(posedge clk) begin
    stage_one <= pass_in;
    stage_two <= stage_one;
  end

  assign pass_out = stage_two;

endmodule
