`timescale 1ns/1ps

module rampion_tb;

  import rampion_model_pkg::*;
  import rampion_device_pkg::*;

  localparam int HOST_CREDITS = 64;
  localparam int BANK_CLEAR = 256;
  localparam int CORE_RESET_MIN = 16;
  localparam int LINK_RESET_MIN = 16;
  localparam int APB_RESET_MIN = 4;

  // registers
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_FREE_MIN = 12'h008;
  localparam bit [11:0] REG_AGE_MAX = 12'h00C;
  localparam bit [11:0] REG_DROP_COUNT = 12'h010;
  localparam bit [11:0] REG_STATUS = 12'h014;
  localparam bit [11:0] REG_RSVD_COUNT = 12'h018;
  localparam bit [31:0] ID_VALUE = 32'h52530001;

  // host snoop traffic
  localparam int HOST_OFF = 0;
  localparam int HOST_QUIET = 1;
  localparam int HOST_ANY = 2;
  localparam int HOST_PARKED = 3;

  // ready patterns
  localparam int READY_ON = 0;
  localparam int READY_OFF = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_STRETCH = 3;
  localparam int READY_COUNT = 4;

  localparam int LREQ_OFF = -1;

  typedef struct {
    int op;
    line_t line;
    bit keep;
    bit fixed_reserved;
    bit [40:0] reserved;
  } snoop_req_t;

  string test_name;
  int seed;
  real core_period;
  real link_period;
  real apb_period;
  real watchdog_ns;

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic apb_clk = 1'b0;
  realtime core_edge [$];
  realtime link_edge [$];

  logic rst_core_n = 1'b0;
  logic rst_link_n = 1'b0;
  logic rst_apb_n = 1'b0;

  logic hsnp_valid = 1'b0;
  logic [95:0] hsnp_data = '0;
  wire hsnp_credit;
  wire hrsp_valid;
  logic hrsp_ready = 1'b0;
  wire [159:0] hrsp_data;
  logic lreq_valid = 1'b0;
  wire lreq_ready;
  logic [95:0] lreq_data = '0;
  wire lsnp_valid;
  logic lsnp_ready = 1'b0;
  wire [1:0] lsnp_op;
  wire [7:0] lsnp_id;
  wire [41:0] lsnp_addr;
  logic lwb_valid = 1'b0;
  wire lwb_ready;
  logic [7:0] lwb_id = '0;
  logic lwb_beat = 1'b0;
  logic lwb_dirty = 1'b0;
  logic [255:0] lwb_data = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [34:0] scan_in = '0;
  wire [34:0] scan_out;

  rampion dut (
    .core_clk(core_clk),
    .link_clk(link_clk),
    .apb_clk(apb_clk),
    .rst_core_n(rst_core_n),
    .rst_link_n(rst_link_n),
    .rst_apb_n(rst_apb_n),
    .hsnp_valid(hsnp_valid),
    .hsnp_data(hsnp_data),
    .hsnp_credit(hsnp_credit),
    .hrsp_valid(hrsp_valid),
    .hrsp_ready(hrsp_ready),
    .hrsp_data(hrsp_data),
    .lreq_valid(lreq_valid),
    .lreq_ready(lreq_ready),
    .lreq_data(lreq_data),
    .lsnp_valid(lsnp_valid),
    .lsnp_ready(lsnp_ready),
    .lsnp_op(lsnp_op),
    .lsnp_id(lsnp_id),
    .lsnp_addr(lsnp_addr),
    .lwb_valid(lwb_valid),
    .lwb_ready(lwb_ready),
    .lwb_id(lwb_id),
    .lwb_beat(lwb_beat),
    .lwb_dirty(lwb_dirty),
    .lwb_data(lwb_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  rampion_port_check u_check (
    .core_clk(core_clk),
    .link_clk(link_clk),
    .apb_clk(apb_clk),
    .rst_core_n(rst_core_n),
    .rst_link_n(rst_link_n),
    .rst_apb_n(rst_apb_n),
    .hsnp_credit(hsnp_credit),
    .hrsp_valid(hrsp_valid),
    .hrsp_ready(hrsp_ready),
    .hrsp_data(hrsp_data),
    .lreq_ready(lreq_ready),
    .lsnp_valid(lsnp_valid),
    .lsnp_ready(lsnp_ready),
    .lsnp_op(lsnp_op),
    .lsnp_id(lsnp_id),
    .lsnp_addr(lsnp_addr),
    .lwb_ready(lwb_ready),
    .apb_pready(apb_pready)
  );

  engine_model model;
  device_cache dev;

  int bench_errors = 0;
  int checks = 0;
  bit trace = 0;

  function automatic void fail(string text);
    bench_errors++;
    if (bench_errors <= 25)
      $display("ERROR %0.3f ns bench: %s", $realtime, text);
  endfunction

  function automatic void check(bit ok, string text);
    checks++;
    if (!ok)
      fail(text);
  endfunction

  function automatic int total_errors();
    return bench_errors + model.errors + u_check.errors;
  endfunction

  // clocks
  initial begin
    core_period = 0.8888;
    link_period = 1.0;
    apb_period = 10.0;
    void'($value$plusargs("period_ns=%f", core_period));
    trace = $test$plusargs("trace");
    model = new();
    dev = new(model);
  end

  initial begin
    #0.05;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.31;
    forever #(link_period / 2.0) link_clk = ~link_clk;
  end

  initial begin
    #0.77;
    forever #(apb_period / 2.0) apb_clk = ~apb_clk;
  end

  always @(posedge core_clk)
    core_edge.push_back($realtime);

  always @(posedge link_clk)
    link_edge.push_back($realtime);

  function automatic bit core_side_reset();
    return !rst_core_n || !rst_link_n;
  endfunction

  // host: snoops on hsnp, credits back on hsnp_credit
  int host_credits = 0;
  int host_mode = HOST_OFF;
  snoop_req_t host_queue [$];
  snoop_rec host_done [$];
  longint host_sent = 0;
  longint host_starved = 0;
  int next_id = 0;
  int last_snoop_slice = -1;

  function automatic bit [11:0] alloc_id();
    for (int n = 0; n < 4096; n++) begin
      bit [11:0] id = 12'(next_id);
      next_id = (next_id + 1) % 4096;
      if (!model.id_in_use(int'(id)))
        return id;
    end
    fail("no free snoop ID");
    return '0;
  endfunction

  function automatic bit pick_snoop(output snoop_req_t q);
    q.keep = 0;
    q.fixed_reserved = 0;
    q.op = int'($urandom % 2);
    if (host_mode == HOST_PARKED)
      return model.random_parked(q.line);
    for (int tries = 0; tries < 16; tries++) begin
      line_t line = dev.pool_line(int'($urandom % SLICES), int'($urandom % 2));
      if (lreq_busy && lreq_cur.line == line)
        continue;
      if (host_mode == HOST_QUIET && (model.has_slot(line) || dev.is_dirty(line) || dev.held.exists(line)))
        continue;
      q.line = line;
      return 1;
    end
    return 0;
  endfunction

  // reserved bits: mostly zero, else one end bit or a random pattern
  int rsvd_pct = 10;

  function automatic bit [40:0] pick_reserved();
    bit [40:0] bits;
    if (int'($urandom % 100) >= rsvd_pct)
      return '0;
    case ($urandom % 4)
      0: bits = 41'h1;
      1: bits = 41'h1 << 40;
      default: bits = {9'($urandom), $urandom} | (41'h1 << ($urandom % 41));
    endcase
    return bits;
  endfunction

  function automatic void send_snoop(snoop_req_t q);
    snoop_rec s;
    bit [11:0] id = alloc_id();
    bit [40:0] reserved = q.fixed_reserved ? q.reserved : pick_reserved();
    host_credits--;
    host_sent++;
    last_snoop_slice = slice_of(q.line);
    s = model.snoop_in(id, q.op, q.line, $realtime + link_period / 2.0, reserved != 0);
    s.l0_index = link_edge.size();
    if (trace)
      $display("%0.3f hsnp %s ID %0d line %h reserved %h", $realtime, q.op ? "SnpInv" : "SnpData", id, q.line, reserved);
    if (q.keep)
      host_done.push_back(s);

    // drive the port after the model call, because verilator 5.046 can drop a write that a
    // class method call follows in the same branch and fold hsnp_valid to its earlier 0
    hsnp_valid = 1'b1;
    hsnp_data = {reserved, 1'(q.op), id, q.line};
  endfunction

  always @(negedge link_clk) begin
    snoop_req_t q;
    bit have;
    have = 0;
    hsnp_valid = 1'b0;
    hsnp_data = {$urandom, $urandom, $urandom};
    if (!rst_link_n) begin
      host_credits = 0;
    end else begin
      if (hsnp_credit === 1'b1) begin
        host_credits++;
        if (host_credits > HOST_CREDITS) begin
          fail("hsnp_credit returned more than 64 credits");
          host_credits = HOST_CREDITS;
        end
      end
      if (host_queue.size() > 0 || host_mode != HOST_OFF) begin
        if (host_credits == 0) begin
          host_starved++;
        end else if (host_queue.size() > 0) begin
          q = host_queue.pop_front();
          have = 1;
        end else begin
          have = pick_snoop(q);
        end
      end
      if (have)
        send_snoop(q);
    end
  end

  // host: hrsp beats
  int hrsp_mode = READY_ON;
  int hrsp_low_left = 0;
  int hrsp_allow = 0;
  bit hrsp_prev_valid = 0;
  bit hrsp_prev_taken = 0;
  int visible_index = 0;
  int rise_of_id [int];
  longint beats_taken = 0;
  bit count_lines = 0;
  int line_starts [$];
  int other_messages = 0;
  realtime first_wb_at = 0;
  bit record_beats = 0;
  int beat_edges [$];

  always @(negedge link_clk) begin
    case (hrsp_mode)
      READY_ON: hrsp_ready = 1'b1;
      READY_OFF: hrsp_ready = 1'b0;
      READY_RANDOM: hrsp_ready = 1'($urandom % 2);
      READY_COUNT: hrsp_ready = hrsp_allow > 0;
      default: begin
        if (hrsp_low_left > 0) begin
          hrsp_ready = 1'b0;
          hrsp_low_left--;
        end else begin
          hrsp_ready = 1'b1;
          if ($urandom % 100 < 6)
            hrsp_low_left = 4 + int'($urandom % 60);
        end
      end
    endcase
    if (!rst_link_n) begin
      hrsp_prev_valid = 0;
      hrsp_prev_taken = 0;
    end else begin
      if (hrsp_valid === 1'b1) begin
        if (!hrsp_prev_valid || hrsp_prev_taken)
          visible_index = link_edge.size() - 1;
        if (hrsp_ready) begin
          bit [31:0] header = hrsp_data[159:128];
          if (header[29:28] == 0 && header[31:30] != 2'd2)
            rise_of_id[int'(header[11:0])] = visible_index;
          if (header[29:28] == 0 && header[31:30] == 2'd2 && first_wb_at == 0)
            first_wb_at = $realtime;
          if (count_lines && header[29:28] == 0) begin
            if (header[31:30] == 2'd1)
              line_starts.push_back(link_edge.size());
            else
              other_messages++;
          end
          if (trace)
            $display("%0.3f hrsp kind %0d beat %0d code %0d field %h ID %0d", $realtime, header[31:30], header[29:28], header[27:26], header[25:12], header[11:0]);
          model.hrsp_beat(hrsp_data);
          beats_taken++;
          if (record_beats)
            beat_edges.push_back(link_edge.size());
          if (hrsp_mode == READY_COUNT)
            hrsp_allow--;
        end
      end
      hrsp_prev_valid = hrsp_valid === 1'b1;
      hrsp_prev_taken = hrsp_valid === 1'b1 && hrsp_ready;
    end
  end

  // one local request followed from lreq to its pull
  bit watch_valid = 0;
  line_t watch_line;
  int watch_accept = -1;
  int watch_pull = -1;

  // device cache: local requests on lreq
  int lreq_mode = LREQ_OFF;
  lreq_t lreq_queue [$];
  bit lreq_busy = 0;
  lreq_t lreq_cur;
  bit lreq_cur_directed = 0;
  bit [48:0] lreq_pad = '0;
  longint lreq_accepted = 0;
  longint lreq_misses = 0;
  longint lreq_void = 0;
  int lreq_issued = 0;
  int lreq_done = 0;
  bit lreq_record = 0;
  int lreq_accept_index [$];
  longint lreq_stalls = 0;
  realtime lreq_stall_at [$];

  always @(negedge core_clk) begin
    bit in_reset;
    in_reset = core_side_reset();
    dev.tick(longint'(core_edge.size()));
    if (!lreq_busy) begin
      if (lreq_queue.size() > 0) begin
        lreq_cur = lreq_queue.pop_front();
        lreq_busy = 1;
        lreq_cur_directed = 1;
        lreq_pad = {17'($urandom), $urandom};
      end else if (lreq_mode != LREQ_OFF && !in_reset) begin
        if (dev.random_request(lreq_mode, last_snoop_slice, lreq_cur)) begin
          lreq_busy = 1;
          lreq_cur_directed = 0;
          lreq_pad = {17'($urandom), $urandom};
        end else begin
          lreq_misses++;
        end
      end
    end
    if (lreq_busy) begin
      lreq_valid = 1'b1;
      lreq_data = {lreq_pad, 2'(lreq_cur.way), 3'(lreq_cur.op), lreq_cur.line};
      if (lreq_ready === 1'b1) begin
        if (in_reset) begin
          lreq_void++;
        end else begin
          if (trace)
            $display("%0.3f lreq %s way %0d line %h", $realtime, op_name(lreq_cur.op), lreq_cur.way, lreq_cur.line);
          model.local_in(lreq_cur);
          lreq_accepted++;
          if (watch_valid && lreq_cur.line == watch_line)
            watch_accept = core_edge.size();
          if (lreq_record)
            lreq_accept_index.push_back(core_edge.size());
        end
        if (lreq_cur_directed)
          lreq_done++;
        lreq_busy = 0;
      end else if (!in_reset) begin
        lreq_stalls++;
        if (lreq_stall_at.size() < 8)
          lreq_stall_at.push_back($realtime);
      end
    end else begin
      lreq_valid = 1'b0;
      lreq_data = {$urandom, $urandom, $urandom};
    end
  end

  // device cache: device snoops on lsnp
  int lsnp_mode = READY_ON;
  int lsnp_low_left = 0;
  longint lsnp_taken = 0;
  longint lsnp_void = 0;

  always @(negedge core_clk) begin
    case (lsnp_mode)
      READY_ON: lsnp_ready = 1'b1;
      READY_OFF: lsnp_ready = 1'b0;
      READY_RANDOM: lsnp_ready = 1'($urandom % 2);
      default: begin
        if (lsnp_low_left > 0) begin
          lsnp_ready = 1'b0;
          lsnp_low_left--;
        end else begin
          lsnp_ready = 1'b1;
          if ($urandom % 100 < 8)
            lsnp_low_left = 5 + int'($urandom % 40);
        end
      end
    endcase
    if (lsnp_valid === 1'b1 && lsnp_ready) begin
      if (core_side_reset()) begin
        lsnp_void++;
      end else begin
        if (trace)
          $display("%0.3f lsnp %s slot %0d line %h", $realtime, lsnp_name(int'(lsnp_op)), lsnp_id, lsnp_addr);
        model.lsnp_in(int'(lsnp_op), lsnp_id, lsnp_addr);
        dev.lsnp_in(int'(lsnp_op), lsnp_id, lsnp_addr, longint'(core_edge.size()));
        lsnp_taken++;
        if (watch_valid && lsnp_addr == watch_line && lsnp_op == 2'(PULL))
          watch_pull = core_edge.size();
      end
    end
  end

  // device cache: answers on lwb
  bit lwb_busy = 0;
  lwb_beat_t lwb_cur;
  int lwb_last_index = 0;
  longint lwb_taken = 0;
  longint lwb_stalled = 0;

  always @(negedge core_clk) begin
    bit in_reset;
    in_reset = core_side_reset();
    if (!lwb_busy && !in_reset)
      lwb_busy = dev.next_beat(lwb_cur);
    if (lwb_busy) begin
      lwb_valid = 1'b1;
      lwb_id = lwb_cur.id;
      lwb_beat = lwb_cur.beat;
      lwb_dirty = lwb_cur.dirty;
      lwb_data = lwb_cur.data;
      if (lwb_ready === 1'b1) begin
        if (!in_reset) begin
          if (trace)
            $display("%0.3f lwb slot %0d beat %0d dirty %0d", $realtime, lwb_cur.id, lwb_cur.beat, lwb_cur.dirty);
          model.lwb_in(lwb_cur.id, lwb_cur.beat, lwb_cur.dirty, lwb_cur.data);
          lwb_taken++;
          lwb_last_index = core_edge.size();
        end
        lwb_busy = 0;
      end else begin
        lwb_stalled++;
      end
    end else begin
      lwb_valid = 1'b0;
      lwb_id = 8'($urandom);
      lwb_data = {8{$urandom}};
    end
  end

  // lreq stays not ready while the banks clear after a core-side reset
  bit clear_watch = 0;
  int clear_count = 0;
  int clear_seen_min = 0;
  int clear_seen = 0;

  always @(negedge core_clk) begin
    if (core_side_reset()) begin
      clear_watch = 0;
    end else if (clear_watch) begin
      clear_count++;
      if (lreq_ready === 1'b1) begin
        check(clear_count >= BANK_CLEAR, $sformatf("lreq_ready rose %0d core cycles after reset, before the %0d-cycle bank clear", clear_count, BANK_CLEAR));
        if (clear_seen == 0 || clear_count < clear_seen_min)
          clear_seen_min = clear_count;
        clear_seen++;
        clear_watch = 0;
      end else if (clear_count > BANK_CLEAR + 400) begin
        fail($sformatf("lreq_ready still low %0d core cycles after reset", clear_count));
        clear_watch = 0;
      end
    end
  end

  function automatic void watch_clear();
    if (!core_side_reset()) begin
      clear_watch = 1;
      clear_count = 0;
    end
  endfunction

  always @(negedge link_clk)
    if (total_errors() > 60) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end

  // resets
  function automatic void drop_device_traffic();
    lreq_busy = 0;
    lreq_queue.delete();
    lreq_done = lreq_issued;
    lwb_busy = 0;
  endfunction

  function automatic void assert_core();
    rst_core_n = 1'b0;
    model.core_reset($realtime, 12.0 * core_period);
    dev.reset();
    drop_device_traffic();
  endfunction

  function automatic void release_core();
    rst_core_n = 1'b1;
    model.core_reset_end();
    watch_clear();
  endfunction

  function automatic void assert_link(bit keep_device_lines);
    rst_link_n = 1'b0;
    host_credits = 0;
    model.link_reset();
    if (keep_device_lines)
      dev.drop_device_snoops();
    else
      dev.reset();
    drop_device_traffic();
  endfunction

  function automatic void release_link();
    rst_link_n = 1'b1;
    watch_clear();
  endfunction

  // waits
  task automatic core_cycles(int n);
    repeat (n) @(negedge core_clk);
  endtask

  task automatic link_cycles(int n);
    repeat (n) @(negedge link_clk);
  endtask

  function automatic bit bench_busy();
    if (model.outstanding() > 0 || dev.pending() > 0 || lreq_busy || lreq_queue.size() > 0)
      return 1;
    if (host_queue.size() > 0 || lwb_busy || hrsp_valid === 1'b1 || lsnp_valid === 1'b1)
      return 1;
    return host_credits != HOST_CREDITS || core_side_reset() || !rst_apb_n;
  endfunction

  function automatic string busy_reason();
    return $sformatf("model outstanding %0d, device pending %0d, lreq %0d/%0d, host queue %0d, credits %0d, hrsp_valid %b, lsnp_valid %b, lwb %0d",
                     model.outstanding(), dev.pending(), lreq_busy, lreq_queue.size(), host_queue.size(), host_credits, hrsp_valid, lsnp_valid, lwb_busy);
  endfunction

  task automatic settle(string where, int limit = 30000);
    int quiet = 0;
    int n = 0;
    while (quiet < 80) begin
      @(negedge core_clk);
      n++;
      quiet = bench_busy() ? 0 : quiet + 1;
      if (n > limit) begin
        fail($sformatf("%s: engine did not settle: %s", where, busy_reason()));
        break;
      end
    end
  endtask

  task automatic wait_idle(string where, int limit = 30000);
    settle(where, limit);
    model.forget_uncertain();
    model.idle_check(where);
    check(host_credits == HOST_CREDITS, $sformatf("%s: host holds %0d credits, not 64", where, host_credits));
  endtask

  // directed traffic
  int tag_counter = 0;
  int directed_row [SLICES];

  function automatic line_t fresh_line(int slice, int bank, int row);
    tag_counter++;
    return make_line(slice, bank, row, 30'h2000_0000 + 30'(tag_counter));
  endfunction

  // a line of the directed region (rows 128 to 255) in a set with a free way
  function automatic line_t place(int slice, output int way);
    for (int tries = 0; tries < 256; tries++) begin
      int n = directed_row[slice];
      line_t line = fresh_line(slice, n % 2, 128 + (n / 2) % 128);
      directed_row[slice] = (n + 1) % 256;
      way = dev.free_way(line);
      if (way >= 0)
        return line;
    end
    fail("no directed set with a free way");
    way = 0;
    return fresh_line(slice, 0, 128);
  endfunction

  task automatic post(lreq_t q);
    int ticket;
    lreq_queue.push_back(q);
    lreq_issued++;
    ticket = lreq_issued;
    while (lreq_done < ticket)
      @(negedge core_clk);
  endtask

  function automatic void post_async(lreq_t q);
    lreq_queue.push_back(q);
    lreq_issued++;
  endfunction

  task automatic wait_posted();
    while (lreq_done < lreq_issued)
      @(negedge core_clk);
  endtask

  task automatic snoop(int op, line_t line, output snoop_rec s);
    snoop_req_t q;
    int queued = host_done.size();
    q.op = op;
    q.line = line;
    q.keep = 1;
    q.fixed_reserved = 0;
    host_queue.push_back(q);
    while (host_done.size() == queued)
      @(negedge link_clk);
    s = host_done.pop_back();
  endtask

  function automatic void snoop_async(int op, line_t line);
    snoop_req_t q;
    q.op = op;
    q.line = line;
    q.keep = 1;
    q.fixed_reserved = 0;
    host_queue.push_back(q);
  endfunction

  // a snoop whose answer only the model checks
  function automatic void snoop_untracked(int op, line_t line);
    snoop_req_t q;
    q.op = op;
    q.line = line;
    q.keep = 0;
    q.fixed_reserved = 0;
    host_queue.push_back(q);
  endfunction

  function automatic void snoop_reserved(int op, line_t line, bit [40:0] reserved);
    snoop_req_t q;
    q.op = op;
    q.line = line;
    q.keep = 1;
    q.fixed_reserved = 1;
    q.reserved = reserved;
    host_queue.push_back(q);
  endfunction

  task automatic collect(output snoop_rec s);
    while (host_done.size() == 0)
      @(negedge link_clk);
    s = host_done.pop_front();
  endtask

  // a line in S or E (modified when dirty) in the device cache and the engine
  task automatic make_line_state(line_t line, int way, int state, bit dirty);
    post(dev.fill(line, way, state == ST_E));
    if (dirty)
      dev.modify(line);
  endtask

  task automatic park(line_t line, int way);
    post(dev.fill(line, way, 1));
    dev.modify(line);
    post(dev.writeback(line));
  endtask

  task automatic park_lines(int slice, int count, ref line_t lines [$]);
    for (int i = 0; i < count; i++) begin
      int way;
      line_t line = place(slice, way);
      park(line, way);
      lines.push_back(line);
    end
    settle("parking");
  endtask

  // park lines one at a time until the slice has exactly FREE_MIN free slots, so no drain is due
  task automatic fill_to_threshold(int slice);
    line_t lines [$];
    int floor = (model.free_min == 0) ? 1 : model.free_min;
    for (int n = 0; n < 64 && SLOTS - model.parked_count(slice) > floor; n++)
      park_lines(slice, 1, lines);
    check(SLOTS - model.parked_count(slice) == floor, $sformatf("slice %0d left with %0d free slots, not FREE_MIN %0d", slice, SLOTS - model.parked_count(slice), floor));
  endtask

  // a slice at FREE_MIN free slots stays put, and one more parked line drains exactly one
  task automatic threshold_drain(int slice, string what);
    int drains;
    line_t lines [$];
    fill_to_threshold(slice);
    drains = model.n_wb_slice[slice];
    core_cycles(300);
    check(model.n_wb_slice[slice] == drains, $sformatf("%s: slice %0d drained with FREE_MIN slots free", what, slice));
    park_lines(slice, 1, lines);
    wait_idle(what);
    check(model.n_wb_slice[slice] - drains == 1, $sformatf("%s: slice %0d drained %0d lines for one line over the threshold, not one", what, slice, model.n_wb_slice[slice] - drains));
    $display("%s: slice %0d drained %0d lines for one line over the threshold", what, slice, model.n_wb_slice[slice] - drains);
  endtask

  function automatic void expect_answer(snoop_rec s, int kind, int code, int dsnp, string what);
    checks++;
    if (!s.answered) begin
      fail($sformatf("%s: snoop ID %0d got no answer", what, s.id));
      return;
    end
    if (s.got_kind != kind || s.got_code != code)
      fail($sformatf("%s: got %s %s, expected %s %s", what, s.got_kind == KIND_RSP ? "response" : "forward", code_name(s.got_code), kind == KIND_RSP ? "response" : "forward", code_name(code)));
    if (s.dsnp_op != dsnp)
      fail($sformatf("%s: device snoop %s, expected %s", what, s.dsnp_op < 0 ? "none" : lsnp_name(s.dsnp_op), dsnp < 0 ? "none" : lsnp_name(dsnp)));
  endfunction

  // APB master
  bit apb_aborted = 0;

  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata, output bit [31:0] rdata, output bit slverr, output int waits);
    rdata = '0;
    slverr = 1'b0;
    waits = 0;
    apb_aborted = 0;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : 32'($urandom);
    @(negedge apb_clk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1) begin
      @(negedge apb_clk);
      waits++;
      if (apb_aborted) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        waits = -1;
        return;
      end
      if (waits > 4000) begin
        fail($sformatf("APB access to %h never completed", addr));
        break;
      end
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] value);
    bit error;
    int waits;
    apb_access(0, addr, '0, value, error, waits);
    check(!error, $sformatf("read of register %h gave pslverr", addr));
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] value);
    bit [31:0] unused;
    bit error;
    int waits;
    apb_access(1, addr, value, unused, error, waits);
    check(!error, $sformatf("write of register %h gave pslverr", addr));
  endtask

  task automatic expect_reg(bit [11:0] addr, bit [31:0] want, string what);
    bit [31:0] value;
    reg_read(addr, value);
    check(value == want, $sformatf("%s: register %h reads %h, expected %h", what, addr, value, want));
  endtask

  // a new FREE_MIN drains each idle slice up to its floor, from its parked lines
  realtime free_min_written = 0;

  task automatic set_free_min(int value);
    int floor = (value == 0) ? 1 : value;
    int due [SLICES];
    int start [SLICES];
    settle("before a FREE_MIN write");
    for (int k = 0; k < SLICES; k++) begin
      int free_slots = SLOTS - model.slots[k].size();
      int parked = model.parked_count(k);
      due[k] = (floor > free_slots) ? ((floor - free_slots < parked) ? floor - free_slots : parked) : 0;
      start[k] = model.n_wb_slice[k];
    end
    first_wb_at = 0;
    reg_write(REG_FREE_MIN, 32'(value));
    free_min_written = $realtime;
    model.free_min = value;
    wait_idle($sformatf("FREE_MIN %0d", value));
    for (int k = 0; k < SLICES; k++)
      check(model.n_wb_slice[k] - start[k] == due[k], $sformatf("FREE_MIN set to %0d: slice %0d drained %0d lines, %0d were due", value, k, model.n_wb_slice[k] - start[k], due[k]));
  endtask

  task automatic check_counters(string where);
    bit [31:0] value;
    reg_read(REG_DROP_COUNT, value);
    check(value == 32'(model.drops), $sformatf("%s: DROP_COUNT %0d, the model counts %0d dropped requests", where, value, model.drops));
    reg_read(REG_RSVD_COUNT, value);
    check(longint'(value) >= model.rsvd_sure && longint'(value) <= model.rsvd_sure + model.rsvd_maybe,
          model.rsvd_maybe == 0 ? $sformatf("%s: RSVD_COUNT %0d, the bench sent %0d snoops with reserved bits set", where, value, model.rsvd_sure)
                                : $sformatf("%s: RSVD_COUNT %0d, the bench sent %0d to %0d snoops with reserved bits set since the core reset", where, value, model.rsvd_sure, model.rsvd_sure + model.rsvd_maybe));
  endtask

  // power-on reset of all three domains
  task automatic start_up();
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    rst_apb_n = 1'b0;
    model.link_reset();
    dev.reset();
    #(4.5 * apb_period);
    @(posedge apb_clk);
    #0.1;
    rst_apb_n = 1'b1;
    @(posedge link_clk);
    #0.1;
    rst_link_n = 1'b1;
    @(posedge core_clk);
    #0.1;
    release_core();
    wait_ready("power-on");
  endtask

  task automatic wait_ready(string where);
    int n = 0;
    bit [31:0] status;
    while ((lreq_ready !== 1'b1 || host_credits != HOST_CREDITS) && n < BANK_CLEAR + 2000) begin
      @(negedge core_clk);
      n++;
    end
    check(lreq_ready === 1'b1 && host_credits == HOST_CREDITS, $sformatf("%s: engine not ready (lreq_ready %b, %0d credits)", where, lreq_ready, host_credits));
    reg_read(REG_STATUS, status);
    check(status == 32'h1, $sformatf("%s: STATUS %h once lreq is ready", where, status));
  endtask

  function automatic void set_traffic(int host, int local_mode);
    host_mode = host;
    lreq_mode = local_mode;
  endfunction

  task automatic traffic_off();
    host_mode = HOST_OFF;
    lreq_mode = LREQ_OFF;
    while (lreq_busy)
      @(negedge core_clk);
  endtask

  // crossing arithmetic from the stated rules
  function automatic int rise_of(snoop_rec s);
    if (!rise_of_id.exists(int'(s.id)))
      return -1;
    return rise_of_id[int'(s.id)];
  endfunction

  function automatic int ingress_edge0(int l0);
    realtime l1 = link_edge[l0 + 1];
    for (int i = core_edge.size() - 1; i >= 0; i--)
      if (core_edge[i] <= l1)
        return i + 3;
    return -1;
  endfunction

  function automatic void publish_window(int rise, output int first, output int last);
    realtime from;
    realtime stop;
    first = -1;
    last = -1;
    if (rise < 4)
      return;
    from = link_edge[rise - 4];
    stop = link_edge[rise - 3];
    for (int i = core_edge.size() - 1; i >= 0; i--) begin
      if (core_edge[i] < from)
        break;
      if (core_edge[i] < stop) begin
        if (last < 0)
          last = i;
        first = i;
      end
    end
  endfunction

  // workload run
  task automatic test_workload();
    longint sent0, sent1, starved0, starved1, accepted0, accepted1, misses0, misses1, stalls0;
    int link0, link1, core0, core1, credits0, credits1, shrink, from, stop;
    real snoop_rate, local_rate, line_rate;
    start_up();
    dev.rows_used = 64;
    dev.tags_used = 8;
    dev.delay_min = 2;
    dev.delay_max = 6;
    dev.parked_limit = 16;
    set_traffic(HOST_QUIET, GEN_MIX);
    link_cycles(400);

    // steady window of mixed traffic
    // each side is sampled at its own negedge, where the counts cover the coming edge
    sent0 = host_sent;
    starved0 = host_starved;
    link0 = link_edge.size();
    credits0 = host_credits;
    @(negedge core_clk);
    accepted0 = lreq_accepted;
    misses0 = lreq_misses;
    core0 = core_edge.size();
    stalls0 = lreq_stalls;
    lreq_stall_at.delete();
    link_cycles(1600);
    sent1 = host_sent;
    starved1 = host_starved;
    link1 = link_edge.size();
    credits1 = host_credits;
    @(negedge core_clk);
    accepted1 = lreq_accepted;
    misses1 = lreq_misses;
    core1 = core_edge.size();

    // a shrinking credit pool would hide a slower engine, so it counts against the rate
    shrink = credits0 - credits1;
    if (shrink <= 2)
      shrink = 0;
    snoop_rate = real'(sent1 - sent0 - shrink) / real'(link1 - link0);
    local_rate = real'(accepted1 - accepted0) / real'(core1 - core0);
    check(misses1 == misses0, $sformatf("the device model missed %0d cycles of local requests", misses1 - misses0));
    $display("workload window: %0d link cycles, %0d snoops sent, %0d cycles without a credit, credits %0d to %0d", link1 - link0, sent1 - sent0, starved1 - starved0, credits0, credits1);
    $display("workload window: %0d core cycles, %0d local requests accepted, lreq_ready low in %0d cycles", core1 - core0, accepted1 - accepted0, lreq_stalls - stalls0);
    foreach (lreq_stall_at[i])
      $display("workload window: lreq_ready low at %0.3f ns", lreq_stall_at[i]);

    // park lines in every slice for the forward window
    dev.parked_limit = 22;
    set_traffic(HOST_QUIET, GEN_PARK);
    for (int n = 0; n < 4000 && model.parked_total() < SLICES * 20; n++)
      @(negedge core_clk);
    traffic_off();
    settle("workload parking");
    $display("workload: %0d lines parked for the forward window", model.parked_total());

    // forwards only
    line_starts.delete();
    other_messages = 0;
    count_lines = 1;
    host_mode = HOST_PARKED;
    for (int n = 0; n < 20000 && model.parked_total() > 0; n++)
      @(negedge link_clk);
    host_mode = HOST_OFF;
    settle("forward window");
    count_lines = 0;
    check(other_messages == 0, $sformatf("forward window held %0d messages other than forwards", other_messages));
    if (line_starts.size() < 64) begin
      fail($sformatf("forward window saw only %0d forwards", line_starts.size()));
      line_rate = 0.0;
    end else begin
      from = 16;
      stop = line_starts.size() - 17;
      line_rate = 4.0 * real'(stop - from) / real'(line_starts[stop] - line_starts[from]);
      $display("forward window: %0d forwards, rate measured over forwards %0d to %0d", line_starts.size(), from, stop);
    end

    $display("FIGURE snoop_rate %0.3f", snoop_rate);
    $display("FIGURE local_rate %0.3f", local_rate);
    $display("FIGURE line_rate %0.3f", line_rate);
    check(snoop_rate >= 1.0, $sformatf("snoop_rate %0.4f below one snoop per link_clk cycle", snoop_rate));
    check(local_rate >= 1.0, $sformatf("local_rate %0.4f below one local request per core_clk cycle", local_rate));
    check(line_rate >= 1.0, $sformatf("line_rate %0.4f below one line per four link_clk cycles", line_rate));
    finish_run();
  endtask

  // latency run
  task automatic test_latency();
    int resp_low = -1000, resp_high = 1000;
    int dirty_low = -1000, dirty_high = 1000;
    int dsnp_low = -1000, dsnp_high = 1000;
    int dsnp_data_low = -1000, dsnp_data_high = 1000;
    int first, last, edge0;
    line_t lines [$];
    snoop_rec s;
    start_up();

    // misses answered at once
    for (int i = 0; i < 16; i++) begin
      settle("latency");
      link_cycles(int'($urandom % 4));
      snoop(SNP_DATA, fresh_line(i % SLICES, i % 2, 130 + i), s);
      settle("latency miss");
      expect_answer(s, KIND_RSP, RSP_I, -1, "latency miss");
      edge0 = ingress_edge0(s.l0_index);
      publish_window(rise_of(s), first, last);
      check(first >= 0, "no core edge in the egress publish window");
      resp_low = (first - edge0 > resp_low) ? first - edge0 : resp_low;
      resp_high = (last - edge0 < resp_high) ? last - edge0 : resp_high;
    end

    // PARKED lines forwarded
    for (int i = 0; i < 16; i++) begin
      int way;
      line_t line = place(i % SLICES, way);
      park(line, way);
      lines.push_back(line);
    end
    settle("latency parking");
    foreach (lines[i]) begin
      settle("latency");
      link_cycles(int'($urandom % 4));
      snoop(SNP_DATA, lines[i], s);
      settle("latency forward");
      expect_answer(s, KIND_FWD, RSP_IFWD, -1, "latency forward");
      edge0 = ingress_edge0(s.l0_index);
      publish_window(rise_of(s), first, last);
      check(first >= 0, "no core edge in the egress publish window");
      dirty_low = (first - 3 - edge0 > dirty_low) ? first - 3 - edge0 : dirty_low;
      dirty_high = (last - 3 - edge0 < dirty_high) ? last - 3 - edge0 : dirty_high;
    end

    // device snoops, counted from the edge at which lwb took the answer's last beat
    dev.hold_all = 1;
    for (int i = 0; i < 16; i++) begin
      int way;
      int op = i % 2;
      bit dirty = i >= 8;
      line_t line = place(i % SLICES, way);
      make_line_state(line, way, ST_E, dirty);
      snoop(op, line, s);
      settle_held();
      core_cycles(10 + int'($urandom % 5));
      dev.release_all(longint'(core_edge.size()));
      settle("latency device snoop");
      publish_window(rise_of(s), first, last);
      check(first >= 0, "no core edge in the egress publish window");
      if (!dirty) begin
        expect_answer(s, KIND_RSP, op == SNP_INV ? RSP_I : RSP_S, op == SNP_INV ? INVALIDATE : DOWNGRADE, "latency clean device snoop");
        dsnp_low = (first - lwb_last_index > dsnp_low) ? first - lwb_last_index : dsnp_low;
        dsnp_high = (last - lwb_last_index < dsnp_high) ? last - lwb_last_index : dsnp_high;
      end else begin
        expect_answer(s, KIND_FWD, op == SNP_INV ? RSP_IFWD : RSP_SFWD, op == SNP_INV ? INVALIDATE : DOWNGRADE, "latency dirty device snoop");
        dsnp_data_low = (first - 3 - lwb_last_index > dsnp_data_low) ? first - 3 - lwb_last_index : dsnp_data_low;
        dsnp_data_high = (last - 3 - lwb_last_index < dsnp_data_high) ? last - 3 - lwb_last_index : dsnp_data_high;
      end
    end
    dev.hold_all = 0;

    $display("snoop response: consistent counts %0d to %0d core edges (stated 11)", resp_low, resp_high);
    $display("first dirty beat: consistent counts %0d to %0d core edges (stated 13)", dirty_low, dirty_high);
    $display("device snoop response after a clean acknowledgment: consistent counts %0d to %0d core edges (stated 9)", dsnp_low, dsnp_high);
    $display("first forward beat after a data answer's beat 1: consistent counts %0d to %0d core edges (stated 11)", dsnp_data_low, dsnp_data_high);
    check(resp_low <= resp_high, "snoop response latency varies between snoops, so the crossings are not as stated");
    check(dirty_low <= dirty_high, "dirty beat latency varies between snoops, so the crossings are not as stated");
    check(resp_low <= 11 && 11 <= resp_high, "snoop response is not written at edge 11");
    check(dirty_low <= 13 && 13 <= dirty_high, "first dirty beat is not written at edge 13");
    check(dsnp_low <= dsnp_high, "clean device snoop latency varies between snoops");
    check(dsnp_data_low <= dsnp_data_high, "dirty device snoop latency varies between snoops");
    check(dsnp_low <= 9 && 9 <= dsnp_high, "response after a clean acknowledgment is not written 9 edges after lwb took it");
    check(dsnp_data_low <= 11 && 11 <= dsnp_data_high, "forward after a data answer does not write its first beat 11 edges after lwb took beat 1");
    $display("FIGURE snoop_latency %0d", resp_high);
    $display("FIGURE dirty_latency %0d", dirty_high);
    check(resp_high <= 14, $sformatf("snoop_latency %0d over the target of 14", resp_high));
    check(dirty_high <= 18, $sformatf("dirty_latency %0d over the target of 18", dirty_high));
    finish_run();
  endtask

  // device snoops held by the device model: wait until each has arrived
  task automatic settle_held(int limit = 3000);
    int n = 0;
    int quiet = 0;
    while (quiet < 40 && n < limit) begin
      @(negedge core_clk);
      n++;
      quiet = (lsnp_valid === 1'b1 || hrsp_valid === 1'b1 || lreq_busy || lreq_queue.size() > 0 || host_queue.size() > 0) ? 0 : quiet + 1;
    end
  endtask

  // core reset run
  task automatic test_reset_core();
    start_up();
    dev.delay_min = 2;
    dev.delay_max = 10;
    for (int iter = 0; iter < 40; iter++) begin
      int kind = iter % 5;
      int step = iter / 5;
      snoop_rec kept [$];
      snoop_rec s;
      snoop_rec after_snoop;
      line_t after_local;
      line_t after_line;
      line_t parked;
      bit [31:0] drop_value = '0;
      bit apb_started = 0;
      bit apb_done = 0;
      realtime apb_done_at = 0;
      realtime core_fell;
      realtime core_rose;
      int way;
      int drops_before;
      if (kind != 4) begin
        set_traffic(HOST_ANY, GEN_MIX);
        core_cycles(150 + int'($urandom % 250));
      end else begin
        settle("before an idle core reset");
        core_cycles(100);
      end
      case (kind)
        0: begin
          // a snoop crossing into the core domain
          snoop(SNP_DATA, fresh_line(iter % SLICES, 0, 200), s);
          #(real'(step) * core_period + 0.3);
        end
        1: begin
          // a forward being written to the egress FIFO
          if (model.random_parked(parked)) begin
            snoop(SNP_DATA, parked, s);
            #(real'(9 + step) * core_period + 0.2);
          end
        end
        2: begin
          // a core register read crossing from apb_clk
          fork
            begin
              apb_started = 1;
              reg_read(REG_DROP_COUNT, drop_value);
              apb_done = 1;
              apb_done_at = $realtime;
            end
          join_none
          #(real'(step + 1) * apb_period / 2.0);
        end
        3: begin
          // responses waiting in the egress FIFO at a core reset
          traffic_off();
          settle("before responses wait in the egress FIFO");
          hrsp_mode = READY_OFF;
          for (int i = 0; i < 4; i++) begin
            snoop(SNP_DATA, fresh_line(i * 2, 1, 201), s);
            kept.push_back(s);
          end
          core_cycles(80);
        end
        default: ;
      endcase
      drops_before = model.drops;
      core_fell = $realtime;
      assert_core();
      repeat (CORE_RESET_MIN) @(posedge core_clk);
      #0.1;
      release_core();
      core_rose = $realtime;
      after_local = place((iter + 3) % SLICES, way);
      post_async(dev.fill(after_local, way, 1));
      after_line = fresh_line((iter + 5) % SLICES, 1, 202);
      snoop_async(SNP_DATA, after_line);
      collect(after_snoop);
      if (kind == 3) begin
        core_cycles(30);
        hrsp_mode = READY_ON;
      end
      core_cycles(BANK_CLEAR + 300 + int'($urandom % 200));
      traffic_off();
      wait_posted();
      while (apb_started && !apb_done)
        @(negedge apb_clk);
      wait_idle($sformatf("core reset %0d", iter));
      expect_answer(after_snoop, KIND_RSP, RSP_I, -1, "snoop sent in the first link cycle after a core reset");
      // of the responses waiting in the egress FIFO, only the one on hrsp completes
      if (kind == 3) begin
        int answered_count = 0;
        foreach (kept[i]) begin
          if (kept[i].answered) begin
            answered_count++;
            expect_answer(kept[i], KIND_RSP, RSP_I, -1, "response on hrsp at a core reset");
          end
        end
        check(answered_count == 1, $sformatf("core reset with %0d responses in the egress FIFO: %0d answered, expected only the one on hrsp", kept.size(), answered_count));
      end
      // the access completes at the apb_clk edge half a period before apb_done_at
      if (kind == 2) begin
        check(drop_value == 0 || drop_value <= 32'(drops_before), $sformatf("DROP_COUNT read across a core reset gave %0d, with %0d dropped before the reset", drop_value, drops_before));
        check(apb_done_at - apb_period / 2.0 <= core_fell + 2.0 * apb_period + 0.01 || apb_done_at > core_rose,
              $sformatf("DROP_COUNT read completed %0.1f ns after rst_core_n fell, inside the core reset", apb_done_at - apb_period / 2.0 - core_fell));
      end
      snoop(SNP_INV, after_local, s);
      settle("probe after core reset");
      expect_answer(s, KIND_RSP, RSP_I, INVALIDATE, "FillE posted in the first core cycle after a core reset");
      check_counters($sformatf("core reset %0d", iter));
    end
    finish_run();
  endtask

  // link reset run
  task automatic test_reset_link();
    start_up();
    dev.delay_min = 2;
    dev.delay_max = 10;
    for (int iter = 0; iter < 32; iter++) begin
      int kind = iter % 4;
      int step = iter / 4;
      snoop_rec kept [$];
      snoop_rec s;
      snoop_rec after_snoop;
      line_t after_local;
      line_t parked;
      int way;
      set_traffic(HOST_ANY, GEN_MIX);
      core_cycles(150 + int'($urandom % 250));
      case (kind)
        0: begin
          snoop(SNP_DATA, fresh_line(iter % SLICES, 0, 210), s);
          #(real'(step) * link_period + 0.4);
        end
        1: begin
          if (model.random_parked(parked)) begin
            snoop(SNP_DATA, parked, s);
            #(real'(10 + step) * core_period + 0.2);
          end
        end
        2: begin
          // credits coming back after a first link reset
          assert_link(0);
          repeat (LINK_RESET_MIN) @(posedge link_clk);
          #0.1;
          release_link();
          #(real'(3 + 5 * step) * link_period + 0.2);
        end
        default: begin
          // published messages are lost with the FIFO
          hrsp_mode = READY_OFF;
          for (int i = 0; i < 4; i++)
            snoop_async(SNP_DATA, fresh_line(i * 2 + 1, 1, 211));
          core_cycles(80);
        end
      endcase
      assert_link(0);
      repeat (LINK_RESET_MIN) @(posedge link_clk);
      #0.1;
      release_link();
      hrsp_mode = READY_ON;
      host_done.delete();
      after_local = place((iter + 3) % SLICES, way);
      post_async(dev.fill(after_local, way, 1));
      snoop_async(SNP_DATA, fresh_line((iter + 5) % SLICES, 1, 212));
      collect(after_snoop);
      core_cycles(BANK_CLEAR + 300 + int'($urandom % 200));
      traffic_off();
      wait_posted();
      wait_idle($sformatf("link reset %0d", iter));
      expect_answer(after_snoop, KIND_RSP, RSP_I, -1, "snoop sent with the first credit after a link reset");
      snoop(SNP_INV, after_local, s);
      settle("probe after link reset");
      expect_answer(s, KIND_RSP, RSP_I, INVALIDATE, "FillE posted in the first core cycle after a link reset");
      check_counters($sformatf("link reset %0d", iter));
    end
    finish_run();
  endtask

  // APB reset and all resets run
  task automatic apb_reset_pulse();
    rst_apb_n = 1'b0;
    apb_aborted = 1;
    repeat (APB_RESET_MIN) @(posedge apb_clk);
    #0.1;
    rst_apb_n = 1'b1;
    model.free_min = 4;
  endtask

  task automatic expect_reset_registers(string what);
    expect_reg(REG_CTRL, 32'h0, what);
    expect_reg(REG_FREE_MIN, 32'h4, what);
    expect_reg(REG_AGE_MAX, 32'h10, what);
    expect_reg(REG_ID, ID_VALUE, what);
  endtask

  task automatic test_reset_apb_all();
    start_up();
    dev.delay_min = 2;
    dev.delay_max = 10;

    // APB reset alone, in each cycle of a core register access
    for (int iter = 0; iter < 6; iter++) begin
      bit [31:0] value;
      reg_write(REG_CTRL, 32'h1);
      reg_write(REG_FREE_MIN, 32'h5);
      reg_write(REG_AGE_MAX, 32'h9);
      core_cycles(20);
      model.free_min = 5;
      set_traffic(HOST_ANY, GEN_MIX);
      core_cycles(100 + int'($urandom % 200));
      fork
        reg_read(REG_DROP_COUNT, value);
      join_none
      #(real'(iter) * apb_period + 3.0);
      apb_reset_pulse();
      expect_reset_registers($sformatf("first access after APB reset %0d", iter));
      core_cycles(200);
      traffic_off();
      wait_idle($sformatf("APB reset %0d", iter));
      check_counters($sformatf("APB reset %0d", iter));
    end

    // all three together, released each at its own minimum
    for (int iter = 0; iter < 8; iter++) begin
      snoop_rec s;
      snoop_rec after_snoop;
      line_t after_local;
      int way;
      reg_write(REG_CTRL, 32'h1);
      reg_write(REG_FREE_MIN, 32'h6);
      set_traffic(HOST_ANY, GEN_MIX);
      core_cycles(150 + int'($urandom % 200));
      snoop(SNP_DATA, fresh_line(iter % SLICES, 0, 220), s);
      #(real'(iter) * link_period + 0.2);
      rst_apb_n = 1'b0;
      apb_aborted = 1;
      assert_link(0);
      assert_core();
      fork
        begin
          repeat (CORE_RESET_MIN) @(posedge core_clk);
          #0.1;
          release_core();
          after_local = place((iter + 2) % SLICES, way);
          post_async(dev.fill(after_local, way, 1));
        end
        begin
          repeat (LINK_RESET_MIN) @(posedge link_clk);
          #0.1;
          release_link();
          snoop_async(SNP_DATA, fresh_line((iter + 4) % SLICES, 1, 221));
        end
        begin
          repeat (APB_RESET_MIN) @(posedge apb_clk);
          #0.1;
          rst_apb_n = 1'b1;
          model.free_min = 4;
        end
      join
      expect_reset_registers($sformatf("all resets %0d", iter));
      collect(after_snoop);
      core_cycles(BANK_CLEAR + 300);
      traffic_off();
      wait_posted();
      wait_idle($sformatf("all resets %0d", iter));
      expect_answer(after_snoop, KIND_RSP, RSP_I, -1, "snoop sent with the first credit after all resets");
      snoop(SNP_INV, after_local, s);
      settle("probe after all resets");
      expect_answer(s, KIND_RSP, RSP_I, INVALIDATE, "FillE posted in the first core cycle after all resets");
      check_counters($sformatf("all resets %0d", iter));
    end
    finish_run();
  endtask

  // backpressure run
  task automatic test_backpressure();
    line_t lines [$];
    line_t burst [$];
    snoop_rec s;
    int releases_before;
    start_up();
    dev.delay_min = 2;
    dev.delay_max = 12;
    dev.interleave = 1;
    dev.gap_pct = 30;

    // hrsp held low until the slices sleep, then released, several rounds
    for (int k = 0; k < SLICES; k++)
      park_lines(k, 3, lines);
    for (int round = 0; round < 4; round++) begin
      int counts [4] = '{60, 72, 80, 96};
      hrsp_mode = READY_OFF;
      for (int i = 0; i < counts[round]; i++)
        snoop_async(i % 2, fresh_line(i % SLICES, (i / 8) % 2, 140 + (i / 16) + 8 * round));
      for (int i = 0; i < 4; i++)
        if (lines.size() > 0)
          snoop_async(SNP_DATA, lines.pop_front());
      while (host_queue.size() > 0)
        @(negedge link_clk);
      core_cycles(600);
      check(hrsp_valid === 1'b1, "no beat waiting on hrsp while hrsp_ready was held low");
      hrsp_mode = READY_ON;
      settle($sformatf("hrsp release round %0d", round));
      host_done.delete();
    end

    // a published response waits only for the output register, so a backlog of them leaves hrsp back to back
    begin
      int gaps = 0;
      hrsp_mode = READY_OFF;
      for (int i = 0; i < 48; i++)
        snoop_async(i % 2, fresh_line(i % SLICES, (i / 8) % 2, 200 + i / 16));
      while (host_queue.size() > 0)
        @(negedge link_clk);
      core_cycles(600);
      beat_edges.delete();
      record_beats = 1;
      hrsp_mode = READY_ON;
      settle("response backlog");
      record_beats = 0;
      for (int i = 1; i < beat_edges.size(); i++)
        if (beat_edges[i] != beat_edges[i-1] + 1)
          gaps++;
      check(beat_edges.size() == 48, $sformatf("response backlog: %0d beats taken after the release, not 48", beat_edges.size()));
      check(gaps == 0, $sformatf("response backlog: %0d idle link cycles on hrsp while published responses waited and hrsp_ready was high", gaps));
      $display("response backlog: %0d beats in %0d link cycles after hrsp_ready rose", beat_edges.size(), beat_edges.size() > 0 ? beat_edges[$] - beat_edges[0] + 1 : 0);
      host_done.delete();
    end

    // lsnp stretches, lwb pacing and random hrsp_ready under traffic
    lsnp_mode = READY_STRETCH;
    hrsp_mode = READY_STRETCH;
    set_traffic(HOST_ANY, GEN_MIX);
    core_cycles(3000);
    traffic_off();
    lsnp_mode = READY_ON;
    hrsp_mode = READY_ON;
    wait_idle("stretch traffic");

    // lsnp held low while each slice sends three pulls and an invalidate
    for (int k = 0; k < SLICES; k++) begin
      line_t pulled [$];
      line_t shared_line;
      int way;
      int pulls = model.n_pull;
      int invalidates = model.n_dsnp;
      for (int i = 0; i < 3; i++) begin
        line_t line = place(k, way);
        make_line_state(line, way, ST_E, 1);
        pulled.push_back(line);
      end
      shared_line = place(k, way);
      make_line_state(shared_line, way, ST_S, 0);
      settle("lsnp hold setup");
      lsnp_mode = READY_OFF;
      foreach (pulled[i])
        post_async(dev.writeback(pulled[i]));
      snoop(SNP_INV, shared_line, s);
      wait_posted();
      core_cycles(150);
      check(lsnp_valid === 1'b1, "no device snoop waiting while lsnp_ready was held low");
      lsnp_mode = READY_ON;
      wait_idle("lsnp hold");
      check(model.n_pull - pulls == 3 && model.n_dsnp - invalidates == 1, $sformatf("slice %0d: %0d pulls and %0d invalidates after lsnp was held low, not 3 and 1", k, model.n_pull - pulls, model.n_dsnp - invalidates));
      expect_answer(s, KIND_RSP, RSP_I, INVALIDATE, "SnpInv sent while lsnp was held low");
      host_done.delete();
    end

    // lsnp held low while every slice sends three pulls
    // only two pulls fit in the lsnp output stage, so most slices must stop at their credits, and a
    // pull lost in the top leaves its slot in FILL
    begin
      line_t pulled [$];
      int pulls = model.n_pull;
      for (int k = 0; k < SLICES; k++)
        for (int i = 0; i < 3; i++) begin
          int way;
          line_t line = place(k, way);
          make_line_state(line, way, ST_E, 1);
          pulled.push_back(line);
        end
      settle("all-slice lsnp hold setup");
      lsnp_mode = READY_OFF;
      foreach (pulled[i])
        post_async(dev.writeback(pulled[i]));
      wait_posted();
      core_cycles(150);
      check(lsnp_valid === 1'b1, "no device snoop waiting while lsnp_ready was held low for every slice");
      lsnp_mode = READY_ON;
      wait_idle("all-slice lsnp hold");
      check(model.n_pull - pulls == 3 * SLICES, $sformatf("%0d pulls after lsnp was held low for every slice, not %0d", model.n_pull - pulls, 3 * SLICES));
      host_done.delete();
    end

    // requests to a sleeping slice in each cycle of its wake-up
    for (int gap = 0; gap < 8; gap++) begin
      int way;
      line_t first_line;
      line_t second_line;
      core_cycles(200);
      first_line = place(5, way);
      post_async(dev.fill(first_line, way, 0));
      core_cycles(gap);
      second_line = place(5, way);
      post_async(dev.fill(second_line, way, 0));
      snoop_async(SNP_DATA, fresh_line(5, gap % 2, 150 + gap));
      burst.push_back(first_line);
      burst.push_back(second_line);
      wait_posted();
      settle("wake-up");
      host_done.delete();
    end
    for (int i = 0; i < 48; i++) begin
      int way;
      line_t line = place(5, way);
      post_async(dev.fill(line, way, 0));
      burst.push_back(line);
    end
    wait_posted();
    settle("slice 5 burst");
    foreach (burst[i])
      snoop_async(SNP_DATA, burst[i]);
    settle("slice 5 probe");
    for (int i = 0; i < burst.size(); i++) begin
      collect(s);
      expect_answer(s, KIND_RSP, RSP_S, -1, "FillS to a waking slice");
    end

    // a drain's release waits for the writeback's last beat on hrsp
    fill_to_threshold(6);
    hrsp_mode = READY_OFF;
    begin
      int way;
      line_t line = place(6, way);
      park(line, way);
    end
    core_cycles(100);
    releases_before = model.n_release;
    check(hrsp_valid === 1'b1, "no drain waiting on hrsp with fewer than FREE_MIN slots free");
    core_cycles(400);
    check(model.n_release == releases_before, "a release came before the writeback's last beat was taken");
    hrsp_mode = READY_ON;
    settle("drain release");
    check(model.n_release > releases_before, "no release after the drained writeback");
    finish_run();
  endtask

  // set bits seen in each slot by the chained lock checks
  bit [8:0] chain_set_high [SLICES][SLOTS];
  bit [8:0] chain_set_low [SLICES][SLOTS];

  // locks and drains run
  task automatic test_locks_drains();
    line_t lines [$];
    snoop_rec s;
    snoop_rec waiting [$];
    int pulls;
    int drains;
    start_up();

    // a waiting snoop does not stop local requests
    begin
      int way_a, way_b;
      line_t a = place(3, way_a);
      line_t b;
      line_t c = fresh_line(3, 1, 141);
      int issued;
      b = make_line(3, bank_of(a), row_of(a), 30'h2100_0000 + 30'(tag_counter));
      way_b = (way_a + 1) % WAYS;
      make_line_state(b, way_b, ST_S, 0);
      make_line_state(a, way_a, ST_E, 1);
      dev.hold_all = 1;
      post(dev.writeback(a));
      settle_held();
      snoop_async(SNP_INV, b);
      snoop_async(SNP_DATA, c);
      for (int i = 0; i < 24; i++) begin
        int way;
        line_t other = place(3, way);
        post_async(dev.fill(other, way, 0));
      end
      issued = lreq_issued;
      for (int n = 0; n < 400 && lreq_done < issued; n++)
        @(negedge core_clk);
      check(lreq_done == issued, "a snoop waiting on a locked set stopped local requests");
      collect(s);
      waiting.push_back(s);
      collect(s);
      waiting.push_back(s);
      core_cycles(200);
      check(!waiting[0].answered && !waiting[1].answered, "snoops answered while their slice's head waited on a locked set");
      dev.hold_all = 0;
      dev.release_all(longint'(core_edge.size()));
      settle("lock release");
      expect_answer(waiting[0], KIND_RSP, RSP_I, INVALIDATE, "SnpInv on S after the set's lock cleared");
      expect_answer(waiting[1], KIND_RSP, RSP_I, -1, "snoop behind a waiting snoop");
    end

    // a waiting local request does not stop snoops
    begin
      int way_g;
      line_t g = place(4, way_g);
      line_t h;
      make_line_state(g, way_g, ST_E, 1);
      dev.hold_all = 1;
      post(dev.writeback(g));
      settle_held();
      h = make_line(4, bank_of(g), row_of(g), 30'h2200_0000 + 30'(tag_counter));
      post_async(dev.fill(h, (way_g + 1) % WAYS, 1));
      waiting.delete();
      for (int i = 0; i < 6; i++) begin
        snoop(SNP_DATA, fresh_line(4, 1 - bank_of(g), 142 + i), s);
        waiting.push_back(s);
      end
      core_cycles(200);
      foreach (waiting[i])
        check(waiting[i].answered, "a local request waiting on a locked set stopped snoops");
      dev.hold_all = 0;
      dev.release_all(longint'(core_edge.size()));
      wait_posted();
      settle("second lock release");
    end

    // a slice whose snoop head and local head wait on a locked set fills both queues.
    // Both queues have REQ_DEPTH entries (8 to 20), so the bench sees the same count
    // of each taken, give or take the registers in front of the slice.
    begin
      int way_b;
      line_t b = place(6, way_b);
      int credits_start;
      int issued;
      int taken_snoops;
      int taken_locals;
      make_line_state(b, way_b, ST_E, 1);
      settle("queue depth setup");
      dev.hold_all = 1;
      post(dev.writeback(b));
      settle_held();
      credits_start = host_credits;
      snoop_async(SNP_DATA, make_line(6, bank_of(b), row_of(b), 30'h2D00_0000 + 30'(tag_counter)));
      for (int i = 0; i < 40; i++)
        snoop_async(SNP_DATA, fresh_line(6, i % 2, 20 + i / 2));
      core_cycles(400);
      taken_snoops = host_credits - (credits_start - 41);

      // the crossbar holds snoops for a slice whose local path is full, so locals come second
      issued = lreq_done;
      for (int i = 0; i < 40; i++)
        post_async(dev.raw(UPGRADE, (way_b + 1) % WAYS, make_line(6, bank_of(b), row_of(b), 30'h2E00_0000 + 30'(i))));
      core_cycles(400);
      taken_locals = lreq_done - issued;
      $display("queue depth: a blocked slice took %0d snoops and %0d local requests", taken_snoops, taken_locals);
      check(taken_snoops >= 8 && taken_snoops <= 24, $sformatf("a blocked slice took %0d snoops, outside a queue of 8 to 20 entries and its registers", taken_snoops));
      check(taken_locals >= 8 && taken_locals <= 24, $sformatf("a blocked slice took %0d local requests, outside a queue of 8 to 20 entries and its registers", taken_locals));
      check(taken_snoops - taken_locals <= 3 && taken_locals - taken_snoops <= 3, $sformatf("a blocked slice took %0d snoops but %0d local requests", taken_snoops, taken_locals));
      dev.hold_all = 0;
      dev.release_all(longint'(core_edge.size()));
      wait_posted();
      settle("queue depth release");
      host_done.delete();
    end

    // every slot locks its set while in FILL, in every slice, for a snoop that arrives
    // at an empty queue and for one that becomes head behind another
    for (int k = 0; k < SLICES; k++) begin
      slot_locks(k, 0);
      slot_locks(k, 1);
    end

    // the same with every snoop queued behind a head that waited, on sets and their complements
    for (int k = 0; k < SLICES; k++) begin
      int covered = 0;
      chained_locks(k, 0);
      chained_locks(k, 1);
      for (int n = 0; n < SLOTS; n++)
        covered += $countones(chain_set_high[k][n] & chain_set_low[k][n]);
      $display("chained locks: slice %0d held both values of %0d of %0d slot set bits", k, covered, SLOTS * 9);
    end

    // slot exhaustion with answers held, then drains at FREE_MIN 4
    begin
      line_t exhaust [$];
      int way;
      for (int i = 0; i < 36; i++) begin
        line_t line = place(2, way);
        make_line_state(line, way, ST_E, 1);
        exhaust.push_back(line);
      end
      settle("exhaust setup");
      pulls = model.n_pull;
      drains = model.n_wb;
      dev.hold_all = 1;
      foreach (exhaust[i])
        post_async(dev.writeback(exhaust[i]));
      wait_posted();
      core_cycles(300);
      check(model.n_pull - pulls == SLOTS, $sformatf("%0d pulls with every answer held, where slice 2 has %0d slots", model.n_pull - pulls, SLOTS));
      for (int n = 0; n < 80 && dev.pending() > 0; n++) begin
        dev.release_all(longint'(core_edge.size()));
        core_cycles(40);
      end
      dev.hold_all = 0;
      dev.release_all(longint'(core_edge.size()));
      wait_idle("slot exhaustion");
      check(model.n_pull - pulls == 36, $sformatf("%0d of 36 Writebacks pulled", model.n_pull - pulls));
      check(model.n_wb - drains == 8 && model.parked_count(2) == SLOTS - 4, $sformatf("slot exhaustion: %0d drained and %0d parked, where FREE_MIN 4 leaves 8 drained and 28 parked", model.n_wb - drains, model.parked_count(2)));
      $display("slot exhaustion: 36 lines written back to slice 2, %0d drained, %0d left parked at FREE_MIN 4", model.n_wb - drains, model.parked_count(2));
    end

    // a device snoop waits while every slot is in FILL
    begin
      line_t exhaust [$];
      line_t shared_line;
      int way;
      int invalidates;
      for (int i = 0; i < SLOTS; i++) begin
        line_t line = place(5, way);
        make_line_state(line, way, ST_E, 1);
        exhaust.push_back(line);
      end
      shared_line = place(5, way);
      make_line_state(shared_line, way, ST_S, 0);
      settle("device snoop slot setup");
      dev.hold_all = 1;
      foreach (exhaust[i])
        post_async(dev.writeback(exhaust[i]));
      wait_posted();
      core_cycles(100);
      invalidates = model.n_dsnp;
      snoop(SNP_INV, shared_line, s);
      core_cycles(200);
      check(model.n_dsnp == invalidates, "a device snoop was sent with every slot of its slice in FILL");
      dev.hold_all = 0;
      dev.release_all(longint'(core_edge.size()));
      wait_idle("device snoop waiting for a slot");
      expect_answer(s, KIND_RSP, RSP_I, INVALIDATE, "SnpInv that waited for a free slot");
    end

    // the threshold itself, at FREE_MIN 4, then raised to 12, then 0 acting as 1
    threshold_drain(6, "FREE_MIN 4");
    set_free_min(12);
    threshold_drain(6, "FREE_MIN 12");
    set_free_min(0);
    threshold_drain(6, "FREE_MIN 0");

    // back-to-back Writebacks on alternate banks take different slots
    begin
      line_t pair [$];
      for (int i = 0; i < 8; i++) begin
        int way;
        line_t line = fresh_line(1, i % 2, 160 + i / 2);
        way = dev.free_way(line);
        make_line_state(line, way, ST_E, 1);
        pair.push_back(line);
      end
      settle("alternate bank setup");
      foreach (pair[i])
        post_async(dev.writeback(pair[i]));
      wait_idle("back-to-back Writebacks");
    end

    // a forward, idle cycles, then Writebacks that reuse the freed slot
    set_free_min(1);
    fill_to_threshold(7);
    begin
      line_t victim;
      check(model.random_parked(victim), "no parked line in slice 7");
      snoop(SNP_DATA, victim, s);
    end
    settle("single forward");
    expect_answer(s, KIND_FWD, RSP_IFWD, -1, "forward of a parked line");
    core_cycles(300);
    begin
      line_t reuse [$];
      park_lines(7, 2, reuse);
      foreach (reuse[i]) begin
        snoop(SNP_INV, reuse[i], s);
        settle("reused slot forward");
        expect_answer(s, KIND_FWD, RSP_IFWD, -1, "forward from a reused slot");
      end
    end
    set_free_min(4);
    wait_idle("FREE_MIN back to 4");

    // every slot PARKED: at FREE_MIN 1 the drain that the 32nd Writeback makes due waits
    // for a response credit, which a stalled hrsp holds back, so the 32nd line parks first
    begin
      line_t last_line;
      int way;
      int drains;
      set_free_min(1);
      fill_to_threshold(3);
      hrsp_mode = READY_OFF;
      for (int i = 0; i < 90; i++)
        snoop_async(SNP_DATA, fresh_line(3, i % 2, 20 + i / 2));
      while (host_queue.size() > 0)
        @(negedge link_clk);
      core_cycles(400);
      drains = model.n_wb_slice[3];
      last_line = place(3, way);
      park(last_line, way);
      core_cycles(300);
      check(model.parked_count(3) == SLOTS, $sformatf("slice 3 holds %0d parked lines with hrsp stalled, not 32", model.parked_count(3)));
      hrsp_mode = READY_ON;
      wait_idle("32 lines parked");
      check(model.n_wb_slice[3] - drains == 1, $sformatf("slice 3 drained %0d lines from 32 parked at FREE_MIN 1, not one", model.n_wb_slice[3] - drains));
      host_done.delete();
    end
    set_free_min(4);

    // drain order after lines left the middle of each slice's parked order
    set_free_min(32);
    set_free_min(4);
    for (int k = 0; k < SLICES; k++)
      park_with_gaps(k);
    set_free_min(32);
    check(model.parked_total() == 0, $sformatf("%0d lines left parked at FREE_MIN 32", model.parked_total()));
    set_free_min(4);
    finish_run();
  endtask

  // one snoop at a time to each of 32 lines in FILL, whose pulls are answered one by one
  task automatic slot_locks(int slice, bit behind);
    line_t lines [$];
    snoop_rec s;
    for (int i = 0; i < SLOTS; i++) begin
      int way;
      line_t line = place(slice, way);
      make_line_state(line, way, ST_E, 1);
      lines.push_back(line);
    end
    settle("slot lock setup");
    dev.hold_all = 1;
    foreach (lines[i])
      post_async(dev.writeback(lines[i]));
    wait_posted();
    settle_held();
    check(model.n_pull > 0 && dev.pending() == SLOTS, $sformatf("slot locks: %0d pulls held in slice %0d, not 32", dev.pending(), slice));
    foreach (lines[i]) begin
      if (behind)
        snoop_untracked(SNP_INV, fresh_line(slice, i % 2, 40 + i));
      snoop(SNP_DATA, lines[i], s);
      core_cycles(40);
      check(!s.answered, $sformatf("slice %0d answered a snoop to line %h while its Writeback was in FILL", slice, lines[i]));
      dev.release_line(lines[i], longint'(core_edge.size()));
      for (int n = 0; n < 400 && !s.answered; n++)
        @(negedge core_clk);
      check(s.answered, $sformatf("slice %0d: snoop to line %h not answered after its pull's answer", slice, lines[i]));
    end
    dev.hold_all = 0;
    wait_idle("slot locks");
    host_done.delete();
  endtask

  // 32 writebacks held in FILL, then two snoops per slot in slot order
  // one snoop goes to another line of the slot's set and one to the slot's own line. only the
  // first pair meets an empty queue, so every later pair reaches the head from the queue while
  // its set is locked
  task automatic chained_locks(int slice, bit complement);
    line_t lines [$];
    line_t by_slot [SLOTS];
    bit [SLOTS-1:0] mapped = '0;
    snoop_rec other [SLOTS];
    snoop_rec own [SLOTS];
    for (int i = 0; i < SLOTS; i++) begin
      bit [8:0] set = 9'(i * 83 + 19);
      line_t line;
      int way;
      if (complement)
        set = ~set;
      line = fresh_line(slice, int'(set[0]), int'(set[8:1]));
      way = dev.free_way(line);
      if (way < 0) begin
        fail($sformatf("chained locks: slice %0d set %h has no free way", slice, set));
        continue;
      end
      make_line_state(line, way, ST_E, 1);
      lines.push_back(line);
    end
    settle("chained lock setup");
    dev.hold_all = 1;
    foreach (lines[i])
      post_async(dev.writeback(lines[i]));
    wait_posted();
    settle_held();

    // slot numbers as the pulls named them
    foreach (model.slots[slice][i])
      if (model.slots[slice][i].phase == PH_FILL && model.slots[slice][i].num >= 0) begin
        int n = model.slots[slice][i].num;
        by_slot[n] = model.slots[slice][i].line;
        mapped[n] = 1;
      end
    check(mapped == '1, $sformatf("chained locks: slice %0d holds slots %h in FILL, not all 32", slice, mapped));
    for (int n = 0; n < SLOTS; n++)
      if (mapped[n]) begin
        chain_set_high[slice][n] |= by_slot[n][11:3];
        chain_set_low[slice][n] |= ~by_slot[n][11:3];
      end

    host_done.delete();
    for (int n = 0; n < SLOTS; n++)
      if (mapped[n]) begin
        snoop_async(n % 2, fresh_line(slice, bank_of(by_slot[n]), row_of(by_slot[n])));
        snoop_async((n + 1) % 2, by_slot[n]);
      end
    for (int n = 0; n < SLOTS; n++)
      if (mapped[n]) begin
        collect(other[n]);
        collect(own[n]);
      end

    for (int n = 0; n < SLOTS; n++) begin
      if (!mapped[n])
        continue;
      core_cycles(40);
      check(!other[n].answered, $sformatf("slice %0d answered a snoop to line %h while slot %0d held its set in FILL", slice, other[n].line, n));
      check(!own[n].answered, $sformatf("slice %0d answered a snoop to line %h while its Writeback was in FILL in slot %0d", slice, own[n].line, n));
      dev.release_line(by_slot[n], longint'(core_edge.size()));
      for (int wait_cycles = 0; wait_cycles < 400 && !(other[n].answered && own[n].answered); wait_cycles++)
        @(negedge core_clk);
      check(other[n].answered && own[n].answered, $sformatf("slice %0d: snoops to the set of slot %0d not answered after its pull's answer", slice, n));
      expect_answer(other[n], KIND_RSP, RSP_I, -1, $sformatf("snoop to another line of the set of slot %0d", n));
    end
    dev.hold_all = 0;
    wait_idle("chained locks");
    host_done.delete();
  endtask

  // 24 lines parked, 8 taken from the middle by forwards, 4 more parked into the freed slots
  task automatic park_with_gaps(int slice);
    line_t lines [$];
    snoop_rec s;
    int picks [8] = '{1, 5, 9, 11, 12, 13, 17, 22};
    park_lines(slice, 24, lines);
    foreach (picks[i])
      snoop(SNP_DATA, lines[picks[i]], s);
    settle("forwards from the middle");
    host_done.delete();
    park_lines(slice, 4, lines);
  endtask

  // crossings run
  task automatic test_crossings();
    snoop_rec s;
    start_up();
    dev.delay_min = 2;
    dev.delay_max = 6;

    // snoop and an earlier local request to one line, at several gaps
    for (int gap = 0; gap < 6; gap++) begin
      int way;
      line_t a = place(gap % SLICES, way);
      post(dev.fill(a, way, 1));
      link_cycles(gap);
      snoop(SNP_INV, a, s);
      settle("FillE then SnpInv");
      expect_answer(s, KIND_RSP, RSP_I, INVALIDATE, $sformatf("SnpInv %0d cycles after FillE", gap));

      a = place((gap + 1) % SLICES, way);
      make_line_state(a, way, ST_S, 0);
      post(dev.upgrade(a));
      link_cycles(gap);
      snoop(SNP_DATA, a, s);
      settle("Upgrade then SnpData");
      expect_answer(s, KIND_RSP, RSP_S, DOWNGRADE, $sformatf("SnpData %0d cycles after Upgrade", gap));

      a = place((gap + 2) % SLICES, way);
      make_line_state(a, way, ST_E, 0);
      post(dev.evict(a));
      link_cycles(gap);
      snoop(SNP_INV, a, s);
      settle("Evict then SnpInv");
      expect_answer(s, KIND_RSP, RSP_I, -1, $sformatf("SnpInv %0d cycles after Evict", gap));

      a = place((gap + 3) % SLICES, way);
      make_line_state(a, way, ST_E, 1);
      post(dev.writeback(a));
      link_cycles(gap);
      snoop(SNP_DATA, a, s);
      settle("Writeback then SnpData");
      expect_answer(s, KIND_FWD, RSP_IFWD, -1, $sformatf("SnpData %0d cycles after Writeback", gap));
    end

    // the earlier Fill held behind a locked set, at every queue position through the
    // slice queue and the crossbar's local path
    for (int ahead = 1; ahead <= 26; ahead++) begin
      int way_b;
      line_t b = place(6, way_b);
      line_t a = make_line(6, bank_of(b), row_of(b), 30'h2300_0000 + 30'(tag_counter));
      int ticket;
      make_line_state(b, way_b, ST_E, 1);
      dev.hold_all = 1;
      post(dev.writeback(b));
      settle_held();
      for (int i = 0; i < ahead; i++)
        post_async(dev.raw(UPGRADE, (way_b + 1) % WAYS, make_line(6, bank_of(b), row_of(b), 30'h2400_0000 + 30'(i))));
      post_async(dev.fill(a, (way_b + 2) % WAYS, 1));
      ticket = lreq_issued;
      fork
        begin
          while (lreq_done < ticket)
            @(negedge core_clk);
          snoop(SNP_INV, a, s);
        end
        begin
          core_cycles(400);
          dev.hold_all = 0;
          dev.release_all(longint'(core_edge.size()));
        end
      join
      settle("Fill behind a locked Writeback");
      expect_answer(s, KIND_RSP, RSP_I, INVALIDATE, $sformatf("SnpInv after a FillE queued behind %0d requests to a locked set", ahead));
    end

    // a snoop's hold is decided when it reaches the head: a stream of later Evicts and
    // FillS of its line, taken while it waits on a locked set, does not hold it. Their
    // order against the snoop is free, so RspS and RspI are both right.
    for (int k = 0; k < SLICES; k++) begin
      int way_b;
      line_t b = place(k, way_b);
      line_t a = make_line(k, bank_of(b), row_of(b), 30'h2F00_0000 + 30'(tag_counter));
      int way_a = (way_b + 1) % WAYS;
      int stream_end;
      int first, last;
      make_line_state(a, way_a, ST_S, 0);
      make_line_state(b, way_b, ST_E, 1);
      dev.hold_all = 1;
      post(dev.writeback(b));
      settle_held();
      snoop(SNP_DATA, a, s);
      model.order_free(s);
      core_cycles(60);
      lreq_accept_index.delete();
      lreq_record = 1;
      for (int i = 0; i < 160; i++)
        post_async((i % 2 == 0) ? dev.evict(a) : dev.fill(a, way_a, 0));
      core_cycles(60);
      check(!s.answered, "a snoop passed a set locked by a Writeback in FILL");
      dev.hold_all = 0;
      dev.release_all(longint'(core_edge.size()));
      wait_posted();
      lreq_record = 0;
      stream_end = lreq_accept_index[lreq_accept_index.size() - 1];
      settle("later requests behind a waiting snoop");
      check(s.answered && (s.got_code == RSP_S || s.got_code == RSP_I) && s.got_kind == KIND_RSP && s.dsnp_op < 0,
            $sformatf("slice %0d: SnpData on S with later Evicts and FillS got kind %0d code %0d", k, s.got_kind, s.got_code));
      publish_window(rise_of(s), first, last);
      check(first >= 0 && first < stream_end, $sformatf("slice %0d: a stream of later local requests held a snoop until the stream ended", k));
      host_done.delete();
    end

    // snoop and a later local request: Upgrade posted while a downgrade is outstanding
    begin
      int way;
      line_t a = place(1, way);
      make_line_state(a, way, ST_E, 0);
      dev.hold_all = 1;
      snoop(SNP_DATA, a, s);
      settle_held();
      post(dev.raw(UPGRADE, way, a));
      core_cycles(50);
      dev.hold_all = 0;
      dev.release_all(longint'(core_edge.size()));
      settle("Upgrade behind a downgrade");
      expect_answer(s, KIND_RSP, RSP_S, DOWNGRADE, "SnpData on E with an Upgrade posted behind it");
      void'(dev.fill(a, way, 1));
      snoop(SNP_INV, a, s);
      settle("probe");
      expect_answer(s, KIND_RSP, RSP_I, INVALIDATE, "line after the later Upgrade found S");
    end

    // Evict posted while SnpInv is outstanding
    begin
      int way;
      line_t a = place(2, way);
      make_line_state(a, way, ST_S, 0);
      dev.hold_all = 1;
      snoop(SNP_INV, a, s);
      settle_held();
      post(dev.evict(a));
      dev.hold_all = 0;
      dev.release_all(longint'(core_edge.size()));
      settle("Evict crossing SnpInv");
      expect_answer(s, KIND_RSP, RSP_I, INVALIDATE, "SnpInv crossed by an Evict");
    end

    // Writeback posted while SnpData is outstanding, then SnpInv
    for (int op = 0; op < 2; op++) begin
      int way;
      line_t a = place(3 + op, way);
      line_t b;
      make_line_state(a, way, ST_E, 1);
      dev.hold_all = 1;
      snoop(op, a, s);
      settle_held();
      post(dev.writeback(a));
      dev.hold_all = 0;
      dev.release_all(longint'(core_edge.size()));
      settle("Writeback crossing a snoop");
      if (op == SNP_DATA)
        expect_answer(s, KIND_FWD, RSP_SFWD, DOWNGRADE, "SnpData crossed by a Writeback");
      else
        expect_answer(s, KIND_FWD, RSP_IFWD, INVALIDATE, "SnpInv crossed by a Writeback");
      b = make_line(3 + op, bank_of(a), row_of(a), 30'h2500_0000 + 30'(tag_counter));
      post(dev.fill(b, way, 1));
      snoop(SNP_INV, b, s);
      settle("FillE into the crossed way");
      expect_answer(s, KIND_RSP, RSP_I, INVALIDATE, "FillE into the way a crossed Writeback left");
    end

    // Fill and Upgrade posted for an outstanding line
    begin
      int way;
      line_t a = place(5, way);
      int other = (way + 1) % WAYS;
      make_line_state(a, way, ST_E, 0);
      dev.hold_all = 1;
      snoop(SNP_INV, a, s);
      settle_held();
      post(dev.raw(FILL_E, other, a));
      dev.hold_all = 0;
      dev.release_all(longint'(core_edge.size()));
      settle("Fill for an outstanding line");
      expect_answer(s, KIND_RSP, RSP_I, INVALIDATE, "SnpInv crossed by a FillE of its line");
      void'(dev.fill(a, other, 1));
      snoop(SNP_DATA, a, s);
      settle("probe");
      expect_answer(s, KIND_RSP, RSP_S, DOWNGRADE, "FillE that waited on the set's lock");

      a = place(5, way);
      make_line_state(a, way, ST_S, 0);
      dev.hold_all = 1;
      snoop(SNP_INV, a, s);
      settle_held();
      post(dev.upgrade(a));
      dev.hold_all = 0;
      dev.release_all(longint'(core_edge.size()));
      settle("Upgrade for an outstanding line");
      expect_answer(s, KIND_RSP, RSP_I, INVALIDATE, "SnpInv crossed by an Upgrade");
    end

    // two Writebacks in one slice at every small distance
    for (int gap = 0; gap < 5; gap++) begin
      int way_a, way_b;
      line_t a = place(0, way_a);
      line_t b = place(0, way_b);
      make_line_state(a, way_a, ST_E, 1);
      make_line_state(b, way_b, ST_E, 1);
      post_async(dev.writeback(a));
      core_cycles(gap);
      post_async(dev.writeback(b));
      wait_posted();
      settle("two Writebacks");
    end

    // two requests to one bank in adjacent cycles
    begin
      int way;
      line_t a = place(7, way);
      line_t b = make_line(7, bank_of(a), row_of(a), 30'h2600_0000 + 30'(tag_counter));
      line_t c = place(7, way);
      post_async(dev.fill(a, way, 0));
      post_async(dev.upgrade(a));
      wait_posted();
      snoop(SNP_DATA, a, s);
      settle("adjacent FillS and Upgrade");
      expect_answer(s, KIND_RSP, RSP_S, DOWNGRADE, "FillS then Upgrade in adjacent cycles");
      post_async(dev.evict(a));
      post_async(dev.fill(b, dev.free_way(b), 1));
      wait_posted();
      snoop(SNP_INV, b, s);
      settle("adjacent Evict and FillE");
      expect_answer(s, KIND_RSP, RSP_I, INVALIDATE, "Evict then FillE in adjacent cycles");
      snoop(SNP_INV, a, s);
      settle("probe");
      expect_answer(s, KIND_RSP, RSP_I, -1, "line evicted in an adjacent cycle");
      if (c == a)
        fail("directed line reused");
    end

    // messages of one slice stay in order: a burst of mixed snoops to slice 3
    begin
      line_t lines [$];
      park_lines(3, 6, lines);
      hrsp_mode = READY_RANDOM;
      for (int i = 0; i < 40; i++) begin
        if (i % 6 == 0 && lines.size() > 0)
          snoop_async(SNP_DATA, lines.pop_front());
        else
          snoop_async(i % 2, fresh_line(3, i % 2, 170 + i % 20));
      end
      settle("ordered burst");
      hrsp_mode = READY_ON;
      host_done.delete();
    end

    // the snoop hold cases after a fresh start, with the device's own delays
    dev.delay_min = 2;
    dev.delay_max = 8;
    snoop_hold_cases();
    finish_run();
  endtask

  // device snoops run
  task automatic test_device_snoops();
    snoop_rec s;
    start_up();
    dev.delay_min = 1;
    dev.delay_max = 20;
    dev.interleave = 1;
    dev.gap_pct = 20;

    // answers taken while no response credit is free: each completion waits with its
    // own answer kind, data and clean in turn. Eight slots stay free so that the misses
    // behind the invalidates can issue and fill the response path.
    for (int k = 0; k < SLICES; k++) begin
      line_t lines [$];
      for (int i = 0; i < SLOTS - 8; i++) begin
        int way;
        line_t line = place(k, way);
        make_line_state(line, way, ST_E, i % 2 == 0);
        lines.push_back(line);
      end
      settle("pending answers setup");
      host_done.delete();
      dev.hold_all = 1;
      dev.interleave = 0;
      dev.gap_pct = 0;
      hrsp_mode = READY_OFF;
      foreach (lines[i])
        snoop_async(SNP_INV, lines[i]);
      for (int i = 0; i < 80; i++)
        snoop_async(SNP_DATA, fresh_line(k, i % 2, 30 + i / 2));
      core_cycles(500);
      check(dev.pending() == SLOTS - 8, $sformatf("slice %0d: %0d invalidates held, not 24", k, dev.pending()));
      dev.hold_all = 0;
      dev.release_all(longint'(core_edge.size()));
      core_cycles(200);
      hrsp_mode = READY_ON;
      settle("pending answers");
      for (int i = 0; i < SLOTS - 8; i++) begin
        snoop_rec r;
        collect(r);
        if (i % 2 == 0)
          expect_answer(r, KIND_FWD, RSP_IFWD, INVALIDATE, $sformatf("slice %0d: data answer taken with no response credit", k));
        else
          expect_answer(r, KIND_RSP, RSP_I, INVALIDATE, $sformatf("slice %0d: clean answer taken with no response credit", k));
      end
      host_done.delete();
    end
    dev.interleave = 1;
    dev.gap_pct = 20;

    // every row of the snoop outcome table, in every slice
    for (int k = 0; k < SLICES; k++) begin
      snoop_rec got [$];
      int kinds [$];
      line_t parked [$];
      park_lines(k, 2, parked);
      for (int c = 0; c < 10; c++) begin
        int way;
        line_t a = place(k, way);
        case (c)
          0, 1: make_line_state(a, way, ST_S, 0);
          2, 3: make_line_state(a, way, ST_E, 0);
          4, 5: make_line_state(a, way, ST_E, 1);
          6, 7: ;
          default: a = parked[c - 8];
        endcase
        snoop_async(c % 2, a);
      end
      settle("outcome table");
      for (int c = 0; c < 10; c++) begin
        collect(s);
        case (c)
          0: expect_answer(s, KIND_RSP, RSP_S, -1, "SnpData on S");
          1: expect_answer(s, KIND_RSP, RSP_I, INVALIDATE, "SnpInv on S");
          2: expect_answer(s, KIND_RSP, RSP_S, DOWNGRADE, "SnpData on clean E");
          3: expect_answer(s, KIND_RSP, RSP_I, INVALIDATE, "SnpInv on clean E");
          4: expect_answer(s, KIND_FWD, RSP_SFWD, DOWNGRADE, "SnpData on dirty E");
          5: expect_answer(s, KIND_FWD, RSP_IFWD, INVALIDATE, "SnpInv on dirty E");
          6: expect_answer(s, KIND_RSP, RSP_I, -1, "SnpData on I");
          7: expect_answer(s, KIND_RSP, RSP_I, -1, "SnpInv on I");
          default: expect_answer(s, KIND_FWD, RSP_IFWD, -1, "snoop on a parked line");
        endcase
      end
    end

    // a dirty device snoop with its own set locked, and a snoop queued on that set
    begin
      int way;
      line_t a = place(2, way);
      line_t b = make_line(2, bank_of(a), row_of(a), 30'h2700_0000 + 30'(tag_counter));
      snoop_rec second;
      make_line_state(a, way, ST_E, 1);
      make_line_state(b, (way + 1) % WAYS, ST_S, 0);
      dev.hold_all = 1;
      snoop(SNP_DATA, a, s);
      snoop(SNP_DATA, b, second);
      settle_held();
      core_cycles(100);
      check(!second.answered, "a snoop passed a set locked by a device snoop");
      dev.hold_all = 0;
      dev.release_all(longint'(core_edge.size()));
      settle("dirty device snoop");
      expect_answer(s, KIND_FWD, RSP_SFWD, DOWNGRADE, "dirty device snoop end to end");
      expect_answer(second, KIND_RSP, RSP_S, -1, "snoop behind a device snoop on its set");
    end

    // a pull answered clean frees its slot, sends nothing to the host and no release
    begin
      int way;
      int releases_before = model.n_release;
      longint beats_before = beats_taken;
      line_t a = place(6, way);
      make_line_state(a, way, ST_E, 1);
      dev.clean_pull_pct = 100;
      post(dev.writeback(a));
      settle("clean pull");
      dev.clean_pull_pct = 0;
      check(beats_taken == beats_before, "a pull answered clean sent a message to the host");
      check(model.n_release == releases_before, "a pull answered clean was released");
      snoop(SNP_DATA, a, s);
      settle("after a clean pull");
      expect_answer(s, KIND_RSP, RSP_I, -1, "snoop after a pull answered clean");
    end

    // many answers outstanding, interleaved and paced, with forwards reading the buffer
    begin
      line_t parked [$];
      line_t held [$];
      longint stalls = lwb_stalled;
      for (int k = 0; k < SLICES; k++)
        park_lines(k, 4, parked);
      for (int i = 0; i < 24; i++) begin
        int way;
        line_t a = place(i % SLICES, way);
        make_line_state(a, way, ST_E, i % 3 != 0);
        held.push_back(a);
      end
      dev.hold_all = 1;
      foreach (held[i])
        snoop_async(i % 2, held[i]);
      settle_held();
      dev.hold_all = 0;
      dev.gap_pct = 0;
      dev.release_all(longint'(core_edge.size()));
      foreach (parked[i])
        snoop_async(SNP_DATA, parked[i]);
      settle("interleaved answers");
      host_done.delete();
      $display("lwb held off for %0d cycles while the buffer was read", lwb_stalled - stalls);
    end

    // releases are never answered and the slice carries on
    begin
      line_t lines [$];
      int way;
      park_lines(1, 3, lines);
      foreach (lines[i]) begin
        snoop(SNP_INV, lines[i], s);
        settle("forward and release");
      end
      core_cycles(200);
      lines.delete();
      park_lines(1, 3, lines);
      foreach (lines[i]) begin
        snoop(SNP_DATA, lines[i], s);
        settle("slot reused after an unanswered release");
        expect_answer(s, KIND_FWD, RSP_IFWD, -1, "forward after unanswered releases");
      end
    end
    finish_run();
  endtask

  // APB run
  task automatic test_apb();
    bit [31:0] value;
    bit error;
    int waits;
    realtime released;
    realtime done_at;
    start_up();

    // identification and reset values
    expect_reg(REG_ID, ID_VALUE, "ID");
    expect_reg(REG_CTRL, 32'h0, "CTRL reset value");
    expect_reg(REG_FREE_MIN, 32'h4, "FREE_MIN reset value");
    expect_reg(REG_AGE_MAX, 32'h10, "AGE_MAX reset value");
    expect_reg(REG_DROP_COUNT, 32'h0, "DROP_COUNT reset value");
    expect_reg(REG_STATUS, 32'h1, "STATUS after the bank clear");
    expect_reg(REG_RSVD_COUNT, 32'h0, "RSVD_COUNT reset value");

    // field widths
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    expect_reg(REG_CTRL, 32'h1, "CTRL unused bits");
    reg_write(REG_FREE_MIN, 32'hFFFF_FFFF);
    expect_reg(REG_FREE_MIN, 32'h3F, "FREE_MIN unused bits");
    reg_write(REG_AGE_MAX, 32'hFFFF_FFFF);
    expect_reg(REG_AGE_MAX, 32'hFF, "AGE_MAX unused bits");
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_FREE_MIN, 32'h4);
    reg_write(REG_AGE_MAX, 32'h10);
    expect_reg(REG_FREE_MIN, 32'h4, "FREE_MIN written back");
    expect_reg(REG_AGE_MAX, 32'h10, "AGE_MAX written back");

    // read-only registers ignore writes; whether such a write sets pslverr is not stated, so it is not judged
    apb_access(1, REG_ID, 32'h0, value, error, waits);
    apb_access(1, REG_DROP_COUNT, 32'h1234, value, error, waits);
    apb_access(1, REG_STATUS, 32'h0, value, error, waits);
    apb_access(1, REG_RSVD_COUNT, 32'h55, value, error, waits);
    expect_reg(REG_ID, ID_VALUE, "ID after a write");
    expect_reg(REG_RSVD_COUNT, 32'h0, "RSVD_COUNT after a write");
    expect_reg(REG_DROP_COUNT, 32'h0, "DROP_COUNT after a write");
    expect_reg(REG_STATUS, 32'h1, "STATUS after a write");

    // addresses not listed
    for (int i = 0; i < 7; i++) begin
      bit [11:0] unknown [7] = '{12'h01C, 12'h020, 12'h024, 12'h100, 12'h800, 12'hFFC, 12'h002};
      bit [11:0] addr = unknown[i];
      apb_access(0, addr, '0, value, error, waits);
      check(error && value == 0, $sformatf("read of unknown address %h: pslverr %b prdata %h", addr, error, value));
      apb_access(1, addr, 32'hFFFF_FFFF, value, error, waits);
      check(error, $sformatf("write of unknown address %h: no pslverr", addr));
    end
    expect_reg(REG_CTRL, 32'h0, "CTRL after writes to unknown addresses");

    // dropped requests counted
    for (int op = 5; op < 8; op++)
      post(dev.raw(op, op % WAYS, fresh_line(op, 0, 150)));
    post(dev.raw(UPGRADE, 1, fresh_line(1, 1, 151)));
    post(dev.raw(EVICT, 2, fresh_line(2, 0, 152)));
    begin
      int way;
      line_t a = place(3, way);
      make_line_state(a, way, ST_S, 0);
      post(dev.raw(FILL_E, way, fresh_line(3, bank_of(a), row_of(a))));
      post(dev.raw(WRITEBACK, way, fresh_line(3, bank_of(a), row_of(a))));
    end
    settle("drops");
    check(model.drops == 7, $sformatf("model counts %0d drops, the bench posted 7", model.drops));
    check_counters("dropped requests");

    // snoops with reserved bits set are answered by opcode and address, and counted
    begin
      bit [40:0] patterns [8] = '{41'h1, 41'h1 << 40, {41{1'b1}}, 41'h155_5555_5555, 41'h0, 41'h0AA_AAAA_AAAA, 41'h800, 41'h0};
      line_t lines [8];
      line_t parked [$];
      snoop_rec got [8];
      bit [31:0] rsvd_before;
      int sent = 0;
      reg_read(REG_RSVD_COUNT, rsvd_before);
      check(longint'(rsvd_before) == model.rsvd_sure, $sformatf("RSVD_COUNT %0d before the reserved-bit snoops, the bench sent %0d", rsvd_before, model.rsvd_sure));
      park_lines(4, 1, parked);
      for (int i = 0; i < 8; i++) begin
        int way;
        lines[i] = place(i, way);
        case (i % 4)
          0: ;
          1: make_line_state(lines[i], way, ST_S, 0);
          2: make_line_state(lines[i], way, ST_E, i >= 4);
          default: ;
        endcase
      end
      lines[4] = parked[0];
      settle("reserved setup");
      host_done.delete();
      for (int i = 0; i < 8; i++) begin
        snoop_reserved(i % 2, lines[i], patterns[i]);
        sent += patterns[i] != 0;
      end
      settle("reserved snoops");
      for (int i = 0; i < 8; i++)
        collect(got[i]);
      expect_answer(got[0], KIND_RSP, RSP_I, -1, "SnpData on I with reserved bit 55");
      expect_answer(got[1], KIND_RSP, RSP_I, INVALIDATE, "SnpInv on S with reserved bit 95");
      expect_answer(got[2], KIND_RSP, RSP_S, DOWNGRADE, "SnpData on clean E with every reserved bit set");
      expect_answer(got[3], KIND_RSP, RSP_I, -1, "SnpInv on I with reserved bits set");
      expect_answer(got[4], KIND_FWD, RSP_IFWD, -1, "SnpData on a parked line, reserved bits zero");
      expect_answer(got[5], KIND_RSP, RSP_I, INVALIDATE, "SnpInv on S with reserved bits set");
      expect_answer(got[6], KIND_FWD, RSP_SFWD, DOWNGRADE, "SnpData on dirty E with reserved bit 66");
      expect_answer(got[7], KIND_RSP, RSP_I, -1, "SnpInv on I, reserved bits zero");
      expect_reg(REG_RSVD_COUNT, rsvd_before + 32'(sent), "RSVD_COUNT after six snoops with reserved bits set and two without");
    end

    // configuration reaches the slices: FREE_MIN 1 with 31 parked, then 4 drains three lines with no new request
    begin
      int drains_before;
      set_free_min(1);
      fill_to_threshold(0);
      wait_idle("31 parked");
      drains_before = model.n_wb_slice[0];
      set_free_min(4);
      check(model.n_wb_slice[0] - drains_before == 3, $sformatf("FREE_MIN 1 to 4 with 31 parked: %0d drains, not 3", model.n_wb_slice[0] - drains_before));
      check(first_wb_at > 0 && first_wb_at - free_min_written < 16.0 * core_period + 80.0, first_wb_at > 0 ? $sformatf("first drain %0.1f ns after the FREE_MIN write", first_wb_at - free_min_written) : "no drain after FREE_MIN rose above the free slots");
      set_free_min(2);
      check(model.n_wb_slice[0] - drains_before == 3, "lowering FREE_MIN drained a line");
    end

    // GATE_OPEN holds the gates open; traffic runs as before
    reg_write(REG_CTRL, 32'h1);
    set_traffic(HOST_ANY, GEN_MIX);
    core_cycles(1500);
    traffic_off();
    wait_idle("GATE_OPEN traffic");
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_AGE_MAX, 32'h1);
    set_traffic(HOST_ANY, GEN_MIX);
    core_cycles(1500);
    traffic_off();
    wait_idle("AGE_MAX 1 traffic");
    reg_write(REG_AGE_MAX, 32'h0);
    expect_reg(REG_AGE_MAX, 32'h0, "AGE_MAX 0");
    set_traffic(HOST_ANY, GEN_MIX);
    core_cycles(800);
    traffic_off();
    wait_idle("AGE_MAX 0 traffic");
    reg_write(REG_AGE_MAX, 32'h10);
    check_counters("after traffic");

    // an apb register during a core reset completes; a core register stalls
    reg_write(REG_CTRL, 32'h1);
    assert_core();
    core_cycles(4);
    apb_access(0, REG_CTRL, '0, value, error, waits);
    check(value == 32'h1 && !rst_core_n, $sformatf("CTRL read during a core reset: %h, completed %s the reset", value, rst_core_n ? "after" : "within"));
    fork
      begin
        #(120.0 * core_period);
        @(posedge core_clk);
        #0.1;
        release_core();
        released = $realtime;
      end
      begin
        apb_access(0, REG_DROP_COUNT, '0, value, error, waits);
        done_at = $realtime;
      end
    join
    check(done_at > released, "DROP_COUNT read completed while the core domain was in reset");
    check(value == 0, $sformatf("DROP_COUNT %0d after a core reset", value));
    apb_access(0, REG_STATUS, '0, value, error, waits);
    check(value == 32'h0, $sformatf("STATUS %h while the banks clear", value));
    wait_ready("core reset during APB");
    expect_reg(REG_CTRL, 32'h1, "CTRL kept over a core reset");

    // a core register during a link reset stalls
    assert_link(0);
    fork
      begin
        #(100.0 * link_period);
        @(posedge link_clk);
        #0.1;
        release_link();
        released = $realtime;
      end
      begin
        core_cycles(4);
        apb_access(0, REG_STATUS, '0, value, error, waits);
        done_at = $realtime;
      end
    join
    check(done_at > released, "STATUS read completed while the link reset held the core domain");
    wait_ready("link reset during APB");
    expect_reg(REG_CTRL, 32'h1, "CTRL kept over a link reset");

    // an access started during the APB reset waits for its end
    rst_apb_n = 1'b0;
    fork
      begin
        #(6.0 * apb_period);
        @(posedge apb_clk);
        #0.1;
        rst_apb_n = 1'b1;
        released = $realtime;
      end
      begin
        #(1.0 * apb_period);
        apb_access(0, REG_CTRL, '0, value, error, waits);
        done_at = $realtime;
      end
    join
    check(done_at > released, "APB access completed during the APB reset");
    check(value == 32'h0, $sformatf("CTRL %h read after the APB reset", value));
    expect_reset_registers("after the APB reset");
    model.free_min = 4;
    finish_run();
  endtask

  // review cases run
  task automatic test_review_cases();
    snoop_rec s;
    line_t lines [$];
    start_up();
    dev.delay_min = 2;
    dev.delay_max = 8;

    // 1: whole messages only, every beat compared, with core resets in each beat of a forward
    for (int beat = 0; beat < 8; beat++) begin
      lines.delete();
      park_lines(beat % SLICES, 4, lines);
      hrsp_mode = READY_RANDOM;
      snoop_async(SNP_DATA, fresh_line(beat % SLICES, 1, 180));
      snoop_async(SNP_DATA, lines[0]);
      snoop_async(SNP_INV, fresh_line(beat % SLICES, 0, 181));
      snoop(SNP_DATA, lines[1], s);
      #(real'(9 + beat) * core_period);
      assert_core();
      repeat (CORE_RESET_MIN) @(posedge core_clk);
      #0.1;
      release_core();
      host_done.delete();
      core_cycles(BANK_CLEAR + 50);
      lines.delete();
      park_lines((beat + 1) % SLICES, 3, lines);
      foreach (lines[i])
        snoop_async(SNP_DATA, lines[i]);
      snoop_async(SNP_DATA, fresh_line((beat + 1) % SLICES, 1, 182));
      settle("forwards after a core reset");
      hrsp_mode = READY_ON;
      wait_idle("case 1");
      host_done.delete();
    end

    // 1b: a core reset while a forward waits on hrsp, with 0 to 3 of its beats taken.
    // The message was complete in the egress FIFO, so it is sent whole.
    for (int taken = 0; taken < 4; taken++) begin
      lines.delete();
      park_lines(taken + 2, 1, lines);
      hrsp_mode = READY_COUNT;
      hrsp_allow = 0;
      snoop(SNP_DATA, lines[0], s);
      core_cycles(60);
      hrsp_allow = taken;
      core_cycles(30);
      check(hrsp_allow == 0 && hrsp_valid === 1'b1, $sformatf("forward not waiting on hrsp after %0d beats", taken));
      assert_core();
      repeat (CORE_RESET_MIN) @(posedge core_clk);
      #0.1;
      release_core();
      host_done.delete();

      // a response ready after the bank clear waits behind the held message
      snoop_untracked(SNP_DATA, fresh_line(taken, 1, 183));
      core_cycles(BANK_CLEAR + 100);
      check(hrsp_valid === 1'b1 && hrsp_data[159:158] == 2'd1 && hrsp_data[157:156] == 2'(taken), $sformatf("beat %0d of the held forward no longer on hrsp after the core reset", taken));
      hrsp_mode = READY_ON;
      wait_idle("case 1b");
      expect_answer(s, KIND_FWD, RSP_IFWD, -1, $sformatf("forward with %0d beats taken on hrsp before a core reset", taken));
    end

    // 1c: core resets swept in 0.4 ns steps across the first beat of a forward reaching
    // hrsp. The forward is sent whole or not at all.
    for (int i = 0; i < 32; i++) begin
      lines.delete();
      park_lines(i % SLICES, 1, lines);
      snoop(SNP_DATA, lines[0], s);
      #(10.0 + 0.4 * real'(i));
      assert_core();
      repeat (CORE_RESET_MIN) @(posedge core_clk);
      #0.1;
      release_core();
      host_done.delete();
      wait_idle("case 1c");
    end

    // 2: a snoop does not overtake a Fill or Upgrade held behind a locked Writeback in its set
    for (int variant = 0; variant < 2; variant++) begin
      int way_b;
      line_t b = place(4, way_b);
      line_t a = make_line(4, bank_of(b), row_of(b), 30'h2800_0000 + 30'(tag_counter));
      int way_a = (way_b + 1) % WAYS;
      if (variant == 1)
        make_line_state(a, way_a, ST_S, 0);
      make_line_state(b, way_b, ST_E, 1);
      dev.hold_all = 1;
      post(dev.writeback(b));
      settle_held();
      if (variant == 0)
        post(dev.fill(a, way_a, 1));
      else
        post(dev.upgrade(a));
      snoop(variant == 0 ? SNP_INV : SNP_DATA, a, s);
      core_cycles(150);
      check(!s.answered, "a snoop was answered while the before request to its line waited on the lock");
      dev.hold_all = 0;
      dev.release_all(longint'(core_edge.size()));
      settle("case 2");
      if (variant == 0)
        expect_answer(s, KIND_RSP, RSP_I, INVALIDATE, "SnpInv after a FillE held behind a locked Writeback");
      else
        expect_answer(s, KIND_RSP, RSP_S, DOWNGRADE, "SnpData after an Upgrade held behind a locked Writeback");
    end

    // 3: a link reset alone voids every line, slot and device snoop
    begin
      line_t held_lines [$];
      line_t parked [$];
      line_t shared_line;
      line_t pending_line;
      int way;
      bit [31:0] value;
      reg_write(REG_CTRL, 32'h1);
      reg_write(REG_FREE_MIN, 32'h6);
      reg_write(REG_AGE_MAX, 32'h7);
      model.free_min = 6;
      for (int i = 0; i < 4; i++) begin
        line_t a = place(i, way);
        make_line_state(a, way, ST_E, i % 2);
        held_lines.push_back(a);
      end
      shared_line = place(5, way);
      make_line_state(shared_line, way, ST_S, 0);
      park_lines(6, 3, parked);
      pending_line = place(7, way);
      make_line_state(pending_line, way, ST_E, 1);
      dev.hold_all = 1;
      snoop_async(SNP_INV, pending_line);
      settle_held();
      assert_link(1);
      repeat (LINK_RESET_MIN) @(posedge link_clk);
      #0.1;
      release_link();
      dev.hold_all = 0;
      host_done.delete();
      wait_ready("case 3");
      foreach (held_lines[i]) begin
        snoop(SNP_INV, held_lines[i], s);
        settle("case 3 probe");
        expect_answer(s, KIND_RSP, RSP_I, -1, "snoop of a line held before a link reset");
      end
      foreach (parked[i]) begin
        snoop(SNP_DATA, parked[i], s);
        settle("case 3 probe");
        expect_answer(s, KIND_RSP, RSP_I, -1, "snoop of a line parked before a link reset");
      end
      post(dev.evict(shared_line));
      settle("case 3 evict");
      check(model.drops == 1, "Evict of a line voided by the link reset was not dropped in the model");
      check_counters("case 3");
      expect_reg(REG_CTRL, 32'h1, "CTRL kept over a link reset");
      expect_reg(REG_FREE_MIN, 32'h6, "FREE_MIN kept over a link reset");
      expect_reg(REG_AGE_MAX, 32'h7, "AGE_MAX kept over a link reset");
      wait_idle("case 3");
      dev.reset();
      reg_write(REG_CTRL, 32'h0);
      reg_write(REG_FREE_MIN, 32'h4);
      reg_write(REG_AGE_MAX, 32'h10);
      model.free_min = 4;
    end

    // 4: a drained line is released only after hrsp took the writeback's last beat
    begin
      int releases_before;
      int way;
      line_t a;
      fill_to_threshold(6);
      hrsp_mode = READY_COUNT;
      hrsp_allow = 0;
      a = place(6, way);
      park(a, way);
      core_cycles(60);
      check(hrsp_valid === 1'b1 && hrsp_data[159:158] == 2'd2, "no writeback waiting on hrsp after one line over FREE_MIN");
      releases_before = model.n_release;
      for (int taken = 0; taken < 3; taken++) begin
        hrsp_allow = 1;
        for (int n = 0; n < 200; n++) begin
          @(negedge core_clk);
          if (lsnp_valid === 1'b1 && lsnp_op == 2'd3)
            fail($sformatf("release on lsnp while the drained writeback waits on hrsp after %0d beats", taken + (hrsp_allow == 0)));
        end
      end
      check(model.n_release == releases_before && hrsp_allow == 0, $sformatf("writeback beats 0 to 2 not taken (%0d left) or a release sent", hrsp_allow));
      check(hrsp_valid === 1'b1 && hrsp_data[157:156] == 2'd3, "beat 3 of the writeback not waiting on hrsp");
      hrsp_allow = 1;
      core_cycles(100);
      check(model.n_release == releases_before + 1, "drain not released within 100 core cycles of hrsp taking its last beat");
      hrsp_mode = READY_ON;
      settle("case 4");
    end

    // 5: a Writeback that crossed SnpData finds S and sets I; a FillE then uses the way
    begin
      int way;
      line_t a = place(2, way);
      line_t b = make_line(2, bank_of(a), row_of(a), 30'h2900_0000 + 30'(tag_counter));
      int pulls;
      make_line_state(a, way, ST_E, 1);
      dev.hold_all = 1;
      snoop(SNP_DATA, a, s);
      settle_held();
      post(dev.writeback(a));
      pulls = model.n_pull;
      dev.hold_all = 0;
      dev.release_all(longint'(core_edge.size()));
      settle("case 5");
      expect_answer(s, KIND_FWD, RSP_SFWD, DOWNGRADE, "SnpData crossed by a Writeback");
      check(model.n_pull == pulls, "the crossed Writeback took a slot");
      post(dev.fill(b, way, 1));
      snoop(SNP_DATA, b, s);
      settle("case 5 probe");
      expect_answer(s, KIND_RSP, RSP_S, DOWNGRADE, "FillE into the way the crossed Writeback freed");
      snoop(SNP_DATA, a, s);
      settle("case 5 probe");
      expect_answer(s, KIND_RSP, RSP_I, -1, "line of the crossed Writeback");
    end

    // 6: releases are never answered, and the slots they name are reused; 40 lines pass
    // through the 32 slots of slice 0, which runs dry if a release holds its slot
    begin
      longint lwb_before;
      int answers_before;
      int pulls_before;
      int releases_before;
      lwb_before = lwb_taken;
      answers_before = dev.n_answers;
      pulls_before = model.n_pull;
      releases_before = model.n_release;
      for (int i = 0; i < 40; i++) begin
        int way;
        line_t a = place(0, way);
        park(a, way);
        settle("case 6 park");
        snoop(i % 2, a, s);
        settle("case 6 forward");
        expect_answer(s, KIND_FWD, RSP_IFWD, -1, "forward from a slot freed by an unanswered release");
      end
      check(model.n_release - releases_before == 40, $sformatf("%0d releases for 40 forwards", model.n_release - releases_before));
      check(dev.n_answers - answers_before == model.n_pull - pulls_before, "the device cache answered something other than a pull");
      check(lwb_taken - lwb_before == 2 * (model.n_pull - pulls_before), "lwb carried beats other than the pulls' data");
    end

    // O2: Writeback A, FillE B into the same way, then SnpData A forwards A
    begin
      int way;
      line_t a = place(1, way);
      line_t b = make_line(1, bank_of(a), row_of(a), 30'h2A00_0000 + 30'(tag_counter));
      park(a, way);
      post(dev.fill(b, way, 1));
      settle("O2");
      snoop(SNP_DATA, a, s);
      settle("O2 forward");
      expect_answer(s, KIND_FWD, RSP_IFWD, -1, "SnpData of a parked line whose way was refilled");
      snoop(SNP_DATA, b, s);
      settle("O2 probe");
      expect_answer(s, KIND_RSP, RSP_S, DOWNGRADE, "line filled into a parked line's way");
    end
    finish_run();
  endtask

  // bank stream run
  task automatic stream_rate(int slice, bit alternate, int count, ref line_t lines [$], output real rate);
    int from = count / 4;
    int stop = count - count / 4;
    lreq_accept_index.delete();
    lreq_record = 1;
    for (int i = 0; i < count; i++) begin
      line_t line = fresh_line(slice, alternate ? i % 2 : 0, alternate ? i / 2 : i);
      post_async(dev.fill(line, 0, 0));
      lines.push_back(line);
    end
    wait_posted();
    lreq_record = 0;
    rate = real'(stop - from) / real'(lreq_accept_index[stop] - lreq_accept_index[from]);
    settle("stream");
  endtask

  // AGE_MAX: a Writeback C reaches slice 3 while a burst of snoops, held behind a
  // locked set, is let go. The pull on lsnp shows when C issued.
  task automatic age_wait(int age, int burst, int lead, output int delay);
    int way_b, way_c;
    line_t b, c;
    snoop_rec s;
    b = place(3, way_b);
    while (bank_of(b) != 0)
      b = place(3, way_b);
    c = place(3, way_c);
    while (bank_of(c) != 1)
      c = place(3, way_c);
    make_line_state(b, way_b, ST_E, 1);
    make_line_state(c, way_c, ST_E, 1);
    reg_write(REG_AGE_MAX, 32'(age));
    core_cycles(20);
    settle("AGE_MAX setup");

    // the set of B locked in FILL, a snoop to that set at the head, the burst behind it
    dev.delay_min = 1;
    dev.delay_max = 1;
    dev.hold_all = 1;
    post(dev.writeback(b));
    settle_held();
    if (burst > 0) begin
      snoop_async(SNP_DATA, make_line(3, 0, row_of(b), 30'h2C00_0000 + 30'(tag_counter)));
      for (int i = 0; i < burst; i++)
        snoop_async(SNP_DATA, fresh_line(3, i % 2, 20 + (i / 2) % 100));
      while (host_queue.size() > 0)
        @(negedge link_clk);
      core_cycles(100);
    end
    dev.release_all(longint'(core_edge.size()));
    dev.hold_all = 0;
    core_cycles(lead);

    watch_line = c;
    watch_valid = 1;
    watch_accept = -1;
    watch_pull = -1;
    post(dev.writeback(c));
    settle("AGE_MAX probe");
    watch_valid = 0;
    check(watch_accept >= 0 && watch_pull > watch_accept, "AGE_MAX probe: Writeback or its pull not seen");
    delay = watch_pull - watch_accept;
    host_done.delete();

    // forward both lines, so the slice stays far from FREE_MIN
    snoop(SNP_INV, b, s);
    snoop(SNP_INV, c, s);
    settle("AGE_MAX cleanup");
    host_done.delete();
  endtask

  task automatic test_bank_stream();
    real rate;
    snoop_rec s;
    line_t streamed [$];
    start_up();

    // one bank, every row changed: one request every two cycles
    stream_rate(1, 0, 200, streamed, rate);
    $display("one-bank stream: %0.3f local requests per core cycle (stated 0.5)", rate);
    check(rate > 0.48 && rate < 0.52, $sformatf("one-bank stream runs at %0.3f, stated one request every two cycles", rate));

    // alternate banks of one slice: one request per cycle
    stream_rate(2, 1, 200, streamed, rate);
    $display("alternating-bank stream: %0.3f local requests per core cycle (stated 1.0)", rate);
    check(rate >= 0.98, $sformatf("one slice takes %0.3f requests per cycle on alternate banks", rate));

    // the streams took effect: probe a sample of their lines
    for (int i = 0; i < streamed.size(); i += 9) begin
      snoop(SNP_DATA, streamed[i], s);
      settle("stream probe");
      expect_answer(s, KIND_RSP, RSP_S, -1, "FillS of the one-bank stream");
    end

    // adjacent requests to one bank take effect in order
    for (int i = 0; i < 8; i++) begin
      line_t a = fresh_line(3, 0, 10 + i);
      line_t b = make_line(3, 0, 10 + i, 30'h2B00_0000 + 30'(i));
      post_async(dev.fill(a, 1, 0));
      post_async(dev.upgrade(a));
      post_async(dev.evict(a));
      post_async(dev.fill(b, 1, i % 2));
      wait_posted();
      snoop(SNP_DATA, a, s);
      settle("adjacent probe");
      expect_answer(s, KIND_RSP, RSP_I, -1, "line evicted in a run of adjacent requests");
      snoop(SNP_DATA, b, s);
      settle("adjacent probe");
      if (i % 2)
        expect_answer(s, KIND_RSP, RSP_S, DOWNGRADE, "FillE after adjacent requests");
      else
        expect_answer(s, KIND_RSP, RSP_S, -1, "FillS after adjacent requests");
    end

    // snoops keep their priority over a stream of local requests to their slice, and
    // none waits for the stream to end
    for (int k = 0; k < SLICES; k++) begin
      snoop_rec probes [$];
      int worst = 0;
      int stream_end;
      lreq_accept_index.delete();
      lreq_record = 1;
      for (int i = 0; i < 120; i++)
        post_async(dev.fill(fresh_line(k, i % 2, 100 + i / 2), 0, 0));
      core_cycles(20);
      for (int i = 0; i < 4; i++) begin
        snoop(SNP_DATA, fresh_line(k, i % 2, 200 + i), s);
        probes.push_back(s);
        link_cycles(12);
      end
      wait_posted();
      lreq_record = 0;
      stream_end = lreq_accept_index[lreq_accept_index.size() - 1];
      settle("snoops in a local stream");
      host_done.delete();
      foreach (probes[i]) begin
        int first, last;
        int edge0 = ingress_edge0(probes[i].l0_index);
        publish_window(rise_of(probes[i]), first, last);
        expect_answer(probes[i], KIND_RSP, RSP_I, -1, "snoop in a local stream");
        if (first < 0)
          fail("no core edge in the egress publish window");
        else if (first >= stream_end)
          fail($sformatf("slice %0d: snoop %0d of a local stream answered %0d edges after the ingress read, after the stream ended", k, i, first - edge0));
        if (first - edge0 > worst)
          worst = first - edge0;
      end
      $display("slice %0d: snoop response in a local stream to its slice at most %0d core edges", k, worst);
    end

    // one slice answering a stream of snoops on alternate banks, for the record
    begin
      snoop_rec stream [$];
      for (int i = 0; i < 100; i++)
        snoop_async(SNP_DATA, fresh_line(6, i % 2, 60 + i / 2));
      settle("one-slice snoop stream");
      while (host_done.size() > 0)
        stream.push_back(host_done.pop_front());
      if (stream.size() == 100 && rise_of(stream[80]) > rise_of(stream[20]))
        $display("one-slice snoop stream: %0.3f snoops per core cycle", 60.0 * core_period / (real'(rise_of(stream[80]) - rise_of(stream[20])) * link_period));
      else
        fail("one-slice snoop stream not measured");
    end

    // AGE_MAX over a sweep of arrival cycles. The wait is the pull's delay over that of
    // the same arrival with no burst. A Writeback also needs a device snoop credit, which
    // every snoop reserves at S0 and the ports do not show, so one cycle is allowed on top.
    begin
      int longest [3] = '{0, 0, 0};
      int ages [3] = '{255, 1, 0};
      for (int lead = 0; lead < 16; lead++) begin
        int base;
        age_wait(16, 0, lead, base);
        for (int a = 0; a < 3; a++) begin
          int delay;
          age_wait(ages[a], 60, lead, delay);
          if (delay - base > longest[a])
            longest[a] = delay - base;
        end
      end
      $display("AGE_MAX: longest wait behind a snoop burst %0d cycles at AGE_MAX 255, %0d at 1, %0d at 0", longest[0], longest[1], longest[2]);
      check(longest[0] > 2, $sformatf("the snoop burst held a local head for only %0d cycles at AGE_MAX 255, too few to test the bound", longest[0]));
      check(longest[1] <= 2, $sformatf("local head waited %0d cycles behind snoops at AGE_MAX 1", longest[1]));
      check(longest[2] <= 2, $sformatf("local head waited %0d cycles behind snoops at AGE_MAX 0, which acts as 1", longest[2]));
      reg_write(REG_AGE_MAX, 32'h10);
      dev.delay_min = 2;
      dev.delay_max = 8;
    end

    // back-to-back Writebacks on alternate banks of one slice
    begin
      line_t wb [$];
      for (int i = 0; i < 16; i++) begin
        line_t line = fresh_line(4, i % 2, 40 + i / 2);
        make_line_state(line, 0, ST_E, 1);
        wb.push_back(line);
      end
      settle("Writeback setup");
      foreach (wb[i])
        post_async(dev.writeback(wb[i]));
      wait_idle("back-to-back Writebacks");
      foreach (wb[i]) begin
        snoop(SNP_DATA, wb[i], s);
        settle("Writeback probe");
        expect_answer(s, KIND_FWD, RSP_IFWD, -1, "forward of a back-to-back Writeback");
      end
    end
    finish_run();
  endtask

  // snoop hold cases, also run at the end of the crossings run
  task automatic snoop_hold_cases();
    // a request holds its set from S1 to S3, so one set takes a request every four cycles
    localparam int SET_TURN = 4;
    localparam int STREAM = 120;
    int others [7] = '{0, 1, 3, 4, 5, 6, 7};
    string streams [4] = '{"another set", "another line of the set of A", "A", "A with dropped opcodes"};
    snoop_rec s;
    line_t a;
    start_up();
    a = make_line(2, 0, 40, 30'h2D00_0000);
    post(dev.fill(a, 0, 0));
    settle("snoop hold setup");

    // local streams into slice 2 that keep its local queue full
    for (int variant = 0; variant < 4; variant++) begin
      snoop_rec probes [$];
      int gaps [$];
      line_t b = (variant == 0) ? make_line(2, 1, 150, 30'h2D00_0001) : make_line(2, 0, 40, 30'h2D00_0002);
      string what = $sformatf("snoop hold, stream to %s", streams[variant]);
      int base, c0, edge0, first, last, earlier, limit, pause, after, slowest, late;

      base = lreq_done;
      lreq_accept_index.delete();
      lreq_record = 1;
      c0 = core_edge.size();
      for (int i = 0; i < STREAM; i++) begin
        case (variant)
          0, 1: post_async((i % 2 == 0) ? dev.fill(b, 2, 0) : dev.evict(b));
          2: post_async((i % 2 == 0) ? dev.evict(a) : dev.fill(a, 0, 0));
          default: post_async(dev.raw(5 + i % 3, 0, a));
        endcase
      end
      core_cycles(10);

      // An Evict or FillS of A taken between hsnp and the ingress read counts as earlier, so
      // RspI and RspS are both right. The snoop is sent just after a FillS was taken, while
      // the model holds A in S.
      if (variant == 2) begin
        int seen;
        do begin
          seen = lreq_done;
          @(negedge core_clk);
        end while (lreq_done == seen || (lreq_done - base) % 2 == 1);
      end
      snoop(SNP_DATA, a, s);
      if (variant == 2) begin
        check(s.resolved && s.code == RSP_S, $sformatf("%s: SnpData A sent while the model held A in I", what));
        model.order_free(s);
      end
      probes.push_back(s);

      // one snoop to each other slice
      foreach (others[n]) begin
        while (core_edge.size() < c0 + 50 * (n + 1))
          @(negedge core_clk);
        snoop(SNP_DATA, fresh_line(others[n], n % 2, 60 + n), s);
        probes.push_back(s);
      end
      wait_posted();
      lreq_record = 0;
      settle(what);
      host_done.delete();

      // Without contention a response is written 11 edges after the ingress read. A local
      // request to the set of A that issued first holds the set for one more turn. For its own
      // line, SnpData A also waits a turn for each request to A taken before its read, which
      // falls within two turns of edge 0 because the crossbar waits for at most two requests.
      edge0 = ingress_edge0(probes[0].l0_index);
      publish_window(rise_of(probes[0]), first, last);
      earlier = 0;
      foreach (lreq_accept_index[i])
        if (lreq_accept_index[i] < edge0 + 2 * SET_TURN)
          earlier++;
      limit = (variant >= 2) ? 11 + SET_TURN * earlier : 11 + SET_TURN;
      if (variant == 2)
        check(probes[0].answered && probes[0].got_kind == KIND_RSP && probes[0].dsnp_op < 0 && (probes[0].got_code == RSP_S || probes[0].got_code == RSP_I),
              $sformatf("%s: SnpData A got kind %0d code %0d, expected RspS or RspI", what, probes[0].got_kind, probes[0].got_code));
      else
        expect_answer(probes[0], KIND_RSP, RSP_S, -1, $sformatf("%s: SnpData A", what));
      check(first >= 0 && first - edge0 <= limit, $sformatf("%s: SnpData A answered %0d core edges after the ingress read, limit %0d", what, first - edge0, limit));

      // the other slices see no contention at all
      slowest = 0;
      late = 0;
      for (int i = 1; i < probes.size(); i++) begin
        int other_first, other_last;
        int other_edge0 = ingress_edge0(probes[i].l0_index);
        publish_window(rise_of(probes[i]), other_first, other_last);
        expect_answer(probes[i], KIND_RSP, RSP_I, -1, $sformatf("%s: snoop to slice %0d", what, slice_of(probes[i].line)));
        if (other_first < 0 || other_first - other_edge0 > 11 || other_last - other_edge0 < 11)
          late++;
        if (other_first - other_edge0 > slowest)
          slowest = other_first - other_edge0;
      end
      check(late == 0, $sformatf("%s: %0d of %0d snoops to other slices not answered at 11 core edges after the ingress read, the slowest at %0d", what, late, probes.size() - 1, slowest));

      // lreq pauses while SnpData A waits at the ingress head for a request to A, then resumes
      pause = 0;
      after = 0;
      for (int i = 1; i < lreq_accept_index.size(); i++) begin
        int gap = lreq_accept_index[i] - lreq_accept_index[i - 1];
        gaps.push_back(gap);
        if (lreq_accept_index[i] > edge0 && lreq_accept_index[i] <= edge0 + 4 * SET_TURN && gap > pause)
          pause = gap;
        if (lreq_accept_index[i] > first)
          after++;
      end
      gaps.sort();
      check(gaps[gaps.size() / 2] == SET_TURN, $sformatf("%s: stream ran at one request in %0d cycles, not one a set turn", what, gaps[gaps.size() / 2]));
      check(gaps[gaps.size() - 1] <= 2 * SET_TURN, $sformatf("%s: lreq took no request for %0d cycles", what, gaps[gaps.size() - 1]));
      check(after > 0, $sformatf("%s: no local request taken after SnpData A was answered", what));
      if (variant >= 2)
        check(pause >= 2 * SET_TURN, $sformatf("%s: lreq went on taking requests every %0d cycles while SnpData A waited", what, pause));
      $display("%s: SnpData A got %s in %0d core edges (limit %0d), other slices at most %0d, longest lreq gap %0d cycles after edge 0",
               what, probes[0].answered ? code_name(probes[0].got_code) : "no answer", first - edge0, limit, slowest, pause);
    end

    // one Evict or FillS of A amid the stream to another set, with SnpData A sent 0 to 7 cycles
    // after lreq took it, so that the snoop reaches the ingress head while the request waits in
    // the crossbar or in the local queue
    for (int delay = 0; delay < 8; delay++) begin
      line_t c = make_line(2, 1, 150, 30'h2D00_0001);
      bit evict = delay % 2 == 0;
      int ticket;
      for (int i = 0; i < 40; i++) begin
        post_async((i % 2 == 0) ? dev.fill(c, 2, 0) : dev.evict(c));
        if (i == 19) begin
          post_async(evict ? dev.evict(a) : dev.fill(a, 0, 0));
          ticket = lreq_issued;
        end
      end
      while (lreq_done < ticket)
        @(negedge core_clk);
      core_cycles(delay);
      snoop(SNP_DATA, a, s);
      wait_posted();
      settle("snoop hold, one request to A");
      expect_answer(s, KIND_RSP, evict ? RSP_I : RSP_S, -1, $sformatf("snoop hold, one request to A: SnpData A %0d cycles after %s A", delay, evict ? "Evict" : "FillS"));
    end

    // a local head waiting on a locked set of slice 5
    begin
      line_t w = make_line(5, 0, 9, 30'h2D00_0010);
      line_t x = make_line(5, 0, 9, 30'h2D00_0011);
      int targets [5] = '{5, 0, 3, 4, 7};
      string latencies = "";
      int pulls, base, taken;
      make_line_state(w, 0, ST_E, 1);
      pulls = model.n_pull;
      dev.hold_all = 1;
      post(dev.writeback(w));
      settle_held();
      dev.hold_all = 0;
      check(model.n_pull == pulls + 1 && dev.pending() == 1, "snoop hold, locked set: the pull of W is not held");

      // FillS and Evict of X fill the local queue behind the lock until lreq stops
      base = lreq_done;
      for (int i = 0; i < 30; i++)
        post_async((i % 2 == 0) ? dev.fill(x, 1, 0) : dev.evict(x));
      core_cycles(60);
      taken = lreq_done - base;
      core_cycles(40);
      check(taken < 30 && lreq_done - base == taken, $sformatf("snoop hold, locked set: lreq took %0d then %0d requests behind the lock", taken, lreq_done - base));

      // One snoop to another set of slice 5, then one to each of four other slices, spaced so
      // that no two responses meet. The snoop to slice 5 is allowed one set turn, like SnpData A.
      foreach (targets[i]) begin
        int first, last, edge0, limit;
        snoop(SNP_DATA, fresh_line(targets[i], 1, 9), s);
        core_cycles(30);
        edge0 = ingress_edge0(s.l0_index);
        publish_window(rise_of(s), first, last);
        limit = (i == 0) ? 11 + SET_TURN : 11;
        expect_answer(s, KIND_RSP, RSP_I, -1, $sformatf("snoop hold, locked set: snoop to slice %0d", targets[i]));
        if (s.answered)
          check(first >= 0 && first - edge0 <= limit && last - edge0 >= 11,
                $sformatf("snoop hold, locked set: snoop to slice %0d answered %0d to %0d core edges after the ingress read, limit %0d", targets[i], first - edge0, last - edge0, limit));
        latencies = {latencies, s.answered ? $sformatf(" %0d", first - edge0) : " none"};
      end
      $display("snoop hold, locked set: snoops to slices 5, 0, 3, 4 and 7 answered in%s core edges while the pull was held", latencies);
      check(lreq_done - base == taken && dev.pending() == 1, "snoop hold, locked set: the local head stopped waiting before the snoops were answered");

      dev.release_all(longint'(core_edge.size()));
      wait_posted();
      settle("snoop hold, locked set");
      snoop(SNP_DATA, w, s);
      settle("snoop hold probe");
      expect_answer(s, KIND_FWD, RSP_IFWD, -1, "snoop hold, locked set: W after its pull");
      snoop(SNP_DATA, x, s);
      settle("snoop hold probe");
      expect_answer(s, KIND_RSP, RSP_I, -1, "snoop hold, locked set: X after 15 FillS and Evict pairs");
      check(model.drops == STREAM, $sformatf("snoop hold: the model counts %0d dropped requests, %0d were sent", model.drops, STREAM));
    end
  endtask

  task automatic test_snoop_hold();
    snoop_hold_cases();
    finish_run();
  endtask


  // end of run
  task automatic finish_run();
    traffic_off();
    hrsp_mode = READY_ON;
    lsnp_mode = READY_ON;
    dev.hold_all = 0;
    dev.release_all(longint'(core_edge.size()));
    wait_idle("end of run");
    check_counters("end of run");
    $display("CHECK hrsp: %0d responses, %0d forwards, %0d writebacks, %0d left from resets, %0d order checks, %0d drain order checks",
             model.n_rsp, model.n_fwd, model.n_wb, model.n_left, model.n_order, model.n_drain_order);
    $display("CHECK lsnp: %0d pulls, %0d device snoops, %0d releases, %0d taken in reset", model.n_pull, model.n_dsnp, model.n_release, lsnp_void);
    $display("CHECK lwb: %0d beats, %0d answers (%0d with data)", model.n_lwb, dev.n_answers, dev.n_data_answers);
    $display("CHECK local: %0d accepted, %0d dropped, %0d taken in reset", model.n_locals, model.n_drop, lreq_void);
    $display("CHECK snoops: %0d sent, %0d with reserved bits set, %0d cut by resets", model.n_snoops, model.n_rsvd, model.n_uncertain);
    $display("CHECK reset: %0d quiet checks core, %0d link, %0d apb; quiet after %0d core edges (%0d after a link reset), %0d link, %0d apb; lreq ready %0d cycles after reset (%0d times)",
             u_check.checked_core, u_check.checked_link, u_check.checked_apb, u_check.core_quiet_latency, u_check.link_core_quiet_latency, u_check.link_quiet_latency, u_check.apb_quiet_latency, clear_seen_min, clear_seen);
    $display("CHECK ports: %0d valid-hold checks, %0d directed checks", u_check.checked_stable, checks);
    $display("FIGURE cycles %0d", core_edge.size());
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors (bench %0d, model %0d, ports %0d)", total_errors(), bench_errors, model.errors, u_check.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // watchdog
  initial begin
    watchdog_ns = 200000.0;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    $display("watchdog: run still going after %0.0f ns", watchdog_ns);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int k = 0; k < SLICES; k++)
      directed_row[k] = 0;
    #0.01;
    $display("test %s seed %0d core period %0.4f ns", test_name, seed, core_period);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "reset_core": test_reset_core();
      "reset_link": test_reset_link();
      "reset_apb_all": test_reset_apb_all();
      "backpressure": test_backpressure();
      "locks_drains": test_locks_drains();
      "crossings": test_crossings();
      "device_snoops": test_device_snoops();
      "apb": test_apb();
      "review_cases": test_review_cases();
      "bank_stream": test_bank_stream();
      "snoop_hold": test_snoop_hold();
      default: begin
        $display("unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
