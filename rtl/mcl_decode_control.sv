module mcl_decode_control #(
  parameter  int GROUPS = 8,
  localparam int STAGES = GROUPS + 12
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              enable,
  input  logic              mem_rd_valid,
  output logic              mem_rd_ready,
  input  logic [3:0]        dict_freeze,
  input  logic [3:0]        dict_freeze_next,
  input  logic              output_freeze,
  input  logic              output_valid,
  output logic              load,
  output logic              advance,
  output logic [STAGES-1:0] stage,
  output logic              line_valid
);

  logic [STAGES-1:0] stage_next;
  logic              freeze_possible;
  logic              ready_next;

  // every stage holds while a dictionary or the output stage freezes
  assign advance = !(|dict_freeze) && !output_freeze;
  assign load    = mem_rd_valid && mem_rd_ready;

  // one token per line, indexed by its cycle since the input register load
  always_comb begin
    if (advance) begin
      stage_next = {stage[STAGES-2:0], load};
    end else begin
      stage_next = stage;
      stage_next[0] = stage[0] || load;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage <= '0;
    end else begin
      stage <= stage_next;
    end
  end

  assign line_valid = stage[STAGES-1] && advance;

  // Ready is a flop, so it must know one cycle ahead whether the line in its last lookahead cycle will move on.
  // The dictionary freezes are known exactly. The output freeze is taken as possible whenever the output register
  // is full and a line arrives or the skid line is full, to keep host_rd_ready out of this path.
  assign freeze_possible = (|dict_freeze_next) || (output_valid && (output_freeze || line_valid));
  assign ready_next      = enable && !(|stage_next[6:0]) && !(stage_next[7] && freeze_possible);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mem_rd_ready <= 1'b0;
    end else begin
      mem_rd_ready <= ready_next;
    end
  end

  // lines are at least eight cycles apart, so the lookahead, loop and assembly never hold two lines
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(load && (|stage[6:0])));
      assert (!(load && stage[7] && !advance));
      assert ((stage[GROUPS +: 8] & (stage[GROUPS +: 8] - 8'd1)) == 8'd0);
    end
  end

endmodule
