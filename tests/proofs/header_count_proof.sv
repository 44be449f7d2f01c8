module header_count_proof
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
  input  logic             byte_swap
);

  logic        take_first_3;
  logic        pop;
  logic        late_skip_3;
  logic        discard_3;
  logic        cred_valid;
  logic        cred_kind;
  logic [1:0]  cred_stream;
  logic [3:0]  start_credit_taken;
  logic        underrun;
  logic        drop;
  logic        vid_valid;
  logic [15:0] vid_data;
  logic        vid_sol;
  logic        vid_eol;
  logic        vid_sof;

  // The other streams never request a read. Stream 3's read readiness is a free cut point
  // in the script, so a grant that another stream would delay is the same as one that is not
  // ready yet, and no other stream's word reaches stream 3's FIFO.
  stream_slice u_slice (
    .clk(clk),
    .reset_n(reset_n),
    .line_write(line_write),
    .line_burst_start(line_burst_start),
    .line_burst_end(line_burst_end),
    .line_discard(line_discard),
    .line_word_index(line_word_index),
    .line_stream(line_stream),
    .flush(flush),
    .stream_error(stream_error),
    .bank_rdata(bank_rdata),
    .word(word),
    .line_number(line_number),
    .start_credit_ready(start_credit_ready),
    .other_full(3'b111),
    .other_many(other_many),
    .other_take_first(other_take_first),
    .other_abandon(other_abandon),
    .other_discard(other_discard),
    .other_play_index(other_play_index),
    .other_play_step(other_play_step),
    .release_line(release_line),
    .release_number(release_number),
    .release_sof(release_sof),
    .release_fill(release_fill),
    .frame_strobe(frame_strobe),
    .fill_word(fill_word),
    .default_length(default_length),
    .byte_swap(byte_swap),
    .take_first_3(take_first_3),
    .pop(pop),
    .late_skip_3(late_skip_3),
    .discard_3(discard_3),
    .cred_valid(cred_valid),
    .cred_kind(cred_kind),
    .cred_stream(cred_stream),
    .start_credit_taken(start_credit_taken),
    .underrun(underrun),
    .drop(drop),
    .vid_valid(vid_valid),
    .vid_data(vid_data),
    .vid_sol(vid_sol),
    .vid_eol(vid_eol),
    .vid_sof(vid_sof)
  );

  // group reset in the first cycle, free afterwards
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // The release timer releases a line only while the formatter is ready and no strobe comes
  // (release_timer.sv, release_line).
  always_comb begin
    if (!started) begin
      assume (!reset_n);
    end
    assume (!release_line || (u_slice.ready && !frame_strobe));
  end

  `define READER u_slice.u_buffer_manager
  `define FIFO u_slice.u_staging_fifo
  `define FORMATTER u_slice.u_pixel_formatter

  // A header that the formatter takes is still counted in queued, so abandon, which acts
  // only with queued at 0, is ignored in every first slot that takes a header.
  always_comb begin
    if (started && reset_n) begin
      assert (!(take_first_3 && `READER.queued[3] == 3'd0));
    end
  end

  // The invariants below make the property inductive. entry_word is the word index in its
  // record of each FIFO entry, entry_current marks the entries of the record that the
  // reader is on, and reader_on_line a reader still on the record that the formatter plays.
  logic [2:0][9:0]  entry_word;
  logic [2:0]       entry_current;
  logic             reader_on_line;
  logic [1:0]       fifo_count;
  logic [1:0]       fifo_read;
  logic [1:0]       fifo_write;
  logic [2:0]       fifo_first;
  logic [2:0]       untaken;
  logic [1:0]       tags;
  logic             ordered;
  logic [13:0]      span;
  logic [11:0]      line_last;
  logic             line_playing;
  logic             header_grant;
  logic             reader_active;
  logic [1:0]       line_entries;
  logic [9:0]       line_end;
  logic [11:0]      reader_tail;
  logic [11:0]      reader_last;
  logic [2:0][11:0] entry_last;
  logic             headers_whole;
  logic             current_header;

  assign fifo_count = `FIFO.count;
  assign fifo_read = `FIFO.read_index;
  assign fifo_write = `FIFO.write_index;
  assign fifo_first = `FIFO.entry_first;
  assign line_playing = `FORMATTER.active && `FORMATTER.playing && !`FORMATTER.first_slot;
  assign header_grant = `READER.read_grant[3] && `READER.mode[3] == 2'd0;
  assign reader_active = `READER.mode[3] == 2'd1
                       || (`READER.inflight[3] && !`READER.inflight_header[3] && !`READER.drop_inflight[3]);

  // word index of the line's last slot
  assign span = 14'(`FORMATTER.byte_pos) + (`FORMATTER.raw8 ? 14'd1 : 14'd2) * (14'(`FORMATTER.remaining) - 14'd1);
  assign line_last = 12'(`FORMATTER.word_index) + 12'(span >> 4);

  // last word read or in flight, and last word of the reader's record
  assign reader_tail = 12'(`READER.record_index[3]) - 12'd1
                     - 12'(`READER.inflight[3] && !`READER.inflight_header[3]);
  assign reader_last = (`READER.mode[3] == 2'd1) ? 12'(`READER.record_index[3]) - 12'd1 + 12'(`READER.body_left[3])
                                                 : 12'(`READER.record_index[3]) - 12'd1;

  // last word of the record of each header entry
  for (genvar i = 0; i < 3; i++) begin : g_entry_last
    logic [127:0] data;

    assign data = `FIFO.entry_data[i];
    assign entry_last[i] = (data[19:16] == FORMAT_RAW8) ? 12'((13'(data[11:0]) + 13'd23) >> 4) - 12'd1
                                                       : 12'((13'(data[11:0]) + 13'd11) >> 3) - 12'd1;
  end

  always_ff @(posedge clk) begin
    if (header_grant) begin
      entry_current <= 3'd0;
    end
    if (`FIFO.push) begin
      entry_word[fifo_write] <= `READER.header_return[3] ? 10'd0 : `READER.record_index[3] - 10'd1;
      entry_current[fifo_write] <= 1'b1;
    end
    if (header_grant) begin
      reader_on_line <= 1'b0;
    end else if (`FORMATTER.active && `FORMATTER.first_slot && !frame_strobe && `FORMATTER.play_first) begin
      reader_on_line <= entry_current[fifo_read];
    end
  end

  // FIFO contents
  always_comb begin
    untaken = 3'd0;
    ordered = 1'b1;
    line_entries = 2'd0;
    line_end = 10'd0;
    for (int i = 0; i < 3; i++) begin
      logic [1:0] slot;
      logic [1:0] next;

      slot = 2'((fifo_read + i) % 3);
      next = 2'((fifo_read + i + 1) % 3);
      if (i < fifo_count && fifo_first[slot]) begin
        untaken = untaken + 3'd1;
        if (entry_word[slot] != 10'd0) ordered = 1'b0;
      end
      if (i + 1 < fifo_count) begin
        if (!fifo_first[next] && entry_word[next] != entry_word[slot] + 10'd1) ordered = 1'b0;
        if (entry_current[slot] && (!entry_current[next] || fifo_first[next])) ordered = 1'b0;
        if (!fifo_first[next] && entry_current[slot] != entry_current[next]) ordered = 1'b0;
      end
      if (i < fifo_count && line_entries == 2'(i)
          && (i == 0 ? (!`FIFO.head_first || `FORMATTER.head_taken) : !fifo_first[slot])) begin
        line_entries = line_entries + 2'd1;
        line_end = entry_word[slot];
      end
    end
    if (`FORMATTER.head_taken) begin
      untaken = untaken - 3'd1;
    end
  end

  // every untaken header has its whole record behind it, or the reader is on it
  always_comb begin
    headers_whole = 1'b1;
    current_header = 1'b0;
    for (int i = 0; i < 3; i++) begin
      logic [1:0] slot;
      logic [9:0] words;

      slot = 2'((fifo_read + i) % 3);
      words = 10'd0;
      for (int j = i + 1; j < 3; j++) begin
        if (j < fifo_count && !fifo_first[(fifo_read + j) % 3] && words == 10'(j - i - 1)) begin
          words = 10'(j - i);
        end
      end
      if (i < fifo_count && fifo_first[slot] && !(i == 0 && `FORMATTER.head_taken)) begin
        if (entry_current[slot]) begin
          current_header = 1'b1;
          if (reader_last != entry_last[slot] || reader_tail != 12'(words)) headers_whole = 1'b0;
        end else if (entry_last[slot] != 12'(words)) begin
          headers_whole = 1'b0;
        end
      end
    end
  end

  // reads of stream 3 in the crossbar's pipeline
  assign tags = 2'(`READER.read_valid && `READER.read_stream == 2'd3)
              + 2'(u_slice.u_read_crossbar.access_valid && u_slice.u_read_crossbar.access_stream == 2'd3)
              + 2'(u_slice.u_read_crossbar.word_valid && u_slice.u_read_crossbar.word_stream == 2'd3);

  always_comb begin
    if (started && reset_n) begin
      assert (fifo_count <= 2'd3 && fifo_read <= 2'd2 && fifo_write <= 2'd2);
      assert ((fifo_read + fifo_count) % 3 == fifo_write);
      assert (!`FORMATTER.head_taken || (fifo_count != 2'd0 && `FIFO.head_first));
      assert (`READER.queued[3] == untaken);
      assert (tags == 2'(`READER.inflight[3]));
      assert (!`READER.drop_inflight[3] || `READER.inflight[3]);
      assert (`READER.mode[3] != 2'd3);
      assert (`READER.mode[3] != 2'd1 || `READER.body_left[3] != 10'd0);
      assert (ordered);
      assert (headers_whole);
      assert (!reader_active || current_header || (line_playing && reader_on_line));

      // a playing line and the FIFO head
      if (line_playing && fifo_count != 2'd0) begin
        if (`FORMATTER.head_taken) begin
          assert (`FORMATTER.word_index == 10'd0);
        end else begin
          assert (!`FIFO.head_first && entry_word[fifo_read] == `FORMATTER.word_index);
        end
      end

      // a playing line, its record in the FIFO and the reader
      if (line_playing) begin
        assert (line_last <= 12'd600 && 12'(`FORMATTER.word_index) <= line_last);
        assert (`FORMATTER.raw8 || !`FORMATTER.byte_pos[0]);
        assert (`FORMATTER.word_index != 10'd0 || `FORMATTER.byte_pos >= 4'd8);
        assert (`FORMATTER.remaining != 12'd0 && `FORMATTER.last == (`FORMATTER.remaining == 12'd1));
        if (reader_on_line) begin
          assert (reader_last == line_last && !`READER.drop_inflight[3] && `READER.queued[3] == 3'd0);
          for (int i = 0; i < 3; i++) begin
            assert (i >= fifo_count || entry_current[(fifo_read + i) % 3]);
          end
          if (line_entries != 2'd0) begin
            assert (12'(line_end) == reader_tail);
          end else begin
            assert (reader_tail < 12'(`FORMATTER.word_index) || reader_tail == 12'hfff);
          end
        end else begin
          assert (line_entries != 2'd0 && 12'(line_end) == line_last);
        end
      end
    end
  end

endmodule
