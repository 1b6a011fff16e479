// Testbench of the safety partition alone, with each slice's compare outputs driven on their own
`timescale 1ns/1ps

module safety_tb;

  // Figures of the specification that the checks use
  localparam int FLAG_TO_FAULT = 4;
  localparam int ERROR_TO_FAULT = 3;
  localparam int RESET_TO_CLEAR = 2;
  localparam int TEST_WINDOW = 64;
  localparam int COMPARED_BITS = 337;
  localparam int PROVEN_WORDS = 11;
  localparam int LOG_DEPTH = 256;
  localparam int PATTERNS = 64;
  localparam int AUTO_MINIMUM = 8;
  localparam logic [3:0] NODE = 4'd1;
  localparam logic [31:0] ID_VALUE = 32'h5358_0001;

  // Fault bits
  localparam int MISMATCH = 0;
  localparam int SELFTEST = 1;
  localparam int ROUTE = 2;
  localparam int DISAGREE = 3;
  localparam int CREDIT = 4;

  // Node 1 registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_FAULT_STATUS = 12'h001;
  localparam logic [11:0] REG_FAULT_MASK = 12'h002;
  localparam logic [11:0] REG_FAULT_CLEAR = 12'h003;
  localparam logic [11:0] REG_PATTERN_DATA0 = 12'h004;
  localparam logic [11:0] REG_PATTERN_DATA1 = 12'h005;
  localparam logic [11:0] REG_PATTERN_DATA2 = 12'h006;
  localparam logic [11:0] REG_PATTERN_WRITE = 12'h007;
  localparam logic [11:0] REG_INJECT = 12'h008;
  localparam logic [11:0] REG_INJECT_AUTO = 12'h009;
  localparam logic [11:0] REG_INJECT_STATUS = 12'h00A;
  localparam logic [11:0] REG_PROVEN_SELECT = 12'h00B;
  localparam logic [11:0] REG_PROVEN_DATA = 12'h00C;
  localparam logic [11:0] REG_LOG_CTRL = 12'h00D;
  localparam logic [11:0] REG_LOG_STATUS = 12'h00E;
  localparam logic [11:0] REG_LOG_SELECT = 12'h00F;
  localparam logic [11:0] REG_LOG_DATA0 = 12'h010;
  localparam logic [11:0] REG_NODE_STATUS = 12'h014;
  localparam int REGISTERS = 21;

  // Access per index (0 read-only, 1 read and write, 2 write-only) and defined read bits
  localparam int ACCESS [REGISTERS] = '{0, 0, 1, 2, 1, 1, 1, 2, 2, 1, 0, 2, 0, 2, 0, 2, 0, 0, 0, 0, 0};
  localparam logic [31:0] READ_BITS [REGISTERS] = '{
    32'hFFFF_FFFF, 32'h0000_001F, 32'h0000_001F, 32'h0, 32'h0FFF_FFFF, 32'h0FFF_FFFF, 32'h0FFF_FFFF,
    32'h0, 32'h0, 32'h0000_FF01, 32'h01FF_FFFF, 32'h0, 32'hFFFF_FFFF, 32'h0, 32'h81FF_1FF1, 32'h0,
    32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_0001};

  // Fabric commands
  localparam logic [11:0] COMMANDS [8] = '{REG_FAULT_MASK, REG_FAULT_CLEAR, REG_PATTERN_WRITE, REG_INJECT,
                                           REG_INJECT_AUTO, REG_PROVEN_SELECT, REG_LOG_CTRL, REG_LOG_SELECT};

  // Bench limits
  localparam int POLL_TRIES = 60;
  localparam int RING_RETRIES = 60;
  localparam int BEAT_TIMEOUT = 400;
  localparam int WATCHDOG_CYCLES = 120000;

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
  logic [3:0]  cmp_flag = '0;
  logic [3:0]  cmp_exact = '0;
  logic [3:0]  cmp_test = '0;
  logic [87:0] cmp_syndrome = '0;
  logic [3:0]  route_error = '0;
  logic [3:0]  credit_error = '0;
  logic        agree_fault = 1'b0;
  wire         test_valid;
  wire  [1:0]  test_initiator;
  wire  [5:0]  test_dest;
  wire  [75:0] test_lane;
  wire         flip_enable;
  wire  [8:0]  flip_index;
  wire         flip_extra_enable;
  wire  [8:0]  flip_extra_index;
  wire         fault_alarm;
  wire  [4:0]  fault_status;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_write = 1'b0;
  logic        ring_in_ack = 1'b0;
  logic [15:0] ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  wire         ring_out_valid;
  wire         ring_out_write;
  wire         ring_out_ack;
  wire  [15:0] ring_out_addr;
  wire  [31:0] ring_out_data;
  wire  [3:0]  scan_out;

  sxb_safety dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .cmp_flag          (cmp_flag),
    .cmp_exact         (cmp_exact),
    .cmp_test          (cmp_test),
    .cmp_syndrome      (cmp_syndrome),
    .route_error       (route_error),
    .credit_error      (credit_error),
    .agree_fault       (agree_fault),
    .test_valid        (test_valid),
    .test_initiator    (test_initiator),
    .test_dest         (test_dest),
    .test_lane         (test_lane),
    .flip_enable       (flip_enable),
    .flip_index        (flip_index),
    .flip_extra_enable (flip_extra_enable),
    .flip_extra_index  (flip_extra_index),
    .fault_alarm       (fault_alarm),
    .fault_status      (fault_status),
    .ring_in_valid     (ring_in_valid),
    .ring_in_write     (ring_in_write),
    .ring_in_ack       (ring_in_ack),
    .ring_in_addr      (ring_in_addr),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_write    (ring_out_write),
    .ring_out_ack      (ring_out_ack),
    .ring_out_addr     (ring_out_addr),
    .ring_out_data     (ring_out_data),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (4'd0),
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

  function automatic logic [31:0] mix(input logic [31:0] start);
    logic [31:0] value;
    value = start;
    value = value ^ (value >> 16);
    value = value * 32'h7FEB_352D;
    value = value ^ (value >> 15);
    value = value * 32'h846C_A68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  // Planned slice inputs, each entry a compare cycle as the slices resolve it
  typedef struct packed {
    logic [3:0]  flag;
    logic [3:0]  exact;
    logic [3:0]  test;
    logic [87:0] syndrome;
    logic [3:0]  route;
    logic [3:0]  credit;
    logic        agree;
  } drive_t;

  drive_t      plan [int];
  drive_t      results_due = '0;
  logic [3:0]  hold_route = '0;
  logic [3:0]  hold_credit = '0;
  logic        hold_agree = 1'b0;
  logic [3:0]  hold_flag = '0;
  int          stream_left = 0;
  int          stream_number = 0;

  // Slice answers to a test beat
  bit          answer_test [4];
  bit          answer_flag [4];
  bit          answer_exact [4];
  int          answer_delay [4];

  // Fault model
  logic [4:0]  source_at [int];
  logic [4:0]  last_status = '0;
  logic [4:0]  status_at_reset = '0;
  logic [4:0]  mask_model = '0;
  bit          mask_known = 1'b1;
  logic [4:0]  clear_open = '0;
  logic [4:0]  must_stay = '0;
  int          fault_rise [5];
  int          selftest_low = -1;
  int          selftest_high = -1;
  int          reset_start = 0;
  int          reset_end = -1;
  int          epoch_start = 0;

  // Injector model
  typedef struct packed {
    logic [5:0]  pattern;
    logic [31:0] word;
    logic        fail_early;
    logic        fail_late;
  } beat_t;

  logic [83:0]  pattern_model [PATTERNS];
  bit           pattern_known [PATTERNS];
  logic [83:0]  pattern_registers = '0;
  beat_t        beat_queue [$];
  int           beats_seen = 0;
  int           last_beat = -1;
  bit           last_test_valid = 1'b0;
  bit           flip_known = 1'b0;
  logic [31:0]  flip_word = '0;
  int           flip_hold_end = -1;
  bit           auto_active = 1'b0;
  int           auto_next = -1;
  int           auto_spacing = 0;
  int           auto_last = -1;
  int           auto_beats = 0;
  logic [336:0] proven_model = '0;
  logic [7:0]   issued_model = '0;
  logic [7:0]   proven_count_model = '0;
  logic [7:0]   failed_model = '0;

  // Mismatch log model, cycles counted from the reset release
  bit          log_active = 1'b0;
  int          log_count [2];
  bit          log_dropped = 1'b0;
  logic [95:0] log_record [2][LOG_DEPTH];
  int          log_cycle [2][LOG_DEPTH];
  bit          log_known [2][LOG_DEPTH];
  int          cycle_offset = 0;
  bit          cycle_offset_known = 1'b0;

  // Planning
  function automatic logic [87:0] idle_syndrome(input int at);
    logic [87:0] value;
    for (int k = 0; k < 4; k++) begin
      value[22*k +: 22] = 22'(mix(32'(at) * 4 + 32'(k)));
    end
    return value;
  endfunction

  function automatic drive_t plan_entry(input int at);
    drive_t entry;
    if (plan.exists(at)) begin
      return plan[at];
    end
    entry = '0;
    entry.syndrome = idle_syndrome(at);
    return entry;
  endfunction

  function automatic void plan_slice(input int at, input int slice, input bit flag, input bit exact, input bit test,
                                     input logic [21:0] syndrome);
    drive_t entry;
    entry = plan_entry(at);
    entry.flag[slice] = flag;
    entry.exact[slice] = exact;
    entry.test[slice] = test;
    entry.syndrome[22*slice +: 22] = syndrome;
    plan[at] = entry;
  endfunction

  function automatic void plan_error(input int at, input logic [3:0] route, input logic [3:0] credit, input bit agree);
    drive_t entry;
    entry = plan_entry(at);
    entry.route = entry.route | route;
    entry.credit = entry.credit | credit;
    entry.agree = entry.agree | agree;
    plan[at] = entry;
  endfunction

  function automatic void answer(input int slice, input bit test, input bit flag, input bit exact, input int delay);
    answer_test[slice] = test;
    answer_flag[slice] = flag;
    answer_exact[slice] = exact;
    answer_delay[slice] = delay;
  endfunction

  function automatic void answer_all(input bit test, input bit flag, input bit exact, input int delay);
    for (int k = 0; k < 4; k++) begin
      answer(k, test, flag, exact, delay);
    end
  endfunction

  function automatic void log_add(input int at, input logic [95:0] content);
    int buffer;
    int index;
    buffer = int'(log_active);
    index = log_count[buffer];
    if (index < LOG_DEPTH) begin
      log_record[buffer][index] = content;
      log_cycle[buffer][index] = at - epoch_start;
      log_known[buffer][index] = 1'b1;
      log_count[buffer] = index + 1;
    end else begin
      log_dropped = 1'b1;
    end
  endfunction

  // Slice inputs and the faults and records they cause
  function automatic void drive_slices();
    drive_t      entry;
    logic [3:0]  slices;
    logic [3:0]  mismatch;
    int          at;
    at = int'(cycle);

    entry = plan_entry(at);
    plan.delete(at);
    entry.flag = entry.flag | hold_flag;
    entry.route = entry.route | hold_route;
    entry.credit = entry.credit | hold_credit;
    entry.agree = entry.agree | hold_agree;

    // Mismatch stream, every seventh cycle tagged
    if (stream_left > 0) begin
      slices = 4'((stream_number % 15) + 1);
      if (stream_number % 7 == 3) begin
        entry.flag = 4'hF;
        entry.test = 4'hF;
        entry.exact = ~slices;
      end else begin
        entry.flag = slices;
      end
      stream_left--;
      stream_number++;
    end

    // A slice registers its exact, test and syndrome results twice and its flag once, so they
    // reach the partition a cycle after the flag
    cmp_flag = entry.flag;
    cmp_exact = results_due.exact;
    cmp_test = results_due.test;
    cmp_syndrome = results_due.syndrome;
    results_due = entry;
    route_error = entry.route;
    credit_error = entry.credit;
    agree_fault = entry.agree;

    // A flag outside a tagged cycle, or without cmp_exact in one, is a real mismatch
    mismatch = entry.flag & (~entry.test | ~entry.exact);
    if (rst_n) begin
      source_at[at] = {|entry.credit, entry.agree, |entry.route, 1'b0, |mismatch};
      if (|mismatch) begin
        log_add(at, {2'b00, |(entry.test & mismatch), 1'b1, mismatch, entry.syndrome});
      end
    end
    source_at.delete(at - 8);
  endfunction

  function automatic void respond(input int at);
    for (int k = 0; k < 4; k++) begin
      if (answer_test[k]) begin
        plan_slice(at + answer_delay[k], k, answer_flag[k], answer_exact[k], 1'b1, 22'(mix(32'(at) * 8 + 32'(k) + 32'h100)));
      end
    end
  endfunction

  function automatic int find_pattern();
    for (int e = 0; e < PATTERNS; e++) begin
      if (pattern_known[e] && pattern_model[e] == {test_initiator, test_dest, test_lane}) begin
        return e;
      end
    end
    return -1;
  endfunction

  // Test beats and flip settings
  function automatic void check_beat(input int at);
    beat_t entry;
    int    expected;
    if (!test_valid) begin
      last_test_valid = 1'b0;
      return;
    end
    check(!last_test_valid, "test_valid high in two cycles running");
    last_test_valid = 1'b1;
    expected = -1;
    if (beat_queue.size() != 0) begin
      entry = beat_queue.pop_front();
      expected = int'(entry.pattern);
      flip_word = entry.word;
      flip_known = 1'b1;
      flip_hold_end = -1;
      if (entry.fail_late) begin
        selftest_low = at + TEST_WINDOW - 2;
        selftest_high = at + TEST_WINDOW + 8;
      end
      if (entry.fail_early) begin
        selftest_low = at + 1;
        selftest_high = at + TEST_WINDOW + 8;
      end
    end else if (auto_active) begin
      if (auto_next < 0) begin
        auto_next = find_pattern();
        check(auto_next >= 0, "automatic test beat matches no pattern entry");
      end
      expected = auto_next;
      auto_next = (auto_next + 1) % PATTERNS;
      if (auto_last >= 0) begin
        check(at - auto_last == auto_spacing,
              $sformatf("automatic test beats %0d cycles apart, expected %0d", at - auto_last, auto_spacing));
      end
      auto_last = at;
      auto_beats++;
      if (flip_known && flip_word[6]) begin
        proven_count_model = proven_count_model + 8'd1;
        proven_model[flip_word[16:8]] = 1'b1;
      end
    end else begin
      fail("test beat without an INJECT");
    end
    if (expected >= 0 && pattern_known[expected]) begin
      check({test_initiator, test_dest, test_lane} == pattern_model[expected],
            $sformatf("test beat shows initiator %0d, destination %0d, lane %h; pattern %0d holds %h",
                      test_initiator, test_dest, test_lane, expected, pattern_model[expected]));
    end
    issued_model = issued_model + 8'd1;
    beats_seen++;
    last_beat = at;
    respond(at);
  endfunction

  function automatic void check_flips(input int at);
    if (!flip_known || (flip_hold_end >= 0 && at >= flip_hold_end)) begin
      return;
    end
    check(flip_enable == flip_word[6] && flip_extra_enable == flip_word[7] &&
          flip_index == flip_word[16:8] && flip_extra_index == flip_word[25:17],
          $sformatf("flip outputs %b %0d %b %0d, last INJECT asked for %b %0d %b %0d", flip_enable, flip_index,
                    flip_extra_enable, flip_extra_index, flip_word[6], flip_word[16:8], flip_word[7], flip_word[25:17]));
  endfunction

  // Fault outputs against their sources
  function automatic int to_fault(input int bit_index);
    return bit_index == MISMATCH ? FLAG_TO_FAULT : ERROR_TO_FAULT;
  endfunction

  function automatic void check_faults(input int at);
    bit         quiet;
    logic [4:0] due;
    logic [4:0] agree_recent;
    quiet = at >= reset_start + RESET_TO_CLEAR && (reset_end < 0 || at <= reset_end + ERROR_TO_FAULT);
    if (at < reset_start + RESET_TO_CLEAR && reset_start == 0) begin
      last_status = fault_status;
      return;
    end
    if (reset_start > 0 && at == reset_start + 1) begin
      check(fault_status == status_at_reset,
            $sformatf("fault_status %b one edge into the fabric reset, was %b", fault_status, status_at_reset));
    end
    if (quiet) begin
      check(fault_status == 5'd0 && !fault_alarm && !test_valid,
            $sformatf("fault_status %b, fault_alarm %b, test_valid %b during the fabric reset", fault_status, fault_alarm, test_valid));
      last_status = fault_status;
      return;
    end

    due = source_at.exists(at - ERROR_TO_FAULT) ? source_at[at - ERROR_TO_FAULT] & 5'b11110 : 5'd0;
    if (source_at.exists(at - FLAG_TO_FAULT)) begin
      due[MISMATCH] = source_at[at - FLAG_TO_FAULT][MISMATCH];
    end
    agree_recent = '0;
    for (int d = 1; d <= ERROR_TO_FAULT; d++) begin
      if (source_at.exists(at - d)) begin
        agree_recent = agree_recent | source_at[at - d];
      end
    end
    for (int b = 0; b < 5; b++) begin
      if (due[b]) begin
        check(fault_status[b], $sformatf("source of cycle %0d missing from fault_status bit %0d", at - to_fault(b), b));
      end
      if (must_stay[b]) begin
        check(fault_status[b], $sformatf("fault_status bit %0d fell while its source was held", b));
      end
      if (fault_status[b] && !last_status[b]) begin
        fault_rise[b] = at;
        if (b == SELFTEST) begin
          check(at >= selftest_low && at <= selftest_high,
                $sformatf("self-test failure raised outside its window (%0d to %0d)", selftest_low, selftest_high));
        end else if (b == DISAGREE) begin
          check(agree_recent[b], "fault_status bit 3 rose without agree_fault in the three cycles before");
        end else begin
          check(due[b], $sformatf("fault_status bit %0d rose without a source in cycle %0d", b, at - to_fault(b)));
        end
      end
      if (!fault_status[b] && last_status[b]) begin
        check(clear_open[b], $sformatf("fault_status bit %0d fell without FAULT_CLEAR", b));
      end
    end
    if (mask_known) begin
      check(fault_alarm == |(fault_status & ~mask_model),
            $sformatf("fault_alarm %b with fault_status %b and mask %b", fault_alarm, fault_status, mask_model));
    end
    last_status = fault_status;
  endfunction

  // Sample the outputs, then drive the next cycle
  event fabric_tick;

  always @(negedge clk) begin
    cycle = cycle + 1;
    check_faults(int'(cycle));
    if (rst_n) begin
      check_beat(int'(cycle));
      check_flips(int'(cycle));
    end
    drive_slices();
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog: the run did not finish");
      finish_run();
    end
    -> fabric_tick;
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(fabric_tick);
  endtask

  task automatic wait_until(input int at);
    while (int'(cycle) < at) begin
      @(fabric_tick);
    end
  endtask

  // Next cycle that the test thread can still plan
  function automatic int soon();
    return int'(cycle) + 2;
  endfunction

  // Ring host
  typedef struct packed {
    logic        valid;
    logic        write;
    logic        ack;
    logic [15:0] addr;
    logic [31:0] data;
  } packet_t;

  logic ring_reset_at_edge = 1'b1;

  always @(posedge ring_clk) begin
    ring_reset_at_edge <= !ring_rst_n;
  end

  always @(negedge ring_clk) begin
    if (ring_reset_at_edge && ring_out_valid) begin
      fail("ring_out_valid during the ring reset");
    end
  end

  function automatic logic [15:0] address(input logic [11:0] index);
    return {NODE, index};
  endfunction

  function automatic packet_t packet(input logic write, input logic [15:0] addr, input logic [31:0] data);
    return {1'b1, write, 1'b0, addr, data};
  endfunction

  // A packet enters on one ring edge and leaves on the next
  function automatic void check_echo(input packet_t sent, input packet_t returned);
    check(returned.valid == sent.valid, $sformatf("packet to %h: valid %b came back as %b", sent.addr, sent.valid, returned.valid));
    if (!sent.valid) begin
      return;
    end
    check(returned.write == sent.write && returned.addr == sent.addr,
          $sformatf("packet to %h came back as %s to %h", sent.addr, returned.write ? "write" : "read", returned.addr));
    if (sent.ack || sent.addr[15:12] != NODE || sent.write) begin
      check(returned.data == sent.data, $sformatf("packet to %h: data %h came back as %h", sent.addr, sent.data, returned.data));
    end
    if (sent.ack || sent.addr[15:12] != NODE) begin
      check(returned.ack == sent.ack, $sformatf("packet to %h: ack %b came back as %b", sent.addr, sent.ack, returned.ack));
    end
  endfunction

  task automatic ring_exchange(input packet_t sent [$], output packet_t returned [$]);
    returned = {};
    for (int k = 0; k <= sent.size(); k++) begin
      @(negedge ring_clk);
      if (ring_release_pending) begin
        ring_rst_n = 1'b1;
        ring_release_pending = 1'b0;
      end
      if (k > 0) begin
        returned.push_back({ring_out_valid, ring_out_write, ring_out_ack, ring_out_addr, ring_out_data});
        check_echo(sent[k-1], returned[k-1]);
      end
      if (k < sent.size()) begin
        {ring_in_valid, ring_in_write, ring_in_ack, ring_in_addr, ring_in_data} = sent[k];
      end else begin
        ring_in_valid = 1'b0;
        ring_in_write = 1'b0;
        ring_in_ack = 1'b0;
      end
    end
  endtask

  task automatic ring_access(input logic write, input logic [15:0] addr, input logic [31:0] data,
                             output logic ack, output logic [31:0] value);
    packet_t sent [$];
    packet_t returned [$];
    sent.push_back(packet(write, addr, data));
    ring_exchange(sent, returned);
    ack = returned[0].ack;
    value = returned[0].data;
  endtask

  task automatic ring_write(input logic [11:0] index, input logic [31:0] data);
    logic ack;
    logic [31:0] ignored;
    for (int attempt = 0; attempt < RING_RETRIES; attempt++) begin
      ring_access(1'b1, address(index), data, ack, ignored);
      if (ack) begin
        return;
      end
      repeat (2) @(negedge ring_clk);
    end
    fail($sformatf("write to index %h refused %0d times", index, RING_RETRIES));
  endtask

  // Reads are never refused
  task automatic ring_read(input logic [11:0] index, output logic [31:0] value);
    logic ack;
    ring_access(1'b0, address(index), 32'hDEAD_BEEF, ack, value);
    check(ack, $sformatf("read of index %h not acknowledged", index));
  endtask

  task automatic ring_poll(input logic [11:0] index, input logic [31:0] mask, input logic [31:0] value,
                           output logic [31:0] data);
    for (int attempt = 0; attempt < POLL_TRIES; attempt++) begin
      ring_read(index, data);
      if ((data & mask) == value) begin
        return;
      end
    end
    fail($sformatf("index %h reads %h, waited for %h under mask %h", index, data, value, mask));
  endtask

  task automatic wait_idle();
    logic [31:0] data;
    ring_poll(REG_NODE_STATUS, 32'h1, 32'h0, data);
  endtask

  task automatic safety_command(input logic [11:0] index, input logic [31:0] data);
    ring_write(index, data);
    wait_idle();
  endtask

  task automatic expect_read(input logic [11:0] index, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    ring_read(index, data);
    check((data & mask) == value, $sformatf("%s: index %h reads %h, expected %h under mask %h", what, index, data, value, mask));
  endtask

  // Fault registers
  task automatic set_mask(input logic [4:0] bits);
    mask_known = 1'b0;
    safety_command(REG_FAULT_MASK, {27'd0, bits});
    mask_model = bits;
    mask_known = 1'b1;
  endtask

  task automatic clear_faults(input logic [4:0] bits);
    clear_open = clear_open | bits;
    safety_command(REG_FAULT_CLEAR, {27'd0, bits});
    wait_cycles(FLAG_TO_FAULT + 1);
    clear_open = clear_open & ~bits;
  endtask

  task automatic expect_fault_register();
    logic [31:0] data;
    ring_poll(REG_FAULT_STATUS, 32'h1F, {27'd0, fault_status}, data);
  endtask

  // Raise one fault bit from its source
  task automatic raise_fault(input int bit_index, input int slice);
    int at;
    at = soon();
    case (bit_index)
      MISMATCH: plan_slice(at, slice, 1'b1, 1'b0, 1'b0, 22'(mix(32'(at))));
      ROUTE: plan_error(at, 4'(1 << slice), 4'd0, 1'b0);
      DISAGREE: plan_error(at, 4'd0, 4'd0, 1'b1);
      CREDIT: plan_error(at, 4'd0, 4'(1 << slice), 1'b0);
      default: fail("no direct source for that fault bit");
    endcase
    wait_until(at + to_fault(bit_index));
    check(fault_status[bit_index], $sformatf("fault_status bit %0d not set %0d edges after its source", bit_index, to_fault(bit_index)));
  endtask

  // Fabric reset, changed at a falling edge
  task automatic fabric_reset_begin();
    @(fabric_tick);
    for (int at = int'(cycle) - 2; at <= int'(cycle); at++) begin
      source_at.delete(at);
    end
    status_at_reset = fault_status;
    reset_start = int'(cycle);
    reset_end = -1;
    rst_n = 1'b0;

    // State the reset clears
    mask_model = '0;
    mask_known = 1'b1;
    log_active = 1'b0;
    log_count[0] = 0;
    log_count[1] = 0;
    log_dropped = 1'b0;
    proven_model = '0;
    issued_model = '0;
    proven_count_model = '0;
    failed_model = '0;
    beat_queue.delete();
    flip_known = 1'b0;
    auto_active = 1'b0;
    selftest_low = -1;
    selftest_high = -1;
  endtask

  task automatic fabric_reset_end();
    @(fabric_tick);
    rst_n = 1'b1;
    reset_end = int'(cycle);
    epoch_start = int'(cycle);
  endtask

  // Ring reset, released in the ring cycle that carries the next packet
  bit ring_release_pending = 1'b0;

  task automatic ring_reset_begin();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
  endtask

  task automatic ring_reset_end();
    ring_release_pending = 1'b1;
  endtask

  // Pattern table
  function automatic logic [83:0] pattern_value(input int entry, input int salt);
    logic [95:0] value;
    value = {mix(32'(entry) * 3 + 32'(salt)), mix(32'(entry) * 3 + 32'(salt) + 1), mix(32'(entry) * 3 + 32'(salt) + 2)};
    return value[83:0];
  endfunction

  task automatic set_pattern_registers(input logic [83:0] value);
    ring_write(REG_PATTERN_DATA0, {4'hA, value[27:0]});
    ring_write(REG_PATTERN_DATA1, {4'h5, value[55:28]});
    ring_write(REG_PATTERN_DATA2, {4'hC, value[83:56]});
    pattern_registers = value;
  endtask

  // PATTERN_WRITE is not waited for, so the next entry's data is written while it is in flight
  task automatic write_pattern(input int entry, input logic [83:0] value);
    set_pattern_registers(value);
    ring_write(REG_PATTERN_WRITE, 32'(entry));
    pattern_model[entry] = value;
    pattern_known[entry] = 1'b1;
  endtask

  task automatic write_patterns(input int first, input int count, input int salt);
    for (int e = first; e < first + count; e++) begin
      write_pattern(e, pattern_value(e, salt));
    end
    wait_idle();
  endtask

  function automatic logic [31:0] inject_word(input int pattern, input bit flip, input int index, input bit extra,
                                              input int extra_index);
    return {6'd0, 9'(extra_index), 9'(index), extra, flip, 6'(pattern)};
  endfunction

  // The expected beat is queued before INJECT is written
  task automatic inject(input logic [31:0] word, input bit fail_early, input bit fail_late, output int beat);
    int seen;
    int limit;
    seen = beats_seen;
    flip_known = 1'b0;
    beat_queue.push_back({word[5:0], word, fail_early, fail_late});
    safety_command(REG_INJECT, word);
    limit = int'(cycle) + BEAT_TIMEOUT;
    while (beats_seen == seen && int'(cycle) < limit) begin
      @(fabric_tick);
    end
    check(beats_seen != seen, "no test beat after INJECT");
    beat = last_beat;
  endtask

  task automatic expect_inject_status();
    logic [31:0] data;
    ring_poll(REG_INJECT_STATUS, 32'h01FF_FFFF, {7'd0, 1'b0, failed_model, proven_count_model, issued_model}, data);
  endtask

  // Tagged beat and its outcome
  task automatic tagged_beat(input int pattern, input int index, input bit proves, input bit fails, input bit early,
                             input bit extra);
    int beat;
    inject(inject_word(pattern, 1'b1, index, extra, (index * 7 + 11) % COMPARED_BITS), fails && early, fails && !early, beat);
    wait_until(beat + TEST_WINDOW + 10);
    if (proves) begin
      proven_count_model = proven_count_model + 8'd1;
      proven_model[index] = 1'b1;
    end
    if (fails) begin
      failed_model = failed_model + 8'd1;
      check(fault_status[SELFTEST] && fault_rise[SELFTEST] > beat,
            $sformatf("no self-test failure after the beat of cycle %0d", beat));
    end else begin
      check(!fault_status[SELFTEST], $sformatf("self-test failure after the beat of cycle %0d", beat));
    end
    expect_inject_status();
    if (fails) begin
      clear_faults(5'b00010);
      selftest_low = -1;
      selftest_high = -1;
    end
    if (fault_status[MISMATCH]) begin
      clear_faults(5'b00001);
    end
  endtask

  task automatic check_proven();
    logic [511:0] padded;
    logic [31:0]  data;
    padded = {175'd0, proven_model};
    for (int w = 0; w < PROVEN_WORDS; w++) begin
      safety_command(REG_PROVEN_SELECT, 32'(w));
      ring_read(REG_PROVEN_DATA, data);
      check(data == padded[32*w +: 32], $sformatf("proven word %0d reads %h, expected %h", w, data, padded[32*w +: 32]));
    end
  endtask

  // Mismatch log
  function automatic logic [31:0] log_status_model();
    return {log_dropped, 6'd0, 9'(log_count[1]), 3'd0, 9'(log_count[0]), 3'd0, log_active};
  endfunction

  task automatic expect_log_status();
    logic [31:0] data;
    ring_poll(REG_LOG_STATUS, 32'h81FF_1FF1, log_status_model(), data);
  endtask

  task automatic log_swap();
    safety_command(REG_LOG_CTRL, 32'h1);
    log_active = !log_active;
    log_count[int'(log_active)] = 0;
    log_dropped = 1'b0;
    expect_log_status();
  endtask

  task automatic read_record(input int index);
    logic [127:0] record;
    logic [31:0]  word;
    int           buffer;
    int           offset;
    buffer = int'(!log_active);
    safety_command(REG_LOG_SELECT, 32'hFFFF_FF00 | 32'(index));
    for (int w = 0; w < 4; w++) begin
      ring_read(REG_LOG_DATA0 + 12'(w), word);
      record[32*w +: 32] = word;
    end
    if (!log_known[buffer][index]) begin
      fail($sformatf("bench has no record %0d of buffer %0d", index, buffer));
      return;
    end
    check(record[95:0] == log_record[buffer][index],
          $sformatf("record %0d of buffer %0d reads %h, expected %h", index, buffer, record[95:0], log_record[buffer][index]));
    offset = int'(record[127:96]) - log_cycle[buffer][index];
    if (!cycle_offset_known) begin
      check(offset >= -4 && offset <= 4, $sformatf("record cycle %0d for a mismatch driven %0d cycles after the reset",
                                                   record[127:96], log_cycle[buffer][index]));
      cycle_offset = offset;
      cycle_offset_known = 1'b1;
    end
    check(offset == cycle_offset, $sformatf("record %0d of buffer %0d has cycle %0d, expected %0d", index, buffer,
                                            record[127:96], log_cycle[buffer][index] + cycle_offset));
  endtask

  task automatic stream(input int count);
    stream_left = count;
  endtask

  task automatic wait_stream();
    while (stream_left > 0) begin
      @(fabric_tick);
    end
    wait_cycles(FLAG_TO_FAULT + 2);
  endtask

  // Runs

  task automatic run_faults();
    logic [31:0] data;
    logic ack;
    int at;
    int beat;

    // Reset values
    check(fault_status == 5'd0 && !fault_alarm, "fault outputs set after reset");
    expect_read(REG_FAULT_STATUS, 32'h1F, 32'h0, "FAULT_STATUS after reset");
    expect_read(REG_FAULT_MASK, 32'h1F, 32'h0, "FAULT_MASK after reset");

    // Flag latency per slice
    for (int k = 0; k < 4; k++) begin
      at = soon();
      plan_slice(at, k, 1'b1, 1'b0, 1'b0, 22'h2A_5A5A ^ 22'(k));
      wait_until(at + FLAG_TO_FAULT);
      check(fault_rise[MISMATCH] == at + FLAG_TO_FAULT && fault_alarm,
            $sformatf("flag of slice %0d in cycle %0d reached fault_status in cycle %0d", k, at, fault_rise[MISMATCH]));
      $display("faults: flag of slice %0d in cycle %0d, fault_status bit 0 in cycle %0d", k, at, fault_rise[MISMATCH]);
      if (k == 0) begin
        $display("FIGURE flag_to_fault_cycles %0d", fault_rise[MISMATCH] - at);
      end
      expect_fault_register();
      clear_faults(5'b00001);
      check(fault_status == 5'd0, $sformatf("fault_status %b after FAULT_CLEAR", fault_status));
    end

    // Route, credit and agreement errors
    for (int k = 0; k < 4; k++) begin
      raise_fault(ROUTE, k);
      raise_fault(CREDIT, k);
      expect_fault_register();
      clear_faults(5'b10100);
    end
    raise_fault(DISAGREE, 0);
    expect_fault_register();
    clear_faults(5'b01000);

    // All sources in one cycle
    at = soon();
    plan_slice(at, 2, 1'b1, 1'b0, 1'b0, 22'h1);
    plan_error(at, 4'b1000, 4'b0001, 1'b1);
    wait_until(at + FLAG_TO_FAULT);
    check(fault_status == 5'b11101, $sformatf("fault_status %b after all sources in one cycle", fault_status));
    expect_fault_register();

    // Clear one bit at a time
    for (int b = 0; b < 5; b++) begin
      if (b != SELFTEST) begin
        clear_faults(5'(1 << b));
        check(fault_status[b] == 1'b0, $sformatf("fault_status bit %0d not cleared", b));
      end
    end
    check(fault_status == 5'd0, $sformatf("fault_status %b after clearing each bit", fault_status));

    // Mask per source
    for (int b = 0; b < 5; b++) begin
      if (b != SELFTEST) begin
        set_mask(5'(1 << b));
        expect_read(REG_FAULT_MASK, 32'h1F, 32'(1 << b), "FAULT_MASK read back");
        raise_fault(b, b % 4);
        wait_cycles(2);
        check(!fault_alarm, $sformatf("fault_alarm from masked bit %0d", b));
        raise_fault((b == CREDIT) ? MISMATCH : (b == MISMATCH) ? ROUTE : b + 1, 3 - b % 4);
        wait_cycles(2);
        check(fault_alarm, $sformatf("no fault_alarm with only bit %0d masked", b));
        clear_faults(5'h1F);
      end
    end

    // Everything masked, then unmasked
    set_mask(5'h1F);
    raise_fault(MISMATCH, 1);
    raise_fault(ROUTE, 2);
    raise_fault(DISAGREE, 0);
    raise_fault(CREDIT, 3);
    wait_cycles(2);
    check(fault_status == 5'b11101 && !fault_alarm, $sformatf("fault_status %b, fault_alarm %b, all masked", fault_status, fault_alarm));
    set_mask(5'b11100);
    check(fault_alarm, "fault_alarm stayed low after bit 0 was unmasked");
    clear_faults(5'h1F);

    // Masked self-test failure
    write_patterns(0, 2, 1);
    set_mask(5'b00010);
    answer_all(1'b0, 1'b0, 1'b0, 4);
    answer(0, 1'b1, 1'b1, 1'b1, 4);
    inject(inject_word(0, 1'b1, 20, 1'b0, 0), 1'b0, 1'b1, beat);
    wait_until(beat + TEST_WINDOW + 10);
    check(fault_status == 5'b00010 && !fault_alarm, $sformatf("fault_status %b, fault_alarm %b after a masked self-test failure",
                                                               fault_status, fault_alarm));
    $display("faults: cmp_test from slice 0 only after the beat of cycle %0d, self-test failure in cycle %0d", beat,
             fault_rise[SELFTEST]);
    set_mask(5'b00000);
    check(fault_alarm, "fault_alarm stayed low after bit 1 was unmasked");
    expect_fault_register();
    clear_faults(5'b00010);
    check(fault_status == 5'd0, $sformatf("fault_status %b after clearing the self-test failure", fault_status));

    // Source held through a clear
    hold_route = 4'b0010;
    wait_cycles(FLAG_TO_FAULT + 1);
    must_stay = 5'b00100;
    clear_faults(5'b00100);
    check(fault_status[ROUTE], "route error cleared while its source was held");
    must_stay = 5'b00000;
    hold_route = 4'b0000;
    wait_cycles(2);
    clear_faults(5'b00100);
    check(fault_status == 5'd0, $sformatf("fault_status %b after the held source stopped", fault_status));

    // Fabric reset
    set_mask(5'b00100);
    set_pattern_registers(84'h5_1234_5678_9ABC_DEF0_1234);
    raise_fault(MISMATCH, 3);
    raise_fault(ROUTE, 0);
    raise_fault(CREDIT, 1);
    wait_cycles(4);
    check(fault_alarm, "no fault_alarm before the fabric reset");
    fabric_reset_begin();

    // Sources ignored in reset
    hold_route = 4'hF;
    hold_credit = 4'hF;
    hold_agree = 1'b1;
    hold_flag = 4'hF;
    wait_cycles(6);

    // Command waiting in reset
    ring_access(1'b1, address(REG_LOG_CTRL), 32'h1, ack, data);
    check(ack, "LOG_CTRL refused during the fabric reset");
    for (int k = 0; k < 4; k++) begin
      expect_read(REG_NODE_STATUS, 32'h1, 32'h1, "NODE_STATUS while the fabric is in reset");
    end
    ring_access(1'b1, address(REG_FAULT_MASK), 32'h10, ack, data);
    check(!ack, "second command accepted while the first waits for the fabric");
    expect_read(REG_FAULT_MASK, 32'h1F, 32'h04, "FAULT_MASK during the fabric reset");
    expect_read(REG_PATTERN_DATA0, 32'h0FFF_FFFF, {4'd0, pattern_registers[27:0]}, "PATTERN_DATA0 during the fabric reset");
    hold_route = 4'h0;
    hold_credit = 4'h0;
    hold_agree = 1'b0;
    hold_flag = 4'h0;
    wait_cycles(4);
    fabric_reset_end();

    // First cycle after reset
    at = int'(cycle) + 1;
    plan_error(at, 4'b0100, 4'd0, 1'b0);
    wait_until(at + ERROR_TO_FAULT);
    check(fault_rise[ROUTE] == at + ERROR_TO_FAULT, $sformatf("route error in the first cycle after the reset reached fault_status in cycle %0d",
                                                               fault_rise[ROUTE]));
    check(fault_alarm, "fabric mask survived the fabric reset");

    // Swap applied once
    wait_idle();
    log_active = 1'b1;
    expect_log_status();
    expect_read(REG_FAULT_MASK, 32'h1F, 32'h04, "FAULT_MASK after the fabric reset");
    expect_fault_register();
    clear_faults(5'b00100);

    // Ring reset alone
    set_mask(5'b01000);
    raise_fault(MISMATCH, 2);
    raise_fault(DISAGREE, 0);
    ring_reset_begin();
    repeat (3) @(negedge ring_clk);
    ring_reset_end();
    expect_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID in the first ring cycle after the ring reset");
    expect_read(REG_FAULT_MASK, 32'h1F, 32'h0, "FAULT_MASK after the ring reset");
    expect_read(REG_PATTERN_DATA0, 32'h0FFF_FFFF, 32'h0, "PATTERN_DATA0 after the ring reset");
    expect_fault_register();
    check(fault_status == 5'b01001 && fault_alarm, $sformatf("fault_status %b, fault_alarm %b after the ring reset",
                                                             fault_status, fault_alarm));
    clear_faults(5'b00001);
    check(!fault_alarm, "fabric mask lost in the ring reset");
    clear_faults(5'b01000);
  endtask

  task automatic run_selftest();
    int beat;
    int second;
    bit busy_seen;
    packet_t sent [$];
    packet_t returned [$];

    // Pattern table
    write_patterns(0, PATTERNS, 7);
    expect_read(REG_PATTERN_DATA0, 32'h0FFF_FFFF, {4'd0, pattern_registers[27:0]}, "PATTERN_DATA0");
    expect_read(REG_PATTERN_DATA1, 32'h0FFF_FFFF, {4'd0, pattern_registers[55:28]}, "PATTERN_DATA1");
    expect_read(REG_PATTERN_DATA2, 32'h0FFF_FFFF, {4'd0, pattern_registers[83:56]}, "PATTERN_DATA2");
    expect_inject_status();

    // Beats that no slice answers
    answer_all(1'b0, 1'b0, 1'b0, 1);
    inject(inject_word(9, 1'b0, 0, 1'b1, 206), 1'b0, 1'b0, beat);
    wait_until(beat + TEST_WINDOW + 10);
    tagged_beat(10, 300, 1'b0, 1'b0, 1'b0, 1'b1);

    // Proofs, aligned and staggered
    answer_all(1'b1, 1'b1, 1'b1, 4);
    tagged_beat(1, 336, 1'b1, 1'b0, 1'b0, 1'b0);
    answer(0, 1'b1, 1'b1, 1'b1, 3);
    answer(1, 1'b1, 1'b1, 1'b1, 9);
    answer(2, 1'b1, 1'b1, 1'b1, 15);
    answer(3, 1'b1, 1'b1, 1'b1, 20);
    tagged_beat(2, 0, 1'b1, 1'b0, 1'b0, 1'b0);
    answer(3, 1'b1, 1'b1, 1'b1, 21);
    tagged_beat(3, 31, 1'b1, 1'b0, 1'b0, 1'b0);
    answer(0, 1'b1, 1'b1, 1'b1, 22);
    answer(1, 1'b1, 1'b1, 1'b1, 3);
    answer(2, 1'b1, 1'b1, 1'b1, 8);
    answer(3, 1'b1, 1'b1, 1'b1, 12);
    tagged_beat(4, 32, 1'b1, 1'b0, 1'b0, 1'b0);
    answer(0, 1'b1, 1'b1, 1'b1, 40);
    answer(1, 1'b1, 1'b1, 1'b1, 2);
    answer(2, 1'b1, 1'b1, 1'b1, 30);
    answer(3, 1'b1, 1'b1, 1'b1, 5);
    tagged_beat(5, 155, 1'b1, 1'b0, 1'b0, 1'b0);

    // One slice not exact
    for (int k = 0; k < 4; k++) begin
      for (int delay = 5; delay <= 6; delay++) begin
        answer_all(1'b1, 1'b1, 1'b1, delay);
        answer(k, 1'b1, 1'b1, 1'b0, delay);
        tagged_beat(12 + 2 * k + delay, 100 + 10 * k + delay, 1'b0, 1'b0, 1'b0, 1'b0);
      end
    end
    answer(0, 1'b1, 1'b1, 1'b0, 3);
    answer(1, 1'b1, 1'b1, 1'b1, 8);
    answer(2, 1'b1, 1'b1, 1'b1, 13);
    answer(3, 1'b1, 1'b1, 1'b1, 20);
    tagged_beat(24, 160, 1'b0, 1'b0, 1'b0, 1'b0);
    answer(0, 1'b1, 1'b1, 1'b1, 3);
    answer(1, 1'b1, 1'b1, 1'b0, 8);
    answer(2, 1'b1, 1'b1, 1'b1, 13);
    answer(3, 1'b1, 1'b1, 1'b1, 21);
    tagged_beat(25, 161, 1'b0, 1'b0, 1'b0, 1'b0);

    // Extra flip in all slices
    answer_all(1'b1, 1'b1, 1'b0, 7);
    tagged_beat(26, 206, 1'b0, 1'b0, 1'b0, 1'b1);

    // cmp_test missing in some slices
    for (int k = 0; k < 4; k++) begin
      answer_all(1'b1, 1'b1, 1'b1, 6 + k);
      answer(k, 1'b0, 1'b0, 1'b0, 1);
      tagged_beat(30 + k, 200 + k, 1'b0, 1'b1, 1'b0, 1'b0);
    end
    answer_all(1'b0, 1'b0, 1'b0, 1);
    answer(0, 1'b1, 1'b1, 1'b1, 10);
    answer(2, 1'b1, 1'b1, 1'b1, 20);
    tagged_beat(34, 210, 1'b0, 1'b1, 1'b0, 1'b0);
    answer_all(1'b0, 1'b0, 1'b0, 1);
    answer(3, 1'b1, 1'b1, 1'b1, 50);
    tagged_beat(35, 211, 1'b0, 1'b1, 1'b0, 1'b0);

    // Tagged cycle without a flag
    for (int k = 0; k < 4; k++) begin
      answer_all(1'b1, 1'b1, 1'b1, 4);
      answer(k, 1'b1, 1'b0, 1'b0, 4 + 3 * k);
      tagged_beat(36 + k, 220 + k, 1'b0, 1'b1, 1'b1, 1'b0);
    end

    // INJECT behind a beat in flight
    answer_all(1'b0, 1'b0, 1'b0, 1);
    flip_known = 1'b0;
    beat_queue.push_back({6'd40, inject_word(40, 1'b1, 230, 1'b0, 0), 1'b0, 1'b0});
    beat_queue.push_back({6'd41, inject_word(41, 1'b1, 231, 1'b1, 17), 1'b0, 1'b0});
    ring_write(REG_INJECT, inject_word(40, 1'b1, 230, 1'b0, 0));
    sent = {};
    for (int k = 0; k < 8; k++) begin
      sent.push_back(packet(1'b0, address(REG_INJECT_STATUS), 32'h0));
    end
    ring_exchange(sent, returned);
    busy_seen = 1'b0;
    for (int k = 0; k < 8; k++) begin
      busy_seen = busy_seen | returned[k].data[24];
    end
    ring_write(REG_INJECT, inject_word(41, 1'b1, 231, 1'b1, 17));
    check(beats_seen != 0 && int'(cycle) < last_beat + TEST_WINDOW - 8,
          $sformatf("first beat in cycle %0d, second INJECT taken in cycle %0d", last_beat, cycle));
    beat = last_beat;
    flip_hold_end = beat + TEST_WINDOW;
    sent = {};
    sent.push_back(packet(1'b1, address(REG_PROVEN_SELECT), 32'h0));
    sent.push_back(packet(1'b0, address(REG_NODE_STATUS), 32'h0));
    ring_exchange(sent, returned);
    check(!returned[0].ack, "PROVEN_SELECT accepted behind a waiting INJECT");
    check(returned[1].data[0], $sformatf("node idle in cycle %0d while its INJECT waits for the window of cycle %0d",
                                         cycle, beat));
    check(busy_seen, "INJECT_STATUS never showed a beat in flight");
    flip_known = 1'b0;
    wait_idle();
    check(last_beat >= beat + TEST_WINDOW, $sformatf("second beat in cycle %0d, first in cycle %0d", last_beat, beat));
    second = last_beat;
    wait_until(second + TEST_WINDOW + 10);
    expect_inject_status();

    // Proven record
    check_proven();

    // Tagged mismatches in the log
    expect_log_status();
    log_swap();
    for (int r = 0; r < log_count[0]; r++) begin
      read_record(r);
    end

    // Automatic injection, short interval
    answer_all(1'b1, 1'b1, 1'b1, 1);
    tagged_beat(7, 77, 1'b1, 1'b0, 1'b0, 1'b0);
    auto_next = 0;
    auto_last = -1;
    auto_spacing = AUTO_MINIMUM;
    auto_beats = 0;
    auto_active = 1'b1;
    safety_command(REG_INJECT_AUTO, 32'h0000_0301);
    expect_read(REG_INJECT_AUTO, 32'h0000_FF01, 32'h0000_0301, "INJECT_AUTO read back");
    while (auto_beats < 10) begin
      @(fabric_tick);
    end
    safety_command(REG_INJECT_AUTO, 32'h0000_0300);
    auto_active = 1'b0;
    wait_cycles(100);
    expect_inject_status();

    // Automatic injection through the table
    auto_next = -1;
    auto_last = -1;
    auto_spacing = 12;
    auto_beats = 0;
    auto_active = 1'b1;
    safety_command(REG_INJECT_AUTO, 32'h0000_0C01);
    while (auto_beats < PATTERNS + 6) begin
      @(fabric_tick);
    end
    safety_command(REG_INJECT_AUTO, 32'h0000_0C00);
    auto_active = 1'b0;
    expect_read(REG_INJECT_AUTO, 32'h0000_FF01, 32'h0000_0C00, "INJECT_AUTO read back");
    wait_cycles(100);
    expect_inject_status();
    check_proven();
    check(fault_status == 5'd0, $sformatf("fault_status %b after automatic injection", fault_status));
  endtask

  task automatic run_log();
    int at;

    // Reset state
    expect_log_status();

    // Single records
    at = soon();
    plan_slice(at, 0, 1'b1, 1'b0, 1'b0, 22'h3F_0001);
    plan_slice(at + 1, 1, 1'b1, 1'b0, 1'b0, 22'h00_1230);
    plan_slice(at + 1, 3, 1'b1, 1'b0, 1'b0, 22'h2A_AAAA);
    for (int k = 0; k < 4; k++) begin
      plan_slice(at + 5, k, 1'b1, k != 2, 1'b1, 22'(mix(32'(k))));
    end
    for (int k = 0; k < 4; k++) begin
      plan_slice(at + 9, k, 1'b1, 1'b0, 1'b0, 22'h15_5555 ^ 22'(k));
    end
    plan_slice(at + 12, 2, 1'b1, 1'b1, 1'b1, 22'h0);
    wait_until(at + 20);
    expect_log_status();

    // Fill buffer 0 past its end
    stream(LOG_DEPTH - log_count[0] + 5);
    wait_stream();
    check(log_dropped, "bench stream did not reach a full buffer");
    expect_log_status();

    // Swap and read the frozen buffer
    log_swap();
    for (int r = 0; r < 6; r++) begin
      read_record(r);
    end
    read_record(100);
    read_record(254);
    read_record(255);

    // LOG_CTRL without the swap bit
    safety_command(REG_LOG_CTRL, 32'hFFFF_FFFE);
    expect_log_status();

    // Records into buffer 1
    stream(20);
    wait_stream();
    expect_log_status();
    log_swap();

    // Read-out during logging
    stream(150);
    read_record(5);
    read_record(19);
    wait_stream();
    read_record(5);
    read_record(19);
    read_record(0);
    expect_log_status();

    // Swap during read-out
    read_record(2);
    log_swap();
    read_record(2);
    read_record(149);
    read_record(2);

    // Fabric reset keeps records
    clear_faults(5'b00001);
    wait_cycles(4);
    fabric_reset_begin();
    wait_cycles(8);
    fabric_reset_end();
    expect_log_status();
    read_record(2);
    read_record(19);

    // Record cycle after reset
    at = int'(cycle) + 40;
    plan_slice(at, 1, 1'b1, 1'b0, 1'b0, 22'h12_3456);
    plan_slice(at + 3, 2, 1'b1, 1'b0, 1'b0, 22'h23_4567);
    wait_until(at + 10);
    expect_log_status();
    log_swap();
    read_record(0);
    read_record(1);
    clear_faults(5'b00001);
  endtask

  task automatic run_ring();
    logic [31:0] held [REGISTERS];
    logic [31:0] data;
    logic [31:0] expected;
    logic [127:0] log_data;
    logic ack;
    packet_t sent [$];
    packet_t returned [$];
    int beat;
    int index;

    // Every index after reset
    for (int i = 0; i < REGISTERS; i++) begin
      ring_access(1'b0, address(12'(i)), 32'hFFFF_FFFF, ack, data);
      check(ack, $sformatf("read of index %h not acknowledged", i));
      if (ACCESS[i] != 2) begin
        expected = (i == 0) ? ID_VALUE : 32'h0;
        check((data & READ_BITS[i]) == expected, $sformatf("index %h reads %h after reset", i, data));
      end
    end

    // Give every register a value
    write_patterns(0, 4, 3);
    set_mask(5'h15);
    safety_command(REG_INJECT_AUTO, 32'h0000_5A00);
    raise_fault(MISMATCH, 2);
    raise_fault(ROUTE, 1);
    raise_fault(MISMATCH, 0);
    answer_all(1'b1, 1'b1, 1'b1, 2);
    tagged_beat(3, 45, 1'b1, 1'b0, 1'b0, 1'b0);
    raise_fault(MISMATCH, 2);
    raise_fault(ROUTE, 1);
    safety_command(REG_PROVEN_SELECT, 32'h1);
    log_swap();
    read_record(0);
    for (int w = 0; w < 4; w++) begin
      ring_read(REG_LOG_DATA0 + 12'(w), data);
      log_data[32*w +: 32] = data;
    end

    // Read every index
    for (int i = 0; i < REGISTERS; i++) begin
      ring_read(12'(i), held[i]);
    end
    check(held[0] == ID_VALUE, $sformatf("ID reads %h", held[0]));
    check(held[1][4:0] == fault_status, $sformatf("FAULT_STATUS reads %h with fault_status %b", held[1], fault_status));
    check(held[2][4:0] == 5'h15, $sformatf("FAULT_MASK reads %h", held[2]));
    check(held[4][27:0] == pattern_registers[27:0] && held[5][27:0] == pattern_registers[55:28] &&
          held[6][27:0] == pattern_registers[83:56], "PATTERN_DATA registers lost their values");
    check((held[9] & 32'hFF01) == 32'h5A00, $sformatf("INJECT_AUTO reads %h", held[9]));
    check(held[10][24:0] == {1'b0, failed_model, proven_count_model, issued_model}, $sformatf("INJECT_STATUS reads %h", held[10]));
    check(held[12] == 32'h0000_2000, $sformatf("PROVEN_DATA reads %h", held[12]));
    check((held[14] & 32'h81FF_1FF1) == log_status_model(), $sformatf("LOG_STATUS reads %h", held[14]));
    check({held[19], held[18], held[17], held[16]} == log_data, "LOG_DATA registers differ from the record read");
    check(held[20] == 32'h0, $sformatf("NODE_STATUS reads %h", held[20]));

    // Near-miss reads
    for (int i = 0; i < REGISTERS; i++) begin
      for (int b = 0; b < 12; b++) begin
        index = i ^ (1 << b);
        if (index >= REGISTERS) begin
          expect_read(12'(index), 32'hFFFF_FFFF, 32'h0, "near miss");
        end
      end
    end
    for (int i = REGISTERS; i < 32; i++) begin
      expect_read(12'(i), 32'hFFFF_FFFF, 32'h0, "index past the last register");
    end
    expect_read(12'hFFF, 32'hFFFF_FFFF, 32'h0, "last index");

    // Near-miss and read-only writes
    for (int i = 0; i < REGISTERS + 16; i++) begin
      for (int b = 0; b < 12; b++) begin
        index = (i < REGISTERS) ? (i ^ (1 << b)) : i;
        if ((index >= REGISTERS || ACCESS[index] == 0) && (i < REGISTERS || b == 0)) begin
          sent = {};
          sent.push_back(packet(1'b1, address(12'(index)), 32'h0ABC_DEF1 ^ 32'(b << 20)));
          sent.push_back(packet(1'b0, address(REG_NODE_STATUS), 32'h0));
          ring_exchange(sent, returned);
          check(returned[0].ack, $sformatf("write to index %h not acknowledged", index));
          check(returned[1].data[0] == 1'b0, $sformatf("write to index %h started a fabric command", index));
        end
      end
    end
    for (int i = 0; i < REGISTERS; i++) begin
      if (ACCESS[i] != 2) begin
        ring_read(12'(i), data);
        check(data == held[i], $sformatf("index %h reads %h after ignored writes, was %h", i, data, held[i]));
      end
    end

    // Packets that pass unchanged
    for (int node = 0; node < 16; node++) begin
      if (node != int'(NODE)) begin
        sent = {};
        sent.push_back(packet(1'b1, {4'(node), REG_LOG_CTRL}, 32'h1));
        sent.push_back(packet(1'b0, {4'(node), REG_ID}, 32'hA5A5_0000 | 32'(node)));
        sent.push_back(packet(1'b1, {4'(node), REG_FAULT_MASK}, 32'h1F));
        sent.push_back(packet(1'b1, {4'(node), REG_INJECT}, inject_word(1, 1'b1, 5, 1'b0, 0)));
        ring_exchange(sent, returned);
      end
    end
    sent = {};
    sent.push_back({1'b1, 1'b0, 1'b1, address(REG_ID), 32'h1234_5678});
    sent.push_back({1'b1, 1'b1, 1'b1, address(REG_LOG_CTRL), 32'h1});
    sent.push_back({1'b1, 1'b1, 1'b1, address(REG_FAULT_MASK), 32'h0A});
    sent.push_back({1'b0, 1'b1, 1'b0, address(REG_LOG_CTRL), 32'h1});
    sent.push_back({1'b0, 1'b1, 1'b0, address(REG_INJECT), inject_word(1, 1'b1, 5, 1'b0, 0)});
    sent.push_back(packet(1'b0, address(REG_NODE_STATUS), 32'h0));
    ring_exchange(sent, returned);
    check(returned[5].data[0] == 1'b0, "a packet that was not for node 1 started a fabric command");
    expect_read(REG_FAULT_MASK, 32'h1F, 32'h15, "FAULT_MASK after packets for other nodes");
    expect_log_status();

    // Back-to-back reads
    sent = {};
    sent.push_back(packet(1'b0, address(REG_ID), 32'h0));
    sent.push_back(packet(1'b0, address(REG_PATTERN_DATA0), 32'h0));
    sent.push_back(packet(1'b0, address(REG_FAULT_MASK), 32'h0));
    sent.push_back(packet(1'b0, address(REG_INJECT_AUTO), 32'h0));
    sent.push_back(packet(1'b0, address(REG_PROVEN_DATA), 32'h0));
    ring_exchange(sent, returned);
    check(returned[0].data == ID_VALUE && returned[1].data == held[4] && returned[2].data == held[2] &&
          returned[3].data == held[9] && returned[4].data == held[12], "back-to-back reads returned other values");

    // Commands refused while busy
    raise_fault(CREDIT, 2);
    for (int c = 0; c < 8; c++) begin
      mask_known = 1'b0;
      sent = {};
      sent.push_back(packet(1'b1, address(REG_FAULT_MASK), 32'(c + 1)));
      case (c)
        0: sent.push_back(packet(1'b1, address(COMMANDS[c]), 32'h1F));
        1: sent.push_back(packet(1'b1, address(COMMANDS[c]), 32'h1F));
        2: sent.push_back(packet(1'b1, address(COMMANDS[c]), 32'h2));
        3: sent.push_back(packet(1'b1, address(COMMANDS[c]), inject_word(2, 1'b1, 9, 1'b0, 0)));
        4: sent.push_back(packet(1'b1, address(COMMANDS[c]), 32'h0000_0801));
        5: sent.push_back(packet(1'b1, address(COMMANDS[c]), 32'h0));
        6: sent.push_back(packet(1'b1, address(COMMANDS[c]), 32'h1));
        default: sent.push_back(packet(1'b1, address(COMMANDS[c]), 32'h1));
      endcase
      sent.push_back(packet(1'b0, address(REG_NODE_STATUS), 32'h0));
      sent.push_back(packet(1'b1, address(REG_PATTERN_DATA1), 32'(c) << 8));
      sent.push_back(packet(1'b0, address(REG_PATTERN_DATA1), 32'h0));
      ring_exchange(sent, returned);
      check(returned[0].ack, "FAULT_MASK write refused with the node idle");
      check(!returned[1].ack, $sformatf("command to index %h accepted while FAULT_MASK was in flight", COMMANDS[c]));
      check(returned[2].ack && returned[2].data[0], "NODE_STATUS not busy with a command in flight");
      check(returned[3].ack && returned[4].ack && returned[4].data[27:0] == 28'(c) << 8,
            "PATTERN_DATA1 write not taken while a command was in flight");
      pattern_registers[55:28] = 28'(c) << 8;
      wait_idle();
      mask_model = 5'(c + 1);
      mask_known = 1'b1;
      expect_read(REG_FAULT_MASK, 32'h1F, 32'(c + 1), "FAULT_MASK after a refused command");
    end
    expect_read(REG_INJECT_AUTO, 32'hFF01, 32'h5A00, "INJECT_AUTO after a refused write");
    expect_read(REG_PROVEN_DATA, 32'hFFFF_FFFF, held[12], "PROVEN_DATA after a refused PROVEN_SELECT");
    for (int w = 0; w < 4; w++) begin
      expect_read(REG_LOG_DATA0 + 12'(w), 32'hFFFF_FFFF, log_data[32*w +: 32], "LOG_DATA after a refused LOG_SELECT");
    end
    expect_log_status();
    expect_fault_register();
    check(fault_status[CREDIT], "FAULT_CLEAR applied although refused");
    answer_all(1'b0, 1'b0, 1'b0, 1);
    inject(inject_word(2, 1'b0, 0, 1'b0, 0), 1'b0, 1'b0, beat);
    wait_until(beat + TEST_WINDOW + 10);

    // Ring reset alone
    ring_reset_begin();
    repeat (2) @(negedge ring_clk);
    ring_reset_end();
    expect_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID in the first ring cycle after the ring reset");
    for (int i = 0; i < REGISTERS; i++) begin
      if (ACCESS[i] != 2 && i != 1 && i != 10 && i != 14 && i != 0) begin
        expect_read(12'(i), READ_BITS[i], 32'h0, "ring register after the ring reset");
      end
    end
    expect_fault_register();
    expect_log_status();
    expect_inject_status();

    // LOG_DATA after another command
    set_mask(mask_model);
    for (int w = 0; w < 4; w++) begin
      expect_read(REG_LOG_DATA0 + 12'(w), 32'hFFFF_FFFF, 32'h0, "LOG_DATA after another command");
    end

    // Command in the first ring cycle
    ring_reset_begin();
    ring_reset_end();
    ring_access(1'b1, address(REG_LOG_CTRL), 32'h1, ack, data);
    check(ack, "LOG_CTRL refused in the first ring cycle after the ring reset");
    wait_idle();
    log_active = !log_active;
    log_count[int'(log_active)] = 0;
    expect_log_status();

    // Ring reset during a swap
    for (int step = 0; step < 8; step++) begin
      ring_access(1'b1, address(REG_LOG_CTRL), 32'h1, ack, data);
      check(ack, "LOG_CTRL refused with the node idle");
      repeat (step) @(negedge ring_clk);
      ring_rst_n = 1'b0;
      repeat (2) @(negedge ring_clk);
      ring_rst_n = 1'b1;
      wait_idle();
      log_active = !log_active;
      log_count[int'(log_active)] = 0;
      expect_log_status();
    end

    check(fault_status[CREDIT], "fault status lost in the ring resets");
    clear_faults(5'h1F);
  endtask

  // A flag with cmp_exact but without cmp_test lies outside a tagged cycle
  task automatic run_exact();
    int at;
    for (int k = 0; k < 4; k++) begin
      at = soon();
      plan_slice(at, k, 1'b1, 1'b1, 1'b0, 22'h0A_0A0A ^ 22'(k));
      wait_until(at + FLAG_TO_FAULT);
      check(fault_status[MISMATCH], $sformatf("flag with cmp_exact outside a tagged cycle in slice %0d raised no mismatch", k));
      if (fault_status[MISMATCH]) begin
        clear_faults(5'b00001);
      end
    end
    expect_log_status();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "faults";
    end
    for (int b = 0; b < 5; b++) begin
      fault_rise[b] = -1;
    end
    log_count[0] = 0;
    log_count[1] = 0;
    for (int k = 0; k < 4; k++) begin
      answer(k, 1'b0, 1'b0, 1'b0, 1);
    end

    // Both resets from time zero, released at unrelated times
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (5) @(fabric_tick);
    fabric_reset_end();
    wait_cycles(FLAG_TO_FAULT + 2);

    case (test_name)
      "faults": run_faults();
      "selftest": run_selftest();
      "log": run_log();
      "ring": run_ring();
      "exact": run_exact();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    wait_cycles(10);
    check(fault_status == 5'd0, $sformatf("fault_status %b at the end", fault_status));
    finish_run();
  end

endmodule
