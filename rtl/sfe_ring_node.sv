// Register ring node, two ring_clk stages from ring_in to ring_out.
module sfe_ring_node #(
  parameter logic [7:0] RING_NODE_ID = 8'h53
) (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        port_en,
  input  logic        port_en_next,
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

  // Register access in the second stage
  output logic        access,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [11:0] access_data,
  input  logic [31:0] read_data
);

  logic        frame_valid;
  logic        frame_write;
  logic        frame_ack;
  logic [15:0] frame_addr;
  logic [31:0] frame_data;
  logic        out_valid;

  // FRAME IN
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      frame_valid <= 1'b0;
      frame_write <= 1'b0;
      frame_ack <= 1'b0;
    end else begin
      frame_valid <= ring_in_valid;
      frame_write <= ring_in_write;
      frame_ack <= ring_in_ack;
    end
  end

  always_ff @(posedge ring_clk) begin
    frame_addr <= ring_in_addr;
    frame_data <= ring_in_data;
  end

  // EXECUTE
  // A frame is executed only if the port enable lets it leave in the next
  // cycle, so a frame that a ring reset drops has no effect.
  assign access = frame_valid && frame_addr[15:8] == RING_NODE_ID && port_en_next;
  assign access_write = frame_write;
  assign access_addr = frame_addr[7:0];
  assign access_data = frame_data[11:0];

  // FRAME OUT
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      out_valid <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_ack <= 1'b0;
    end else begin
      out_valid <= frame_valid;
      ring_out_write <= frame_write;
      ring_out_ack <= frame_ack | access;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_addr <= frame_addr;
    ring_out_data <= (access && !frame_write) ? read_data : frame_data;
  end

  assign ring_out_valid = out_valid & port_en;

endmodule
