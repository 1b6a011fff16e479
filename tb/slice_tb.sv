// Testbench of one slice partition alone, with its test-beat, flip and reset inputs driven cycle by cycle
`timescale 1ns/1ps

module slice_tb;
  import sxb_tb_pkg::*;

  // Figures of the specification that the checks use
  localparam int SHADOW_DELAY = 1;
  localparam int BUFFER_DEPTH = 8;
  localparam int SLICE_LATENCY = 4;
  localparam int TARGET_CREDITS = 16;
  localparam int INDEX_PAST_WORD = 400;

  localparam int WATCHDOG_CYCLES = 20000;

  // Clocks and resets
  real  period_ns;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.9375;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts at an unrelated phase
  initial begin
    #1.73;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // Ports
  logic [3:0]   in_valid = '0;
  logic [23:0]  in_dest = '0;
  logic [303:0] in_lane = '0;
  logic [3:0]   in_tgt_credit = '0;
  logic         cfg_rt_we = 1'b0;
  logic [5:0]   cfg_rt_addr = '0;
  logic [12:0]  cfg_rt_data = '0;
  logic         link_enable = 1'b0;
  logic         inject_enable = 1'b0;
  logic         test_valid = 1'b0;
  logic [1:0]   test_initiator = '0;
  logic [5:0]   test_dest = '0;
  logic [75:0]  test_lane_in = '0;
  logic         flip_enable = 1'b0;
  logic [8:0]   flip_index = '0;
  logic         flip_extra_enable = 1'b0;
  logic [8:0]   flip_extra_index = '0;
  wire  [3:0]   out_valid;
  wire  [303:0] out_lane;
  wire  [3:0]   ini_credit;
  wire          cmp_flag;
  wire          cmp_exact;
  wire          cmp_test;
  wire  [21:0]  cmp_syndrome;
  wire          route_error;
  wire          credit_error;
  wire          ring_out_valid;
  wire          ring_out_write;
  wire          ring_out_ack;
  wire  [15:0]  ring_out_addr;
  wire  [31:0]  ring_out_data;
  wire  [11:0]  scan_out;

  sxb_slice dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .slice_id          (2'd0),
    .in_valid          (in_valid),
    .in_dest           (in_dest),
    .in_lane           (in_lane),
    .in_tgt_credit     (in_tgt_credit),
    .cfg_rt_we         (cfg_rt_we),
    .cfg_rt_addr       (cfg_rt_addr),
    .cfg_rt_data       (cfg_rt_data),
    .link_enable       (link_enable),
    .inject_enable     (inject_enable),
    .test_valid        (test_valid),
    .test_initiator    (test_initiator),
    .test_dest         (test_dest),
    .test_lane         (test_lane_in),
    .flip_enable       (flip_enable),
    .flip_index        (flip_index),
    .flip_extra_enable (flip_extra_enable),
    .flip_extra_index  (flip_extra_index),
    .out_valid         (out_valid),
    .out_lane          (out_lane),
    .ini_credit        (ini_credit),
    .cmp_flag          (cmp_flag),
    .cmp_exact         (cmp_exact),
    .cmp_test          (cmp_test),
    .cmp_syndrome      (cmp_syndrome),
    .route_error       (route_error),
    .credit_error      (credit_error),
    .ring_in_valid     (1'b0),
    .ring_in_write     (1'b0),
    .ring_in_ack       (1'b0),
    .ring_in_addr      (16'd0),
    .ring_in_data      (32'd0),
    .ring_out_valid    (ring_out_valid),
    .ring_out_write    (ring_out_write),
    .ring_out_ack      (ring_out_ack),
    .ring_out_addr     (ring_out_addr),
    .ring_out_data     (ring_out_data),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (12'd0),
    .scan_out          (scan_out)
  );

  // Verdict
  int unsigned cycle = 0;
  int errors = 0;
  string test_name;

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

  // Initiators send to the queued route entries, one beat per cycle while they hold a credit
  int          ini_credits [4];
  int          ini_seq [4];
  int          ini_queue [4][$];
  int          ini_first_credit [4];
  int          ini_last_credit [4];
  int          ini_forced [int];

  // Targets advertise credits, and return one for each beat in the next cycle unless held
  int          tgt_advertise [4];
  int          tgt_owed [4];
  bit          tgt_hold [4];
  int          tgt_received [4];

  // Beats in flight, by initiator and sequence number
  int          sb_target [4][int];
  int          sb_sent [4][int];
  int          sb_sent_first [4];
  int          last_seq [4];
  int          route_target [64];
  int          latency_max = 0;
  int          arrivals = 0;

  // Test beats offered on chosen cycles, and those seen at the egress with the valid low
  typedef struct packed {
    logic [1:0]  initiator;
    logic [5:0]  dest;
    logic [75:0] lane;
  } test_beat_t;

  test_beat_t  test_plan [int];
  int          seen_target [$];
  int          seen_cycle [$];
  logic [75:0] seen_lane [$];

  // Compare outputs expected in each cycle, zero where nothing is planned. The flag is due one
  // cycle after the compare, and exact, test and syndrome a cycle after the flag.
  typedef struct packed {
    logic        flag;
    logic        exact;
    logic        test;
    logic [21:0] syndrome;
  } compare_t;

  logic        flag_plan [int];
  compare_t    result_plan [int];
  int          compare_checks = 0;

  // Lane 0 of a beat; its header nibble does not hold the destination
  function automatic logic [75:0] traffic_lane(input int initiator, input int seq);
    logic [15:0] hdr;
    logic [31:0] ecc;
    hdr = beat_hdr(initiator, seq, 0);
    ecc = beat_ecc(initiator, seq);
    return {hdr[3:0], ecc[7:0], lane_word(initiator, seq, 0)};
  endfunction

  // Compare result of a test beat to target j under the flip settings now held
  function automatic compare_t expected_compare(input int target);
    logic [336:0] difference;
    logic [336:0] announced;
    bit compared [4];
    compare_t result;
    announced = '0;
    if (flip_enable && flip_index < 337) begin
      announced[flip_index] = 1'b1;
    end
    difference = announced;
    if (flip_extra_enable && flip_extra_index < 337) begin
      difference[flip_extra_index] = ~difference[flip_extra_index];
    end

    // Lane bits count only for a target whose valid is set in either word
    for (int j = 0; j < 4; j++) begin
      compared[j] = (j == target) || difference[78*j + 76];
      if (!compared[j]) begin
        difference[78*j +: 76] = '0;
        announced[78*j +: 76] = '0;
      end
    end
    result.flag = |difference;
    result.test = flip_enable;
    result.exact = flip_enable && announced != '0 && difference == announced;
    result.syndrome = compare_syndrome(difference);
    return result;
  endfunction

  // Partners share the slice's reset and forget their credits and beats with it
  function automatic void partners_reset();
    for (int i = 0; i < 4; i++) begin
      ini_credits[i] = 0;
      ini_queue[i].delete();
      ini_first_credit[i] = -1;
      sb_target[i].delete();
      sb_sent[i].delete();
      sb_sent_first[i] = -1;
      last_seq[i] = -1;
      tgt_advertise[i] = 0;
      tgt_owed[i] = 0;
      tgt_hold[i] = 1'b0;
    end
    for (int entry = 0; entry < 64; entry++) begin
      route_target[entry] = -1;
    end
  endfunction

  function automatic void arrive(input int target);
    logic [75:0] lane;
    logic [63:0] data;
    int initiator;
    int seq;
    lane = out_lane[76*target +: 76];
    data = lane[63:0];
    initiator = int'(data[55:54]);
    seq = int'(data[53:40]);
    if (data[63:56] != TRAFFIC_MARK || !sb_target[initiator].exists(seq)) begin
      fail($sformatf("target %0d received an unknown beat %h", target, lane));
      return;
    end
    check(sb_target[initiator][seq] == target, $sformatf("initiator %0d seq %0d reached target %0d, routed to %0d",
                                                        initiator, seq, target, sb_target[initiator][seq]));
    check(lane == traffic_lane(initiator, seq),
          $sformatf("target %0d: corrupt beat from initiator %0d seq %0d", target, initiator, seq));
    check(seq > last_seq[initiator], $sformatf("initiator %0d seq %0d after seq %0d", initiator, seq, last_seq[initiator]));
    last_seq[initiator] = seq;
    if (int'(cycle) - sb_sent[initiator][seq] > latency_max) begin
      latency_max = int'(cycle) - sb_sent[initiator][seq];
    end
    sb_target[initiator].delete(seq);
    sb_sent[initiator].delete(seq);
    tgt_received[target]++;
    tgt_owed[target]++;
    arrivals++;
  endfunction

  function automatic void drive_initiators();
    int dest;
    int seq;
    in_valid = '0;
    for (int i = 0; i < 4; i++) begin
      dest = -1;
      if (ini_forced.exists(int'(cycle) * 4 + i)) begin
        dest = ini_forced[int'(cycle) * 4 + i];
      end else if (ini_queue[i].size() != 0 && ini_credits[i] > 0) begin
        dest = ini_queue[i].pop_front();
      end
      if (dest < 0) begin
        continue;
      end
      check(ini_credits[i] > 0, $sformatf("initiator %0d has no credit for its beat", i));
      ini_credits[i]--;
      seq = ini_seq[i];
      ini_seq[i]++;
      sb_target[i][seq] = route_target[dest];
      sb_sent[i][seq] = int'(cycle);
      if (sb_sent_first[i] < 0) begin
        sb_sent_first[i] = int'(cycle);
      end
      in_valid[i] = 1'b1;
      in_dest[6*i +: 6] = 6'(dest);
      in_lane[76*i +: 76] = traffic_lane(i, seq);
    end
  endfunction

  // A credit seen in this cycle is used from the next one on
  function automatic void count_credits();
    for (int i = 0; i < 4; i++) begin
      if (ini_credit[i]) begin
        ini_credits[i]++;
        ini_last_credit[i] = int'(cycle);
        if (ini_first_credit[i] < 0) begin
          ini_first_credit[i] = int'(cycle);
        end
        check(ini_credits[i] <= BUFFER_DEPTH, $sformatf("initiator %0d holds %0d credits", i, ini_credits[i]));
      end
    end
  endfunction

  function automatic void drive_targets();
    in_tgt_credit = '0;
    for (int j = 0; j < 4; j++) begin
      if (tgt_hold[j]) begin
        continue;
      end
      if (tgt_advertise[j] > 0) begin
        tgt_advertise[j]--;
        in_tgt_credit[j] = 1'b1;
      end else if (tgt_owed[j] > 0) begin
        tgt_owed[j]--;
        in_tgt_credit[j] = 1'b1;
      end
    end
  endfunction

  function automatic void drive_test_beat();
    test_beat_t beat;
    test_valid = 1'b0;
    if (test_plan.exists(int'(cycle))) begin
      beat = test_plan[int'(cycle)];
      test_valid = 1'b1;
      test_initiator = beat.initiator;
      test_dest = beat.dest;
      test_lane_in = beat.lane;
    end
  endfunction

  function automatic void watch_outputs();
    compare_t expected;
    compare_t actual;
    for (int j = 0; j < 4; j++) begin
      if (out_valid[j]) begin
        arrive(j);
      end else if (out_lane[76*j + 48 +: 16] == TEST_MARK) begin
        seen_target.push_back(j);
        seen_cycle.push_back(int'(cycle));
        seen_lane.push_back(out_lane[76*j +: 76]);
        expected = expected_compare(j);
        flag_plan[int'(cycle) + SHADOW_DELAY + 1] = expected.flag;
        result_plan[int'(cycle) + SHADOW_DELAY + 2] = expected;
      end
    end
    expected = result_plan.exists(int'(cycle)) ? result_plan[int'(cycle)] : '0;
    expected.flag = flag_plan.exists(int'(cycle)) ? flag_plan[int'(cycle)] : 1'b0;
    actual = {cmp_flag, cmp_exact, cmp_test, cmp_syndrome};
    check(actual == expected, $sformatf("flag %b exact %b test %b syndrome %h, expected %b %b %b %h", cmp_flag, cmp_exact,
                                        cmp_test, cmp_syndrome, expected.flag, expected.exact, expected.test, expected.syndrome));
    if (result_plan.exists(int'(cycle))) begin
      compare_checks++;
    end
    check(!route_error && !credit_error, $sformatf("route_error %b, credit_error %b", route_error, credit_error));
  endfunction

  // Port process: sample the cycle's outputs, then drive its inputs
  event cycle_done;

  bit watching = 1'b0;

  always @(negedge clk) begin
    cycle = cycle + 1;
    if (watching) begin
      watch_outputs();
    end
    drive_initiators();
    if (watching) begin
      count_credits();
    end
    drive_targets();
    drive_test_beat();
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog: the run did not finish");
      finish_run();
    end
    -> cycle_done;
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(cycle_done);
  endtask

  // Configuration
  task automatic route_write(input int entry, input int target);
    @(cycle_done);
    cfg_rt_we = 1'b1;
    cfg_rt_addr = 6'(entry);
    cfg_rt_data = route_codeword(target);
    route_target[entry] = target;
    @(cycle_done);
    cfg_rt_we = 1'b0;
  endtask

  // Entries 0 to 7 route to target entry % 4. The targets advertise their credits once the
  // link is enabled, and an initiator that has sent nothing gets exactly 8 in consecutive cycles.
  task automatic link_up(input int target_credits);
    for (int entry = 0; entry < 8; entry++) begin
      route_write(entry, entry % 4);
    end
    wait_cycles(4);
    link_enable = 1'b1;
    for (int j = 0; j < 4; j++) begin
      tgt_advertise[j] = target_credits;
    end
    wait_cycles(30);
    for (int i = 0; i < 4; i++) begin
      if (sb_sent_first[i] < 0) begin
        check(ini_credits[i] == BUFFER_DEPTH && ini_last_credit[i] - ini_first_credit[i] == BUFFER_DEPTH - 1,
              $sformatf("initiator %0d got %0d credits in cycles %0d to %0d after link_enable", i, ini_credits[i],
                        ini_first_credit[i], ini_last_credit[i]));
      end
    end
  endtask

  task automatic expect_beats_home(input int limit);
    int outstanding;
    for (int waited = 0; waited < limit; waited++) begin
      outstanding = 0;
      for (int i = 0; i < 4; i++) begin
        outstanding += sb_target[i].size() + ini_queue[i].size();
      end
      if (outstanding == 0) begin
        break;
      end
      wait_cycles(1);
    end
    wait_cycles(12);
    for (int i = 0; i < 4; i++) begin
      check(sb_target[i].size() == 0 && ini_queue[i].size() == 0,
            $sformatf("initiator %0d: %0d beats never arrived", i, sb_target[i].size() + ini_queue[i].size()));
      check(ini_credits[i] == BUFFER_DEPTH, $sformatf("initiator %0d ends with %0d credits", i, ini_credits[i]));
    end
  endtask

  function automatic void set_flips(input bit announced, input int index, input bit extra, input int extra_index);
    flip_enable = announced;
    flip_index = 9'(index);
    flip_extra_enable = extra;
    flip_extra_index = 9'(extra_index);
  endfunction

  function automatic void offer(input int at, input int initiator, input int dest, input int pattern);
    test_beat_t beat;
    beat.initiator = 2'(initiator);
    beat.dest = 6'(dest);
    beat.lane = test_lane(pattern);
    test_plan[at] = beat;
  endfunction

  function automatic int seen_pattern(input int index);
    logic [75:0] lane;
    lane = seen_lane[index];
    return int'(lane[45:40]);
  endfunction

  // Runs

  // Test beats offered in consecutive cycles, beside traffic and with each flip setting
  task automatic run_testbeats();
    int start;
    int seen;
    link_up(TARGET_CREDITS);
    inject_enable = 1'b1;
    wait_cycles(20);

    // A traffic head waits at target 1 without a credit. A test beat for it is taken and waits
    // in the test slot, and one offered in the next cycle, while the first is in the input
    // register, is ignored. The first leaves after the traffic beat once a credit comes.
    set_flips(1'b1, tag_bit(1), 1'b0, 0);
    tgt_hold[1] = 1'b1;
    for (int k = 0; k <= TARGET_CREDITS; k++) begin
      ini_queue[0].push_back(1);
    end
    wait_cycles(40);
    check(tgt_received[1] == TARGET_CREDITS, $sformatf("target 1 received %0d beats for its %0d credits", tgt_received[1], TARGET_CREDITS));
    seen = seen_target.size();
    start = int'(cycle) + 2;
    offer(start, 3, 1, 10);
    offer(start + 1, 2, 2, 11);
    wait_cycles(30);
    check(seen_target.size() == seen, "a test beat left while a traffic head waited for its target");

    // One credit only, for the traffic head; the rest come back after the next case
    tgt_owed[1] = 0;
    tgt_advertise[1] = 1;
    tgt_hold[1] = 1'b0;
    wait_cycles(20);
    check(seen_target.size() == seen + 1 && seen_target[seen] == 1 && seen_pattern(seen) == 10,
          $sformatf("%0d test beats after a waiting one and one in the next cycle, expected only the first", seen_target.size() - seen));

    // The first test beat goes straight through. Of the next three, one cycle apart, those
    // meeting it in the input register or in the test slot are ignored, and the one after its
    // grant is taken.
    set_flips(1'b1, tag_bit(0), 1'b0, 0);
    wait_cycles(10);
    seen = seen_target.size();
    start = int'(cycle) + 2;
    offer(start, 3, 0, 12);
    offer(start + 1, 2, 3, 13);
    offer(start + 2, 1, 3, 14);
    offer(start + 3, 2, 2, 15);
    wait_cycles(30);
    check(seen_target.size() == seen + 2 && seen_pattern(seen) == 12 && seen_target[seen] == 0
          && seen_pattern(seen + 1) == 15 && seen_target[seen + 1] == 2 && seen_cycle[seen + 1] - seen_cycle[seen] == 3,
          $sformatf("%0d test beats from four offered one cycle apart, expected the first and the last", seen_target.size() - seen));

    // Refused: an initiator that carries a beat in the same cycle, one whose buffer holds a
    // beat, and any offer while inject_enable is low
    seen = seen_target.size();
    start = int'(cycle) + 2;
    ini_forced[start * 4 + 1] = 0;
    offer(start, 1, 0, 16);
    tgt_hold[1] = 1'b1;
    ini_queue[2].push_back(1);
    ini_queue[2].push_back(5);
    wait_cycles(12);
    check(ini_queue[2].size() == 0 && sb_target[2].size() != 0, "initiator 2 holds no beat for the held target");
    offer(int'(cycle) + 2, 2, 3, 17);
    wait_cycles(10);
    inject_enable = 1'b0;
    offer(int'(cycle) + 2, 3, 3, 18);
    wait_cycles(20);
    check(seen_target.size() == seen, $sformatf("%0d test beats taken that should have been ignored", seen_target.size() - seen));
    inject_enable = 1'b1;
    tgt_hold[1] = 1'b0;
    tgt_advertise[1] = TARGET_CREDITS - 1;
    wait_cycles(20);

    // Every kind of flip, each on one test beat from initiator 3 to target 2 while initiators
    // 0 and 1 keep targets 0 and 1 busy. Target 3 stays idle, so its lane bits are not compared.
    for (int i = 0; i < 2; i++) begin
      for (int k = 0; k < 150; k++) begin
        ini_queue[i].push_back(i + 4 * (k % 2));
      end
    end
    for (int kind = 0; kind < 8; kind++) begin
      case (kind)
        0: set_flips(1'b1, lane_bit(2, 5), 1'b0, 0);
        1: set_flips(1'b1, lane_bit(3, 5), 1'b0, 0);
        2: set_flips(1'b1, INDEX_PAST_WORD, 1'b0, 0);
        3: set_flips(1'b1, 78 * 3 + 76, 1'b0, 0);
        4: set_flips(1'b0, 0, 1'b1, 312 + 5 * 2 + 3);
        5: set_flips(1'b1, tag_bit(2), 1'b1, 333);
        6: set_flips(1'b0, 0, 1'b1, lane_bit(3, 9));
        default: set_flips(1'b1, 336, 1'b1, lane_bit(2, 70));
      endcase
      wait_cycles(4);
      seen = seen_target.size();
      offer(int'(cycle) + 2, 3, 2, 20 + kind);
      wait_cycles(20);
      check(seen_target.size() == seen + 1 && seen_target[seen] == 2 && seen_pattern(seen) == 20 + kind,
            $sformatf("flip kind %0d: the test beat did not leave at target 2", kind));
    end
    set_flips(1'b0, 0, 1'b0, 0);
    expect_beats_home(600);
    check(compare_checks == seen_target.size(), $sformatf("%0d compare results checked for %0d test beats", compare_checks, seen_target.size()));
    $display("testbeats: %0d traffic beats, %0d test beats, %0d compare results checked", arrivals, seen_target.size(), compare_checks);
  endtask

  // One-cycle resets of the slice, the case in which the shadow leaves reset a cycle after the
  // primary. The flag must stay low, nothing from before the reset may leave after it, and the
  // link must start again with exactly 8 credits per initiator.
  task automatic one_cycle_reset();
    @(cycle_done);
    rst_n = 1'b0;
    for (int i = 0; i < 4; i++) begin
      ini_queue[i].delete();
    end

    // The slice registers its reset input, so outputs of the next cycle still come from before
    @(cycle_done);
    rst_n = 1'b1;
    link_enable = 1'b0;
    partners_reset();
    for (int waited = 0; waited < 20; waited++) begin
      @(cycle_done);
      check(out_valid == 4'd0 && ini_credit == 4'd0, $sformatf("valid %b, credit %b after a one-cycle reset", out_valid, ini_credit));
    end
  endtask

  // Variant 0 resets in mid-traffic, variant 1 while the initial credits leave, and variant 2
  // on the edge after link_enable rises
  task automatic run_reset();
    int resets_at [3];
    resets_at = '{40, -1, 1};
    for (int variant = 0; variant < 3; variant++) begin
      for (int entry = 0; entry < 8; entry++) begin
        route_write(entry, entry % 4);
      end
      wait_cycles(4);
      for (int i = 0; i < 4; i++) begin
        for (int k = 0; k < 40; k++) begin
          ini_queue[i].push_back((i + k) % 8);
        end
      end
      link_enable = 1'b1;
      for (int j = 0; j < 4; j++) begin
        tgt_advertise[j] = TARGET_CREDITS;
      end
      if (resets_at[variant] < 0) begin
        for (int waited = 0; waited < 20 && ini_first_credit[0] < 0; waited++) begin
          wait_cycles(1);
        end
        wait_cycles(2);
      end else begin
        wait_cycles(resets_at[variant]);
      end
      one_cycle_reset();
      $display("reset: one-cycle reset %0d ended in cycle %0d", variant, cycle);
    end

    // Then the link starts as after power-up. Beats queued before it leave in the cycle after
    // the first credit and take the slice latency.
    for (int i = 0; i < 4; i++) begin
      ini_queue[i].push_back(i);
    end
    latency_max = 0;
    link_up(TARGET_CREDITS);
    expect_beats_home(200);
    for (int i = 0; i < 4; i++) begin
      check(sb_sent_first[i] == ini_first_credit[i] + 1, $sformatf("initiator %0d sent in cycle %0d, its first credit came in cycle %0d",
                                                             i, sb_sent_first[i], ini_first_credit[i]));
    end
    check(latency_max == SLICE_LATENCY, $sformatf("first beats after the reset took %0d cycles, expected %0d", latency_max, SLICE_LATENCY));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "testbeats";
    end
    partners_reset();
    for (int i = 0; i < 4; i++) begin
      ini_seq[i] = 0;
      tgt_received[i] = 0;
    end

    // Both resets from time zero, released at unrelated times
    #23.3;
    ring_rst_n = 1'b1;
    #9.1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(4);
    watching = 1'b1;

    case (test_name)
      "testbeats": run_testbeats();
      "reset": run_reset();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    wait_cycles(10);
    finish_run();
  end

endmodule
