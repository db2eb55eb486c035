// Shared state of the vcb testbench: packets, scoreboard and register shadow
`timescale 1ns / 1ps
package vcb_tb_pkg;

  import vcb_pkg::NUM_VC;
  import vcb_pkg::VC_PER_PORT;
  import vcb_pkg::VC_CELL_LIMIT;

  // Downlink frame layout
  localparam int DL_WORDS = 259;
  localparam int DL_BYTES = 1036;
  localparam int ZONE_BYTES = 1024;
  localparam int ZONE_START = 10;
  localparam int IDLE_APID = 11'h7FF;
  localparam int IDLE_VC = 63;
  localparam int FHP_NONE = 11'h7FF;
  localparam int FHP_IDLE = 11'h7FE;

  // Register map
  localparam logic [11:0] A_VERSION = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_SCID = 12'h008;
  localparam logic [11:0] A_INSERT_ZONE = 12'h00C;
  localparam logic [11:0] A_FRAME_TIMEOUT = 12'h010;
  localparam logic [11:0] A_FLUSH_TIMEOUT = 12'h014;
  localparam logic [11:0] A_IRQ_STATUS = 12'h018;
  localparam logic [11:0] A_IRQ_ENABLE = 12'h01C;
  localparam logic [11:0] A_ERR_INJECT = 12'h020;
  localparam logic [11:0] A_STATUS = 12'h024;
  localparam logic [11:0] A_VC_CONFIG = 12'h040;
  localparam logic [11:0] A_APID_ENTRY = 12'h080;
  localparam logic [11:0] A_PORT_CONFIG = 12'h0C0;
  localparam logic [11:0] A_PORT_PACKETS = 12'h100;
  localparam logic [11:0] A_PORT_DROPPED = 12'h110;
  localparam logic [11:0] A_PORT_TRUNCATED = 12'h120;
  localparam logic [11:0] A_VC_FRAMES = 12'h140;
  localparam logic [11:0] A_IDLE_FRAMES = 12'h180;
  localparam logic [11:0] A_ECC_CORRECTED = 12'h184;
  localparam logic [11:0] A_ECC_UNCORRECTABLE = 12'h188;
  localparam logic [11:0] A_BAD_FRAMES = 12'h18C;
  localparam logic [11:0] A_SCRUB_PASSES = 12'h190;

  localparam logic [31:0] VERSION_VALUE = 32'h5643_0100;

  // What the scoreboard accepts in place of a packet
  localparam int INTACT = 0;
  localparam int MAY_LOSE = 1;
  localparam int MAY_CUT = 2;

  string test_name = "";
  bit monitors_on = 0;

  // Internal events, counted only when the local build binds tb_probes.sv
  bit probes_bound = 0;
  int scrub_meetings = 0;
  int short_last_reads = 0;

  // When each reset pin last fell. A monitor skips the edge at that very time,
  // since the pin and the clock change together there.
  realtime core_fall = -1.0;
  realtime cfg_fall = -1.0;
  realtime ing_fall = -1.0;
  realtime dl_fall = -1.0;

  bit failed = 0;

  // Only the first failure is reported; the simulation ends with the time step
  function automatic void fail(string message);
    if (failed) return;
    failed = 1;
    $display("error: %s", message);
    $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, message);
    $finish(0);
  endfunction

  function automatic void note(string message);
    if (failed) return;
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // CRC-16-CCITT, preset 0xFFFF
  function automatic logic [15:0] crc16_byte(logic [15:0] crc, byte unsigned data);
    logic [15:0] state = crc;
    for (int i = 7; i >= 0; i--) begin
      logic feedback = state[15] ^ data[i];
      state = {state[14:0], 1'b0};
      if (feedback) state = state ^ 16'h1021;
    end
    return state;
  endfunction

  class packet;
    int id;
    int port;
    int channel;
    int apid;
    byte unsigned bytes[];
    int state;
    longint first_halfword;
    longint last_halfword;
    realtime start_time;
    realtime end_time;
    int pause_at = -1;
    int clear_epoch;

    function int length();
      return bytes.size();
    endfunction
  endclass

  // Packet of the given APID and total length, serial count and payload seeded
  function automatic packet make_packet(int port, int apid, int length, int serial);
    packet p = new;
    p.port = port;
    p.apid = apid;
    p.bytes = new[length];
    p.bytes[0] = byte'({5'b00000, apid[10:8]});
    p.bytes[1] = byte'(apid[7:0]);
    p.bytes[2] = byte'({2'b11, serial[13:8]});
    p.bytes[3] = byte'(serial[7:0]);
    p.bytes[4] = byte'((length - 7) >> 8);
    p.bytes[5] = byte'(length - 7);
    for (int i = 6; i < length; i++) p.bytes[i] = byte'($urandom);
    p.state = INTACT;
    return p;
  endfunction

  // Register shadow, as the bench last wrote it
  logic [31:0] apid_entry [4][4];
  logic [31:0] port_config [4];
  logic [31:0] vc_config [NUM_VC];

  function automatic void shadow_reset();
    for (int p = 0; p < 4; p++) begin
      port_config[p] = 0;
      for (int e = 0; e < 4; e++) apid_entry[p][e] = 0;
    end
    for (int v = 0; v < NUM_VC; v++) vc_config[v] = 32'h1000;
  endfunction

  function automatic int map_channel(int port, int apid);
    int local_index = port_config[port][3:0];
    for (int e = 0; e < 4; e++) begin
      if (apid_entry[port][e][31] && apid_entry[port][e][10:0] == apid[10:0]) begin
        local_index = apid_entry[port][e][19:16];
        break;
      end
    end
    return 4 * (local_index % VC_PER_PORT) + port;
  endfunction

  // Instrument control, by port
  bit ing_enable [4];
  int ing_rate [4];
  int ing_min_length [4];
  int ing_max_length [4];
  int ing_long_percent [4];
  int ing_apids [4][$];
  packet ing_plan [4][$];
  bit ing_busy [4];
  int ing_index [4];
  longint ing_halfwords [4];
  int ing_sequence [4];
  bit ing_core_quiet [4];
  int expected_dropped [4];

  function automatic void instruments_reset();
    for (int p = 0; p < 4; p++) begin
      ing_enable[p] = 0;
      ing_rate[p] = 100;
      ing_min_length[p] = 7;
      ing_max_length[p] = 300;
      ing_long_percent[p] = 0;
      ing_apids[p].delete();
      ing_apids[p].push_back(16 * p + 1);
      ing_plan[p].delete();
      ing_busy[p] = 0;
      ing_index[p] = 0;
      ing_halfwords[p] = 0;
      ing_sequence[p] = 0;
      ing_core_quiet[p] = 0;
      expected_dropped[p] = 0;
    end
  endfunction

  // Next packet of a port: the test's plan first, else a random one
  function automatic packet next_packet(int port);
    packet p;
    int length;
    int apid;
    if (ing_plan[port].size() > 0) return ing_plan[port].pop_front();
    if (!ing_enable[port]) return null;
    if (ing_long_percent[port] > 0 && $urandom_range(99) < ing_long_percent[port])
      length = $urandom_range(2000, 1000);
    else
      length = $urandom_range(ing_max_length[port], ing_min_length[port]);
    apid = ing_apids[port][$urandom_range(ing_apids[port].size() - 1)];
    p = make_packet(port, apid, length, ing_sequence[port]);
    ing_sequence[port]++;
    return p;
  endfunction

  // Downlink control and results
  int dl_ready_percent = 100;
  bit dl_hold = 0;
  int gap_budget = 0;
  int frames_data [NUM_VC];
  int frames_idle = 0;
  int frames_bad = 0;
  int frames_bad_allowed = 0;
  int frames_cut = 0;
  bit window_open = 0;
  longint window_cycles = 0;
  longint window_words = 0;
  longint window_idle_frame_words = 0;
  longint window_fill_words = 0;
  int log_channel [$];
  int log_payload [$];
  realtime log_time [$];
  realtime last_frame_time = 0;

  // Register values in effect over time, for frame header checks
  int scid_value [$];
  realtime scid_time [$];
  int zone_value [$];
  realtime zone_time [$];
  realtime header_lag = 12000.0;

  function automatic void downlink_stats_reset();
    for (int v = 0; v < NUM_VC; v++) frames_data[v] = 0;
    frames_idle = 0;
    frames_bad = 0;
    frames_cut = 0;
    log_channel.delete();
    log_payload.delete();
    log_time.delete();
  endfunction

  function automatic void history_add(ref int values[$], ref realtime times[$], input int value);
    values.push_back(value);
    times.push_back($realtime);
  endfunction

  // Whether value was in effect at some time within the header lag before now
  function automatic bit history_allows(int values[$], realtime times[$], input int value);
    for (int i = 0; i < values.size(); i++) begin
      bit later_start = i + 1 < values.size() && times[i + 1] < $realtime - header_lag;
      if (values[i] == value && !later_start) return 1;
    end
    return values.size() == 0;
  endfunction

  // Scheduler reference: strict priority between classes, deficit round robin
  // within a class, for channels whose queued full frames are known
  int model_pointer [4];
  int model_deficit [NUM_VC];

  function automatic void model_reset();
    for (int c = 0; c < 4; c++) model_pointer[c] = 0;
    for (int v = 0; v < NUM_VC; v++) model_deficit[v] = 0;
  endfunction

  function automatic void model_order(int frames [NUM_VC], ref int order [$]);
    order.delete();
    forever begin
      int best = 4;
      for (int v = 0; v < NUM_VC; v++) if (frames[v] > 0 && vc_config[v][1:0] < best) best = vc_config[v][1:0];
      if (best == 4) return;
      forever begin
        int v = model_pointer[best];
        int quantum = vc_config[v][15:8] == 0 ? 1 : vc_config[v][15:8];
        if (vc_config[v][1:0] != best) begin
          model_pointer[best] = (v + 1) % NUM_VC;
        end else if (frames[v] > 0 && model_deficit[v] >= 16) begin
          model_deficit[v] -= 16;
          frames[v]--;
          order.push_back(v);
          break;
        end else if (frames[v] > 0) begin
          model_deficit[v] += quantum;
          model_pointer[best] = (v + 1) % NUM_VC;
        end else begin
          model_deficit[v] = 0;
          model_pointer[best] = (v + 1) % NUM_VC;
        end
      end
    end
  endfunction

  // Scoreboard
  packet expected [NUM_VC][$];
  int next_packet_id = 0;
  int pushed [4];
  int intact_seen [4];
  int truncated_seen [4];
  int lost_seen [4];
  int delivered [NUM_VC];
  int idle_packets_seen = 0;
  bit skip_allowed [NUM_VC];

  // Counts since the counters were last cleared (core or configuration reset, or a write)
  int clear_epoch = 0;
  int pushed_since [4];
  int intact_since [4];
  int truncated_since [4];
  int dropped_since [4];
  int frames_since [NUM_VC];
  int idle_since = 0;
  int bad_since = 0;
  int lost_frames_since = 0;
  bit clear_in_flight = 0;

  function automatic void counters_cleared(bit in_flight);
    clear_epoch++;
    clear_in_flight = in_flight;
    for (int p = 0; p < 4; p++) begin
      pushed_since[p] = 0;
      intact_since[p] = 0;
      truncated_since[p] = 0;
      dropped_since[p] = 0;
    end
    for (int v = 0; v < NUM_VC; v++) frames_since[v] = 0;
    idle_since = 0;
    bad_since = 0;
    lost_frames_since = 0;
  endfunction

  // Double-error words that may show in a frame sent with an inverted CRC
  int damaged_words_allowed = 0;
  int damaged_words_seen = 0;

  function automatic void scoreboard_reset();
    for (int v = 0; v < NUM_VC; v++) begin
      expected[v].delete();
      delivered[v] = 0;
      skip_allowed[v] = 0;
    end
    counters_cleared(0);
    for (int p = 0; p < 4; p++) begin
      pushed[p] = 0;
      intact_seen[p] = 0;
      truncated_seen[p] = 0;
      lost_seen[p] = 0;
    end
  endfunction

  function automatic void expect_packet(packet p);
    p.id = next_packet_id++;
    p.clear_epoch = clear_epoch;
    pushed[p.port]++;
    if (p.state == INTACT) pushed_since[p.port]++;
    expected[p.channel].push_back(p);
  endfunction

  function automatic int outstanding();
    int total = 0;
    for (int v = 0; v < NUM_VC; v++) total += expected[v].size();
    return total;
  endfunction

  function automatic int outstanding_intact();
    int total = 0;
    for (int v = 0; v < NUM_VC; v++)
      foreach (expected[v][i]) if (expected[v][i].state == INTACT) total++;
    return total;
  endfunction

  // Everything queued may be lost (core reset)
  function automatic void all_may_lose();
    for (int v = 0; v < NUM_VC; v++)
      foreach (expected[v][i]) if (expected[v][i].state == INTACT) expected[v][i].state = MAY_LOSE;
  endfunction

  // Packets of a port with a halfword at or after the given index may be cut (ingress reset)
  function automatic void recent_may_cut(int port, longint from_halfword);
    for (int v = 0; v < NUM_VC; v++)
      foreach (expected[v][i])
        if (expected[v][i].port == port && expected[v][i].last_halfword >= from_halfword)
          expected[v][i].state = MAY_CUT;
  endfunction

  function automatic string packet_text(packet p);
    return $sformatf("packet %0d (port %0d, APID 0x%03x, %0d bytes, channel %0d, taken from %0.1f to %0.1f ns)",
                     p.id, p.port, p.apid, p.length(), p.channel, p.start_time, p.end_time);
  endfunction

  function automatic bit same_bytes(packet p, byte unsigned got[$]);
    if (got.size() != p.length()) return 0;
    for (int i = 0; i < got.size(); i++) if (got[i] != p.bytes[i]) return 0;
    return 1;
  endfunction

  // Cut packet: a prefix as sent, then zeros to the length in its header, or to
  // 7 bytes when the cut came inside the header
  function automatic bit truncated_match(packet p, byte unsigned got[$]);
    int k = 0;
    while (k < got.size() && k < p.length() && got[k] == p.bytes[k]) k++;
    if (k < 2) return 0;
    if (k < 6 && got.size() != 7) return 0;
    if (k >= 6 && got.size() != p.length()) return 0;
    for (int i = k; i < got.size(); i++) if (got[i] != 0) return 0;
    return 1;
  endfunction

  // Packet damaged only inside one cell word of a frame sent with an inverted CRC
  function automatic bit damaged_match(packet p, byte unsigned got[$], bit bad[$],
                                       int offset[$]);
    int word = -1;
    if (damaged_words_allowed == 0) return 0;
    if (got.size() != p.length()) return 0;
    for (int i = 0; i < got.size(); i++) begin
      if (got[i] != p.bytes[i]) begin
        if (!bad[i]) return 0;
        if (word < 0) word = offset[i] / 8;
        else if (word != offset[i] / 8) return 0;
      end
    end
    return word >= 0;
  endfunction

  function automatic void first_difference(packet p, byte unsigned got[$]);
    string seen = "";
    string sent = "";
    for (int i = 0; i < 12; i++) begin
      if (i < got.size()) seen = {seen, $sformatf(" %02x", got[i])};
      if (i < p.length()) sent = {sent, $sformatf(" %02x", p.bytes[i])};
    end
    $display("error: received starts%s, expected%s", seen, sent);
    for (int i = 0; i < got.size() && i < p.length(); i++) begin
      if (got[i] != p.bytes[i]) begin
        $display("error: first difference at byte %0d: got 0x%02x, expected 0x%02x", i, got[i], p.bytes[i]);
        return;
      end
    end
  endfunction

  // A packet extracted from the downlink of a channel
  function automatic void packet_received(int channel, byte unsigned got[$], bit bad[$],
                                          int offset[$]);
    int apid = {got[0][2:0], got[1]};
    packet p;
    if (failed) return;
    forever begin
      if (expected[channel].size() == 0) begin
        fail($sformatf("channel %0d delivered an unexpected packet (APID 0x%03x, %0d bytes, %0d delivered so far)",
                       channel, apid, got.size(), delivered[channel]));
        return;
      end
      p = expected[channel][0];
      if (same_bytes(p, got)) begin
        void'(expected[channel].pop_front());
        intact_seen[p.port]++;
        if (p.clear_epoch == clear_epoch) intact_since[p.port]++;
        delivered[channel]++;
        skip_allowed[channel] = 0;
        return;
      end
      if (p.state == MAY_CUT && truncated_match(p, got)) begin
        void'(expected[channel].pop_front());
        truncated_seen[p.port]++;
        truncated_since[p.port]++;
        delivered[channel]++;
        skip_allowed[channel] = 0;
        note($sformatf("channel %0d: %s arrived cut and padded", channel, packet_text(p)));
        return;
      end
      if (damaged_match(p, got, bad, offset)) begin
        void'(expected[channel].pop_front());
        damaged_words_allowed--;
        damaged_words_seen++;
        intact_seen[p.port]++;
        if (p.clear_epoch == clear_epoch) intact_since[p.port]++;
        delivered[channel]++;
        note($sformatf("channel %0d: %s carries the uncorrectable word in a frame with inverted CRC", channel,
                       packet_text(p)));
        return;
      end
      if (p.state != INTACT || skip_allowed[channel]) begin
        void'(expected[channel].pop_front());
        lost_seen[p.port]++;
        continue;
      end
      $display("error: channel %0d got APID 0x%03x, %0d bytes; expected %s", channel, apid, got.size(),
               packet_text(p));
      first_difference(p, got);
      fail($sformatf("channel %0d: packet mismatch after %0d good packets", channel, delivered[channel]));
      return;
    end
  endfunction

  // Idle packet: fixed header and fill
  function automatic void idle_packet_received(int channel, byte unsigned got[$]);
    if (got[0] != 8'h07 || got[1] != 8'hFF || got[2] != 8'hC0 || got[3] != 8'h00)
      fail($sformatf("channel %0d: idle packet header %02x %02x %02x %02x", channel, got[0], got[1], got[2], got[3]));
    for (int i = 6; i < got.size(); i++)
      if (got[i] != 8'h55) begin
        fail($sformatf("channel %0d: idle packet fill byte %0d is 0x%02x", channel, i, got[i]));
        return;
      end
    idle_packets_seen++;
  endfunction

endpackage
