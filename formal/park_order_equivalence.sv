module park_order_equivalence
  import rampion_pkg::*;
#(
  parameter bit LEMMAS = 1,
  parameter int CHECK = 0
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [5:0]                        cfg_free_min,
  input  logic                              fill_event_valid,
  input  logic [SLOT_BITS-1:0]              fill_event_slot,
  input  logic                              fill_event_dirty,
  input  logic                              done_event_valid,
  input  logic [SLOT_BITS-1:0]              done_event_slot,
  input  logic [SLOTS-1:0]                  inflight,
  input  logic                              grant_fill_pick,
  input  logic                              grant_fill_event,
  input  logic                              grant_done,
  input  logic                              update_valid,
  input  logic [SLOT_BITS-1:0]              update_slot,
  input  logic [2:0]                        update_phase,
  input  logic                              update_alloc,
  input  logic [LINE_BITS-1:0]              update_addr,
  input  logic [SNOOP_ID_BITS-1:0]          update_id,
  input  logic                              update_downgrade,
  input  logic [SLOT_BITS-1:0]              lookup_slot,
  input  logic [LINE_BITS-1:0]              snoop_addr
);

  rampion_slice_slots slots (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cfg_free_min        (cfg_free_min),
    .fill_event_valid    (fill_event_valid),
    .fill_event_slot     (fill_event_slot),
    .fill_event_dirty    (fill_event_dirty),
    .done_event_valid    (done_event_valid),
    .done_event_slot     (done_event_slot),
    .inflight            (inflight),
    .grant_fill_pick     (grant_fill_pick),
    .grant_fill_event    (grant_fill_event),
    .grant_done          (grant_done),
    .update_valid        (update_valid),
    .update_slot         (update_slot),
    .update_phase        (update_phase),
    .update_alloc        (update_alloc),
    .update_addr         (update_addr),
    .update_id           (update_id),
    .update_downgrade    (update_downgrade),
    .lookup_slot         (lookup_slot),
    .lookup_addr         (),
    .lookup_id           (),
    .lookup_downgrade    (),
    .lookup_dsnp         (),
    .snoop_addr          (snoop_addr),
    .snoop_parked_hit    (),
    .snoop_parked_onehot (),
    .slot_free_next      (),
    .slot_locked         (),
    .slot_set            (),
    .fill_pick_valid     (),
    .fill_pick_onehot    (),
    .fill_pick_need_rsp  (),
    .fill_pick_dirty     (),
    .fill_event_need_rsp (),
    .done_pick_valid     (),
    .done_pick_onehot    (),
    .drain_valid         (),
    .drain_onehot        (),
    .drain_set           (),
    .busy                ()
  );

  // mutant order beside the one in the slot table, on the same controls
  logic head_valid_mutant;
  logic [SLOTS-1:0] head_onehot_mutant;

  rampion_slice_park_order_mutant mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .insert      (slots.parking),
    .remove      (slots.leaving),
    .slot        (update_slot),
    .head_valid  (head_valid_mutant),
    .head_onehot (head_onehot_mutant)
  );

  // both orders start from the same flop values, then reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (mutant.valid == slots.u_park_order.valid);
      assume (mutant.entry == slots.u_park_order.entry);
      assume (mutant.head_onehot == slots.u_park_order.head_onehot);
    end
  end

  // The pipeline must park only a slot that is not parked already. This is assumed and not proven
  // here, because it rests on the device cache answering each device snoop once and on done events
  // naming only slots whose line went out.
  always_comb begin
    if (update_valid && update_phase == PHASE_PARKED) begin
      assume (!slots.parked_q[update_slot]);
    end
  end

  // order invariants on the reference. A count of parked slots is kept beside the table, because
  // the solver cannot find by itself the pigeonhole argument that a full order holds every slot.
  logic [SLOT_BITS:0] parked_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parked_count <= '0;
    end else begin
      parked_count <= parked_count + (SLOT_BITS+1)'(slots.parking) - (SLOT_BITS+1)'(slots.leaving);
    end
  end

  logic count_holds;
  logic [SLOTS-1:0] valid_count_holds;
  logic [SLOTS-1:0] distinct_holds;
  logic [SLOTS-1:0] member_holds;
  logic [SLOTS-1:0] valid_same;
  logic [SLOTS-1:0] entry_same;
  logic head_valid_same;
  logic head_same;

  assign count_holds = parked_count == $countones(slots.parked_q);

  for (genvar k = 0; k < SLOTS; k++) begin : g_entry
    logic [SLOTS-1:0] apart;

    assign valid_count_holds[k] = slots.u_park_order.valid[k] == (parked_count > (SLOT_BITS+1)'(k));
    assign valid_same[k] = mutant.valid[k] == slots.u_park_order.valid[k];
    assign entry_same[k] = !mutant.valid[k] || mutant.entry[k] == slots.u_park_order.entry[k];

    for (genvar m = 0; m < SLOTS; m++) begin : g_apart
      if (m > k) begin : g_above
        assign apart[m] = !slots.u_park_order.valid[m] || slots.u_park_order.entry[k] != slots.u_park_order.entry[m];
      end else begin : g_below
        assign apart[m] = 1'b1;
      end
    end

    assign distinct_holds[k] = &apart;
  end

  for (genvar j = 0; j < SLOTS; j++) begin : g_slot
    logic [SLOTS-1:0] holds;

    for (genvar k = 0; k < SLOTS; k++) begin : g_holds
      assign holds[k] = slots.u_park_order.valid[k] && slots.u_park_order.entry[k] == SLOT_BITS'(j);
    end

    assign member_holds[j] = slots.parked_q[j] == |holds;
  end

  // head_onehot is read only while head_valid is high
  assign head_valid_same = head_valid_mutant == slots.park_head_valid;
  assign head_same = !head_valid_mutant || head_onehot_mutant == slots.park_head_onehot;

  logic [4:0] family;

  assign family[0] = head_valid_same && head_same;
  assign family[1] = &valid_same && &entry_same;
  assign family[2] = count_holds && &valid_count_holds;
  assign family[3] = &distinct_holds;
  assign family[4] = &member_holds;

  always_comb begin
    if (started && (!LEMMAS || CHECK <= 1)) begin
      head_valid_equal: assert (head_valid_same);
      head_equal: assert (head_same);
    end
    if (LEMMAS && started && CHECK == 0) begin
      lemmas: assert (&family[4:1]);
    end
  end

  if (LEMMAS && CHECK > 1 && CHECK < 5) begin : g_family
    always_comb begin
      if (started) begin
        lemma_family: assert (family[CHECK-1]);
      end
    end
  end

  // membership is split by slots into four runs to keep each one short
  if (LEMMAS && CHECK >= 5) begin : g_member
    always_comb begin
      if (started) begin
        lemma_member: assert (&member_holds[8*(CHECK-5) +: 8]);
      end
    end
  end

  // Each family can be proved in its own run from all families one cycle earlier, since the runs
  // together then cover one step of an induction over every family.
  logic [4:0] family_q;
  logic started_q = 1'b0;

  always_ff @(posedge clk) begin
    family_q <= family;
    started_q <= started;
  end

  always_comb begin
    if (LEMMAS && CHECK != 0 && started_q) begin
      assume (&family_q);
    end
  end

endmodule
