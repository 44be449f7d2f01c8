`timescale 1ns/1ps

module stream_group_tb;

  import iquitos_tb_pkg::*;

  localparam int STIM_DEPTH = 262144;
  localparam int MASK_DEPTH = 1024;
  localparam int GROUP_STREAMS = 4;
  localparam int SEGMENT_CREDITS = 16;
  localparam int START_CREDITS = 128;
  localparam int RESET_CYCLES = 4;

  localparam logic [7:0] OP_DIST = 8'd1;
  localparam logic [7:0] OP_WRITE = 8'd2;
  localparam logic [7:0] OP_READ = 8'd3;
  localparam logic [7:0] OP_STROBE = 8'd4;
  localparam logic [7:0] OP_RESET = 8'd5;
  localparam logic [7:0] OP_CREDITS = 8'd6;
  localparam logic [7:0] OP_END = 8'd7;

  logic        clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic        dist_valid;
  logic        dist_kind;
  logic [1:0]  dist_stream;
  logic        dist_error;
  logic [63:0] dist_data;
  logic        cred_valid;
  logic        cred_kind;
  logic [1:0]  cred_stream;
  logic        cfg_select;
  logic        cfg_write;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [7:0]  cfg_rdata;
  logic        servo_frame;
  logic [3:0]  vid_valid;
  logic [63:0] vid_data;
  logic [3:0]  vid_sol;
  logic [3:0]  vid_eol;
  logic [3:0]  vid_sof;

  stream_group dut (.*);

  // case files
  logic [127:0] stim [STIM_DEPTH];
  logic [71:0]  masks [MASK_DEPTH];
  logic [71:0]  splits [MASK_DEPTH];
  int stim_index;

  // the next rising clk edge, counted from the first one that samples rst_n high
  int cycle;
  int errors;
  int shown_errors;
  int reset_until;
  int reset_start;
  bit finished;
  int end_cycle;

  // settings bus answers due, by cycle
  bit ack_due [int];
  bit read_due [int];
  logic [7:0] read_value [int];
  int reads_checked;

  // credits held by the bench, as the top counts them
  int segment_credits [GROUP_STREAMS];
  int start_credits [GROUP_STREAMS];
  int line_burst_words;
  int start_burst_words;
  int credits_returned;

  // video
  int expect_index [GROUP_STREAMS];
  int words_checked;
  int lines_seen [GROUP_STREAMS];
  int split_fill [GROUP_STREAMS];
  int video_log;

  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = !clk;
  end

  function automatic void fail(string text);
    if (errors < shown_errors)
      $error("cycle %0d: %s", cycle, text);
    else if (errors == shown_errors)
      $error("further faults are counted, not shown");
    errors++;
  endfunction

  function automatic bit masked(int stream, int at);
    for (int i = 0; i < MASK_DEPTH && masks[i] !== '1; i++)
      if (int'(masks[i][71:64]) == stream && at >= int'(masks[i][63:32]) && at < int'(masks[i][31:0]))
        return 1;
    return 0;
  endfunction

  function automatic int split_window(int stream, int at);
    for (int i = 0; i < MASK_DEPTH && splits[i] !== '1; i++)
      if (int'(splits[i][71:64]) == stream && at >= int'(splits[i][63:32]) && at < int'(splits[i][31:0]))
        return i;
    return -1;
  endfunction

  function automatic void restore_credits();
    for (int s = 0; s < GROUP_STREAMS; s++) begin
      segment_credits[s] = SEGMENT_CREDITS;
      start_credits[s] = START_CREDITS;
    end
    line_burst_words = 0;
    start_burst_words = 0;
  endfunction

  // outputs of this cycle
  function automatic void check_video();
    logic [79:0] word;
    bit expected;
    int window;

    for (int s = 0; s < GROUP_STREAMS; s++) begin
      while (expect_index[s] < stream_end[s] && expected_cycle(expected_words[expect_index[s]]) < cycle)
        expect_index[s]++;
      expected = expect_index[s] < stream_end[s] && expected_cycle(expected_words[expect_index[s]]) == cycle;
      word = expected ? expected_words[expect_index[s]] : EXPECT_END;
      if (expected)
        expect_index[s]++;

      if (vid_valid[s] !== 1'b1 && {vid_sol[s], vid_eol[s], vid_sof[s]} !== 3'b000)
        fail($sformatf("stream %0d flags without vid_valid", s));
      if (vid_valid[s] === 1'b1 && vid_sol[s] === 1'b1)
        lines_seen[s]++;
      if (video_log != 0 && vid_valid[s] !== 1'b0)
        $fdisplay(video_log, "%0d %0d %b %b %b %h", cycle, s, vid_sof[s], vid_sol[s], vid_eol[s],
                  vid_data[16 * s +: 16]);
      if (masked(s, cycle))
        continue;
      if (expected) begin
        if (vid_valid[s] !== 1'b1)
          fail($sformatf("stream %0d: no word, expected %h", s, word[15:0]));
        else if (!expected_data(word, vid_data[16 * s +: 16])
                 || {vid_sof[s], vid_sol[s], vid_eol[s]} !== word[55:53])
          fail($sformatf("stream %0d: word %h flags %b, expected %h%s flags %b", s,
                         vid_data[16 * s +: 16], {vid_sof[s], vid_sol[s], vid_eol[s]}, word[15:0],
                         word[51] ? $sformatf(" or fill %h", word[79:64]) : "", word[55:53]));
        else begin
          words_checked++;

          // a flush window sends record words up to some cycle and fill after it
          window = split_window(s, cycle);
          if (window >= 0 && word[51] && word[15:0] !== word[79:64]) begin
            if (vid_data[16 * s +: 16] === word[79:64])
              split_fill[s] = window;
            else if (split_fill[s] == window)
              fail($sformatf("stream %0d: record word %h after fill in the flush window from cycle %0d",
                             s, word[15:0], int'(splits[window][63:32])));
          end
        end
      end else if (vid_valid[s] !== 1'b0) begin
        fail($sformatf("stream %0d: word %h, expected none", s, vid_data[16 * s +: 16]));
      end
    end
  endfunction

  function automatic void check_ports();
    bit in_reset;

    // ports idle after an edge that samples rst_n low
    in_reset = cycle > reset_start && cycle <= reset_until;
    if (in_reset && (vid_valid !== 4'd0 || cred_valid !== 1'b0 || cfg_ack !== 1'b0))
      fail($sformatf("outputs active in reset: vid_valid %b cred_valid %b cfg_ack %b",
                     vid_valid, cred_valid, cfg_ack));

    // settings bus answers exactly two cycles after the select
    if (cfg_ack !== (ack_due.exists(cycle) ? 1'b1 : 1'b0))
      fail($sformatf("cfg_ack %b, expected %0d", cfg_ack, ack_due.exists(cycle)));
    if (read_due.exists(cycle)) begin
      if (cfg_rdata !== read_value[cycle])
        fail($sformatf("cfg_rdata %h, expected %h", cfg_rdata, read_value[cycle]));
      reads_checked++;
      read_due.delete(cycle);
      read_value.delete(cycle);
    end
    if (ack_due.exists(cycle))
      ack_due.delete(cycle);

    // credits never exceed the top's starting counts
    if (cred_valid === 1'b1 && !in_reset) begin
      credits_returned++;
      if (cred_kind === 1'b0) begin
        segment_credits[cred_stream]++;
        if (segment_credits[cred_stream] > SEGMENT_CREDITS)
          fail($sformatf("stream %0d returns more than %0d segment credits", cred_stream, SEGMENT_CREDITS));
      end else begin
        start_credits[cred_stream]++;
        if (start_credits[cred_stream] > START_CREDITS)
          fail($sformatf("stream %0d returns more than %0d start-time credits", cred_stream, START_CREDITS));
      end
    end
  endfunction

  // inputs of this cycle
  function automatic void apply(logic [127:0] event_line);
    logic [7:0] op;
    logic [7:0] flags;
    logic [1:0] stream;

    op = event_line[95:88];
    flags = event_line[87:80];
    stream = event_line[79:78];
    case (op)
      OP_DIST: begin
        if (dist_valid)
          fail("two dist words in one cycle");
        dist_valid = 1'b1;
        dist_kind = flags[0];
        dist_error = flags[1];
        dist_stream = stream;
        dist_data = event_line[63:0];
        if (flags[0] == 1'b0) begin
          if (line_burst_words == 0) begin
            segment_credits[stream]--;
            if (segment_credits[stream] < 0)
              fail($sformatf("case sends a line burst of stream %0d without a credit", stream));
          end
          line_burst_words = (line_burst_words + 1) % 64;
        end else begin
          if (start_burst_words == 0) begin
            start_credits[stream] -= 32;
            if (start_credits[stream] < 0)
              fail($sformatf("case sends a start-time burst of stream %0d without credits", stream));
          end
          start_burst_words = (start_burst_words + 1) % 32;
        end
      end
      OP_WRITE, OP_READ: begin
        cfg_select = 1'b1;
        cfg_write = op == OP_WRITE;
        cfg_addr = event_line[71:64];
        cfg_wdata = op == OP_WRITE ? event_line[31:0] : $urandom;
        ack_due[cycle + 2] = 1'b1;
        if (op == OP_READ) begin
          read_due[cycle + 2] = 1'b1;
          read_value[cycle + 2] = event_line[7:0];
        end
      end
      OP_STROBE: servo_frame = 1'b1;
      OP_RESET: begin
        reset_start = cycle;
        reset_until = cycle + int'(event_line[31:0]);
        foreach (ack_due[due])
          if (due > cycle)
            ack_due.delete(due);
        foreach (read_due[due])
          if (due > cycle)
            read_due.delete(due);
        restore_credits();
      end
      OP_CREDITS: begin
        for (int s = 0; s < GROUP_STREAMS; s++)
          if (segment_credits[s] != SEGMENT_CREDITS || start_credits[s] != START_CREDITS)
            fail($sformatf("stream %0d holds %0d segment and %0d start-time credits, expected %0d and %0d",
                           s, segment_credits[s], start_credits[s], SEGMENT_CREDITS, START_CREDITS));
      end
      OP_END: begin
        finished = 1;
        end_cycle = cycle;
      end
      default: fail($sformatf("unknown event %h", event_line));
    endcase
  endfunction

  always @(negedge clk) begin
    if (cycle >= 0) begin
      check_video();
      check_ports();
    end

    dist_valid = 1'b0;
    dist_kind = 1'b0;
    dist_stream = 2'($urandom);
    dist_error = 1'b0;
    dist_data = {$urandom, $urandom};
    cfg_select = 1'b0;
    cfg_write = 1'($urandom);
    cfg_addr = 8'($urandom);
    cfg_wdata = $urandom;
    servo_frame = 1'b0;
    while (stim[stim_index] !== '1 && int'(stim[stim_index][127:96]) == cycle) begin
      apply(stim[stim_index]);
      stim_index++;
    end
    if (stim[stim_index] !== '1 && int'(stim[stim_index][127:96]) < cycle) begin
      fail("stim.hex is not sorted by cycle");
      stim_index++;
    end
    rst_n = !(cycle < 0 || (cycle >= reset_start && cycle < reset_until));
    cycle++;
  end

  initial begin
    string name;

    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'd0;
    rst_n = 1'b0;
    dist_valid = 1'b0;
    cfg_select = 1'b0;
    servo_frame = 1'b0;
    errors = 0;
    if (!$value$plusargs("shown_errors=%d", shown_errors))
      shown_errors = 8;
    video_log = 0;
    if ($value$plusargs("video_log=%s", name)) begin
      video_log = $fopen(name, "w");
      if (video_log == 0)
        fail($sformatf("cannot write the video log %s", name));
    end
    finished = 0;
    cycle = -RESET_CYCLES - 1;
    stim_index = 0;
    reset_start = -1000;
    reset_until = -1000;
    reads_checked = 0;
    words_checked = 0;
    credits_returned = 0;
    restore_credits();
    for (int s = 0; s < GROUP_STREAMS; s++) begin
      expect_index[s] = 0;
      lines_seen[s] = 0;
      split_fill[s] = -1;
    end
    for (int i = 0; i < STIM_DEPTH; i++)
      stim[i] = '1;
    for (int i = 0; i < MASK_DEPTH; i++) begin
      masks[i] = '1;
      splits[i] = '1;
    end

    name = case_name();
    if (!case_file_exists("stim.hex") || !case_file_exists("mask.hex")) begin
      $display("BENCH FAIL: case %s has no stim.hex or mask.hex", name);
      $finish;
    end
    $readmemh(case_file("stim.hex"), stim);
    $readmemh(case_file("mask.hex"), masks);
    if (case_file_exists("split.hex"))
      $readmemh(case_file("split.hex"), splits);
    errors += load_expected();
    for (int s = 0; s < GROUP_STREAMS; s++)
      expect_index[s] = stream_first[s];
    for (int s = GROUP_STREAMS; s < STREAMS; s++)
      if (stream_end[s] != 0)
        fail($sformatf("expect.hex holds stream %0d", s));

    wait (finished || cycle > 2_000_000);
    @(negedge clk);
    for (int s = 0; s < GROUP_STREAMS; s++)
      if (expect_index[s] < stream_end[s])
        fail($sformatf("stream %0d: %0d expected words left", s, stream_end[s] - expect_index[s]));
    if (!finished)
      fail("the case has no end event");

    $display("case %s: %0d cycles, %0d words and %0d lines checked, %0d settings reads, %0d credits",
             name, end_cycle, words_checked, lines_seen[0] + lines_seen[1] + lines_seen[2] + lines_seen[3],
             reads_checked, credits_returned);
    $display("FIGURE cycles %0d", end_cycle);
    if (video_log != 0)
      $fclose(video_log);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d faults", errors);
    $finish;
  end

  // watchdog
  initial begin
    #(5_000_000 * 1.0);
    $display("BENCH FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
