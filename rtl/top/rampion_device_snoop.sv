module rampion_device_snoop (
  input  logic clk,
  input  logic rst_n,
  input  logic [7:0] dsnp_valid,
  input  logic [7:0][1:0] dsnp_op,
  input  logic [7:0][4:0] dsnp_slot,
  input  logic [7:0][38:0] dsnp_addr,
  output logic [7:0] dsnp_credit,
  output logic lsnp_valid,
  input  logic lsnp_ready,
  output logic [1:0] lsnp_op,
  output logic [7:0] lsnp_id,
  output logic [41:0] lsnp_addr,
  output logic answer_sent,
  output logic [7:0] wake
);

  logic [7:0] head_valid;
  logic [7:0][45:0] head;
  logic [7:0] request;
  logic [7:0] grant;
  logic pick;
  logic [2:0] pick_slice;
  logic [45:0] pick_entry;
  logic port_ready;
  logic [7:0] channel_valid;
  logic [7:0][45:0] channel_data;

  // one register stage on each slice's channel, because the farthest slice's channel runs about
  // 550 um of wire to lsnp. the staging still holds every entry that a slice's credits allow, so
  // the stage needs no flow control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_valid <= '0;
    end else begin
      channel_valid <= dsnp_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      channel_data[i] <= {dsnp_op[i], dsnp_slot[i], dsnp_addr[i]};
    end
  end

  // staging, DSNP_CREDITS entries per slice
  for (genvar i = 0; i < 8; i++) begin : g_staging
    staging_queue #(.WIDTH(46)) u_staging (
      .clk(clk),
      .rst_n(rst_n),
      .push(channel_valid[i]),
      .push_data(channel_data[i]),
      .pop(grant[i] & pick),
      .head_valid(head_valid[i]),
      .head_data(head[i]),
      .tail_valid(),
      .tail_data()
    );
  end

  // round robin onto the port
  assign request = head_valid & {8{port_ready}};
  assign pick = |request;

  round_robin #(.WIDTH(8)) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(request),
    .advance(pick),
    .grant(grant)
  );

  always_comb begin
    pick_slice = '0;
    pick_entry = '0;
    for (int i = 0; i < 8; i++) begin
      pick_slice = pick_slice | (grant[i] ? 3'(i) : 3'd0);
      pick_entry = pick_entry | (grant[i] ? head[i] : 46'd0);
    end
  end

  skid_buffer #(.WIDTH(52)) u_port (
    .clk(clk),
    .rst_n(rst_n),
    .enable(1'b1),
    .in_valid(pick),
    .in_ready(port_ready),
    .in_data({pick_entry[45:44], pick_slice, pick_entry[43:39], pick_entry[38:0], pick_slice}),
    .out_valid(lsnp_valid),
    .out_ready(lsnp_ready),
    .out_data({lsnp_op, lsnp_id, lsnp_addr}),
    .spare_valid(),
    .spare_data()
  );

  // staging credits back to the slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsnp_credit <= '0;
    end else begin
      dsnp_credit <= grant & {8{pick}};
    end
  end

  assign wake = (grant & {8{pick}}) | dsnp_credit;

  // device snoops that the device cache answers on lwb, every kind but a release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_sent <= 1'b0;
    end else begin
      answer_sent <= lsnp_valid & lsnp_ready & (lsnp_op != rampion_pkg::DSNP_RELEASE);
    end
  end

endmodule
