module rampion_crossbar (
  input  logic clk,
  input  logic rst_n,
  input  logic slices_ready,
  input  logic snoop_valid,
  input  logic [41:0] snoop_addr,
  input  logic [11:0] snoop_id,
  input  logic snoop_op,
  output logic snoop_pop,
  input  logic lreq_valid,
  output logic lreq_ready,
  input  logic [46:0] lreq_data,
  input  logic [7:0] snp_credit,
  input  logic [7:0] lreq_credit,
  output logic [7:0] snp_valid,
  output logic snp_op,
  output logic [11:0] snp_id,
  output logic [38:0] snp_addr,
  output logic [7:0] lreq_valid_out,
  output logic [2:0] lreq_op,
  output logic [1:0] lreq_way,
  output logic [38:0] lreq_addr,
  output logic [7:0] wake
);

  logic [7:0] snp_credit_in;
  logic [7:0] lreq_credit_in;
  logic [7:0][4:0] snp_count;
  logic [7:0][4:0] lreq_count;
  logic [7:0] snp_has_credit;
  logic [7:0] lreq_has_credit;

  logic local_valid;
  logic [46:0] local_data;
  logic local_move;
  logic [2:0] local_slice;
  logic spare_valid;
  logic [46:0] spare_data;
  logic [2:0] spare_slice;

  logic [2:0] snoop_slice;
  logic snoop_hold;
  logic [7:0] snp_valid_next;
  logic [7:0] lreq_valid_next;

  // credit pulses from the slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_credit_in <= '0;
      lreq_credit_in <= '0;
    end else begin
      snp_credit_in <= snp_credit;
      lreq_credit_in <= lreq_credit;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_count
    assign snp_has_credit[i] = |snp_count[i];
    assign lreq_has_credit[i] = |lreq_count[i];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        snp_count[i] <= '0;
      end else if (snp_credit_in[i] & ~snp_valid_next[i]) begin
        snp_count[i] <= snp_count[i] + 5'd1;
      end else if (~snp_credit_in[i] & snp_valid_next[i]) begin
        snp_count[i] <= snp_count[i] - 5'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lreq_count[i] <= '0;
      end else if (lreq_credit_in[i] & ~lreq_valid_next[i]) begin
        lreq_count[i] <= lreq_count[i] + 5'd1;
      end else if (~lreq_credit_in[i] & lreq_valid_next[i]) begin
        lreq_count[i] <= lreq_count[i] - 5'd1;
      end
    end
  end

  // local request skid buffer, closed until every slice has cleared its banks
  skid_buffer #(.WIDTH(47)) u_local_skid (
    .clk(clk),
    .rst_n(rst_n),
    .enable(slices_ready),
    .in_valid(lreq_valid),
    .in_ready(lreq_ready),
    .in_data(lreq_data),
    .out_valid(local_valid),
    .out_ready(local_move),
    .out_data(local_data),
    .spare_valid(spare_valid),
    .spare_data(spare_data)
  );

  assign local_slice = local_data[2:0];
  assign local_move = local_valid & lreq_has_credit[local_slice];
  assign spare_slice = spare_data[2:0];

  // ordering hold
  // A local request that moves in this cycle reaches the slice together with
  // the snoop, which the slice counts as earlier, so only a stuck one holds
  assign snoop_slice = snoop_addr[2:0];
  assign snoop_hold = (local_valid & ~local_move & (local_slice == snoop_slice)) | (spare_valid & (spare_slice == snoop_slice));
  assign snoop_pop = snoop_valid & snp_has_credit[snoop_slice] & ~snoop_hold;

  // channel registers toward the slices
  for (genvar i = 0; i < 8; i++) begin : g_next
    assign snp_valid_next[i] = snoop_pop & (snoop_slice == 3'(i));
    assign lreq_valid_next[i] = local_move & (local_slice == 3'(i));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_valid <= '0;
      lreq_valid_out <= '0;
    end else begin
      snp_valid <= snp_valid_next;
      lreq_valid_out <= lreq_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (snoop_pop) begin
      snp_op <= snoop_op;
      snp_id <= snoop_id;
      snp_addr <= snoop_addr[41:3];
    end
    if (local_move) begin
      lreq_addr <= local_data[41:3];
      lreq_op <= local_data[44:42];
      lreq_way <= local_data[46:45];
    end
  end

  assign wake = snp_valid_next | snp_valid | lreq_valid_next | lreq_valid_out;

endmodule
