// Coupeville-SXB request crossbar, top level. Four slice partitions each
// switch one 64-bit lane of every port between the boundary registers, and
// the safety partition collects their lockstep flags. The top also holds the
// reset synchronizers, ring nodes 0 and 6 with the sensor macro, the
// cross-slice agreement check and the NPU feedthrough.
module sxb_top (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         sns_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,

  input  logic         ini0_valid,
  input  logic [15:0]  ini0_hdr,
  input  logic [255:0] ini0_data,
  input  logic [31:0]  ini0_ecc,
  output logic         ini0_credit,

  input  logic         ini1_valid,
  input  logic [15:0]  ini1_hdr,
  input  logic [255:0] ini1_data,
  input  logic [31:0]  ini1_ecc,
  output logic         ini1_credit,

  input  logic         ini2_valid,
  input  logic [15:0]  ini2_hdr,
  input  logic [255:0] ini2_data,
  input  logic [31:0]  ini2_ecc,
  output logic         ini2_credit,

  input  logic         ini3_valid,
  input  logic [15:0]  ini3_hdr,
  input  logic [255:0] ini3_data,
  input  logic [31:0]  ini3_ecc,
  output logic         ini3_credit,

  output logic         tgt0_valid,
  output logic [15:0]  tgt0_hdr,
  output logic [255:0] tgt0_data,
  output logic [31:0]  tgt0_ecc,
  input  logic         tgt0_credit,
  output logic         tgt0_ready,

  output logic         tgt1_valid,
  output logic [15:0]  tgt1_hdr,
  output logic [255:0] tgt1_data,
  output logic [31:0]  tgt1_ecc,
  input  logic         tgt1_credit,
  output logic         tgt1_ready,

  output logic         tgt2_valid,
  output logic [15:0]  tgt2_hdr,
  output logic [255:0] tgt2_data,
  output logic [31:0]  tgt2_ecc,
  input  logic         tgt2_credit,
  output logic         tgt2_ready,

  output logic         tgt3_valid,
  output logic [15:0]  tgt3_hdr,
  output logic [255:0] tgt3_data,
  output logic [31:0]  tgt3_ecc,
  input  logic         tgt3_credit,
  output logic         tgt3_ready,

  input  logic [287:0] npu_rd_in,
  output logic [287:0] npu_rd_out,

  output logic         fault_alarm,
  output logic [4:0]   fault_status,

  input  logic         ring_in_valid,
  input  logic         ring_in_write,
  input  logic [15:0]  ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_write,
  output logic         ring_out_ack,
  output logic [15:0]  ring_out_addr,
  output logic [31:0]  ring_out_data,

  input  logic         scan_en,
  input  logic         test_mode,
  // The top's own chains (bits 5:0) are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [57:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [57:0]  scan_out
);

  // Resets. The synchronizer outputs assert with the pins and reset the top's
  // own registers, and every partition gets a registered copy.
  logic       fabric_rst_n;
  logic       ring_sync_rst_n;
  logic [3:0] slice_rst_n;
  logic       safety_rst_n;
  logic [3:0] slice_ring_rst_n;
  logic       safety_ring_rst_n;

  sxb_reset_sync u_fabric_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (fabric_rst_n)
  );

  sxb_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_sync_rst_n)
  );

  // The synchronizer output gates the link ports at once. The top's own
  // registers take registered copies, so the synchronizer flop drives a few
  // gates instead of every register across the die. Synthesis keeps the
  // copies apart. Each slice's copy is registered once more in its feed
  // (top_boundary), beside the slice.
  logic top_rst_n;
  logic agree_rst_n;

  always_ff @(posedge clk) begin
    top_rst_n <= fabric_rst_n;
    agree_rst_n <= fabric_rst_n;
    safety_rst_n <= fabric_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    slice_ring_rst_n <= {4{ring_sync_rst_n}};
    safety_ring_rst_n <= ring_sync_rst_n;
  end

  assign scan_out[5:0] = '0;

  // Port bundles, initiator i and target j in field i or j
  logic [3:0]    ini_valid;
  logic [63:0]   ini_hdr;
  logic [1023:0] ini_data;
  logic [127:0]  ini_ecc;
  logic [3:0]    ini_credit;
  logic [3:0]    tgt_valid;
  logic [63:0]   tgt_hdr;
  logic [1023:0] tgt_data;
  logic [127:0]  tgt_ecc;
  logic [3:0]    tgt_credit;
  logic [3:0]    tgt_ready;

  assign ini_valid = {ini3_valid, ini2_valid, ini1_valid, ini0_valid};
  assign ini_hdr = {ini3_hdr, ini2_hdr, ini1_hdr, ini0_hdr};
  assign ini_data = {ini3_data, ini2_data, ini1_data, ini0_data};
  assign ini_ecc = {ini3_ecc, ini2_ecc, ini1_ecc, ini0_ecc};
  assign {ini3_credit, ini2_credit, ini1_credit, ini0_credit} = ini_credit;
  assign {tgt3_valid, tgt2_valid, tgt1_valid, tgt0_valid} = tgt_valid;
  assign {tgt3_hdr, tgt2_hdr, tgt1_hdr, tgt0_hdr} = tgt_hdr;
  assign {tgt3_data, tgt2_data, tgt1_data, tgt0_data} = tgt_data;
  assign {tgt3_ecc, tgt2_ecc, tgt1_ecc, tgt0_ecc} = tgt_ecc;
  assign tgt_credit = {tgt3_credit, tgt2_credit, tgt1_credit, tgt0_credit};
  assign {tgt3_ready, tgt2_ready, tgt1_ready, tgt0_ready} = tgt_ready;

  // Configuration from node 0 and test beat from the safety partition
  logic        cfg_rt_we;
  logic [5:0]  cfg_rt_addr;
  logic [12:0] cfg_rt_data;
  logic        link_enable;
  logic        inject_enable;
  logic        test_valid;
  logic [1:0]  test_initiator;
  logic [5:0]  test_dest;
  logic [75:0] test_lane;
  logic        flip_enable;
  logic [8:0]  flip_index;
  logic        flip_extra_enable;
  logic [8:0]  flip_extra_index;

  // Ring, from the pins through nodes 0, 6, 1 and slices 3 to 0
  logic        node0_ring_valid;
  logic        node0_ring_write;
  logic        node0_ring_ack;
  logic [15:0] node0_ring_addr;
  logic [31:0] node0_ring_data;

  logic        sensor_ring_valid;
  logic        sensor_ring_write;
  logic        sensor_ring_ack;
  logic [15:0] sensor_ring_addr;
  logic [31:0] sensor_ring_data;

  logic        safety_ring_valid;
  logic        safety_ring_write;
  logic        safety_ring_ack;
  logic [15:0] safety_ring_addr;
  logic [31:0] safety_ring_data;

  logic        slice0_ring_valid;
  logic        slice0_ring_write;
  logic        slice0_ring_ack;
  logic [15:0] slice0_ring_addr;
  logic [31:0] slice0_ring_data;

  logic        slice1_ring_valid;
  logic        slice1_ring_write;
  logic        slice1_ring_ack;
  logic [15:0] slice1_ring_addr;
  logic [31:0] slice1_ring_data;

  logic        slice2_ring_valid;
  logic        slice2_ring_write;
  logic        slice2_ring_ack;
  logic [15:0] slice2_ring_addr;
  logic [31:0] slice2_ring_data;

  logic        slice3_ring_valid;
  logic        slice3_ring_write;
  logic        slice3_ring_ack;
  logic [15:0] slice3_ring_addr;
  logic [31:0] slice3_ring_data;

  top_ring_node u_ring_node (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_sync_rst_n),
    .cfg_rt_we      (cfg_rt_we),
    .cfg_rt_addr    (cfg_rt_addr),
    .cfg_rt_data    (cfg_rt_data),
    .link_enable    (link_enable),
    .inject_enable  (inject_enable),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_ack    (1'b0),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (node0_ring_valid),
    .ring_out_write (node0_ring_write),
    .ring_out_ack   (node0_ring_ack),
    .ring_out_addr  (node0_ring_addr),
    .ring_out_data  (node0_ring_data)
  );

  // Sensor
  logic        sensor_cfg_we;
  logic [15:0] sensor_cfg_data;
  logic [9:0]  sensor_volt;
  logic [9:0]  sensor_temp;
  logic        sensor_toggle;
  logic        sensor_ack;

  top_sensor_if u_sensor_if (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_sync_rst_n),
    .fabric_rst_n   (top_rst_n),
    .cfg_we         (sensor_cfg_we),
    .cfg_data       (sensor_cfg_data),
    .rd_volt        (sensor_volt),
    .rd_temp        (sensor_temp),
    .rd_toggle      (sensor_toggle),
    .rd_ack         (sensor_ack),
    .ring_in_valid  (node0_ring_valid),
    .ring_in_write  (node0_ring_write),
    .ring_in_ack    (node0_ring_ack),
    .ring_in_addr   (node0_ring_addr),
    .ring_in_data   (node0_ring_data),
    .ring_out_valid (sensor_ring_valid),
    .ring_out_write (sensor_ring_write),
    .ring_out_ack   (sensor_ring_ack),
    .ring_out_addr  (sensor_ring_addr),
    .ring_out_data  (sensor_ring_data)
  );

  // The configuration pins are driven by ring_clk registers alone. Any gate
  // from a reset here would cut the strobe between edges, inside the macro's
  // setup and hold window.
  vt_monitor u_sensor (
    .ring_clk  (ring_clk),
    .cfg_we    (sensor_cfg_we),
    .cfg_data  (sensor_cfg_data),
    .sns_clk   (sns_clk),
    .rd_volt   (sensor_volt),
    .rd_temp   (sensor_temp),
    .rd_toggle (sensor_toggle),
    .rd_ack    (sensor_ack)
  );

  // Boundary registers and per-slice feeds
  logic [15:0]   slice_in_valid;
  logic [95:0]   slice_in_dest;
  logic [1215:0] slice_in_lane;
  logic [15:0]   slice_in_tgt_credit;
  logic [3:0]    slice_cfg_rt_we;
  logic [23:0]   slice_cfg_rt_addr;
  logic [51:0]   slice_cfg_rt_data;
  logic [3:0]    slice_link_enable;
  logic [3:0]    slice_inject_enable;
  logic [3:0]    slice_test_valid;
  logic [7:0]    slice_test_initiator;
  logic [23:0]   slice_test_dest;
  logic [303:0]  slice_test_lane;
  logic [3:0]    slice_flip_enable;
  logic [35:0]   slice_flip_index;
  logic [3:0]    slice_flip_extra_enable;
  logic [35:0]   slice_flip_extra_index;
  logic [15:0]   slice_out_valid;
  logic [1215:0] slice_out_lane;
  logic [15:0]   slice_ini_credit;

  top_boundary u_boundary (
    .clk                     (clk),
    .test_mode               (test_mode),
    .gate_n                  (fabric_rst_n),
    .slice_rst_n             (slice_rst_n),
    .ini_valid               (ini_valid),
    .ini_hdr                 (ini_hdr),
    .ini_data                (ini_data),
    .ini_ecc                 (ini_ecc),
    .ini_credit              (ini_credit),
    .tgt_valid               (tgt_valid),
    .tgt_hdr                 (tgt_hdr),
    .tgt_data                (tgt_data),
    .tgt_ecc                 (tgt_ecc),
    .tgt_ready               (tgt_ready),
    .tgt_credit              (tgt_credit),
    .cfg_rt_we               (cfg_rt_we),
    .cfg_rt_addr             (cfg_rt_addr),
    .cfg_rt_data             (cfg_rt_data),
    .link_enable             (link_enable),
    .inject_enable           (inject_enable),
    .test_valid              (test_valid),
    .test_initiator          (test_initiator),
    .test_dest               (test_dest),
    .test_lane               (test_lane),
    .flip_enable             (flip_enable),
    .flip_index              (flip_index),
    .flip_extra_enable       (flip_extra_enable),
    .flip_extra_index        (flip_extra_index),
    .slice_in_valid          (slice_in_valid),
    .slice_in_dest           (slice_in_dest),
    .slice_in_lane           (slice_in_lane),
    .slice_in_tgt_credit     (slice_in_tgt_credit),
    .slice_cfg_rt_we         (slice_cfg_rt_we),
    .slice_cfg_rt_addr       (slice_cfg_rt_addr),
    .slice_cfg_rt_data       (slice_cfg_rt_data),
    .slice_link_enable       (slice_link_enable),
    .slice_inject_enable     (slice_inject_enable),
    .slice_test_valid        (slice_test_valid),
    .slice_test_initiator    (slice_test_initiator),
    .slice_test_dest         (slice_test_dest),
    .slice_test_lane         (slice_test_lane),
    .slice_flip_enable       (slice_flip_enable),
    .slice_flip_index        (slice_flip_index),
    .slice_flip_extra_enable (slice_flip_extra_enable),
    .slice_flip_extra_index  (slice_flip_extra_index),
    .slice_out_lane          (slice_out_lane),
    .slice0_out_valid        (slice_out_valid[3:0]),
    .slice0_ini_credit       (slice_ini_credit[3:0])
  );

  // Cross-slice agreement
  logic agree_fault;

  top_slice_agree u_slice_agree (
    .clk         (clk),
    .rst_n       (agree_rst_n),
    .out_valid   (slice_out_valid),
    .ini_credit  (slice_ini_credit),
    .agree_fault (agree_fault)
  );

  // Slices
  logic [3:0]  cmp_flag;
  logic [3:0]  cmp_exact;
  logic [3:0]  cmp_test;
  logic [87:0] cmp_syndrome;
  logic [3:0]  route_error;
  logic [3:0]  credit_error;

  sxb_slice u_slice0 (
    .clk               (clk),
    .rst_n             (slice_rst_n[0]),
    .ring_clk          (ring_clk),
    .ring_rst_n        (slice_ring_rst_n[0]),
    .slice_id          (2'd0),
    .in_valid          (slice_in_valid[3:0]),
    .in_dest           (slice_in_dest[23:0]),
    .in_lane           (slice_in_lane[303:0]),
    .in_tgt_credit     (slice_in_tgt_credit[3:0]),
    .cfg_rt_we         (slice_cfg_rt_we[0]),
    .cfg_rt_addr       (slice_cfg_rt_addr[5:0]),
    .cfg_rt_data       (slice_cfg_rt_data[12:0]),
    .link_enable       (slice_link_enable[0]),
    .inject_enable     (slice_inject_enable[0]),
    .test_valid        (slice_test_valid[0]),
    .test_initiator    (slice_test_initiator[1:0]),
    .test_dest         (slice_test_dest[5:0]),
    .test_lane         (slice_test_lane[75:0]),
    .flip_enable       (slice_flip_enable[0]),
    .flip_index        (slice_flip_index[8:0]),
    .flip_extra_enable (slice_flip_extra_enable[0]),
    .flip_extra_index  (slice_flip_extra_index[8:0]),
    .out_valid         (slice_out_valid[3:0]),
    .out_lane          (slice_out_lane[303:0]),
    .ini_credit        (slice_ini_credit[3:0]),
    .cmp_flag          (cmp_flag[0]),
    .cmp_exact         (cmp_exact[0]),
    .cmp_test          (cmp_test[0]),
    .cmp_syndrome      (cmp_syndrome[21:0]),
    .route_error       (route_error[0]),
    .credit_error      (credit_error[0]),
    .ring_in_valid     (slice1_ring_valid),
    .ring_in_write     (slice1_ring_write),
    .ring_in_ack       (slice1_ring_ack),
    .ring_in_addr      (slice1_ring_addr),
    .ring_in_data      (slice1_ring_data),
    .ring_out_valid    (slice0_ring_valid),
    .ring_out_write    (slice0_ring_write),
    .ring_out_ack      (slice0_ring_ack),
    .ring_out_addr     (slice0_ring_addr),
    .ring_out_data     (slice0_ring_data),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[21:10]),
    .scan_out          (scan_out[21:10])
  );

  sxb_slice u_slice1 (
    .clk               (clk),
    .rst_n             (slice_rst_n[1]),
    .ring_clk          (ring_clk),
    .ring_rst_n        (slice_ring_rst_n[1]),
    .slice_id          (2'd1),
    .in_valid          (slice_in_valid[7:4]),
    .in_dest           (slice_in_dest[47:24]),
    .in_lane           (slice_in_lane[607:304]),
    .in_tgt_credit     (slice_in_tgt_credit[7:4]),
    .cfg_rt_we         (slice_cfg_rt_we[1]),
    .cfg_rt_addr       (slice_cfg_rt_addr[11:6]),
    .cfg_rt_data       (slice_cfg_rt_data[25:13]),
    .link_enable       (slice_link_enable[1]),
    .inject_enable     (slice_inject_enable[1]),
    .test_valid        (slice_test_valid[1]),
    .test_initiator    (slice_test_initiator[3:2]),
    .test_dest         (slice_test_dest[11:6]),
    .test_lane         (slice_test_lane[151:76]),
    .flip_enable       (slice_flip_enable[1]),
    .flip_index        (slice_flip_index[17:9]),
    .flip_extra_enable (slice_flip_extra_enable[1]),
    .flip_extra_index  (slice_flip_extra_index[17:9]),
    .out_valid         (slice_out_valid[7:4]),
    .out_lane          (slice_out_lane[607:304]),
    .ini_credit        (slice_ini_credit[7:4]),
    .cmp_flag          (cmp_flag[1]),
    .cmp_exact         (cmp_exact[1]),
    .cmp_test          (cmp_test[1]),
    .cmp_syndrome      (cmp_syndrome[43:22]),
    .route_error       (route_error[1]),
    .credit_error      (credit_error[1]),
    .ring_in_valid     (slice2_ring_valid),
    .ring_in_write     (slice2_ring_write),
    .ring_in_ack       (slice2_ring_ack),
    .ring_in_addr      (slice2_ring_addr),
    .ring_in_data      (slice2_ring_data),
    .ring_out_valid    (slice1_ring_valid),
    .ring_out_write    (slice1_ring_write),
    .ring_out_ack      (slice1_ring_ack),
    .ring_out_addr     (slice1_ring_addr),
    .ring_out_data     (slice1_ring_data),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[33:22]),
    .scan_out          (scan_out[33:22])
  );

  sxb_slice u_slice2 (
    .clk               (clk),
    .rst_n             (slice_rst_n[2]),
    .ring_clk          (ring_clk),
    .ring_rst_n        (slice_ring_rst_n[2]),
    .slice_id          (2'd2),
    .in_valid          (slice_in_valid[11:8]),
    .in_dest           (slice_in_dest[71:48]),
    .in_lane           (slice_in_lane[911:608]),
    .in_tgt_credit     (slice_in_tgt_credit[11:8]),
    .cfg_rt_we         (slice_cfg_rt_we[2]),
    .cfg_rt_addr       (slice_cfg_rt_addr[17:12]),
    .cfg_rt_data       (slice_cfg_rt_data[38:26]),
    .link_enable       (slice_link_enable[2]),
    .inject_enable     (slice_inject_enable[2]),
    .test_valid        (slice_test_valid[2]),
    .test_initiator    (slice_test_initiator[5:4]),
    .test_dest         (slice_test_dest[17:12]),
    .test_lane         (slice_test_lane[227:152]),
    .flip_enable       (slice_flip_enable[2]),
    .flip_index        (slice_flip_index[26:18]),
    .flip_extra_enable (slice_flip_extra_enable[2]),
    .flip_extra_index  (slice_flip_extra_index[26:18]),
    .out_valid         (slice_out_valid[11:8]),
    .out_lane          (slice_out_lane[911:608]),
    .ini_credit        (slice_ini_credit[11:8]),
    .cmp_flag          (cmp_flag[2]),
    .cmp_exact         (cmp_exact[2]),
    .cmp_test          (cmp_test[2]),
    .cmp_syndrome      (cmp_syndrome[65:44]),
    .route_error       (route_error[2]),
    .credit_error      (credit_error[2]),
    .ring_in_valid     (slice3_ring_valid),
    .ring_in_write     (slice3_ring_write),
    .ring_in_ack       (slice3_ring_ack),
    .ring_in_addr      (slice3_ring_addr),
    .ring_in_data      (slice3_ring_data),
    .ring_out_valid    (slice2_ring_valid),
    .ring_out_write    (slice2_ring_write),
    .ring_out_ack      (slice2_ring_ack),
    .ring_out_addr     (slice2_ring_addr),
    .ring_out_data     (slice2_ring_data),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[45:34]),
    .scan_out          (scan_out[45:34])
  );

  sxb_slice u_slice3 (
    .clk               (clk),
    .rst_n             (slice_rst_n[3]),
    .ring_clk          (ring_clk),
    .ring_rst_n        (slice_ring_rst_n[3]),
    .slice_id          (2'd3),
    .in_valid          (slice_in_valid[15:12]),
    .in_dest           (slice_in_dest[95:72]),
    .in_lane           (slice_in_lane[1215:912]),
    .in_tgt_credit     (slice_in_tgt_credit[15:12]),
    .cfg_rt_we         (slice_cfg_rt_we[3]),
    .cfg_rt_addr       (slice_cfg_rt_addr[23:18]),
    .cfg_rt_data       (slice_cfg_rt_data[51:39]),
    .link_enable       (slice_link_enable[3]),
    .inject_enable     (slice_inject_enable[3]),
    .test_valid        (slice_test_valid[3]),
    .test_initiator    (slice_test_initiator[7:6]),
    .test_dest         (slice_test_dest[23:18]),
    .test_lane         (slice_test_lane[303:228]),
    .flip_enable       (slice_flip_enable[3]),
    .flip_index        (slice_flip_index[35:27]),
    .flip_extra_enable (slice_flip_extra_enable[3]),
    .flip_extra_index  (slice_flip_extra_index[35:27]),
    .out_valid         (slice_out_valid[15:12]),
    .out_lane          (slice_out_lane[1215:912]),
    .ini_credit        (slice_ini_credit[15:12]),
    .cmp_flag          (cmp_flag[3]),
    .cmp_exact         (cmp_exact[3]),
    .cmp_test          (cmp_test[3]),
    .cmp_syndrome      (cmp_syndrome[87:66]),
    .route_error       (route_error[3]),
    .credit_error      (credit_error[3]),
    .ring_in_valid     (safety_ring_valid),
    .ring_in_write     (safety_ring_write),
    .ring_in_ack       (safety_ring_ack),
    .ring_in_addr      (safety_ring_addr),
    .ring_in_data      (safety_ring_data),
    .ring_out_valid    (slice3_ring_valid),
    .ring_out_write    (slice3_ring_write),
    .ring_out_ack      (slice3_ring_ack),
    .ring_out_addr     (slice3_ring_addr),
    .ring_out_data     (slice3_ring_data),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[57:46]),
    .scan_out          (scan_out[57:46])
  );

  assign ring_out_valid = slice0_ring_valid && ring_sync_rst_n;
  assign ring_out_write = slice0_ring_write;
  assign ring_out_ack = slice0_ring_ack;
  assign ring_out_addr = slice0_ring_addr;
  assign ring_out_data = slice0_ring_data;

  // Safety partition
  sxb_safety u_safety (
    .clk               (clk),
    .rst_n             (safety_rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (safety_ring_rst_n),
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
    .ring_in_valid     (sensor_ring_valid),
    .ring_in_write     (sensor_ring_write),
    .ring_in_ack       (sensor_ring_ack),
    .ring_in_addr      (sensor_ring_addr),
    .ring_in_data      (sensor_ring_data),
    .ring_out_valid    (safety_ring_valid),
    .ring_out_write    (safety_ring_write),
    .ring_out_ack      (safety_ring_ack),
    .ring_out_addr     (safety_ring_addr),
    .ring_out_data     (safety_ring_data),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[9:6]),
    .scan_out          (scan_out[9:6])
  );

  // NPU feedthrough
  top_feedthrough u_feedthrough (
    .clk        (clk),
    .npu_rd_in  (npu_rd_in),
    .npu_rd_out (npu_rd_out)
  );

endmodule
