`timescale 1ns/1ps

module video_monitor #(
  parameter int STREAM = 0
) (
  input  logic        clk,
  input  int          cycle,
  input  int          window_end,
  input  logic        vid_valid,
  input  logic [15:0] vid_data,
  input  logic        vid_sol,
  input  logic        vid_eol,
  input  logic        vid_sof,
  output int          errors,
  output int          lines,
  output int          record_words,
  output int          line_cycles,
  output int          underrun_lines,
  output int          measured_lines,
  output int          latency_min,
  output int          latency_max
);

  import iquitos_tb_pkg::*;

  localparam int RELEASE_LATENCY = 4;
  localparam int SHOWN_ERRORS = 6;

  // exact check, one expected word per cycle
  int exact_index;

  // the line being sent, compared word by word with the expected line of the same order
  bit in_line;
  int line_start;
  int line_word;
  int line_end;
  int next_line;
  int line_release;
  int line_records;
  bit line_clean;
  bit line_measured;

  initial begin
    errors = 0;
    lines = 0;
    record_words = 0;
    line_cycles = 0;
    underrun_lines = 0;
    measured_lines = 0;
    latency_min = 0;
    latency_max = 0;
    in_line = 0;
  end

  function automatic void mismatch(string text);
    if (errors < SHOWN_ERRORS)
      $error("stream %0d cycle %0d: %s", STREAM, cycle, text);
    else if (errors == SHOWN_ERRORS)
      $error("stream %0d: further mismatches are counted, not shown", STREAM);
    errors++;
  endfunction

  function automatic string flags(logic sof, logic sol, logic eol);
    string text;
    text = "";
    if (sof)
      text = {text, " sof"};
    if (sol)
      text = {text, " sol"};
    if (eol)
      text = {text, " eol"};
    return text;
  endfunction

  function automatic void check_exact();
    logic [79:0] word;

    while (exact_index < stream_end[STREAM] && expected_cycle(expected_words[exact_index]) < cycle)
      exact_index++;
    word = exact_index < stream_end[STREAM] ? expected_words[exact_index] : EXPECT_END;

    if (exact_index < stream_end[STREAM] && expected_cycle(word) == cycle) begin
      if (vid_valid !== 1'b1)
        mismatch($sformatf("no word, expected %h%s", word[15:0], flags(word[55], word[54], word[53])));
      else if (!expected_data(word, vid_data) || {vid_sof, vid_sol, vid_eol} !== word[55:53])
        mismatch($sformatf("word %h%s, expected %h%s%s", vid_data, flags(vid_sof, vid_sol, vid_eol),
                           word[15:0], word[51] ? $sformatf(" or fill %h", word[79:64]) : "",
                           flags(word[55], word[54], word[53])));
      exact_index++;
    end else if (vid_valid !== 1'b0) begin
      mismatch($sformatf("word %h%s, expected none", vid_data, flags(vid_sof, vid_sol, vid_eol)));
    end else if ({vid_sol, vid_eol, vid_sof} !== 3'b000) begin
      mismatch($sformatf("%s without vid_valid", flags(vid_sof, vid_sol, vid_eol)));
    end
  endfunction

  function automatic void close_line();
    lines++;
    record_words += line_records;
    line_cycles += cycle - line_start + 1;
    if (!line_clean)
      underrun_lines++;
    in_line = 0;
  endfunction

  function automatic void follow_line();
    logic [79:0] word;
    bit record_word;

    if (vid_valid !== 1'b1)
      return;

    if (vid_sol === 1'b1 || !in_line) begin
      in_line = 1;
      line_start = cycle;
      line_word = next_line;
      line_end = next_line;
      while (line_end < stream_end[STREAM] && !expected_words[line_end][53])
        line_end++;
      if (line_end < stream_end[STREAM])
        line_end++;
      next_line = line_end;
      line_release = line_word < line_end ? expected_cycle(expected_words[line_word]) - RELEASE_LATENCY : cycle;
      line_records = 0;
      line_clean = 1;
      line_measured = 0;
    end

    word = line_word < line_end ? expected_words[line_word] : EXPECT_END;
    record_word = line_word < line_end && !word[52] && vid_data === word[15:0];
    if (record_word) begin
      line_records++;
      if (!line_measured) begin
        line_measured = 1;
        if (measured_lines == 0 || cycle - line_release < latency_min)
          latency_min = cycle - line_release;
        if (measured_lines == 0 || cycle - line_release > latency_max)
          latency_max = cycle - line_release;
        measured_lines++;
      end
    end else begin
      line_clean = 0;
    end
    line_word++;

    if (vid_eol === 1'b1)
      close_line();
  endfunction

  always @(negedge clk) begin
    if (cycle < 0) begin
      exact_index = stream_first[STREAM];
      next_line = stream_first[STREAM];
      in_line = 0;
    end else if (cycle < window_end) begin
      check_exact();
      follow_line();
    end
  end

endmodule
