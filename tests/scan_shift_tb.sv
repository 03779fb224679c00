// Shifts random bits through every scan chain of the rre netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int Chains = 16;
  localparam int Checked = 64;

  logic clk = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;

  always #5 clk = ~clk;

  // Shift mode, resets held inactive
  rre dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .axil_rst_n    (1'b1),
    .axil_phase    (1'b0),
    .req_valid     (1'b0),
    .req_data      ('0),
    .cnp_valid     (1'b0),
    .cnp_data      ('0),
    .seg0_credit   (1'b0),
    .seg1_credit   (1'b0),
    .s_axil_awvalid(1'b0),
    .s_axil_awaddr ('0),
    .s_axil_wvalid (1'b0),
    .s_axil_wdata  ('0),
    .s_axil_wstrb  ('0),
    .s_axil_bready (1'b0),
    .s_axil_arvalid(1'b0),
    .s_axil_araddr ('0),
    .s_axil_rready (1'b0),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int length [Chains];
  int longest;
  bit sent [Chains][$];

  // Chain lengths from the stitching record: chain, position, instance
  initial begin
    string path;
    string name;
    int file;
    int chain;
    int position;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "can't read %s", path);
    end
    while ($fscanf(file, "%d %d %s\n", chain, position, name) == 3) begin
      if (chain < 0 || chain >= Chains) begin
        $fatal(1, "chain %0d in %s", chain, path);
      end
      length[chain] = length[chain] > position + 1 ? length[chain] : position + 1;
    end
    $fclose(file);
    foreach (length[i]) begin
      if (length[i] == 0) begin
        $fatal(1, "chain %0d has no flops in %s", i, path);
      end
      longest = longest > length[i] ? longest : length[i];
    end
  end

  // A new bit goes in on each falling edge. The bit sent n cycles ago comes
  // out of a chain of n flops, inverted when n is odd, because every flop
  // passes on its QN.
  initial begin
    int errors;
    int compared;
    bit expected;

    #1;
    for (int cycle = 0; cycle < longest + Checked; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < Chains; i++) begin
        if (cycle >= length[i]) begin
          expected = sent[i][cycle - length[i]] ^ length[i][0];
          compared++;
          if (scan_out[i] !== expected) begin
            if (errors < 10) begin
              $display("chain %0d: scan_out %b after %0d cycles, expected %b", i, scan_out[i], cycle, expected);
            end
            errors++;
          end
        end
        scan_in[i] = 1'($urandom);
        sent[i].push_back(scan_in[i]);
      end
    end

    foreach (length[i]) begin
      $display("chain %0d: %0d flops", i, length[i]);
    end
    if (errors == 0) begin
      $display("SCAN PASS %0d bits compared over %0d chains, longest %0d", compared, Chains, longest);
    end else begin
      $display("SCAN FAIL %0d of %0d bits wrong", errors, compared);
    end
    $finish;
  end

endmodule
