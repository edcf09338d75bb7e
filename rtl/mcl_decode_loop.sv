module mcl_decode_loop (
  input  logic          clk,
  input  logic          test_enable,
  input  logic          start,
  input  logic          step,
  input  logic [1023:0] next_position,
  output logic          first_start_over,
  output logic [4:0]    first_start_low,
  output logic [7:0]    first_end,
  output logic [7:0]    second_end,
  output logic [4:0]    first_end_low,
  output logic [4:0]    second_end_low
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
  logic            offset_over;
  logic [4:0]      offset_low;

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
    offset_over <= offset_next[7];
    offset_low  <= offset_next[4:0];
    for (int b = 0; b < 8; b++) begin
      offset_copy[b] <= offset_next[6:0];
    end
  end

  // resolved positions, decoded one cycle later
  // The low bits of both ends are registered twice, so the code length subtraction does not wait for the
  // fan-out of the window shifters.
  logic step_clk;

  mcl_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (test_enable),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    first_start_over <= offset_over;
    first_start_low  <= offset_low;
    first_end        <= first_result;
    second_end       <= second_result;
  end

  (* keep *)
  always_ff @(posedge step_clk) begin
    first_end_low  <= first_result[4:0];
    second_end_low <= second_result[4:0];
  end

endmodule
