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
  output logic [3:0][4:0]  read_tag,

  input  logic [3:0]       word_valid,
  input  logic [3:0][4:0]  word_tag,
  input  logic [3:0][11:0] word_length,
  input  logic [3:0][3:0]  word_format,
  input  logic [3:0][15:0] word_number,
  input  logic [3:0][15:0] expected,

  input  logic [3:0][2:0]  fifo_level,
  input  logic [3:0]       fifo_pop,
  input  logic [3:0]       pop_soon,
  output logic [3:0]       fifo_push,
  output logic [3:0]       push_first,

  input  logic [3:0]       take_first,
  input  logic [3:0]       abandon,
  input  logic [3:0]       discard,
  input  logic [3:0][9:0]  play_index,
  input  logic [3:0]       play_step,
  output logic [3:0]       late_skip,

  input  logic [3:0]       start_credit_ready,
  output logic [3:0]       start_credit_taken,

  output logic             cred_valid,
  output logic             cred_kind,
  output logic [1:0]       cred_stream
);

  typedef enum logic [1:0] {
    READ_HEADER,
    READ_BODY,
    READ_SKIP
  } read_mode_t;

  // free lists, one a stream, and segments numbered {stream, bank, row}
  logic [3:0][15:0] free_map;
  logic [3:0][3:0]  next_free;
  logic [3:0][3:0]  lowest_free;
  logic [5:0]       write_segment;

  // segment chains
  logic [3:0][15:0][3:0] chain_mem;
  logic [3:0][3:0]       chain_head;
  logic [3:0][3:0]       chain_tail;
  logic [3:0][4:0]       chain_count;
  logic [3:0][4:0]       chain_count_next;
  logic [3:0][3:0]       head_segment;
  logic [3:0][3:0]       next_segment;
  logic [3:0][3:0]       head_chained;
  logic [3:0][3:0]       next_chained;
  logic [3:0]            appending;
  logic [3:0][3:0]       head_index;
  logic [3:0][3:0]       next_index;

  // segment being written
  logic                  filling;
  logic [1:0]            fill_stream;
  logic [4:0]            words_written;
  logic [3:0]            filling_here;
  logic [3:0]            present;

  // readers
  read_mode_t [3:0]      mode;
  logic [3:0][6:0]       offset;
  logic [3:0][5:0]       header_position;
  logic [3:0][9:0]       body_left;
  logic [3:0][9:0]       record_index;
  logic [3:0]            pad;
  logic [3:0][1:0]       reads_out;
  logic [3:0][1:0]       reads_after;
  logic [3:0][1:0]       reads_dropped;
  logic [3:0]            header_out;
  logic [3:0][1:0]       ahead;
  logic [3:0]            chasing;
  logic [3:0][4:0]       stride;
  logic [3:0][4:0]       stride_less;
  logic [3:0]            held;
  logic [3:0]            held_due;
  logic [3:0][2:0]       queued;
  logic [3:0][4:0]       flush_left;
  logic [3:0]            credit;
  logic [3:0]            header_request;
  logic [3:0]            follow_request;
  logic [3:0]            chase_request;
  logic [3:0]            body_request;
  logic [3:0][6:0]       chase_position;
  logic [3:0][6:0]       request_position;
  logic [3:0][3:0]       request_segment;
  logic [3:0]            request_chained;
  logic [3:0]            request_partial;
  logic [3:0]            request_ready;
  logic [3:0]            head_done;

  // reads and frees
  logic [3:0]      read_request;
  logic [3:0]      read_grant;
  logic [3:0]      request_bank;
  logic [3:0][7:0] request_addr;
  logic [3:0][4:0] request_tag;
  logic [2:0]      write_bank;
  logic [7:0]      write_addr;

  logic [3:0] free_request;
  logic [3:0] free_grant;
  logic       ingress_free;
  logic [3:0] segment_freed;
  logic [3:0] segment_freed_q;

  // word returns
  logic [3:0]       returned;
  logic [3:0]       kept;
  logic [3:0]       abandon_now;
  logic [3:0]       header_return;
  logic [3:0]       header_pushed;
  logic [3:0]       header_retry;
  logic [3:0]       header_room;
  logic [3:0]       header_late;
  logic [3:0]       header_held;
  logic [3:0]       chase_any;
  logic [3:0]       follow_any;
  logic [3:0]       follow_kept;
  logic [3:0]       chase_next;
  logic [3:0][1:0]  ahead_now;
  logic [3:0][1:0]  ahead_dropped;
  logic [3:0][1:0]  record_out;
  logic [3:0]       record_return;
  logic [3:0][15:0] last_number;
  logic [3:0]       last_valid;
  logic [3:0]       return_header;
  logic [3:0][3:0]  return_index;
  logic [3:0][3:0]  return_lag;
  logic [3:0]       return_behind;
  logic [3:0]       return_not_ahead;
  logic [3:0]       return_due;
  logic [3:0]       return_late;
  logic [3:0]       return_held;
  logic [3:0]       return_next;
  logic [3:0][9:0]  return_skip;
  read_mode_t [3:0] return_mode;
  logic [3:0][9:0]  return_left;
  logic [3:0][10:0] record_size;
  logic [3:0][9:0]  record_words;
  logic [3:0]       stale_return;
  logic [3:0]       stale_skip;
  logic [3:0]       stale_far;
  logic [3:0][5:0]  segment_room;
  logic [3:0][6:0]  offset_next;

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
      head_segment[s] = (chain_count[s] == 5'd0) ? write_segment[3:0] : head_chained[s];
      next_segment[s] = (chain_count[s] < 5'd2) ? write_segment[3:0] : next_chained[s];
      chain_count_next[s] = chain_count[s];
      if (line_burst_end && !line_discard && line_stream == 2'(s)) begin
        chain_count_next[s] = chain_count_next[s] + 5'd1;
      end
      if (free_grant[s]) begin
        chain_count_next[s] = chain_count_next[s] - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_burst_end && !line_discard) begin
      chain_mem[line_stream][chain_tail[line_stream]] <= write_segment[3:0];
    end
  end

  // The first two chained segments are kept in registers, taken from the chain a cycle ahead
  // with this cycle's free and append, to keep the chain's mux off the read requests.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      head_index[s] = chain_head[s] + 4'(free_grant[s]);
      next_index[s] = head_index[s] + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      head_chained[s] <= (appending[s] && chain_tail[s] == head_index[s]) ? write_segment[3:0] : chain_mem[s][head_index[s]];
      next_chained[s] <= (appending[s] && chain_tail[s] == next_index[s]) ? write_segment[3:0] : chain_mem[s][next_index[s]];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      chain_head <= '0;
      chain_tail <= '0;
      chain_count <= '0;
    end else begin
      chain_count <= chain_count_next;
      for (int s = 0; s < 4; s++) begin
        if (appending[s]) begin
          chain_tail[s] <= chain_tail[s] + 4'd1;
        end
        if (free_grant[s]) begin
          chain_head[s] <= chain_head[s] + 4'd1;
        end
      end
    end
  end

  // the write owns its bank
  assign write_bank = write_segment[5:3];
  assign write_addr = {write_segment[2:0], line_word_index};

  // A reader reads a window of two segments, its head segment at offsets 0 to 31 and the next
  // one at 32 to 63, so that reads go on across a segment end while the head's reads are out.
  // The head segment is freed, and the window moves on by 32, once the reader has passed it
  // and no header read in it is out. A segment being written is read only below the count of
  // words whose write had been issued a cycle earlier, in no cycle in which the ingress writes,
  // and never for a header read one record on.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      filling_here[s] = filling & (fill_stream == 2'(s)) & !stream_error[s];
      present[s] = (chain_count[s] != 5'd0) | filling_here[s];
      head_done[s] = (offset[s] >= 7'd32) & (!header_out[s] | header_position[s][5]);
    end
  end

  // A read is issued while the FIFO will have room when it returns. A head word that the
  // formatter ends within three slots counts as room, because a strobe delays its pop by one
  // cycle at most. Header reads go out without room, so that late records are passed at one a
  // cycle. A header that is not late is pushed only if the FIFO has room when it returns, and
  // is read again otherwise.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      reads_after[s] = reads_out[s] - 2'(returned[s]);
      credit[s] = (4'(fifo_level[s]) + 4'(reads_out[s])) < (4'(STAGING_DEPTH) + 4'(pop_soon[s]));

      // While a header is out, the reader reads on: the next word, or after a late record or
      // one without body words, a header read at every record length on, where the next
      // headers lie if the records are alike.
      chase_position[s] = offset[s] + 7'(stride_less[s]);
      header_request[s] = (mode[s] == READ_HEADER) & !header_out[s];
      follow_request[s] = (mode[s] == READ_HEADER) & header_out[s] & !chasing[s] & (ahead[s] == 2'd0);
      chase_request[s] = (mode[s] == READ_HEADER) & header_out[s] & chasing[s] & (stride[s] != 5'd0);
      body_request[s] = (mode[s] == READ_BODY) & !stale_skip[s];

      request_position[s] = chase_request[s] ? chase_position[s] : offset[s];
      request_segment[s] = request_position[s][5] ? next_segment[s] : head_segment[s];
      request_chained[s] = (chain_count[s] > 5'(request_position[s][5]))
                         & !(line_write & (write_bank == {2'(s), request_segment[s][3]}));
      request_partial[s] = (chain_count[s] == 5'(request_position[s][5]))
                         & filling_here[s]
                         & (request_position[s][4:0] < words_written)
                         & !line_write
                         & !chase_request[s];
      request_ready[s] = !request_position[s][6] & (request_chained[s] | request_partial[s]);

      read_request[s] = !flush[s]
                      & (flush_left[s] == 5'd0)
                      & request_ready[s]
                      & (reads_after[s] != 2'd3)
                      & (header_request[s]
                        | chase_request[s]
                        | ((follow_request[s] | body_request[s]) & credit[s]));
      request_tag[s] = {header_request[s] | chase_request[s], record_index[s][3:0]};
      request_bank[s] = request_segment[s][3];
      request_addr[s] = {request_segment[s][2:0], request_position[s][4:0]};
    end
  end

  // each bank serves its own stream's read in any cycle without a write
  assign read_grant = read_request;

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

  // header judgement, formed for every stream from its own crossbar output
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      // record length in 128-bit words, header word included, and with its padding
      record_words[s] = (word_format[s] == FORMAT_RAW8) ? 10'((13'(word_length[s]) + 13'd23) >> 4)
                                                        : 10'((13'(word_length[s]) + 13'd11) >> 3);
      record_size[s] = 11'(record_words[s]) + 11'(record_words[s][0]);

      // A header behind the expected line is late. One that is not ahead of the header pushed
      // before it is late once that record's line is due or passed, and is held until then,
      // because that record may still wait for its line. number + ~last_number is their
      // difference less one.
      return_header[s] = word_tag[s][4];
      return_index[s] = word_tag[s][3:0];
      return_behind[s] = (word_number[s] - expected[s]) >= 16'h8000;
      return_not_ahead[s] = last_valid[s] & ((word_number[s] + ~last_number[s]) >= 16'h8000);
      return_due[s] = (expected[s] - last_number[s]) < 16'h8000;
      return_late[s] = return_behind[s] | (return_not_ahead[s] & return_due[s]);
      return_held[s] = return_not_ahead[s] & !return_late[s];
      push_first[s] = return_header[s];

      // A word read behind the header is the first body word, or the padding of a record
      // without a body.
      return_next[s] = follow_any[s];
      return_skip[s] = record_size[s][9:0] - 10'd1 - 10'(return_next[s]);

      if (record_words[s] == 10'd1) begin
        return_mode[s] = READ_SKIP;
        return_left[s] = 10'(!return_next[s]);
      end else if (return_next[s] && record_words[s] == 10'd2) begin
        return_mode[s] = READ_SKIP;
        return_left[s] = 10'd0;
      end else begin
        return_mode[s] = READ_BODY;
        return_left[s] = record_words[s] - 10'd1 - 10'(return_next[s]);
      end
    end
  end

  // Words return in issue order. A pushed word reaches the FIFO head in the next cycle, so a
  // word whose last slot is playing now is stale as well and is dropped rather than played
  // one word late. A header finds room also in a cycle in which the formatter pops.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      returned[s] = word_valid[s];
      kept[s] = returned[s] & (reads_dropped[s] == 2'd0) & !flush[s];
      header_return[s] = kept[s] & return_header[s];
      header_late[s] = header_return[s] & return_late[s];
      header_held[s] = header_return[s] & return_held[s];
      header_room[s] = (fifo_level[s] < 3'(STAGING_DEPTH)) | fifo_pop[s];
      header_pushed[s] = header_return[s] & !return_late[s] & !return_held[s] & header_room[s];
      header_retry[s] = header_return[s] & !return_late[s] & !return_held[s] & !header_room[s];

      // reads behind the returning header, one of which may go out in this cycle
      ahead_now[s] = ahead[s] + {1'b0, read_grant[s] & (follow_request[s] | chase_request[s])};
      chase_any[s] = chasing[s] & (ahead_now[s] != 2'd0);
      follow_any[s] = !chasing[s] & (ahead_now[s] != 2'd0);
      chase_next[s] = (header_late[s] | (header_pushed[s] & (record_words[s] == 10'd1)))
                    & chase_any[s] & (record_size[s] == 11'(stride[s]));
      follow_kept[s] = follow_any[s] & header_pushed[s] & (record_words[s] != 10'd1);
      ahead_dropped[s] = (header_return[s] & !chase_next[s] & !follow_kept[s]) ? ahead_now[s] : 2'd0;

      abandon_now[s] = (abandon[s] & (queued[s] == 3'd0)) | (discard[s] & (queued[s] == 3'd1));
      // A word returns at most three words behind the playing one and six ahead of it, so
      // its index is carried modulo 16.
      return_lag[s] = play_index[s][3:0] - return_index[s];
      stale_return[s] = (queued[s] == 3'd0)
                      & (((return_lag[s] != 4'd0) & !return_lag[s][3])
                        | (play_step[s] & (return_lag[s] == 4'd0)));
      fifo_push[s] = header_pushed[s] | (kept[s] & !return_header[s] & !abandon_now[s] & !stale_return[s]);

      // reads out ahead of the header being read, which return first
      record_out[s] = reads_out[s] - 2'(header_out[s]) - ahead[s];
      record_return[s] = returned[s] & (record_out[s] != 2'd0);
    end
  end

  // words of the playing record whose slots have passed are skipped unread, a segment
  // at a time while far behind, so that the skip stays off the long paths
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      segment_room[s] = 6'd32 - 6'(offset[s][4:0]);
      stale_skip[s] = (mode[s] == READ_BODY)
                    & (queued[s] == 3'd0)
                    & (record_index[s] < play_index[s])
                    & present[s]
                    & (offset[s] < 7'd32)
                    & (flush_left[s] == 5'd0);
      stale_far[s] = play_index[s] - record_index[s] >= 10'(segment_room[s]);
    end
  end

  // a held record is counted late once the line of the record before it is due or passed,
  // since a strobe's discard can step the expected line over it by 32
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_due <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        held_due[s] <= held[s] & ((expected[s] - last_number[s]) < 16'h8000);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      late_skip[s] = header_late[s] | (held[s] & held_due[s] & !flush[s]);
    end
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

  // The reader's offset after this cycle's read, skip or header, less 32 when it frees its
  // head segment (a flush's frees leave it at 0). A header that returns without being taken as the next one sends the
  // reader back behind it.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      offset_next[s] = offset[s];
      if (read_grant[s]) begin
        offset_next[s] = chase_request[s] ? offset[s] + 7'(stride[s]) : offset[s] + 7'd1;
      end
      if (mode[s] == READ_BODY && !abandon_now[s] && !read_grant[s] && stale_skip[s]) begin
        offset_next[s] = stale_far[s] ? 7'd32 : offset[s] + 7'd1;
      end
      if (mode[s] == READ_SKIP && !held[s] && body_left[s] != 10'd0 && present[s]
          && offset[s] < 7'd32 && flush_left[s] == 5'd0) begin
        offset_next[s] = (body_left[s] >= 10'(segment_room[s])) ? 7'd32 : offset[s] + 7'(body_left[s]);
      end
      if (header_retry[s]) begin
        offset_next[s] = 7'(header_position[s]);
      end else if (header_return[s] && !chase_next[s]) begin
        offset_next[s] = 7'(header_position[s]) + 7'd1 + 7'(return_next[s]);
      end
      if (free_grant[s] && flush_left[s] == 5'd0) begin
        offset_next[s] = offset_next[s] - 7'd32;
      end
    end
  end

  // reader state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mode <= {4{READ_HEADER}};
      offset <= '0;
      header_position <= '0;
      body_left <= '0;
      record_index <= '0;
      pad <= '0;
      reads_out <= '0;
      reads_dropped <= '0;
      header_out <= '0;
      ahead <= '0;
      chasing <= '0;
      stride <= '0;
      stride_less <= '0;
      held <= '0;
      queued <= '0;
      flush_left <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        reads_out[s] <= reads_out[s] + 2'(read_grant[s]) - 2'(returned[s]);
        if (flush[s]) begin
          mode[s] <= READ_HEADER;
          offset[s] <= 7'd0;
          body_left[s] <= 10'd0;
          record_index[s] <= 10'd0;
          header_out[s] <= 1'b0;
          ahead[s] <= 2'd0;
          chasing[s] <= 1'b0;
          held[s] <= 1'b0;
          queued[s] <= 3'd0;
          flush_left[s] <= chain_count[s] + 5'(appending[s]);
          reads_dropped[s] <= reads_out[s] - 2'(returned[s]);
        end else begin
          offset[s] <= offset_next[s];

          if (free_grant[s] && flush_left[s] != 5'd0) begin
            flush_left[s] <= flush_left[s] - 5'd1;
          end

          // records whose first word is in the FIFO and not yet taken
          queued[s] <= queued[s] + 3'(header_pushed[s]) - 3'(take_first[s]);

          // The reads out for an abandoned record are dropped, and so are the reads behind a
          // header that is not taken as the next one, unless the word behind it is its first
          // body word.
          if (abandon_now[s]) begin
            reads_dropped[s] <= record_out[s] - 2'(record_return[s]) + 2'(read_grant[s] & (mode[s] == READ_BODY))
                              + ahead_dropped[s];
          end else begin
            reads_dropped[s] <= reads_dropped[s] - 2'(returned[s] & (reads_dropped[s] != 2'd0)) + ahead_dropped[s];
          end

          if (header_return[s]) begin
            pad[s] <= record_words[s][0];
            chasing[s] <= header_late[s] | (!header_held[s] & (record_words[s] == 10'd1));
            stride[s] <= (record_size[s] < 11'd32) ? 5'(record_size[s]) : 5'd0;
            stride_less[s] <= 5'(record_size[s] - 11'd1);
          end

          // header position in the window, which moves with a free
          if (read_grant[s] && header_request[s]) begin
            header_position[s] <= offset[s][5:0] - (free_grant[s] ? 6'd32 : 6'd0);
          end else if (chase_next[s]) begin
            header_position[s] <= header_position[s] + 6'(stride[s]) - (free_grant[s] ? 6'd32 : 6'd0);
          end else if (free_grant[s] && header_out[s]) begin
            header_position[s] <= header_position[s] - 6'd32;
          end

          if (read_grant[s] && header_request[s]) begin
            header_out[s] <= 1'b1;
            ahead[s] <= 2'd0;
            record_index[s] <= 10'd1;
          end else if (read_grant[s] && follow_request[s]) begin
            ahead[s] <= 2'd1;
            record_index[s] <= 10'd2;
          end else if (read_grant[s] && chase_request[s]) begin
            ahead[s] <= ahead[s] + 2'd1;
          end else if (read_grant[s]) begin
            record_index[s] <= record_index[s] + 10'd1;
          end

          // A header returns only in READ_HEADER, so its branches come last, which keeps the
          // crossbar word off the others.
          if (abandon_now[s] && mode[s] == READ_BODY) begin
            mode[s] <= READ_SKIP;
            body_left[s] <= body_left[s] - 10'(read_grant[s]) + 10'(pad[s]);
          end else if (read_grant[s] && mode[s] == READ_BODY) begin
            if (body_left[s] != 10'd1) begin
              body_left[s] <= body_left[s] - 10'd1;
            end else if (pad[s]) begin
              mode[s] <= READ_SKIP;
            end else begin
              mode[s] <= READ_HEADER;
              body_left[s] <= 10'd0;
            end
          end else if (stale_skip[s] && stale_far[s]) begin
            record_index[s] <= record_index[s] + 10'(segment_room[s]);
            body_left[s] <= body_left[s] - 10'(segment_room[s]);
          end else if (stale_skip[s]) begin
            record_index[s] <= record_index[s] + 10'd1;
            body_left[s] <= body_left[s] - 10'd1;
          end else if (mode[s] == READ_SKIP) begin
            if (held[s]) begin
              held[s] <= !held_due[s];
            end else if (body_left[s] == 10'd0) begin
              mode[s] <= READ_HEADER;
            end else if (present[s] && offset[s] < 7'd32 && flush_left[s] == 5'd0) begin
              if (body_left[s] >= 10'(segment_room[s])) begin
                body_left[s] <= body_left[s] - 10'(segment_room[s]);
              end else begin
                mode[s] <= READ_HEADER;
                body_left[s] <= 10'd0;
              end
            end
          end else if (chase_next[s]) begin
            // the header read behind the returning one is the next one
            ahead[s] <= ahead_now[s] - 2'd1;
          end else if (header_return[s]) begin
            header_out[s] <= 1'b0;
            ahead[s] <= 2'd0;
            if (!header_retry[s]) begin
              held[s] <= header_held[s];
              mode[s] <= header_pushed[s] ? return_mode[s] : READ_SKIP;
              body_left[s] <= header_pushed[s] ? return_left[s] : return_skip[s];
            end
          end
        end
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
