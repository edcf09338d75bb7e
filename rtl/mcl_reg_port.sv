module mcl_reg_port (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  logic       request_pin;
  logic       acknowledge_sync;
  logic [1:0] settle;
  logic       blocked;
  logic       reset_first;
  logic       request_stale;
  logic       request_last;
  logic       acknowledge_rise;
  logic       read_load;
  logic       read_clk;

  // pin registers
  always_ff @(posedge clk) begin
    request_pin        <= reg_req;
    request_write      <= reg_write;
    request_address    <= reg_addr;
    request_write_data <= reg_wdata;
  end

  // acknowledge from the core
  mcl_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // The synchronizer reads 0 from its reset until its second edge after the reset, so a low acknowledge is only
  // believed once settle[1] is set.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // hold off until the core has dropped its acknowledge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      blocked <= 1'b1;
    end else if (settle[1] && !acknowledge_sync) begin
      blocked <= 1'b0;
    end
  end

  // These two flops have no reset because they have to outlive one. A request seen high on the second edge of a
  // reset is taken as raised before it, is never passed to the core again, and stays stale until it is seen low.
  always_ff @(posedge clk) begin
    reset_first <= !reset_n && settle[0];
  end

  always_ff @(posedge clk) begin
    if (!request_pin) begin
      request_stale <= 1'b0;
    end else if (reset_first) begin
      request_stale <= 1'b1;
    end
  end

  // A request is passed on again only once request has been low on two edges and the acknowledge is then seen
  // low. acknowledge_sync on an edge is the core's acknowledge as sampled two edges before, so that sample was
  // taken no earlier than the edge on which request fell. An acknowledge that the core raised for the earlier
  // request before it saw request fall is either in that sample, which holds the new request back, or has fallen
  // before the next sample, since the core drops it within five clk cycles of the fall, inside one reg_clk cycle.
  // It therefore never reaches acknowledge_sync while the new request is passed on.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request      <= 1'b0;
      request_last <= 1'b0;
    end else begin
      request      <= request_pin && !request_stale && !blocked &&
                      (request || (!request_last && !acknowledge_sync));
      request_last <= request;
    end
  end

  // acknowledge to the requester: it rises only while request is passed on and reg_req is high at the port and on
  // the edge before, so that an acknowledge that the core raises after a core reset never rises after reg_req has
  // dropped
  assign acknowledge_rise = acknowledge_sync && !blocked && request && request_pin && reg_req && !reg_ack;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= acknowledge_rise || (reg_ack && acknowledge_sync);
    end
  end

  // read data, held by the core since before its acknowledge rose
  assign read_load = acknowledge_rise || !reset_n;

  mcl_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!reset_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_data;
    end
  end

endmodule
