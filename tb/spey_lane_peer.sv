// ============================================================================
// spey_lane_peer.sv  Far-end lane node model
// ============================================================================

`timescale 1ns/1ps

module spey_lane_peer
  import spey_ref_model::*;
#(
  parameter realtime PERIOD = 10.0,
  parameter realtime PHASE  = 3.7
) (
  input  logic        gateway_clk,
  input  logic [15:0] gateway_data,
  input  logic [1:0]  gateway_k,
  output logic        peer_clk,
  output logic [15:0] peer_data,
  output logic [1:0]  peer_k
);

  // ==========================================================================
  // Retry items
  // ==========================================================================

  class RetryItem;
    bit        is_token;
    int        vc;
    bit [7:0]  sequence_number;
    bit [31:0] words[$];
    bit        control[$];
    longint    sent_cycle;
    LanePacket packet;
    bit        packet_end;
  endclass

  // ==========================================================================
  // State
  // ==========================================================================

  typedef enum int {LINK_REQUEST, LINK_ACKNOWLEDGE, LINK_UP} link_state_t;

  link_state_t link_state = LINK_REQUEST;
  int          init_acks_sent = 0;
  bit          init_ack_seen = 0;
  int          link_ups = 0;
  bit          running = 0;

  // transmit side
  int          credit_from_gateway [8];
  RetryItem    retry_buffer[$];
  int          replay_index = -1;
  bit [7:0]    transmit_sequence = 0;
  longint      cycle = 0;
  int          current_vc = 0;
  bit [31:0]   frame_words[$];
  bit [1:0]    frame_control[$];
  bit          ack_pending = 0;
  time         ack_delays[$];
  int          ack_turn = 0;
  time         ack_due = 0;
  bit          nack_pending = 0;
  bit [7:0]    ack_value = 0;

  // receive side
  bit [7:0]    expected_sequence = 0;
  bit          nack_sent_for_gap = 0;
  int          granted [8];
  realtime     token_time [8];
  int          credit_target [8];
  bit          credit_hold [8];
  int          frame_credit = 0;
  bit [31:0]   assembly [8][$];
  bit          assembly_open [8];
  time         assembly_start [8];

  // statistics and injection
  int          frames_delivered = 0;
  int          last_token_frames = 0;
  int          tokens_delivered = 0;
  int          gateway_replays_seen = 0;
  int          peer_replays = 0;
  int          timeouts = 0;
  int          nacks_sent = 0;
  int          nacks_received = 0;
  int          stray_words = 0;
  int          abandoned_packets = 0;
  int          inject_crc_error = 0;
  int          inject_token_error = 0;
  int          corrupt_received_token = 0;
  int          corrupt_received_frame = 0;
  int          drop_outgoing_acks = 0;
  bit          ignore_acks_until_replay = 0;
  bit          strict = 1;
  bit          interleave = 0;
  bit          hold_data = 0;
  bit          sending_frame = 0;
  bit          data_pending_no_credit = 0;

  // channel faults and restarts at chosen frames
  bit          lose_next_frame = 0;
  bit          lower_next_edf = 0;
  int          lost_vc = -1;
  bit [7:0]    lost_sequence = 0;
  int          lowered_vc = -1;
  bit [7:0]    lowered_sequence = 0;
  int          restart_after_vc = -1;
  int          headerless_packets = 0;
  bit [31:0]   headerless_word = 0;

  // burst measurement of the far end's sending
  bit          measure_enable = 0;
  bit          measure_done = 0;
  time         measure_first_sdf = 0;
  time         measure_last_edf = 0;
  longint      measure_payload_bytes = 0;
  int          measure_frames = 0;
  longint      measure_pending_bytes = 0;

  // gateway's transmit rate
  bit          watch_enable = 0;
  time         watch_first_sdf = 0;
  time         watch_last_edf = 0;
  longint      watch_payload_bytes = 0;
  int          watch_frames = 0;

  initial begin
    for (int v = 0; v < 8; v++) begin
      far_end_offset[v] = 0;
      credit_from_gateway[v] = 0;
      granted[v] = 0;
      token_time[v] = 0;
      credit_target[v] = 4;
      credit_hold[v] = 0;
      assembly_open[v] = 0;
      assembly_start[v] = 0;
    end
  end

  // ==========================================================================
  // Clock of the far end, which is the gateway's receive clock
  // ==========================================================================

  // The period is taken at each rising edge, so a change never gives a short phase
  realtime period = PERIOD;
  realtime half_period;

  initial begin
    peer_clk = 0;
    #(PHASE);
    forever begin
      half_period = period / 2.0;
      peer_clk = 1;
      #(half_period);
      peer_clk = 0;
      #(half_period);
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  function automatic void clear_link_state();
    retry_buffer.delete();
    replay_index = -1;
    transmit_sequence = 0;
    expected_sequence = 0;
    nack_sent_for_gap = 0;
    ack_pending = 0;
    nack_pending = 0;
    for (int v = 0; v < 8; v++) begin
      credit_from_gateway[v] = 0;
      granted[v] = 0;
      if (assembly_open[v])
        abandoned_packets++;
      assembly_open[v] = 0;
      assembly[v].delete();
    end
  endfunction

  // Packets whose frames were all sent but not all acknowledged may or may
  // not have reached the gateway, so they are reported and not sent again.
  // A packet that was only partly sent starts again from its header.
  function automatic void settle_unacknowledged();
    foreach (retry_buffer[i])
      if (!retry_buffer[i].is_token && retry_buffer[i].packet_end)
        uncertain_packets.push_back(retry_buffer[i].packet);
    for (int v = 0; v < 8; v++)
      far_end_offset[v] = 0;
  endfunction

  function automatic void link_reset();
    frame_words.delete();
    frame_control.delete();
    settle_unacknowledged();
    clear_link_state();
    link_state = LINK_REQUEST;
    init_acks_sent = 0;
    init_ack_seen = 0;
  endfunction

  function automatic bit link_up();
    return link_state == LINK_UP;
  endfunction

  // ==========================================================================
  // Transmit word selection
  // ==========================================================================

  function automatic void push_control(bit [31:0] word);
    frame_words.push_back(word);
    frame_control.push_back(2'b01);
  endfunction

  // Raw word for receiver corner cases; bad sets k on the low byte of its high symbol
  function automatic void inject(bit [31:0] word, bit control, bit bad = 0);
    frame_words.push_back(word);
    frame_control.push_back({bad, control});
  endfunction

  function automatic void push_item(RetryItem item);
    foreach (item.words[i]) begin
      frame_words.push_back(item.words[i]);
      frame_control.push_back({1'b0, item.control[i]});
    end
    item.sent_cycle = cycle;
  endfunction

  function automatic RetryItem build_frame(int v);
    RetryItem item = new;
    LanePacket packet = far_end_queue[v][0];
    words_t words = packet.data_words();
    int offset = far_end_offset[v];
    int count = words.size() - offset;
    bit [15:0] crc = 16'hFFFF;
    bit [31:0] word;
    bit last;
    last = count <= 64;
    if (!last)
      count = 64;
    item.is_token = 0;
    item.vc = v;
    item.sequence_number = transmit_sequence;
    item.packet = packet;
    item.packet_end = last;
    word = {CODE_SDF, 5'b0, 3'(v), 16'h0000};
    crc = crc16_word(crc, word);
    item.words.push_back(word);
    item.control.push_back(1);
    for (int i = 0; i < count; i++) begin
      crc = crc16_word(crc, words[offset + i]);
      item.words.push_back(words[offset + i]);
      item.control.push_back(0);
    end
    if (last) begin
      word = packet.error_end ? {CODE_EEP, 24'h0} : {CODE_EOP, 22'h0, packet.last_bytes()};
      crc = crc16_word(crc, word);
      item.words.push_back(word);
      item.control.push_back(1);
    end
    crc = crc16_byte(crc16_byte(crc, CODE_EDF), transmit_sequence);
    item.words.push_back({CODE_EDF, transmit_sequence, crc});
    item.control.push_back(1);

    // payload bytes in this frame, header and timestamp words excluded
    begin
      longint bytes = 0;
      for (int i = offset; i < offset + count; i++)
        if (i >= 3)
          bytes += (i == words.size() - 1 && packet.last_bytes() != 0) ? packet.last_bytes() : 4;
      measure_pending_bytes = bytes;
    end

    far_end_offset[v] = last ? 0 : offset + count;
    if (last)
      void'(far_end_queue[v].pop_front());
    return item;
  endfunction

  function automatic bit vc_ready(int v);
    return far_end_queue[v].size() != 0 && credit_from_gateway[v] > 0 && !hold_data;
  endfunction

  function automatic void choose_next();
    int v;
    int corrupt_index;
    bit found = 0;
    bit waiting = 0;

    if (link_state == LINK_REQUEST) begin
      push_control({CODE_INIT, 8'h01, 16'h0000});
      return;
    end
    if (link_state == LINK_ACKNOWLEDGE) begin
      push_control({CODE_INIT, 8'h02, 16'h0000});
      init_acks_sent++;
      if (init_acks_sent >= 16 && init_ack_seen)
        go_up();
      return;
    end

    // acknowledgements first, then replay, tokens and new frames
    if (nack_pending) begin
      nack_pending = 0;
      nacks_sent++;
      push_control(control_with_crc8(CODE_NACK, expected_sequence, 8'h00));
      return;
    end
    if (ack_pending && $time >= ack_due) begin
      ack_pending = 0;
      if (drop_outgoing_acks > 0) begin
        drop_outgoing_acks--;
      end else begin
        push_control(control_with_crc8(CODE_ACK, ack_value, 8'h00));
        return;
      end
    end
    if (replay_index >= 0 && replay_index < retry_buffer.size()) begin
      push_item(retry_buffer[replay_index]);
      replay_index++;
      if (replay_index >= retry_buffer.size())
        replay_index = -1;
      return;
    end
    replay_index = -1;
    if (retry_buffer.size() >= 8) begin
      push_control({CODE_IDLE, 24'h0});
      return;
    end

    // flow-control tokens
    for (int t = 0; t < 8; t++) begin
      if (!credit_hold[t] && granted[t] < credit_target[t]) begin
        RetryItem item = new;
        bit [31:0] word = control_with_crc8(CODE_FCT, {5'b0, 3'(t)}, transmit_sequence);
        item.is_token = 1;
        item.vc = t;
        item.sequence_number = transmit_sequence;
        item.words.push_back(word);
        item.control.push_back(1);
        granted[t]++;
        token_time[t] = $realtime;
        transmit_sequence++;
        retry_buffer.push_back(item);
        if (inject_token_error > 0) begin
          inject_token_error--;
          push_control(word ^ 32'h0000_0001);
          item.sent_cycle = cycle;
        end else
          push_item(item);
        return;
      end
    end

    // new data frame: stay on the current VC while it has credit
    for (int i = 0; i < 8; i++) begin
      v = (current_vc + i) % 8;
      if (far_end_queue[v].size() != 0)
        waiting = 1;
      if (vc_ready(v)) begin
        found = 1;
        break;
      end
    end
    data_pending_no_credit = waiting && !found;
    if (found) begin
      RetryItem item = build_frame(v);
      credit_from_gateway[v]--;
      transmit_sequence++;
      retry_buffer.push_back(item);
      current_vc = (item.packet_end || interleave) ? (v + 1) % 8 : v;
      push_item(item);
      if (lose_next_frame) begin
        // The frame waits in the retry buffer but never reaches the wire
        lose_next_frame = 0;
        lost_vc = v;
        lost_sequence = item.sequence_number;
        frame_words.delete();
        frame_control.delete();
        push_control({CODE_IDLE, 24'h0});
      end else if (lower_next_edf) begin
        // The EDF carries the number before its own, with the CRC as sent
        bit [31:0] edf = frame_words[frame_words.size() - 1];
        lower_next_edf = 0;
        lowered_vc = v;
        lowered_sequence = item.sequence_number;
        edf[23:16] = item.sequence_number - 8'd1;
        frame_words[frame_words.size() - 1] = edf;
      end
      if (inject_crc_error > 0) begin
        // corrupt the last word before EDF after the CRC was taken
        inject_crc_error--;
        corrupt_index = frame_words.size() - 2;
        frame_words[corrupt_index] = frame_words[corrupt_index] ^ 32'h0000_0100;
      end
      if (measure_enable && !measure_done) begin
        if (measure_frames == 0)
          measure_first_sdf = $time;
        measure_frames++;
        measure_payload_bytes += measure_pending_bytes;
      end
      return;
    end
    if (measure_enable && !measure_done && measure_frames > 0 && data_pending_no_credit)
      measure_done = 1;
    push_control({CODE_IDLE, 24'h0});
  endfunction

  function automatic void go_up();
    clear_link_state();
    link_state = LINK_UP;
    link_ups++;
  endfunction

  // ==========================================================================
  // Transmitter: one symbol per clock, high symbol first
  // ==========================================================================

  bit [31:0] current_word = {CODE_INIT, 8'h01, 16'h0};
  bit [1:0]  current_control = 2'b01;
  bit        symbol_phase = 0;

  always @(posedge peer_clk) begin
    cycle <= cycle + 1;
    if (!symbol_phase) begin
      if (frame_words.size() == 0)
        choose_next();
      current_word = frame_words.pop_front();
      current_control = frame_control.pop_front();
      if (current_word[31:24] == CODE_EDF && current_control[0] && measure_enable && !measure_done &&
          measure_frames > 0)
        measure_last_edf = $time + PERIOD * 2;
      #2.5;
      peer_data <= current_word[31:16];
      peer_k <= {current_control[0], current_control[1]};
    end else begin
      #2.5;
      peer_data <= current_word[15:0];
      peer_k <= 2'b00;
    end
    symbol_phase <= !symbol_phase;
  end

  // retry time-out on the far end's own clock
  always @(posedge peer_clk) begin
    if (link_state == LINK_UP && retry_buffer.size() != 0 && replay_index < 0) begin
      RetryItem oldest;
      oldest = retry_buffer[0];
      if (cycle - oldest.sent_cycle >= 2048) begin
        timeouts++;
        peer_replays++;
        replay_index = 0;
        ignore_acks_until_replay = 0;
      end
    end
  end

  // ==========================================================================
  // Receiver: symbols from the gateway sampled mid-bit
  // ==========================================================================

  bit        aligned = 0;
  bit        have_high = 0;
  bit [15:0] high_symbol;
  bit        high_control;
  bit        in_frame = 0;
  int        frame_vc;
  bit [15:0] frame_crc;
  bit [31:0] frame_data[$];
  bit        frame_has_marker = 0;
  bit [31:0] frame_marker = 0;
  time       frame_start;

  always @(negedge gateway_clk) begin
    if (running) begin
      if (gateway_k[0])
        protocol_error($sformatf("k[0] set on symbol %h", gateway_data));
      if (gateway_k[1]) begin
        // a control symbol where a low half was due realigns the words
        if (have_high && aligned && in_frame)
          protocol_error($sformatf("control symbol %h after %h, in the low half of a word", gateway_data,
                                   high_symbol));
        aligned = 1;
        have_high = 1;
        high_symbol = gateway_data;
        high_control = 1;
      end else if (!aligned) begin
      end else if (have_high) begin
        have_high = 0;
        receive_word({high_symbol, gateway_data}, high_control);
      end else begin
        have_high = 1;
        high_symbol = gateway_data;
        high_control = 0;
      end
    end
  end

  function automatic void protocol_error(string text);
    if (strict)
      bench_error({"lane: ", text});
    else
      stray_words++;
  endfunction

  function automatic void receive_word(bit [31:0] word, bit control);
    if (!control) begin
      if (in_frame) begin
        if (frame_has_marker)
          protocol_error("data word after an end marker");
        frame_data.push_back(word);
        frame_crc = crc16_word(frame_crc, word);
      end else if (link_state == LINK_UP)
        protocol_error($sformatf("data word %h outside a data frame", word));
      return;
    end

    case (word[31:24])
      CODE_IDLE: ;
      CODE_INIT: receive_init(word[23:16]);
      CODE_SDF: begin
        if (in_frame)
          protocol_error("SDF inside a data frame");
        in_frame = 1;
        frame_vc = word[18:16];
        frame_crc = crc16_word(16'hFFFF, word);
        frame_data.delete();
        frame_has_marker = 0;
        frame_start = $time;
        frame_credit = granted[frame_vc];

        // A token queued less than a word ago has not yet reached the gateway
        if (frame_credit > 0 && $realtime - token_time[frame_vc] < 2 * period)
          frame_credit--;
      end
      CODE_EOP, CODE_EEP: begin
        if (!in_frame)
          protocol_error("end marker outside a data frame");
        else begin
          if (frame_has_marker)
            protocol_error("second end marker in a data frame");
          frame_has_marker = 1;
          frame_marker = word;
          frame_crc = crc16_word(frame_crc, word);
        end
      end
      CODE_EDF: begin
        if (!in_frame)
          protocol_error("EDF outside a data frame");
        else begin
          in_frame = 0;
          receive_frame(word);
        end
      end
      CODE_ACK, CODE_NACK: begin
        if (in_frame)
          protocol_error("ACK or NACK inside a data frame");
        receive_acknowledge(word);
      end
      CODE_FCT: begin
        if (in_frame)
          protocol_error("FCT inside a data frame");
        receive_token(word);
      end
      default: protocol_error($sformatf("unknown control word %h", word));
    endcase
  endfunction

  function automatic void receive_init(bit [7:0] phase);
    in_frame = 0;
    if (phase != 8'h01 && phase != 8'h02)
      protocol_error($sformatf("INIT phase %h", phase));
    case (link_state)
      LINK_UP: begin
        if (phase == 8'h01) begin
          settle_unacknowledged();
          clear_link_state();
          link_state = LINK_ACKNOWLEDGE;
          init_acks_sent = 0;
          init_ack_seen = 0;
        end
      end
      LINK_REQUEST: begin
        link_state = LINK_ACKNOWLEDGE;
        init_acks_sent = 0;
        init_ack_seen = phase == 8'h02;
      end
      LINK_ACKNOWLEDGE: begin
        if (phase == 8'h02)
          init_ack_seen = 1;
      end
    endcase
  endfunction

  // sequence n relative to expected: 0 expected, -1..-8 repeat, else gap
  function automatic int sequence_offset(bit [7:0] n);
    return int'($signed(8'(n - expected_sequence)));
  endfunction

  function automatic void answer_bad();
    if (!nack_sent_for_gap) begin
      nack_pending = 1;
      nack_sent_for_gap = 1;
    end
  endfunction

  function automatic void deliver_accepted(bit [7:0] n);
    ack_value = n;
    if (!ack_pending) begin
      ack_due = $time;
      if (ack_delays.size() != 0)
        ack_due += ack_delays[ack_turn++ % ack_delays.size()];
    end
    ack_pending = 1;
    expected_sequence = n + 1;
    nack_sent_for_gap = 0;
  endfunction

  function automatic void receive_frame(bit [31:0] edf);
    int offset;
    bit crc_good = crc16_byte(crc16_byte(frame_crc, edf[31:24]), edf[23:16]) == edf[15:0];
    if (link_state != LINK_UP)
      return;
    if (corrupt_received_frame > 0) begin
      corrupt_received_frame--;
      crc_good = 0;
    end
    if (!crc_good) begin
      answer_bad();
      return;
    end
    offset = sequence_offset(edf[23:16]);
    if (offset < 0 && offset >= -8) begin
      gateway_replays_seen++;
      ack_value = expected_sequence - 1;
      ack_pending = 1;
      return;
    end
    if (offset != 0) begin
      answer_bad();
      return;
    end
    deliver_accepted(edf[23:16]);
    frames_delivered++;
    if (frame_credit <= 0)
      bench_error($sformatf("lane: data frame on VC %0d started at %0t without credit", frame_vc, frame_start));
    else if (frame_credit == 1)
      last_token_frames++;
    if (granted[frame_vc] > 0)
      granted[frame_vc]--;
    accept_frame_words();
    if (restart_after_vc == frame_vc) begin
      restart_after_vc = -1;
      link_reset();
    end
  endfunction

  function automatic void accept_frame_words();
    int v = frame_vc;
    int n = frame_data.size();
    bit [31:0] last = frame_marker;
    bit has_marker = frame_has_marker;
    if (n == 0 && !has_marker)
      protocol_error("empty data frame");
    if (n > 64)
      protocol_error("data frame longer than 64 words");
    if (watch_enable) begin
      if (watch_frames == 0)
        watch_first_sdf = frame_start;
      watch_frames++;
      watch_last_edf = $time;
    end
    if (!assembly_open[v]) begin
      assembly_open[v] = 1;
      assembly_start[v] = frame_start;
      assembly[v].delete();
    end
    foreach (frame_data[i])
      assembly[v].push_back(frame_data[i]);
    if (has_marker) begin
      LanePacket packet = new;
      int words = assembly[v].size();
      int payload_words = words - 3;
      int final_bytes = (last[1:0] == 0) ? 4 : last[1:0];
      packet.vc = v;
      packet.error_end = last[31:24] == CODE_EEP;
      if (last[23:2] != 0 || (packet.error_end && last[1:0] != 0))
        protocol_error($sformatf("end marker %h", last));
      packet.finish_time = $time;
      if (words != 0 && assembly[v][0][31:8] != 0) begin
        headerless_packets++;
        headerless_word = assembly[v][0];
      end
      if (words < 3) begin
        if (!packet.error_end)
          bench_error($sformatf("lane: packet on VC %0d with %0d words", v, words));
      end else begin
        packet.header = assembly[v][0];
        packet.timestamp = {assembly[v][1], assembly[v][2]};
        for (int i = 3; i < words; i++)
          for (int j = 0; j < 4; j++)
            if (i < words - 1 || j < final_bytes)
              packet.payload.push_back(assembly[v][i][31 - 8*j -: 8]);
        if (payload_words == 0 && last[1:0] != 0 && !packet.error_end)
          bench_error("lane: empty payload with last_bytes set");
      end
      if (watch_enable && payload_words > 0)
        watch_payload_bytes += packet.payload.size();
      lane_received.push_back(packet);
      assembly_open[v] = 0;
      assembly[v].delete();
    end
  endfunction

  function automatic void receive_token(bit [31:0] word);
    int offset;
    bit good = crc8_control(word) == word[7:0];
    if (link_state != LINK_UP)
      return;
    if (corrupt_received_token > 0) begin
      corrupt_received_token--;
      good = 0;
    end
    if (!good) begin
      answer_bad();
      return;
    end
    offset = sequence_offset(word[15:8]);
    if (offset < 0 && offset >= -8) begin
      gateway_replays_seen++;
      ack_value = expected_sequence - 1;
      ack_pending = 1;
      return;
    end
    if (offset != 0) begin
      answer_bad();
      return;
    end
    deliver_accepted(word[15:8]);
    tokens_delivered++;
    credit_from_gateway[word[18:16]]++;
  endfunction

  function automatic void receive_acknowledge(bit [31:0] word);
    bit [7:0] n = word[23:16];
    bit nack = word[31:24] == CODE_NACK;
    bit [7:0] covered;
    if (crc8_control(word) != word[7:0]) begin
      protocol_error($sformatf("bad crc8 on %h", word));
      return;
    end
    if (link_state != LINK_UP)
      return;
    if (!nack && ignore_acks_until_replay)
      return;
    covered = nack ? n - 1 : n;
    if (retry_buffer.size() != 0) begin
      int reach = int'(8'(covered - retry_buffer[0].sequence_number));
      if (reach < retry_buffer.size()) begin
        for (int i = 0; i <= reach; i++) begin
          void'(retry_buffer.pop_front());
          if (replay_index > 0)
            replay_index--;
        end
      end else if (int'(8'(retry_buffer[0].sequence_number - covered)) != 1)
        protocol_error($sformatf("%s %0d outside the window", nack ? "NACK" : "ACK", n));
    end
    if (nack) begin
      nacks_received++;
      if (retry_buffer.size() != 0) begin
        replay_index = 0;
        peer_replays++;
      end
    end
  endfunction

endmodule
