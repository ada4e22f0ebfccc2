module rampion (
  input  logic core_clk,
  input  logic link_clk,
  input  logic apb_clk,
  input  logic rst_core_n,
  input  logic rst_link_n,
  input  logic rst_apb_n,
  input  logic hsnp_valid,
  input  logic [95:0] hsnp_data,
  output logic hsnp_credit,
  output logic hrsp_valid,
  input  logic hrsp_ready,
  output logic [159:0] hrsp_data,
  input  logic lreq_valid,
  output logic lreq_ready,
  input  logic [95:0] lreq_data,
  output logic lsnp_valid,
  input  logic lsnp_ready,
  output logic [1:0] lsnp_op,
  output logic [7:0] lsnp_id,
  output logic [41:0] lsnp_addr,
  input  logic lwb_valid,
  output logic lwb_ready,
  input  logic [7:0] lwb_id,
  input  logic lwb_beat,
  input  logic lwb_dirty,
  input  logic [255:0] lwb_data,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [34:0] scan_in,
  output logic [34:0] scan_out
);

  logic link_rst_n;
  logic apb_rst_n;
  logic hub_rst_n;
  logic fifo_rst_n;
  logic gate_rst_n;
  logic [7:0] slice_rst_n;
  logic [7:0] slice_gclk;
  logic buf_gclk;

  logic snoop_valid;
  logic [41:0] snoop_addr;
  logic [11:0] snoop_id;
  logic snoop_op;
  logic snoop_pop;
  logic snoop_reserved;

  logic [7:0] snp_valid;
  logic [1:0] snp_op;
  logic [1:0][11:0] snp_id;
  logic [1:0][38:0] snp_addr;
  logic [7:0] snp_credit;
  logic [7:0] lreq_valid_slice;
  logic [1:0][2:0] lreq_op;
  logic [1:0][1:0] lreq_way;
  logic [1:0][38:0] lreq_addr;
  logic [7:0] lreq_credit;
  logic [7:0] rsp_valid;
  logic [7:0][1:0] rsp_kind;
  logic [7:0][1:0] rsp_code;
  logic [7:0][11:0] rsp_id;
  logic [7:0][4:0] rsp_slot;
  logic [7:0][38:0] rsp_addr;
  logic [7:0] rsp_credit;
  logic [7:0] dsnp_valid;
  logic [7:0][1:0] dsnp_op;
  logic [7:0][4:0] dsnp_slot;
  logic [7:0][38:0] dsnp_addr;
  logic [7:0] dsnp_credit;
  logic [7:0] evt_fill_valid;
  logic [4:0] evt_fill_slot;
  logic evt_fill_dirty;
  logic [7:0] evt_done_valid;
  logic [4:0] evt_done_slot;
  logic [7:0][5:0] slice_free_min;
  logic [7:0][7:0] slice_age_max;
  logic [7:0] stat_drop;
  logic [7:0] stat_busy;
  logic [7:0] stat_ready;
  logic [31:0] slice_scan_out;

  logic slices_ready;
  logic gate_open;
  logic config_wake;
  logic buffer_read;
  logic [7:0] buffer_row;
  logic [511:0] buffer_data;
  logic buffer_pending;
  logic buffer_wake;
  logic answer_sent;
  logic [7:0] crossbar_wake;
  logic [7:0] egress_wake;
  logic [7:0] fill_wake;
  logic [7:0] device_wake;

  rampion_reset u_reset (
    .core_clk(core_clk),
    .link_clk(link_clk),
    .apb_clk(apb_clk),
    .rst_core_n(rst_core_n),
    .rst_link_n(rst_link_n),
    .rst_apb_n(rst_apb_n),
    .test_mode(test_mode),
    .link_rst_n(link_rst_n),
    .apb_rst_n(apb_rst_n),
    .hub_rst_n(hub_rst_n),
    .fifo_rst_n(fifo_rst_n),
    .gate_rst_n(gate_rst_n),
    .slice_rst_n(slice_rst_n)
  );

  rampion_clock u_clock (
    .core_clk(core_clk),
    .rst_n(gate_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .gate_open(gate_open),
    .stat_busy(stat_busy),
    .slice_wake(crossbar_wake | egress_wake | fill_wake | device_wake | {8{config_wake}}),
    .buffer_wake(buffer_wake),
    .slice_gclk(slice_gclk),
    .buf_gclk(buf_gclk)
  );

  rampion_ingress u_ingress (
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .core_clk(core_clk),
    .core_rst_n(hub_rst_n),
    .fifo_rst_n(fifo_rst_n),
    .hsnp_valid(hsnp_valid),
    .hsnp_data(hsnp_data),
    .hsnp_credit(hsnp_credit),
    .snoop_valid(snoop_valid),
    .snoop_addr(snoop_addr),
    .snoop_id(snoop_id),
    .snoop_op(snoop_op),
    .snoop_pop(snoop_pop),
    .snoop_reserved(snoop_reserved)
  );

  rampion_crossbar u_crossbar (
    .clk(core_clk),
    .rst_n(hub_rst_n),
    .slices_ready(slices_ready),
    .snoop_valid(snoop_valid),
    .snoop_addr(snoop_addr),
    .snoop_id(snoop_id),
    .snoop_op(snoop_op),
    .snoop_pop(snoop_pop),
    .lreq_valid(lreq_valid),
    .lreq_ready(lreq_ready),
    .lreq_data(lreq_data[46:0]),
    .snp_credit(snp_credit),
    .lreq_credit(lreq_credit),
    .slice_snp_valid(snp_valid),
    .slice_snp_op(snp_op),
    .slice_snp_id(snp_id),
    .slice_snp_addr(snp_addr),
    .slice_lreq_valid(lreq_valid_slice),
    .slice_lreq_op(lreq_op),
    .slice_lreq_way(lreq_way),
    .slice_lreq_addr(lreq_addr),
    .wake(crossbar_wake)
  );

  rampion_buffer u_buffer (
    .clk(core_clk),
    .buf_gclk(buf_gclk),
    .rst_n(hub_rst_n),
    .lwb_valid(lwb_valid),
    .lwb_ready(lwb_ready),
    .lwb_id(lwb_id),
    .lwb_beat(lwb_beat),
    .lwb_dirty(lwb_dirty),
    .lwb_data(lwb_data),
    .read_enable(buffer_read),
    .read_row(buffer_row),
    .read_data(buffer_data),
    .read_pending(buffer_pending),
    .answer_sent(answer_sent),
    .evt_fill_valid(evt_fill_valid),
    .evt_fill_slot(evt_fill_slot),
    .evt_fill_dirty(evt_fill_dirty),
    .wake(fill_wake),
    .gate_wake(buffer_wake)
  );

  rampion_device_snoop u_device_snoop (
    .clk(core_clk),
    .rst_n(hub_rst_n),
    .dsnp_valid(dsnp_valid),
    .dsnp_op(dsnp_op),
    .dsnp_slot(dsnp_slot),
    .dsnp_addr(dsnp_addr),
    .dsnp_credit(dsnp_credit),
    .lsnp_valid(lsnp_valid),
    .lsnp_ready(lsnp_ready),
    .lsnp_op(lsnp_op),
    .lsnp_id(lsnp_id),
    .lsnp_addr(lsnp_addr),
    .answer_sent(answer_sent),
    .wake(device_wake)
  );

  rampion_egress u_egress (
    .core_clk(core_clk),
    .link_clk(link_clk),
    .rst_n(hub_rst_n),
    .fifo_rst_n(fifo_rst_n),
    .link_rst_n(link_rst_n),
    .rsp_valid(rsp_valid),
    .rsp_kind(rsp_kind),
    .rsp_code(rsp_code),
    .rsp_id(rsp_id),
    .rsp_slot(rsp_slot),
    .rsp_addr(rsp_addr),
    .rsp_credit(rsp_credit),
    .evt_done_valid(evt_done_valid),
    .evt_done_slot(evt_done_slot),
    .read_enable(buffer_read),
    .read_row(buffer_row),
    .read_data(buffer_data),
    .read_pending(buffer_pending),
    .wake(egress_wake),
    .hrsp_valid(hrsp_valid),
    .hrsp_ready(hrsp_ready),
    .hrsp_data(hrsp_data)
  );

  rampion_control u_control (
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .core_clk(core_clk),
    .core_rst_n(hub_rst_n),
    .slice_rst_n(slice_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .stat_drop(stat_drop),
    .stat_ready(stat_ready),
    .snoop_reserved(snoop_reserved),
    .slices_ready(slices_ready),
    .gate_open(gate_open),
    .slice_free_min(slice_free_min),
    .slice_age_max(slice_age_max),
    .config_wake(config_wake)
  );

  // set slices, slice i on scan chains 4i to 4i+3, S0 to S3 on leg 0 and S4 to S7 on leg 1
  rampion_slice u_slice0 (
    .clk(slice_gclk[0]),
    .rst_n(slice_rst_n[0]),
    .snp_valid(snp_valid[0]),
    .snp_op(snp_op[0]),
    .snp_id(snp_id[0]),
    .snp_addr(snp_addr[0]),
    .snp_credit(snp_credit[0]),
    .lreq_valid(lreq_valid_slice[0]),
    .lreq_op(lreq_op[0]),
    .lreq_way(lreq_way[0]),
    .lreq_addr(lreq_addr[0]),
    .lreq_credit(lreq_credit[0]),
    .rsp_valid(rsp_valid[0]),
    .rsp_kind(rsp_kind[0]),
    .rsp_code(rsp_code[0]),
    .rsp_id(rsp_id[0]),
    .rsp_slot(rsp_slot[0]),
    .rsp_addr(rsp_addr[0]),
    .rsp_credit(rsp_credit[0]),
    .dsnp_valid(dsnp_valid[0]),
    .dsnp_op(dsnp_op[0]),
    .dsnp_slot(dsnp_slot[0]),
    .dsnp_addr(dsnp_addr[0]),
    .dsnp_credit(dsnp_credit[0]),
    .evt_fill_valid(evt_fill_valid[0]),
    .evt_fill_slot(evt_fill_slot),
    .evt_fill_dirty(evt_fill_dirty),
    .evt_done_valid(evt_done_valid[0]),
    .evt_done_slot(evt_done_slot),
    .cfg_free_min(slice_free_min[0]),
    .cfg_age_max(slice_age_max[0]),
    .stat_drop(stat_drop[0]),
    .stat_busy(stat_busy[0]),
    .stat_ready(stat_ready[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(slice_scan_out[3:0])
  );

  rampion_slice u_slice1 (
    .clk(slice_gclk[1]),
    .rst_n(slice_rst_n[1]),
    .snp_valid(snp_valid[1]),
    .snp_op(snp_op[0]),
    .snp_id(snp_id[0]),
    .snp_addr(snp_addr[0]),
    .snp_credit(snp_credit[1]),
    .lreq_valid(lreq_valid_slice[1]),
    .lreq_op(lreq_op[0]),
    .lreq_way(lreq_way[0]),
    .lreq_addr(lreq_addr[0]),
    .lreq_credit(lreq_credit[1]),
    .rsp_valid(rsp_valid[1]),
    .rsp_kind(rsp_kind[1]),
    .rsp_code(rsp_code[1]),
    .rsp_id(rsp_id[1]),
    .rsp_slot(rsp_slot[1]),
    .rsp_addr(rsp_addr[1]),
    .rsp_credit(rsp_credit[1]),
    .dsnp_valid(dsnp_valid[1]),
    .dsnp_op(dsnp_op[1]),
    .dsnp_slot(dsnp_slot[1]),
    .dsnp_addr(dsnp_addr[1]),
    .dsnp_credit(dsnp_credit[1]),
    .evt_fill_valid(evt_fill_valid[1]),
    .evt_fill_slot(evt_fill_slot),
    .evt_fill_dirty(evt_fill_dirty),
    .evt_done_valid(evt_done_valid[1]),
    .evt_done_slot(evt_done_slot),
    .cfg_free_min(slice_free_min[1]),
    .cfg_age_max(slice_age_max[1]),
    .stat_drop(stat_drop[1]),
    .stat_busy(stat_busy[1]),
    .stat_ready(stat_ready[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(slice_scan_out[7:4])
  );

  rampion_slice u_slice2 (
    .clk(slice_gclk[2]),
    .rst_n(slice_rst_n[2]),
    .snp_valid(snp_valid[2]),
    .snp_op(snp_op[0]),
    .snp_id(snp_id[0]),
    .snp_addr(snp_addr[0]),
    .snp_credit(snp_credit[2]),
    .lreq_valid(lreq_valid_slice[2]),
    .lreq_op(lreq_op[0]),
    .lreq_way(lreq_way[0]),
    .lreq_addr(lreq_addr[0]),
    .lreq_credit(lreq_credit[2]),
    .rsp_valid(rsp_valid[2]),
    .rsp_kind(rsp_kind[2]),
    .rsp_code(rsp_code[2]),
    .rsp_id(rsp_id[2]),
    .rsp_slot(rsp_slot[2]),
    .rsp_addr(rsp_addr[2]),
    .rsp_credit(rsp_credit[2]),
    .dsnp_valid(dsnp_valid[2]),
    .dsnp_op(dsnp_op[2]),
    .dsnp_slot(dsnp_slot[2]),
    .dsnp_addr(dsnp_addr[2]),
    .dsnp_credit(dsnp_credit[2]),
    .evt_fill_valid(evt_fill_valid[2]),
    .evt_fill_slot(evt_fill_slot),
    .evt_fill_dirty(evt_fill_dirty),
    .evt_done_valid(evt_done_valid[2]),
    .evt_done_slot(evt_done_slot),
    .cfg_free_min(slice_free_min[2]),
    .cfg_age_max(slice_age_max[2]),
    .stat_drop(stat_drop[2]),
    .stat_busy(stat_busy[2]),
    .stat_ready(stat_ready[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(slice_scan_out[11:8])
  );

  rampion_slice u_slice3 (
    .clk(slice_gclk[3]),
    .rst_n(slice_rst_n[3]),
    .snp_valid(snp_valid[3]),
    .snp_op(snp_op[0]),
    .snp_id(snp_id[0]),
    .snp_addr(snp_addr[0]),
    .snp_credit(snp_credit[3]),
    .lreq_valid(lreq_valid_slice[3]),
    .lreq_op(lreq_op[0]),
    .lreq_way(lreq_way[0]),
    .lreq_addr(lreq_addr[0]),
    .lreq_credit(lreq_credit[3]),
    .rsp_valid(rsp_valid[3]),
    .rsp_kind(rsp_kind[3]),
    .rsp_code(rsp_code[3]),
    .rsp_id(rsp_id[3]),
    .rsp_slot(rsp_slot[3]),
    .rsp_addr(rsp_addr[3]),
    .rsp_credit(rsp_credit[3]),
    .dsnp_valid(dsnp_valid[3]),
    .dsnp_op(dsnp_op[3]),
    .dsnp_slot(dsnp_slot[3]),
    .dsnp_addr(dsnp_addr[3]),
    .dsnp_credit(dsnp_credit[3]),
    .evt_fill_valid(evt_fill_valid[3]),
    .evt_fill_slot(evt_fill_slot),
    .evt_fill_dirty(evt_fill_dirty),
    .evt_done_valid(evt_done_valid[3]),
    .evt_done_slot(evt_done_slot),
    .cfg_free_min(slice_free_min[3]),
    .cfg_age_max(slice_age_max[3]),
    .stat_drop(stat_drop[3]),
    .stat_busy(stat_busy[3]),
    .stat_ready(stat_ready[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(slice_scan_out[15:12])
  );

  rampion_slice u_slice4 (
    .clk(slice_gclk[4]),
    .rst_n(slice_rst_n[4]),
    .snp_valid(snp_valid[4]),
    .snp_op(snp_op[1]),
    .snp_id(snp_id[1]),
    .snp_addr(snp_addr[1]),
    .snp_credit(snp_credit[4]),
    .lreq_valid(lreq_valid_slice[4]),
    .lreq_op(lreq_op[1]),
    .lreq_way(lreq_way[1]),
    .lreq_addr(lreq_addr[1]),
    .lreq_credit(lreq_credit[4]),
    .rsp_valid(rsp_valid[4]),
    .rsp_kind(rsp_kind[4]),
    .rsp_code(rsp_code[4]),
    .rsp_id(rsp_id[4]),
    .rsp_slot(rsp_slot[4]),
    .rsp_addr(rsp_addr[4]),
    .rsp_credit(rsp_credit[4]),
    .dsnp_valid(dsnp_valid[4]),
    .dsnp_op(dsnp_op[4]),
    .dsnp_slot(dsnp_slot[4]),
    .dsnp_addr(dsnp_addr[4]),
    .dsnp_credit(dsnp_credit[4]),
    .evt_fill_valid(evt_fill_valid[4]),
    .evt_fill_slot(evt_fill_slot),
    .evt_fill_dirty(evt_fill_dirty),
    .evt_done_valid(evt_done_valid[4]),
    .evt_done_slot(evt_done_slot),
    .cfg_free_min(slice_free_min[4]),
    .cfg_age_max(slice_age_max[4]),
    .stat_drop(stat_drop[4]),
    .stat_busy(stat_busy[4]),
    .stat_ready(stat_ready[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(slice_scan_out[19:16])
  );

  rampion_slice u_slice5 (
    .clk(slice_gclk[5]),
    .rst_n(slice_rst_n[5]),
    .snp_valid(snp_valid[5]),
    .snp_op(snp_op[1]),
    .snp_id(snp_id[1]),
    .snp_addr(snp_addr[1]),
    .snp_credit(snp_credit[5]),
    .lreq_valid(lreq_valid_slice[5]),
    .lreq_op(lreq_op[1]),
    .lreq_way(lreq_way[1]),
    .lreq_addr(lreq_addr[1]),
    .lreq_credit(lreq_credit[5]),
    .rsp_valid(rsp_valid[5]),
    .rsp_kind(rsp_kind[5]),
    .rsp_code(rsp_code[5]),
    .rsp_id(rsp_id[5]),
    .rsp_slot(rsp_slot[5]),
    .rsp_addr(rsp_addr[5]),
    .rsp_credit(rsp_credit[5]),
    .dsnp_valid(dsnp_valid[5]),
    .dsnp_op(dsnp_op[5]),
    .dsnp_slot(dsnp_slot[5]),
    .dsnp_addr(dsnp_addr[5]),
    .dsnp_credit(dsnp_credit[5]),
    .evt_fill_valid(evt_fill_valid[5]),
    .evt_fill_slot(evt_fill_slot),
    .evt_fill_dirty(evt_fill_dirty),
    .evt_done_valid(evt_done_valid[5]),
    .evt_done_slot(evt_done_slot),
    .cfg_free_min(slice_free_min[5]),
    .cfg_age_max(slice_age_max[5]),
    .stat_drop(stat_drop[5]),
    .stat_busy(stat_busy[5]),
    .stat_ready(stat_ready[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(slice_scan_out[23:20])
  );

  rampion_slice u_slice6 (
    .clk(slice_gclk[6]),
    .rst_n(slice_rst_n[6]),
    .snp_valid(snp_valid[6]),
    .snp_op(snp_op[1]),
    .snp_id(snp_id[1]),
    .snp_addr(snp_addr[1]),
    .snp_credit(snp_credit[6]),
    .lreq_valid(lreq_valid_slice[6]),
    .lreq_op(lreq_op[1]),
    .lreq_way(lreq_way[1]),
    .lreq_addr(lreq_addr[1]),
    .lreq_credit(lreq_credit[6]),
    .rsp_valid(rsp_valid[6]),
    .rsp_kind(rsp_kind[6]),
    .rsp_code(rsp_code[6]),
    .rsp_id(rsp_id[6]),
    .rsp_slot(rsp_slot[6]),
    .rsp_addr(rsp_addr[6]),
    .rsp_credit(rsp_credit[6]),
    .dsnp_valid(dsnp_valid[6]),
    .dsnp_op(dsnp_op[6]),
    .dsnp_slot(dsnp_slot[6]),
    .dsnp_addr(dsnp_addr[6]),
    .dsnp_credit(dsnp_credit[6]),
    .evt_fill_valid(evt_fill_valid[6]),
    .evt_fill_slot(evt_fill_slot),
    .evt_fill_dirty(evt_fill_dirty),
    .evt_done_valid(evt_done_valid[6]),
    .evt_done_slot(evt_done_slot),
    .cfg_free_min(slice_free_min[6]),
    .cfg_age_max(slice_age_max[6]),
    .stat_drop(stat_drop[6]),
    .stat_busy(stat_busy[6]),
    .stat_ready(stat_ready[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(slice_scan_out[27:24])
  );

  rampion_slice u_slice7 (
    .clk(slice_gclk[7]),
    .rst_n(slice_rst_n[7]),
    .snp_valid(snp_valid[7]),
    .snp_op(snp_op[1]),
    .snp_id(snp_id[1]),
    .snp_addr(snp_addr[1]),
    .snp_credit(snp_credit[7]),
    .lreq_valid(lreq_valid_slice[7]),
    .lreq_op(lreq_op[1]),
    .lreq_way(lreq_way[1]),
    .lreq_addr(lreq_addr[1]),
    .lreq_credit(lreq_credit[7]),
    .rsp_valid(rsp_valid[7]),
    .rsp_kind(rsp_kind[7]),
    .rsp_code(rsp_code[7]),
    .rsp_id(rsp_id[7]),
    .rsp_slot(rsp_slot[7]),
    .rsp_addr(rsp_addr[7]),
    .rsp_credit(rsp_credit[7]),
    .dsnp_valid(dsnp_valid[7]),
    .dsnp_op(dsnp_op[7]),
    .dsnp_slot(dsnp_slot[7]),
    .dsnp_addr(dsnp_addr[7]),
    .dsnp_credit(dsnp_credit[7]),
    .evt_fill_valid(evt_fill_valid[7]),
    .evt_fill_slot(evt_fill_slot),
    .evt_fill_dirty(evt_fill_dirty),
    .evt_done_valid(evt_done_valid[7]),
    .evt_done_slot(evt_done_slot),
    .cfg_free_min(slice_free_min[7]),
    .cfg_age_max(slice_age_max[7]),
    .stat_drop(stat_drop[7]),
    .stat_busy(stat_busy[7]),
    .stat_ready(stat_ready[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(slice_scan_out[31:28])
  );

  // the top's own chains 32 to 34 are stitched by the flow
  assign scan_out = {3'b000, slice_scan_out};

endmodule
