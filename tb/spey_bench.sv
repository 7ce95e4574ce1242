// ============================================================================
// spey_bench.sv  Bench scoreboard, configuration and traffic helpers
// ============================================================================

`timescale 1ns/1ps

package spey_bench;
  import spey_ref_model::*;

  localparam bit [15:0] REG_ID             = 16'h0000;
  localparam bit [15:0] REG_SCRATCH        = 16'h0004;
  localparam bit [15:0] REG_IRQ_STATUS     = 16'h0008;
  localparam bit [15:0] REG_IRQ_ENABLE     = 16'h000C;
  localparam bit [15:0] LANE_STATUS        = 16'h1000;
  localparam bit [15:0] LANE_RX_FRAMES     = 16'h1004;
  localparam bit [15:0] LANE_RX_ERRORS     = 16'h1008;
  localparam bit [15:0] LANE_TX_REPLAYS    = 16'h100C;
  localparam bit [15:0] CONV_E2L_DISCARDED = 16'h2000;
  localparam bit [15:0] CONV_E2L_LOST      = 16'h2004;
  localparam bit [15:0] CONV_L2E_PACKETS   = 16'h2008;
  localparam bit [15:0] TSX_TSN_HI         = 16'h3000;
  localparam bit [15:0] TSX_TSN_LO         = 16'h3004;
  localparam bit [15:0] TSX_L2T_REF_IN     = 16'h3020;
  localparam bit [15:0] TSX_L2T_REF_OUT    = 16'h3028;
  localparam bit [15:0] TSX_L2T_RATIO      = 16'h3030;
  localparam bit [15:0] TSX_T2L_REF_IN     = 16'h3040;
  localparam bit [15:0] TSX_T2L_REF_OUT    = 16'h3048;
  localparam bit [15:0] TSX_T2L_RATIO      = 16'h3050;
  localparam bit [15:0] FRER_CONTROL       = 16'h4000;
  localparam bit [15:0] FRER_TABLE_CMD     = 16'h4004;
  localparam bit [15:0] FRER_TABLE_HI      = 16'h4008;
  localparam bit [15:0] FRER_TABLE_LO      = 16'h400C;
  localparam bit [15:0] FRER_TABLE_STATUS  = 16'h4010;
  localparam bit [15:0] FRER_PASSED        = 16'h4020;
  localparam bit [15:0] FRER_DISCARDED     = 16'h4024;
  localparam bit [15:0] FRER_OUT_OF_WINDOW = 16'h4028;
  localparam bit [15:0] FRER_NO_STREAM     = 16'h402C;
  localparam bit [15:0] FRER_CAM           = 16'h4400;
  localparam bit [15:0] EGRESS_A           = 16'h5000;
  localparam bit [15:0] EGRESS_B           = 16'h6000;
  localparam bit [15:0] RMII_A             = 16'h7000;
  localparam bit [15:0] RMII_B             = 16'h8000;
  localparam bit [15:0] TXQ_LOST           = 16'h9000;
  localparam bit [15:0] TXQ_STANDBY        = 16'h9004;

  localparam bit [1:0]  OKAY               = 2'b00;
  localparam bit [1:0]  SLVERR             = 2'b10;

  localparam realtime   STEP_NS            = real'(32'h0855_5555) / 16777216.0;

  class E2lExpect;
    int        ident;
    int        stream;
    bit [15:0] sequence_number;
    bytes_t    payload;
    bit        must;
    bit        optional;
    bit        delivered;
    SendItem   copies[$];
  endclass

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================

  LanePacket l2e_queue [2][8][$];
  bit        l2e_optional [2][8][$];
  bit [15:0] l2e_sequence [2][8];
  int        l2e_sent = 0;
  int        l2e_matched [2];
  int        l2e_skipped [2];
  int        gate_checks = 0;
  int        order_log [2][$];
  int        vc_frames [2][8];
  int        next_ident = 1;
  longint    gate_tolerance = 300;
  E2lExpect e2l_expect[int];
  int       e2l_delivered = 0;
  int       e2l_error_ends = 0;
  int       e2l_must = 0;
  // SFD timestamp window around the PHY's first SFD dibit. The MAC may stamp
  // the start or the end of the SFD byte (80 ns), the crossing into core adds
  // up to two RMII and three core cycles (65 ns), and the TSN estimate is good
  // to two core cycles (17 ns), so -150 to +300 ns holds with margin.
  longint   sfd_early = 150;
  longint   sfd_late = 300;
  longint   sfd_offset_min = 64'sh7FFF_FFFF_FFFF_FFFF;
  longint   sfd_offset_max = -64'sh7FFF_FFFF_FFFF_FFFF;
  int        stream_count = 8;


  // ==========================================================================
  // Bench procedures
  // ==========================================================================

  // Class methods are compiled once, where module tasks would be copied
  // into every caller.
  class Bench;

    static task automatic write(input bit [15:0] address, input bit [31:0] data, output bit [1:0] response,
                                input bit [3:0] strobe = 4'hF);
      int ticket = axi_issued;
      axi_issued++;
      axi_request_write.push_back(1);
      axi_request_address.push_back(address);
      axi_request_data.push_back(data);
      axi_request_strobe.push_back(strobe);
      wait (axi_completed > ticket);
      response = axi_result_response;
    endtask

    static task automatic read(input bit [15:0] address, output bit [31:0] data, output bit [1:0] response);
      int ticket = axi_issued;
      axi_issued++;
      axi_request_write.push_back(0);
      axi_request_address.push_back(address);
      axi_request_data.push_back(32'h0);
      axi_request_strobe.push_back(4'h0);
      wait (axi_completed > ticket);
      data = axi_result_data;
      response = axi_result_response;
    endtask

    static task automatic write_ok(input bit [15:0] address, input bit [31:0] data);
      bit [1:0] response;
      write(address, data, response);
      if (response != OKAY)
        bench_error($sformatf("axi: write %h gave response %0d", address, response));
    endtask

    static task automatic read_ok(input bit [15:0] address, output bit [31:0] data);
      bit [1:0] response;
      read(address, data, response);
      if (response != OKAY)
        bench_error($sformatf("axi: read %h gave response %0d", address, response));
    endtask

    static task automatic read_expect(input bit [15:0] address, input bit [31:0] expected,
                                      input bit [31:0] mask = 32'hFFFF_FFFF);
      bit [31:0] data;
      read_ok(address, data);
      if ((data & mask) != (expected & mask))
        bench_error($sformatf("axi: read %h gave %h, expected %h", address, data & mask,
                              expected & mask));
    endtask

    static function automatic longint tsn_estimate(time t);
      realtime cycles = (real'(t - core_release)) / core_period - 2.0;
      return longint'(cycles * STEP_NS);
    endfunction

    static function automatic longint tsn_now();
      return tsn_estimate($time);
    endfunction

    static function automatic bytes_t make_payload(int ident, int length);
      bytes_t payload;
      for (int i = 0; i < length; i++)
        case (i)
          0: payload.push_back(ident[31:24]);
          1: payload.push_back(ident[23:16]);
          2: payload.push_back(ident[15:8]);
          3: payload.push_back(ident[7:0]);
          default: payload.push_back(8'((ident * 37 + i * 11) ^ (i >> 3)));
        endcase
      return payload;
    endfunction

    static function automatic LanePacket send_lane_packet(int vc, int length, longint timestamp = -1);
      LanePacket packet = new;
      packet.vc = vc;
      packet.ident = next_ident++;
      packet.header = {24'h0, 8'(packet.ident)};
      packet.timestamp = (timestamp < 0) ? 64'(tsn_now()) + 64'(packet.ident * 1000) : 64'(timestamp);
      packet.payload = make_payload(packet.ident, length);
      packet.error_end = 0;
      far_end_queue[packet.vc].push_back(packet);
      for (int p = 0; p < 2; p++) begin
        l2e_queue[p][vc].push_back(packet);
        l2e_optional[p][vc].push_back(1'b0);
      end
      l2e_sent++;
      return packet;
    endfunction

    static function automatic void l2e_all_optional();
      for (int p = 0; p < 2; p++)
        for (int v = 0; v < 8; v++)
          foreach (l2e_optional[p][v][i])
            l2e_optional[p][v][i] = 1;
    endfunction

    static function automatic void l2e_make_optional(LanePacket packet);
      for (int p = 0; p < 2; p++)
        foreach (l2e_queue[p][packet.vc][i])
          if (l2e_queue[p][packet.vc][i] == packet)
            l2e_optional[p][packet.vc][i] = 1;
    endfunction

    static function automatic void l2e_mark_uncertain();
      while (uncertain_packets.size() != 0) begin
        LanePacket packet = uncertain_packets.pop_front();
        for (int p = 0; p < 2; p++)
          foreach (l2e_queue[p][packet.vc][i])
            if (l2e_queue[p][packet.vc][i] == packet)
              l2e_optional[p][packet.vc][i] = 1;
      end
    endfunction

    static function automatic int first_difference(const ref bytes_t a, const ref bytes_t b);
      int n = (a.size() < b.size()) ? a.size() : b.size();
      for (int i = 0; i < n; i++)
        if (a[i] != b[i])
          return i;
      return (a.size() == b.size()) ? -1 : n;
    endfunction

    static function automatic void check_ethernet_frame(EthernetFrame frame);
      int p = frame.port;
      int v = -1;
      bit [47:0] da;
      bit [11:0] vid;
      bit [15:0] sequence_number;
      int skipped = 0;
      bit matched = 0;
      if (frame.data.size() < 34) begin
        bench_error($sformatf("rmii %0d: frame of %0d bytes", p, frame.data.size()));
        return;
      end
      for (int i = 0; i < 6; i++)
        da[47 - 8*i -: 8] = frame.data[i];
      vid = {frame.data[14][3:0], frame.data[15]};
      sequence_number = {frame.data[20], frame.data[21]};
      for (int c = 0; c < 8; c++)
        if (vc_da[c] == da && vc_vid[c] == vid)
          v = c;
      if (v < 0) begin
        bench_error($sformatf("rmii %0d: frame to %h vid %0d matches no VC", p, da, vid));
        return;
      end
      vc_frames[p][v]++;
      while (l2e_queue[p][v].size() != 0) begin
        LanePacket head = l2e_queue[p][v][0];
        bytes_t expected = ethernet_from_lane(head, sequence_number, p);
        int difference = first_difference(expected, frame.data);
        if (difference < 0) begin
          matched = 1;
          void'(l2e_queue[p][v].pop_front());
          void'(l2e_optional[p][v].pop_front());
          break;
        end
        if (l2e_optional[p][v][0]) begin
          skipped++;
          void'(l2e_queue[p][v].pop_front());
          void'(l2e_optional[p][v].pop_front());
          continue;
        end
        bench_error($sformatf("rmii %0d VC %0d: frame differs from packet %0d at byte %0d (%0d bytes, expected %0d): seen %h expected %h",
                              p, v, head.ident, difference, frame.data.size(), expected.size(),
                              (difference < frame.data.size()) ? frame.data[difference] : 8'h00,
                              (difference < expected.size()) ? expected[difference] : 8'h00));
        void'(l2e_queue[p][v].pop_front());
        void'(l2e_optional[p][v].pop_front());
        break;
      end
      if (!matched && l2e_queue[p][v].size() == 0 && skipped == 0) begin
        bench_error($sformatf("rmii %0d VC %0d: unexpected frame, sequence %0d", p, v, sequence_number));
        return;
      end
      if (!matched)
        return;
      l2e_matched[p]++;
      l2e_skipped[p] += skipped;
      order_log[p].push_back(v);
      if (int'(16'(sequence_number - l2e_sequence[p][v])) > skipped)
        bench_error($sformatf("rmii %0d VC %0d: R-TAG sequence %0d, expected %0d", p, v,
                              sequence_number, l2e_sequence[p][v]));
      l2e_sequence[p][v] = sequence_number + 1;
      check_gate(frame, v);
    endfunction

    static function automatic void check_gate(EthernetFrame frame, int v);
      int c = frame.data[14][7:5];
      longint t0 = tsn_estimate(frame.start_time) + gate_tolerance;
      longint t1 = tsn_estimate(frame.end_time) - gate_tolerance;
      if (gate_schedule[frame.port].epochs.size() == 0)
        return;
      gate_checks++;
      if (!gate_schedule[frame.port].open_throughout(c, t0, t1))
        bench_error($sformatf("rmii %0d: class %0d frame on the wire from TSN %0d to %0d overlaps a closed gate",
                              frame.port, c, t0 - gate_tolerance, t1 + gate_tolerance));
    endfunction

    static function automatic int l2e_outstanding();
      int n = 0;
      for (int p = 0; p < 2; p++)
        for (int v = 0; v < 8; v++)
          foreach (l2e_optional[p][v][i])
            if (!l2e_optional[p][v][i])
              n++;
      return n;
    endfunction

    static function automatic void check_lane_packet(LanePacket packet);
      int ident;
      E2lExpect e;
      bit [63:0] low;
      bit [63:0] high;
      if (packet.error_end) begin
        e2l_error_ends++;
        return;
      end
      if (packet.payload.size() < 4) begin
        bench_error($sformatf("lane: packet on VC %0d with %0d payload bytes", packet.vc,
                              packet.payload.size()));
        return;
      end
      ident = {packet.payload[0], packet.payload[1], packet.payload[2], packet.payload[3]};
      if (!e2l_expect.exists(ident)) begin
        bench_error($sformatf("lane: packet on VC %0d with unknown payload %h", packet.vc, ident));
        return;
      end
      e = e2l_expect[ident];
      if (e.delivered) begin
        bench_error($sformatf("lane: frame %0d of stream %0d delivered twice", ident, e.stream));
        return;
      end
      e.delivered = 1;
      e2l_delivered++;
      if (!e.must && !e.optional)
        bench_error($sformatf("lane: frame %0d of stream %0d should have been discarded", ident, e.stream));
      if (packet.vc != stream_vc[e.stream])
        bench_error($sformatf("lane: frame %0d on VC %0d, expected %0d", ident, packet.vc, stream_vc[e.stream]));
      if (packet.header != {24'h0, 8'(e.stream)})
        bench_error($sformatf("lane: frame %0d header %h, expected handle %0d", ident, packet.header, e.stream));
      if (first_difference(packet.payload, e.payload) >= 0)
        bench_error($sformatf("lane: frame %0d payload differs at byte %0d (%0d bytes, expected %0d)", ident,
                              first_difference(packet.payload, e.payload), packet.payload.size(),
                              e.payload.size()));

      // SFD timestamp against the PHY's own send time
      low = 64'hFFFF_FFFF_FFFF_FFFF;
      high = 0;
      foreach (e.copies[i])
        if (e.copies[i].sfd_time != 0) begin
          bit [63:0] a = tsn_to_lane(64'(tsn_estimate(e.copies[i].sfd_time) - sfd_early));
          bit [63:0] b = tsn_to_lane(64'(tsn_estimate(e.copies[i].sfd_time) + sfd_late));
          if (a < low)
            low = a;
          if (b > high)
            high = b;
        end
      if (e.copies.size() != 0 && e.copies[0].sfd_time != 0) begin
        longint offset = longint'(packet.timestamp - tsn_to_lane(64'(tsn_estimate(e.copies[0].sfd_time))));
        if (offset < sfd_offset_min)
          sfd_offset_min = offset;
        if (offset > sfd_offset_max)
          sfd_offset_max = offset;
      end
      if (packet.timestamp < low || packet.timestamp > high)
        bench_error($sformatf("lane: frame %0d timestamp %0d outside %0d to %0d", ident, packet.timestamp,
                              low, high));
    endfunction

    static function automatic E2lExpect new_stream_frame(int stream, bit [15:0] sequence_number, int length,
                                                  output bytes_t frame);
      E2lExpect e = new;
      e.ident = next_ident++;
      e.stream = stream;
      e.sequence_number = sequence_number;
      frame = ethernet_frame(stream_da[stream], stream_vid[stream], 3'd0, sequence_number,
                             make_payload(e.ident, length));
      e.payload = lane_payload_of(frame);
      e.must = 0;
      e.optional = 0;
      e.delivered = 0;
      e2l_expect[e.ident] = e;
      return e;
    endfunction

    static function automatic void send_stream(int stream, bit [15:0] sequence_number, int length, bit on_a = 1,
                               bit on_b = 1, bit bad_a = 0, bit bad_b = 0, time offset_b = 0,
                               int corrupt_a = -1, int error_a = -1, bit optional = 0);
      bytes_t frame;
      E2lExpect e = new_stream_frame(stream, sequence_number, length, frame);
      bit good = (on_a && !bad_a && corrupt_a < 0 && error_a < 0) || (on_b && !bad_b);
      if (on_a)
        e.copies.push_back(queue_frame(0, frame, bad_a, error_a, 0, corrupt_a));
      if (on_b)
        e.copies.push_back(queue_frame(1, frame, bad_b, -1, offset_b ? $time + offset_b : 0));
      if (good && stream_enable[stream] && frer_accept(stream, sequence_number) == FRER_PASS) begin
        e.must = 1;
        e2l_must++;
      end
      e.optional = optional;
    endfunction

    static function automatic void e2l_all_optional();
      foreach (e2l_expect[i])
        if (!e2l_expect[i].delivered)
          e2l_expect[i].optional = 1;
    endfunction

    static function automatic int e2l_outstanding();
      int n = 0;
      foreach (e2l_expect[i])
        if (e2l_expect[i].must && !e2l_expect[i].optional && !e2l_expect[i].delivered)
          n++;
      return n;
    endfunction

    static function automatic void drain_received();
      while (lane_received.size() != 0)
        check_lane_packet(lane_received.pop_front());
      for (int p = 0; p < 2; p++)
        while (ethernet_received[p].size() != 0)
          check_ethernet_frame(ethernet_received[p].pop_front());
    endfunction

    static task automatic wait_delivered(time limit, string phase);
      time start = $time;
      while ($time - start < limit) begin
        #1000;
        drain_received();
        if (l2e_outstanding() == 0 && e2l_outstanding() == 0 && phy_idle(0) && phy_idle(1) &&
            far_end_queued() == 0)
          break;
      end
      #20000;
      drain_received();
      if (l2e_outstanding() != 0 || e2l_outstanding() != 0) begin
        bench_error($sformatf("%s: %0d lane packets and %0d Ethernet frames not delivered after %0t",
                              phase, l2e_outstanding(), e2l_outstanding(), limit));
        report_outstanding();
      end else
        $display("[%0t] %s: delivered", $time, phase);
    endtask

    static function automatic void report_outstanding();
      int shown = 0;
      for (int p = 0; p < 2; p++)
        for (int v = 0; v < 8; v++)
          foreach (l2e_queue[p][v][i])
            if (!l2e_optional[p][v][i] && shown < 6) begin
              shown++;
              $display("  missing on rmii %0d: VC %0d packet %0d (%0d bytes)", p, v, l2e_queue[p][v][i].ident,
                       l2e_queue[p][v][i].payload.size());
            end
      foreach (e2l_expect[i])
        if (e2l_expect[i].must && !e2l_expect[i].optional && !e2l_expect[i].delivered && shown < 12) begin
          shown++;
          $display("  missing on lane: frame %0d of stream %0d", i, e2l_expect[i].stream);
        end
    endfunction

    static function automatic void clear_expectations();
      for (int p = 0; p < 2; p++)
        for (int v = 0; v < 8; v++) begin
          l2e_queue[p][v].delete();
          l2e_optional[p][v].delete();
        end
      e2l_expect.delete();
    endfunction

    static task automatic write_source_addresses();
      for (int p = 0; p < 2; p++) begin
        port_sa[p] = 48'h0200_5EAA_0000 | 48'(p);
        write_ok(16'h2010 + 16'(8 * p), {16'h0, port_sa[p][47:32]});
        write_ok(16'h2014 + 16'(8 * p), port_sa[p][31:0]);
      end
    endtask

    static task automatic write_vc(int v);
      bit [15:0] base = 16'h2100 + 16'(v * 32);
      write_ok(base + 16'h00, {16'h0, vc_da[v][47:32]});
      write_ok(base + 16'h04, vc_da[v][31:0]);
      write_ok(base + 16'h10, {vc_ethertype[v], 1'b0, vc_pcp[v], vc_vid[v]});
    endtask

    static task automatic table_command(bit write, int table_index, int index);
      bit [31:0] status;
      int count = 0;
      write_ok(FRER_TABLE_CMD, {1'b1, write, 20'h0, 2'(table_index), 2'b00, 6'(index)});
      do begin
        read_ok(FRER_TABLE_STATUS, status);
        count++;
        if (count > 100) begin
          bench_error("frer: table access stays busy");
          break;
        end
      end while (status[0]);
    endtask

    static task automatic write_stream(int i, bit [47:0] da, bit [11:0] vid, int vc, bit enable = 1);
      stream_da[i] = da;
      stream_vid[i] = vid;
      stream_vc[i] = 3'(vc);
      stream_enable[i] = enable;
      frer_reset(i);
      write_ok(FRER_TABLE_HI, 32'h0);
      write_ok(FRER_TABLE_LO, 32'h0);
      table_command(1, 1, i);
      write_ok(FRER_TABLE_HI, {enable, 3'(vc), 16'h0, vid});
      write_ok(FRER_TABLE_LO, 32'h0);
      table_command(1, 0, i);
      write_ok(FRER_CAM + 16'(8 * i) + 16'h4, da[31:0]);
      write_ok(FRER_CAM + 16'(8 * i), {1'b1, 15'h0, da[47:32]});
    endtask

    static task automatic configure();
      reset_configuration();
      write_source_addresses();
      for (int v = 0; v < 8; v++) begin
        vc_da[v] = 48'h0200_5E00_0100 | 48'(v);
        vc_ethertype[v] = 16'h88B5;
        vc_pcp[v] = 3'(v);
        vc_vid[v] = 12'(100 + v);
        write_vc(v);
      end
      for (int i = 0; i < stream_count; i++)
        write_stream(i, 48'h011B_1900_0000 | 48'(i), 12'(300 + i), i % 8);
      for (int p = 0; p < 2; p++)
        for (int v = 0; v < 8; v++)
          l2e_sequence[p][v] = 0;
    endtask

    static task automatic write_time(bit [15:0] address, bit [63:0] value);
      write_ok(address, value[63:32]);
      write_ok(address + 16'h4, value[31:0]);
    endtask

    static task automatic expect_counter(bit [15:0] address, int low, int high, string name);
      bit [31:0] value;
      read_ok(address, value);
      if (int'(value) < low || int'(value) > high)
        bench_error($sformatf("%s is %0d, expected %0d to %0d", name, value, low, high));
      else
        $display("[%0t] %s = %0d", $time, name, value);
    endtask

    static task automatic program_gates(bit [7:0] gates[$], longint intervals[$], longint cycle, longint base,
                                 bit change = 1);
      for (int p = 0; p < 2; p++) begin
        bit [15:0] window = p ? EGRESS_B : EGRESS_A;
        GateEpoch e = new;
        foreach (gates[i])
          write_ok(window + 16'h400 + 16'(4 * i), {gates[i], 24'(intervals[i])});
        if (!change)
          continue;
        write_ok(window + 16'h004, 32'(gates.size()));
        write_ok(window + 16'h008, 32'(cycle));
        write_ok(window + 16'h010, 32'(base >> 32));
        write_ok(window + 16'h014, 32'(base));
        write_ok(window + 16'h018, 32'h1);
        write_ok(window + 16'h000, 32'h1);
        if (p == 0)
          $display("[%0t] gate list of %0d entries, cycle %0d ns, from TSN %0d", $time, gates.size(), cycle,
                   base);
        e.start = base;
        e.base = base;
        e.cycle = cycle;
        e.gates = gates;
        e.interval = intervals;
        if (gate_schedule[p] == null)
          gate_schedule[p] = new;
        gate_schedule[p].epochs.push_back(e);
      end
    endtask

    static task automatic gates_off();
      write_ok(EGRESS_A, 32'h0);
      write_ok(EGRESS_B, 32'h0);
      for (int p = 0; p < 2; p++)
        if (gate_schedule[p] != null)
          gate_schedule[p].epochs.delete();
    endtask

    static task automatic wait_tsn(longint t);
      while (tsn_now() < t)
        #100;
    endtask

    static function automatic longint align_up(longint t, longint unit);
      return ((t + unit - 1) / unit) * unit;
    endfunction

    static function automatic SendItem queue_copy(E2lExpect e, bytes_t frame, int port, time delay = 0,
                                           bit bad = 0, int corrupt_at = -1, int error_at = -1);
      SendItem item;
      time not_before = delay ? $time + delay : 0;
      if (port == 0)
        item = queue_frame(0, frame, bad, error_at, not_before, corrupt_at);
      else
        item = queue_frame(1, frame, bad, error_at, not_before, corrupt_at);
      e.copies.push_back(item);
      return item;
    endfunction

    static function automatic void decide(E2lExpect e, bit good = 1);
      if (good && stream_enable[e.stream] && frer_accept(e.stream, frame_sequence(e)) == FRER_PASS) begin
        e.must = 1;
        e2l_must++;
      end
    endfunction

    static function automatic bit [15:0] frame_sequence(E2lExpect e);
      return e.sequence_number;
    endfunction

    static task automatic wait_phys_idle();
      while (!phy_idle(0) || !phy_idle(1))
        #200;
      #1us;
    endtask

    static function automatic void mark_disturbed(bit everything);
      for (int p = 0; p < 2; p++)
        for (int v = 0; v < 8; v++)
          foreach (l2e_queue[p][v][i]) begin
            bit waiting = 0;
            foreach (far_end_queue[v][j])
              if (far_end_queue[v][j] == l2e_queue[p][v][i] && (j > 0 || far_end_offset[v] == 0))
                waiting = 1;
            if (everything || !waiting)
              l2e_optional[p][v][i] = 1;
          end
      foreach (e2l_expect[i]) begin
        E2lExpect e = e2l_expect[i];
        if (e.delivered)
          continue;
        if (everything)
          e.optional = 1;
        foreach (e.copies[c])
          if (e.copies[c].sfd_time != 0 || e.copies[c] == phy_current[0] ||
              e.copies[c] == phy_current[1])
            e.optional = 1;
      end
    endfunction

    static task automatic expect_delta(bit [15:0] address, bit [31:0] previous, int low, int high, string name);
      bit [31:0] value;
      read_ok(address, value);
      if (int'(value - previous) < low || int'(value - previous) > high)
        bench_error($sformatf("%s rose by %0d, expected %0d to %0d", name, value - previous, low, high));
    endtask


    static task automatic expect_response(bit is_write, bit [15:0] address, bit [1:0] expected,
                                          bit [3:0] strobe = 4'hF);
      bit [31:0] data;
      bit [1:0] response;
      if (is_write)
        write(address, 32'h0000_5A5A, response, strobe);
      else
        read(address, data, response);
      if (response != expected)
        bench_error($sformatf("axi: %s %h gave response %0d, expected %0d", is_write ? "write" : "read",
                              address, response, expected));
    endtask

    static task automatic read_time_register(bit [15:0] address, output longint value);
      bit [31:0] high;
      bit [31:0] low;
      read_ok(address, high);
      read_ok(address + 16'h4, low);
      value = {high, low};
    endtask

    // Read-back of every readable register kind, and the error answers
    static task automatic register_sweep();
      bit [31:0] previous_value;
      bit [31:0] value;
      bit [1:0] response;
      longint early;
      longint late;
      longint time_value;

      // global window
      write_ok(REG_SCRATCH, 32'h1357_9BDF);
      expect_response(1, REG_SCRATCH, SLVERR, 4'h7);
      expect_response(1, REG_SCRATCH, SLVERR, 4'h0);
      read_expect(REG_SCRATCH, 32'h1357_9BDF);
      expect_response(1, REG_ID, SLVERR);
      read_expect(REG_ID, 32'h5350_4757);
      expect_response(0, 16'h0010, SLVERR);
      read_expect(REG_SCRATCH, 32'h1357_9BDF);
      expect_response(1, 16'h0010, SLVERR);
      read_expect(REG_IRQ_ENABLE, 32'h1);

      // lane
      expect_counter(LANE_RX_FRAMES, 1, 100000, "RX_FRAMES");
      expect_response(0, 16'h1010, SLVERR);

      // converter
      for (int p = 0; p < 2; p++) begin
        read_expect(16'h2010 + 16'(8 * p), {16'h0, port_sa[p][47:32]});
        read_expect(16'h2014 + 16'(8 * p), port_sa[p][31:0]);
      end
      read_expect(16'h2100 + 16'h60, {16'h0, vc_da[3][47:32]});
      read_expect(16'h2100 + 16'h64, vc_da[3][31:0]);
      expect_response(1, 16'h2100 + 16'hE8, SLVERR, 4'hC);
      read_expect(16'h2100 + 16'hE4, vc_da[7][31:0]);
      expect_response(0, 16'h2100 + 16'h68, SLVERR);
      expect_response(0, 16'h2100 + 16'h6C, SLVERR);
      expect_response(1, 16'h2100 + 16'h48, SLVERR);
      expect_response(0, 16'h200C, SLVERR);
      read_ok(CONV_E2L_LOST, value);

      // time
      read_expect(16'h3010, 32'h0855_5555);
      read_expect(16'h3014, 32'h0855_5555);
      read_time_register(TSX_L2T_REF_IN, time_value);
      if (time_value != longint'(l2t_ref_in))
        bench_error($sformatf("time: L2T_REF_IN %0d, expected %0d", time_value, l2t_ref_in));
      read_time_register(TSX_L2T_REF_OUT, time_value);
      if (time_value != longint'(l2t_ref_out))
        bench_error($sformatf("time: L2T_REF_OUT %0d, expected %0d", time_value, l2t_ref_out));
      read_time_register(TSX_T2L_REF_IN, time_value);
      if (time_value != longint'(t2l_ref_in))
        bench_error($sformatf("time: T2L_REF_IN %0d, expected %0d", time_value, t2l_ref_in));
      read_time_register(TSX_T2L_REF_OUT, time_value);
      if (time_value != longint'(t2l_ref_out))
        bench_error($sformatf("time: T2L_REF_OUT %0d, expected %0d", time_value, t2l_ref_out));
      read_expect(TSX_T2L_RATIO, t2l_ratio);
      early = tsn_now();
      read_time_register(16'h3008, time_value);
      late = tsn_now();
      if (time_value < early - 100 || time_value > late + 100)
        bench_error($sformatf("time: LANE_TIME %0d outside %0d to %0d", time_value, early, late));
      expect_response(0, 16'h3018, SLVERR);
      expect_response(1, 16'h3018, SLVERR);
      expect_response(0, 16'h3080, SLVERR);

      // elimination
      write_ok(FRER_CONTROL, 32'h0000_1234);
      read_expect(FRER_CONTROL, 32'h0000_1234);
      write_ok(FRER_CONTROL, 32'h0);
      write_ok(FRER_TABLE_HI, 32'hCAFE_0001);
      write_ok(FRER_TABLE_LO, 32'h0BAD_F00D);
      read_expect(FRER_TABLE_HI, 32'hCAFE_0001);
      read_expect(FRER_TABLE_LO, 32'h0BAD_F00D);
      read_expect(FRER_CAM + 16'(8 * 3), {1'b1, 15'h0, stream_da[3][47:32]});
      read_expect(FRER_CAM + 16'(8 * 3) + 16'h4, stream_da[3][31:0]);
      table_command(0, 0, 1);
      read_expect(FRER_TABLE_HI, {1'b1, stream_vc[1], 16'h0, stream_vid[1]});
      read_ok(FRER_TABLE_LO, value);
      if (value[31:16] != 16'd1 || value[15:0] > 16'd1)
        bench_error($sformatf("frer: stream 1 counts %h, expected 1 passed", value));
      table_command(0, 1, 1);
      read_ok(FRER_TABLE_HI, value);
      if (!value[31])
        bench_error($sformatf("frer: history of stream 1 not armed after a frame (%h)", value));
      for (int i = 0; i < 32; i++) begin
        bit [15:0] entry = FRER_CAM + 16'(8 * i);
        if (i < stream_count) begin
          read_expect(entry, {1'b1, 15'h0, stream_da[i][47:32]});
        end else begin
          write_ok(entry + 16'h4, 32'h5500_0000 | 32'(i));
          write_ok(entry, {1'b1, 15'h0, 16'hAB00 | 16'(i)});
          read_expect(entry, {1'b1, 15'h0, 16'hAB00 | 16'(i)});
          read_expect(entry + 16'h4, 32'h5500_0000 | 32'(i));
          write_ok(entry, 32'h0);
          read_expect(entry, 32'h0);
        end
      end
      write_ok(FRER_CAM + 16'(8 * 20), 32'h0);
      write_ok(FRER_CAM + 16'(8 * 20) + 16'h4, 32'h8000_1234);
      read_expect(FRER_CAM + 16'(8 * 20), 32'h0);
      read_expect(FRER_CAM + 16'(8 * 20) + 16'h4, 32'h8000_1234);
      expect_response(0, FRER_CAM + 16'(8 * 32), SLVERR);
      expect_response(0, 16'h4030, SLVERR);

      // egress
      read_expect(EGRESS_A + 16'h020, 32'h0);
      read_expect(EGRESS_B + 16'h024, 32'h0);
      write_ok(EGRESS_A + 16'h400 + 16'h1FC, 32'h5A00_1234);
      read_expect(EGRESS_A + 16'h400 + 16'h1FC, 32'h5A00_1234);
      write_ok(EGRESS_B + 16'h018, 32'h0);
      read_expect(EGRESS_B + 16'h01C, 32'h0);
      expect_response(0, EGRESS_A + 16'h030, SLVERR);

      // RMII and lane-bound queue counters
      read_ok(RMII_A, previous_value);
      write(RMII_A, 32'h0000_7777, response);
      read_expect(RMII_A, previous_value);
      read_ok(RMII_B + 16'h004, previous_value);
      write(RMII_B + 16'h004, 32'h0000_7777, response);
      read_expect(RMII_B + 16'h004, previous_value);
      read_ok(RMII_B + 16'h008, previous_value);
      write(RMII_B + 16'h008, 32'h0000_7777, response);
      read_expect(RMII_B + 16'h008, previous_value);
      expect_response(0, RMII_A + 16'h00C, SLVERR);
      read_expect(TXQ_STANDBY, 32'h0);
      expect_response(0, 16'h9008, SLVERR);
    endtask

    // Time bases loaded and stepped from the registers
    static task automatic time_registers();
      longint value;
      write_ok(TSX_TSN_HI, 32'h0000_0012);
      write_ok(TSX_TSN_LO, 32'h3456_0000);
      read_time_register(TSX_TSN_HI, value);
      if (value < 64'h12_3456_0000 || value > 64'h12_3456_0000 + 2000)
        bench_error($sformatf("time: TSN_TIME %h after a load of 0x1234560000", value));
      write_ok(16'h3008, 32'h0000_0034);
      write_ok(16'h300C, 32'h0000_1000);
      read_time_register(16'h3008, value);
      if (value < 64'h34_0000_1000 || value > 64'h34_0000_1000 + 2000)
        bench_error($sformatf("time: LANE_TIME %h after a load of 0x3400001000", value));
      write_ok(16'h3010, 32'h1000_0000);
      write_ok(16'h3014, 32'h0000_0000);
      read_expect(16'h3010, 32'h1000_0000);
      read_expect(16'h3014, 32'h0000_0000);
      // Held long enough for a stray carry into the fraction to reach the nanoseconds
      read_time_register(16'h3008, value);
      #100us;
      begin
        longint later;
        read_time_register(16'h3008, later);
        if (later != value)
          bench_error($sformatf("time: LANE_TIME moved from %h to %h with a step of 0", value, later));
      end
      write_ok(16'h3014, 32'hFFFF_FFFF);
      begin
        longint later;
        longint expected;
        time start = $time;
        read_time_register(16'h3008, value);
        #2us;
        expected = longint'(real'($time - start) / core_period * 256.0);
        read_time_register(16'h3008, later);
        if (later - value < expected - 3000 || later - value > expected + 3000)
          bench_error($sformatf("time: LANE_TIME advanced %0d ns, expected about %0d at 256 ns a cycle",
                                later - value, expected));
      end
      begin
        longint later;
        longint expected;
        time start = $time;
        read_time_register(TSX_TSN_HI, value);
        #2us;
        expected = longint'(real'($time - start) / core_period * 16.0);
        read_time_register(TSX_TSN_HI, later);
        if (later - value < expected - 200 || later - value > expected + 200)
          bench_error($sformatf("time: TSN_TIME advanced %0d ns in 2 us at 16 ns a cycle", later - value));
      end
    endtask
  endclass

endpackage
