module reorder_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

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

  logic [31:0]      slot_free;
  logic [31:0][4:0] beat_count;
  logic [31:0]      error_seen;
  logic [31:0][3:0] error_beat;
  logic [31:0][1:0] slot_stream;
  logic [31:0]      slot_kind;
  logic [31:0][4:0] slot_next;

  logic [3:0]      list_valid;
  logic [3:0][4:0] list_head;
  logic [3:0][4:0] list_tail;
  logic [3:0][3:0] read_beat;
  logic [3:0][1:0] room;
  logic [3:0]      entry_next;
  logic [1:0]      pick_pointer;

  // write side
  logic [3:0] write_beat;
  logic       write_bank;
  logic [7:0] write_row;
  logic       write_bad;

  assign write_beat = beat_count[beat_id][3:0];
  assign write_bank = write_beat[0];
  assign write_row = {beat_id, write_beat[3:1]};
  assign write_bad = beat_error || (beat_last != (write_beat == 4'd15));

  // bank access
  logic               read_valid;
  logic               read_bank;
  logic [7:0]         read_row;
  logic [1:0]         hold_valid;
  logic [1:0][7:0]    hold_row;
  logic [1:0][255:0]  hold_data;
  logic [1:0]         hold_load;
  logic [1:0]         hold_clk;
  logic [1:0]         bank_read;
  logic [1:0]         bank_incoming;
  logic [1:0]         bank_direct;
  logic [1:0]         bank_ce;
  logic [1:0]         bank_we;
  logic [1:0][7:0]    bank_addr;
  logic [1:0][255:0]  bank_wdata;
  logic [1:0][255:0]  bank_rdata;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_read[bank] = read_valid && (read_bank == bank[0]);
    assign bank_incoming[bank] = beat_valid && (write_bank == bank[0]);
    assign bank_direct[bank] = bank_incoming[bank] && !hold_valid[bank] && !bank_read[bank];
    assign hold_load[bank] = bank_incoming[bank] && (hold_valid[bank] || bank_read[bank]);

    assign bank_ce[bank] = hold_valid[bank] || bank_direct[bank] || bank_read[bank];
    assign bank_we[bank] = hold_valid[bank] || bank_direct[bank];
    assign bank_addr[bank] = hold_valid[bank] ? hold_row[bank] : (bank_direct[bank] ? write_row : read_row);
    assign bank_wdata[bank] = hold_valid[bank] ? hold_data[bank] : beat_data;

    always_ff @(posedge clk) begin
      if (!rst_n)
        hold_valid[bank] <= 1'b0;
      else
        hold_valid[bank] <= hold_load[bank];
    end

    clock_gate u_hold_gate (
      .clk(clk),
      .enable(hold_load[bank]),
      .test_enable(test_enable),
      .gated_clk(hold_clk[bank])
    );

    always_ff @(posedge hold_clk[bank]) begin
      hold_row[bank] <= write_row;
      hold_data[bank] <= beat_data;
    end

    // the holding register drains in the next cycle, because the pick keeps reads off its bank
    hold_drains : assert property (@(posedge clk) disable iff (!rst_n) !(hold_valid[bank] && bank_read[bank]));
  end

  sram_256x256 u_rob_bank0 (
    .clk(clk),
    .ce(bank_ce[0]),
    .we(bank_we[0]),
    .addr(bank_addr[0]),
    .wdata(bank_wdata[0]),
    .rdata(bank_rdata[0])
  );

  sram_256x256 u_rob_bank1 (
    .clk(clk),
    .ce(bank_ce[1]),
    .we(bank_we[1]),
    .addr(bank_addr[1]),
    .wdata(bank_wdata[1]),
    .rdata(bank_rdata[1])
  );

  // head of each group list
  logic [3:0][4:0] head_count;
  logic [3:0]      head_kind;
  logic [3:0][1:0] head_stream;
  logic [3:0]      head_error;
  logic [3:0]      ready;
  logic [3:0]      candidate;
  logic [3:0]      urgent;

  for (genvar group = 0; group < 4; group++) begin : g_head
    assign head_count[group] = beat_count[list_head[group]];
    assign head_kind[group] = slot_kind[list_head[group]];
    assign head_stream[group] = slot_stream[list_head[group]];
    assign head_error[group] = error_seen[list_head[group]] && (read_beat[group] >= error_beat[list_head[group]]);
    assign ready[group] = list_valid[group] && (head_count[group] > {1'b0, read_beat[group]}) && (room[group] != 2'd0) && (!head_kind[group] || rescaler_ready);
    assign candidate[group] = ready[group] && !hold_load[read_beat[group][0]];
    assign urgent[group] = room[group] == 2'd2;
  end

  // pick, urgent groups first, then round robin
  logic [3:0] pick_mask;
  logic [3:0] pick_rotated;
  logic [1:0] pick_offset;
  logic       pick_valid;
  logic [1:0] pick_group;
  logic [4:0] pick_slot;
  logic       pick_last;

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
  assign pick_last = read_beat[pick_group] == 4'd15;
  assign start_pick = pick_valid && head_kind[pick_group];

  // read pipeline
  logic       tag_valid;
  logic [1:0] tag_group;
  logic [1:0] tag_stream;
  logic       tag_kind;
  logic       tag_error;
  logic       tag_last;
  logic       tag_entry;
  logic       tag_bank;
  logic       out_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      tag_valid <= 1'b0;
      out_valid <= 1'b0;
      pick_pointer <= 2'd0;
    end else begin
      read_valid <= pick_valid;
      tag_valid <= read_valid;
      out_valid <= tag_valid;
      if (pick_valid)
        pick_pointer <= pick_group + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= read_beat[pick_group][0];
    read_row <= {pick_slot, read_beat[pick_group][3:1]};
    tag_group <= pick_group;
    tag_stream <= head_stream[pick_group];
    tag_kind <= head_kind[pick_group];
    tag_error <= head_error[pick_group];
    tag_last <= pick_last;
    tag_entry <= entry_next[pick_group];
    tag_bank <= read_bank;
    out_group <= tag_group;
    out_stream <= tag_stream;
    out_kind <= tag_kind;
    out_error <= tag_error;
    out_last <= tag_last;
    out_entry <= tag_entry;
    out_bank <= tag_bank;
  end

  assign out_data = out_bank ? bank_rdata[1] : bank_rdata[0];

  // group lists and read positions
  for (genvar group = 0; group < 4; group++) begin : g_list
    logic append;
    logic picked;
    logic pop;

    assign append = alloc_valid && (alloc_group == group);
    assign picked = pick_valid && (pick_group == group);
    assign pop = picked && pick_last;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        list_valid[group] <= 1'b0;
        read_beat[group] <= 4'd0;
        room[group] <= 2'd2;
        entry_next[group] <= 1'b0;
      end else begin
        if (!list_valid[group] || (pop && (list_head[group] == list_tail[group]))) begin
          list_valid[group] <= append;
        end

        if (picked) begin
          read_beat[group] <= read_beat[group] + 4'd1;
          entry_next[group] <= !entry_next[group];
        end

        room[group] <= room[group] - {1'b0, picked} + {1'b0, entry_freed[group]};
      end
    end

    always_ff @(posedge clk) begin
      if (!list_valid[group] || (pop && (list_head[group] == list_tail[group]))) begin
        if (append) begin
          list_head[group] <= alloc_slot;
          list_tail[group] <= alloc_slot;
        end
      end else begin
        if (pop)
          list_head[group] <= slot_next[list_head[group]];
        if (append)
          list_tail[group] <= alloc_slot;
      end
    end
  end

  // slot state
  logic [4:0] pop_slot;
  logic       pop_valid;
  logic       link_valid;
  logic [4:0] link_slot;

  assign pop_valid = pick_valid && pick_last;
  assign pop_slot = pick_slot;
  assign link_valid = alloc_valid && list_valid[alloc_group];
  assign link_slot = list_tail[alloc_group];

  for (genvar slot = 0; slot < 32; slot++) begin : g_slot
    logic written;
    logic released;
    logic allocated;

    assign written = beat_valid && (beat_id == slot);
    assign released = pop_valid && (pop_slot == slot);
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
        else if (written && write_bad && !error_seen[slot])
          error_seen[slot] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (written && write_bad && !error_seen[slot])
        error_beat[slot] <= write_beat;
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
