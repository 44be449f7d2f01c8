`timescale 1ns/1ps

module fsync_generator #(
  parameter int LOOP = 0
) (
  input  logic clk,
  input  int   cycle,
  output logic fsync,
  output int   errors
);

  import iquitos_tb_pkg::*;

  localparam int EVENT_DEPTH = 256;
  localparam int PULSE_CYCLES = 64;

  logic [63:0] events [EVENT_DEPTH + 1];
  int index;
  int fall_cycle;

  initial begin
    errors = 0;
    for (int line = 0; line <= EVENT_DEPTH; line++)
      events[line] = '1;
    if (case_file_exists("fsync.hex"))
      $readmemh(case_file("fsync.hex"), events);
    events[EVENT_DEPTH] = '1;
    index = 0;
    fsync = 0;
  end

  // edges are placed at falling clk edges, so rising edge cycle is the first to sample them
  always @(negedge clk) begin
    if (cycle < 0) begin
      index = 0;
      fsync = 0;
    end else begin
      if (fsync && cycle >= fall_cycle)
        fsync = 0;
      while (events[index] != '1 && int'(events[index][63:56]) != LOOP)
        index++;
      if (events[index] != '1 && int'(events[index][55:0]) <= cycle) begin
        if (int'(events[index][55:0]) < cycle || fsync) begin
          $error("fsync.hex: rise of loop %0d at cycle %0d cannot be placed", LOOP, int'(events[index][55:0]));
          errors++;
        end else begin
          fsync = 1;
          fall_cycle = cycle + PULSE_CYCLES;
        end
        index++;
      end
    end
  end

endmodule
