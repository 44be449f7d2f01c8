module timestamp_rescaler (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             start_pick,
  output logic             ready,

  input  logic             in_valid,
  input  logic [255:0]     in_data,
  input  logic [1:0]       in_group,
  input  logic [1:0]       in_stream,
  input  logic             in_error,
  input  logic             in_last,
  input  logic             in_entry,

  input  logic             rate_write_valid,
  input  logic [3:0]       rate_write_stream,
  input  logic [31:0]      rate_write_value,
  input  logic [3:0]       rate_read_stream,
  output logic             rate_read_granted,
  output logic [31:0]      rate_read_value,
  input  logic             clear_valid,
  input  logic [3:0]       clear_stream,

  output logic             out_valid,
  output logic [127:0]     out_data,
  output logic [1:0]       out_group,
  output logic [1:0]       out_stream,
  output logic             out_error,
  output logic             out_last,
  output logic             out_entry
);

  // a beat takes four cycles, one entry each
  logic [2:0] pick_history;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pick_history <= 3'd0;
    else
      pick_history <= {pick_history[1:0], start_pick};
  end

  assign ready = pick_history == 3'd0;

  // beat hold and entry sequence
  logic            beat_clk;
  logic [2:0][63:0] beat_entry;
  logic [1:0]      beat_group;
  logic [1:0]      beat_stream;
  logic            beat_error;
  logic            beat_last;
  logic            beat_entry_index;
  logic            sequence_active;
  logic [1:0]      sequence_index;

  clock_gate u_beat_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(test_enable),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_entry[0] <= in_data[127:64];
    beat_entry[1] <= in_data[191:128];
    beat_entry[2] <= in_data[255:192];
    beat_group <= in_group;
    beat_stream <= in_stream;
    beat_error <= in_error;
    beat_last <= in_last;
    beat_entry_index <= in_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_active <= 1'b0;
      sequence_index <= 2'd0;
    end else if (in_valid) begin
      sequence_active <= 1'b1;
      sequence_index <= 2'd1;
    end else if (sequence_active) begin
      sequence_active <= sequence_index != 2'd3;
      sequence_index <= sequence_index + 2'd1;
    end
  end

  logic        step_valid;
  logic [63:0] step_entry;
  logic [14:0] unused_entry_bits;
  logic [3:0]  step_stream;
  logic [1:0]  step_index;
  logic        step_error;
  logic        step_last;
  logic        step_entry_index;

  assign step_valid = in_valid || sequence_active;
  always_comb begin
    case (sequence_index)
      2'd1: step_entry = beat_entry[0];
      2'd2: step_entry = beat_entry[1];
      default: step_entry = beat_entry[2];
    endcase
    if (in_valid)
      step_entry = in_data[63:0];
  end
  assign unused_entry_bits = step_entry[62:48];
  assign step_stream = in_valid ? {in_group, in_stream} : {beat_group, beat_stream};
  assign step_index = in_valid ? 2'd0 : sequence_index;
  assign step_error = in_valid ? in_error : beat_error;
  assign step_last = in_valid ? in_last : beat_last;
  assign step_entry_index = in_valid ? in_entry : beat_entry_index;

  // entry stage
  logic        entry_valid;
  logic [47:0] entry_time;
  logic        entry_flag;
  logic [3:0]  entry_stream;
  logic [1:0]  entry_index;
  logic        entry_error;
  logic        entry_last;
  logic        entry_entry_index;

  always_ff @(posedge clk) begin
    if (!rst_n)
      entry_valid <= 1'b0;
    else
      entry_valid <= step_valid;
  end

  always_ff @(posedge clk) begin
    entry_time <= step_entry[47:0];
    entry_flag <= step_entry[63];
    entry_stream <= step_stream;
    entry_index <= step_index;
    entry_error <= step_error;
    entry_last <= step_last;
    entry_entry_index <= step_entry_index;
  end

  // frame bases
  // The base of the stream in work is kept in its own register and loaded when a beat starts,
  // so that a flagged entry moves the base for the very next entry of the same stream.
  logic [15:0][47:0] base;
  logic [15:0]       base_valid;
  logic [15:0]       base_clk;
  logic [47:0]       current_base;
  logic [3:0]        current_stream;
  logic              current_valid;
  logic              base_update;
  logic              keep_current;

  assign base_update = entry_valid && entry_flag;
  assign keep_current = current_valid && (current_stream == step_stream);

  for (genvar stream = 0; stream < 16; stream++) begin : g_base
    logic        base_write;
    logic [47:0] base_value;

    assign base_write = base_update && (entry_stream == stream);

    clock_gate u_base_gate (
      .clk(clk),
      .enable(base_write),
      .test_enable(test_enable),
      .gated_clk(base_clk[stream])
    );

    always_ff @(posedge base_clk[stream]) begin
      base_value <= entry_time;
    end

    assign base[stream] = base_value;

    always_ff @(posedge clk) begin
      if (!rst_n)
        base_valid[stream] <= 1'b0;
      else if (clear_valid && (clear_stream == stream))
        base_valid[stream] <= 1'b0;
      else if (base_write)
        base_valid[stream] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (clear_valid && (clear_stream == current_stream)) begin
      current_valid <= 1'b0;
    end else if (in_valid) begin
      current_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && !keep_current) begin
      current_base <= base_valid[step_stream] ? base[step_stream] : 48'd0;
      current_stream <= step_stream;
    end else if (base_update) begin
      current_base <= entry_time;
    end
  end

  // RATE registers
  // A register read borrows the selection of the delta stage in a cycle without an entry.
  logic [15:0][31:0] rate;
  logic [3:0]        rate_select;

  for (genvar stream = 0; stream < 16; stream++) begin : g_rate
    logic        rate_clk;
    logic [31:0] rate_value;

    clock_gate u_rate_gate (
      .clk(clk),
      .enable(!rst_n || (rate_write_valid && (rate_write_stream == stream))),
      .test_enable(test_enable),
      .gated_clk(rate_clk)
    );

    always_ff @(posedge rate_clk) begin
      rate_value <= rate_write_value;
    end

    assign rate[stream] = rate_value;
  end

  assign rate_read_granted = !entry_valid;
  assign rate_select = entry_valid ? entry_stream : rate_read_stream;

  // delta stage
  logic [47:0] delta_full;
  logic        delta_valid;
  logic [31:0] delta;
  logic [31:0] delta_rate;
  logic        delta_flag;
  logic [1:0]  delta_index;
  logic [1:0]  delta_group;
  logic [1:0]  delta_stream;
  logic        delta_error;
  logic        delta_last;
  logic        delta_entry_index;

  assign delta_full = entry_flag ? 48'd0 : (entry_time - current_base);

  always_ff @(posedge clk) begin
    if (!rst_n)
      delta_valid <= 1'b0;
    else
      delta_valid <= entry_valid;
  end

  always_ff @(posedge clk) begin
    delta <= (|delta_full[47:32]) ? 32'hFFFF_FFFF : delta_full[31:0];
    delta_rate <= rate[rate_select];
    delta_flag <= entry_flag;
    delta_index <= entry_index;
    delta_group <= entry_stream[3:2];
    delta_stream <= entry_stream[1:0];
    delta_error <= entry_error;
    delta_last <= entry_last;
    delta_entry_index <= entry_entry_index;
  end

  // multiply, two partial products of 32 x 16
  logic             product_valid;
  logic [1:0][47:0] product_part;
  logic             product_flag;
  logic [1:0]       product_index;
  logic [1:0]       product_group;
  logic [1:0]       product_stream;
  logic             product_error;
  logic             product_last;
  logic             product_entry_index;

  always_ff @(posedge clk) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= delta_valid;
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++)
      product_part[part] <= {16'd0, delta} * {32'd0, delta_rate[part*16 +: 16]};
    product_flag <= delta_flag;
    product_index <= delta_index;
    product_group <= delta_group;
    product_stream <= delta_stream;
    product_error <= delta_error;
    product_last <= delta_last;
    product_entry_index <= delta_entry_index;
  end

  logic [63:0] product_sum;
  logic [15:0] unused_fraction;

  assign product_sum = {16'd0, product_part[0]} + {product_part[1], 16'd0};

  assign unused_fraction = product_sum[15:0];

  logic        scaled_valid;
  logic [47:0] scaled;
  logic        scaled_flag;
  logic [1:0]  scaled_index;
  logic [1:0]  scaled_group;
  logic [1:0]  scaled_stream;
  logic        scaled_error;
  logic        scaled_last;
  logic        scaled_entry_index;

  always_ff @(posedge clk) begin
    if (!rst_n)
      scaled_valid <= 1'b0;
    else
      scaled_valid <= product_valid;
  end

  always_ff @(posedge clk) begin
    scaled <= product_sum[63:16];
    scaled_flag <= product_flag;
    scaled_index <= product_index;
    scaled_group <= product_group;
    scaled_stream <= product_stream;
    scaled_error <= product_error;
    scaled_last <= product_last;
    scaled_entry_index <= product_entry_index;
  end

  // start-time words, gathered into two pairs
  logic [31:0]      start_word;
  logic [2:0][31:0] gathered;

  assign start_word = {scaled_flag, (|scaled[47:31]) ? 31'h7FFF_FFFF : scaled[30:0]};

  always_ff @(posedge clk) begin
    if (scaled_valid && (scaled_index != 2'd3))
      gathered[scaled_index] <= start_word;
  end

  assign rate_read_value = delta_rate;

  assign out_valid = scaled_valid && (scaled_index == 2'd3);
  assign out_data = {start_word, gathered[2], gathered[1], gathered[0]};
  assign out_group = scaled_group;
  assign out_stream = scaled_stream;
  assign out_error = scaled_error;
  assign out_last = scaled_last;
  assign out_entry = scaled_entry_index;

endmodule
