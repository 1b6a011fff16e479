// Ring node 0, the only place where steering configuration enters the fabric.
// A LINK or ROUTE write is held in a ring-side command register and handed to
// the fabric by a four-phase request and acknowledge. The fabric side copies
// the command, applies it one edge later, and its outputs feed the equal-depth
// broadcast stages to every slice.
module top_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  output logic        cfg_rt_we,
  output logic [5:0]  cfg_rt_addr,
  output logic [12:0] cfg_rt_data,
  output logic        link_enable,
  output logic        inject_enable,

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

  localparam logic [3:0] NODE_ID = 4'd0;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_LINK = 12'h001;
  localparam logic [11:0] REG_ROUTE = 12'h002;
  localparam logic [11:0] REG_STATUS = 12'h003;

  // Packet decode
  logic hit;
  logic command_write;
  logic busy;
  logic accept;

  assign hit = ring_in_valid && !ring_in_ack && ring_in_addr[15:12] == NODE_ID;
  assign command_write = hit && ring_in_write && (ring_in_addr[11:0] == REG_LINK || ring_in_addr[11:0] == REG_ROUTE);
  assign accept = command_write && !busy;

  // Command register, ring side
  logic        request_ring;
  logic        acknowledge_ring;
  logic        command_route;
  logic [5:0]  command_low;
  logic [12:0] command_codeword;
  logic [1:0]  link_written;

  assign busy = request_ring || acknowledge_ring;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request_ring <= 1'b0;
      link_written <= '0;
    end else if (accept) begin
      request_ring <= 1'b1;
      if (ring_in_addr[11:0] == REG_LINK) begin
        link_written <= ring_in_data[1:0];
      end
    end else if (request_ring && acknowledge_ring) begin
      request_ring <= 1'b0;
    end
  end

  // The payload has no reset. After a ring reset the fabric may still see the
  // old request for a few cycles, and it must then find the payload it was
  // issued with.
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      command_route <= ring_in_addr[11:0] == REG_ROUTE;
      command_low <= ring_in_data[5:0];
      command_codeword <= ring_in_data[28:16];
    end
  end

  // Command, fabric side. The command is first copied into local registers,
  // then applied on the next edge together with the acknowledge.
  logic        request_fabric;
  logic        acknowledge_fabric;
  logic        capture;
  logic        applying;
  logic        held_over;
  logic        local_route;
  logic [5:0]  local_low;
  logic [12:0] local_codeword;

  sxb_sync u_request_sync (
    .clk (clk),
    .d   (request_ring),
    .q   (request_fabric)
  );

  assign capture = request_fabric && !acknowledge_fabric && !applying;

  always_ff @(posedge clk) begin
    if (capture) begin
      local_route <= command_route;
      local_low <= command_low;
      local_codeword <= command_codeword;
    end
  end

  assign cfg_rt_addr = local_low;
  assign cfg_rt_data = local_codeword;

  // A request that is still high when the fabric leaves reset was accepted
  // before the reset ended (held_over). Such a command completes, but it never
  // sets link_enable, because the initiators may still be in reset and would
  // lose their credits. Software sees the bit clear in STATUS and writes LINK
  // again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_over <= 1'b1;
    end else if (!request_fabric) begin
      held_over <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      applying <= 1'b0;
      acknowledge_fabric <= 1'b0;
      cfg_rt_we <= 1'b0;
      link_enable <= 1'b0;
      inject_enable <= 1'b0;
    end else begin
      cfg_rt_we <= 1'b0;
      if (capture) begin
        applying <= 1'b1;
      end else if (applying) begin
        applying <= 1'b0;
        acknowledge_fabric <= 1'b1;
        if (local_route) begin
          cfg_rt_we <= 1'b1;
        end else begin
          link_enable <= link_enable || (local_low[0] && !held_over);
          inject_enable <= local_low[1];
        end
      end else if (!request_fabric && acknowledge_fabric) begin
        acknowledge_fabric <= 1'b0;
      end
    end
  end

  sxb_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge_fabric),
    .q   (acknowledge_ring)
  );

  // Fabric state for STATUS
  logic link_ring;
  logic fabric_reset_ring;

  sxb_sync #(
    .WIDTH (2)
  ) u_status_sync (
    .clk (ring_clk),
    .d   ({link_enable, !rst_n}),
    .q   ({link_ring, fabric_reset_ring})
  );

  // Register reads
  logic [31:0] read_data;

  always_comb begin
    case (ring_in_addr[11:0])
      REG_ID: read_data = {28'h5358_000, NODE_ID};
      REG_LINK: read_data = {23'd0, busy, 6'd0, link_written};
      REG_STATUS: read_data = {29'd0, link_ring, fabric_reset_ring, busy};
      default: read_data = '0;
    endcase
  end

  // Packet stage. A command write that finds the previous command still in
  // flight passes with ack low, and the host retries it.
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
      ring_out_ack <= ring_in_ack || (hit && !(command_write && busy));
      ring_out_addr <= ring_in_addr;
      ring_out_data <= (hit && !ring_in_write) ? read_data : ring_in_data;
    end
  end

endmodule
