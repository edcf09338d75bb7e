module mcl_decode_loop (
  input  logic          clk,
  input  logic          test_enable,
  input  logic          start,
  input  logic          step,
  input  logic [1023:0] next_position,
  output logic [7:0]    first_start,
  output logic [7:0]    first_end,
  output logic [7:0]    second_end
);

  logic [7:0][127:0] next_column;
  logic [7:0]   first_result;
  logic [7:0]   second_result;
  logic [7:0]   offset_next;

  for (genvar b = 0; b < 8; b++) begin : g_column
    for (genvar p = 0; p < 128; p++) begin : g_entry
      assign next_column[b][p] = next_position[8*p+b];
    end
  end

  // one offset copy per result bit, each selecting in its own column
  logic [7:0][6:0] offset_copy;
  logic [7:0] offset;

  for (genvar b = 0; b < 8; b++) begin : g_bit
    logic [63:0] block;

    // first selection
    assign first_result[b] = next_column[b][offset_copy[b]];

    // The second code starts within 28 positions of the offset, so it lies in the two 32-entry blocks from the
    // offset's block onwards. Entry i of this window holds position i or i+64, chosen from the offset alone while
    // the first selection settles, and the first result's low six bits then pick the entry.
    for (genvar i = 0; i < 64; i++) begin : g_window
      if (i < 32) begin : g_low
        assign block[i] = (offset_copy[b][6] ^ offset_copy[b][5]) ? next_column[b][64+i] : next_column[b][i];
      end else begin : g_high
        assign block[i] = offset_copy[b][6] ? next_column[b][64+i] : next_column[b][i];
      end
    end

    // second selection
    assign second_result[b] = block[first_result[5:0]];
  end

  // offset registers
  assign offset_next = start ? 8'd0 : second_result;

  logic gated_clk;

  mcl_clock_gate u_gate (
    .clk         (clk),
    .enable      (start || step),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // keep stops synthesis from merging the copies back into one register
  (* keep *)
  always_ff @(posedge gated_clk) begin
    offset <= offset_next;
    for (int b = 0; b < 8; b++) begin
      offset_copy[b] <= offset_next[6:0];
    end
  end

  // resolved positions, decoded one cycle later
  mcl_decode_register #(
    .WIDTH (24)
  ) u_positions (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (step),
    .data_in     ({offset, first_result, second_result}),
    .data_out    ({first_start, first_end, second_end})
  );

endmodule
