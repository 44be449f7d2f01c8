module drift_servo (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [3:0]        ecu_fsync,

  input  logic [3:0][31:0]  frame_length,
  input  logic [3:0][31:0]  blank,
  input  logic [3:0]        loop_enable,
  input  logic [3:0][2:0]   gain_shift,
  input  logic [15:0][15:0] inverse_lines,

  input  logic [1:0]        bus_slot,
  output logic              trim_valid,
  output logic [1:0]        trim_group,
  output logic [1:0]        trim_stream,
  output logic [31:0]       trim_value,

  output logic [3:0][31:0]  period,
  output logic [3:0][24:0]  drift,

  output logic [3:0]        servo_frame
);

  // Values of BLANK below this act as it. The four TRIM writes of all four groups share the
  // settings bus, one access per group every four cycles, and must reach the groups before the
  // strobe.
  localparam logic [31:0] BLANK_MINIMUM = 32'd32;

  logic [3:0] fsync;
  logic [3:0] fsync_previous;
  logic [3:0] rise;

  sync_2ff #(.WIDTH(4)) u_fsync_sync (
    .clk(clk),
    .d(ecu_fsync),
    .q(fsync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      fsync_previous <= 4'd0;
    else
      fsync_previous <= fsync;
  end

  assign rise = fsync & ~fsync_previous;

  logic [3:0] jobs_ready;
  logic [3:0] strobe_source;

  for (genvar group = 0; group < 4; group++) begin : g_loop
    // period measurement
    logic [31:0] count;
    logic        measuring;
    logic        measured;

    assign measured = rise[group] && measuring && loop_enable[group];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= 32'd0;
        measuring <= 1'b0;
      end else begin
        if (rise[group])
          count <= 32'd1;
        else if (count != 32'hFFFF_FFFF)
          count <= count + 32'd1;

        if (!loop_enable[group])
          measuring <= 1'b0;
        else if (rise[group])
          measuring <= 1'b1;
      end
    end

    // error against the programmed frame length, held to +/- 2^23
    logic [32:0] error_full;
    logic [24:0] error_held;

    assign error_full = {1'b0, count} - {1'b0, frame_length[group]};

    always_comb begin
      if (!error_full[32] && (error_full[31:23] != 9'd0))
        error_held = 25'h080_0000;
      else if (error_full[32] && ((error_full[31:23] != 9'h1FF) || (error_full[22:0] == 23'd0)))
        error_held = 25'h180_0000;
      else
        error_held = error_full[24:0];
    end

    // drift filter
    logic        update1;
    logic        update2;
    logic        rise1;
    logic        rise2;
    logic [24:0] error_value;
    logic [25:0] difference;
    logic [25:0] step;
    logic [24:0] drift_value;

    assign step = $signed(difference) >>> gain_shift[group];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        update1 <= 1'b0;
        update2 <= 1'b0;
        rise1 <= 1'b0;
        rise2 <= 1'b0;
        jobs_ready[group] <= 1'b0;
        drift_value <= 25'd0;
        period[group] <= 32'd0;
      end else begin
        update1 <= measured;
        update2 <= update1 && loop_enable[group];
        rise1 <= rise[group];
        rise2 <= rise1;
        jobs_ready[group] <= rise2;

        if (measured)
          period[group] <= count;

        if (!loop_enable[group])
          drift_value <= 25'd0;
        else if (update2)
          drift_value <= 25'(26'(drift_value) + step);
      end
    end

    always_ff @(posedge clk) begin
      error_value <= error_held;
      difference <= {error_value[24], error_value} - {drift_value[24], drift_value};
    end

    assign drift[group] = drift_value;

    // strobe delay
    logic [31:0] blank_count;
    logic        blank_active;
    logic [31:0] blank_effective;

    assign blank_effective = (blank[group] < BLANK_MINIMUM) ? BLANK_MINIMUM : blank[group];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        blank_active <= 1'b0;
        blank_count <= 32'd0;
        strobe_source[group] <= 1'b0;
      end else begin
        strobe_source[group] <= blank_active && (blank_count == 32'd1);
        if (rise[group]) begin
          blank_active <= 1'b1;
          blank_count <= blank_effective - 32'd1;
        end else if (blank_active) begin
          blank_active <= blank_count != 32'd1;
          blank_count <= blank_count - 32'd1;
        end
      end
    end
  end

  // TRIM jobs
  // The multiplier takes three cycles, so a job starts when its group's settings-bus slot is
  // three cycles away and its write then goes out in that slot.
  logic [3:0][3:0] pending;
  logic [1:0]      job_group;
  logic [3:0]      job_row;
  logic            job_valid;
  logic [1:0]      job_stream;

  assign job_group = bus_slot + 2'd3;
  assign job_row = pending[job_group];
  assign job_valid = |job_row;

  always_comb begin
    job_stream = 2'd0;
    if (job_row[0])
      job_stream = 2'd0;
    else if (job_row[1])
      job_stream = 2'd1;
    else if (job_row[2])
      job_stream = 2'd2;
    else
      job_stream = 2'd3;
  end

  for (genvar group = 0; group < 4; group++) begin : g_pending
    always_ff @(posedge clk) begin
      if (!rst_n)
        pending[group] <= 4'd0;
      else if (jobs_ready[group])
        pending[group] <= 4'hF;
      else if (job_valid && (job_group == group))
        pending[group][job_stream] <= 1'b0;
    end
  end

  // trim multiplier
  logic        operand_valid;
  logic [24:0] operand_drift;
  logic [15:0] operand_inverse;
  logic [1:0]  operand_group;
  logic [1:0]  operand_stream;

  always_ff @(posedge clk) begin
    if (!rst_n)
      operand_valid <= 1'b0;
    else
      operand_valid <= job_valid;
  end

  always_ff @(posedge clk) begin
    operand_drift <= drift[job_group];
    operand_inverse <= inverse_lines[{job_group, job_stream}];
    operand_group <= job_group;
    operand_stream <= job_stream;
  end

  logic        part_valid;
  logic [32:0] part_low;
  logic [32:0] part_high;
  logic [1:0]  part_group;
  logic [1:0]  part_stream;

  always_ff @(posedge clk) begin
    if (!rst_n)
      part_valid <= 1'b0;
    else
      part_valid <= operand_valid;
  end

  always_ff @(posedge clk) begin
    part_low <= 33'($signed(operand_drift) * $signed({1'b0, operand_inverse[7:0]}));
    part_high <= 33'($signed(operand_drift) * $signed({1'b0, operand_inverse[15:8]}));
    part_group <= operand_group;
    part_stream <= operand_stream;
  end

  logic [40:0] trim_full;

  assign trim_full = {{8{part_low[32]}}, part_low} + {part_high, 8'd0};

  always_ff @(posedge clk) begin
    if (!rst_n)
      trim_valid <= 1'b0;
    else
      trim_valid <= part_valid;
  end

  always_ff @(posedge clk) begin
    if (!trim_full[40] && (trim_full[39:31] != 9'd0))
      trim_value <= 32'h7FFF_FFFF;
    else if (trim_full[40] && (trim_full[39:31] != 9'h1FF))
      trim_value <= 32'h8000_0000;
    else
      trim_value <= trim_full[31:0];
    trim_group <= part_group;
    trim_stream <= part_stream;
  end

  // strobe pipeline, the same two stages to every group as the distribution buses
  logic [3:0] strobe_stage1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_stage1 <= 4'd0;
      servo_frame <= 4'd0;
    end else begin
      strobe_stage1 <= strobe_source;
      servo_frame <= strobe_stage1;
    end
  end

endmodule
