module reg_bridge_miter (
  input  logic        reg_clk,
  input  logic        reg_reset_pin_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        clk,
  input  logic        reset_pin_n,
  input  logic        host_respond,
  input  logic [31:0] host_rdata
);

  logic        reference_ack;
  logic [31:0] reference_rdata;
  logic        reference_request;
  logic        reference_write;
  logic [11:2] reference_address;
  logic [31:0] reference_wdata;
  logic        mutant_ack;
  logic [31:0] mutant_rdata;
  logic        mutant_request;
  logic        mutant_write;
  logic [11:2] mutant_address;
  logic [31:0] mutant_wdata;
  logic        host_pending;
  logic        host_done;
  logic        reg_rst_n;
  logic        core_ready;
  logic        core_reset_synced;
  logic        core_reset_stage1;
  logic        rst_n;
  logic        test_mode;
  logic        test_enable;

  // functional mode
  assign test_mode = 1'b0;
  assign test_enable = 1'b0;

  // resets as the top makes them
  reset_sync u_port_reset_sync (
    .clk(reg_clk),
    .rst_n_in(reg_reset_pin_n),
    .test_mode,
    .rst_n_out(reg_rst_n)
  );

  reset_sync u_port_core_status (
    .clk(reg_clk),
    .rst_n_in(reset_pin_n),
    .test_mode,
    .rst_n_out(core_ready)
  );

  reset_sync u_core_reset_sync (
    .clk,
    .rst_n_in(reset_pin_n),
    .test_mode,
    .rst_n_out(core_reset_synced)
  );

  always_ff @(posedge clk) begin
    core_reset_stage1 <= core_reset_synced;
    rst_n <= core_reset_stage1;
  end


  reg_bridge u_reference (
    .reg_clk, .reg_rst_n, .reg_req, .reg_write, .reg_addr, .reg_wdata,
    .reg_ack(reference_ack), .reg_rdata(reference_rdata), .core_ready,
    .clk, .rst_n, .test_enable,
    .host_request(reference_request), .host_write(reference_write),
    .host_address(reference_address), .host_wdata(reference_wdata),
    .host_done, .host_rdata
  );

  reg_bridge_mutant u_mutant (
    .reg_clk, .reg_rst_n, .reg_req, .reg_write, .reg_addr, .reg_wdata,
    .reg_ack(mutant_ack), .reg_rdata(mutant_rdata), .core_ready,
    .clk, .rst_n, .test_enable,
    .host_request(mutant_request), .host_write(mutant_write),
    .host_address(mutant_address), .host_wdata(mutant_wdata),
    .host_done, .host_rdata
  );

  // register block
  // Each request is answered by exactly one done pulse, one or more cycles later, and a
  // core reset drops a pending request, as the register block does.
  always_ff @(posedge clk) begin
    if (!rst_n)
      host_pending <= 1'b0;
    else if (reference_request)
      host_pending <= 1'b1;
    else if (host_done)
      host_pending <= 1'b0;
  end

  assign host_done = host_pending & host_respond;

  // ports compared
  always_comb begin
    assert (reference_ack == mutant_ack);
`ifdef COMPARE_ALWAYS
    assert (reference_rdata == mutant_rdata);
`else
    assert (!reference_ack || (reference_rdata == mutant_rdata));
`endif
    assert (reference_request == mutant_request);
    assert (reference_write == mutant_write);
    assert (reference_address == mutant_address);
    assert (reference_wdata == mutant_wdata);
  end

endmodule
