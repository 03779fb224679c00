// Two-stage search for the first occupied wheel slot from the service pointer.
// The first stage folds each group of 32 slots into two flags, one for slots at
// or after the pointer and one for any slot. The second stage takes the first
// flagged group, finds its first slot in the live occupancy and checks whether
// that slot lies in the due range, which ends at the slot of the present time.
module rre_calendar_search (
  input  wire         clk,
  input  wire         core_reset,
  input  wire [511:0] occupied,
  input  wire [511:0] remaining,
  input  wire [8:0]   next_start,
  input  wire [8:0]   start,
  input  wire         none_due,
  input  wire         all_due,
  input  wire [8:0]   last_due,
  input  wire         kill,
  output reg          found_due,
  output reg          nothing_due,
  output reg  [8:0]   found_slot
);

  integer i;

  // stage 1: group flags for the pointer of the next cycle, without the slot
  // selected in this cycle
  wire [31:0]  next_start_mask = 32'hffff_ffff << next_start[4:0];
  wire [15:0]  group_high_next;
  wire [15:0]  group_any_next;
  reg  [15:0]  group_high;
  reg  [15:0]  group_any;

  wire [15:0]  next_start_group = 16'd1 << next_start[8:5];
  wire [15:0]  next_later_group = 16'hfffe << next_start[8:5];

  genvar g;
  generate
    for (g = 0; g < 16; g = g + 1) begin : g_group
      wire [31:0] bits = remaining[g*32 +: 32];
      wire [31:0] mask = next_later_group[g] ? 32'hffff_ffff :
                         next_start_group[g] ? next_start_mask : 32'd0;
      assign group_high_next[g] = |(bits & mask);
      assign group_any_next[g]  = |bits;
    end
  endgenerate

  always @(posedge clk) begin
    group_high <= group_high_next;
    group_any  <= group_any_next;
  end

  // stage 2: first flagged group, wrapping past slot 511 when none is high
  wire        high_found   = |group_high;
  wire        any_found    = |group_any;
  wire [15:0] group_choice = high_found ? group_high : group_any;
  wire [15:0] group_first  = group_choice & (~group_choice + 16'd1);

  reg [31:0] group_bits;
  reg [3:0]  group_index;

  always @(*) begin
    group_bits  = 32'd0;
    group_index = 4'd0;
    for (i = 0; i < 16; i = i + 1) begin
      group_bits  = group_bits | (occupied[i*32 +: 32] & {32{group_first[i]}});
      group_index = group_index | ({4{group_first[i]}} & i[3:0]);
    end
  end

  // first slot of that group
  wire [15:0] start_group    = 16'd1 << start[8:5];
  wire        in_start_group = |(group_first & start_group);
  wire [31:0] start_mask     = 32'hffff_ffff << start[4:0];
  wire [31:0] slot_mask      = ~in_start_group ? 32'hffff_ffff :
                               high_found ? start_mask : ~start_mask;
  wire [31:0] bits           = group_bits & slot_mask;
  wire        found          = |bits;
  wire [31:0] bit_first      = bits & (~bits + 32'd1);

  reg [4:0] bit_index;

  always @(*) begin
    bit_index = 5'd0;
    for (i = 0; i < 32; i = i + 1) begin
      bit_index = bit_index | ({5{bit_first[i]}} & i[4:0]);
    end
  end

  // due range check
  wire [15:0] due_group        = 16'd1 << last_due[8:5];
  wire        before_due_group = |(group_first & (due_group - 16'd1));
  wire        at_due_group     = |(group_first & due_group);
  wire [31:0] upto_due_mask    = ~(32'hffff_fffe << last_due[4:0]);
  wire        within_due_bits  = |(bits & upto_due_mask);
  wire        upto_last        = before_due_group | (at_due_group & within_due_bits);
  wire        range_wraps      = last_due < start;
  wire        in_range         = high_found ? (range_wraps | upto_last) : (range_wraps & upto_last);
  wire        due              = found & ~none_due & (all_due | in_range);
  wire        wheel_empty      = ~high_found & ~any_found;

  always @(posedge clk) begin
    if (core_reset) begin
      found_due   <= 1'b0;
      nothing_due <= 1'b0;
    end else begin
      found_due   <= ~kill & due;
      nothing_due <= ~kill & ~none_due & ((found & ~due) | wheel_empty);
    end
  end

  always @(posedge clk) begin
    found_slot <= {group_index, bit_index};
  end

endmodule
