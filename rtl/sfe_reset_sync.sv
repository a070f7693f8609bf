// Reset synchronizer with a port enable that brackets the logic reset.
module sfe_reset_sync (
  input  logic clk,
  input  logic rst_n,      // asynchronous, active low
  input  logic scan_mode,
  output logic rst,        // synchronous, active high
  output logic port_en,
  output logic port_en_next  // port_en one edge ahead
);

  logic run_meta;
  logic run_sync;
  logic rst_hold;
  logic port_en_q;
  logic port_en_d;
  logic rst_int;

  // SYNCHRONIZER
  always_ff @(posedge clk) begin
    run_meta <= rst_n;
    run_sync <= run_meta;
  end

  // Assertion reaches the port enable one edge after the synchronizer and the
  // logic one edge later still. Release reaches the logic straight from the
  // synchronizer and the port enable one edge later.
  assign rst_int = rst_hold & ~run_sync;
  assign port_en_d = run_sync & ~rst_int;

  always_ff @(posedge clk) begin
    port_en_q <= port_en_d;
    rst_hold <= ~port_en_q;
  end

  // TEST MODE BYPASS
  assign rst = scan_mode ? ~rst_n : rst_int;
  assign port_en = scan_mode ? rst_n : port_en_q;
  assign port_en_next = scan_mode ? rst_n : port_en_d;

endmodule
