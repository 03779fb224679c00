// Scan shift through every chain of the rre netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int Chains = 16;
  localparam int Tail = 64;

  logic clk = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;

  // Shift clock of 10 ns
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
  int entries [Chains];
  int longest;
  int flops;
  bit sent [Chains][$];

  // Chain lengths from the stitching record: chain, position, instance
  initial begin
    string path;
    string name;
    int file;
    int chain;
    int position;
    int lines;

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
      entries[chain]++;
      lines++;
    end
    if (!$feof(file)) begin
      $fatal(1, "unreadable line after line %0d of %s", lines, path);
    end
    $fclose(file);
    foreach (length[i]) begin
      if (length[i] == 0 || entries[i] != length[i]) begin
        $fatal(1, "chain %0d has %0d entries for %0d positions in %s", i, entries[i], length[i], path);
      end
      longest = longest > length[i] ? longest : length[i];
      flops += length[i];
    end
  end

  // A new bit goes in on each falling edge. The bit sent n cycles ago comes
  // out of a chain of n flops, inverted when n is odd, because every flop
  // passes on its QN. The first bits repeat 0011, so every flop holds both
  // values and makes every transition, and random bits follow, so a chain
  // that comes out at another length or on another pin differs.
  initial begin
    int errors [Chains];
    int compared;
    int failed;
    bit expected;

    #1;
    for (int cycle = 0; cycle < 2 * longest + Tail; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < Chains; i++) begin
        if (cycle >= length[i]) begin
          expected = sent[i][cycle - length[i]] ^ length[i][0];
          compared++;
          if (scan_out[i] !== expected) begin
            if (errors[i] < 3) begin
              $display("chain %0d: scan_out %b after %0d cycles, expected %b", i, scan_out[i], cycle, expected);
            end
            errors[i]++;
          end
        end
        scan_in[i] = cycle < longest ? cycle[1] : 1'($urandom);
        sent[i].push_back(scan_in[i]);
      end
    end

    foreach (length[i]) begin
      $display("chain %0d: %0d flops, %0d of %0d bits wrong", i, length[i], errors[i], 2 * longest + Tail - length[i]);
      failed += errors[i] != 0;
    end
    if (failed == 0) begin
      $display("SCAN PASS %0d chains, %0d flops, %0d bits compared, longest %0d", Chains, flops, compared, longest);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failed, Chains);
    end
    $finish;
  end

endmodule
