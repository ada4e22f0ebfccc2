module rampion_reset (
  input  logic core_clk,
  input  logic link_clk,
  input  logic apb_clk,
  input  logic rst_core_n,
  input  logic rst_link_n,
  input  logic rst_apb_n,
  input  logic test_mode,
  output logic link_rst_n,
  output logic apb_rst_n,
  output logic hub_rst_n,
  output logic fifo_rst_n,
  output logic gate_rst_n,
  output logic [7:0] slice_rst_n
);

  logic link_sync_n;
  logic apb_sync_n;
  logic [1:0] core_sync_n;
  logic core_stage_n;
  logic fifo_stage_n;
  logic hub_copy_n;
  logic fifo_copy_n;
  logic [7:0] slice_copy_n;

  // link and apb domains
  synchronizer #(.WIDTH(1)) u_link_sync (
    .clk(link_clk),
    .d(rst_link_n),
    .q(link_sync_n)
  );

  synchronizer #(.WIDTH(1)) u_apb_sync (
    .clk(apb_clk),
    .d(rst_apb_n),
    .q(apb_sync_n)
  );

  assign link_rst_n = link_sync_n | test_mode;
  assign apb_rst_n = apb_sync_n | test_mode;

  // core domain, which also takes the link reset
  synchronizer #(.WIDTH(2)) u_core_sync (
    .clk(core_clk),
    .d({rst_link_n, rst_core_n}),
    .q(core_sync_n)
  );

  // distribution pipeline
  // The clock control takes its reset from the stage register, a cycle ahead of the hub, so the
  // hub's long reset net stays off the gate enables. A copy at the hub's stage would not do,
  // because synthesis merges registers that share an input.
  always_ff @(posedge core_clk) begin
    core_stage_n <= core_sync_n[0] & core_sync_n[1];
    fifo_stage_n <= core_sync_n[1];
    fifo_copy_n <= fifo_stage_n;
  end

  // the hub's copy and one copy a slice, each placed beside what it resets. keep on a process of
  // its own stops synthesis from merging the nine equal registers: merged, the hub's copy drove
  // every slice and every slice's configuration copy from the hub
  (* keep *) always_ff @(posedge core_clk) begin
    hub_copy_n <= core_stage_n;
  end
  for (genvar i = 0; i < 8; i++) begin : g_slice_copy
    (* keep *) always_ff @(posedge core_clk) begin
      slice_copy_n[i] <= core_stage_n;
    end
  end

  // test_mode acts after the pipeline, whose flops are loaded by scan shift
  assign hub_rst_n = hub_copy_n | test_mode;
  assign fifo_rst_n = fifo_copy_n | test_mode;
  assign gate_rst_n = core_stage_n | test_mode;
  assign slice_rst_n = slice_copy_n | {8{test_mode}};

endmodule
