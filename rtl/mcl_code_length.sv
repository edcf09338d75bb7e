module mcl_code_length (
  input  logic [15:0] weight,
  input  logic [19:0] limit,
  output logic [3:0]  length
);

  // With limit = 9 * N - 1, weight * 2^(l+3) >= 9 * N holds exactly when weight
  // exceeds limit >> (l+3), so each length needs one comparison and no multiply.
  // The comparisons are monotonic in l, so the length is one plus the misses.
  logic [11:1] meets;

  for (genvar l = 1; l <= 11; l++) begin : g_bound
    assign meets[l] = {4'd0, weight} > (limit >> (l + 3));
  end

  always_comb begin
    length = 4'd12;
    for (int l = 11; l >= 1; l--) begin
      if (meets[l]) begin
        length = 4'(l);
      end
    end
  end

endmodule
