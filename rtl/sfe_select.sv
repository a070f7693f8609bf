// Way select: nearest match, else the lowest free way, else the victim, then the chosen record.
module sfe_select #(
  parameter int WAYS = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 s7_valid,
  input  logic                 s7_flush,
  input  logic [2:0]           s7_flush_way,
  input  logic [WAYS-1:0]      s7_match,
  input  logic [WAYS*26-1:0]   s7_dist2,
  input  logic [WAYS*8-1:0]    s7_conf,
  input  logic [WAYS*8-1:0]    s7_age,
  input  logic [WAYS*128-1:0]  s8_record,
  output logic [2:0]           s8_way,
  output logic [1:0]           s8_kind,
  output logic [2:0]           s9_way,
  output logic [1:0]           s9_kind,
  output logic [127:0]         s9_record
);

  localparam logic [1:0] KIND_FUSE = 2'd0;
  localparam logic [1:0] KIND_FILL = 2'd1;
  localparam logic [1:0] KIND_REPLACE = 2'd2;
  localparam logic [1:0] KIND_FLUSH = 2'd3;

  // STAGE 8: WINNER, FREE WAY, VICTIM
  logic [WAYS-1:0]            nearest;
  logic [WAYS-1:0]            weakest;
  logic [WAYS-1:0]            free;
  logic [WAYS-1:0]            first_free;
  logic [WAYS-1:0]            flush_select;
  logic [WAYS-1:0]            select;
  logic [1:0]                 kind;
  logic [2:0]                 way;

  for (genvar a = 0; a < WAYS; a++) begin : g_way
    logic [25:0]     distance;
    logic [15:0]     victim_key;    // lower confidence, then greater age, ranks first
    logic [WAYS-1:0] nearer;
    logic [WAYS-1:0] weaker;

    assign distance = s7_dist2[26*a +: 26];
    assign victim_key = {s7_conf[8*a +: 8], ~s7_age[8*a +: 8]};
    assign free[a] = s7_conf[8*a +: 8] == 8'd0;
    assign flush_select[a] = s7_flush_way == 3'(a);

    // Ties go to the lower way
    for (genvar b = 0; b < WAYS; b++) begin : g_other
      if (b < a) begin : g_lower
        assign nearer[b] = !s7_match[b] || (distance < s7_dist2[26*b +: 26]);
        assign weaker[b] = victim_key < {s7_conf[8*b +: 8], ~s7_age[8*b +: 8]};
      end else if (b > a) begin : g_higher
        assign nearer[b] = !s7_match[b] || (distance <= s7_dist2[26*b +: 26]);
        assign weaker[b] = victim_key <= {s7_conf[8*b +: 8], ~s7_age[8*b +: 8]};
      end else begin : g_self
        assign nearer[b] = 1'b1;
        assign weaker[b] = 1'b1;
      end
    end

    assign nearest[a] = s7_match[a] && (&nearer);
    assign weakest[a] = &weaker;
  end

  assign first_free = free & (~free + 1'b1);

  always_comb begin
    if (s7_flush) begin
      select = flush_select;
      kind = KIND_FLUSH;
    end else if (|s7_match) begin
      select = nearest;
      kind = KIND_FUSE;
    end else if (|free) begin
      select = first_free;
      kind = KIND_FILL;
    end else begin
      select = weakest;
      kind = KIND_REPLACE;
    end
  end

  always_comb begin
    way = 3'd0;
    for (int w = 0; w < WAYS; w++) begin
      if (select[w]) begin
        way = way | 3'(w);
      end
    end
  end

  logic            s8_valid;
  logic            s8_clk;
  logic [WAYS-1:0] s8_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      s8_valid <= 1'b0;
    end else begin
      s8_valid <= s7_valid;
    end
  end

  sfe_clock_gate u_s8_gate (
    .clk     (clk),
    .enable  (s7_valid),
    .scan_en (scan_en),
    .gclk    (s8_clk)
  );

  always_ff @(posedge s8_clk) begin
    s8_select <= select;
    s8_way <= way;
    s8_kind <= kind;
  end

  // STAGE 9: CHOSEN RECORD OVER AN AND-OR MUX
  logic [127:0] chosen_record;
  logic         s9_clk;

  always_comb begin
    chosen_record = '0;
    for (int w = 0; w < WAYS; w++) begin
      chosen_record = chosen_record | (s8_record[128*w +: 128] & {128{s8_select[w]}});
    end
  end

  sfe_clock_gate u_s9_gate (
    .clk     (clk),
    .enable  (s8_valid),
    .scan_en (scan_en),
    .gclk    (s9_clk)
  );

  always_ff @(posedge s9_clk) begin
    s9_record <= chosen_record;
    s9_way <= s8_way;
    s9_kind <= s8_kind;
  end

endmodule
