module rampion_control (
  input  logic apb_clk,
  input  logic apb_rst_n,
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic [7:0] slice_rst_n,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  input  logic [7:0] stat_drop,
  input  logic [7:0] stat_ready,
  input  logic snoop_reserved,
  output logic slices_ready,
  output logic gate_open,
  output logic [7:0][5:0] slice_free_min,
  output logic [7:0][7:0] slice_age_max,
  output logic config_wake
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_FREE_MIN = 12'h008;
  localparam logic [11:0] ADDR_AGE_MAX = 12'h00C;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_RSVD_COUNT = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h52530001;

  // apb side
  logic psel;
  logic penable;
  logic pwrite;
  logic [11:0] paddr;
  logic [7:0] pwdata;
  logic served;
  logic pending;
  logic hit_id;
  logic hit_ctrl;
  logic hit_free_min;
  logic hit_age_max;
  logic hit_core;
  logic hit_apb;
  logic [31:0] apb_value;
  logic ctrl_gate_open;
  logic [5:0] free_min;
  logic [7:0] age_max;
  logic core_request;
  logic core_ack_apb;

  // core side
  logic core_request_core;
  logic core_ack;
  logic [31:0] core_value;
  logic [14:0] config_core;
  logic [14:0] config_last;
  logic config_load;
  logic config_change;
  logic config_changed;
  logic [2:0] config_recent;
  logic [5:0] cfg_free_min;
  logic [7:0] cfg_age_max;
  logic [7:0] drop_pulse;
  logic [3:0] drop_sum;
  logic [3:0] drop_total;
  logic [31:0] drop_count;
  logic drop_carry;
  logic drop_carry_mid;
  logic drop_carry_high;
  logic [7:0] ready_pulse;
  logic [31:0] reserved_count;

  // pin registers
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      psel <= 1'b0;
      penable <= 1'b0;
    end else begin
      psel <= apb_psel;
      penable <= apb_penable;
    end
  end

  always_ff @(posedge apb_clk) begin
    pwrite <= apb_pwrite;
    paddr <= apb_paddr;
    pwdata <= apb_pwdata[7:0];
  end

  // decode
  // the pin registers still show the access phase for one cycle after
  // pready, so an access is served once until penable falls
  assign pending = psel & penable & ~served;
  assign hit_id = paddr == ADDR_ID;
  assign hit_ctrl = paddr == ADDR_CTRL;
  assign hit_free_min = paddr == ADDR_FREE_MIN;
  assign hit_age_max = paddr == ADDR_AGE_MAX;
  assign hit_core = (paddr == ADDR_DROP_COUNT) | (paddr == ADDR_STATUS) | (paddr == ADDR_RSVD_COUNT);
  assign hit_apb = hit_id | hit_ctrl | hit_free_min | hit_age_max;

  always_comb begin
    apb_value = '0;
    if (hit_id) begin
      apb_value = ID_VALUE;
    end
    if (hit_ctrl) begin
      apb_value[0] = ctrl_gate_open;
    end
    if (hit_free_min) begin
      apb_value[5:0] = free_min;
    end
    if (hit_age_max) begin
      apb_value[7:0] = age_max;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      served <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      core_request <= 1'b0;
      ctrl_gate_open <= 1'b0;
      free_min <= 6'd4;
      age_max <= 8'd16;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      if (!penable) begin
        served <= 1'b0;
      end
      if (pending & ~hit_core) begin
        served <= 1'b1;
        apb_pready <= 1'b1;
        apb_pslverr <= ~hit_apb;
        apb_prdata <= apb_value;
        if (pwrite & hit_ctrl) begin
          ctrl_gate_open <= pwdata[0];
        end
        if (pwrite & hit_free_min) begin
          free_min <= pwdata[5:0];
        end
        if (pwrite & hit_age_max) begin
          age_max <= pwdata[7:0];
        end
      end
      if (pending & hit_core & ~core_request & ~core_ack_apb) begin
        core_request <= 1'b1;
      end
      if (pending & hit_core & core_request & core_ack_apb) begin
        core_request <= 1'b0;
        served <= 1'b1;
        apb_pready <= 1'b1;
        apb_prdata <= core_value;
      end
    end
  end

  // four-phase handshake into core_clk
  // the core side answers only out of reset, so an access to a core register
  // stalls through a core reset, and the address and read value stay steady
  // while the request or the acknowledgment is up
  synchronizer #(.WIDTH(1)) u_request_sync (
    .clk(core_clk),
    .d(core_request),
    .q(core_request_core)
  );

  synchronizer #(.WIDTH(1)) u_ack_sync (
    .clk(apb_clk),
    .d(core_ack),
    .q(core_ack_apb)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= core_request_core & (core_ack | ~drop_carry);
    end
  end

  // the count is split at bit 8 with a registered carry, so it is read only
  // when no carry is on its way. The value also holds through a core reset,
  // because an acknowledgment raised just before the reset may still be on
  // its way to apb_clk, which then loads this value into prdata
  always_ff @(posedge core_clk) begin
    if (core_rst_n & core_request_core & ~core_ack & ~drop_carry) begin
      case (paddr[3:2])
        2'd0: core_value <= drop_count;
        2'd1: core_value <= {31'd0, slices_ready};
        default: core_value <= reserved_count;
      endcase
    end
  end

  // configuration copies
  // each bit has its own synchronizer, and a copy is taken only when two
  // samples in a row agree, so a write seen half old and half new is skipped
  synchronizer #(.WIDTH(15)) u_config_sync (
    .clk(core_clk),
    .d({ctrl_gate_open, free_min, age_max}),
    .q(config_core)
  );

  always_ff @(posedge core_clk) begin
    config_last <= config_core;
  end

  assign config_load = config_core == config_last;
  assign config_change = core_rst_n & config_load & (config_core != {gate_open, cfg_free_min, cfg_age_max});

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      gate_open <= 1'b0;
      cfg_free_min <= 6'd4;
      cfg_age_max <= 8'd16;
      config_changed <= 1'b0;
      config_recent <= '0;
    end else begin
      config_changed <= config_change;
      config_recent <= {config_recent[1:0], config_changed};
      if (config_load) begin
        gate_open <= config_core[14];
        cfg_free_min <= config_core[13:8];
        cfg_age_max <= config_core[7:0];
      end
    end
  end

  // slice copies
  // each slice reads a copy of its own, which follows the core copy one cycle later, so that it
  // can stand next to the slice with no logic on the way: one register could not reach both far
  // slices in a cycle, and the load enable could not reach all eight copies in one (-26.3 ps after
  // the tree). keep stops synthesis from merging the equal registers again. each copy takes its
  // slice's reset, which releases in the same cycle as the hub's, so that no reset net runs from
  // the hub to the far slices
  for (genvar i = 0; i < 8; i++) begin : g_slice_config
    (* keep *) always_ff @(posedge core_clk) begin
      if (!slice_rst_n[i]) begin
        slice_free_min[i] <= 6'd4;
        slice_age_max[i] <= 8'd16;
      end else begin
        slice_free_min[i] <= cfg_free_min;
        slice_age_max[i] <= cfg_age_max;
      end
    end
  end

  // a new value wakes every slice, which may then have to start a drain
  // the wake is registered and lasts four cycles after the edge that loads the core copy. with the
  // clock control's extra cycle it spans the edge that loads the slice copies, the slice's first
  // edge, the edge at which busy rises and the two edges that busy takes to reach its gate
  assign config_wake = config_changed | (|config_recent);

  // dropped requests and bank clear status
  always_comb begin
    drop_total = '0;
    for (int i = 0; i < 8; i++) begin
      drop_total = drop_total + {3'd0, drop_pulse[i]};
    end
  end

  // carry lookahead over the upper bytes
  assign drop_carry_mid = drop_carry & (&drop_count[15:8]);
  assign drop_carry_high = drop_carry_mid & (&drop_count[23:16]);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      drop_pulse <= '0;
      drop_sum <= '0;
      drop_count <= '0;
      drop_carry <= 1'b0;
      ready_pulse <= '0;
      slices_ready <= 1'b0;
    end else begin
      drop_pulse <= stat_drop;
      drop_sum <= drop_total;
      {drop_carry, drop_count[7:0]} <= {1'b0, drop_count[7:0]} + {5'd0, drop_sum};
      drop_count[15:8] <= drop_count[15:8] + {7'd0, drop_carry};
      drop_count[23:16] <= drop_count[23:16] + {7'd0, drop_carry_mid};
      drop_count[31:24] <= drop_count[31:24] + {7'd0, drop_carry_high};
      ready_pulse <= stat_ready;
      slices_ready <= &ready_pulse;
    end
  end

  // snoops with a reserved bit set
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reserved_count <= '0;
    end else if (snoop_reserved) begin
      reserved_count <= reserved_count + 32'd1;
    end
  end

endmodule
