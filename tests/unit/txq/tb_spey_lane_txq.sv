// ============================================================================
// tb_spey_lane_txq.sv  Unit testbench for the lane-bound queue
// ============================================================================

`timescale 1ns/1ps

module tb_spey_lane_txq;

  localparam logic [2:0] OPEN       = 3'd0;
  localparam logic [2:0] WORD       = 3'd1;
  localparam logic [2:0] CLOSE_GOOD = 3'd2;
  localparam logic [2:0] CLOSE_BAD  = 3'd3;
  localparam logic [2:0] PROMOTE    = 3'd4;
  localparam logic [2:0] DROP       = 3'd5;

  // Expected outcome per handle
  localparam int NONE  = 0;
  localparam int EOP   = 1;
  localparam int EEP   = 2;
  localparam int NEVER = 3;
  localparam int ANY   = 4;

  // ==========================================================================
  // Clocks, resets and the unit
  // ==========================================================================

  logic clk_core    = 1'b0;
  logic clk_lane_tx = 1'b0;

  always #4.1665 clk_core    = ~clk_core;
  always #5.0    clk_lane_tx = ~clk_lane_tx;

  logic        rst_core_n          = 1'b1;
  logic        lane_down_core_n    = 1'b1;
  logic        rst_lane_tx_n       = 1'b1;
  logic        core_down_lane_tx_n = 1'b1;

  logic [1:0]  cmd_valid = '0;
  logic [2:0]  cmd       [2];
  logic [2:0]  cmd_vc    [2];
  logic [1:0]  cmd_standby = '0;
  logic [31:0] cmd_data  [2];
  logic [1:0]  open_ok;
  logic [1:0]  lost;

  logic        reg_sel   = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ready;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        frame_lost;

  logic        page_valid;
  logic [2:0]  page_vc;
  logic [2:0]  page_number;
  logic [6:0]  page_words;
  logic [1:0]  page_end;
  logic [1:0]  page_last_bytes;
  logic        page_take = 1'b0;
  logic [7:0]  vc_credit = 8'hFF;
  logic        page_read = 1'b0;
  logic [8:0]  page_read_addr = '0;
  logic [31:0] page_read_data;
  logic        page_done = 1'b0;
  logic [2:0]  page_done_number = '0;

  initial begin
    for (int p = 0; p < 2; p++) begin
      cmd[p]      = '0;
      cmd_vc[p]   = '0;
      cmd_data[p] = '0;
    end
  end

  spey_lane_txq dut (
    .clk_core            (clk_core),
    .clk_lane_tx         (clk_lane_tx),
    .rst_core_n          (rst_core_n),
    .lane_down_core_n    (lane_down_core_n),
    .rst_lane_tx_n       (rst_lane_tx_n),
    .core_down_lane_tx_n (core_down_lane_tx_n),
    .link_up_tx          (1'b1),
    .txq_cmd_valid_a     (cmd_valid[0]),
    .txq_cmd_a           (cmd[0]),
    .txq_cmd_vc_a        (cmd_vc[0]),
    .txq_cmd_standby_a   (cmd_standby[0]),
    .txq_cmd_data_a      (cmd_data[0]),
    .txq_open_ok_a       (open_ok[0]),
    .txq_lost_a          (lost[0]),
    .txq_cmd_valid_b     (cmd_valid[1]),
    .txq_cmd_b           (cmd[1]),
    .txq_cmd_vc_b        (cmd_vc[1]),
    .txq_cmd_standby_b   (cmd_standby[1]),
    .txq_cmd_data_b      (cmd_data[1]),
    .txq_open_ok_b       (open_ok[1]),
    .txq_lost_b          (lost[1]),
    .reg_sel             (reg_sel),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ready           (reg_ready),
    .reg_rdata           (reg_rdata),
    .reg_error           (reg_error),
    .frame_lost          (frame_lost),
    .page_valid          (page_valid),
    .page_vc             (page_vc),
    .page_number         (page_number),
    .page_words          (page_words),
    .page_end            (page_end),
    .page_last_bytes     (page_last_bytes),
    .page_take           (page_take),
    .vc_credit           (vc_credit),
    .page_read           (page_read),
    .page_read_addr      (page_read_addr),
    .page_read_data      (page_read_data),
    .page_done           (page_done),
    .page_done_number    (page_done_number)
  );

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  int errors = 0;
  int expect_end   [256];
  int expect_vc    [256];
  int expect_words [256];
  int expect_last  [256];
  int delivered    [256];
  int current      [8];
  int position     [8];
  int lost_pulses  [2];
  int lost_expected;
  int standby_expected;
  int frame_lost_pulses;
  bit corrupt;

  initial begin
    for (int h = 0; h < 256; h++) begin
      expect_end[h] = NONE;
      delivered[h]  = 0;
    end
    for (int v = 0; v < 8; v++) begin
      current[v] = -1;
    end
    lost_pulses[0]    = 0;
    lost_pulses[1]    = 0;
    lost_expected     = 0;
    standby_expected  = 0;
    frame_lost_pulses = 0;
    corrupt           = $test$plusargs("corrupt");
  end

  function automatic logic [31:0] packet_word(int handle, int k);
    if (k == 0) begin
      return {24'd0, 8'(handle)};
    end
    return {8'(handle), 8'hC3, 16'(k)};
  endfunction

  task automatic fail(string text);
    errors++;
    $display("FAIL %0t: %s", $time, text);
  endtask

  task automatic lane_word(int vc, logic [31:0] data);
    int handle;
    if (current[vc] < 0) begin
      handle = int'(data[7:0]);
      if (data[31:8] != 24'd0) begin
        fail($sformatf("VC %0d: packet starts with %h, not a header", vc, data));
        return;
      end
      if (expect_end[handle] == NONE || expect_end[handle] == NEVER) begin
        fail($sformatf("VC %0d: packet %0d must not reach the lane", vc, handle));
      end
      if (expect_vc[handle] != vc) begin
        fail($sformatf("packet %0d on VC %0d, expected VC %0d", handle, vc, expect_vc[handle]));
      end
      current[vc]  = handle;
      position[vc] = 1;
    end else begin
      if (data != packet_word(current[vc], position[vc])) begin
        fail($sformatf("VC %0d: packet %0d word %0d is %h, expected %h", vc, current[vc],
                       position[vc], data, packet_word(current[vc], position[vc])));
      end
      position[vc]++;
    end
  endtask

  task automatic lane_end(int vc, int marker, int last_bytes);
    int handle;
    handle = current[vc];
    if (handle < 0) begin
      fail($sformatf("VC %0d: end marker without a packet", vc));
      return;
    end
    if (marker == 1) begin
      if (expect_end[handle] != EOP && expect_end[handle] != ANY) begin
        fail($sformatf("packet %0d ended with EOP, expected %0d", handle, expect_end[handle]));
      end
      if (expect_end[handle] == EOP && position[vc] != expect_words[handle]) begin
        fail($sformatf("packet %0d has %0d words, expected %0d", handle, position[vc], expect_words[handle]));
      end
      if (expect_end[handle] == EOP && last_bytes != expect_last[handle]) begin
        fail($sformatf("packet %0d last bytes %0d, expected %0d", handle, last_bytes, expect_last[handle]));
      end
    end else begin
      if (expect_end[handle] != EEP && expect_end[handle] != ANY) begin
        fail($sformatf("packet %0d ended with EEP, expected %0d", handle, expect_end[handle]));
      end
    end
    delivered[handle]++;
    current[vc] = -1;
  endtask

  // ==========================================================================
  // Lane transmitter model
  // ==========================================================================

  bit lane_enable = 1'b1;

  initial begin
    int vc;
    int number;
    int words;
    int marker;
    int last_bytes;
    logic [31:0] data;
    forever begin
      @(posedge clk_lane_tx);
      #0.1;
      if (page_valid && lane_enable && rst_lane_tx_n) begin
        page_take  = 1'b1;
        vc         = int'(page_vc);
        number     = int'(page_number);
        words      = int'(page_words);
        marker     = int'(page_end);
        last_bytes = int'(page_last_bytes);
        if (marker == 0 && words != 64) begin
          fail($sformatf("page %0d on VC %0d has %0d words and no end", number, vc, words));
        end
        @(posedge clk_lane_tx);
        #0.1;
        page_take = 1'b0;
        for (int k = 0; k <= words; k++) begin
          if (k > 0) begin
            data = page_read_data;
            if (corrupt && k == 5) begin
              data[0] = ~data[0];
            end
            lane_word(vc, data);
          end
          page_read      = k < words;
          page_read_addr = 9'({number[2:0], 6'(k)});
          if (k < words) begin
            @(posedge clk_lane_tx);
            #0.1;
          end
        end
        page_read = 1'b0;
        if (marker != 0) begin
          lane_end(vc, marker, last_bytes);
        end
        page_done        = 1'b1;
        page_done_number = 3'(number);
        @(posedge clk_lane_tx);
        #0.1;
        page_done = 1'b0;
      end
    end
  end

  always @(posedge clk_core) begin
    for (int p = 0; p < 2; p++) begin
      if (lost[p]) begin
        lost_pulses[p]++;
      end
    end
    if (frame_lost) begin
      frame_lost_pulses++;
    end
  end

  // ==========================================================================
  // Writer tasks
  // ==========================================================================

  task automatic command(int p, logic [2:0] op, int vc, bit standby, logic [31:0] data);
    cmd_valid[p]   = 1'b1;
    cmd[p]         = op;
    cmd_vc[p]      = 3'(vc);
    cmd_standby[p] = standby;
    cmd_data[p]    = data;
    @(posedge clk_core);
    #0.1;
    cmd_valid[p] = 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk_core);
    #0.1;
  endtask

  // OPEN, then header and timestamps back to back, then payload with gaps
  task automatic packet(int p, int handle, int vc, bit standby, int payload, int gap, int outcome,
                        int last_bytes, output bit opened);
    int total;
    total = payload + 3;
    command(p, OPEN, vc, standby, 32'd0);
    opened = open_ok[p];
    expect_vc[handle]    = vc;
    expect_words[handle] = total;
    expect_last[handle]  = last_bytes;
    expect_end[handle]   = opened ? outcome : NEVER;
    for (int k = 0; k < total; k++) begin
      command(p, WORD, 0, 1'b0, packet_word(handle, k));
      if (k >= 2) begin
        idle(gap);
      end
    end
  endtask

  // The next OPEN on a port follows a CLOSE by at least an interframe gap
  task automatic close(int p, bit good, int last_bytes);
    command(p, good ? CLOSE_GOOD : CLOSE_BAD, 0, 1'b0, 32'(last_bytes));
    idle(16);
  endtask

  task automatic send(int p, int handle, int vc, int payload, int gap, int last_bytes);
    bit opened;
    packet(p, handle, vc, 1'b0, payload, gap, EOP, last_bytes, opened);
    if (!opened) begin
      fail($sformatf("packet %0d was refused", handle));
    end
    close(p, 1'b1, last_bytes);
  endtask

  task automatic set_credit(int vc, bit value);
    @(posedge clk_lane_tx);
    #0.1;
    vc_credit[vc] = value;
  endtask

  task automatic drain;
    int waited;
    waited = 0;
    while (dut.u_core.page_used != 8'd0 && waited < 20000) begin
      idle(1);
      waited++;
    end
    idle(20);
  endtask

  task automatic check_delivered(int first, int last);
    for (int h = first; h <= last; h++) begin
      if ((expect_end[h] == EOP || expect_end[h] == EEP) && delivered[h] != 1) begin
        fail($sformatf("packet %0d delivered %0d times", h, delivered[h]));
      end
      if (expect_end[h] == NEVER && delivered[h] != 0) begin
        fail($sformatf("packet %0d must not be delivered", h));
      end
    end
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data, output logic error);
    reg_sel   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = address;
    @(posedge clk_core);
    #0.1;
    reg_sel = 1'b0;
    while (!reg_ready) begin
      idle(1);
    end
    data  = reg_rdata;
    error = reg_error;
    idle(1);
  endtask

  task automatic write_register(logic [11:0] address, output logic error);
    reg_sel   = 1'b1;
    reg_write = 1'b1;
    reg_addr  = address;
    reg_wdata = 32'hFFFF_FFFF;
    @(posedge clk_core);
    #0.1;
    reg_sel = 1'b0;
    while (!reg_ready) begin
      idle(1);
    end
    error = reg_error;
    idle(1);
  endtask

  task automatic check_pulses(int expected_a, int expected_b);
    if (lost_pulses[0] != expected_a || lost_pulses[1] != expected_b) begin
      fail($sformatf("txq_lost pulses a %0d b %0d, expected %0d %0d",
                     lost_pulses[0], lost_pulses[1], expected_a, expected_b));
    end
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  initial begin
    bit          opened;
    logic [31:0] data;
    logic        error;

    #1;
    rst_core_n          = 1'b0;
    lane_down_core_n    = 1'b0;
    rst_lane_tx_n       = 1'b0;
    core_down_lane_tx_n = 1'b0;
    #30;
    rst_core_n          = 1'b1;
    lane_down_core_n    = 1'b1;
    rst_lane_tx_n       = 1'b1;
    core_down_lane_tx_n = 1'b1;
    @(posedge clk_core);
    #0.1;

    // Both ports in the same cycles, different VCs
    $display("case 1: both ports, two VCs");
    fork
      send(0, 1, 1, 10, 3, 2);
      send(1, 2, 2, 20, 3, 0);
    join
    drain();
    check_delivered(1, 2);

    // Both ports on one VC: packets must not interleave
    $display("case 2: both ports, one VC, three pages each");
    fork
      send(0, 3, 3, 150, 3, 1);
      send(1, 4, 3, 160, 3, 3);
    join
    drain();
    check_delivered(3, 4);

    // Standby promoted after the passed copy fails, and a short failed packet
    $display("case 3: standby promoted");
    fork
      begin
        packet(0, 5, 4, 1'b0, 70, 3, EEP, 0, opened);
        close(0, 1'b0, 0);
      end
      begin
        idle(2);
        packet(1, 6, 4, 1'b1, 70, 3, EOP, 1, opened);
        close(1, 1'b1, 1);
      end
    join
    command(1, PROMOTE, 0, 1'b0, 32'd0);
    packet(0, 7, 4, 1'b0, 20, 1, NEVER, 0, opened);
    close(0, 1'b0, 0);
    drain();
    check_delivered(5, 7);

    // Standby dropped after the passed copy is good
    $display("case 4: standby dropped");
    fork
      send(0, 8, 5, 30, 3, 0);
      begin
        packet(1, 9, 5, 1'b1, 130, 3, NEVER, 0, opened);
        close(1, 1'b1, 0);
      end
    join
    command(1, DROP, 0, 1'b0, 32'd0);
    drain();
    check_delivered(8, 9);

    // A VC without credit blocks no other VC
    $display("case 5: VC 6 without credit");
    set_credit(6, 1'b0);
    fork
      send(0, 10, 6, 200, 3, 0);
      begin
        send(1, 11, 7, 40, 3, 0);
        send(1, 12, 7, 40, 3, 0);
      end
    join
    idle(400);
    if (delivered[11] != 1 || delivered[12] != 1) begin
      fail("VC 7 was blocked by VC 6");
    end
    if (delivered[10] != 0) begin
      fail("VC 6 sent without credit");
    end
    set_credit(6, 1'b1);
    drain();
    check_delivered(10, 12);

    // Six-page limit of a VC without credit: the packet is lost and ends with EEP
    $display("case 6: six-page limit");
    set_credit(0, 1'b0);
    fork
      begin
        packet(0, 13, 0, 1'b0, 450, 2, EEP, 0, opened);
        close(0, 1'b1, 0);
      end
      begin
        idle(50);
        send(1, 14, 1, 40, 2, 0);
      end
    join
    lost_expected++;
    check_pulses(1, 0);
    idle(200);
    if (delivered[14] != 1) begin
      fail("VC 1 did not pass beside a full VC 0");
    end
    set_credit(0, 1'b1);
    drain();
    check_delivered(13, 14);

    // No free page: the standby packet is dropped for a passed one
    $display("case 7: standby dropped for room");
    set_credit(2, 1'b0);
    set_credit(3, 1'b0);
    fork
      begin
        packet(1, 15, 3, 1'b1, 190, 3, NEVER, 0, opened);
        idle(600);
        close(1, 1'b1, 0);
        command(1, PROMOTE, 0, 1'b0, 32'd0);
      end
      begin
        idle(20);
        send(0, 16, 2, 300, 3, 0);
      end
    join
    standby_expected++;
    check_pulses(1, 1);
    set_credit(2, 1'b1);
    set_credit(3, 1'b1);
    drain();
    check_delivered(15, 16);

    // Every page taken: OPEN is refused for passed and standby packets
    $display("case 8: OPEN refused");
    set_credit(4, 1'b0);
    set_credit(5, 1'b0);
    fork
      send(0, 17, 4, 350, 3, 0);
      send(1, 18, 5, 100, 3, 0);
    join
    fork
      begin
        packet(0, 19, 6, 1'b0, 2, 0, NEVER, 0, opened);
        if (opened) begin
          fail("passed OPEN granted with no free page");
        end
      end
      begin
        packet(1, 20, 6, 1'b1, 2, 0, NEVER, 0, opened);
        if (opened) begin
          fail("standby OPEN granted with no free page");
        end
      end
    join
    lost_expected++;
    standby_expected++;
    set_credit(4, 1'b1);
    set_credit(5, 1'b1);
    drain();
    check_delivered(17, 20);
    check_pulses(1, 1);

    // Registers
    $display("case 9: registers");
    read_register(12'h000, data, error);
    if (error || data != 32'(lost_expected)) begin
      fail($sformatf("LOST reads %0d error %0d, expected %0d", data, error, lost_expected));
    end
    read_register(12'h004, data, error);
    if (error || data != 32'(standby_expected)) begin
      fail($sformatf("STANDBY_DROPPED reads %0d error %0d, expected %0d", data, error, standby_expected));
    end
    read_register(12'h008, data, error);
    if (!error) begin
      fail("unmapped offset 0x008 gave no error");
    end
    write_register(12'h000, error);
    if (!error) begin
      fail("write to LOST gave no error");
    end
    if (frame_lost_pulses != lost_expected) begin
      fail($sformatf("frame_lost pulsed %0d times, expected %0d", frame_lost_pulses, lost_expected));
    end

    // Lane reset alone in mid-traffic, then a packet in the first cycle after release
    $display("case 10: lane reset in mid-traffic");
    fork
      begin
        packet(0, 21, 1, 1'b0, 300, 3, ANY, 0, opened);
        close(0, 1'b1, 0);
      end
      begin
        idle(400);
        lane_enable = 1'b0;
        idle(200);
        rst_lane_tx_n    = 1'b0;
        lane_down_core_n = 1'b0;
        idle(10);
        rst_lane_tx_n    = 1'b1;
        lane_down_core_n = 1'b1;
        for (int v = 0; v < 8; v++) begin
          current[v] = -1;
        end
        lane_enable = 1'b1;
        send(1, 22, 2, 12, 3, 2);
      end
    join
    drain();
    check_delivered(22, 22);
    if (delivered[21] > 1) begin
      fail("packet 21 delivered twice");
    end
    if (dut.u_lane_side.waiting != 8'd0 || dut.u_core.live != 2'd0) begin
      fail("queue not empty at the end");
    end

    if (errors == 0) begin
      $display("PASS tb_spey_lane_txq");
    end else begin
      $display("FAIL tb_spey_lane_txq: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_spey_lane_txq: timeout");
    $finish;
  end

endmodule
