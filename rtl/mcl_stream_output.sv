module mcl_stream_output #(
  parameter int WIDTH      = 512,
  parameter int FLAG_WIDTH = 2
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

  // The top FLAG_WIDTH bits carry control outputs (header, error), so they have a reset and stay known before the
  // first line. The rest are data and load only through the clock gate.
  localparam int BODY_WIDTH = WIDTH - FLAG_WIDTH;

  logic [FLAG_WIDTH-1:0] out_flags;
  logic [BODY_WIDTH-1:0] out_body;

  always_ff @(posedge out_clk) begin
    out_body <= skid_valid ? skid_data[BODY_WIDTH-1:0] : line_data[BODY_WIDTH-1:0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_flags <= '0;
    end else if (out_load) begin
      out_flags <= skid_valid ? skid_data[WIDTH-1:BODY_WIDTH] : line_data[WIDTH-1:BODY_WIDTH];
    end
  end

  assign out_data = {out_flags, out_body};

  always_ff @(posedge skid_clk) begin
    skid_data <= line_data;
  end

  assign freeze = skid_valid;

endmodule
