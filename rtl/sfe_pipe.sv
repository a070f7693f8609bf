// Central op pipe from stage 3 to the write-back stage 13.
module sfe_pipe (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             s2_valid,
  input  logic             s2_flush,
  input  logic [2:0]       s2_way,
  input  logic [8:0]       s2_bucket,
  input  logic [111:0]     s2_point,
  input  logic [2:0]       s9_way,        // from the select
  input  logic [1:0]       s9_kind,
  output logic [13:3]      valid,
  output logic             s7_flush,
  output logic             s12_flush,
  output logic             s13_flush,
  output logic [13:3][8:0] bucket,
  output logic [2:0]       s7_flush_way,
  output logic [111:0]     s3_point,
  output logic [111:0]     s9_point,
  output logic [2:0]       s12_way,
  output logic [1:0]       s12_kind,
  output logic [2:0]       s13_way
);

  logic [13:3]       flush;
  logic [7:3][2:0]   flush_way;
  logic [9:3][111:0] point;
  logic [13:10][2:0] way;
  logic [12:10][1:0] kind;

  // VALID
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[12:3], s2_valid};
    end
  end

  // OP FIELDS
  always_ff @(posedge clk) begin
    if (s2_valid) begin
      flush[3] <= s2_flush;
      bucket[3] <= s2_bucket;
      flush_way[3] <= s2_way;
    end
    for (int k = 4; k <= 13; k++) begin
      if (valid[k-1]) begin
        flush[k] <= flush[k-1];
        bucket[k] <= bucket[k-1];
      end
    end
    for (int k = 4; k <= 7; k++) begin
      if (valid[k-1]) begin
        flush_way[k] <= flush_way[k-1];
      end
    end
  end

  assign s7_flush = flush[7];
  assign s7_flush_way = flush_way[7];
  assign s12_flush = flush[12];
  assign s13_flush = flush[13];

  // OUTCOME FROM THE SELECT
  always_ff @(posedge clk) begin
    if (valid[9]) begin
      way[10] <= s9_way;
      kind[10] <= s9_kind;
    end
    for (int k = 11; k <= 12; k++) begin
      if (valid[k-1]) begin
        way[k] <= way[k-1];
        kind[k] <= kind[k-1];
      end
    end
    if (valid[12]) begin
      way[13] <= way[12];
    end
  end

  assign s12_way = way[12];
  assign s12_kind = kind[12];
  assign s13_way = way[13];

  // POINT, STAGES 3 TO 9
  for (genvar k = 3; k <= 9; k++) begin : g_point
    logic stage_clk;
    logic stage_load;

    if (k == 3) begin : g_first
      assign stage_load = s2_valid;
    end else begin : g_next
      assign stage_load = valid[k-1];
    end

    sfe_clock_gate u_gate (
      .clk     (clk),
      .enable  (stage_load),
      .scan_en (scan_en),
      .gclk    (stage_clk)
    );

    logic [111:0] stage_point;

    if (k == 3) begin : g_load_first
      always_ff @(posedge stage_clk) begin
        stage_point <= s2_point;
      end
    end else begin : g_load_next
      always_ff @(posedge stage_clk) begin
        stage_point <= point[k-1];
      end
    end

    assign point[k] = stage_point;
  end

  assign s3_point = point[3];
  assign s9_point = point[9];

endmodule
