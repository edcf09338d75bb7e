module mcl_lookahead #(
  parameter  int LOOKAHEAD = 16,
  localparam int GROUPS    = (128 + LOOKAHEAD - 1) / LOOKAHEAD
) (
  input  logic                   clk,
  input  logic                   test_enable,
  input  logic                   advance,
  input  logic                   load,
  input  logic [GROUPS-1:0]      group_select,
  input  logic [LOOKAHEAD+10:0]  line_start,
  input  logic [127:0]           half,
  input  logic [89:0]            code_limit,
  input  logic [11:0]            escape_window,
  input  logic [11:0]            escape_mask,
  input  logic [3:0]             escape_length,
  output logic [1023:0]          next_position
);

  localparam int SPAN   = LOOKAHEAD + 11;
  localparam int PADDED = GROUPS * LOOKAHEAD + 11;
  localparam int STAGED = (GROUPS - 1) * LOOKAHEAD;
  localparam int DIRECT = 128 - STAGED;

  logic [PADDED-1:0]      padded_half;
  logic [SPAN-1:0]        group_window;
  logic [7:0]             group_base;
  logic [8*LOOKAHEAD-1:0] result;
  logic [8*STAGED-1:0]    staged;

  // Bits of the next group are registered a cycle ahead, so the group multiplexer and its select fan-out stay
  // out of the length search. Group 0 is taken from the incoming line as it loads.
  logic [SPAN-1:0] window_next;
  logic [SPAN-1:0] window_source;

  assign padded_half = {{(PADDED-128){1'b0}}, half};

  always_comb begin
    window_next = '0;
    for (int g = 1; g < GROUPS; g++) begin
      window_next = window_next | (padded_half[g*LOOKAHEAD +: SPAN] & {SPAN{group_select[g-1]}});
    end
  end

  assign window_source = load ? line_start : window_next;

  mcl_decode_register #(
    .WIDTH (SPAN)
  ) u_window (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (load || (advance && (|group_select[GROUPS-2:0]))),
    .data_in     (window_source),
    .data_out    (group_window)
  );

  always_comb begin
    group_base = '0;
    for (int g = 0; g < GROUPS; g++) begin
      group_base = group_base | (8'(g * LOOKAHEAD) & {8{group_select[g]}});
    end
  end

  for (genvar j = 0; j < LOOKAHEAD; j++) begin : g_position
    logic [11:0] window;
    logic [12:0] below;
    logic [12:1] first_below;
    logic [3:0]  code_length;
    logic        escape_hit;
    logic [7:0]  position;
    logic [7:0]  value_end;
    logic [7:0]  escape_end;

    // position j is the most significant bit of its window
    for (genvar k = 0; k < 12; k++) begin : g_bit
      assign window[11-k] = group_window[j+k];
    end

    // Canonical first codes follow first_code[l+1] = 2 * (first_code[l] + code_count[l]). A prefix that is not
    // below the limit first_code + code_count of any shorter length is then at least first_code[l], so the count
    // test matches exactly the shortest length whose limit exceeds the prefix, and no other. The prefix is then
    // below every longer limit too, so the shortest such length is where below first rises.
    assign below[0] = 1'b0;

    for (genvar l = 1; l <= 12; l++) begin : g_length
      localparam int LOW = (l - 1) * (l + 2) / 2;

      assign below[l]       = {1'b0, window[11 -: l]} < code_limit[LOW +: l+1];
      assign first_below[l] = below[l] && !below[l-1];
    end

    always_comb begin
      code_length = 4'd0;
      for (int l = 1; l <= 12; l++) begin
        code_length = code_length | (4'(l) & {4{first_below[l]}});
      end
    end

    // no other code is a prefix of the escape, so a window that starts with it holds the escape
    assign escape_hit = ((window ^ escape_window) & escape_mask) == 12'd0;

    // both ends are formed beside the length search, the escape end from the table alone
    assign position   = group_base + 8'(j);
    assign value_end  = position + {4'd0, code_length};
    assign escape_end = position + {3'd0, 1'b1, escape_length};

    // an invalid position and a code that ends past the half both store 129
    always_comb begin
      if (!(|first_below)) begin
        result[8*j +: 8] = 8'd129;
      end else if (escape_hit) begin
        result[8*j +: 8] = (escape_end > 8'd128) ? 8'd129 : escape_end;
      end else begin
        result[8*j +: 8] = (value_end > 8'd128) ? 8'd129 : value_end;
      end
    end
  end

  // staging array for every group but the last
  for (genvar g = 0; g < GROUPS - 1; g++) begin : g_staged
    mcl_decode_register #(
      .WIDTH (8 * LOOKAHEAD)
    ) u_group (
      .clk         (clk),
      .test_enable (test_enable),
      .enable      (group_select[g] && advance),
      .data_in     (result),
      .data_out    (staged[8*LOOKAHEAD*g +: 8*LOOKAHEAD])
    );
  end

  // The loop array loads the staged groups and the last group directly in the last lookahead cycle, so the loop
  // reads plain flops while the next line is looked ahead.
  logic [1023:0] loop_next;

  assign loop_next = {result[8*DIRECT-1:0], staged};

  for (genvar g = 0; g < GROUPS; g++) begin : g_loop
    localparam int LOW   = 8 * LOOKAHEAD * g;
    localparam int WIDTH = (g == GROUPS - 1) ? 1024 - LOW : 8 * LOOKAHEAD;

    mcl_decode_register #(
      .WIDTH (WIDTH)
    ) u_group (
      .clk         (clk),
      .test_enable (test_enable),
      .enable      (group_select[GROUPS-1] && advance),
      .data_in     (loop_next[LOW +: WIDTH]),
      .data_out    (next_position[LOW +: WIDTH])
    );
  end

endmodule
