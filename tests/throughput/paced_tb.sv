// Paced throughput bench: every QP backlogged at a set rate, served from wheel slots
`timescale 1ns / 1ps

module rre_paced_tb;

  import rre_tb_pkg::*;
  import rre_probe_pkg::*;

  // The workload's mapping of 512 QPs over the eight banks and both ports,
  // each with two single-segment READs queued, so all 1,024 descriptors are
  // in use and a QP's next request comes in as its command leaves.
  localparam int QPS = 512;
  localparam int QUEUED = 2;
  localparam int LENGTH = 1024;
  localparam int PMTU = 5;
  localparam int BURST = 64;
  localparam int SLOT_CYCLES = 8;
  localparam int WARM_UP = 20000;
  localparam int WINDOW = 10000;
  localparam int STALL_MAX = 5000;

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
  wire          seg0_valid;
  wire [127:0]  seg0_cmd;
  logic         seg0_credit = 1'b0;
  wire          seg1_valid;
  wire [127:0]  seg1_cmd;
  logic         seg1_credit = 1'b0;
  wire          cnp_ready;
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

  rre dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .axil_phase     (axil_phase),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .cnp_valid      (1'b0),
    .cnp_ready      (cnp_ready),
    .cnp_data       (16'd0),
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

  // verdict
  bit finished = 1'b0;

  function automatic void fail(string message);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s (cycle %0d)", message, cycle);
      $fatal(1, "%s", message);
    end
  endfunction

  // QPs and their pacing
  int     qp_of [QPS];
  int     port_of [QPS];
  int     outstanding [2048];
  longint last_command [2048];
  int     rate;
  real    interval;
  real    early_limit;

  // The bank's interval arithmetic: delta(len) in sixteenths of a cycle.
  function automatic longint delta_of(int rc, int length);
    int r;
    int e;
    int m;
    longint mant;
    r = (rc < 64) ? 64 : rc;
    e = 6;
    for (int b = 6; b < 20; b++) begin
      if (r[b]) e = b;
    end
    m = r >> (e - 6);
    mant = ((longint'(1) << 20) + m) / (2 * m);
    return (longint'(length) * mant) >> (e - 3);
  endfunction

  // requests, one driver queue in order
  logic [143:0] request_queue [$];
  longint       requests_sent = 0;
  longint       next_psn [2048];

  function automatic void queue_request(int qp, int port);
    logic [63:0] va;
    va = {21'd0, qp[10:0], 32'(next_psn[qp] * LENGTH)};
    request_queue.push_back(make_request(qp, port, PMTU, 24'(next_psn[qp]), va, LENGTH));
    next_psn[qp] += 1;
  endfunction

  // packet builder
  longint credit_due [2][$];
  logic [1:0] credit_next = '0;
  logic       req_valid_next = 1'b0;
  logic [143:0] req_data_next = '0;
  int seed = 1;

  function automatic int random_delay();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return 1 + int'(unsigned'(seed) % 3);
  endfunction

  // window figures
  bit     ports_open = 1'b0;
  longint first_command = -1;
  longint latest_command = -1;
  longint window_commands = 0;
  longint gap_count = 0;
  longint gap_sum = 0;
  longint gap_max = 0;
  longint gap_min = -1;

  // Inputs change at the falling edge, half a cycle from the gated AXI clock.
  always @(negedge clk) begin
    axil_phase = ~axil_phase;
    req_valid = req_valid_next;
    req_data = req_data_next;
    seg0_credit = credit_next[0];
    seg1_credit = credit_next[1];
  end

  always @(posedge clk) begin
    logic valid;
    logic [127:0] cmd;
    int qp;
    longint gap;
    if (!finished && ports_open) begin

      // requests
      if (req_valid && req_ready === 1'b1) begin
        outstanding[int'(req_data[10:0])] += 1;
        requests_sent += 1;
        void'(request_queue.pop_front());
      end

      // commands
      for (int p = 0; p < 2; p++) begin
        valid = (p == 0) ? seg0_valid : seg1_valid;
        cmd = (p == 0) ? seg0_cmd : seg1_cmd;
        if (valid === 1'b1) begin
          qp = int'(cmd[10:0]);
          if (outstanding[qp] == 0) begin
            fail($sformatf("link %0d command for QP %0d with no request outstanding: %s", p, qp, decode_command(cmd)));
          end
          if (cmd[12:11] != SEG_ONLY) begin
            fail($sformatf("link %0d command of type %0d, expected only: %s", p, cmd[12:11], decode_command(cmd)));
          end
          if (last_command[qp] >= 0) begin
            gap = cycle - last_command[qp];
            if (real'(gap) < early_limit) begin
              fail($sformatf("QP %0d served %0d cycles after its previous command, set interval %0.1f (earliest allowed %0.1f)",
                             qp, gap, interval, early_limit));
            end
            if (in_window) begin
              gap_count += 1;
              gap_sum += gap;
              if (gap > gap_max) gap_max = gap;
              if (gap_min < 0 || gap < gap_min) gap_min = gap;
            end
          end
          if (in_window) window_commands += 1;
          if (first_command < 0) first_command = cycle;
          latest_command = cycle;
          last_command[qp] = cycle;
          outstanding[qp] -= 1;
          queue_request(qp, p);
          credit_due[p].push_back(cycle + random_delay());
        end
      end
      if (first_command >= 0 && cycle > latest_command + STALL_MAX) begin
        fail($sformatf("no command for %0d cycles", STALL_MAX));
      end

      // builder: one credit a cycle, each 1 to 3 cycles after its command
      for (int p = 0; p < 2; p++) begin
        if (credit_due[p].size() > 0 && credit_due[p][0] <= cycle) begin
          void'(credit_due[p].pop_front());
          credit_next[p] = 1'b1;
        end else begin
          credit_next[p] = 1'b0;
        end
      end

      // request driver
      if (request_queue.size() > 0) begin
        req_valid_next = 1'b1;
        req_data_next = request_queue[0];
      end else begin
        req_valid_next = 1'b0;
      end
    end
  end

  // AXI4-Lite master

  task automatic next_tick();
    @(posedge clk);
    while (!axil_tick) @(posedge clk);
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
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
    start = cycle;
    forever begin
      next_tick();
      if (awready === 1'b1) aw_done = 1'b1;
      if (wready === 1'b1) w_done = 1'b1;
      if (bvalid === 1'b1) begin
        if (bresp !== RESP_OKAY) fail($sformatf("write of 0x%03h ended with response %b", addr, bresp));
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

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    bit ar_done;
    longint start;
    next_tick();
    @(negedge clk);
    araddr = addr;
    arvalid = 1'b1;
    rready = 1'b1;
    ar_done = 1'b0;
    start = cycle;
    forever begin
      next_tick();
      if (arready === 1'b1) ar_done = 1'b1;
      if (rvalid === 1'b1) begin
        if (rresp !== RESP_OKAY) fail($sformatf("read of 0x%03h ended with response %b", addr, rresp));
        data = rdata;
        break;
      end
      if (cycle > start + 3000) fail($sformatf("AXI4-Lite read of 0x%03h never answered", addr));
      @(negedge clk);
      arvalid = arvalid & ~ar_done;
    end
    @(negedge clk);
    arvalid = 1'b0;
    rready = 1'b0;
  endtask

  // Run

  initial begin
    logic [127:0] word;
    logic [31:0]  now;
    logic [29:0]  nst;
    longint       start;
    longint       setup_cycles;
    longint       first_time;
    real          load;
    real          stagger;

    load = 0.9;
    void'($value$plusargs("load=%f", load));
    void'($value$plusargs("seed=%d", seed));
    if (seed == 0) seed = 1;
    window_auto = 1'b0;
    window_length = WINDOW;
    for (int q = 0; q < 2048; q++) begin
      outstanding[q] = 0;
      last_command[q] = -1;
      next_psn[q] = 0;
    end
    for (int i = 0; i < QPS; i++) begin
      qp_of[i] = (i % 8) + 8 * ((i / 8) * 4);
      port_of[i] = (i / 8) % 2;
    end

    // A rate that spaces each QP's segments QPS / load cycles apart. Segments
    // may leave a burst allowance and a slot early after a late one.
    rate = int'(real'(LENGTH) * 4096.0 * load / real'(QPS));
    interval = real'(delta_of(rate, LENGTH)) / 16.0;
    early_limit = interval - real'(BURST) - real'(SLOT_CYCLES) - 4.0;
    $display("paced: %0d QPs, %0d requests queued each, %0d bytes at rate %0d, interval %0.2f cycles, offered %0.3f segments a cycle",
             QPS, QUEUED, LENGTH, rate, interval, real'(QPS) / interval);

    // reset and init
    repeat (6) @(posedge clk);
    next_tick();
    @(negedge clk);
    axil_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    start = cycle;
    while (req_ready !== 1'b1) begin
      @(posedge clk);
      if (cycle > start + 1000) fail("req_ready still low 1,000 cycles after reset");
    end
    ports_open = 1'b1;

    // rates stay where they are set
    reg_write(REG_TIMER_PERIOD, 0);
    reg_write(REG_BYTE_LIMIT, 32'hFFFF);

    // The first turn starts ahead of the requests, spread over one interval,
    // so the QPs reach the wheel at their own times. Each QP costs three writes.
    start = cycle;
    word = '0;
    word[19:0] = rate[19:0];
    word[39:20] = rate[19:0];
    word[51:40] = 12'd4095;
    for (int i = 0; i < 3; i++) begin
      reg_write(REG_CTX_DATA0 + 12'(4 * i), word[32 * i +: 32]);
    end
    reg_read(REG_NOW, now);
    setup_cycles = (cycle - start) * QPS + 2 * QPS * QUEUED + 1000;
    first_time = longint'(now) + setup_cycles;
    stagger = interval / real'(QPS);
    for (int i = 0; i < QPS; i++) begin
      nst = 30'((first_time + longint'(stagger * i)) << 4);
      reg_write(REG_CTX_DATA0 + 12'hC, {2'b00, nst});
      reg_write(REG_CTX_QP, qp_of[i]);
      reg_write(REG_CTX_CMD, 32'd1);
    end
    reg_read(REG_NOW, now);
    if (longint'(now) + 2 * QPS * QUEUED > first_time) begin
      fail($sformatf("contexts written at now %0d, too late for the first turn at %0d", now, first_time));
    end

    // backlog
    for (int r = 0; r < QUEUED; r++) begin
      for (int i = 0; i < QPS; i++) begin
        queue_request(qp_of[i], port_of[i]);
      end
    end

    // warm-up, then the window on the probe's flag
    start = cycle;
    while (first_command < 0) begin
      @(posedge clk);
      if (cycle > start + setup_cycles + 4000) fail("no command after the first turn was due");
    end
    while (cycle < first_command + WARM_UP) @(posedge clk);
    @(posedge clk);
    window_request = 1'b1;
    while (!window_closed) @(posedge clk);
    repeat (4) @(posedge clk);

    $display("FIGURE paced_segments_per_cycle %0.4f", real'(window_commands) / real'(window_cycles));
    $display("gap between a QP's commands: mean %0.1f, largest %0d, shortest %0d cycles, set interval %0.1f cycles (%0d gaps)",
             real'(gap_sum) / real'(gap_count), gap_max, gap_min, interval, gap_count);
    $display("wheel macros in the window: %0d reads, %0d writes, %0.2f writes a command",
             wheel_reads, wheel_writes, real'(wheel_writes) / real'(window_commands));
    if (window_cycles != WINDOW) fail($sformatf("window of %0d cycles, expected %0d", window_cycles, WINDOW));
    if (gap_count == 0) fail("no QP served twice in the window");
    if (2 * wheel_writes < window_commands) begin
      fail($sformatf("%0d wheel writes for %0d commands: QPs were not inserted into wheel slots", wheel_writes, window_commands));
    end
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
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
