module start_time_store (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_enable,

  input  logic             start_write,
  input  logic             start_discard,
  input  logic [1:0]       word_stream,
  input  logic [1:0]       write_flags,
  input  logic [3:0]       flush,

  output logic [1:0]       bank_ce,
  output logic [1:0]       bank_we,
  output logic [1:0][7:0]  bank_addr,
  input  logic [1:0][63:0] bank_rdata,

  input  logic [3:0]       pop,
  input  logic [3:0]       skip,
  output logic [3:0]       start_valid,
  output logic [3:0][31:0] start_time,
  output logic [3:0]       skipped,

  output logic [3:0]       credit_ready,
  input  logic [3:0]       credit_taken
);

  logic [3:0][7:0]  write_pointer;
  logic [3:0][7:0]  read_pointer;
  logic [3:0][7:0]  flag_seen;
  logic [3:0][1:0]  held;
  logic [3:0]       upper_half;
  logic [3:0]       popped;
  logic [3:0]       streaming;
  logic [3:0][63:0] head;
  logic [3:0][7:0]  credit_pending;

  logic             mark_valid;
  logic [1:0]       mark_stream;
  logic [2:0]       mark_group;
  logic             mark_first;
  logic             mark_flag;

  logic [3:0]       refill_request;
  logic [1:0]       bank_write;
  logic [1:0]       bank_read;
  logic [1:0]       read_select;
  logic [1:0]       read_priority;
  logic [1:0]       return_valid;
  logic [1:0]       return_select;
  logic [1:0]       issue_valid;
  logic [1:0]       issue_select;
  logic [3:0]       reading;
  logic [3:0]       returning;
  logic [3:0]       issued;
  logic [3:0][2:0]  entries;
  logic [3:0][3:0]  occupied;
  logic [3:0]       head_done;
  logic [3:0]       word_freed;
  logic [3:0]       room;
  logic [3:0]       arrive;
  logic [3:0][1:0]  kept;
  logic [3:0]       head_load;
  logic [3:0]       next_load;
  logic [3:0]       third_load;
  logic [3:0]       head_clk;
  logic [3:0]       next_clk;
  logic [3:0]       third_clk;
  logic [3:0]       flag_ahead;
  logic [3:0]       write_pending;
  logic [3:0]       skip_ready;
  logic [3:0][7:0]  flush_credits;

  // read state
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      reading[s] = bank_read[s / 2] & (read_select[s / 2] == 1'(s % 2));
      issued[s] = issue_valid[s / 2] & (issue_select[s / 2] == 1'(s % 2));
      returning[s] = return_valid[s / 2] & (return_select[s / 2] == 1'(s % 2));
      entries[s] = {held[s], 1'b0} - 3'(upper_half[s]);
      occupied[s] = 4'(entries[s]) + {2'd0, issued[s], 1'b0} + {2'd0, returning[s], 1'b0};
      head_done[s] = pop[s] & upper_half[s];
      word_freed[s] = head_done[s];
    end
  end

  // refill requests
  // Six start times a stream, counting reads in flight. A read issued in cycle t gives
  // start_valid in t + 3, and after two write cycles t and t + 1 the next read's start times
  // come in t + 5, so the pops of t to t + 4 need five held or in flight at t. At one pop a
  // cycle a stream at its limit reads in every other cycle and swings between five and six.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      room[s] = (occupied[s] < 4'd5) | ((occupied[s] == 4'd5) & pop[s]);
      refill_request[s] = room[s] & (write_pointer[s] != read_pointer[s]) & !flush[s]
                        & !skip_ready[s];
    end
  end

  // discard
  // A whole group of 16 pair words whose flag bit is clear holds no frame start and is passed
  // over unread. Its bit restarts with the group's first word in each lap, so once the writer
  // is a lap ahead inside the reader's group, the bit no longer covers the reader's words.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      flag_ahead[s] = flag_seen[s][read_pointer[s][6:4]]
                    | ((write_pointer[s][6:4] == read_pointer[s][6:4])
                       & (write_pointer[s][7] != read_pointer[s][7])
                       & (write_pointer[s][3:0] != 4'd0));
      write_pending[s] = (bank_we[s / 2] & (bank_addr[s / 2][7] == 1'(s % 2)))
                       | (mark_valid & (mark_stream == 2'(s)));
      skip_ready[s] = skip[s] & !flag_ahead[s] & (read_pointer[s][3:0] == 4'd0)
                    & (write_pointer[s][7:4] != read_pointer[s][7:4]);
      skipped[s] = skip_ready[s] & (held[s] == 2'd0) & !issued[s] & !returning[s]
                 & !write_pending[s] & !flush[s];
    end
  end

  // The write goes first, and the two readers of a bank alternate. A stream that took a start
  // time in each of the last two cycles may take one in every cycle, so it goes first.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_write[b] = start_write & (word_stream[1] == 1'(b));
      if (refill_request[2 * b] && refill_request[2 * b + 1]) begin
        if (streaming[2 * b] != streaming[2 * b + 1]) begin
          read_select[b] = streaming[2 * b + 1];
        end else begin
          read_select[b] = read_priority[b];
        end
      end else begin
        read_select[b] = refill_request[2 * b + 1];
      end
      bank_read[b] = !bank_write[b] & (refill_request[2 * b] | refill_request[2 * b + 1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_ce <= 2'd0;
      bank_we <= 2'd0;
      read_priority <= 2'd0;
      issue_valid <= 2'd0;
      return_valid <= 2'd0;
      mark_valid <= 1'b0;
    end else begin
      bank_ce <= bank_write | bank_read;
      bank_we <= bank_write;
      for (int b = 0; b < 2; b++) begin
        if (bank_read[b]) begin
          read_priority[b] <= !read_select[b];
        end
        // a flush drops its stream's read in flight
        return_valid[b] <= issue_valid[b] & !flush[{1'(b), issue_select[b]}];
      end
      issue_valid <= bank_read;
      mark_valid <= |bank_we;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (bank_write[b]) begin
        bank_addr[b] <= {word_stream[0], write_pointer[word_stream][6:0]};
      end else if (bank_read[b]) begin
        bank_addr[b] <= {read_select[b], read_pointer[{1'(b), read_select[b]}][6:0]};
      end
    end
    issue_select <= read_select;
    return_select <= issue_select;
  end

  // The frame flags of a write are taken from the bank's write data in the cycle of the bank
  // write and marked one cycle later, so that little logic hangs on that long net.
  always_ff @(posedge clk) begin
    mark_stream <= {bank_we[1], bank_we[1] ? bank_addr[1][7] : bank_addr[0][7]};
    mark_group <= bank_we[1] ? bank_addr[1][6:4] : bank_addr[0][6:4];
    mark_first <= bank_we[1] ? (bank_addr[1][3:0] == 4'd0) : (bank_addr[0][3:0] == 4'd0);
    mark_flag <= |write_flags;
  end

  // pair words
  // Every slot takes the bank output directly, and a freed head shifts the others down. The
  // refill limit leaves a free slot for every word in flight.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      arrive[s] = returning[s] & !flush[s];
      kept[s] = held[s] - 2'(head_done[s]);
      head_load[s] = (head_done[s] & held[s][1]) | (arrive[s] & (kept[s] == 2'd0));
      next_load[s] = (head_done[s] & (held[s] == 2'd3)) | (arrive[s] & (kept[s] == 2'd1));
      third_load[s] = arrive[s] & (kept[s] == 2'd2);
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_pair
    clock_gate u_head_gate (
      .clk(clk),
      .enable(head_load[s]),
      .test_enable(test_enable),
      .gated_clk(head_clk[s])
    );

    clock_gate u_next_gate (
      .clk(clk),
      .enable(next_load[s]),
      .test_enable(test_enable),
      .gated_clk(next_clk[s])
    );

    clock_gate u_third_gate (
      .clk(clk),
      .enable(third_load[s]),
      .test_enable(test_enable),
      .gated_clk(third_clk[s])
    );

    logic [63:0] data;
    logic [63:0] next;
    logic [63:0] third;

    always_ff @(posedge head_clk[s]) begin
      data <= held[s][1] ? next : bank_rdata[s / 2];
    end

    always_ff @(posedge next_clk[s]) begin
      next <= (held[s] == 2'd3) ? third : bank_rdata[s / 2];
    end

    always_ff @(posedge third_clk[s]) begin
      third <= bank_rdata[s / 2];
    end

    assign head[s] = data;
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      start_valid[s] = held[s] != 2'd0;
      start_time[s] = upper_half[s] ? head[s][63:32] : head[s][31:0];
      flush_credits[s] = (write_pointer[s] - read_pointer[s]) + 8'(held[s])
                       + 8'(issued[s]) + 8'(returning[s]);
    end
  end

  // pointers and counts
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      held <= '0;
      upper_half <= '0;
      popped <= '0;
      streaming <= '0;
    end else begin
      popped <= pop;
      streaming <= pop & popped;
      for (int s = 0; s < 4; s++) begin
        if (flush[s]) begin
          write_pointer[s] <= 8'd0;
          read_pointer[s] <= 8'd0;
          held[s] <= 2'd0;
          upper_half[s] <= 1'b0;
        end else begin
          if (start_write && word_stream == 2'(s)) begin
            write_pointer[s] <= write_pointer[s] + 8'd1;
          end
          if (reading[s]) begin
            read_pointer[s] <= read_pointer[s] + 8'd1;
          end else if (skipped[s]) begin
            read_pointer[s] <= {read_pointer[s][7:4] + 4'd1, 4'd0};
          end
          held[s] <= kept[s] + 2'(arrive[s]);
          if (pop[s]) begin
            upper_half[s] <= !upper_half[s];
          end
        end
      end
    end
  end

  // frame flags of each group of 16 pair words
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flag_seen <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (flush[s]) begin
          flag_seen[s] <= 8'd0;
        end else if (mark_valid && mark_stream == 2'(s) && (mark_first || mark_flag)) begin
          flag_seen[s][mark_group] <= mark_flag;
        end
      end
    end
  end

  // credits for freed, skipped and flushed words
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_pending <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        credit_pending[s] <= credit_pending[s]
                           + (flush[s] ? flush_credits[s] : skipped[s] ? 8'd16 : 8'(word_freed[s]))
                           + 8'(start_discard && word_stream == 2'(s))
                           - 8'(credit_taken[s]);
      end
    end
  end

  assign credit_ready = {credit_pending[3] != 8'd0,
                         credit_pending[2] != 8'd0,
                         credit_pending[1] != 8'd0,
                         credit_pending[0] != 8'd0};

endmodule
