// ============================================================================
// spey_regs.sv  AXI4-Lite slave and register windows
// ============================================================================

module spey_regs (
  input  logic        clk_ctrl,
  input  logic        rst_ctrl_n,
  input  logic        slave_rst_n,
  input  logic        core_down_ctrl_n,
  input  logic        core_up_ctrl,
  input  logic        clk_core,
  input  logic        rst_core_n,

  // AXI4-Lite
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  // Unit register bus
  output logic [9:0]       reg_sel,
  output logic             reg_write,
  output logic [11:0]      reg_addr,
  output logic [31:0]      reg_wdata,
  input  logic [9:0]       reg_ready,
  input  logic [9:0][31:0] reg_rdata,
  input  logic [9:0]       reg_error,

  // Interrupt sources
  input  logic        link_up,
  input  logic        frame_lost
);

  localparam logic [1:0]  RESP_OKAY      = 2'b00;
  localparam logic [1:0]  RESP_SLVERR    = 2'b10;
  localparam logic [31:0] ID_VALUE       = 32'h53504757;
  localparam int          TIMEOUT_CYCLES = 96;

  // ==========================================================================
  // ctrl side
  // ==========================================================================

  // The slave flops run on the ctrl reset and learn of a core reset from
  // core_up_ctrl, a level that changes only on ctrl_clk. The request flops and
  // both ends of the toggles run on the core reset alone, so a ctrl reset
  // leaves an access that the core has taken to finish with its own address
  // and data, and the slave accepts nothing new until that access is answered.
  logic        slave_idle;
  logic        slave_ready;
  logic        busy;
  logic        busy_next;
  logic        waiting;
  logic        response_write;
  logic        offer_write;
  logic        offer_read;
  logic        accept_write;
  logic        accept_read;
  logic        response_taken;
  logic        outstanding;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic        request_strobe_full;
  logic        busy_write;
  logic        request_toggle;
  logic        answer_toggle_ctrl;
  logic        answer_toggle_seen;
  logic        answer_ready;
  logic [31:0] answer_rdata;
  logic        answer_error;
  logic        irq_core;

  assign offer_write = s_axi_awvalid & s_axi_wvalid;
  assign offer_read  = s_axi_arvalid & ~s_axi_awvalid;

  // Ready comes from flops that a reset clears, so a reset can withdraw a
  // handshake but never offer one
  assign slave_ready   = slave_idle & core_up_ctrl;
  assign s_axi_awready = slave_ready & s_axi_wvalid;
  assign s_axi_wready  = slave_ready & s_axi_awvalid;
  assign s_axi_arready = slave_ready & offer_read;

  assign accept_write   = slave_ready & offer_write;
  assign accept_read    = slave_ready & offer_read;
  assign response_taken = (s_axi_bvalid & s_axi_bready) | (s_axi_rvalid & s_axi_rready);
  assign busy_next      = accept_write | accept_read | (busy & ~response_taken);
  assign waiting        = busy & ~s_axi_bvalid & ~s_axi_rvalid;
  assign outstanding    = request_toggle ^ answer_toggle_seen;

  // Slave state
  // Cleared on a ctrl_clk edge, since request_toggle reads the ready that it makes
  always_ff @(posedge clk_ctrl or negedge slave_rst_n) begin
    if (!slave_rst_n) begin
      slave_idle     <= 1'b0;
      busy           <= 1'b0;
      response_write <= 1'b0;
    end else begin
      slave_idle <= ~busy_next & ~outstanding;
      busy       <= busy_next;
      if (accept_write | accept_read) begin
        response_write <= accept_write;
      end
    end
  end

  // Request capture
  // The fields follow the offered request while none is outstanding, so they
  // already hold it when request_toggle takes the handshake. The toggle is the
  // only flop of this group that reads the slave flops.
  always_ff @(posedge clk_ctrl or negedge core_down_ctrl_n) begin
    if (!core_down_ctrl_n) begin
      request_addr        <= '0;
      request_wdata       <= '0;
      request_strobe_full <= 1'b0;
      busy_write          <= 1'b0;
      request_toggle      <= 1'b0;
    end else begin
      if (!outstanding) begin
        if (offer_write) begin
          request_addr        <= s_axi_awaddr;
          request_wdata       <= s_axi_wdata;
          request_strobe_full <= &s_axi_wstrb;
          busy_write          <= 1'b1;
        end else if (offer_read) begin
          request_addr        <= s_axi_araddr;
          request_strobe_full <= 1'b1;
          busy_write          <= 1'b0;
        end
      end
      if (accept_write | accept_read) begin
        request_toggle <= ~request_toggle;
      end
    end
  end

  // Answer toggle
  // answer_ready is set one cycle after the toggle moves. The toggle's two ends
  // clear at slightly different times in a core reset, and the false
  // difference that this can show is cleared with answer_ready before the
  // slave samples it.
  always_ff @(posedge clk_ctrl or negedge core_down_ctrl_n) begin
    if (!core_down_ctrl_n) begin
      answer_toggle_seen <= 1'b0;
      answer_ready       <= 1'b0;
    end else begin
      answer_toggle_seen <= answer_toggle_ctrl;
      answer_ready       <= answer_toggle_ctrl ^ answer_toggle_seen;
    end
  end

  // Responses; a transaction cut by a core reset ends with SLVERR
  // Only the valid flops sample answer_ready. Response code and data follow
  // the held answer while the slave waits, so the edge that sets a valid flop
  // finds them complete, or set to SLVERR and zero once the core is down.
  always_ff @(posedge clk_ctrl or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp  <= RESP_OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp  <= RESP_OKAY;
      s_axi_rdata  <= '0;
    end else begin
      if (s_axi_bvalid & s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
      if (s_axi_rvalid & s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end

      if (waiting) begin
        if (response_write) begin
          s_axi_bvalid <= answer_ready | ~core_up_ctrl;
          s_axi_bresp  <= (core_up_ctrl & ~answer_error) ? RESP_OKAY : RESP_SLVERR;
        end else begin
          s_axi_rvalid <= answer_ready | ~core_up_ctrl;
          s_axi_rresp  <= (core_up_ctrl & ~answer_error) ? RESP_OKAY : RESP_SLVERR;
          s_axi_rdata  <= core_up_ctrl ? answer_rdata : '0;
        end
      end
    end
  end

  always_ff @(posedge clk_ctrl or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_core & core_up_ctrl;
    end
  end

  // ==========================================================================
  // core side
  // ==========================================================================

  logic                        request_toggle_seen;
  logic                        answer_toggle_core;
  logic                        pending;
  logic                        active;
  logic                        start_access;
  logic [3:0]                  window;
  logic [6:0]                  wait_count;
  logic                        own_access;
  logic                        own_ready;
  logic [31:0]                 own_rdata;
  logic                        own_error;
  logic                        unit_ready;
  logic [31:0]                 unit_rdata;
  logic                        unit_error;
  logic [31:0]                 scratch;
  logic [1:0]                  irq_status;
  logic [1:0]                  irq_enable;
  logic                        link_up_seen;
  logic                        finish;
  logic                        finish_zero;
  logic                        finish_error;
  logic                        collect;
  logic                        collect_zero;
  logic [31:0]                 collect_rdata;

  // The ctrl flops are read directly: ctrl_clk is core_clk divided by two and timed with it
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request_toggle_seen <= 1'b0;
      answer_toggle_core  <= 1'b0;
      pending             <= 1'b0;
      active              <= 1'b0;
      window              <= '0;
      wait_count          <= '0;
      reg_sel             <= '0;
      reg_write           <= 1'b0;
      collect             <= 1'b0;
      collect_zero        <= 1'b0;
    end else begin
      reg_sel <= '0;

      if (request_toggle != request_toggle_seen) begin
        request_toggle_seen <= request_toggle;
        pending             <= 1'b1;
      end

      if (start_access) begin
        pending    <= 1'b0;
        active     <= 1'b1;
        window     <= request_addr[15:12];
        wait_count <= '0;
        reg_write  <= busy_write;
        if (request_addr[15:12] != 4'd0 && request_addr[15:12] <= 4'd9 && request_strobe_full) begin
          reg_sel[request_addr[15:12]] <= 1'b1;
        end
      end

      if (active) begin
        wait_count <= wait_count + 7'd1;
      end

      // Read data is taken one cycle after the answer, see the checks below
      collect <= finish;
      if (finish) begin
        collect_zero <= finish_zero;
      end
      if (collect) begin
        active             <= 1'b0;
        answer_toggle_core <= ~answer_toggle_core;
      end
    end
  end

  // Answer held through a core reset
  // The answer belongs to the slave and is cleared by the ctrl reset alone.
  // The slave may take an answer at the edge at which a core reset falls, and
  // it must then still find the answer's code and data.
  always_ff @(posedge clk_core or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) begin
      answer_error <= 1'b0;
      answer_rdata <= '0;
    end else begin
      if (finish) begin
        answer_error <= finish_error;
      end
      if (collect) begin
        answer_rdata <= collect_rdata;
      end
    end
  end

  assign answer_toggle_ctrl = answer_toggle_core;
  assign start_access       = pending & ~active;

  // Address and data come straight from the ctrl flops, which hold them until the answer
  assign reg_addr  = {request_addr[11:2], 2'b00};
  assign reg_wdata = request_wdata;

  // Own registers
  assign own_access = active & (wait_count == 7'd1) & (window == 4'd0);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      scratch      <= '0;
      irq_status   <= '0;
      irq_enable   <= '0;
      link_up_seen <= 1'b0;
    end else begin
      link_up_seen <= link_up;
      if (link_up != link_up_seen) begin
        irq_status[0] <= 1'b1;
      end
      if (frame_lost) begin
        irq_status[1] <= 1'b1;
      end

      if (own_access & reg_write & request_strobe_full) begin
        case (reg_addr)
          12'h004: scratch    <= reg_wdata;
          // An event in the cycle of the clear keeps its bit
          12'h008: irq_status <= (irq_status & ~reg_wdata[1:0]) | {frame_lost, link_up != link_up_seen};
          12'h00C: irq_enable <= reg_wdata[1:0];
          default: ;
        endcase
      end
    end
  end

  always_comb begin
    own_ready = own_access;
    own_error = 1'b0;
    own_rdata = '0;
    case (reg_addr)
      12'h000: own_rdata = ID_VALUE;
      12'h004: own_rdata = scratch;
      12'h008: own_rdata = {30'd0, irq_status};
      12'h00C: own_rdata = {30'd0, irq_enable};
      default: own_error = 1'b1;
    endcase
    if (reg_write && reg_addr == 12'h000) begin
      own_error = 1'b1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      irq_core <= 1'b0;
    end else begin
      irq_core <= |(irq_status & irq_enable);
    end
  end

  // Answer from the selected window
  always_comb begin
    unit_ready = 1'b0;
    unit_rdata = '0;
    unit_error = 1'b0;
    if (window >= 4'd1 && window <= 4'd9) begin
      unit_ready = reg_ready[window];
      unit_rdata = reg_rdata[window];
      unit_error = reg_error[window];
    end
  end

  always_comb begin
    finish       = 1'b0;
    finish_zero  = 1'b0;
    finish_error = 1'b0;
    if (active && !collect) begin
      if (window == 4'd0) begin
        finish       = own_ready;
        finish_error = own_error | ~request_strobe_full;
      end else if (window > 4'd9 || !request_strobe_full) begin
        finish       = (wait_count == 7'd1);
        finish_zero  = 1'b1;
        finish_error = 1'b1;
      end else if (unit_ready && wait_count != 7'd0) begin
        finish       = 1'b1;
        finish_error = unit_error;
      end else if (wait_count == 7'(TIMEOUT_CYCLES)) begin
        finish       = 1'b1;
        finish_zero  = 1'b1;
        finish_error = 1'b1;
      end
    end
  end

  assign collect_rdata = collect_zero     ? 32'd0
                       : (window == 4'd0) ? own_rdata
                       : unit_rdata;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The answer is taken two cycles after the unit registered its read offset, and the
  // constraints time that path over two cycles. No unit is selected while the data is
  // collected, and no new request is accepted while one is served.
  // Configuration registers are written only in a selected write cycle, and a unit is
  // selected only in the first cycle of an access, so the configuration read paths
  // into answer_rdata are timed over two cycles as well.
  // The request flops change only while no request is outstanding, last at the edge
  // that moves request_toggle, and the core side serves a request only while it is
  // outstanding. While a new toggle is not yet seen, no access is pending, active or
  // starting, so the core side first uses a new address or write data two core cycles
  // after it was loaded, and the units one cycle later.
  always @(posedge clk_core) begin
    if (rst_core_n) begin
      if (collect) begin
        assert (active && reg_sel == '0);
      end
      if (reg_sel != '0) begin
        assert (active && wait_count == 7'd0);
      end
      if (pending || active) begin
        assert (outstanding);
      end
      if (active) begin
        assert (request_toggle == request_toggle_seen);
      end
      if (request_toggle != request_toggle_seen) begin
        assert (!pending && !active && !start_access && reg_sel == '0);
      end
    end
  end

  always @(posedge clk_ctrl) begin
    if (core_down_ctrl_n && (accept_write || accept_read)) begin
      assert (!outstanding);
    end
  end

endmodule
