// Self-checking top-level testbench of sxb_top
`timescale 1ns/1ps

module sxb_tb;
  import sxb_tb_pkg::*;

  // Figures of the specification that the checks use
  localparam int SHADOW_DELAY = 1;
  localparam int LATENCY_BOUND = 7;
  localparam int MISMATCH_LATENCY = 6;
  localparam int BUFFER_DEPTH = 8;
  localparam int MAX_TARGET_CREDITS = 16;
  localparam int FEEDTHROUGH_STAGES = 2;
  localparam logic [12:0] ROUTE_CODEWORD_T2 = 13'h982;

  // Run sizes
  localparam int WORKLOAD_ROTATE = 64;
  localparam int WORKLOAD_WARMUP = 40;
  localparam int WORKLOAD_WINDOW = 4000;
  localparam int RANDOM_CYCLES = 3000;
  localparam int REROUTE_ENTRY = 16;
  localparam int REROUTE_GAP = 250;
  localparam int PHASE_LOAD = 60;
  localparam int PHASE_CYCLES = 1200;
  localparam int PHASE_BEATS = 1024;
  localparam int RATE_WINDOW = 400;
  localparam int SETTLE_CYCLES = 30;
  localparam real CLOCK_HOLD_NS = 40.0;
  localparam int HELD_CLOCK_ENTRIES [6] = '{0, 1, 3, 4, 5, 7};

  // Arrival signatures that the reference model gives for the same traffic
  localparam logic [31:0] RANDOM_SIGNATURE [2] = '{32'h943A_6979, 32'h77CA_13C8};
  localparam logic [31:0] PHASE_SIGNATURE = 32'h0BA3_CD78;

  // Credit-limit cases: target j advertises CREDIT_ADVERTISED[j] with turnaround CREDIT_TURNAROUND[j]
  localparam int CREDIT_ADVERTISED [4] = '{16, 8, 7, 17};
  localparam int CREDIT_TURNAROUND [4] = '{11, 3, 3, 1};
  localparam int CREDIT_RATE_PERMILLE [4] = '{1000, 1000, 875, 1000};

  // Route table errors: single errors in entries 8 to 11, a double error in 12, an invalid entry in 13
  localparam logic [12:0] SINGLE_ERROR_WORDS [4] = '{13'h980, 13'hD81, 13'hA83, 13'h1A03};
  localparam int SINGLE_ERROR_TARGETS [4] = '{2, 1, 3, 3};
  localparam logic [12:0] DOUBLE_ERROR_WORD = 13'hF90;
  localparam logic [12:0] INVALID_WORD = 13'h603;
  localparam int DOUBLE_ERROR_BEATS = 5;
  localparam int MASKED_ERROR_BEATS = 3;

  // Whole route table. Entry e holds a valid byte with its reserved bits set, and later a
  // single error on bit k % 13 is planted in entry TABLE_FIRST_PLANT + 3k.
  localparam int TABLE_TRAFFIC = 300;
  localparam int TABLE_PLANTS = 16;
  localparam int TABLE_FIRST_PLANT = 16;
  localparam int TABLE_SETTLE = 160;

  // Single errors met by every lookup port, in LOOKUP_PHASES phases of four entries (see
  // lookup_error_entry). Traffic settles for LOOKUP_SETTLE cycles before the errors are written.
  localparam int LOOKUP_PHASES = 16;
  localparam int LOOKUP_SETTLE = 20;

  // Self-test: pattern n goes from initiator 3 to entry 60 + n % 4, which routes to target n % 4
  localparam int PROOF_PATTERN [7] = '{2, 0, 1, 3, 2, 0, 1};
  localparam int PROOF_INDEX [7] = '{156, 75, 154, 311, 326, 333, 336};
  localparam int EXTRA_FLIP_INDEX = 159;
  localparam int EXTRA_SECOND_INDEX = 206;
  localparam int LATENCY_EXTRA_INDEX = 254;

  // Mismatch log: every pattern routes to target 2, and two of its lane bits differ in each tagged cycle
  localparam int LOG_FLIP_INDEX = 159;
  localparam int LOG_EXTRA_INDEX = 206;
  localparam logic [21:0] LOG_SYNDROME = 22'h300004;
  localparam int LOG_RECORDS = 256;
  localparam int FROZEN_READS = 48;
  localparam int FROZEN_INTERVAL = 17;

  // Proofs with patterns in layout 2, where pattern 4n + t comes from initiator n and routes
  // to target t. Proof k leaves its flip settings parked, the extra flip off at (28 + 41k) % 337.
  localparam int COMPARE_PATTERNS = 24;
  localparam int SWEEP_COUNT = 16;
  localparam int SWEEP_INDEX [16] = '{174, 310, 147, 293, 0, 63, 77, 90, 155, 199, 232, 255, 319, 331, 335, 336};
  localparam int TRAFFIC_BURST = 24;
  localparam int HOLD_FILL = 80;

  // Logged mismatches with announced and extra flips in each target group, then extra flips
  // alone on a grant and a credit. Together their syndromes set all 22 bits. The last two
  // cases put the extra flip on lane bit 33 of target 1 (bit 111, eight above the announced
  // flip, so a fault in the middle group of its decode loses or moves it) and on lane bit 41
  // of target 3 (bit 275), bits that no other case flips.
  localparam int LOG_CASES = 12;
  localparam int LOG_CASE_PATTERN [12] = '{0, 5, 10, 15, 4, 9, 14, 3, 2, 7, 13, 11};
  localparam int LOG_CASE_ANNOUNCED [12] = '{1, 1, 1, 1, 1, 1, 1, 1, 0, 0, 1, 1};
  localparam int LOG_CASE_FLIP [12] = '{0, 79, 162, 246, 8, 90, 172, 238, 0, 0, 103, 267};
  localparam int LOG_CASE_EXTRA [12] = '{68, 117, 163, 247, 9, 91, 173, 241, 318, 333, 111, 275};
  localparam logic [21:0] LOG_CASE_SYNDROME [12] = '{22'h000441, 22'h200802, 22'h000304, 22'h003008, 22'h00C001,
                                                     22'h030002, 22'h0C0004, 22'h100088, 22'h100010, 22'h080020,
                                                     22'h202002, 22'h020208};

  localparam int IDLE_LANE_BIT = 30;
  localparam int AUTO_SETTINGS [3] = '{40, 8, 4};
  localparam int AUTO_BEATS = 5;

  localparam logic [15:0] SENSOR_CONFIG = 16'h0531;

  // Link start across a fabric reset: rst_n is held for LINK_RESET_CYCLES, and the initiators
  // leave their own reset INITIATOR_RESET_LAG cycles after it
  localparam int LINK_RESET_CYCLES = 20;
  localparam int INITIATOR_RESET_LAG = 20;
  localparam int LINK_TO_CREDIT = 3;

  localparam int RING_TIMEOUT = 64;
  localparam int RING_RETRIES = 40;
  localparam int WATCHDOG_CYCLES = 60000;

  // Clocks and resets
  real  period_ns;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic sns_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;
  bit   clk_held = 1'b0;

  // clk_held stops clk at its present level, on the grid of the running clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.9375;
    end
    forever begin
      #(period_ns / 2.0);
      if (!clk_held) begin
        clk = ~clk;
      end
    end
  end

  // Ring and sensor clocks start at unrelated phases
  initial begin
    #1.73;
    forever #2.5 ring_clk = ~ring_clk;
  end

  initial begin
    #6.11;
    forever #10.0 sns_clk = ~sns_clk;
  end

  // Ports
  logic [3:0]   ini_valid;
  logic [15:0]  ini_hdr [4];
  logic [255:0] ini_data [4];
  logic [31:0]  ini_ecc [4];
  wire  [3:0]   ini_credit;
  wire  [3:0]   tgt_valid;
  wire  [15:0]  tgt_hdr [4];
  wire  [255:0] tgt_data [4];
  wire  [31:0]  tgt_ecc [4];
  logic [3:0]   tgt_credit;
  wire  [3:0]   tgt_ready;
  logic [287:0] npu_rd_in;
  wire  [287:0] npu_rd_out;
  wire          fault_alarm;
  wire  [4:0]   fault_status;
  logic         ring_in_valid;
  logic         ring_in_write;
  logic [15:0]  ring_in_addr;
  logic [31:0]  ring_in_data;
  wire          ring_out_valid;
  wire          ring_out_write;
  wire          ring_out_ack;
  wire  [15:0]  ring_out_addr;
  wire  [31:0]  ring_out_data;
  wire  [57:0]  scan_out;

  sxb_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .sns_clk        (sns_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .ini0_valid     (ini_valid[0]),
    .ini0_hdr       (ini_hdr[0]),
    .ini0_data      (ini_data[0]),
    .ini0_ecc       (ini_ecc[0]),
    .ini0_credit    (ini_credit[0]),
    .ini1_valid     (ini_valid[1]),
    .ini1_hdr       (ini_hdr[1]),
    .ini1_data      (ini_data[1]),
    .ini1_ecc       (ini_ecc[1]),
    .ini1_credit    (ini_credit[1]),
    .ini2_valid     (ini_valid[2]),
    .ini2_hdr       (ini_hdr[2]),
    .ini2_data      (ini_data[2]),
    .ini2_ecc       (ini_ecc[2]),
    .ini2_credit    (ini_credit[2]),
    .ini3_valid     (ini_valid[3]),
    .ini3_hdr       (ini_hdr[3]),
    .ini3_data      (ini_data[3]),
    .ini3_ecc       (ini_ecc[3]),
    .ini3_credit    (ini_credit[3]),
    .tgt0_valid     (tgt_valid[0]),
    .tgt0_hdr       (tgt_hdr[0]),
    .tgt0_data      (tgt_data[0]),
    .tgt0_ecc       (tgt_ecc[0]),
    .tgt0_credit    (tgt_credit[0]),
    .tgt0_ready     (tgt_ready[0]),
    .tgt1_valid     (tgt_valid[1]),
    .tgt1_hdr       (tgt_hdr[1]),
    .tgt1_data      (tgt_data[1]),
    .tgt1_ecc       (tgt_ecc[1]),
    .tgt1_credit    (tgt_credit[1]),
    .tgt1_ready     (tgt_ready[1]),
    .tgt2_valid     (tgt_valid[2]),
    .tgt2_hdr       (tgt_hdr[2]),
    .tgt2_data      (tgt_data[2]),
    .tgt2_ecc       (tgt_ecc[2]),
    .tgt2_credit    (tgt_credit[2]),
    .tgt2_ready     (tgt_ready[2]),
    .tgt3_valid     (tgt_valid[3]),
    .tgt3_hdr       (tgt_hdr[3]),
    .tgt3_data      (tgt_data[3]),
    .tgt3_ecc       (tgt_ecc[3]),
    .tgt3_credit    (tgt_credit[3]),
    .tgt3_ready     (tgt_ready[3]),
    .npu_rd_in      (npu_rd_in),
    .npu_rd_out     (npu_rd_out),
    .fault_alarm    (fault_alarm),
    .fault_status   (fault_status),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_ack   (ring_out_ack),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (58'd0),
    .scan_out       (scan_out)
  );

  // Verdict
  int unsigned cycle = 0;
  int errors = 0;
  string test_name;
  int seed = 1;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void check(input bit condition, input string message);
    if (!condition) begin
      fail(message);
    end
  endfunction

  // Agent state
  event cycle_done;

  bit          ini_enabled [4];
  int          ini_load [4];
  int          ini_dests [4][64];
  int          ini_dest_count [4];
  int          ini_credits [4];
  int          ini_seq [4];
  logic [31:0] ini_prng [4];
  bit          ini_overrun [4];
  int          ini_first_credit_cycle [4];
  int          ini_stalls [4];

  int          tgt_initial [4];
  int          tgt_turnaround [4];
  int          tgt_jitter [4];
  bit          tgt_hold [4];
  int          tgt_pending [4];
  int          tgt_due [4][128];
  int          tgt_given [4];
  int          tgt_received [4];
  int          tgt_dropped_credits [4];
  logic [31:0] tgt_prng [4];

  // Scoreboard, one slot per outstanding beat, indexed by the low sequence bits
  bit          sb_valid [4][1024];
  int          sb_seq [4][1024];
  int          sb_dest [4][1024];
  int          sb_sent [4][1024];
  logic [4:0]  sb_allowed [4][1024];
  bit          sb_latency [4][1024];
  int          sb_change [4][1024];
  int          last_seq [4][4];

  // Expected routes: target 0..3, or 4 for a dropped beat; a pending write allows both values
  int          route_now [64];
  int          route_before [64];
  bit          route_pending [64];
  int          route_change [64];

  // Measurements
  bit          latency_checked = 1'b0;
  int          latency_max = 0;
  int          latency_count = 0;
  int          window_start = 0;
  int          window_end = 0;
  int          window_beats [4];
  int          beats_delivered = 0;
  int          beats_dropped = 0;
  int          arrival_cycle [4];

  // Initiators in the order of their arrivals at one target
  int          order_target = -1;
  int          order_initiators [$];

  // Old-before-new order of each route rewrite
  int          change_old [16];
  int          change_new [16];
  int          change_last_old [16];
  int          change_first_new [16];
  int          change_count = 0;

  // Hash of the cycle, target, initiator and sequence of every arrival
  bit          signature_on = 1'b0;
  bit          trace = 1'b0;
  int          signature_start = 0;
  logic [31:0] signature = '0;

  // Arrival record for comparing two phases of equal traffic
  bit          phase_record = 1'b0;
  int          phase_start = 0;
  int          phase_offset [2][4][PHASE_BEATS];
  int          phase_target [2][4][PHASE_BEATS];
  int          phase_index = 0;

  // Faults
  bit          fault_check = 1'b0;
  logic [4:0]  fault_expected = '0;
  logic [4:0]  fault_mask = '0;
  int          fault_rise [5];
  bit          alarm_before = 1'b0;
  bit          alarm_unchecked = 1'b0;

  // Feedthrough
  bit          npu_walking = 1'b0;
  int          npu_step = 0;
  int          npu_walk_start = -1;
  int          npu_latency = -1;
  logic [31:0] npu_prng;
  logic [287:0] npu_history [FEEDTHROUGH_STAGES];
  int          npu_checked = 0;

  // Initiators held in their own reset, and a window in which neither credits nor ready may show
  bit          ini_in_reset = 1'b0;
  bit          link_held = 1'b0;
  int          ready_rise_cycle = -1;

  // Garbage on the inputs while the fabric is in reset
  bit          reset_garbage = 1'b0;
  bit          ports_ignored = 1'b0;
  int          reset_edges = 0;

  // Test beats on the target pins, which show the egress register with the valid low
  int          test_seen_target [$];
  int          test_seen_cycle [$];
  logic [75:0] test_seen_lane [$];

  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state = xorshift32(state);
    return state;
  endfunction

  function automatic void seed_agents(input int value);
    for (int i = 0; i < 4; i++) begin
      ini_prng[i] = agent_seed(value, i);
      tgt_prng[i] = agent_seed(value, 4 + i);
    end
  endfunction

  // Link partners share rst_n, so they forget everything with the crossbar
  function automatic void partners_reset();
    for (int i = 0; i < 4; i++) begin
      ini_enabled[i] = 1'b0;
      ini_credits[i] = 0;
      ini_overrun[i] = 1'b0;
      ini_first_credit_cycle[i] = -1;
      tgt_pending[i] = 0;
      tgt_given[i] = 0;
      tgt_received[i] = 0;
      tgt_dropped_credits[i] = 0;
      tgt_hold[i] = 1'b0;
      for (int k = 0; k < 128; k++) begin
        tgt_due[i][k] = 0;
      end
      for (int k = 0; k < 1024; k++) begin
        sb_valid[i][k] = 1'b0;
      end
      for (int j = 0; j < 4; j++) begin
        last_seq[i][j] = -1;
      end
    end
    for (int entry = 0; entry < 64; entry++) begin
      route_now[entry] = 4;
      route_before[entry] = 4;
      route_pending[entry] = 1'b0;
      route_change[entry] = -1;
    end
  endfunction

  function automatic void set_target(input int j, input int credits, input int turnaround, input int jitter);
    tgt_initial[j] = credits;
    tgt_turnaround[j] = turnaround;
    tgt_jitter[j] = jitter;
  endfunction

  function automatic void set_dests(input int i, input int first, input int count, input int stride);
    ini_dest_count[i] = count;
    for (int k = 0; k < count; k++) begin
      ini_dests[i][k] = first + k * stride;
    end
  endfunction

  // Route bytes of the whole-table test are valid, with rotating targets and reserved bits
  // 6:2 set. The inverted fill flips every bit but the valid bit.
  function automatic logic [7:0] table_byte(input int entry, input bit inverted);
    logic [6:0] route;
    route = {5'(entry % 31 + 1), 2'((entry + entry / 16) % 4)};
    return {1'b1, inverted ? ~route : route};
  endfunction

  function automatic int table_target(input int entry, input bit inverted);
    logic [7:0] route;
    route = table_byte(entry, inverted);
    return int'(route[1:0]);
  endfunction

  // In phase p, initiator i uses an entry of group (p + 2i) % 8, so each initiator meets every
  // group twice and the 16 phases use every entry once. The entry routes to target (p + i) % 4,
  // its reserved bits hold (3p + i + 1) % 32, and the error is on bit (8i + p) % 13.
  function automatic int lookup_error_entry(input int phase, input int initiator);
    int group;
    group = (phase + 2 * initiator) % 8;
    return 8 * group + (group + initiator + 4 * (phase / 8)) % 8;
  endfunction

  function automatic logic [7:0] lookup_error_byte(input int phase, input int initiator);
    return {1'b1, 5'((3 * phase + initiator + 1) % 32), 2'((phase + initiator) % 4)};
  endfunction

  function automatic int lookup_error_flip(input int phase, input int initiator);
    return (8 * initiator + phase) % 13;
  endfunction

  // Beats on the target ports
  function automatic void arrive(input int j);
    int initiator;
    int seq;
    int slot;
    int latency;
    logic [63:0] lane;
    bit whole;
    whole = 1'b1;
    lane = tgt_data[j][63:0];
    initiator = int'(lane[55:54]);
    seq = int'(lane[53:40]);
    for (int k = 0; k < 4; k++) begin
      lane = tgt_data[j][64*k +: 64];
      if (lane[63:48] == TEST_MARK) begin
        fail($sformatf("target %0d received a test beat (lane %0d = %h)", j, k, lane));
        return;
      end
      if (lane[63:56] != TRAFFIC_MARK || int'(lane[55:54]) != initiator || int'(lane[53:40]) != seq || int'(lane[39:38]) != k) begin
        whole = 1'b0;
      end
    end
    if (!whole) begin
      fail($sformatf("target %0d: the four lanes of a beat disagree (%h)", j, tgt_data[j]));
      return;
    end
    slot = seq % 1024;
    if (!sb_valid[initiator][slot] || sb_seq[initiator][slot] % 16384 != seq) begin
      fail($sformatf("target %0d received an unknown or repeated beat: initiator %0d seq %0d", j, initiator, seq));
      return;
    end
    seq = sb_seq[initiator][slot];
    if (tgt_data[j] != beat_data(initiator, seq) || tgt_ecc[j] != beat_ecc(initiator, seq)
        || tgt_hdr[j] != beat_hdr(initiator, seq, sb_dest[initiator][slot])) begin
      fail($sformatf("target %0d: corrupt beat from initiator %0d seq %0d", j, initiator, seq));
    end
    if (!sb_allowed[initiator][slot][j]) begin
      fail($sformatf("initiator %0d seq %0d (entry %0d) reached target %0d, allowed %b", initiator, seq,
                     sb_dest[initiator][slot], j, sb_allowed[initiator][slot]));
    end
    if (seq <= last_seq[initiator][j]) begin
      fail($sformatf("target %0d: initiator %0d seq %0d after seq %0d", j, initiator, seq, last_seq[initiator][j]));
    end
    last_seq[initiator][j] = seq;
    latency = int'(cycle) - sb_sent[initiator][slot];
    if (sb_latency[initiator][slot]) begin
      latency_count++;
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency > LATENCY_BOUND) begin
        fail($sformatf("initiator %0d seq %0d took %0d cycles to target %0d", initiator, seq, latency, j));
      end
    end
    if (sb_change[initiator][slot] >= 0) begin
      int change;
      change = sb_change[initiator][slot];
      if (j == change_old[change] && seq > change_last_old[change]) begin
        change_last_old[change] = seq;
      end
      if (j == change_new[change] && seq < change_first_new[change]) begin
        change_first_new[change] = seq;
      end
    end
    if (phase_record && seq < PHASE_BEATS) begin
      phase_offset[phase_index][initiator][seq] = int'(cycle) - phase_start;
      phase_target[phase_index][initiator][seq] = j;
    end
    if (signature_on) begin
      if (trace) begin
        $display("arrival %0d target %0d initiator %0d seq %0d", int'(cycle) - signature_start, j, initiator, seq);
      end
      signature = mix32(signature ^ 32'(int'(cycle) - signature_start));
      signature = mix32(signature ^ ((32'(seq) << 4) | 32'(j << 2) | 32'(initiator)));
    end
    if (j == order_target) begin
      order_initiators.push_back(initiator);
    end
    sb_valid[initiator][slot] = 1'b0;
    beats_delivered++;
    arrival_cycle[j] = int'(cycle);
    if (int'(cycle) >= window_start && int'(cycle) < window_end) begin
      window_beats[j]++;
    end

    // Credit for this beat, T cycles later
    tgt_received[j]++;
    if (tgt_received[j] > tgt_given[j] - tgt_dropped_credits[j]) begin
      fail($sformatf("target %0d got beat %0d with only %0d credits given", j, tgt_received[j], tgt_given[j] - tgt_dropped_credits[j]));
    end
    latency = tgt_turnaround[j];
    if (tgt_jitter[j] > 0) begin
      latency += int'(next_random(tgt_prng[j]) % 32'(tgt_jitter[j] + 1));
    end
    tgt_due[j][(int'(cycle) + latency) % 128]++;
  endfunction

  // Initiator decision for this cycle, with the credits of earlier cycles
  function automatic void drive_initiator(input int i);
    logic [31:0] draw;
    int dest;
    int slot;
    bit send;
    ini_valid[i] = 1'b0;
    send = 1'b0;
    if (ini_overrun[i]) begin
      ini_overrun[i] = 1'b0;
      send = 1'b1;
      dest = ini_dests[i][0];
    end else if (ini_enabled[i]) begin
      if (ini_credits[i] == 0) begin
        ini_stalls[i]++;
      end
      draw = next_random(ini_prng[i]);
      if (ini_credits[i] > 0 && draw % 100 < 32'(ini_load[i])) begin
        dest = ini_dests[i][next_random(ini_prng[i]) % 32'(ini_dest_count[i])];
        ini_credits[i]--;
        send = 1'b1;
      end
    end
    if (send) begin
      slot = ini_seq[i] % 1024;
      if (sb_valid[i][slot]) begin
        fail($sformatf("initiator %0d has over 1024 beats outstanding", i));
      end
      sb_valid[i][slot] = 1'b1;
      sb_seq[i][slot] = ini_seq[i];
      sb_dest[i][slot] = dest;
      sb_sent[i][slot] = int'(cycle);
      sb_latency[i][slot] = latency_checked;
      sb_change[i][slot] = route_pending[dest] ? route_change[dest] : -1;
      sb_allowed[i][slot] = 5'(1 << route_now[dest]) | (route_pending[dest] ? 5'(1 << route_before[dest]) : 5'd0);
      ini_valid[i] = 1'b1;
      ini_hdr[i] = beat_hdr(i, ini_seq[i], dest);
      ini_data[i] = beat_data(i, ini_seq[i]);
      ini_ecc[i] = beat_ecc(i, ini_seq[i]);
      ini_seq[i]++;
    end
  endfunction

  function automatic void drive_target(input int j);
    tgt_pending[j] += tgt_due[j][cycle % 128];
    tgt_due[j][cycle % 128] = 0;
    tgt_credit[j] = 1'b0;
    if (!tgt_ready[j] || tgt_hold[j]) begin
      return;
    end
    if (tgt_initial[j] > 0) begin
      tgt_initial[j]--;
      tgt_credit[j] = 1'b1;
    end else if (tgt_pending[j] > 0) begin
      tgt_pending[j]--;
      tgt_credit[j] = 1'b1;
    end
    if (tgt_credit[j]) begin
      // A credit that would take the crossbar's count past 16 is dropped there
      if (tgt_given[j] - tgt_dropped_credits[j] - tgt_received[j] >= MAX_TARGET_CREDITS) begin
        tgt_dropped_credits[j]++;
      end
      tgt_given[j]++;
    end
  endfunction

  function automatic void drive_garbage();
    for (int i = 0; i < 4; i++) begin
      ini_valid[i] = 1'b1;
      ini_hdr[i] = 16'hFFFF;
      ini_data[i] = {4{TRAFFIC_MARK, 2'(i), 14'h3FFF, 40'h55_5555_5555}};
      ini_ecc[i] = 32'hFFFF_FFFF;
      tgt_credit[i] = 1'b1;
    end
  endfunction

  function automatic void watch_test_beats();
    logic [75:0] lane;
    for (int j = 0; j < 4; j++) begin
      if (tgt_valid[j] || tgt_data[j][63:48] != TEST_MARK) begin
        continue;
      end
      lane = {tgt_hdr[j][3:0], tgt_ecc[j][7:0], tgt_data[j][63:0]};
      for (int k = 1; k < 4; k++) begin
        if ({tgt_hdr[j][4*k +: 4], tgt_ecc[j][8*k +: 8], tgt_data[j][64*k +: 64]} != lane) begin
          fail($sformatf("target %0d: the lanes of a test beat differ (lane 0 %h)", j, lane));
        end
      end
      test_seen_target.push_back(j);
      test_seen_cycle.push_back(int'(cycle));
      test_seen_lane.push_back(lane);
    end
  endfunction

  function automatic void check_faults();
    logic [4:0] unexpected;
    bit alarm_now;
    if (!fault_check) begin
      return;
    end
    for (int b = 0; b < 5; b++) begin
      if (fault_status[b] && fault_rise[b] < 0) begin
        fault_rise[b] = int'(cycle);
      end
    end
    unexpected = fault_status & ~fault_expected;
    if (unexpected != 0) begin
      fail($sformatf("unexpected fault_status %b (expected only %b)", fault_status, fault_expected));
      fault_expected = fault_expected | unexpected;
    end
    alarm_now = |(fault_status & ~fault_mask);
    if (fault_alarm != alarm_now && fault_alarm != alarm_before && !alarm_unchecked) begin
      fail($sformatf("fault_alarm %b with status %b and mask %b", fault_alarm, fault_status, fault_mask));
    end
    alarm_before = alarm_now;
  endfunction

  function automatic void drive_feedthrough();
    logic [287:0] value;
    // The history holds the values of the cycles before this one, the latest first
    if (int'(cycle) > FEEDTHROUGH_STAGES + 1) begin
      if (npu_rd_out != npu_history[FEEDTHROUGH_STAGES - 1]) begin
        fail($sformatf("npu_rd_out %h, expected %h", npu_rd_out, npu_history[FEEDTHROUGH_STAGES - 1]));
      end
      npu_checked++;
    end
    if (npu_walking && npu_latency < 0 && npu_rd_out == 288'd1) begin
      npu_latency = int'(cycle) - npu_walk_start;
    end
    if (npu_walking) begin
      if (npu_step == 0) begin
        npu_walk_start = int'(cycle);
      end
      value = '0;
      if (npu_step < 288) begin
        value[npu_step] = 1'b1;
      end else if (npu_step < 576) begin
        value = '1;
        value[npu_step - 288] = 1'b0;
      end
      npu_step++;
    end else begin
      for (int w = 0; w < 9; w++) begin
        value[32*w +: 32] = next_random(npu_prng);
      end
    end
    npu_rd_in = value;
    for (int k = FEEDTHROUGH_STAGES - 1; k > 0; k--) begin
      npu_history[k] = npu_history[k - 1];
    end
    npu_history[0] = value;
  endfunction

  // Port process: sample the cycle's outputs, then drive its inputs
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      check(ini_credit == 4'd0 && tgt_valid == 4'd0 && tgt_ready == 4'd0,
            $sformatf("outputs during reset: credit %b valid %b ready %b", ini_credit, tgt_valid, tgt_ready));

      // The partitions take the synchronized reset through a top register and one of
      // their own, and reset synchronously, so the fault registers are clear from the third edge on
      reset_edges++;
      if (reset_edges > 3) begin
        check(fault_status == 5'd0 && fault_alarm == 1'b0,
              $sformatf("fault_status %b, fault_alarm %b three edges into the fabric reset", fault_status, fault_alarm));
      end
      if (reset_garbage) begin
        drive_garbage();
      end else begin
        ini_valid = '0;
        tgt_credit = '0;
      end
    end else if (ports_ignored) begin
      reset_edges = 0;
      check_faults();
      ini_valid = '0;
      tgt_credit = '0;
    end else begin
      reset_edges = 0;
      for (int j = 0; j < 4; j++) begin
        if (tgt_valid[j]) begin
          arrive(j);
        end
      end
      watch_test_beats();
      check_faults();
      if (link_held) begin
        check(tgt_ready == 4'd0, $sformatf("tgt_ready %b before the LINK write that follows the fabric reset", tgt_ready));
      end
      if (tgt_ready != 4'd0 && ready_rise_cycle < 0) begin
        ready_rise_cycle = int'(cycle);
      end
      for (int i = 0; i < 4; i++) begin
        drive_initiator(i);
        if (ini_credit[i] && ini_in_reset) begin
          fail($sformatf("credit to initiator %0d while it is in reset", i));
        end else if (ini_credit[i]) begin
          if (ini_first_credit_cycle[i] < 0) begin
            ini_first_credit_cycle[i] = int'(cycle);
          end
          ini_credits[i]++;
          if (ini_credits[i] > BUFFER_DEPTH) begin
            fail($sformatf("initiator %0d holds %0d credits", i, ini_credits[i]));
          end
        end
      end
      for (int j = 0; j < 4; j++) begin
        drive_target(j);
      end
    end
    drive_feedthrough();
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog: the run did not finish");
      finish_run();
    end
    -> cycle_done;
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(cycle_done);
  endtask

  // Ring host
  logic [48:0] ring_send_queue [$];
  logic [49:0] ring_reply_queue [$];
  event ring_tick;

  // Three ring cycles take exactly sixteen fabric cycles, so packets sent on the same ring phase
  // reach the fabric after the same number of fabric cycles
  int ring_ticks = 0;
  int ring_sent_cycle = 0;

  always @(negedge ring_clk) begin
    ring_ticks++;
    if (!ring_rst_n && ring_out_valid) begin
      fail("ring_out_valid during ring reset");
    end
    if (ring_out_valid) begin
      ring_reply_queue.push_back({ring_out_write, ring_out_ack, ring_out_addr, ring_out_data});
    end
    if (ring_send_queue.size() != 0) begin
      {ring_in_write, ring_in_addr, ring_in_data} = ring_send_queue.pop_front();
      ring_in_valid = 1'b1;
      ring_sent_cycle = int'(cycle);
    end else begin
      ring_in_valid = 1'b0;
      ring_in_write = 1'b0;
    end
    -> ring_tick;
  end

  task automatic ring_access(input logic write, input logic [15:0] addr, input logic [31:0] data,
                             output logic ack, output logic [31:0] read_data);
    logic [49:0] reply;
    int waited;
    ring_reply_queue.delete();
    ring_send_queue.push_back({write, addr, data});
    waited = 0;
    ack = 1'b0;
    read_data = '0;
    while (ring_reply_queue.size() == 0) begin
      @(ring_tick);
      waited++;
      if (waited > RING_TIMEOUT) begin
        fail($sformatf("ring packet to %h never came back", addr));
        return;
      end
    end
    reply = ring_reply_queue.pop_front();
    if (reply[49] != write || reply[47:32] != addr) begin
      fail($sformatf("ring returned %h for a packet to %h", reply[47:32], addr));
    end
    ack = reply[48];
    read_data = reply[31:0];
  endtask

  // Several packets back to back, one per ring cycle; returns whether each was acknowledged
  task automatic ring_burst(input logic [48:0] packets [4], output logic [3:0] acks);
    logic [49:0] reply;
    int waited;
    ring_reply_queue.delete();
    for (int k = 0; k < 4; k++) begin
      ring_send_queue.push_back(packets[k]);
    end
    acks = '0;
    for (int k = 0; k < 4; k++) begin
      waited = 0;
      while (ring_reply_queue.size() == 0) begin
        @(ring_tick);
        waited++;
        if (waited > RING_TIMEOUT) begin
          fail("ring burst lost a packet");
          return;
        end
      end
      reply = ring_reply_queue.pop_front();
      if (reply[49] != packets[k][48] || reply[47:32] != packets[k][47:32]) begin
        fail($sformatf("ring burst returned %h for a packet to %h", reply[47:32], packets[k][47:32]));
      end
      acks[k] = reply[48];
    end
  endtask

  // Packets back to back from a fixed ring phase; returns each ack and the fabric cycle in
  // which the first packet was sent
  task automatic ring_stream(input logic [48:0] packets [$], output bit acks [$], output int first_sent);
    logic [49:0] reply;
    int waited;
    while (ring_ticks % 3 != 2) begin
      @(ring_tick);
    end
    ring_reply_queue.delete();
    foreach (packets[k]) begin
      ring_send_queue.push_back(packets[k]);
    end
    @(ring_tick);
    first_sent = ring_sent_cycle;
    acks.delete();
    foreach (packets[k]) begin
      waited = 0;
      while (ring_reply_queue.size() == 0) begin
        @(ring_tick);
        waited++;
        if (waited > RING_TIMEOUT) begin
          fail("ring stream lost a packet");
          return;
        end
      end
      reply = ring_reply_queue.pop_front();
      if (reply[49] != packets[k][48] || reply[47:32] != packets[k][47:32]) begin
        fail($sformatf("ring stream returned %h for a packet to %h", reply[47:32], packets[k][47:32]));
      end
      acks.push_back(reply[48]);
    end
  endtask

  task automatic ring_write(input logic [15:0] addr, input logic [31:0] data);
    logic ack;
    logic [31:0] ignored;
    for (int attempt = 0; attempt < RING_RETRIES; attempt++) begin
      ring_access(1'b1, addr, data, ack, ignored);
      if (ack) begin
        return;
      end
      repeat (2) @(ring_tick);
    end
    fail($sformatf("ring write to %h refused %0d times", addr, RING_RETRIES));
  endtask

  task automatic ring_read(input logic [15:0] addr, output logic [31:0] data);
    logic ack;
    for (int attempt = 0; attempt < RING_RETRIES; attempt++) begin
      ring_access(1'b0, addr, 32'd0, ack, data);
      if (ack) begin
        return;
      end
      repeat (2) @(ring_tick);
    end
    fail($sformatf("ring read of %h never acknowledged", addr));
  endtask

  // Read until the masked value appears
  task automatic ring_poll(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] value,
                           input int tries, output logic [31:0] data);
    for (int attempt = 0; attempt < tries; attempt++) begin
      ring_read(addr, data);
      if ((data & mask) == value) begin
        return;
      end
    end
    fail($sformatf("register %h reads %h, waited for %h under mask %h", addr, data, value, mask));
  endtask

  task automatic top_idle();
    logic [31:0] data;
    ring_poll(TOP_STATUS, 32'h1, 32'h0, 20, data);
  endtask

  task automatic safety_idle();
    logic [31:0] data;
    ring_poll(NODE_STATUS, 32'h1, 32'h0, 20, data);
  endtask

  task automatic safety_command(input logic [15:0] addr, input logic [31:0] data);
    ring_write(addr, data);
    safety_idle();
  endtask

  // Configuration that steers beats
  task automatic route_write(input int entry, input logic [12:0] word, input int target);
    route_change[entry] = -1;
    if (change_count < 16) begin
      change_old[change_count] = route_now[entry];
      change_new[change_count] = target;
      change_last_old[change_count] = -1;
      change_first_new[change_count] = 1 << 30;
      route_change[entry] = change_count;
      change_count++;
    end
    route_before[entry] = route_now[entry];
    route_now[entry] = target;
    route_pending[entry] = 1'b1;
    ring_write(TOP_ROUTE, {3'd0, word, 10'd0, 6'(entry)});
    top_idle();
    wait_cycles(4);
    route_pending[entry] = 1'b0;
  endtask

  // Entries written back to back while no beat is in flight
  task automatic route_fill(input int first, input int count, input bit inverted);
    for (int entry = first; entry < first + count; entry++) begin
      route_now[entry] = table_target(entry, inverted);
      ring_write(TOP_ROUTE, {3'd0, secded_encode(table_byte(entry, inverted)), 10'd0, 6'(entry)});
    end
    top_idle();
    wait_cycles(4);
  endtask

  task automatic link_write(input bit inject);
    ring_write(TOP_LINK, {30'd0, inject, 1'b1});
    top_idle();
  endtask

  task automatic wait_link_credits();
    for (int waited = 0; waited < 400; waited++) begin
      if (ini_credits[0] == BUFFER_DEPTH && ini_credits[1] == BUFFER_DEPTH && ini_credits[2] == BUFFER_DEPTH
          && ini_credits[3] == BUFFER_DEPTH && tgt_initial[0] == 0 && tgt_initial[1] == 0
          && tgt_initial[2] == 0 && tgt_initial[3] == 0) begin
        return;
      end
      wait_cycles(1);
    end
    fail($sformatf("initial credits incomplete: initiators %0d %0d %0d %0d, targets still owe %0d %0d %0d %0d",
                   ini_credits[0], ini_credits[1], ini_credits[2], ini_credits[3],
                   tgt_initial[0], tgt_initial[1], tgt_initial[2], tgt_initial[3]));
  endtask

  // Entries 0 to 7 route to target entry % 4
  task automatic bring_up(input bit inject);
    for (int entry = 0; entry < 8; entry++) begin
      route_write(entry, route_codeword(entry % 4), entry % 4);
    end
    link_write(inject);
    wait_link_credits();
  endtask

  // Stop traffic and wait until every beat has arrived or was dropped as expected
  task automatic drain(input int limit);
    int outstanding;
    for (int i = 0; i < 4; i++) begin
      ini_enabled[i] = 1'b0;
    end
    for (int waited = 0; waited < limit; waited++) begin
      outstanding = 0;
      for (int i = 0; i < 4; i++) begin
        for (int k = 0; k < 1024; k++) begin
          if (sb_valid[i][k] && sb_allowed[i][k][3:0] != 4'd0) begin
            outstanding++;
          end
        end
      end
      if (outstanding == 0 && ini_credits[0] == BUFFER_DEPTH && ini_credits[1] == BUFFER_DEPTH
          && ini_credits[2] == BUFFER_DEPTH && ini_credits[3] == BUFFER_DEPTH) begin
        break;
      end
      wait_cycles(1);
    end
    wait_cycles(20);
    for (int i = 0; i < 4; i++) begin
      check(ini_credits[i] == BUFFER_DEPTH, $sformatf("initiator %0d ends with %0d credits", i, ini_credits[i]));
      for (int k = 0; k < 1024; k++) begin
        if (sb_valid[i][k]) begin
          if (sb_allowed[i][k][4]) begin
            beats_dropped++;
          end else begin
            fail($sformatf("initiator %0d seq %0d to entry %0d was lost", i, sb_seq[i][k], sb_dest[i][k]));
          end
          sb_valid[i][k] = 1'b0;
        end
      end
    end
  endtask

  task automatic clear_faults(input logic [4:0] bits);
    safety_command(FAULT_CLEAR, {27'd0, bits});
    wait_cycles(8);
    fault_expected = fault_expected & ~bits;
    for (int b = 0; b < 5; b++) begin
      if (bits[b]) begin
        fault_rise[b] = -1;
      end
    end
  endtask

  task automatic expect_fault(input int bit_index, input int limit);
    for (int waited = 0; waited < limit; waited++) begin
      if (fault_status[bit_index]) begin
        return;
      end
      wait_cycles(1);
    end
    fail($sformatf("fault_status bit %0d never rose", bit_index));
  endtask

  task automatic read_slice_status(output logic [31:0] status [4]);
    for (int k = 0; k < 4; k++) begin
      ring_read(slice_status_address(k), status[k]);
    end
  endtask

  // Fabric reset, asserted and released between clock edges
  task automatic fabric_reset(input int cycles, input bit garbage);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    partners_reset();
    #(period_ns * 0.1);
    check(ini_credit == 4'd0 && tgt_valid == 4'd0 && tgt_ready == 4'd0,
          "outputs not low right after the fabric reset was asserted");
    reset_garbage = garbage;
    wait_cycles(cycles);
    @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1'b1;
    reset_garbage = 1'b0;
    ini_valid = '0;
    tgt_credit = '0;
  endtask

  // Fabric reset pulse between two edges or across exactly one edge, optionally with test_mode
  // set, which the caller clears again. The link partners share rst_n and forget their credits
  // with the crossbar.
  task automatic reset_pulse(input bit one_edge, input bit bypass);
    if (bypass) begin
      test_mode = 1'b1;
      wait_cycles(2);
    end
    @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b0;
    ports_ignored = bypass;
    partners_reset();
    for (int j = 0; j < 4; j++) begin
      set_target(j, 16, 2, 0);
    end
    ini_valid = '0;
    tgt_credit = '0;
    if (one_edge) begin
      @(posedge clk);
    end
    #(period_ns * 0.2);
    rst_n = 1'b1;
  endtask

  // Routes rewritten, and the initiators send from their first credit on
  task automatic restart_link();
    int measured;
    for (int entry = 0; entry < 8; entry++) begin
      route_write(entry, route_codeword(entry % 4), entry % 4);
    end
    measured = latency_count;
    latency_checked = 1'b1;
    for (int i = 0; i < 4; i++) begin
      ini_load[i] = 100;
      set_dests(i, i, 2, 4);
      ini_enabled[i] = 1'b1;
    end
    link_write(1'b0);
    wait_cycles(30);
    drain(200);
    latency_checked = 1'b0;
    check(latency_count > measured, "no beat was measured after the link restart");

    // link_enable is set-only, so writing it again owes no credits
    link_write(1'b0);
    for (int waited = 0; waited < 30; waited++) begin
      check(ini_credit == 4'd0, $sformatf("credit %b after a second write of link_enable", ini_credit));
      wait_cycles(1);
    end
  endtask

  // LINK written at power-up, and the fabric reset falls one fabric cycle after node 0 accepted
  // it, before the fabric could acknowledge. The initiators leave their own reset later than the
  // crossbar, so the command must complete without starting the link, and only the LINK write
  // that software issues afterwards may return the initiators' credits.
  task automatic run_link_reset();
    logic [31:0] data;
    logic [49:0] reply;
    for (int j = 0; j < 4; j++) begin
      set_target(j, 16, 2, 0);
    end
    route_fill(0, 64, 1'b0);
    ring_read(TOP_STATUS, data);
    check(data[2:0] == 3'b000, $sformatf("STATUS %h before the first LINK write", data));

    ring_reply_queue.delete();
    ring_send_queue.push_back({1'b1, TOP_LINK, 32'd1});
    @(ring_tick);
    @(posedge ring_clk);
    #(period_ns);
    rst_n = 1'b0;
    partners_reset();
    ini_in_reset = 1'b1;
    link_held = 1'b1;
    ready_rise_cycle = -1;
    wait_cycles(LINK_RESET_CYCLES);
    @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1'b1;
    $display("linkreset: fabric reset released in cycle %0d, initiators released %0d cycles later", cycle, INITIATOR_RESET_LAG);
    for (int j = 0; j < 4; j++) begin
      set_target(j, 16, 2, 0);
    end
    wait_cycles(INITIATOR_RESET_LAG);
    ini_in_reset = 1'b0;
    check(ring_reply_queue.size() == 1, "the LINK write never came back around the ring");
    if (ring_reply_queue.size() != 0) begin
      reply = ring_reply_queue.pop_front();
      check(reply[48] == 1'b1, "node 0 refused the LINK write before the fabric reset");
    end

    // The held-over command completes on the ring side and leaves link_enable clear
    top_idle();
    ring_read(TOP_STATUS, data);
    check(data[2] == 1'b0, $sformatf("link_enable set by the LINK write from before the fabric reset: STATUS %h", data));
    wait_cycles(20);

    link_held = 1'b0;
    link_write(1'b0);
    wait_link_credits();
    wait_cycles(20);
    for (int i = 0; i < 4; i++) begin
      check(ini_credits[i] == BUFFER_DEPTH, $sformatf("initiator %0d holds %0d credits after the second LINK write", i, ini_credits[i]));
      check(ini_first_credit_cycle[i] - ready_rise_cycle == LINK_TO_CREDIT,
            $sformatf("initiator %0d: first credit %0d cycles after tgt_ready rose", i, ini_first_credit_cycle[i] - ready_rise_cycle));
    end
    ring_read(TOP_STATUS, data);
    check(data[2] == 1'b1, $sformatf("link_enable clear after the second LINK write: STATUS %h", data));

    // The link carries traffic on the entries written after the reset
    for (int entry = 0; entry < 8; entry++) begin
      route_write(entry, route_codeword(entry % 4), entry % 4);
    end
    for (int i = 0; i < 4; i++) begin
      ini_load[i] = 100;
      set_dests(i, i, 2, 4);
      ini_enabled[i] = 1'b1;
    end
    wait_cycles(40);
    drain(200);
    check(beats_delivered > 0, "no beat arrived after the link start");
    $display("linkreset: tgt_ready rose in cycle %0d, %0d beats delivered afterwards", ready_rise_cycle, beats_delivered);
  endtask

  // Quiet crossbar, agents reseeded, and the signature counted from the first traffic cycle
  task automatic start_traffic_record();
    wait_cycles(SETTLE_CYCLES);
    seed_agents(seed);
    signature = '0;
    signature_start = int'(cycle) + 1;
    signature_on = 1'b1;
  endtask

  task automatic check_signature(input logic [31:0] expected, input string what);
    signature_on = 1'b0;
    $display("%s: arrival signature %h, reference model %h", what, signature, expected);
    check(signature == expected, $sformatf("%s: arrival timing differs from the reference model", what));
  endtask

  // Runs

  task automatic run_workload();
    int lowest;
    for (int j = 0; j < 4; j++) begin
      set_target(j, 16, 2, 0);
    end
    bring_up(1'b0);
    latency_checked = 1'b1;
    window_start = int'(cycle) + WORKLOAD_WARMUP;
    window_end = window_start + WORKLOAD_WINDOW;
    $display("FIGURE window_start_ns %0d", int'($realtime + WORKLOAD_WARMUP * period_ns));
    for (int i = 0; i < 4; i++) begin
      ini_enabled[i] = 1'b1;
      ini_load[i] = 100;
    end

    // Each initiator owns one target at a time, and the pairing rotates
    for (int rotation = 0; rotation * WORKLOAD_ROTATE < WORKLOAD_WARMUP + WORKLOAD_WINDOW + 20; rotation++) begin
      for (int i = 0; i < 4; i++) begin
        set_dests(i, (i + rotation) % 4, 2, 4);
      end
      wait_cycles(WORKLOAD_ROTATE);
    end
    $display("FIGURE window_end_ns %0d", int'($realtime));
    drain(200);
    lowest = window_beats[0];
    for (int j = 1; j < 4; j++) begin
      lowest = (window_beats[j] < lowest) ? window_beats[j] : lowest;
    end
    $display("workload: beats per target in %0d cycles: %0d %0d %0d %0d", WORKLOAD_WINDOW,
             window_beats[0], window_beats[1], window_beats[2], window_beats[3]);
    $display("FIGURE target_beats_per_cycle %0.4f", real'(lowest) / real'(WORKLOAD_WINDOW));
    $display("FIGURE latency_cycles %0d", latency_max);
    check(lowest >= (WORKLOAD_WINDOW * 99) / 100, "sustained workload below 0.99 beats per cycle");
  endtask

  task automatic run_random();
    int loads [4];
    int turnarounds [4];
    int credits [4];
    int jitters [4];
    int weights [12];
    if (seed == 1) begin
      credits = '{16, 8, 6, 12};
      turnarounds = '{1, 3, 2, 5};
      jitters = '{0, 4, 6, 10};
      loads = '{60, 60, 60, 60};
    end else begin
      credits = '{4, 16, 7, 10};
      turnarounds = '{1, 2, 4, 1};
      jitters = '{2, 0, 3, 12};
      loads = '{90, 90, 90, 90};
    end
    weights = '{0, 0, 0, 4, 1, 2, 3, 5, 6, 7, 0, 4};
    for (int j = 0; j < 4; j++) begin
      set_target(j, credits[j], turnarounds[j], jitters[j]);
    end
    bring_up(1'b0);
    start_traffic_record();
    for (int i = 0; i < 4; i++) begin
      ini_load[i] = loads[i];
      if (seed == 1) begin
        set_dests(i, 0, 8, 1);
      end else begin
        ini_dest_count[i] = 12;
        for (int k = 0; k < 12; k++) begin
          ini_dests[i][k] = weights[k];
        end
      end
      ini_enabled[i] = 1'b1;
    end
    wait_cycles(RANDOM_CYCLES);
    drain(2000);
    check_signature(RANDOM_SIGNATURE[(seed == 1) ? 0 : 1], "random");
    $display("random: %0d beats delivered, credits returned %0d %0d %0d %0d", beats_delivered,
             tgt_given[0], tgt_given[1], tgt_given[2], tgt_given[3]);
    for (int j = 0; j < 4; j++) begin
      check(tgt_received[j] > 0, $sformatf("target %0d received nothing", j));
    end
  endtask

  task automatic run_reset();
    logic [31:0] data;
    logic [31:0] status [4];
    logic [31:0] status_after [4];
    logic ack;
    int first_credit;
    int beats_before;
    run_link_reset();
    ring_write(SENSOR_CFG, {16'd0, SENSOR_CONFIG});
    for (int i = 0; i < 4; i++) begin
      ini_load[i] = 70;
      set_dests(i, 0, 8, 1);
      ini_enabled[i] = 1'b1;
    end

    // Initiator 3 also uses an unwritten entry, so a route error stands when the reset comes
    ini_dests[3][8] = 40;
    ini_dest_count[3] = 9;
    fault_expected[FAULT_ROUTE] = 1'b1;
    wait_cycles(200);
    check(fault_status[FAULT_ROUTE], "no route error before the fabric reset");
    read_slice_status(status);
    for (int k = 0; k < 4; k++) begin
      check(status[k][15:8] != 8'd0, $sformatf("slice %0d counted no route error before the fabric reset: %h", k, status[k]));
    end

    // Fabric reset alone in mid-traffic, with garbage on ini_valid and tgt_credit
    fork
      fabric_reset(200, 1'b1);
      begin
        wait_cycles(3);
        ring_write(TOP_ROUTE, {3'd0, route_codeword(3), 10'd0, 6'd20});
        ring_poll(TOP_STATUS, 32'h2, 32'h2, 10, data);
      end
    join
    $display("reset: fabric reset released at cycle %0d", cycle);
    for (int j = 0; j < 4; j++) begin
      set_target(j, 16, 2, 0);
    end
    route_now[20] = 3;

    // Ring-side registers kept, fabric link cleared
    top_idle();
    ring_read(TOP_LINK, data);
    check(data[0] == 1'b1, $sformatf("LINK lost its ring-side value in a fabric reset: %h", data));
    ring_read(TOP_STATUS, data);
    check(data[2] == 1'b0, $sformatf("link_enable survived the fabric reset: STATUS %h", data));
    ring_read(SENSOR_CFG, data);
    check(data[15:0] == SENSOR_CONFIG, $sformatf("SENSOR_CFG lost in a fabric reset: %h", data));
    ring_read(INJECT_STATUS, data);
    check(data == 32'd0, $sformatf("INJECT_STATUS %h after a fabric reset", data));
    ring_read(LOG_STATUS, data);
    check(data == 32'd0, $sformatf("LOG_STATUS %h after a fabric reset", data));
    for (int k = 0; k < 4; k++) begin
      ring_poll(slice_status_address(k), 32'hFFFF_FFFF, 32'd0, 10, data);
    end
    check(ini_credit == 4'd0 && tgt_ready == 4'd0, "credits or ready before link_enable");

    // First transfer as early as the protocol allows: in the cycle after the first credit.
    // Entry 5 routed before the reset and is left unwritten, for the check further down.
    for (int entry = 0; entry < 8; entry++) begin
      if (entry != 5) begin
        route_write(entry, route_codeword(entry % 4), entry % 4);
      end
    end
    latency_checked = 1'b1;
    for (int i = 0; i < 4; i++) begin
      ini_load[i] = 100;
      set_dests(i, (i == 0) ? 20 : ((i == 3) ? 4 : i), 1, 0);
      ini_enabled[i] = 1'b1;
    end
    link_write(1'b0);
    wait_cycles(20);
    for (int i = 0; i < 4; i++) begin
      ini_enabled[i] = 1'b0;
    end
    first_credit = ini_first_credit_cycle[0];
    drain(200);
    latency_checked = 1'b0;
    check(first_credit > 0, "no credit after link_enable");
    $display("reset: first credit in cycle %0d, %0d beats within the bound of %0d cycles", first_credit,
             latency_count, LATENCY_BOUND);
    check(latency_count >= 4, "the first beats after the reset were not measured");

    // The fabric reset left entry 5 invalid although it routed before, so beats to it are
    // dropped, credited and reported
    beats_before = beats_dropped;
    fault_expected[FAULT_ROUTE] = 1'b1;
    ini_load[1] = 100;
    set_dests(1, 5, 1, 0);
    ini_enabled[1] = 1'b1;
    wait_cycles(4);
    ini_enabled[1] = 1'b0;
    expect_fault(FAULT_ROUTE, 40);
    drain(200);
    check(beats_dropped > beats_before, "no beat to the entry cleared by the fabric reset was dropped");
    clear_faults(5'b00100);
    route_write(5, route_codeword(1), 1);

    // Ring reset alone in the middle of a command, with traffic running. A masked route error
    // from initiator 3 stands through it, and the slices' counts must not change.
    safety_command(FAULT_MASK, 32'h0000_0004);
    fault_mask = 5'b00100;
    fault_expected[FAULT_ROUTE] = 1'b1;
    for (int i = 0; i < 4; i++) begin
      ini_load[i] = 70;
      set_dests(i, 0, 8, 1);
      ini_enabled[i] = 1'b1;
    end
    ini_dests[3][8] = 41;
    ini_dest_count[3] = 9;
    wait_cycles(50);
    drain(200);
    wait_cycles(60);
    check(fault_status[FAULT_ROUTE] && !fault_alarm, $sformatf("masked route error: fault_status %b, fault_alarm %b", fault_status, fault_alarm));
    read_slice_status(status);
    for (int k = 0; k < 4; k++) begin
      check(status[k][15:8] != 8'd0, $sformatf("slice %0d counted no route error before the ring reset: %h", k, status[k]));
    end
    for (int i = 0; i < 4; i++) begin
      set_dests(i, 0, 8, 1);
      ini_enabled[i] = 1'b1;
    end
    wait_cycles(50);
    route_before[6] = 2;
    route_now[6] = 3;
    route_pending[6] = 1'b1;
    route_change[6] = -1;
    ring_send_queue.push_back({1'b1, TOP_ROUTE, {3'd0, route_codeword(3), 10'd0, 6'd6}});
    repeat (3) @(ring_tick);
    #1.1;
    ring_rst_n = 1'b0;
    #0.2;
    check(ring_out_valid == 1'b0, "ring_out_valid not low right after the ring reset was asserted");

    // A packet offered during the ring reset must be ignored
    ring_send_queue.push_back({1'b1, SENSOR_CFG, 32'h0000_0777});
    repeat (6) @(ring_tick);
    check(tgt_ready == 4'hF, "tgt_ready fell in a ring reset");
    #0.9;
    ring_rst_n = 1'b1;
    ring_send_queue.delete();

    // An access in the first ring cycle after the synchronized reset ends: the synchronizer
    // releases on the second ring_clk edge after the pin, so the packet is captured on the third
    @(posedge ring_clk);
    @(posedge ring_clk);
    ring_reply_queue.delete();
    ring_read(slice_id_address(0), data);
    check(data == (ID_BASE | 32'd2), $sformatf("first ring read after the ring reset returned %h", data));
    ring_read(SENSOR_CFG, data);
    check(data[15:0] == 16'h0000, $sformatf("SENSOR_CFG kept %h through a ring reset", data));

    // The sensor has no reset pin and keeps its configuration, so readings go on
    ring_read(SENSOR_READING, data);
    check_readings(data);
    ring_read(TOP_LINK, data);
    check(data[1:0] == 2'b00, $sformatf("LINK ring-side copy kept %h through a ring reset", data));
    ring_read(TOP_STATUS, data);
    check(data[2] == 1'b1, $sformatf("link_enable lost in a ring reset: STATUS %h", data));

    // Fault status, mask and counts live in the fabric. The ring-side copy of FAULT_MASK is cleared.
    check(fault_status == 5'b00100 && !fault_alarm,
          $sformatf("fault_status %b, fault_alarm %b after the ring reset, expected the masked route error", fault_status, fault_alarm));
    ring_poll(FAULT_STATUS, 32'hFFFF_FFFF, 32'h0000_0004, 10, data);
    ring_read(FAULT_MASK, data);
    check(data[4:0] == 5'd0, $sformatf("FAULT_MASK kept %h through a ring reset", data));
    for (int k = 0; k < 4; k++) begin
      ring_poll(slice_status_address(k), 32'hFFFF_FFFF, status[k], 10, status_after[k]);
    end
    clear_faults(5'b00100);
    safety_command(FAULT_MASK, 32'd0);
    fault_mask = 5'd0;

    // The command in flight either completed or never started; the node must take the next one
    route_now[6] = 2;
    route_write(6, route_codeword(3), 3);
    wait_cycles(100);

    // A second ring reset under traffic, and a route write to node 0 as the first packet after it.
    // Entry 7 moves from target 3 to target 0, and the arrival checks hold every later beat to it.
    @(ring_tick);
    #1.1;
    ring_rst_n = 1'b0;
    repeat (4) @(ring_tick);
    #0.9;
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    @(posedge ring_clk);
    ring_reply_queue.delete();
    route_before[7] = 3;
    route_now[7] = 0;
    route_pending[7] = 1'b1;
    route_change[7] = -1;
    ring_access(1'b1, TOP_ROUTE, {3'd0, route_codeword(0), 10'd0, 6'd7}, ack, data);
    check(ack, "the first ring write after a ring reset was refused");
    top_idle();
    wait_cycles(4);
    route_pending[7] = 1'b0;
    ini_load[0] = 100;
    set_dests(0, 7, 1, 0);
    wait_cycles(30);
    drain(400);
    check(tgt_ready == 4'hF, "tgt_ready fell after the ring reset");
    route_write(7, route_codeword(3), 3);

    short_resets();
  endtask

  // Fabric resets shorter than the synchronizer's, in mid-traffic and while the initial credits
  // are still owed: a pulse between two edges and one across a single edge, which the
  // synchronizer stretches, and one across a single edge with test_mode set. The last reaches
  // the partitions through their reset registers alone, so each slice is reset for one cycle and
  // its shadow leaves reset after the primary already runs. No fault may rise after any of them.
  task automatic short_resets();
    logic [31:0] data;
    int measured;
    for (int variant = 0; variant < 6; variant++) begin
      bit one_edge;
      bit bypass;
      one_edge = variant >= 2;
      bypass = variant >= 4;
      if (variant % 2 == 0) begin
        for (int i = 0; i < 4; i++) begin
          ini_load[i] = 100;
          set_dests(i, 0, 8, 1);
          ini_enabled[i] = 1'b1;
        end
        wait_cycles(60);
        reset_pulse(one_edge, bypass);
      end else begin

        // The pulse comes once the first beats have arrived, while the initial credits and
        // the credits of those beats are still owed
        for (int entry = 0; entry < 8; entry++) begin
          route_write(entry, route_codeword(entry % 4), entry % 4);
        end
        measured = latency_count;
        latency_checked = 1'b1;
        for (int i = 0; i < 4; i++) begin
          ini_load[i] = 100;
          set_dests(i, i, 2, 4);
          ini_enabled[i] = 1'b1;
        end
        fork
          link_write(1'b0);
          begin
            for (int waited = 0; waited < 400 && ini_first_credit_cycle[0] < 0; waited++) begin
              wait_cycles(1);
            end
            for (int waited = 0; waited < 20 && latency_count == measured; waited++) begin
              wait_cycles(1);
            end
            check(latency_count > measured, $sformatf("pulse %0d: no beat arrived after the initial credits", variant));
            reset_pulse(one_edge, bypass);
          end
        join
        latency_checked = 1'b0;
      end

      if (bypass) begin

        // The specification gives the link ports no outcome for a reset with test_mode set, so
        // the partners ignore them until an ordinary reset. The fault outputs are still checked.
        // test_mode falls only once the synchronizer has long released, so that the reset seen
        // by the design does not pulse again.
        wait_cycles(40);
        test_mode = 1'b0;
        fabric_reset(20, 1'b0);
        ports_ignored = 1'b0;
        for (int j = 0; j < 4; j++) begin
          set_target(j, 16, 2, 0);
        end
      end else if (variant % 2 == 0) begin

        // Nothing moves until link_enable is set again
        for (int waited = 0; waited < 30; waited++) begin
          check(ini_credit == 4'd0 && tgt_ready == 4'd0 && tgt_valid == 4'd0,
                $sformatf("pulse %0d: credit %b, ready %b, valid %b before link_enable", variant, ini_credit, tgt_ready, tgt_valid));
          wait_cycles(1);
        end
        ring_read(TOP_STATUS, data);
        check(data[2] == 1'b0, $sformatf("pulse %0d: link_enable survived the fabric reset, STATUS %h", variant, data));
      end

      // A LINK command still in flight at the reset may be applied again after it, so the
      // initiators may already hold their credits. A further write must add none.
      if (variant % 2 == 1) begin
        restart_link();
      end
      begin
        string kind;
        kind = one_edge ? "one edge" : "between edges";
        if (bypass) begin
          kind = {kind, ", test_mode"};
        end
        $display("reset: pulse %0d (%s) done in cycle %0d", variant, kind, cycle);
      end
    end
  endtask

  task automatic run_reroute();
    int targets [4];
    for (int j = 0; j < 4; j++) begin
      set_target(j, 16, 1, 0);
    end
    bring_up(1'b0);
    route_write(REROUTE_ENTRY, route_codeword(1), 1);
    change_count = 0;
    for (int i = 0; i < 4; i++) begin
      ini_load[i] = 100;
      if (i == 0) begin
        set_dests(i, REROUTE_ENTRY, 1, 0);
      end else begin
        set_dests(i, i, 2, 4);
      end
      ini_enabled[i] = 1'b1;
    end
    targets = '{2, 3, 0, 1};
    for (int k = 0; k < 4; k++) begin
      wait_cycles(REROUTE_GAP);
      route_write(REROUTE_ENTRY, route_codeword(targets[k]), targets[k]);
    end
    wait_cycles(100);
    drain(400);
    for (int k = 0; k < change_count; k++) begin
      check(change_last_old[k] < change_first_new[k],
            $sformatf("rewrite %0d: a beat at the old target %0d (seq %0d) came after one at the new target %0d (seq %0d)",
                      k, change_old[k], change_last_old[k], change_new[k], change_first_new[k]));
      check(change_first_new[k] < (1 << 30), $sformatf("rewrite %0d: no beat reached the new target", k));
    end
    $display("reroute: %0d beats delivered over %0d rewrites", beats_delivered, change_count);
  endtask

  task automatic run_ecc();
    logic [31:0] counts_start [4];
    logic [31:0] counts_mid [4];
    logic [31:0] counts_end [4];
    logic [31:0] counts_double [4];
    logic [31:0] data;
    for (int j = 0; j < 4; j++) begin
      set_target(j, 16, 1, 0);
    end
    bring_up(1'b0);
    route_write(8, route_codeword(2), 2);
    route_write(11, route_codeword(3), 3);
    read_slice_status(counts_start);
    for (int k = 0; k < 4; k++) begin
      check(counts_start[k] == 32'd0, $sformatf("slice %0d STATUS %h before any event", k, counts_start[k]));
    end

    // Single errors: corrected on lookup under traffic, then scrubbed once each
    ini_load[0] = 100;
    set_dests(0, 8, 1, 0);
    ini_load[1] = 100;
    set_dests(1, 11, 1, 0);
    ini_enabled[0] = 1'b1;
    ini_enabled[1] = 1'b1;
    for (int k = 0; k < 4; k++) begin
      route_write(8 + k, SINGLE_ERROR_WORDS[k], SINGLE_ERROR_TARGETS[k]);
    end
    wait_cycles(200);
    read_slice_status(counts_mid);
    wait_cycles(200);
    read_slice_status(counts_end);
    drain(200);
    for (int k = 0; k < 4; k++) begin
      check(counts_mid[k][7:0] - counts_start[k][7:0] == 8'd4,
            $sformatf("slice %0d corrected %0d entries, expected 4", k, counts_mid[k][7:0] - counts_start[k][7:0]));
      check(counts_end[k][7:0] == counts_mid[k][7:0], $sformatf("slice %0d keeps correcting: %0d then %0d", k, counts_mid[k][7:0], counts_end[k][7:0]));
      check(counts_mid[k][15:8] == counts_start[k][15:8], $sformatf("slice %0d counted route errors for single errors", k));
    end

    // Double error: dropped with the credit returned, route error reported
    route_write(12, DOUBLE_ERROR_WORD, 4);
    fault_expected[FAULT_ROUTE] = 1'b1;
    ini_load[3] = 100;
    set_dests(3, 12, 1, 0);
    ini_enabled[3] = 1'b1;
    wait ((ini_seq[3] >= DOUBLE_ERROR_BEATS));
    ini_enabled[3] = 1'b0;
    expect_fault(FAULT_ROUTE, 40);
    check(fault_alarm == 1'b1, "no fault_alarm for a route error");
    ring_poll(FAULT_STATUS, 32'h1F, 32'h04, 10, data);
    drain(200);
    read_slice_status(counts_end);
    for (int k = 0; k < 4; k++) begin
      check(counts_end[k][15:8] - counts_start[k][15:8] == 8'(DOUBLE_ERROR_BEATS),
            $sformatf("slice %0d counted %0d route errors, expected %0d", k, counts_end[k][15:8] - counts_start[k][15:8], DOUBLE_ERROR_BEATS));
      check(counts_end[k][7:0] == counts_mid[k][7:0], $sformatf("slice %0d scrubbed an uncorrectable entry", k));
    end
    check(fault_status == 5'b00100, $sformatf("fault_status %b after a double error", fault_status));
    clear_faults(5'b00100);
    check(fault_status == 5'd0 && fault_alarm == 1'b0, "route error not cleared");

    // Invalid entry with the route error masked: status set, alarm quiet
    safety_command(FAULT_MASK, 32'h4);
    fault_mask = 5'b00100;
    ring_read(FAULT_MASK, data);
    check(data[4:0] == 5'b00100, $sformatf("FAULT_MASK reads %h", data));
    route_write(13, INVALID_WORD, 4);
    fault_expected[FAULT_ROUTE] = 1'b1;
    set_dests(3, 13, 1, 0);
    ini_enabled[3] = 1'b1;
    wait ((ini_seq[3] >= DOUBLE_ERROR_BEATS + MASKED_ERROR_BEATS));
    ini_enabled[3] = 1'b0;
    expect_fault(FAULT_ROUTE, 40);
    drain(200);
    check(fault_alarm == 1'b0, "fault_alarm rose for a masked source");
    read_slice_status(counts_mid);
    for (int k = 0; k < 4; k++) begin
      check(counts_mid[k][15:8] - counts_end[k][15:8] == 8'(MASKED_ERROR_BEATS),
            $sformatf("slice %0d counted %0d route errors for the invalid entry", k, counts_mid[k][15:8] - counts_end[k][15:8]));
    end
    clear_faults(5'b00100);
    safety_command(FAULT_MASK, 32'h0);
    fault_mask = '0;

    // Whole table, filled twice with every route bit inverted between the fills. The
    // reserved bits are ignored, every entry decodes clean whichever initiator looks it up,
    // and neither the writes nor the scrubber count a correction.
    for (int fill = 0; fill < 2; fill++) begin
      drain(400);
      read_slice_status(counts_start);
      route_fill(0, 64, fill);
      for (int i = 0; i < 4; i++) begin
        ini_load[i] = 100;
        set_dests(i, 0, 64, 1);
        ini_enabled[i] = 1'b1;
      end
      wait_cycles(TABLE_TRAFFIC);
      read_slice_status(counts_mid);
      for (int k = 0; k < 4; k++) begin
        check(counts_mid[k] == counts_start[k], $sformatf("slice %0d STATUS %h, then %h over a clean table", k, counts_start[k], counts_mid[k]));
      end
    end
    counts_start = counts_mid;

    // Single errors planted under traffic across entries 16 to 61, each scrubbed exactly once
    for (int k = 0; k < TABLE_PLANTS; k++) begin
      int entry;
      entry = TABLE_FIRST_PLANT + 3 * k;
      route_write(entry, secded_encode(table_byte(entry, 1)) ^ 13'(1 << (k % 13)), table_target(entry, 1));
    end
    wait_cycles(TABLE_SETTLE);
    read_slice_status(counts_mid);
    wait_cycles(TABLE_SETTLE);
    read_slice_status(counts_end);
    drain(400);
    for (int k = 0; k < 4; k++) begin
      check(counts_mid[k][7:0] - counts_start[k][7:0] == 8'(TABLE_PLANTS),
            $sformatf("slice %0d scrubbed %0d planted errors, expected %0d", k, counts_mid[k][7:0] - counts_start[k][7:0], TABLE_PLANTS));
      check(counts_end[k] == counts_mid[k], $sformatf("slice %0d STATUS %h, then %h after the scrub", k, counts_mid[k], counts_end[k]));
      check(counts_end[k][31:8] == counts_start[k][31:8], $sformatf("slice %0d STATUS %h after planting single errors", k, counts_end[k]));
    end

    // Single errors met by every lookup port. A stuck or inverted codeword bit on one port's
    // read path is corrected like any single error, and shows only on an entry that already
    // holds an error on another bit. Each initiator's entries set every bit to 1 and every bit
    // but the valid bit to 0 with the error elsewhere. The valid bit comes last, with double
    // errors.
    begin
      bit used [64];
      for (int phase = 0; phase < LOOKUP_PHASES; phase++) begin
        for (int i = 0; i < 4; i++) begin
          check(!used[lookup_error_entry(phase, i)], $sformatf("entry %0d is used twice", lookup_error_entry(phase, i)));
          used[lookup_error_entry(phase, i)] = 1'b1;
        end
      end
    end
    for (int i = 0; i < 4; i++) begin
      logic [12:0] zeros;
      logic [12:0] ones;
      zeros = '0;
      ones = '0;
      for (int phase = 0; phase < LOOKUP_PHASES; phase++) begin
        logic [12:0] word;
        int flip;
        flip = lookup_error_flip(phase, i);
        word = secded_encode(lookup_error_byte(phase, i)) ^ 13'(1 << flip);
        for (int b = 0; b < 13; b++) begin
          if (b != flip) begin
            zeros[b] = zeros[b] | !word[b];
            ones[b] = ones[b] | word[b];
          end
        end
      end
      check(zeros == 13'h1F7F && ones == 13'h1FFF,
            $sformatf("initiator %0d: erroneous entries leave bits out (zeros %h, ones %h)", i, zeros, ones));
    end

    // The scrubber can repair an entry three cycles after the write, so each initiator sends to
    // its own entry and target in every cycle while its error is written, and must never wait
    // for a credit.
    drain(400);
    read_slice_status(counts_start);
    for (int phase = 0; phase < LOOKUP_PHASES; phase++) begin
      int stalls [4];
      for (int i = 0; i < 4; i++) begin
        route_write(lookup_error_entry(phase, i), secded_encode(lookup_error_byte(phase, i)), (phase + i) % 4);
      end
      for (int i = 0; i < 4; i++) begin
        ini_load[i] = 100;
        set_dests(i, lookup_error_entry(phase, i), 1, 0);
        ini_enabled[i] = 1'b1;
      end
      wait_cycles(LOOKUP_SETTLE);
      stalls = ini_stalls;
      for (int i = 0; i < 4; i++) begin
        route_write(lookup_error_entry(phase, i),
                    secded_encode(lookup_error_byte(phase, i)) ^ 13'(1 << lookup_error_flip(phase, i)), (phase + i) % 4);
      end
      wait_cycles(8);
      for (int i = 0; i < 4; i++) begin
        check(ini_stalls[i] == stalls[i], $sformatf("phase %0d: initiator %0d waited %0d cycles for credits",
                                                    phase, i, ini_stalls[i] - stalls[i]));
      end
    end
    wait_cycles(TABLE_SETTLE);
    read_slice_status(counts_mid);
    wait_cycles(TABLE_SETTLE);
    read_slice_status(counts_end);
    drain(400);
    for (int k = 0; k < 4; k++) begin
      check(counts_mid[k][7:0] - counts_start[k][7:0] == 8'(4 * LOOKUP_PHASES),
            $sformatf("slice %0d scrubbed %0d erroneous entries, expected %0d", k, counts_mid[k][7:0] - counts_start[k][7:0], 4 * LOOKUP_PHASES));
      check(counts_end[k] == counts_mid[k], $sformatf("slice %0d STATUS %h, then %h after the scrub", k, counts_mid[k], counts_end[k]));
      check(counts_end[k][31:8] == counts_start[k][31:8], $sformatf("slice %0d STATUS %h after lookups of single errors", k, counts_end[k]));
    end

    // A valid bit read as 1 turns a double error that clears it into a single one, which would
    // route the beat. Each initiator sends a few beats, one initiator after the other, so every
    // drop counts in a cycle of its own.
    fault_expected[FAULT_ROUTE] = 1'b1;
    for (int i = 0; i < 4; i++) begin
      route_write(lookup_error_entry(0, i),
                  secded_encode(lookup_error_byte(0, i)) ^ 13'h080 ^ 13'(1 << lookup_error_flip(0, i)), 4);
    end
    for (int i = 0; i < 4; i++) begin
      int first;
      first = ini_seq[i];
      set_dests(i, lookup_error_entry(0, i), 1, 0);
      ini_enabled[i] = 1'b1;
      wait ((ini_seq[i] >= first + DOUBLE_ERROR_BEATS));
      ini_enabled[i] = 1'b0;
      wait_cycles(4);
    end
    expect_fault(FAULT_ROUTE, 40);
    drain(200);
    read_slice_status(counts_double);
    for (int k = 0; k < 4; k++) begin
      check(counts_double[k][15:8] - counts_end[k][15:8] == 8'(4 * DOUBLE_ERROR_BEATS),
            $sformatf("slice %0d counted %0d route errors for cleared valid bits, expected %0d", k,
                      counts_double[k][15:8] - counts_end[k][15:8], 4 * DOUBLE_ERROR_BEATS));
      check(counts_double[k][7:0] == counts_end[k][7:0], $sformatf("slice %0d scrubbed an uncorrectable entry", k));
    end
    check(fault_status == 5'b00100, $sformatf("fault_status %b after double errors on the valid bit", fault_status));
    clear_faults(5'b00100);
    $display("ecc: %0d beats delivered, %0d dropped", beats_delivered, beats_dropped);
  endtask

  // The three data words and the write go back to back; the next pattern waits for the command
  // Pattern n comes from initiator 3 to entry 60 + n % 4 in layout 0, from initiator n % 4 to
  // the same entry in layout 1, and from initiator n / 4 % 4 to entry n % 8 in layout 2
  task automatic write_patterns(input int count, input int layout);
    logic [83:0] pattern;
    logic [48:0] packets [4];
    logic [3:0] acks;
    for (int n = 0; n < count; n++) begin
      case (layout)
        0: pattern = pattern_word(n, 3, 60 + n % 4);
        1: pattern = pattern_word(n, n % 4, 60 + n % 4);
        default: pattern = pattern_word(n, n / 4 % 4, n % 8);
      endcase
      packets[0] = {1'b1, PATTERN_DATA0, 4'd0, pattern[27:0]};
      packets[1] = {1'b1, PATTERN_DATA1, 4'd0, pattern[55:28]};
      packets[2] = {1'b1, PATTERN_DATA2, 4'd0, pattern[83:56]};
      packets[3] = {1'b1, PATTERN_WRITE, 32'(n)};
      safety_idle();
      ring_burst(packets, acks);
      check(acks[2:0] == 3'b111, $sformatf("pattern data writes refused: %b", acks));
      if (!acks[3]) begin
        safety_command(PATTERN_WRITE, 32'(n));
      end
    end
    safety_idle();
  endtask

  task automatic inject(input logic [31:0] word);
    logic [31:0] data;
    safety_command(INJECT, word);
    ring_poll(INJECT_STATUS, 32'h0100_0000, 32'h0, 40, data);
  endtask

  task automatic read_proven(output logic [351:0] proven);
    logic [31:0] data;
    for (int w = 0; w < 11; w++) begin
      safety_command(PROVEN_SELECT, 32'(w));
      ring_read(PROVEN_DATA, data);
      proven[32*w +: 32] = data;
    end
  endtask

  task automatic read_record(input int index, output logic [127:0] record);
    logic [31:0] data;
    safety_command(LOG_SELECT, 32'(index));
    for (int w = 0; w < 4; w++) begin
      ring_read(LOG_DATA0 + 16'(w), data);
      record[32*w +: 32] = data;
    end
  endtask

  // All initiators to their own targets, so that every lane group carries traffic
  task automatic traffic_burst(input int cycles);
    for (int i = 0; i < 4; i++) begin
      ini_load[i] = 100;
      set_dests(i, i, 2, 4);
      ini_enabled[i] = 1'b1;
    end
    wait_cycles(cycles);
    drain(200);
  endtask

  // The initiators in the mask fill their buffers towards a target that returns no credits
  task automatic hold_buffers(input logic [3:0] initiators, input int target);
    tgt_hold[target] = 1'b1;
    for (int i = 0; i < 4; i++) begin
      if (initiators[i]) begin
        ini_load[i] = 100;
        set_dests(i, target, 1, 0);
        ini_enabled[i] = 1'b1;
      end
    end
    wait_cycles(HOLD_FILL);
    for (int i = 0; i < 4; i++) begin
      ini_enabled[i] = 1'b0;
      if (initiators[i]) begin
        check(ini_credits[i] == 0, $sformatf("initiator %0d still holds %0d credits with target %0d stalled", i, ini_credits[i], target));
      end
    end
  endtask

  task automatic release_buffers(input int target);
    tgt_hold[target] = 1'b0;
    drain(400);
  endtask

  // Exactly one test beat of a pattern in compare layout reached its target's pins
  task automatic check_test_beat(input int seen, input int pattern);
    if (test_seen_target.size() != seen + 1) begin
      fail($sformatf("pattern %0d: %0d test beats on the target pins, expected one", pattern, test_seen_target.size() - seen));
      return;
    end
    check(test_seen_target[seen] == pattern % 4 && test_seen_lane[seen] == test_lane(pattern),
          $sformatf("pattern %0d: test beat %h at target %0d, expected %h at target %0d", pattern,
                    test_seen_lane[seen], test_seen_target[seen], test_lane(pattern), pattern % 4));
  endtask

  task automatic run_selftest();
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [31:0] log_before;
    logic [31:0] data;
    logic [31:0] slices_before [4];
    logic [31:0] slices_after [4];
    logic [351:0] proven;
    logic [351:0] expected;
    int arrival;
    int injected;
    for (int j = 0; j < 4; j++) begin
      set_target(j, 16, 1, 0);
    end

    // Snapshots of the safety partition start from zero
    ring_read(INJECT_STATUS, data);
    check(data == 32'd0, $sformatf("INJECT_STATUS %h after reset", data));
    ring_read(LOG_STATUS, data);
    check(data == 32'd0, $sformatf("LOG_STATUS %h after reset", data));
    ring_read(FAULT_STATUS, data);
    check(data == 32'd0, $sformatf("FAULT_STATUS %h after reset", data));
    write_patterns(64, 0);
    for (int j = 0; j < 4; j++) begin
      route_write(60 + j, route_codeword(j), j);
    end
    bring_up(1'b1);
    ring_read(INJECT_STATUS, status_before);
    ring_read(LOG_STATUS, log_before);
    read_slice_status(slices_before);

    // Announced flips, each exactly on the tagged cycle
    expected = '0;
    for (int k = 0; k < 7; k++) begin
      inject(inject_word(PROOF_PATTERN[k], 1'b1, PROOF_INDEX[k], 1'b0, 0));
      expected[PROOF_INDEX[k]] = 1'b1;
    end
    wait_cycles(20);
    ring_read(INJECT_STATUS, status_after);
    check(status_after[7:0] - status_before[7:0] == 8'd7, $sformatf("INJECT_STATUS %h: 7 beats not issued", status_after));
    check(status_after[15:8] - status_before[15:8] == 8'd7, $sformatf("INJECT_STATUS %h: 7 bits not proven", status_after));
    check(status_after[23:16] == status_before[23:16], $sformatf("INJECT_STATUS %h: self-test failures", status_after));
    read_proven(proven);
    check(proven == expected, $sformatf("proven bits %h, expected %h", proven, expected));
    read_slice_status(slices_after);
    for (int k = 0; k < 4; k++) begin
      check(slices_after[k][23:16] - slices_before[k][23:16] == 8'd7,
            $sformatf("slice %0d counted %0d compare flags for 7 flips", k, slices_after[k][23:16] - slices_before[k][23:16]));
    end
    ring_read(LOG_STATUS, data);
    check(data == log_before, $sformatf("expected mismatches were logged: LOG_STATUS %h", data));

    // A second, unannounced difference in a tagged cycle is a real mismatch. Traffic from
    // initiator 0 keeps target 2 busy, so the test beat waits in its slot and leaves its slice
    // in the cycle after the last traffic beat left, which the target port shows.
    ini_load[0] = 100;
    set_dests(0, 2, 1, 0);
    ini_enabled[0] = 1'b1;
    wait_cycles(30);
    fault_expected[FAULT_MISMATCH] = 1'b1;
    ring_write(INJECT, inject_word(2, 1'b1, EXTRA_FLIP_INDEX, 1'b1, EXTRA_SECOND_INDEX));
    check(fault_status == 5'd0, "mismatch before the test beat left its slot");
    ini_enabled[0] = 1'b0;
    expect_fault(FAULT_MISMATCH, 60);
    drain(100);
    arrival = arrival_cycle[2];
    $display("selftest: test beat left its slice in cycle %0d, fault_status bit 0 in cycle %0d", arrival, fault_rise[FAULT_MISMATCH]);
    $display("FIGURE fault_latency_cycles %0d", fault_rise[FAULT_MISMATCH] - arrival);
    check(fault_rise[FAULT_MISMATCH] - arrival == MISMATCH_LATENCY && MISMATCH_LATENCY <= SHADOW_DELAY + 5 && MISMATCH_LATENCY <= LATENCY_BOUND,
          $sformatf("a second difference in a tagged cycle took %0d cycles to fault_status, expected %0d", fault_rise[FAULT_MISMATCH] - arrival,
                    MISMATCH_LATENCY));
    safety_idle();
    ring_poll(INJECT_STATUS, 32'h0100_0000, 32'h0, 40, data);
    check(fault_status == 5'b00001, $sformatf("fault_status %b after a second difference", fault_status));
    check(data[15:8] == status_after[15:8] && data[23:16] == status_after[23:16],
          $sformatf("INJECT_STATUS %h: a polluted flip proved a bit or failed the self-test", data));
    ring_poll(LOG_STATUS, 32'h1FF0, 32'((log_before[12:4] + 1) << 4), 10, data);
    inject(inject_word(2, 1'b1, EXTRA_FLIP_INDEX, 1'b0, 0));
    clear_faults(5'b00001);

    // The extra flip alone acts on a test beat that carries no announced flip, so its compare
    // cycle is untagged and the difference is a real mismatch. Target 3 is kept busy as above
    // to learn the cycle in which the test beat leaves its slice.
    ini_load[0] = 100;
    set_dests(0, 3, 1, 0);
    ini_enabled[0] = 1'b1;
    wait_cycles(30);
    fault_expected[FAULT_MISMATCH] = 1'b1;
    ring_write(INJECT, inject_word(3, 1'b0, 0, 1'b1, LATENCY_EXTRA_INDEX));
    check(fault_status == 5'd0, "mismatch before the untagged test beat left its slot");
    ini_enabled[0] = 1'b0;
    expect_fault(FAULT_MISMATCH, 60);
    drain(100);
    arrival = arrival_cycle[3];
    $display("selftest: untagged test beat left its slice in cycle %0d, fault_status bit 0 in cycle %0d", arrival, fault_rise[FAULT_MISMATCH]);
    $display("FIGURE extra_flip_latency_cycles %0d", fault_rise[FAULT_MISMATCH] - arrival);
    check(fault_rise[FAULT_MISMATCH] - arrival == MISMATCH_LATENCY,
          $sformatf("the extra flip alone took %0d cycles to fault_status, expected %0d", fault_rise[FAULT_MISMATCH] - arrival, MISMATCH_LATENCY));
    safety_idle();
    ring_poll(INJECT_STATUS, 32'h0100_0000, 32'h0, 40, data);
    check(fault_status == 5'b00001, $sformatf("fault_status %b after the extra flip alone", fault_status));
    clear_faults(5'b00001);

    // The flip settings stay on between test beats, but traffic beats are never flipped
    arrival_cycle[3] = -1;
    ini_load[0] = 100;
    set_dests(0, 3, 1, 0);
    injected = ini_seq[0] + 8;
    ini_enabled[0] = 1'b1;
    wait ((ini_seq[0] >= injected));
    ini_enabled[0] = 1'b0;
    drain(100);
    check(arrival_cycle[3] > 0, "no traffic beat reached target 3 with the extra flip left on");
    check(fault_status == 5'd0, $sformatf("fault_status %b: a flip setting touched traffic", fault_status));
    inject(inject_word(0, 1'b1, 75, 1'b0, 0));
    wait_cycles(10);
    clear_faults(5'b00001);

    slot_cases();

    // Self-test under contention: two phases of equal traffic, the second with test beats
    for (int phase = 0; phase < 2; phase++) begin
      fabric_reset(12, 1'b0);
      for (int j = 0; j < 4; j++) begin
        set_target(j, 8, 2, 3);
        route_write(60 + j, route_codeword(j), j);
      end
      bring_up(phase == 1);

      // Test beats from pattern to pattern, each proving the test tag of target 0, wherever it goes
      if (phase == 1) begin
        inject(inject_word(0, 1'b1, tag_bit(0), 1'b0, 0));
        ring_read(INJECT_STATUS, status_before);
        safety_command(INJECT_AUTO, 32'h0000_0801);
      end
      phase_index = phase;
      for (int i = 0; i < 4; i++) begin
        ini_seq[i] = 0;
        for (int s = 0; s < PHASE_BEATS; s++) begin
          phase_offset[phase][i][s] = -1;
        end
      end
      start_traffic_record();
      phase_start = signature_start;
      phase_record = 1'b1;
      for (int i = 0; i < 3; i++) begin
        ini_load[i] = PHASE_LOAD;
        set_dests(i, 0, 8, 1);
        ini_enabled[i] = 1'b1;
      end
      wait_cycles(PHASE_CYCLES);
      for (int i = 0; i < 4; i++) begin
        ini_enabled[i] = 1'b0;
      end
      drain(400);
      phase_record = 1'b0;
      check_signature(PHASE_SIGNATURE, (phase == 1) ? "selftest phase with test beats" : "selftest phase without test beats");
      if (phase == 1) begin
        safety_command(INJECT_AUTO, 32'h0000_0800);
        ring_poll(INJECT_STATUS, 32'h0100_0000, 32'h0, 40, status_after);
        injected = int'(status_after[7:0] - status_before[7:0]);
        check(injected >= PHASE_CYCLES / 40, $sformatf("only %0d test beats under contention", injected));
        check(status_after[15:8] - status_before[15:8] == status_after[7:0] - status_before[7:0],
              $sformatf("%0d test beats under contention proved %0d bits", injected, status_after[15:8] - status_before[15:8]));
        check(status_after[23:16] == status_before[23:16], "self-test failures under contention");
        $display("selftest: %0d test beats under contention", injected);
      end
    end
    for (int i = 0; i < 3; i++) begin
      for (int s = 0; s < PHASE_BEATS; s++) begin
        if (phase_offset[0][i][s] != phase_offset[1][i][s] || (phase_offset[0][i][s] >= 0 && phase_target[0][i][s] != phase_target[1][i][s])) begin
          fail($sformatf("initiator %0d seq %0d arrived in cycle %0d without test beats, %0d with them", i, s,
                         phase_offset[0][i][s], phase_offset[1][i][s]));
          break;
        end
      end
    end
    compare_sweep();
  endtask

  // Target held with exactly one traffic head of initiator 0 waiting for its credit
  task automatic hold_one_head(input int target, input int entry);
    int credits;
    int start;
    int received;
    tgt_hold[target] = 1'b1;
    credits = tgt_given[target] - tgt_dropped_credits[target] - tgt_received[target];
    received = tgt_received[target];
    start = ini_seq[0];
    ini_load[0] = 100;
    set_dests(0, entry, 1, 0);
    ini_enabled[0] = 1'b1;
    wait ((ini_seq[0] >= start + credits + 1));
    ini_enabled[0] = 1'b0;
    for (int waited = 0; waited < 100 && tgt_received[target] < received + credits; waited++) begin
      wait_cycles(1);
    end
    wait_cycles(10);
    check(tgt_received[target] == received + credits,
          $sformatf("target %0d received %0d of the %0d beats it had credits for", target, tgt_received[target] - received, credits));
  endtask

  // An INJECT, then a second one repeated in every ring cycle; exactly one repeat must be taken
  task automatic queue_inject(input logic [31:0] first, input logic [31:0] second, output int sent, output int taken);
    logic [48:0] packets [$];
    bit acks [$];
    int count;
    packets.push_back({1'b1, INJECT, first});
    for (int k = 0; k < 12; k++) begin
      packets.push_back({1'b1, INJECT, second});
    end
    ring_stream(packets, acks, sent);
    check(acks[0], "the first INJECT was refused");
    taken = -1;
    count = 0;
    for (int k = 1; k < acks.size(); k++) begin
      if (acks[k]) begin
        count++;
        taken = (taken < 0) ? k : taken;
      end
    end
    check(count == 1, $sformatf("%0d repeats of the second INJECT were taken, expected one", count));
  endtask

  // The second INJECT must reach node 1 (three ring cycles after it was sent) while the first
  // beat's window is still open, or the case proves nothing. That window opened at least four
  // cycles before the first beat reached the pins, and the fabric takes a command a few cycles
  // after the node.
  function automatic void check_queued_in_time(input int sent, input int taken, input int first_pins);
    int reached;
    reached = sent + (16 * (taken + 3) + 2) / 3;
    check(taken > 0 && reached + 8 <= first_pins + 56,
          $sformatf("the second INJECT reached node 1 in cycle %0d, too late for the first beat on the pins in cycle %0d", reached, first_pins));
  endfunction

  // Test-slot limit and INJECT while a test beat is in flight, with patterns in layout 0 (pattern n
  // from the idle initiator 3 to target n % 4). The first case also measures the fabric cycles
  // from a packet leaving the host to its test beat on the pins, which are the same for every
  // packet sent on the same ring phase.
  task automatic slot_cases();
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [48:0] packets [$];
    bit acks [$];
    logic [31:0] data;
    int sent;
    int taken;
    int seen;
    int pins_delay;
    int credit_cycle;
    int gap;
    int waits [2];
    waits = '{42, 54};
    ring_read(INJECT_STATUS, status_before);

    // A beat without the announced flip keeps its window open for 64 cycles, and an INJECT
    // taken meanwhile issues its beat when the window closes
    seen = test_seen_target.size();
    queue_inject(inject_word(1, 1'b0, 0, 1'b0, 0), inject_word(2, 1'b1, tag_bit(2), 1'b0, 0), sent, taken);
    for (int waited = 0; waited < 300 && test_seen_target.size() < seen + 2; waited++) begin
      wait_cycles(1);
    end
    safety_idle();
    ring_poll(INJECT_STATUS, 32'h0100_0000, 32'h0, 40, status_after);
    if (test_seen_target.size() != seen + 2) begin
      fail($sformatf("%0d test beats on the target pins for two INJECTs", test_seen_target.size() - seen));
      return;
    end
    check(test_seen_target[seen] == 1 && test_seen_lane[seen] == test_lane(1) && test_seen_target[seen + 1] == 2
          && test_seen_lane[seen + 1] == test_lane(2), "the two INJECTs gave other test beats");
    check_queued_in_time(sent, taken, test_seen_cycle[seen]);
    pins_delay = test_seen_cycle[seen] - sent;
    gap = test_seen_cycle[seen + 1] - test_seen_cycle[seen];
    $display("selftest: an INJECT taken while a beat was in flight issued its beat %0d cycles after that beat", gap);
    $display("FIGURE queued_inject_cycles %0d", gap);
    check(gap >= 64 && gap <= 68, $sformatf("an INJECT taken while a beat was in flight issued %0d cycles after it", gap));
    check(status_after[7:0] - status_before[7:0] == 8'd2 && status_after[15:8] - status_before[15:8] == 8'd1
          && status_after[23:16] == status_before[23:16],
          $sformatf("INJECT_STATUS %h, then %h after a queued INJECT", status_before, status_after));

    // A test beat behind a target held with one traffic head. Released so that the test grant
    // comes 42 cycles after the beat entered its slot, the beat must leave and prove its bit.
    // At 54 cycles it has been discarded, and neither proves nor fails anything.
    for (int round = 0; round < 2; round++) begin
      ring_read(INJECT_STATUS, status_before);
      hold_one_head(1, 61);
      seen = test_seen_target.size();
      packets.delete();
      packets.push_back({1'b1, INJECT, inject_word(1, 1'b1, tag_bit(1), 1'b0, 0)});
      ring_stream(packets, acks, sent);
      check(acks[0], "INJECT refused");

      // The credit enters the slice two cycles after the pins, the traffic head is granted in
      // that cycle and the test beat in the next
      while (int'(cycle) < sent + pins_delay - 3 + waits[round] - 5) begin
        wait_cycles(1);
      end
      tgt_hold[1] = 1'b0;
      wait_cycles(1);
      credit_cycle = int'(cycle);
      check(tgt_credit[1] == 1'b1, "the held target did not return a credit on release");
      wait_cycles(40);
      drain(200);
      safety_idle();
      ring_poll(INJECT_STATUS, 32'h0100_0000, 32'h0, 40, status_after);
      if (round == 0) begin
        check(test_seen_target.size() == seen + 1 && test_seen_cycle[seen] == credit_cycle + 6,
              $sformatf("a test beat released after %0d cycles in its slot did not leave in cycle %0d", waits[round], credit_cycle + 6));
        check(status_after[15:8] - status_before[15:8] == 8'd1, $sformatf("INJECT_STATUS %h, then %h: a test beat released after %0d cycles proved nothing",
                                                                             status_before, status_after, waits[round]));
      end else begin
        check(test_seen_target.size() == seen, $sformatf("a test beat left its slot after %0d cycles", waits[round]));
        check(status_after[15:8] == status_before[15:8], $sformatf("INJECT_STATUS %h, then %h: a discarded test beat proved its bit",
                                                                  status_before, status_after));
      end
      check(status_after[7:0] - status_before[7:0] == 8'd1 && status_after[23:16] == status_before[23:16],
            $sformatf("INJECT_STATUS %h, then %h with a test beat held %0d cycles", status_before, status_after, waits[round]));
    end

    // Held for good, the beat is discarded before its window closes. An INJECT queued behind it
    // flips a lane bit of target 2, which a late compare of the old beat to target 1 could not
    // see. Its beat must follow the window, prove its bit and leave the old beat unseen.
    ring_read(INJECT_STATUS, status_before);
    hold_one_head(1, 61);
    seen = test_seen_target.size();
    queue_inject(inject_word(1, 1'b1, tag_bit(1), 1'b0, 0), inject_word(2, 1'b1, lane_bit(2, 17), 1'b0, 0), sent, taken);
    check_queued_in_time(sent, taken, sent + pins_delay);
    for (int waited = 0; waited < 300 && test_seen_target.size() == seen; waited++) begin
      wait_cycles(1);
    end
    wait_cycles(20);
    tgt_hold[1] = 1'b0;
    wait_cycles(40);
    drain(200);
    safety_idle();
    ring_poll(INJECT_STATUS, 32'h0100_0000, 32'h0, 40, status_after);
    if (test_seen_target.size() != seen + 1 || test_seen_target[seen] != 2) begin
      fail($sformatf("%0d test beats on the target pins, expected only the queued one to target 2", test_seen_target.size() - seen));
    end else begin
      gap = test_seen_cycle[seen] - (sent + pins_delay);
      check(gap >= 64 && gap <= 68, $sformatf("the INJECT queued behind a held beat issued %0d cycles after it", gap));
    end
    check(status_after[7:0] - status_before[7:0] == 8'd2 && status_after[15:8] - status_before[15:8] == 8'd1
          && status_after[23:16] == status_before[23:16],
          $sformatf("INJECT_STATUS %h, then %h with an INJECT queued behind a held beat", status_before, status_after));
    ring_read(FAULT_STATUS, data);
    check(data[4:0] == 5'd0, $sformatf("FAULT_STATUS %h after the test-slot cases", data));
  endtask

  task automatic run_log();
    logic [31:0] data;
    logic [127:0] record;
    logic [31:0] stamps [3];
    logic [31:0] log_before;
    logic [31:0] inject_before;
    int indices [3];
    for (int j = 0; j < 4; j++) begin
      set_target(j, 16, 1, 0);
    end
    write_patterns(64, 1);
    for (int j = 0; j < 4; j++) begin
      route_write(60 + j, route_codeword(2), 2);
    end
    bring_up(1'b1);

    // Fill the active buffer past 256 records
    fault_expected[FAULT_MISMATCH] = 1'b1;
    inject(inject_word(0, 1'b1, LOG_FLIP_INDEX, 1'b1, LOG_EXTRA_INDEX));
    safety_command(INJECT_AUTO, 32'h0000_0801);
    ring_poll(LOG_STATUS, 32'h8000_0000, 32'h8000_0000, 2000, data);
    safety_command(INJECT_AUTO, 32'h0000_0800);
    ring_poll(INJECT_STATUS, 32'h0100_0000, 32'h0, 40, data);
    check(data[23:16] == 8'd0, $sformatf("self-test failures while filling the log: %h", data));
    ring_read(LOG_STATUS, data);
    check(data[0] == 1'b0 && data[12:4] == 9'd256 && data[24:16] == 9'd0 && data[31],
          $sformatf("LOG_STATUS %h after the fill", data));

    // Swap, then read records of the frozen buffer
    safety_command(LOG_CTRL, 32'h1);
    ring_read(LOG_STATUS, data);
    check(data[0] == 1'b1 && data[12:4] == 9'd256 && data[24:16] == 9'd0 && !data[31],
          $sformatf("LOG_STATUS %h after the swap", data));
    indices = '{0, 1, LOG_RECORDS - 1};
    for (int k = 0; k < 3; k++) begin
      safety_command(LOG_SELECT, 32'(indices[k]));
      for (int w = 0; w < 4; w++) begin
        ring_read(LOG_DATA0 + 16'(w), data);
        record[32*w +: 32] = data;
      end
      stamps[k] = record[127:96];
      check(record[95:92] == 4'b0011 && record[91:88] == 4'hF,
            $sformatf("record %0d: kind %b slices %b", indices[k], record[95:92], record[91:88]));
      for (int s = 0; s < 4; s++) begin
        check(record[22*s +: 22] == LOG_SYNDROME,
              $sformatf("record %0d slice %0d syndrome %h, expected %h", indices[k], s, record[22*s +: 22], LOG_SYNDROME));
      end
    end
    check(stamps[1] - stamps[0] >= 32'd8 && stamps[2] > stamps[1],
          $sformatf("record cycles %0d %0d %0d", stamps[0], stamps[1], stamps[2]));

    // One record into the other buffer, swap back and read it
    inject(inject_word(1, 1'b1, LOG_FLIP_INDEX, 1'b1, LOG_EXTRA_INDEX));
    ring_poll(LOG_STATUS, 32'h01FF_0000, 32'h0001_0000, 10, data);
    safety_command(LOG_CTRL, 32'h1);
    ring_read(LOG_STATUS, data);
    check(data[0] == 1'b0 && data[12:4] == 9'd0 && data[24:16] == 9'd1, $sformatf("LOG_STATUS %h after swapping back", data));
    safety_command(LOG_SELECT, 32'd0);
    for (int w = 0; w < 4; w++) begin
      ring_read(LOG_DATA0 + 16'(w), data);
      record[32*w +: 32] = data;
    end
    check(record[95:92] == 4'b0011 && record[21:0] == LOG_SYNDROME && record[127:96] > stamps[2],
          $sformatf("record of the second buffer %h", record));

    // That record must read the same while the active buffer fills. Records come every
    // FROZEN_INTERVAL cycles, which shares no factor with the 16 fabric cycles of three ring
    // cycles, so the reads meet every phase of the writes and some land on a write.
    inject(inject_word(1, 1'b1, LOG_FLIP_INDEX, 1'b1, LOG_EXTRA_INDEX));
    safety_command(INJECT_AUTO, {16'd0, 8'(FROZEN_INTERVAL), 8'h01});
    for (int k = 0; k < FROZEN_READS; k++) begin
      repeat (k % 5) @(ring_tick);
      safety_command(LOG_SELECT, 32'd0);
      ring_read(LOG_DATA0 + 16'd3, data);
      check(data == record[127:96], $sformatf("frozen record read %0d: cycle %h, expected %h", k, data, record[127:96]));
    end
    safety_command(INJECT_AUTO, 32'h0000_0800);
    ring_poll(INJECT_STATUS, 32'h0100_0000, 32'h0, 40, data);
    ring_read(LOG_STATUS, data);
    $display("log: %0d records written during %0d reads of the frozen buffer", data[12:4], FROZEN_READS);
    check(data[0] == 1'b0 && data[12:4] != 9'd0, $sformatf("LOG_STATUS %h after reads while filling", data));
    for (int w = 0; w < 3; w++) begin
      ring_read(LOG_DATA0 + 16'(w), data);
      check(data == record[32*w +: 32], $sformatf("frozen record word %0d reads %h", w, data));
    end

    // Two swaps leave buffer 0 active and empty again
    safety_command(LOG_CTRL, 32'h1);
    safety_command(LOG_CTRL, 32'h1);
    inject(inject_word(1, 1'b1, LOG_FLIP_INDEX, 1'b0, 0));
    clear_faults(5'b00001);

    // The read-out registers keep the record through other commands
    safety_command(PROVEN_SELECT, 32'd1);
    safety_command(FAULT_CLEAR, 32'h1F);
    for (int w = 0; w < 4; w++) begin
      ring_read(LOG_DATA0 + 16'(w), data);
      check(data == record[32*w +: 32], $sformatf("LOG_DATA%0d changed to %h after other commands", w, data));
    end

    // A ring reset clears them, and commands other than LOG_SELECT leave them clear
    @(ring_tick);
    #1.1;
    ring_rst_n = 1'b0;
    repeat (2) @(ring_tick);
    #0.9;
    ring_rst_n = 1'b1;
    repeat (3) @(ring_tick);
    safety_command(FAULT_CLEAR, 32'd0);
    safety_command(PROVEN_SELECT, 32'd0);
    for (int w = 0; w < 4; w++) begin
      ring_read(LOG_DATA0 + 16'(w), data);
      check(data == 32'd0, $sformatf("LOG_DATA%0d reads %h after a ring reset and other commands", w, data));
    end

    // Writable registers read back what was written to them, not to their neighbours
    safety_command(INJECT_AUTO, 32'h0000_2A00);
    safety_command(FAULT_MASK, 32'h0000_0012);
    fault_mask = 5'b10010;
    safety_command(FAULT_CLEAR, 32'h0000_0005);
    ring_read(FAULT_MASK, data);
    check(data == 32'h12, $sformatf("FAULT_MASK reads %h", data));
    ring_read(INJECT_AUTO, data);
    check(data == 32'h2A00, $sformatf("INJECT_AUTO reads %h", data));
    safety_command(FAULT_MASK, 32'h0);
    fault_mask = '0;

    // Writes to indices one bit away from LOG_CTRL and INJECT are acknowledged and ignored
    ring_read(LOG_STATUS, log_before);
    ring_read(INJECT_STATUS, inject_before);
    for (int b = 4; b < 12; b++) begin
      logic ack;
      ring_access(1'b1, LOG_CTRL ^ 16'(1 << b), 32'h1, ack, data);
      check(ack, $sformatf("write to %h not acknowledged", LOG_CTRL ^ 16'(1 << b)));
      ring_access(1'b1, INJECT ^ 16'(1 << b), inject_word(1, 1'b1, LOG_FLIP_INDEX, 1'b0, 0), ack, data);
      check(ack, $sformatf("write to %h not acknowledged", INJECT ^ 16'(1 << b)));
    end
    safety_idle();
    wait_cycles(100);
    ring_read(LOG_STATUS, data);
    check(data == log_before, $sformatf("LOG_STATUS %h, then %h after writes to unused indices", log_before, data));
    ring_read(INJECT_STATUS, data);
    check(data == inject_before, $sformatf("INJECT_STATUS %h, then %h after writes to unused indices", inject_before, data));
    compare_log();
  endtask

  // Proofs, test-beat admission and automatic injection with patterns in layout 2
  task automatic compare_sweep();
    logic [31:0] data;
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [351:0] proven;
    logic [351:0] expected;
    int seen;
    int pattern;
    int target;
    int gap;
    int gaps [3];
    write_patterns(COMPARE_PATTERNS, 2);
    ring_read(INJECT_STATUS, status_before);

    // Proofs across the compared word, from every initiator. The flip settings stay parked
    // while traffic crosses every target, and no traffic beat may be flipped.
    expected = '0;
    for (int k = 0; k < SWEEP_COUNT; k++) begin
      target = bit_target(SWEEP_INDEX[k]);
      pattern = 4 * (k % 4) + ((target < 0) ? k % 4 : target);
      seen = test_seen_target.size();
      inject(inject_word(pattern, 1'b1, SWEEP_INDEX[k], 1'b0, (28 + 41 * k) % 337));
      expected[SWEEP_INDEX[k]] = 1'b1;
      check_test_beat(seen, pattern);
      traffic_burst(TRAFFIC_BURST);
    end
    ring_read(INJECT_STATUS, status_after);
    check(status_after[7:0] - status_before[7:0] == 8'(SWEEP_COUNT) && status_after[15:8] - status_before[15:8] == 8'(SWEEP_COUNT)
          && status_after[23:16] == status_before[23:16],
          $sformatf("INJECT_STATUS %h, then %h after %0d proofs", status_before, status_after, SWEEP_COUNT));
    read_proven(proven);
    check(proven == expected, $sformatf("proven bits %h, expected %h", proven, expected));

    // A test beat takes only an idle initiator's slot. It is refused while initiator n holds
    // beats and taken while all the others do.
    for (int n = 0; n < 4; n++) begin
      pattern = 4 * n + (n + 1) % 4;
      for (int phase = 0; phase < 2; phase++) begin
        hold_buffers((phase == 0) ? 4'(1 << n) : ~4'(1 << n), (n + 3) % 4);
        ring_read(INJECT_STATUS, status_before);
        seen = test_seen_target.size();
        inject(inject_word(pattern, 1'b1, tag_bit(pattern % 4), 1'b0, 0));
        ring_read(INJECT_STATUS, status_after);
        check(status_after[7:0] - status_before[7:0] == 8'd1 && status_after[23:16] == status_before[23:16],
              $sformatf("initiator %0d: INJECT_STATUS %h, then %h", n, status_before, status_after));
        if (phase == 0) begin
          check(status_after[15:8] == status_before[15:8] && test_seen_target.size() == seen,
                $sformatf("initiator %0d: a test beat was taken while its buffer held beats", n));
        end else begin
          check(status_after[15:8] - status_before[15:8] == 8'd1,
                $sformatf("initiator %0d: a test beat was refused while it was idle", n));
          check_test_beat(seen, pattern);
        end
        release_buffers((n + 3) % 4);
      end
    end

    // Automatic injection walks consecutive patterns, one every interval, and an interval
    // below 8 acts as 8
    inject(inject_word(0, 1'b1, tag_bit(0), 1'b0, 0));
    for (int setting = 0; setting < 3; setting++) begin
      seen = test_seen_target.size();
      ring_write(INJECT_AUTO, {16'd0, 8'(AUTO_SETTINGS[setting]), 8'h01});
      for (int waited = 0; waited < 2000 && test_seen_target.size() < seen + AUTO_BEATS; waited++) begin
        wait_cycles(1);
      end
      safety_command(INJECT_AUTO, {16'd0, 8'(AUTO_SETTINGS[setting]), 8'h00});
      ring_poll(INJECT_STATUS, 32'h0100_0000, 32'h0, 40, data);
      if (test_seen_target.size() < seen + AUTO_BEATS) begin
        fail($sformatf("interval %0d: only %0d automatic test beats", AUTO_SETTINGS[setting], test_seen_target.size() - seen));
        continue;
      end
      gaps[setting] = test_seen_cycle[seen + 1] - test_seen_cycle[seen];
      for (int b = 1; b < AUTO_BEATS; b++) begin
        gap = test_seen_cycle[seen + b] - test_seen_cycle[seen + b - 1];
        check(gap == gaps[setting] && test_seen_lane[seen + b][45:40] == test_seen_lane[seen + b - 1][45:40] + 6'd1,
              $sformatf("interval %0d: pattern %0d after %0d cycles, then pattern %0d after %0d", AUTO_SETTINGS[setting],
                        test_seen_lane[seen + b - 1][45:40], gaps[setting], test_seen_lane[seen + b][45:40], gap));
      end
    end
    $display("selftest: automatic test beats every %0d, %0d and %0d cycles", gaps[0], gaps[1], gaps[2]);
    check(gaps[0] == AUTO_SETTINGS[0], $sformatf("interval %0d gave test beats every %0d cycles", AUTO_SETTINGS[0], gaps[0]));
    check(gaps[2] == gaps[1], $sformatf("interval %0d gave test beats every %0d cycles, interval 8 every %0d",
                                        AUTO_SETTINGS[2], gaps[2], gaps[1]));
    ring_read(INJECT_STATUS, data);
    check(data[23:16] == status_after[23:16], $sformatf("INJECT_STATUS %h: self-test failures in automatic injection", data));
  endtask

  // Logged mismatches and idle lanes, with entries 60 to 63 routed to targets 0 to 3
  task automatic compare_log();
    logic [31:0] data;
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [127:0] record;
    logic [127:0] records [LOG_CASES];
    logic [31:0] stamp;
    int seen;
    for (int j = 0; j < 4; j++) begin
      route_write(60 + j, route_codeword(j), j);
    end

    // Logged mismatches, read back with their syndromes
    fault_expected[FAULT_MISMATCH] = 1'b1;
    ring_read(INJECT_STATUS, status_before);
    for (int c = 0; c < LOG_CASES; c++) begin
      seen = test_seen_target.size();
      inject(inject_word(LOG_CASE_PATTERN[c], LOG_CASE_ANNOUNCED[c] != 0, LOG_CASE_FLIP[c], 1'b1, LOG_CASE_EXTRA[c]));
      check_test_beat(seen, LOG_CASE_PATTERN[c]);
    end
    ring_poll(LOG_STATUS, 32'h1FF0, 32'(LOG_CASES << 4), 10, data);
    ring_read(INJECT_STATUS, status_after);
    check(status_after[23:8] == status_before[23:8], $sformatf("INJECT_STATUS %h, then %h with second differences", status_before, status_after));
    check(fault_status == 5'b00001, $sformatf("fault_status %b after the logged cases", fault_status));
    safety_command(LOG_CTRL, 32'h1);
    stamp = '0;
    for (int c = 0; c < LOG_CASES; c++) begin
      read_record(c, records[c]);
      check(records[c][95:92] == {2'b00, LOG_CASE_ANNOUNCED[c] != 0, 1'b1} && records[c][91:88] == 4'hF && records[c][127:96] > stamp,
            $sformatf("record %0d: %h", c, records[c]));
      for (int k = 0; k < 4; k++) begin
        check(records[c][22*k +: 22] == LOG_CASE_SYNDROME[c],
              $sformatf("record %0d slice %0d syndrome %h, expected %h", c, k, records[c][22*k +: 22], LOG_CASE_SYNDROME[c]));
      end
      stamp = records[c][127:96];
    end

    // Reading a record leaves it as it was
    for (int c = 0; c < 2; c++) begin
      read_record(c, record);
      check(record == records[c], $sformatf("record %0d read %h, then %h", c, records[c], record));
    end
    clear_faults(5'b00001);

    // Lane bits of a target without a valid are not compared. An extra flip there goes
    // unseen, and an announced flip there fails the self-test.
    ring_read(INJECT_STATUS, status_before);
    for (int j = 0; j < 4; j++) begin
      inject(inject_word(4 * j + (j + 1) % 4, 1'b0, 0, 1'b1, lane_bit(j, IDLE_LANE_BIT + 9 * j)));
    end
    check(fault_status == 5'd0, $sformatf("fault_status %b: an extra flip in an idle lane was compared", fault_status));

    // The failure comes with bit 1 masked, so the alarm rises only once the mask is lifted
    safety_command(FAULT_MASK, 32'h0000_0002);
    fault_mask = 5'b00010;
    fault_expected[FAULT_SELFTEST] = 1'b1;
    inject(inject_word(1, 1'b1, lane_bit(3, IDLE_LANE_BIT), 1'b0, 0));
    expect_fault(FAULT_SELFTEST, 40);
    wait_cycles(4);
    check(!fault_alarm, "fault_alarm rose for a masked self-test failure");
    alarm_unchecked = 1'b1;
    safety_command(FAULT_MASK, 32'd0);
    fault_mask = 5'd0;
    wait_cycles(4);
    alarm_unchecked = 1'b0;
    check(fault_alarm, "fault_alarm stayed low after the mask of bit 1 was lifted");
    ring_read(INJECT_STATUS, status_after);
    check(status_after[7:0] - status_before[7:0] == 8'd5 && status_after[15:8] == status_before[15:8]
          && status_after[23:16] - status_before[23:16] == 8'd1,
          $sformatf("INJECT_STATUS %h, then %h with idle lanes", status_before, status_after));
    check(fault_status == 5'b00010, $sformatf("fault_status %b after a flip in an idle lane", fault_status));
    clear_faults(5'b00010);

    // A second difference in a tagged cycle after the test beat waited behind traffic to its
    // target, for four waits one cycle apart, never proves the bit
    fault_expected[FAULT_MISMATCH] = 1'b1;
    ring_read(INJECT_STATUS, status_before);
    for (int wait_length = 0; wait_length < 4; wait_length++) begin
      ini_load[0] = 100;
      set_dests(0, 2, 1, 0);
      ini_enabled[0] = 1'b1;
      wait_cycles(30);
      ring_write(INJECT, inject_word(6, 1'b1, LOG_FLIP_INDEX, 1'b1, LOG_EXTRA_INDEX));
      wait_cycles(wait_length);
      ini_enabled[0] = 1'b0;
      drain(100);
      safety_idle();
      ring_poll(INJECT_STATUS, 32'h0100_0000, 32'h0, 40, data);
    end
    ring_read(INJECT_STATUS, status_after);
    check(status_after[7:0] - status_before[7:0] == 8'd4 && status_after[23:8] == status_before[23:8],
          $sformatf("INJECT_STATUS %h, then %h after waiting test beats with second differences", status_before, status_after));
    check(fault_status == 5'b00001, $sformatf("fault_status %b after waiting test beats with second differences", fault_status));
    clear_faults(5'b00001);
  endtask

  task automatic run_feedthrough();
    npu_walking = 1'b1;
    npu_step = 0;
    wait_cycles(600);
    npu_walking = 1'b0;
    wait_cycles(100);
    $display("feedthrough: %0d cycles compared", npu_checked);
    $display("FIGURE feedthrough_cycles %0d", npu_latency);
    check(npu_latency == FEEDTHROUGH_STAGES, $sformatf("the feedthrough takes %0d cycles", npu_latency));
  endtask

  // Two readings after the one on its way at the start, with codes in the ranges of the macro
  // model under SENSOR_CONFIG
  task automatic check_readings(input logic [31:0] start);
    logic [31:0] data;
    logic [31:0] first;
    logic [31:0] second;
    first = start;
    for (int attempt = 0; attempt < 200 && first[31:24] - start[31:24] < 8'd2; attempt++) begin
      repeat (8) @(ring_tick);
      ring_read(SENSOR_READING, first);
    end
    second = first;
    for (int attempt = 0; attempt < 200 && second[31:24] == first[31:24]; attempt++) begin
      repeat (8) @(ring_tick);
      ring_read(SENSOR_READING, second);
    end
    $display("sensor: readings %h then %h", first, second);
    check(first[31:24] - start[31:24] >= 8'd2 && second[31:24] != first[31:24], "no sensor readings arrived");
    for (int k = 0; k < 2; k++) begin
      data = k ? second : first;
      check(data[9:0] >= 10'(600 + SENSOR_CONFIG[7:4]) && data[9:0] <= 10'(615 + SENSOR_CONFIG[7:4]),
            $sformatf("voltage code %0d", data[9:0]));
      check(data[19:10] >= 10'(300 + SENSOR_CONFIG[11:8]) && data[19:10] <= 10'(315 + SENSOR_CONFIG[11:8]),
            $sformatf("temperature code %0d", data[19:10]));
    end
    check(4'(second[9:0] - first[9:0]) == 4'(second[31:24] - first[31:24]),
          "voltage code and reading count advance differently");
  endtask

  task automatic run_sensor();
    logic [31:0] data;
    logic [31:0] at_write;
    for (int node = 0; node < 7; node++) begin
      ring_read({4'(node), 12'h000}, data);
      check(data == (ID_BASE | 32'(node)), $sformatf("node %0d reads ID %h", node, data));
    end
    ring_write(SENSOR_CFG, {16'd0, SENSOR_CONFIG});
    ring_read(SENSOR_CFG, data);
    check(data[15:0] == SENSOR_CONFIG, $sformatf("SENSOR_CFG reads %h", data));

    // The reading after the next one is the first that the macro surely took with this
    // configuration, because one may already be on its way to the interface
    ring_read(SENSOR_READING, at_write);
    check_readings(at_write);
  endtask

  task automatic run_credits();
    logic [31:0] counts_start [4];
    logic [31:0] counts_mid [4];
    int rate;
    read_slice_status(counts_start);
    for (int j = 0; j < 4; j++) begin
      set_target(j, CREDIT_ADVERTISED[j], CREDIT_TURNAROUND[j], 0);
    end

    // Target 3 advertises 17: the 17th credit is dropped and reported
    fault_expected[FAULT_CREDIT] = 1'b1;
    bring_up(1'b0);
    expect_fault(FAULT_CREDIT, 40);
    check(tgt_dropped_credits[3] == 1, "the bench did not offer a 17th credit");
    read_slice_status(counts_mid);
    for (int k = 0; k < 4; k++) begin
      check(counts_mid[k][31:24] - counts_start[k][31:24] == 8'd1,
            $sformatf("slice %0d counted %0d credit errors for one extra credit", k, counts_mid[k][31:24] - counts_start[k][31:24]));
    end
    clear_faults(5'b10000);

    // Rates with 16 credits at T = 11, 5 + T credits at T = 3, and one fewer
    for (int i = 0; i < 4; i++) begin
      ini_load[i] = 100;
      set_dests(i, i, 1, 0);
      ini_enabled[i] = 1'b1;
    end
    wait_cycles(60);
    window_start = int'(cycle) + 1;
    window_end = window_start + RATE_WINDOW;
    wait_cycles(RATE_WINDOW + 2);
    for (int j = 0; j < 4; j++) begin
      rate = (1000 * window_beats[j] + RATE_WINDOW / 2) / RATE_WINDOW;
      $display("credits: target %0d, %0d credits, turnaround %0d: %0d beats per 1000 cycles", j,
               CREDIT_ADVERTISED[j] - tgt_dropped_credits[j], CREDIT_TURNAROUND[j], rate);
      check(rate >= CREDIT_RATE_PERMILLE[j] - 10 && rate <= CREDIT_RATE_PERMILLE[j] + 10,
            $sformatf("target %0d carried %0d beats per 1000 cycles, expected %0d", j, rate, CREDIT_RATE_PERMILLE[j]));
    end
    $display("FIGURE full_rate_16_credits %0.3f", real'(window_beats[0]) / real'(RATE_WINDOW));
    $display("FIGURE rate_below_min_credits %0.3f", real'(window_beats[2]) / real'(RATE_WINDOW));
    drain(400);

    // Initiator 2 overruns its credits into a full buffer: one beat dropped, no credit owed
    tgt_hold[2] = 1'b1;
    ini_load[2] = 100;
    set_dests(2, 2, 1, 0);
    ini_enabled[2] = 1'b1;
    wait_cycles(60);
    ini_enabled[2] = 1'b0;
    wait_cycles(20);
    check(ini_credits[2] == 0, $sformatf("initiator 2 still holds %0d credits with target 2 stalled", ini_credits[2]));
    read_slice_status(counts_start);
    fault_expected[FAULT_CREDIT] = 1'b1;
    ini_overrun[2] = 1'b1;
    wait_cycles(1);
    sb_allowed[2][(ini_seq[2] - 1) % 1024] = 5'b10000;
    expect_fault(FAULT_CREDIT, 40);
    wait_cycles(20);
    tgt_hold[2] = 1'b0;
    drain(400);
    read_slice_status(counts_mid);
    for (int k = 0; k < 4; k++) begin
      check(counts_mid[k][31:24] - counts_start[k][31:24] == 8'd1,
            $sformatf("slice %0d counted %0d credit errors for one overrun", k, counts_mid[k][31:24] - counts_start[k][31:24]));
    end
    check(beats_dropped == 1, $sformatf("%0d beats dropped, expected the one overrun", beats_dropped));
    clear_faults(5'b10000);
  endtask

  // Fabric reset asserted and released while clk is held, then the clock starts again. It comes
  // in mid-traffic with a route error standing, a bit proven, a mismatch logged and the pointer
  // of target 2 away from initiator 0, so that each shows whether the reset cleared it. The
  // patterns in the SRAMs must survive it.
  task automatic held_clock_reset(input bit held_high);
    logic [31:0] data;
    logic [31:0] status [4];
    logic [351:0] proven;
    logic [351:0] expected;
    int seen;
    int beats_before;
    string level;
    level = held_high ? "high" : "low";

    // A proof, and a logged mismatch from an extra flip on an untagged test beat
    inject(inject_word(PROOF_PATTERN[0], 1'b1, PROOF_INDEX[0], 1'b0, 0));
    fault_expected[FAULT_MISMATCH] = 1'b1;
    inject(inject_word(3, 1'b0, 0, 1'b1, LATENCY_EXTRA_INDEX));
    expect_fault(FAULT_MISMATCH, 60);

    // Target 2 last grants initiator 1, so its pointer rests at initiator 2
    ini_load[1] = 100;
    set_dests(1, 2, 1, 0);
    ini_enabled[1] = 1'b1;
    wait_cycles(1);
    ini_enabled[1] = 1'b0;
    drain(100);

    // Traffic to targets 0, 1 and 3, and from initiator 3 also to the unwritten entry 40
    for (int i = 0; i < 4; i++) begin
      ini_load[i] = 70;
      ini_dest_count[i] = 6;
      for (int k = 0; k < 6; k++) begin
        ini_dests[i][k] = HELD_CLOCK_ENTRIES[k];
      end
      ini_enabled[i] = 1'b1;
    end
    ini_dests[3][6] = 40;
    ini_dest_count[3] = 7;
    fault_expected[FAULT_ROUTE] = 1'b1;
    wait_cycles(150);
    check(fault_status == 5'b00101, $sformatf("clock held %s: fault_status %b before the reset, expected 00101", level, fault_status));
    read_slice_status(status);
    for (int k = 0; k < 4; k++) begin
      check(status[k][15:8] != 8'd0 && status[k][23:16] != 8'd0,
            $sformatf("clock held %s: slice %0d STATUS %h before the reset shows no route error or flag", level, k, status[k]));
    end
    ring_read(INJECT_STATUS, data);
    check(data[7:0] != 8'd0 && data[15:8] != 8'd0, $sformatf("clock held %s: INJECT_STATUS %h before the reset", level, data));
    ring_read(LOG_STATUS, data);
    check(data[24:16] != 9'd0 || data[12:4] != 9'd0, $sformatf("clock held %s: LOG_STATUS %h before the reset", level, data));

    // clk held, rst_n asserted and released, clk running again
    if (held_high) begin
      @(posedge clk);
    end else begin
      @(cycle_done);
    end
    clk_held = 1'b1;
    #(CLOCK_HOLD_NS / 4.0);
    rst_n = 1'b0;
    partners_reset();
    #0.1;
    check(ini_credit == 4'd0 && tgt_valid == 4'd0 && tgt_ready == 4'd0,
          $sformatf("clock held %s: credit %b, valid %b, ready %b with rst_n low", level, ini_credit, tgt_valid, tgt_ready));
    drive_garbage();
    #(CLOCK_HOLD_NS / 2.0);
    rst_n = 1'b1;
    #(CLOCK_HOLD_NS / 4.0);
    check(ini_credit == 4'd0 && tgt_valid == 4'd0 && tgt_ready == 4'd0,
          $sformatf("clock held %s: credit %b, valid %b, ready %b after the release", level, ini_credit, tgt_valid, tgt_ready));
    ini_valid = '0;
    tgt_credit = '0;
    for (int j = 0; j < 4; j++) begin
      set_target(j, 16, 2, 0);
    end
    clk_held = 1'b0;

    // The partitions have cleared their state by the third edge
    repeat (3) @(posedge clk);
    @(cycle_done);
    check(fault_status == 5'd0 && fault_alarm == 1'b0,
          $sformatf("clock held %s: fault_status %b, fault_alarm %b on the third edge", level, fault_status, fault_alarm));
    fault_expected = '0;
    for (int b = 0; b < 5; b++) begin
      fault_rise[b] = -1;
    end

    // Nothing moves until link_enable is set again
    for (int waited = 0; waited < 30; waited++) begin
      check(ini_credit == 4'd0 && tgt_ready == 4'd0 && tgt_valid == 4'd0,
            $sformatf("clock held %s: credit %b, ready %b, valid %b before link_enable", level, ini_credit, tgt_ready, tgt_valid));
      wait_cycles(1);
    end
    ring_read(TOP_STATUS, data);
    check(data[2] == 1'b0, $sformatf("clock held %s: link_enable survived the reset, STATUS %h", level, data));
    ring_read(TOP_LINK, data);
    check(data[1:0] == 2'b11, $sformatf("clock held %s: LINK lost its ring-side value: %h", level, data));
    ring_poll(FAULT_STATUS, 32'hFFFF_FFFF, 32'd0, 10, data);
    ring_poll(INJECT_STATUS, 32'hFFFF_FFFF, 32'd0, 10, data);
    ring_poll(LOG_STATUS, 32'hFFFF_FFFF, 32'd0, 10, data);
    for (int k = 0; k < 4; k++) begin
      ring_poll(slice_status_address(k), 32'hFFFF_FFFF, 32'd0, 10, data);
    end
    read_proven(proven);
    check(proven == '0, $sformatf("clock held %s: proven bits %h after the reset", level, proven));

    // Routes again apart from entry 6. All four initiators get their first credit in the same
    // cycle and send to target 2, whose pointer must start at initiator 0.
    for (int entry = 0; entry < 8; entry++) begin
      if (entry != 6) begin
        route_write(entry, route_codeword(entry % 4), entry % 4);
      end
    end
    for (int j = 0; j < 4; j++) begin
      route_write(60 + j, route_codeword(j), j);
    end
    order_initiators.delete();
    order_target = 2;
    for (int i = 0; i < 4; i++) begin
      ini_load[i] = 100;
      set_dests(i, 2, 1, 0);
      ini_enabled[i] = 1'b1;
    end
    link_write(1'b1);
    wait_cycles(20);
    drain(300);
    order_target = -1;
    for (int i = 1; i < 4; i++) begin
      check(ini_first_credit_cycle[i] == ini_first_credit_cycle[0],
            $sformatf("clock held %s: first credits in cycles %0d and %0d", level, ini_first_credit_cycle[0], ini_first_credit_cycle[i]));
    end
    check(order_initiators.size() >= 8, $sformatf("clock held %s: %0d beats at target 2", level, order_initiators.size()));
    for (int k = 0; k < 8 && k < order_initiators.size(); k++) begin
      check(order_initiators[k] == k % 4,
            $sformatf("clock held %s: beat %0d at target 2 from initiator %0d, expected %0d", level, k, order_initiators[k], k % 4));
    end

    // The patterns are kept: a proof with pattern 2 shows its lane and proves its bit
    seen = test_seen_target.size();
    inject(inject_word(PROOF_PATTERN[0], 1'b1, PROOF_INDEX[0], 1'b0, 0));
    wait_cycles(20);
    check_test_beat(seen, PROOF_PATTERN[0]);
    ring_poll(INJECT_STATUS, 32'hFFFF_FFFF, 32'h0000_0101, 10, data);
    read_proven(proven);
    expected = '0;
    expected[PROOF_INDEX[0]] = 1'b1;
    check(proven == expected, $sformatf("clock held %s: proven bits %h after one proof", level, proven));

    // Entry 6 routed before the reset and is invalid after it
    beats_before = beats_dropped;
    fault_expected[FAULT_ROUTE] = 1'b1;
    ini_load[1] = 100;
    set_dests(1, 6, 1, 0);
    ini_enabled[1] = 1'b1;
    wait_cycles(4);
    ini_enabled[1] = 1'b0;
    expect_fault(FAULT_ROUTE, 40);
    drain(200);
    check(beats_dropped > beats_before, $sformatf("clock held %s: no beat to the cleared entry 6 was dropped", level));
    clear_faults(5'b00100);
    route_write(6, route_codeword(2), 2);
    $display("clockstop: reset with clk held %s done in cycle %0d", level, cycle);
  endtask

  task automatic run_clockstop();
    write_patterns(4, 0);
    for (int j = 0; j < 4; j++) begin
      set_target(j, 16, 2, 0);
      route_write(60 + j, route_codeword(j), j);
    end
    bring_up(1'b1);
    held_clock_reset(1'b0);
    held_clock_reset(1'b1);
  endtask

  // Sequence of every run
  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    seed_agents(seed);
    npu_prng = agent_seed(seed, 8);
    check(route_codeword(2) == ROUTE_CODEWORD_T2, "route table codeword of the bench differs from the model's");
    for (int c = 0; c < LOG_CASES; c++) begin
      logic [336:0] difference;
      difference = '0;
      difference[LOG_CASE_EXTRA[c]] = 1'b1;
      if (LOG_CASE_ANNOUNCED[c] != 0) begin
        difference[LOG_CASE_FLIP[c]] = 1'b1;
      end
      check(compare_syndrome(difference) == LOG_CASE_SYNDROME[c], $sformatf("syndrome of logged case %0d differs from the model's", c));
    end
    partners_reset();
    for (int i = 0; i < 4; i++) begin
      ini_seq[i] = 0;
      ini_hdr[i] = '0;
      ini_data[i] = '0;
      ini_ecc[i] = '0;
      ini_load[i] = 100;
      set_dests(i, i, 1, 0);
      set_target(i, 16, 2, 0);
      window_beats[i] = 0;
    end
    for (int b = 0; b < 5; b++) begin
      fault_rise[b] = -1;
    end
    ini_valid = '0;
    tgt_credit = '0;
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_addr = '0;
    ring_in_data = '0;
    npu_rd_in = '0;
    for (int k = 0; k < FEEDTHROUGH_STAGES; k++) begin
      npu_history[k] = '0;
    end

    // Both resets from time zero, released at unrelated times
    #23.3;
    ring_rst_n = 1'b1;
    #9.1;
    rst_n = 1'b1;
    fault_check = 1'b1;
    wait_cycles(4);

    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "reset": run_reset();
      "linkreset": run_link_reset();
      "reroute": run_reroute();
      "ecc": run_ecc();
      "selftest": run_selftest();
      "log": run_log();
      "feedthrough": run_feedthrough();
      "sensor": run_sensor();
      "credits": run_credits();
      "clockstop": run_clockstop();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    wait_cycles(10);
    check(fault_status == 5'd0, $sformatf("fault_status %b at the end", fault_status));
    finish_run();
  end

endmodule
