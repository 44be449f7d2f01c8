package iquitos_pkg;

  // staging FIFO depths of every stream, record first words and body words
  parameter int STAGING_DEPTH = 4;
  parameter int BODY_DEPTH = 2;

  // cycles from the frame strobe to frame counter 0
  parameter int FRAME_LEAD = 256;

  // line record format and distribution kinds
  parameter logic [3:0] FORMAT_RAW8 = 4'd1;
  parameter logic KIND_LINE = 1'b0;
  parameter logic KIND_START = 1'b1;

  // group settings offsets
  parameter logic [5:0] CFG_CTRL = 6'h00;
  parameter logic [5:0] CFG_FILL = 6'h04;
  parameter logic [5:0] CFG_TRIM = 6'h08;
  parameter logic [5:0] CFG_ERRTIME = 6'h0C;
  parameter logic [5:0] CFG_STATUS = 6'h10;
  parameter logic [5:0] CFG_UNDERRUNS = 6'h14;
  parameter logic [5:0] CFG_DROPS = 6'h18;
  parameter logic [5:0] CFG_LATES = 6'h1C;

endpackage
