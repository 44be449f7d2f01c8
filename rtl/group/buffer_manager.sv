module buffer_manager
  import iquitos_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             port_reset_n,

  input  logic             line_write,
  input  logic             line_burst_start,
  input  logic             line_burst_end,
  input  logic             line_discard,
  input  logic [4:0]       line_word_index,
  input  logic [1:0]       line_stream,
  input  logic [3:0]       flush,
  input  logic [3:0]       stream_error,

  output logic [7:0]       bank_ce,
  output logic [7:0]       bank_we,
  output logic [7:0][7:0]  bank_addr,

  output logic [3:0]       read_valid,
  output logic [3:0]       read_bank,
  output logic [3:0][7:0]  read_tag,

  input  logic [3:0]       word_valid,
  input  logic [3:0][7:0]  word_tag,
  input  logic [3:0][11:0] word_length,
  input  logic [3:0][8:0]  word_half_size,
  input  logic [3:0][3:0]  word_format,
  input  logic [3:0][15:0] word_number,
  input  logic [3:0][15:0] expected,

  input  logic [3:0][2:0]  head_level,
  input  logic [3:0]       head_pop,
  input  logic [3:0]       head_pop_soon,
  output logic [3:0]       head_push,
  input  logic [3:0][2:0]  body_level,
  output logic [3:0]       body_push,
  output logic [3:0][2:0]  push_seq,

  input  logic [3:0][2:0]  live_seq,
  input  logic [3:0]       live_playing,
  input  logic [3:0][9:0]  play_index,
  output logic [3:0]       late_skip,

  input  logic [3:0]       start_credit_ready,
  output logic [3:0]       start_credit_taken,

  output logic             cred_valid,
  output logic             cred_kind,
  output logic [1:0]       cred_stream
);

  // free lists, one a stream, and segments numbered {stream, bank, row}
  logic [3:0][15:0] free_map;
  logic [3:0][3:0]  next_free;
  logic [3:0][3:0]  lowest_free;
  logic [5:0]       write_segment;

  // segment chains
  logic [3:0][15:0][3:0] chain_segment;
  logic [3:0][4:0]       chain_count;
  logic [3:0][4:0]       chain_count_next;
  logic [3:0][3:0]       head_segment;
  logic [3:0]            appending;

  // segment being written
  logic                  filling;
  logic [1:0]            fill_stream;
  logic [4:0]            words_written;
  logic [3:0]            filling_here;

  // header reads, places counted in words along the stream's chain modulo 2048
  logic [3:0][5:0]       window;
  logic [3:0][10:0]      scan;
  logic [3:0][10:0]      judge;
  logic [3:0][4:0]       stride;
  logic [3:0][1:0]       headers_out;
  logic [3:0][1:0]       headers_dropped;
  logic [3:0][1:0]       headers_live;
  logic [3:0]            wait_room;
  logic [3:0]            room_soon;
  logic [3:0][2:0]       push_count;

  // headers waiting for room, in order
  localparam int WAITING_DEPTH = 8;
  localparam int WAITING_BITS = $clog2(WAITING_DEPTH);

  logic [3:0][WAITING_BITS:0]             waiting;
  logic [3:0][WAITING_BITS-1:0]           waiting_first;
  logic [3:0][1:0]                        waiting_sent;
  logic [3:0][1:0]                        waiting_ignored;
  logic [3:0][WAITING_DEPTH-1:0][10:0]    waiting_place;
  logic [3:0][15:0]      waiting_number;
  logic [3:0]            waiting_done;
  logic [3:0][10:0]      waiting_next;

  // body reads, two records a stream, the first being read
  logic [3:0][1:0]       job_valid;
  logic [3:0][1:0][10:0] job_offset;
  logic [3:0][1:0][9:0]  job_left;
  logic [3:0][1:0][2:0]  job_seq;
  logic [3:0][9:0]       body_index;
  logic [3:0][1:0]       bodies_out;

  logic [3:0][1:0]       reads_out;
  logic [3:0][1:0]       reads_after;
  logic [3:0][1:0]       flush_dropped;
  logic [3:0][4:0]       flush_left;
  logic [3:0]            head_done;

  // places in the window
  logic [3:0][10:0]      scan_window;
  logic [3:0][10:0]      judge_window;
  logic [3:0][10:0]      body_window;
  logic [3:0][10:0]      next_job_window;
  logic [3:0][10:0]      first_waiting_window;
  logic [3:0][10:0]      waiting_window;
  logic [3:0][10:0]      header_window;

  // word returns
  logic [3:0]       returned;
  logic [3:0]       return_header;
  logic [3:0]       header_any;
  logic [3:0]       body_any;
  logic [3:0]       header_kept;
  logic [3:0]       waiting_return;
  logic [3:0]       waiting_any;
  logic [3:0]       header_judged;
  logic [3:0]       header_wait;
  logic [3:0][15:0] before_number;
  logic [3:0]       before_valid;
  logic [3:0][9:0]  record_words;
  logic [3:0][8:0]  size_half;
  logic [3:0][10:0] record_size;
  logic [3:0]       size_small;
  logic [3:0]       return_behind;
  logic [3:0]       return_not_ahead;
  logic [3:0]       return_late;
  logic [3:0]       return_held;
  logic [3:0]       header_room;
  logic [3:0]       header_pushed;
  logic [3:0]       header_retry;
  logic [3:0]       redirect;
  logic [3:0][15:0] last_number;
  logic [3:0]       last_valid;
  logic [3:0][9:0]  held_count;
  logic [3:0][15:0] held_number;
  logic [3:0]       held_due;
  logic [3:0]       held_full;

  // read choice
  logic [3:0]       window_shift;
  logic [3:0][10:0] scan_now;
  logic [3:0][4:0]  stride_now;
  logic [3:0][1:0]  live_after;
  logic [3:0][3:0]  header_segment;
  logic [3:0]       header_ready;
  logic [3:0]       header_request;
  logic [3:0]       header_grant;
  logic [3:0]       body_cancel;
  logic [3:0]       next_cancel;
  logic [3:0]       body_stale;
  logic [3:0][9:0]  stale_words;
  logic [3:0]       body_credit;
  logic [3:0][3:0]  body_segment;
  logic [3:0]       body_ready;
  logic [3:0]       body_request;
  logic [3:0]       body_grant;
  logic [3:0][3:0]  waiting_segment;
  logic [3:0]       waiting_ready;
  logic [3:0]       waiting_request;
  logic [3:0]       waiting_grant;
  logic [3:0]       first_done;
  logic [3:0]       job_new;

  // reads and frees
  logic [3:0]      read_request;
  logic [3:0][10:0] request_window;
  logic [3:0][3:0] request_segment;
  logic [3:0]      request_bank;
  logic [3:0][7:0] request_addr;
  logic [3:0][7:0] request_tag;
  logic [2:0]      write_bank;
  logic [7:0]      write_addr;

  logic [3:0] free_request;
  logic [3:0] free_grant;
  logic       ingress_free;
  logic [3:0] segment_freed;
  logic [3:0] segment_freed_q;

  // credits
  logic [3:0][4:0] segment_pending;
  logic [7:0]      credit_request;
  logic [2:0]      credit_pointer;
  logic            credit_any;
  logic [2:0]      credit_select;

  // Each stream owns two banks, the 16 segments that its credits allow, so no two readers
  // ever meet in a bank. Its free segment that comes first with the two banks taken in turn,
  // registered because allocations are a burst apart.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      lowest_free[s] = 4'd0;
      for (int i = 15; i >= 0; i--) begin
        if (free_map[s][{i[0], i[3:1]}]) begin
          lowest_free[s] = {i[0], 3'(i >> 1)};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_free <= '0;
    end else begin
      next_free <= lowest_free;
    end
  end

  always_ff @(posedge clk) begin
    if (line_burst_start) begin
      write_segment <= {line_stream, next_free[line_stream]};
    end
  end

  // a discarded ingress burst frees its segment, and its stream's reader waits a cycle, as it
  // does in a flush's own cycle, whose count takes the chain with this cycle's append
  assign ingress_free = line_burst_end & line_discard;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      free_request[s] = (chain_count[s] != 5'd0) & (head_done[s] | (flush_left[s] != 5'd0)) & !flush[s];
      free_grant[s] = free_request[s] & !(ingress_free & (line_stream == 2'(s)));
      segment_freed[s] = free_grant[s] | (ingress_free & (line_stream == 2'(s)));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_map <= '1;
    end else begin
      for (int s = 0; s < 4; s++) begin
        for (int i = 0; i < 16; i++) begin
          if (line_burst_start && line_stream == 2'(s) && next_free[s] == 4'(i)) begin
            free_map[s][i] <= 1'b0;
          end else if (ingress_free && write_segment == {2'(s), 4'(i)}) begin
            free_map[s][i] <= 1'b1;
          end else if (free_grant[s] && head_segment[s] == 4'(i)) begin
            free_map[s][i] <= 1'b1;
          end
        end
      end
    end
  end

  // line burst being written
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      filling <= 1'b0;
    end else if (line_burst_start) begin
      filling <= 1'b1;
    end else if (line_burst_end) begin
      filling <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_stream <= 2'd0;
    end else if (line_burst_start) begin
      fill_stream <= line_stream;
    end
  end

  // The count of words written is taken a cycle late, off the ingress counter's long paths. A
  // word is then readable from the second cycle after its write was issued.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      words_written <= 5'd0;
    end else begin
      words_written <= line_word_index;
    end
  end
  // chains
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      appending[s] = line_burst_end & !line_discard & (line_stream == 2'(s));
      head_segment[s] = chain_segment[s][0];
      chain_count_next[s] = chain_count[s];
      if (line_burst_end && !line_discard && line_stream == 2'(s)) begin
        chain_count_next[s] = chain_count_next[s] + 5'd1;
      end
      if (free_grant[s]) begin
        chain_count_next[s] = chain_count_next[s] - 5'd1;
      end
    end
  end

  // The chain is kept in order from its head segment, followed by the segment being written,
  // so that a read anywhere along the chain finds its segment by its place alone.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 16; k++) begin
        if (line_burst_start && line_stream == 2'(s) && chain_count_next[s] == 5'(k)) begin
          chain_segment[s][k] <= next_free[s];
        end else if (free_grant[s] && k < 15) begin
          chain_segment[s][k] <= chain_segment[s][k + 1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      chain_count <= '0;
    end else begin
      chain_count <= chain_count_next;
    end
  end

  // the write owns its bank
  assign write_bank = write_segment[5:3];
  assign write_addr = {write_segment[2:0], line_word_index};

  // Each stream reads its record headers one a cycle, at the stride of the last header judged,
  // and the body words of the records it pushes in between, ahead of further headers. First
  // words and body words go to their own FIFOs, so a body word can be read after headers that
  // follow it. A header whose record differs in size from the stride sends the header reads
  // behind it back to its true end. Any place along the chain can be read, so header reads
  // never wait for the body reads of the line in play. The window starts at the head segment
  // and moves on by 32 when that segment is freed, once no place to be read is left in it. A
  // segment being written is read only below the count of words whose write had been issued a
  // cycle earlier, in no cycle in which the ingress writes.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      filling_here[s] = filling & (fill_stream == 2'(s)) & !stream_error[s];
      headers_live[s] = headers_out[s] - headers_dropped[s];
      window_shift[s] = free_grant[s] & (flush_left[s] == 5'd0);

      scan_window[s] = {scan[s][10:5] - window[s], scan[s][4:0]};
      judge_window[s] = {judge[s][10:5] - window[s], judge[s][4:0]};
      body_window[s] = {job_offset[s][0][10:5] - window[s], job_offset[s][0][4:0]};
      next_job_window[s] = {job_offset[s][1][10:5] - window[s], job_offset[s][1][4:0]};
      first_waiting_window[s] = {waiting_place[s][waiting_first[s]][10:5] - window[s],
                                 waiting_place[s][waiting_first[s]][4:0]};

      head_done[s] = (scan_window[s][10:5] != 6'd0)
                   & ((headers_live[s] == 2'd0) | (judge_window[s][10:5] != 6'd0))
                   & (!job_valid[s][0] | (body_window[s][10:5] != 6'd0))
                   & (!job_valid[s][1] | (next_job_window[s][10:5] != 6'd0))
                   & ((waiting[s] == '0) | (first_waiting_window[s][10:5] != 6'd0));
    end
  end

  // header judgement, from the stream's own crossbar output
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      returned[s] = word_valid[s];
      return_header[s] = word_tag[s][7];
      header_any[s] = returned[s] & return_header[s] & !word_tag[s][6] & (flush_dropped[s] == 2'd0) & !flush[s];
      waiting_any[s] = returned[s] & return_header[s] & word_tag[s][6] & (flush_dropped[s] == 2'd0) & !flush[s];
      waiting_return[s] = waiting_any[s] & (waiting_ignored[s] == 2'd0);
      body_any[s] = returned[s] & !return_header[s] & (flush_dropped[s] == 2'd0) & !flush[s];
      header_kept[s] = header_any[s] & (headers_dropped[s] == 2'd0);
      header_judged[s] = header_kept[s] | waiting_return[s];

      // record length in 128-bit words, first word included, and its padded size
      record_words[s] = (word_format[s] == FORMAT_RAW8) ? 10'((13'(word_length[s]) + 13'd23) >> 4)
                                                        : 10'((13'(word_length[s]) + 13'd11) >> 3);
      size_half[s] = word_half_size[s];
      record_size[s] = {1'b0, size_half[s], 1'b0};
      size_small[s] = size_half[s] < 9'd16;

      // A header behind the expected line is late. One that is not ahead of the header before
      // it, pushed or waiting, is passed at once and counted late once that record's line is
      // due, because words past the last record published look alike. number + ~before_number
      // is their difference less one.
      before_number[s] = ((waiting[s] != '0) && !waiting_return[s]) ? waiting_number[s] : last_number[s];
      before_valid[s] = ((waiting[s] != '0) && !waiting_return[s]) | last_valid[s];
      return_behind[s] = (word_number[s] - expected[s]) >= 16'h8000;
      return_not_ahead[s] = before_valid[s] & ((word_number[s] + ~before_number[s]) >= 16'h8000);
      return_held[s] = !return_behind[s] & return_not_ahead[s];
      return_late[s] = return_behind[s] | return_held[s];

      // A header that is not late is pushed if its first word and its body have room and no
      // header waits before it. Otherwise up to WAITING_DEPTH such headers wait, by their
      // places, to be read again in order, and the reader goes on passing late records behind
      // them. One more is read again itself, behind them.
      header_room[s] = ((head_level[s] < 3'(STAGING_DEPTH)) | head_pop[s])
                     & ((record_words[s] == 10'd1) | !job_valid[s][1]);
      header_pushed[s] = header_judged[s] & !return_late[s] & header_room[s]
                       & ((waiting[s] == '0) | waiting_return[s]);
      header_wait[s] = header_kept[s] & !return_late[s] & (!header_room[s] | (waiting[s] != '0))
                     & (waiting[s] != (WAITING_BITS + 1)'(WAITING_DEPTH));
      header_retry[s] = header_kept[s] & (return_held[s] ? held_full[s] : (!return_behind[s] & (waiting[s] == (WAITING_BITS + 1)'(WAITING_DEPTH))));
      waiting_done[s] = waiting_return[s] & (header_pushed[s] | return_behind[s] | (return_held[s] & !held_full[s]));
      late_skip[s] = (header_judged[s] & return_behind[s]) | ((held_count[s] != 10'd0) & held_due[s] & !flush[s]);
      head_push[s] = header_pushed[s];
      body_push[s] = body_any[s];
      job_new[s] = header_pushed[s] & (record_words[s] != 10'd1);

      // the header reads behind a record of another size than the stride are dropped, and the
      // next one goes out in this cycle from the record's end
      redirect[s] = header_kept[s] & (!size_small[s] | (size_half[s][3:0] != stride[s][4:1]) | (stride[s] == 5'd0));
      scan_now[s] = redirect[s] ? judge[s] + record_size[s] : scan[s];
      header_window[s] = redirect[s] ? judge_window[s] + record_size[s] : scan_window[s];
      stride_now[s] = header_kept[s] ? (size_small[s] ? 5'(record_size[s]) : 5'd0) : stride[s];
      live_after[s] = redirect[s] ? 2'd0 : headers_live[s] - 2'(header_kept[s]);
    end
  end

  // body reads of the first record, while the body FIFO will have room when they return; words
  // of a record no longer live are not read, nor are those whose slots have passed
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      body_cancel[s] = job_valid[s][0] & (3'(job_seq[s][0] - live_seq[s]) >= 3'(push_count[s] - live_seq[s]));
      next_cancel[s] = job_valid[s][1] & (3'(job_seq[s][1] - live_seq[s]) >= 3'(push_count[s] - live_seq[s]));
      stale_words[s] = play_index[s] - body_index[s];
      body_stale[s] = job_valid[s][0] & live_playing[s] & (job_seq[s][0] == live_seq[s])
                    & (body_index[s] < play_index[s]);
      body_credit[s] = (3'(body_level[s]) + 3'(bodies_out[s])) < 3'(BODY_DEPTH);
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      reads_after[s] = reads_out[s] - 2'(returned[s]);

      header_segment[s] = chain_segment[s][header_window[s][8:5]];
      header_ready[s] = ((6'(header_window[s][10:5]) < 6'(chain_count[s]))
                         & !(line_write & (write_bank == {2'(s), header_segment[s][3]})))
                      | ((6'(header_window[s][10:5]) == 6'(chain_count[s])) & filling_here[s]
                         & (header_window[s][4:0] < words_written) & !line_write);

      body_segment[s] = chain_segment[s][body_window[s][8:5]];
      body_ready[s] = ((6'(body_window[s][10:5]) < 6'(chain_count[s]))
                         & !(line_write & (write_bank == {2'(s), body_segment[s][3]})))
                      | ((6'(body_window[s][10:5]) == 6'(chain_count[s])) & filling_here[s]
                         & (body_window[s][4:0] < words_written) & !line_write);

      waiting_next[s] = waiting_place[s][WAITING_BITS'(waiting_first[s] + WAITING_BITS'(waiting_sent[s]))];
      waiting_window[s] = {waiting_next[s][10:5] - window[s], waiting_next[s][4:0]};
      waiting_segment[s] = chain_segment[s][waiting_window[s][8:5]];
      waiting_ready[s] = ((6'(waiting_window[s][10:5]) < 6'(chain_count[s]))
                         & !(line_write & (write_bank == {2'(s), waiting_segment[s][3]})))
                      | ((6'(waiting_window[s][10:5]) == 6'(chain_count[s])) & filling_here[s]
                         & (waiting_window[s][4:0] < words_written) & !line_write);

      body_request[s] = job_valid[s][0] & !body_cancel[s] & !body_stale[s] & body_credit[s] & body_ready[s];

      // waiting headers are read again one a cycle while the first-word FIFO may take them
      room_soon[s] = ((head_level[s] < 3'(STAGING_DEPTH)) | head_pop_soon[s]) & !job_valid[s][1];
      waiting_request[s] = ((WAITING_BITS + 1)'(waiting_sent[s]) < waiting[s]) & waiting_ready[s] & !job_valid[s][1]
                         & ((4'(head_level[s]) + 4'(waiting_sent[s])) < (4'(STAGING_DEPTH) + 4'(head_pop_soon[s])));

      // A header read goes out at a known place, or at the stride behind one that is out. It
      // gives way to waiting headers that the FIFO may take. One read again for want of room
      // goes out as soon as room may be there when it returns.
      header_request[s] = header_ready[s]
                        & !(((WAITING_BITS + 1)'(waiting_sent[s]) < waiting[s]) & room_soon[s])
                        & (((live_after[s] == 2'd0) & (!wait_room[s] | room_soon[s]))
                          | ((live_after[s] != 2'd0) & (stride_now[s] != 5'd0)));

      read_request[s] = !flush[s] & (flush_left[s] == 5'd0) & (reads_after[s] != 2'd3)
                      & (body_request[s] | waiting_request[s] | header_request[s]);
      body_grant[s] = read_request[s] & body_request[s];
      waiting_grant[s] = read_request[s] & !body_request[s] & waiting_request[s];
      header_grant[s] = read_request[s] & !body_request[s] & !waiting_request[s];

      if (body_request[s]) begin
        request_window[s] = body_window[s];
        request_segment[s] = body_segment[s];
        request_tag[s] = {1'b0, job_seq[s][0], body_index[s][3:0]};
      end else if (waiting_request[s]) begin
        request_window[s] = waiting_window[s];
        request_segment[s] = waiting_segment[s];
        request_tag[s] = 8'hC0;
      end else begin
        request_window[s] = header_window[s];
        request_segment[s] = header_segment[s];
        request_tag[s] = 8'h80;
      end
      request_bank[s] = request_segment[s][3];
      request_addr[s] = {request_segment[s][2:0], request_window[s][4:0]};

      // the first record's body is done, or dropped
      first_done[s] = job_valid[s][0]
                    & (body_cancel[s]
                      | (body_grant[s] & (job_left[s][0] == 10'd1))
                      | (body_stale[s] & (stale_words[s] >= job_left[s][0])));
    end
  end

  // each bank serves its own stream's read in any cycle without a write
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_ce <= 8'd0;
      bank_we <= 8'd0;
      read_valid <= 4'd0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        bank_ce[b] <= (line_write & (write_bank == 3'(b))) | (read_request[b / 2] & (request_bank[b / 2] == b[0]));
        bank_we[b] <= line_write & (write_bank == 3'(b));
      end
      read_valid <= read_request;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (line_write && write_bank == 3'(b)) begin
        bank_addr[b] <= write_addr;
      end else if (read_request[b / 2] && request_bank[b / 2] == b[0]) begin
        bank_addr[b] <= request_addr[b / 2];
      end
    end
    read_bank <= request_bank;
    read_tag <= request_tag;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_valid <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (flush[s]) begin
          last_valid[s] <= 1'b0;
        end else if (header_pushed[s]) begin
          last_valid[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (header_pushed[s]) begin
        last_number[s] <= word_number[s];
      end
    end
  end

  assign push_seq = push_count;

  // passed headers not ahead of the one before, counted one a cycle once its line is due
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      held_full[s] = held_count[s] == 10'h3ff;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_count <= '0;
      held_due <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        held_due[s] <= (held_count[s] != 10'd0) & ((expected[s] - held_number[s]) < 16'h8000);
        if (flush[s]) begin
          held_count[s] <= 10'd0;
        end else begin
          held_count[s] <= held_count[s]
                         + {9'd0, header_judged[s] & return_held[s] & !held_full[s]}
                         - {9'd0, (held_count[s] != 10'd0) & held_due[s] & !(header_judged[s] & return_behind[s])};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (header_judged[s] && return_held[s] && held_count[s] == 10'd0) begin
        held_number[s] <= before_number[s];
      end
    end
  end

  // reader state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window <= '0;
      scan <= '0;
      judge <= '0;
      stride <= '0;
      headers_out <= '0;
      headers_dropped <= '0;
      wait_room <= '0;
      waiting <= '0;
      waiting_first <= '0;
      waiting_sent <= '0;
      waiting_ignored <= '0;
      push_count <= '0;
      bodies_out <= '0;
      reads_out <= '0;
      flush_dropped <= '0;
      flush_left <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        reads_out[s] <= reads_out[s] + 2'(read_request[s]) - 2'(returned[s]);
        if (flush[s]) begin
          window[s] <= 6'd0;
          scan[s] <= 11'd0;
          stride[s] <= 5'd0;
          headers_out[s] <= 2'd0;
          headers_dropped[s] <= 2'd0;
          wait_room[s] <= 1'b0;
          waiting[s] <= '0;
          waiting_sent[s] <= 2'd0;
          waiting_ignored[s] <= 2'd0;
          push_count[s] <= 3'd0;
          bodies_out[s] <= 2'd0;
          flush_left[s] <= chain_count[s] + 5'(appending[s]);
          flush_dropped[s] <= reads_out[s] - 2'(returned[s]);
        end else begin
          if (free_grant[s] && flush_left[s] != 5'd0) begin
            flush_left[s] <= flush_left[s] - 5'd1;
          end
          if (window_shift[s]) begin
            window[s] <= window[s] + 6'd1;
          end
          flush_dropped[s] <= flush_dropped[s] - 2'(returned[s] & (flush_dropped[s] != 2'd0));
          push_count[s] <= push_count[s] + 3'(header_pushed[s]);
          bodies_out[s] <= bodies_out[s] + 2'(body_grant[s]) - 2'(body_any[s]);
          headers_out[s] <= headers_out[s] + 2'(header_grant[s]) - 2'(header_any[s]);
          stride[s] <= stride_now[s];

          // A header read again behind a full waiting list drops the header reads behind it,
          // with any that goes out now.
          if (header_retry[s]) begin
            headers_dropped[s] <= headers_out[s] - 2'd1 + 2'(header_grant[s]);
          end else if (redirect[s]) begin
            headers_dropped[s] <= headers_out[s] - 2'd1;
          end else if (header_any[s] && headers_dropped[s] != 2'd0) begin
            headers_dropped[s] <= headers_dropped[s] - 2'd1;
          end

          // waiting headers, the first read again first
          if (header_wait[s]) begin
            waiting[s] <= waiting[s] + 1'b1;
            waiting_place[s][WAITING_BITS'(waiting_first[s] + waiting[s][WAITING_BITS-1:0])] <= judge[s];
            waiting_number[s] <= word_number[s];
          end else if (waiting_done[s]) begin
            waiting[s] <= waiting[s] - 1'b1;
            waiting_first[s] <= waiting_first[s] + 1'b1;
          end

          // Reads again of waiting headers return in order, the first's first. When it finds
          // no room, the others out are ignored and all are read again.
          if (waiting_return[s] && !waiting_done[s]) begin
            waiting_sent[s] <= 2'd0;
            waiting_ignored[s] <= waiting_sent[s] - 2'd1 + 2'(waiting_grant[s]);
          end else begin
            waiting_sent[s] <= waiting_sent[s] + 2'(waiting_grant[s]) - 2'(waiting_done[s]);
            if (waiting_any[s] && waiting_ignored[s] != 2'd0) begin
              waiting_ignored[s] <= waiting_ignored[s] - 2'd1;
            end
          end

          if (header_retry[s]) begin
            wait_room[s] <= 1'b1;
          end else if (room_soon[s]) begin
            wait_room[s] <= 1'b0;
          end

          // header places after this cycle
          if (header_retry[s]) begin
            scan[s] <= judge[s];
          end else if (redirect[s]) begin
            scan[s] <= judge[s] + ((header_grant[s] && size_small[s]) ? 11'({size_half[s], 2'b00})
                                                                     : record_size[s]);
          end else begin
            scan[s] <= scan[s] + ((header_grant[s] && stride[s] != 5'd0) ? 11'(stride[s]) : 11'd0);
          end
          if (header_grant[s] && live_after[s] == 2'd0) begin
            judge[s] <= scan_now[s];
          end else begin
            judge[s] <= judge[s] + ((header_kept[s] && !redirect[s]) ? 11'(stride[s]) : 11'd0);
          end
        end
      end
    end
  end

  // body jobs in record order, a new one behind those left
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      logic       first_left;
      logic       next_left;
      logic [10:0] first_offset;
      logic [9:0] first_count;
      logic [9:0] first_index;
      logic [10:0] new_offset;
      logic [9:0] new_count;

      first_left = job_valid[s][0] & !first_done[s];
      next_left = job_valid[s][1] & !next_cancel[s];
      first_offset = job_offset[s][0];
      first_count = job_left[s][0];
      first_index = body_index[s];
      if (body_grant[s]) begin
        first_offset = first_offset + 11'd1;
        first_count = first_count - 10'd1;
        first_index = first_index + 10'd1;
      end else if (body_stale[s]) begin
        first_offset = first_offset + 11'(stale_words[s]);
        first_count = first_count - stale_words[s];
        first_index = play_index[s];
      end
      new_offset = (waiting_return[s] ? waiting_place[s][waiting_first[s]] : judge[s]) + 11'd1;
      new_count = record_words[s] - 10'd1;

      if (!reset_n || flush[s]) begin
        job_valid[s] <= 2'd0;
      end else if (first_left) begin
        job_offset[s][0] <= first_offset;
        job_left[s][0] <= first_count;
        body_index[s] <= first_index;
        if (!next_left && job_new[s]) begin
          job_valid[s][1] <= 1'b1;
          job_offset[s][1] <= new_offset;
          job_left[s][1] <= new_count;
          job_seq[s][1] <= push_count[s];
        end else if (!next_left) begin
          job_valid[s][1] <= 1'b0;
        end
      end else if (next_left) begin
        job_offset[s][0] <= job_offset[s][1];
        job_left[s][0] <= job_left[s][1];
        job_seq[s][0] <= job_seq[s][1];
        body_index[s] <= 10'd1;
        if (job_new[s]) begin
          job_offset[s][1] <= new_offset;
          job_left[s][1] <= new_count;
          job_seq[s][1] <= push_count[s];
        end else begin
          job_valid[s][1] <= 1'b0;
        end
      end else begin
        job_valid[s][0] <= job_new[s];
        job_valid[s][1] <= 1'b0;
        job_offset[s][0] <= new_offset;
        job_left[s][0] <= new_count;
        job_seq[s][0] <= push_count[s];
        body_index[s] <= 10'd1;
      end
    end
  end

  // credit return
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      segment_pending <= '0;
      segment_freed_q <= '0;
    end else begin
      segment_freed_q <= segment_freed;
      for (int s = 0; s < 4; s++) begin
        segment_pending[s] <= segment_pending[s]
                            + 5'(segment_freed_q[s])
                            - 5'(credit_any & (credit_select == 3'(s)));
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      credit_request[s] = segment_pending[s] != 5'd0;
      credit_request[s + 4] = start_credit_ready[s];
    end
  end

  always_comb begin
    credit_any = 1'b0;
    credit_select = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (!credit_any && credit_request[3'(credit_pointer + 3'(i))]) begin
        credit_any = 1'b1;
        credit_select = 3'(credit_pointer + 3'(i));
      end
    end
  end

  always_comb begin
    start_credit_taken = 4'd0;
    if (credit_any && credit_select[2]) begin
      start_credit_taken[credit_select[1:0]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_pointer <= 3'd0;
    end else if (credit_any) begin
      credit_pointer <= 3'(credit_select + 3'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      cred_valid <= 1'b0;
      cred_kind <= KIND_LINE;
      cred_stream <= 2'd0;
    end else begin
      cred_valid <= credit_any;
      cred_kind <= credit_select[2];
      cred_stream <= credit_select[1:0];
    end
  end

endmodule
