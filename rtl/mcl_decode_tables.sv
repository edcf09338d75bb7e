module mcl_decode_tables (
  input  logic         clk,
  input  logic [287:0] code_first,
  input  logic [215:0] code_count,
  input  logic [215:0] code_rank_base,
  input  logic [23:0]  escape_code,
  input  logic [7:0]   escape_length,
  input  logic         lookahead_generation,
  input  logic         window_generation,
  output logic [89:0]  code_limit,
  output logic [11:0]  escape_window,
  output logic [11:0]  escape_mask,
  output logic [3:0]   lookahead_escape_length,
  output logic [95:0]  rank_offset
);

  logic [179:0] limit_next;
  logic [179:0] limit;

  // code limits of both generations, length l taking l+1 bits
  // A length whose first code does not fit in l bits gets limit 0, and a limit above 2^l is cut to 2^l.
  for (genvar g = 0; g < 2; g++) begin : g_generation
    for (genvar l = 1; l <= 12; l++) begin : g_length
      localparam int LOW = 90 * g + (l - 1) * (l + 2) / 2;

      logic [11:0] first;
      logic [8:0]  count;
      logic [12:0] sum;
      logic [l:0]  limit_short;
      logic        first_fits;

      assign first      = code_first[(g*12+l-1)*12 +: 12];
      assign count      = code_count[(g*12+l-1)*9 +: 9];
      assign sum        = {1'b0, first} + {4'b0, count};
      if (l < 12) begin : g_fits
        assign first_fits = first[11:l] == '0;
      end else begin : g_full
        assign first_fits = 1'b1;
      end

      always_comb begin
        if (!first_fits) begin
          limit_short = '0;
        end else if (sum > (13'd1 << l)) begin
          limit_short = {1'b1, {l{1'b0}}};
        end else begin
          limit_short = sum[l:0];
        end
      end

      assign limit_next[LOW +: l+1] = limit_short;
    end
  end

  // registered to keep the adders out of the lookahead cycle
  always_ff @(posedge clk) begin
    limit <= limit_next;
  end

  // lookahead generation
  logic [11:0] escape_selected;

  assign code_limit              = lookahead_generation ? limit[179:90] : limit[89:0];
  assign escape_selected         = lookahead_generation ? escape_code[23:12] : escape_code[11:0];
  assign lookahead_escape_length = lookahead_generation ? escape_length[7:4] : escape_length[3:0];
  assign escape_window           = escape_selected << (4'd12 - lookahead_escape_length);
  assign escape_mask             = 12'hfff << (4'd12 - lookahead_escape_length);

  // rank offsets of the window generation, whose ninth bits drop out modulo 256
  /* verilator lint_off UNUSEDSIGNAL */
  logic [215:0] rank_base_used;
  /* verilator lint_on UNUSEDSIGNAL */

  assign rank_base_used = code_rank_base;

  for (genvar l = 1; l <= 12; l++) begin : g_offset
    logic [7:0] first;
    logic [7:0] base;

    assign first = window_generation ? code_first[(12+l-1)*12 +: 8] : code_first[(l-1)*12 +: 8];
    assign base  = window_generation ? rank_base_used[(12+l-1)*9 +: 8] : rank_base_used[(l-1)*9 +: 8];
    assign rank_offset[(l-1)*8 +: 8] = base - first;
  end

endmodule
