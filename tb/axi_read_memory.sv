`timescale 1ns/1ps

module axi_read_memory (
  input  logic         clk,
  input  int           cycle,
  input  int           latency_min,
  input  int           latency_max,
  input  logic [31:0]  flags,
  input  logic [31:0]  seed,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [39:0]  axi_araddr,
  input  logic [4:0]   axi_arid,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [255:0] axi_rdata,
  output logic [4:0]   axi_rid,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output int           errors,
  output int           bursts_accepted,
  output int           beats_returned,
  output int           beats_offered
);

  import iquitos_tb_pkg::*;

  localparam int MEMORY_BEATS = 16384;
  localparam int ERROR_DEPTH = 64;
  localparam int SLOTS = 32;
  localparam int BURST_BEATS = 16;

  logic [255:0] memory [MEMORY_BEATS];
  logic [31:0] error_beats [ERROR_DEPTH + 1];

  bit          outstanding [SLOTS];
  logic [31:0] first_beat [SLOTS];
  int          beats_sent [SLOTS];
  int          ready_cycle [SLOTS];
  int          issue_order [SLOTS];
  int          issue_count;
  int          current_slot;
  bit          holding;
  bit          address_waiting;
  logic [52:0] waiting_address;
  logic [31:0] random_state;

  // load the case
  initial begin
    int index;

    errors = 0;
    for (index = 0; index <= ERROR_DEPTH; index++)
      error_beats[index] = '1;
    if (case_file_exists("mem.hex")) begin
      $readmemh(case_file("mem.hex"), memory);
    end else begin
      $error("case file %s is missing", case_file("mem.hex"));
      errors++;
    end
    if (case_file_exists("err.hex"))
      $readmemh(case_file("err.hex"), error_beats);
    error_beats[ERROR_DEPTH] = '1;
  end

  localparam int SHOWN_ERRORS = 8;

  function automatic void fault(string text);
    if (errors < SHOWN_ERRORS)
      $error("%s", text);
    else if (errors == SHOWN_ERRORS)
      $error("further memory model faults are counted, not shown");
    errors++;
  endfunction

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_latency();
    if (latency_max <= latency_min)
      return latency_min;
    return latency_min + int'(next_random() % (latency_max - latency_min + 1));
  endfunction

  function automatic bit error_beat(logic [31:0] beat);
    for (int index = 0; index < ERROR_DEPTH && error_beats[index] != '1; index++)
      if (error_beats[index] == beat)
        return 1;
    return 0;
  endfunction

  function automatic void clear();
    for (int slot = 0; slot < SLOTS; slot++)
      outstanding[slot] = 0;
    current_slot = -1;
    holding = 0;
    address_waiting = 0;
    axi_arready = 0;
    axi_rvalid = 0;
    axi_rdata = '0;
    axi_rid = '0;
    axi_rresp = '0;
    axi_rlast = 0;
  endfunction

  // bit 0 of flags keeps returns in issue order, bit 1 lets beats of different slots interleave
  function automatic int choose_slot(int now);
    int ready_slots [SLOTS];
    int ready_count;
    int oldest;

    if (flags[0]) begin
      oldest = -1;
      for (int slot = 0; slot < SLOTS; slot++)
        if (outstanding[slot] && (oldest < 0 || issue_order[slot] < issue_order[oldest]))
          oldest = slot;
      if (oldest >= 0 && ready_cycle[oldest] <= now)
        return oldest;
      return -1;
    end

    if (!flags[1] && current_slot >= 0)
      return current_slot;

    ready_count = 0;
    for (int slot = 0; slot < SLOTS; slot++)
      if (outstanding[slot] && ready_cycle[slot] <= now) begin
        ready_slots[ready_count] = slot;
        ready_count++;
      end
    if (ready_count == 0)
      return -1;
    return ready_slots[next_random() % ready_count];
  endfunction

  function automatic void accept_address(int now);
    int slot;

    slot = int'(axi_arid);
    if (axi_arlen != 8'd15 || axi_arsize != 3'd5 || axi_arburst != 2'd1 || axi_araddr[8:0] != 0) begin
      fault($sformatf("cycle %0d: burst id %0d addr %h len %0d size %0d burst %0d is not a 16-beat aligned INCR burst",
             now, slot, axi_araddr, axi_arlen, axi_arsize, axi_arburst));
    end
    if (outstanding[slot]) begin
      fault($sformatf("cycle %0d: id %0d issued while its burst is outstanding", now, slot));
      return;
    end
    if (axi_araddr >= 40'(MEMORY_BEATS * 32)) begin
      fault($sformatf("cycle %0d: burst address %h outside the case memory", now, axi_araddr));
    end
    outstanding[slot] = 1;
    first_beat[slot] = 32'(axi_araddr >> 5);
    beats_sent[slot] = 0;
    ready_cycle[slot] = now + random_latency();
    issue_order[slot] = issue_count;
    issue_count++;
    bursts_accepted++;
  endfunction

  function automatic void present_beat(int slot);
    logic [31:0] beat;

    beat = first_beat[slot] + 32'(beats_sent[slot]);
    axi_rvalid = 1;
    axi_rid = 5'(slot);
    axi_rdata = beat < MEMORY_BEATS ? memory[beat] : '0;
    axi_rresp = error_beat(beat) ? 2'b10 : 2'b00;
    axi_rlast = beats_sent[slot] == BURST_BEATS - 1;
  endfunction

  initial begin
    random_state = 32'h1;
    issue_count = 0;
    bursts_accepted = 0;
    beats_returned = 0;
    beats_offered = 0;
    clear();
  end

  // cycle is the number of the coming rising edge, and -1 while rst_n is low
  always @(negedge clk) begin
    int slot;

    if (cycle < 0) begin
      clear();
      random_state = seed == 0 ? 32'h2545_f491 : seed;
    end else begin

      // address channel
      if (address_waiting && !axi_arvalid) begin
        fault($sformatf("cycle %0d: axi_arvalid fell before axi_arready", cycle));
      end
      if (address_waiting && axi_arvalid && waiting_address != {axi_arid, axi_araddr, axi_arlen}) begin
        fault($sformatf("cycle %0d: address fields changed while axi_arvalid waited", cycle));
      end
      axi_arready = flags[0] || next_random() % 8 != 0;
      if (axi_arvalid && axi_arready)
        accept_address(cycle);
      address_waiting = axi_arvalid && !axi_arready;
      waiting_address = {axi_arid, axi_araddr, axi_arlen};

      // data channel
      if (!holding) begin
        slot = choose_slot(cycle);
        if (slot >= 0) begin
          present_beat(slot);
          current_slot = slot;
        end else begin
          axi_rvalid = 0;
        end
      end
      if (axi_rvalid)
        beats_offered++;
      holding = axi_rvalid && !axi_rready;
      if (axi_rvalid && axi_rready) begin
        slot = int'(axi_rid);
        beats_sent[slot]++;
        beats_returned++;
        if (beats_sent[slot] == BURST_BEATS) begin
          outstanding[slot] = 0;
          current_slot = -1;
        end
      end
    end
  end

endmodule
