`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int WINDOW = 256;  // bits checked at each scan output
  localparam real PERIOD_NS = 10.0;

  // PORTS
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         pt_ready;
  logic         ev_valid;
  logic [127:0] ev_data;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic         ring_out_ack;
  logic [15:0]  ring_out_addr;
  logic [31:0]  ring_out_data;

  falcon_sfe dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .pt_valid       (1'b0),
    .pt_ready       (pt_ready),
    .pt_data        (112'd0),
    .ev_valid       (ev_valid),
    .ev_ready       (1'b0),
    .ev_data        (ev_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_write  (1'b0),
    .ring_in_ack    (1'b0),
    .ring_in_addr   (16'd0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_ack   (ring_out_ack),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CHAINS FROM THE TRACE
  int length [CHAINS];
  int inverted [CHAINS];
  int cycles;
  int seed;

  initial begin
    string name;
    int value;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("FAIL no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      name = $sformatf("inverted%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("FAIL no parity given for chain %0d", chain);
        $finish;
      end
      inverted[chain] = value;
      if (length[chain] + WINDOW > cycles)
        cycles = length[chain] + WINDOW;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
  end

  // SHIFT
  // Both clocks run at 10 ns and in phase. The inputs change and the outputs are
  // sampled with both clocks low, half a period from either rising edge.
  bit sent [CHAINS][WINDOW];
  int errors [CHAINS];
  int unknown [CHAINS];
  int first_error [CHAINS];

  initial begin
    int dummy;
    #1;
    dummy = $urandom(seed);
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      unknown[chain] = 0;
      first_error[chain] = -1;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int from;
        from = cycle - length[chain];
        if (from >= 0 && from < WINDOW) begin
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
            if (first_error[chain] < 0)
              first_error[chain] = from;
          end else if (scan_out[chain] !== (sent[chain][from] ^ (inverted[chain] != 0))) begin
            errors[chain]++;
            if (first_error[chain] < 0)
              first_error[chain] = from;
          end
        end
        scan_in[chain] = $urandom_range(1);
        if (cycle < WINDOW)
          sent[chain][cycle] = scan_in[chain];
      end
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      ring_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      ring_clk = 1'b0;
    end

    // RESULT
    for (int chain = 0; chain < CHAINS; chain++) begin
      string parity;
      parity = inverted[chain] ? "inverted" : "true";
      if (errors[chain] || unknown[chain])
        $display("chain %0d  length %0d  parity %0s  %0d of %0d bits wrong, %0d unknown, first at bit %0d  FAIL",
                 chain, length[chain], parity, errors[chain], WINDOW, unknown[chain], first_error[chain]);
      else
        $display("chain %0d  length %0d  parity %0s  %0d bits  PASS", chain, length[chain], parity, WINDOW);
    end
    $finish;
  end

endmodule
