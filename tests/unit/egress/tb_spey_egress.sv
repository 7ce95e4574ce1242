// ============================================================================
// tb_spey_egress.sv  Unit testbench for the egress port and allocator
// ============================================================================

`timescale 1ns / 1ps

module tb_spey_egress;

  // ==========================================================================
  // Clock, reset and TSN time (8 ns a cycle)
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] tsn_time = '0;

  always #4 clk = !clk;

  always @(posedge clk) begin
    tsn_time <= tsn_time + 64'd8;
  end

  // ==========================================================================
  // Devices under test: the block manager and ports a (0) and b (1)
  // ==========================================================================

  logic             wop_valid = 1'b0;
  logic [2:0]       wop = '0;
  logic [2:0]       wop_vc = '0;
  logic [31:0]      wop_data = '0;
  logic [15:0]      wop_seq = '0;
  logic             wop_packet_end = 1'b0;
  logic [7:0][2:0]  cfg_vc_pcp;
  logic [6:0]       free_blocks;
  logic             buffer_write;
  logic [8:0]       buffer_address;
  logic [63:0]      buffer_wdata;
  logic [63:0]      buffer_wmask;
  logic             queue_valid;
  logic [2:0]       queue_class;
  logic [5:0]       queue_head;
  logic [10:0]      queue_bytes;
  logic             finish_class_empty;
  logic             reg_write = 1'b0;
  logic [11:0]      reg_addr = '0;
  logic [31:0]      reg_wdata = '0;

  logic [5:0]       link_address   [2];
  logic [5:0]       link           [2];
  logic             finish_valid   [2];
  logic [2:0]       finish_class   [2];
  logic [5:0]       finish_first   [2];
  logic [5:0]       finish_last    [2];
  logic [4:0]       finish_blocks  [2];
  logic             finish_ready   [2];
  logic             frame_valid    [2];
  logic [63:0]      frame_data     [2];
  logic             frame_first    [2];
  logic             frame_last     [2];
  logic             frame_ready    [2] = '{1'b1, 1'b1};
  logic             reg_sel        [2] = '{1'b0, 1'b0};
  logic             reg_ready      [2];
  logic [31:0]      reg_rdata      [2];
  logic             reg_error      [2];
  logic             frame_lost     [2];

  assign cfg_vc_pcp = {3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd5, 3'd0};

  spey_egress_space u_space (
    .clk_core           (clk),
    .rst_core_n         (rst_n),
    .wop_valid          (wop_valid),
    .wop                (wop),
    .wop_vc             (wop_vc),
    .wop_data           (wop_data),
    .wop_seq            (wop_seq),
    .wop_packet_end     (wop_packet_end),
    .cfg_vc_pcp         (cfg_vc_pcp),
    .free_blocks        (free_blocks),
    .buffer_write       (buffer_write),
    .buffer_address     (buffer_address),
    .buffer_wdata       (buffer_wdata),
    .buffer_wmask       (buffer_wmask),
    .queue_valid        (queue_valid),
    .queue_class        (queue_class),
    .queue_head         (queue_head),
    .queue_bytes        (queue_bytes),
    .link_address_a     (link_address[0]),
    .link_a             (link[0]),
    .link_address_b     (link_address[1]),
    .link_b             (link[1]),
    .finish_valid_a     (finish_valid[0]),
    .finish_class_a     (finish_class[0]),
    .finish_first_a     (finish_first[0]),
    .finish_last_a      (finish_last[0]),
    .finish_blocks_a    (finish_blocks[0]),
    .finish_ready_a     (finish_ready[0]),
    .finish_valid_b     (finish_valid[1]),
    .finish_class_b     (finish_class[1]),
    .finish_first_b     (finish_first[1]),
    .finish_last_b      (finish_last[1]),
    .finish_blocks_b    (finish_blocks[1]),
    .finish_ready_b     (finish_ready[1]),
    .finish_class_empty (finish_class_empty)
  );

  for (genvar p = 0; p < 2; p++) begin : g_port
    spey_egress u_dut (
      .clk_core           (clk),
      .rst_core_n         (rst_n),
      .mac_up             (1'b1),
      .tsn_time           (tsn_time),
      .buffer_write       (buffer_write),
      .buffer_address     (buffer_address),
      .buffer_wdata       (buffer_wdata),
      .buffer_wmask       (buffer_wmask),
      .queue_valid        (queue_valid),
      .queue_class        (queue_class),
      .queue_head         (queue_head),
      .queue_bytes        (queue_bytes),
      .link_address       (link_address[p]),
      .link               (link[p]),
      .finish_valid       (finish_valid[p]),
      .finish_class       (finish_class[p]),
      .finish_first       (finish_first[p]),
      .finish_last        (finish_last[p]),
      .finish_blocks      (finish_blocks[p]),
      .finish_ready       (finish_ready[p]),
      .finish_class_empty (finish_class_empty),
      .frame_valid        (frame_valid[p]),
      .frame_data         (frame_data[p]),
      .frame_first        (frame_first[p]),
      .frame_last         (frame_last[p]),
      .frame_ready        (frame_ready[p]),
      .reg_sel            (reg_sel[p]),
      .reg_write          (reg_write),
      .reg_addr           (reg_addr),
      .reg_wdata          (reg_wdata),
      .reg_ready          (reg_ready[p]),
      .reg_rdata          (reg_rdata[p]),
      .reg_error          (reg_error[p]),
      .frame_lost         (frame_lost[p])
    );
  end

  logic       frame_done_valid = 1'b0;
  logic [2:0] frame_done_vc = '0;
  logic       frame_done_good = 1'b0;
  logic       frame_done_packet_start = 1'b0;
  logic       frame_done_packet_end = 1'b0;
  logic       token_valid;
  logic [2:0] token_vc;
  logic       token_ready = 1'b0;
  logic       link_reset = 1'b0;

  spey_token_alloc u_alloc (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .free_blocks_a           (free_blocks),
    .free_blocks_b           (free_blocks),
    .frame_done_valid        (frame_done_valid),
    .frame_done_vc           (frame_done_vc),
    .frame_done_good         (frame_done_good),
    .frame_done_packet_start (frame_done_packet_start),
    .frame_done_packet_end   (frame_done_packet_end),
    .link_reset              (link_reset),
    .token_valid             (token_valid),
    .token_vc                (token_vc),
    .token_ready             (token_ready)
  );

  // ==========================================================================
  // Helpers
  // ==========================================================================

  localparam logic [2:0] OP_WORD = 3'd0, OP_END = 3'd1, OP_COMMIT = 3'd2, OP_REWIND = 3'd3;
  localparam logic [2:0] OP_ABORT_ALL = 3'd4, OP_START = 3'd5, OP_DISCARD = 3'd6;

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL %0t %s", $time, what);
    end
  endtask

  // Blocks held by each committed packet until both ports have finished it
  int packet_blocks [int];
  bit packet_done   [2][int];
  int live_blocks = 0;

  task automatic write_op(input logic [2:0] kind, input logic [2:0] vc, input logic [31:0] data,
                          input logic [15:0] seq = '0, input bit packet_end = 1'b0);
    @(posedge clk);
    wop_valid <= 1'b1;
    wop <= kind;
    wop_vc <= vc;
    wop_data <= data;
    wop_seq <= seq;
    wop_packet_end <= packet_end;
    @(posedge clk);
    wop_valid <= 1'b0;
    @(posedge clk);
  endtask

  task automatic words(input logic [2:0] vc, input int first, input int count);
    for (int i = 0; i < count; i++) begin
      write_op(OP_WORD, vc, 32'(first + i));
    end
  endtask

  task automatic reg_access(input int port, input bit write, input logic [11:0] address,
                            input logic [31:0] data, output logic [31:0] result);
    @(posedge clk);
    reg_sel[port] <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    @(posedge clk);
    reg_sel[port] <= 1'b0;
    while (!reg_ready[port]) @(posedge clk);
    result = reg_rdata[port];
    check(!reg_error[port], $sformatf("port %0d register access 0x%03h answered with an error", port, address));
  endtask

  // ==========================================================================
  // Frame monitors
  // ==========================================================================

  logic [63:0] entries     [2][$];
  logic [63:0] last_frame  [2][$];
  int          frames_seen [2] = '{0, 0};
  int          lost_count  [2] = '{0, 0};
  int          tokens_taken = 0;
  longint      last_start_ns [2] = '{0, 0};

  // The one packet that the test drops
  int          drop_seq = -1;

  task automatic packet_finished(input int port, input int seq);
    packet_done[port][seq] = 1'b1;
    if (packet_done[1 - port].exists(seq) && packet_blocks.exists(seq)) begin
      live_blocks -= packet_blocks[seq];
      packet_blocks.delete(seq);
    end
  endtask

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (frame_valid[p] && frame_ready[p]) begin
        if (frame_first[p]) begin
          entries[p].delete();
          last_start_ns[p] = longint'(tsn_time);
        end
        entries[p].push_back(frame_data[p]);
        if (frame_last[p]) begin
          last_frame[p] = entries[p];
          frames_seen[p]++;
          packet_finished(p, int'(entries[p][0][60:45]));
        end
      end
      if (frame_lost[p]) begin
        lost_count[p]++;
        packet_finished(p, drop_seq);
      end
    end
    if (token_valid && token_ready) tokens_taken++;

    // The space reported free never covers a block of a packet that a port still has
    if (rst_n) begin
      check(int'(free_blocks) <= 64 - live_blocks,
            $sformatf("free blocks %0d overstated, %0d held by live packets", free_blocks, live_blocks));
    end
  end

  // Payload entry k of a packet whose words count up from first
  task automatic check_frame(input int port, input int vc, input int seq, input int payload_words, input int first);
    logic [63:0] descriptor;
    string       tag;
    tag = $sformatf("port %0d seq %0d: ", port, seq);
    descriptor = last_frame[port][0];
    check(descriptor[63:61] == 3'(vc), {tag, "descriptor VC"});
    check(descriptor[60:45] == 16'(seq), {tag, "descriptor sequence number"});
    check(descriptor[44:34] == 11'(payload_words * 4), {tag, "descriptor length"});
    check(last_frame[port].size() == 2 + (payload_words + 1) / 2, {tag, "entry count"});
    check(last_frame[port][1] == {32'hAAAA_0000 + 32'(seq), 32'h5555_0000 + 32'(seq)}, {tag, "timestamp entry"});
    for (int i = 0; i < payload_words; i++) begin
      logic [31:0] word;
      word = (i % 2 == 0) ? last_frame[port][2 + i / 2][63:32] : last_frame[port][2 + i / 2][31:0];
      check(word == 32'(first + i), $sformatf("%spayload word %0d", tag, i));
    end
  endtask

  task automatic packet_head(input logic [2:0] vc, input int seq);
    write_op(OP_START, vc, '0);
    write_op(OP_WORD, vc, 32'hAAAA_0000 + 32'(seq));
    write_op(OP_WORD, vc, 32'h5555_0000 + 32'(seq));
  endtask

  // Final frame of a packet: END and COMMIT, and the scoreboard takes its blocks
  task automatic packet_commit(input logic [2:0] vc, input int seq, input int payload_words);
    write_op(OP_END, vc, 32'd0);
    packet_blocks[seq] = (4 + payload_words + 15) / 16;
    live_blocks += packet_blocks[seq];
    write_op(OP_COMMIT, vc, '0, 16'(seq), 1'b1);
  endtask

  task automatic wait_frames(input int port, input int count, input int limit_cycles);
    int n;
    n = 0;
    while (frames_seen[port] < count && n < limit_cycles) begin
      @(posedge clk);
      n++;
    end
    check(frames_seen[port] >= count, $sformatf("port %0d frame %0d not sent", port, count));
  endtask

  task automatic wait_both(input int count, input int limit_cycles);
    wait_frames(0, count, limit_cycles);
    wait_frames(1, count, limit_cycles);
  endtask

  task automatic program_list(input int port, input logic [31:0] entry0, input logic [31:0] entry1,
                              input logic [31:0] cycle, input logic [31:0] base);
    logic [31:0] value;
    reg_access(port, 1'b1, 12'h400, entry0, value);
    reg_access(port, 1'b1, 12'h404, entry1, value);
    reg_access(port, 1'b1, 12'h004, 32'd2, value);
    reg_access(port, 1'b1, 12'h008, cycle, value);
    reg_access(port, 1'b1, 12'h010, 32'd0, value);
    reg_access(port, 1'b1, 12'h014, base, value);
    reg_access(port, 1'b1, 12'h000, 32'd1, value);
    reg_access(port, 1'b1, 12'h018, 32'd1, value);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] value;
    logic [31:0] base_low;
    longint      cycle_start;

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    check(free_blocks == 7'd64, "free blocks after reset");

    // 1. one packet, gates disabled on both ports
    packet_head(3'd0, 1);
    words(3'd0, 100, 20);
    packet_commit(3'd0, 1, 20);
    wait_both(1, 20000);
    check_frame(0, 0, 1, 20, 100);
    check_frame(1, 0, 1, 20, 100);

    // 2. two VCs interleaved frame by frame, with a rewind of VC1 across a block boundary
    packet_head(3'd1, 2);
    words(3'd1, 200, 10);
    write_op(OP_COMMIT, 3'd1, '0);
    packet_head(3'd0, 3);
    words(3'd0, 300, 7);
    write_op(OP_COMMIT, 3'd0, '0);
    words(3'd1, 210, 30);
    check(free_blocks == 7'd60, "blocks held before the rewind");
    write_op(OP_REWIND, 3'd1, '0);
    check(free_blocks == 7'd62, "rewind returns the provisional blocks");
    words(3'd1, 210, 30);
    packet_commit(3'd1, 2, 40);
    wait_both(2, 40000);
    check_frame(0, 1, 2, 40, 200);
    check_frame(1, 1, 2, 40, 200);
    packet_commit(3'd0, 3, 7);
    wait_both(3, 40000);
    check_frame(0, 0, 3, 7, 300);
    check_frame(1, 0, 3, 7, 300);

    // a rewind of the frame that started a packet closes it, and the replay is stored afresh
    repeat (200) @(posedge clk);
    check(free_blocks == 7'd64, "blocks returned after two frames");
    packet_head(3'd5, 10);
    words(3'd5, 1000, 20);
    check(free_blocks == 7'd62, "blocks held by a started packet");
    write_op(OP_REWIND, 3'd5, '0);
    check(free_blocks == 7'd64, "rewind of a started packet returns its blocks");
    write_op(OP_WORD, 3'd5, 32'd1);
    check(free_blocks == 7'd64, "word for a closed VC is ignored");
    packet_head(3'd5, 10);
    words(3'd5, 1000, 20);
    packet_commit(3'd5, 10, 20);
    wait_both(4, 40000);
    check_frame(0, 5, 10, 20, 1000);
    check_frame(1, 5, 10, 20, 1000);

    // discard and link reset return every block
    packet_head(3'd2, 4);
    words(3'd2, 400, 40);
    write_op(OP_DISCARD, 3'd2, '0);
    packet_head(3'd3, 5);
    words(3'd3, 500, 40);
    write_op(OP_COMMIT, 3'd3, '0);
    packet_head(3'd4, 6);
    write_op(OP_ABORT_ALL, 3'd0, '0);
    repeat (20) @(posedge clk);
    check(free_blocks == 7'd64, "discard and abort return every block");

    // 3. different gate lists: class 5 is open from 200 to 220 us of each
    // 220 us cycle on port a, and from 0 to 60 us on port b
    base_low = 32'(tsn_time) + 32'd20000;
    program_list(0, {8'h01, 24'd200000}, {8'hFF, 24'd20000}, 32'd220000, base_low);
    program_list(1, {8'hFF, 24'd60000}, {8'h01, 24'd160000}, 32'd220000, base_low);
    reg_access(0, 1'b0, 12'h404, '0, value);
    check(value == {8'hFF, 24'd20000}, "list entry read back");
    reg_access(0, 1'b0, 12'h01C, '0, value);
    check(value[0] == 1'b1, "change pending");
    while (32'(tsn_time) < base_low + 32'd50000) @(posedge clk);
    reg_access(0, 1'b0, 12'h020, '0, value);
    check(value == 32'd2, "operational length");

    // port b sends first, and the blocks stay until port a has sent too
    packet_head(3'd1, 7);
    words(3'd1, 700, 10);
    packet_commit(3'd1, 7, 10);
    wait_frames(1, 5, 20000);
    check(frames_seen[0] == 4, "port a holds the class 5 frame");
    repeat (100) @(posedge clk);
    check(free_blocks == 7'd63, "blocks kept while port a still has the packet");
    wait_frames(0, 5, 100000);
    check_frame(0, 1, 7, 10, 700);
    check_frame(1, 1, 7, 10, 700);
    check(last_start_ns[0] >= longint'(base_low) + 200000 && last_start_ns[0] < longint'(base_low) + 220000,
          $sformatf("class 5 frame left port a at %0d ns, outside its window", last_start_ns[0] - longint'(base_low)));
    repeat (100) @(posedge clk);
    check(free_blocks == 7'd64, "blocks freed once both ports have sent");

    // class 0 is open in every entry and leaves at once
    packet_head(3'd0, 8);
    words(3'd0, 800, 4);
    packet_commit(3'd0, 8, 4);
    wait_both(6, 2000);

    // a class 5 frame that no longer fits the rest of its window waits for the next one
    cycle_start = longint'(base_low);
    while (cycle_start + 205000 <= longint'(tsn_time)) cycle_start += 220000;
    while (longint'(tsn_time) < cycle_start + 205000) @(posedge clk);
    packet_head(3'd1, 12);
    words(3'd1, 1200, 40);
    packet_commit(3'd1, 12, 40);
    wait_frames(1, 7, 60000);
    check(last_start_ns[1] >= cycle_start + 220000 && last_start_ns[1] < cycle_start + 222000,
          $sformatf("class 5 frame left port b at %0d ns, not at its next window", last_start_ns[1] - cycle_start));
    wait_frames(0, 7, 60000);
    check_frame(0, 1, 12, 40, 1200);
    check_frame(1, 1, 12, 40, 1200);
    check(last_start_ns[0] >= cycle_start + 420000 && last_start_ns[0] < cycle_start + 422000,
          $sformatf("class 5 frame left port a at %0d ns, not at the start of the next window",
                    last_start_ns[0] - cycle_start));

    // 4. a class 5 head longer than the 20 us window of port a is dropped
    // and counted there, and sent by port b
    drop_seq = 9;
    packet_head(3'd1, 9);
    words(3'd1, 900, 100);
    packet_commit(3'd1, 9, 100);
    check(free_blocks == 7'd57, "blocks of the long frame held");
    repeat (90000) @(posedge clk);
    check(lost_count[0] == 1, "oversize head dropped on port a");
    check(lost_count[1] == 0, "no drop on port b");
    check(frames_seen[0] == 7, "oversize head not sent on port a");
    check(frames_seen[1] == 8, "long frame sent on port b");
    check_frame(1, 1, 9, 100, 900);
    reg_access(0, 1'b0, 12'h044, '0, value);
    check(value == 32'd1, "DROPPED_OVERSIZE port a");
    reg_access(0, 1'b0, 12'h040, '0, value);
    check(value == 32'd7, "TX_FRAMES port a");
    reg_access(1, 1'b0, 12'h044, '0, value);
    check(value == 32'd0, "DROPPED_OVERSIZE port b");
    reg_access(1, 1'b0, 12'h040, '0, value);
    check(value == 32'd8, "TX_FRAMES port b");
    check(free_blocks == 7'd64, "dropped head returns its blocks");

    // 4a. a frame queued just before a list change that closes its class is held
    // until the new list opens the class (class 0 is open in every old entry);
    // port b keeps class 0 open and sends at once
    reg_access(0, 1'b1, 12'h400, {8'hFE, 24'd100000}, value);
    reg_access(0, 1'b1, 12'h404, {8'hFF, 24'd100000}, value);
    reg_access(0, 1'b1, 12'h008, 32'd200000, value);
    base_low = 32'(tsn_time) + 32'd60000;
    reg_access(0, 1'b1, 12'h010, 32'd0, value);
    reg_access(0, 1'b1, 12'h014, base_low, value);
    reg_access(0, 1'b1, 12'h018, 32'd1, value);
    while (32'(tsn_time) < base_low - 32'd25000) @(posedge clk);
    packet_head(3'd0, 11);
    words(3'd0, 1100, 200);
    packet_commit(3'd0, 11, 200);
    check(32'(tsn_time) < base_low, "frame queued before the change");
    wait_frames(1, 9, 60000);
    check_frame(1, 0, 11, 200, 1100);
    check(free_blocks == 7'd51, "port b alone does not free the long frame");
    wait_frames(0, 8, 60000);
    check_frame(0, 0, 11, 200, 1100);
    check(last_start_ns[0] >= longint'(base_low) + 100000 && last_start_ns[0] < longint'(base_low) + 200000,
          $sformatf("class 0 frame left port a at %0d ns from the change, outside its new window",
                    last_start_ns[0] - longint'(base_low)));
    repeat (100) @(posedge clk);
    check(free_blocks == 7'd64, "long frame freed after both ports");

    // 5. allocator: one standing token per VC, then the owner gets a second
    token_ready <= 1'b1;
    repeat (40) @(posedge clk);
    check(tokens_taken == 8, $sformatf("standing tokens granted: %0d", tokens_taken));
    @(posedge clk);
    frame_done_valid <= 1'b1;
    frame_done_vc <= 3'd2;
    frame_done_good <= 1'b1;
    frame_done_packet_start <= 1'b1;
    frame_done_packet_end <= 1'b0;
    @(posedge clk);
    frame_done_valid <= 1'b0;
    repeat (40) @(posedge clk);
    check(tokens_taken == 10, $sformatf("owner tokens: %0d granted in all", tokens_taken));
    link_reset <= 1'b1;
    @(posedge clk);
    link_reset <= 1'b0;
    repeat (40) @(posedge clk);
    check(tokens_taken == 18, $sformatf("tokens after link reset: %0d granted in all", tokens_taken));

    // 6. a cycle time shorter than the time step drives the cycle countdown below zero,
    // where the gate's assertions check its restart sums every cycle
    base_low = 32'(tsn_time) + 32'd20000;
    program_list(1, {8'hFF, 24'd2}, {8'h01, 24'd2}, 32'd5, base_low);
    while (32'(tsn_time) < base_low + 32'd40000) @(posedge clk);
    reg_access(1, 1'b0, 12'h024, '0, value);
    check(value == 32'd5, "operational cycle time below the step");

    check(live_blocks == 0, "scoreboard empty at the end");
    if (errors == 0) begin
      $display("PASS tb_spey_egress");
    end else begin
      $display("FAIL tb_spey_egress: %0d errors", errors);
    end
    $finish;
  end

endmodule
