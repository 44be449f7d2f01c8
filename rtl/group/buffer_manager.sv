module buffer_manager
  import iquitos_pkg::*;
(
  input  logic            clk,
  input  logic            reset_n,
  input  logic            port_reset_n,

  input  logic            line_write,
  input  logic            line_burst_start,
  input  logic            line_burst_end,
  input  logic            line_discard,
  input  logic [4:0]      line_word_index,
  input  logic [1:0]      line_stream,
  input  logic [3:0]      flush,
  input  logic [3:0]      stream_error,

  output logic [7:0]      bank_ce,
  output logic [7:0]      bank_we,
  output logic [7:0][7:0] bank_addr,

  output logic            read_valid,
  output logic [2:0]      read_bank,
  output logic [1:0]      read_stream,

  input  logic            word_valid,
  input  logic [1:0]      word_stream,
  input  logic [11:0]     word_length,
  input  logic [3:0]      word_format,
  input  logic [15:0]     word_number,
  input  logic [3:0][15:0] expected,

  input  logic [3:0]      fifo_full,
  input  logic [3:0]      fifo_many,
  output logic [3:0]      fifo_push,
  output logic            push_first,

  input  logic [3:0]      take_first,
  input  logic [3:0]      abandon,
  input  logic [3:0]      discard,
  input  logic [3:0][9:0] play_index,
  input  logic [3:0]      play_step,
  output logic [3:0]      late_skip,

  input  logic [3:0]      start_credit_ready,
  output logic [3:0]      start_credit_taken,

  output logic            cred_valid,
  output logic            cred_kind,
  output logic [1:0]      cred_stream
);

  typedef enum logic [1:0] {
    READ_HEADER,
    READ_BODY,
    READ_SKIP
  } read_mode_t;

  // free list
  logic [63:0] free_map;
  logic [5:0]  next_free;
  logic [5:0]  lowest_free;
  logic [5:0]  write_segment;

  // segment chains
  logic [3:0][15:0][5:0] chain_mem;
  logic [3:0][3:0]       chain_head;
  logic [3:0][3:0]       chain_tail;
  logic [3:0][4:0]       chain_count;
  logic [3:0][4:0]       chain_count_next;
  logic [3:0][5:0]       head_segment;
  logic [3:0][5:0]       chained_head;

  // segment being written
  logic                  filling;
  logic [1:0]            fill_stream;
  logic [4:0]            words_written;
  logic [3:0]            filling_here;
  logic [3:0]            present;
  logic [3:0]            chained_ready;
  logic [3:0]            partial_ready;

  // readers
  read_mode_t [3:0]      mode;
  logic [3:0][5:0]       offset;
  logic [3:0][9:0]       body_left;
  logic [3:0][9:0]       record_index;
  logic [3:0]            pad;
  logic [3:0]            inflight;
  logic [3:0]            inflight_header;
  logic [3:0]            drop_inflight;
  logic [3:0][2:0]       queued;
  logic [3:0][4:0]       flush_left;

  // arbitration
  logic [3:0] read_request;
  logic [3:0] read_grant;
  logic [1:0] read_pointer;
  logic       read_any;
  logic [1:0] read_select;
  logic [2:0] write_bank;
  logic [7:0] write_addr;
  logic [2:0] grant_bank;
  logic [7:0] grant_addr;

  logic [3:0] free_request;
  logic [3:0] free_grant;
  logic [1:0] free_pointer;
  logic       free_any;
  logic [1:0] free_select;
  logic       ingress_free;
  logic [5:0] freed_segment;
  logic [3:0] segment_freed;

  // word returns
  logic [3:0]      returned;
  logic [3:0]      abandon_now;
  logic [3:0]      header_return;
  logic [3:0]      header_pushed;
  logic [15:0]     header_number;
  logic [3:0][15:0] last_number;
  logic [3:0]      last_valid;
  logic [15:0]     previous_number;
  logic            previous_valid;
  logic            not_ahead;
  logic [3:0]      stale_return;
  logic [3:0]      stale_skip;
  logic [3:0]      stale_far;
  logic [3:0][5:0] segment_room;
  logic [9:0]      record_words;

  // credits
  logic [3:0][4:0] segment_pending;
  logic [7:0]      credit_request;
  logic [2:0]      credit_pointer;
  logic            credit_any;
  logic [2:0]      credit_select;

  // lowest free segment, registered because allocations are a burst apart
  always_comb begin
    lowest_free = 6'd0;
    for (int i = 63; i >= 0; i--) begin
      if (free_map[i]) begin
        lowest_free = 6'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_free <= 6'd0;
    end else begin
      next_free <= lowest_free;
    end
  end

  always_ff @(posedge clk) begin
    if (line_burst_start) begin
      write_segment <= next_free;
    end
  end

  // a discarded ingress burst frees first, then the readers in turn
  assign ingress_free = line_burst_end & line_discard;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      free_request[s] = (chain_count[s] != 5'd0) & (offset[s][5] | (flush_left[s] != 5'd0));
    end
  end

  always_comb begin
    free_grant = 4'd0;
    free_any = 1'b0;
    free_select = 2'd0;
    for (int i = 0; i < 4; i++) begin
      if (!free_any && !ingress_free && free_request[2'(free_pointer + 2'(i))]) begin
        free_any = 1'b1;
        free_select = 2'(free_pointer + 2'(i));
      end
    end
    if (free_any) begin
      free_grant[free_select] = 1'b1;
    end
  end

  assign freed_segment = ingress_free ? write_segment : head_segment[free_select];

  always_comb begin
    segment_freed = free_grant;
    if (ingress_free) begin
      segment_freed[line_stream] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_pointer <= 2'd0;
    end else if (free_any) begin
      free_pointer <= 2'(free_select + 2'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_map <= '1;
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (line_burst_start && next_free == 6'(i)) begin
          free_map[i] <= 1'b0;
        end else if ((ingress_free || free_any) && freed_segment == 6'(i)) begin
          free_map[i] <= 1'b1;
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

  // With its chain empty a reader takes the segment being written as its head, and reads
  // only words whose write was issued in an earlier cycle. A write and a later read pass the
  // same bank register, so the write reaches the bank first.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      filling_here[s] = filling & (fill_stream == 2'(s)) & !stream_error[s];
      present[s] = (chain_count[s] != 5'd0) | filling_here[s];
      chained_ready[s] = (chain_count[s] != 5'd0) & !(line_write & (chained_head[s][5:3] == write_bank));
      partial_ready[s] = (chain_count[s] == 5'd0) & filling_here[s] & (offset[s] < {1'b0, words_written}) & !line_write;
    end
  end

  // chains
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      chained_head[s] = chain_mem[s][chain_head[s]];
      head_segment[s] = (chain_count[s] == 5'd0) ? write_segment : chained_head[s];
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
      chain_mem[line_stream][chain_tail[line_stream]] <= write_segment;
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
        if (line_burst_end && !line_discard && line_stream == 2'(s)) begin
          chain_tail[s] <= chain_tail[s] + 4'd1;
        end
        if (free_grant[s]) begin
          chain_head[s] <= chain_head[s] + 4'd1;
        end
      end
    end
  end

  // the write owns its bank, and one read goes to another bank
  assign write_bank = write_segment[5:3];
  assign write_addr = {write_segment[2:0], line_word_index};

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      read_request[s] = !inflight[s]
                      & !flush[s]
                      & (flush_left[s] == 5'd0)
                      & !offset[s][5]
                      & !fifo_full[s]
                      & ((mode[s] == READ_HEADER) | ((mode[s] == READ_BODY) & !stale_skip[s]))
                      & (chained_ready[s] | partial_ready[s]);
    end
  end

  always_comb begin
    read_grant = 4'd0;
    read_any = 1'b0;
    read_select = 2'd0;
    for (int i = 0; i < 4; i++) begin
      if (!read_any && read_request[2'(read_pointer + 2'(i))]) begin
        read_any = 1'b1;
        read_select = 2'(read_pointer + 2'(i));
      end
    end
    if (read_any) begin
      read_grant[read_select] = 1'b1;
    end
  end

  assign grant_bank = head_segment[read_select][5:3];
  assign grant_addr = {head_segment[read_select][2:0], offset[read_select][4:0]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= 2'd0;
    end else if (read_any) begin
      read_pointer <= 2'(read_select + 2'd1);
    end
  end

  // bank controls
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_ce <= 8'd0;
      bank_we <= 8'd0;
      read_valid <= 1'b0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        bank_ce[b] <= (line_write & (write_bank == 3'(b))) | (read_any & (grant_bank == 3'(b)));
        bank_we[b] <= line_write & (write_bank == 3'(b));
      end
      read_valid <= read_any;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (line_write && write_bank == 3'(b)) begin
        bank_addr[b] <= write_addr;
      end else if (read_any && grant_bank == 3'(b)) begin
        bank_addr[b] <= grant_addr;
      end
    end
    read_bank <= grant_bank;
    read_stream <= read_select;
  end

  // record length in 128-bit words, header word included
  assign record_words = (word_format == FORMAT_RAW8) ? 10'((13'(word_length) + 13'd23) >> 4)
                                                     : 10'((13'(word_length) + 13'd11) >> 3);

  // a pushed word reaches the FIFO head in the next cycle, so a word whose last slot is
  // playing now is stale as well and is dropped rather than played one word late
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      returned[s] = word_valid & (word_stream == 2'(s));
      abandon_now[s] = ((abandon[s] & (queued[s] == 3'd0)) | (discard[s] & (queued[s] == 3'd1)))
                     & ((mode[s] != READ_HEADER) | (inflight[s] & !inflight_header[s]));
      header_return[s] = returned[s] & !drop_inflight[s] & inflight_header[s];
      stale_return[s] = (queued[s] == 3'd0)
                      & !inflight_header[s]
                      & ((record_index[s] - 10'd1 < play_index[s])
                        | (play_step[s] & (record_index[s] - 10'd1 == play_index[s])));
      fifo_push[s] = returned[s] & !drop_inflight[s] & !abandon_now[s] & !stale_return[s] & !flush[s];
    end
  end

  // words of the playing record whose slots have passed are skipped unread, a segment
  // at a time while far behind, so that the skip stays off the long paths
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      segment_room[s] = 6'd32 - offset[s];
      stale_skip[s] = (mode[s] == READ_BODY)
                    & (queued[s] == 3'd0)
                    & !inflight[s]
                    & (record_index[s] < play_index[s])
                    & present[s]
                    & !offset[s][5]
                    & (flush_left[s] == 5'd0);
      stale_far[s] = play_index[s] - record_index[s] >= 10'(segment_room[s]);
    end
  end

  assign push_first = |header_return;

  // a header that entered the FIFO behind the expected line is taken back out of the tail in
  // the next cycle, because at the head it would stall a line that follows back to back. The
  // compare runs from registers to keep it off the crossbar paths. A header that is alone in
  // the FIFO is left to the formatter.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      header_pushed <= '0;
    end else begin
      header_pushed <= header_return & fifo_push;
    end
  end

  always_ff @(posedge clk) begin
    header_number <= word_number;
    previous_number <= last_number[word_stream];
  end

  // a header that is not ahead of the stream's previous header is late by the time it reaches
  // the head, so it is taken back like a late one and cannot stall a line released back to
  // back. A returning header is always pushed unless flushed, so its number is kept without
  // the push term, which is on the FIFO's long paths.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_valid <= '0;
      previous_valid <= 1'b0;
    end else begin
      previous_valid <= last_valid[word_stream];
      for (int s = 0; s < 4; s++) begin
        if (flush[s]) begin
          last_valid[s] <= 1'b0;
        end else if (header_return[s]) begin
          last_valid[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (header_return[s]) begin
        last_number[s] <= word_number;
      end
    end
  end

  // header_number + ~previous_number is their difference less one
  assign not_ahead = previous_valid & ((header_number + ~previous_number) >= 16'h8000);

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      late_skip[s] = header_pushed[s]
                   & ((header_number - expected[s] >= 16'h8000) | not_ahead)
                   & fifo_many[s]
                   & !flush[s];
    end
  end

  // reader state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mode <= {4{READ_HEADER}};
      offset <= '0;
      body_left <= '0;
      record_index <= '0;
      pad <= '0;
      inflight <= '0;
      inflight_header <= '0;
      drop_inflight <= '0;
      queued <= '0;
      flush_left <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (flush[s]) begin
          mode[s] <= READ_HEADER;
          offset[s] <= 6'd0;
          body_left[s] <= 10'd0;
          record_index[s] <= 10'd0;
          queued[s] <= 3'd0;
          flush_left[s] <= chain_count_next[s];
          inflight[s] <= inflight[s] & !returned[s];
          drop_inflight[s] <= inflight[s] & !returned[s];
        end else begin
          if (free_grant[s]) begin
            offset[s] <= 6'd0;
            if (flush_left[s] != 5'd0) begin
              flush_left[s] <= flush_left[s] - 5'd1;
            end
          end

          if (returned[s]) begin
            inflight[s] <= 1'b0;
            drop_inflight[s] <= 1'b0;
          end

          // records whose first word is in the FIFO and not yet taken
          queued[s] <= queued[s] + 3'(header_return[s] & fifo_push[s]) - 3'(take_first[s]) - 3'(late_skip[s]);

          if (read_grant[s]) begin
            offset[s] <= offset[s] + 6'd1;
            record_index[s] <= (mode[s] == READ_HEADER) ? 10'd1 : record_index[s] + 10'd1;
            inflight[s] <= 1'b1;
            inflight_header[s] <= mode[s] == READ_HEADER;
          end

          if (abandon_now[s] || late_skip[s]) begin
            mode[s] <= READ_SKIP;
            drop_inflight[s] <= (inflight[s] & !returned[s]) | read_grant[s];
            if (mode[s] == READ_BODY) begin
              body_left[s] <= body_left[s] - 10'(read_grant[s]) + 10'(pad[s]);
            end
          end else if (header_return[s]) begin
            pad[s] <= record_words[0];
            if (record_words == 10'd1) begin
              mode[s] <= READ_SKIP;
              body_left[s] <= 10'd1;
            end else begin
              mode[s] <= READ_BODY;
              body_left[s] <= record_words - 10'd1;
            end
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
            offset[s] <= 6'd32;
            record_index[s] <= record_index[s] + 10'(segment_room[s]);
            body_left[s] <= body_left[s] - 10'(segment_room[s]);
          end else if (stale_skip[s]) begin
            offset[s] <= offset[s] + 6'd1;
            record_index[s] <= record_index[s] + 10'd1;
            body_left[s] <= body_left[s] - 10'd1;
          end else if (mode[s] == READ_SKIP) begin
            if (body_left[s] == 10'd0) begin
              mode[s] <= READ_HEADER;
            end else if (present[s] && !offset[s][5] && flush_left[s] == 5'd0) begin
              if (body_left[s] >= 10'(segment_room[s])) begin
                offset[s] <= 6'd32;
                body_left[s] <= body_left[s] - 10'(segment_room[s]);
              end else begin
                offset[s] <= offset[s] + 6'(body_left[s]);
                body_left[s] <= 10'd0;
              end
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
    end else begin
      for (int s = 0; s < 4; s++) begin
        segment_pending[s] <= segment_pending[s]
                            + 5'(segment_freed[s])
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
