module mcl_stream_output #(
  parameter int WIDTH = 512
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_enable,
  input  logic             line_valid,
  input  logic [WIDTH-1:0] line_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             freeze
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             out_free;
  logic             out_load;
  logic             skid_load;
  logic             out_clk;
  logic             skid_clk;

  // the pipeline delivers no line while freeze is high, so a line always finds room
  assign out_free  = !out_valid || out_ready;
  assign out_load  = out_free && (skid_valid || line_valid);
  assign skid_load = !skid_valid && line_valid && !out_free;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
      if (skid_load) begin
        skid_valid <= 1'b1;
      end else if (out_free) begin
        skid_valid <= 1'b0;
      end
    end
  end

  // line registers
  mcl_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  mcl_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= skid_valid ? skid_data : line_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= line_data;
  end

  assign freeze = skid_valid;

endmodule
