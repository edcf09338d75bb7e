module mcl_dict_arbiter (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        install_hold,
  input  logic        install_valid,
  output logic        install_grant,
  input  logic        install_perform,
  input  logic        install_write,
  input  logic [7:0]  install_address,
  input  logic [31:0] install_write_data,
  input  logic        decode_valid,
  input  logic [7:0]  decode_address,
  output logic        freeze,
  output logic        freeze_next,
  output logic        sram_enable,
  output logic        sram_write,
  output logic [7:0]  sram_address,
  output logic [31:0] sram_write_data
);

  // this revision hands the dictionary to the install port for as long as the hold lasts
  assign freeze_next   = install_hold;
  assign install_grant = freeze && install_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      freeze <= 1'b0;
    end else begin
      freeze <= freeze_next;
    end
  end

  // an install is performed only when all four dictionaries grant it
  assign sram_enable     = install_perform || decode_valid;
  assign sram_write      = install_perform && install_write;
  assign sram_address    = install_perform ? install_address : decode_address;
  assign sram_write_data = install_write_data;

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(install_perform && decode_valid));
    end
  end

endmodule
