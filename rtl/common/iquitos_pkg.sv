package iquitos_pkg;

  // streams and levels
  parameter int GROUPS = 4;
  parameter int STREAMS_PER_GROUP = 4;
  parameter int STREAMS = GROUPS * STREAMS_PER_GROUP;

  // group line buffer
  parameter int STAGING_DEPTH = 4;
  parameter int LINE_BANKS = 8;
  parameter int SEGMENTS = 64;
  parameter int SEGMENT_WORDS = 32;
  parameter int SEGMENTS_PER_BANK = SEGMENTS / LINE_BANKS;
  parameter int CHAIN_DEPTH = 16;

  // distribution bursts
  parameter int LINE_BURST_WORDS = 64;
  parameter int START_BURST_WORDS = 32;

  // credits per stream at reset
  parameter int SEGMENT_CREDITS = 16;
  parameter int START_CREDITS = 128;

  // start-time store
  parameter int START_BANKS = 2;
  parameter int START_WORDS_PER_STREAM = 128;

  // video timing
  parameter int FRAME_LEAD = 256;
  parameter int RELEASE_LATENCY = 4;

  // line record formats
  parameter logic [3:0] FORMAT_RAW16 = 4'd0;
  parameter logic [3:0] FORMAT_RAW8 = 4'd1;
  parameter logic [3:0] FORMAT_YUV422 = 4'd2;

  // distribution and credit kinds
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
