module mcl_code_window (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         step,
  input  logic [127:0] half,
  input  logic         first_start_over,
  input  logic [4:0]   first_start_low,
  input  logic [7:0]   first_end,
  input  logic [7:0]   second_end,
  input  logic [4:0]   first_end_low,
  input  logic [4:0]   second_end_low,
  input  logic [95:0]  rank_offset,
  output logic [31:0]  payload,
  output logic [1:0]   escape,
  output logic         pair_error
);

  logic [159:0]    padded_half;
  logic [1:0][4:0] start_low;
  logic [1:0][4:0] end_low;
  logic [1:0][7:0] code_end;
  logic [31:0]     payload_next;
  logic [1:0]      escape_next;
  logic            error_next;

  // sixteen zeros below position 0 let a window end anywhere from 0 to 144
  assign padded_half = {16'd0, half, 16'd0};

  assign start_low[0] = first_start_low;
  assign end_low[0]   = first_end_low;
  assign start_low[1] = first_end_low;
  assign end_low[1]   = second_end_low;
  assign code_end[0]  = first_end;
  assign code_end[1]  = second_end;

  for (genvar c = 0; c < 2; c++) begin : g_code
    logic [4:0]  total_length;
    logic [15:0] tail;
    logic [15:0] window;
    logic [7:0]  code_mask;
    logic [7:0]  offset;
    logic [7:0]  rank;

    // a value code is at most 12 bits, an escape with its literal at least 17
    assign total_length   = end_low[c] - start_low[c];
    assign escape_next[c] = total_length > 5'd12;

    // the 16 bits that end at the code's end, last bit least significant
    assign tail = padded_half[code_end[c] +: 16];

    for (genvar k = 0; k < 16; k++) begin : g_bit
      assign window[k] = tail[15-k];
    end

    // rank = code - first_code + rank_base, taken modulo 256
    for (genvar k = 0; k < 8; k++) begin : g_mask
      assign code_mask[k] = total_length[3:0] > 4'(k);
    end

    always_comb begin
      offset = 8'd0;
      for (int l = 1; l <= 12; l++) begin
        offset = offset | (rank_offset[(l-1)*8 +: 8] & {8{total_length[3:0] == 4'(l)}});
      end
    end

    assign rank = (window[7:0] & code_mask) + offset;

    // an escape carries its literal in place of the dictionary address
    assign payload_next[16*c +: 16] = escape_next[c] ? window : {8'd0, rank};
  end

  // a start at 128 or later, or an end of 129 from a code past the half or at an invalid position
  assign error_next = first_start_over || first_end[7] || (second_end > 8'd128);

  mcl_decode_register #(
    .WIDTH (35)
  ) u_stage (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (step),
    .data_in     ({error_next, escape_next, payload_next}),
    .data_out    ({pair_error, escape, payload})
  );

endmodule
