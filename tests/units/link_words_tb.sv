// Unit bench of the link lane's word buffer against a model of the macro and buffer
`timescale 1ns / 1ps

// One buffer of WORDS entries under random lookups and updates. The bench
// plays the bank and the link macro, and stops the run at the first failed check.
module link_words_lane #(
  parameter int WORDS = 4,
  parameter int SEED = 1,
  parameter int CYCLES = 40000
) (
  input  logic clk,
  input  logic core_reset,
  output logic done
);

  localparam int ROWS = 2 * WORDS + 3;
  localparam int DRAIN = 8;

  logic        look_valid = 1'b0;
  logic [7:0]  look_row = '0;
  wire         look_hit;
  logic [33:0] update_word = '0;
  logic        update_dirty = 1'b0;
  wire         from_buffer;
  wire  [33:0] buffer_word;
  wire  [33:0] answer_word;
  wire         flush;
  wire  [7:0]  flush_row;
  wire  [33:0] flush_word;
  wire         spare_one;
  wire         spare_two;

  rre_bank_words #(.ROW_BITS(8), .WORDS(WORDS)) dut (
    .clk          (clk),
    .core_reset   (core_reset),
    .look_valid   (look_valid),
    .look_row     (look_row),
    .look_hit     (look_hit),
    .update_word  (update_word),
    .update_dirty (update_dirty),
    .from_buffer  (from_buffer),
    .buffer_word  (buffer_word),
    .answer_word  (answer_word),
    .flush        (flush),
    .flush_row    (flush_row),
    .flush_word   (flush_word),
    .spare_one    (spare_one),
    .spare_two    (spare_two)
  );

  // model: the macro, the last word written to each row, and the rows
  // whose last word has not gone back yet
  logic [33:0] macro [256];
  logic [33:0] latest [256];
  logic        pending [256];
  logic [33:0] macro_read;
  logic [7:0]  rows [ROWS];
  int          state;

  // lookup pipeline of the bench: R, X1, X2
  logic        x1_valid = 1'b0;
  logic        x1_miss = 1'b0;
  logic [7:0]  x1_row;
  logic        x2_valid = 1'b0;
  logic [33:0] x2_word;

  // flush bookkeeping
  logic carried = 1'b0;
  int   cycle = 0;
  int   look_percent = 50;
  int   dirty_percent = 60;
  int   lookups = 0;
  int   hits = 0;
  int   flushes = 0;
  int   excused = 0;
  int   checked_idle = 0;

  function automatic int pick(int range);
    return int'({$random(state)} % range);
  endfunction

  function automatic logic [33:0] any_word();
    return {2'(pick(4)), 32'($random(state))};
  endfunction

  function automatic int pending_count();
    int count = 0;
    for (int row = 0; row < 256; row++) count += pending[row];
    return count;
  endfunction

  task automatic fail(string why);
    $display("BENCH FAIL words %0d: cycle %0d: %s", WORDS, cycle, why);
    $finish;
  endtask

  initial begin
    int run_seed = 1;
    void'($value$plusargs("seed=%d", run_seed));
    state = SEED + 1000 * run_seed;
    for (int row = 0; row < 256; row++) begin
      macro[row] = any_word();
      latest[row] = macro[row];
      pending[row] = 1'b0;
    end
    for (int index = 0; index < ROWS; index++) begin
      rows[index] = 8'(pick(256));
    end
    done = 1'b0;
  end

  always @(posedge clk) begin
    automatic logic        read_cycle = look_valid & ~look_hit;
    automatic logic [33:0] x1_word = from_buffer ? buffer_word : macro_read;
    automatic logic        left = 1'b0;
    automatic int          dirty_rows = pending_count();

    if (!core_reset && !done) begin
      cycle <= cycle + 1;

      // word of the operation in X1 and the answer of the one in X2
      if (x1_valid) begin
        if (from_buffer == x1_miss) begin
          fail($sformatf("row %0d: from_buffer %0b after a lookup that %s", x1_row, from_buffer, x1_miss ? "missed" : "hit"));
        end
        if (x1_word !== latest[x1_row]) begin
          fail($sformatf("row %0d: X1 word %h from the %s, last written %h", x1_row, x1_word, from_buffer ? "buffer" : "macro", latest[x1_row]));
        end
      end
      if (x2_valid && answer_word !== x2_word) begin
        fail($sformatf("answer_word %h, result of the previous cycle %h", answer_word, x2_word));
      end

      // write-back: only of a changed row, with its last word, in a cycle
      // without a macro read
      if (flush) begin
        if (read_cycle) fail($sformatf("write-back of row %0d in a cycle that reads the macro", flush_row));
        if (!pending[flush_row]) fail($sformatf("write-back of row %0d, which has nothing to write", flush_row));
        if (flush_word !== latest[flush_row]) begin
          fail($sformatf("write-back of row %0d with %h, last written %h", flush_row, flush_word, latest[flush_row]));
        end
        flushes <= flushes + 1;
      end

      // A cycle without a macro read must write back when an entry is dirty.
      // The pick is made a cycle ahead from the entries left dirty, so it is
      // excused only when no entry was left dirty and unwritten in the cycle
      // before, which means every dirty entry was made dirty by that cycle's
      // X1 update.
      if (!read_cycle && dirty_rows != 0) begin
        checked_idle <= checked_idle + 1;
        if (!flush) begin
          if (carried) begin
            fail($sformatf("no write-back in a cycle without a macro read, %0d rows dirty, one of them since the cycle before", dirty_rows));
          end
          excused <= excused + 1;
        end
      end

      // model update, then the next cycle's inputs
      if (read_cycle) macro_read <= macro[look_row];
      if (flush) begin
        macro[flush_row] = flush_word;
        pending[flush_row] = 1'b0;
      end
      for (int row = 0; row < 256; row++) left |= pending[row];
      if (x1_valid && update_dirty) begin
        latest[x1_row] = update_word;
        pending[x1_row] = 1'b1;
      end
      carried <= left;

      x2_valid <= x1_valid;
      x2_word <= update_word;
      x1_valid <= look_valid;
      x1_miss <= read_cycle;
      x1_row <= look_row;
      if (look_valid) begin
        lookups <= lookups + 1;
        hits <= hits + look_hit;
      end

      // update of the lookup now in R, which is in X1 next cycle
      if (look_valid) begin
        automatic logic change = pick(100) < dirty_percent;
        update_dirty <= change;
        update_word <= (change && pick(4) != 0) ? any_word() : latest[look_row];
      end else begin
        update_dirty <= 1'b0;
        update_word <= any_word();
      end

      // phases of dense and sparse lookups
      if (cycle % 500 == 0) begin
        look_percent <= 10 + pick(91);
        dirty_percent <= 20 + pick(81);
      end

      // A lookup needs a clean entry, counted as the bank does: two when a
      // lookup is in R now, since its own victim is taken from the same count.
      if (cycle < CYCLES && pick(100) < look_percent && (look_valid ? spare_two : spare_one)) begin
        look_valid <= 1'b1;
        look_row <= rows[pick(ROWS)];
      end else begin
        look_valid <= 1'b0;
      end

      if (cycle >= CYCLES + DRAIN) begin
        if (dirty_rows != 0) fail($sformatf("%0d rows still dirty after %0d idle cycles", dirty_rows, DRAIN));
        $display("words %0d: %0d lookups, %0d hits, %0d write-backs, %0d idle cycles with a dirty entry, %0d excused",
                 WORDS, lookups, hits, flushes, checked_idle, excused);
        done <= 1'b1;
      end
    end
  end

endmodule

module link_words_tb;

  localparam int TIMEOUT_CYCLES = 200000;

  logic clk = 1'b0;
  logic core_reset = 1'b1;
  wire  done_four;
  wire  done_eight;

  always #0.435 clk = ~clk;

  // the bank's size, and a larger one to stress the pick
  link_words_lane #(.WORDS(4), .SEED(11)) u_four (
    .clk        (clk),
    .core_reset (core_reset),
    .done       (done_four)
  );

  link_words_lane #(.WORDS(8), .SEED(23)) u_eight (
    .clk        (clk),
    .core_reset (core_reset),
    .done       (done_eight)
  );

  initial begin
    repeat (4) @(posedge clk);
    core_reset <= 1'b0;
    wait (done_four && done_eight);
    @(posedge clk);
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    repeat (TIMEOUT_CYCLES) @(posedge clk);
    $display("BENCH FAIL watchdog: lanes not done after %0d cycles", TIMEOUT_CYCLES);
    $finish;
  end

endmodule
