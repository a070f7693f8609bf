// Four-phase request/acknowledge crossing for a held data word.
module sfe_cdc_bus #(
  parameter int WIDTH = 32
) (
  input  logic             scan_en,
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_en,     // source port enable
  input  logic             src_send,   // held until src_taken
  input  logic [WIDTH-1:0] src_data,
  output logic             src_taken,  // data loaded into the held register
  output logic             src_done,   // acknowledge seen, request withdrawn
  output logic             src_busy,

  input  logic             dst_clk,
  input  logic             dst_rst,
  input  logic             dst_en,     // destination port enable
  output logic             dst_valid,  // one dst_clk cycle
  output logic [WIDTH-1:0] dst_data
);

  logic             req;
  logic             ack;
  logic             ack_sync;
  logic             req_sync;
  logic             src_idle;
  logic [WIDTH-1:0] held;
  logic             held_clk;

  // SOURCE
  sfe_sync u_ack_sync (
    .clk (src_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  assign src_idle = ~req & ~ack_sync;
  // A transfer starts, and the destination takes it, only while that side's
  // port enable is high, so none starts or ends between the closing of the
  // ports and the reset of the logic behind them.
  assign src_taken = src_idle & src_send & src_en & ~src_rst;
  assign src_done = req & ack_sync & ~src_rst;
  assign src_busy = ~src_idle;

  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      req <= 1'b0;
    end else if (src_taken) begin
      req <= 1'b1;
    end else if (src_done) begin
      req <= 1'b0;
    end
  end

  // The held word has no reset and changes only while the crossing is idle,
  // so it is stable whenever the far side can sample it.
  sfe_clock_gate u_held_gate (
    .clk     (src_clk),
    .enable  (src_taken),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= src_data;
  end

  // DESTINATION
  sfe_sync u_req_sync (
    .clk (dst_clk),
    .d   (req),
    .q   (req_sync)
  );

  assign dst_valid = req_sync & ~ack & dst_en & ~dst_rst;

  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      ack <= 1'b0;
    end else if (dst_valid) begin
      ack <= 1'b1;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end
  end

  // The destination registers dst_data in a cycle with dst_valid set.
  assign dst_data = held;

endmodule
