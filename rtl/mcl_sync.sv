module mcl_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage_one;
  logic [WIDTH-1:0] stage_two;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_one <= '0;
      stage_two <= '0;
    end else begin
      stage_one <= async_in;
      stage_two <= stage_one;
    end
  end

  assign sync_out = stage_two;

endmodule
