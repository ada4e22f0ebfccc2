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
  output logic [7:0] slice_snp_valid,
  output logic [1:0] slice_snp_op,
  output logic [1:0][11:0] slice_snp_id,
  output logic [1:0][38:0] slice_snp_addr,
  output logic [7:0] slice_lreq_valid,
  output logic [1:0][2:0] slice_lreq_op,
  output logic [1:0][1:0] slice_lreq_way,
  output logic [1:0][38:0] slice_lreq_addr,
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
  logic local_open;

  logic [2:0] snoop_slice;
  logic snoop_hold;
  logic [7:0] snp_valid_next;
  logic [7:0] lreq_valid_next;
  logic [7:0] snp_valid;
  logic snp_op;
  logic [11:0] snp_id;
  logic [38:0] snp_addr;
  logic [7:0] lreq_valid_out;
  logic [2:0] lreq_op;
  logic [1:0] lreq_way;
  logic [38:0] lreq_addr;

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

  // local request skid buffer, closed until every slice has cleared its banks, and while a snoop
  // waits on a request that it holds
  skid_buffer #(.WIDTH(47)) u_local_skid (
    .clk(clk),
    .rst_n(rst_n),
    .enable(local_open),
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

  // ordering hold
  // the snoop at the head of the ingress FIFO waits for a request to its own line that the skid buffer
  // holds and cannot move in this cycle. a request that moves in this cycle reaches the slice together
  // with the snoop, which the slice counts as earlier. lreq_ready is low from the next cycle for as long
  // as the snoop waits, so the snoop waits for at most the buffer's two entries, both taken before it
  // is read, whatever lreq offers meanwhile
  assign snoop_slice = snoop_addr[2:0];
  assign snoop_hold = (local_valid & ~local_move & (local_data[41:0] == snoop_addr)) |
                      (spare_valid & (spare_data[41:0] == snoop_addr));
  assign snoop_pop = snoop_valid & snp_has_credit[snoop_slice] & ~snoop_hold;
  assign local_open = slices_ready & ~(snoop_valid & snoop_hold);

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

  // leg stages, g_leg[0] for S0 to S3 and g_leg[1] for S4 to S7
  // one shared bus from the hub missed setup into S3 over about 550 um of wire at SS, so each leg
  // has a copy of its own, meant to stand halfway along its strip. a request in a stage already holds its
  // slice's credit, so the stage needs no flow control. keep stops synthesis from merging the two
  // copies' equal data registers and names every stage register after its leg
  for (genvar leg = 0; leg < 2; leg++) begin : g_leg
    (* keep *) logic [3:0] stage_snp_valid;
    (* keep *) logic [3:0] stage_lreq_valid;
    (* keep *) logic stage_snp_op;
    (* keep *) logic [11:0] stage_snp_id;
    (* keep *) logic [38:0] stage_snp_addr;
    (* keep *) logic [2:0] stage_lreq_op;
    (* keep *) logic [1:0] stage_lreq_way;
    (* keep *) logic [38:0] stage_lreq_addr;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_snp_valid <= '0;
        stage_lreq_valid <= '0;
      end else begin
        stage_snp_valid <= snp_valid[4*leg +: 4];
        stage_lreq_valid <= lreq_valid_out[4*leg +: 4];
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      stage_snp_op <= snp_op;
      stage_snp_id <= snp_id;
      stage_snp_addr <= snp_addr;
      stage_lreq_op <= lreq_op;
      stage_lreq_way <= lreq_way;
      stage_lreq_addr <= lreq_addr;
    end

    assign slice_snp_valid[4*leg +: 4] = stage_snp_valid;
    assign slice_lreq_valid[4*leg +: 4] = stage_lreq_valid;
    assign slice_snp_op[leg] = stage_snp_op;
    assign slice_snp_id[leg] = stage_snp_id;
    assign slice_snp_addr[leg] = stage_snp_addr;
    assign slice_lreq_op[leg] = stage_lreq_op;
    assign slice_lreq_way[leg] = stage_lreq_way;
    assign slice_lreq_addr[leg] = stage_lreq_addr;
  end

  // a slice captures a request two edges after its next-valid, so the stage's valids keep the gate
  // open for the edge after that
  assign wake = snp_valid_next | snp_valid | slice_snp_valid | lreq_valid_next | lreq_valid_out | slice_lreq_valid;

endmodule
