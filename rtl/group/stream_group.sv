module stream_group
  import iquitos_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        dist_valid,
  input  logic        dist_kind,
  input  logic [1:0]  dist_stream,
  input  logic        dist_error,
  input  logic [63:0] dist_data,

  output logic        cred_valid,
  output logic        cred_kind,
  output logic [1:0]  cred_stream,

  input  logic        cfg_select,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [7:0]  cfg_rdata,

  input  logic        servo_frame,

  output logic [3:0]  vid_valid,
  output logic [63:0] vid_data,
  output logic [3:0]  vid_sol,
  output logic [3:0]  vid_eol,
  output logic [3:0]  vid_sof
);

  logic test_enable;
  logic rst_n_q;
  logic reset_n;
  logic port_reset_n;
  logic servo_q;

  // ingress to buffer manager and start-time store
  logic         line_write;
  logic         line_burst_start;
  logic         line_burst_end;
  logic         line_discard;
  logic [4:0]   line_word_index;
  logic [1:0]   word_stream;
  logic [127:0] pack_data;
  logic         start_write;
  logic         start_discard;
  logic [3:0]   stream_error;
  logic [3:0]   flush;

  // line banks
  logic [7:0]        line_ce;
  logic [7:0]        line_we;
  logic [7:0][7:0]   line_addr;
  logic [7:0][127:0] line_rdata;

  // read path
  logic [3:0]         read_valid;
  logic [3:0]         read_bank;
  logic [3:0][7:0]    read_tag;
  logic [3:0]         word_valid;
  logic [3:0][7:0]    word_tag;
  logic [3:0][127:0]  word;
  logic [3:0][8:0]    word_half_size;
  logic [3:0][11:0]   word_length;
  logic [3:0][3:0]    word_format;
  logic [3:0][15:0]   word_number;
  logic [3:0]         head_push;
  logic [3:0]         body_push;
  logic [3:0][2:0]    push_seq;

  // start banks
  logic [1:0]       start_ce;
  logic [1:0]       start_we;
  logic [1:0][7:0]  start_addr;
  logic [1:0][63:0] start_rdata;
  logic [3:0]       start_pop;
  logic [3:0]       start_skip;
  logic [3:0]       start_skipped;
  logic [3:0]       start_valid;
  logic [3:0][31:0] start_time;
  logic [3:0]       start_credit_ready;
  logic [3:0]       start_credit_taken;

  // per stream
  logic [3:0][2:0]    head_level;
  logic [3:0]         head_valid;
  logic [3:0][127:0]  head_data;
  logic [3:0]         pop;
  logic [3:0]         pop_soon;
  logic [3:0][2:0]    body_level;
  logic [3:0]         body_valid;
  logic [3:0][2:0]    body_seq;
  logic [3:0][3:0]    body_index;
  logic [3:0][127:0]  body_data;
  logic [3:0]         body_pop;
  logic [3:0][2:0]    live_seq;
  logic [3:0]         live_playing;
  logic [3:0]         discard;
  logic [3:0]         late_skip;
  logic [3:0][9:0]    play_index;
  logic [3:0]         release_line;
  logic [3:0][15:0]   release_number;
  logic [3:0]         release_sof;
  logic [3:0]         release_fill;
  logic [3:0][15:0]   line_number;
  logic [3:0]         ready;
  logic [3:0]         frame_strobe;
  logic [3:0]         underrun;
  logic [3:0]         line_drop;
  logic [3:0][16:0]   start_drop;
  logic [3:0]         running;
  logic [3:0]         waiting;

  // settings
  logic [3:0]       enable;
  logic [3:0]       byte_swap;
  logic [3:0]       restart;
  logic [3:0][15:0] fill_word;
  logic [3:0][11:0] default_length;
  logic [3:0][31:0] trim;
  logic [3:0][15:0] error_period;
  logic [3:0][15:0] error_lines;

  assign scan_out = scan_in;
  assign test_enable = scan_en | test_mode;

  // the group reset is registered once to drive its tree, and the output registers also
  // take the pin so that the outputs fall in the cycle after the pin is sampled low
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset_n = test_mode ? rst_n : rst_n_q;
  assign port_reset_n = rst_n & reset_n;

  always_ff @(posedge clk) begin
    servo_q <= servo_frame;
  end

  ingress_assembler u_ingress_assembler (
    .clk(clk),
    .reset_n(reset_n),
    .test_enable(test_enable),
    .dist_valid(dist_valid),
    .dist_kind(dist_kind),
    .dist_stream(dist_stream),
    .dist_error(dist_error),
    .dist_data(dist_data),
    .restart(restart),
    .line_write(line_write),
    .line_burst_start(line_burst_start),
    .line_burst_end(line_burst_end),
    .line_discard(line_discard),
    .line_word_index(line_word_index),
    .word_stream(word_stream),
    .pack_data(pack_data),
    .start_write(start_write),
    .start_discard(start_discard),
    .stream_error(stream_error),
    .flush(flush)
  );

  buffer_manager u_buffer_manager (
    .clk(clk),
    .reset_n(reset_n),
    .port_reset_n(port_reset_n),
    .line_write(line_write),
    .line_burst_start(line_burst_start),
    .line_burst_end(line_burst_end),
    .line_discard(line_discard),
    .line_word_index(line_word_index),
    .line_stream(word_stream),
    .flush(flush),
    .stream_error(stream_error),
    .bank_ce(line_ce),
    .bank_we(line_we),
    .bank_addr(line_addr),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .read_tag(read_tag),
    .word_valid(word_valid),
    .word_tag(word_tag),
    .word_length(word_length),
    .word_half_size(word_half_size),
    .word_format(word_format),
    .word_number(word_number),
    .expected(line_number),
    .head_level(head_level),
    .head_pop(pop),
    .head_pop_soon(pop_soon),
    .head_push(head_push),
    .body_level(body_level),
    .body_push(body_push),
    .push_seq(push_seq),
    .live_seq(live_seq),
    .live_playing(live_playing),
    .play_index(play_index),
    .late_skip(late_skip),
    .start_credit_ready(start_credit_ready),
    .start_credit_taken(start_credit_taken),
    .cred_valid(cred_valid),
    .cred_kind(cred_kind),
    .cred_stream(cred_stream)
  );

  sram_256x128 u_line_bank0 (
    .clk(clk),
    .ce(line_ce[0]),
    .we(line_we[0]),
    .addr(line_addr[0]),
    .wdata(pack_data),
    .rdata(line_rdata[0])
  );

  sram_256x128 u_line_bank1 (
    .clk(clk),
    .ce(line_ce[1]),
    .we(line_we[1]),
    .addr(line_addr[1]),
    .wdata(pack_data),
    .rdata(line_rdata[1])
  );

  sram_256x128 u_line_bank2 (
    .clk(clk),
    .ce(line_ce[2]),
    .we(line_we[2]),
    .addr(line_addr[2]),
    .wdata(pack_data),
    .rdata(line_rdata[2])
  );

  sram_256x128 u_line_bank3 (
    .clk(clk),
    .ce(line_ce[3]),
    .we(line_we[3]),
    .addr(line_addr[3]),
    .wdata(pack_data),
    .rdata(line_rdata[3])
  );

  sram_256x128 u_line_bank4 (
    .clk(clk),
    .ce(line_ce[4]),
    .we(line_we[4]),
    .addr(line_addr[4]),
    .wdata(pack_data),
    .rdata(line_rdata[4])
  );

  sram_256x128 u_line_bank5 (
    .clk(clk),
    .ce(line_ce[5]),
    .we(line_we[5]),
    .addr(line_addr[5]),
    .wdata(pack_data),
    .rdata(line_rdata[5])
  );

  sram_256x128 u_line_bank6 (
    .clk(clk),
    .ce(line_ce[6]),
    .we(line_we[6]),
    .addr(line_addr[6]),
    .wdata(pack_data),
    .rdata(line_rdata[6])
  );

  sram_256x128 u_line_bank7 (
    .clk(clk),
    .ce(line_ce[7]),
    .we(line_we[7]),
    .addr(line_addr[7]),
    .wdata(pack_data),
    .rdata(line_rdata[7])
  );

  read_crossbar u_read_crossbar (
    .clk(clk),
    .reset_n(reset_n),
    .test_enable(test_enable),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .read_tag(read_tag),
    .bank_rdata(line_rdata),
    .word_valid(word_valid),
    .word_tag(word_tag),
    .word(word),
    .word_half_size(word_half_size)
  );

  start_time_store u_start_time_store (
    .clk(clk),
    .reset_n(reset_n),
    .test_enable(test_enable),
    .start_write(start_write),
    .start_discard(start_discard),
    .word_stream(word_stream),
    .write_flags({pack_data[63], pack_data[31]}),
    .flush(flush),
    .bank_ce(start_ce),
    .bank_we(start_we),
    .bank_addr(start_addr),
    .bank_rdata(start_rdata),
    .pop(start_pop),
    .skip(start_skip),
    .start_valid(start_valid),
    .start_time(start_time),
    .skipped(start_skipped),
    .credit_ready(start_credit_ready),
    .credit_taken(start_credit_taken)
  );

  sram_256x64 u_start_bank0 (
    .clk(clk),
    .ce(start_ce[0]),
    .we(start_we[0]),
    .addr(start_addr[0]),
    .wdata(pack_data[63:0]),
    .rdata(start_rdata[0])
  );

  sram_256x64 u_start_bank1 (
    .clk(clk),
    .ce(start_ce[1]),
    .we(start_we[1]),
    .addr(start_addr[1]),
    .wdata(pack_data[63:0]),
    .rdata(start_rdata[1])
  );

  for (genvar i = 0; i < 4; i++) begin : g_stream
    assign word_length[i] = word[i][11:0];
    assign word_format[i] = word[i][19:16];
    assign word_number[i] = word[i][47:32];

    staging_fifo #(
      .DEPTH(STAGING_DEPTH),
      .WIDTH(128)
    ) u_staging_fifo (
      .clk(clk),
      .reset_n(reset_n),
      .test_enable(test_enable),
      .flush(flush[i]),
      .push(head_push[i]),
      .push_data(word[i]),
      .level(head_level[i]),
      .pop(pop[i]),
      .head_valid(head_valid[i]),
      .head_data(head_data[i])
    );

    staging_fifo #(
      .DEPTH(BODY_DEPTH),
      .WIDTH(135)
    ) u_body_fifo (
      .clk(clk),
      .reset_n(reset_n),
      .test_enable(test_enable),
      .flush(flush[i]),
      .push(body_push[i]),
      .push_data({word_tag[i][6:0], word[i]}),
      .level(body_level[i]),
      .pop(body_pop[i]),
      .head_valid(body_valid[i]),
      .head_data({body_seq[i], body_index[i], body_data[i]})
    );

    pixel_formatter u_pixel_formatter (
      .clk(clk),
      .reset_n(reset_n),
      .port_reset_n(port_reset_n),
      .release_line(release_line[i]),
      .release_number(release_number[i]),
      .release_sof(release_sof[i]),
      .release_fill(release_fill[i]),
      .ready(ready[i]),
      .frame_strobe(frame_strobe[i]),
      .flush(flush[i]),
      .line_number(line_number[i]),
      .fill_word(fill_word[i]),
      .default_length(default_length[i]),
      .byte_swap(byte_swap[i]),
      .head_valid(head_valid[i]),
      .head_level(head_level[i]),
      .head_data(head_data[i]),
      .pop(pop[i]),
      .pop_soon(pop_soon[i]),
      .discard(discard[i]),
      .body_valid(body_valid[i]),
      .body_seq(body_seq[i]),
      .body_index(body_index[i]),
      .body_data(body_data[i]),
      .body_pop(body_pop[i]),
      .push_seq(push_seq[i]),
      .live_seq(live_seq[i]),
      .live_playing(live_playing[i]),
      .word_index(play_index[i]),
      .underrun(underrun[i]),
      .drop(line_drop[i]),
      .vid_valid(vid_valid[i]),
      .vid_data(vid_data[16 * i +: 16]),
      .vid_sol(vid_sol[i]),
      .vid_eol(vid_eol[i]),
      .vid_sof(vid_sof[i])
    );

    release_timer u_release_timer (
      .clk(clk),
      .reset_n(reset_n),
      .servo_strobe(servo_q),
      .enable(enable[i]),
      .error(stream_error[i]),
      .restart(restart[i]),
      .flush(flush[i]),
      .trim(trim[i]),
      .error_period(error_period[i]),
      .error_lines(error_lines[i]),
      .start_valid(start_valid[i]),
      .start_time(start_time[i]),
      .start_pop(start_pop[i]),
      .start_skip(start_skip[i]),
      .start_skipped(start_skipped[i]),
      .ready(ready[i]),
      .release_line(release_line[i]),
      .release_number(release_number[i]),
      .release_sof(release_sof[i]),
      .release_fill(release_fill[i]),
      .line_number(line_number[i]),
      .frame_strobe(frame_strobe[i]),
      .drop_count(start_drop[i]),
      .running(running[i]),
      .waiting(waiting[i])
    );
  end

  group_csr u_group_csr (
    .clk(clk),
    .reset_n(reset_n),
    .port_reset_n(port_reset_n),
    .test_enable(test_enable),
    .cfg_select(cfg_select),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .frame_strobe(frame_strobe),
    .stream_error(stream_error),
    .running(running),
    .waiting(waiting),
    .underrun(underrun),
    .line_drop(line_drop),
    .start_drop(start_drop),
    .late(discard),
    .late_skip(late_skip),
    .enable(enable),
    .byte_swap(byte_swap),
    .restart(restart),
    .fill_word(fill_word),
    .default_length(default_length),
    .trim(trim),
    .error_period(error_period),
    .error_lines(error_lines)
  );

endmodule
