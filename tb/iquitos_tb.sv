`timescale 1ns/1ps

module iquitos_tb;

  import iquitos_tb_pkg::*;

  localparam int GROUPS = 4;
  localparam real REG_PERIOD_NS = 10.0;
  localparam real REG_PHASE_NS = 3.3;
  localparam real CORE_RESET_NS = 40.0;
  localparam real REG_RESET_NS = 30.0;
  localparam int PARAM_DEPTH = 16;
  localparam int READ_DEPTH = 256;

  // outputs may keep old values for three edges after rst_n falls, and the core runs from cycle 4
  localparam int CORE_RESET_EDGES = 3;
  localparam int CORE_FIRST_RUN_CYCLE = 4;
  localparam int REG_RESET_EDGES = 1;
  localparam int CORE_RESET_ACK_EDGES = 3;
  localparam int SYNC_STAGES = 2;

  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] STATUS_ADDR = 12'h004;
  localparam logic [11:0] SWEEP_ADDR = 12'h01c;
  localparam logic [31:0] ID_VALUE = 32'h1c0c_0100;
  localparam int MIN_ACCEPTANCE_PCT = 95;
  localparam real CUT_BUDGET_NS = 2000000.0;

  real period_ns;

  logic         clk;
  logic         rst_n;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [39:0]  axi_araddr;
  logic [4:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [255:0] axi_rdata;
  logic [4:0]   axi_rid;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic [15:0]  vid_valid;
  logic [255:0] vid_data;
  logic [15:0]  vid_sol;
  logic [15:0]  vid_eol;
  logic [15:0]  vid_sof;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [3:0]   ecu_fsync;
  logic         test_mode;
  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  // cycle counting
  int  cycle;
  bit  running;
  int  next_cycle;
  int  case_cycle;
  bit  cutting;

  // case parameters
  logic [31:0] params [PARAM_DEPTH];
  int run_cycles;
  int traffic_cycle;

  // bench parts
  logic playback_enable;
  logic playback_done;
  logic driver_busy;
  int   bench_errors;
  int   memory_errors;
  int   driver_errors;
  int   transfers;
  int   bursts_accepted;
  int   beats_returned;
  int   beats_offered;
  int   fsync_errors [GROUPS];
  int   monitor_errors [STREAMS];
  int   monitor_lines [STREAMS];
  int   monitor_record_words [STREAMS];
  int   monitor_line_cycles [STREAMS];
  int   monitor_underrun_lines [STREAMS];
  int   monitor_measured_lines [STREAMS];
  int   monitor_latency_min [STREAMS];
  int   monitor_latency_max [STREAMS];

  iquitos_cri dut (.*);

  axi_read_memory u_memory (
    .clk,
    .cycle(next_cycle),
    .latency_min(int'(params[1])),
    .latency_max(int'(params[2])),
    .flags(params[3]),
    .seed(params[4]),
    .axi_arvalid,
    .axi_arready,
    .axi_araddr,
    .axi_arid,
    .axi_arlen,
    .axi_arsize,
    .axi_arburst,
    .axi_rvalid,
    .axi_rready,
    .axi_rdata,
    .axi_rid,
    .axi_rresp,
    .axi_rlast,
    .errors(memory_errors),
    .bursts_accepted,
    .beats_returned,
    .beats_offered
  );

  for (genvar g = 0; g < GROUPS; g++) begin : g_loop
    fsync_generator #(.LOOP(g)) u_fsync (
      .clk,
      .cycle(case_cycle),
      .fsync(ecu_fsync[g]),
      .errors(fsync_errors[g])
    );
  end

  register_driver u_register_driver (
    .reg_clk,
    .reg_rst_n,
    .rst_n,
    .cycle(next_cycle),
    .playback_enable,
    .playback_done,
    .busy(driver_busy),
    .reg_req,
    .reg_write,
    .reg_addr,
    .reg_wdata,
    .reg_ack,
    .reg_rdata,
    .errors(driver_errors),
    .transfers
  );

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    video_monitor #(.STREAM(s)) u_monitor (
      .clk,
      .cycle(case_cycle),
      .window_end(run_cycles),
      .vid_valid(vid_valid[s]),
      .vid_data(vid_data[16 * s +: 16]),
      .vid_sol(vid_sol[s]),
      .vid_eol(vid_eol[s]),
      .vid_sof(vid_sof[s]),
      .errors(monitor_errors[s]),
      .lines(monitor_lines[s]),
      .record_words(monitor_record_words[s]),
      .line_cycles(monitor_line_cycles[s]),
      .underrun_lines(monitor_underrun_lines[s]),
      .measured_lines(monitor_measured_lines[s]),
      .latency_min(monitor_latency_min[s]),
      .latency_max(monitor_latency_max[s])
    );
  end

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  real reg_phase_ns;

  initial begin
    if (!$value$plusargs("reg_phase_ns=%f", reg_phase_ns))
      reg_phase_ns = REG_PHASE_NS;
    reg_clk = 0;
    #(reg_phase_ns);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // Cycle X is the rising edge that the bench parts prepare at the falling edge before it,
  // so next_cycle is what they read. It is -1 while rst_n is low.
  initial begin
    cycle = -1;
    running = 0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= running ? cycle + 1 : 0;
      running <= 1;
    end else begin
      cycle <= -1;
      running <= 0;
    end
  end

  assign next_cycle = !rst_n ? -1 : running ? cycle + 1 : 0;

  // The frame syncs and the video of the case wait while transfers are cut, because the case
  // is played only after them.
  assign case_cycle = cutting ? -1 : next_cycle;

  realtime cycle_zero_time;

  always @(posedge clk)
    if (rst_n && !running)
      cycle_zero_time = $realtime;

  localparam int SHOWN_ERRORS = 8;

  int shown_errors = SHOWN_ERRORS;

  function automatic void fault(string text);
    if (bench_errors < shown_errors)
      $error("%s", text);
    else if (bench_errors == shown_errors)
      $error("further bench faults are counted, not shown");
    bench_errors++;
  endfunction

  // test_mode passes the reset pin straight through the synchronizer, so the core runs two
  // cycles earlier
  function automatic int first_run_cycle();
    return test_mode ? CORE_FIRST_RUN_CYCLE - SYNC_STAGES : CORE_FIRST_RUN_CYCLE;
  endfunction

  // ports held idle in reset
  int core_low_edges;
  int register_low_edges;
  int core_low_register_edges;
  logic ack_before;
  realtime ack_time;

  always @(posedge reg_ack)
    ack_time = $realtime;

  always @(negedge clk) begin
    if (!rst_n) begin
      core_low_edges++;
      if (core_low_edges > CORE_RESET_EDGES && {axi_arvalid, axi_rready, vid_valid} !== '0)
        fault($sformatf("core reset: arvalid %b rready %b vid_valid %h after the third edge",
                        axi_arvalid, axi_rready, vid_valid));
    end else begin
      core_low_edges = 0;
      if (next_cycle <= first_run_cycle() && {axi_arvalid, axi_rready} !== 2'b00)
        fault($sformatf("cycle %0d: arvalid %b rready %b before the core runs", next_cycle, axi_arvalid, axi_rready));
    end
  end

  always @(negedge reg_clk) begin
    if (!reg_rst_n) begin
      register_low_edges++;
      if (register_low_edges > REG_RESET_EDGES && reg_ack !== 1'b0)
        fault("reg_ack high in register reset");
    end else begin
      register_low_edges = 0;
    end
    if (!rst_n) begin
      core_low_register_edges++;
      if (core_low_register_edges > CORE_RESET_ACK_EDGES && reg_ack !== 1'b0 && ack_before === 1'b0)
        fault("reg_ack rose while the core is in reset");
    end else begin
      core_low_register_edges = 0;
    end
    ack_before = reg_ack;
  end

  // An acknowledge rises only for a transfer that the core and the register port took out of
  // reset. The core is in reset from the third clk edge after rst_n falls to cycle 4.
  bit checks_armed;

  always @(posedge reg_ack) begin
    if (checks_armed && !reg_rst_n)
      fault("reg_ack rose with reg_rst_n low");
    if (checks_armed && (rst_n ? cycle < first_run_cycle() : core_low_edges > CORE_RESET_EDGES))
      fault("reg_ack rose with the core in reset");
  end

  // resets
  task automatic core_reset();
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 0;
    #(CORE_RESET_NS);
    rst_n = 1;
  endtask

  task automatic register_reset();
    reg_rst_n = 0;
    #(REG_RESET_NS);
    reg_rst_n = 1;
  endtask

  // both resets together, each released on its own clock after at least its minimum time
  task automatic start_reset();
    rst_n = 0;
    reg_rst_n = 0;
    fork
      begin
        #(REG_RESET_NS);
        @(posedge reg_clk);
        #(REG_PERIOD_NS / 4.0);
        reg_rst_n = 1;
      end
      begin
        #(CORE_RESET_NS);
        @(posedge clk);
        #(period_ns / 4.0);
        rst_n = 1;
      end
    join
  endtask

  task automatic wait_cycle(int target);
    do
      @(negedge clk);
    while (next_cycle < target);
  endtask

  // stops the case's register list after the transfer in progress
  task automatic take_port();
    playback_enable = 0;
    @(negedge reg_clk);
    while (driver_busy)
      @(negedge reg_clk);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] value, string context_text);
    logic [31:0] data;
    bit completed;

    @(negedge reg_clk);
    u_register_driver.read(address, data, completed);
    if (!completed)
      fault($sformatf("%s: the read of register %h did not complete", context_text, address));
    else if (data !== value)
      fault($sformatf("%s: register %h reads %h, expected %h", context_text, address, data, value));
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] value);
    logic [31:0] data;
    bit completed;

    @(negedge reg_clk);
    u_register_driver.access(1, address, value, data, completed);
    if (!completed)
      fault($sformatf("write of %h to register %h did not complete", value, address));
  endtask

  // A write to FRAME_LEN[3] is cut by a reset in each reg_clk cycle of the transfer, for a core
  // reset, a register reset and both. The loop of ECU 3 is off, so the value has no effect.
  task automatic transfer_reset_sweep();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] previous;
    bit completed;
    realtime start;
    realtime reset_time;
    realtime write_ack_time;
    int length;
    string kind_name;

    previous = 32'h0000_5a5a;
    write_register(SWEEP_ADDR, previous);
    @(negedge reg_clk);
    start = $realtime;
    u_register_driver.access(1, SWEEP_ADDR, previous, data, completed);
    length = int'(($realtime - start) / REG_PERIOD_NS);
    $display("register write takes %0d reg_clk cycles", length);

    for (int kind = 0; kind < 3; kind++) begin
      kind_name = kind == 0 ? "core reset" : kind == 1 ? "register reset" : "both resets";
      for (int offset = 1; offset <= length + 1; offset++) begin
        value = {8'h5a, 8'(kind), 16'(offset)};
        ack_time = 0;
        @(negedge reg_clk);
        fork
          u_register_driver.access(1, SWEEP_ADDR, value, data, completed);
          begin
            repeat (offset)
              @(posedge reg_clk);
            #(REG_PERIOD_NS / 4.0);
            reset_time = $realtime;
            case (kind)
              0: begin
                rst_n = 0;
                #(CORE_RESET_NS);
                rst_n = 1;
              end
              1: register_reset();
              default: begin
                rst_n = 0;
                register_reset();
                #(CORE_RESET_NS - REG_RESET_NS);
                rst_n = 1;
              end
            endcase
          end
        join
        write_ack_time = ack_time;

        // access in the first reg_clk cycle after the reset ends
        @(negedge reg_clk);
        u_register_driver.read(SWEEP_ADDR, data, completed);
        if (!completed) begin
          fault($sformatf("%s in transfer cycle %0d: read after the reset did not complete", kind_name, offset));
        end else if (kind == 0 && write_ack_time > 0 && write_ack_time < reset_time && data !== 0) begin
          fault($sformatf("%s in transfer cycle %0d: reads %h, expected 0 after a write acknowledged before the reset",
                          kind_name, offset, data));
        end else if (kind == 0 && write_ack_time > reset_time + CORE_RESET_NS && data !== value) begin
          fault($sformatf("%s in transfer cycle %0d: reads %h, expected %h from the write completed after the reset",
                          kind_name, offset, data, value));
        end else if (kind == 0 && data !== 0 && data !== value) begin
          fault($sformatf("%s in transfer cycle %0d: reads %h, expected 0 or %h", kind_name, offset, data, value));
        end else if (kind == 1 && data !== previous && data !== value) begin
          fault($sformatf("%s in transfer cycle %0d: reads %h, expected %h or %h", kind_name, offset, data, previous, value));
        end else if (kind == 2 && data !== 0) begin
          fault($sformatf("%s in transfer cycle %0d: reads %h, expected the reset value 0", kind_name, offset, data));
        end

        // the host repeats the write
        write_register(SWEEP_ADDR, value);
        expect_register(SWEEP_ADDR, value, $sformatf("%s in transfer cycle %0d, repeated write", kind_name, offset));
        previous = value;
      end
    end
    expect_register(ID_ADDR, ID_VALUE, "after the reset sweep");
  endtask

  // Register transfers cut by resets
  // A read or a write of a top register (FRAME_LEN[3]) or of a register forwarded to group 3
  // (FILL of stream 15) is cut by a core reset, a register reset or both. The loop of ECU 3
  // and stream 15 are off, so the values have no effect.
  localparam logic [11:0] BLANK_ADDR = 12'h02c;
  localparam logic [11:0] FILL_ADDR = 12'h4f0;
  localparam int ACCESS_KINDS = 4;
  localparam int CORE_CUT = 0;
  localparam int REGISTER_CUT = 1;
  localparam int BOTH_CUT = 2;
  localparam int SKEW_OFFSETS = 3;
  localparam int SKEW_STEP_NS = 2;
  localparam int RANDOM_CUTS = 400;
  localparam int REPLAY_CYCLE = 21;
  localparam real REPLAY_SKEW_NS = 36.0;

  logic [31:0] known_frame;
  logic [31:0] known_blank;
  logic [31:0] known_fill;
  int value_serial;
  realtime transfer_ns [ACCESS_KINDS];
  realtime core_fall_time;
  realtime core_rise_time;
  realtime cut_end_time;
  int cuts;
  int cuts_before;
  int cuts_after;
  int cuts_dropped;
  int skew_step_ns;
  int skew_offsets;

  // Values are never 0 and never the ID, so that a stale answer cannot pass for a right one.
  function automatic logic [31:0] fresh_value();
    value_serial++;
    return 32'h0a00_0000 | 32'(value_serial);
  endfunction

  function automatic logic [11:0] access_address(int access);
    return access < 2 ? SWEEP_ADDR : FILL_ADDR;
  endfunction

  function automatic string access_name(int access);
    string names [ACCESS_KINDS] = '{"top read", "top write", "group read", "group write"};
    return names[access];
  endfunction

  function automatic logic [31:0] known_value(logic [11:0] address);
    if (address == ID_ADDR)
      return ID_VALUE;
    return address == SWEEP_ADDR ? known_frame : address == FILL_ADDR ? known_fill : known_blank;
  endfunction

  task automatic set_known(logic [11:0] address, logic [31:0] value);
    if (address == SWEEP_ADDR)
      known_frame = value;
    else if (address == FILL_ADDR)
      known_fill = value;
    else
      known_blank = value;
  endtask

  task automatic forget_on_core_reset();
    known_frame = 0;
    known_blank = 0;
    known_fill = 0;
  endtask

  // skew above 0 lowers rst_n first, below 0 reg_rst_n first
  task automatic cut_reset(int kind, realtime skew);
    core_fall_time = 0;
    core_rise_time = 0;
    case (kind)
      CORE_CUT: begin
        rst_n = 0;
        core_fall_time = $realtime;
        #(CORE_RESET_NS);
        rst_n = 1;
        core_rise_time = $realtime;
      end
      REGISTER_CUT: register_reset();
      default: begin
        fork
          begin
            if (skew > 0)
              #(skew);
            register_reset();
          end
          begin
            if (skew < 0)
              #(-skew);
            rst_n = 0;
            core_fall_time = $realtime;
            #(CORE_RESET_NS);
            rst_n = 1;
            core_rise_time = $realtime;
          end
        join
      end
    endcase
    cut_end_time = $realtime;
  endtask

  task automatic access_now(logic write, logic [11:0] address, logic [31:0] value, string context_text);
    logic [31:0] data;
    bit completed;

    u_register_driver.access(write, address, value, data, completed);
    if (!completed && write)
      fault($sformatf("%s: the write of register %h did not complete", context_text, address));
    else if (!completed)
      fault($sformatf("%s: the read of register %h did not complete", context_text, address));
    else if (write)
      set_known(address, value);
    else if (data !== known_value(address))
      fault($sformatf("%s: register %h reads %h, expected %h", context_text, address, data, known_value(address)));
  endtask

  task automatic measure_transfers();
    for (int access = 0; access < ACCESS_KINDS; access++) begin
      realtime start;
      @(negedge reg_clk);
      start = $realtime;
      access_now(access % 2, access_address(access), fresh_value(), "uncut transfer");
      transfer_ns[access] = $realtime - start;
      $display("%s takes %0.1f ns from reg_req to reg_ack low", access_name(access), transfer_ns[access]);
    end
  endtask

  // One transfer cut by a reset that falls phase_ns after the clk edge offset cycles after
  // reg_req rises, then a read of BLANK[3] in the first reg_clk cycle after the last reset pin
  // rises, then the outcome of the cut transfer.
  task automatic cut_transfer(int kind, int access, int offset, realtime phase_ns, realtime skew);
    logic [11:0] address;
    logic write;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] answer;
    logic [31:0] expected;
    bit cut_completed;
    realtime cut_ack;
    realtime access_end;
    bit after_reset;
    bit either;
    string text;
    string when;

    address = access_address(access);
    write = access % 2;
    text = $sformatf("%s in cycle %0d + %0.3f ns of a %s", kind == CORE_CUT ? "core reset" : kind == REGISTER_CUT ?
                     "register reset" : $sformatf("both resets (skew %0.3f ns)", skew), offset, phase_ns, access_name(access));
    cuts++;

    // set-up, ending on a read of ID so that a stale answer shows
    @(negedge reg_clk);
    old_value = fresh_value();
    access_now(1, address, old_value, {text, ", set-up"});
    access_now(1, BLANK_ADDR, fresh_value(), {text, ", set-up"});
    access_now(0, ID_ADDR, '0, {text, ", set-up"});
    new_value = fresh_value();

    // cut
    ack_time = 0;
    fork
      begin
        u_register_driver.access(write, address, new_value, answer, cut_completed);
        access_end = $realtime;
      end
      begin
        @(posedge clk);
        #(real'(offset) * period_ns + phase_ns);
        cut_reset(kind, skew);
      end
    join
    cut_ack = cut_completed ? ack_time : 0;
    if (kind == CORE_CUT && !cut_completed)
      fault($sformatf("%s: the transfer was not acknowledged, though the register port was not reset", text));
    if (!cut_completed)
      cuts_dropped++;
    else if (cut_ack > cut_end_time)
      cuts_after++;
    else
      cuts_before++;

    // An acknowledge after rst_n rose is of an access performed after the core reset, and any
    // other of one performed before it.
    after_reset = kind != REGISTER_CUT && cut_completed && cut_ack > core_rise_time;
    if (kind != REGISTER_CUT)
      forget_on_core_reset();

    // access in the first cycle after the reset ends
    if (access_end < cut_end_time)
      @(negedge reg_clk);
    access_now(0, BLANK_ADDR, '0, {text, ", first access after the reset"});

    // outcome of the cut transfer
    if (!write && cut_completed) begin
      when = after_reset ? "after" : "before";
      expected = after_reset ? 32'd0 : old_value;
      if (answer !== expected)
        fault($sformatf("%s: answered %h, expected %h from the %s performed %s the reset", text, answer, expected,
                        access_name(access), when));
    end
    if (write) begin
      either = kind == REGISTER_CUT && !cut_completed;
      expected = kind == REGISTER_CUT || after_reset ? new_value : 32'd0;
      @(negedge reg_clk);
      u_register_driver.read(address, answer, cut_completed);
      if (!cut_completed)
        fault($sformatf("%s: the read of the written register did not complete", text));
      else if (either && answer !== old_value && answer !== new_value)
        fault($sformatf("%s: register %h reads %h, expected %h or %h", text, address, answer, old_value, new_value));
      else if (!either && answer !== expected)
        fault($sformatf("%s: register %h reads %h, expected %h", text, address, answer, expected));
      set_known(address, answer);
    end

    // the host repeats the transfer
    @(negedge reg_clk);
    if (write) begin
      access_now(1, address, new_value, {text, ", repeated write"});
      @(negedge reg_clk);
    end
    access_now(0, address, '0, {text, ", repeated read"});
  endtask

  task automatic report_cuts();
    $display("%0d transfers cut: %0d acknowledged before the reset ended, %0d after it, %0d not acknowledged",
             cuts, cuts_before, cuts_after, cuts_dropped);
  endtask

  task automatic cut_every_cycle(int kind);
    measure_transfers();
    for (int access = 0; access < ACCESS_KINDS; access++)
      for (int offset = 0; offset <= int'(transfer_ns[access] / period_ns) + 2; offset++)
        cut_transfer(kind, access, offset, period_ns / 4.0, 0);
    report_cuts();
  endtask

  // Both resets with every overlap from 1 ns up, in steps of 2 ns, at a quarter, a half and
  // three quarters of each transfer
  task automatic cut_with_skew();
    int cycles;

    measure_transfers();
    for (int access = 0; access < ACCESS_KINDS; access++) begin
      cycles = int'(transfer_ns[access] / period_ns);
      for (int step = 1; step <= skew_offsets; step++)
        for (int skew = 1 - int'(REG_RESET_NS); skew < int'(CORE_RESET_NS); skew += skew_step_ns)
          cut_transfer(BOTH_CUT, access, step * cycles / (skew_offsets + 1), period_ns / 4.0, real'(skew));
    end
    report_cuts();
  endtask

  // The order of events in the counterexample of top mutant 14 (run M5), at the specified
  // clocks. The core reset falls after the port has taken the request and before the request
  // level rises, and the register reset falls 4 ns before the core reset ends, each at its
  // minimum length. The port then drops the request level between the rise of rst_n and the
  // core's first cycle. The host raises a new read once both have ended. The trace ran reg_clk
  // at about 8.3 clk cycles, so its cycle numbers do not carry over.
  task automatic cut_replay();
    measure_transfers();
    for (int access = 0; access < ACCESS_KINDS; access++)
      for (int phase = 1; phase < 4; phase++)
        cut_transfer(BOTH_CUT, access, REPLAY_CYCLE, period_ns * real'(phase) / 4.0, REPLAY_SKEW_NS);
    report_cuts();
  endtask

  // random kinds, transfers, cycles, clk phases and skews
  task automatic cut_at_random(int count);
    int kind;
    int access;
    realtime skew;

    measure_transfers();
    for (int index = 0; index < count; index++) begin
      kind = $urandom_range(BOTH_CUT, CORE_CUT);
      access = $urandom_range(ACCESS_KINDS - 1, 0);
      skew = 0;
      if (kind == BOTH_CUT)
        skew = real'($urandom_range(int'(CORE_RESET_NS + REG_RESET_NS) * 1000 - 2)) / 1000.0 - REG_RESET_NS + 1.0;
      cut_transfer(kind, access, $urandom_range(int'(transfer_ns[access] / period_ns) + 2, 0),
                   period_ns * real'($urandom_range(999, 1)) / 1000.0, skew);
    end
    report_cuts();
  endtask

  // A read of ID is cut by a register reset in its second reg_clk cycle while video plays.
  task automatic register_reset_in_traffic();
    logic [31:0] data;
    bit completed;

    take_port();
    fork
      u_register_driver.read(ID_ADDR, data, completed);
      begin
        repeat (2)
          @(posedge reg_clk);
        #(REG_PERIOD_NS / 4.0);
        register_reset();
      end
    join
    if (completed && data !== ID_VALUE)
      fault($sformatf("ID read cut by the register reset returns %h", data));
    expect_register(ID_ADDR, ID_VALUE, "first access after the register reset");
    playback_enable = 1;
  endtask

  // The core is reset while video plays, and the case then runs again from cycle 0.
  task automatic core_reset_in_traffic();
    take_port();
    core_reset();
    expect_register(STATUS_ADDR, 32'h1, "first access after the core reset");
    expect_register(SWEEP_ADDR, 32'h0, "after the core reset");
    playback_enable = 1;
  endtask

  // In test mode the core must leave reset straight from the pin, which shows as axi_rready
  // high in a cycle where the synchronized reset still holds it low. The clock gates are all
  // open in test mode, so the case itself is played after a functional reset.
  task automatic check_bypass_release(string reset_name);
    wait_cycle(CORE_FIRST_RUN_CYCLE);
    if (axi_rready !== 1'b1)
      fault($sformatf("test mode, %s: axi_rready %b in cycle %0d, the reset is not taken from the pin",
                      reset_name, axi_rready, CORE_FIRST_RUN_CYCLE));
    repeat (20)
      @(negedge clk);
    if (axi_rready !== 1'b1)
      fault($sformatf("test mode, %s: axi_rready low after the reset ended", reset_name));
  endtask

  task automatic reset_bypass();
    test_mode = 1;
    scan_en = 0;
    start_reset();
    check_bypass_release("both resets");
    core_reset();
    check_bypass_release("core reset");
    rst_n = 0;
    reg_rst_n = 0;
    test_mode = 0;
  endtask

  task automatic check_counters();
    logic [95:0] expected [STREAMS];
    logic [31:0] data;
    bit completed;
    string names [3] = '{"UNDERRUNS", "DROPS", "LATES"};

    for (int s = 0; s < STREAMS; s++)
      expected[s] = '0;
    if (!case_file_exists("counters.hex")) begin
      fault($sformatf("case file %s is missing", case_file("counters.hex")));
      return;
    end
    $readmemh(case_file("counters.hex"), expected);
    for (int s = 0; s < STREAMS; s++)
      for (int k = 0; k < 3; k++) begin
        @(negedge reg_clk);
        u_register_driver.read(12'h500 + 12'(16 * s + 4 * k), data, completed);
        if (!completed)
          fault($sformatf("stream %0d %s: the read did not complete", s, names[k]));
        else if (data !== expected[s][95 - 32 * k -: 32])
          fault($sformatf("stream %0d %s reads %0d, expected %0d", s, names[k], data, expected[s][95 - 32 * k -: 32]));
      end
  endtask

  // optional end-of-run register reads: address, mask and value
  task automatic check_reads();
    logic [95:0] reads [READ_DEPTH + 1];
    logic [31:0] data;
    bit completed;

    if (!case_file_exists("reads.hex"))
      return;
    for (int index = 0; index <= READ_DEPTH; index++)
      reads[index] = '1;
    $readmemh(case_file("reads.hex"), reads);
    reads[READ_DEPTH] = '1;
    for (int index = 0; reads[index] != '1; index++) begin
      @(negedge reg_clk);
      u_register_driver.read(reads[index][75:64], data, completed);
      if (!completed)
        fault($sformatf("the read of register %h did not complete", reads[index][75:64]));
      else if ((data & reads[index][63:32]) !== (reads[index][31:0] & reads[index][63:32]))
        fault($sformatf("register %h reads %h, expected %h under mask %h", reads[index][75:64], data,
                        reads[index][31:0], reads[index][63:32]));
    end
  endtask

  // figures and verdict
  task automatic finish_run(string test_name);
    int errors;
    int lines;
    int underruns;
    int measured;
    int latency_min;
    int latency_max;
    int worst_stream;
    longint worst_rate;
    longint rate;
    longint acceptance;
    int first_word;
    int last_word;

    errors = bench_errors + memory_errors + driver_errors;
    for (int g = 0; g < GROUPS; g++)
      errors += fsync_errors[g];
    lines = 0;
    underruns = 0;
    measured = 0;
    latency_min = 0;
    latency_max = 0;
    worst_stream = -1;
    worst_rate = 0;
    acceptance = 0;
    first_word = -1;
    last_word = -1;
    for (int s = 0; s < STREAMS; s++) begin
      for (int index = stream_first[s]; index < stream_end[s]; index++) begin
        if (expected_cycle(expected_words[index]) >= run_cycles)
          break;
        if (first_word < 0 || expected_cycle(expected_words[index]) < first_word)
          first_word = expected_cycle(expected_words[index]);
        if (expected_cycle(expected_words[index]) > last_word)
          last_word = expected_cycle(expected_words[index]);
      end
      errors += monitor_errors[s];
      lines += monitor_lines[s];
      underruns += monitor_underrun_lines[s];
      if (monitor_line_cycles[s] > 0) begin
        rate = longint'(monitor_record_words[s]) * 100 / longint'(monitor_line_cycles[s]);
        if (worst_stream < 0 || rate < worst_rate) begin
          worst_stream = s;
          worst_rate = rate;
        end
      end
      if (monitor_measured_lines[s] > 0) begin
        if (measured == 0 || monitor_latency_min[s] < latency_min)
          latency_min = monitor_latency_min[s];
        if (measured == 0 || monitor_latency_max[s] > latency_max)
          latency_max = monitor_latency_max[s];
        measured += monitor_measured_lines[s];
      end
      if (monitor_errors[s] > 0)
        $display("stream %0d: %0d mismatches", s, monitor_errors[s]);
    end

    $display("video: %0d lines, %0d with fill or wrong words; memory: %0d bursts, %0d beats; register port: %0d transfers",
             lines, underruns, bursts_accepted, beats_returned, transfers);
    if (beats_offered > 0) begin
      acceptance = longint'(beats_returned) * 100 / longint'(beats_offered);
      $display("FIGURE axi_beat_acceptance_pct %0d", acceptance);
    end
    if (worst_stream >= 0) begin
      $display("FIGURE line_rate_pct %0d", worst_rate);
      $display("FIGURE underrun_lines %0d", underruns);
    end
    if (first_word >= 0) begin
      $display("FIGURE video_start_ns %0d", longint'(cycle_zero_time + real'(first_word) * period_ns));
      $display("FIGURE video_end_ns %0d", longint'(cycle_zero_time + real'(last_word) * period_ns));
    end
    if (measured > 0) begin
      $display("FIGURE release_latency_cycles %0d", latency_max);
      $display("FIGURE release_latency_spread_cycles %0d", latency_max - latency_min);
    end
    if (test_name == "workload" && measured == 0) begin
      $error("workload: no line carried a record word, so no figure was measured");
      errors++;
    end
    if (test_name == "workload" && (beats_offered == 0 || acceptance < MIN_ACCEPTANCE_PCT)) begin
      $error("workload: axi_rready took %0d%% of the offered beats, below %0d%%", acceptance, MIN_ACCEPTANCE_PCT);
      errors++;
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic int middle_of_traffic();
    for (int s = 0; s < STREAMS; s++)
      if (stream_end[s] > stream_first[s])
        return expected_cycle(expected_words[(stream_first[s] + stream_end[s]) / 2]);
    return run_cycles / 2;
  endfunction

  string test;
  int seed;

  initial begin
    rst_n = 0;
    reg_rst_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    reg_req = 0;
    playback_enable = 0;
    bench_errors = 0;
    void'($value$plusargs("shown_errors=%d", shown_errors));
    checks_armed = 0;
    cutting = 0;
    cuts = 0;
    cuts_before = 0;
    cuts_after = 0;
    cuts_dropped = 0;
    if (!$value$plusargs("skew_step_ns=%d", skew_step_ns))
      skew_step_ns = SKEW_STEP_NS;
    if (!$value$plusargs("skew_offsets=%d", skew_offsets))
      skew_offsets = SKEW_OFFSETS;
    value_serial = 0;
    forget_on_core_reset();
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    // a reset pin that is low from time 0 has no falling edge, so the synchronizer clears at
    // the first rising edge instead, one edge later than after a falling edge
    core_low_edges = -1;
    register_low_edges = 0;
    core_low_register_edges = 0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";

    for (int index = 0; index < PARAM_DEPTH; index++)
      params[index] = '1;
    if (case_file_exists("params.hex")) begin
      $readmemh(case_file("params.hex"), params);
    end else begin
      fault($sformatf("case file %s is missing", case_file("params.hex")));
    end
    for (int index = 0; index < PARAM_DEPTH; index++)
      if (params[index] == '1)
        params[index] = 0;
    run_cycles = int'(params[0]);
    bench_errors += load_expected();
    traffic_cycle = params[5] != 0 ? int'(params[5]) : middle_of_traffic();
    $display("test %s, case %s: %0d cycles", test, case_name(), run_cycles);

    if (test == "bypass")
      reset_bypass();
    start_reset();
    checks_armed = 1;
    if (test == "reset_both") begin
      transfer_reset_sweep();
      start_reset();
    end else if (test.substr(0, 3) == "cut_") begin
      cutting = 1;
      if (test == "cut_core")
        cut_every_cycle(CORE_CUT);
      else if (test == "cut_reg")
        cut_every_cycle(REGISTER_CUT);
      else if (test == "cut_both")
        cut_every_cycle(BOTH_CUT);
      else if (test == "cut_skew")
        cut_with_skew();
      else if (test == "cut_random")
        cut_at_random(RANDOM_CUTS);
      else if (test == "cut_replay")
        cut_replay();
      else
        fault($sformatf("unknown test %s", test));
      start_reset();
      cutting = 0;
    end
    playback_enable = 1;

    if (test == "reset_core") begin
      wait_cycle(traffic_cycle);
      $display("core reset in cycle %0d", traffic_cycle);
      core_reset_in_traffic();
    end else if (test == "reset_reg") begin
      wait_cycle(traffic_cycle);
      $display("register reset in cycle %0d", traffic_cycle);
      register_reset_in_traffic();
    end

    wait_cycle(run_cycles);
    if (!playback_done)
      fault($sformatf("the case register writes were not all made by cycle %0d", run_cycles));
    take_port();
    check_counters();
    u_register_driver.check_readback();
    check_reads();
    finish_run(test);
  end

  // watchdog
  real cut_budget_ns;

  initial begin
    #1;
    if (!$value$plusargs("cut_budget_ns=%f", cut_budget_ns))
      cut_budget_ns = CUT_BUDGET_NS;
    #((2.0 * real'(run_cycles) + 200000.0) * period_ns + (test.substr(0, 3) == "cut_" ? cut_budget_ns : 0.0));
    $error("watchdog: the run did not end");
    bench_errors++;
    finish_run(test);
  end

endmodule
