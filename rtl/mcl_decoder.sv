module mcl_decoder #(
  parameter int LOOKAHEAD = 16
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         mem_rd_valid,
  output logic         mem_rd_ready,
  input  logic [15:0]  mem_rd_tag,
  input  logic [1:0]   mem_rd_header,
  input  logic [511:0] mem_rd_data,
  output logic         host_rd_valid,
  input  logic         host_rd_ready,
  output logic [15:0]  host_rd_tag,
  output logic [511:0] host_rd_data,
  output logic         host_rd_error,
  input  logic [287:0] code_first,
  input  logic [215:0] code_count,
  input  logic [215:0] code_rank_base,
  input  logic [23:0]  escape_code,
  input  logic [7:0]   escape_length,
  input  logic [1:0]   installed,
  input  logic         dict_install_hold,
  input  logic         dict_install_valid,
  input  logic         dict_install_write,
  input  logic [7:0]   dict_install_address,
  input  logic [31:0]  dict_install_write_data,
  output logic         dict_install_ready,
  output logic [31:0]  dict_install_read_data,
  output logic         line_decoded,
  output logic         line_error
);

  localparam int GROUPS = (128 + LOOKAHEAD - 1) / LOOKAHEAD;
  localparam int STAGES = GROUPS + 12;

  // pipeline control
  logic [STAGES-1:0] stage;
  logic              load;
  logic              advance;
  logic              line_valid;
  logic [3:0]        dict_freeze;
  logic [3:0]        dict_freeze_next;
  logic              output_freeze;

  mcl_decode_control #(
    .GROUPS (GROUPS)
  ) u_control (
    .clk              (clk),
    .reset_n          (reset_n),
    .enable           (enable),
    .mem_rd_valid     (mem_rd_valid),
    .mem_rd_ready     (mem_rd_ready),
    .dict_freeze      (dict_freeze),
    .dict_freeze_next (dict_freeze_next),
    .output_freeze    (output_freeze),
    .output_valid     (host_rd_valid),
    .load             (load),
    .advance          (advance),
    .stage            (stage),
    .line_valid       (line_valid)
  );

  logic handover;
  logic loop_step;
  logic last_loop;
  logic window_step;
  logic read_active;
  logic symbol_step;
  logic second_buffer_load;

  assign handover           = stage[GROUPS-1] && advance;
  assign loop_step          = (|stage[GROUPS +: 8]) && advance;
  assign last_loop          = stage[GROUPS+7];
  assign window_step        = (|stage[GROUPS+1 +: 8]) && advance;
  assign read_active        = |stage[GROUPS+2 +: 8];
  assign symbol_step        = read_active && advance;
  assign second_buffer_load = last_loop && advance;

  // input register and line buffers
  // The input register serves the lookahead, the first buffer the code windows of pairs 1 to 7, and the second
  // buffer the window of pair 8 and the raw data at the output.
  logic [530:0] input_line;
  logic [530:0] first_line;
  logic [529:0] second_line;
  logic         uninstalled;

  assign uninstalled = mem_rd_header[0] && !installed[mem_rd_header[1]];

  mcl_decode_register #(
    .WIDTH (531)
  ) u_input (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (load),
    .data_in     ({uninstalled, mem_rd_header, mem_rd_tag, mem_rd_data}),
    .data_out    (input_line)
  );

  mcl_decode_register #(
    .WIDTH (531)
  ) u_first_buffer (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (handover),
    .data_in     (input_line),
    .data_out    (first_line)
  );

  mcl_decode_register #(
    .WIDTH (530)
  ) u_second_buffer (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (second_buffer_load),
    .data_in     ({first_line[530], first_line[528:0]}),
    .data_out    (second_line)
  );

  // code tables
  logic         loop_generation;
  logic         loop_compressed;
  logic         loop_last;
  logic         window_generation;
  logic         window_compressed;
  logic [89:0]  code_limit;
  logic [11:0]  escape_window;
  logic [11:0]  escape_mask;
  logic [3:0]   lookahead_escape_length;
  logic [95:0]  rank_offset;

  mcl_decode_tables u_tables (
    .clk                     (clk),
    .code_first              (code_first),
    .code_count              (code_count),
    .code_rank_base          (code_rank_base),
    .escape_code             (escape_code),
    .escape_length           (escape_length),
    .lookahead_generation    (input_line[529]),
    .window_generation       (loop_generation),
    .code_limit              (code_limit),
    .escape_window           (escape_window),
    .escape_mask             (escape_mask),
    .lookahead_escape_length (lookahead_escape_length),
    .rank_offset             (rank_offset)
  );

  // line state beside the loop and the windows
  mcl_decode_register #(
    .WIDTH (3)
  ) u_loop_line (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (loop_step),
    .data_in     ({last_loop, first_line[529:528]}),
    .data_out    ({loop_last, loop_generation, loop_compressed})
  );

  mcl_decode_register #(
    .WIDTH (2)
  ) u_window_line (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (window_step),
    .data_in     ({loop_generation, loop_compressed}),
    .data_out    ({window_generation, window_compressed})
  );

  // two ways
  logic [63:0] payload;
  logic [3:0]  escape;
  logic [1:0]  pair_error;

  for (genvar w = 0; w < 2; w++) begin : g_way
    logic [1023:0] next_position;
    logic          first_start_over;
    logic [4:0]    first_start_low;
    logic [7:0]    first_end;
    logic [7:0]    second_end;
    logic [4:0]    first_end_low;
    logic [4:0]    second_end_low;
    logic [127:0]  window_half;

    mcl_lookahead #(
      .LOOKAHEAD (LOOKAHEAD)
    ) u_lookahead (
      .clk           (clk),
      .test_enable   (test_enable),
      .advance       (advance),
      .load          (load),
      .group_select  (stage[GROUPS-1:0]),
      .line_start    (mem_rd_data[128*w +: LOOKAHEAD+11]),
      .half          (input_line[128*w +: 128]),
      .code_limit    (code_limit),
      .escape_window (escape_window),
      .escape_mask   (escape_mask),
      .escape_length (lookahead_escape_length),
      .next_position (next_position)
    );

    mcl_decode_loop u_loop (
      .clk              (clk),
      .test_enable      (test_enable),
      .start            (handover),
      .step             (loop_step),
      .next_position    (next_position),
      .first_start_over (first_start_over),
      .first_start_low  (first_start_low),
      .first_end        (first_end),
      .second_end       (second_end),
      .first_end_low    (first_end_low),
      .second_end_low   (second_end_low)
    );

    assign window_half = loop_last ? second_line[128*w +: 128] : first_line[128*w +: 128];

    mcl_code_window u_window (
      .clk              (clk),
      .test_enable      (test_enable),
      .step             (window_step),
      .half             (window_half),
      .first_start_over (first_start_over),
      .first_start_low  (first_start_low),
      .first_end        (first_end),
      .second_end       (second_end),
      .first_end_low    (first_end_low),
      .second_end_low   (second_end_low),
      .rank_offset      (rank_offset),
      .payload          (payload[32*w +: 32]),
      .escape           (escape[2*w +: 2]),
      .pair_error       (pair_error[w])
    );
  end

  // dictionaries: way 0 reads 0 and 1, way 1 reads 2 and 3
  logic [3:0]   install_grant;
  logic         install_perform;
  logic [127:0] read_data;

  assign install_perform    = &install_grant;
  assign dict_install_ready = install_perform;

  for (genvar d = 0; d < 4; d++) begin : g_dictionary
    logic       decode_valid;
    logic       sram_enable;
    logic       sram_write;
    logic [7:0] sram_address;
    logic [31:0] sram_write_data;

    assign decode_valid = read_active && advance && window_compressed && !escape[d];

    mcl_dict_arbiter u_arbiter (
      .clk                (clk),
      .reset_n            (reset_n),
      .install_hold       (dict_install_hold),
      .install_valid      (dict_install_valid),
      .install_grant      (install_grant[d]),
      .install_perform    (install_perform),
      .install_write      (dict_install_write),
      .install_address    (dict_install_address),
      .install_write_data (dict_install_write_data),
      .decode_valid       (decode_valid),
      .decode_address     (payload[16*d +: 8]),
      .freeze             (dict_freeze[d]),
      .freeze_next        (dict_freeze_next[d]),
      .sram_enable        (sram_enable),
      .sram_write         (sram_write),
      .sram_address       (sram_address),
      .sram_write_data    (sram_write_data)
    );

    mcl_sram_256x32 u_dictionary (
      .clk        (clk),
      .enable     (sram_enable),
      .write      (sram_write),
      .address    (sram_address),
      .write_data (sram_write_data),
      .read_data  (read_data[32*d +: 32])
    );
  end

  assign dict_install_read_data = read_data[31:0];

  // line assembly
  logic [511:0] assembly;

  mcl_line_assembly u_assembly (
    .clk               (clk),
    .reset_n           (reset_n),
    .test_enable       (test_enable),
    .advance           (advance),
    .symbol_step       (symbol_step),
    .group_write       (stage[GROUPS+3 +: 8] & {8{advance}}),
    .window_payload    (payload),
    .window_escape     (escape),
    .window_generation (window_generation),
    .window_compressed (window_compressed),
    .read_data         (read_data),
    .assembly          (assembly)
  );

  // errors
  logic code_error;

  mcl_decode_errors u_errors (
    .clk        (clk),
    .reset_n    (reset_n),
    .collect    (symbol_step),
    .first_pair (stage[GROUPS+2]),
    .last_pair  (stage[GROUPS+9]),
    .pair_error (pair_error),
    .line_error (code_error)
  );

  // output stage
  logic         output_compressed;
  logic         output_error;
  logic [511:0] output_data;
  logic [529:0] output_line;

  assign output_compressed = second_line[528];
  assign output_error      = output_compressed && (second_line[529] || code_error);

  always_comb begin
    if (!output_compressed) begin
      output_data = second_line[511:0];
    end else if (output_error) begin
      output_data = 512'd0;
    end else begin
      output_data = assembly;
    end
  end

  mcl_stream_output #(
    .WIDTH      (530),
    .FLAG_WIDTH (2)
  ) u_output (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .line_valid  (line_valid),
    .line_data   ({output_compressed, output_error, second_line[527:512], output_data}),
    .out_valid   (host_rd_valid),
    .out_ready   (host_rd_ready),
    .out_data    (output_line),
    .freeze      (output_freeze)
  );

  assign host_rd_data  = output_line[511:0];
  assign host_rd_tag   = output_line[527:512];
  assign host_rd_error = output_line[528];

  // line counters take one pulse per transfer
  logic transfer;

  assign transfer = host_rd_valid && host_rd_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_decoded <= 1'b0;
      line_error   <= 1'b0;
    end else begin
      line_decoded <= transfer && output_line[529] && !output_line[528];
      line_error   <= transfer && output_line[528];
    end
  end

endmodule
