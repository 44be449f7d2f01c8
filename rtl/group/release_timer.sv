module release_timer
  import iquitos_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  input  logic        servo_strobe,
  input  logic        enable,
  input  logic        error,
  input  logic        restart,
  input  logic        flush,

  input  logic [31:0] trim,
  input  logic [15:0] error_period,
  input  logic [15:0] error_lines,

  input  logic        start_valid,
  input  logic [31:0] start_time,
  output logic        start_pop,
  output logic        start_skip,
  input  logic        start_skipped,

  input  logic        ready,
  output logic        release_line,
  output logic [15:0] release_number,
  output logic        release_sof,
  output logic        release_fill,
  output logic [15:0] line_number,

  output logic        frame_strobe,
  output logic [16:0] drop_count,
  output logic        running,
  output logic        waiting
);

  typedef enum logic [1:0] {
    TIMER_IDLE,
    TIMER_WAIT,
    TIMER_LEAD,
    TIMER_RUN
  } timer_state_t;

  timer_state_t state;
  logic         enable_q;
  logic [7:0]   lead_count;
  logic [31:0]  frame_count;
  logic [31:0]  target;
  logic         target_valid;
  logic         target_sof;
  logic signed [47:0] accumulator;
  logic         first_line;
  logic         dropping;
  logic         error_frame;
  logic         frame_init;
  logic [15:0]  error_left;
  logic [31:0]  error_target;

  logic         in_frame;
  logic         slot_free;
  logic         start_flag;
  logic         load_line;
  logic         load_error_line;
  logic         drop_pop;
  logic         strobe_drop;
  logic         frame_done;
  logic         enable_rise;
  logic         enable_fall;
  logic signed [48:0] accumulator_sum;
  logic signed [47:0] accumulator_next;
  logic signed [32:0] offset_sum;
  logic [31:0]  line_offset;

  assign in_frame = (state == TIMER_LEAD) | (state == TIMER_RUN);
  assign frame_strobe = servo_strobe & (state != TIMER_IDLE);
  assign start_flag = start_time[31];
  assign enable_rise = enable & !enable_q;
  assign enable_fall = !enable & enable_q;

  // release
  assign release_line = (state == TIMER_RUN)
                      & target_valid
                      & (frame_count >= target)
                      & ready
                      & !frame_strobe
                      & !flush;
  assign release_number = line_number;
  assign release_sof = target_sof;
  assign release_fill = error_frame;
  assign slot_free = !target_valid | release_line;

  // next line
  assign load_line = in_frame
                   & !frame_strobe
                   & !flush
                   & !error_frame
                   & !dropping
                   & slot_free
                   & start_valid
                   & (!start_flag | first_line);
  assign load_error_line = in_frame
                         & !frame_strobe
                         & error_frame
                         & !frame_init
                         & slot_free
                         & (error_left != 16'd0);
  assign start_skip = in_frame & dropping & !frame_strobe & !flush;
  assign drop_pop = start_skip & start_valid & !start_flag;
  assign start_pop = load_line | drop_pop;

  // At a strobe every unreleased line of the old frame counts, error fill lines included. The
  // store passes over 32 start times at once, never in a cycle with a pop or a strobe.
  assign strobe_drop = frame_strobe & target_valid;
  assign drop_count = (frame_strobe & error_frame) ? 17'(strobe_drop) + 17'(error_left)
                    : start_skipped                ? 17'd32
                                                   : 17'(strobe_drop | drop_pop);

  assign frame_done = in_frame
                    & !target_valid
                    & (error_frame ? (!frame_init & (error_left == 16'd0))
                                   : (!dropping & start_valid & start_flag & !first_line));

  // signed 32.16 trim accumulator, held to its range
  assign accumulator_sum = 49'(accumulator) + 49'($signed(trim));

  always_comb begin
    if (accumulator_sum[48] != accumulator_sum[47]) begin
      accumulator_next = accumulator_sum[48] ? {1'b1, 47'd0} : {1'b0, {47{1'b1}}};
    end else begin
      accumulator_next = accumulator_sum[47:0];
    end
  end

  // a line's offset is held at 0 from below
  assign offset_sum = 33'($signed({1'b0, start_time[30:0]})) + 33'($signed(accumulator[47:16]));
  assign line_offset = offset_sum[32] ? 32'd0 : offset_sum[31:0];

  // frame state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= TIMER_IDLE;
      enable_q <= 1'b0;
      target_valid <= 1'b0;
      dropping <= 1'b0;
      error_frame <= 1'b0;
      frame_init <= 1'b0;
      line_number <= 16'd0;
    end else begin
      enable_q <= enable;
      frame_init <= 1'b0;

      if (release_line) begin
        target_valid <= 1'b0;
        if (!error_frame) begin
          line_number <= line_number + 16'd1;
        end
      end
      if (load_line || load_error_line) begin
        target_valid <= 1'b1;
      end
      if (drop_pop) begin
        line_number <= line_number + 16'd1;
      end
      if (start_skipped) begin
        line_number <= line_number + 16'd32;
      end
      if (dropping && start_valid && start_flag) begin
        dropping <= 1'b0;
      end
      // the counter reads 0 exactly FRAME_LEAD cycles after the strobe at the port
      if (state == TIMER_LEAD && lead_count == 8'd0) begin
        state <= TIMER_RUN;
      end
      if (frame_done) begin
        state <= TIMER_WAIT;
      end

      if (frame_strobe) begin
        state <= TIMER_LEAD;
        target_valid <= 1'b0;
        frame_init <= 1'b1;
        error_frame <= error;
        dropping <= !error;
        if (target_valid && !error_frame) begin
          line_number <= line_number + 16'd1;
        end
      end

      // a restart's flush comes one cycle after it and may meet the strobe that ends the
      // restart's wait, so the flush leaves dropping to the strobe and the restart
      if (flush) begin
        target_valid <= 1'b0;
        if (in_frame) begin
          state <= TIMER_WAIT;
        end
      end

      if (restart) begin
        state <= enable ? TIMER_WAIT : TIMER_IDLE;
        target_valid <= 1'b0;
        dropping <= 1'b0;
        error_frame <= 1'b0;
        line_number <= 16'd0;
      end

      // a disabled stream keeps its data and its place, and waits for a strobe when enabled
      if (enable_rise) begin
        state <= TIMER_WAIT;
      end else if (enable_fall) begin
        state <= TIMER_IDLE;
      end
    end
  end

  // counters and targets
  always_ff @(posedge clk) begin
    if (frame_strobe) begin
      lead_count <= 8'(FRAME_LEAD - 2);
    end else if (state == TIMER_LEAD) begin
      lead_count <= lead_count - 8'd1;
    end

    if (state == TIMER_LEAD) begin
      frame_count <= 32'd0;
    end else if (state == TIMER_RUN && frame_count != '1) begin
      frame_count <= frame_count + 32'd1;
    end

    if (frame_strobe) begin
      accumulator <= 48'd0;
      first_line <= 1'b1;
    end else if (load_line || load_error_line) begin
      first_line <= 1'b0;
    end
    if (load_line) begin
      accumulator <= accumulator_next;
    end

    if (frame_init) begin
      error_left <= error_lines;
      error_target <= 32'd0;
    end else if (load_error_line) begin
      error_left <= error_left - 16'd1;
      error_target <= error_target + 32'(error_period);
    end

    if (load_line) begin
      target <= line_offset;
      target_sof <= first_line;
    end else if (load_error_line) begin
      target <= error_target;
      target_sof <= first_line;
    end
  end

  assign running = in_frame;
  assign waiting = state == TIMER_WAIT;

endmodule
