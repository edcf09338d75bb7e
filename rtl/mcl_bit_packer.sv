module mcl_bit_packer (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         pair_load,
  input  logic         first,
  input  logic [27:0]  piece_even,
  input  logic [4:0]   length_even,
  input  logic [27:0]  piece_odd,
  input  logic [4:0]   length_odd,
  input  logic         merge_load,
  output logic [8:0]   count,
  output logic [127:0] half_next
);

  // Pieces arrive left aligned, first bit in bit 27. The half is kept with bit
  // position p in bit 127-p so that appending is a right shift by the offset.
  // Joining a pair and placing it take one cycle each, so that neither shift
  // chain sits behind the other; the last placement feeds the fit decision.
  logic [55:0]  pair_next;
  logic [8:0]   base_count;
  logic         pair_clk;
  logic [55:0]  pair;
  logic [8:0]   offset;
  logic         pair_first;
  logic         merge_clk;
  logic [127:0] half;

  assign pair_next  = {piece_even, 28'd0} | ({piece_odd, 28'd0} >> length_even);
  assign base_count = first ? 9'd0 : count;

  mcl_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_load),
    .test_enable (test_enable),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair       <= pair_next;
    offset     <= base_count;
    count      <= base_count + {4'd0, length_even} + {4'd0, length_odd};
    pair_first <= first;
  end

  // bits past position 127 fall off the end
  assign half_next = (pair_first ? 128'd0 : half) | ({pair, 72'd0} >> offset);

  mcl_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (merge_load),
    .test_enable (test_enable),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    half <= half_next;
  end

endmodule
