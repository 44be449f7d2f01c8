module iquitos_cri (
  input  logic         clk,
  input  logic         rst_n,

  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [4:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [4:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  output logic [15:0]  vid_valid,
  output logic [255:0] vid_data,
  output logic [15:0]  vid_sol,
  output logic [15:0]  vid_eol,
  output logic [15:0]  vid_sof,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic [3:0]   ecu_fsync,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // resets
  logic core_reset_synced;
  logic port_reset_n;
  logic port_core_ready;
  logic core_reset_stage1;
  logic core_rst_n;
  logic [3:0] group_rst_n;

  reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_synced)
  );

  reset_sync u_port_reset_sync (
    .clk(reg_clk),
    .rst_n_in(reg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(port_reset_n)
  );

  // core reset status for the register port
  reset_sync u_port_core_status (
    .clk(reg_clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(port_core_ready)
  );

  // The last stage is repeated for the top and for each group, so that every copy can sit
  // beside its loads. All copies leave reset in the same cycle.
  always_ff @(posedge clk) begin
    core_reset_stage1 <= core_reset_synced;
    core_rst_n <= core_reset_stage1;
    group_rst_n <= {4{core_reset_stage1}};
  end

  // AXI read port
  logic         issue_valid;
  logic [30:0]  issue_burst;
  logic [4:0]   issue_id;
  logic         issue_ready;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [4:0]   beat_id;
  logic         beat_error;
  logic         beat_last;

  axi_read_master u_axi_read_master (
    .clk(clk),
    .rst_n(core_rst_n),
    .reset_pin_n(rst_n),
    .test_enable(test_enable),
    .issue_valid(issue_valid),
    .issue_burst(issue_burst),
    .issue_id(issue_id),
    .issue_ready(issue_ready),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arid(axi_arid),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rid(axi_rid),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_id(beat_id),
    .beat_error(beat_error),
    .beat_last(beat_last)
  );

  // settings
  logic               host_request;
  logic               host_write;
  logic [11:2]        host_address;
  logic [31:0]        host_wdata;
  logic               host_done;
  logic [31:0]        host_rdata;
  logic [3:0][31:0]   frame_length;
  logic [3:0][31:0]   blank;
  logic [3:0]         loop_enable;
  logic [3:0][2:0]    gain_shift;
  logic [3:0]         register_stream;
  logic [31:0]        register_value;
  logic               rate_write_valid;
  logic               inverse_write_valid;
  logic               rate_read_granted;
  logic [31:0]        rate_read_value;
  logic               inverse_read_granted;
  logic [15:0]        inverse_read_value;
  logic [15:0]        stream_enable;
  logic               ring_write_valid;
  logic [2:0]         ring_write_field;
  logic               ring_read_valid;
  logic [30:0]        read_ts_base;
  logic [15:0]        read_ts_size;
  logic [15:0]        read_ts_produced;
  logic [15:0]        read_ts_index;
  logic [30:0]        read_line_base;
  logic [15:0]        read_line_size;
  logic [15:0]        read_line_produced;
  logic [15:0]        read_line_index;
  logic [15:0]        fetch_error;
  logic [15:0]        restart_pending;
  logic [15:0]        restart_ready;
  logic [3:0][31:0]   period;
  logic [3:0][24:0]   drift;
  logic               restart_request_valid;
  logic [3:0]         restart_request_stream;
  logic               restart_clear_valid;
  logic [3:0]         restart_clear_stream;
  logic [1:0]         bus_slot;
  logic               trim_valid;
  logic [1:0]         trim_group;
  logic [1:0]         trim_stream;
  logic [31:0]        trim_value;
  logic [3:0]         cfg_select;
  logic               cfg_write;
  logic [7:0]         cfg_addr;
  logic [31:0]        cfg_wdata;
  logic [3:0]         cfg_ack;
  logic [3:0][7:0]    cfg_rdata;

  reg_bridge u_reg_bridge (
    .reg_clk(reg_clk),
    .reg_rst_n(port_reset_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .core_ready(port_core_ready),
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
    .host_request(host_request),
    .host_write(host_write),
    .host_address(host_address),
    .host_wdata(host_wdata),
    .host_done(host_done),
    .host_rdata(host_rdata)
  );

  csr u_csr (
    .clk(clk),
    .rst_n(core_rst_n),
    .reset_pin_n(rst_n),
    .test_enable(test_enable),
    .host_request(host_request),
    .host_write(host_write),
    .host_address(host_address),
    .host_wdata(host_wdata),
    .host_done(host_done),
    .host_rdata(host_rdata),
    .frame_length(frame_length),
    .blank(blank),
    .loop_enable(loop_enable),
    .gain_shift(gain_shift),
    .rate_write_valid(rate_write_valid),
    .inverse_write_valid(inverse_write_valid),
    .rate_read_granted(rate_read_granted),
    .rate_read_value(rate_read_value),
    .inverse_read_granted(inverse_read_granted),
    .inverse_read_value(inverse_read_value),
    .stream_enable(stream_enable),
    .register_stream(register_stream),
    .register_value(register_value),
    .ring_write_valid(ring_write_valid),
    .ring_write_field(ring_write_field),
    .ring_read_valid(ring_read_valid),
    .read_ts_base(read_ts_base),
    .read_ts_size(read_ts_size),
    .read_ts_produced(read_ts_produced),
    .read_ts_index(read_ts_index),
    .read_line_base(read_line_base),
    .read_line_size(read_line_size),
    .read_line_produced(read_line_produced),
    .read_line_index(read_line_index),
    .fetch_error(fetch_error),
    .restart_pending(restart_pending),
    .restart_ready(restart_ready),
    .period(period),
    .drift(drift),
    .restart_request_valid(restart_request_valid),
    .restart_request_stream(restart_request_stream),
    .restart_clear_valid(restart_clear_valid),
    .restart_clear_stream(restart_clear_stream),
    .bus_slot(bus_slot),
    .trim_valid(trim_valid),
    .trim_group(trim_group),
    .trim_stream(trim_stream),
    .trim_value(trim_value),
    .cfg_select(cfg_select),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata)
  );

  // fetch
  logic            slot_available;
  logic [4:0]      slot_free_id;
  logic            alloc_valid;
  logic [4:0]      alloc_slot;
  logic [1:0]      alloc_group;
  logic [1:0]      alloc_stream;
  logic            alloc_kind;
  logic [3:0]      cred_valid;
  logic [3:0]      cred_kind;
  logic [3:0][1:0] cred_stream;
  logic [3:0]      burst_done;
  logic [3:0][1:0] burst_done_stream;
  logic            read_valid;
  logic [255:0]    read_data;
  logic [1:0]      read_group;
  logic [1:0]      read_stream;
  logic            read_kind;
  logic            read_error;
  logic            read_last;
  logic            read_entry;

  fetch_scheduler u_fetch_scheduler (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
    .stream_enable(stream_enable),
    .ring_write_valid(ring_write_valid),
    .ring_write_stream(register_stream),
    .ring_write_field(ring_write_field),
    .ring_write_value(register_value),
    .ring_read_valid(ring_read_valid),
    .ring_read_stream(register_stream),
    .read_ts_base(read_ts_base),
    .read_ts_size(read_ts_size),
    .read_ts_produced(read_ts_produced),
    .read_ts_index(read_ts_index),
    .read_line_base(read_line_base),
    .read_line_size(read_line_size),
    .read_line_produced(read_line_produced),
    .read_line_index(read_line_index),
    .fetch_error(fetch_error),
    .restart_pending(restart_pending),
    .restart_ready(restart_ready),
    .restart_request_valid(restart_request_valid),
    .restart_request_stream(restart_request_stream),
    .restart_clear_valid(restart_clear_valid),
    .restart_clear_stream(restart_clear_stream),
    .cred_valid(cred_valid),
    .cred_kind(cred_kind),
    .cred_stream(cred_stream),
    .error_valid(read_valid && read_error),
    .error_stream({read_group, read_stream}),
    .burst_done(burst_done),
    .burst_done_stream(burst_done_stream),
    .slot_available(slot_available),
    .slot_free_id(slot_free_id),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .alloc_group(alloc_group),
    .alloc_stream(alloc_stream),
    .alloc_kind(alloc_kind),
    .issue_ready(issue_ready),
    .issue_valid(issue_valid),
    .issue_burst(issue_burst),
    .issue_id(issue_id)
  );

  // reorder buffer and rescaler
  logic [3:0]   entry_freed;
  logic         rescaler_ready;
  logic         start_pick;
  logic         start_valid;
  logic [127:0] start_data;
  logic [1:0]   start_group;
  logic [1:0]   start_stream;
  logic         start_error;
  logic         start_last;
  logic         start_entry;

  reorder_buffer u_reorder_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .reset_pin_n(rst_n),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_id(beat_id),
    .beat_error(beat_error),
    .beat_last(beat_last),
    .slot_available(slot_available),
    .slot_free_id(slot_free_id),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .alloc_group(alloc_group),
    .alloc_stream(alloc_stream),
    .alloc_kind(alloc_kind),
    .entry_freed(entry_freed),
    .rescaler_ready(rescaler_ready),
    .start_pick(start_pick),
    .out_valid(read_valid),
    .out_data(read_data),
    .out_group(read_group),
    .out_stream(read_stream),
    .out_kind(read_kind),
    .out_error(read_error),
    .out_last(read_last),
    .out_entry(read_entry)
  );

  timestamp_rescaler u_timestamp_rescaler (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
    .start_pick(start_pick),
    .ready(rescaler_ready),
    .in_valid(read_valid && read_kind),
    .in_data(read_data),
    .in_group(read_group),
    .in_stream(read_stream),
    .in_error(read_error),
    .in_last(read_last),
    .in_entry(read_entry),
    .rate_write_valid(rate_write_valid),
    .rate_write_stream(register_stream),
    .rate_write_value(register_value),
    .rate_read_stream(register_stream),
    .rate_read_granted(rate_read_granted),
    .rate_read_value(rate_read_value),
    .clear_valid(restart_clear_valid),
    .clear_stream(restart_clear_stream),
    .out_valid(start_valid),
    .out_data(start_data),
    .out_group(start_group),
    .out_stream(start_stream),
    .out_error(start_error),
    .out_last(start_last),
    .out_entry(start_entry)
  );

  // distribution
  logic [3:0]       dist_valid;
  logic [3:0]       dist_kind;
  logic [3:0][1:0]  dist_stream;
  logic [3:0]       dist_error;
  logic [3:0][63:0] dist_data;

  distributor u_distributor (
    .clk(clk),
    .rst_n(core_rst_n),
    .reset_pin_n(rst_n),
    .test_enable(test_enable),
    .line_valid(read_valid && !read_kind),
    .line_data(read_data),
    .line_group(read_group),
    .line_stream(read_stream),
    .line_error(read_error),
    .line_last(read_last),
    .line_entry(read_entry),
    .start_valid(start_valid),
    .start_data(start_data),
    .start_group(start_group),
    .start_stream(start_stream),
    .start_error(start_error),
    .start_last(start_last),
    .start_entry(start_entry),
    .entry_freed(entry_freed),
    .burst_done(burst_done),
    .burst_done_stream(burst_done_stream),
    .dist_valid(dist_valid),
    .dist_kind(dist_kind),
    .dist_stream(dist_stream),
    .dist_error(dist_error),
    .dist_data(dist_data)
  );

  // servo
  logic [3:0] servo_frame;

  drift_servo u_drift_servo (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
    .ecu_fsync(ecu_fsync),
    .frame_length(frame_length),
    .blank(blank),
    .loop_enable(loop_enable),
    .gain_shift(gain_shift),
    .inverse_write_valid(inverse_write_valid),
    .inverse_write_stream(register_stream),
    .inverse_write_value(register_value[15:0]),
    .inverse_read_stream(register_stream),
    .inverse_read_granted(inverse_read_granted),
    .inverse_read_value(inverse_read_value),
    .bus_slot(bus_slot),
    .trim_valid(trim_valid),
    .trim_group(trim_group),
    .trim_stream(trim_stream),
    .trim_value(trim_value),
    .period(period),
    .drift(drift),
    .servo_frame(servo_frame)
  );

  // stream groups
  stream_group u_group0 (
    .clk(clk),
    .rst_n(group_rst_n[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .dist_valid(dist_valid[0]),
    .dist_kind(dist_kind[0]),
    .dist_stream(dist_stream[0]),
    .dist_error(dist_error[0]),
    .dist_data(dist_data[0]),
    .cred_valid(cred_valid[0]),
    .cred_kind(cred_kind[0]),
    .cred_stream(cred_stream[0]),
    .cfg_select(cfg_select[0]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[0]),
    .cfg_rdata(cfg_rdata[0]),
    .servo_frame(servo_frame[0]),
    .vid_valid(vid_valid[3:0]),
    .vid_data(vid_data[63:0]),
    .vid_sol(vid_sol[3:0]),
    .vid_eol(vid_eol[3:0]),
    .vid_sof(vid_sof[3:0])
  );

  stream_group u_group1 (
    .clk(clk),
    .rst_n(group_rst_n[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .dist_valid(dist_valid[1]),
    .dist_kind(dist_kind[1]),
    .dist_stream(dist_stream[1]),
    .dist_error(dist_error[1]),
    .dist_data(dist_data[1]),
    .cred_valid(cred_valid[1]),
    .cred_kind(cred_kind[1]),
    .cred_stream(cred_stream[1]),
    .cfg_select(cfg_select[1]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[1]),
    .cfg_rdata(cfg_rdata[1]),
    .servo_frame(servo_frame[1]),
    .vid_valid(vid_valid[7:4]),
    .vid_data(vid_data[127:64]),
    .vid_sol(vid_sol[7:4]),
    .vid_eol(vid_eol[7:4]),
    .vid_sof(vid_sof[7:4])
  );

  stream_group u_group2 (
    .clk(clk),
    .rst_n(group_rst_n[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .dist_valid(dist_valid[2]),
    .dist_kind(dist_kind[2]),
    .dist_stream(dist_stream[2]),
    .dist_error(dist_error[2]),
    .dist_data(dist_data[2]),
    .cred_valid(cred_valid[2]),
    .cred_kind(cred_kind[2]),
    .cred_stream(cred_stream[2]),
    .cfg_select(cfg_select[2]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[2]),
    .cfg_rdata(cfg_rdata[2]),
    .servo_frame(servo_frame[2]),
    .vid_valid(vid_valid[11:8]),
    .vid_data(vid_data[191:128]),
    .vid_sol(vid_sol[11:8]),
    .vid_eol(vid_eol[11:8]),
    .vid_sof(vid_sof[11:8])
  );

  stream_group u_group3 (
    .clk(clk),
    .rst_n(group_rst_n[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .dist_valid(dist_valid[3]),
    .dist_kind(dist_kind[3]),
    .dist_stream(dist_stream[3]),
    .dist_error(dist_error[3]),
    .dist_data(dist_data[3]),
    .cred_valid(cred_valid[3]),
    .cred_kind(cred_kind[3]),
    .cred_stream(cred_stream[3]),
    .cfg_select(cfg_select[3]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[3]),
    .cfg_rdata(cfg_rdata[3]),
    .servo_frame(servo_frame[3]),
    .vid_valid(vid_valid[15:12]),
    .vid_data(vid_data[255:192]),
    .vid_sol(vid_sol[15:12]),
    .vid_eol(vid_eol[15:12]),
    .vid_sof(vid_sof[15:12])
  );

  // The top's own chains are stitched by the flow after placement.
  assign scan_out[19:16] = scan_in[19:16];

endmodule
