module reg_bridge (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        core_ready,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  output logic        host_request,
  output logic        host_write,
  output logic [11:2] host_address,
  output logic [31:0] host_wdata,
  input  logic        host_done,
  input  logic [31:0] host_rdata
);

  // register port side
  typedef enum logic [1:0] {PORT_IDLE, PORT_HOLD, PORT_REQUEST, PORT_ACK} port_state_t;

  port_state_t port_state;
  logic        port_req;
  logic        port_write;
  logic [11:2] port_addr;
  logic [31:0] port_wdata;
  logic        held_write;
  logic [11:2] held_addr;
  logic [31:0] held_wdata;
  logic        held_clk;
  logic        request_level;
  logic        acknowledge_seen;
  logic        acknowledge_level;
  logic [31:0] answer;
  logic        answer_clk;
  logic        hold_load;
  logic        answer_load;
  logic [1:0]  unused_byte_address;

  assign unused_byte_address = reg_addr[1:0];

  always_ff @(posedge reg_clk) begin
    port_req <= reg_req;
    port_write <= reg_write;
    port_addr <= reg_addr[11:2];
    port_wdata <= reg_wdata;
  end

  sync_2ff #(.WIDTH(1)) u_core_to_port (
    .clk(reg_clk),
    .d(acknowledge_level),
    .q(acknowledge_seen)
  );

  // core_ready comes from a reset synchronizer in this clock, which clears at once with the
  // core reset. The request level is held only while it is high, so that the core never takes
  // a level raised before or during its reset. A transfer cut by a core reset is requested
  // again from idle and performed after the reset.

  // The request fields are copied one cycle before the request level rises, and stay until the
  // core has dropped its acknowledge, so the core never samples them while they move.
  assign hold_load = (port_state == PORT_IDLE) && port_req && core_ready && !acknowledge_seen;
  assign answer_load = (port_state == PORT_REQUEST) && acknowledge_seen;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      port_state <= PORT_IDLE;
      request_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (hold_load)
            port_state <= PORT_HOLD;
        end
        PORT_HOLD: begin
          request_level <= core_ready;
          port_state <= core_ready ? PORT_REQUEST : PORT_IDLE;
        end
        PORT_REQUEST: begin
          if (!core_ready) begin
            request_level <= 1'b0;
            port_state <= PORT_IDLE;
          end else if (acknowledge_seen) begin
            request_level <= 1'b0;
            reg_ack <= 1'b1;
            port_state <= PORT_ACK;
          end
        end
        default: begin
          if (!port_req) begin
            reg_ack <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  clock_gate u_held_gate (
    .clk(reg_clk),
    .enable(hold_load),
    .test_enable(test_enable),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write <= port_write;
    held_addr <= port_addr;
    held_wdata <= port_wdata;
  end

  clock_gate u_answer_gate (
    .clk(reg_clk),
    .enable(answer_load || !reg_rst_n),
    .test_enable(test_enable),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    reg_rdata <= reg_rst_n ? answer : 32'd0;
  end

  // core side
  logic request_seen;
  logic core_busy;
  logic dropped;
  logic capture_clk;
  logic capture_load;

  sync_2ff #(.WIDTH(1)) u_port_to_core (
    .clk(clk),
    .d(request_level),
    .q(request_seen)
  );

  assign capture_load = request_seen && !acknowledge_level && !core_busy;

  // An access whose request level falls before it ends was dropped by a register reset. It
  // gets no acknowledge, which could otherwise answer the next request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_busy <= 1'b0;
      dropped <= 1'b0;
      host_request <= 1'b0;
      acknowledge_level <= 1'b0;
    end else begin
      host_request <= capture_load;

      if (capture_load)
        core_busy <= 1'b1;
      else if (host_done)
        core_busy <= 1'b0;

      if (capture_load || host_done)
        dropped <= 1'b0;
      else if (core_busy && !request_seen)
        dropped <= 1'b1;

      if (host_done && !dropped && request_seen)
        acknowledge_level <= 1'b1;
      else if (!request_seen && !core_busy)
        acknowledge_level <= 1'b0;
    end
  end

  clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture_load),
    .test_enable(test_enable),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    host_write <= held_write;
    host_address <= held_addr;
    host_wdata <= held_wdata;
  end

  always_ff @(posedge clk) begin
    if (host_done)
      answer <= host_rdata;
  end

endmodule
