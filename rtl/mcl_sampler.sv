module mcl_sampler (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_enable,
  input  logic         line_accepted,
  input  logic [511:0] line_data,
  input  logic         sample_enable,
  input  logic         sampling_allowed,
  output logic         sampler_busy,
  output logic [15:0]  sample_count,
  output logic         sample_full,
  output logic         line_sampled,
  input  logic         table_valid,
  input  logic         table_write,
  input  logic [7:0]   table_address,
  input  logic [31:0]  table_write_data,
  output logic         table_ready,
  output logic [31:0]  table_read_data,
  input  logic         clear_count
);

  logic [5:0]   line_index;
  logic         choose;
  logic         copy_clk;
  logic [511:0] line_copy;
  logic [4:0]   symbol_index;
  logic         write_phase;
  logic [15:0]  symbol;
  logic [7:0]   symbol_address;
  logic [15:0]  entry_count;
  logic [15:0]  entry_value;
  logic [31:0]  entry_update;
  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [31:0]  sram_write_data;

  // one line in 64, counted from the core reset
  assign choose = line_accepted && (line_index == 6'd0) && sample_enable && sampling_allowed && !sample_full;

  // 64 accepted lines take at least 512 cycles, far longer than one sampled line
  choice_while_busy : assert property (@(posedge clk) disable iff (!reset_n) !(choose && sampler_busy));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_index   <= 6'd0;
      line_sampled <= 1'b0;
    end else begin
      line_sampled <= choose;
      if (line_accepted) begin
        line_index <= line_index + 6'd1;
      end
    end
  end

  mcl_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (choose),
    .test_enable (test_enable),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    line_copy <= line_data;
  end

  // read the entry of each symbol, then write it back on the next cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sampler_busy <= 1'b0;
      symbol_index <= 5'd0;
      write_phase  <= 1'b0;
    end else if (choose) begin
      sampler_busy <= 1'b1;
      symbol_index <= 5'd0;
      write_phase  <= 1'b0;
    end else if (sampler_busy) begin
      write_phase <= !write_phase;
      if (write_phase) begin
        symbol_index <= symbol_index + 5'd1;
        if (symbol_index == 5'd31) begin
          sampler_busy <= 1'b0;
        end
      end
    end
  end

  assign symbol         = line_copy[16 * symbol_index +: 16];
  assign symbol_address = symbol[7:0] ^ {symbol[12:8], symbol[15:13]};
  assign entry_count    = table_read_data[31:16];
  assign entry_value    = table_read_data[15:0];

  // an empty entry or a match takes the symbol, anything else loses a count
  always_comb begin
    if ((entry_count == 16'd0) || (entry_value == symbol)) begin
      entry_update = {entry_count + 16'd1, symbol};
    end else begin
      entry_update = {entry_count - 16'd1, entry_value};
    end
  end

  // sampled-symbol counter
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sample_count <= 16'd0;
      sample_full  <= 1'b0;
    end else if (clear_count) begin
      sample_count <= 16'd0;
      sample_full  <= 1'b0;
    end else if (sampler_busy && write_phase) begin
      sample_count <= sample_count + 16'd1;
      if (sample_count == 16'd65503) begin
        sample_full <= 1'b1;
      end
    end
  end

  // sample table, lent to the rebuild while no line is counted
  assign table_ready     = !sampler_busy;
  assign sram_enable     = sampler_busy || table_valid;
  assign sram_write      = sampler_busy ? write_phase : table_write;
  assign sram_address    = sampler_busy ? symbol_address : table_address;
  assign sram_write_data = sampler_busy ? entry_update : table_write_data;

  mcl_sram_256x32 u_sample_table (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (table_read_data)
  );

endmodule
