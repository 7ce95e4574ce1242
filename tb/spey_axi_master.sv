// ============================================================================
// spey_axi_master.sv  AXI4-Lite master with response checks
// ============================================================================

`timescale 1ns/1ps

module spey_axi_master
  import spey_ref_model::*;
(
  input  logic        clk,
  input  logic        ctrl_rst_n,
  input  logic        core_rst_n,
  output logic [15:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [15:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  realtime period = 16.666;
  int      timeout_cycles = 4000;
  bit      abort = 0;
  bit      write_open = 0;
  bit      read_open = 0;
  int      writes = 0;
  int      reads = 0;

  initial begin
    awaddr = 0;
    awvalid = 0;
    wdata = 0;
    wstrb = 0;
    wvalid = 0;
    bready = 0;
    araddr = 0;
    arvalid = 0;
    rready = 0;
  end

  // Inputs change 1 ns after the edge and outputs are sampled 1 ns before
  // the next one, so the core edge in mid-cycle never races the bench.
  task automatic next_edge();
    @(posedge clk);
    #1;
  endtask

  task automatic before_edge();
    #(period - 2.0);
  endtask

  // ==========================================================================
  // Bus driver
  // ==========================================================================

  initial begin
    forever begin
      bit is_write;
      bit [15:0] address;
      bit [31:0] data;
      bit [3:0] strobe;
      wait (axi_request_write.size() != 0);
      is_write = axi_request_write.pop_front();
      address = axi_request_address.pop_front();
      data = axi_request_data.pop_front();
      strobe = axi_request_strobe.pop_front();
      if (is_write)
        drive_write(address, data, strobe, axi_result_response);
      else
        drive_read(address, axi_result_data, axi_result_response);
      axi_completed++;
      #0;
    end
  end

  task automatic drive_write(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobe,
                            output bit [1:0] response);
    bit address_done = 0;
    bit data_done = 0;
    bit address_hit;
    bit data_hit;
    int count = 0;
    next_edge();
    awaddr = address;
    awvalid = 1;
    wdata = data;
    wstrb = strobe;
    wvalid = 1;
    bready = 1;
    write_open = 1;
    while (!(address_done && data_done)) begin
      before_edge();
      address_hit = awvalid && awready;
      data_hit = wvalid && wready;
      next_edge();
      if (address_hit) begin
        address_done = 1;
        awvalid = 0;
      end
      if (data_hit) begin
        data_done = 1;
        wvalid = 0;
      end
      count++;
      if (abort || count > timeout_cycles) begin
        if (!abort)
          bench_error($sformatf("axi: write %h not accepted", address));
        awvalid = 0;
        wvalid = 0;
        bready = 0;
        write_open = 0;
        response = 2'b11;
        return;
      end
    end
    count = 0;
    forever begin
      before_edge();
      if (bvalid) begin
        response = bresp;
        next_edge();
        break;
      end
      next_edge();
      count++;
      if (abort || count > timeout_cycles) begin
        if (!abort)
          bench_error($sformatf("axi: no write response for %h", address));
        response = 2'b11;
        break;
      end
    end
    bready = 0;
    write_open = 0;
    writes++;
  endtask

  task automatic drive_read(input bit [15:0] address, output bit [31:0] data, output bit [1:0] response);
    int count = 0;
    bit hit;
    next_edge();
    araddr = address;
    arvalid = 1;
    rready = 1;
    read_open = 1;
    forever begin
      before_edge();
      hit = arready;
      next_edge();
      if (hit)
        break;
      count++;
      if (abort || count > timeout_cycles) begin
        if (!abort)
          bench_error($sformatf("axi: read %h not accepted", address));
        arvalid = 0;
        rready = 0;
        read_open = 0;
        response = 2'b11;
        data = 0;
        return;
      end
    end
    arvalid = 0;
    count = 0;
    forever begin
      before_edge();
      if (rvalid) begin
        response = rresp;
        data = rdata;
        next_edge();
        break;
      end
      next_edge();
      count++;
      if (abort || count > timeout_cycles) begin
        if (!abort)
          bench_error($sformatf("axi: no read response for %h", address));
        response = 2'b11;
        data = 0;
        break;
      end
    end
    rready = 0;
    read_open = 0;
    reads++;
  endtask

  // ==========================================================================
  // Bus monitor
  // ==========================================================================

  bit monitor_enable = 0;
  bit ready_reported = 0;

  // One report per reset episode
  always @(posedge clk) begin
    #(period - 1.5);
    if (ctrl_rst_n && core_rst_n)
      ready_reported = 0;
    if (monitor_enable) begin
      if ((!ctrl_rst_n || !core_rst_n) && (awready || wready || arready) && !ready_reported) begin
        ready_reported = 1;
        bench_error($sformatf("axi: ready high while %s is in reset (awready %0d wready %0d arready %0d)",
                              ctrl_rst_n ? "core" : "ctrl", awready, wready, arready));
      end
      if (bvalid && !write_open)
        bench_error("axi: write response with no write outstanding");
      if (rvalid && !read_open)
        bench_error("axi: read response with no read outstanding");
    end
  end

  // ==========================================================================
  // Write and read offered together
  // ==========================================================================

  // Offers a write address and a read in one cycle, with the write data
  // data_delay cycles later, and records the cycle of every handshake.
  int pair_write_accepted;
  int pair_read_accepted;
  int pair_write_answered;
  int pair_read_answered;

  task automatic drive_pair(input bit [15:0] write_address, input bit [31:0] data, input bit [15:0] read_address,
                            input int data_delay, output bit [1:0] write_response, output bit [1:0] read_response,
                            output bit [31:0] read_data);
    int cycle = 0;
    bit address_hit;
    bit data_hit;
    bit read_hit;
    bit write_done;
    bit read_done;
    pair_write_accepted = -1;
    pair_read_accepted = -1;
    pair_write_answered = -1;
    pair_read_answered = -1;
    write_response = 2'b11;
    read_response = 2'b11;
    read_data = 0;
    next_edge();
    awaddr = write_address;
    awvalid = 1;
    wdata = data;
    wstrb = 4'hF;
    wvalid = (data_delay == 0);
    bready = 1;
    araddr = read_address;
    arvalid = 1;
    rready = 1;
    write_open = 1;
    read_open = 1;
    while (pair_write_answered < 0 || pair_read_answered < 0) begin
      before_edge();
      address_hit = awvalid && awready;
      data_hit = wvalid && wready;
      read_hit = arvalid && arready;
      write_done = bready && bvalid;
      read_done = rready && rvalid;
      if (write_done)
        write_response = bresp;
      if (read_done) begin
        read_response = rresp;
        read_data = rdata;
      end
      next_edge();
      if (address_hit && data_hit) begin
        awvalid = 0;
        wvalid = 0;
        pair_write_accepted = cycle;
      end else if (address_hit || data_hit) begin
        bench_error("axi: write address and data accepted in different cycles");
      end
      if (read_hit) begin
        arvalid = 0;
        pair_read_accepted = cycle;
      end
      if (write_done) begin
        bready = 0;
        write_open = 0;
        pair_write_answered = cycle;
      end
      if (read_done) begin
        rready = 0;
        read_open = 0;
        pair_read_answered = cycle;
      end
      cycle++;
      if (cycle == data_delay && pair_write_accepted < 0)
        wvalid = 1;
      if (cycle > timeout_cycles) begin
        bench_error($sformatf("axi: write %h and read %h offered together not both answered", write_address,
                              read_address));
        awvalid = 0;
        wvalid = 0;
        arvalid = 0;
        bready = 0;
        rready = 0;
        write_open = 0;
        read_open = 0;
        return;
      end
    end
    writes++;
    reads++;
  endtask

endmodule
