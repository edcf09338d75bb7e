module mcl_decode_errors (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       collect,
  input  logic       first_pair,
  input  logic       last_pair,
  input  logic [1:0] pair_error,
  output logic       line_error
);

  logic pair_any;
  logic collected;
  logic collected_next;

  assign pair_any       = |pair_error;
  assign collected_next = (collected && !first_pair) || pair_any;

  // errors of the eight pairs of a line, kept until the line leaves
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      collected  <= 1'b0;
      line_error <= 1'b0;
    end else if (collect) begin
      collected <= collected_next;
      if (last_pair) begin
        line_error <= collected_next;
      end
    end
  end

endmodule
