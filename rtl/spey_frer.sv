// ============================================================================
// spey_frer.sv  Replication and elimination unit
// ============================================================================

module spey_frer #(
  parameter int STREAM_COUNT = 48
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] tsn_time,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        tag_valid_a,
  input  logic [47:0] tag_da_a,
  input  logic [11:0] tag_vid_a,
  input  logic [15:0] tag_seq_a,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] tag_time_a,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        decision_valid_a,
  output logic [1:0]  decision_a,
  output logic [5:0]  decision_handle_a,
  output logic [2:0]  decision_vc_a,
  input  logic        fcs_valid_a,
  input  logic        fcs_good_a,
  output logic        promote_a,
  output logic        drop_a,
  input  logic        standby_lost_a,

  input  logic        tag_valid_b,
  input  logic [47:0] tag_da_b,
  input  logic [11:0] tag_vid_b,
  input  logic [15:0] tag_seq_b,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] tag_time_b,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        decision_valid_b,
  output logic [1:0]  decision_b,
  output logic [5:0]  decision_handle_b,
  output logic [2:0]  decision_vc_b,
  input  logic        fcs_valid_b,
  input  logic        fcs_good_b,
  output logic        promote_b,
  output logic        drop_b,
  input  logic        standby_lost_b,

  input  logic        seqgen_valid,
  input  logic [2:0]  seqgen_vc,
  output logic [15:0] seqgen_seq,

  input  logic        reg_sel,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ready,
  output logic [31:0] reg_rdata,
  output logic        reg_error
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [1:0] DECISION_DISCARD   = 2'd0;
  localparam logic [1:0] DECISION_PASS      = 2'd1;
  localparam logic [1:0] DECISION_STANDBY   = 2'd2;
  localparam logic [1:0] DECISION_NO_STREAM = 2'd3;

  localparam logic KIND_TAG     = 1'b0;
  localparam logic KIND_FCS     = 1'b1;
  localparam logic MARK_PASS    = 1'b0;
  localparam logic MARK_STANDBY = 1'b1;

  localparam logic [11:0] ADDR_CONTROL       = 12'h000;
  localparam logic [11:0] ADDR_TABLE_CMD     = 12'h004;
  localparam logic [11:0] ADDR_TABLE_DATA_HI = 12'h008;
  localparam logic [11:0] ADDR_TABLE_DATA_LO = 12'h00C;
  localparam logic [11:0] ADDR_TABLE_STATUS  = 12'h010;
  localparam logic [11:0] ADDR_PASSED        = 12'h020;
  localparam logic [11:0] ADDR_DISCARDED     = 12'h024;
  localparam logic [11:0] ADDR_OUT_OF_WINDOW = 12'h028;
  localparam logic [11:0] ADDR_NO_STREAM     = 12'h02C;

  // ==========================================================================
  // Port views as arrays (0 = A, 1 = B)
  // ==========================================================================

  logic        tag_valid    [2];
  logic [15:0] tag_seq      [2];
  logic        fcs_valid    [2];
  logic        fcs_good     [2];
  logic        standby_lost [2];

  assign tag_valid[0]    = tag_valid_a;
  assign tag_valid[1]    = tag_valid_b;
  assign tag_seq[0]      = tag_seq_a;
  assign tag_seq[1]      = tag_seq_b;
  assign fcs_valid[0]    = fcs_valid_a;
  assign fcs_valid[1]    = fcs_valid_b;
  assign fcs_good[0]     = fcs_good_a;
  assign fcs_good[1]     = fcs_good_b;
  assign standby_lost[0] = standby_lost_a;
  assign standby_lost[1] = standby_lost_b;

  // ==========================================================================
  // Slot phase: port A owns even cycles, port B odd cycles
  // ==========================================================================

  logic phase;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // ==========================================================================
  // Compare stage (E0 in the port's slot, else E1 from the hold register)
  // ==========================================================================

  logic        hold_valid;
  logic        direct_valid;
  logic        off_slot_valid;
  logic        compare_valid;
  logic [47:0] compare_da;
  logic        encode_valid;
  logic        encode_hit;
  logic [5:0]  encode_handle;

  assign direct_valid   = phase ? tag_valid_b : tag_valid_a;
  assign off_slot_valid = phase ? tag_valid_a : tag_valid_b;
  assign compare_valid  = hold_valid || direct_valid;

  // A tag that missed its slot compares one cycle later, when its port owns the slot. The
  // converter holds the destination address until the decision, so no copy is kept here.
  assign compare_da = phase ? tag_da_b : tag_da_a;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      hold_valid   <= 1'b0;
      encode_valid <= 1'b0;
    end else begin
      hold_valid   <= off_slot_valid;
      encode_valid <= compare_valid;
    end
  end

  // ==========================================================================
  // ==========================================================================
  // Register select
  // ==========================================================================

  logic access_select;
  logic access_write;

  spey_reg_select u_select (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .reg_sel       (reg_sel),
    .reg_write     (reg_write),
    .access_select (access_select),
    .access_write  (access_write)
  );

  // Stream identification CAM
  // ==========================================================================

  logic        cam_write;
  logic [31:0] cam_read_data;
  logic        access_read;
  logic [11:0] access_addr;

  spey_frer_cam #(
    .STREAM_COUNT (STREAM_COUNT)
  ) u_cam (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .write_valid   (cam_write),
    .write_index   (reg_addr[8:3]),
    .write_high    (!reg_addr[2]),
    .write_data    (reg_wdata),
    .read_index    (access_addr[8:3]),
    .read_high     (!access_addr[2]),
    .read_data     (cam_read_data),
    .compare_valid (compare_valid),
    .compare_da    (compare_da),
    .encode_hit    (encode_hit),
    .encode_handle (encode_handle)
  );

  // ==========================================================================
  // Pipeline stages: read, data, compute (the port is the slot's owner)
  // ==========================================================================

  logic        fcs_wait      [2];
  logic        fcs_wait_good [2];
  logic        read_valid;
  logic        read_kind;
  logic        read_good;
  logic        read_hit;
  logic        data_valid;
  logic        data_kind;
  logic        data_good;
  logic        data_hit;
  logic        compute_valid;
  logic        compute_kind;
  logic        compute_good;
  logic        compute_hit;
  logic        compute_bypass;

  // Per-port marks: a passed or standby copy in progress, a held standby
  logic        mark_valid  [2];
  logic        mark_kind   [2];
  logic [5:0]  mark_handle [2];
  logic [15:0] mark_seq    [2];
  logic        held        [2];

  logic        compute_port;
  logic        other_port;
  logic [5:0]  slot_handle;
  logic [5:0]  data_handle;
  logic        pipe_write;
  logic        bypass_next;
  logic        entry_port;

  assign compute_port = phase;
  assign other_port   = ~phase;
  assign slot_handle  = mark_handle[phase];
  assign data_handle  = mark_handle[~phase];
  assign entry_port   = ~phase;

  // Write-back register
  logic        wb_valid;
  logic [5:0]  wb_handle;
  logic [57:0] wb_history;
  logic [31:0] wb_counts;

  assign bypass_next = pipe_write ? (slot_handle == data_handle)
                                  : (wb_valid && (wb_handle == data_handle));

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_valid     <= 1'b0;
      read_kind      <= KIND_TAG;
      read_good      <= 1'b0;
      read_hit       <= 1'b0;
      data_valid     <= 1'b0;
      data_kind      <= KIND_TAG;
      data_good      <= 1'b0;
      data_hit       <= 1'b0;
      compute_valid  <= 1'b0;
      compute_kind   <= KIND_TAG;
      compute_good   <= 1'b0;
      compute_hit    <= 1'b0;
      compute_bypass <= 1'b0;
    end else begin
      if (encode_valid) begin
        read_valid <= 1'b1;
        read_kind  <= KIND_TAG;
        read_good  <= 1'b0;
        read_hit   <= encode_hit;
      end else if (fcs_wait[entry_port]) begin
        read_valid <= 1'b1;
        read_kind  <= KIND_FCS;
        read_good  <= fcs_wait_good[entry_port];
        read_hit   <= 1'b1;
      end else begin
        read_valid <= 1'b0;
        read_kind  <= KIND_TAG;
        read_good  <= 1'b0;
        read_hit   <= 1'b0;
      end

      data_valid     <= read_valid;
      data_kind      <= read_kind;
      data_good      <= read_good;
      data_hit       <= read_hit;
      compute_valid  <= data_valid;
      compute_kind   <= data_kind;
      compute_good   <= data_good;
      compute_hit    <= data_hit;
      compute_bypass <= data_valid && bypass_next;
    end
  end

  // ==========================================================================
  // Macros and their read registers
  // ==========================================================================

  logic        table_busy;
  logic        table_issued;
  logic        table_write;
  logic        table_select;
  logic [5:0]  table_index;
  logic [31:0] table_data_hi;
  logic [31:0] table_data_lo;
  logic        table_access;
  logic        pipeline_free;

  logic        stream_enable;
  logic        stream_write;
  logic [5:0]  stream_addr;
  logic [63:0] stream_wdata;
  logic [63:0] stream_wmask;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] stream_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        history_enable;
  logic        history_write;
  logic [5:0]  history_addr;
  logic [63:0] history_wdata;
  logic [63:0] history_wmask;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] history_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        data_stream_on;
  logic [2:0]  data_stream_vc;
  logic [11:0] data_stream_vid;
  logic [31:0] data_counts;
  logic [57:0] data_history;

  logic [57:0] write_history;
  logic [31:0] write_counts;
  logic [15:0] passed_next;
  logic [15:0] discarded_next;

  localparam logic [63:0] STREAM_MASK_PIPE  = {32'h0000_0000, 32'hFFFF_FFFF};
  localparam logic [63:0] STREAM_MASK_TABLE = {32'hF000_0FFF, 32'hFFFF_FFFF};
  localparam logic [63:0] HISTORY_MASK      = {32'hFFFF_C0FF, 32'hFFFF_FFFF};

  assign pipe_write    = compute_valid && (compute_kind == KIND_FCS || compute_hit);
  assign pipeline_free = !hold_valid && !encode_valid && !read_valid && !data_valid && !compute_valid
                      && !fcs_wait[0] && !fcs_wait[1]
                      && !tag_valid_a && !tag_valid_b && !fcs_valid_a && !fcs_valid_b;
  assign table_access  = table_busy && !table_issued && pipeline_free;

  always_comb begin
    stream_enable  = 1'b0;
    stream_write   = 1'b0;
    stream_addr    = slot_handle;
    stream_wdata   = {32'h0000_0000, write_counts};
    stream_wmask   = STREAM_MASK_PIPE;
    history_enable = 1'b0;
    history_write  = 1'b0;
    history_addr   = slot_handle;
    history_wdata  = {write_history[57:40], 6'b000000, write_history[39:0]};
    history_wmask  = HISTORY_MASK;
    if (read_valid) begin
      stream_enable  = 1'b1;
      history_enable = 1'b1;
    end else if (pipe_write) begin
      stream_enable  = 1'b1;
      stream_write   = 1'b1;
      history_enable = 1'b1;
      history_write  = 1'b1;
    end else if (table_access) begin
      stream_addr   = table_index;
      stream_wdata  = {table_data_hi, table_data_lo};
      stream_wmask  = STREAM_MASK_TABLE;
      history_addr  = table_index;
      history_wdata = {table_data_hi, table_data_lo};
      if (table_select) begin
        history_enable = 1'b1;
        history_write  = table_write;
      end else begin
        stream_enable = 1'b1;
        stream_write  = table_write;
      end
    end
  end

  spey_sram_1p64x64 u_stream_table (
    .clk    (clk_core),
    .enable (stream_enable),
    .write  (stream_write),
    .addr   (stream_addr),
    .wdata  (stream_wdata),
    .wmask  (stream_wmask),
    .rdata  (stream_rdata)
  );

  spey_sram_1p64x64 u_history (
    .clk    (clk_core),
    .enable (history_enable),
    .write  (history_write),
    .addr   (history_addr),
    .wdata  (history_wdata),
    .wmask  (history_wmask),
    .rdata  (history_rdata)
  );

  // Read data straight into flops; reserved bits are not kept
  always_ff @(posedge clk_core) begin
    data_stream_on <= stream_rdata[63];
    data_stream_vc <= stream_rdata[62:60];
    data_stream_vid <= stream_rdata[43:32];
    data_counts    <= stream_rdata[31:0];
    data_history   <= {history_rdata[63:46], history_rdata[39:0]};
  end

  // ==========================================================================
  // Compute stage: decision, FCS result, write-back
  // ==========================================================================

  logic [15:0] control_interval;
  logic [15:0] threshold;
  logic        interval_on;
  logic [16:0] now;

  // Coarse time in units of 1,024 ns, registered to keep the input off the compute path
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      now <= '0;
    end else begin
      now <= tsn_time[26:10];
    end
  end

  logic [15:0] entry_passed;
  logic [15:0] entry_discarded;
  logic [5:0]  compute_handle;
  logic [15:0] compute_seq;

  logic        duplicate;
  logic        rogue;
  logic [57:0] kept_entry;
  logic [57:0] committed_entry;

  assign entry_passed    = compute_bypass ? wb_counts[31:16] : data_counts[31:16];
  assign entry_discarded = compute_bypass ? wb_counts[15:0] : data_counts[15:0];
  assign compute_handle  = mark_handle[compute_port];
  assign compute_seq     = mark_seq[compute_port];

  // Recovery runs on both sources of the entry and the bypass selects its
  // results, which keeps the bypass flag's fanout off the window arithmetic
  logic        duplicate_wb;
  logic        rogue_wb;
  logic [57:0] kept_entry_wb;
  logic [57:0] committed_entry_wb;
  logic        duplicate_data;
  logic        rogue_data;
  logic [57:0] kept_entry_data;
  logic [57:0] committed_entry_data;

  spey_frer_recovery u_recovery_wb (
    .armed           (wb_history[57]),
    .last_seen       (wb_history[56:40]),
    .recovery_seq    (wb_history[39:24]),
    .history         (wb_history[23:0]),
    .seq             (compute_seq),
    .now             (now),
    .threshold       (threshold),
    .interval_on     (interval_on),
    .duplicate       (duplicate_wb),
    .rogue           (rogue_wb),
    .kept_entry      (kept_entry_wb),
    .committed_entry (committed_entry_wb)
  );

  spey_frer_recovery u_recovery (
    .armed           (data_history[57]),
    .last_seen       (data_history[56:40]),
    .recovery_seq    (data_history[39:24]),
    .history         (data_history[23:0]),
    .seq             (compute_seq),
    .now             (now),
    .threshold       (threshold),
    .interval_on     (interval_on),
    .duplicate       (duplicate_data),
    .rogue           (rogue_data),
    .kept_entry      (kept_entry_data),
    .committed_entry (committed_entry_data)
  );

  assign duplicate       = compute_bypass ? duplicate_wb : duplicate_data;
  assign rogue           = compute_bypass ? rogue_wb : rogue_data;
  assign kept_entry      = compute_bypass ? kept_entry_wb : kept_entry_data;
  assign committed_entry = compute_bypass ? committed_entry_wb : committed_entry_data;

  logic        other_same_frame;
  logic        other_passed_same;
  logic        standby_open;
  logic        standby_held;
  logic        stream_matched;
  logic [11:0] compute_vid;
  logic [1:0]  tag_decision;
  logic        commit;
  logic        count_passed;
  logic        count_discarded;
  logic        count_rogue;
  logic        count_no_stream;
  logic        promote_set [2];
  logic        drop_set    [2];

  logic        mark_valid_next [2];
  logic        mark_kind_next  [2];
  logic        held_next       [2];

  assign other_same_frame  = mark_valid[other_port]
                          && (mark_handle[other_port] == compute_handle)
                          && (mark_seq[other_port] == compute_seq);
  assign other_passed_same = other_same_frame && (mark_kind[other_port] == MARK_PASS);
  assign standby_open      = other_same_frame && (mark_kind[other_port] == MARK_STANDBY);
  assign standby_held      = held[other_port];
  // The VLAN ID is checked against the stream table, so a destination address names one stream
  assign compute_vid       = compute_port ? tag_vid_b : tag_vid_a;
  assign stream_matched    = compute_hit && data_stream_on && (data_stream_vid == compute_vid);

  always_comb begin
    if (!stream_matched) begin
      tag_decision = DECISION_NO_STREAM;
    end else if (duplicate || rogue) begin
      tag_decision = DECISION_DISCARD;
    end else if (other_passed_same) begin
      tag_decision = held[compute_port] ? DECISION_DISCARD : DECISION_STANDBY;
    end else begin
      tag_decision = DECISION_PASS;
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      mark_valid_next[p] = mark_valid[p];
      mark_kind_next[p]  = mark_kind[p];
      held_next[p]       = held[p];
      promote_set[p]     = 1'b0;
      drop_set[p]        = 1'b0;
    end
    commit          = 1'b0;
    count_passed    = 1'b0;
    count_discarded = 1'b0;
    count_rogue     = 1'b0;
    count_no_stream = 1'b0;

    if (compute_valid && compute_kind == KIND_TAG) begin
      if (!stream_matched) begin
        count_no_stream = 1'b1;
      end else if (tag_decision == DECISION_DISCARD) begin
        count_discarded = 1'b1;
        count_rogue     = rogue;
      end else begin
        mark_valid_next[compute_port] = 1'b1;
        mark_kind_next[compute_port]  = (tag_decision == DECISION_PASS) ? MARK_PASS : MARK_STANDBY;
      end
    end

    if (compute_valid && compute_kind == KIND_FCS && mark_valid[compute_port]) begin
      mark_valid_next[compute_port] = 1'b0;
      if (mark_kind[compute_port] == MARK_STANDBY) begin
        if (compute_good) begin
          held_next[compute_port] = 1'b1;
        end else begin
          drop_set[compute_port] = 1'b1;
        end
      end else if (compute_good) begin
        commit       = 1'b1;
        count_passed = 1'b1;
        if (standby_held || standby_open) begin
          drop_set[other_port]        = 1'b1;
          held_next[other_port]       = 1'b0;
          mark_valid_next[other_port] = mark_valid[other_port] && !standby_open;
          count_discarded             = 1'b1;
        end
      end else if (standby_held) begin
        promote_set[other_port] = 1'b1;
        held_next[other_port]   = 1'b0;
        commit                  = 1'b1;
        count_passed            = 1'b1;
      end else if (standby_open) begin
        promote_set[other_port]    = 1'b1;
        mark_kind_next[other_port] = MARK_PASS;
      end
    end

    // A copy pushed out of the lane-bound buffer clears its standby mark
    for (int p = 0; p < 2; p++) begin
      if (standby_lost[p]) begin
        if (held_next[p]) begin
          held_next[p] = 1'b0;
        end else if (mark_kind_next[p] == MARK_STANDBY) begin
          mark_valid_next[p] = 1'b0;
        end
      end
    end
  end

  assign write_history = commit ? committed_entry : kept_entry;
  // Both sums are formed for each source of the entry, so the bypass and the late
  // decision only select
  assign passed_next    = compute_bypass ? wb_counts[31:16] + 16'd1 : data_counts[31:16] + 16'd1;
  assign discarded_next = compute_bypass ? wb_counts[15:0] + 16'd1 : data_counts[15:0] + 16'd1;
  assign write_counts   = {count_passed ? passed_next : entry_passed,
                           count_discarded ? discarded_next : entry_discarded};

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      wb_valid   <= 1'b0;
      wb_handle  <= '0;
      wb_history <= '0;
      wb_counts  <= '0;
    end else if (pipe_write) begin
      wb_valid   <= 1'b1;
      wb_handle  <= compute_handle;
      wb_history <= write_history;
      wb_counts  <= write_counts;
    end else if (table_access && table_write) begin
      wb_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Per-port registers: marks, FCS results, decision timing
  // ==========================================================================

  logic [3:0] age          [2];
  logic [1:0] result       [2];
  logic [2:0] result_vc    [2];
  logic       result_valid [2];
  logic       promote_req  [2];
  logic       drop_req     [2];
  logic       promote_out  [2];
  logic       drop_out     [2];
  logic       promote_ok   [2];
  logic       promote_any  [2];
  logic       drop_any     [2];

  for (genvar p = 0; p < 2; p++) begin : g_port
    assign promote_ok[p]  = (age[p] == 4'd0) || (age[p] == 4'd8);
    assign promote_any[p] = promote_req[p] || promote_set[p];
    assign drop_any[p]    = drop_req[p] || drop_set[p];

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        mark_valid[p]    <= 1'b0;
        mark_kind[p]     <= MARK_PASS;
        mark_handle[p]   <= '0;
        mark_seq[p]      <= '0;
        held[p]          <= 1'b0;
        fcs_wait[p]      <= 1'b0;
        fcs_wait_good[p] <= 1'b0;
        age[p]           <= '0;
        result[p]        <= DECISION_DISCARD;
        result_vc[p]     <= '0;
        result_valid[p]  <= 1'b0;
        promote_req[p]   <= 1'b0;
        drop_req[p]      <= 1'b0;
        promote_out[p]   <= 1'b0;
        drop_out[p]      <= 1'b0;
      end else begin
        mark_valid[p] <= mark_valid_next[p];
        mark_kind[p]  <= mark_kind_next[p];
        held[p]       <= held_next[p];

        if (tag_valid[p]) begin
          mark_seq[p] <= tag_seq[p];
        end
        if (encode_valid && entry_port == 1'(p)) begin
          mark_handle[p] <= encode_handle;
        end

        // FCS result waits for the port's read slot
        if (fcs_valid[p] && mark_valid[p]) begin
          fcs_wait[p]      <= 1'b1;
          fcs_wait_good[p] <= fcs_good[p];
        end else if (!encode_valid && entry_port == 1'(p)) begin
          fcs_wait[p] <= 1'b0;
        end

        // Decision leaves at E8
        if (tag_valid[p]) begin
          age[p] <= 4'd1;
        end else if (age[p] == 4'd8) begin
          age[p] <= 4'd0;
        end else if (age[p] != 4'd0) begin
          age[p] <= age[p] + 4'd1;
        end
        result_valid[p] <= (age[p] == 4'd7);
        if (compute_valid && compute_kind == KIND_TAG && compute_port == 1'(p)) begin
          result[p]    <= tag_decision;
          result_vc[p] <= data_stream_vc;
        end

        // Promote and drop leave only after the port's decision
        promote_out[p] <= promote_any[p] && promote_ok[p];
        drop_out[p]    <= drop_any[p] && promote_ok[p];
        promote_req[p] <= promote_any[p] && !promote_ok[p];
        drop_req[p]    <= drop_any[p] && !promote_ok[p];
      end
    end
  end

  assign decision_valid_a  = result_valid[0];
  assign decision_a        = result[0];
  assign decision_handle_a = mark_handle[0];
  assign decision_vc_a     = result_vc[0];
  assign promote_a         = promote_out[0];
  assign drop_a            = drop_out[0];
  assign decision_valid_b  = result_valid[1];
  assign decision_b        = result[1];
  assign decision_handle_b = mark_handle[1];
  assign decision_vc_b     = result_vc[1];
  assign promote_b         = promote_out[1];
  assign drop_b            = drop_out[1];

  // ==========================================================================
  // Unit counters (strobes registered to keep the compute stage short)
  // ==========================================================================

  logic        strobe_passed;
  logic        strobe_discarded;
  logic        strobe_rogue;
  logic        strobe_no_stream;
  logic [15:0] passed_total;
  logic [15:0] discarded_total;
  logic [15:0] rogue_total;
  logic [15:0] no_stream_total;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      strobe_passed    <= 1'b0;
      strobe_discarded <= 1'b0;
      strobe_rogue     <= 1'b0;
      strobe_no_stream <= 1'b0;
      passed_total     <= '0;
      discarded_total  <= '0;
      rogue_total      <= '0;
      no_stream_total  <= '0;
    end else begin
      strobe_passed    <= count_passed;
      strobe_discarded <= count_discarded;
      strobe_rogue     <= count_rogue;
      strobe_no_stream <= count_no_stream;
      passed_total     <= passed_total + 16'(strobe_passed);
      discarded_total  <= discarded_total + 16'(strobe_discarded);
      rogue_total      <= rogue_total + 16'(strobe_rogue);
      no_stream_total  <= no_stream_total + 16'(strobe_no_stream);
    end
  end

  // ==========================================================================
  // Sequence generation, lane to Ethernet
  // ==========================================================================

  spey_frer_seqgen u_seqgen (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .seqgen_valid (seqgen_valid),
    .seqgen_vc    (seqgen_vc),
    .seqgen_seq   (seqgen_seq)
  );

  // ==========================================================================
  // Register bus
  // ==========================================================================

  logic        cam_select;
  logic        command_start;
  logic        table_data_write;
  logic        write_error;
  logic        read_error;
  logic        table_capture;

  assign cam_select = (reg_addr[11:9] == 3'b010) && (32'(reg_addr[8:3]) < STREAM_COUNT);
  assign cam_write  = access_write && cam_select;

  assign command_start    = access_write && (reg_addr == ADDR_TABLE_CMD) && reg_wdata[31]
                         && !table_busy && (reg_wdata[9:8] <= 2'd1);
  assign table_data_write = access_write && !table_busy
                         && (reg_addr == ADDR_TABLE_DATA_HI || reg_addr == ADDR_TABLE_DATA_LO);

  always_comb begin
    case (reg_addr)
      ADDR_CONTROL:       write_error = 1'b0;
      ADDR_TABLE_CMD:     write_error = table_busy || (reg_wdata[31] && reg_wdata[9:8] > 2'd1);
      ADDR_TABLE_DATA_HI: write_error = table_busy;
      ADDR_TABLE_DATA_LO: write_error = table_busy;
      default:            write_error = !cam_select;
    endcase
    case (reg_addr)
      ADDR_CONTROL, ADDR_TABLE_CMD, ADDR_TABLE_DATA_HI, ADDR_TABLE_DATA_LO, ADDR_TABLE_STATUS,
      ADDR_PASSED, ADDR_DISCARDED, ADDR_OUT_OF_WINDOW, ADDR_NO_STREAM:
                          read_error = 1'b0;
      default:            read_error = !cam_select;
    endcase
  end

  // Configuration. The threshold and the interval switch follow the interval register
  // one cycle later, so that the scaling multiply starts from a core flop rather than
  // from the ctrl write data.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      control_interval <= '0;
      threshold        <= '0;
      interval_on      <= 1'b0;
    end else begin
      if (access_write && reg_addr == ADDR_CONTROL) begin
        control_interval <= reg_wdata[15:0];
      end
      threshold   <= 16'((23'(control_interval) * 23'd125) >> 7);
      interval_on <= control_interval != 16'd0;
    end
  end

  // Table command: one macro access in a cycle with no frame work in flight
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      table_busy    <= 1'b0;
      table_issued  <= 1'b0;
      table_capture <= 1'b0;
      table_write   <= 1'b0;
      table_select  <= 1'b0;
      table_index   <= '0;
      table_data_hi <= '0;
      table_data_lo <= '0;
    end else begin
      if (command_start) begin
        table_busy   <= 1'b1;
        table_write  <= reg_wdata[30];
        table_select <= reg_wdata[8];
        table_index  <= reg_wdata[5:0];
      end else if (table_access && table_write) begin
        table_busy <= 1'b0;
      end else if (table_access) begin
        table_issued <= 1'b1;
      end else if (table_issued && !table_capture) begin
        table_capture <= 1'b1;
      end else if (table_capture) begin
        table_busy    <= 1'b0;
        table_issued  <= 1'b0;
        table_capture <= 1'b0;
      end

      if (table_capture) begin
        if (table_select) begin
          table_data_hi <= {data_history[57:40], 6'b000000, data_history[39:32]};
          table_data_lo <= data_history[31:0];
        end else begin
          table_data_hi <= {data_stream_on, data_stream_vc, 16'h0000, data_stream_vid};
          table_data_lo <= data_counts;
        end
      end else if (table_data_write && reg_addr == ADDR_TABLE_DATA_HI) begin
        table_data_hi <= reg_wdata;
      end else if (table_data_write) begin
        table_data_lo <= reg_wdata;
      end
    end
  end

  // Response one cycle after the request. The read data follows the registered offset,
  // which holds until the next request because the answer is taken one cycle later.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reg_ready   <= 1'b0;
      reg_error   <= 1'b0;
      access_read <= 1'b0;
      access_addr <= '0;
    end else begin
      reg_ready   <= access_select;
      reg_error   <= access_select && (access_write ? write_error : read_error);
      if (access_select) begin
        access_read <= !access_write && !read_error;
        access_addr <= reg_addr;
      end
    end
  end

  always_comb begin
    reg_rdata = '0;
    if (access_read) begin
      case (access_addr)
        ADDR_CONTROL:       reg_rdata = {16'h0000, control_interval};
        ADDR_TABLE_CMD:     reg_rdata = {table_busy, table_write, 20'h00000, 1'b0, table_select, 2'b00, table_index};
        ADDR_TABLE_DATA_HI: reg_rdata = table_data_hi;
        ADDR_TABLE_DATA_LO: reg_rdata = table_data_lo;
        ADDR_TABLE_STATUS:  reg_rdata = {31'h00000000, table_busy};
        ADDR_PASSED:        reg_rdata = {16'd0, passed_total};
        ADDR_DISCARDED:     reg_rdata = {16'd0, discarded_total};
        ADDR_OUT_OF_WINDOW: reg_rdata = {16'd0, rogue_total};
        ADDR_NO_STREAM:     reg_rdata = {16'd0, no_stream_total};
        default:            reg_rdata = cam_read_data;
      endcase
    end
  end

  // Read offset held while the answer is collected (two-cycle path to the register block)
  always @(posedge clk_core) begin
    if (rst_core_n && reg_ready) begin
      assert (!access_select);
    end
  end

endmodule
