// Word buffer of the link lane. Each entry holds a row, its current link word
// and a dirty flag. An operation looks up its row in R, taking the entry that
// holds it or else the oldest clean entry, and its result lands in that entry
// at the end of X1. A dirty entry goes back to the macro in a cycle without a
// read.
module rre_bank_words #(
  parameter ROW_BITS = 8,
  parameter WORDS    = 4
) (
  input  wire                clk,
  input  wire                core_reset,
  input  wire                look_valid,
  input  wire [ROW_BITS-1:0] look_row,
  output wire                look_hit,
  input  wire [33:0]         update_word,
  input  wire                update_dirty,
  output reg                 from_buffer,
  output wire [33:0]         buffer_word,
  output wire [33:0]         answer_word,
  output wire                flush,
  output wire [ROW_BITS-1:0] flush_row,
  output wire [33:0]         flush_word,
  output wire                spare_one,
  output wire                spare_two
);

  localparam COUNT_BITS = (WORDS > 4) ? 4 : 3;

  reg [ROW_BITS-1:0] row [0:WORDS-1];
  reg [33:0]         word [0:WORDS-1];
  reg [WORDS-1:0]    valid;
  reg [WORDS-1:0]    dirty;
  reg                x1_valid;
  reg [WORDS-1:0]    x1_entry;
  reg [WORDS-1:0]    answer_entry;
  reg [WORDS-1:0]    newer;

  function [WORDS-1:0] lowest;
    input [WORDS-1:0] want;
    begin
      lowest = want & (~want + 1'b1);
    end
  endfunction

  // lookup
  reg [WORDS-1:0] hits;
  integer i;

  always @(*) begin
    for (i = 0; i < WORDS; i = i + 1) begin
      hits[i] = valid[i] & (row[i] == look_row);
    end
  end

  assign look_hit = look_valid & (|hits);

  // The entry that the operation in X1 writes is never replaced, so its
  // result cannot land in an entry that has changed rows. Entries are given
  // out in turn from the one after the last given, which is the oldest.
  wire [WORDS-1:0] x1_pin = x1_entry & {WORDS{x1_valid}};
  wire [WORDS-1:0] clean = ~dirty & ~x1_pin;
  wire [WORDS-1:0] clean_newer = clean & newer;
  wire [WORDS-1:0] victim = (|clean_newer) ? lowest(clean_newer) : lowest(clean);
  wire [WORDS-1:0] target = (|hits) ? hits : victim;

  // entries free for the next two lookups
  reg [COUNT_BITS-1:0] clean_count;

  always @(*) begin
    clean_count = {COUNT_BITS{1'b0}};
    for (i = 0; i < WORDS; i = i + 1) begin
      clean_count = clean_count + {{(COUNT_BITS-1){1'b0}}, clean[i]};
    end
  end

  assign spare_one = (clean_count != {COUNT_BITS{1'b0}});
  assign spare_two = (clean_count > {{(COUNT_BITS-1){1'b0}}, 1'b1});

  // Write-back in a cycle without a read. The entry to write is picked a
  // cycle ahead, so the macro's address and data come straight from flip-flops
  // and only the enable waits for the lookup.
  reg  [WORDS-1:0] flush_next;
  wire [WORDS-1:0] flush_pick = flush_next & dirty;
  wire [WORDS-1:0] flush_left = dirty & ~(flush_pick & {WORDS{flush}});

  assign flush = (|flush_pick) & (~look_valid | look_hit);

  // AND-OR muxes; with nothing selected they give zero, which the init sweep
  // writes through flush_word
  reg [ROW_BITS-1:0] flush_row_or;
  reg [33:0]         flush_word_or;
  reg [33:0]         buffer_word_or;
  reg [33:0]         answer_word_or;

  always @(*) begin
    flush_row_or = {ROW_BITS{1'b0}};
    flush_word_or = 34'd0;
    buffer_word_or = 34'd0;
    answer_word_or = 34'd0;
    for (i = 0; i < WORDS; i = i + 1) begin
      flush_row_or = flush_row_or | (row[i] & {ROW_BITS{flush_next[i]}});
      flush_word_or = flush_word_or | (word[i] & {34{flush_next[i]}});
      buffer_word_or = buffer_word_or | (word[i] & {34{x1_entry[i]}});
      answer_word_or = answer_word_or | (word[i] & {34{answer_entry[i]}});
    end
  end

  assign flush_row = flush_row_or;
  assign flush_word = flush_word_or;
  assign buffer_word = buffer_word_or;
  assign answer_word = answer_word_or;

  // entry state
  always @(posedge clk) begin
    if (core_reset) begin
      valid <= {WORDS{1'b0}};
      dirty <= {WORDS{1'b0}};
      flush_next <= {WORDS{1'b0}};
      x1_valid <= 1'b0;
      x1_entry <= {WORDS{1'b0}};
      answer_entry <= {WORDS{1'b0}};
      from_buffer <= 1'b0;
      newer <= {WORDS{1'b1}};
    end else begin
      x1_valid <= look_valid;
      dirty <= (dirty & ~(flush_pick & {WORDS{flush}})) | (x1_pin & {WORDS{update_dirty}});
      flush_next <= lowest(flush_left);
      if (look_valid) begin
        x1_entry <= target;
        from_buffer <= |hits;
      end
      if (x1_valid) begin
        answer_entry <= x1_entry;
      end
      if (look_valid && !(|hits)) begin
        valid <= valid | victim;
        newer <= ~((victim - 1'b1) | victim);
      end
    end
  end

  always @(posedge clk) begin
    for (i = 0; i < WORDS; i = i + 1) begin
      if (look_valid && !(|hits) && victim[i]) begin
        row[i] <= look_row;
      end
      if (x1_pin[i]) begin
        word[i] <= update_word;
      end
    end
  end

endmodule
