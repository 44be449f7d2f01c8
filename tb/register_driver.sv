`timescale 1ns/1ps

module register_driver (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        rst_n,
  input  int          cycle,
  input  logic        playback_enable,
  output logic        playback_done,
  output logic        busy,
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  output int          errors,
  output int          transfers
);

  import iquitos_tb_pkg::*;

  localparam int WRITE_DEPTH = 1024;
  localparam int ACK_TIMEOUT = 500;

  logic [95:0] writes [WRITE_DEPTH + 1];
  int write_count;
  bit core_reset_seen;
  bit port_failed;
  logic ack_before;
  logic req_sampled;

  initial begin
    errors = 0;
    port_failed = 0;
    transfers = 0;
    busy = 0;
    playback_done = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
    for (int line = 0; line <= WRITE_DEPTH; line++)
      writes[line] = '1;
    if (case_file_exists("regs.hex")) begin
      $readmemh(case_file("regs.hex"), writes);
    end else begin
      $error("case file %s is missing", case_file("regs.hex"));
      errors++;
    end
    writes[WRITE_DEPTH] = '1;
    write_count = 0;
    while (writes[write_count] != '1)
      write_count++;
  end

  // Call at a falling reg_clk edge, so that the request is sampled at the next rising edge.
  // completed is 0 when a register reset cut the transfer before the acknowledge.
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit completed);
    int waited;
    string kind;

    completed = 0;
    read_data = '0;
    kind = write ? "write" : "read";
    if (port_failed)
      return;
    busy = 1;
    while (!reg_rst_n)
      @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
    transfers++;

    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (!reg_rst_n) begin
        reg_req = 0;
        busy = 0;
        return;
      end
      if (waited > ACK_TIMEOUT) begin
        $error("register %s of %h: no acknowledge after %0d reg_clk cycles, no further access is made",
               kind, address, ACK_TIMEOUT);
        errors++;
        port_failed = 1;
        reg_req = 0;
        busy = 0;
        return;
      end
    end while (!reg_ack);
    read_data = reg_rdata;
    reg_req = 0;

    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (!reg_rst_n)
        break;
      if (waited > ACK_TIMEOUT) begin
        $error("register %s of %h: acknowledge stays high, no further access is made", kind, address);
        errors++;
        port_failed = 1;
        break;
      end
    end while (reg_ack);
    completed = 1;
    busy = 0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] read_data, output bit completed);
    access(0, address, '0, read_data, completed);
  endtask

  // bits that read back as written, 0 for a register that does not read back what was written
  function automatic logic [31:0] readback_mask(logic [11:0] address);
    if (address >= 12'h010 && address < 12'h030)
      return 32'hffff_ffff;
    if (address >= 12'h030 && address < 12'h040)
      return 32'h0000_0071;
    if (address < 12'h100 || address >= 12'h500)
      return '0;
    case (address[5:0])
      6'h00: return 32'h0000_0003;
      6'h04, 6'h14: return 32'hffff_fe00;
      6'h08, 6'h18: return 32'h0000_00ff;
      6'h0c, 6'h10, 6'h1c, 6'h20, 6'h2c: return 32'h0000_ffff;
      6'h28, 6'h30, 6'h34: return 32'hffff_ffff;
      default: return '0;
    endcase
  endfunction

  // Every register that the case wrote is read once and must hold its last written value in
  // the bits that it stores and 0 elsewhere. CTRL.restart is left out, as it reads 1 while held.
  task automatic check_readback();
    logic [31:0] data;
    logic [31:0] mask;
    bit completed;
    bit later;

    for (int index = 0; index < write_count; index++) begin
      mask = readback_mask(writes[index][43:32]);
      later = 0;
      for (int other = index + 1; other < write_count; other++)
        if (writes[other][43:34] == writes[index][43:34])
          later = 1;
      if (mask == 0 || later)
        continue;
      @(negedge reg_clk);
      read(writes[index][43:32], data, completed);
      if (!completed)
        continue;
      if (writes[index][43:32] >= 12'h100 && writes[index][37:32] == 6'h00)
        data[2] = 1'b0;
      if (data !== (writes[index][31:0] & mask)) begin
        $error("register %h reads %h, expected %h as last written", writes[index][43:32], data,
               writes[index][31:0] & mask);
        errors++;
      end
    end
  endtask

  // playback of the case writes, restarted from the top after a core reset
  always @(negedge rst_n)
    core_reset_seen = 1;

  initial begin
    int index;
    logic [31:0] ignored;
    bit completed;

    core_reset_seen = 0;
    index = 0;
    forever begin
      @(negedge reg_clk);
      if (core_reset_seen && !busy) begin
        core_reset_seen = 0;
        index = 0;
        playback_done = 0;
      end
      if (playback_enable && index < write_count && cycle >= 0 && cycle >= int'(writes[index][95:64])) begin
        access(1, writes[index][43:32], writes[index][31:0], ignored, completed);
        if (completed)
          index++;
      end
      playback_done = index == write_count;
    end
  end

  // handshake rules seen from the host
  always @(posedge reg_clk)
    req_sampled <= reg_req;

  always @(negedge reg_clk) begin
    if (reg_rst_n) begin
      if (reg_ack && !ack_before && !req_sampled) begin
        $error("reg_ack rose without a request");
        errors++;
      end
      if (!reg_ack && ack_before && req_sampled) begin
        $error("reg_ack fell while reg_req was high");
        errors++;
      end
    end
    ack_before = reg_ack;
  end

endmodule
