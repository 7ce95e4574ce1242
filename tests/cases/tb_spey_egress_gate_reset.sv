// ============================================================================
// tb_spey_egress_gate_reset.sv  Gate outputs independent of power-up state
// ============================================================================

`timescale 1ns / 1ps

`define FIRST_MACRO  u_first.u_list.u_macro.i_SRAM_1P_behavioral_bm_bist
`define SECOND_MACRO u_second.u_list.u_macro.i_SRAM_1P_behavioral_bm_bist

module tb_spey_egress_gate_reset;

  // ==========================================================================
  // Registers
  // ==========================================================================

  localparam logic [11:0] GATE_CONTROL     = 12'h000;
  localparam logic [11:0] ADMIN_LENGTH     = 12'h004;
  localparam logic [11:0] ADMIN_CYCLE_TIME = 12'h008;
  localparam logic [11:0] ADMIN_BASE_HI    = 12'h010;
  localparam logic [11:0] ADMIN_BASE_LO    = 12'h014;
  localparam logic [11:0] CONFIG_CHANGE    = 12'h018;
  localparam logic [11:0] STATUS           = 12'h01C;
  localparam logic [11:0] OPER_LENGTH      = 12'h020;
  localparam logic [11:0] TX_FRAMES        = 12'h040;
  localparam logic [11:0] LIST_BASE        = 12'h400;

  // ==========================================================================
  // Clock, reset and TSN time
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [63:0] tsn_time = 64'd1_000_000;
  int          step_phase = 0;
  int          cycle = 0;

  always #4.1665 clk = !clk;

  // 8, 8 and 9 ns in turn, the 8.333 ns of the reset TSN_STEP
  always @(posedge clk) begin
    tsn_time <= tsn_time + ((step_phase == 2) ? 64'd9 : 64'd8);
    step_phase <= (step_phase == 2) ? 0 : step_phase + 1;
    cycle <= rst_n ? cycle + 1 : 0;
  end

  // ==========================================================================
  // Two copies of the gate on the same inputs
  // ==========================================================================

  logic             reg_sel = 1'b0;
  logic             reg_write = 1'b0;
  logic [11:0]      reg_addr = '0;
  logic [31:0]      reg_wdata = '0;
  logic [7:0]       head_valid = '0;
  logic [7:0][10:0] head_time = '0;
  logic             frame_sent = 1'b0;
  logic             frame_lost = 1'b0;

  logic             reg_ready    [2];
  logic [31:0]      reg_rdata    [2];
  logic             reg_error    [2];
  logic             tick         [2];
  logic [7:0]       gate_open    [2];
  logic [7:0]       window_fits  [2];
  logic [7:0]       drop_request [2];

  spey_egress_gate u_first (
    .clk          (clk),
    .rst_n        (rst_n),
    .tsn_time     (tsn_time),
    .reg_sel      (reg_sel),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ready    (reg_ready[0]),
    .reg_rdata    (reg_rdata[0]),
    .reg_error    (reg_error[0]),
    .head_valid   (head_valid),
    .head_time    (head_time),
    .frame_sent   (frame_sent),
    .frame_lost   (frame_lost),
    .tick         (tick[0]),
    .gate_open    (gate_open[0]),
    .window_fits  (window_fits[0]),
    .drop_request (drop_request[0])
  );

  spey_egress_gate u_second (
    .clk          (clk),
    .rst_n        (rst_n),
    .tsn_time     (tsn_time),
    .reg_sel      (reg_sel),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ready    (reg_ready[1]),
    .reg_rdata    (reg_rdata[1]),
    .reg_error    (reg_error[1]),
    .head_valid   (head_valid),
    .head_time    (head_time),
    .frame_sent   (frame_sent),
    .frame_lost   (frame_lost),
    .tick         (tick[1]),
    .gate_open    (gate_open[1]),
    .window_fits  (window_fits[1]),
    .drop_request (drop_request[1])
  );

  // ==========================================================================
  // Power-up state
  // ==========================================================================

  // The list register and every macro word and output latch start from
  // different values in the two copies: zeros against ones, or two random draws.
  string  fill = "constant";
  int     fill_seed = 1;
  integer seed;

  function automatic logic [31:0] power_up(input int copy);
    if (fill == "random") begin
      return $random(seed);
    end
    return copy ? 32'hFFFF_FFFF : 32'h0000_0000;
  endfunction

  initial begin
    void'($value$plusargs("fill=%s", fill));
    void'($value$plusargs("seed=%d", fill_seed));
    seed = fill_seed;
    if (fill != "constant" && fill != "random") begin
      $display("ERROR unknown fill %s", fill);
      $finish;
    end
    u_first.list_data = power_up(0);
    u_second.list_data = power_up(1);
    `FIRST_MACRO.dr_r = power_up(0);
    `SECOND_MACRO.dr_r = power_up(1);
    for (int i = 0; i < 256; i++) begin
      `FIRST_MACRO.memory[i] = power_up(0);
      `SECOND_MACRO.memory[i] = power_up(1);
    end
  end

  // ==========================================================================
  // Output comparison
  // ==========================================================================

  // Every output is compared in every cycle from the end of reset, reg_rdata
  // included while reg_ready is low
  int  divergences = 0;
  bit  compare = 1'b0;
  bit  seen [7];

  task automatic differ(input int output_index, input string name, input logic [31:0] first,
                        input logic [31:0] second);
    divergences++;
    if (!seen[output_index]) begin
      seen[output_index] = 1'b1;
      $display("DIVERGE %-12s cycle %0d after reset (TSN %0d ns): first copy %h, second copy %h",
               name, cycle, tsn_time, first, second);
    end
  endtask

  always @(negedge clk) begin
    if (compare) begin
      if (reg_ready[0] !== reg_ready[1]) differ(0, "reg_ready", 32'(reg_ready[0]), 32'(reg_ready[1]));
      if (reg_error[0] !== reg_error[1]) differ(1, "reg_error", 32'(reg_error[0]), 32'(reg_error[1]));
      if (reg_rdata[0] !== reg_rdata[1]) differ(2, "reg_rdata", reg_rdata[0], reg_rdata[1]);
      if (tick[0] !== tick[1]) differ(3, "tick", 32'(tick[0]), 32'(tick[1]));
      if (gate_open[0] !== gate_open[1]) differ(4, "gate_open", 32'(gate_open[0]), 32'(gate_open[1]));
      if (window_fits[0] !== window_fits[1]) differ(5, "window_fits", 32'(window_fits[0]), 32'(window_fits[1]));
      if (drop_request[0] !== drop_request[1]) differ(6, "drop_request", 32'(drop_request[0]), 32'(drop_request[1]));
    end
  end

  // ==========================================================================
  // Frames at the queue heads
  // ==========================================================================

  // Random heads of 64 ns to one maximum frame, and sent or lost frames, drawn
  // from one seed so that both copies see the same stream
  integer traffic_seed = 7;

  always @(posedge clk) begin
    frame_sent <= 1'b0;
    frame_lost <= 1'b0;
    if (rst_n) begin
      for (int c = 0; c < 8; c++) begin
        if ($unsigned($random(traffic_seed)) % 400 == 0) begin
          head_valid[c] <= !head_valid[c];
          head_time[c] <= 11'(1 + $unsigned($random(traffic_seed)) % 1951);
        end
      end
      frame_sent <= $unsigned($random(traffic_seed)) % 500 == 0;
      frame_lost <= $unsigned($random(traffic_seed)) % 3000 == 0;
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  // Address and data are held from two cycles before the select until the
  // answer has been taken, as the register block does
  int errors = 0;

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] result, output logic error);
    int wait_cycles;
    @(posedge clk);
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    repeat (2) @(posedge clk);
    reg_sel <= 1'b1;
    @(posedge clk);
    reg_sel <= 1'b0;
    wait_cycles = 0;
    do begin
      @(posedge clk);
      wait_cycles++;
    end while (!reg_ready[0] && wait_cycles < 8);
    error = reg_error[0];
    @(posedge clk);
    result = reg_rdata[0];
    if (wait_cycles >= 8) begin
      $display("ERROR no answer to the access of 0x%03h", address);
      errors++;
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] result;
    logic        error;
    access(1'b1, address, data, result, error);
    if (error) begin
      $display("ERROR write of 0x%03h answered with an error", address);
      errors++;
    end
  endtask

  task automatic read_register(input logic [11:0] address);
    logic [31:0] result;
    logic        error;
    access(1'b0, address, '0, result, error);
  endtask

  // Lists: gate states and interval of each entry, and the cycle time
  logic [7:0] list_gates     [2][4] = '{'{8'h81, 8'h02, 8'hFC, 8'hFF}, '{8'h0F, 8'hF0, 8'h55, 8'h00}};
  int         list_intervals [2][4] = '{'{12_000, 9_000, 20_000, 6_000}, '{15_000, 11_000, 8_000, 0}};
  int         list_length    [2]    = '{4, 3};
  int         list_cycle     [2]    = '{50_000, 40_000};

  // Every entry of the list, then length, cycle, base, the change and the enable
  task automatic program_list(input int list, input logic [63:0] base);
    for (int i = 0; i < list_length[list]; i++) begin
      write_register(LIST_BASE + 12'(4 * i), {list_gates[list][i], 24'(list_intervals[list][i])});
    end
    for (int i = 0; i < list_length[list]; i++) begin
      read_register(LIST_BASE + 12'(4 * i));
    end
    write_register(ADMIN_LENGTH, 32'(list_length[list]));
    write_register(ADMIN_CYCLE_TIME, 32'(list_cycle[list]));
    write_register(ADMIN_BASE_HI, base[63:32]);
    write_register(ADMIN_BASE_LO, base[31:0]);
    write_register(CONFIG_CHANGE, 32'h1);
    write_register(GATE_CONTROL, 32'h1);
    $display("list %0d of %0d entries, cycle %0d ns, base %0d, enabled in cycle %0d", list, list_length[list],
             list_cycle[list], base, cycle);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    #1;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    compare = 1'b1;

    repeat (10) @(posedge clk);
    program_list(0, tsn_time + 64'd20_000);
    read_register(STATUS);

    // Three cycles of the first list, with reads while it runs
    repeat (6_000) @(posedge clk);
    read_register(OPER_LENGTH);
    read_register(TX_FRAMES);
    repeat (12_000) @(posedge clk);

    // The other bank, written in full, with a base in the past
    program_list(1, 64'd400_000);
    repeat (15_000) @(posedge clk);
    read_register(STATUS);
    read_register(OPER_LENGTH);
    repeat (2_000) @(posedge clk);

    if (errors != 0) begin
      $display("ERROR %0d register errors", errors);
    end
    if (divergences != 0 || errors != 0) begin
      $display("FAIL %0d diverging output samples in %0d cycles, power-up fill %s, seed %0d", divergences, cycle,
               fill, fill_seed);
    end else begin
      $display("PASS outputs equal in %0d cycles after reset, power-up fill %s, seed %0d", cycle, fill, fill_seed);
    end
    $finish;
  end

endmodule
