// ============================================================================
// spey_rmii_phy.sv  RMII PHY model with frame checks
// ============================================================================

`timescale 1ns/1ps

module spey_rmii_phy
  import spey_ref_model::*;
#(
  parameter int PORT = 0
) (
  input  logic       rmii_clk,
  output logic [1:0] rxd,
  output logic       crs_dv,
  output logic       rx_er,
  input  logic [1:0] txd,
  input  logic       tx_en
);

  // ==========================================================================
  // Frames to the gateway
  // ==========================================================================

  int      frames_sent = 0;
  longint  idle_cycles = 100;

  // Over this many last bytes crs_dv is low on the first dibit of each nibble and high on the
  // second, as a PHY drains its FIFO after carrier loss (RMII Specification (rev. 1.2), CRS_DV)
  int      crs_dv_toggle_bytes = 0;

  initial begin
    rxd = 2'b00;
    crs_dv = 0;
    rx_er = 0;
    phy_busy[PORT] = 0;
    phy_current[PORT] = null;
  end

  // Inputs change 5 ns after the edge, inside the port's 2 to 10 ns budget
  task automatic drive(bit [1:0] dibit, bit valid, bit error);
    @(posedge rmii_clk);
    #5;
    rxd = dibit;
    crs_dv = valid;
    rx_er = error;
  endtask

  initial begin
    forever begin
      @(posedge rmii_clk);
      if (phy_queue[PORT].size() != 0 && idle_cycles >= 48 && $time >= phy_queue[PORT][0].not_before) begin
        SendItem item;
        item = phy_queue[PORT].pop_front();
        phy_current[PORT] = item;
        phy_busy[PORT] = 1;
        #5;
        // preamble and SFD, then the frame with FCS
        for (int n = 0; n < 8 + item.data.size(); n++) begin
          byte unsigned value;
          value = (n < 7) ? 8'h55 : (n == 7) ? 8'hD5 : item.data[n - 8];
          if (item.truncate_at >= 0 && n - 8 >= item.truncate_at)
            break;
          for (int d = 0; d < 4; d++) begin
            if (n > 0 || d > 0) begin
              @(posedge rmii_clk);
              #5;
            end
            if (n == 7 && d == 0)
              item.sfd_time = $time + 15;
            rxd = value[2*d +: 2];
            crs_dv = !(n - 8 >= item.data.size() - crs_dv_toggle_bytes && d % 2 == 0);
            rx_er = (item.error_at >= 0 && n - 8 == item.error_at);
          end
        end
        @(posedge rmii_clk);
        #5;
        crs_dv = 0;
        rxd = 2'b00;
        rx_er = 0;
        item.done = 1;
        frames_sent++;
        phy_busy[PORT] = 0;
        phy_current[PORT] = null;
        idle_cycles = 0;
      end else if (!phy_busy[PORT])
        idle_cycles++;
    end
  end

  // ==========================================================================
  // Frames from the gateway
  // ==========================================================================

  bit          running = 0;
  bit          receiving = 0;
  bit [1:0]    dibits[$];
  time         frame_start;
  time         last_end = 0;
  bit          seen_any = 0;
  int          gap_cycles = 0;
  int          gap_shortest = -1;
  int          frames_received = 0;
  int          bad_frames = 0;
  bit          allow_bad = 0;
  bit          allow_cut = 0;

  EthernetFrame cut_frames[$];

  // The gap is counted in rmii_clk cycles, 96 bit times being 48 dibits, so that it holds
  // at every clock period that a run sets
  always @(negedge rmii_clk) begin
    if (!running) begin
    end else if (tx_en) begin
      if (!receiving) begin
        receiving = 1;
        frame_start = $time;
        dibits.delete();
        if (seen_any && !allow_bad) begin
          if (gap_shortest < 0 || gap_cycles < gap_shortest)
            gap_shortest = gap_cycles;
          if (gap_cycles < 48)
            bench_error($sformatf("rmii %0d: interframe gap of %0d rmii_clk cycles (%0t) below 12 bytes",
                                  PORT, gap_cycles, frame_start - last_end));
        end
      end
      dibits.push_back(txd);
    end else if (receiving) begin
      receiving = 0;
      last_end = $time;
      seen_any = 1;
      gap_cycles = 1;
      finish_frame();
    end else begin
      gap_cycles++;
    end
  end

  function automatic void finish_frame();
    bytes_t raw;
    EthernetFrame frame;
    string problem = "";
    bit framed;
    if (dibits.size() % 4 != 0)
      problem = $sformatf("%0d dibits, not whole bytes", dibits.size());
    for (int i = 0; i + 3 < dibits.size(); i += 4)
      raw.push_back({dibits[i+3], dibits[i+2], dibits[i+1], dibits[i]});
    if (problem == "" && raw.size() < 8)
      problem = "shorter than its preamble";
    if (problem == "") begin
      for (int i = 0; i < 7; i++)
        if (raw[i] != 8'h55)
          problem = $sformatf("preamble byte %0d is %h", i, raw[i]);
      if (raw[7] != 8'hD5)
        problem = $sformatf("SFD is %h", raw[7]);
    end
    framed = (problem == "");
    frame = new;
    frame.port = PORT;
    frame.start_time = frame_start;
    frame.end_time = $time;
    for (int i = 8; i < raw.size(); i++)
      frame.data.push_back(raw[i]);
    if (problem == "" && (frame.data.size() < 64 || frame.data.size() > 1528))
      problem = $sformatf("length %0d", frame.data.size());
    if (problem == "" && !fcs_good(frame.data))
      problem = "bad FCS";
    if (problem != "") begin
      bad_frames++;
      if (allow_bad) begin
        bench_note($sformatf("rmii %0d: frame dropped across a reset (%s)", PORT, problem));
      end else if (allow_cut && framed) begin
        bench_note($sformatf("rmii %0d: frame cut short (%s)", PORT, problem));
        cut_frames.push_back(frame);
      end else begin
        bench_error($sformatf("rmii %0d: frame from %0t: %s", PORT, frame_start, problem));
      end
      return;
    end
    frames_received++;
    ethernet_received[PORT].push_back(frame);
  endfunction

endmodule
