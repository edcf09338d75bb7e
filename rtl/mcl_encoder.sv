module mcl_encoder (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         host_wr_valid,
  output logic         host_wr_ready,
  input  logic [15:0]  host_wr_tag,
  input  logic [511:0] host_wr_data,
  output logic         mem_wr_valid,
  input  logic         mem_wr_ready,
  output logic [15:0]  mem_wr_tag,
  output logic [1:0]   mem_wr_header,
  output logic [511:0] mem_wr_data,
  input  logic [23:0]  escape_code,
  input  logic [7:0]   escape_length,
  input  logic [1:0]   installed,
  input  logic         generation,
  input  logic         enc_install_hold,
  input  logic         enc_install_valid,
  input  logic         enc_install_write,
  input  logic [7:0]   enc_install_address,
  input  logic [63:0]  enc_install_write_data,
  output logic         enc_install_ready,
  output logic [63:0]  enc_install_read_data,
  output logic         line_accepted,
  output logic         line_compressed,
  output logic         line_raw
);

  logic         output_freeze;
  logic         freeze;
  logic         advance;

  logic         ingress_valid;
  logic         ingress_valid_next;
  logic         ingress_release;
  logic         ingress_clk;
  logic [15:0]  ingress_tag;
  logic [511:0] ingress_data;

  logic         raw_clk;
  logic [15:0]  raw_tag;
  logic [511:0] raw_data;

  logic         continue_line;
  logic         start_line;
  logic         issue;
  logic [2:0]   issue_index;
  logic [15:0]  issue_symbol [4];

  logic         hash_valid;
  logic [2:0]   hash_index;
  logic         hash_generation;
  logic         hash_clk;
  logic [7:0]   hash_address [4];
  logic [15:0]  hash_symbol [4];
  logic         lookup_enable;

  logic         read_valid;
  logic [2:0]   read_index;
  logic         read_generation;
  logic         read_clk;
  logic [15:0]  read_symbol [4];
  logic [31:0]  entry [4];
  logic [63:0]  install_read_data [4];
  logic [11:0]  line_escape_code;
  logic [3:0]   line_escape_length;
  logic [11:0]  escape_left;

  logic         code_valid;
  logic [2:0]   code_index;
  logic         code_generation;
  logic         code_clk;
  logic         hit [4];
  logic [11:0]  code_left [4];
  logic [27:0]  escape_piece [4];
  logic         code_hit [4];
  logic [11:0]  code_word [4];
  logic [3:0]   code_bits [4];
  logic [27:0]  code_escape [4];
  logic [3:0]   code_escape_length;
  logic [27:0]  piece [4];
  logic [4:0]   piece_length [4];

  logic         pack_valid;
  logic [2:0]   pack_index;
  logic         pack_generation;
  logic         pair_load;
  logic         merge_load;
  logic [127:0] packed_half [2];
  logic [8:0]   packed_count [2];

  logic         final_load;
  logic         final_valid;
  logic         final_clk;
  logic         fits;
  logic [255:0] image;
  logic [529:0] final_line;
  logic [529:0] out_line;

  // global stall
  assign freeze  = output_freeze || enc_install_hold;
  assign advance = !freeze;

  // ingress register
  assign line_accepted   = host_wr_valid && host_wr_ready;
  assign ingress_release = advance && hash_valid && (hash_index == 3'd5);

  always_comb begin
    ingress_valid_next = ingress_valid;
    if (line_accepted) begin
      ingress_valid_next = 1'b1;
    end else if (ingress_release) begin
      ingress_valid_next = 1'b0;
    end
  end

  // host_wr_ready looks only at the next ingress state, so it never waits on a valid
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ingress_valid <= 1'b0;
      host_wr_ready <= 1'b0;
    end else begin
      ingress_valid <= ingress_valid_next;
      host_wr_ready <= enable && !ingress_valid_next;
    end
  end

  ingress_overflow : assert property (@(posedge clk) disable iff (!reset_n) !(line_accepted && ingress_valid));

  mcl_clock_gate u_ingress_gate (
    .clk         (clk),
    .enable      (line_accepted),
    .test_enable (test_enable),
    .gated_clk   (ingress_clk)
  );

  always_ff @(posedge ingress_clk) begin
    ingress_tag  <= host_wr_tag;
    ingress_data <= host_wr_data;
  end

  // raw copy, taken as the line leaves the ingress register with lookup 6
  mcl_clock_gate u_raw_gate (
    .clk         (clk),
    .enable      (ingress_release),
    .test_enable (test_enable),
    .gated_clk   (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    raw_tag  <= ingress_tag;
    raw_data <= ingress_data;
  end

  // lookup issue
  assign continue_line = hash_valid && (hash_index != 3'd7);
  assign start_line    = !continue_line && ingress_valid;
  assign issue         = continue_line || start_line;
  assign issue_index   = continue_line ? hash_index + 3'd1 : 3'd0;

  // lookup 7 reads the raw copy because the ingress register is free by then
  always_comb begin
    if (issue_index == 3'd7) begin
      issue_symbol[0] = raw_data[224 +: 16];
      issue_symbol[1] = raw_data[240 +: 16];
      issue_symbol[2] = raw_data[480 +: 16];
      issue_symbol[3] = raw_data[496 +: 16];
    end else begin
      issue_symbol[0] = ingress_data[32 * issue_index +: 16];
      issue_symbol[1] = ingress_data[32 * issue_index + 16 +: 16];
      issue_symbol[2] = ingress_data[32 * issue_index + 256 +: 16];
      issue_symbol[3] = ingress_data[32 * issue_index + 272 +: 16];
    end
  end

  // hash registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hash_valid      <= 1'b0;
      hash_index      <= 3'd0;
      hash_generation <= 1'b0;
    end else if (advance) begin
      hash_valid <= issue;
      hash_index <= issue_index;
      if (start_line) begin
        hash_generation <= generation;
      end
    end
  end

  mcl_clock_gate u_hash_gate (
    .clk         (clk),
    .enable      (advance && issue),
    .test_enable (test_enable),
    .gated_clk   (hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    for (int t = 0; t < 4; t++) begin
      hash_address[t] <= issue_symbol[t][7:0] ^ {issue_symbol[t][12:8], issue_symbol[t][15:13]};
      hash_symbol[t]  <= issue_symbol[t];
    end
  end

  // encode tables
  assign lookup_enable     = advance && hash_valid;
  assign enc_install_ready = enc_install_hold;

  for (genvar t = 0; t < 4; t++) begin : g_table
    mcl_encode_table u_table (
      .clk                (clk),
      .reset_n            (reset_n),
      .test_enable        (test_enable),
      .freeze             (freeze),
      .lookup_enable      (lookup_enable),
      .lookup_address     (hash_address[t]),
      .generation         (read_generation),
      .entry              (entry[t]),
      .install_grant      (enc_install_hold),
      .install_valid      (enc_install_valid),
      .install_write      (enc_install_write),
      .install_address    (enc_install_address),
      .install_write_data (enc_install_write_data),
      .install_read_data  (install_read_data[t])
    );
  end

  assign enc_install_read_data = install_read_data[0];

  // table read cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid      <= 1'b0;
      read_index      <= 3'd0;
      read_generation <= 1'b0;
    end else if (advance) begin
      read_valid      <= hash_valid;
      read_index      <= hash_index;
      read_generation <= hash_generation;
    end
  end

  mcl_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (lookup_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    for (int t = 0; t < 4; t++) begin
      read_symbol[t] <= hash_symbol[t];
    end
  end

  // tag compare
  assign line_escape_code   = read_generation ? escape_code[23:12] : escape_code[11:0];
  assign line_escape_length = read_generation ? escape_length[7:4] : escape_length[3:0];
  assign escape_left        = 12'({line_escape_code, 12'd0} >> line_escape_length);

  for (genvar t = 0; t < 4; t++) begin : g_select
    logic [27:0] literal_left;

    assign hit[t]          = (entry[t][3:0] != 4'd0) && (entry[t][31:16] == read_symbol[t]);
    assign code_left[t]    = 12'({entry[t][15:4], 12'd0} >> entry[t][3:0]);
    assign literal_left    = {read_symbol[t], 12'd0} >> line_escape_length;
    assign escape_piece[t] = {escape_left, 16'd0} | literal_left;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      code_valid      <= 1'b0;
      code_index      <= 3'd0;
      code_generation <= 1'b0;
    end else if (advance) begin
      code_valid      <= read_valid;
      code_index      <= read_index;
      code_generation <= read_generation;
    end
  end

  // hit and both candidates registered, the choice is made ahead of the packers
  mcl_clock_gate u_code_gate (
    .clk         (clk),
    .enable      (advance && read_valid),
    .test_enable (test_enable),
    .gated_clk   (code_clk)
  );

  always_ff @(posedge code_clk) begin
    for (int t = 0; t < 4; t++) begin
      code_hit[t]    <= hit[t];
      code_word[t]   <= code_left[t];
      code_bits[t]   <= entry[t][3:0];
      code_escape[t] <= escape_piece[t];
    end
    code_escape_length <= line_escape_length;
  end

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      if (code_hit[t]) begin
        piece[t]        = {code_word[t], 16'd0};
        piece_length[t] = {1'b0, code_bits[t]};
      end else begin
        piece[t]        = code_escape[t];
        piece_length[t] = {1'b1, code_escape_length};
      end
    end
  end

  // bit packers
  assign pair_load  = advance && code_valid;
  assign merge_load = advance && pack_valid && (pack_index != 3'd7);

  for (genvar h = 0; h < 2; h++) begin : g_packer
    mcl_bit_packer u_packer (
      .clk         (clk),
      .test_enable (test_enable),
      .pair_load   (pair_load),
      .first       (code_index == 3'd0),
      .piece_even  (piece[2 * h]),
      .length_even (piece_length[2 * h]),
      .piece_odd   (piece[2 * h + 1]),
      .length_odd  (piece_length[2 * h + 1]),
      .merge_load  (merge_load),
      .count       (packed_count[h]),
      .half_next   (packed_half[h])
    );
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pack_valid      <= 1'b0;
      pack_index      <= 3'd0;
      pack_generation <= 1'b0;
    end else if (advance) begin
      pack_valid      <= code_valid;
      pack_index      <= code_index;
      pack_generation <= code_generation;
    end
  end

  // fit decision
  assign fits = installed[pack_generation] && (packed_count[0] <= 9'd128) && (packed_count[1] <= 9'd128);

  always_comb begin
    for (int p = 0; p < 128; p++) begin
      image[p]       = packed_half[0][127 - p];
      image[128 + p] = packed_half[1][127 - p];
    end
  end

  assign final_load = advance && pack_valid && (pack_index == 3'd7);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      final_valid <= 1'b0;
    end else if (advance) begin
      final_valid <= final_load;
    end
  end

  mcl_clock_gate u_final_gate (
    .clk         (clk),
    .enable      (final_load),
    .test_enable (test_enable),
    .gated_clk   (final_clk)
  );

  always_ff @(posedge final_clk) begin
    if (fits) begin
      final_line <= {pack_generation, 1'b1, raw_tag, 256'd0, image};
    end else begin
      final_line <= {2'b00, raw_tag, raw_data};
    end
  end

  // output register and skid line
  mcl_stream_output #(
    .WIDTH      (530),
    .FLAG_WIDTH (2)
  ) u_output (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .line_valid  (final_valid && advance),
    .line_data   (final_line),
    .out_valid   (mem_wr_valid),
    .out_ready   (mem_wr_ready),
    .out_data    (out_line),
    .freeze      (output_freeze)
  );

  assign mem_wr_header = out_line[529:528];
  assign mem_wr_tag    = out_line[527:512];
  assign mem_wr_data   = out_line[511:0];

  // transfer pulses for the line counters
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_compressed <= 1'b0;
      line_raw        <= 1'b0;
    end else begin
      line_compressed <= mem_wr_valid && mem_wr_ready && mem_wr_header[0];
      line_raw        <= mem_wr_valid && mem_wr_ready && !mem_wr_header[0];
    end
  end

endmodule
