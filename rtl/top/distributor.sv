module distributor (
  input  logic            clk,
  input  logic            rst_n,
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

  logic [3:0]       source_valid;
  logic [3:0]       source_kind;
  logic [3:0][1:0]  source_stream;
  logic [3:0]       source_error;
  logic [3:0][63:0] source_data;

  for (genvar group = 0; group < 4; group++) begin : g_group
    logic             line_fill;
    logic             start_fill;
    logic [255:0]     fill_data;
    logic [1:0]       fill_entry;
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
    assign line_fill = line_valid && (line_group == group);
    assign start_fill = start_valid && (start_group == group);
    assign fill_data[255:128] = line_data[255:128];
    assign fill_data[127:0] = start_fill ? start_data : line_data[127:0];
    assign fill_entry[0] = (line_fill && !line_entry) || (start_fill && !start_entry);
    assign fill_entry[1] = (line_fill && line_entry) || (start_fill && start_entry);

    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
      logic [255:0] data_value;
      logic         kind_value;
      logic [1:0]   stream_value;
      logic         error_value;
      logic         last_value;

      clock_gate u_entry_gate (
        .clk(clk),
        .enable(fill_entry[entry]),
        .test_enable(test_enable),
        .gated_clk(entry_clk[entry])
      );

      always_ff @(posedge entry_clk[entry]) begin
        data_value <= fill_data;
        kind_value <= start_fill;
        stream_value <= start_fill ? start_stream : line_stream;
        error_value <= start_fill ? start_error : line_error;
        last_value <= start_fill ? start_last : line_last;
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
        else if (fill_entry[entry])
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

  // Two pipeline stages carry every bus along the strip, the same count to every group, so
  // all groups see their words at the same distance from the serializer.
  logic [3:0]       stage1_valid;
  logic [3:0]       stage1_kind;
  logic [3:0][1:0]  stage1_stream;
  logic [3:0]       stage1_error;
  logic [3:0][63:0] stage1_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 4'd0;
      dist_valid <= 4'd0;
    end else begin
      stage1_valid <= source_valid;
      dist_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_kind <= source_kind;
    stage1_stream <= source_stream;
    stage1_error <= source_error;
    stage1_data <= source_data;
    dist_kind <= stage1_kind;
    dist_stream <= stage1_stream;
    dist_error <= stage1_error;
    dist_data <= stage1_data;
  end

endmodule
