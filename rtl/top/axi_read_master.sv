module axi_read_master (
  input  logic         clk,
  input  logic         rst_n,
  // for assertions alone, because the pipelined reset starts from a random state
  input  logic         reset_pin_n,
  input  logic         test_enable,

  input  logic         issue_valid,
  input  logic [30:0]  issue_burst,
  input  logic [4:0]   issue_id,
  output logic         issue_ready,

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

  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic [4:0]   beat_id,
  output logic         beat_error,
  output logic         beat_last
);

  logic        address_valid;
  logic [30:0] address_burst;
  logic [4:0]  address_id;
  logic        address_load;
  logic        address_clk;

  logic         read_valid;
  logic [255:0] read_data;
  logic [4:0]   read_id;
  logic         read_error;
  logic         unused_response;
  logic         read_last;
  logic         read_ready;
  logic         read_ready_previous;

  // address channel
  assign issue_ready = !address_valid;
  assign address_load = issue_valid && !address_valid;

  // AXI lets arvalid fall only after the handshake, so axi_arready reaches this one register
  // through a single gate. The address fields load only while arvalid is low and never see it.
  always_ff @(posedge clk) begin
    if (!rst_n)
      address_valid <= 1'b0;
    else if (address_valid)
      address_valid <= !axi_arready;
    else
      address_valid <= issue_valid;
  end

  clock_gate u_address_gate (
    .clk(clk),
    .enable(address_load),
    .test_enable(test_enable),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    address_burst <= issue_burst;
    address_id <= issue_id;
  end

  assign axi_arvalid = address_valid;
  assign axi_araddr = {address_burst, 9'd0};
  assign axi_arid = address_id;
  assign axi_arlen = 8'd15;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'd1;

  // read data channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
      read_ready_previous <= 1'b0;
    end else begin
      read_ready <= 1'b1;
      read_ready_previous <= read_ready;
    end
  end

  // the input registers take no reset, and a beat counts only when rready was high for it
  always_ff @(posedge clk) begin
    read_valid <= axi_rvalid;
    read_data <= axi_rdata;
    read_id <= axi_rid;
    read_error <= axi_rresp[1];
    read_last <= axi_rlast;
  end

  assign axi_rready = read_ready;

  // read data never waits, because every slot has its room in the reorder buffer from issue
  rready_held : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_pin_n !== 1'b1) read_ready_previous |-> read_ready);

  assign beat_valid = read_valid && read_ready_previous;
  assign beat_data = read_data;
  assign beat_id = read_id;
  // OKAY and EXOKAY are alike, so only bit 1 of the response is kept
  assign unused_response = axi_rresp[0];
  assign beat_error = read_error;
  assign beat_last = read_last;

endmodule
