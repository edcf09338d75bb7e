module mcl_bit_packer (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         load,
  input  logic         first,
  input  logic [27:0]  piece_even,
  input  logic [4:0]   length_even,
  input  logic [27:0]  piece_odd,
  input  logic [4:0]   length_odd,
  output logic [127:0] half,
  output logic [8:0]   count
);

  // Pieces arrive left aligned, first bit in bit 27. The half is kept with bit
  // position p in bit 127-p so that appending is a right shift by the count.
  logic [55:0]  pair;
  logic [127:0] base_half;
  logic [8:0]   base_count;
  logic [127:0] half_next;
  logic [8:0]   count_next;
  logic         pack_clk;

  assign pair       = {piece_even, 28'd0} | ({piece_odd, 28'd0} >> length_even);
  assign base_half  = first ? 128'd0 : half;
  assign base_count = first ? 9'd0 : count;

  // bits past position 127 fall off the end
  assign half_next  = base_half | ({pair, 72'd0} >> base_count);
  assign count_next = base_count + {4'd0, length_even} + {4'd0, length_odd};

  mcl_clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    half  <= half_next;
    count <= count_next;
  end

endmodule
