// SRAM access registers at each way pair, write data and forward register.
module sfe_writeback #(
  parameter int WAYS = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // Read at stage 2
  input  logic                   issue,
  input  logic [8:0]             issue_bucket,

  // Write at stage 13
  input  logic                   s12_valid,
  input  logic [8:0]             s12_bucket,
  input  logic [2:0]             s12_way,
  input  logic [127:0]           s12_record,

  // Map clear
  input  logic                   clear,
  input  logic [7:0]             clear_row,

  // SRAM pins, bank b of way w at index 2*w+b
  output logic [2*WAYS-1:0]      sram_ce,
  output logic [2*WAYS-1:0]      sram_we,
  output logic [2*WAYS-1:0][7:0] sram_addr,
  output logic [WAYS-1:0][127:0] sram_wdata,

  // Forward to the candidates
  output logic [WAYS-1:0]        fwd_valid,
  output logic [8:0]             fwd_bucket
);

  logic [WAYS-1:0] way_write;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_write[w] = s12_valid && s12_way == 3'(w);
    end
  end

  // ACCESS REGISTERS
  // The bank slot rule of the issue stage keeps a read and a write of one
  // bank off the same edge, so each SRAM takes either one.
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic read;
      logic write;

      assign read = issue & (issue_bucket[0] == 1'(b));
      assign write = clear | (way_write[w] & (s12_bucket[0] == 1'(b)));

      always_ff @(posedge clk) begin
        if (rst) begin
          sram_ce[2*w+b] <= 1'b0;
          sram_we[2*w+b] <= 1'b0;
        end else begin
          sram_ce[2*w+b] <= read | write;
          sram_we[2*w+b] <= write;
        end
      end

      always_ff @(posedge clk) begin
        if (clear) begin
          sram_addr[2*w+b] <= clear_row;
        end else if (write) begin
          sram_addr[2*w+b] <= s12_bucket[8:1];
        end else if (read) begin
          sram_addr[2*w+b] <= issue_bucket[8:1];
        end
      end
    end

    // WRITE DATA
    logic data_clk;

    sfe_clock_gate u_data_gate (
      .clk     (clk),
      .enable  (clear | way_write[w]),
      .scan_en (scan_en),
      .gclk    (data_clk)
    );

    logic [127:0] data;

    always_ff @(posedge data_clk) begin
      data <= clear ? 128'd0 : s12_record;
    end

    assign sram_wdata[w] = data;
  end

  // FORWARD REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      fwd_valid <= '0;
    end else begin
      fwd_valid <= way_write & {WAYS{~clear}};
    end
  end

  always_ff @(posedge clk) begin
    if (s12_valid) begin
      fwd_bucket <= s12_bucket;
    end
  end

endmodule
