module reorder_buffer (
  input  logic         clk,
  input  logic         rst_n,
  // for assertions alone, because the pipelined reset starts from a random state
  input  logic         reset_pin_n,

  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic [4:0]   beat_id,
  input  logic         beat_error,
  input  logic         beat_last,

  output logic         slot_available,
  output logic [4:0]   slot_free_id,
  input  logic         alloc_valid,
  input  logic [4:0]   alloc_slot,
  input  logic [1:0]   alloc_group,
  input  logic [1:0]   alloc_stream,
  input  logic         alloc_kind,

  input  logic [3:0]   entry_freed,
  input  logic         rescaler_ready,
  output logic         start_pick,

  output logic         out_valid,
  output logic [255:0] out_data,
  output logic [1:0]   out_group,
  output logic [1:0]   out_stream,
  output logic         out_kind,
  output logic         out_error,
  output logic         out_last,
  output logic         out_entry
);

  // slot state
  logic [31:0]      slot_free;
  logic [31:0][4:0] beat_count;
  logic [31:0]      error_seen;
  logic [31:0][3:0] error_beat;
  logic [31:0][1:0] slot_stream;
  logic [31:0]      slot_kind;
  logic [31:0][4:0] slot_next;

  // incoming beat
  logic [3:0] arrival_beat;
  logic       arrival_bad;

  assign arrival_beat = beat_count[beat_id][3:0];
  assign arrival_bad = beat_error || (beat_last != (arrival_beat == 4'd15));

  // Every beat passes the write register, so the pick knows one cycle ahead which bank the
  // write takes and keeps the read in the other. A write and a read never meet in a bank.
  logic         write_valid;
  logic         write_bank;
  logic [7:0]   write_row;
  logic [255:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= beat_valid;
  end

  always_ff @(posedge clk) begin
    write_bank <= arrival_beat[0];
    write_row <= {beat_id, arrival_beat[3:1]};
    write_data <= beat_data;
  end

  // bank access
  logic              read_valid;
  logic              read_bank;
  logic [7:0]        read_row;
  logic [1:0]        bank_ce;
  logic [1:0]        bank_we;
  logic [1:0][7:0]   bank_addr;
  logic [1:0][255:0] bank_rdata;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_we[bank] = write_valid && (write_bank == bank[0]);
    assign bank_ce[bank] = bank_we[bank] || (read_valid && (read_bank == bank[0]));
    assign bank_addr[bank] = bank_we[bank] ? write_row : read_row;

    write_read_apart : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_pin_n !== 1'b1) !(bank_we[bank] && read_valid && (read_bank == bank[0])));
  end

  sram_256x256 u_rob_bank0 (
    .clk(clk),
    .ce(bank_ce[0]),
    .we(bank_we[0]),
    .addr(bank_addr[0]),
    .wdata(write_data),
    .rdata(bank_rdata[0])
  );

  sram_256x256 u_rob_bank1 (
    .clk(clk),
    .ce(bank_ce[1]),
    .we(bank_we[1]),
    .addr(bank_addr[1]),
    .wdata(write_data),
    .rdata(bank_rdata[1])
  );

  // group lists
  // The head of each list keeps a copy of its slot state, so the pick needs no lookup. A new
  // head gets its copy through one shared lookup in the cycle after the pop, and its group
  // waits that cycle.
  logic [3:0]      list_valid;
  logic [3:0][4:0] list_head;
  logic [3:0][4:0] list_tail;
  logic [3:0][4:0] list_second;
  logic [3:0]      head_known;
  logic [3:0][4:0] head_count;
  logic [3:0]      head_kind;
  logic [3:0][1:0] head_stream;
  logic [3:0]      head_error_seen;
  logic [3:0][3:0] head_error_beat;
  logic [3:0][3:0] read_beat;
  logic [3:0][1:0] room;
  logic [3:0]      entry_next;
  logic [1:0]      pick_pointer;

  logic [3:0] ready;
  logic [3:0] candidate;
  logic [3:0] urgent;
  logic [6:0] start_history;

  // The rescaler fills a distributor entry nine cycles after the pick of its beat, and a line
  // beat fills one two cycles after its pick over the same bus, so no line beat is picked
  // seven cycles after a timestamp beat.
  always_ff @(posedge clk) begin
    if (!rst_n)
      start_history <= 7'd0;
    else
      start_history <= {start_history[5:0], start_pick};
  end


  for (genvar group = 0; group < 4; group++) begin : g_ready
    assign ready[group] = list_valid[group] && head_known[group] && (head_count[group] > {1'b0, read_beat[group]}) && (room[group] != 2'd0) && (!head_kind[group] || rescaler_ready);
    assign candidate[group] = ready[group] && !(beat_valid && (arrival_beat[0] == read_beat[group][0])) && !(start_history[6] && !head_kind[group]);
    assign urgent[group] = room[group] == 2'd2;
  end

  // pick, urgent groups first, then round robin
  logic [3:0] pick_mask;
  logic [3:0] pick_rotated;
  logic [1:0] pick_offset;
  logic       pick_valid;
  logic [1:0] pick_group;
  logic [4:0] pick_slot;
  logic [3:0] pick_beat;
  logic       pick_last;
  logic       pick_error;

  assign pick_mask = (|(candidate & urgent)) ? (candidate & urgent) : candidate;
  assign pick_rotated = (pick_mask >> pick_pointer) | (pick_mask << (3'd4 - {1'b0, pick_pointer}));

  always_comb begin
    pick_offset = 2'd0;
    if (pick_rotated[0])
      pick_offset = 2'd0;
    else if (pick_rotated[1])
      pick_offset = 2'd1;
    else if (pick_rotated[2])
      pick_offset = 2'd2;
    else if (pick_rotated[3])
      pick_offset = 2'd3;
  end

  assign pick_valid = |pick_mask;
  assign pick_group = pick_pointer + pick_offset;
  assign pick_slot = list_head[pick_group];
  assign pick_beat = read_beat[pick_group];
  assign pick_last = pick_beat == 4'd15;
  assign pick_error = head_error_seen[pick_group] && (pick_beat >= head_error_beat[pick_group]);
  assign start_pick = pick_valid && head_kind[pick_group];

  // read pipeline, tags in step with the bank output
  logic [1:0] tag_group;
  logic [1:0] tag_stream;
  logic       tag_kind;
  logic       tag_error;
  logic       tag_last;
  logic       tag_entry;
  logic       out_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      out_valid <= 1'b0;
      pick_pointer <= 2'd0;
    end else begin
      read_valid <= pick_valid;
      out_valid <= read_valid;
      if (pick_valid)
        pick_pointer <= pick_group + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= pick_beat[0];
    read_row <= {pick_slot, pick_beat[3:1]};
    tag_group <= pick_group;
    tag_stream <= head_stream[pick_group];
    tag_kind <= head_kind[pick_group];
    tag_error <= pick_error;
    tag_last <= pick_last;
    tag_entry <= entry_next[pick_group];
    out_group <= tag_group;
    out_stream <= tag_stream;
    out_kind <= tag_kind;
    out_error <= tag_error;
    out_last <= tag_last;
    out_entry <= tag_entry;
    out_bank <= read_bank;
  end

  assign out_data = out_bank ? bank_rdata[1] : bank_rdata[0];

  // shared lookup of a new head
  logic       pop_valid;
  logic       lookup_valid;
  logic [1:0] lookup_group;
  logic [4:0] lookup_slot;
  logic       lookup_arrival;
  logic [4:0] lookup_count;
  logic       lookup_error_seen;
  logic [3:0] lookup_error_beat;

  assign pop_valid = pick_valid && pick_last;

  always_ff @(posedge clk) begin
    if (!rst_n)
      lookup_valid <= 1'b0;
    else
      lookup_valid <= pop_valid;
  end

  always_ff @(posedge clk) begin
    lookup_group <= pick_group;
  end

  assign lookup_slot = list_head[lookup_group];
  assign lookup_arrival = beat_valid && (beat_id == lookup_slot);
  assign lookup_count = beat_count[lookup_slot] + {4'd0, lookup_arrival};
  assign lookup_error_seen = error_seen[lookup_slot] || (lookup_arrival && arrival_bad);
  assign lookup_error_beat = error_seen[lookup_slot] ? error_beat[lookup_slot] : arrival_beat;

  for (genvar group = 0; group < 4; group++) begin : g_list
    logic append;
    logic picked;
    logic pop;
    logic only;
    logic arrival;
    logic lookup;

    assign append = alloc_valid && (alloc_group == group);
    assign picked = pick_valid && (pick_group == group);
    assign pop = picked && pick_last;
    assign only = list_head[group] == list_tail[group];
    assign arrival = beat_valid && (beat_id == list_head[group]);
    assign lookup = lookup_valid && (lookup_group == group);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        list_valid[group] <= 1'b0;
        head_known[group] <= 1'b0;
        read_beat[group] <= 4'd0;
        room[group] <= 2'd2;
        entry_next[group] <= 1'b0;
      end else begin
        if (!list_valid[group] || (pop && only))
          list_valid[group] <= append;

        if (!list_valid[group] || (pop && only))
          head_known[group] <= append;
        else if (pop)
          head_known[group] <= 1'b0;
        else if (lookup)
          head_known[group] <= 1'b1;

        if (picked) begin
          read_beat[group] <= read_beat[group] + 4'd1;
          entry_next[group] <= !entry_next[group];
        end

        room[group] <= room[group] - {1'b0, picked} + {1'b0, entry_freed[group]};
      end
    end

    // The second slot of each list is kept ready, so a pop moves the head without a lookup
    // behind the pick.
    always_ff @(posedge clk) begin
      if (!list_valid[group] || (pop && only)) begin
        if (append) begin
          list_head[group] <= alloc_slot;
          list_tail[group] <= alloc_slot;
        end
      end else begin
        if (pop)
          list_head[group] <= list_second[group];
        if (append)
          list_tail[group] <= alloc_slot;
      end

      if (pop && (list_second[group] == list_tail[group]))
        list_second[group] <= alloc_slot;
      else if (pop)
        list_second[group] <= slot_next[list_second[group]];
      else if (append && list_valid[group] && only)
        list_second[group] <= alloc_slot;

      // a slot that becomes head at its issue has no beat yet
      if (!list_valid[group] || (pop && only)) begin
        head_count[group] <= 5'd0;
        head_kind[group] <= alloc_kind;
        head_stream[group] <= alloc_stream;
        head_error_seen[group] <= 1'b0;
      end else if (lookup) begin
        head_count[group] <= lookup_count;
        head_kind[group] <= slot_kind[lookup_slot];
        head_stream[group] <= slot_stream[lookup_slot];
        head_error_seen[group] <= lookup_error_seen;
        head_error_beat[group] <= lookup_error_beat;
      end else if (arrival) begin
        head_count[group] <= head_count[group] + 5'd1;
        if (arrival_bad && !head_error_seen[group]) begin
          head_error_seen[group] <= 1'b1;
          head_error_beat[group] <= arrival_beat;
        end
      end
    end
  end

  // slot state updates
  // A slot is released one cycle after its last pick, to keep the release off the pick's path.
  logic       release_valid;
  logic [4:0] release_slot;
  logic       link_valid;
  logic [4:0] link_slot;

  always_ff @(posedge clk) begin
    if (!rst_n)
      release_valid <= 1'b0;
    else
      release_valid <= pop_valid;
  end

  always_ff @(posedge clk) begin
    release_slot <= pick_slot;
  end

  assign link_valid = alloc_valid && list_valid[alloc_group];
  assign link_slot = list_tail[alloc_group];

  for (genvar slot = 0; slot < 32; slot++) begin : g_slot
    logic written;
    logic released;
    logic allocated;

    assign written = beat_valid && (beat_id == slot);
    assign released = release_valid && (release_slot == slot);
    assign allocated = alloc_valid && (alloc_slot == slot);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_free[slot] <= 1'b1;
        beat_count[slot] <= 5'd0;
        error_seen[slot] <= 1'b0;
      end else begin
        if (released)
          slot_free[slot] <= 1'b1;
        else if (allocated)
          slot_free[slot] <= 1'b0;

        if (released)
          beat_count[slot] <= 5'd0;
        else if (written)
          beat_count[slot] <= beat_count[slot] + 5'd1;

        if (released)
          error_seen[slot] <= 1'b0;
        else if (written && arrival_bad)
          error_seen[slot] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (written && arrival_bad && !error_seen[slot])
        error_beat[slot] <= arrival_beat;
      if (allocated) begin
        slot_stream[slot] <= alloc_stream;
        slot_kind[slot] <= alloc_kind;
      end
      if (link_valid && (link_slot == slot))
        slot_next[slot] <= alloc_slot;
    end
  end

  // lowest free slot for the next issue
  logic [4:0] free_first;

  always_comb begin
    free_first = 5'd0;
    for (int slot = 31; slot >= 0; slot--) begin
      if (slot_free[slot])
        free_first = 5'(slot);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_available <= 1'b0;
      slot_free_id <= 5'd0;
    end else begin
      slot_available <= |slot_free;
      slot_free_id <= free_first;
    end
  end

endmodule
