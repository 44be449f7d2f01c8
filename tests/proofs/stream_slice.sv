// stream 3 of the partition for proofs, with the other streams' FIFOs and formatters as inputs
module stream_slice
  import iquitos_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,

  input  logic             line_write,
  input  logic             line_burst_start,
  input  logic             line_burst_end,
  input  logic             line_discard,
  input  logic [4:0]       line_word_index,
  input  logic [1:0]       line_stream,
  input  logic [3:0]       flush,
  input  logic [3:0]       stream_error,

  input  logic [7:0][127:0] bank_rdata,
  input  logic [127:0]     word,
  input  logic [3:0][15:0] line_number,
  input  logic [3:0]       start_credit_ready,

  input  logic [2:0]       other_full,
  input  logic [2:0]       other_many,
  input  logic [2:0]       other_take_first,
  input  logic [2:0]       other_abandon,
  input  logic [2:0]       other_discard,
  input  logic [2:0][9:0]  other_play_index,
  input  logic [2:0]       other_play_step,

  input  logic             release_line,
  input  logic [15:0]      release_number,
  input  logic             release_sof,
  input  logic             release_fill,
  input  logic             frame_strobe,
  input  logic [15:0]      fill_word,
  input  logic [11:0]      default_length,
  input  logic             byte_swap,

  output logic             take_first_3,
  output logic             pop,
  output logic             late_skip_3,
  output logic             discard_3,
  output logic             cred_valid,
  output logic             cred_kind,
  output logic [1:0]       cred_stream,
  output logic [3:0]       start_credit_taken,
  output logic             underrun,
  output logic             drop,
  output logic             vid_valid,
  output logic [15:0]      vid_data,
  output logic             vid_sol,
  output logic             vid_eol,
  output logic             vid_sof
);

  logic [7:0]       bank_ce;
  logic [7:0]       bank_we;
  logic [7:0][7:0]  bank_addr;
  logic             read_valid;
  logic [2:0]       read_bank;
  logic [1:0]       read_stream;
  logic             word_valid;
  logic [1:0]       word_source;
  logic [127:0]     crossbar_word;

  logic [3:0]       fifo_full;
  logic [3:0]       fifo_many;
  logic [3:0]       fifo_push;
  logic             push_first;
  logic [3:0]       take_first;
  logic [3:0]       abandon;
  logic [3:0]       discard;
  logic [3:0][9:0]  play_index;
  logic [3:0]       play_step;
  logic [3:0]       late_skip;

  logic             head_valid;
  logic             head_first;
  logic [127:0]     head_data;
  logic             ready;

  assign fifo_full[2:0] = other_full;
  assign fifo_many[2:0] = other_many;
  assign take_first[2:0] = other_take_first;
  assign abandon[2:0] = other_abandon;
  assign discard[2:0] = other_discard;
  assign play_index[2:0] = other_play_index;
  assign play_step[2:0] = other_play_step;
  assign take_first_3 = take_first[3];
  assign late_skip_3 = late_skip[3];
  assign discard_3 = discard[3];

  buffer_manager u_buffer_manager (
    .clk(clk),
    .reset_n(reset_n),
    .port_reset_n(reset_n),
    .line_write(line_write),
    .line_burst_start(line_burst_start),
    .line_burst_end(line_burst_end),
    .line_discard(line_discard),
    .line_word_index(line_word_index),
    .line_stream(line_stream),
    .flush(flush),
    .stream_error(stream_error),
    .bank_ce(bank_ce),
    .bank_we(bank_we),
    .bank_addr(bank_addr),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .read_stream(read_stream),
    .word_valid(word_valid),
    .word_stream(word_source),
    .word_length(word[11:0]),
    .word_format(word[19:16]),
    .word_number(word[47:32]),
    .expected(line_number),
    .fifo_full(fifo_full),
    .fifo_many(fifo_many),
    .fifo_push(fifo_push),
    .push_first(push_first),
    .take_first(take_first),
    .abandon(abandon),
    .discard(discard),
    .play_index(play_index),
    .play_step(play_step),
    .late_skip(late_skip),
    .start_credit_ready(start_credit_ready),
    .start_credit_taken(start_credit_taken),
    .cred_valid(cred_valid),
    .cred_kind(cred_kind),
    .cred_stream(cred_stream)
  );

  // the crossbar gives the return's tags, and its data is replaced by the free word
  read_crossbar u_read_crossbar (
    .clk(clk),
    .reset_n(reset_n),
    .test_enable(1'b0),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .read_stream(read_stream),
    .bank_rdata(bank_rdata),
    .word_valid(word_valid),
    .word_stream(word_source),
    .word(crossbar_word)
  );

  staging_fifo u_staging_fifo (
    .clk(clk),
    .reset_n(reset_n),
    .test_enable(1'b0),
    .flush(flush[3]),
    .push(fifo_push[3]),
    .push_first(push_first),
    .push_data(word),
    .retract(late_skip[3]),
    .full(fifo_full[3]),
    .many(fifo_many[3]),
    .pop(pop),
    .head_valid(head_valid),
    .head_first(head_first),
    .head_data(head_data)
  );

  pixel_formatter u_pixel_formatter (
    .clk(clk),
    .reset_n(reset_n),
    .port_reset_n(reset_n),
    .release_line(release_line),
    .release_number(release_number),
    .release_sof(release_sof),
    .release_fill(release_fill),
    .ready(ready),
    .frame_strobe(frame_strobe),
    .flush(flush[3]),
    .line_number(line_number[3]),
    .fill_word(fill_word),
    .default_length(default_length),
    .byte_swap(byte_swap),
    .head_valid(head_valid),
    .head_first(head_first),
    .head_data(head_data),
    .pop(pop),
    .take_first(take_first[3]),
    .abandon(abandon[3]),
    .discard(discard[3]),
    .word_index(play_index[3]),
    .word_step(play_step[3]),
    .underrun(underrun),
    .drop(drop),
    .vid_valid(vid_valid),
    .vid_data(vid_data),
    .vid_sol(vid_sol),
    .vid_eol(vid_eol),
    .vid_sof(vid_sof)
  );

endmodule
