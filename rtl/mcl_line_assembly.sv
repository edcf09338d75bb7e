module mcl_line_assembly (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_enable,
  input  logic         advance,
  input  logic         symbol_step,
  input  logic [7:0]   group_write,
  input  logic [63:0]  window_payload,
  input  logic [3:0]   window_escape,
  input  logic         window_generation,
  input  logic         window_compressed,
  input  logic [127:0] read_data,
  output logic [511:0] assembly
);

  logic [63:0] payload;
  logic [3:0]  escape;
  logic        generation;
  logic        compressed;
  logic [63:0] symbol_read;
  logic [63:0] hold_data;
  logic        hold_valid;
  logic [63:0] symbol;

  // symbol stage, beside the dictionary read
  mcl_decode_register #(
    .WIDTH (70)
  ) u_stage (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (symbol_step),
    .data_in     ({window_compressed, window_generation, window_escape, window_payload}),
    .data_out    ({compressed, generation, escape, payload})
  );

  for (genvar d = 0; d < 4; d++) begin : g_dictionary
    logic [15:0] value;

    assign value = generation ? read_data[32*d+16 +: 16] : read_data[32*d +: 16];
    assign symbol_read[16*d +: 16] = escape[d] ? payload[16*d +: 16] : value;
  end

  // The read data is only there in the cycle after the read. In the first frozen cycle it is kept here and used
  // when the pipeline moves again.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= !advance;
    end
  end

  mcl_decode_register #(
    .WIDTH (64)
  ) u_hold (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (!advance && !hold_valid),
    .data_in     (symbol_read),
    .data_out    (hold_data)
  );

  assign symbol = hold_valid ? hold_data : symbol_read;

  // assembly register, four symbols per pair
  for (genvar k = 0; k < 8; k++) begin : g_group
    mcl_decode_register #(
      .WIDTH (64)
    ) u_group (
      .clk         (clk),
      .test_enable (test_enable),
      .enable      (group_write[k] && compressed),
      .data_in     (symbol),
      .data_out    ({assembly[256+32*k +: 32], assembly[32*k +: 32]})
    );
  end

endmodule
