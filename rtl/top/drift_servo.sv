module drift_servo (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,

  input  logic [3:0]        ecu_fsync,

  input  logic [3:0][31:0]  frame_length,
  input  logic [3:0][31:0]  blank,
  input  logic [3:0]        loop_enable,
  input  logic [3:0][2:0]   gain_shift,
  input  logic              inverse_write_valid,
  input  logic [3:0]        inverse_write_stream,
  input  logic [15:0]       inverse_write_value,
  input  logic [3:0]        inverse_read_stream,
  output logic              inverse_read_granted,
  output logic [15:0]       inverse_read_value,

  input  logic [1:0]        bus_slot,
  output logic              trim_valid,
  output logic [1:0]        trim_group,
  output logic [1:0]        trim_stream,
  output logic [31:0]       trim_value,

  output logic [3:0][31:0]  period,
  output logic [3:0][24:0]  drift,

  output logic [3:0]        servo_frame
);

  // Values of BLANK below this act as it. The TRIM writes of all four groups share the
  // settings bus, one access per group every four cycles, and must reach the groups before the
  // strobe even when all four frame syncs rise together.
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

  logic [3:0] update_pending;
  logic [3:0] update_measured;
  logic [3:0] update_take;
  logic [3:0] drift_write;
  logic [24:0] drift_new;
  logic [3:0] strobe_source;

  for (genvar group = 0; group < 4; group++) begin : g_loop
    // period count, also the strobe delay
    logic [31:0] count;
    logic [31:0] count_next;
    logic        measuring;
    logic        armed;
    logic [31:0] blank_effective;
    logic [24:0] drift_value;

    assign blank_effective = (blank[group] < BLANK_MINIMUM) ? BLANK_MINIMUM : blank[group];
    assign count_next = count + 32'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= 32'd0;
        measuring <= 1'b0;
        armed <= 1'b0;
        strobe_source[group] <= 1'b0;
        period[group] <= 32'd0;
        update_pending[group] <= 1'b0;
        update_measured[group] <= 1'b0;
        drift_value <= 25'd0;
      end else begin
        if (rise[group])
          count <= 32'd1;
        else if (count != 32'hFFFF_FFFF)
          count <= count_next;

        if (!loop_enable[group])
          measuring <= 1'b0;
        else if (rise[group])
          measuring <= 1'b1;

        // The rise is seen two cycles after its edge and the strobe passes two registers, so
        // the strobe leaves when the count is one short of BLANK.
        strobe_source[group] <= armed && !rise[group] && (count_next == blank_effective);
        if (rise[group])
          armed <= 1'b1;
        else if (count_next == blank_effective)
          armed <= 1'b0;

        if (rise[group] && measuring && loop_enable[group])
          period[group] <= count;

        if (rise[group]) begin
          update_pending[group] <= 1'b1;
          update_measured[group] <= measuring && loop_enable[group];
        end else if (update_take[group]) begin
          update_pending[group] <= 1'b0;
        end

        if (!loop_enable[group])
          drift_value <= 25'd0;
        else if (drift_write[group])
          drift_value <= drift_new;
      end
    end

    assign drift[group] = drift_value;
  end

  // drift filter, shared by the four loops one at a time
  logic [1:0]  take_group;
  logic        take_valid;

  always_comb begin
    take_group = 2'd0;
    if (update_pending[0])
      take_group = 2'd0;
    else if (update_pending[1])
      take_group = 2'd1;
    else if (update_pending[2])
      take_group = 2'd2;
    else if (update_pending[3])
      take_group = 2'd3;
  end

  assign take_valid = |update_pending;
  assign update_take = take_valid ? 4'(1 << take_group) : 4'd0;

  // error against the programmed frame length, held to +/- 2^23
  logic [32:0] error_full;
  logic [24:0] error_held;

  assign error_full = {1'b0, period[take_group]} - {1'b0, frame_length[take_group]};

  always_comb begin
    if (!error_full[32] && (error_full[31:23] != 9'd0))
      error_held = 25'h080_0000;
    else if (error_full[32] && ((error_full[31:23] != 9'h1FF) || (error_full[22:0] == 23'd0)))
      error_held = 25'h180_0000;
    else
      error_held = error_full[24:0];
  end

  logic        error_valid;
  logic        error_measured;
  logic [1:0]  error_group;
  logic [24:0] error_value;
  logic        step_valid;
  logic        step_measured;
  logic [1:0]  step_group;
  logic [25:0] difference;
  logic [25:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      error_valid <= take_valid;
      step_valid <= error_valid;
    end
  end

  always_ff @(posedge clk) begin
    error_measured <= update_measured[take_group];
    error_group <= take_group;
    error_value <= error_held;
    step_measured <= error_measured;
    step_group <= error_group;
    difference <= {error_value[24], error_value} - {drift[error_group][24], drift[error_group]};
  end

  assign step = $signed(difference) >>> gain_shift[step_group];
  assign drift_new = 25'(26'(drift[step_group]) + step);
  assign drift_write = (step_valid && step_measured) ? 4'(1 << step_group) : 4'd0;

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
    else if (job_row[3])
      job_stream = 2'd3;
  end

  for (genvar group = 0; group < 4; group++) begin : g_pending
    always_ff @(posedge clk) begin
      if (!rst_n)
        pending[group] <= 4'd0;
      else if (step_valid && (step_group == group))
        pending[group] <= 4'hF;
      else if (job_valid && (job_group == group))
        pending[group][job_stream] <= 1'b0;
    end
  end

  // INV_LINES registers
  // A register read borrows the operand selection in a cycle without a job.
  logic [15:0][15:0] inverse_lines;
  logic [3:0]        inverse_select;

  for (genvar stream = 0; stream < 16; stream++) begin : g_inverse
    logic        inverse_clk;
    logic [15:0] inverse_value;

    clock_gate u_inverse_gate (
      .clk(clk),
      .enable(!rst_n || (inverse_write_valid && (inverse_write_stream == stream))),
      .test_enable(test_enable),
      .gated_clk(inverse_clk)
    );

    always_ff @(posedge inverse_clk) begin
      inverse_value <= inverse_write_value;
    end

    assign inverse_lines[stream] = inverse_value;
  end

  assign inverse_read_granted = !job_valid;
  assign inverse_select = job_valid ? {job_group, job_stream} : inverse_read_stream;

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
    operand_inverse <= inverse_lines[inverse_select];
    operand_group <= job_group;
    operand_stream <= job_stream;
  end

  logic        product_valid;
  logic [40:0] product;
  logic [1:0]  product_group;
  logic [1:0]  product_stream;

  always_ff @(posedge clk) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= operand_valid;
  end

  always_ff @(posedge clk) begin
    product <= 41'($signed(operand_drift) * $signed({1'b0, operand_inverse}));
    product_group <= operand_group;
    product_stream <= operand_stream;
  end

  assign inverse_read_value = operand_inverse;

  always_ff @(posedge clk) begin
    if (!rst_n)
      trim_valid <= 1'b0;
    else
      trim_valid <= product_valid;
  end

  always_ff @(posedge clk) begin
    if (!product[40] && (product[39:31] != 9'd0))
      trim_value <= 32'h7FFF_FFFF;
    else if (product[40] && (product[39:31] != 9'h1FF))
      trim_value <= 32'h8000_0000;
    else
      trim_value <= product[31:0];
    trim_group <= product_group;
    trim_stream <= product_stream;
  end

  // strobe register beside the group's port
  always_ff @(posedge clk) begin
    if (!rst_n)
      servo_frame <= 4'd0;
    else
      servo_frame <= strobe_source;
  end

endmodule
