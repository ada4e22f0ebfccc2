module order_equivalence
  import rampion_pkg::*;
#(
  parameter int DEPTH = 8,
  parameter bit LEMMAS = 1
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            in_valid,
  input  snoop_entry_t                    in_data,
  input  logic                            pop,
  input  logic                            local_in_valid,
  input  logic [LINE_BITS-1:0]            local_in_addr,
  input  logic [DEPTH-1:0]                local_valid,
  input  logic [DEPTH-1:0][LINE_BITS-1:0] local_addr,
  input  logic [DEPTH-1:0]                local_write_slot
);

  // snoop queue as the slice connects it
  logic head_valid;
  logic head_stored;
  snoop_entry_t head;
  snoop_entry_t stored_head;
  logic next_stored;
  snoop_entry_t next;
  logic pop_stored;

  rampion_slice_queue #(
    .DEPTH (DEPTH),
    .WIDTH ($bits(snoop_entry_t))
  ) queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .pop         (pop),
    .head_valid  (head_valid),
    .head_stored (head_stored),
    .head        (head),
    .stored_head (stored_head),
    .next_stored (next_stored),
    .next        (next),
    .pop_stored  (pop_stored),
    .write_slot  (),
    .valid       (),
    .entry       ()
  );

  // reference and mutant on the same inputs
  logic hold;
  logic hold_mutant;

  rampion_slice_order #(
    .DEPTH (DEPTH)
  ) reference (
    .clk               (clk),
    .rst_n             (rst_n),
    .snoop_in_valid    (in_valid),
    .snoop_stored      (head_stored),
    .snoop_next_stored (next_stored),
    .snoop_pop_stored  (pop_stored),
    .snoop_in_addr     (in_data.addr),
    .snoop_head_addr   (stored_head.addr),
    .snoop_next_addr   (next.addr),
    .local_in_valid    (local_in_valid),
    .local_in_addr     (local_in_addr),
    .local_valid       (local_valid),
    .local_addr        (local_addr),
    .local_write_slot  (local_write_slot),
    .hold              (hold)
  );

  rampion_slice_order_mutant #(
    .DEPTH (DEPTH)
  ) mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .snoop_in_valid    (in_valid),
    .snoop_stored      (head_stored),
    .snoop_next_stored (next_stored),
    .snoop_pop_stored  (pop_stored),
    .snoop_in_addr     (in_data.addr),
    .snoop_head_addr   (stored_head.addr),
    .snoop_next_addr   (next.addr),
    .local_in_valid    (local_in_valid),
    .local_in_addr     (local_in_addr),
    .local_valid       (local_valid),
    .local_addr        (local_addr),
    .local_write_slot  (local_write_slot),
    .hold              (hold_mutant)
  );

  // both copies start from the same flop values, then reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (mutant.fresh_q == reference.fresh_q);
      assume (mutant.kept_q == reference.kept_q);
      assume (mutant.fresh_taken_q == reference.fresh_taken_q);
      assume (mutant.new_head_q == reference.new_head_q);
    end
  end

  // the mutant can raise new_head_q only into a cycle with the queue empty, and kept_q can
  // differ only while the fresh mask is selected
  always_comb begin
    if (started) begin
      hold_equal: assert (hold == hold_mutant);
    end
    if (LEMMAS && started) begin
      fresh_equal: assert (reference.fresh_q == mutant.fresh_q);
      taken_equal: assert (reference.fresh_taken_q == mutant.fresh_taken_q);
      kept_equal: assert (reference.fresh_taken_q | (reference.kept_q == mutant.kept_q));
      new_head_equal: assert (!head_stored | (reference.new_head_q == mutant.new_head_q));
    end
  end

endmodule
