module mcl_lane_tb;
  import mcl_lane_model_pkg::*;

  localparam int WRITE_LATENCY = 13;
  localparam int READ_LATENCY = 20;
  localparam int LINE_INTERVAL = 8;
  localparam int INIT_CYCLES = 256;
  localparam int INIT_DEADLINE = 300;
  localparam int SETTLE_CYCLES = 48;
  localparam int REG_TIMEOUT = 400;
  localparam logic [31:0] ID_VALUE = 32'h4D434C01;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_SAMPLE_COUNT = 8'h03;
  localparam logic [7:0] ADDRESS_COMPRESSED = 8'h04;
  localparam logic [7:0] ADDRESS_RAW = 8'h05;
  localparam logic [7:0] ADDRESS_DECODED = 8'h06;
  localparam logic [7:0] ADDRESS_ERROR = 8'h07;
  localparam logic [7:0] ADDRESS_SAMPLED = 8'h08;

  localparam logic [3:0] OP_END = 4'h0;
  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_REPEAT = 4'h2;
  localparam logic [3:0] OP_SAMPLE = 4'h3;
  localparam logic [3:0] OP_REBUILD = 4'h4;
  localparam logic [3:0] OP_EXPECT_WR = 4'h5;
  localparam logic [3:0] OP_READ = 4'h6;
  localparam logic [3:0] OP_EXPECT_RD = 4'h7;
  localparam logic [3:0] OP_EXPECT_REG = 4'h8;
  localparam logic [3:0] OP_RESET = 4'h9;
  localparam int CASE_WORDS = 4096;

  typedef struct packed {
    logic [15:0]   tag;
    logic [511:0]  data;
    logic          expect_given;
    write_result_t expected;
    logic [7:0]    delay;
  } write_source_t;

  typedef struct packed {
    logic [15:0]  tag;
    logic [1:0]   header;
    logic [511:0] data;
    logic         expect_given;
    read_result_t expected;
    logic         round_trip;
    logic [511:0] original;
    logic [31:0]  epoch;
    logic [7:0]   delay;
  } read_source_t;

  typedef struct packed {
    logic [15:0]   tag;
    logic [511:0]  data;
    logic [1:0]    options;
    write_result_t first;
    write_result_t second;
    logic          expect_given;
    write_result_t expected;
    logic [63:0]   accept_edge;
    logic          new_generation;
  } write_expect_t;

  typedef struct packed {
    logic [15:0]  tag;
    logic [1:0]   header;
    logic [1:0]   options;
    read_result_t first;
    read_result_t second;
    logic         expect_given;
    read_result_t expected;
    logic [63:0]  accept_edge;
    logic         during_install;
  } read_expect_t;

  // ports
  logic         clk = 0;
  logic         rst_n = 0;
  logic         host_wr_valid = 0;
  logic         host_wr_ready;
  logic [15:0]  host_wr_tag = 0;
  logic [511:0] host_wr_data = 0;
  logic         mem_wr_valid;
  logic         mem_wr_ready = 0;
  logic [15:0]  mem_wr_tag;
  logic [1:0]   mem_wr_header;
  logic [511:0] mem_wr_data;
  logic         mem_rd_valid = 0;
  logic         mem_rd_ready;
  logic [15:0]  mem_rd_tag = 0;
  logic [1:0]   mem_rd_header = 0;
  logic [511:0] mem_rd_data = 0;
  logic         host_rd_valid;
  logic         host_rd_ready = 0;
  logic [15:0]  host_rd_tag;
  logic [511:0] host_rd_data;
  logic         host_rd_error;
  logic [575:0] pass_in = 0;
  logic [575:0] pass_out;
  logic         reg_clk = 0;
  logic         reg_rst_n = 0;
  logic         reg_req = 0;
  logic         reg_ack;
  logic         reg_write = 0;
  logic [7:0]   reg_addr = 0;
  logic [31:0]  reg_wdata = 0;
  logic [31:0]  reg_rdata;
  logic         scan_en = 0;
  logic [15:0]  scan_in = 0;
  logic [15:0]  scan_out;

  mcl_lane dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .host_wr_valid (host_wr_valid),
    .host_wr_ready (host_wr_ready),
    .host_wr_tag   (host_wr_tag),
    .host_wr_data  (host_wr_data),
    .mem_wr_valid  (mem_wr_valid),
    .mem_wr_ready  (mem_wr_ready),
    .mem_wr_tag    (mem_wr_tag),
    .mem_wr_header (mem_wr_header),
    .mem_wr_data   (mem_wr_data),
    .mem_rd_valid  (mem_rd_valid),
    .mem_rd_ready  (mem_rd_ready),
    .mem_rd_tag    (mem_rd_tag),
    .mem_rd_header (mem_rd_header),
    .mem_rd_data   (mem_rd_data),
    .host_rd_valid (host_rd_valid),
    .host_rd_ready (host_rd_ready),
    .host_rd_tag   (host_rd_tag),
    .host_rd_data  (host_rd_data),
    .host_rd_error (host_rd_error),
    .pass_in       (pass_in),
    .pass_out      (pass_out),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run state
  lane_model       model;
  string           test_name = "workload";
  real             period_ns = 1.0;
  int              half_period = 500;
  longint          edge_count = 0;
  longint          edge_limit = 400000;
  int              errors = 0;
  bit              monitor_on = 0;
  bit              register_monitor_on = 0;
  bit              exact_mode = 0;
  int              rebuild_phase = 0;
  int unsigned     generation_epoch [2] = '{0, 0};
  logic [63:0]     rng_state = 64'h2545F4914F6CDD1D;
  longint          last_clk_posedge_time = 0;
  longint          last_reg_posedge_time = 0;

  // stream state
  write_source_t   write_source [$];
  read_source_t    read_source [$];
  write_expect_t   write_expected [$];
  read_expect_t    read_expected [$];
  bit              write_presenting = 0;
  bit              read_presenting = 0;
  bit              write_planned = 0;
  bit              read_planned = 0;
  longint          write_present_edge = 0;
  longint          read_present_edge = 0;
  longint          last_write_accept_edge = -1;
  longint          last_read_accept_edge = -1;
  int              write_gap_percent = 0;
  int              read_gap_percent = 0;
  int              ready_mode = 0;
  int              write_ready_remaining = 0;
  int              read_ready_remaining = 0;
  int              write_ready_style = 0;
  int              read_ready_style = 0;
  longint          write_ready_low_edge = 0;
  longint          read_ready_low_edge = 0;
  longint          write_ready_low_until = 0;
  longint          read_ready_low_until = 0;
  bit              write_head_seen = 0;
  bit              read_head_seen = 0;
  bit              write_held = 0;
  bit              read_held = 0;
  logic [15:0]     held_write_tag;
  logic [1:0]      held_write_header;
  logic [511:0]    held_write_data;
  logic [15:0]     held_read_tag;
  logic            held_read_error;
  logic [511:0]    held_read_data;
  longint          ready_allowed_edge = 0;
  longint          core_release_edge = 0;
  bit              core_reset_active = 0;
  longint          reset_first_edge = 0;
  bit [1:0]        reset_alignments = 2'b11;
  bit              write_ready_exact = 0;
  bit              read_ready_exact = 0;
  int              long_write_stalls = 0;
  longint          last_output_edge = 0;
  bit              new_generation_seen = 0;
  int              pass_style = 1;

  // bench counts, compared with the lane's counters
  int unsigned     count_compressed = 0;
  int unsigned     count_raw = 0;
  int unsigned     count_decoded = 0;
  int unsigned     count_error = 0;
  int unsigned     count_writes = 0;
  int unsigned     count_reads = 0;
  bit              sample_enable_state = 0;
  bit              sampling_uncertain = 0;

  // measurements
  bit              window_on = 0;
  longint          window_write_first = 0;
  longint          window_write_last = 0;
  int              window_write_count = 0;
  longint          window_read_first = 0;
  longint          window_read_last = 0;
  int              window_read_count = 0;
  int              max_read_latency = 0;
  int              max_rebuild_read_latency = 0;
  bit              rebuild_measure = 0;
  int              write_stall_run = 0;
  int              max_write_stall = 0;
  int              install_errors_seen = 0;

  // images produced by the lane, by tag
  write_result_t   stored_result [int];
  line_t           stored_data [int];
  int unsigned     stored_epoch [int];
  int              stored_tags [$];
  logic [15:0]     next_tag = 0;

  // pass-through history
  logic [575:0]    pass_history [3];

  logic [15:0]     common_values [3][32];
  int unsigned     common_cumulative [32];

  // case file
  logic [531:0]    case_words [CASE_WORDS];

  // loops carry unroll_disable because Verilator otherwise unrolls the run sequences into one function of
  // several megabytes, which takes minutes to compile
  function automatic logic [31:0] random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[31:0] ^ rng_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic line_t random_line();
    line_t line;
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++) begin
      line[32*i +: 32] = random32();
    end
    return line;
  endfunction

  function automatic void finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %s edge %0d: %s", test_name, edge_count, message);
    if (errors >= 12) begin
      finish_bench();
    end
  endfunction

  // clocks
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      half_period = int'(period_ns * 500.0);
    end
    forever begin
      #(half_period);
      clk = !clk;
    end
  end

  // reg_clk stands 3.37 core periods off the core clock, so the edges of the two never meet
  initial begin
    #3370;
    forever begin
      #5000;
      reg_clk = !reg_clk;
    end
  end

  always @(posedge reg_clk) begin
    last_reg_posedge_time = $time;
  end

  // data
  function automatic void build_distributions();
    bit          used [256];
    int unsigned total;
    /*verilator unroll_disable*/
    for (int d = 0; d < 3; d++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 256; i++) begin
        used[i] = 0;
      end
      /*verilator unroll_disable*/
      for (int i = 0; i < 32; i++) begin
        logic [15:0] value;
        do begin
          case (random_below(4))
            0: value = 16'(random_below(64));
            1: value = 16'hFFFF - 16'(random_below(16));
            default: value = 16'(random32());
          endcase
          if (d == 0 && i == 0) begin
            value = 16'h0000;
          end
        end while (used[hash(value)]);
        used[hash(value)] = 1;
        common_values[d][i] = value;
      end
    end
    total = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 32; i++) begin
      total += 4096 / (i + 2);
      common_cumulative[i] = total;
    end
  endfunction

  // one of the 32 values of a distribution, which have distinct hash entries
  function automatic logic [15:0] common_symbol(input int distribution);
    int unsigned pick;
    pick = random32() % common_cumulative[31];
    /*verilator unroll_disable*/
    for (int i = 0; i < 32; i++) begin
      if (pick < common_cumulative[i]) begin
        return common_values[distribution][i];
      end
    end
    return common_values[distribution][31];
  endfunction

  function automatic logic [15:0] skewed_symbol(input int distribution);
    if (random_below(100) < 2) begin
      return 16'(random32());
    end
    return common_symbol(distribution);
  endfunction

  function automatic line_t common_line(input int distribution);
    line_t line;
    /*verilator unroll_disable*/
    for (int i = 0; i < 32; i++) begin
      line[16*i +: 16] = common_symbol(distribution);
    end
    return line;
  endfunction

  function automatic line_t skewed_line(input int distribution);
    line_t line;
    /*verilator unroll_disable*/
    for (int i = 0; i < 32; i++) begin
      line[16*i +: 16] = skewed_symbol(distribution);
    end
    return line;
  endfunction

  // mostly compressible lines with a share of incompressible ones
  function automatic line_t workload_line(input int distribution);
    int pick;
    line_t line;
    pick = random_below(100);
    if (pick < 10) begin
      return random_line();
    end
    if (pick < 13) begin
      line = '0;
      /*verilator unroll_disable*/
      for (int i = 0; i < 32; i++) begin
        if (random_below(8) == 0) begin
          line[16*i +: 16] = common_values[distribution][1];
        end
      end
      return line;
    end
    return skewed_line(distribution);
  endfunction

  // sources
  function automatic void push_write_line(input line_t data);
    write_source_t entry;
    entry.tag = next_tag;
    entry.data = data;
    entry.expect_given = 0;
    entry.expected = '0;
    entry.delay = 0;
    next_tag++;
    write_source.push_back(entry);
  endfunction

  function automatic void push_read_line(input logic [15:0] tag, input logic [1:0] header, input line_t data);
    read_source_t entry;
    entry = '0;
    entry.tag = tag;
    entry.header = header;
    entry.data = data;
    read_source.push_back(entry);
  endfunction

  function automatic void push_read_stored(input int tag, input bit flip_raw_generation);
    read_source_t entry;
    entry = '0;
    entry.tag = 16'(tag);
    entry.header = stored_result[tag].header;
    entry.data = stored_result[tag].image;
    if (flip_raw_generation && !entry.header[0]) begin
      entry.header[1] = 1'b1;
    end
    entry.round_trip = 1;
    entry.original = stored_data[tag];
    entry.epoch = stored_epoch[tag];
    read_source.push_back(entry);
  endfunction

  function automatic int recent_tag(input int depth);
    int size;
    size = stored_tags.size();
    if (size > depth) begin
      return stored_tags[size - 1 - random_below(depth)];
    end
    return stored_tags[random_below(size)];
  endfunction

  // pass-through
  function automatic logic [575:0] next_pass_in();
    logic [575:0] value;
    if (pass_style == 0) begin
      return pass_in;
    end
    if (pass_style == 1 && random_below(4) != 0) begin
      return pass_in;
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 18; i++) begin
      value[32*i +: 32] = random32();
    end
    return value;
  endfunction

  // output ready patterns with free, choppy and stalled stretches
  function automatic bit next_ready(inout int remaining, inout int style, input bit current, input longint low_until);
    if (ready_mode == 0) begin
      return 1'b1;
    end
    if (ready_mode == 2) begin
      return edge_count + 1 > low_until;
    end
    if (remaining <= 0) begin
      int pick;
      pick = random_below(10);
      if (pick < 3) begin
        style = 0;
        remaining = 60 + random_below(200);
      end else if (pick < 8) begin
        style = 1;
        remaining = 40 + random_below(160);
      end else begin
        style = 2;
        remaining = 30 + random_below(400);
      end
    end
    remaining--;
    case (style)
      0: return 1'b1;
      1: return random_below(3) != 0;
      default: return 1'b0;
    endcase
  endfunction

  // Edge 1 of a core reset is the first or the second clk edge after rst_n fell. Bit d of reset_alignments stands
  // for edge 1 at reset_edge() = d, and each output seen in the reset keeps only the alignments that allow it.
  function automatic longint reset_edge();
    return edge_count - reset_first_edge;
  endfunction

  function automatic void keep_alignments(input bit [1:0] allowed, input string what);
    reset_alignments &= allowed;
    if (reset_alignments == 2'b00) begin
      fail($sformatf("R17: %s on clk edge %0d after rst_n fell, against the reset edge table", what,
                     reset_edge() + 1));
      reset_alignments = 2'b11;
    end
  endfunction

  // readies fall on edge 3, valids on edge 4
  function automatic bit [1:0] ready_high_allowed(input longint edge_index);
    return edge_index <= 1 ? 2'b11 : edge_index == 2 ? 2'b10 : 2'b00;
  endfunction

  function automatic bit [1:0] ready_low_allowed(input longint edge_index);
    return edge_index <= 1 ? 2'b00 : edge_index == 2 ? 2'b01 : 2'b11;
  endfunction

  function automatic bit [1:0] valid_high_allowed(input longint edge_index);
    return edge_index <= 2 ? 2'b11 : edge_index == 3 ? 2'b10 : 2'b00;
  endfunction

  function automatic bit [1:0] valid_fall_allowed(input longint edge_index);
    return edge_index == 3 ? 2'b01 : edge_index == 4 ? 2'b10 : 2'b00;
  endfunction

  function automatic void check_readies();
    bit in_table;
    in_table = core_reset_active && reset_edge() >= 0;
    if (in_table) begin
      if (host_wr_ready === 1'b1 || mem_rd_ready === 1'b1) begin
        keep_alignments(ready_high_allowed(reset_edge()), "a ready is high");
      end

      // a ready that stood high on an idle input keeps its level until edge 3
      if (write_presenting || write_source.size() != 0) begin
        write_ready_exact = 0;
      end
      if (read_presenting || read_source.size() != 0) begin
        read_ready_exact = 0;
      end
      if ((write_ready_exact && host_wr_ready !== 1'b1) || (read_ready_exact && mem_rd_ready !== 1'b1)) begin
        keep_alignments(ready_low_allowed(reset_edge()), "a ready of an idle input is low");
      end
    end else if (!core_reset_active && edge_count < ready_allowed_edge
                 && (host_wr_ready !== 1'b0 || mem_rd_ready !== 1'b0)) begin
      fail("R8: a ready is high in reset or before initialization ended");
    end
  endfunction

  // outputs are judged and inputs driven at the falling edge, transfers happen at the next rising edge
  always @(negedge clk) begin
    if (edge_count > edge_limit) begin
      fail("watchdog: run exceeded its cycle limit");
      finish_bench();
    end
    if (edge_count >= 3 && pass_out !== pass_history[1]) begin
      fail($sformatf("pass_out %h is not pass_in of two cycles before %h", pass_out[63:0], pass_history[1][63:0]));
    end
    if (monitor_on) begin
      if (scan_out !== 16'h0000) begin
        fail("scan_out is not 0 with scan_en low");
      end
      check_write_output();
      check_read_output();
      check_readies();
      if (write_expected.size() == 0 && read_expected.size() == 0) begin
        last_output_edge = edge_count;
      end
      if (edge_count - last_output_edge > 30000) begin
        fail("watchdog: lines in flight but nothing leaves");
        finish_bench();
      end
    end
    drive_inputs();
  end

  always @(posedge clk) begin
    last_clk_posedge_time = $time;
    edge_count++;
    pass_history[2] = pass_history[1];
    pass_history[1] = pass_history[0];
    pass_history[0] = pass_in;
    if (write_planned) begin
      commit_write();
    end
    if (read_planned) begin
      commit_read();
    end
    write_planned = 0;
    read_planned = 0;

    // edge 4 of a core reset drops every line still inside the lane, those taken on edges 1 to 3 included
    if (core_reset_active && reset_edge() >= 3 + int'(reset_alignments[1])) begin
      write_expected.delete();
      read_expected.delete();
      write_head_seen = 0;
      read_head_seen = 0;
      write_held = 0;
      read_held = 0;
      core_reset_active = 0;
    end
  end

  // every output comes from a flop of its clock
  always @(mem_wr_valid, mem_wr_tag, mem_wr_header, mem_wr_data, host_rd_valid, host_rd_tag, host_rd_data,
           host_rd_error, host_wr_ready, mem_rd_ready, pass_out) begin
    if (monitor_on && $time != last_clk_posedge_time) begin
      fail("R17: a stream output or ready changed away from a clk edge");
    end
  end

  always @(reg_ack, reg_rdata) begin
    if (register_monitor_on && $time != last_reg_posedge_time) begin
      fail("R5: reg_ack or reg_rdata changed away from a reg_clk edge");
    end
  end

  function automatic void drive_inputs();
    pass_in = next_pass_in();

    if (!write_presenting) begin
      if (write_source.size() != 0 && edge_count + 1 >= last_write_accept_edge + longint'(write_source[0].delay)
          && random_below(100) >= write_gap_percent) begin
        host_wr_tag = write_source[0].tag;
        host_wr_data = write_source[0].data;
        write_presenting = 1;
        write_present_edge = edge_count;
      end
    end
    host_wr_valid = write_presenting;
    write_planned = write_presenting && host_wr_ready;
    if (write_presenting && !host_wr_ready) begin
      write_stall_run++;
      if (write_stall_run == 256) begin
        long_write_stalls++;
      end
      if (rebuild_measure && write_stall_run > max_write_stall) begin
        max_write_stall = write_stall_run;
      end
      if (write_stall_run > 20000) begin
        fail("watchdog: host_wr held without ready");
        finish_bench();
      end
    end else begin
      write_stall_run = 0;
    end

    if (!read_presenting) begin
      if (read_source.size() != 0 && edge_count + 1 >= last_read_accept_edge + longint'(read_source[0].delay)
          && random_below(100) >= read_gap_percent) begin
        mem_rd_tag = read_source[0].tag;
        mem_rd_header = read_source[0].header;
        mem_rd_data = read_source[0].data;
        read_presenting = 1;
        read_present_edge = edge_count;
      end
    end
    mem_rd_valid = read_presenting;
    read_planned = read_presenting && mem_rd_ready;
    if (read_presenting && !mem_rd_ready && edge_count - read_present_edge > 20000) begin
      fail("watchdog: mem_rd held without ready");
      finish_bench();
    end
  endfunction

  // a line is uncontended when its output has been ready long enough and no rebuild freezes the pipeline
  function automatic bit write_uncontended(input longint since);
    return exact_mode && write_ready_low_edge + 40 < since;
  endfunction

  function automatic bit read_uncontended(input longint since);
    return exact_mode && read_ready_low_edge + 48 < since;
  endfunction

  function automatic void commit_write();
    write_source_t line;
    write_expect_t entry;
    bit            continuous;
    longint        interval;

    line = write_source.pop_front();
    write_presenting = 0;
    write_ready_exact = 0;
    count_writes++;
    continuous = (write_present_edge == last_write_accept_edge);
    if (last_write_accept_edge >= 0) begin
      interval = edge_count - last_write_accept_edge;
      if (interval < LINE_INTERVAL) begin
        fail($sformatf("host_wr accepted lines %0d cycles apart", interval));
      end else if (continuous && interval != LINE_INTERVAL && write_uncontended(last_write_accept_edge)) begin
        fail($sformatf("host_wr accepted a waiting line after %0d cycles, not %0d", interval, LINE_INTERVAL));
      end
    end
    last_write_accept_edge = edge_count;
    if (window_on) begin
      if (window_write_count == 0) begin
        window_write_first = edge_count;
      end
      window_write_last = edge_count;
      window_write_count++;
    end

    void'(model.accept_line(line.data));
    entry = '0;
    entry.tag = line.tag;
    entry.data = line.data;
    entry.first = model.encode(line.data, model.generation);
    entry.options = 1;
    if (rebuild_phase == 2) begin
      entry.second = model.encode(line.data, !model.generation);
      entry.options = 2;
    end
    entry.expect_given = line.expect_given;
    entry.expected = line.expected;
    entry.accept_edge = 64'(edge_count);
    write_expected.push_back(entry);
  endfunction

  function automatic void commit_read();
    read_source_t line;
    read_expect_t entry;
    bit           continuous;
    longint       interval;
    bit           g;

    line = read_source.pop_front();
    read_presenting = 0;
    read_ready_exact = 0;
    count_reads++;
    continuous = (read_present_edge == last_read_accept_edge);
    if (last_read_accept_edge >= 0) begin
      interval = edge_count - last_read_accept_edge;
      if (interval < LINE_INTERVAL) begin
        fail($sformatf("mem_rd accepted lines %0d cycles apart", interval));
      end else if (continuous && interval != LINE_INTERVAL && read_uncontended(last_read_accept_edge)) begin
        fail($sformatf("mem_rd accepted a waiting line after %0d cycles, not %0d", interval, LINE_INTERVAL));
      end
    end
    last_read_accept_edge = edge_count;
    if (window_on) begin
      if (window_read_count == 0) begin
        window_read_first = edge_count;
      end
      window_read_last = edge_count;
      window_read_count++;
    end

    entry = '0;
    entry.tag = line.tag;
    entry.header = line.header;
    entry.options = 1;
    g = line.header[1];
    if (line.header[0] && model.rebuild_window && g != model.generation) begin
      // either side of the clear and of the flip may be seen, see the interface's install rules
      entry.options = 2;
      entry.during_install = 1;
      if (rebuild_phase == 1) begin
        entry.first = model.decode_with(line.header, line.data, model.previous[g], model.previous[g].installed);
        entry.second = {1'b1, 512'b0};
      end else begin
        entry.first = {1'b1, 512'b0};
        entry.second = model.decode_with(line.header, line.data, model.tables[g], 1'b1);
      end
    end else begin
      entry.first = model.decode(line.header, line.data);
      if (line.round_trip && line.epoch == generation_epoch[g] && (!line.header[0] || model.installed(g))
          && entry.first != {1'b0, line.original}) begin
        fail($sformatf("round trip of tag %h: bench model decodes the stored image differently", line.tag));
      end
    end
    entry.expect_given = line.expect_given;
    entry.expected = line.expected;
    entry.accept_edge = 64'(edge_count);
    read_expected.push_back(entry);
  endfunction

  function automatic void check_write_output();
    write_expect_t entry;
    int            latency;
    write_result_t seen;

    if (write_held) begin
      if (mem_wr_valid !== 1'b1) begin
        if (core_reset_active && reset_edge() >= 0) begin
          keep_alignments(valid_fall_allowed(reset_edge()), "mem_wr_valid fell with a line held");
        end else begin
          fail("mem_wr_valid fell before the line was taken");
        end
      end else if (mem_wr_tag !== held_write_tag || mem_wr_header !== held_write_header
                   || mem_wr_data !== held_write_data) begin
        fail("mem_wr tag, header or data changed while valid without ready");
      end
    end
    write_held = 0;
    mem_wr_ready = next_ready(write_ready_remaining, write_ready_style, mem_wr_ready, write_ready_low_until);
    if (!mem_wr_ready) begin
      write_ready_low_edge = edge_count + 1;
    end
    if (mem_wr_valid === 1'b0) begin
      return;
    end
    if (mem_wr_valid !== 1'b1) begin
      fail("mem_wr_valid is unknown");
      return;
    end
    if (core_reset_active && reset_edge() >= 0) begin
      keep_alignments(valid_high_allowed(reset_edge()), "mem_wr_valid is high");
    end
    if (write_expected.size() == 0) begin
      fail("mem_wr_valid with no line in flight");
      return;
    end
    entry = write_expected[0];
    last_output_edge = edge_count;
    if (!write_head_seen) begin
      write_head_seen = 1;
      latency = int'(edge_count - longint'(entry.accept_edge));
      if (latency < WRITE_LATENCY) begin
        fail($sformatf("mem_wr tag %h left %0d cycles after host_wr, before %0d", entry.tag, latency, WRITE_LATENCY));
      end else if (latency != WRITE_LATENCY && write_uncontended(longint'(entry.accept_edge))) begin
        fail($sformatf("mem_wr tag %h left %0d cycles after host_wr, not %0d", entry.tag, latency, WRITE_LATENCY));
      end
    end
    if (!mem_wr_ready) begin
      write_held = 1;
      held_write_tag = mem_wr_tag;
      held_write_header = mem_wr_header;
      held_write_data = mem_wr_data;
      return;
    end

    // transfer at the next edge
    void'(write_expected.pop_front());
    write_head_seen = 0;
    seen.header = mem_wr_header;
    seen.image = mem_wr_data;
    if (mem_wr_tag !== entry.tag) begin
      fail($sformatf("mem_wr tag %h where %h was next", mem_wr_tag, entry.tag));
    end
    if (mem_wr_header == 2'b00) begin
      if (mem_wr_data !== entry.data) begin
        fail($sformatf("raw mem_wr line of tag %h differs from the host's line", entry.tag));
      end
    end else if (!mem_wr_header[0]) begin
      fail($sformatf("raw mem_wr line of tag %h carries header %b", entry.tag, mem_wr_header));
    end else if (mem_wr_data[511:256] !== '0) begin
      fail($sformatf("compressed mem_wr line of tag %h has nonzero data[511:256]", entry.tag));
    end
    if (entry.expect_given && seen !== entry.expected) begin
      fail($sformatf("mem_wr tag %h: header %b image %h, case expects header %b image %h", entry.tag,
                     seen.header, seen.image[255:0], entry.expected.header, entry.expected.image[255:0]));
    end
    if (seen !== entry.first && (entry.options < 2 || seen !== entry.second)) begin
      fail($sformatf("mem_wr tag %h: header %b image %h, model gives header %b image %h", entry.tag,
                     seen.header, seen.image[255:0], entry.first.header, entry.first.image[255:0]));
    end
    if (entry.options == 2 && seen.header[0]) begin
      if (seen.header[1] != entry.first.header[1] || !entry.first.header[0]) begin
        new_generation_seen = 1;
      end else if (new_generation_seen) begin
        fail($sformatf("mem_wr tag %h uses the old generation after a line of the new one", entry.tag));
      end
    end
    if (seen.header[0]) begin
      count_compressed++;
    end else begin
      count_raw++;
    end
    stored_result[int'(entry.tag)] = seen;
    stored_data[int'(entry.tag)] = entry.data;
    stored_epoch[int'(entry.tag)] = generation_epoch[seen.header[1]];
    stored_tags.push_back(int'(entry.tag));
    if (stored_tags.size() > 4096) begin
      void'(stored_tags.pop_front());
    end
  endfunction

  function automatic void check_read_output();
    read_expect_t entry;
    int           latency;
    read_result_t seen;

    if (read_held) begin
      if (host_rd_valid !== 1'b1) begin
        if (core_reset_active && reset_edge() >= 0) begin
          keep_alignments(valid_fall_allowed(reset_edge()), "host_rd_valid fell with a line held");
        end else begin
          fail("host_rd_valid fell before the line was taken");
        end
      end else if (host_rd_tag !== held_read_tag || host_rd_error !== held_read_error
                   || host_rd_data !== held_read_data) begin
        fail("host_rd tag, error or data changed while valid without ready");
      end
    end
    read_held = 0;
    host_rd_ready = next_ready(read_ready_remaining, read_ready_style, host_rd_ready, read_ready_low_until);
    if (!host_rd_ready) begin
      read_ready_low_edge = edge_count + 1;
    end
    if (host_rd_valid === 1'b0) begin
      return;
    end
    if (host_rd_valid !== 1'b1) begin
      fail("host_rd_valid is unknown");
      return;
    end
    if (core_reset_active && reset_edge() >= 0) begin
      keep_alignments(valid_high_allowed(reset_edge()), "host_rd_valid is high");
    end
    if (read_expected.size() == 0) begin
      fail("host_rd_valid with no line in flight");
      return;
    end
    entry = read_expected[0];
    last_output_edge = edge_count;
    if (!read_head_seen) begin
      read_head_seen = 1;
      latency = int'(edge_count - longint'(entry.accept_edge));
      if (latency < READ_LATENCY) begin
        fail($sformatf("host_rd tag %h left %0d cycles after mem_rd, before %0d", entry.tag, latency, READ_LATENCY));
      end else if (read_uncontended(longint'(entry.accept_edge))) begin
        if (latency != READ_LATENCY) begin
          fail($sformatf("host_rd tag %h left %0d cycles after mem_rd, not %0d", entry.tag, latency, READ_LATENCY));
        end
        if (window_on && latency > max_read_latency) begin
          max_read_latency = latency;
        end
      end
      if (rebuild_measure && latency > max_rebuild_read_latency) begin
        max_rebuild_read_latency = latency;
      end
    end
    if (!host_rd_ready) begin
      read_held = 1;
      held_read_tag = host_rd_tag;
      held_read_error = host_rd_error;
      held_read_data = host_rd_data;
      return;
    end

    // transfer at the next edge
    void'(read_expected.pop_front());
    read_head_seen = 0;
    seen.error = host_rd_error;
    seen.data = host_rd_data;
    if (host_rd_tag !== entry.tag) begin
      fail($sformatf("host_rd tag %h where %h was next", host_rd_tag, entry.tag));
    end
    if (host_rd_error === 1'b1 && host_rd_data !== '0) begin
      fail($sformatf("host_rd tag %h flags an error with nonzero data", entry.tag));
    end
    if (entry.expect_given && seen !== entry.expected) begin
      fail($sformatf("host_rd tag %h: error %b data %h, case expects error %b data %h", entry.tag, seen.error,
                     seen.data[255:0], entry.expected.error, entry.expected.data[255:0]));
    end
    if (seen !== entry.first && (entry.options < 2 || seen !== entry.second)) begin
      fail($sformatf("host_rd tag %h header %b: error %b data %h, model gives error %b data %h", entry.tag,
                     entry.header, seen.error, seen.data[255:0], entry.first.error, entry.first.data[255:0]));
    end
    if (entry.during_install && seen.error) begin
      install_errors_seen++;
    end
    if (seen.error) begin
      count_error++;
    end else if (entry.header[0]) begin
      count_decoded++;
    end
  endfunction

  // register port protocol, judged a quarter period after each reg_clk edge
  logic  monitor_req_previous = 0;
  logic  monitor_ack_previous = 0;
  logic [31:0] monitor_rdata_previous = 0;
  longint reset_activity_time = 0;

  always begin
    @(posedge reg_clk);
    #2500;
    if (register_monitor_on && $time - reset_activity_time > 200000) begin
      if (reg_ack === 1'b0 && monitor_ack_previous === 1'b1 && reg_req === 1'b1) begin
        fail("reg_ack fell while reg_req was high");
      end
      if (reg_ack === 1'b1 && monitor_ack_previous === 1'b1 && reg_rdata !== monitor_rdata_previous) begin
        fail("reg_rdata changed while reg_ack was high");
      end
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
        fail("reg_ack is unknown");
      end
    end
    monitor_req_previous = reg_req;
    monitor_ack_previous = reg_ack;
    monitor_rdata_previous = reg_rdata;
  end

  // reg_ack rises only with reg_req high. This is judged through resets too, because a core's late acknowledge
  // after its reset is where reg_ack can rise for a request that has already been dropped.
  logic acknowledge_after_edge = 0;

  always begin
    logic request_at_edge;
    @(posedge reg_clk);
    request_at_edge = reg_req;
    #1;
    if (register_monitor_on && reg_ack === 1'b1 && acknowledge_after_edge !== 1'b1 && request_at_edge !== 1'b1) begin
      fail("reg_ack rose on a reg_clk edge with reg_req low");
    end
    acknowledge_after_edge = reg_ack;
  end

  // register access
  task automatic reg_raise(input bit write, input logic [7:0] address, input logic [31:0] data);
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
  endtask

  task automatic reg_wait_ack(input logic level, input int limit, output bit seen);
    seen = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < limit; i++) begin
      @(negedge reg_clk);
      if (reg_ack === level) begin
        seen = 1;
        return;
      end
    end
  endtask

  // one process performs every plain access, so that the sequence is built once
  bit          request_write = 0;
  logic [7:0]  request_address = 0;
  logic [31:0] request_data = 0;
  logic [31:0] response_data = 0;
  int unsigned requests = 0;
  int unsigned responses = 0;

  always begin
    bit seen;
    wait (requests != responses);
    reg_raise(request_write, request_address, request_data);
    reg_wait_ack(1'b1, REG_TIMEOUT, seen);
    if (!seen) begin
      fail($sformatf("reg_ack never rose for address %h", request_address));
      finish_bench();
    end
    response_data = reg_rdata;
    reg_req = 0;
    reg_wait_ack(1'b0, REG_TIMEOUT, seen);
    if (!seen) begin
      fail($sformatf("reg_ack never fell for address %h", request_address));
      finish_bench();
    end
    responses++;
  end

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    request_write = write;
    request_address = address;
    request_data = data;
    requests++;
    wait (responses == requests);
    read_data = response_data;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] read_data);
    reg_access(1'b0, address, 32'h0, read_data);
  endtask

  task automatic reg_write_value(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    end
  endtask

  function automatic logic [31:0] expected_status();
    return {26'b0, model.sample_full(), 1'b1, 1'b0, model.installed(1'b1), model.installed(1'b0), model.generation};
  endfunction

  task automatic set_sample_enable(input bit enable);
    reg_write_value(ADDRESS_CONTROL, {31'b0, enable});
    sample_enable_state = enable;
    model.sample_enable = enable;
  endtask

  task automatic check_registers(input string what);
    reg_expect(ADDRESS_ID, ID_VALUE, what);
    reg_expect(ADDRESS_CONTROL, {31'b0, sample_enable_state}, what);
    if (sampling_uncertain) begin
      logic [31:0] value;
      reg_read(ADDRESS_STATUS, value);
      if ((value & 32'hFFFFFFDF) !== (expected_status() & 32'hFFFFFFDF)) begin
        fail($sformatf("%s: STATUS reads %h, expected %h", what, value, expected_status()));
      end
    end else begin
      reg_expect(ADDRESS_STATUS, expected_status(), what);
      reg_expect(ADDRESS_SAMPLE_COUNT, {16'b0, 16'(model.sampled_symbols)}, what);
    end
    reg_expect(ADDRESS_COMPRESSED, count_compressed, {what, ", COMPRESSED_LINES"});
    reg_expect(ADDRESS_RAW, count_raw, {what, ", RAW_LINES"});
    reg_expect(ADDRESS_DECODED, count_decoded, {what, ", DECODED_LINES"});
    reg_expect(ADDRESS_ERROR, count_error, {what, ", ERROR_LINES"});
    if (!sampling_uncertain) begin
      reg_expect(ADDRESS_SAMPLED, model.sampled_lines, {what, ", SAMPLED_LINES"});
    end
  endtask

  // sequencing
  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_drained();
    while (write_source.size() != 0 || read_source.size() != 0 || write_presenting || read_presenting
           || write_expected.size() != 0 || read_expected.size() != 0) begin
      @(negedge clk);
    end
    wait_cycles(4);
  endtask

  function automatic void clear_counts();
    count_compressed = 0;
    count_raw = 0;
    count_decoded = 0;
    count_error = 0;
  endfunction

  task automatic wait_init(input string what);
    logic [31:0] status;
    longint      start;
    start = edge_count;
    do begin
      reg_read(ADDRESS_STATUS, status);
      if (edge_count - start > 3000) begin
        fail($sformatf("%s: INIT_DONE not set", what));
        finish_bench();
      end
    end while (!status[4]);
  endtask

  // rst_n falls now, which must lie between two clk edges
  task automatic core_reset_assert();
    rst_n = 0;
    reset_first_edge = edge_count + 1;
    reset_alignments = 2'b11;
    write_ready_exact = host_wr_ready === 1'b1 && !write_presenting && write_source.size() == 0;
    read_ready_exact = mem_rd_ready === 1'b1 && !read_presenting && read_source.size() == 0;
    core_reset_active = 1;
    ready_allowed_edge = 64'h7FFFFFFFFFFFFFFF;
    reset_activity_time = $time;
  endtask

  // rst_n rises now, a third of a period after a clk edge
  task automatic core_reset_release();
    rst_n = 1;
    core_release_edge = edge_count;
    ready_allowed_edge = edge_count + INIT_CYCLES;
    while (core_reset_active) begin
      @(negedge clk);
    end
    model.reset();
    generation_epoch[0]++;
    generation_epoch[1]++;
    clear_counts();
    sample_enable_state = 0;
    last_write_accept_edge = -1;
    last_read_accept_edge = -1;
    new_generation_seen = 0;
    rebuild_phase = 0;
    sampling_uncertain = 0;
  endtask

  // core reset, asserted offset_ps after a rising edge of clk, after one that raised a ready if asked
  task automatic core_reset(input int low_cycles, input int offset_ps, input bit after_ready = 0);
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      #1;
      waited++;
    end while (after_ready && host_wr_ready !== 1'b1 && mem_rd_ready !== 1'b1 && waited < 2000);
    if (after_ready && waited >= 2000) begin
      fail("R8: no ready rose before the reset");
    end
    #(offset_ps - 1);
    core_reset_assert();

    // the specification asks for at least four cycles low
    repeat (low_cycles < 4 ? 4 : low_cycles) @(posedge clk);
    #(half_period / 3);
    core_reset_release();
  endtask

  // Register-domain reset asserted 1.7 ns after a falling edge of reg_clk, with reg_req dropped. reg_ack and
  // reg_rdata are cleared on edge 4, edge 1 being the first or the second reg_clk edge after the fall, and with no
  // access open they hold until then.
  task automatic register_reset(input int low_cycles);
    bit          ack_held;
    bit          data_held;
    logic        ack_before;
    logic [31:0] data_before;
    bit          late_edge;
    @(negedge reg_clk);
    #1700;
    ack_held = reg_req === 1'b0 && reg_ack === 1'b0;
    data_held = reg_req === 1'b0;
    ack_before = reg_ack;
    data_before = reg_rdata;
    late_edge = 0;
    reg_rst_n = 0;
    reg_req = 0;
    reset_activity_time = $time;
    /*verilator unroll_disable*/
    for (int i = 0; i < (low_cycles < 4 ? 4 : low_cycles); i++) begin
      bit cleared;
      bit held;
      @(posedge reg_clk);
      #2500;
      cleared = reg_ack === 1'b0 && reg_rdata === 32'h0;
      held = (!ack_held || reg_ack === ack_before) && (!data_held || reg_rdata === data_before);
      if (i == 3 && !cleared) begin
        late_edge = 1;
      end
      if ((i >= 4 || (i == 3 && !held)) && !cleared) begin
        fail($sformatf("register-domain reset: reg_ack %b reg_rdata %h not cleared on the fourth reg_clk edge",
                       reg_ack, reg_rdata));
      end
      if ((i <= 2 || (i == 3 && late_edge)) && !held) begin
        fail($sformatf("register-domain reset: reg_ack %b reg_rdata %h changed before the fourth reg_clk edge",
                       reg_ack, reg_rdata));
      end
    end
    #600;
    reg_rst_n = 1;
    reset_activity_time = $time;
  endtask

  task automatic start_up();
    model = new();
    build_distributions();
    rst_n = 0;
    reg_rst_n = 0;
    ready_allowed_edge = 64'h7FFFFFFFFFFFFFFF;

    // outputs are judged once both resets have acted, from the fifth edge of each clock
    repeat (5) @(posedge clk);
    monitor_on = 1;
    repeat (5) @(posedge reg_clk);
    #2000;
    reg_rst_n = 1;
    @(posedge reg_clk);
    register_monitor_on = 1;
    @(posedge clk);
    #(half_period / 3);
    rst_n = 1;
    core_release_edge = edge_count;
    ready_allowed_edge = edge_count + INIT_CYCLES;
    wait_init("start");
    check_registers("after initialization");
  endtask

  // rebuild, with the outcomes on both sides of the clear and of the flip accepted while it runs
  task automatic do_rebuild(input string what, output int duration);
    logic [31:0] status;
    longint      start;
    bit          old_generation;
    bit          saved_exact;
    bit          busy_seen;
    int          target_bit;

    saved_exact = exact_mode;
    exact_mode = 0;
    old_generation = model.generation;
    target_bit = old_generation ? 1 : 2;
    model.rebuild_start();
    generation_epoch[!old_generation]++;
    rebuild_phase = 1;
    new_generation_seen = 0;
    start = edge_count;
    reg_write_value(ADDRESS_CONTROL, {30'b0, 1'b1, sample_enable_state});
    wait_cycles(100);
    rebuild_phase = 2;
    busy_seen = 0;
    do begin
      reg_read(ADDRESS_STATUS, status);
      if (status[3]) begin
        busy_seen = 1;
        if (status[0] == old_generation) begin
          if (status[target_bit] !== 1'b0) begin
            fail($sformatf("%s: STATUS %h shows the generation being installed as installed", what, status));
          end
        end else if (status[target_bit] !== 1'b1) begin
          fail($sformatf("%s: STATUS %h shows the new generation without INSTALLED", what, status));
        end
        if (status[4] !== 1'b1) begin
          fail($sformatf("%s: STATUS %h lost INIT_DONE", what, status));
        end
      end
      if (edge_count - start > 20000) begin
        fail($sformatf("%s: REBUILD_BUSY still set after 20000 cycles", what));
        finish_bench();
      end
    end while (status[3]);
    duration = int'(edge_count - start);
    if (!busy_seen) begin
      fail($sformatf("%s: REBUILD_BUSY never seen", what));
    end
    model.rebuild_end();
    rebuild_phase = 0;
    if (status[0] == old_generation) begin
      fail($sformatf("%s: the generation did not flip, STATUS %h", what, status));
    end
    wait_cycles(SETTLE_CYCLES);
    exact_mode = saved_exact;
    $display("%s: rebuild took %0d cycles, generation %0d installed", what, duration, model.generation);
  endtask

  task automatic train(input int lines, input int distribution);
    /*verilator unroll_disable*/
    for (int i = 0; i < lines; i++) begin
      push_write_line(workload_line(distribution));
    end
    wait_drained();
  endtask

  // raw lines before any rebuild, read back with either generation bit (R3)
  task automatic check_raw_before_rebuild();
    int first;
    int errors_before;
    errors_before = errors;
    first = stored_tags.size();
    /*verilator unroll_disable*/
    for (int i = 0; i < 32; i++) begin
      push_write_line(i < 16 ? skewed_line(0) : random_line());
    end
    wait_drained();
    /*verilator unroll_disable*/
    for (int i = 0; i < 32; i++) begin
      push_read_stored(stored_tags[first + i], i % 2 == 1);
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++) begin
      push_read_line(16'(i), {random_below(2) == 1, 1'b0}, random_line());
    end
    wait_drained();
    if (count_error != 0) begin
      fail("R3: a raw line read before any rebuild came back with host_rd_error");
    end
    if (errors == errors_before) begin
      $display("R3: raw lines before any rebuild read back unchanged with either generation bit");
    end
  endtask

  // keeps the read source busy with images that the lane produced
  task automatic feed_reads(input int lines, input int depth, input int flip_percent);
    int remaining;
    remaining = lines;
    while (remaining > 0) begin
      @(negedge clk);
      while (read_source.size() < 3 && remaining > 0) begin
        push_read_stored(recent_tag(depth), random_below(100) < flip_percent);
        remaining--;
      end
    end
  endtask

  task automatic print_ratio();
    $display("%0d lines compressed, %0d raw, %0d decoded, %0d errors", count_compressed, count_raw, count_decoded,
             count_error);
  endtask

  // runs
  task automatic test_workload();
    int duration;
    real write_rate;
    real read_rate;
    edge_limit = 200000;
    pass_style = 1;
    start_up();
    exact_mode = 1;
    check_raw_before_rebuild();

    // training with sampling on
    set_sample_enable(1);
    fork
      train(1536, 0);
      feed_reads(1400, 1024, 20);
    join
    wait_drained();
    check_registers("after training");
    do_rebuild("workload", duration);

    // images for the first reads of the window
    train(256, 0);

    // sustained window in both directions
    window_on = 1;
    /*verilator unroll_disable*/
    for (int i = 0; i < 2000; i++) begin
      push_write_line(workload_line(0));
    end
    feed_reads(2000, 512, 5);
    wait_drained();
    window_on = 0;
    check_registers("after the sustained window");
    print_ratio();

    write_rate = real'(window_write_last - window_write_first) / real'(window_write_count - 1);
    read_rate = real'(window_read_last - window_read_first) / real'(window_read_count - 1);
    $display("FIGURE write_cycles_per_line %0.3f", write_rate);
    $display("FIGURE read_cycles_per_line %0.3f", read_rate);
    $display("FIGURE read_latency_cycles %0d", max_read_latency);
    if (write_rate > 8.0 || read_rate > 8.0 || max_read_latency > READ_LATENCY) begin
      fail("sustained window slower than the specification");
    end
    if (count_compressed < count_raw) begin
      fail("the workload is not mostly compressed");
    end
  endtask

  task automatic test_backpressure();
    int duration;
    edge_limit = 500000;
    start_up();
    exact_mode = 1;
    set_sample_enable(1);
    train(640, 1);
    set_sample_enable(0);
    do_rebuild("backpressure", duration);
    train(128, 1);

    ready_mode = 1;
    write_gap_percent = 15;
    read_gap_percent = 15;
    /*verilator unroll_disable*/
    for (int i = 0; i < 1400; i++) begin
      push_write_line(workload_line(1));
    end
    feed_reads(1400, 512, 10);
    wait_drained();
    stall_sweep();
    ready_mode = 0;
    write_gap_percent = 0;
    read_gap_percent = 0;
    wait_cycles(8);
    check_registers("after back-pressure");
    print_ratio();
    mixed_traffic();
  endtask

  // a line whose 32 symbols all hit entries of at most 8 bits in the current generation, so both halves fit
  function automatic line_t hit_line();
    code_table table_set;
    int        entries [$];
    line_t     line;
    table_set = model.tables[model.generation];
    /*verilator unroll_disable*/
    for (int index = 0; index < 256; index++) begin
      if (table_set.entry_length[index] != 0 && table_set.entry_length[index] <= 8) begin
        entries.push_back(index);
      end
    end
    if (entries.size() == 0) begin
      fail("stall sweep: the trained table has no code of 8 bits or less");
      return '0;
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 32; i++) begin
      line[16*i +: 16] = table_set.entry_tag[entries[random_below(entries.size())]];
    end
    return line;
  endfunction

  // Freezes that begin in every cycle of the line behind. Line L reaches the output stage WRITE_LATENCY cycles
  // after it was taken and, with the line before it still held in the output register, fills the skid line. The
  // pipeline then freezes while line M, taken spacing cycles after L, is in its own cycle WRITE_LATENCY - spacing
  // (READ_LATENCY - spacing on the read side), and stays frozen for tail + 1 cycles.
  task automatic stall_sweep();
    write_result_t written;
    int            trials;
    trials = 0;
    ready_mode = 2;
    write_gap_percent = 0;
    read_gap_percent = 0;
    /*verilator unroll_disable*/
    for (int spacing = LINE_INTERVAL; spacing < LINE_INTERVAL + READ_LATENCY; spacing++) begin
      /*verilator unroll_disable*/
      for (int tail = 0; tail < 4; tail++) begin
        int unsigned write_base;
        int unsigned read_base;
        wait_drained();
        write_base = count_writes;
        read_base = count_reads;
        write_ready_low_until = 64'h7FFFFFFFFFFFFFFF;
        read_ready_low_until = 64'h7FFFFFFFFFFFFFFF;
        /*verilator unroll_disable*/
        for (int i = 0; i < 4; i++) begin
          push_write_line(hit_line());
          if (i == 2) begin
            write_source[write_source.size() - 1].delay = 8'(spacing);
          end
          written = model.encode(hit_line(), model.generation);
          push_read_line(16'(16'hD000 + i), written.header, written.image);
          if (i == 2) begin
            read_source[read_source.size() - 1].delay = 8'(spacing);
          end
        end
        fork
          begin
            while (count_writes < write_base + 2) begin
              @(negedge clk);
            end
            write_ready_low_until = last_write_accept_edge + WRITE_LATENCY + tail;
          end
          begin
            while (count_reads < read_base + 2) begin
              @(negedge clk);
            end
            read_ready_low_until = last_read_accept_edge + READ_LATENCY + tail;
          end
        join
        trials++;
      end
    end
    wait_drained();
    ready_mode = 0;
    $display("stall sweep: %0d trials, freezes from spacing %0d to %0d cycles behind the line that filled the skid",
             trials, LINE_INTERVAL, LINE_INTERVAL + READ_LATENCY - 1);
  endtask

  task automatic test_rebuild_load();
    int duration;
    int first_generation_tags [$];
    int second_generation_tags [$];
    int raw_tags [$];
    edge_limit = 200000;
    start_up();
    exact_mode = 1;

    // generation 1 from distribution 0, generation 0 from distribution 2
    set_sample_enable(1);
    train(640, 0);
    set_sample_enable(0);
    do_rebuild("rebuild 1", duration);
    train(200, 0);
    set_sample_enable(1);
    train(640, 2);
    set_sample_enable(0);
    do_rebuild("rebuild 2", duration);
    train(200, 2);
    foreach (stored_tags[i]) begin
      int tag;
      tag = stored_tags[i];
      if (!stored_result[tag].header[0]) begin
        raw_tags.push_back(tag);
      end else if (stored_result[tag].header[1]) begin
        first_generation_tags.push_back(tag);
      end else begin
        second_generation_tags.push_back(tag);
      end
    end
    set_sample_enable(1);
    train(640, 1);
    set_sample_enable(0);
    $display("rebuild under load: %0d lines of generation 1, %0d of generation 0, %0d raw",
             first_generation_tags.size(), second_generation_tags.size(), raw_tags.size());

    // third rebuild under full read and write load
    /*verilator unroll_disable*/
    for (int i = 0; i < 900; i++) begin
      push_write_line(workload_line(random_below(2) == 0 ? 1 : 2));
    end
    fork
      begin
        int remaining;
        remaining = 900;
        while (remaining > 0) begin
          @(negedge clk);
          while (read_source.size() < 3 && remaining > 0) begin
            int pick;
            pick = random_below(10);
            if (pick < 5 && second_generation_tags.size() != 0) begin
              push_read_stored(second_generation_tags[random_below(second_generation_tags.size())], 0);
            end else if (pick < 8 && first_generation_tags.size() != 0) begin
              push_read_stored(first_generation_tags[random_below(first_generation_tags.size())], 0);
            end else begin
              push_read_stored(raw_tags[random_below(raw_tags.size())], 1);
            end
            remaining--;
          end
        end
      end
      begin
        wait_cycles(600);
        rebuild_measure = 1;
        max_write_stall = 0;
        do_rebuild("rebuild 3 under load", duration);
        rebuild_measure = 0;
      end
    join
    wait_drained();

    $display("FIGURE encoder_freeze_cycles %0d", max_write_stall);
    $display("FIGURE rebuild_read_latency_cycles %0d", max_rebuild_read_latency);
    $display("FIGURE rebuild_cycles %0d", duration);
    if (max_write_stall > 1000 || max_write_stall < 256) begin
      fail($sformatf("R7: encoder frozen for %0d cycles during the rebuild, not about the third pass",
                     max_write_stall));
    end
    if (duration > 5000) begin
      fail($sformatf("R7: rebuild under load took %0d cycles", duration));
    end
    if (max_rebuild_read_latency > 1000) begin
      fail($sformatf("R7: read latency of %0d cycles during the rebuild", max_rebuild_read_latency));
    end
    if (install_errors_seen == 0) begin
      fail("no line of the generation being installed returned host_rd_error during the rebuild");
    end
    $display("R7: encoder frozen %0d cycles, %0d reads of the generation being installed flagged",
             max_write_stall, install_errors_seen);

    // both generations after the flip, the old lines of the reinstalled generation included
    exact_mode = 1;
    /*verilator unroll_disable*/
    for (int i = 0; i < 200; i++) begin
      push_write_line(workload_line(1));
      if (i % 2 == 0) begin
        push_read_stored(second_generation_tags[random_below(second_generation_tags.size())], 0);
      end else begin
        push_read_stored(first_generation_tags[random_below(first_generation_tags.size())], 0);
      end
    end
    wait_drained();
    check_registers("after the rebuild under load");
    print_ratio();
  endtask

  // traffic with valids held high while the core is reset
  task automatic reset_traffic(input int lines);
    /*verilator unroll_disable*/
    for (int i = 0; i < lines; i++) begin
      push_write_line(workload_line(0));
      if (stored_tags.size() != 0) begin
        push_read_stored(recent_tag(256), 0);
      end else begin
        push_read_line(next_tag, 2'b00, random_line());
      end
    end
  endtask

  task automatic check_after_core_reset(input string what);
    longint      release_edge;
    logic [31:0] value;
    bit          write_done;
    bit          read_done;

    release_edge = core_release_edge;

    // register access at once, while initialization runs
    @(posedge clk);
    @(posedge clk);
    @(posedge clk);
    reg_read(ADDRESS_STATUS, value);
    if (value !== 32'h0) begin
      fail($sformatf("%s: STATUS reads %h during initialization", what, value));
    end
    reg_expect(ADDRESS_ID, ID_VALUE, what);

    // the lines held on both input ports are taken once initialization ends
    write_done = 0;
    read_done = 0;
    while (!(write_done && read_done)) begin
      @(negedge clk);
      if (!write_done && (count_writes != 0 || !write_presenting)) begin
        write_done = 1;
      end
      if (!read_done && (count_reads != 0 || !read_presenting)) begin
        read_done = 1;
      end
      if (edge_count - release_edge > INIT_DEADLINE) begin
        fail($sformatf("%s: a held input line was not taken %0d cycles after rst_n rose", what, INIT_DEADLINE));
        break;
      end
    end
  endtask

  localparam int ROUND_TRAFFIC = 0;
  localparam int ROUND_IDLE = 1;
  localparam int ROUND_STALLED = 2;

  // Core resets in mid-traffic with both input valids held high, on an idle lane whose readies must fall exactly on
  // edge 3, and with a line held on each stalled output beside idle inputs, so that in one reset the readies must
  // fall on edge 3 and the valids on edge 4. pass_in changes in every cycle throughout (R16).
  task automatic test_core_reset();
    int       duration;
    int       kinds [9];
    int       offsets [9];
    int       resolved;
    bit [1:0] alignments;
    edge_limit = 250000;
    pass_style = 2;
    start_up();
    exact_mode = 1;
    set_sample_enable(1);
    train(640, 0);
    do_rebuild("core reset", duration);
    train(128, 0);
    set_sample_enable(1);
    kinds = '{ROUND_TRAFFIC, ROUND_IDLE, ROUND_STALLED, ROUND_TRAFFIC, ROUND_IDLE, ROUND_STALLED, ROUND_TRAFFIC,
              ROUND_TRAFFIC, ROUND_TRAFFIC};
    offsets = '{1, 300, 2 * half_period - 30, half_period / 2, 2 * half_period - 30, 300,
                half_period + half_period / 3, 2 * half_period - 7, 37};
    resolved = 0;

    /*verilator unroll_disable*/
    for (int round = 0; round < 9; round++) begin
      string what;
      what = $sformatf("core reset %0d", round);
      case (kinds[round])
        ROUND_IDLE: begin
          wait_drained();
          wait_cycles(16);
          count_writes = 0;
          count_reads = 0;
          core_reset(round == 1 ? 4 : 6, offsets[round]);
        end
        ROUND_STALLED: begin
          // one line in each output register held with valid high, and both inputs idle with their readies high
          ready_mode = 2;
          write_ready_low_until = 64'h7FFFFFFFFFFFFFFF;
          read_ready_low_until = 64'h7FFFFFFFFFFFFFFF;
          reset_traffic(1);
          wait_cycles(150);
          if (mem_wr_valid !== 1'b1 || host_rd_valid !== 1'b1 || host_wr_ready !== 1'b1 || mem_rd_ready !== 1'b1) begin
            fail({what, ": no line waits on a stalled output beside an idle input"});
          end
          count_writes = 0;
          count_reads = 0;
          core_reset(5, offsets[round]);
        end
        default: begin
          ready_mode = (round % 2 == 0) ? 1 : 0;
          reset_traffic(40);
          wait_cycles(120 + random_below(200));
          if (write_source.size() == 0) begin
            push_write_line(workload_line(0));
          end
          if (read_source.size() == 0) begin
            push_read_line(next_tag, 2'b00, random_line());
          end
          wait_cycles(1);
          count_writes = 0;
          count_reads = 0;
          core_reset(4 + random_below(20), offsets[round], round != 6);
        end
      endcase
      alignments = reset_alignments;
      if (kinds[round] != ROUND_TRAFFIC) begin
        // the idle readies and the held valids each show on which edge the reset began
        if (alignments != 2'b01 && alignments != 2'b10) begin
          fail($sformatf("%s: no ready or valid fell, so the edge table was not observed", what));
        end else begin
          resolved++;
        end
      end
      ready_mode = 0;
      count_writes = 0;
      count_reads = 0;
      check_after_core_reset(what);
      wait_drained();
      wait_cycles(8);
      check_registers($sformatf("after core reset %0d", round));
      if (round == 3) begin
        // a fresh training after a reset, then resets with compressed lines in flight
        set_sample_enable(1);
        train(640, 0);
        do_rebuild("core reset retrain", duration);
        train(64, 0);
      end
    end
    $display("R17: readies fell on edge 3 and valids on edge 4 in %0d resets observed exactly, 9 resets in all",
             resolved);

    // a register-domain reset with both streams running, then pass_in held still
    reset_traffic(100);
    wait_cycles(500);
    register_reset(5);
    first_access_after_reset(0, "register-domain reset");
    wait_drained();
    pass_style = 0;
    wait_cycles(20);
    pass_style = 2;
    wait_cycles(500);
    check_registers("after the resets");
    $display("R16: pass_out followed pass_in two cycles behind for %0d cycles, through 9 core resets", edge_count);
  endtask

  // register access interrupted by a reset of one side (R2)
  task automatic reg_reset_case(input bit core_side, input bit write, input int phase);
    string       what;
    bit          seen;
    logic [31:0] value;
    logic [7:0]  address;
    logic [31:0] data;

    what = $sformatf("R2 %s reset in phase %s of a register %s", core_side ? "core" : "register-domain",
                     phase == 0 ? "A" : phase == 1 ? "B" : phase == 2 ? "C" : "D", write ? "write" : "read");
    address = write ? ADDRESS_CONTROL : ADDRESS_ID;
    data = 32'h1;

    reg_raise(write, address, data);
    if (phase >= 1) begin
      reg_wait_ack(1'b1, REG_TIMEOUT, seen);
      if (!seen) begin
        fail({what, ": no acknowledge"});
        return;
      end
      if (!write && reg_rdata !== ID_VALUE) begin
        fail({what, ": read before the reset returned the wrong value"});
      end
    end
    if (phase >= 2) begin
      reg_req = 0;
    end
    if (phase == 3) begin
      reg_wait_ack(1'b0, REG_TIMEOUT, seen);
    end
    if (phase == 0) begin
      #1000;
      if (reg_ack !== 1'b0) begin
        fail({what, ": acknowledged too early to test phase A"});
      end
    end
    if (write) begin
      sample_enable_state = 1;
      model.sample_enable = 1;
      // SAMPLE_ENABLE changes under traffic, so which line is sampled next is not known
      sampling_uncertain = !core_side;
    end

    if (core_side) begin
      // In phase A the core enters its reset before the request can have passed its synchronizer, so the access
      // is performed after the reset. In phase B it was performed before and is acknowledged again without a
      // second access.
      core_reset(40, 137);
      if (phase <= 1) begin
        if (phase == 1) begin
          reg_wait_ack(1'b0, 40, seen);
          if (!seen) begin
            fail({what, ": reg_ack did not fall during the reset"});
          end
        end
        reg_wait_ack(1'b1, REG_TIMEOUT, seen);
        if (!seen) begin
          fail({what, ": reg_ack did not rise after the reset"});
        end else if (!write && reg_rdata !== (phase == 0 ? ID_VALUE : 32'h0)) begin
          fail($sformatf("%s: read returned %h after the reset, not %h", what, reg_rdata,
                         phase == 0 ? ID_VALUE : 32'h0));
        end
        if (write && phase == 0) begin
          sample_enable_state = 1;
          model.sample_enable = 1;
        end
        reg_req = 0;
      end
      reg_wait_ack(1'b0, REG_TIMEOUT, seen);
      if (!seen) begin
        fail({what, ": reg_ack never fell"});
      end
      wait_init(what);
      // a core reset clears CONTROL, so only a write performed after it leaves SAMPLE_ENABLE set
      reg_expect(ADDRESS_CONTROL, {31'b0, write && phase == 0}, {what, ", CONTROL"});
    end else begin
      register_reset(5);

      // raised in the first reg_clk cycle after the reset, and acknowledged only for itself
      reg_raise(1'b0, write ? ADDRESS_CONTROL : ADDRESS_STATUS, 32'h0);
      reg_wait_ack(1'b1, REG_TIMEOUT, seen);
      if (!seen) begin
        fail({what, ": the first access after the reset was not acknowledged"});
        return;
      end
      value = reg_rdata;
      reg_req = 0;
      reg_wait_ack(1'b0, REG_TIMEOUT, seen);
      if (write) begin
        if (phase >= 1 && value !== 32'h1) begin
          fail($sformatf("%s: CONTROL reads %h, the write was performed before the reset", what, value));
        end else if (value[31:1] !== '0) begin
          fail($sformatf("%s: CONTROL reads %h", what, value));
        end
        sample_enable_state = value[0];
        model.sample_enable = value[0];
      end else if ((value & 32'hFFFFFFDF) !== (expected_status() & 32'hFFFFFFDF)) begin
        fail($sformatf("%s: the first access after the reset returned %h, STATUS is %h", what, value,
                       expected_status()));
      end
    end
  endtask

  task automatic first_access_after_reset(input bit core_side, input string what);
    logic [31:0] value;
    logic [31:0] written;
    written = {31'b0, !sample_enable_state};
    if (core_side) begin
      // raised in the first reg_clk cycle after the core's reset has ended
      @(posedge clk);
      @(posedge clk);
      @(posedge clk);
    end
    reg_write_value(ADDRESS_CONTROL, written);
    sampling_uncertain = sampling_uncertain || !core_side;
    sample_enable_state = written[0];
    model.sample_enable = written[0];
    reg_read(ADDRESS_CONTROL, value);
    if (value !== written) begin
      fail($sformatf("%s: first access after the reset not performed, CONTROL %h", what, value));
    end
  endtask

  task automatic test_reg_reset();
    int duration;
    edge_limit = 600000;
    start_up();
    exact_mode = 1;
    set_sample_enable(1);
    train(640, 0);
    set_sample_enable(0);
    do_rebuild("reg reset", duration);
    train(64, 0);

    /*verilator unroll_disable*/
    for (int side = 0; side < 2; side++) begin
      /*verilator unroll_disable*/
      for (int write = 0; write < 2; write++) begin
        /*verilator unroll_disable*/
        for (int phase = 0; phase < 4; phase++) begin
          string what;
          int errors_before;
          errors_before = errors;
          what = $sformatf("R2 %s/%s/%0d", side == 1 ? "core" : "register", write == 1 ? "write" : "read", phase);
          // streams keep running across a register-domain reset
          reset_traffic(24);
          reg_reset_case(side == 1, write == 1, phase);
          if (side == 1) begin
            wait_drained();
            reset_traffic(4);
          end else begin
            first_access_after_reset(0, what);
          end
          if (side == 1) begin
            // after a core reset, the first access is raised as soon as the reset has ended
            core_reset(6, 211);
            first_access_after_reset(1, what);
            wait_init(what);
          end
          wait_drained();
          if (errors == errors_before) begin
            $display("%s: outcome as specified", what);
          end
        end
      end
    end
    check_registers("after the register resets");
    register_map();
  endtask

  task automatic register_map();
    int          duration;
    logic [31:0] value;
    logic [7:0]  address;
    longint      busy_edge;

    // a start during initialization is ignored
    exact_mode = 0;
    core_reset(4, 300);
    @(posedge clk);
    @(posedge clk);
    @(posedge clk);
    reg_write_value(ADDRESS_CONTROL, 32'h2);
    reg_read(ADDRESS_STATUS, value);
    if (value[4] !== 1'b0) begin
      fail("CONTROL.REBUILD during initialization: the write came after INIT_DONE");
    end
    wait_init("registers");
    wait_cycles(3000);
    reg_expect(ADDRESS_STATUS, 32'h10, "CONTROL.REBUILD during initialization must be ignored");
    check_registers("after the start during initialization");

    // unmapped addresses read 0 and writes to them change nothing
    /*verilator unroll_disable*/
    for (int a = 9; a < 256; a++) begin
      reg_expect(8'(a), 32'h0, "unmapped address");
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 40; i++) begin
      address = (i < 24) ? 8'(9 + i) : 8'(random_below(247) + 9);
      reg_write_value(address, 32'hFFFFFFFF);
    end
    /*verilator unroll_disable*/
    for (int a = 0; a < 9; a++) begin
      if (a != 1) begin
        reg_write_value(8'(a), 32'hFFFFFFFF);
      end
    end
    wait_cycles(200);
    check_registers("after writes to unmapped and read-only registers");
    /*verilator unroll_disable*/
    for (int a = 9; a < 40; a++) begin
      reg_expect(8'(a), 32'h0, "unmapped address after a write");
    end

    // CONTROL bits
    reg_write_value(ADDRESS_CONTROL, 32'hFFFFFFFC);
    reg_expect(ADDRESS_CONTROL, 32'h0, "CONTROL with only unlisted bits written");
    reg_write_value(ADDRESS_CONTROL, 32'hFFFFFFFD);
    reg_expect(ADDRESS_CONTROL, 32'h1, "CONTROL.SAMPLE_ENABLE");
    sample_enable_state = 1;
    model.sample_enable = 1;
    wait_cycles(200);
    reg_expect(ADDRESS_STATUS, 32'h10, "STATUS after CONTROL writes without REBUILD");

    // counters and the sample count against the bench's own counts
    exact_mode = 1;
    /*verilator unroll_disable*/
    for (int i = 0; i < 640; i++) begin
      push_write_line(workload_line(0));
      if (i % 3 == 0) begin
        push_read_line(next_tag, {random_below(2) == 1, 1'b0}, random_line());
      end
    end
    wait_drained();
    check_registers("counters after traffic");

    // a second start while busy is ignored, SAMPLE_ENABLE takes effect at once
    exact_mode = 0;
    model.rebuild_start();
    generation_epoch[1]++;
    rebuild_phase = 1;
    reg_write_value(ADDRESS_CONTROL, 32'h3);
    reg_read(ADDRESS_STATUS, value);
    if (value !== 32'h18) begin
      fail($sformatf("STATUS %h during a rebuild, expected 18", value));
    end
    reg_write_value(ADDRESS_CONTROL, 32'h2);
    reg_expect(ADDRESS_CONTROL, 32'h0, "CONTROL.SAMPLE_ENABLE written during a rebuild");
    sample_enable_state = 0;
    model.sample_enable = 0;
    reg_write_value(ADDRESS_CONTROL, 32'h3);
    reg_expect(ADDRESS_CONTROL, 32'h1, "CONTROL.SAMPLE_ENABLE written during a rebuild");
    sample_enable_state = 1;
    model.sample_enable = 1;
    rebuild_phase = 2;

    // lines accepted while busy are not sampled, and their index still counts
    /*verilator unroll_disable*/
    for (int i = 0; i < 60; i++) begin
      push_write_line(skewed_line(0));
    end
    do begin
      reg_read(ADDRESS_STATUS, value);
      if (value[3]) begin
        busy_edge = edge_count;
      end
    end while (value[3]);
    if (write_source.size() != 0 || last_write_accept_edge >= busy_edge) begin
      fail("lines meant for the rebuild were not all accepted while REBUILD_BUSY was seen");
    end
    model.rebuild_end();
    rebuild_phase = 0;
    wait_cycles(3000);
    exact_mode = 1;
    reg_expect(ADDRESS_STATUS, 32'h15, "CONTROL.REBUILD written while busy must be ignored");
    check_registers("after one rebuild");
    /*verilator unroll_disable*/
    for (int i = 0; i < 200; i++) begin
      push_write_line(skewed_line(0));
    end
    wait_drained();
    check_registers("sampling after a rebuild with lines accepted while busy");
    set_sample_enable(0);
    do_rebuild("rebuild after sampling resumed", duration);

    // a rebuild with nothing sampled installs an escape-only generation and lines stay raw
    set_sample_enable(0);
    do_rebuild("empty rebuild", duration);
    /*verilator unroll_disable*/
    for (int i = 0; i < 64; i++) begin
      push_write_line(skewed_line(0));
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < stored_tags.size() && i < 64; i++) begin
      push_read_stored(stored_tags[stored_tags.size() - 100 - i], 0);
    end
    wait_drained();
    check_registers("after an empty rebuild");
    print_ratio();
  endtask

  task automatic test_case();
    string          file;
    int             index;
    logic [531:0]   word;
    logic [531:0]   following;
    logic [3:0]     op;
    logic [15:0]    argument;
    logic [511:0]   data;
    write_source_t  last_write;
    int             duration;
    int             expectations;
    logic [31:0]    value;

    edge_limit = 2000000;
    if (!$value$plusargs("case=%s", file)) begin
      fail("+case= missing");
      finish_bench();
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_words[i] = '0;
    end
    $readmemh(file, case_words);
    start_up();
    exact_mode = 1;
    expectations = 0;
    last_write = '0;
    index = 0;
    while (index < CASE_WORDS) begin
      word = case_words[index];
      following = (index + 1 < CASE_WORDS) ? case_words[index + 1] : '0;
      op = word[531:528];
      argument = word[527:512];
      data = word[511:0];
      index++;
      if (op === OP_END) begin
        break;
      end
      case (op)
        OP_WRITE: begin
          write_source_t entry;
          entry = '0;
          entry.tag = argument;
          entry.data = data;
          if (following[531:528] === OP_EXPECT_WR) begin
            entry.expect_given = 1;
            entry.expected.header = following[513:512];
            entry.expected.image = following[511:0];
            expectations++;
            index++;
          end
          write_source.push_back(entry);
          last_write = entry;
          last_write.expect_given = 0;
        end
        OP_REPEAT: begin
          /*verilator unroll_disable*/
          for (int unsigned i = 0; i < data[31:0]; i++) begin
            write_source.push_back(last_write);
          end
        end
        OP_SAMPLE: begin
          wait_drained();
          set_sample_enable(data[0]);
        end
        OP_REBUILD: begin
          wait_drained();
          do_rebuild(file, duration);
        end
        OP_READ: begin
          read_source_t entry;
          entry = '0;
          entry.tag = {2'b00, argument[15:2]};
          entry.header = argument[1:0];
          entry.data = data;
          if (following[531:528] === OP_EXPECT_RD) begin
            entry.expect_given = 1;
            entry.expected.error = following[512];
            entry.expected.data = following[511:0];
            expectations++;
            index++;
          end
          read_source.push_back(entry);
        end
        OP_EXPECT_REG: begin
          wait_drained();
          reg_read(argument[7:0], value);
          expectations++;
          if (value !== data[31:0]) begin
            fail($sformatf("%s word %0d: register %h reads %h, case expects %h", file, index - 1, argument[7:0],
                           value, data[31:0]));
          end
        end
        OP_RESET: begin
          wait_drained();
          core_reset(int'(data[7:0]), 300);
          wait_init(file);
        end
        default: begin
          fail($sformatf("%s word %0d: unknown operation %h", file, index - 1, op));
          finish_bench();
        end
      endcase
    end
    wait_drained();
    wait_cycles(64);
    check_registers({file, " at its end"});
    print_ratio();
    $display("%s: %0d words, %0d expectations checked", file, index, expectations);
  endtask

  // a value that the current generation sends as an escape
  function automatic logic [15:0] escape_value();
    logic [15:0] value;
    code_table   table_set;
    table_set = model.tables[model.generation];
    do begin
      value = 16'(random32());
    end while (table_set.entry_length[hash(value)] != 0 && table_set.entry_tag[hash(value)] == value);
    return value;
  endfunction

  // symbols whose codes in the current generation add up to exactly target bits
  function automatic bit pick_codes(input int count, input int target, output logic [15:0] symbols [16]);
    code_table   table_set;
    int unsigned escape_bits;
    int          entries [$];
    table_set = model.tables[model.generation];
    escape_bits = table_set.escape_length + 16;
    /*verilator unroll_disable*/
    for (int index = 0; index < 256; index++) begin
      if (table_set.entry_length[index] != 0) begin
        entries.push_back(index);
      end
    end
    /*verilator unroll_disable*/
    for (int attempt = 0; attempt < 4000; attempt++) begin
      int sum;
      int remainder;
      sum = 0;
      /*verilator unroll_disable*/
      for (int k = 0; k < count - 1; k++) begin
        int index;
        index = entries[random_below(entries.size())];
        if (random_below(8) == 0) begin
          symbols[k] = escape_value();
          sum += escape_bits;
        end else begin
          symbols[k] = table_set.entry_tag[index];
          sum += table_set.entry_length[index];
        end
      end
      remainder = target - sum;
      if (remainder == int'(escape_bits)) begin
        symbols[count - 1] = escape_value();
        return 1;
      end
      /*verilator unroll_disable*/
      for (int index = 0; index < 256; index++) begin
        if (remainder > 0 && table_set.entry_length[index] == remainder) begin
          symbols[count - 1] = table_set.entry_tag[index];
          return 1;
        end
      end
    end
    return 0;
  endfunction

  // corrupt halves at the end of the code space (R9), and the legal line that ends on bit 128
  task automatic check_half_boundaries();
    code_table   table_set;
    int unsigned escape_bits;
    int          built;
    logic [15:0] shortest;
    int unsigned shortest_length;
    shortest_length = 0;
    table_set = model.tables[model.generation];
    escape_bits = table_set.escape_length + 16;
    built = 0;
    shortest = 0;
    /*verilator unroll_disable*/
    for (int index = 0; index < 256; index++) begin
      if (table_set.entry_length[index] != 0
          && (shortest_length == 0 || table_set.entry_length[index] < shortest_length)) begin
        shortest = table_set.entry_tag[index];
        shortest_length = table_set.entry_length[index];
      end
    end
    /*verilator unroll_disable*/
    for (int pattern = 0; pattern < 12; pattern++) begin
      logic [15:0]  symbols [16];
      line_t        line;
      line_t        image;
      int unsigned  half_bits [2];
      int           kind;
      int           half;
      read_result_t expected;
      kind = pattern % 3;
      half = (pattern / 3) % 2;
      if (kind == 0 && !pick_codes(15, 128, symbols)) begin
        continue;
      end
      if (kind == 1 && !pick_codes(16, 128, symbols)) begin
        continue;
      end
      if (kind == 2) begin
        if (!pick_codes(15, 128 - int'(escape_bits) + 1 + random_below(int'(escape_bits) - 1), symbols)) begin
          continue;
        end
        symbols[15] = escape_value();
      end
      if (kind == 0) begin
        symbols[15] = table_set.entry_tag[random_below(256)];
      end
      line = '0;
      /*verilator unroll_disable*/
      for (int k = 0; k < 16; k++) begin
        line[16*(16*half + k) +: 16] = symbols[k];
        line[16*(16*(1 - half) + k) +: 16] = shortest;
      end
      table_set.encode(line, image, half_bits);
      expected = model.decode({model.generation, 1'b1}, image);
      if (expected.error != (kind != 1) || (kind == 1 && expected.data != line)) begin
        fail($sformatf("R9: bench model decodes boundary pattern %0d wrongly", pattern));
      end
      push_read_line(16'(16'hE000 + pattern), {model.generation, 1'b1}, image);
      built++;
    end
    wait_drained();
    $display("R9: %0d halves ending on bit 128 or running past it checked", built);
    if (built < 6) begin
      fail("R9: too few boundary patterns could be built from the trained table");
    end
  endtask

  // random traffic, corrupt images and resets of both sides
  task automatic mixed_traffic();
    int duration;
    set_sample_enable(1);
    train(640, 2);
    set_sample_enable(0);
    do_rebuild("mixed", duration);
    train(256, 2);
    check_half_boundaries();
    ready_mode = 1;
    write_gap_percent = 30;
    read_gap_percent = 10;
    /*verilator unroll_disable*/
    for (int round = 0; round < 4; round++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 200; i++) begin
        push_write_line(workload_line(2));
      end
      /*verilator unroll_disable*/
      for (int i = 0; i < 200; i++) begin
        int     tag;
        line_t  image;
        tag = recent_tag(512);
        image = stored_result[tag].image;
        case (random_below(4))
          0: begin
            int bit_index;
            bit_index = random_below(256);
            image[bit_index] = !image[bit_index];
            push_read_line(16'(tag), stored_result[tag].header, image);
          end
          1: push_read_line(16'(tag), {random_below(2) == 1, 1'b1}, random_line() & {256'b0, {256{1'b1}}});
          default: push_read_stored(tag, 1);
        endcase
      end
      wait_cycles(300 + random_below(600));
      if (round == 1) begin
        register_reset(5);
      end
      if (round == 2) begin
        core_reset(4 + random_below(10), half_period + 1 + random_below(half_period - 2));
        wait_init("mixed");
      end
      wait_drained();
    end
    ready_mode = 0;
    wait_cycles(8);
    check_registers("after mixed traffic");
    print_ratio();
  endtask

  // A request raised while rst_n is low, after the register domain has left its reset. It must wait
  // unacknowledged through the core's reset and be performed once that ends, before INIT_DONE (R18).
  task automatic request_in_core_reset(input bit write, input logic [7:0] address, input logic [31:0] data,
                                       input logic [31:0] expected, input string what);
    bit          seen;
    logic [31:0] value;
    reg_raise(write, address, data);
    /*verilator unroll_disable*/
    for (int i = 0; i < 20; i++) begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b0) begin
        fail({what, ": reg_ack rose while the core was in reset"});
        break;
      end
    end
    @(posedge clk);
    #(half_period / 3);
    core_reset_release();
    reg_wait_ack(1'b1, REG_TIMEOUT, seen);
    if (!seen) begin
      fail({what, ": not acknowledged after the core's reset"});
      finish_bench();
    end
    value = reg_rdata;
    if (write) begin
      sample_enable_state = data[0];
      model.sample_enable = data[0];
    end else if (value !== expected) begin
      fail($sformatf("%s: read returned %h, not %h", what, value, expected));
    end
    reg_req = 0;
    reg_wait_ack(1'b0, REG_TIMEOUT, seen);
    reg_read(ADDRESS_STATUS, value);
    if (value[4] !== 1'b0) begin
      fail($sformatf("%s: STATUS %h, the access was not performed before INIT_DONE", what, value));
    end
    wait_init(what);
  endtask

  // first clk rising edge after time t
  function automatic longint clk_edge_after(input longint t);
    return half_period + 2 * half_period * ((t - half_period) / (2 * half_period) + 1);
  endfunction

  localparam int PERFORMED_AFTER = 0;
  localparam int PERFORMED_BEFORE = 1;
  localparam int ACKNOWLEDGED_IN_RESET = 2;

  // A core reset in phase A, rst_n falling offset_ps after the request was raised and the request held through the
  // reset. The access is either performed after the reset, or was performed before it and is acknowledged after it
  // with read data 0. When the core had already raised its acknowledge, reg_ack may also rise during the reset and
  // fall again, which is phase B seen from the port. When even the later edge 4 comes no later than the second clk
  // edge after reg_clk took the request, the request cannot have passed its two-flop synchronizer and the access
  // must be performed after the reset.
  task automatic phase_a_core_reset(input bit write, input int offset_ps, input string what, output int outcome);
    bit          seen;
    bit          must_follow;
    bit          rose;
    bit          fell;
    longint      capture_time;
    longint      latest_fourth_edge;
    logic [31:0] value;
    reg_raise(write, write ? ADDRESS_CONTROL : ADDRESS_ID, 32'h1);
    capture_time = $time + 5000;
    #(offset_ps);
    latest_fourth_edge = clk_edge_after($time) + 8 * half_period;
    must_follow = latest_fourth_edge <= clk_edge_after(capture_time) + 2 * half_period;
    core_reset_assert();
    rose = 0;
    fell = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      @(negedge reg_clk);
      if (!rose && reg_ack === 1'b1) begin
        rose = 1;
        if (!write && reg_rdata !== ID_VALUE) begin
          fail($sformatf("%s: acknowledged during the reset with read data %h", what, reg_rdata));
        end
      end else if (rose && reg_ack === 1'b0) begin
        fell = 1;
      end
    end
    if (rose && !fell) begin
      fail({what, ": reg_ack rose during the core's reset and did not fall"});
    end
    @(posedge clk);
    #(half_period / 3);
    core_reset_release();
    reg_wait_ack(1'b1, REG_TIMEOUT, seen);
    if (!seen) begin
      fail({what, ": not acknowledged after the core's reset"});
      finish_bench();
    end
    value = reg_rdata;
    reg_req = 0;
    reg_wait_ack(1'b0, REG_TIMEOUT, seen);
    if (!write) begin
      if (value !== 32'h0 && value !== ID_VALUE) begin
        fail($sformatf("%s: read returned %h after the reset", what, value));
      end
      outcome = value === ID_VALUE ? PERFORMED_AFTER : PERFORMED_BEFORE;
    end else begin
      reg_read(ADDRESS_CONTROL, value);
      if (value !== 32'h0 && value !== 32'h1) begin
        fail($sformatf("%s: CONTROL reads %h after the reset", what, value));
      end
      outcome = value === 32'h1 ? PERFORMED_AFTER : PERFORMED_BEFORE;
    end
    if (rose) begin
      if (outcome == PERFORMED_AFTER) begin
        fail({what, ": acknowledged during the reset, then performed again after it"});
      end
      outcome = ACKNOWLEDGED_IN_RESET;
    end
    if (must_follow && outcome != PERFORMED_AFTER) begin
      fail({what, ": treated as performed before a reset that it could not have reached"});
    end
    sample_enable_state = write && outcome == PERFORMED_AFTER;
    model.sample_enable = sample_enable_state;
    wait_init(what);
  endtask

  // phase B: performed before the reset, acknowledged again after it without a second access
  task automatic phase_b_core_reset(input bit write, input string what);
    bit          seen;
    bit          fell;
    bit          resetting;
    logic [31:0] value;
    reg_raise(write, write ? ADDRESS_CONTROL : ADDRESS_ID, 32'h1);
    reg_wait_ack(1'b1, REG_TIMEOUT, seen);
    if (!seen || (!write && reg_rdata !== ID_VALUE)) begin
      fail({what, ": the access before the reset did not complete"});
    end
    fell = 0;
    resetting = 1;
    fork
      begin
        core_reset(80, 300);
        resetting = 0;
      end
      while (resetting) begin
        @(negedge reg_clk);
        if (reg_ack === 1'b0) begin
          fell = 1;
        end
      end
    join
    if (!fell) begin
      fail({what, ": reg_ack did not fall during the core's reset"});
    end
    reg_wait_ack(1'b1, REG_TIMEOUT, seen);
    if (!seen) begin
      fail({what, ": reg_ack did not rise again after the reset"});
    end else if (reg_rdata !== 32'h0) begin
      fail($sformatf("%s: read data %h with the acknowledge after the reset, not 0", what, reg_rdata));
    end
    reg_req = 0;
    reg_wait_ack(1'b0, REG_TIMEOUT, seen);
    wait_init(what);
    reg_expect(ADDRESS_CONTROL, 32'h0, {what, ", performed a second time"});
  endtask

  task automatic test_core_reset_request();
    int outcomes [3];
    edge_limit = 700000;
    model = new();
    build_distributions();

    // power-up with both resets, the register domain released first
    rst_n = 0;
    reg_rst_n = 0;
    ready_allowed_edge = 64'h7FFFFFFFFFFFFFFF;
    repeat (5) @(posedge clk);
    monitor_on = 1;
    repeat (5) @(posedge reg_clk);
    #2000;
    reg_rst_n = 1;
    @(posedge reg_clk);
    register_monitor_on = 1;
    request_in_core_reset(1'b1, ADDRESS_CONTROL, 32'h1, 32'h0, "R18 CONTROL write raised in the power-up reset");
    reg_expect(ADDRESS_CONTROL, 32'h1, "R18 CONTROL after the power-up reset");

    // lines written afterwards are sampled from the first one
    exact_mode = 1;
    train(640, 0);
    check_registers("R18 after sampling");
    if (model.sampled_lines != 10) begin
      fail($sformatf("R18: %0d lines sampled of 640", model.sampled_lines));
    end

    // both resets again, with a read raised between their ends
    @(posedge clk);
    #300;
    core_reset_assert();
    register_reset(5);
    request_in_core_reset(1'b0, ADDRESS_ID, 32'h0, ID_VALUE, "R18 ID read raised in a reset of both domains");
    check_registers("R18 after the read");
    $display("R18: a write and a read raised in the core's reset were performed once after it");

    // Phase A of the core-reset column, rst_n falling from 0.2 to 29.2 ns after the request rose. A read and then a
    // write are raised at each offset, so they reach the core on the same edge, and a write performed before the
    // reset leaves CONTROL at 0 unless it is performed again.
    outcomes = '{0, 0, 0};
    /*verilator unroll_disable*/
    for (int step = 0; step < 30; step++) begin
      int read_outcome;
      int write_outcome;
      string when;
      when = $sformatf("reset %0d ps after the request", 170 + 1000 * step);
      phase_a_core_reset(1'b0, 170 + 1000 * step, {"R18 phase A read, ", when}, read_outcome);
      phase_a_core_reset(1'b1, 170 + 1000 * step, {"R18 phase A write, ", when}, write_outcome);
      if (read_outcome != PERFORMED_AFTER && write_outcome == PERFORMED_AFTER) begin
        fail({"R18 phase A write, ", when, ": performed before the reset and again after it"});
      end
      outcomes[read_outcome]++;
      outcomes[write_outcome]++;
    end
    $display("R18 phase A: %0d accesses performed after the reset, %0d before it and acknowledged after it, %0d %s",
             outcomes[PERFORMED_AFTER], outcomes[PERFORMED_BEFORE], outcomes[ACKNOWLEDGED_IN_RESET],
             "also acknowledged during it");
    if (outcomes[PERFORMED_AFTER] == 0 || outcomes[PERFORMED_BEFORE] == 0) begin
      fail("R18: the phase A sweep did not reach both rows of the outcome");
    end

    // phase B of the core-reset column
    phase_b_core_reset(1'b0, "R18 phase B read");
    phase_b_core_reset(1'b1, "R18 phase B write");
    phase_b_drop_sweep();
    phase_b_rerequest_sweep();
    check_registers("R18 at the end");
  endtask

  // drop reg_req and wait for reg_ack to fall, with reg_rdata held while it is high
  task automatic reg_release(input string what);
    logic [31:0] held;
    held = reg_rdata;
    reg_req = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < REG_TIMEOUT && reg_ack === 1'b1; i++) begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1 && reg_rdata !== held) begin
        fail($sformatf("%s: reg_rdata changed from %h to %h while reg_ack was high", what, held, reg_rdata));
      end
    end
    if (reg_ack !== 1'b0) begin
      fail({what, ": reg_ack never fell"});
      finish_bench();
    end
  endtask

  // A core reset in phase B of a CONTROL read, rst_n falling 1.4 ns after the edge that raised reg_ack. The requester
  // keeps reg_req high for hold cycles after reg_ack falls and then drops it, for short holds before the lane has
  // acknowledged again, and raises an ID read gap + 1 cycles into phase D.
  task automatic phase_b_drop(input int low_cycles, input int hold, input int gap, output bit reacknowledged);
    string       what;
    bit          seen;
    logic [31:0] value;
    what = $sformatf("phase B drop, reset of %0d cycles, hold %0d, ID read on cycle %0d of phase D", low_cycles, hold,
                     gap + 1);

    // CONTROL read
    reg_raise(1'b0, ADDRESS_CONTROL, 32'h0);
    seen = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < REG_TIMEOUT && !seen; i++) begin
      @(posedge reg_clk);
      #1000;
      seen = reg_ack === 1'b1;
    end
    if (!seen) begin
      fail({what, ": the CONTROL read was not acknowledged"});
      finish_bench();
    end
    if (reg_rdata !== {31'b0, sample_enable_state}) begin
      fail($sformatf("%s: CONTROL reads %h before the reset", what, reg_rdata));
    end

    reacknowledged = 0;
    fork
      core_reset(low_cycles, 300);
      begin
        reg_wait_ack(1'b0, 40, seen);
        if (!seen) begin
          fail({what, ": reg_ack did not fall with the core's reset"});
          finish_bench();
        end

        // hold, drop and release
        /*verilator unroll_disable*/
        for (int i = 0; i < hold; i++) begin
          @(negedge reg_clk);
          if (reacknowledged && reg_ack !== 1'b1) begin
            fail({what, ": reg_ack fell again while reg_req was held"});
          end
          if (!reacknowledged && reg_ack === 1'b1) begin
            reacknowledged = 1;
            if (reg_rdata !== 32'h0) begin
              fail($sformatf("%s: acknowledged again with read data %h, not 0", what, reg_rdata));
            end
          end
        end
        reg_release(what);

        // ID read
        repeat (gap) @(negedge reg_clk);
        reg_raise(1'b0, ADDRESS_ID, 32'h0);
        reg_wait_ack(1'b1, REG_TIMEOUT, seen);
        if (!seen) begin
          fail({what, ": the ID read was not acknowledged"});
          finish_bench();
        end
        value = reg_rdata;
        if (value !== ID_VALUE) begin
          fail($sformatf("%s: the ID read returned %h", what, value));
        end
        reg_release(what);
      end
    join
  endtask

  // reset length against hold
  task automatic phase_b_drop_sweep();
    int dropped;
    int reacknowledged;
    dropped = 0;
    reacknowledged = 0;
    /*verilator unroll_disable*/
    for (int low_cycles = 4; low_cycles <= 20; low_cycles++) begin
      /*verilator unroll_disable*/
      for (int hold = 0; hold <= 8; hold++) begin
        /*verilator unroll_disable*/
        for (int gap = 0; gap < 2; gap++) begin
          bit again;
          phase_b_drop(low_cycles, hold, gap, again);
          if (again) begin
            reacknowledged++;
          end else begin
            dropped++;
          end
        end
      end
    end
    $display("phase B drop: reg_req dropped before reg_ack rose again in %0d core resets, after it in %0d", dropped,
             reacknowledged);
    if (dropped == 0 || reacknowledged == 0) begin
      fail("phase B drop: the sweep did not reach both orders of the drop and the second acknowledge");
    end
    wait_init("phase B drop");
  endtask

  // Rises and falls of reg_ack for each request, judged on every reg_clk edge while a sweep watches. A core reset
  // that begins while reg_req is high allows one fall with reg_req high and one more rise, and after a reset in
  // phase B that rise carries read data 0 for a read.
  bit         request_watch = 0;
  string      watch_what = "";
  int         watch_rises = 0;
  int         watch_falls = 0;
  int         watch_resets = 0;
  bit         watch_phase_b = 0;
  bit         watch_read = 0;
  logic [7:0] watch_address = 0;
  logic       watch_ack_previous = 0;
  longint     watch_second_rise_time = 0;
  longint     watch_reset_time = 0;
  logic       watch_reset_request = 0;
  logic       watch_reset_acknowledge = 0;

  always @(posedge reg_req) begin
    watch_rises = 0;
    watch_falls = 0;
    watch_resets = 0;
    watch_phase_b = 0;
    watch_read = !reg_write;
    watch_address = reg_addr;
  end

  always @(negedge rst_n) begin
    watch_reset_time = $time;
    watch_reset_request = reg_req;
    watch_reset_acknowledge = reg_ack;
    if (reg_req === 1'b1) begin
      watch_resets++;
      watch_phase_b = watch_phase_b || reg_ack === 1'b1;
    end
  end

  always begin
    logic request_at_edge;
    @(posedge reg_clk);
    request_at_edge = reg_req;
    #1;
    if (request_watch && request_at_edge === 1'b1) begin
      if (reg_ack === 1'b1 && watch_ack_previous !== 1'b1) begin
        watch_rises++;
        if (watch_rises == 2) begin
          watch_second_rise_time = $time - 1;
        end
        if (watch_rises > 1 + watch_resets) begin
          fail($sformatf("%s, address %h: reg_ack rose %0d times for one request", watch_what, watch_address,
                         watch_rises));
        end else if (watch_rises > 1 && watch_phase_b && watch_read && reg_rdata !== 32'h0) begin
          fail($sformatf("%s, address %h: reg_ack rose again after the reset with read data %h, not 0", watch_what,
                         watch_address, reg_rdata));
        end
      end
      if (reg_ack === 1'b0 && watch_ack_previous === 1'b1) begin
        watch_falls++;
        if (watch_falls > watch_resets) begin
          fail($sformatf("%s, address %h: reg_ack fell while reg_req was high", watch_what, watch_address));
        end
      end
    end
    watch_ack_previous = reg_ack;
  end

  // A core reset in phase B or C of a CONTROL read, rst_n falling offset + 1.43 ns after the reg_clk edge that
  // raised reg_ack. The requester sees reg_ack on the next falling edge, holds reg_req for hold cycles more, drops
  // it, and raises an ID read on the first falling edge at which reg_ack is low, which it holds in the same way.
  // reg_req is then low on exactly one reg_clk edge whenever reg_ack fell with the reset before the drop.
  task automatic phase_b_rerequest(input int low_cycles, input int hold, input int offset, output bit phase_b,
                                   output bit reacknowledged, output int low_edges, output longint drop_delay,
                                   output longint rise_delay);
    bit     seen;
    longint drop_time;
    watch_what = $sformatf("re-request, reset of %0d cycles %0d.43 ns after reg_ack rose, hold %0d", low_cycles,
                           offset + 1, hold);

    // CONTROL read
    reg_raise(1'b0, ADDRESS_CONTROL, 32'h0);
    seen = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < REG_TIMEOUT && !seen; i++) begin
      @(posedge reg_clk);
      #1000;
      seen = reg_ack === 1'b1;
    end
    if (!seen) begin
      fail({watch_what, ": the CONTROL read was not acknowledged"});
      finish_bench();
    end
    if (reg_rdata !== {31'b0, sample_enable_state}) begin
      fail($sformatf("%s: CONTROL reads %h", watch_what, reg_rdata));
    end

    low_edges = 0;
    fork
      begin
        #(1000 * offset);
        core_reset(low_cycles, 300);
      end
      begin
        // hold and drop
        repeat (hold + 1) @(negedge reg_clk);
        reacknowledged = watch_rises > 1;
        rise_delay = watch_second_rise_time;
        drop_time = $time;
        reg_req = 0;

        // ID read as soon as reg_ack is seen low
        do begin
          @(negedge reg_clk);
          low_edges++;
        end while (reg_ack !== 1'b0 && low_edges < REG_TIMEOUT);
        if (reg_ack !== 1'b0) begin
          fail({watch_what, ": reg_ack never fell"});
          finish_bench();
        end
        reg_write = 0;
        reg_addr = ADDRESS_ID;
        reg_wdata = 0;
        reg_req = 1;
        reg_wait_ack(1'b1, REG_TIMEOUT, seen);
        if (!seen) begin
          fail({watch_what, ": the ID read was not acknowledged"});
          finish_bench();
        end
        if (reg_rdata !== ID_VALUE) begin
          fail($sformatf("%s: the ID read returned %h", watch_what, reg_rdata));
        end
        repeat (hold) @(negedge reg_clk);
        reg_release(watch_what);
      end
    join
    phase_b = watch_reset_request === 1'b1 && watch_reset_acknowledge === 1'b1;
    if (!phase_b && !(watch_reset_request === 1'b0 && watch_reset_acknowledge === 1'b1)) begin
      fail({watch_what, ": the reset fell outside phases B and C"});
    end
    drop_delay = drop_time + 5000 - watch_reset_time;
    rise_delay = rise_delay - watch_reset_time;
  endtask

  // The reset start moves against the drop in 1 ns steps, from 34 ns after it to low_cycles + 70 clk cycles before it,
  // with the shortest hold that keeps the reset after the acknowledge. A request held until reg_ack rises again gives
  // the edge of that rise for its offset. When a later drop at the same offset is first seen three edges before that
  // edge, two synchronizer flops and reg_ack's own, the core raised its second acknowledge in the next cycle, just
  // before it saw the drop, and that acknowledge is crossing the port as the ID read is raised.
  task automatic phase_b_rerequest_sweep();
    int     lengths [5] = '{4, 6, 9, 13, 20};
    longint second_rise [10];
    int     resets;
    int     phase_b_resets;
    int     held;
    int     one_edge;
    int     crossing;
    resets = 0;
    phase_b_resets = 0;
    held = 0;
    one_edge = 0;
    crossing = 0;
    request_watch = 1;
    /*verilator unroll_disable*/
    for (int index = 0; index < 5; index++) begin
      second_rise = '{10{0}};
      /*verilator unroll_disable*/
      for (int step = int'((lengths[index] + 70) * period_ns); step >= -34; step--) begin
        int     hold;
        int     offset;
        bit     phase_b;
        bit     reacknowledged;
        int     low_edges;
        longint drop_delay;
        longint rise_delay;
        hold = step > 3 ? (step + 6) / 10 : 0;
        offset = 3 + 10 * hold - step;
        phase_b_rerequest(lengths[index], hold, offset, phase_b, reacknowledged, low_edges, drop_delay, rise_delay);
        resets++;
        if (phase_b) begin
          phase_b_resets++;
        end
        if (reacknowledged) begin
          held++;
          second_rise[offset % 10] = rise_delay;
        end else if (phase_b && low_edges == 1) begin
          one_edge++;
          if (second_rise[offset % 10] != 0 && second_rise[offset % 10] - drop_delay == 30000) begin
            crossing++;
          end
        end
      end
    end
    request_watch = 0;
    $display("phase B re-request: %0d core resets, %0d in phase B and %0d in phase C, %0d acknowledged again while %s",
             resets, phase_b_resets, resets - phase_b_resets, held, "held");
    $display("phase B re-request: %0d ID reads raised after one reg_clk edge low, %0d of them %s", one_edge,
             crossing, "while a second acknowledge raised after the drop was crossing");
    if (crossing == 0) begin
      fail("phase B re-request: no ID read was raised while a second acknowledge was crossing");
    end
    wait_init("phase B re-request");
  endtask

  // both phase B sweeps alone, which test=core_reset_request also runs
  task automatic test_core_reset_handshake();
    edge_limit = 600000;
    start_up();
    phase_b_drop_sweep();
    phase_b_rerequest_sweep();
    check_registers("after the phase B sweeps");
  endtask

  // A rebuild write interrupted by a register-domain reset before reg_ack rises, with reg_req held through a reset
  // longer than the rebuild (R15). The request must never be passed on again, so exactly one rebuild runs and the
  // lines of generation 0 keep decoding.
  task automatic test_reg_reset_rebuild();
    int          duration;
    int          generation0_tags [$];
    logic [31:0] status;
    bit          released;
    int unsigned errors_before;
    edge_limit = 200000;
    start_up();
    exact_mode = 1;

    // generation 1, then generation 0 with G back at 0
    set_sample_enable(1);
    train(640, 0);
    set_sample_enable(0);
    do_rebuild("first rebuild", duration);
    set_sample_enable(1);
    train(640, 2);
    set_sample_enable(0);
    do_rebuild("second rebuild", duration);
    if (model.generation != 0 || !model.installed(0)) begin
      fail("R15: generation 0 is not current and installed after two rebuilds");
    end

    // compressed lines of generation 0, then samples for the third rebuild
    train(200, 2);
    foreach (stored_tags[i]) begin
      if (stored_result[stored_tags[i]].header == 2'b01) begin
        generation0_tags.push_back(stored_tags[i]);
      end
    end
    if (generation0_tags.size() < 100) begin
      fail($sformatf("R15: only %0d compressed lines of generation 0", generation0_tags.size()));
    end
    set_sample_enable(1);
    train(640, 1);
    set_sample_enable(0);

    // writes, and reads of generation 0, run through the rebuild
    exact_mode = 0;
    model.rebuild_start();
    generation_epoch[1]++;
    rebuild_phase = 1;
    new_generation_seen = 0;
    long_write_stalls = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 700; i++) begin
      push_write_line(workload_line(1));
    end
    released = 0;
    fork
      begin
        int remaining;
        remaining = 600;
        while (remaining > 0) begin
          @(negedge clk);
          while (read_source.size() < 3 && remaining > 0) begin
            push_read_stored(generation0_tags[random_below(generation0_tags.size())], 0);
            remaining--;
          end
        end
      end
      begin
        // reg_rst_n falls a cycle before the request rises, so edge 4 comes before reg_ack could rise
        @(negedge reg_clk);
        #1700;
        reg_rst_n = 0;
        reset_activity_time = $time;
        @(negedge reg_clk);
        reg_write = 1;
        reg_addr = ADDRESS_CONTROL;
        reg_wdata = 32'h2;
        reg_req = 1;

        // the request held 5 us, the reset ending after 3 us
        /*verilator unroll_disable*/
        for (int i = 0; i < 500; i++) begin
          @(negedge reg_clk);
          if (i == 10) begin
            rebuild_phase = 2;
          end
          if (reg_ack !== 1'b0) begin
            fail($sformatf("R15: reg_ack rose for the request held through the reset, %0d ns after it rose", 10 * i));
            break;
          end
          if (!released && i >= 3 && reg_rdata !== 32'h0) begin
            fail($sformatf("R15: reg_rdata %h not cleared on the fourth reg_clk edge of the reset", reg_rdata));
          end
          if (i == 300) begin
            #1700;
            reg_rst_n = 1;
            reset_activity_time = $time;
            released = 1;
          end
        end
        reg_req = 0;
      end
    join

    // the next access completes normally and shows one flip of G with nothing busy
    reg_read(ADDRESS_STATUS, status);
    model.rebuild_end();
    rebuild_phase = 0;
    if (status !== expected_status()) begin
      fail($sformatf("R15: STATUS %h after the held request, one rebuild gives %h", status, expected_status()));
    end
    wait_drained();
    if (long_write_stalls != 1) begin
      fail($sformatf("R15: the encoder froze %0d times for the held request, not once", long_write_stalls));
    end
    wait_cycles(3000);
    reg_expect(ADDRESS_STATUS, expected_status(), "R15: STATUS 3,000 cycles later");
    exact_mode = 1;

    // the stored lines of generation 0 still decode
    errors_before = count_error;
    foreach (generation0_tags[i]) begin
      push_read_stored(generation0_tags[i], 0);
    end
    wait_drained();
    if (count_error != errors_before) begin
      fail($sformatf("R15: %0d stored lines of generation 0 read back with host_rd_error",
                     count_error - errors_before));
    end
    set_sample_enable(1);
    reg_expect(ADDRESS_CONTROL, 32'h1, "R15: CONTROL after the held request");
    check_registers("R15 at the end");
    $display("R15: one rebuild for the held request, %0d lines of generation 0 read back", generation0_tags.size());
  endtask

  // Sampling long enough that S passes 3,640 with every sampled symbol in the table, so T = S and E = 1, and no
  // length meets the escape's bound (R19).
  task automatic test_long_sampling();
    int              duration;
    int              tags [$];
    int              escaped_compressed;
    int              plain_compressed;
    longint unsigned total;
    int unsigned     sampled;
    code_table       table_set;
    bit              has_escape [int];
    edge_limit = 150000;
    start_up();
    exact_mode = 1;

    // 114 sampled lines of 64
    set_sample_enable(1);
    /*verilator unroll_disable*/
    for (int i = 0; i < 114 * 64; i++) begin
      push_write_line(common_line(0));
    end
    wait_drained();
    check_registers("R19 after sampling");
    total = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 256; i++) begin
      total += model.sample_count[i];
    end
    sampled = model.sampled_symbols;
    if (sampled != 3648 || total != 3648) begin
      fail($sformatf("R19: S = %0d and T = %0d, not 3,648", sampled, total));
    end
    set_sample_enable(0);
    do_rebuild("long sampling", duration);
    table_set = model.tables[model.generation];
    $display("R19: S = %0d, T = %0d, E = 1, escape length %0d, %0d codes of 12 bits", sampled, total,
             table_set.escape_length, table_set.code_count[12]);
    if (table_set.escape_length != 12) begin
      fail($sformatf("R19: the bench model gives the escape %0d bits, not 12", table_set.escape_length));
    end

    // lines of table values with up to three escapes, written and read back
    /*verilator unroll_disable*/
    for (int i = 0; i < 400; i++) begin
      line_t line;
      int    escapes;
      line = common_line(0);
      escapes = random_below(4);
      /*verilator unroll_disable*/
      for (int k = 0; k < escapes; k++) begin
        line[16*random_below(32) +: 16] = escape_value();
      end
      has_escape[int'(next_tag)] = escapes != 0;
      tags.push_back(int'(next_tag));
      push_write_line(line);
    end
    wait_drained();
    escaped_compressed = 0;
    plain_compressed = 0;
    /*verilator unroll_disable*/
    foreach (tags[i]) begin
      int tag;
      tag = tags[i];
      if (stored_result[tag].header[0]) begin
        if (has_escape[tag]) begin
          escaped_compressed++;
        end else begin
          plain_compressed++;
        end
      end
      push_read_stored(tag, 0);
    end
    wait_drained();
    $display("R19: %0d compressed lines with 12-bit escapes and %0d without, read back", escaped_compressed,
             plain_compressed);
    if (escaped_compressed < 50 || plain_compressed < 50) begin
      fail("R19: too few compressed lines with and without escapes");
    end
    if (count_error != 0) begin
      fail($sformatf("R19: %0d lines read back with host_rd_error", count_error));
    end
    check_registers("R19 at the end");
  endtask

  // each run in its own process keeps the generated functions small
  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (!(test_name inside {"workload", "backpressure", "rebuild_load", "core_reset", "core_reset_request", "reg_reset",
                            "reg_reset_rebuild", "long_sampling", "case", "core_reset_handshake"})) begin
      fail({"unknown test ", test_name});
      finish_bench();
    end
  end

  initial begin
    #1;
    if (test_name == "workload") begin
      test_workload();
      wait_drained();
      finish_bench();
    end
  end

  initial begin
    #1;
    if (test_name == "backpressure") begin
      test_backpressure();
      wait_drained();
      finish_bench();
    end
  end

  initial begin
    #1;
    if (test_name == "rebuild_load") begin
      test_rebuild_load();
      wait_drained();
      finish_bench();
    end
  end

  initial begin
    #1;
    if (test_name == "core_reset") begin
      test_core_reset();
      wait_drained();
      finish_bench();
    end
  end

  initial begin
    #1;
    if (test_name == "core_reset_request") begin
      test_core_reset_request();
      wait_drained();
      finish_bench();
    end
  end

  initial begin
    #1;
    if (test_name == "core_reset_handshake") begin
      test_core_reset_handshake();
      wait_drained();
      finish_bench();
    end
  end

  initial begin
    #1;
    if (test_name == "reg_reset") begin
      test_reg_reset();
      wait_drained();
      finish_bench();
    end
  end

  initial begin
    #1;
    if (test_name == "reg_reset_rebuild") begin
      test_reg_reset_rebuild();
      wait_drained();
      finish_bench();
    end
  end

  initial begin
    #1;
    if (test_name == "long_sampling") begin
      test_long_sampling();
      wait_drained();
      finish_bench();
    end
  end

  initial begin
    #1;
    if (test_name == "case") begin
      test_case();
      wait_drained();
      finish_bench();
    end
  end

endmodule
