`timescale 1ns / 10ps

module scan_flush_tb;

  // TOP selects iquitos_cri, stream_group otherwise
`ifdef TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef TOP
  logic         reg_clk;
  logic         reg_rst_n = 1'b1;
  logic         axi_arready = 1'b0;
  logic         axi_rvalid = 1'b0;
  logic [255:0] axi_rdata = '0;
  logic [4:0]   axi_rid = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [3:0]   ecu_fsync = '0;
  wire          axi_arvalid;
  wire          axi_rready;
  wire  [39:0]  axi_araddr;
  wire  [4:0]   axi_arid;
  wire  [7:0]   axi_arlen;
  wire  [2:0]   axi_arsize;
  wire  [1:0]   axi_arburst;
  wire  [15:0]  vid_valid;
  wire  [255:0] vid_data;
  wire  [15:0]  vid_sol;
  wire  [15:0]  vid_eol;
  wire  [15:0]  vid_sof;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  // both clocks shift at 100 MHz in phase
  assign reg_clk = clk;

  iquitos_cri dut (.*);
`else
  logic         dist_valid = 1'b0;
  logic         dist_kind = 1'b0;
  logic [1:0]   dist_stream = '0;
  logic         dist_error = 1'b0;
  logic [63:0]  dist_data = '0;
  logic         cfg_select = 1'b0;
  logic         cfg_write = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         servo_frame = 1'b0;
  wire          cred_valid;
  wire          cred_kind;
  wire  [1:0]   cred_stream;
  wire          cfg_ack;
  wire  [7:0]   cfg_rdata;
  wire  [3:0]   vid_valid;
  wire  [63:0]  vid_data;
  wire  [3:0]   vid_sol;
  wire  [3:0]   vid_eol;
  wire  [3:0]   vid_sof;

  stream_group dut (.*);
`endif

  always #5 clk = ~clk;

  int cycles;
  int seed;
  int trace;
  string trace_name;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("trace=%s", trace_name)) begin
      $error("scan flush: +cycles= and +trace= are needed");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    trace = $fopen(trace_name, "w");
    if (trace == 0) begin
      $error("scan flush: cannot write %s", trace_name);
      $finish;
    end

    // Inputs change at the falling edge and scan_out is read just before
    // the next rising edge, so the bit driven before edge t is seen before
    // edge t + length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = $urandom_range(1);
      #4;
      $fdisplay(trace, "%0d %b %b", cycle, scan_in, scan_out);
    end
    $fclose(trace);
    $finish;
  end

endmodule
