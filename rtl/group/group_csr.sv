module group_csr
  import iquitos_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             port_reset_n,
  input  logic             test_enable,

  input  logic             cfg_select,
  input  logic             cfg_write,
  input  logic [7:0]       cfg_addr,
  input  logic [31:0]      cfg_wdata,
  output logic             cfg_ack,
  output logic [7:0]       cfg_rdata,

  input  logic [3:0]       frame_strobe,
  input  logic [3:0]       stream_error,
  input  logic [3:0]       running,
  input  logic [3:0]       waiting,
  input  logic [3:0]       underrun,
  input  logic [3:0]       line_drop,
  input  logic [3:0][16:0] start_drop,
  input  logic [3:0]       late,
  input  logic [3:0]       late_skip,

  output logic [3:0]       enable,
  output logic [3:0]       byte_swap,
  output logic [3:0]       restart,
  output logic [3:0][15:0] fill_word,
  output logic [3:0][11:0] default_length,
  output logic [3:0][31:0] trim,
  output logic [3:0][15:0] error_period,
  output logic [3:0][15:0] error_lines
);

  logic        select_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;

  logic [3:0]       swap_pending;
  logic [3:0][27:0] fill_pending;
  logic [3:0][31:0] trim_pending;
  logic [3:0][31:0] errtime_pending;

  logic [3:0]       write_stream;
  logic [3:0]       write_ctrl;
  logic [3:0]       write_fill;
  logic [3:0]       write_trim;
  logic [3:0]       write_errtime;
  logic [3:0]       copy;
  logic [3:0]       fill_clk;
  logic [3:0]       trim_clk;
  logic [3:0]       errtime_clk;
  logic [3:0]       working_clk;

  logic [3:0]       underrun_q;
  logic [3:0]       line_drop_q;
  logic [3:0][16:0] start_drop_q;
  logic [3:0]       late_q;
  logic [3:0]       late_skip_q;
  logic [3:0][31:0] underruns;
  logic [3:0][31:0] drops;
  logic [3:0][31:0] lates;

  logic [31:0] read_word;
  logic [7:0]  read_byte;

  // port registers
  always_ff @(posedge clk) begin
    select_q <= cfg_select;
    write_q <= cfg_write;
    addr_q <= cfg_addr;
    wdata_q <= cfg_wdata;
  end

  // write decode
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      write_stream[s] = reset_n & select_q & write_q & (addr_q[7:6] == 2'(s));
      write_ctrl[s] = write_stream[s] & (addr_q[5:2] == CFG_CTRL[5:2]);
      write_fill[s] = write_stream[s] & (addr_q[5:2] == CFG_FILL[5:2]);
      write_trim[s] = write_stream[s] & (addr_q[5:2] == CFG_TRIM[5:2]);
      write_errtime[s] = write_stream[s] & (addr_q[5:2] == CFG_ERRTIME[5:2]);
      restart[s] = write_ctrl[s] & wdata_q[2];
      copy[s] = frame_strobe[s] | !reset_n;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable <= 4'd0;
      swap_pending <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (write_ctrl[s]) begin
          enable[s] <= wdata_q[0];
          swap_pending[s] <= wdata_q[1];
        end
      end
    end
  end

  // pending and working copies, each bank behind its own clock gate
  for (genvar s = 0; s < 4; s++) begin : g_stream
    clock_gate u_fill_gate (
      .clk(clk),
      .enable(write_fill[s] | !reset_n),
      .test_enable(test_enable),
      .gated_clk(fill_clk[s])
    );

    clock_gate u_trim_gate (
      .clk(clk),
      .enable(write_trim[s] | !reset_n),
      .test_enable(test_enable),
      .gated_clk(trim_clk[s])
    );

    clock_gate u_errtime_gate (
      .clk(clk),
      .enable(write_errtime[s] | !reset_n),
      .test_enable(test_enable),
      .gated_clk(errtime_clk[s])
    );

    clock_gate u_working_gate (
      .clk(clk),
      .enable(copy[s]),
      .test_enable(test_enable),
      .gated_clk(working_clk[s])
    );

    logic [27:0] fill_q;
    logic [31:0] trim_q;
    logic [31:0] errtime_q;
    logic        swap_working;
    logic [27:0] fill_working;
    logic [31:0] trim_working;
    logic [31:0] errtime_working;

    always_ff @(posedge fill_clk[s]) begin
      fill_q <= reset_n ? wdata_q[27:0] : 28'd0;
    end

    always_ff @(posedge trim_clk[s]) begin
      trim_q <= reset_n ? wdata_q : 32'd0;
    end

    always_ff @(posedge errtime_clk[s]) begin
      errtime_q <= reset_n ? wdata_q : 32'd0;
    end

    always_ff @(posedge working_clk[s]) begin
      if (!reset_n) begin
        swap_working <= 1'b0;
        fill_working <= 28'd0;
        trim_working <= 32'd0;
        errtime_working <= 32'd0;
      end else begin
        swap_working <= swap_pending[s];
        fill_working <= fill_q;
        trim_working <= trim_q;
        errtime_working <= errtime_q;
      end
    end

    assign fill_pending[s] = fill_q;
    assign trim_pending[s] = trim_q;
    assign errtime_pending[s] = errtime_q;
    assign byte_swap[s] = swap_working;
    assign fill_word[s] = fill_working[15:0];
    assign default_length[s] = fill_working[27:16];
    assign trim[s] = trim_working;
    assign error_period[s] = errtime_working[15:0];
    assign error_lines[s] = errtime_working[31:16];
  end

  // saturating event counters, one cycle behind their events
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      underrun_q <= '0;
      line_drop_q <= '0;
      start_drop_q <= '0;
      late_q <= '0;
      late_skip_q <= '0;
      underruns <= '0;
      drops <= '0;
      lates <= '0;
    end else begin
      underrun_q <= underrun;
      line_drop_q <= line_drop;
      start_drop_q <= start_drop;
      late_q <= late;
      late_skip_q <= late_skip;
      for (int s = 0; s < 4; s++) begin
        if (underrun_q[s] && underruns[s] != '1) begin
          underruns[s] <= underruns[s] + 32'd1;
        end
        if (33'(drops[s]) + 33'(line_drop_q[s]) + 33'(start_drop_q[s]) > 33'hFFFF_FFFF) begin
          drops[s] <= '1;
        end else begin
          drops[s] <= drops[s] + 32'(line_drop_q[s]) + 32'(start_drop_q[s]);
        end
        if (33'(lates[s]) + 33'(late_q[s]) + 33'(late_skip_q[s]) > 33'hFFFF_FFFF) begin
          lates[s] <= '1;
        end else begin
          lates[s] <= lates[s] + 32'(late_q[s]) + 32'(late_skip_q[s]);
        end
      end
    end
  end

  // read byte
  always_comb begin
    case (addr_q[5:2])
      CFG_CTRL[5:2]:      read_word = {30'd0, swap_pending[addr_q[7:6]], enable[addr_q[7:6]]};
      CFG_FILL[5:2]:      read_word = {4'd0, fill_pending[addr_q[7:6]]};
      CFG_TRIM[5:2]:      read_word = trim_pending[addr_q[7:6]];
      CFG_ERRTIME[5:2]:   read_word = errtime_pending[addr_q[7:6]];
      CFG_STATUS[5:2]:    read_word = {28'd0,
                                       enable[addr_q[7:6]],
                                       waiting[addr_q[7:6]],
                                       running[addr_q[7:6]],
                                       stream_error[addr_q[7:6]]};
      CFG_UNDERRUNS[5:2]: read_word = underruns[addr_q[7:6]];
      CFG_DROPS[5:2]:     read_word = drops[addr_q[7:6]];
      CFG_LATES[5:2]:     read_word = lates[addr_q[7:6]];
      default:            read_word = 32'd0;
    endcase
  end

  assign read_byte = read_word[8 * addr_q[1:0] +: 8];

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= select_q;
    end
  end

  always_ff @(posedge clk) begin
    if (select_q) begin
      cfg_rdata <= read_byte;
    end
  end

endmodule
