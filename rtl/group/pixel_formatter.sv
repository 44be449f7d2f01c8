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
  input  logic [2:0]   head_level,
  input  logic [127:0] head_data,
  output logic         pop,
  output logic         pop_soon,
  output logic         discard,

  input  logic         body_valid,
  input  logic [2:0]   body_seq,
  input  logic [3:0]   body_index,
  input  logic [127:0] body_data,
  output logic         body_pop,

  input  logic [2:0]   push_seq,
  output logic [2:0]   live_seq,
  output logic         live_playing,
  output logic [9:0]   word_index,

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
  logic [2:0]  play_seq;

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
  logic        in_header;
  logic [2:0]  head_seq;
  logic        body_match;
  logic        body_live;
  logic        body_behind;
  logic        body_purge;
  logic [3:0]  body_lag;
  logic [127:0] play_word;
  logic        take_first;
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

  // the first word of a played line stays at the head until its last slot
  assign play_first = !forced_fill & !flush & head_valid & !head_taken & (head_number == number);
  assign first_length = play_first ? head_length : ((default_length == 12'd0) ? 12'd1 : default_length);
  assign first_raw8 = play_first & head_raw8;

  assign step_raw8 = first_slot ? first_raw8 : raw8;
  assign slot_pos = first_slot ? 4'd8 : byte_pos;
  assign pos_next = slot_pos + (step_raw8 ? 4'd1 : 4'd2);
  assign in_header = first_slot | (word_index == 10'd0);
  assign play_word = in_header ? head_data : body_data;
  assign lane = 16'({8'h00, play_word} >> {slot_pos, 3'b000});

  assign current_last = first_slot ? (first_length == 12'd1) : last;
  assign ready = !active | current_last;

  // Records are numbered as their first words are pushed. The live record is the one playing,
  // else the next at the head, and body words of records before it are stale.
  assign head_seq = push_seq - head_level;
  assign live_playing = active & playing & !first_slot;
  assign live_seq = live_playing ? play_seq : (head_valid ? head_seq : push_seq);

  // each slot takes its own word of the record, or fill when that word is not there yet
  assign body_lag = word_index[3:0] - body_index;
  assign body_match = body_valid & (body_seq == play_seq) & (body_lag == 4'd0);
  assign use_head = first_slot ? play_first : (playing & ((word_index == 10'd0) ? head_valid : body_match));
  assign word_end = (pos_next == 4'd0) | current_last;
  assign consuming = active & (first_slot | playing);

  // the first word in play may end within this slot and the next three, from registers
  assign pop_soon = active & (first_slot | (playing & (word_index == 10'd0)
                                          & ((byte_pos >= (raw8 ? 4'd12 : 4'd8)) | (remaining <= 12'd3))));

  // taken first words and late records leave the head while nothing consumes it
  assign behind = head_number - line_number >= 16'h8000;
  assign purge = !consuming & !flush & head_valid & (head_taken | behind);
  assign take_first = active & first_slot & !frame_strobe & play_first;

  assign pop = (active & !frame_strobe & in_header & use_head & word_end) | purge;
  assign discard = purge & !head_taken;
  assign drop = frame_strobe & active;

  // body words of records no longer live, or behind the word in play, leave the head
  assign body_live = 3'(body_seq - live_seq) < 3'(push_seq - live_seq);
  assign body_behind = live_playing & (body_seq == play_seq) & (body_lag != 4'd0) & !body_lag[3];
  assign body_purge = body_valid & (!body_live | body_behind);
  assign body_pop = (active & !frame_strobe & !in_header & use_head & word_end) | body_purge;

  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      head_taken <= 1'b0;
    end else if (pop) begin
      head_taken <= 1'b0;
    end else if (take_first) begin
      head_taken <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_first) begin
      play_seq <= head_seq;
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
