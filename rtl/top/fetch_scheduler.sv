module fetch_scheduler (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,

  input  logic [15:0]       stream_enable,

  input  logic              ring_write_valid,
  input  logic [3:0]        ring_write_stream,
  input  logic [2:0]        ring_write_field,
  input  logic [31:0]       ring_write_value,
  input  logic              ring_read_valid,
  input  logic [3:0]        ring_read_stream,
  output logic [30:0]       read_ts_base,
  output logic [15:0]       read_ts_size,
  output logic [15:0]       read_ts_produced,
  output logic [15:0]       read_ts_index,
  output logic [30:0]       read_line_base,
  output logic [15:0]       read_line_size,
  output logic [15:0]       read_line_produced,
  output logic [15:0]       read_line_index,

  output logic [15:0]       fetch_error,
  output logic [15:0]       restart_pending,
  output logic [15:0]       restart_ready,

  input  logic              restart_request_valid,
  input  logic [3:0]        restart_request_stream,
  input  logic              restart_clear_valid,
  input  logic [3:0]        restart_clear_stream,

  input  logic [3:0]        cred_valid,
  input  logic [3:0]        cred_kind,
  input  logic [3:0][1:0]   cred_stream,

  input  logic              error_valid,
  input  logic [3:0]        error_stream,

  input  logic [3:0]        burst_done,
  input  logic [3:0][1:0]   burst_done_stream,

  input  logic              slot_available,
  input  logic [4:0]        slot_free_id,
  output logic              alloc_valid,
  output logic [4:0]        alloc_slot,
  output logic [1:0]        alloc_group,
  output logic [1:0]        alloc_stream,
  output logic              alloc_kind,

  input  logic              issue_ready,
  output logic              issue_valid,
  output logic [30:0]       issue_burst,
  output logic [4:0]        issue_id
);

  // credit returns, two stages back along the strip
  logic [3:0]      credit_stage1_valid;
  logic [3:0]      credit_stage1_kind;
  logic [3:0][1:0] credit_stage1_stream;
  logic [3:0]      credit_valid;
  logic [3:0]      credit_kind;
  logic [3:0][1:0] credit_stream;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_stage1_valid <= 4'd0;
      credit_valid <= 4'd0;
    end else begin
      credit_stage1_valid <= cred_valid;
      credit_valid <= credit_stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    credit_stage1_kind <= cred_kind;
    credit_stage1_stream <= cred_stream;
    credit_kind <= credit_stage1_kind;
    credit_stream <= credit_stage1_stream;
  end

  // ring settings, written from the register port
  localparam logic [2:0] FIELD_TS_BASE_LO = 3'd0;
  localparam logic [2:0] FIELD_TS_BASE_HI = 3'd1;
  localparam logic [2:0] FIELD_TS_SIZE = 3'd2;
  localparam logic [2:0] FIELD_TS_PROD = 3'd3;
  localparam logic [2:0] FIELD_LN_BASE_LO = 3'd4;
  localparam logic [2:0] FIELD_LN_BASE_HI = 3'd5;
  localparam logic [2:0] FIELD_LN_SIZE = 3'd6;
  localparam logic [2:0] FIELD_LN_PROD = 3'd7;

  logic [15:0][30:0] ts_base;
  logic [15:0][15:0] ts_size;
  logic [15:0][15:0] ts_produced;
  logic [15:0][30:0] line_base;
  logic [15:0][15:0] line_size;
  logic [15:0][15:0] line_produced;

  for (genvar stream = 0; stream < 16; stream++) begin : g_ring
    logic [7:0]  load;
    logic [7:0]  field_clk;
    logic [22:0] ts_base_low;
    logic [7:0]  ts_base_high;
    logic [15:0] ts_size_value;
    logic [15:0] ts_produced_value;
    logic [22:0] line_base_low;
    logic [7:0]  line_base_high;
    logic [15:0] line_size_value;
    logic [15:0] line_produced_value;

    for (genvar field = 0; field < 8; field++) begin : g_field
      assign load[field] = !rst_n || (ring_write_valid && (ring_write_stream == stream) && (ring_write_field == field));

      clock_gate u_field_gate (
        .clk(clk),
        .enable(load[field]),
        .test_enable(test_enable),
        .gated_clk(field_clk[field])
      );
    end

    always_ff @(posedge field_clk[FIELD_TS_BASE_LO]) ts_base_low <= ring_write_value[31:9];
    always_ff @(posedge field_clk[FIELD_TS_BASE_HI]) ts_base_high <= ring_write_value[7:0];
    always_ff @(posedge field_clk[FIELD_TS_SIZE]) ts_size_value <= ring_write_value[15:0];
    always_ff @(posedge field_clk[FIELD_TS_PROD]) ts_produced_value <= ring_write_value[15:0];
    always_ff @(posedge field_clk[FIELD_LN_BASE_LO]) line_base_low <= ring_write_value[31:9];
    always_ff @(posedge field_clk[FIELD_LN_BASE_HI]) line_base_high <= ring_write_value[7:0];
    always_ff @(posedge field_clk[FIELD_LN_SIZE]) line_size_value <= ring_write_value[15:0];
    always_ff @(posedge field_clk[FIELD_LN_PROD]) line_produced_value <= ring_write_value[15:0];

    assign ts_base[stream] = {ts_base_high, ts_base_low};
    assign ts_size[stream] = ts_size_value;
    assign ts_produced[stream] = ts_produced_value;
    assign line_base[stream] = {line_base_high, line_base_low};
    assign line_size[stream] = line_size_value;
    assign line_produced[stream] = line_produced_value;
  end

  // per-stream state
  logic [15:0][15:0] ts_index;
  logic [15:0][15:0] line_index;
  logic [15:0][4:0] segment_credit;
  logic [15:0][7:0] start_credit;
  logic [15:0][5:0] outstanding;
  logic [15:0][15:0] ts_position;
  logic [15:0][15:0] line_position;
  logic [15:0]      ts_ok;
  logic [15:0]      line_ok;
  logic [15:0]      eligible;

  logic        commit;
  logic [3:0]  chosen;
  logic        chosen_ts;
  logic        clearing;
  logic [15:0] next_index;
  logic [15:0] next_position;
  logic        resize_busy;
  logic        resize_ts;
  logic [3:0]  resize_stream;
  logic [15:0] resize_index;
  logic [15:0] resize_slot;
  logic        resize_store;

  assign clearing = restart_clear_valid;

  for (genvar stream = 0; stream < 16; stream++) begin : g_stream
    logic segment_return;
    logic start_return;
    logic done;
    logic committed;
    logic ts_clk;
    logic line_clk;
    logic ts_load;
    logic line_load;
    logic cleared;
    logic resizing;
    logic [15:0] ts_index_value;
    logic [15:0] ts_position_value;
    logic [15:0] line_index_value;
    logic [15:0] line_position_value;

    assign segment_return = credit_valid[stream / 4] && !credit_kind[stream / 4] && (credit_stream[stream / 4] == 2'(stream % 4));
    assign start_return = credit_valid[stream / 4] && credit_kind[stream / 4] && (credit_stream[stream / 4] == 2'(stream % 4));
    assign done = burst_done[stream / 4] && (burst_done_stream[stream / 4] == 2'(stream % 4));
    assign committed = commit && (chosen == stream);
    assign cleared = clearing && (restart_clear_stream == stream);
    assign resizing = resize_busy && (resize_stream == stream);

    assign ts_ok[stream] = (ts_produced[stream] != ts_index[stream]) && (start_credit[stream] >= 8'd32);
    assign line_ok[stream] = (line_produced[stream] != line_index[stream]) && (segment_credit[stream] != 5'd0);
    assign eligible[stream] = stream_enable[stream] && !fetch_error[stream] && !restart_pending[stream] && !resizing && (ts_ok[stream] || line_ok[stream]);
    assign restart_ready[stream] = restart_pending[stream] && (outstanding[stream] == 6'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        segment_credit[stream] <= 5'd16;
        start_credit[stream] <= 8'd128;
        outstanding[stream] <= 6'd0;
        fetch_error[stream] <= 1'b0;
        restart_pending[stream] <= 1'b0;
      end else begin
        segment_credit[stream] <= segment_credit[stream] + {4'd0, segment_return} - {4'd0, committed && !chosen_ts};
        start_credit[stream] <= start_credit[stream] + {7'd0, start_return} - (committed && chosen_ts ? 8'd32 : 8'd0);
        outstanding[stream] <= outstanding[stream] + {5'd0, committed} - {5'd0, done};

        if (cleared)
          fetch_error[stream] <= 1'b0;
        else if (error_valid && (error_stream == stream))
          fetch_error[stream] <= 1'b1;

        if (cleared)
          restart_pending[stream] <= 1'b0;
        else if (restart_request_valid && (restart_request_stream == stream))
          restart_pending[stream] <= 1'b1;
      end
    end

    // ring positions load on an issue, a restart or a new size
    assign ts_load = (committed && chosen_ts) || cleared || (resize_store && resizing && resize_ts) || !rst_n;
    assign line_load = (committed && !chosen_ts) || cleared || (resize_store && resizing && !resize_ts) || !rst_n;

    clock_gate u_ts_gate (
      .clk(clk),
      .enable(ts_load),
      .test_enable(test_enable),
      .gated_clk(ts_clk)
    );

    clock_gate u_line_gate (
      .clk(clk),
      .enable(line_load),
      .test_enable(test_enable),
      .gated_clk(line_clk)
    );

    always_ff @(posedge ts_clk) begin
      ts_index_value <= next_index;
      ts_position_value <= next_position;
    end

    always_ff @(posedge line_clk) begin
      line_index_value <= next_index;
      line_position_value <= next_position;
    end

    assign ts_index[stream] = ts_index_value;
    assign ts_position[stream] = ts_position_value;
    assign line_index[stream] = line_index_value;
    assign line_position[stream] = line_position_value;
  end

  // choice, one decision at a time over five cycles
  logic [15:0]      choice_eligible;
  logic [15:0][8:0] choice_key;
  logic [3:0]       round_robin;

  always_ff @(posedge clk) begin
    if (!rst_n)
      choice_eligible <= 16'd0;
    else
      choice_eligible <= eligible & {16{slot_available}};
  end

  for (genvar stream = 0; stream < 16; stream++) begin : g_key
    always_ff @(posedge clk) begin
      choice_key[stream] <= {segment_credit[stream], ~(4'(stream) - round_robin)};
    end
  end

  logic [3:0]      group_valid;
  logic [3:0][8:0] group_key;
  logic [3:0][1:0] group_member;

  for (genvar group = 0; group < 4; group++) begin : g_group_best
    logic [1:0] lower_member;
    logic [1:0] upper_member;
    logic [8:0] lower_key;
    logic [8:0] upper_key;
    logic       lower_valid;
    logic       upper_valid;
    logic       take_upper;

    always_comb begin
      lower_valid = choice_eligible[4*group] || choice_eligible[4*group+1];
      if (choice_eligible[4*group] && (!choice_eligible[4*group+1] || (choice_key[4*group] > choice_key[4*group+1]))) begin
        lower_member = 2'd0;
        lower_key = choice_key[4*group];
      end else begin
        lower_member = 2'd1;
        lower_key = choice_key[4*group+1];
      end

      upper_valid = choice_eligible[4*group+2] || choice_eligible[4*group+3];
      if (choice_eligible[4*group+2] && (!choice_eligible[4*group+3] || (choice_key[4*group+2] > choice_key[4*group+3]))) begin
        upper_member = 2'd2;
        upper_key = choice_key[4*group+2];
      end else begin
        upper_member = 2'd3;
        upper_key = choice_key[4*group+3];
      end

      take_upper = upper_valid && (!lower_valid || (upper_key > lower_key));
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        group_valid[group] <= 1'b0;
      else
        group_valid[group] <= lower_valid || upper_valid;
    end

    always_ff @(posedge clk) begin
      group_key[group] <= take_upper ? upper_key : lower_key;
      group_member[group] <= take_upper ? upper_member : lower_member;
    end
  end

  logic       best_valid;
  logic [3:0] best_stream;
  logic [1:0] lower_group;
  logic [1:0] upper_group;
  logic [1:0] best_group;

  always_comb begin
    if (group_valid[0] && (!group_valid[1] || (group_key[0] > group_key[1])))
      lower_group = 2'd0;
    else
      lower_group = 2'd1;

    if (group_valid[2] && (!group_valid[3] || (group_key[2] > group_key[3])))
      upper_group = 2'd2;
    else
      upper_group = 2'd3;

    if ((group_valid[2] || group_valid[3]) && (!(group_valid[0] || group_valid[1]) || (group_key[upper_group] > group_key[lower_group])))
      best_group = upper_group;
    else
      best_group = lower_group;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      best_valid <= 1'b0;
    else
      best_valid <= |group_valid;
  end

  always_ff @(posedge clk) begin
    best_stream <= {best_group, group_member[best_group]};
  end

  // rings of the chosen stream
  // The register port reads ring settings through the same selection and takes the cycle from
  // the choice, which then simply makes no issue.
  logic        ring_valid;
  logic [3:0]  ring_stream;
  logic [15:0] read_ts_position;
  logic [15:0] read_line_position;
  logic [30:0] ring_base;
  logic [15:0] ring_size;
  logic [15:0] ring_position;
  logic [15:0] ring_index;
  logic        size_write;

  assign size_write = ring_write_valid && ((ring_write_field == FIELD_TS_SIZE) || (ring_write_field == FIELD_LN_SIZE));

  // a SIZE write borrows the selection as well, for the old size and the index of its ring
  always_comb begin
    if (ring_read_valid)
      ring_stream = ring_read_stream;
    else if (size_write)
      ring_stream = ring_write_stream;
    else
      ring_stream = best_stream;
  end

  // A choice read in the cycle of a restart holds the old index and slot, because the clear
  // lands at the end of that cycle. It is dropped, and the next choice reads the cleared ones.
  always_ff @(posedge clk) begin
    if (!rst_n)
      ring_valid <= 1'b0;
    else
      ring_valid <= best_valid && !ring_read_valid && !size_write && !clearing;
  end

  always_ff @(posedge clk) begin
    chosen <= best_stream;
    chosen_ts <= ts_ok[best_stream];
    read_ts_base <= ts_base[ring_stream];
    read_ts_size <= ts_size[ring_stream];
    read_ts_produced <= ts_produced[ring_stream];
    read_ts_index <= ts_index[ring_stream];
    read_ts_position <= ts_position[ring_stream];
    read_line_base <= line_base[ring_stream];
    read_line_size <= line_size[ring_stream];
    read_line_produced <= line_produced[ring_stream];
    read_line_index <= line_index[ring_stream];
    read_line_position <= line_position[ring_stream];
  end

  assign ring_base = chosen_ts ? read_ts_base : read_line_base;
  assign ring_size = chosen_ts ? read_ts_size : read_line_size;
  assign ring_position = chosen_ts ? read_ts_position : read_line_position;
  assign ring_index = chosen_ts ? read_ts_index : read_line_index;

  // issue
  // A restart clears its ring positions and a resize stores its slot through the same
  // registers, so no burst is issued in their cycles, nor in that of a SIZE write, whose ring
  // index is read then. After an issue the next waits four cycles, until the choice has seen
  // the counts that the issue changed.
  logic [2:0]  settle;
  logic        still_eligible;
  logic [15:0] position_step;

  assign still_eligible = eligible[chosen] && (chosen_ts ? ts_ok[chosen] : line_ok[chosen]);
  assign commit = ring_valid && (settle == 3'd0) && still_eligible && slot_available && issue_ready && !clearing && !size_write && !resize_store;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 3'd0;
      round_robin <= 4'd0;
    end else if (commit) begin
      settle <= 3'd4;
      round_robin <= chosen + 4'd1;
    end else if (settle != 3'd0) begin
      settle <= settle - 3'd1;
    end
  end

  // SIZE 0 stands for 65,536, which the 16-bit wrap gives by itself
  assign position_step = ring_position + 16'd1;

  always_comb begin
    if (clearing || !rst_n) begin
      next_index = 16'd0;
      next_position = 16'd0;
    end else if (resize_store) begin
      next_index = resize_index;
      next_position = resize_slot;
    end else begin
      next_index = ring_index + 16'd1;
      next_position = position_step == ring_size ? 16'd0 : position_step;
    end
  end

  // ring resize
  // A new SIZE moves the slot to the read index modulo that size, found one index bit a cycle
  // while the stream issues nothing. An unchanged SIZE leaves the slot as it is, so that the
  // slot goes on around the ring across the wrap of the index. One ring is served at a time,
  // which is enough because a register write takes a handshake across both clocks, far longer
  // than the 18 cycles of a resize.
  logic        resize_start;
  logic        resize_load;
  logic [15:0] resize_size;
  logic [4:0]  resize_steps;
  logic [16:0] resize_partial;
  logic [17:0] resize_difference;
  logic        resize_same;
  logic        resize_cleared;

  assign resize_start = size_write && !(clearing && (restart_clear_stream == ring_write_stream));
  assign resize_partial = {resize_slot, resize_index[15]};
  assign resize_difference = {1'b0, resize_partial} - {1'b0, resize_size == 16'd0, resize_size};
  assign resize_same = (resize_ts ? read_ts_size : read_line_size) == resize_size;
  assign resize_cleared = clearing && (restart_clear_stream == resize_stream);
  assign resize_store = resize_busy && !resize_load && (resize_steps == 5'd0) && !clearing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resize_load <= 1'b0;
      resize_busy <= 1'b0;
      resize_steps <= 5'd0;
    end else if (resize_start) begin
      resize_load <= 1'b1;
      resize_busy <= 1'b1;
    end else if (resize_load) begin
      resize_load <= 1'b0;
      resize_busy <= !resize_same && !resize_cleared;
      resize_steps <= 5'd16;
    end else begin
      if (resize_cleared || resize_store)
        resize_busy <= 1'b0;
      if (resize_steps != 5'd0)
        resize_steps <= resize_steps - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (resize_start) begin
      resize_ts <= ring_write_field == FIELD_TS_SIZE;
      resize_stream <= ring_write_stream;
      resize_size <= ring_write_value[15:0];
    end
    if (resize_load) begin
      resize_index <= resize_ts ? read_ts_index : read_line_index;
      resize_slot <= 16'd0;
    end else if (resize_steps != 5'd0) begin
      resize_index <= {resize_index[14:0], resize_index[15]};
      resize_slot <= resize_difference[17] ? resize_partial[15:0] : resize_difference[15:0];
    end
  end

  assign issue_valid = commit;
  assign issue_burst = ring_base + {15'd0, ring_position};
  assign issue_id = slot_free_id;

  assign alloc_valid = commit;
  assign alloc_slot = slot_free_id;
  assign alloc_group = chosen[3:2];
  assign alloc_stream = chosen[1:0];
  assign alloc_kind = chosen_ts;

endmodule
