module start_time_store (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_enable,

  input  logic             start_write,
  input  logic             start_discard,
  input  logic [1:0]       word_stream,
  input  logic [3:0]       flush,

  output logic [1:0]       bank_ce,
  output logic [1:0]       bank_we,
  output logic [1:0][7:0]  bank_addr,
  input  logic [1:0][63:0] bank_rdata,

  input  logic [3:0]       pop,
  output logic [3:0]       start_valid,
  output logic [3:0][31:0] start_time,

  output logic [3:0]       credit_ready,
  input  logic [3:0]       credit_taken
);

  logic [3:0][6:0]  write_pointer;
  logic [3:0][6:0]  read_pointer;
  logic [3:0][7:0]  stored;
  logic [3:0]       inflight;
  logic [3:0]       drop_inflight;
  logic [3:0]       pair_valid;
  logic [3:0]       upper_half;
  logic [3:0][63:0] pair;
  logic [3:0][7:0]  credit_pending;

  logic [3:0]       refill_request;
  logic [1:0]       bank_write;
  logic [1:0]       bank_read;
  logic [1:0]       read_select;
  logic [1:0]       read_priority;
  logic [1:0]       return_valid;
  logic [1:0]       return_select;
  logic [1:0]       issue_valid;
  logic [1:0]       issue_select;
  logic [3:0]       returning;
  logic [3:0]       pair_load;
  logic [3:0]       pair_clk;
  logic [3:0]       word_freed;
  logic [3:0][7:0]  flush_credits;

  // refill requests, one read in flight per stream
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      refill_request[s] = !pair_valid[s] & !inflight[s] & (stored[s] != 8'd0) & !flush[s];
    end
  end

  // the write goes first, and the two readers of a bank alternate
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_write[b] = start_write & (word_stream[1] == 1'(b));
      if (refill_request[2 * b] && refill_request[2 * b + 1]) begin
        read_select[b] = read_priority[b];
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
    end else begin
      bank_ce <= bank_write | bank_read;
      bank_we <= bank_write;
      for (int b = 0; b < 2; b++) begin
        if (bank_read[b]) begin
          read_priority[b] <= !read_select[b];
        end
      end
      issue_valid <= bank_read;
      return_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (bank_write[b]) begin
        bank_addr[b] <= {word_stream[0], write_pointer[word_stream]};
      end else if (bank_read[b]) begin
        bank_addr[b] <= {read_select[b], read_pointer[{1'(b), read_select[b]}]};
      end
    end
    issue_select <= read_select;
    return_select <= issue_select;
  end

  // pair registers take the bank output directly
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      returning[s] = return_valid[s / 2] & (return_select[s / 2] == 1'(s % 2));
      pair_load[s] = returning[s] & !drop_inflight[s] & !flush[s];
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_pair
    clock_gate u_pair_gate (
      .clk(clk),
      .enable(pair_load[s]),
      .test_enable(test_enable),
      .gated_clk(pair_clk[s])
    );

    logic [63:0] data;

    always_ff @(posedge pair_clk[s]) begin
      data <= bank_rdata[s / 2];
    end

    assign pair[s] = data;
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      start_valid[s] = pair_valid[s];
      start_time[s] = upper_half[s] ? pair[s][63:32] : pair[s][31:0];
      word_freed[s] = pop[s] & upper_half[s];
      flush_credits[s] = stored[s] + 8'(pair_valid[s]) + 8'(inflight[s] & !drop_inflight[s]);
    end
  end

  // pointers and counts
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      inflight <= '0;
      drop_inflight <= '0;
      pair_valid <= '0;
      upper_half <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (flush[s]) begin
          write_pointer[s] <= 7'd0;
          read_pointer[s] <= 7'd0;
          stored[s] <= 8'd0;
          pair_valid[s] <= 1'b0;
          upper_half[s] <= 1'b0;
          inflight[s] <= inflight[s] & !returning[s];
          drop_inflight[s] <= inflight[s] & !returning[s];
        end else begin
          if (start_write && word_stream == 2'(s)) begin
            write_pointer[s] <= write_pointer[s] + 7'd1;
          end
          if (bank_read[s / 2] && read_select[s / 2] == 1'(s % 2)) begin
            read_pointer[s] <= read_pointer[s] + 7'd1;
            inflight[s] <= 1'b1;
          end
          stored[s] <= stored[s]
                     + 8'(start_write && word_stream == 2'(s))
                     - 8'(bank_read[s / 2] && read_select[s / 2] == 1'(s % 2));
          if (pair_load[s]) begin
            pair_valid[s] <= 1'b1;
            inflight[s] <= 1'b0;
          end
          if (pop[s]) begin
            upper_half[s] <= !upper_half[s];
            if (upper_half[s]) begin
              pair_valid[s] <= 1'b0;
            end
          end
          if (returning[s] && drop_inflight[s]) begin
            inflight[s] <= 1'b0;
            drop_inflight[s] <= 1'b0;
          end
        end
      end
    end
  end

  // credits for freed and flushed words
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_pending <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        credit_pending[s] <= credit_pending[s]
                           + (flush[s] ? flush_credits[s] : 8'(word_freed[s]))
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
