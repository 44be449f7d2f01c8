module distributor (
  input  logic            clk,
  input  logic            rst_n,
  // for assertions alone, because the pipelined reset starts from a random state
  input  logic            reset_pin_n,
  input  logic            test_enable,

  input  logic            line_valid,
  input  logic [255:0]    line_data,
  input  logic [1:0]      line_group,
  input  logic [1:0]      line_stream,
  input  logic            line_error,
  input  logic            line_last,
  input  logic            line_entry,

  input  logic            start_valid,
  input  logic [127:0]    start_data,
  input  logic [1:0]      start_group,
  input  logic [1:0]      start_stream,
  input  logic            start_error,
  input  logic            start_last,
  input  logic            start_entry,

  output logic [3:0]      entry_freed,
  output logic [3:0]      burst_done,
  output logic [3:0][1:0] burst_done_stream,

  output logic [3:0]      dist_valid,
  output logic [3:0]      dist_kind,
  output logic [3:0][1:0] dist_stream,
  output logic [3:0]      dist_error,
  output logic [3:0][63:0] dist_data
);

  // fill bus, shared by the reorder buffer and the rescaler, which never fill in one cycle
  logic         fill_valid;
  logic         fill_kind;
  logic [255:0] fill_data;
  logic [1:0]   fill_group;
  logic [1:0]   fill_stream;
  logic         fill_error;
  logic         fill_last;
  logic         fill_entry;

  assign fill_valid = line_valid || start_valid;
  assign fill_kind = start_valid;
  assign fill_data[255:128] = line_data[255:128];
  assign fill_data[127:0] = start_valid ? start_data : line_data[127:0];
  assign fill_group = start_valid ? start_group : line_group;
  assign fill_stream = start_valid ? start_stream : line_stream;
  assign fill_error = start_valid ? start_error : line_error;
  assign fill_last = start_valid ? start_last : line_last;
  assign fill_entry = start_valid ? start_entry : line_entry;

  fill_apart : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_pin_n !== 1'b1) !(line_valid && start_valid));

  logic [3:0]       source_valid;
  logic [3:0]       source_kind;
  logic [3:0][1:0]  source_stream;
  logic [3:0]       source_error;
  logic [3:0][63:0] source_data;

  for (genvar group = 0; group < 4; group++) begin : g_group
    logic             group_fill;
    logic [1:0]       fill_entry_select;
    logic [1:0]       entry_clk;
    logic [1:0][255:0] entry_data;
    logic [1:0]       entry_valid;
    logic [1:0]       entry_kind;
    logic [1:0][1:0]  entry_stream;
    logic [1:0]       entry_error;
    logic [1:0]       entry_last;
    logic             head;
    logic [1:0]       word;
    logic             send;
    logic             last_word;
    logic [255:0]     head_data;

    // entry fill, from the reorder buffer or the rescaler
    assign group_fill = fill_valid && (fill_group == group);
    assign fill_entry_select[0] = group_fill && !fill_entry;
    assign fill_entry_select[1] = group_fill && fill_entry;

    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
      logic [255:0] data_value;
      logic         kind_value;
      logic [1:0]   stream_value;
      logic         error_value;
      logic         last_value;

      clock_gate u_entry_gate (
        .clk(clk),
        .enable(fill_entry_select[entry]),
        .test_enable(test_enable),
        .gated_clk(entry_clk[entry])
      );

      always_ff @(posedge entry_clk[entry]) begin
        data_value <= fill_data;
        kind_value <= fill_kind;
        stream_value <= fill_stream;
        error_value <= fill_error;
        last_value <= fill_last;
      end

      assign entry_data[entry] = data_value;
      assign entry_kind[entry] = kind_value;
      assign entry_stream[entry] = stream_value;
      assign entry_error[entry] = error_value;
      assign entry_last[entry] = last_value;

      // a fill and the pop of the old contents can meet in one cycle, and the fill wins
      always_ff @(posedge clk) begin
        if (!rst_n)
          entry_valid[entry] <= 1'b0;
        else if (fill_entry_select[entry])
          entry_valid[entry] <= 1'b1;
        else if (send && last_word && (head == entry[0]))
          entry_valid[entry] <= 1'b0;
      end
    end

    // word serializer
    assign send = entry_valid[head];
    assign last_word = entry_kind[head] ? (word == 2'd1) : (word == 2'd3);
    assign head_data = entry_data[head];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head <= 1'b0;
        word <= 2'd0;
      end else if (send) begin
        if (last_word) begin
          head <= !head;
          word <= 2'd0;
        end else begin
          word <= word + 2'd1;
        end
      end
    end

    // The entry is handed back as its first word leaves. Its next contents can come no sooner
    // than three cycles later, by when its last word has gone.
    assign entry_freed[group] = send && (word == 2'd0);
    assign burst_done[group] = send && last_word && entry_last[head];
    assign burst_done_stream[group] = entry_stream[head];

    always_ff @(posedge clk) begin
      if (!rst_n)
        source_valid[group] <= 1'b0;
      else
        source_valid[group] <= send;
    end

    always_ff @(posedge clk) begin
      source_kind[group] <= entry_kind[head];
      source_stream[group] <= entry_stream[head];
      source_error[group] <= entry_error[head];
      source_data[group] <= head_data[word*64 +: 64];
    end
  end

  // The source registers sit beside the reorder buffer and the port registers beside each
  // group, so every bus crosses the strip in one cycle, the same for all four groups.
  always_ff @(posedge clk) begin
    if (!rst_n)
      dist_valid <= 4'd0;
    else
      dist_valid <= source_valid;
  end

  always_ff @(posedge clk) begin
    dist_kind <= source_kind;
    dist_stream <= source_stream;
    dist_error <= source_error;
    dist_data <= source_data;
  end

endmodule
