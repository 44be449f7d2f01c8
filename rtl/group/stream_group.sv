module stream_group (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        dist_valid,
  input  logic        dist_kind,
  input  logic [1:0]  dist_stream,
  input  logic        dist_error,
  input  logic [63:0] dist_data,

  output logic        cred_valid,
  output logic        cred_kind,
  output logic [1:0]  cred_stream,

  input  logic        cfg_select,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [7:0]  cfg_rdata,

  input  logic        servo_frame,

  output logic [3:0]  vid_valid,
  output logic [63:0] vid_data,
  output logic [3:0]  vid_sol,
  output logic [3:0]  vid_eol,
  output logic [3:0]  vid_sof
);

  assign scan_out = scan_in;

  assign cred_valid = 1'b0;
  assign cred_kind = 1'b0;
  assign cred_stream = 2'd0;
  assign cfg_ack = 1'b0;
  assign cfg_rdata = 8'd0;
  assign vid_valid = 4'd0;
  assign vid_data = 64'd0;
  assign vid_sol = 4'd0;
  assign vid_eol = 4'd0;
  assign vid_sof = 4'd0;

endmodule
