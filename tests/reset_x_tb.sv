// Four-state reset check of rre, on the RTL or a netlist
`timescale 1ns / 1ps

module reset_x_tb;

  // Each reset is held for the shortest pulse allowed, three cycles of its
  // own clock. The AXI clock pulses on every second core edge.
  localparam int ResetCycles = 3;
  localparam int InitCycles = 520;
  localparam int Cycles = 800;

  // +core_reset_cycles=N holds rst_n longer
  int core_reset_cycles = ResetCycles;

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
  end

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic axil_phase = 1'b1;

  logic         req_valid = 1'b0;
  logic [143:0] req_data = '0;
  logic         cnp_valid = 1'b0;
  logic [15:0]  cnp_data = '0;
  logic         seg0_credit = 1'b0;
  logic         seg1_credit = 1'b0;

  logic        s_axil_awvalid = 1'b0;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_wvalid = 1'b0;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_bready = 1'b1;
  logic        s_axil_arvalid = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_rready = 1'b1;

  wire         req_ready;
  wire         cnp_ready;
  wire         seg0_valid;
  wire [127:0] seg0_cmd;
  wire         seg1_valid;
  wire [127:0] seg1_cmd;
  wire         s_axil_awready;
  wire         s_axil_wready;
  wire         s_axil_bvalid;
  wire [1:0]   s_axil_bresp;
  wire         s_axil_arready;
  wire         s_axil_rvalid;
  wire [31:0]  s_axil_rdata;
  wire [1:0]   s_axil_rresp;
  wire [15:0]  scan_out;

  always #0.435 clk = ~clk;

  rre dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axil_rst_n    (axil_rst_n),
    .axil_phase    (axil_phase),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .cnp_valid     (cnp_valid),
    .cnp_ready     (cnp_ready),
    .cnp_data      (cnp_data),
    .seg0_valid    (seg0_valid),
    .seg0_cmd      (seg0_cmd),
    .seg0_credit   (seg0_credit),
    .seg1_valid    (seg1_valid),
    .seg1_cmd      (seg1_cmd),
    .seg1_credit   (seg1_credit),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr (s_axil_awaddr),
    .s_axil_wvalid (s_axil_wvalid),
    .s_axil_wready (s_axil_wready),
    .s_axil_wdata  (s_axil_wdata),
    .s_axil_wstrb  (s_axil_wstrb),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (s_axil_bready),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr (s_axil_araddr),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (s_axil_rready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // Edge counts
  // The core edge after one that sampled axil_phase high is an AXI edge.
  int cycle;
  int axil_cycle;
  bit phase_seen;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (phase_seen) begin
      axil_cycle <= axil_cycle + 1;
    end
    phase_seen <= axil_phase;
  end

  // Inputs change on the falling edge
  always @(negedge clk) begin
    axil_phase <= ~axil_phase;
    if (cycle >= core_reset_cycles) begin
      rst_n <= 1'b1;
    end
    if (axil_cycle >= ResetCycles) begin
      axil_rst_n <= 1'b1;
    end
  end

  // Unknown outputs
  // A core output is checked from core edge 3, when the core reset takes
  // hold, and an AXI output from AXI edge 3. Data and responses count only
  // while their valid is high. scan_out is left out, because in functional
  // use it shows a flop that needs no reset.
  string failed [string];
  int first_seen [string];
  int init_cycle = -1;

  function automatic void check(string name, logic [127:0] value, bit qualified);
    if (qualified && $isunknown(value)) begin
      if (!failed.exists(name)) begin
        first_seen[name] = cycle;
        failed[name] = $sformatf("%0h", value);
      end
    end
  endfunction

  always @(negedge clk) begin
    if (cycle >= ResetCycles) begin
      check("req_ready", req_ready, 1'b1);
      check("cnp_ready", cnp_ready, 1'b1);
      check("seg0_valid", seg0_valid, 1'b1);
      check("seg1_valid", seg1_valid, 1'b1);
      check("seg0_cmd", seg0_cmd, seg0_valid !== 1'b0);
      check("seg1_cmd", seg1_cmd, seg1_valid !== 1'b0);
      if (init_cycle < 0 && req_ready === 1'b1) begin
        init_cycle = cycle;
      end
    end
    if (axil_cycle >= ResetCycles) begin
      check("s_axil_awready", s_axil_awready, 1'b1);
      check("s_axil_wready", s_axil_wready, 1'b1);
      check("s_axil_arready", s_axil_arready, 1'b1);
      check("s_axil_bvalid", s_axil_bvalid, 1'b1);
      check("s_axil_rvalid", s_axil_rvalid, 1'b1);
      check("s_axil_bresp", s_axil_bresp, s_axil_bvalid !== 1'b0);
      check("s_axil_rresp", s_axil_rresp, s_axil_rvalid !== 1'b0);
      check("s_axil_rdata", s_axil_rdata, s_axil_rvalid !== 1'b0);
    end
  end

  // AXI4-Lite read
  // Signals change on falling edges, and a handshake is seen at the falling
  // edge before the AXI edge that takes it.
  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    int waited = 0;

    @(negedge clk);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    while (!(phase_seen && s_axil_arready === 1'b1) && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    s_axil_arvalid = 1'b0;

    while (!(phase_seen && s_axil_rvalid === 1'b1) && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    data = s_axil_rdata;
    @(negedge clk);

    if (waited >= 100) begin
      failed["read timeout"] = $sformatf("0x%03h", address);
      first_seen["read timeout"] = cycle;
    end
  endtask

  initial begin
    logic [31:0] id;
    logic [31:0] status;

    wait (cycle == InitCycles + 40);
    axil_read(12'h000, id);
    axil_read(12'h004, status);
    $display("ID 0x%08h, STATUS 0x%08h", id, status);
    wait (cycle == Cycles);

    if (init_cycle >= 0) begin
      $display("req_ready high from edge %0d", init_cycle);
    end else begin
      failed["init"] = "req_ready never high";
      first_seen["init"] = Cycles;
    end
    if (id !== 32'h5252_4501) begin
      failed["ID"] = $sformatf("%h", id);
      first_seen["ID"] = cycle;
    end

    if (failed.size() == 0) begin
      $display("RESET-X PASS %0d core edges, rst_n held %0d cycles and axil_rst_n %0d AXI cycles",
               Cycles, core_reset_cycles, ResetCycles);
    end else begin
      foreach (failed[name]) begin
        $display("  %s from edge %0d: %s", name, first_seen[name], failed[name]);
      end
      $display("RESET-X FAIL %s", failed_names());
    end
    $finish;
  end

  function automatic string failed_names();
    string names = "";
    foreach (failed[name]) begin
      names = {names, names == "" ? "" : " ", name};
    end
    return names;
  endfunction

endmodule
