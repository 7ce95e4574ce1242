// ============================================================================
// spey_lane_txq_core.sv  Lane-bound queue: page allocation and writes
// ============================================================================

module spey_lane_txq_core (
  input  logic                 clk,
  input  logic                 rst_n,

  // Ethernet-to-lane writers, index 0 is port a
  input  logic [1:0]           cmd_valid,
  input  logic [1:0][2:0]      cmd,
  input  logic [1:0][2:0]      cmd_vc,
  input  logic [1:0]           cmd_standby,
  input  logic [1:0][31:0]     cmd_data,
  output logic [1:0]           open_ok,
  output logic [1:0]           lost,

  input  logic [7:0]           credit,

  // Buffer write port
  output logic                 sram_write,
  output logic [8:0]           sram_addr,
  output logic [31:0]          sram_wdata,

  // Page descriptors to lane_tx, freed pages back
  output logic                 desc_valid,
  output logic [17:0]          desc_data,
  input  logic                 desc_full,
  input  logic                 free_valid,
  input  logic [2:0]           free_page,
  input  logic                 free_lost,

  // Register bus
  input  logic                 reg_sel,
  input  logic                 reg_write,
  input  logic [11:0]          reg_addr,
  output logic                 reg_ready,
  output logic [31:0]          reg_rdata,
  output logic                 reg_error,
  output logic                 frame_lost
);

  // ==========================================================================
  // Constants and helpers
  // ==========================================================================

  localparam logic [2:0] CMD_OPEN       = 3'd0;
  localparam logic [2:0] CMD_WORD       = 3'd1;
  localparam logic [2:0] CMD_CLOSE_GOOD = 3'd2;
  localparam logic [2:0] CMD_CLOSE_BAD  = 3'd3;
  localparam logic [2:0] CMD_PROMOTE    = 3'd4;
  localparam logic [2:0] CMD_DROP       = 3'd5;

  localparam logic [6:0] PAGE_FULL      = 7'd64;
  localparam logic [3:0] LIMIT_NO_CREDIT = 4'd6;

  localparam logic [1:0] END_NONE       = 2'd0;
  localparam logic [1:0] END_EOP        = 2'd1;
  localparam logic [1:0] END_EEP        = 2'd2;

  function automatic logic [2:0] lowest_page(input logic [7:0] pages);
    lowest_page = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (pages[i]) begin
        lowest_page = 3'(i);
      end
    end
  endfunction

  function automatic logic [3:0] count_pages(input logic [7:0] pages);
    count_pages = 4'd0;
    for (int i = 0; i < 8; i++) begin
      count_pages = count_pages + 4'(pages[i]);
    end
  endfunction

  function automatic logic [7:0] vc_pages(input logic [7:0][2:0] tags, input logic [2:0] vc_number);
    for (int i = 0; i < 8; i++) begin
      vc_pages[i] = tags[i] == vc_number;
    end
  endfunction

  function automatic logic [2:0] highest_page(input logic [7:0] pages);
    highest_page = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (pages[i]) begin
        highest_page = 3'(i);
      end
    end
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================

  // Packet per port
  logic [1:0]             live;
  logic [1:0]             accepting;
  logic [1:0]             standby;
  logic [1:0]             started;
  logic [1:0]             closed;
  logic [1:0]             end_bad;
  logic [1:0][1:0]        last_bytes;
  logic [1:0][2:0]        vc;
  logic [1:0][2:0]        head;
  logic [1:0][2:0]        cur;
  logic [1:0][6:0]        index;

  // Word buffer per port
  logic [1:0][31:0]       buffer_first;
  logic [1:0][31:0]       buffer_second;
  logic [1:0][1:0]        buffer_count;

  // Pages: held means still in the core, not yet given to lane_tx
  logic [7:0]             page_used;
  logic [7:0]             page_held;
  logic [7:0]             page_port;
  logic [7:0][2:0]        page_vc;
  logic [7:0][2:0]        page_link;

  logic                   write_turn;
  logic                   push_turn;

  logic [15:0]            lost_count;
  logic [15:0]            standby_dropped_count;

  // ==========================================================================
  // Command decode
  // ==========================================================================

  logic [1:0] is_open;
  logic [1:0] open_request;
  logic [1:0] is_word;
  logic [1:0] is_close;
  logic [1:0] is_promote;
  logic [1:0][1:0] close_last_bytes;
  logic [1:0] is_drop;
  logic       any_open;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      is_open[p]      = cmd_valid[p] && cmd[p] == CMD_OPEN;
      open_request[p] = is_open[p] && !live[p];
      is_word[p]      = cmd_valid[p] && cmd[p] == CMD_WORD && accepting[p];
      is_close[p]     = cmd_valid[p] && (cmd[p] == CMD_CLOSE_GOOD || cmd[p] == CMD_CLOSE_BAD) && accepting[p];
      is_promote[p]   = cmd_valid[p] && cmd[p] == CMD_PROMOTE && live[p] && standby[p];
      close_last_bytes[p] = 2'(cmd_data[p]);
      is_drop[p]      = cmd_valid[p] && cmd[p] == CMD_DROP && live[p] && standby[p];
    end
    any_open = is_open[0] || is_open[1];
  end

  // ==========================================================================
  // Write stage: one buffered word per cycle
  // ==========================================================================

  // A port whose page is full needs an allocation first. An OPEN in the same
  // cycle takes precedence and the allocation is tried again, so at most two
  // allocations ever meet and the write slot does not depend on a command.
  logic [1:0] eligible;
  logic       serve_valid;
  logic       serve;
  logic       word_write;
  logic       word_page_due;
  logic       word_allocate;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      eligible[p] = live[p] && buffer_count[p] != 2'd0;
    end
    serve_valid   = |eligible;
    serve         = eligible[1] && (!eligible[0] || write_turn);
    word_write    = serve_valid && index[serve] != PAGE_FULL;
    word_page_due = serve_valid && index[serve] == PAGE_FULL;
    word_allocate = word_page_due && !any_open;
  end

  logic [5:0] serve_index;

  assign serve_index = 6'(index[serve]);
  assign sram_write  = word_write;
  assign sram_addr   = {cur[serve], serve_index[5:0]};
  assign sram_wdata  = buffer_first[serve];

  // ==========================================================================
  // Page allocation
  // ==========================================================================

  // Pool figures come from registered state only, so that a command meets
  // just a few multiplexers on its way to the page registers.
  logic [7:0]             free_pages;
  logic                   free_any;
  logic                   free_two;
  logic [2:0]             free_low;
  logic [2:0]             free_high;
  logic [7:0]             vc_room;
  logic [7:0]             vc_room_two;
  logic [1:0][7:0]        held_pages;
  logic [1:0]             standby_live;
  logic [1:0][2:0]        standby_low;
  logic [1:0]             standby_room;

  always_comb begin
    logic [3:0] vc_count;
    logic [3:0] standby_vc_count;
    free_pages = ~page_used;
    free_any   = |free_pages;
    free_two   = count_pages(free_pages) >= 4'd2;
    free_low   = lowest_page(free_pages);
    free_high  = highest_page(free_pages);
    for (int v = 0; v < 8; v++) begin
      vc_count = count_pages(page_used & vc_pages(page_vc, 3'(v)));
      vc_room[v]     = vc_count < LIMIT_NO_CREDIT;
      vc_room_two[v] = vc_count < LIMIT_NO_CREDIT - 4'd1;
    end
    for (int q = 0; q < 2; q++) begin
      held_pages[q]   = page_used & page_held & (q == 1 ? page_port : ~page_port);
      standby_live[q] = live[q] && standby[q] && |held_pages[q];
      standby_low[q]  = lowest_page(free_pages | held_pages[q]);
      standby_vc_count = count_pages(page_used & ~held_pages[q] & vc_pages(page_vc, vc[q]));
      standby_room[q] = standby_vc_count < LIMIT_NO_CREDIT;
    end
  end

  // A page is granted from the free pool within the VC limit, or else from a
  // standby packet of the other port, which is then dropped. Two OPENs in one
  // cycle take the lowest and the highest free page, a passed packet first.
  logic [1:0]             request_standby;
  logic [1:0][2:0]        request_vc;
  logic [1:0]             request_room;
  logic [1:0]             request_room_two;
  logic [1:0]             room_after_drop;
  logic [1:0]             single_grant;
  logic [1:0]             single_drop;
  logic                   both_open;
  logic                   first_port;
  logic                   first_grant;
  logic                   second_grant;
  logic [1:0]             result_grant;
  logic [1:0]             result_drop;
  logic [1:0][2:0]        result_page;
  logic [1:0]             open_grant;
  logic [1:0]             word_grant;
  logic [1:0]             word_fail;
  logic [1:0]             dropped;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      request_standby[p]  = is_open[p] ? cmd_standby[p] : standby[p];
      request_vc[p]       = is_open[p] ? cmd_vc[p] : vc[p];
      request_room[p]     = credit[request_vc[p]] || vc_room[request_vc[p]];
      request_room_two[p] = credit[request_vc[p]] || vc_room_two[request_vc[p]];
      room_after_drop[p]  = credit[request_vc[p]]
                            || (request_vc[p] == vc[1-p] ? standby_room[1-p] : vc_room[request_vc[p]]);
      single_grant[p]     = (free_any && request_room[p])
                            || (!request_standby[p] && standby_live[1-p] && room_after_drop[p]);
      single_drop[p]      = !(free_any && request_room[p]);
    end

    both_open    = open_request[0] && open_request[1];
    first_port   = cmd_standby[0] && !cmd_standby[1];
    first_grant  = free_any && request_room[first_port];
    second_grant = first_grant
                   ? free_two && (cmd_vc[0] == cmd_vc[1] ? request_room_two[!first_port] : request_room[!first_port])
                   : free_any && request_room[!first_port];

    for (int p = 0; p < 2; p++) begin
      result_grant[p] = 1'b0;
      result_drop[p]  = 1'b0;
      result_page[p]  = single_drop[p] ? standby_low[1-p] : free_low;
      if (both_open) begin
        if (1'(p) == first_port) begin
          result_grant[p] = first_grant;
          result_page[p]  = free_low;
        end else begin
          result_grant[p] = second_grant;
          result_page[p]  = first_grant ? free_high : free_low;
        end
      end else if (open_request[p] || (word_allocate && serve == 1'(p))) begin
        result_grant[p] = single_grant[p];
        result_drop[p]  = single_drop[p];
      end
      open_grant[p] = open_request[p] && result_grant[p];
      word_grant[p] = word_allocate && serve == 1'(p) && result_grant[p];
      word_fail[p]  = word_allocate && serve == 1'(p) && !result_grant[p];
    end

    for (int p = 0; p < 2; p++) begin
      dropped[p] = result_grant[1-p] && result_drop[1-p];
    end
  end

  // ==========================================================================
  // Release to lane_tx
  // ==========================================================================

  // Pages before the current one are complete. The current page goes once
  // the packet has closed and its last buffered word is written.
  logic [1:0]        releasing;
  logic [1:0]        full_push;
  logic [1:0]        final_step;
  logic [1:0]        final_free;
  logic [1:0]        push_request;
  logic              push;
  logic              push_port;
  logic [1:0]        push_is_final;
  logic [1:0][17:0]  push_desc;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      releasing[p]    = live[p] && !standby[p];
      full_push[p]    = releasing[p] && head[p] != cur[p];
      final_step[p]   = releasing[p] && head[p] == cur[p] && closed[p] && buffer_count[p] == 2'd0;
      final_free[p]   = final_step[p] && !started[p] && (end_bad[p] || index[p] == 7'd0);
      push_is_final[p] = !full_push[p];
      push_request[p] = (full_push[p] || (final_step[p] && !final_free[p]))
                        && !(word_page_due && serve == 1'(p));
      if (full_push[p]) begin
        push_desc[p] = {1'(p), vc[p], head[p], PAGE_FULL, END_NONE, 2'd0};
      end else begin
        push_desc[p] = {1'(p), vc[p], cur[p], index[p], end_bad[p] ? END_EEP : END_EOP, last_bytes[p]};
      end
    end
    push      = |push_request && !desc_full;
    push_port = push_request[1] && (!push_request[0] || push_turn);
  end

  assign desc_valid = push;
  assign desc_data  = push_desc[push_port];

  // ==========================================================================
  // Next state
  // ==========================================================================

  logic [1:0]        free_all;
  logic [1:0]        kill;
  logic [1:0]        abandon_eep;
  logic [1:0]        flush;
  logic [1:0]        pop;
  logic [1:0]        lost_passed;
  logic [1:0]        lost_standby;

  logic [7:0]        page_used_next;
  logic [7:0]        page_held_next;
  logic [7:0]        page_port_next;
  logic [7:0][2:0]   page_vc_next;
  logic [7:0][2:0]   page_link_next;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      // Passed packet without a page: pages already given away end with EEP
      abandon_eep[p]  = word_fail[p] && !standby[p] && started[p];
      kill[p]         = is_drop[p] || dropped[p] || (word_fail[p] && !abandon_eep[p]) || final_free[p];
      free_all[p]     = kill[p];
      flush[p]        = kill[p] || word_fail[p];
      pop[p]          = word_write && serve == 1'(p);
      lost_passed[p]  = (is_open[p] && !open_grant[p] && !cmd_standby[p])
                        || (word_fail[p] && !standby[p]);
      lost_standby[p] = (is_open[p] && !open_grant[p] && cmd_standby[p])
                        || (word_fail[p] && standby[p]) || dropped[p];
    end

    page_used_next = page_used;
    page_held_next = page_held;
    page_port_next = page_port;
    page_vc_next   = page_vc;
    page_link_next = page_link;

    if (free_valid) begin
      page_used_next[free_page] = 1'b0;
    end
    for (int p = 0; p < 2; p++) begin
      if (free_all[p]) begin
        page_used_next = page_used_next & ~held_pages[p];
      end
    end
    if (push) begin
      page_held_next[desc_data[13:11]] = 1'b0;
    end
    for (int p = 0; p < 2; p++) begin
      if (open_grant[p] || word_grant[p]) begin
        page_used_next[result_page[p]] = 1'b1;
        page_held_next[result_page[p]] = 1'b1;
        page_port_next[result_page[p]] = 1'(p);
        page_vc_next[result_page[p]]   = request_vc[p];
      end
      if (word_grant[p]) begin
        page_link_next[cur[p]] = result_page[p];
      end
    end
  end

  // Word buffers
  logic [1:0][31:0]       buffer_first_next;
  logic [1:0][31:0]       buffer_second_next;
  logic [1:0][1:0]        buffer_count_next;

  always_comb begin
    buffer_first_next  = buffer_first;
    buffer_second_next = buffer_second;
    buffer_count_next  = buffer_count;
    for (int p = 0; p < 2; p++) begin
      if (pop[p]) begin
        buffer_first_next[p] = buffer_second[p];
        buffer_count_next[p] = buffer_count_next[p] - 2'd1;
      end
      if (is_word[p]) begin
        if (buffer_count_next[p] == 2'd0) begin
          buffer_first_next[p] = cmd_data[p];
        end else begin
          buffer_second_next[p] = cmd_data[p];
        end
        buffer_count_next[p] = buffer_count_next[p] + 2'd1;
      end
      if (flush[p]) begin
        buffer_count_next[p] = 2'd0;
      end
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_used <= '0;
      page_held <= '0;
      page_port <= '0;
      page_vc   <= '0;
      page_link <= '0;
    end else begin
      page_used <= page_used_next;
      page_held <= page_held_next;
      page_port <= page_port_next;
      page_vc   <= page_vc_next;
      page_link <= page_link_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live         <= '0;
      accepting    <= '0;
      standby      <= '0;
      started      <= '0;
      closed       <= '0;
      end_bad      <= '0;
      last_bytes   <= '0;
      vc           <= '0;
      head         <= '0;
      cur          <= '0;
      index        <= '0;
      buffer_first  <= '0;
      buffer_second <= '0;
      buffer_count <= '0;
      open_ok      <= '0;
      lost         <= '0;
    end else begin
      buffer_first  <= buffer_first_next;
      buffer_second <= buffer_second_next;
      buffer_count <= buffer_count_next;
      for (int p = 0; p < 2; p++) begin
        open_ok[p] <= open_grant[p];
        lost[p]    <= word_fail[p] || dropped[p];

        // Packet start
        if (open_grant[p]) begin
          live[p]       <= 1'b1;
          accepting[p]  <= 1'b1;
          standby[p]    <= cmd_standby[p];
          started[p]    <= 1'b0;
          closed[p]     <= 1'b0;
          end_bad[p]    <= 1'b0;
          last_bytes[p] <= 2'd0;
          vc[p]         <= cmd_vc[p];
          head[p]       <= result_page[p];
          cur[p]        <= result_page[p];
          index[p]      <= 7'd0;
        end

        // Close and promote
        if (is_close[p]) begin
          accepting[p]  <= 1'b0;
          closed[p]     <= 1'b1;
          end_bad[p]    <= cmd[p] == CMD_CLOSE_BAD;
          last_bytes[p] <= close_last_bytes[p];
        end
        if (is_promote[p]) begin
          standby[p] <= 1'b0;
        end

        // Buffered words
        if (pop[p]) begin
          index[p] <= index[p] + 7'd1;
        end
        if (word_grant[p]) begin
          cur[p]   <= result_page[p];
          index[p] <= 7'd0;
        end

        // Release
        if (push && push_port == 1'(p)) begin
          if (push_is_final[p]) begin
            live[p] <= 1'b0;
          end else begin
            head[p]    <= page_link[head[p]];
            started[p] <= 1'b1;
          end
        end

        // Abandon
        if (abandon_eep[p]) begin
          accepting[p] <= 1'b0;
          closed[p]    <= 1'b1;
          end_bad[p]   <= 1'b1;
        end
        if (kill[p]) begin
          live[p]      <= 1'b0;
          accepting[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_turn <= 1'b0;
      push_turn  <= 1'b0;
    end else begin
      if (word_write && eligible == 2'b11) begin
        write_turn <= !serve;
      end
      if (push && push_request == 2'b11) begin
        push_turn <= !push_port;
      end
    end
  end

  // ==========================================================================
  // Counters and register bus
  // ==========================================================================

  logic       read_lost;
  logic       read_standby_dropped;
  logic [1:0] lost_passed_seen;
  logic [1:0] lost_standby_seen;
  logic       lost_link_seen;

  // Events are registered first to keep the adders off the allocation path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_passed_seen      <= '0;
      lost_standby_seen     <= '0;
      lost_link_seen        <= 1'b0;
      lost_count            <= '0;
      standby_dropped_count <= '0;
      frame_lost            <= 1'b0;
    end else begin
      lost_passed_seen      <= lost_passed;
      lost_standby_seen     <= lost_standby;
      lost_link_seen        <= free_valid && free_lost;
      lost_count            <= lost_count + 16'(lost_passed_seen[0]) + 16'(lost_passed_seen[1]) + 16'(lost_link_seen);
      standby_dropped_count <= standby_dropped_count + 16'(lost_standby_seen[0]) + 16'(lost_standby_seen[1]);
      frame_lost            <= |lost_passed_seen || lost_link_seen;
    end
  end

  // Writes and unused offsets answer with an error. The read
  // selection is kept until the next request, since the answer is taken one cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ready            <= 1'b0;
      reg_error            <= 1'b0;
      read_lost            <= 1'b0;
      read_standby_dropped <= 1'b0;
    end else begin
      reg_ready            <= reg_sel;
      reg_error            <= reg_sel && (reg_write || (reg_addr != 12'h000 && reg_addr != 12'h004));
      if (reg_sel) begin
        read_lost            <= !reg_write && reg_addr == 12'h000;
        read_standby_dropped <= !reg_write && reg_addr == 12'h004;
      end
    end
  end

  // Read selection held while the answer is collected (two-cycle path to the register block)
  always @(posedge clk) begin
    if (rst_n && reg_ready) begin
      assert (!reg_sel);
    end
  end

  assign reg_rdata = read_lost            ? {16'd0, lost_count}
                   : read_standby_dropped ? {16'd0, standby_dropped_count}
                   : 32'd0;

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      assert (!(is_word[p] && buffer_count[p] == 2'd2 && !pop[p]));
      assert (!(is_open[p] && live[p]));
    end
    assert (!(free_valid && (!page_used[free_page] || page_held[free_page])));
  end

endmodule
