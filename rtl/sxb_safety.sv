// Safety partition: fault collector, self-test injector, mismatch log and
// ring node 1. The slice flags are registered at the partition edge and once
// more, to meet the slices' exact, test and syndrome results, which leave
// their slice a cycle after the flag. A mismatch then takes two more edges to
// reach fault_*, one into the collector's status and one into the output
// register.
module sxb_safety (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic [3:0]  cmp_flag,
  input  logic [3:0]  cmp_exact,
  input  logic [3:0]  cmp_test,
  input  logic [87:0] cmp_syndrome,
  input  logic [3:0]  route_error,
  input  logic [3:0]  credit_error,
  input  logic        agree_fault,

  output logic        test_valid,
  output logic [1:0]  test_initiator,
  output logic [5:0]  test_dest,
  output logic [75:0] test_lane,
  output logic        flip_enable,
  output logic [8:0]  flip_index,
  output logic        flip_extra_enable,
  output logic [8:0]  flip_extra_index,

  output logic        fault_alarm,
  output logic [4:0]  fault_status,

  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic        ring_in_ack,
  input  logic [15:0] ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic        ring_out_ack,
  output logic [15:0] ring_out_addr,
  output logic [31:0] ring_out_data,

  input  logic        scan_en,
  // Scan chains are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  assign scan_out = '0;

  // Partition edge
  logic [3:0]  flag_q;
  logic [3:0]  exact_q;
  logic [3:0]  test_q;
  logic [87:0] syndrome_q;
  logic [3:0]  route_error_q;
  logic [3:0]  credit_error_q;
  logic        agree_fault_q;
  logic [3:0]  flag_aligned;

  // Local reset, taken from a register because it fans out to every unit
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flag_q <= '0;
      flag_aligned <= '0;
      exact_q <= '0;
      test_q <= '0;
      route_error_q <= '0;
      credit_error_q <= '0;
      agree_fault_q <= 1'b0;
    end else begin
      flag_q <= cmp_flag;
      flag_aligned <= flag_q;
      exact_q <= cmp_exact;
      test_q <= cmp_test;
      route_error_q <= route_error;
      credit_error_q <= credit_error;
      agree_fault_q <= agree_fault;
    end
  end

  always_ff @(posedge clk) begin
    syndrome_q <= cmp_syndrome;
  end

  // Ring node
  logic         mask_write;
  logic         clear_write;
  logic         pattern_write;
  logic         inject_write;
  logic         auto_write;
  logic         proven_select;
  logic         log_swap;
  logic         log_select;
  logic [25:0]  command_data;
  logic [83:0]  command_pattern;
  logic         inject_pending;
  logic [4:0]   status;
  logic [24:0]  inject_status;
  logic [31:0]  log_status;
  logic [31:0]  proven_word;
  logic [127:0] log_record;

  safety_ring_node u_ring_node (
    .clk             (clk),
    .rst_n           (reset_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .mask_write      (mask_write),
    .clear_write     (clear_write),
    .pattern_write   (pattern_write),
    .inject_write    (inject_write),
    .auto_write      (auto_write),
    .proven_select   (proven_select),
    .log_swap        (log_swap),
    .log_select      (log_select),
    .command_data    (command_data),
    .command_pattern (command_pattern),
    .inject_pending  (inject_pending),
    .fault_status    (status),
    .inject_status   (inject_status),
    .log_status      (log_status),
    .proven_word     (proven_word),
    .log_record      (log_record),
    .ring_in_valid   (ring_in_valid),
    .ring_in_write   (ring_in_write),
    .ring_in_ack     (ring_in_ack),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_write  (ring_out_write),
    .ring_out_ack    (ring_out_ack),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data)
  );

  // Injector
  logic selftest_fail;

  safety_injector u_injector (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .pattern_write     (pattern_write),
    .inject_write      (inject_write),
    .auto_write        (auto_write),
    .proven_select     (proven_select),
    .command_data      (command_data),
    .command_pattern   (command_pattern),
    .inject_pending    (inject_pending),
    .cmp_flag          (flag_aligned),
    .cmp_exact         (exact_q),
    .cmp_test          (test_q),
    .test_valid        (test_valid),
    .test_initiator    (test_initiator),
    .test_dest         (test_dest),
    .test_lane         (test_lane),
    .flip_enable       (flip_enable),
    .flip_index        (flip_index),
    .flip_extra_enable (flip_extra_enable),
    .flip_extra_index  (flip_extra_index),
    .selftest_fail     (selftest_fail),
    .inject_status     (inject_status),
    .proven_word       (proven_word)
  );

  // Fault collector
  logic         record_valid;
  logic [127:0] record;

  safety_fault_collector u_collector (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .cmp_flag      (flag_aligned),
    .cmp_exact     (exact_q),
    .cmp_test      (test_q),
    .cmp_syndrome  (syndrome_q),
    .route_error   (route_error_q),
    .credit_error  (credit_error_q),
    .agree_fault   (agree_fault_q),
    .selftest_fail (selftest_fail),
    .mask_write    (mask_write),
    .clear_write   (clear_write),
    .command_bits  (command_data[4:0]),
    .fault_alarm   (fault_alarm),
    .fault_status  (fault_status),
    .status        (status),
    .record_valid  (record_valid),
    .record        (record)
  );

  // Mismatch log
  safety_mismatch_log u_log (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .record_valid (record_valid),
    .record       (record),
    .log_swap     (log_swap),
    .log_select   (log_select),
    .select_index (command_data[7:0]),
    .log_status   (log_status),
    .log_record   (log_record)
  );

endmodule
