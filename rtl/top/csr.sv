module csr
  import iquitos_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  // for assertions alone, because the pipelined reset starts from a random state
  input  logic               reset_pin_n,
  input  logic               test_enable,

  input  logic               host_request,
  input  logic               host_write,
  input  logic [11:2]        host_address,
  input  logic [31:0]        host_wdata,
  output logic               host_done,
  output logic [31:0]        host_rdata,

  output logic [3:0][31:0]   frame_length,
  output logic [3:0][31:0]   blank,
  output logic [3:0]         loop_enable,
  output logic [3:0][2:0]    gain_shift,
  output logic               rate_write_valid,
  output logic               inverse_write_valid,
  input  logic               rate_read_granted,
  input  logic [31:0]        rate_read_value,
  input  logic               inverse_read_granted,
  input  logic [15:0]        inverse_read_value,
  output logic [15:0]        stream_enable,

  output logic [3:0]         register_stream,
  output logic [31:0]        register_value,
  output logic               ring_write_valid,
  output logic [2:0]         ring_write_field,
  output logic               ring_read_valid,
  input  logic [30:0]        read_ts_base,
  input  logic [15:0]        read_ts_size,
  input  logic [15:0]        read_ts_produced,
  input  logic [15:0]        read_ts_index,
  input  logic [30:0]        read_line_base,
  input  logic [15:0]        read_line_size,
  input  logic [15:0]        read_line_produced,
  input  logic [15:0]        read_line_index,

  input  logic [15:0]        fetch_error,
  input  logic [15:0]        restart_pending,
  input  logic [15:0]        restart_ready,
  input  logic [3:0][31:0]   period,
  input  logic [3:0][24:0]   drift,

  output logic               restart_request_valid,
  output logic [3:0]         restart_request_stream,
  output logic               restart_clear_valid,
  output logic [3:0]         restart_clear_stream,

  output logic [1:0]         bus_slot,
  input  logic               trim_valid,
  input  logic [1:0]         trim_group,
  input  logic [1:0]         trim_stream,
  input  logic [31:0]        trim_value,

  output logic [3:0]         cfg_select,
  output logic               cfg_write,
  output logic [7:0]         cfg_addr,
  output logic [31:0]        cfg_wdata,
  input  logic [3:0]         cfg_ack,
  input  logic [3:0][7:0]    cfg_rdata
);

  localparam logic [31:0] DEVICE_ID = 32'h1C0C_0100;

  // stream register offsets, in words
  localparam logic [3:0] REG_CTRL = 4'd0;
  localparam logic [3:0] REG_TS_BASE_LO = 4'd1;
  localparam logic [3:0] REG_TS_BASE_HI = 4'd2;
  localparam logic [3:0] REG_TS_SIZE = 4'd3;
  localparam logic [3:0] REG_TS_PROD = 4'd4;
  localparam logic [3:0] REG_LN_BASE_LO = 4'd5;
  localparam logic [3:0] REG_LN_BASE_HI = 4'd6;
  localparam logic [3:0] REG_LN_SIZE = 4'd7;
  localparam logic [3:0] REG_LN_PROD = 4'd8;
  localparam logic [3:0] REG_CONS = 4'd9;
  localparam logic [3:0] REG_RATE = 4'd10;
  localparam logic [3:0] REG_INV_LINES = 4'd11;
  localparam logic [3:0] REG_FILL = 4'd12;
  localparam logic [3:0] REG_ERRTIME = 4'd13;
  localparam logic [3:0] REG_GSTATUS = 4'd14;

  // address decode
  logic       global_space;
  logic       stream_space;
  logic       counter_space;
  logic [3:0] stream;
  logic [3:0] stream_register;
  logic [1:0] global_index;
  logic [3:0] global_register;

  assign global_space = host_address[11:8] == 4'd0;
  assign stream_space = (host_address[11:8] >= 4'd1) && (host_address[11:8] <= 4'd4);
  assign counter_space = host_address[11:8] == 4'd5;
  assign stream = counter_space ? host_address[7:4] : 4'(host_address[11:6] - 6'd4);
  assign stream_register = host_address[5:2];
  assign global_index = host_address[3:2];
  assign global_register = host_address[7:4];

  // accesses forwarded to the group
  logic       forward;
  logic [5:0] forward_offset;
  logic [1:0] forward_bytes;

  always_comb begin
    forward = 1'b0;
    forward_offset = CFG_CTRL;
    forward_bytes = 2'd3;
    if (stream_space) begin
      case (stream_register)
        REG_CTRL: begin
          forward = host_write;
          forward_offset = CFG_CTRL;
        end
        REG_FILL: begin
          forward = 1'b1;
          forward_offset = CFG_FILL;
        end
        REG_ERRTIME: begin
          forward = 1'b1;
          forward_offset = CFG_ERRTIME;
        end
        REG_GSTATUS: begin
          forward = !host_write;
          forward_offset = CFG_STATUS;
          forward_bytes = 2'd0;
        end
        default: ;
      endcase
    end else if (counter_space) begin
      forward = !host_write && (host_address[3:2] != 2'd3);
      forward_offset = CFG_UNDERRUNS + {2'd0, host_address[3:2], 2'd0};
    end
  end

  // register writes
  // Every register loads the same masked write data, so the reset costs one gate per bit of
  // the bus and not one per register bit.
  typedef enum logic [2:0] {HOST_IDLE, HOST_REQUEST, HOST_READ, HOST_ISSUE, HOST_WAIT, HOST_DONE} host_state_t;

  host_state_t host_state;
  logic        host_start;
  logic        local_write;
  logic [31:0] write_value;

  assign host_start = host_request && (host_state == HOST_IDLE);
  assign local_write = host_start && host_write;
  assign write_value = rst_n ? host_wdata : 32'd0;

  for (genvar group = 0; group < 4; group++) begin : g_global
    logic        frame_length_clk;
    logic        blank_clk;
    logic [31:0] frame_length_value;
    logic [31:0] blank_value;
    logic frame_length_load;
    logic blank_load;
    logic servo_load;

    assign frame_length_load = !rst_n || (local_write && global_space && (global_register == 4'd1) && (global_index == group));
    assign blank_load = !rst_n || (local_write && global_space && (global_register == 4'd2) && (global_index == group));
    assign servo_load = !rst_n || (local_write && global_space && (global_register == 4'd3) && (global_index == group));

    clock_gate u_frame_length_gate (
      .clk(clk),
      .enable(frame_length_load),
      .test_enable(test_enable),
      .gated_clk(frame_length_clk)
    );

    clock_gate u_blank_gate (
      .clk(clk),
      .enable(blank_load),
      .test_enable(test_enable),
      .gated_clk(blank_clk)
    );

    always_ff @(posedge frame_length_clk) begin
      frame_length_value <= write_value;
    end

    always_ff @(posedge blank_clk) begin
      blank_value <= write_value;
    end

    assign frame_length[group] = frame_length_value;
    assign blank[group] = blank_value;

    always_ff @(posedge clk) begin
      if (servo_load) begin
        loop_enable[group] <= write_value[0];
        gain_shift[group] <= write_value[6:4];
      end
    end
  end

  logic [15:0] byte_swap;

  // Ring settings live in the fetch scheduler, RATE in the rescaler and INV_LINES in the servo,
  // beside their users. A read of them borrows the user's own selection.
  logic read_granted;

  assign ring_write_valid = local_write && stream_space && (stream_register >= REG_TS_BASE_LO) && (stream_register <= REG_LN_PROD);
  assign ring_write_field = 3'(stream_register - REG_TS_BASE_LO);
  assign rate_write_valid = local_write && stream_space && (stream_register == REG_RATE);
  assign inverse_write_valid = local_write && stream_space && (stream_register == REG_INV_LINES);
  assign ring_read_valid = host_state == HOST_REQUEST;
  assign register_stream = stream;
  assign register_value = write_value;
  assign read_granted = (stream_register == REG_RATE) ? rate_read_granted : ((stream_register == REG_INV_LINES) ? inverse_read_granted : 1'b1);

  for (genvar index = 0; index < 16; index++) begin : g_stream
    logic selected;

    assign selected = local_write && stream_space && (stream == index);

    always_ff @(posedge clk) begin
      if (!rst_n || (selected && (stream_register == REG_CTRL))) begin
        stream_enable[index] <= write_value[0];
        byte_swap[index] <= write_value[1];
      end
    end

  end

  assign restart_request_valid = local_write && stream_space && (stream_register == REG_CTRL) && host_wdata[2];
  assign restart_request_stream = stream;

  // register reads
  logic [31:0] global_value;
  logic [31:0] stream_value;
  logic [31:0] read_value;

  always_comb begin
    global_value = 32'd0;
    case (global_register)
      4'd0: global_value = global_index == 2'd0 ? DEVICE_ID : (global_index == 2'd1 ? 32'd1 : 32'd0);
      4'd1: global_value = frame_length[global_index];
      4'd2: global_value = blank[global_index];
      4'd3: global_value = {25'd0, gain_shift[global_index], 3'd0, loop_enable[global_index]};
      4'd4: global_value = period[global_index];
      4'd5: global_value = {{7{drift[global_index][24]}}, drift[global_index]};
      default: ;
    endcase
  end

  always_comb begin
    stream_value = 32'd0;
    case (stream_register)
      REG_CTRL: stream_value = {29'd0, restart_pending[stream], byte_swap[stream], stream_enable[stream]};
      REG_TS_BASE_LO: stream_value = {read_ts_base[22:0], 9'd0};
      REG_TS_BASE_HI: stream_value = {24'd0, read_ts_base[30:23]};
      REG_TS_SIZE: stream_value = {16'd0, read_ts_size};
      REG_TS_PROD: stream_value = {16'd0, read_ts_produced};
      REG_LN_BASE_LO: stream_value = {read_line_base[22:0], 9'd0};
      REG_LN_BASE_HI: stream_value = {24'd0, read_line_base[30:23]};
      REG_LN_SIZE: stream_value = {16'd0, read_line_size};
      REG_LN_PROD: stream_value = {16'd0, read_line_produced};
      REG_CONS: stream_value = {read_line_index, read_ts_index};
      REG_RATE: stream_value = rate_read_value;
      REG_INV_LINES: stream_value = {16'd0, inverse_read_value};
      default: ;
    endcase
  end

  assign read_value = global_space ? global_value : (stream_space ? stream_value : 32'd0);

  // settings bus
  // The bus crosses the strip like the distribution buses, and its answers come back through
  // two stages. Each group owns every fourth cycle of the bus, so its accesses are four cycles
  // apart, past its two-cycle answer, whoever makes them.
  logic       slot_trim;
  logic [3:0] slot_ready;
  logic       slot_restart;
  logic [1:0] restart_member;
  logic       slot_host;
  logic       issue;
  logic [1:0] host_byte;
  logic [2:0] host_wait;

  assign slot_trim = trim_valid;
  assign slot_ready = restart_ready[bus_slot*4 +: 4];
  assign slot_restart = !slot_trim && (|slot_ready);
  assign slot_host = !slot_trim && !slot_restart && (host_state == HOST_ISSUE) && (stream[3:2] == bus_slot);
  assign issue = slot_trim || slot_restart || slot_host;

  always_comb begin
    restart_member = 2'd0;
    if (slot_ready[0])
      restart_member = 2'd0;
    else if (slot_ready[1])
      restart_member = 2'd1;
    else if (slot_ready[2])
      restart_member = 2'd2;
    else
      restart_member = 2'd3;
  end

  assign restart_clear_valid = slot_restart;
  assign restart_clear_stream = {bus_slot, restart_member};

  logic [3:0]  source_select;
  logic        source_write;
  logic [7:0]  source_addr;
  logic [31:0] source_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_slot <= 2'd0;
      source_select <= 4'd0;
      cfg_select <= 4'd0;
    end else begin
      bus_slot <= bus_slot + 2'd1;
      source_select <= issue ? 4'(1 << bus_slot) : 4'd0;
      cfg_select <= source_select;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_trim) begin
      source_write <= 1'b1;
      source_addr <= {trim_stream, CFG_TRIM};
      source_wdata <= trim_value;
    end else if (slot_restart) begin
      source_write <= 1'b1;
      source_addr <= {restart_member, CFG_CTRL};
      source_wdata <= {29'd0, 1'b1, byte_swap[restart_clear_stream], stream_enable[restart_clear_stream]};
    end else begin
      source_write <= host_write;
      source_addr <= {stream[1:0], forward_offset | {4'd0, host_byte}};
      source_wdata <= stream_register == REG_CTRL ? {30'd0, host_wdata[1:0]} : host_wdata;
    end
    cfg_write <= source_write;
    cfg_addr <= source_addr;
    cfg_wdata <= source_wdata;
  end

  // answers, two stages back
  logic [3:0]      return_stage1_ack;
  logic [3:0][7:0] return_stage1_rdata;
  logic [3:0]      return_ack;
  logic [3:0][7:0] return_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_stage1_ack <= 4'd0;
      return_ack <= 4'd0;
    end else begin
      return_stage1_ack <= cfg_ack;
      return_ack <= return_stage1_ack;
    end
  end

  always_ff @(posedge clk) begin
    return_stage1_rdata <= cfg_rdata;
    return_rdata <= return_stage1_rdata;
  end

  // host access sequence
  // A forwarded access is answered a fixed six cycles after its slot: the source and port
  // registers, the group's two cycles and two stages back.
  logic [7:0] answer_byte;

  assign answer_byte = return_rdata[stream[3:2]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_state <= HOST_IDLE;
      host_byte <= 2'd0;
      host_wait <= 3'd0;
    end else begin
      case (host_state)
        HOST_IDLE: begin
          host_byte <= 2'd0;
          if (host_request) begin
            if (forward)
              host_state <= HOST_ISSUE;
            else
              host_state <= host_write ? HOST_DONE : HOST_REQUEST;
          end
        end
        HOST_REQUEST: begin
          if (read_granted)
            host_state <= HOST_READ;
        end
        HOST_READ: begin
          host_state <= HOST_DONE;
        end
        HOST_ISSUE: begin
          host_wait <= 3'd6;
          if (slot_host)
            host_state <= HOST_WAIT;
        end
        HOST_WAIT: begin
          host_wait <= host_wait - 3'd1;
          if (host_wait == 3'd1) begin
            if (host_write || (host_byte == forward_bytes)) begin
              host_state <= HOST_DONE;
            end else begin
              host_byte <= host_byte + 2'd1;
              host_state <= HOST_ISSUE;
            end
          end
        end
        default: host_state <= HOST_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (host_state == HOST_READ) begin
      host_rdata <= read_value;
    end else if ((host_state == HOST_WAIT) && (host_wait == 3'd1)) begin
      if (stream_space && (stream_register == REG_GSTATUS))
        host_rdata <= {22'd0, restart_pending[stream], fetch_error[stream], 4'd0, answer_byte[3:0]};
      else begin
        case (host_byte)
          2'd0: host_rdata[7:0] <= answer_byte;
          2'd1: host_rdata[15:8] <= answer_byte;
          2'd2: host_rdata[23:16] <= answer_byte;
          default: host_rdata[31:24] <= answer_byte;
        endcase
      end
    end
  end

  assign host_done = host_state == HOST_DONE;

  // the servo times its TRIM writes to the slot of their group
  trim_in_slot : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_pin_n !== 1'b1) trim_valid |-> (trim_group == bus_slot));

  // a forwarded access gets its answer in the cycle the sequence reads it
  answer_on_time : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_pin_n !== 1'b1) ((host_state == HOST_WAIT) && (host_wait == 3'd1)) |-> return_ack[stream[3:2]]);

endmodule
