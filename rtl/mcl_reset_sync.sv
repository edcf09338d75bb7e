module mcl_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  output logic reset_n
);

  logic stage_one;
  logic stage_two;

  // asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      stage_one <= 1'b0;
      stage_two <= 1'b0;
    end else begin
      stage_one <= 1'b1;
      stage_two <= stage_one;
    end
  end

  assign reset_n = stage_two;

endmodule
