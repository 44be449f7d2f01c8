module pixel_formatter
  import iquitos_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         port_reset_n,

  input  logic         release_line,
  input  logic [15:0]  release_number,
  input  logic         release_sof,
  input  logic         release_fill,
  output logic         ready,

  input  logic         frame_strobe,
  input  logic         flush,
  input  logic [15:0]  line_number,

  input  logic [15:0]  fill_word,
  input  logic [11:0]  default_length,
  input  logic         byte_swap,

  input  logic         head_valid,
  input  logic         head_first,
  input  logic [127:0] head_data,
  output logic         pop,
  output logic         take_first,
  output logic         abandon,
  output logic         discard,
  output logic [9:0]   word_index,
  output logic         word_step,
  output logic         pop_soon,

  output logic         underrun,
  output logic         drop,

  output logic         vid_valid,
  output logic [15:0]  vid_data,
  output logic         vid_sol,
  output logic         vid_eol,
  output logic         vid_sof
);

  // line state
  logic        active;
  logic        first_slot;
  logic        playing;
  logic        raw8;
  logic        last;
  logic [3:0]  byte_pos;
  logic [11:0] remaining;
  logic [15:0] number;
  logic        sof;
  logic        forced_fill;
  logic        head_taken;
  logic        head_record;

  // slot stage
  logic        slot_valid;
  logic [15:0] slot_word;
  logic        slot_sol;
  logic        slot_eol;
  logic        slot_sof;
  logic        slot_fill;
  logic        slot_raw8;
  logic        slot_counted;
  logic        fill_seen;

  // first slot decision
  logic [11:0] head_length;
  logic [15:0] head_number;
  logic        head_raw8;
  logic        play_first;
  logic [11:0] first_length;
  logic        first_raw8;

  logic        consuming;
  logic        step_raw8;
  logic [3:0]  slot_pos;
  logic [3:0]  pos_next;
  logic [15:0] lane;
  logic        use_head;
  logic        word_end;
  logic        current_last;
  logic        behind;
  logic        purge;
  logic [15:0] formatted;

  // a length of 0 is sent as one word
  assign head_length = (head_data[11:0] == 12'd0) ? 12'd1 : head_data[11:0];
  assign head_number = head_data[47:32];
  assign head_raw8 = head_data[19:16] == FORMAT_RAW8;

  // the first word of a played line stays at the head until its last slot, so it is no longer
  // a record start for the checks below once taken
  assign head_record = head_first & !head_taken;
  assign play_first = !forced_fill & !flush & head_valid & head_record & (head_number == number);
  assign first_length = play_first ? head_length : ((default_length == 12'd0) ? 12'd1 : default_length);
  assign first_raw8 = play_first & head_raw8;

  assign step_raw8 = first_slot ? first_raw8 : raw8;
  assign slot_pos = first_slot ? 4'd8 : byte_pos;
  assign pos_next = slot_pos + (step_raw8 ? 4'd1 : 4'd2);
  assign lane = 16'({8'h00, head_data} >> {slot_pos, 3'b000});

  assign current_last = first_slot ? (first_length == 12'd1) : last;
  assign ready = !active | current_last;

  // each slot takes its own word of the record, or fill when that word is not there yet
  assign use_head = first_slot ? play_first : (playing & head_valid);
  assign word_end = (pos_next == 4'd0) | current_last;
  assign consuming = active & (first_slot | playing);

  // word_end outside the first slot, taken from registers only to keep it off the FIFO push
  assign word_step = active & !first_slot & (last | (byte_pos == (raw8 ? 4'd15 : 4'd14)));

  // the head word ends within this slot and the next two, also from registers
  assign pop_soon = active
                  & !first_slot
                  & playing
                  & head_valid
                  & ((byte_pos >= (raw8 ? 4'd13 : 4'd10)) | (remaining <= 12'd3));

  // stale words and late records leave the head while nothing consumes it
  assign behind = head_number - line_number >= 16'h8000;
  assign purge = !consuming & !flush & head_valid & (!head_record | behind);

  assign pop = (active & !frame_strobe & use_head & word_end) | purge;
  assign take_first = (active & first_slot & !frame_strobe & play_first) | (purge & head_record);
  assign discard = purge & head_record;
  assign abandon = active & (first_slot ? (play_first & current_last & !frame_strobe)
                                        : (playing & (current_last | frame_strobe)));
  assign drop = frame_strobe & active;

  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      head_taken <= 1'b0;
    end else if (pop) begin
      head_taken <= 1'b0;
    end else if (take_first) begin
      head_taken <= 1'b1;
    end
  end

  // line state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      first_slot <= 1'b0;
      playing <= 1'b0;
    end else if (release_line) begin
      active <= 1'b1;
      first_slot <= 1'b1;
      playing <= 1'b0;
    end else if (frame_strobe) begin
      active <= 1'b0;
      first_slot <= 1'b0;
      playing <= 1'b0;
    end else if (active) begin
      first_slot <= 1'b0;
      active <= !current_last;
      if (first_slot) begin
        playing <= play_first;
      end else if (flush) begin
        playing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_line) begin
      number <= release_number;
      sof <= release_sof;
      forced_fill <= release_fill;
    end
    if (active) begin
      byte_pos <= pos_next;
      if (first_slot) begin
        raw8 <= first_raw8;
        remaining <= first_length - 12'd1;
        last <= first_length == 12'd2;
        word_index <= 10'(word_end);
      end else begin
        remaining <= remaining - 12'd1;
        last <= remaining == 12'd2;
        word_index <= word_index + 10'(word_end);
      end
    end
  end

  // slot stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= active & !frame_strobe;
    end
  end

  always_ff @(posedge clk) begin
    slot_word <= lane;
    slot_sol <= first_slot;
    slot_eol <= current_last;
    slot_sof <= first_slot & sof;
    slot_fill <= !use_head;
    slot_raw8 <= step_raw8;
    slot_counted <= !forced_fill;
  end

  // output stage
  always_comb begin
    if (slot_fill) begin
      formatted = fill_word;
    end else if (slot_raw8) begin
      formatted = {slot_word[7:0], 8'h00};
    end else if (byte_swap) begin
      formatted = {slot_word[7:0], slot_word[15:8]};
    end else begin
      formatted = slot_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      vid_valid <= 1'b0;
      vid_data <= 16'd0;
      vid_sol <= 1'b0;
      vid_eol <= 1'b0;
      vid_sof <= 1'b0;
    end else begin
      vid_valid <= slot_valid;
      vid_data <= slot_valid ? formatted : 16'd0;
      vid_sol <= slot_valid & slot_sol;
      vid_eol <= slot_valid & (slot_eol | frame_strobe);
      vid_sof <= slot_valid & slot_sof;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_seen <= 1'b0;
    end else if (slot_valid) begin
      fill_seen <= (fill_seen & !slot_sol) | slot_fill;
    end
  end

  assign underrun = slot_valid & slot_fill & slot_counted & (slot_sol | !fill_seen);

endmodule
