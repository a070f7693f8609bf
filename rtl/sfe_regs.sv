// Ring-side registers, configuration sender and counter snapshot.
module sfe_regs #(
  parameter int WAYS = 4
) (
  input  logic         ring_clk,
  input  logic         ring_rst,
  input  logic         core_rst,      // core reset, seen in the ring domain
  input  logic         scan_en,

  // Access from the ring node
  input  logic         access,
  input  logic         access_write,
  input  logic [7:0]   access_addr,
  input  logic [11:0]  access_data,
  output logic [31:0]  read_data,

  // Configuration crossing, source side
  output logic         cfg_send,
  output logic [16:0]  cfg_data,      // flush, VOXEL_SHIFT, DOT_MIN
  input  logic         cfg_taken,
  input  logic         cfg_done,
  input  logic         cfg_busy,

  // Snapshot crossing, destination side
  input  logic         snap_valid,
  input  logic [137:0] snap_data
);

  localparam logic [31:0] ID = {16'h5346, 8'h01, 8'(WAYS)};

  logic         flush_request;
  logic         flush_sending;
  logic [3:0]   voxel_shift;
  logic [11:0]  dot_min;
  logic         dirty;
  logic         wanted;
  logic         skip_snapshot;
  logic         write_ctrl;
  logic         write_config;
  logic         config_clk;
  logic         snap_clk;
  logic [136:0] status;

  assign write_ctrl = access && access_write && access_addr == 8'h01;
  assign write_config = access && access_write && (access_addr == 8'h02 || access_addr == 8'h03);

  // CONFIGURATION REGISTERS
  sfe_clock_gate u_config_gate (
    .clk     (ring_clk),
    .enable  (write_config | ring_rst),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (ring_rst) begin
      voxel_shift <= 4'd7;
      dot_min <= 12'h5a8;
    end else if (access_addr == 8'h02) begin
      voxel_shift <= access_data[3:0];
    end else begin
      dot_min <= access_data[11:0];
    end
  end

  // FLUSH REQUEST
  // A request is pending until loaded into the crossing and reads back as 1
  // until the core has acknowledged the transfer that carries it.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      flush_request <= 1'b0;
      flush_sending <= 1'b0;
    end else begin
      if (write_ctrl && access_data[0]) begin
        flush_request <= 1'b1;
      end else if (cfg_taken) begin
        flush_request <= 1'b0;
      end
      if (cfg_taken) begin
        flush_sending <= flush_request;
      end else if (cfg_done) begin
        flush_sending <= 1'b0;
      end
    end
  end

  // CONFIGURATION SEND
  // A register write, or a snapshot from a core that has no configuration,
  // starts a transfer. The first snapshot after a finished transfer may have
  // been taken before the core took the configuration, so it is ignored.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      dirty <= 1'b0;
      wanted <= 1'b0;
      skip_snapshot <= 1'b0;
    end else begin
      if (write_ctrl || write_config) begin
        dirty <= 1'b1;
      end else if (cfg_taken) begin
        dirty <= 1'b0;
      end
      if (cfg_done) begin
        wanted <= 1'b0;
        skip_snapshot <= 1'b1;
      end else if (snap_valid) begin
        wanted <= snap_data[137] & ~skip_snapshot;
        skip_snapshot <= 1'b0;
      end
    end
  end

  assign cfg_send = dirty | wanted;
  assign cfg_data = {flush_request, voxel_shift, dot_min};

  // SNAPSHOT
  // The snapshot reads zero while either reset holds, and a snapshot that
  // arrives during a core reset is not kept.
  sfe_clock_gate u_snap_gate (
    .clk     (ring_clk),
    .enable  (snap_valid | ring_rst | core_rst),
    .scan_en (scan_en),
    .gclk    (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    if (ring_rst || core_rst) begin
      status <= '0;
    end else begin
      status <= snap_data[136:0];
    end
  end

  // READ
  always_comb begin
    case (access_addr)
      8'h00: read_data = ID;
      8'h01: read_data = {31'd0, flush_request | flush_sending};
      8'h02: read_data = {28'd0, voxel_shift};
      8'h03: read_data = {20'd0, dot_min};
      8'h04: read_data = {22'd0, dirty | wanted | cfg_busy, status[136:128]};
      8'h08: read_data = status[31:0];
      8'h09: read_data = status[63:32];
      8'h0a: read_data = status[95:64];
      8'h0b: read_data = status[127:96];
      default: read_data = 32'd0;
    endcase
  end

endmodule
