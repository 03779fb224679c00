// Unit bench of the descriptor store: finished descriptors against parked READ_NEXTs, then a random mix
`timescale 1ns / 1ps

module store_release_tb;

  // With the FIFO full, a finished descriptor is pushed in a cycle in which
  // no other access names its pair. A READ_NEXT that waits for the NXT
  // register does not name it, so in the parked case the REL is taken in the
  // cycle it is offered. One cycle more is allowed for the cycle after a pop
  // of that list, whose head is not known yet.
  localparam int PARKED_REL_BOUND = 1;
  localparam int PARKED_NXT_BOUND = 8;

  // random mix
  localparam int MIX_CYCLES = 30000;
  localparam int DRAIN_CYCLES = 2000;
  localparam int LAND_CYCLES = 32;
  localparam int QUIET_CYCLES = 64;
  localparam int READ_BOUND = 4;
  localparam int REL_BOUND = 64;
  localparam int ACCESS_BOUND = 64;
  localparam int TIMEOUT_CYCLES = 100000;

  logic clk = 1'b0;
  logic core_reset = 1'b1;
  int   cycle = 0;

  always #0.435 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // The bench looks at the design late in each cycle and sets the next
  // cycle's inputs in the *_next copies, which move at the edge like flops.
  // That keeps it from racing the design's own edge.
  task automatic sample_point();
    @(posedge clk);
    #0.6ns;
  endtask

  // design
  wire          init_done;
  logic         dw_valid = 1'b0;
  logic [9:0]   dw_desc = '0;
  logic [127:0] dw_body = '0;
  wire  [1:0]   dw_credit;
  wire  [1:0]   free_valid;
  logic         free_ready = 1'b0;
  wire  [19:0]  free_desc;
  logic [1:0]   rd_valid = '0;
  wire  [1:0]   rd_ready;
  logic [9:0]   rd_desc [2] = '{default: '0};
  wire  [1:0]   rsp_valid;
  wire  [127:0] rsp_body [2];
  wire  [10:0]  rsp_link [2];
  logic [1:0]   wb_valid = '0;
  wire  [1:0]   wb_ready;
  logic [9:0]   wb_desc [2] = '{default: '0};
  logic [127:0] wb_body [2] = '{default: '0};
  logic [1:0]   dsc_valid = '0;
  wire  [1:0]   dsc_ready;
  logic [65:0]  dsc_data = '0;
  wire  [7:0]   nxt_valid;
  logic [7:0]   nxt_ready = 8'hff;
  wire  [21:0]  nxt_data;
  logic [1:0]   rel_valid = '0;
  wire  [1:0]   rel_ready;
  logic [19:0]  rel_desc = '0;

  logic         core_reset_next = 1'b1;
  logic         dw_valid_next = 1'b0;
  logic [9:0]   dw_desc_next = '0;
  logic [127:0] dw_body_next = '0;
  logic         free_ready_next = 1'b0;
  logic [1:0]   rd_valid_next = '0;
  logic [9:0]   rd_desc_next [2] = '{default: '0};
  logic [1:0]   wb_valid_next = '0;
  logic [9:0]   wb_desc_next [2] = '{default: '0};
  logic [127:0] wb_body_next [2] = '{default: '0};
  logic [1:0]   dsc_valid_next = '0;
  logic [65:0]  dsc_data_next = '0;
  logic [7:0]   nxt_ready_next = 8'hff;
  logic [1:0]   rel_valid_next = '0;
  logic [19:0]  rel_desc_next = '0;

  always @(posedge clk) begin
    core_reset <= core_reset_next;
    dw_valid <= dw_valid_next;
    dw_desc <= dw_desc_next;
    dw_body <= dw_body_next;
    free_ready <= free_ready_next;
    rd_valid <= rd_valid_next;
    rd_desc <= rd_desc_next;
    wb_valid <= wb_valid_next;
    wb_desc <= wb_desc_next;
    wb_body <= wb_body_next;
    dsc_valid <= dsc_valid_next;
    dsc_data <= dsc_data_next;
    nxt_ready <= nxt_ready_next;
    rel_valid <= rel_valid_next;
    rel_desc <= rel_desc_next;
  end

  rre_desc_store #(.BANKS(8), .HOLD(6)) dut (
    .clk        (clk),
    .core_reset (core_reset),
    .init_done  (init_done),
    .dw_valid   (dw_valid),
    .dw_desc    (dw_desc),
    .dw_body    (dw_body),
    .dw_credit  (dw_credit),
    .free_valid (free_valid),
    .free_ready (free_ready),
    .free_desc  (free_desc),
    .rd0_valid  (rd_valid[0]),
    .rd0_ready  (rd_ready[0]),
    .rd0_desc   (rd_desc[0]),
    .rsp0_valid (rsp_valid[0]),
    .rsp0_body  (rsp_body[0]),
    .rsp0_link  (rsp_link[0]),
    .wb0_valid  (wb_valid[0]),
    .wb0_ready  (wb_ready[0]),
    .wb0_desc   (wb_desc[0]),
    .wb0_body   (wb_body[0]),
    .rd1_valid  (rd_valid[1]),
    .rd1_ready  (rd_ready[1]),
    .rd1_desc   (rd_desc[1]),
    .rsp1_valid (rsp_valid[1]),
    .rsp1_body  (rsp_body[1]),
    .rsp1_link  (rsp_link[1]),
    .wb1_valid  (wb_valid[1]),
    .wb1_ready  (wb_ready[1]),
    .wb1_desc   (wb_desc[1]),
    .wb1_body   (wb_body[1]),
    .dsc_valid  (dsc_valid),
    .dsc_ready  (dsc_ready),
    .dsc_data   (dsc_data),
    .nxt_valid  (nxt_valid),
    .nxt_ready  (nxt_ready),
    .nxt_data   (nxt_data),
    .rel_valid  (rel_valid),
    .rel_ready  (rel_ready),
    .rel_desc   (rel_desc)
  );

  task automatic fail(string why);
    $display("BENCH FAIL cycle %0d: %s", cycle, why);
    $finish;
  endtask

  function automatic logic [32:0] dsc_word(logic read_next, logic [9:0] desc, logic [9:0] ptr, logic [10:0] qp);
    return {qp, ptr, desc, 1'b0, read_next};
  endfunction

  task automatic reset_store();
    core_reset_next = 1'b1;
    dw_valid_next = 1'b0;
    rd_valid_next = '0;
    wb_valid_next = '0;
    dsc_valid_next = '0;
    rel_valid_next = '0;
    free_ready_next = 1'b0;
    nxt_ready_next = 8'hff;
    repeat (4) sample_point();
    core_reset_next = 1'b0;
    sample_point();
    while (!init_done) sample_point();
  endtask

  // Parked READ_NEXT
  //
  // Bank rel_bank refuses its NXT while its REL waits, as a bank does without
  // REL room. A READ_NEXT for that bank fills the NXT register, a second
  // READ_NEXT parks on the pair, and the bank offers a REL on the same pair
  // with the FIFO full. The REL must be taken within PARKED_REL_BOUND cycles,
  // after which the bank takes its NXT and the parked READ_NEXT must answer.
  int parked_max = 0;

  task automatic send_dsc(int channel, logic [32:0] word);
    dsc_valid_next[channel] = 1'b1;
    dsc_data_next[channel * 33 +: 33] = word;
    sample_point();
    for (int waited = 0; !dsc_ready[channel]; waited++) begin
      if (waited > 16) fail($sformatf("parked case: DSC channel %0d not taken in 16 cycles", channel));
      sample_point();
    end
    dsc_valid_next[channel] = 1'b0;
  endtask

  task automatic parked_case(int index, int pair, int rel_channel, int parked_channel, int room_after);
    int         rel_bank = rel_channel * 4 + 1;
    int         other_bank = parked_channel * 4 + 2;
    logic [9:0] first_desc = 10'(4 * (10 + index) + (pair + 1) % 4);
    logic [9:0] parked_desc = 10'(4 * (100 + index) + pair);
    logic [9:0] rel = 10'(4 * (200 + index) + pair);
    logic [10:0] parked_qp = 11'(8 * index + other_bank);
    int         waited;
    string      name = $sformatf("parked case pair %0d, REL channel %0d, READ_NEXT channel %0d, FIFO room %s",
                                 pair, rel_channel, parked_channel,
                                 room_after < 0 ? "never" : $sformatf("after %0d cycles", room_after));

    // FIFO full: the refill register holds a descriptor the FIFO cannot take
    free_ready_next = 1'b0;
    while (!free_valid[0]) sample_point();

    // the bank's NXT fills the register
    nxt_ready_next[rel_bank] = 1'b0;
    send_dsc(rel_channel, dsc_word(1'b1, first_desc, 10'd0, 11'(8 * index + rel_bank)));
    for (waited = 0; !nxt_valid[rel_bank]; waited++) begin
      if (waited > 8) fail({name, ": first NXT never reached the register"});
      sample_point();
    end

    // second READ_NEXT parks on the pair
    send_dsc(parked_channel, dsc_word(1'b1, parked_desc, 10'd0, parked_qp));
    repeat (3) sample_point();

    // REL from the refusing bank on the same pair
    rel_valid_next[rel_channel] = 1'b1;
    rel_desc_next[rel_channel * 10 +: 10] = rel;
    sample_point();
    for (waited = 0; !rel_ready[rel_channel]; waited++) begin
      if (waited == room_after) free_ready_next = 1'b1;
      if (waited > 4 * PARKED_REL_BOUND + 32) begin
        fail($sformatf("%s: REL of desc %0d not taken %0d cycles after it was offered (bound %0d), NXT valid %b",
                       name, rel, waited, PARKED_REL_BOUND, nxt_valid));
      end
      sample_point();
    end
    if (waited > PARKED_REL_BOUND) begin
      fail($sformatf("%s: REL of desc %0d taken after %0d cycles (bound %0d)", name, rel, waited, PARKED_REL_BOUND));
    end
    if (waited > parked_max) parked_max = waited;
    rel_valid_next[rel_channel] = 1'b0;
    free_ready_next = 1'b0;

    // the bank takes its NXT, then the parked READ_NEXT answers
    nxt_ready_next[rel_bank] = 1'b1;
    sample_point();
    for (waited = 0; !(nxt_valid[other_bank] && nxt_ready[other_bank]); waited++) begin
      if (waited > PARKED_NXT_BOUND) fail({name, ": parked READ_NEXT did not answer after the REL"});
      sample_point();
    end
    if (nxt_data[10:0] != parked_qp) fail($sformatf("%s: NXT for QP %0d, expected %0d", name, nxt_data[10:0], parked_qp));
    repeat (2) sample_point();
  endtask

  // Stream of pushes on one list
  //
  // The bench takes every descriptor of pair STREAM_PAIR from the refill and
  // fills the FIFO. Channel 0 then offers a REL of one of them in every
  // cycle, and channel 1 offers the others between short gaps, all pushed
  // onto that one list. Afterwards the refill must give each back exactly
  // once.
  localparam int STREAM_PAIR = 0;
  localparam int STREAM_FILL_CYCLES = 2000;

  // Two pushes onto one list take turns, and the turn flips on every clash,
  // so a REL on either channel loses at most one cycle to the other.
  localparam int STREAM_REL_BOUND = 1;

  // a descriptor of the stream's pair taken from the refill in this cycle
  function automatic logic stream_refill(int entry);
    return free_valid[0] && free_ready && free_valid[entry] && free_desc[entry * 10 +: 2] == STREAM_PAIR;
  endfunction

  task automatic stream_case();
    int pool [$];
    int released [int];
    int returned [int];
    int offered [2];
    int rests = 0;
    int channel_one_rels = 0;
    int stream_max = 0;
    int moved;
    int desc;

    // drain the pair's list
    free_ready_next = 1'b1;
    for (int waited = 0; pool.size() < 256; waited++) begin
      if (waited > STREAM_FILL_CYCLES) fail($sformatf("stream case: %0d of pair %0d's descriptors refilled", pool.size(), STREAM_PAIR));
      sample_point();
      for (int entry = 0; entry < 2; entry++) begin
        if (stream_refill(entry)) begin
          pool.push_back(free_desc[entry * 10 +: 10]);
        end
      end
    end

    // FIFO full, and the last pop done
    free_ready_next = 1'b0;
    sample_point();
    for (int waited = 0; !free_valid[0]; waited++) begin
      if (waited > 8) fail("stream case: refill register never filled");
      sample_point();
    end
    repeat (2) sample_point();

    // RELs from both channels onto the one list
    rel_valid_next = '0;
    while (pool.size() != 0 || rel_valid_next != 0) begin
      for (int channel = 0; channel < 2; channel++) begin
        if (rel_valid[channel]) begin
          moved = cycle - offered[channel];
          desc = rel_desc[channel * 10 +: 10];
          if (moved > STREAM_REL_BOUND) begin
            fail($sformatf("stream case: REL of desc %0d on channel %0d %s %0d cycles after it was offered (bound %0d)",
                           desc, channel, rel_ready[channel] ? "taken" : "not taken", moved, STREAM_REL_BOUND));
          end
          if (rel_ready[channel]) begin
            released[desc] = 1;
            if (moved > stream_max) stream_max = moved;
            if (channel == 1) begin
              channel_one_rels++;
              rests = channel_one_rels % 4;
            end
            rel_valid_next[channel] = 1'b0;
          end
        end
      end

      // channel 1 rests 0 to 3 cycles after each of its RELs
      for (int channel = 0; channel < 2; channel++) begin
        if (channel == 1 && rests > 0) begin
          rests--;
        end else if ((!rel_valid[channel] || rel_ready[channel]) && pool.size() != 0) begin
          rel_valid_next[channel] = 1'b1;
          rel_desc_next[channel * 10 +: 10] = 10'(pool.pop_front());
          offered[channel] = cycle + 1;
        end
      end
      sample_point();
    end

    // every descriptor back from the list, once
    free_ready_next = 1'b1;
    for (int waited = 0; returned.size() < released.size(); waited++) begin
      if (waited > STREAM_FILL_CYCLES) begin
        fail($sformatf("stream case: %0d of %0d released descriptors refilled", returned.size(), released.size()));
      end
      sample_point();
      for (int entry = 0; entry < 2; entry++) begin
        if (stream_refill(entry)) begin
          desc = free_desc[entry * 10 +: 10];
          if (!released.exists(desc)) fail($sformatf("stream case: refill gave desc %0d, which was not released", desc));
          if (returned.exists(desc)) fail($sformatf("stream case: refill gave desc %0d twice", desc));
          returned[desc] = 1;
        end
      end
    end
    free_ready_next = 1'b0;
    $display("stream: %0d RELs on pair %0d, %0d on channel 1, REL taken after at most %0d cycles",
             released.size(), STREAM_PAIR, channel_one_rels, stream_max);
  endtask

  // Push behind a stream of reads
  //
  // The bench takes a few descriptors of pair PUSH_PAIR from the refill and
  // fills the FIFO. Both segmenters then read descriptors of that pair in
  // every cycle, and a bank offers a REL of one of the taken descriptors on
  // each channel in turn. With the FIFO full the REL is taken only as its
  // push, which must land within PUSH_BOUND cycles of the offer. Once the
  // reads stop, the next pop of the pair must give the pushed descriptor.
  localparam int PUSH_PAIR = 2;
  localparam int PUSH_BOUND = 4;
  localparam int PUSH_WAIT_CYCLES = 200;
  localparam int PUSH_LEAD_CYCLES = 8;

  task automatic push_behind_reads();
    int pool [$];
    int taken_at;
    int waited;
    int push_max = 0;
    int desc;
    int moves;
    int reader [2] = '{0, 0};
    logic returned;

    // descriptors of the pair from the refill
    free_ready_next = 1'b1;
    for (waited = 0; pool.size() < 4; waited++) begin
      if (waited > STREAM_FILL_CYCLES) fail($sformatf("push behind reads: %0d descriptors of pair %0d refilled", pool.size(), PUSH_PAIR));
      sample_point();
      for (int entry = 0; entry < 2; entry++) begin
        if (free_valid[0] && free_ready && free_valid[entry] && free_desc[entry * 10 +: 2] == PUSH_PAIR) begin
          pool.push_back(free_desc[entry * 10 +: 10]);
        end
      end
    end

    // FIFO full
    free_ready_next = 1'b0;
    sample_point();
    for (waited = 0; !free_valid[0]; waited++) begin
      if (waited > 8) fail("push behind reads: refill register never filled");
      sample_point();
    end

    for (int channel = 0; channel < 2; channel++) begin
      desc = pool.pop_front();

      // reads on the pair in every cycle, a new one as each is taken
      for (int segmenter = 0; segmenter < 2; segmenter++) begin
        rd_valid_next[segmenter] = 1'b1;
        rd_desc_next[segmenter] = 10'(pool[segmenter]);
      end
      repeat (PUSH_LEAD_CYCLES) sample_point();

      // the REL
      rel_valid_next[channel] = 1'b1;
      rel_desc_next[channel * 10 +: 10] = 10'(desc);
      sample_point();
      taken_at = -1;
      for (waited = 0; waited <= PUSH_WAIT_CYCLES; waited++) begin
        for (int segmenter = 0; segmenter < 2; segmenter++) begin
          if (rd_valid[segmenter] && rd_ready[segmenter]) begin
            reader[segmenter] += 1;
            rd_desc_next[segmenter] = 10'(pool[(segmenter + reader[segmenter]) % 2]);
          end
        end
        if (rel_ready[channel]) begin
          taken_at = waited;
          break;
        end
        sample_point();
      end
      rel_valid_next[channel] = 1'b0;
      rd_valid_next = '0;
      if (taken_at < 0) begin
        fail($sformatf("push behind reads: REL of desc %0d on channel %0d not taken in %0d cycles of reads on pair %0d (bound %0d), %0d and %0d reads taken",
                       desc, channel, PUSH_WAIT_CYCLES, PUSH_PAIR, PUSH_BOUND, reader[0], reader[1]));
      end
      if (taken_at > PUSH_BOUND) begin
        fail($sformatf("push behind reads: REL of desc %0d on channel %0d taken after %0d cycles of reads on pair %0d (bound %0d)",
                       desc, channel, taken_at, PUSH_PAIR, PUSH_BOUND));
      end
      if (taken_at > push_max) push_max = taken_at;
      repeat (4) sample_point();

      // The pushed descriptor heads its list. The register's first move
      // carries what was popped before the push.
      free_ready_next = 1'b1;
      returned = 1'b0;
      moves = 0;
      for (waited = 0; !returned; waited++) begin
        if (waited > STREAM_FILL_CYCLES) fail($sformatf("push behind reads: desc %0d never refilled after its push", desc));
        sample_point();
        if (free_valid[0] && free_ready) moves += 1;
        for (int entry = 0; entry < 2; entry++) begin
          if (moves > 1 && free_valid[0] && free_ready && free_valid[entry] && free_desc[entry * 10 +: 2] == PUSH_PAIR) begin
            if (free_desc[entry * 10 +: 10] != desc) begin
              fail($sformatf("push behind reads: refill gave desc %0d of pair %0d, expected the pushed desc %0d",
                             free_desc[entry * 10 +: 10], PUSH_PAIR, desc));
            end
            returned = 1'b1;
          end
        end
      end
      free_ready_next = 1'b0;
      sample_point();
      for (waited = 0; !free_valid[0]; waited++) begin
        if (waited > 8) fail("push behind reads: refill register never filled again");
        sample_point();
      end
    end
    $display("push behind reads: RELs on both channels behind reads on pair %0d, taken after at most %0d cycles", PUSH_PAIR, push_max);
  endtask

  // Reads behind pushes
  //
  // The bench takes descriptors of pair PUSH_PAIR from the refill and fills
  // the FIFO. Both REL channels then push a stream of them onto the pair's
  // list while both segmenters read the pair in every cycle, and the intake
  // writes another of them every intake_every cycles while it holds a
  // credit. A waited push adds at most one cycle to a read's bound, and a
  // REL keeps the bound of push_behind_reads plus one cycle for the other
  // channel's turn on the list.
  localparam int BEHIND_CYCLES = 100;
  localparam int BEHIND_INTAKE_EVERY = 5;
  localparam int BEHIND_READ_BOUND = READ_BOUND + 1;
  localparam int BEHIND_REL_BOUND = PUSH_BOUND + STREAM_REL_BOUND;
  localparam int INTAKE_CREDITS = 6;

  task automatic reads_behind_pushes(int intake_every);
    int pool [$];
    int needed = 2 + 2 * BEHIND_CYCLES + (intake_every > 0 ? BEHIND_CYCLES / intake_every + 1 : 0);
    string name = intake_every > 0 ? $sformatf("reads behind pushes, intake write every %0d cycles", intake_every)
                                   : "reads behind pushes, no intake writes";
    int read_since [2];
    int rel_since [2];
    int intake_credits = INTAKE_CREDITS;
    int reads = 0, rels = 0, writes = 0;
    int read_worst = 0, read_worst_segmenter = 0;
    int rel_worst = 0, rel_worst_channel = 0, rel_worst_desc = 0;
    int waited;
    int moved;

    // descriptors of the pair from the refill
    free_ready_next = 1'b1;
    for (waited = 0; pool.size() < needed; waited++) begin
      if (waited > STREAM_FILL_CYCLES) fail($sformatf("%s: %0d descriptors of pair %0d refilled", name, pool.size(), PUSH_PAIR));
      sample_point();
      for (int entry = 0; entry < 2; entry++) begin
        if (free_valid[0] && free_ready && free_valid[entry] && free_desc[entry * 10 +: 2] == PUSH_PAIR) begin
          pool.push_back(free_desc[entry * 10 +: 10]);
        end
      end
    end

    // FIFO full
    free_ready_next = 1'b0;
    sample_point();
    for (waited = 0; !free_valid[0]; waited++) begin
      if (waited > 8) fail({name, ": refill register never filled"});
      sample_point();
    end

    // reads and RELs on the pair, intake writes between them
    for (int segmenter = 0; segmenter < 2; segmenter++) begin
      rd_valid_next[segmenter] = 1'b1;
      rd_desc_next[segmenter] = 10'(pool.pop_front());
      read_since[segmenter] = cycle + 1;
    end
    for (int channel = 0; channel < 2; channel++) begin
      rel_valid_next[channel] = 1'b1;
      rel_desc_next[channel * 10 +: 10] = 10'(pool.pop_front());
      rel_since[channel] = cycle + 1;
    end
    sample_point();
    for (int step = 0; step < BEHIND_CYCLES; step++) begin
      intake_credits += int'(dw_credit[0]) + int'(dw_credit[1]);

      for (int segmenter = 0; segmenter < 2; segmenter++) begin
        if (rd_valid[segmenter] && rd_ready[segmenter]) begin
          moved = cycle - read_since[segmenter];
          reads++;
          if (moved > read_worst) begin
            read_worst = moved;
            read_worst_segmenter = segmenter;
          end
          read_since[segmenter] = cycle + 1;
        end
      end

      for (int channel = 0; channel < 2; channel++) begin
        if (rel_valid[channel] && rel_ready[channel]) begin
          moved = cycle - rel_since[channel];
          rels++;
          if (moved > rel_worst) begin
            rel_worst = moved;
            rel_worst_channel = channel;
            rel_worst_desc = rel_desc[channel * 10 +: 10];
          end
          rel_desc_next[channel * 10 +: 10] = 10'(pool.pop_front());
          rel_since[channel] = cycle + 1;
        end
      end

      dw_valid_next = 1'b0;
      if (intake_every > 0 && step % intake_every == 0 && intake_credits > 0) begin
        dw_valid_next = 1'b1;
        dw_desc_next = 10'(pool.pop_front());
        dw_body_next = '0;
        intake_credits--;
        writes++;
      end
      sample_point();
    end

    // Accesses still waiting count with what they have waited so far, so a
    // read or REL held off for good fails its bound too.
    for (int segmenter = 0; segmenter < 2; segmenter++) begin
      if (cycle - read_since[segmenter] > read_worst) begin
        read_worst = cycle - read_since[segmenter];
        read_worst_segmenter = segmenter;
      end
    end
    for (int channel = 0; channel < 2; channel++) begin
      if (cycle - rel_since[channel] > rel_worst) begin
        rel_worst = cycle - rel_since[channel];
        rel_worst_channel = channel;
        rel_worst_desc = rel_desc[channel * 10 +: 10];
      end
    end
    rd_valid_next = '0;
    rel_valid_next = '0;
    dw_valid_next = 1'b0;
    sample_point();

    $display("%s: %0d reads on pair %0d, longest wait %0d cycles; %0d RELs pushed, longest wait %0d cycles; %0d intake writes",
             name, reads, PUSH_PAIR, read_worst, rels, rel_worst, writes);
    if (read_worst > BEHIND_READ_BOUND) begin
      fail($sformatf("%s: read of desc %0d by segmenter %0d waited %0d cycles (bound %0d)",
                     name, rd_desc[read_worst_segmenter], read_worst_segmenter, read_worst, BEHIND_READ_BOUND));
    end
    if (rel_worst > BEHIND_REL_BOUND) begin
      fail($sformatf("%s: REL of desc %0d on channel %0d waited %0d cycles (bound %0d)",
                     name, rel_worst_desc, rel_worst_channel, rel_worst, BEHIND_REL_BOUND));
    end
  endtask

  // Random mix
  //
  // The bench plays the intake, both segmenters and the banks, with
  // descriptors taken from the refill and given back on REL. A descriptor
  // is read, written back and sent in DSCs only after its intake write has
  // had LAND_CYCLES to land, and released only when nothing of it is in
  // flight and its last DSC was taken QUIET_CYCLES before.
  localparam int FREE = 0, IN_FIFO = 1, LANDING = 2, LIVE = 3, RELEASING = 4;

  int           seed = 1;
  int           desc_state [1024];
  int           land_at [1024];
  int           owner_bank [1024];
  int           owner_segmenter [1024];
  int           busy [1024];
  int           last_dsc [1024];
  logic [127:0] body_model [1024];
  logic [10:0]  link_model [1024];

  int fifo [$];
  int landing [$];
  int live [$];
  int release_queue [2][$];
  int release_waiting [8];
  int credits;

  int           read_offered [2];
  logic         read_own_write_back [2];
  int           response_due [2][$];
  logic [127:0] response_body [2][$];
  int           write_back_offered [2];
  int           rel_offered [2];
  logic [21:0]  nxt_expected [2][$];
  int           nxt_desc [2][$];

  int intake_percent, read_percent, write_back_percent, dsc_percent, read_next_percent, nxt_percent;
  int reads = 0, reads_bounded = 0, write_backs = 0, dscs = 0, nxts = 0, releases = 0, pushes_seen = 0;
  int read_max = 0, read_max_own = 0, rel_max = 0;

  function automatic int pick(int range);
    return int'({$random(seed)} % range);
  endfunction

  function automatic logic [127:0] any_body();
    return {$random(seed), $random(seed), $random(seed), $random(seed)};
  endfunction

  // a live descriptor that matches, or -1 after a few tries
  function automatic int pick_live(int segmenter, int channel);
    for (int attempt = 0; attempt < 6 && live.size() != 0; attempt++) begin
      int desc = live[pick(live.size())];
      if (segmenter >= 0 && owner_segmenter[desc] != segmenter) continue;
      if (channel >= 0 && owner_bank[desc] / 4 != channel) continue;
      return desc;
    end
    return -1;
  endfunction

  function automatic logic mix_idle();
    return landing.size() == 0 && rd_valid == 0 && wb_valid == 0 && dsc_valid == 0
           && rel_valid == 0 && release_queue[0].size() == 0 && release_queue[1].size() == 0
           && response_due[0].size() == 0 && response_due[1].size() == 0
           && nxt_expected[0].size() == 0 && nxt_expected[1].size() == 0 && credits == 6;
  endfunction

  task automatic mix_phase();
    intake_percent = 5 + pick(90);
    read_percent = 10 + pick(80);
    write_back_percent = pick(60);
    dsc_percent = 10 + pick(80);
    read_next_percent = 20 + pick(70);
    nxt_percent = 20 + pick(81);
  endtask

  task automatic mix_cycle(logic offer);
    int moved;
    int channel;
    int desc;

    // credits and refill
    credits += int'(dw_credit[0]) + int'(dw_credit[1]);
    if (credits > 6) fail($sformatf("%0d intake credits, more than were spent", credits));
    if (free_valid[1] && !free_valid[0]) fail("refill entry 1 valid without entry 0");
    if (free_valid[0] && free_ready) begin
      for (int entry = 0; entry < 2; entry++) begin
        if (free_valid[entry]) begin
          desc = free_desc[entry * 10 +: 10];
          if (desc_state[desc] != FREE) fail($sformatf("refill gave desc %0d, which is in use (state %0d)", desc, desc_state[desc]));
          desc_state[desc] = IN_FIFO;
          fifo.push_back(desc);
        end
      end
    end

    // segmenters
    for (int segmenter = 0; segmenter < 2; segmenter++) begin
      if (rsp_valid[segmenter]) begin
        if (response_due[segmenter].size() == 0 || response_due[segmenter][0] != cycle) begin
          fail($sformatf("segmenter %0d: response without a read taken two cycles before", segmenter));
        end
        if (rsp_body[segmenter] !== response_body[segmenter][0]) begin
          fail($sformatf("segmenter %0d: response body %h, expected %h", segmenter, rsp_body[segmenter], response_body[segmenter][0]));
        end
        void'(response_due[segmenter].pop_front());
        void'(response_body[segmenter].pop_front());
      end else if (response_due[segmenter].size() != 0 && response_due[segmenter][0] <= cycle) begin
        fail($sformatf("segmenter %0d: no response two cycles after its read was taken", segmenter));
      end

      if (wb_valid[segmenter]) read_own_write_back[segmenter] = 1'b1;
      if (rd_valid[segmenter]) begin
        moved = cycle - read_offered[segmenter];
        if (rd_ready[segmenter]) begin
          desc = rd_desc[segmenter];
          reads++;
          busy[desc]--;
          response_due[segmenter].push_back(cycle + 2);
          response_body[segmenter].push_back(body_model[desc]);
          if (read_own_write_back[segmenter]) begin
            if (moved > read_max_own) read_max_own = moved;
          end else begin
            reads_bounded++;
            if (moved > read_max) read_max = moved;
            if (moved > READ_BOUND) begin
              fail($sformatf("segmenter %0d: read of desc %0d taken %0d cycles after it was offered (bound %0d)",
                             segmenter, desc, moved, READ_BOUND));
            end
          end
          rd_valid_next[segmenter] = 1'b0;
        end else if (moved > ACCESS_BOUND) begin
          fail($sformatf("segmenter %0d: read of desc %0d not taken in %0d cycles", segmenter, rd_desc[segmenter], moved));
        end
      end

      if (wb_valid[segmenter]) begin
        moved = cycle - write_back_offered[segmenter];
        if (wb_ready[segmenter]) begin
          desc = wb_desc[segmenter];
          write_backs++;
          busy[desc]--;
          body_model[desc] = wb_body[segmenter];
          wb_valid_next[segmenter] = 1'b0;
        end else if (moved > ACCESS_BOUND) begin
          fail($sformatf("segmenter %0d: write-back of desc %0d not taken in %0d cycles", segmenter, wb_desc[segmenter], moved));
        end
      end
    end

    // DSCs, and NXTs in the order of their channel
    for (channel = 0; channel < 2; channel++) begin
      if (dsc_valid[channel] && dsc_ready[channel]) begin
        desc = dsc_data[channel * 33 + 2 +: 10];
        dscs++;
        last_dsc[desc] = cycle;
        if (dsc_data[channel * 33]) begin
          nxt_expected[channel].push_back({link_model[desc], dsc_data[channel * 33 + 22 +: 11]});
          nxt_desc[channel].push_back(desc);
        end else begin
          link_model[desc] = {1'b1, dsc_data[channel * 33 + 12 +: 10]};
          busy[desc]--;
        end
        dsc_valid_next[channel] = 1'b0;
      end
    end
    if (!$onehot0(nxt_valid)) fail($sformatf("NXT valid %b names more than one bank", nxt_valid));
    for (int bank = 0; bank < 8; bank++) begin
      if (nxt_valid[bank] && nxt_ready[bank]) begin
        channel = bank / 4;
        if (nxt_expected[channel].size() == 0) fail($sformatf("NXT to bank %0d without a READ_NEXT", bank));
        if (nxt_data !== nxt_expected[channel][0]) begin
          fail($sformatf("NXT to bank %0d: %h, expected %h", bank, nxt_data, nxt_expected[channel][0]));
        end
        if (nxt_data[2:0] != bank) fail($sformatf("NXT for QP %0d went to bank %0d", nxt_data[10:0], bank));
        busy[nxt_desc[channel][0]]--;
        void'(nxt_expected[channel].pop_front());
        void'(nxt_desc[channel].pop_front());
        nxts++;
      end
    end

    // finished descriptors
    for (channel = 0; channel < 2; channel++) begin
      if (rel_valid[channel]) begin
        moved = cycle - rel_offered[channel];
        desc = rel_desc[channel * 10 +: 10];
        if (rel_ready[channel]) begin
          releases++;
          if (!free_ready) pushes_seen++;
          if (moved > rel_max) rel_max = moved;
          desc_state[desc] = FREE;
          release_waiting[owner_bank[desc]]--;
          rel_valid_next[channel] = 1'b0;
        end else if (moved > REL_BOUND) begin
          fail($sformatf("REL of desc %0d (pair %0d) on channel %0d not taken %0d cycles after it was offered (bound %0d), NXT valid %b",
                         desc, desc % 4, channel, moved, REL_BOUND, nxt_valid));
        end
      end
    end

    // landed intake writes
    while (landing.size() != 0 && land_at[landing[0]] <= cycle) begin
      desc = landing.pop_front();
      desc_state[desc] = LIVE;
      owner_bank[desc] = pick(8);
      owner_segmenter[desc] = pick(2);
      live.push_back(desc);
    end

    // next cycle's offers
    dw_valid_next = 1'b0;
    if (offer && credits > 0 && fifo.size() != 0 && pick(100) < intake_percent) begin
      desc = fifo.pop_front();
      credits--;
      dw_valid_next = 1'b1;
      dw_desc_next = 10'(desc);
      body_model[desc] = any_body();
      dw_body_next = body_model[desc];
      link_model[desc] = 11'd0;
      desc_state[desc] = LANDING;
      land_at[desc] = cycle + LAND_CYCLES;
      landing.push_back(desc);
    end
    free_ready_next = (fifo.size() <= 14);

    for (int segmenter = 0; segmenter < 2; segmenter++) begin
      if (offer && (!rd_valid[segmenter] || rd_ready[segmenter]) && pick(100) < read_percent) begin
        desc = pick_live(segmenter, -1);
        if (desc >= 0) begin
          busy[desc]++;
          rd_valid_next[segmenter] = 1'b1;
          rd_desc_next[segmenter] = 10'(desc);
          read_offered[segmenter] = cycle + 1;
          read_own_write_back[segmenter] = 1'b0;
        end
      end
      if (offer && (!wb_valid[segmenter] || wb_ready[segmenter]) && pick(100) < write_back_percent) begin
        desc = pick_live(segmenter, -1);
        if (desc >= 0) begin
          busy[desc]++;
          wb_valid_next[segmenter] = 1'b1;
          wb_desc_next[segmenter] = 10'(desc);
          wb_body_next[segmenter] = any_body();
          write_back_offered[segmenter] = cycle + 1;
        end
      end
    end

    for (channel = 0; channel < 2; channel++) begin
      if (offer && (!dsc_valid[channel] || dsc_ready[channel]) && pick(100) < dsc_percent) begin
        desc = pick_live(-1, channel);
        if (desc >= 0) begin
          busy[desc]++;
          dsc_valid_next[channel] = 1'b1;
          dsc_data_next[channel * 33 +: 33] = dsc_word(pick(100) < read_next_percent, 10'(desc), 10'(pick(1024)),
                                                   11'(8 * pick(256) + owner_bank[desc]));
        end
      end
    end

    // Banks release descriptors with nothing in flight, faster when many are live
    for (int bank = 0; bank < 8; bank++) begin
      if (offer && live.size() != 0 && pick(100) < (live.size() > 48 ? 40 : 8)) begin
        int index = pick(live.size());
        desc = live[index];
        if (owner_bank[desc] == bank && busy[desc] == 0 && cycle - last_dsc[desc] >= QUIET_CYCLES
            && !(rd_valid[owner_segmenter[desc]] && rd_desc[owner_segmenter[desc]] == desc)
            && !(wb_valid[owner_segmenter[desc]] && wb_desc[owner_segmenter[desc]] == desc)) begin
          live.delete(index);
          desc_state[desc] = RELEASING;
          release_queue[bank / 4].push_back(desc);
          release_waiting[bank]++;
        end
      end
    end
    for (channel = 0; channel < 2; channel++) begin
      if ((!rel_valid[channel] || rel_ready[channel]) && release_queue[channel].size() != 0) begin
        rel_valid_next[channel] = 1'b1;
        rel_desc_next[channel * 10 +: 10] = 10'(release_queue[channel].pop_front());
        rel_offered[channel] = cycle + 1;
      end
    end

    // A bank takes its NXT only while none of its RELs waits
    for (int bank = 0; bank < 8; bank++) begin
      nxt_ready_next[bank] = (pick(100) < nxt_percent) && release_waiting[bank] == 0;
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));

    // parked READ_NEXT on every pair, channel pairing and FIFO case
    reset_store();
    begin
      int index = 0;
      for (int pair = 0; pair < 4; pair++) begin
        for (int rel_channel = 0; rel_channel < 2; rel_channel++) begin
          for (int parked_channel = 0; parked_channel < 2; parked_channel++) begin
            parked_case(index++, pair, rel_channel, parked_channel, -1);
            parked_case(index++, pair, rel_channel, parked_channel, 3);
          end
        end
      end
      $display("parked: %0d cases, REL taken after at most %0d cycles", index, parked_max);
    end

    // two channels pushing onto one list
    reset_store();
    stream_case();

    // random mix from a fresh store
    reset_store();
    for (int desc = 0; desc < 1024; desc++) begin
      desc_state[desc] = FREE;
      busy[desc] = 0;
      last_dsc[desc] = -QUIET_CYCLES;
    end
    for (int bank = 0; bank < 8; bank++) release_waiting[bank] = 0;
    credits = 6;
    mix_phase();
    for (int step = 0; step < MIX_CYCLES; step++) begin
      if (step % 1000 == 999) mix_phase();
      mix_cycle(1'b1);
      sample_point();
    end
    nxt_percent = 100;
    for (int step = 0; !mix_idle(); step++) begin
      if (step > DRAIN_CYCLES) fail($sformatf("mix not drained after %0d cycles", DRAIN_CYCLES));
      mix_cycle(1'b0);
      sample_point();
    end
    $display("mix: %0d reads (%0d without a write-back of their own segmenter, at most %0d cycles; others at most %0d)",
             reads, reads_bounded, read_max, read_max_own);
    $display("mix: %0d write-backs, %0d DSCs, %0d NXTs, %0d RELs (%0d with the FIFO full), REL taken after at most %0d cycles",
             write_backs, dscs, nxts, releases, pushes_seen, rel_max);

    // a push behind reads on its pair
    reset_store();
    push_behind_reads();

    // reads on a pair behind pushes onto its list, without and with intake writes
    reset_store();
    reads_behind_pushes(0);
    reset_store();
    reads_behind_pushes(BEHIND_INTAKE_EVERY);
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    repeat (TIMEOUT_CYCLES) @(posedge clk);
    $display("BENCH FAIL watchdog: bench not done after %0d cycles", TIMEOUT_CYCLES);
    $finish;
  end

endmodule
