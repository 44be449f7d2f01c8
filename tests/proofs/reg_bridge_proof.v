module reg_bridge_proof (
  input         reg_clk,
  input         reg_reset_pin_n,
  input         reg_req,
  input         reg_write,
  input  [11:0] reg_addr,
  input  [31:0] reg_wdata,
  input         clk,
  input         reset_pin_n,
  input         host_respond,
  input  [31:0] host_rdata
);

  reg_bridge_miter u_miter (
    .reg_clk(reg_clk),
    .reg_reset_pin_n(reg_reset_pin_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .clk(clk),
    .reset_pin_n(reset_pin_n),
    .host_respond(host_respond),
    .host_rdata(host_rdata)
  );

  // Both resets are asserted at start-up only, unless RESETS_IN_OPERATION is defined.
`ifdef RESETS_IN_OPERATION
  localparam RESET_ONCE = 0;
`else
  localparam RESET_ONCE = 1;
`endif

  // minimum low times of the two reset pins
  // In clock edges, 40 ns and 30 ns are counted only where the clocks' ratio is kept.
`ifdef CLOCK_RATIO
  localparam CORE_CLK_EDGES = 40;
  localparam PORT_CLK_EDGES = 30;
`else
  localparam CORE_CLK_EDGES = 4;
  localparam PORT_CLK_EDGES = 3;
`endif
  reset_rule #(.FAST_EDGES(CORE_CLK_EDGES), .SLOW_EDGES(2), .ONCE(RESET_ONCE)) u_core_reset_rule (
    .fast_clk(clk),
    .slow_clk(reg_clk),
    .pin_n(reset_pin_n)
  );

  reset_rule #(.FAST_EDGES(PORT_CLK_EDGES), .SLOW_EDGES(2), .ONCE(RESET_ONCE)) u_port_reset_rule (
    .fast_clk(clk),
    .slow_clk(reg_clk),
    .pin_n(reg_reset_pin_n)
  );

`ifdef CLOCK_RATIO
  // clk at 1.0 GHz and reg_clk at 100 MHz, with a margin for drift
  clock_rule #(.MIN_EDGES(8), .MAX_EDGES(12)) u_clock_rule (
    .fast_clk(clk),
    .slow_clk(reg_clk)
  );
`endif

endmodule
