module mcl_rebuild (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_enable,
  input  logic         rebuild_start,
  output logic         rebuild_busy,
  output logic         init_done,
  output logic [287:0] code_first,
  output logic [215:0] code_count,
  output logic [215:0] code_rank_base,
  output logic [23:0]  escape_code,
  output logic [7:0]   escape_length,
  output logic [1:0]   installed,
  output logic         generation,
  output logic         enc_install_hold,
  output logic         enc_install_valid,
  output logic         enc_install_write,
  output logic [7:0]   enc_install_address,
  output logic [63:0]  enc_install_write_data,
  input  logic         enc_install_ready,
  input  logic [63:0]  enc_install_read_data,
  output logic         dict_install_hold,
  output logic         dict_install_valid,
  output logic         dict_install_write,
  output logic [7:0]   dict_install_address,
  output logic [31:0]  dict_install_write_data,
  input  logic         dict_install_ready,
  input  logic [31:0]  dict_install_read_data,
  output logic         table_valid,
  output logic         table_write,
  output logic [7:0]   table_address,
  output logic [31:0]  table_write_data,
  input  logic         table_ready,
  input  logic [31:0]  table_read_data,
  input  logic         sampler_busy,
  input  logic [15:0]  sample_count,
  output logic         clear_count,
  output logic         sampling_allowed
);

  typedef enum logic [4:0] {
    INIT,
    IDLE,
    DRAIN,
    SUM,
    WEIGHT,
    LIMIT_SUM,
    LIMIT_SCALE,
    LIMIT_LOWER,
    LENGTHS,
    ESCAPE,
    ESCAPE_COUNT,
    FIRST_CODES,
    PREFETCH,
    LOAD,
    INSTALL_READ,
    INSTALL_WRITE,
    TABLES,
    FLIP,
    CLEAR,
    FINISH
  } state_t;

  state_t       state;
  logic [8:0]   sweep;
  logic         sweep_done;
  logic         sample_pending;
  logic         table_access;
  logic         dictionary_pass;
  logic [7:0]   install_index;
  logic         prefetch_done;
  logic         prefetch_needed;
  logic         access_needed;
  logic         enc_access;
  logic         dict_access;
  logic         access_done;
  logic         read_done;
  logic         write_done;
  logic         last_entry;

  logic [15:0]  total;
  logic [15:0]  escape_weight;
  logic [19:0]  limit;
  logic         total_clk;
  logic         weight_clk;
  logic         limit_clk;

  logic [15:0]  length_weight;
  logic [3:0]   weight_length;
  logic         entry_clk;
  logic         entry_load;
  logic         entry_valid;
  logic [15:0]  entry_value;
  logic [3:0]   entry_length;
  logic         entry_nonempty;
  logic         current_clk;
  logic         current_load;
  logic [15:0]  current_value;
  logic [3:0]   current_length;
  logic         current_nonempty;

  logic [8:0]   work_count [1:12];
  logic [8:0]   selected_count;
  logic [8:0]   incremented_count;
  logic         count_clear;
  logic         count_increment;
  logic [3:0]   step;
  logic [11:0]  run_first;
  logic [11:0]  run_sum;
  logic         run_clk;
  logic [8:0]   run_rank;
  logic         escape_step;
  logic         step_clk;
  logic [11:0]  work_first [1:12];
  logic [8:0]   work_rank_base [1:12];
  logic         escape_clk;
  logic         escape_load;
  logic [11:0]  work_escape_code;
  logic [3:0]   work_escape_length;

  logic [11:0]  next_code [1:12];
  logic [11:0]  assigned_code;
  logic         code_load;
  logic         code_increment;

  logic [31:0]  read_half;
  logic         kept_valid;
  logic         kept_load;
  logic         kept_clk;
  logic [31:0]  kept_half;
  logic [31:0]  old_half;
  logic [31:0]  new_half;

  logic         table_clk [2];

  // sample-table sweeps for initialization, passes 1 and 2 and clearing
  assign sweep_done   = sweep[8];
  assign table_access = table_valid && table_ready;

  always_comb begin
    table_valid      = 1'b0;
    table_write      = 1'b0;
    table_address    = sweep[7:0];
    table_write_data = 32'd0;
    case (state)
      INIT, CLEAR: begin
        table_valid = !sweep_done;
        table_write = 1'b1;
      end
      SUM, LENGTHS: begin
        table_valid = !sweep_done;
      end
      PREFETCH: begin
        table_valid   = 1'b1;
        table_address = 8'd0;
      end
      INSTALL_READ: begin
        table_valid   = prefetch_needed;
        table_address = install_index + 8'd1;
      end
      default: begin
      end
    endcase
  end

  // install accesses of passes 3 and 4
  assign last_entry      = install_index == 8'd255;
  assign prefetch_needed = !last_entry && !prefetch_done;
  assign access_needed   = !dictionary_pass || current_nonempty;
  assign assigned_code   = next_code[current_length];
  assign enc_access      = enc_install_valid && enc_install_ready;
  assign dict_access     = dict_install_valid && dict_install_ready;
  assign access_done     = !access_needed || enc_access || dict_access;
  assign read_done       = (state == INSTALL_READ) && access_done && (!prefetch_needed || table_ready);
  assign write_done      = (state == INSTALL_WRITE) && access_done;

  assign read_half = dictionary_pass ? {16'd0, generation ? dict_install_read_data[31:16] : dict_install_read_data[15:0]}
                                     : (generation ? enc_install_read_data[63:32] : enc_install_read_data[31:0]);
  assign old_half  = kept_valid ? kept_half : read_half;
  assign new_half  = current_nonempty ? {current_value, assigned_code, current_length} : 32'd0;

  always_comb begin
    enc_install_valid      = 1'b0;
    enc_install_write      = 1'b0;
    enc_install_address    = install_index;
    enc_install_write_data = generation ? {old_half, new_half} : {new_half, old_half};
    dict_install_valid     = 1'b0;
    dict_install_write     = 1'b0;
    dict_install_address   = assigned_code[7:0];
    dict_install_write_data = generation ? {old_half[15:0], current_value} : {current_value, old_half[15:0]};
    case (state)
      INIT: begin
        enc_install_valid      = !sweep_done;
        enc_install_write      = 1'b1;
        enc_install_address    = sweep[7:0];
        enc_install_write_data = 64'd0;
      end
      INSTALL_READ: begin
        enc_install_valid  = !dictionary_pass;
        dict_install_valid = dictionary_pass && current_nonempty;
      end
      INSTALL_WRITE: begin
        enc_install_valid  = !dictionary_pass;
        enc_install_write  = 1'b1;
        dict_install_valid = dictionary_pass && current_nonempty;
        dict_install_write = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state             <= INIT;
      sweep             <= 9'd0;
      sample_pending    <= 1'b0;
      entry_valid       <= 1'b0;
      init_done         <= 1'b0;
      rebuild_busy      <= 1'b0;
      clear_count       <= 1'b0;
      generation        <= 1'b0;
      installed         <= 2'b00;
      enc_install_hold  <= 1'b1;
      dict_install_hold <= 1'b0;
      dictionary_pass   <= 1'b0;
      install_index     <= 8'd0;
      prefetch_done     <= 1'b0;
      kept_valid        <= 1'b0;
      step              <= 4'd1;
    end else begin
      sample_pending <= table_access && !table_write;
      entry_valid    <= ((state == LENGTHS) && sample_pending) || (state == ESCAPE);
      clear_count    <= 1'b0;
      case (state)
        INIT: begin
          if (sweep_done) begin
            init_done        <= 1'b1;
            enc_install_hold <= 1'b0;
            state            <= IDLE;
          end else if (enc_access && table_ready) begin
            sweep <= sweep + 9'd1;
          end
        end
        IDLE: begin
          if (rebuild_start) begin
            rebuild_busy <= 1'b1;
            state        <= DRAIN;
          end
        end
        DRAIN: begin
          if (!sampler_busy) begin
            installed[!generation] <= 1'b0;
            sweep                  <= 9'd0;
            state                  <= SUM;
          end
        end
        SUM: begin
          if (table_access) begin
            sweep <= sweep + 9'd1;
          end
          if (sweep_done && !sample_pending) begin
            state <= WEIGHT;
          end
        end
        WEIGHT: begin
          state <= LIMIT_SUM;
        end
        LIMIT_SUM: begin
          state <= LIMIT_SCALE;
        end
        LIMIT_SCALE: begin
          state <= LIMIT_LOWER;
        end
        LIMIT_LOWER: begin
          sweep <= 9'd0;
          state <= LENGTHS;
        end
        LENGTHS: begin
          if (table_access) begin
            sweep <= sweep + 9'd1;
          end
          if (sweep_done && !sample_pending) begin
            state <= ESCAPE;
          end
        end
        ESCAPE: begin
          state <= ESCAPE_COUNT;
        end
        ESCAPE_COUNT: begin
          step  <= 4'd1;
          state <= FIRST_CODES;
        end
        FIRST_CODES: begin
          step <= step + 4'd1;
          if (step == 4'd12) begin
            dictionary_pass  <= 1'b0;
            enc_install_hold <= 1'b1;
            state            <= PREFETCH;
          end
        end
        PREFETCH: begin
          if (table_ready) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          install_index <= 8'd0;
          prefetch_done <= 1'b0;
          state         <= INSTALL_READ;
        end
        INSTALL_READ: begin
          if (table_access) begin
            prefetch_done <= 1'b1;
          end
          if (read_done) begin
            kept_valid <= 1'b0;
            state      <= INSTALL_WRITE;
          end
        end
        INSTALL_WRITE: begin
          if (kept_load) begin
            kept_valid <= 1'b1;
          end
          if (write_done) begin
            if (!last_entry) begin
              install_index <= install_index + 8'd1;
              prefetch_done <= 1'b0;
              state         <= INSTALL_READ;
            end else if (!dictionary_pass) begin
              enc_install_hold  <= 1'b0;
              dict_install_hold <= 1'b1;
              dictionary_pass   <= 1'b1;
              state             <= PREFETCH;
            end else begin
              dict_install_hold <= 1'b0;
              state             <= TABLES;
            end
          end
        end
        TABLES: begin
          state <= FLIP;
        end
        FLIP: begin
          generation             <= !generation;
          installed[!generation] <= 1'b1;
          sweep                  <= 9'd0;
          state                  <= CLEAR;
        end
        CLEAR: begin
          if (table_access) begin
            sweep <= sweep + 9'd1;
          end
          if (sweep_done) begin
            clear_count <= 1'b1;
            state       <= FINISH;
          end
        end
        FINISH: begin
          rebuild_busy <= 1'b0;
          state        <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign sampling_allowed = init_done && !rebuild_busy && !rebuild_start;

  // pass 1 sum and the escape weight
  mcl_clock_gate u_total_gate (
    .clk         (clk),
    .enable      ((state == DRAIN) || ((state == SUM) && sample_pending)),
    .test_enable (test_enable),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    if (state == DRAIN) begin
      total <= 16'd0;
    end else begin
      total <= total + table_read_data[31:16];
    end
  end

  mcl_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (state == WEIGHT),
    .test_enable (test_enable),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    if (sample_count > total) begin
      escape_weight <= sample_count - total;
    end else begin
      escape_weight <= 16'd1;
    end
  end

  // limit = 9 * (T + E) - 1, one step per cycle
  mcl_clock_gate u_limit_gate (
    .clk         (clk),
    .enable      ((state == LIMIT_SUM) || (state == LIMIT_SCALE) || (state == LIMIT_LOWER)),
    .test_enable (test_enable),
    .gated_clk   (limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    case (state)
      LIMIT_SUM: begin
        limit <= {4'd0, total} + {4'd0, escape_weight};
      end
      LIMIT_SCALE: begin
        limit <= {limit[16:0], 3'd0} + limit;
      end
      default: begin
        limit <= limit - 20'd1;
      end
    endcase
  end

  // code lengths, from the sample table or for the escape
  assign length_weight = (state == ESCAPE) ? escape_weight : table_read_data[31:16];

  mcl_code_length u_code_length (
    .weight (length_weight),
    .limit  (limit),
    .length (weight_length)
  );

  assign entry_load = sample_pending || (state == ESCAPE);

  mcl_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entry_load),
    .test_enable (test_enable),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_value    <= table_read_data[15:0];
    entry_length   <= weight_length;
    entry_nonempty <= (length_weight != 16'd0);
  end

  // the entry for the next install step, straight from the table when it arrives that cycle
  assign current_load = (state == LOAD) || (write_done && !last_entry);

  mcl_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (current_load),
    .test_enable (test_enable),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    if (sample_pending) begin
      current_value    <= table_read_data[15:0];
      current_length   <= weight_length;
      current_nonempty <= (length_weight != 16'd0);
    end else begin
      current_value    <= entry_value;
      current_length   <= entry_length;
      current_nonempty <= entry_nonempty;
    end
  end

  // codes per length, the escape included
  assign count_clear       = state == LIMIT_LOWER;
  assign count_increment   = entry_valid && entry_nonempty;
  assign selected_count    = work_count[entry_length];
  assign incremented_count = selected_count + 9'd1;

  for (genvar l = 1; l <= 12; l++) begin : g_count
    logic       count_clk;
    logic [8:0] count;

    mcl_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (count_clear || (count_increment && (entry_length == 4'(l)))),
      .test_enable (test_enable),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (count_clear) begin
        count <= 9'd0;
      end else begin
        count <= incremented_count;
      end
    end

    assign work_count[l] = count;
  end

  // first codes and rank bases, one length per step
  assign escape_step = work_escape_length == step;

  assign run_sum = run_first + {3'd0, work_count[step]};

  mcl_clock_gate u_run_gate (
    .clk         (clk),
    .enable      ((state == ESCAPE_COUNT) || (state == FIRST_CODES)),
    .test_enable (test_enable),
    .gated_clk   (run_clk)
  );

  always_ff @(posedge run_clk) begin
    if (state == ESCAPE_COUNT) begin
      run_first <= 12'd0;
      run_rank  <= 9'd0;
    end else begin
      run_first <= {run_sum[10:0], 1'b0};
      run_rank  <= run_rank + work_count[step] - {8'd0, escape_step};
    end
  end

  mcl_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (state == FIRST_CODES),
    .test_enable (test_enable),
    .gated_clk   (step_clk)
  );

  // shifted in so that step l ends in element l
  always_ff @(posedge step_clk) begin
    for (int l = 1; l < 12; l++) begin
      work_first[l]     <= work_first[l + 1];
      work_rank_base[l] <= work_rank_base[l + 1];
    end
    work_first[12]     <= run_first;
    work_rank_base[12] <= run_rank;
  end

  assign escape_load = (state == ESCAPE) || ((state == FIRST_CODES) && escape_step);

  mcl_clock_gate u_escape_gate (
    .clk         (clk),
    .enable      (escape_load),
    .test_enable (test_enable),
    .gated_clk   (escape_clk)
  );

  always_ff @(posedge escape_clk) begin
    if (state == ESCAPE) begin
      work_escape_length <= weight_length;
    end else begin
      work_escape_code <= run_sum - 12'd1;
    end
  end

  // next unused code, or next rank in pass 4, of each length
  assign code_load      = state == PREFETCH;
  assign code_increment = write_done && current_nonempty;

  for (genvar l = 1; l <= 12; l++) begin : g_next
    logic        next_clk;
    logic [11:0] next;

    mcl_clock_gate u_next_gate (
      .clk         (clk),
      .enable      (code_load || (code_increment && (current_length == 4'(l)))),
      .test_enable (test_enable),
      .gated_clk   (next_clk)
    );

    always_ff @(posedge next_clk) begin
      if (code_load) begin
        next <= dictionary_pass ? {3'd0, work_rank_base[l]} : work_first[l];
      end else begin
        next <= assigned_code + 12'd1;
      end
    end

    assign next_code[l] = next;
  end

  // read half kept when a write waits for its grant
  assign kept_load = (state == INSTALL_WRITE) && !kept_valid && !write_done;

  mcl_clock_gate u_kept_gate (
    .clk         (clk),
    .enable      (kept_load),
    .test_enable (test_enable),
    .gated_clk   (kept_clk)
  );

  always_ff @(posedge kept_clk) begin
    kept_half <= read_half;
  end

  // code-table registers of each generation
  for (genvar g = 0; g < 2; g++) begin : g_tables
    logic [143:0] first;
    logic [107:0] count;
    logic [107:0] rank_base;
    logic [11:0]  escape;
    logic [3:0]   escape_bits;

    mcl_clock_gate u_table_gate (
      .clk         (clk),
      .enable      (!reset_n || ((state == TABLES) && (generation != 1'(g)))),
      .test_enable (test_enable),
      .gated_clk   (table_clk[g])
    );

    always_ff @(posedge table_clk[g]) begin
      if (!reset_n) begin
        first       <= '0;
        count       <= '0;
        rank_base   <= '0;
        escape      <= '0;
        escape_bits <= '0;
      end else begin
        for (int l = 1; l <= 12; l++) begin
          first[(l - 1) * 12 +: 12]    <= work_first[l];
          count[(l - 1) * 9 +: 9]      <= work_count[l];
          rank_base[(l - 1) * 9 +: 9]  <= work_rank_base[l];
        end
        escape      <= work_escape_code;
        escape_bits <= work_escape_length;
      end
    end

    assign code_first[g * 144 +: 144]     = first;
    assign code_count[g * 108 +: 108]     = count;
    assign code_rank_base[g * 108 +: 108] = rank_base;
    assign escape_code[g * 12 +: 12]      = escape;
    assign escape_length[g * 4 +: 4]      = escape_bits;
  end

endmodule
