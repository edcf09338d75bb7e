module mcl_encode_table (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        freeze,
  input  logic        lookup_enable,
  input  logic [7:0]  lookup_address,
  input  logic        generation,
  output logic [31:0] entry,
  input  logic        install_grant,
  input  logic        install_valid,
  input  logic        install_write,
  input  logic [7:0]  install_address,
  input  logic [63:0] install_write_data,
  output logic [63:0] install_read_data
);

  logic        install_access;
  logic        table_enable;
  logic        table_write;
  logic [7:0]  table_address;
  logic [63:0] read_data;
  logic [31:0] read_half;
  logic        read_pending;
  logic        held;
  logic        hold_load;
  logic        hold_clk;
  logic [31:0] hold_data;

  // port arbitration
  assign install_access = install_grant && install_valid;
  assign table_enable   = lookup_enable || install_access;
  assign table_write    = install_access && install_write;
  assign table_address  = install_grant ? install_address : lookup_address;

  port_conflict : assert property (@(posedge clk) disable iff (!reset_n) !(lookup_enable && install_grant));

  mcl_sram_256x64 u_table (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (install_write_data),
    .read_data  (read_data)
  );

  assign install_read_data = read_data;
  assign read_half         = generation ? read_data[63:32] : read_data[31:0];

  // read data of a lookup issued just before a freeze
  assign hold_load = read_pending && freeze;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
      held         <= 1'b0;
    end else begin
      read_pending <= lookup_enable;
      if (hold_load) begin
        held <= 1'b1;
      end else if (!freeze) begin
        held <= 1'b0;
      end
    end
  end

  mcl_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= read_half;
  end

  assign entry = held ? hold_data : read_half;

endmodule
