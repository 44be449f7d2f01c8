`timescale 1ns / 1ps

module xprop_tb;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;

  logic         axi_arvalid;
  logic         axi_arready = 1'b1;
  logic [39:0]  axi_araddr;
  logic [4:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [255:0] axi_rdata = '0;
  logic [4:0]   axi_rid = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;

  logic [15:0]  vid_valid;
  logic [255:0] vid_data;
  logic [15:0]  vid_sol;
  logic [15:0]  vid_eol;
  logic [15:0]  vid_sof;

  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic [3:0]   ecu_fsync = '0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  iquitos_cri dut (.*);

  always #0.5 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  // control outputs
  logic checking = 1'b0;
  int   errors = 0;
  int   samples = 0;
  wire [115:0] core_controls = {axi_arvalid, axi_rready, vid_valid, vid_sol, vid_eol, vid_sof, scan_out[18:0]};

  always @(posedge clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(core_controls)) begin
        errors++;
        if (errors <= 10)
          $error("unknown control output at %0t: arvalid %b rready %b vid_valid %h sol %h eol %h sof %h scan_out %h",
                 $time, axi_arvalid, axi_rready, vid_valid, vid_sol, vid_eol, vid_sof, scan_out[18:0]);
      end
    end
  end

  always @(posedge reg_clk) begin
    if (checking && $isunknown({reg_ack, scan_out[19]})) begin
      errors++;
      if (errors <= 10)
        $error("unknown control output at %0t: reg_ack %b scan_out[19] %b", $time, reg_ack, scan_out[19]);
    end
  end

  // register port
  task automatic register_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    fork : wait_ack
      wait (reg_ack === 1'b1);
      #20000 $error("no acknowledge from register %h", address);
    join_any
    disable wait_ack;
    @(negedge reg_clk);
    reg_req = 1'b0;
    fork : wait_release
      wait (reg_ack === 1'b0);
      #20000 $error("acknowledge of register %h stays high", address);
    join_any
    disable wait_release;
  endtask

  // read bursts answered with zeros
  logic [4:0] requests[$];
  int         bursts = 0;

  always @(posedge clk)
    if (rst_n && axi_arvalid === 1'b1 && axi_arready)
      requests.push_back(axi_arid);

  initial begin
    forever begin
      wait (requests.size() > 0);
      repeat (4) @(negedge clk);
      for (int beat = 0; beat < 16; beat++) begin
        axi_rvalid = 1'b1;
        axi_rid = requests[0];
        axi_rlast = beat == 15;
        @(posedge clk);
        while (axi_rready !== 1'b1)
          @(posedge clk);
        @(negedge clk);
      end
      axi_rvalid = 1'b0;
      axi_rlast = 1'b0;
      void'(requests.pop_front());
      bursts++;
    end
  end

  initial begin
    // both resets at their minimum length and more
    #50;
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    checking = 1'b1;

    repeat (100) @(posedge clk);
    register_access(1'b0, 12'h000, '0);

    // stream 0: one timestamp burst, rate 1.0
    register_access(1'b1, 12'h104, 32'h0000_0000);
    register_access(1'b1, 12'h10C, 32'd1);
    register_access(1'b1, 12'h128, 32'h0001_0000);
    register_access(1'b1, 12'h100, 32'd1);
    register_access(1'b1, 12'h110, 32'd1);
    fork : wait_burst
      wait (bursts > 0);
      #20000 $error("no read burst after the timestamp ring was filled");
    join_any
    disable wait_burst;

    // a frame sync for every loop
    @(negedge clk);
    ecu_fsync = 4'hF;
    repeat (64) @(negedge clk);
    ecu_fsync = 4'h0;
    repeat (600) @(posedge clk);
    register_access(1'b0, 12'h110, '0);
    register_access(1'b0, 12'h500, '0);
    repeat (200) @(posedge clk);

    if (errors == 0)
      $display("XPROP PASS: control outputs known in %0d core cycles after reset, read bursts answered: %0d", samples, bursts);
    else
      $error("XPROP FAIL: %0d samples with an unknown control output", errors);
    $finish;
  end

endmodule
