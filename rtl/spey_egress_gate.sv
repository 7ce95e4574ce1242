// ============================================================================
// spey_egress_gate.sv  Gate control list, read-ahead and registers
// ============================================================================

module spey_egress_gate (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [63:0]       tsn_time,

  input  logic              reg_sel,
  input  logic              reg_write,
  input  logic [11:0]       reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic              reg_ready,
  output logic [31:0]       reg_rdata,
  output logic              reg_error,

  input  logic [7:0]        head_valid,
  input  logic [7:0][10:0]  head_time,
  input  logic              frame_sent,
  input  logic              frame_lost,

  output logic              tick,
  output logic [7:0]        gate_open,
  output logic [7:0]        window_fits,
  output logic [7:0]        drop_request
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  // Times below are in 64 ns units; a maximum frame needs 1,951 of them.
  localparam logic [10:0] HORIZON      = 11'd2047;
  localparam logic [12:0] FAR          = 13'd8191;
  localparam logic [9:0]  CHANGE_LEAD  = 10'd512;
  localparam logic [9:0]  SEARCH_NS    = 10'd8;
  localparam logic [7:0]  SCAN_STEPS   = 8'd255;
  localparam logic [12:0] END_LIMIT    = 13'd6144;

  localparam logic [1:0] TAG_FETCH = 2'd0;
  localparam logic [1:0] TAG_REG   = 2'd1;
  localparam logic [1:0] TAG_SCAN  = 2'd2;

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic        gate_enable;
  logic [7:0]  admin_length;
  logic [31:0] admin_cycle;
  logic [63:0] admin_base;
  logic        pending;
  logic        searching;
  logic        search_fix;
  logic [5:0]  search_step;
  logic [2:0]  search_span;
  logic [7:0]  oper_length;
  logic [31:0] oper_cycle;
  logic        oper_valid;
  logic        bank;
  logic [15:0] tx_count;
  logic [15:0] drop_count;

  // ==========================================================================
  // Time base
  // ==========================================================================

  // Eight bits cover a step of up to 255 ns per core cycle. The countdowns take each
  // step one cycle late, from a flop, to keep the time base wires out of their paths.
  logic [7:0]  tsn_previous;
  logic [7:0]  elapsed;
  logic [7:0]  elapsed_next;

  assign tick         = tsn_time[6] != tsn_previous[6];
  assign elapsed_next = tsn_time[7:0] - tsn_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tsn_previous <= '0;
      elapsed      <= '0;
    end else begin
      tsn_previous <= tsn_time[7:0];
      elapsed      <= elapsed_next;
    end
  end

  // ==========================================================================
  // Gate list port
  // ==========================================================================

  logic        list_enable;
  logic        list_write;
  logic [7:0]  list_address;
  logic [31:0] list_rdata;
  logic [31:0] list_data;
  logic        issue_valid;
  logic [1:0]  issue_tag;
  logic        capture_valid;
  logic [1:0]  capture_tag;
  logic        use_valid;
  logic [1:0]  use_tag;

  spey_sram_1p256x32 u_list (
    .clk    (clk),
    .enable (list_enable),
    .write  (list_write),
    .addr   (list_address),
    .wdata  (reg_wdata),
    .wmask  (32'hFFFF_FFFF),
    .rdata  (list_rdata)
  );

  // Macro output goes straight into this flop. Its reset keeps the contents
  // from power-up off the register answer, which shows it before reg_ready.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_data <= '0;
    end else if (capture_valid) begin
      list_data <= list_rdata;
    end
  end

  // ==========================================================================
  // ==========================================================================
  // Register select
  // ==========================================================================

  logic access_select;
  logic access_write;

  spey_reg_select u_select (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_sel       (reg_sel),
    .reg_write     (reg_write),
    .access_select (access_select),
    .access_write  (access_write)
  );

  // Register access decode
  // ==========================================================================

  logic reg_list;
  logic reg_known;
  logic reg_read_only;

  always_comb begin
    reg_list = reg_addr[11:9] == 3'b010;
    reg_read_only = reg_addr == 12'h01C || reg_addr == 12'h020 || reg_addr == 12'h024
                 || reg_addr == 12'h040 || reg_addr == 12'h044;
    case (reg_addr)
      12'h000, 12'h004, 12'h008, 12'h010, 12'h014, 12'h018,
      12'h01C, 12'h020, 12'h024, 12'h040, 12'h044: reg_known = 1'b1;
      default: reg_known = reg_list;
    endcase
  end

  logic admin_valid;
  assign admin_valid = admin_length != 8'd0 && admin_length <= 8'd128 && admin_cycle != 32'd0;

  // ==========================================================================
  // List timing
  // ==========================================================================

  logic               fetch_request;
  logic               fetch_inflight;
  logic               fetch_discard;
  logic               fetch_restart;
  logic [6:0]         entry_index;
  logic signed [32:0] cycle_left;
  logic signed [25:0] entry_left;
  logic [7:0]         gates_now;
  logic               change_due;
  logic [10:0]        change_units;
  logic [10:0]        entry_units;
  logic               list_active;
  logic               last_entry;
  logic               cycle_end;
  logic               entry_end;
  logic signed [32:0] cycle_next;
  logic signed [32:0] cycle_restart;
  logic signed [25:0] entry_next;
  logic               cycle_wrap;
  logic               entry_advance;
  logic               swap;

  // Countdown sums, split at bits 8 and 20. The carry out of the low byte (-1, 0 or +1)
  // is registered a cycle ahead from the low byte and elapsed value loaded at that edge,
  // and the carry into bit 20 comes from flags kept for bits 19 to 8, so no carry chain
  // waits for elapsed or runs through all 25 upper bits.
  // A restart begins from a count at or below elapsed, whose upper bits are zero, or
  // from a negative count. A count only goes negative with a cycle time below 256 ns,
  // whose upper bits are zero, and a list change reloads it. The OR of the two upper
  // parts therefore equals their sum.
  logic [8:0]  cycle_low_next;
  logic [9:0]  cycle_low_restart;
  logic [11:0] cycle_middle;
  logic [12:0] cycle_top;
  logic [11:0] restart_middle;
  logic [12:0] restart_top;
  logic        restart_middle_ones;
  logic        restart_middle_zero;
  logic        restart_up;
  logic        restart_down;
  logic [11:0] cycle_middle_next;
  logic [12:0] cycle_top_next;
  logic [11:0] restart_middle_sum;
  logic [12:0] restart_top_sum;
  logic [7:0]  cycle_low_load;
  logic [11:0] cycle_middle_load;
  logic [7:0]  oper_low_load;
  logic [8:0]  borrow_ahead;
  logic [9:0]  carry_ahead;
  logic        cycle_borrow;
  logic [1:0]  cycle_carry;
  logic        cycle_middle_zero;
  logic        cycle_middle_ones;

  always_comb begin
    cycle_middle = cycle_left[19:8];
    cycle_top = cycle_left[32:20];
    cycle_low_next = {1'b0, cycle_left[7:0]} - {1'b0, elapsed};
    cycle_low_restart = {2'b00, cycle_left[7:0]} - {2'b00, elapsed} + {2'b00, oper_cycle[7:0]};

    // cycle_left - elapsed, above the low byte
    cycle_middle_next = cycle_middle - 12'(cycle_borrow);
    cycle_top_next = cycle_top - 13'(cycle_borrow && cycle_middle_zero);

    // cycle_left - elapsed + oper_cycle, above the low byte
    restart_up = cycle_carry == 2'b01;
    restart_down = cycle_carry == 2'b11;
    restart_middle = cycle_middle | oper_cycle[19:8];
    restart_top = cycle_top | {1'b0, oper_cycle[31:20]};
    restart_middle_zero = cycle_middle_zero && oper_cycle[19:8] == 12'd0;
    restart_middle_ones = cycle_left[32] ? cycle_middle_ones : &oper_cycle[19:8];
    if (restart_up) begin
      restart_middle_sum = restart_middle + 12'd1;
      restart_top_sum = restart_top + 13'(restart_middle_ones);
    end else if (restart_down) begin
      restart_middle_sum = restart_middle - 12'd1;
      restart_top_sum = restart_top - 13'(restart_middle_zero);
    end else begin
      restart_middle_sum = restart_middle;
      restart_top_sum = restart_top;
    end
  end

  // Low and middle bits loaded at this edge, in the order of the updates below
  always_comb begin
    if (swap) begin
      cycle_low_load = admin_cycle[7:0];
      cycle_middle_load = admin_cycle[19:8];
      oper_low_load = admin_cycle[7:0];
    end else if (cycle_wrap) begin
      cycle_low_load = cycle_low_restart[7:0];
      cycle_middle_load = restart_middle_sum;
      oper_low_load = oper_cycle[7:0];
    end else if (oper_valid) begin
      cycle_low_load = cycle_low_next[7:0];
      cycle_middle_load = cycle_middle_next;
      oper_low_load = oper_cycle[7:0];
    end else begin
      cycle_low_load = cycle_left[7:0];
      cycle_middle_load = cycle_middle;
      oper_low_load = oper_cycle[7:0];
    end
    borrow_ahead = {1'b0, cycle_low_load} - {1'b0, elapsed_next};
    carry_ahead = {2'b00, cycle_low_load} - {2'b00, elapsed_next} + {2'b00, oper_low_load};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_borrow      <= 1'b0;
      cycle_carry       <= '0;
      cycle_middle_zero <= 1'b1;
      cycle_middle_ones <= 1'b0;
    end else begin
      cycle_borrow      <= borrow_ahead[8];
      cycle_carry       <= carry_ahead[9:8];
      cycle_middle_zero <= cycle_middle_load == 12'd0;
      cycle_middle_ones <= &cycle_middle_load;
    end
  end

  always_comb begin
    list_active = gate_enable && oper_valid;
    cycle_next = {cycle_top_next, cycle_middle_next, cycle_low_next[7:0]};
    cycle_restart = {restart_top_sum, restart_middle_sum, cycle_low_restart[7:0]};
    entry_next = entry_left - 26'(elapsed);
    cycle_end = cycle_left[32] || (cycle_left[31:8] == 24'd0 && cycle_left[7:0] <= elapsed);
    entry_end = entry_left[25] || (entry_left[24:8] == 17'd0 && entry_left[7:0] <= elapsed);
    swap = change_due;
    cycle_wrap = oper_valid && !swap && cycle_end;
    entry_advance = oper_valid && !swap && !cycle_wrap && !fetch_request && !fetch_inflight
                  && !last_entry && entry_end;
  end

  // Time until the current entry ends, the last entry running to the cycle end.
  // Both times are clipped to units first, so the minimum is an 11-bit compare.
  logic [10:0] cycle_units_left;
  logic [10:0] entry_units_left;
  logic [10:0] entry_units_next;
  logic        entry_first;

  always_comb begin
    cycle_units_left = cycle_left[32] ? 11'd0 : (cycle_left[31:17] != 15'd0) ? HORIZON : cycle_left[16:6];
    entry_units_left = entry_left[25] ? 11'd0 : (entry_left[24:17] != 8'd0) ? HORIZON : entry_left[16:6];
    if (last_entry || cycle_left[32]) begin
      entry_first = 1'b0;
    end else if (entry_left[25]) begin
      entry_first = cycle_left[31:6] != 26'd0;
    end else if (entry_left[24:17] != 8'd0) begin
      entry_first = 1'b0;
    end else if (cycle_left[31:17] != 15'd0) begin
      entry_first = entry_left[16:6] != HORIZON;
    end else begin
      entry_first = entry_left[16:6] < cycle_left[16:6];
    end
    entry_units_next = entry_first ? entry_units_left : cycle_units_left;
  end

  // Time left before the programmed change. The gap is never formed in full.
  // Only its low 17 bits are subtracted, and the upper bits are compared with
  // the borrow in parallel. Gaps from HORIZON << 6 up to 2^17 give HORIZON
  // from the low bits alone, so the clip at 2^17 matches the clip at the horizon.
  // The test high == time + 1 uses the carry-free form of high + ~time == 0.
  logic        change_reached;
  logic [17:0] change_low;
  logic        change_far;
  logic        change_next;

  always_comb begin
    change_reached = admin_base <= tsn_time;
    change_low = {1'b0, admin_base[16:0]} - {1'b0, tsn_time[16:0]};
    change_next = &((admin_base[63:17] ^ ~tsn_time[63:17]) ~^ {admin_base[62:17] | ~tsn_time[62:17], 1'b0});
    change_far = admin_base[63:17] > tsn_time[63:17] && !(change_low[17] && change_next);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_units <= '0;
      change_units <= HORIZON;
      change_due <= 1'b0;
    end else begin
      entry_units <= entry_units_next;
      change_due <= pending && !searching && !search_fix && !swap && change_reached;
      if (pending && !searching && !search_fix) begin
        if (change_reached) begin
          change_units <= '0;
        end else if (change_far) begin
          change_units <= HORIZON;
        end else begin
          change_units <= change_low[16:6];
        end
      end else if (searching || search_fix) begin
        change_units <= '0;
      end else begin
        change_units <= HORIZON;
      end
    end
  end

  // ==========================================================================
  // Read-ahead scanner
  // ==========================================================================

  // After each entry change the scan restarts behind the new entry and walks
  // the list, one entry per two cycles, across cycle ends, until every open
  // class has met a closed entry or the horizon is reached.
  logic        scan_active;
  logic        scan_wait;
  logic        scan_discard;
  logic        scan_issue;
  logic [6:0]  scan_cursor;
  logic [11:0] scan_offset;
  logic [12:0] scan_to_end;
  logic [7:0]  scan_count;
  logic [7:0]  still_open;
  logic [11:0] open_time [8];
  logic [7:0]  fit_found;
  logic [7:0]  fit_seen;
  logic [7:0]  closed_seen;
  logic [7:0]  armed;

  logic [11:0] scan_offset_next;
  logic        scan_last;

  // The time to the cycle end is kept at 6,144 units at most, which is past
  // the horizon from any offset, so that the 13-bit sums with the offset never
  // wrap. The read-ahead then stops at the horizon as it would without it.
  function automatic logic [12:0] end_limited(logic [12:0] units);
    return (units[12] && units[11]) ? END_LIMIT : units;
  endfunction
  logic        scan_stop;
  logic [12:0] cycle_units;

  // Both candidate sums and their clips are formed beside the duration select.
  // A clipped duration (FAR) never wins the select, so only its flag is kept.
  logic        duration_far;
  logic        take_duration;
  logic [12:0] offset_duration;
  logic [12:0] offset_to_end;
  logic        scan_over;
  logic [12:0] to_end_left;

  always_comb begin
    cycle_units = (oper_cycle[31:6] >= 26'(FAR)) ? FAR : oper_cycle[18:6];
    duration_far = list_data[23:19] != 5'd0;
    scan_last = {1'b0, scan_cursor} == oper_length - 8'd1;
    take_duration = !scan_last && !duration_far && list_data[18:6] < scan_to_end;
    offset_duration = 13'(scan_offset) + list_data[18:6];
    offset_to_end = 13'(scan_offset) + scan_to_end;
    to_end_left = scan_to_end - list_data[18:6];
    scan_over = take_duration ? offset_duration >= 13'(HORIZON) : offset_to_end >= 13'(HORIZON);
    if (scan_over) begin
      scan_offset_next = 12'(HORIZON);
    end else if (take_duration) begin
      scan_offset_next = offset_duration[11:0];
    end else begin
      scan_offset_next = offset_to_end[11:0];
    end
  end

  logic        scan_result;
  logic        fetch_result;
  assign scan_result = use_valid && use_tag == TAG_SCAN;
  assign fetch_result = use_valid && use_tag == TAG_FETCH;

  always_comb begin
    scan_stop = 1'b0;
    if (scan_result) begin
      scan_stop = (still_open & list_data[31:24]) == 8'd0
               || scan_over
               || scan_count == SCAN_STEPS;
    end
  end

  logic scan_accept;
  logic fetch_taken;
  assign scan_accept = scan_result && scan_active && !scan_discard && !fetch_restart && !scan_issue;
  assign fetch_taken = fetch_result && !fetch_discard && !swap && !cycle_wrap;

  // ==========================================================================
  // Port arbitration: register access, then entry fetch, then the scanner
  // ==========================================================================

  // A list read is answered from list_data, which the register block takes two
  // cycles after the read's own data arrive. The cycle after the read is left
  // idle, so that no fetch or scan result loads list_data before then.
  logic reg_list_access;
  logic list_reply;
  logic list_held;
  assign reg_list_access = access_select && reg_list;
  assign list_held = reg_list_access || list_reply;

  always_comb begin
    list_enable = 1'b0;
    list_write = 1'b0;
    list_address = {bank, entry_index};
    issue_valid = 1'b0;
    issue_tag = TAG_FETCH;
    scan_issue = 1'b0;
    if (reg_list_access) begin
      list_enable = 1'b1;
      list_write = access_write;
      list_address = {!bank, reg_addr[8:2]};
      issue_valid = !access_write;
      issue_tag = TAG_REG;
    end else if (list_reply) begin
      // idle for the answer
    end else if (fetch_request) begin
      list_enable = 1'b1;
      issue_valid = 1'b1;
    end else if (scan_active && !scan_wait && !fetch_restart) begin
      list_enable = 1'b1;
      list_address = {bank, scan_cursor};
      issue_valid = 1'b1;
      issue_tag = TAG_SCAN;
      scan_issue = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_tag <= '0;
      use_valid <= 1'b0;
      use_tag <= '0;
    end else begin
      capture_valid <= issue_valid;
      capture_tag <= issue_tag;
      use_valid <= capture_valid;
      use_tag <= capture_tag;
    end
  end

  // ==========================================================================
  // List timing and scanner state
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_request <= 1'b0;
      fetch_inflight <= 1'b0;
      fetch_discard <= 1'b0;
      fetch_restart <= 1'b0;
      scan_discard <= 1'b0;
      entry_index <= '0;
      last_entry <= 1'b0;
      cycle_left <= '0;
      entry_left <= '0;
      gates_now <= '0;
      scan_active <= 1'b0;
      scan_wait <= 1'b0;
      scan_cursor <= '0;
      scan_offset <= '0;
      scan_to_end <= '0;
      scan_count <= '0;
      still_open <= '0;
      fit_seen <= '0;
      closed_seen <= '0;
      armed <= '0;
      drop_request <= '0;
    end else begin
      if (oper_valid) begin
        cycle_left <= cycle_next;
        entry_left <= entry_next;
      end
      // A fetch overtaken by a cycle start or a list change is discarded, also
      // one that issues in that same cycle. The fetch behind a discarded one
      // keeps the in-flight flag until its own result.
      if (fetch_result) begin
        fetch_inflight <= capture_valid && capture_tag == TAG_FETCH;
        fetch_discard <= 1'b0;
      end
      if (fetch_request && !list_held) begin
        fetch_request <= 1'b0;
        fetch_inflight <= 1'b1;
      end
      if ((swap || cycle_wrap) && ((fetch_inflight && !fetch_result) || (fetch_request && !list_held))) begin
        fetch_discard <= 1'b1;
      end

      // entry sequencing
      if (swap) begin
        entry_index <= '0;
        last_entry <= admin_length == 8'd1;
        cycle_left <= {1'b0, admin_cycle};
        entry_left <= '0;
        gates_now <= '0;
        fetch_request <= 1'b1;
        scan_active <= 1'b0;
        still_open <= '0;
      end else if (cycle_wrap) begin
        entry_index <= '0;
        last_entry <= oper_length == 8'd1;
        cycle_left <= cycle_restart;
        entry_left <= (cycle_next < -33'sd33554432) ? 26'd0 : 26'(cycle_next);
        fetch_request <= 1'b1;
      end else if (entry_advance) begin
        entry_index <= entry_index + 7'd1;
        last_entry <= {1'b0, entry_index} + 8'd2 == oper_length;
        fetch_request <= 1'b1;
      end

      // a fetched entry becomes current, then the scan restarts behind it
      fetch_restart <= 1'b0;
      if (fetch_taken) begin
        gates_now <= list_data[31:24];
        entry_left <= entry_next + 26'(list_data[23:0]);
        fetch_restart <= 1'b1;
      end

      if (fetch_restart) begin
        scan_active <= 1'b1;
        scan_count <= '0;
        scan_offset <= '0;
        still_open <= gates_now;
        scan_wait <= scan_wait && !scan_result;
        scan_discard <= scan_wait && !scan_result;
        if (last_entry) begin
          scan_cursor <= '0;
          scan_to_end <= end_limited(cycle_units);
        end else begin
          scan_cursor <= entry_index + 7'd1;
          if (cycle_left - 33'(entry_left) >= {14'd0, FAR, 6'd0}) begin
            scan_to_end <= end_limited(FAR);
          end else begin
            scan_to_end <= end_limited(13'((cycle_left - 33'(entry_left)) >>> 6));
          end
        end
      end else if (scan_issue) begin
        scan_wait <= 1'b1;
      end else if (scan_result && (scan_discard || !scan_active)) begin
        scan_wait <= 1'b0;
        scan_discard <= 1'b0;
      end else if (scan_result) begin
        scan_wait <= 1'b0;
        scan_count <= scan_count + 8'd1;
        scan_offset <= scan_offset_next;
        still_open <= still_open & list_data[31:24];
        if (scan_stop) begin
          scan_active <= 1'b0;
        end
        if (scan_to_end != FAR && !take_duration) begin
          scan_cursor <= '0;
          scan_to_end <= end_limited(cycle_units);
        end else begin
          scan_cursor <= scan_last ? 7'd0 : scan_cursor + 7'd1;
          if (scan_to_end != FAR) begin
            scan_to_end <= end_limited(to_end_left);
          end
        end
      end

      // Oversize watch: a head frame that no window of its class fitted during
      // one whole cycle, in a class that was closed at some point, is dropped.
      // What the wrap cycle itself records counts for the cycle that it starts.
      fit_seen <= fit_seen | fit_found;
      if (list_active) begin
        closed_seen <= closed_seen | ~gates_now;
      end
      drop_request <= drop_request & head_valid;
      armed <= armed & head_valid;
      if (swap || !list_active) begin
        armed <= '0;
        drop_request <= '0;
      end else if (cycle_wrap) begin
        drop_request <= (drop_request | (armed & ~fit_seen & closed_seen)) & head_valid;
        armed <= head_valid;
        fit_seen <= fit_found;
        closed_seen <= ~gates_now;
      end
    end
  end

  // ==========================================================================
  // Open time per class
  // ==========================================================================

  // The open time counts down with the entry end, so it needs no second copy
  // of the read-ahead offset. It is kept to 12 bits unclipped, and the change
  // limit is a separate compare, to keep the selection path at one compare.
  // The countdown open_time - (entry_units - entry_units_next) is formed as
  // (open_time - entry_units) + entry_units_next, so that the first difference
  // comes from flops alongside the entry end.
  logic              entry_units_rise;
  logic signed [12:0] open_relative [8];
  logic signed [12:0] open_countdown [8];
  logic [11:0]        open_ahead;

  // Entry end plus the read-ahead offset, clipped at the horizon the same way
  // as scan_offset_next, without waiting for the clipped offset. The sum is
  // formed for both entry end candidates, so the entry end compare only selects.
  logic [11:0] ahead_base;
  logic [11:0] ahead_entry;
  logic [11:0] ahead_cycle;

  always_comb begin
    if (scan_over) begin
      ahead_base = 12'(HORIZON);
    end else if (take_duration) begin
      ahead_base = scan_offset + 12'(list_data[18:6]);
    end else begin
      ahead_base = scan_offset + 12'(scan_to_end);
    end
    ahead_entry = ahead_base + 12'(entry_units_left);
    ahead_cycle = ahead_base + 12'(cycle_units_left);
    open_ahead = entry_first ? ahead_entry : ahead_cycle;
  end

  assign entry_units_rise = entry_first ? entry_units_left > entry_units : cycle_units_left > entry_units;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      open_relative[c] = $signed({1'b0, open_time[c]}) - $signed({2'b00, entry_units});
      open_countdown[c] = entry_first ? open_relative[c] + $signed({2'b00, entry_units_left})
                                      : open_relative[c] + $signed({2'b00, cycle_units_left});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 8; c++) begin
        open_time[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (swap) begin
          open_time[c] <= '0;
        end else if (fetch_restart) begin
          open_time[c] <= 12'(entry_units_next);
        end else if (scan_accept && still_open[c] && list_data[24 + c]) begin
          open_time[c] <= open_ahead;
        end else if (entry_units_rise) begin
          open_time[c] <= open_time[c];
        end else if (!open_countdown[c][12]) begin
          open_time[c] <= open_countdown[c][11:0];
        end else begin
          open_time[c] <= '0;
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      gate_open[c] = !list_active || gates_now[c];
      window_fits[c] = !list_active
                    || (gates_now[c] && open_time[c] >= 12'(head_time[c]) && change_units >= head_time[c]);
    end
  end

  // A head frame fits its window when the selection would start it but for the
  // other classes and a pending change. The oversize watch takes this test, so it
  // never drops a frame that the gate could send, whichever class went first.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      fit_found[c] = head_valid[c] && gates_now[c] && open_time[c] >= 12'(head_time[c]);
    end
  end

  // ==========================================================================
  // Register file and change scheduling
  // ==========================================================================

  // Change search. Step s, from 8 x span + 1 down to 0, adds cycle << s while the
  // base stays below time + lead, and the fix step adds one cycle while it is still
  // below, so the base becomes the first cycle start at least the lead ahead.
  // The tests take the live time, so the lead drops by SEARCH_NS for each core
  // cycle since the request, which the time covers for a TSN_STEP of 8 ns or more.
  // That count follows from the span and the step, so no counter is kept for it.

  // Search span, set at the request. The highest bit in which time and base differ
  // bounds the distance with one step of margin, and a base ahead of the time
  // leaves less than the lead. Span 7 covers 2^58 cycles, and longer distances are
  // cut to it. Span q is reached when that bit is at or above 8 x q - 7 plus the
  // top bit of the cycle time. The limits come from registers alone, so the TSN
  // time, which arrives late, meets one mask and OR per limit.
  logic [5:0]  cycle_time_top;
  logic [63:0] distance_bits;
  logic [6:0]  span_limit [1:7];
  logic [7:1]  span_reached;
  logic [2:0]  span_next;

  always_comb begin
    cycle_time_top = '0;
    for (int b = 1; b < 32; b++) begin
      if (admin_cycle[b]) begin
        cycle_time_top = 6'(b);
      end
    end

    distance_bits = tsn_time ^ admin_base;
    for (int q = 1; q < 8; q++) begin
      span_limit[q] = 7'(8 * q - 7) + 7'(cycle_time_top);
      if (!change_reached) begin
        span_reached[q] = span_limit[q] <= 7'd7;
      end else begin
        span_reached[q] = span_limit[q] <= 7'd8;
        for (int b = 0; b < 64; b++) begin
          if (distance_bits[b] && 7'(b) >= span_limit[q]) begin
            span_reached[q] = 1'b1;
          end
        end
      end
    end

    // the limits rise with q, so span_reached is a thermometer code
    span_next[2] = span_reached[4];
    span_next[1] = span_reached[6] || (span_reached[2] && !span_reached[4]);
    span_next[0] = span_reached[7] || (span_reached[5] && !span_reached[6]) || (span_reached[3] && !span_reached[4])
                || (span_reached[1] && !span_reached[2]);
  end

  // Step test base + step - time - lead < 0, two carry-save rows and one carry
  // chain. The TSN time joins the second row because it arrives late. In the fix
  // step the test sees no step and the adder takes the cycle itself.
  logic [5:0]  search_elapsed;
  logic [9:0]  search_lead;
  logic [31:0] search_cycle;
  logic [63:0] search_step_size;
  logic        search_over;
  logic [65:0] search_base;
  logic [65:0] search_step_wide;
  logic [65:0] search_offset;
  logic [65:0] search_time;
  logic [65:0] save_sum;
  logic [65:0] save_carry;
  logic [65:0] time_sum;
  logic [65:0] time_carry;
  logic        search_short;
  logic [63:0] search_addend;
  logic        search_carry;
  logic [63:0] search_candidate;

  always_comb begin
    search_elapsed = {search_span, 2'b01, search_fix} - search_step;
    search_lead = CHANGE_LEAD - SEARCH_NS * 10'(search_elapsed);
    search_cycle = search_fix ? 32'd0 : admin_cycle;
    search_step_size = {32'd0, search_cycle} << search_step;

    // cycle << step reaches bit 64, beyond every base
    search_over = 7'(cycle_time_top) + 7'(search_step) >= 7'd64;

    search_base = {2'b00, admin_base};
    search_step_wide = {2'b00, search_step_size};
    search_offset = 66'd1 - 66'(search_lead);
    search_time = ~{2'b00, tsn_time};
    save_sum = search_base ^ search_step_wide ^ search_offset;
    save_carry = ((search_base & search_step_wide) | (search_base & search_offset) | (search_step_wide & search_offset)) << 1;
    time_sum = save_sum ^ save_carry ^ search_time;
    time_carry = ((save_sum & save_carry) | (save_sum & search_time) | (save_carry & search_time)) << 1;
    search_short = 1'((time_sum + time_carry) >> 65);

    search_addend = search_fix ? {32'd0, admin_cycle} : search_step_size;
    {search_carry, search_candidate} = {1'b0, admin_base} + {1'b0, search_addend};
  end

  // Base updates. A register write replaces its half even in a cycle in which the
  // search takes a candidate. The take decision, which comes last, reaches only the
  // enables. A candidate beyond 2^64 - 1 ns is never taken.
  logic base_take;
  logic base_write_high;
  logic base_write_low;

  always_comb begin
    base_take = (searching || search_fix) && search_short && !search_over && !search_carry;
    base_write_high = access_write && reg_addr == 12'h010;
    base_write_low = access_write && reg_addr == 12'h014;
  end

  // Replies are formed when reg_ready is given, from the offset kept below
  logic       reply_list;
  logic [4:0] reply_offset;

  always_comb begin
    reg_rdata = '0;
    if (reply_list) begin
      reg_rdata = list_data;
    end else if (!reg_error) begin
      case (reply_offset)
        5'h00: reg_rdata = {31'd0, gate_enable};
        5'h01: reg_rdata = {24'd0, admin_length};
        5'h02: reg_rdata = admin_cycle;
        5'h04: reg_rdata = admin_base[63:32];
        5'h05: reg_rdata = admin_base[31:0];
        5'h07: reg_rdata = {31'd0, pending};
        5'h08: reg_rdata = {24'd0, oper_length};
        5'h09: reg_rdata = oper_cycle;
        5'h10: reg_rdata = {16'd0, tx_count};
        5'h11: reg_rdata = {16'd0, drop_count};
        default: reg_rdata = '0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b0;
      admin_length <= '0;
      admin_cycle <= '0;
      admin_base <= '0;
      pending <= 1'b0;
      searching <= 1'b0;
      search_fix <= 1'b0;
      search_step <= '0;
      search_span <= '0;
      oper_length <= '0;
      oper_cycle <= '0;
      oper_valid <= 1'b0;
      bank <= 1'b0;
      tx_count <= '0;
      drop_count <= '0;
      reg_ready <= 1'b0;
      reg_error <= 1'b0;
      list_reply <= 1'b0;
      reply_list <= 1'b0;
      reply_offset <= '0;
    end else begin
      tx_count <= tx_count + 16'(frame_sent);
      drop_count <= drop_count + 16'(frame_lost);

      // change search, steps down to 0 and the fix step
      if (searching) begin
        if (search_step == 6'd0) begin
          searching <= 1'b0;
          search_fix <= 1'b1;
        end else begin
          search_step <= search_step - 6'd1;
        end
      end else if (search_fix) begin
        search_fix <= 1'b0;
      end
      if (base_write_high || base_take) begin
        admin_base[63:32] <= base_write_high ? reg_wdata : search_candidate[63:32];
      end
      if (base_write_low || base_take) begin
        admin_base[31:0] <= base_write_low ? reg_wdata : search_candidate[31:0];
      end

      if (swap) begin
        bank <= !bank;
        oper_length <= admin_length;
        oper_cycle <= admin_cycle;
        oper_valid <= 1'b1;
        pending <= 1'b0;
      end

      // register access: list reads answer two cycles later, the rest one
      reg_ready <= 1'b0;
      if (access_select) begin
        reply_list <= reg_list && !access_write;
        reply_offset <= reg_addr[6:2];
        if (!(reg_list && !access_write)) begin
          reg_ready <= 1'b1;
          reg_error <= !reg_known;
        end
        if (access_write) begin
          case (reg_addr)
            12'h000: gate_enable <= reg_wdata[0];
            12'h004: admin_length <= reg_wdata[7:0];
            12'h008: admin_cycle <= reg_wdata;
            12'h018: begin
              if (reg_wdata[0] && admin_valid && !searching && !search_fix) begin
                pending <= 1'b1;
                searching <= 1'b1;
                search_step <= {span_next, 3'd1};
                search_span <= span_next;
              end
              reg_error <= reg_wdata[0] && (!admin_valid || searching || search_fix);
            end
            default: begin
            end
          endcase
        end
      end
      list_reply <= access_select && reg_list && !access_write;
      if (list_reply) begin
        reg_ready <= 1'b1;
        reg_error <= 1'b0;
      end else if (access_select && access_write && reg_read_only) begin
        reg_error <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Reply offset held while the answer is collected (two-cycle path to the register block)
  always_ff @(posedge clk) begin
    if (rst_n && reg_ready) begin
      assert (!access_select);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((window_fits & ~gate_open) == 8'd0);
      assert (!search_fix || search_step == 6'd0);
      assert (!searching || search_step <= {search_span, 3'd1});
      assert (cycle_borrow == cycle_low_next[8]);
      assert (cycle_carry == cycle_low_restart[9:8]);
      assert (cycle_middle_zero == (cycle_middle == 12'd0));
      assert (cycle_middle_ones == &cycle_middle);
      assert (cycle_next == cycle_left - 33'(elapsed));
      assert (!cycle_wrap || cycle_restart == cycle_left - 33'(elapsed) + 33'(oper_cycle));
    end
  end

endmodule
