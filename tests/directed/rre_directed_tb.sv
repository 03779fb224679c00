// Directed pacing runs at the ports of rre
`timescale 1ns / 1ps

module rre_directed_tb #(
  parameter int BANKS = 8
);

  import rre_tb_pkg::*;

  // slot search (2) and selection to command (10)
  localparam int DUE_AFTER_SLOT = 12;
  // The bench counts the core's cycles from the release of its reset and may
  // be one cycle off the block's NOW.
  localparam int NOW_SLACK = 1;
  // Allowances of our own for paths that the interface leaves open. A
  // request's ACT reaches its bank within ACT_MAX cycles and its INS the
  // calendar within eight more, and a segment's SEND reaches its bank within
  // SEND_MAX cycles of its command.
  localparam int ACT_MAX = 24;
  localparam int INS_AFTER_ACT = 8;
  localparam int SEND_MAX = 16;
  localparam int INIT_MAX = 520;
  localparam int BURST = 64;

  // clocks
  real period_ns = 0.87;
  logic clk = 1'b0;
  logic axil_phase = 1'b0;
  logic axil_tick = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // axil_clk pulses at a clk edge when axil_phase was high at the edge before
  always @(posedge clk) begin
    cycle <= cycle + 1;
    axil_tick <= axil_phase;
  end

  // design
  logic         rst_n = 1'b0;
  logic         axil_rst_n = 1'b0;
  logic         req_valid = 1'b0;
  wire          req_ready;
  logic [143:0] req_data = '0;
  logic         cnp_valid = 1'b0;
  wire          cnp_ready;
  logic [15:0]  cnp_data = '0;
  wire          seg0_valid;
  wire [127:0]  seg0_cmd;
  logic         seg0_credit = 1'b0;
  wire          seg1_valid;
  wire [127:0]  seg1_cmd;
  logic         seg1_credit = 1'b0;
  logic         awvalid = 1'b0;
  wire          awready;
  logic [11:0]  awaddr = '0;
  logic         wvalid = 1'b0;
  wire          wready;
  logic [31:0]  wdata = '0;
  wire          bvalid;
  logic         bready = 1'b0;
  wire [1:0]    bresp;
  logic         arvalid = 1'b0;
  wire          arready;
  logic [11:0]  araddr = '0;
  wire          rvalid;
  logic         rready = 1'b0;
  wire [31:0]   rdata;
  wire [1:0]    rresp;
  wire [15:0]   scan_out;

  // Inputs change at the falling edge, half a cycle from the gated AXI clock's edge.
  logic         req_valid_next = 1'b0;
  logic [143:0] req_data_next = '0;
  logic         cnp_valid_next = 1'b0;
  logic [15:0]  cnp_data_next = '0;
  logic [1:0]   credit_next = '0;

  always @(negedge clk) begin
    axil_phase = ~axil_phase;
    req_valid = req_valid_next;
    req_data = req_data_next;
    cnp_valid = cnp_valid_next;
    cnp_data = cnp_data_next;
    seg0_credit = credit_next[0];
    seg1_credit = credit_next[1];
  end

  rre #(.BANKS(BANKS)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .axil_phase     (axil_phase),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .cnp_valid      (cnp_valid),
    .cnp_ready      (cnp_ready),
    .cnp_data       (cnp_data),
    .seg0_valid     (seg0_valid),
    .seg0_cmd       (seg0_cmd),
    .seg0_credit    (seg0_credit),
    .seg1_valid     (seg1_valid),
    .seg1_cmd       (seg1_cmd),
    .seg1_credit    (seg1_credit),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_awaddr  (awaddr),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (4'hF),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (bready),
    .s_axil_bresp   (bresp),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_araddr  (araddr),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (rready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // Verdict

  string test_name = "";
  string first_fault = "";
  int unsigned seed = 1;
  int checks = 0;
  bit finished = 1'b0;

  function automatic void fail(string message);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s: %s (cycle %0d)", test_name, message, cycle);
      $fatal(1, "%s", message);
    end
  endfunction

  // A failed check is noted and the run goes on, so that every figure of the run is printed.
  function automatic void check(bit good, string message);
    checks += 1;
    if (!good) begin
      $display("check failed: %s", message);
      if (first_fault == "") first_fault = message;
    end
  endfunction

  // A run that has checked nothing has not passed.
  task automatic conclude();
    if (first_fault != "") fail(first_fault);
    if (checks == 0) fail("no check was made");
    finished = 1'b1;
    $display("%0d checks", checks);
    $display("BENCH PASS");
    $finish;
  endtask

  function automatic int unsigned random();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  // QP of a row in a bank. Bank numbers fold onto the build's banks, so
  // bank 5 of a run written for eight banks is bank 1 at four.
  function automatic int qp_in(int bank, int row);
    return BANKS * row + bank % BANKS;
  endfunction

  // Time arithmetic

  // the bank's interval per byte, as delta(len) in sixteenths of a cycle
  function automatic logic [29:0] delta_of(int rc, int length);
    int rate;
    int expo;
    int mant;
    int top;
    rate = (rc < 64) ? 64 : rc;
    expo = 6;
    for (int b = 6; b < 20; b++) begin
      if (rate[b]) expo = b;
    end
    top = rate >> (expo - 6);
    mant = ((1 << 20) + top) / (2 * top);
    return 30'((longint'(length) * mant) >> (expo - 3));
  endfunction

  // rc and alpha after one CNP, with ALPHA_G at 8 and RATE_MIN at 64
  function automatic void cnp_cut(inout int rc, inout int alpha);
    rc = rc - int'((longint'(rc) * longint'(alpha)) >> 13);
    if (rc < 64) rc = 64;
    alpha = alpha + ((4096 - alpha) >> 8);
  endfunction

  function automatic logic [127:0] context_word(int rc, int rt, int alpha, logic [29:0] nst);
    logic [127:0] word;
    word = '0;
    word[19:0] = rc[19:0];
    word[39:20] = rt[19:0];
    word[51:40] = alpha[11:0];
    word[125:96] = nst;
    return word;
  endfunction

  // the cycle of a next-send time, for times within the first 2^26 cycles
  function automatic longint cycle_of(logic [29:0] nst);
    return longint'(nst >> 4);
  endfunction

  // Ports

  longint now_base = 0;
  bit     ports_open = 1'b0;

  function automatic longint now_of(longint at);
    return at - now_base;
  endfunction

  segment_t expected [2048][$];
  longint   sent_at [2048][$];
  longint   accepted_at [2048];
  longint   accepted_times [2048][$];
  longint   finished_at [2048][$];
  int       enq_owed [2048];
  bit       refill [2048];
  longint   next_psn [2048];
  int       pending_segments = 0;
  longint   requests_accepted = 0;
  longint   commands = 0;
  int       cnps_accepted = 0;
  longint   cnp_taken [2048][$];
  longint   response_at = -1;
  logic     bvalid_before = 1'b0;
  int       outstanding [2];
  int       credits_owed [2];
  bit       credit_hold [2];
  int       credit_limit = 16;
  request_t request_queue [$];
  request_t cnp_queue [$];

  function automatic logic [143:0] next_request(int qp, int port, int pmtu, int length);
    logic [63:0] va;
    va = {21'd0, qp[10:0], 32'(next_psn[qp] << 16)};
    next_psn[qp] += 1;
    return make_request(qp, port, pmtu, 24'(next_psn[qp] << 8), va, length);
  endfunction

  function automatic void send_request(logic [143:0] data, longint at = 0);
    request_t entry;
    entry.data = data;
    entry.not_before = at;
    entry.strict = 1'b0;
    request_queue.push_back(entry);
  endfunction

  function automatic void send_cnp(int qp);
    request_t entry;
    entry.data = '0;
    entry.data[10:0] = qp[10:0];
    entry.not_before = 0;
    entry.strict = 1'b0;
    cnp_queue.push_back(entry);
  endfunction

  function automatic void on_request(logic [143:0] data);
    int qp;
    int port;
    int count;
    qp = int'(data[10:0]);
    port = int'(data[11]);
    count = segment_count(data);
    if (expected[qp].size() > 0) port = int'(expected[qp][$].port);
    for (int i = 0; i < count; i++) begin
      expected[qp].push_back(nth_segment(data, i, port, 0));
    end
    pending_segments += count;
    requests_accepted += 1;
    accepted_at[qp] = now_of(cycle);
    accepted_times[qp].push_back(now_of(cycle));
    enq_owed[qp] += 1;
  endfunction

  function automatic void on_segment(int p, logic [127:0] cmd);
    int qp;
    segment_t want;
    qp = int'(cmd[10:0]);
    if (expected[qp].size() == 0) begin
      fail($sformatf("link %0d command for QP %0d with no request outstanding: %s", p, qp, decode_command(cmd)));
      return;
    end
    want = expected[qp][0];
    if (int'(want.port) != p) begin
      fail($sformatf("QP %0d segment on link %0d, expected link %0d", qp, p, want.port));
    end
    if (cmd !== command_of(qp, want)) begin
      fail($sformatf("link %0d command %s, expected %s", p, decode_command(cmd), decode_command(command_of(qp, want))));
    end
    void'(expected[qp].pop_front());
    pending_segments -= 1;
    commands += 1;
    sent_at[qp].push_back(now_of(cycle));
    if (want.last) finished_at[qp].push_back(now_of(cycle));
    if (want.last && refill[qp]) begin
      send_request(next_request(qp, p, 3, 65536));
    end
  endfunction

  // monitor, packet builder and drivers
  always @(posedge clk) begin
    logic valid;
    logic credit;
    logic [127:0] cmd;
    if (!finished && ports_open) begin
      if ($isunknown({req_ready, cnp_ready, seg0_valid, seg1_valid})) begin
        fail("ready or valid output unknown after init");
      end

      // handshakes
      if (req_valid && req_ready === 1'b1) begin
        on_request(req_data);
        void'(request_queue.pop_front());
      end
      if (cnp_valid && cnp_ready === 1'b1) begin
        cnps_accepted += 1;
        cnp_taken[int'(cnp_data[10:0])].push_back(now_of(cycle));
        void'(cnp_queue.pop_front());
      end
      if (bvalid === 1'b1 && bvalid_before !== 1'b1) response_at = now_of(cycle);
      bvalid_before = bvalid;

      // The builder returns each credit in the cycle after its command, or
      // one a cycle once a hold ends.
      for (int p = 0; p < 2; p++) begin
        valid = (p == 0) ? seg0_valid : seg1_valid;
        cmd = (p == 0) ? seg0_cmd : seg1_cmd;
        credit = (p == 0) ? seg0_credit : seg1_credit;
        if (valid === 1'b1) begin
          if (outstanding[p] >= credit_limit) begin
            fail($sformatf("link %0d command with %0d outstanding at limit %0d", p, outstanding[p], credit_limit));
          end
          on_segment(p, cmd);
        end
        outstanding[p] += ((valid === 1'b1) ? 1 : 0) - (credit ? 1 : 0);
        if (outstanding[p] < 0) outstanding[p] = 0;
        if (valid === 1'b1) credits_owed[p] += 1;
        credit_next[p] = !credit_hold[p] && credits_owed[p] > 0;
        if (credit_next[p]) credits_owed[p] -= 1;
      end

      // drivers
      if (request_queue.size() > 0 && request_queue[0].not_before <= cycle + 1) begin
        req_valid_next = 1'b1;
        req_data_next = request_queue[0].data;
      end else begin
        req_valid_next = 1'b0;
      end
      if (cnp_queue.size() > 0) begin
        cnp_valid_next = 1'b1;
        cnp_data_next = cnp_queue[0].data[15:0];
      end else begin
        cnp_valid_next = 1'b0;
      end
    end
  end

  task automatic wait_cycles(longint n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_until(longint at);
    while (cycle < at) @(posedge clk);
  endtask

  // wait for every request to be sent, for at most limit cycles
  task automatic wait_drained(longint limit);
    longint start;
    start = cycle;
    while ((request_queue.size() > 0 || pending_segments > 0) && cycle < start + limit) @(posedge clk);
  endtask

  task automatic wait_segments(int qp, int count, longint limit);
    longint start;
    start = cycle;
    while (sent_at[qp].size() < count && cycle < start + limit) @(posedge clk);
  endtask

  // AXI4-Lite master

  task automatic next_tick();
    @(posedge clk);
    while (!axil_tick) @(posedge clk);
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, output logic [1:0] resp);
    bit aw_done;
    bit w_done;
    longint start;
    next_tick();
    @(negedge clk);
    awaddr = addr;
    awvalid = 1'b1;
    wdata = data;
    wvalid = 1'b1;
    bready = 1'b1;
    aw_done = 1'b0;
    w_done = 1'b0;
    resp = 2'b11;
    start = cycle;
    forever begin
      next_tick();
      if (awready === 1'b1) aw_done = 1'b1;
      if (wready === 1'b1) w_done = 1'b1;
      if (bvalid === 1'b1) begin
        resp = bresp;
        break;
      end
      if (cycle > start + 3000) fail($sformatf("AXI4-Lite write of 0x%03h never answered", addr));
      @(negedge clk);
      awvalid = awvalid & ~aw_done;
      wvalid = wvalid & ~w_done;
    end
    @(negedge clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output longint started, output longint ended);
    bit ar_done;
    next_tick();
    @(negedge clk);
    araddr = addr;
    arvalid = 1'b1;
    rready = 1'b1;
    ar_done = 1'b0;
    resp = 2'b11;
    data = '0;
    started = cycle;
    forever begin
      next_tick();
      if (arready === 1'b1) ar_done = 1'b1;
      if (rvalid === 1'b1) begin
        data = rdata;
        resp = rresp;
        break;
      end
      if (cycle > started + 3000) fail($sformatf("AXI4-Lite read of 0x%03h never answered", addr));
      @(negedge clk);
      arvalid = arvalid & ~ar_done;
    end
    ended = cycle;
    @(negedge clk);
    arvalid = 1'b0;
    rready = 1'b0;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, resp);
    if (resp !== RESP_OKAY) fail($sformatf("write of 0x%03h ended with response %b", addr, resp));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    longint started;
    longint ended;
    axi_read(addr, data, resp, started, ended);
    if (resp !== RESP_OKAY) fail($sformatf("read of 0x%03h ended with response %b", addr, resp));
  endtask

  task automatic context_write(int qp, logic [127:0] word);
    for (int i = 0; i < 4; i++) begin
      reg_write(REG_CTX_DATA0 + 12'(4 * i), word[32 * i +: 32]);
    end
    reg_write(REG_CTX_QP, qp);
    reg_write(REG_CTX_CMD, 32'd1);
  endtask

  task automatic context_read(int qp, output logic [127:0] word);
    logic [31:0] part;
    reg_write(REG_CTX_QP, qp);
    reg_write(REG_CTX_CMD, 32'd0);
    for (int i = 0; i < 4; i++) begin
      reg_read(REG_CTX_DATA0 + 12'(4 * i), part);
      word[32 * i +: 32] = part;
    end
  endtask

  // The slot width is taken by an empty wheel, and both are empty here.
  task automatic set_slot_shift(int k);
    reg_write(REG_SLOT_SHIFT, k);
    wait_cycles(12);
  endtask

  // Reset and init

  task automatic start_up();
    logic [31:0] now;
    logic [31:0] status;
    logic [1:0] resp;
    longint started;
    longint ended;
    longint release_cycle;
    wait_cycles(6);
    next_tick();
    @(negedge clk);
    axil_rst_n = 1'b1;
    wait_cycles(4);

    // the core's flip-flops run again from the third edge after the pin is seen high
    @(posedge clk);
    release_cycle = cycle;
    now_base = cycle + 3;
    @(negedge clk);
    rst_n = 1'b1;
    while (req_ready !== 1'b1) begin
      @(posedge clk);
      if (cycle > release_cycle + 3 + INIT_MAX + 2) fail("req_ready still low after init");
    end
    ports_open = 1'b1;

    // the bench's count against NOW
    axi_read(REG_NOW, now, resp, started, ended);
    if (resp !== RESP_OKAY || longint'(now) < now_of(started) - NOW_SLACK || longint'(now) > now_of(ended) + NOW_SLACK) begin
      fail($sformatf("NOW reads %0d between now %0d and %0d", now, now_of(started), now_of(ended)));
    end

    // bank count of the build
    reg_read(REG_STATUS, status);
    if (int'(status[11:8]) != BANKS) begin
      fail($sformatf("STATUS gives %0d banks, the bench was built for %0d", status[11:8], BANKS));
    end
  endtask

  // Runs

  // One QP at line rate, 60 segments at path MTU 256, 512 and 1,024. Each
  // segment's time is followed by the interface's rule, with the SEND counted
  // anywhere from the command to SEND_MAX cycles after it.
  task automatic run_line_rate();
    localparam int SEGMENTS = 60;
    int k;
    int qp;
    int link;
    int size;
    int late;
    int early;
    longint worst;
    longint at;
    longint bound;
    logic [29:0] nst;
    logic [29:0] low;
    logic [29:0] high;
    logic [29:0] delta;
    logic [127:0] word;
    real interval;
    real spacing;
    real tolerance;
    start_up();
    reg_write(REG_TIMER_PERIOD, 0);
    reg_write(REG_BYTE_LIMIT, 65535);
    k = 0;
    set_slot_shift(k);

    for (int code = 1; code <= 3; code++) begin
      size = mtu_bytes(3'(code));
      delta = delta_of(RATE_LINE, size);
      qp = qp_in(code, 10 + code);
      link = code % 2;

      // rates first, so the time is counted from just before the command
      word = context_word(RATE_LINE, RATE_LINE, 4095, '0);
      for (int i = 0; i < 3; i++) begin
        reg_write(REG_CTX_DATA0 + 12'(4 * i), word[32 * i +: 32]);
      end
      nst = time_of(now_of(cycle) + 100);
      reg_write(REG_CTX_DATA0 + 12'hC, {2'b00, nst});
      reg_write(REG_CTX_QP, qp);
      reg_write(REG_CTX_CMD, 32'd1);
      send_request(next_request(qp, link, code, SEGMENTS * size));
      wait_drained(cycle_of(nst) - now_of(cycle) + SEGMENTS * (cycle_of(delta) + 40));
      check(sent_at[qp].size() == SEGMENTS,
            $sformatf("MTU %0d: %0d of %0d segments sent", size, sent_at[qp].size(), SEGMENTS));
      if (sent_at[qp].size() < 2) continue;

      // each segment against its time
      low = nst;
      high = nst;
      late = 0;
      early = 0;
      worst = -1000;
      for (int i = 0; i < sent_at[qp].size(); i++) begin
        at = sent_at[qp][i];
        bound = cycle_of(high) + (1 << k) + DUE_AFTER_SLOT;
        if (i == 0 && slot_start(cycle_of(nst), k) > accepted_at[qp] + ACT_MAX + INS_AFTER_ACT) begin
          bound = slot_start(cycle_of(nst), k) + DUE_AFTER_SLOT;
        end
        if (at > bound) begin
          if (late == 0) begin
            check(1'b0, $sformatf("MTU %0d: segment %0d sent at %0d, after %0d, one slot and %0d cycles from its time %0d",
                                  size, i, at, bound, DUE_AFTER_SLOT, cycle_of(high)));
          end
          late += 1;
        end
        if (at + NOW_SLACK < slot_start(cycle_of(low), k)) begin
          if (early == 0) begin
            check(1'b0, $sformatf("MTU %0d: segment %0d sent at %0d, before the start of its slot %0d",
                                  size, i, at, slot_start(cycle_of(low), k)));
          end
          early += 1;
        end
        if (at - cycle_of(low) > worst) worst = at - cycle_of(low);
        low = later(low, time_of(at - BURST)) + delta;
        high = later(high, time_of(at + SEND_MAX - BURST)) + delta;
      end
      check(late == 0 && early == 0, $sformatf("MTU %0d: %0d segments late, %0d early", size, late, early));
      $display("FIGURE first_after_slot_%0d %0d", size, sent_at[qp][0] - slot_start(cycle_of(nst), k));

      // The rate on average. The bounds on the first and last segments
      // leave this much of the spacing open.
      interval = real'(delta) / 16.0;
      spacing = real'(sent_at[qp][$] - sent_at[qp][0]) / real'(sent_at[qp].size() - 1);
      tolerance = real'((1 << k) + DUE_AFTER_SLOT + 2 * NOW_SLACK) / real'(SEGMENTS - 1);
      check(spacing <= interval + tolerance && spacing >= interval - tolerance,
            $sformatf("MTU %0d: commands %0.2f cycles apart, interval %0.4f cycles", size, spacing, interval));
      $display("FIGURE spacing_%0d %0.3f", size, spacing);
      $display("FIGURE interval_%0d %0.4f", size, interval);
      $display("FIGURE late_segments_%0d %0d", size, late);
      $display("FIGURE largest_lag_%0d %0d", size, worst);
      wait_cycles(100);
    end
    conclude();
  endtask

  // Lone QPs on link 0 with times far beyond the wheel, one slot each. The
  // data registers hold the rates, so each QP costs three writes.
  task automatic far_case(int k, int count, int ahead, int spacing, int jitter, string name);
    longint times [$];
    int listed;
    longint first;
    longint at;
    longint lateness;
    longint worst;
    int worst_qp;
    int late;
    int early;
    int missing;
    logic [127:0] word;
    set_slot_shift(k);
    word = context_word(300000, 300000, 4095, '0);
    for (int i = 0; i < 3; i++) begin
      reg_write(REG_CTX_DATA0 + 12'(4 * i), word[32 * i +: 32]);
    end
    first = now_of(cycle) + ahead;
    at = first;
    for (int qp = 0; qp < count; qp++) begin
      sent_at[qp].delete();
      times.push_back(at);
      reg_write(REG_CTX_DATA0 + 12'hC, {2'b00, time_of(at)});
      reg_write(REG_CTX_QP, qp);
      reg_write(REG_CTX_CMD, 32'd1);
      send_request(next_request(qp, 0, 3, 100));
      at += spacing + ((jitter > 0) ? int'(random() % (jitter + 1)) : 0);
    end
    wait_drained(times[$] - now_of(cycle) + 4000);

    late = 0;
    early = 0;
    missing = 0;
    listed = 0;
    worst = -1000;
    worst_qp = -1;
    foreach (times[qp]) begin
      if (accepted_at[qp] < times[0] && times[qp] > times[0] + (511 << k)) listed += 1;

      // a QP listed within 511 slots of its time never reaches the far list
      if (accepted_at[qp] + ACT_MAX + INS_AFTER_ACT + (511 << k) >= times[qp]) begin
        fail($sformatf("%s: QP %0d listed at %0d, too late for the far list with its time %0d", name, qp, accepted_at[qp], times[qp]));
      end
      if (sent_at[qp].size() != 1) begin
        missing += 1;
        continue;
      end
      lateness = sent_at[qp][0] - times[qp];
      if (lateness > worst) begin
        worst = lateness;
        worst_qp = qp;
      end
      if (lateness > (1 << k) + DUE_AFTER_SLOT) late += 1;
      if (sent_at[qp][0] + NOW_SLACK < slot_start(times[qp], k)) early += 1;
    end
    check(missing == 0, $sformatf("%s: %0d QPs never sent", name, missing));
    check(late == 0, $sformatf("%s: %0d of %0d QPs sent more than one slot and %0d cycles after their times, QP %0d by %0d cycles",
                               name, late, count, DUE_AFTER_SLOT, worst_qp, worst));
    check(early == 0, $sformatf("%s: %0d QPs sent before their slots", name, early));
    $display("FIGURE %s_far_list %0d", name, listed);
    $display("FIGURE %s_late %0d", name, late);
    $display("FIGURE %s_early %0d", name, early);
    $display("FIGURE %s_largest_lateness %0d", name, worst);
  endtask

  // The three writes of a QP take about 50 cycles. At 40 cycles between
  // times the writes fall behind, so the far list is longest when the first
  // QP falls due. With 8-cycle slots, a first time 40,000 cycles ahead keeps
  // about 700 QPs on it then, far more than one walker gets through in 256
  // slots.
  task automatic run_far_list();
    start_up();
    reg_write(REG_TIMER_PERIOD, 0);
    far_case(0, 150, 17000, 97, 32, "far_k0");
    far_case(3, 900, 40000, 40, 0, "far_k3");
    conclude();
  endtask

  // An idle QP whose last segment left 2^26 - 2^20 cycles ago, with the
  // timer stopped. Its time is that segment's plus one 1,024-byte interval,
  // modulo the 30-bit field.
  task automatic run_timer_stopped();
    localparam int WAIT_MAX = 2000;
    int k;
    int qp;
    longint bound;
    longint waited;
    logic [29:0] nst;
    logic [29:0] ahead;
    k = 0;
    qp = qp_in(3, 20);
    start_up();
    reg_write(REG_TIMER_PERIOD, 0);
    set_slot_shift(k);
    nst = time_of(now_of(cycle) - ((64'd1 << 26) - (64'd1 << 20))) + delta_of(300000, 1024);
    context_write(qp, context_word(300000, 300000, 4095, nst));
    send_request(next_request(qp, 1, 3, 100));
    wait_drained(WAIT_MAX);

    // As for any idle QP, the request starts it at the present.
    ahead = nst - time_of(accepted_at[qp]);
    $display("FIGURE stored_time_ahead %0d", ahead >> 4);
    bound = accepted_at[qp] + ACT_MAX + (1 << k) + DUE_AFTER_SLOT;
    if (sent_at[qp].size() > 0) begin
      waited = sent_at[qp][0] - accepted_at[qp];
      $display("FIGURE command_wait %0d", waited);
      check(sent_at[qp][0] <= bound, $sformatf("QP %0d sent %0d cycles after its request, bound %0d",
                                               qp, waited, bound - accepted_at[qp]));
    end else begin
      $display("FIGURE command_wait none");
      check(1'b0, $sformatf("QP %0d not sent within %0d cycles of its request", qp, WAIT_MAX));
    end
    conclude();
  endtask

  // A one-segment request and four CNPs in one bank with a timer period of 2
  // and of 1. Any bank that works at all serves them within a few of its lane's
  // operations, so SERVE_MAX only tells a working bank from a stopped one.
  // STAGE_F at 15 keeps every timer increase in fast recovery, where rt never
  // moves, so a CNP shows as an rt equal to some rc that the timer passed through.
  task automatic run_timer_period();
    localparam int SERVE_MAX = 400;
    localparam int RC_START = 100000;
    localparam int RT_START = 300000;
    int periods [2] = '{2, 1};
    int bank;
    int qp;
    int applied;
    int rc;
    bit matched;
    longint waited;
    logic [127:0] word;
    start_up();
    reg_write(REG_TIMER_PERIOD, 0);
    reg_write(REG_STAGE_F, 15);

    foreach (periods[phase]) begin
      bank = 5 + phase;
      for (int j = 0; j < 4; j++) begin
        context_write(qp_in(bank, 41 + j), context_word(RC_START, RT_START, 4095, '0));
      end
      qp = qp_in(bank, 40);
      reg_write(REG_TIMER_PERIOD, periods[phase]);
      wait_cycles(8);
      send_request(next_request(qp, phase, 5, 100));
      for (int j = 0; j < 4; j++) begin
        send_cnp(qp_in(bank, 41 + j));
      end
      wait_drained(SERVE_MAX);
      if (sent_at[qp].size() > 0) begin
        waited = sent_at[qp][0] - accepted_at[qp];
        $display("FIGURE command_wait_period%0d %0d", periods[phase], waited);
      end else begin
        $display("FIGURE command_wait_period%0d none", periods[phase]);
      end
      check(sent_at[qp].size() > 0, $sformatf("TIMER_PERIOD %0d: request of QP %0d in bank %0d not sent within %0d cycles",
                                              periods[phase], qp, bank, SERVE_MAX));

      // contexts read with the timer still running
      applied = 0;
      for (int j = 0; j < 4; j++) begin
        context_read(qp_in(bank, 41 + j), word);
        matched = 1'b0;
        rc = RC_START;
        for (int visit = 0; visit < 40; visit++) begin
          if (int'(word[39:20]) == rc) matched = 1'b1;
          rc = (RT_START + rc) >> 1;
        end
        if (matched) applied += 1;
      end
      $display("FIGURE cnps_taken_period%0d %0d", periods[phase], cnps_accepted - 4 * phase);
      $display("FIGURE cnps_applied_period%0d %0d", periods[phase], applied);
      check(applied == 4, $sformatf("TIMER_PERIOD %0d: %0d of 4 CNPs applied in bank %0d", periods[phase], applied, bank));

      // A stopped bank goes on once the timer stops, so the next phase starts clean.
      reg_write(REG_TIMER_PERIOD, 0);
      wait_drained(2000);
      if (pending_segments != 0 || cnp_queue.size() != 0) fail("bank still stopped with the timer off");
    end
    conclude();
  endtask

  // Thirty-two QPs of one bank at line rate, half on each link, each with two
  // requests of 64 KiB queued at all times. The bank serves about one segment
  // in two cycles, so each QP waits about 64 cycles for its turn on average.
  // We fail a QP that waits more than eight times the mean gap. That leaves
  // room for the uneven turns of any fair grant, and a QP passed over for
  // thousands of cycles while the others are served is far beyond it.
  task automatic run_starvation();
    localparam int QPS = 32;
    localparam longint WINDOW = 40000;
    localparam int FAIR_FACTOR = 8;
    int bank;
    int qp;
    int worst_qp;
    int over;
    longint start;
    longint finish;
    longint gap;
    longint worst;
    longint worst_at;
    longint counted;
    longint longest [QPS];
    real mean;
    bank = 2;
    start_up();
    start = now_of(cycle);
    for (int r = 0; r < 2; r++) begin
      for (int i = 0; i < QPS; i++) begin
        qp = qp_in(bank, i);
        refill[qp] = 1'b1;
        send_request(next_request(qp, i % 2, 3, 65536));
      end
    end
    wait_until(start + WINDOW + now_base);
    finish = now_of(cycle);

    // every wait between two segments, and the waits open at either end
    worst = 0;
    worst_qp = -1;
    worst_at = 0;
    counted = 0;
    for (int i = 0; i < QPS; i++) begin
      longint previous;
      qp = qp_in(bank, i);
      refill[qp] = 1'b0;
      previous = start;
      longest[i] = 0;
      for (int n = 0; n <= sent_at[qp].size(); n++) begin
        gap = ((n < sent_at[qp].size()) ? sent_at[qp][n] : finish) - previous;
        if (gap > longest[i]) longest[i] = gap;
        if (gap > worst) begin
          worst = gap;
          worst_qp = qp;
          worst_at = previous;
        end
        if (n < sent_at[qp].size()) previous = sent_at[qp][n];
      end
      counted += sent_at[qp].size();
    end
    mean = (counted > 0) ? real'(QPS) * real'(finish - start) / real'(counted) : real'(finish - start);
    over = 0;
    for (int i = 0; i < QPS; i++) begin
      if (real'(longest[i]) > FAIR_FACTOR * mean) over += 1;
    end
    $display("FIGURE segments %0d", counted);
    $display("FIGURE mean_gap %0.1f", mean);
    $display("FIGURE longest_wait %0d", worst);
    $display("FIGURE qps_over_bound %0d", over);
    check(counted > 0, "no segment sent");
    check(real'(worst) <= FAIR_FACTOR * mean,
          $sformatf("QP %0d waited %0d cycles from %0d, more than %0d times the mean gap of %0.1f cycles",
                    worst_qp, worst, worst_at, FAIR_FACTOR, mean));
    conclude();
  endtask

  // Trains

  // A SEND reaches its bank three or four cycles after its command when
  // nothing else waits for the bank, and only later under load, so a
  // segment's time counts from a present at least SEND_MIN cycles after the
  // command of the segment before it. A CNP reaches its bank five or six
  // cycles after its handshake when nothing else waits for the bank. We
  // hold a CNP during a train to those six cycles as well, although a
  // waiting SEND of the train can take one turn of the lane ahead of it.
  localparam int SEND_MIN = 3;
  localparam int CNP_MIN = 5;
  localparam int CNP_MAX = 6;
  // A change of the rate or the context binds the segments that leave more
  // than CHANGE_LAG cycles after it reaches the bank, and the ones before
  // may follow either the earlier or the later rule.
  localparam int CHANGE_LAG = 24;
  // SLOT_SHIFT at its reset value
  localparam int TRAIN_SHIFT = 3;
  // slot width that check_train holds the segments to
  int train_shift = TRAIN_SHIFT;
  // whether check_train prints its figures, and the largest lead that it found
  bit train_figures = 1'b1;
  longint train_lead = 0;
  localparam int TRAIN_LEAD = 200;
  localparam int RATE_HALF = RATE_LINE / 2;

  // indirect write during a train, from its CTX_CMD write to the response.
  // A write_rc below 0 stands for the train's own rate and alpha.
  int          write_qp = -1;
  longint      write_from = -1;
  longint      write_to = -1;
  logic [29:0] write_time = '0;
  int          write_rc = -1;
  int          write_alpha = -1;

  // changes that a train's QP met, each with the span in which it reached the bank
  longint change_from [$];
  longint change_to [$];
  bit     change_write [$];

  // A QP's context with its time TRAIN_LEAD cycles ahead, then one request
  task automatic begin_train(int qp, int link, int pmtu, int count, int rc, int alpha,
                             output logic [29:0] start);
    start = time_of(now_of(cycle) + TRAIN_LEAD);
    context_write(qp, context_word(rc, rc, alpha, start));
    send_request(next_request(qp, link, pmtu, count * mtu_bytes(3'(pmtu))));
  endtask

  // A train's times by the interface's rule, each SEND taken send_after
  // cycles after its command. A change marked in applies is met by every
  // SEND taken after its last cycle at the bank, or with latest clear, by
  // every SEND from its first cycle. Gives the time after the last SEND, and
  // in times the time of each segment.
  function automatic logic [29:0] train_times(int qp, logic [29:0] start, int rc, int alpha, int size, int burst,
                                              int send_after, bit latest, bit applies [$],
                                              output logic [29:0] times [$]);
    logic [29:0] nst;
    longint present;
    int cut_rc;
    int cut_alpha;
    bit written;
    nst = start;
    written = 1'b0;
    times.delete();
    foreach (sent_at[qp][i]) begin
      times.push_back(nst);
      present = sent_at[qp][i] + send_after;
      cut_rc = rc;
      cut_alpha = alpha;
      foreach (change_to[j]) begin
        if (!applies[j] || present <= (latest ? change_to[j] : change_from[j] - 1)) continue;
        if (!change_write[j]) begin
          cnp_cut(cut_rc, cut_alpha);
        end else begin
          if (write_rc >= 0) begin
            cut_rc = write_rc;
            cut_alpha = write_alpha;
          end
          if (!written) begin
            nst = write_time;
            written = 1'b1;
          end
        end
      end
      nst = later(nst, time_of(present - burst)) + delta_of(cut_rc, size);
    end
    return nst;
  endfunction

  // Context-lane reads of CNPs and indirect writes, by QP. Behind a backlog
  // of CNPs a CNP reaches its bank about 28 cycles after its handshake, far
  // outside CNP_MIN and CNP_MAX, so runs at a busy bank take it from here.
  longint cnp_read_at [2048][$];
  longint write_read_at [2048][$];

  generate
    for (genvar b = 0; b < BANKS; b++) begin : g_lane
      always @(posedge clk) begin
        int qp;
        if (ports_open && dut.g_bank[b].u_bank.ctx_read === 1'b1) begin
          qp = BANKS * int'(dut.g_bank[b].u_bank.ctx_read_row) + b;
          if (dut.g_bank[b].u_bank.grant_cnp === 1'b1) cnp_read_at[qp].push_back(now_of(cycle));
          if (dut.g_bank[b].u_bank.grant_ind === 1'b1 && dut.g_bank[b].u_bank.ind_write === 1'b1) begin
            write_read_at[qp].push_back(now_of(cycle));
          end
        end
      end
    end
  endgenerate

  // Each segment against the slot of the earliest time that the interface
  // allows it. That time takes each SEND at SEND_MIN cycles after its
  // command and each change at the last cycle in which it can reach the
  // bank, and leaves out the changes that the segment may not yet follow.
  // The time that the bank holds at the end takes every change. Its high
  // bound takes each change from its first cycle and each SEND at SEND_MAX,
  // which holds only for a QP alone on its link. With at_bank set, a CNP
  // reaches the bank in the cycle of its context-lane read.
  task automatic check_train(string name, int qp, logic [29:0] start, int rc, int alpha,
                             int size, int count, int burst, bit alone, bit at_bank = 1'b0);
    int cut_rc;
    int cut_alpha;
    int early;
    int either_rule;
    int earlier_rule;
    bit placed;
    longint reach_from;
    longint reach_to;
    longint at;
    longint lead;
    longint worst;
    longint gap;
    bit every [$];
    bit applies [$];
    logic [29:0] low [$];
    logic [29:0] high [$];
    logic [29:0] times [$];
    logic [29:0] earliest [$];
    logic [29:0] low_end;
    logic [29:0] high_end;
    logic [29:0] stored;
    logic [127:0] word;
    check(sent_at[qp].size() == count, $sformatf("%s: %0d of %0d segments of QP %0d sent", name, sent_at[qp].size(), count, qp));

    // changes at the bank, in order
    change_from.delete();
    change_to.delete();
    change_write.delete();
    placed = (write_qp != qp);
    if (at_bank) begin
      check(cnp_read_at[qp].size() == cnp_taken[qp].size(),
            $sformatf("%s: %0d CNPs of QP %0d taken and %0d read at its bank", name, cnp_taken[qp].size(), qp, cnp_read_at[qp].size()));
    end
    foreach (cnp_taken[qp][m]) begin
      if (at_bank && m < cnp_read_at[qp].size()) begin
        reach_from = cnp_read_at[qp][m];
        reach_to = cnp_read_at[qp][m];
      end else begin
        reach_from = cnp_taken[qp][m] + CNP_MIN;
        reach_to = cnp_taken[qp][m] + CNP_MAX;
      end
      if (!placed && reach_from > write_from) begin
        change_from.push_back(write_from);
        change_to.push_back(write_to);
        change_write.push_back(1'b1);
        placed = 1'b1;
      end
      change_from.push_back(reach_from);
      change_to.push_back(reach_to);
      change_write.push_back(1'b0);
    end
    if (!placed) begin
      change_from.push_back(write_from);
      change_to.push_back(write_to);
      change_write.push_back(1'b1);
    end
    every.delete();
    foreach (change_to[j]) every.push_back(1'b1);

    // the bank's context once the train has ended
    context_read(qp, word);
    stored = word[125:96];
    cut_rc = rc;
    cut_alpha = alpha;
    foreach (change_write[j]) begin
      if (!change_write[j]) begin
        cnp_cut(cut_rc, cut_alpha);
      end else if (write_rc >= 0) begin
        cut_rc = write_rc;
        cut_alpha = write_alpha;
      end
    end
    check(int'(word[19:0]) == cut_rc && int'(word[51:40]) == cut_alpha,
          $sformatf("%s: QP %0d ends with rc %0d and alpha %0d after %0d CNPs, expected %0d and %0d",
                    name, qp, word[19:0], word[51:40], cnp_taken[qp].size(), cut_rc, cut_alpha));

    // the bank's time
    low_end = train_times(qp, start, rc, alpha, size, burst, SEND_MIN, 1'b1, every, low);
    high_end = train_times(qp, start, rc, alpha, size, burst, SEND_MAX, 1'b0, every, high);
    if (alone) begin
      check(later(stored, low_end) == stored && later(high_end, stored) == high_end,
            $sformatf("%s: QP %0d stored time %0d outside %0d to %0d", name, qp, cycle_of(stored), cycle_of(low_end), cycle_of(high_end)));
    end

    // earliest time of each segment
    earliest.delete();
    either_rule = 0;
    earlier_rule = 0;
    foreach (sent_at[qp][i]) begin
      applies.delete();
      foreach (change_to[j]) applies.push_back(sent_at[qp][i] > change_to[j] + CHANGE_LAG);
      void'(train_times(qp, start, rc, alpha, size, burst, SEND_MIN, 1'b1, applies, times));
      earliest.push_back(times[i]);
      if (times[i] != low[i]) begin
        either_rule += 1;
        if (sent_at[qp][i] + NOW_SLACK < slot_start(cycle_of(low[i]), train_shift)) earlier_rule += 1;
      end
    end

    // departures
    early = 0;
    worst = -1000;
    gap = 0;
    foreach (sent_at[qp][i]) begin
      at = sent_at[qp][i];
      if (i > 0 && at - sent_at[qp][i - 1] > gap) gap = at - sent_at[qp][i - 1];
      lead = slot_start(cycle_of(earliest[i]), train_shift) - at;
      if (lead > worst) worst = lead;
      if (lead > NOW_SLACK) begin
        if (early == 0) begin
          check(1'b0, $sformatf("%s: QP %0d segment %0d sent at %0d, before the start %0d of the slot of its time %0d",
                                name, qp, i, at, slot_start(cycle_of(earliest[i]), train_shift), cycle_of(earliest[i])));
        end
        early += 1;
      end
    end
    check(early == 0, $sformatf("%s: %0d of %0d segments of QP %0d sent before their slots", name, early, sent_at[qp].size(), qp));
    train_lead = worst;
    if (!train_figures) return;
    $display("FIGURE %s_segments %0d", name, sent_at[qp].size());
    $display("FIGURE %s_cnps %0d", name, cnp_taken[qp].size());
    $display("FIGURE %s_either_rule %0d", name, either_rule);
    $display("FIGURE %s_earlier_rule %0d", name, earlier_rule);
    $display("FIGURE %s_early %0d", name, early);
    $display("FIGURE %s_largest_lead %0d", name, worst);
    if (sent_at[qp].size() > 1) begin
      $display("FIGURE %s_spacing %0.2f", name, real'(sent_at[qp][$] - sent_at[qp][0]) / real'(sent_at[qp].size() - 1));
      $display("FIGURE %s_longest_gap %0d", name, gap);
    end
  endtask

  // One QP at half line rate with 160 segments of 256 bytes and a CNP in
  // their midst, then another with 60 segments of 1,024 bytes and four CNPs,
  // each taken just after one of its commands.
  task automatic run_train_cnp();
    int qp;
    logic [29:0] start;
    start_up();
    reg_write(REG_TIMER_PERIOD, 0);
    reg_write(REG_BYTE_LIMIT, 65535);
    reg_write(REG_ALPHA_G, 8);

    // one CNP
    qp = 9;
    begin_train(qp, 0, 1, 160, RATE_HALF, 2048, start);
    wait_cycles(300);
    send_cnp(qp);
    wait_drained(8000);
    check_train("one_cnp", qp, start, RATE_HALF, 2048, 256, 160, BURST, 1'b1);

    // four CNPs
    qp = 18;
    begin_train(qp, 1, 3, 60, RATE_HALF, 2048, start);
    for (int n = 10; n <= 34; n += 8) begin
      wait_segments(qp, n, 2000);
      send_cnp(qp);
    end
    wait_drained(8000);
    check_train("four_cnps", qp, start, RATE_HALF, 2048, 1024, 60, BURST, 1'b1);
    conclude();
  endtask

  // A context write in the midst of a train at half line rate puts the QP's
  // time 2,000 cycles ahead. The write has reached the bank by the time its
  // response is raised, and every segment that leaves more than CHANGE_LAG
  // cycles after that is held to the times that follow the written one.
  task automatic run_train_context_write();
    int qp;
    int after;
    logic [29:0] start;
    logic [127:0] word;
    start_up();
    reg_write(REG_TIMER_PERIOD, 0);
    reg_write(REG_BYTE_LIMIT, 65535);

    qp = 9;
    begin_train(qp, 0, 1, 160, RATE_HALF, 2048, start);
    wait_cycles(300);
    word = context_word(RATE_HALF, RATE_HALF, 2048, '0);
    reg_write(REG_CTX_QP, qp);
    for (int i = 0; i < 3; i++) begin
      reg_write(REG_CTX_DATA0 + 12'(4 * i), word[32 * i +: 32]);
    end

    // time last, so that it is still about 2,000 cycles ahead when the command lands
    write_time = time_of(now_of(cycle) + 2000);
    reg_write(REG_CTX_DATA0 + 12'hC, {2'b00, write_time});
    write_qp = qp;
    write_from = now_of(cycle);
    reg_write(REG_CTX_CMD, 32'd1);
    write_to = response_at;
    wait_drained(8000);

    after = 0;
    foreach (sent_at[qp][i]) begin
      if (sent_at[qp][i] > write_to) after += 1;
    end
    $display("FIGURE write_span %0d", write_to - write_from);
    $display("FIGURE written_time_ahead %0d", cycle_of(write_time) - write_to);
    $display("FIGURE segments_after_write %0d", after);
    check_train("write", qp, start, RATE_HALF, 2048, 256, 160, BURST, 1'b1);
    conclude();
  endtask

  // A train at line rate with BURST 0, then one at half line rate whose
  // link's credits are held for 400 cycles in its midst, with BURST 64.
  task automatic run_train_burst();
    localparam int STALL = 400;
    int qp;
    logic [29:0] start;
    start_up();
    reg_write(REG_TIMER_PERIOD, 0);
    reg_write(REG_BYTE_LIMIT, 65535);

    // BURST 0
    reg_write(REG_BURST, 0);
    qp = 9;
    begin_train(qp, 0, 1, 160, RATE_LINE, 2048, start);
    wait_drained(8000);
    check_train("burst0", qp, start, RATE_LINE, 2048, 256, 160, 0, 1'b1);

    // credit stall
    reg_write(REG_BURST, BURST);
    qp = 18;
    begin_train(qp, 0, 1, 160, RATE_HALF, 2048, start);
    wait_cycles(300);
    credit_hold[0] = 1'b1;
    wait_cycles(STALL);
    credit_hold[0] = 1'b0;
    wait_drained(8000);
    check_train("stall", qp, start, RATE_HALF, 2048, 256, 160, BURST, 1'b1);
    conclude();
  endtask

  // A 256-byte train at line rate on link 0 with 40 one-segment requests of
  // the other banks offered beside it, on the same link. The train takes one
  // command in about three, so the others can have about two in three.
  // Then two such trains of bank 0, one on each link, which share its lanes.
  task automatic run_train_port();
    localparam int OTHERS = 40;
    localparam real OTHERS_SPACING_MAX = 2.0;
    localparam longint TWO_LIMIT = 6000;
    int qp;
    int others [OTHERS];
    int pair [2];
    int missing;
    longint first;
    longint last;
    longint offered;
    longint window_train;
    real spacing;
    logic [29:0] start;
    logic [29:0] starts [2];
    start_up();
    reg_write(REG_TIMER_PERIOD, 0);
    reg_write(REG_BYTE_LIMIT, 65535);

    // one train and the others
    qp = qp_in(0, 1);
    begin_train(qp, 0, 1, 200, RATE_LINE, 4095, start);
    wait_segments(qp, 8, 2000);
    offered = now_of(cycle);
    foreach (others[i]) begin
      others[i] = qp_in(1 + i % (BANKS - 1), i + 10);
      send_request(next_request(others[i], 0, 1, 256));
    end
    wait_drained(8000);
    first = -1;
    last = -1;
    missing = 0;
    foreach (others[i]) begin
      if (sent_at[others[i]].size() != 1) begin
        missing += 1;
        continue;
      end
      if (first < 0 || sent_at[others[i]][0] < first) first = sent_at[others[i]][0];
      if (sent_at[others[i]][0] > last) last = sent_at[others[i]][0];
    end
    check(missing == 0, $sformatf("%0d of %0d one-segment requests not sent", missing, OTHERS));
    window_train = 0;
    foreach (sent_at[qp][i]) begin
      if (sent_at[qp][i] >= first && sent_at[qp][i] <= last) window_train += 1;
    end
    spacing = real'(last - first + 1) / real'(OTHERS);
    $display("FIGURE others_first_after_offer %0d", first - offered);
    $display("FIGURE others_spacing %0.2f", spacing);
    $display("FIGURE train_commands_beside %0d", window_train);
    $display("FIGURE link_commands_per_cycle %0.2f", real'(OTHERS + window_train) / real'(last - first + 1));
    check(spacing <= OTHERS_SPACING_MAX, $sformatf("%0d one-segment requests beside a train took %0.2f cycles each, more than %0.1f",
                                                   OTHERS, spacing, OTHERS_SPACING_MAX));
    check_train("beside", qp, start, RATE_LINE, 4095, 256, 200, BURST, 1'b0);

    // two trains in one bank
    pair[0] = qp_in(0, 2);
    pair[1] = qp_in(0, 3);
    foreach (pair[p]) begin
      begin_train(pair[p], p, 1, 200, RATE_LINE, 4095, starts[p]);
    end
    wait_drained(TWO_LIMIT);
    foreach (pair[p]) begin
      check_train($sformatf("pair%0d", p), pair[p], starts[p], RATE_LINE, 4095, 256, 200, BURST, 1'b0);
    end
    conclude();
  endtask

  // ENQ queue

  // picks from the intake's ENQ queue, by entry
  longint enq_picks [8] = '{default: 0};

  always @(posedge clk) begin
    if (ports_open && dut.u_intake.enq_from_queue === 1'b1) begin
      for (int e = 0; e < 8; e++) begin
        if (dut.u_intake.enq_pick[e] === 1'b1) enq_picks[e] += 1;
      end
    end
  end

  // A duplicate ENQ to a QP that is still listed only rewrites its tail, so
  // no command shows it. Each ENQ that the intake hands on is therefore
  // matched against an accepted request of its QP.
  always @(posedge clk) begin
    int qp;
    if (!finished && ports_open) begin
      for (int b = 0; b < BANKS; b++) begin
        if (dut.enq_in_valid[b] === 1'b1 && dut.enq_in_ready[b] === 1'b1) begin
          qp = int'(dut.enq_in_data[10:0]);
          if (qp % BANKS != b) begin
            fail($sformatf("ENQ for QP %0d handed to bank %0d", qp, b));
          end else if (enq_owed[qp] == 0) begin
            fail($sformatf("ENQ for QP %0d with no request waiting for one", qp));
          end else begin
            enq_owed[qp] -= 1;
          end
        end
      end
    end
  end

  // Bursts of k requests for QPs of bank 0, sent back to back, each followed
  // by two requests for QPs of one other bank, for k from 1 to RUN_MAX. Each
  // burst drains before the next. Bank 0 takes an ENQ at most every other
  // cycle, so its ENQs fill the intake's queue to about k / 2 at first, and
  // nearly to the top once the segments keep its link lane busy. An ENQ of
  // the other bank that arrives while a queued ENQ of bank 0 is being picked
  // is queued behind them and taken from that depth in the next cycle. The
  // second request of the pair finds its bank closed when the first went
  // straight through, so it can land in the last entry of a full queue.
  //
  // Bound on each request, from its handshake to its last command. Its ENQ
  // reaches the bank and the QP is listed (ACT_MAX and INS_AFTER_ACT), and it
  // is sent as a QP listed after its slot began, within one slot and
  // DUE_AFTER_SLOT. Its second segment follows one interval after the first
  // SEND reaches the bank (SEND_MAX). Every other segment of bank 0 in the
  // burst can go ahead of it, each adding up to SEGMENT_TURN cycles, as both
  // links are walked. The other bank holds two QPs, so the bound of bank 0
  // covers it.
  task automatic run_enq_queue();
    localparam int ROUNDS = 2;
    localparam int RUN_MAX = 24;
    localparam int OTHERS = 2;
    localparam int SEGMENT_TURN = 10;
    localparam int QUIET = 200;
    int qp;
    int bank;
    int length;
    int segments;
    int requests;
    int missing;
    int late;
    int worst_qp;
    int qps [$];
    longint waited;
    longint worst;
    longint bound;
    longint largest_bound;
    longint start;
    real interval;
    start_up();
    interval = real'(delta_of(RATE_LINE, 256)) / 16.0;
    requests = 0;
    missing = 0;
    late = 0;
    worst = 0;
    worst_qp = -1;
    largest_bound = 0;

    for (int round = 0; round < ROUNDS; round++) begin
      for (int k = 1; k <= RUN_MAX; k++) begin
        qps.delete();
        segments = 0;
        for (int i = 0; i < k + OTHERS; i++) begin
          bank = (i < k) ? 0 : 1 + (k + round) % (BANKS - 1);
          qp = (i < k) ? qp_in(0, i + 8 * round) : qp_in(bank, 100 + 32 * (i - k) + k);
          length = ((i + k + round) % 2 == 0) ? 256 : 512;
          if (bank == 0) segments += length / 256;
          accepted_times[qp].delete();
          finished_at[qp].delete();
          qps.push_back(qp);
          send_request(next_request(qp, (i + round) % 2, 1, length));
        end
        requests += qps.size();
        bound = ACT_MAX + INS_AFTER_ACT + (1 << TRAIN_SHIFT) + DUE_AFTER_SLOT + SEND_MAX + int'(interval + 1.0) +
                SEGMENT_TURN * segments;
        if (bound > largest_bound) largest_bound = bound;

        // The quiet cycles let a late stray command show as one with no request outstanding.
        start = cycle;
        wait_drained(qps.size() + bound);
        wait_cycles(QUIET);
        check(request_queue.size() == 0 && pending_segments == 0,
              $sformatf("burst %0d of round %0d: %0d requests not taken and %0d segments not sent after %0d cycles",
                        k, round, request_queue.size(), pending_segments, cycle - start));

        foreach (qps[r]) begin
          qp = qps[r];
          if (finished_at[qp].size() != 1 || accepted_times[qp].size() != 1) begin
            missing += 1;
            continue;
          end
          waited = finished_at[qp][0] - accepted_times[qp][0];
          if (waited > worst) begin
            worst = waited;
            worst_qp = qp;
          end
          if (waited > bound) begin
            if (late == 0) begin
              check(1'b0, $sformatf("burst %0d of round %0d: QP %0d finished %0d cycles after its request, bound %0d",
                                    k, round, qp, waited, bound));
            end
            late += 1;
          end
        end
      end
    end
    check(missing == 0, $sformatf("%0d of %0d requests not finished", missing, requests));
    check(late == 0, $sformatf("%0d of %0d requests finished after their bound", late, requests));

    // The run only proves the queue's gap logic where it picks from every depth.
    for (int e = 1; e < 8; e++) begin
      check(enq_picks[e] > 0, $sformatf("no ENQ picked from entry %0d of the intake's queue", e));
    end
    $display("FIGURE enq_requests %0d", requests);
    $display("FIGURE enq_commands %0d", commands);
    $display("FIGURE enq_longest_wait %0d", worst);
    $display("FIGURE enq_longest_wait_qp %0d", worst_qp);
    $display("FIGURE enq_wait_bound %0d", largest_bound);
    for (int e = 0; e < 8; e++) begin
      $display("FIGURE enq_picks_entry%0d %0d", e, enq_picks[e]);
    end
    conclude();
  endtask

  // Busy bank

  // Thirty-two QPs at line rate in consecutive rows of one bank, on
  // alternate links, each kept with two 64 KiB requests open. Every 8 cycles
  // the feeder gives a request to the next QP that has fewer than two. The
  // interface bounds a walker's wait by the other walkers' pops but gives no
  // figure for a QP's gap between segments, so we hold each QP to eight times
  // the mean gap of its link's QPs, as the starvation run does.
  task automatic run_train_busy_bank();
    localparam int QPS = 32;
    localparam int OPEN = 2;
    localparam int FEED_EVERY = 8;
    localparam longint WINDOW = 12000;
    localparam int FAIR_FACTOR = 8;
    localparam int BANK = BANKS - 1;
    localparam int FIRST_ROW = 89;
    int qp;
    int next;
    int over;
    int worst_qp;
    int issued [QPS];
    int longest_after [QPS];
    longint start;
    longint finish;
    longint gap;
    longint worst;
    longint worst_at;
    longint longest [QPS];
    longint longest_at [QPS];
    longint span [2];
    longint counted [2];
    real mean [2];
    logic [127:0] word;
    start_up();
    reg_write(REG_TIMER_PERIOD, 248);
    set_slot_shift(3);
    reg_write(REG_BURST, 64);

    // contexts, the rates written once
    word = context_word(RATE_LINE, RATE_LINE, 4095, '0);
    for (int i = 0; i < 3; i++) begin
      reg_write(REG_CTX_DATA0 + 12'(4 * i), word[32 * i +: 32]);
    end
    for (int i = 0; i < QPS; i++) begin
      qp = qp_in(BANK, FIRST_ROW + i);
      reg_write(REG_CTX_DATA0 + 12'hC, {2'b00, time_of(now_of(cycle))});
      reg_write(REG_CTX_QP, qp);
      reg_write(REG_CTX_CMD, 32'd1);
      issued[i] = 0;
    end

    // feeder
    start = now_of(cycle);
    finish = start + WINDOW;
    next = 0;
    while (now_of(cycle) < finish) begin
      for (int n = 0; n < QPS; n++) begin
        int i = (next + n) % QPS;
        qp = qp_in(BANK, FIRST_ROW + i);
        if (issued[i] - finished_at[qp].size() < OPEN) begin
          send_request(next_request(qp, i % 2, 3, 65536));
          issued[i] += 1;
          next = (i + 1) % QPS;
          break;
        end
      end
      wait_cycles(FEED_EVERY);
    end
    finish = now_of(cycle);

    // gaps from each QP's first segment to the end, the last one still open
    span = '{0, 0};
    counted = '{0, 0};
    for (int i = 0; i < QPS; i++) begin
      qp = qp_in(BANK, FIRST_ROW + i);
      longest[i] = finish - start;
      longest_at[i] = start;
      longest_after[i] = 0;
      if (sent_at[qp].size() == 0) continue;
      longest[i] = 0;
      for (int n = 1; n <= sent_at[qp].size(); n++) begin
        gap = ((n < sent_at[qp].size()) ? sent_at[qp][n] : finish) - sent_at[qp][n - 1];
        if (gap > longest[i]) begin
          longest[i] = gap;
          longest_at[i] = sent_at[qp][n - 1];
          longest_after[i] = n;
        end
      end
      span[i % 2] += finish - sent_at[qp][0];
      counted[i % 2] += sent_at[qp].size();
    end
    foreach (mean[link]) begin
      mean[link] = (counted[link] > 0) ? real'(span[link]) / real'(counted[link]) : real'(finish - start);
    end

    over = 0;
    worst = -1;
    worst_qp = -1;
    worst_at = 0;
    for (int i = 0; i < QPS; i++) begin
      qp = qp_in(BANK, FIRST_ROW + i);
      check(real'(longest[i]) <= FAIR_FACTOR * mean[i % 2],
            $sformatf("QP %0d on link %0d sent nothing for %0d cycles from %0d, after its segment %0d, more than %0d times its link's mean gap of %0.1f cycles",
                      qp, i % 2, longest[i], longest_at[i], longest_after[i], FAIR_FACTOR, mean[i % 2]));
      if (real'(longest[i]) > FAIR_FACTOR * mean[i % 2]) over += 1;
      if (longest[i] > worst) begin
        worst = longest[i];
        worst_qp = qp;
        worst_at = longest_at[i];
      end
    end
    foreach (mean[link]) begin
      $display("FIGURE busy_segments_link%0d %0d", link, counted[link]);
      $display("FIGURE busy_mean_gap_link%0d %0.1f", link, mean[link]);
    end
    $display("FIGURE busy_longest_gap %0d", worst);
    $display("FIGURE busy_longest_gap_qp %0d", worst_qp);
    $display("FIGURE busy_longest_gap_from %0d", worst_at);
    $display("FIGURE busy_qps_over_bound %0d", over);
    conclude();
  endtask

  // Written time

  // A QP at 40,000 units alone on its link sends 12 segments of 1,024 bytes
  // as a train, about 105 cycles apart. Twenty cycles after its first, a
  // context write sets 300,000 units and a time that is ahead cycles on from
  // the first of its register writes. The write's response comes once the
  // bank has done it. The next segment may still leave in the QP's old slot,
  // and so may any that leaves within CHANGE_LAG cycles of the response, but
  // none after those may leave before the slot of the written time.
  task automatic written_case(int k, int ahead, int qp, int link);
    localparam int SEGMENTS = 12;
    localparam int SLOW = 40000;
    localparam int FAST = 300000;
    localparam int WRITE_AFTER = 20;
    string name;
    int after;
    int early;
    longint lead;
    longint worst;
    logic [29:0] nst;
    logic [29:0] written;
    logic [127:0] word;
    name = $sformatf("written_k%0d_d%0d", k, ahead);
    set_slot_shift(k);

    // rates first, so the time is counted from just before the command
    word = context_word(SLOW, SLOW, 4095, '0);
    for (int i = 0; i < 3; i++) begin
      reg_write(REG_CTX_DATA0 + 12'(4 * i), word[32 * i +: 32]);
    end
    nst = time_of(now_of(cycle) + 50);
    reg_write(REG_CTX_DATA0 + 12'hC, {2'b00, nst});
    reg_write(REG_CTX_QP, qp);
    reg_write(REG_CTX_CMD, 32'd1);
    send_request(next_request(qp, link, 3, SEGMENTS * 1024));

    // the write
    wait_segments(qp, 1, 2000);
    if (sent_at[qp].size() == 0) begin
      check(1'b0, $sformatf("%s: QP %0d sent nothing", name, qp));
      return;
    end
    wait_until(sent_at[qp][0] + WRITE_AFTER + now_base);
    written = time_of(now_of(cycle) + ahead);
    word = context_word(FAST, FAST, 4095, written);
    for (int i = 0; i < 4; i++) begin
      reg_write(REG_CTX_DATA0 + 12'(4 * i), word[32 * i +: 32]);
    end
    reg_write(REG_CTX_QP, qp);
    write_from = now_of(cycle);
    reg_write(REG_CTX_CMD, 32'd1);
    write_to = response_at;
    wait_drained(cycle_of(written) - now_of(cycle) + SEGMENTS * 40 + 400);
    check(sent_at[qp].size() == SEGMENTS, $sformatf("%s: %0d of %0d segments of QP %0d sent", name, sent_at[qp].size(), SEGMENTS, qp));

    // segments after the response
    after = 0;
    early = 0;
    worst = -1000;
    foreach (sent_at[qp][i]) begin
      if (sent_at[qp][i] <= write_to) continue;
      after += 1;
      if (after == 1 || sent_at[qp][i] <= write_to + CHANGE_LAG) continue;
      lead = slot_start(cycle_of(written), k) - sent_at[qp][i];
      if (lead > worst) worst = lead;
      if (lead > NOW_SLACK) begin
        if (early == 0) begin
          check(1'b0, $sformatf("%s: QP %0d segment %0d sent at %0d, %0d cycles before the start %0d of the slot of its written time %0d",
                                name, qp, i, sent_at[qp][i], lead, slot_start(cycle_of(written), k), cycle_of(written)));
        end
        early += 1;
      end
    end
    check(after >= 2, $sformatf("%s: only %0d segments of QP %0d left after the write's response", name, after, qp));
    check(early == 0, $sformatf("%s: %0d segments of QP %0d sent before the slot of the written time", name, early, qp));
    $display("FIGURE %s_write_span %0d", name, write_to - write_from);
    $display("FIGURE %s_written_ahead %0d", name, cycle_of(written) - write_to);
    $display("FIGURE %s_segments_after %0d", name, after);
    $display("FIGURE %s_early %0d", name, early);
    $display("FIGURE %s_largest_lead %0d", name, worst);
    wait_cycles(100);
  endtask

  // three written times at each slot width
  task automatic run_train_written_time();
    int shifts [2] = '{0, 3};
    int aheads [3] = '{400, 611, 800};
    int index;
    start_up();
    reg_write(REG_TIMER_PERIOD, 0);
    index = 0;
    foreach (shifts[s]) begin
      foreach (aheads[a]) begin
        written_case(shifts[s], aheads[a], qp_in(index, 40 + index), index % 2);
        index += 1;
      end
    end
    conclude();
  endtask

  // A credit stall on each link in turn, with 96 one-segment requests of
  // every bank waiting on it. The calendar's DUE queue fills while the
  // link holds its credits, and then pops from a full queue as they come
  // back. Every command is checked against its request as usual.
  task automatic run_credit_stall();
    localparam int QPS = 96;
    localparam int STALL = 2000;
    int qp;
    longint started;
    start_up();
    reg_write(REG_TIMER_PERIOD, 0);
    for (int p = 0; p < 2; p++) begin
      credit_hold[p] = 1'b1;
      for (int i = 0; i < QPS; i++) begin
        qp = qp_in(i % BANKS, 100 + p * QPS + i / BANKS);
        send_request(next_request(qp, p, 1, 256));
      end
      wait_cycles(STALL);
      started = cycle;
      credit_hold[p] = 1'b0;
      wait_drained(20000);
      check(pending_segments == 0 && request_queue.size() == 0,
            $sformatf("link %0d: %0d segments and %0d requests left %0d cycles after the stall",
                      p, pending_segments, request_queue.size(), cycle - started));
      $display("FIGURE stall_link%0d_drain_cycles %0d", p, cycle - started);
    end
    conclude();
  endtask

  // Due while the link is stalled

  // A link holds its credits while one-segment requests of the other banks
  // use them up, and any beyond 16 stay queued. A QP at 300,000 units then
  // gets one request of eight 1,024-byte segments, so it falls due and waits
  // for credit at the segmenter. While it waits, its rate is cut by cnps
  // CNPs, or with cnps 0 a context write sets 40,000 units and a time ahead
  // cycles on. The credits come back HOLD_AFTER cycles later, long after the
  // change has reached the bank, so only the first segment may keep the old
  // rate and time.
  task automatic due_wait_case(string name, int qp, int link, int k, int others, int first_row, int cnps, int ahead);
    localparam int FAST = 300000;
    localparam int SLOW = 40000;
    localparam int SEGMENTS = 8;
    localparam int LEAD = 40;
    localparam int SETTLE = 300;
    localparam int HOLD_AFTER = 200;
    localparam int STALL_MAX = 2000;
    localparam int DRAIN_MAX = 4000;
    int other;
    longint started;
    longint changed;
    longint released;
    logic [29:0] start;
    logic [127:0] word;
    set_slot_shift(k);
    train_shift = k;

    // credits used up
    credit_hold[link] = 1'b1;
    for (int i = 0; i < others; i++) begin
      other = qp_in((qp + 1 + i % (BANKS - 1)) % BANKS, first_row + i / (BANKS - 1));
      send_request(next_request(other, link, 1, 256));
    end
    started = cycle;
    while (outstanding[link] < credit_limit && cycle < started + STALL_MAX) @(posedge clk);

    // the fast QP falls due
    start = time_of(now_of(cycle) + LEAD);
    context_write(qp, context_word(FAST, FAST, 4095, start));
    wait_cycles(SETTLE);
    send_request(next_request(qp, link, 3, SEGMENTS * 1024));
    wait_cycles(SETTLE);
    check(sent_at[qp].size() == 0 && outstanding[link] >= credit_limit,
          $sformatf("%s: QP %0d sent %0d segments with %0d outstanding on link %0d before the change",
                    name, qp, sent_at[qp].size(), outstanding[link], link));

    // the change
    if (cnps == 0) begin
      write_time = time_of(now_of(cycle) + ahead);
      write_rc = SLOW;
      write_alpha = 4095;
      word = context_word(SLOW, SLOW, 4095, write_time);
      for (int i = 0; i < 4; i++) begin
        reg_write(REG_CTX_DATA0 + 12'(4 * i), word[32 * i +: 32]);
      end
      reg_write(REG_CTX_QP, qp);
      write_qp = qp;
      write_from = now_of(cycle);
      reg_write(REG_CTX_CMD, 32'd1);
      write_to = response_at;
      changed = write_to;
    end else begin
      for (int n = 0; n < cnps; n++) send_cnp(qp);
      while (cnp_taken[qp].size() < cnps) @(posedge clk);
      changed = cnp_taken[qp][$] + CNP_MAX;
    end
    wait_cycles(HOLD_AFTER);
    released = now_of(cycle);
    credit_hold[link] = 1'b0;

    wait_drained(DRAIN_MAX);
    check(request_queue.size() == 0 && pending_segments == 0,
          $sformatf("%s: %0d requests and %0d segments left %0d cycles after the credits came back",
                    name, request_queue.size(), pending_segments, now_of(cycle) - released));
    if (sent_at[qp].size() > 0) begin
      $display("FIGURE %s_first_after_release %0d", name, sent_at[qp][0] - released);
      $display("FIGURE %s_first_after_change %0d", name, sent_at[qp][0] - changed);
    end
    check_train(name, qp, start, FAST, 4095, 1024, SEGMENTS, BURST, others <= credit_limit);
    write_qp = -1;
    write_rc = -1;
    write_alpha = -1;
    train_shift = TRAIN_SHIFT;
    wait_cycles(100);
  endtask

  // Written times 300, 60 and 700 cycles after the write starts, on both
  // links and at both slot widths. The time of 60 has passed when the
  // credits come back, so the present less BURST sets the second segment's.
  task automatic run_due_wait_write();
    start_up();
    reg_write(REG_TIMER_PERIOD, 0);
    reg_write(REG_BYTE_LIMIT, 65535);
    due_wait_case("write_k0", qp_in(3, 60), 0, 0, 16, 100, 0, 300);
    due_wait_case("write_k3", qp_in(6, 61), 1, 3, 18, 110, 0, 60);
    due_wait_case("write_far", qp_in(1, 62), 0, 3, 16, 120, 0, 700);
    conclude();
  endtask

  // Three CNPs cut a 1,024-byte segment to 111.8 cycles and four to 223.6.
  // One or two would leave it within BURST of the old time, where an early
  // segment cannot be told from one that follows the new rate.
  task automatic run_due_wait_cnp();
    start_up();
    reg_write(REG_TIMER_PERIOD, 0);
    reg_write(REG_BYTE_LIMIT, 65535);
    due_wait_case("cnp3_k0", qp_in(2, 63), 1, 0, 16, 130, 3, 0);
    due_wait_case("cnp4_k3", qp_in(5, 64), 0, 3, 18, 140, 4, 0);
    due_wait_case("cnp3_k3", qp_in(7, 65), 0, 3, 16, 150, 3, 0);
    conclude();
  endtask

  // Changes at a busy bank

  // A QP of bank 0 at 57,000 units (a 256-byte segment every 18.4 cycles)
  // sends one request of 12 segments as a train on link 0. Sixty cycles
  // before its slot, eleven QPs of the bank at 40,000 units get 16-segment
  // requests, six on link 0 and five on link 1, and eight idle QPs of the
  // bank get CNPs until 400 wait at the port. The bank's context lane then
  // runs behind a backlog of CNPs, and its answers to the train's SENDs come
  // 26 cycles or more after their commands. Offset cycles after the slot
  // begins, the QP gets one CNP, or with write set, a context write to
  // 40,000 units with its time 300 cycles after the slot.
  task automatic busy_bank_case(string name, int qp, int offset, bit write, output longint lag);
    localparam int RATE = 57000;
    localparam int SLOW = 40000;
    localparam int SEGMENTS = 12;
    localparam int LOAD_LEAD = 60;
    localparam int LOAD_CNPS = 400;
    localparam int LOAD_SEGMENTS = 16;
    localparam int WRITE_AHEAD = 300;
    localparam int DRAIN_MAX = 6000;
    int bank;
    longint slot;
    longint offered;
    longint reached;
    logic [29:0] start;
    logic [127:0] word;
    request_t entry;
    bank = qp % BANKS;
    start = time_of(now_of(cycle) + TRAIN_LEAD);
    context_write(qp, context_word(RATE, RATE, 4095, start));
    send_request(next_request(qp, 0, 1, SEGMENTS * 256));
    slot = slot_start(cycle_of(start), TRAIN_SHIFT);

    // the written context, all but CTX_CMD
    if (write) begin
      write_time = time_of(slot + WRITE_AHEAD);
      write_rc = SLOW;
      write_alpha = 4095;
      word = context_word(SLOW, SLOW, 4095, write_time);
      for (int i = 0; i < 4; i++) begin
        reg_write(REG_CTX_DATA0 + 12'(4 * i), word[32 * i +: 32]);
      end
      reg_write(REG_CTX_QP, qp);
    end

    // The backlog of earlier cases is topped up rather than added to, so
    // that every case meets about the same load.
    wait_until(slot - LOAD_LEAD + now_base);
    for (int i = cnp_queue.size(); i < LOAD_CNPS; i++) send_cnp(qp_in(bank, 230 + i % 8));
    for (int i = 0; i < 6; i++) send_request(next_request(qp_in(bank, 200 + i), 0, 1, LOAD_SEGMENTS * 256));
    for (int i = 0; i < 5; i++) send_request(next_request(qp_in(bank, 210 + i), 1, 1, LOAD_SEGMENTS * 256));

    // the change
    wait_until(slot + offset + now_base);
    if (write) begin
      write_qp = qp;
      write_from = now_of(cycle);
      reg_write(REG_CTX_CMD, 32'd1);
      write_to = response_at;
      offered = write_from;
      reached = (write_read_at[qp].size() > 0) ? write_read_at[qp][$] : -1;
      check(reached >= write_from && reached <= write_to,
            $sformatf("%s: write of QP %0d read at its bank in cycle %0d, outside %0d to %0d",
                      name, qp, reached, write_from, write_to));
      write_from = reached;
      write_to = reached;
    end else begin
      // The CNP goes behind the one on offer, so that it waits at the bank and not at the port.
      entry.data = '0;
      entry.data[10:0] = qp[10:0];
      entry.not_before = 0;
      entry.strict = 1'b0;
      if (cnp_queue.size() > 0) cnp_queue.insert(1, entry);
      else cnp_queue.push_back(entry);
      while (cnp_taken[qp].size() == 0) @(posedge clk);
      offered = cnp_taken[qp][0];
      while (cnp_read_at[qp].size() == 0 && now_of(cycle) < offered + DRAIN_MAX) @(posedge clk);
      reached = (cnp_read_at[qp].size() > 0) ? cnp_read_at[qp][0] : -1;
      if (reached < 0) begin
        check(1'b0, $sformatf("%s: CNP of QP %0d not read at its bank", name, qp));
      end else begin
        check(reached > offered + CNP_MAX,
              $sformatf("%s: CNP of QP %0d read at its bank %0d cycles after its handshake, so the bank was not busy",
                        name, qp, reached - offered));
      end
    end

    wait_drained(DRAIN_MAX);
    check(request_queue.size() == 0 && pending_segments == 0,
          $sformatf("%s: %0d requests and %0d segments left", name, request_queue.size(), pending_segments));
    check_train(name, qp, start, RATE, 4095, 256, SEGMENTS, BURST, 1'b0, 1'b1);
    lag = reached - offered;
    write_qp = -1;
    write_rc = -1;
    write_alpha = -1;
    wait_cycles(100);
  endtask

  // CNPs offered 0 to 20 cycles after the slot begins and writes started 20
  // to 44 cycles after it. The offsets sweep the change, a cycle at a time,
  // across the train's POP and its first SENDs.
  task automatic run_busy_bank_change();
    string kinds [2] = '{"cnp", "write"};
    int first [2] = '{0, 20};
    int last [2] = '{20, 44};
    int row;
    longint lag;
    longint lag_min;
    longint lag_max;
    longint lead_max;
    start_up();
    reg_write(REG_TIMER_PERIOD, 0);
    reg_write(REG_BYTE_LIMIT, 65535);
    reg_write(REG_ALPHA_G, 8);
    for (int i = 0; i < 6; i++) context_write(qp_in(0, 200 + i), context_word(40000, 40000, 4095, '0));
    for (int i = 0; i < 5; i++) context_write(qp_in(0, 210 + i), context_word(40000, 40000, 4095, '0));
    train_figures = 1'b0;
    row = 40;
    foreach (kinds[k]) begin
      lag_min = -1;
      lag_max = -1;
      lead_max = -1000;
      for (int offset = first[k]; offset <= last[k]; offset++) begin
        busy_bank_case($sformatf("%s_o%0d", kinds[k], offset), qp_in(0, row), offset, k == 1, lag);
        if (lag_min < 0 || lag < lag_min) lag_min = lag;
        if (lag > lag_max) lag_max = lag;
        if (train_lead > lead_max) lead_max = train_lead;
        row += 1;
      end
      $display("FIGURE busy_%s_cases %0d", kinds[k], last[k] - first[k] + 1);
      $display("FIGURE busy_%s_shortest_bank_lag %0d", kinds[k], lag_min);
      $display("FIGURE busy_%s_longest_bank_lag %0d", kinds[k], lag_max);
      $display("FIGURE busy_%s_largest_lead %0d", kinds[k], lead_max);
    end
    train_figures = 1'b1;
    conclude();
  endtask

  // Pairs of paced QPs

  // A QP may wait one turn for each other QP of its link whose time falls
  // in its slot.
  localparam int SLOT_TURN = 10;

  // QPs that share links, each with its time lead cycles after the cycle in
  // which the requests are offered, and one request of count segments. Each
  // segment is held to its time as in line_rate, and each QP's mean spacing
  // to its interval. With paced clear, only the segments' count and their
  // earliest slots are checked, and the rest is printed.
  task automatic pair_case(string name, int qps [$], int links [$], int leads [$], int rc, int pmtu, int count,
                           bit paced = 1'b1);
    localparam int SETUP_PER_QP = 80;
    // A power of two, because Verilator 5.046 builds a push_back into one
    // queue of an unpacked array of any other size from a copy that it
    // never reloads, so each queue also gets the entries of the ones before.
    localparam int QPS_MAX = 8;
    int k;
    int size;
    int late;
    int early;
    int turns;
    int first_turns;
    int lead_max;
    longint offer;
    longint at;
    longint bound;
    longint worst;
    real interval;
    real spacing;
    real tolerance;
    logic [29:0] delta;
    logic [29:0] low;
    logic [29:0] high;
    logic [29:0] starts [$];
    logic [29:0] lows [QPS_MAX][$];
    logic [29:0] highs [QPS_MAX][$];
    logic [127:0] word;
    if (qps.size() > QPS_MAX) fail($sformatf("%s: %0d QPs, at most %0d", name, qps.size(), QPS_MAX));
    foreach (qps[q]) begin
      for (int p = 0; p < q; p++) begin
        if (qps[p] == qps[q]) fail($sformatf("%s: QP %0d given twice", name, qps[q]));
      end
    end
    k = 0;
    size = mtu_bytes(3'(pmtu));
    delta = delta_of(rc, size);
    interval = real'(delta) / 16.0;

    // contexts, the rates written once
    word = context_word(rc, rc, 4095, '0);
    for (int i = 0; i < 3; i++) begin
      reg_write(REG_CTX_DATA0 + 12'(4 * i), word[32 * i +: 32]);
    end
    offer = now_of(cycle) + SETUP_PER_QP * qps.size();
    lead_max = 0;
    foreach (qps[q]) begin
      starts.push_back(time_of(offer + leads[q]));
      if (leads[q] > lead_max) lead_max = leads[q];
      reg_write(REG_CTX_DATA0 + 12'hC, {2'b00, starts[q]});
      reg_write(REG_CTX_QP, qps[q]);
      reg_write(REG_CTX_CMD, 32'd1);
    end
    if (now_of(cycle) >= offer) fail($sformatf("%s: contexts written at %0d, after the requests' cycle %0d", name, now_of(cycle), offer));
    wait_until(offer + now_base);
    foreach (qps[q]) send_request(next_request(qps[q], links[q], pmtu, count * size));
    wait_drained(lead_max + count * (cycle_of(delta) + 40));

    // times by the interface's rule, each SEND taken at the command (low) or SEND_MAX after it (high)
    foreach (qps[q]) begin
      low = starts[q];
      high = starts[q];
      foreach (sent_at[qps[q]][i]) begin
        lows[q].push_back(low);
        highs[q].push_back(high);
        at = sent_at[qps[q]][i];
        low = later(low, time_of(at - BURST)) + delta;
        high = later(high, time_of(at + SEND_MAX - BURST)) + delta;
      end
    end

    foreach (qps[q]) begin
      check(sent_at[qps[q]].size() == count,
            $sformatf("%s: %0d of %0d segments of QP %0d sent", name, sent_at[qps[q]].size(), count, qps[q]));
      late = 0;
      early = 0;
      worst = -1000;
      foreach (sent_at[qps[q]][i]) begin
        at = sent_at[qps[q]][i];

        // Turns for the other QPs of the link that were ahead of this
        // segment: a segment whose slot began no later than this one's and
        // that was still waiting when this one's slot began.
        turns = 0;
        foreach (qps[p]) begin
          if (p == q || links[p] != links[q]) continue;
          foreach (lows[p][j]) begin
            if (slot_start(cycle_of(lows[p][j]), k) <= slot_start(cycle_of(lows[q][i]), k) &&
                sent_at[qps[p]][j] >= slot_start(cycle_of(lows[q][i]), k) && sent_at[qps[p]][j] <= at) begin
              turns += 1;
              break;
            end
          end
        end

        if (i == 0) first_turns = turns;
        bound = cycle_of(highs[q][i]) + (1 << k) + DUE_AFTER_SLOT + SLOT_TURN * turns;
        if (i == 0 && slot_start(cycle_of(starts[q]), k) > accepted_at[qps[q]] + ACT_MAX + INS_AFTER_ACT) begin
          bound = slot_start(cycle_of(starts[q]), k) + DUE_AFTER_SLOT + SLOT_TURN * turns;
        end
        if (at > bound) begin
          if (late == 0 && paced) begin
            check(1'b0, $sformatf("%s: QP %0d segment %0d sent at %0d, after %0d, one slot and %0d cycles from its time %0d",
                                  name, qps[q], i, at, bound, DUE_AFTER_SLOT, cycle_of(highs[q][i])));
          end
          late += 1;
        end
        if (at + NOW_SLACK < slot_start(cycle_of(lows[q][i]), k)) begin
          if (early == 0) begin
            check(1'b0, $sformatf("%s: QP %0d segment %0d sent at %0d, before the start of its slot %0d",
                                  name, qps[q], i, at, slot_start(cycle_of(lows[q][i]), k)));
          end
          early += 1;
        end
        if (at - cycle_of(lows[q][i]) > worst) worst = at - cycle_of(lows[q][i]);
      end
      check((late == 0 || !paced) && early == 0, $sformatf("%s: QP %0d had %0d segments late and %0d early", name, qps[q], late, early));

      // mean rate
      spacing = 0.0;
      if (sent_at[qps[q]].size() > 1) begin
        spacing = real'(sent_at[qps[q]][$] - sent_at[qps[q]][0]) / real'(sent_at[qps[q]].size() - 1);
        // the first segment may wait its turns behind the QPs ahead of it
        tolerance = real'((1 << k) + DUE_AFTER_SLOT + 2 * NOW_SLACK + SLOT_TURN * first_turns) /
                    real'(sent_at[qps[q]].size() - 1);
        if (paced) begin
          check(spacing <= interval + tolerance && spacing >= interval - tolerance,
                $sformatf("%s: QP %0d sent every %0.2f cycles, interval %0.2f cycles (%0.0f%% of its rate)",
                          name, qps[q], spacing, interval, 100.0 * interval / spacing));
        end
      end
      $display("FIGURE %s_qp%0d_spacing %0.2f", name, qps[q], spacing);
      $display("FIGURE %s_qp%0d_interval %0.2f", name, qps[q], interval);
      $display("FIGURE %s_qp%0d_late %0d", name, qps[q], late);
      $display("FIGURE %s_qp%0d_largest_lag %0d", name, qps[q], worst);
      if (!paced) begin
        $display("FIGURE %s_qp%0d_early %0d", name, qps[q], early);
        if (spacing > 0.0) $display("FIGURE %s_qp%0d_rate_percent %0.0f", name, qps[q], 100.0 * interval / spacing);
      end
    end
    wait_cycles(100);
  endtask

  // Two QPs on link 0 in two banks, with 256- and then 512-byte segments,
  // two in one bank, then four on four banks, two on each link. Then six
  // QPs on link 0 at 57,000 units (a 256-byte segment every 18.44 cycles)
  // with times one cycle apart, two of them in one bank. The link keeps six
  // trains, so each of them must keep its rate. Seven such QPs are one more
  // than that and one may go round the wheel, so only their early segments
  // are checked. The same holds for seven at 50,000 units, whose segments
  // (21.06 cycles) are too long for trains. Each QP has a row of its own, so
  // no two coincide when the banks fold to four.
  task automatic run_train_pair();
    int six [$];
    int seven [$];
    int seven_slow [$];
    start_up();
    reg_write(REG_TIMER_PERIOD, 0);
    set_slot_shift(0);
    pair_case("banks_256", '{qp_in(1, 50), qp_in(2, 50)}, '{0, 0}, '{100, 80}, 120000, 1, 60);
    pair_case("banks_512", '{qp_in(1, 51), qp_in(2, 51)}, '{0, 0}, '{100, 80}, 120000, 2, 60);
    pair_case("bank_256", '{qp_in(3, 52), qp_in(3, 53)}, '{0, 0}, '{100, 80}, 120000, 1, 60);
    pair_case("four_300k", '{qp_in(4, 54), qp_in(5, 54), qp_in(6, 54), qp_in(7, 54)}, '{0, 0, 1, 1},
              '{100, 80, 100, 80}, 300000, 3, 40);
    pair_case("four_250k", '{qp_in(4, 55), qp_in(5, 55), qp_in(6, 55), qp_in(7, 55)}, '{0, 0, 1, 1},
              '{100, 80, 100, 80}, 250000, 3, 40);

    six = '{qp_in(1, 56), qp_in(1, 57), qp_in(2, 58), qp_in(3, 59), qp_in(4, 60), qp_in(5, 61)};
    pair_case("six_57k", six, '{0, 0, 0, 0, 0, 0}, '{100, 101, 102, 103, 104, 105}, 57000, 1, 40);

    seven = '{qp_in(1, 62), qp_in(1, 63), qp_in(2, 64), qp_in(3, 65), qp_in(4, 66), qp_in(5, 67), qp_in(6, 68)};
    pair_case("seven_57k", seven, '{0, 0, 0, 0, 0, 0, 0}, '{100, 101, 102, 103, 104, 105, 106}, 57000, 1, 40, 1'b0);
    seven_slow = '{qp_in(1, 69), qp_in(1, 70), qp_in(2, 71), qp_in(3, 72), qp_in(4, 73), qp_in(5, 74), qp_in(6, 75)};
    pair_case("seven_50k", seven_slow, '{0, 0, 0, 0, 0, 0, 0}, '{100, 101, 102, 103, 104, 105, 106}, 50000, 1, 40, 1'b0);
    conclude();
  endtask

  // Top

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (seed == 0) seed = 1;
    for (int q = 0; q < 2048; q++) begin
      accepted_at[q] = -1;
      enq_owed[q] = 0;
      refill[q] = 1'b0;
      next_psn[q] = 0;
    end
    for (int p = 0; p < 2; p++) begin
      outstanding[p] = 0;
      credits_owed[p] = 0;
      credit_hold[p] = 1'b0;
    end
    $display("test %s seed %0d period %0.3f ns, %0d banks", test_name, seed, period_ns, BANKS);
    if (BANKS != 4 && BANKS != 8) fail($sformatf("the engine is built with 4 or 8 banks, not %0d", BANKS));
    case (test_name)
      "line_rate":           run_line_rate();
      "far_list":            run_far_list();
      "timer_stopped":       run_timer_stopped();
      "timer_period":        run_timer_period();
      "starvation":          run_starvation();
      "train_cnp":           run_train_cnp();
      "train_context_write": run_train_context_write();
      "train_burst":         run_train_burst();
      "train_port":          run_train_port();
      "enq_queue":           run_enq_queue();
      "train_busy_bank":     run_train_busy_bank();
      "train_written_time":  run_train_written_time();
      "train_pair":          run_train_pair();
      "credit_stall":        run_credit_stall();
      "due_wait_write":      run_due_wait_write();
      "due_wait_cnp":        run_due_wait_cnp();
      "busy_bank_change":    run_busy_bank_change();
      default:               fail($sformatf("no run named '%s'", test_name));
    endcase
  end

  // watchdog
  initial begin
    longint limit;
    limit = 200000;
    void'($value$plusargs("watchdog=%d", limit));
    wait (cycle >= limit);
    fail($sformatf("watchdog: run still going after %0d cycles", limit));
  end

endmodule
