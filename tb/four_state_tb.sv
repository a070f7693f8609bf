`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD_NS = 0.938;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RESET_NS = 50.0;     // the interface's minimum reset length
  localparam real SETTLE_NS = 600.0;   // SRAM clear, configuration fetch and some traffic

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(0.37);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // DUT
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         pt_valid = 1'b0;
  logic         pt_ready;
  logic [111:0] pt_data = '0;
  logic         ev_valid;
  logic         ev_ready = 1'b1;
  logic [127:0] ev_data;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_write = 1'b0;
  logic         ring_in_ack = 1'b0;
  logic [15:0]  ring_in_addr = '0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic         ring_out_ack;
  logic [15:0]  ring_out_addr;
  logic [31:0]  ring_out_data;
  logic [7:0]   scan_out;

  falcon_sfe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pt_valid       (pt_valid),
    .pt_ready       (pt_ready),
    .pt_data        (pt_data),
    .ev_valid       (ev_valid),
    .ev_ready       (ev_ready),
    .ev_data        (ev_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_ack    (ring_in_ack),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_ack   (ring_out_ack),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // MONITORS
  // Each control output is sampled on every rising edge of its own clock once
  // its reset has been held and released. A reset that is asserted again later
  // leaves the monitor on, since the ports must stay known through it.
  bit core_checked = 0;
  bit ring_checked = 0;
  int unknowns = 0;
  longint samples = 0;

  task automatic unknown_output(string name, logic [7:0] value);
    unknowns++;
    if (unknowns <= 10)
      $display("FAIL %s is %0b at %0.3f ns", name, value, $realtime);
  endtask

  always @(posedge clk) begin
    if (core_checked) begin
      samples++;
      if ($isunknown(pt_ready))
        unknown_output("pt_ready", pt_ready);
      if ($isunknown(ev_valid))
        unknown_output("ev_valid", ev_valid);
      if ($isunknown(scan_out[6:0]))
        unknown_output("scan_out[6:0]", scan_out[6:0]);
    end
  end

  always @(posedge ring_clk) begin
    if (ring_checked) begin
      samples++;
      if ($isunknown(ring_out_valid))
        unknown_output("ring_out_valid", ring_out_valid);
      if ($isunknown(ring_out_write))
        unknown_output("ring_out_write", ring_out_write);
      if ($isunknown(ring_out_ack))
        unknown_output("ring_out_ack", ring_out_ack);
      if ($isunknown(scan_out[7]))
        unknown_output("scan_out[7]", scan_out[7]);
    end
  end

  // TRAFFIC
  // Points are offered and ring frames read the identity, so that the handshakes
  // move while the monitors run. Every input holds a known value.
  bit traffic = 0;

  always @(negedge clk) begin
    if (traffic) begin
      pt_valid <= 1'b1;
      if (pt_ready || !pt_valid)
        pt_data <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  always @(negedge ring_clk) begin
    if (traffic) begin
      ring_in_valid <= ~ring_in_valid;
      ring_in_write <= 1'b0;
      ring_in_addr <= 16'h5300;
    end
  end

  // RESETS
  initial begin
    // Both resets from power-up, released together.
    #(RESET_NS);
    @(negedge clk);
    rst_n = 1'b1;
    core_checked = 1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_checked = 1;
    traffic = 1;
    #(SETTLE_NS);
    $display("power-up reset released, %0d unknown samples", unknowns);

    // Core reset alone, during traffic.
    @(negedge clk);
    rst_n = 1'b0;
    #(RESET_NS);
    @(negedge clk);
    rst_n = 1'b1;
    #(SETTLE_NS);
    $display("core reset released, %0d unknown samples", unknowns);

    // Ring reset alone, during traffic.
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    #(RESET_NS);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    #(SETTLE_NS);
    $display("ring reset released, %0d unknown samples", unknowns);

    if (!pt_ready)
      $display("note: pt_ready is still low at the end");
    if (unknowns)
      $display("FOUR-STATE FAIL %0d of %0d samples unknown", unknowns, samples);
    else
      $display("FOUR-STATE PASS %0d samples, no control output unknown", samples);
    $finish;
  end

endmodule
