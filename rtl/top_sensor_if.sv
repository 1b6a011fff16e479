// Ring node 6 and the sensor macro's configuration and reading interface.
// A SENSOR_CFG write drives cfg_data and pulses cfg_we for one ring_clk cycle,
// and while both resets are asserted the interface writes zero to the macro
// on every ring_clk edge. Readings cross from sns_clk with the macro's toggle.
// While the synchronized rd_toggle differs from rd_ack the readings are
// stable, so we capture them in that cycle and let rd_ack follow the toggle.
module top_sensor_if (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        fabric_rst_n,

  output logic        cfg_we,
  output logic [15:0] cfg_data,
  input  logic [9:0]  rd_volt,
  input  logic [9:0]  rd_temp,
  input  logic        rd_toggle,
  output logic        rd_ack,

  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic        ring_in_ack,
  input  logic [15:0] ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic        ring_out_ack,
  output logic [15:0] ring_out_addr,
  output logic [31:0] ring_out_data
);

  localparam logic [3:0] NODE_ID = 4'd6;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_SENSOR_CFG = 12'h001;
  localparam logic [11:0] REG_SENSOR_READING = 12'h002;

  logic hit;

  assign hit = ring_in_valid && !ring_in_ack && ring_in_addr[15:12] == NODE_ID;

  // Fabric reset state
  logic fabric_reset_ring;

  sxb_sync u_fabric_reset_sync (
    .clk (ring_clk),
    .d   (!fabric_rst_n),
    .q   (fabric_reset_ring)
  );

  // Configuration. The macro has no reset pin and samples cfg_we on every
  // ring_clk edge, so its pins come straight from these registers. cfg_data
  // has no ring reset, so a ring reset asserted next to a write can leave
  // the macro with the old or the new value but never a mix. The first edge
  // after power-up still samples random register values, which is why the
  // macro is written with zero while both resets are asserted.
  logic config_write;
  logic clear_macro;
  logic configured;

  assign config_write = hit && ring_in_write && ring_in_addr[11:0] == REG_SENSOR_CFG;
  assign clear_macro = !ring_rst_n && fabric_reset_ring;

  always_ff @(posedge ring_clk) begin
    if (clear_macro) begin
      cfg_we <= 1'b1;
    end else if (!ring_rst_n) begin
      cfg_we <= 1'b0;
    end else begin
      cfg_we <= config_write;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (clear_macro) begin
      cfg_data <= '0;
    end else if (config_write) begin
      cfg_data <= ring_in_data[15:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      configured <= 1'b0;
    end else if (config_write) begin
      configured <= 1'b1;
    end
  end

  // Reading capture
  logic       toggle_ring;
  logic [9:0] volt_code;
  logic [9:0] temp_code;
  logic [7:0] reading_count;

  sxb_sync u_toggle_sync (
    .clk (ring_clk),
    .d   (rd_toggle),
    .q   (toggle_ring)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      rd_ack <= 1'b0;
      volt_code <= '0;
      temp_code <= '0;
      reading_count <= '0;
    end else if (toggle_ring != rd_ack) begin
      rd_ack <= toggle_ring;
      volt_code <= rd_volt;
      temp_code <= rd_temp;
      reading_count <= reading_count + 8'd1;
    end
  end

  // Register reads
  logic [31:0] read_data;

  always_comb begin
    case (ring_in_addr[11:0])
      REG_ID: read_data = {28'h5358_000, NODE_ID};
      REG_SENSOR_CFG: read_data = {16'd0, configured ? cfg_data : 16'd0};
      REG_SENSOR_READING: read_data = {reading_count, 4'd0, temp_code, volt_code};
      default: read_data = '0;
    endcase
  end

  // Packet stage
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_ack <= 1'b0;
      ring_out_addr <= '0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_write <= ring_in_write;
      ring_out_ack <= ring_in_ack || hit;
      ring_out_addr <= ring_in_addr;
      ring_out_data <= (hit && !ring_in_write) ? read_data : ring_in_data;
    end
  end

endmodule
