// Fusion unit: factor from the reciprocal table, multiply-add arrays, rounding and saturation.
module sfe_fusion (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         s9_valid,
  input  logic [1:0]   s9_kind,
  input  logic [111:0] s9_point,
  input  logic [127:0] s9_record,
  output logic [127:0] s12_record,
  output logic         s12_evict,
  output logic [127:0] s12_evicted
);

  localparam logic [1:0] KIND_FUSE = 2'd0;
  localparam logic [1:0] KIND_REPLACE = 2'd2;
  localparam logic [1:0] KIND_FLUSH = 2'd3;

  // STAGE VALIDS
  logic s10_valid;
  logic s11_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      s10_valid <= 1'b0;
      s11_valid <= 1'b0;
    end else begin
      s10_valid <= s9_valid;
      s11_valid <= s10_valid;
    end
  end

  // STAGE 10: FACTOR
  logic [7:0]       confidence;
  logic [3:0]       weight;
  logic             fuse;
  logic [8:0]       confidence_sum;
  logic [11:0]      recip;
  logic [3:0][11:0] factor_rows;
  logic [11:0]      factor_sum;
  logic [11:0]      factor_carry;
  logic [11:0]      product;

  assign confidence = s9_record[119:112];
  assign weight = s9_point[103:100];
  assign fuse = s9_kind == KIND_FUSE;

  sfe_prefix_adder #(
    .WIDTH (9)
  ) u_confidence_sum (
    .a        ({1'b0, confidence}),
    .b        ({5'b0, weight}),
    .carry_in (1'b0),
    .sum      (confidence_sum)
  );

  // c + w never exceeds 255, because the confidence is at most 240
  sfe_recip_table u_recip (
    .index (confidence_sum[7:0]),
    .recip (recip)
  );

  // f = w * R, at most 4095 because c is at least 1 for a fuse
  sfe_pp_array #(
    .A_WIDTH (4),
    .B_WIDTH (12),
    .WIDTH   (12)
  ) u_factor_pp (
    .a    (weight),
    .b    (recip),
    .rows (factor_rows)
  );

  sfe_csa_tree #(
    .ROWS  (4),
    .WIDTH (12)
  ) u_factor_tree (
    .rows  (factor_rows),
    .sum   (factor_sum),
    .carry (factor_carry)
  );

  sfe_prefix_adder #(
    .WIDTH (12)
  ) u_factor_total (
    .a        (factor_sum),
    .b        (factor_carry),
    .carry_in (1'b0),
    .sum      (product)
  );

  // STAGE 10: DIFFERENCES, BASE AND NEW FIELDS
  // A new surfel starts from p' with a zero factor, so the arrays return p' exactly.
  logic [2:0][22:0] coord_difference;
  logic [2:0][12:0] normal_difference;
  logic [2:0][21:0] coord_base;
  logic [2:0][11:0] normal_base;
  logic [7:0]       new_confidence;
  logic [9:0]       new_radius;

  for (genvar axis = 0; axis < 3; axis++) begin : g_difference
    logic [19:0] point_coord;
    logic [21:0] surfel_coord;
    logic [9:0]  point_normal;
    logic [11:0] surfel_normal;

    assign point_coord = s9_point[20*axis +: 20];
    assign surfel_coord = s9_record[22*axis +: 22];
    assign point_normal = s9_point[60+10*axis +: 10];
    assign surfel_normal = s9_record[66+12*axis +: 12];

    sfe_prefix_adder #(
      .WIDTH (23)
    ) u_coord_difference (
      .a        ({point_coord[19], point_coord, 2'b00}),
      .b        (~{surfel_coord[21], surfel_coord}),
      .carry_in (1'b1),
      .sum      (coord_difference[axis])
    );

    sfe_prefix_adder #(
      .WIDTH (13)
    ) u_normal_difference (
      .a        ({point_normal[9], point_normal, 2'b00}),
      .b        (~{surfel_normal[11], surfel_normal}),
      .carry_in (1'b1),
      .sum      (normal_difference[axis])
    );

    assign coord_base[axis] = fuse ? surfel_coord : {point_coord, 2'b00};
    assign normal_base[axis] = fuse ? surfel_normal : {point_normal, 2'b00};
  end

  always_comb begin
    if (fuse) begin
      new_confidence = (confidence_sum > 9'd240) ? 8'd240 : confidence_sum[7:0];
    end else if (weight == 4'd0) begin
      new_confidence = 8'd1;
    end else begin
      new_confidence = {4'b0, weight};
    end
  end

  always_comb begin
    if (fuse && (s9_record[111:102] < s9_point[99:90])) begin
      new_radius = s9_record[111:102];
    end else begin
      new_radius = s9_point[99:90];
    end
  end

  logic             s10_clk;
  logic [11:0]      s10_factor;
  logic [2:0][22:0] s10_coord_difference;
  logic [2:0][12:0] s10_normal_difference;
  logic [2:0][21:0] s10_coord_base;
  logic [2:0][11:0] s10_normal_base;
  logic [127:0]     s10_record;
  logic [7:0]       s10_stamp;
  logic [7:0]       s10_confidence;
  logic [9:0]       s10_radius;
  logic             s10_flush;
  logic             s10_evict;

  sfe_clock_gate u_s10_gate (
    .clk     (clk),
    .enable  (s9_valid),
    .scan_en (scan_en),
    .gclk    (s10_clk)
  );

  always_ff @(posedge s10_clk) begin
    s10_factor <= fuse ? product : 12'd0;
    s10_coord_difference <= coord_difference;
    s10_normal_difference <= normal_difference;
    s10_coord_base <= coord_base;
    s10_normal_base <= normal_base;
    s10_record <= s9_record;
    s10_stamp <= s9_point[111:104];
    s10_confidence <= new_confidence;
    s10_radius <= new_radius;
    s10_flush <= s9_kind == KIND_FLUSH;
    s10_evict <= (s9_kind == KIND_REPLACE) || ((s9_kind == KIND_FLUSH) && (confidence != 8'd0));
  end

  // STAGE 11: MULTIPLY-ADD ARRAYS
  // Each array sums the rows of d * f and the base shifted up by 12 with the rounding
  // constant 2048 in its low bits.
  logic [2:0][35:0] coord_sum;
  logic [2:0][35:0] coord_carry;
  logic [2:0][25:0] normal_sum;
  logic [2:0][25:0] normal_carry;

  for (genvar axis = 0; axis < 3; axis++) begin : g_array
    logic [11:0][35:0] coord_pp;
    logic [11:0][25:0] normal_pp;

    // Coordinate
    sfe_pp_array #(
      .A_WIDTH  (12),
      .B_WIDTH  (23),
      .B_SIGNED (1'b1),
      .WIDTH    (36)
    ) u_coord_pp (
      .a    (s10_factor),
      .b    (s10_coord_difference[axis]),
      .rows (coord_pp)
    );

    sfe_csa_tree #(
      .ROWS  (13),
      .WIDTH (36)
    ) u_coord_tree (
      .rows  ({{{2{s10_coord_base[axis][21]}}, s10_coord_base[axis], 12'h800}, coord_pp}),
      .sum   (coord_sum[axis]),
      .carry (coord_carry[axis])
    );

    // Normal component
    sfe_pp_array #(
      .A_WIDTH  (12),
      .B_WIDTH  (13),
      .B_SIGNED (1'b1),
      .WIDTH    (26)
    ) u_normal_pp (
      .a    (s10_factor),
      .b    (s10_normal_difference[axis]),
      .rows (normal_pp)
    );

    sfe_csa_tree #(
      .ROWS  (13),
      .WIDTH (26)
    ) u_normal_tree (
      .rows  ({{{2{s10_normal_base[axis][11]}}, s10_normal_base[axis], 12'h800}, normal_pp}),
      .sum   (normal_sum[axis]),
      .carry (normal_carry[axis])
    );
  end

  logic             s11_clk;
  logic [2:0][35:0] s11_coord_sum;
  logic [2:0][35:0] s11_coord_carry;
  logic [2:0][25:0] s11_normal_sum;
  logic [2:0][25:0] s11_normal_carry;
  logic [127:0]     s11_record;
  logic [7:0]       s11_stamp;
  logic [7:0]       s11_confidence;
  logic [9:0]       s11_radius;
  logic             s11_flush;
  logic             s11_evict;

  sfe_clock_gate u_s11_gate (
    .clk     (clk),
    .enable  (s10_valid),
    .scan_en (scan_en),
    .gclk    (s11_clk)
  );

  always_ff @(posedge s11_clk) begin
    s11_coord_sum <= coord_sum;
    s11_coord_carry <= coord_carry;
    s11_normal_sum <= normal_sum;
    s11_normal_carry <= normal_carry;
    s11_record <= s10_record;
    s11_stamp <= s10_stamp;
    s11_confidence <= s10_confidence;
    s11_radius <= s10_radius;
    s11_flush <= s10_flush;
    s11_evict <= s10_evict;
  end

  // STAGE 12: FINAL ADD, SHIFT AND SATURATION
  logic [2:0][21:0] new_coord;
  logic [2:0][11:0] new_normal;
  logic [127:0]     new_record;

  for (genvar axis = 0; axis < 3; axis++) begin : g_result
    logic [35:0] coord_total;
    logic [25:0] normal_total;
    logic [23:0] coord_shifted;
    logic [13:0] normal_shifted;

    sfe_prefix_adder #(
      .WIDTH (36)
    ) u_coord_total (
      .a        (s11_coord_sum[axis]),
      .b        (s11_coord_carry[axis]),
      .carry_in (1'b0),
      .sum      (coord_total)
    );

    sfe_prefix_adder #(
      .WIDTH (26)
    ) u_normal_total (
      .a        (s11_normal_sum[axis]),
      .b        (s11_normal_carry[axis]),
      .carry_in (1'b0),
      .sum      (normal_total)
    );

    assign coord_shifted = 24'($signed(coord_total) >>> 12);
    assign normal_shifted = 14'($signed(normal_total) >>> 12);

    always_comb begin
      if (coord_shifted[23:21] == 3'b000 || coord_shifted[23:21] == 3'b111) begin
        new_coord[axis] = coord_shifted[21:0];
      end else if (coord_shifted[23]) begin
        new_coord[axis] = 22'h200000;
      end else begin
        new_coord[axis] = 22'h1fffff;
      end
    end

    always_comb begin
      if (normal_shifted[13:11] == 3'b000 || normal_shifted[13:11] == 3'b111) begin
        new_normal[axis] = normal_shifted[11:0];
      end else if (normal_shifted[13]) begin
        new_normal[axis] = 12'h800;
      end else begin
        new_normal[axis] = 12'h7ff;
      end
    end
  end

  assign new_record = {s11_stamp, s11_confidence, s11_radius, new_normal, new_coord};

  logic s12_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      s12_evict <= 1'b0;
    end else begin
      s12_evict <= s11_valid && s11_evict;
    end
  end

  sfe_clock_gate u_s12_gate (
    .clk     (clk),
    .enable  (s11_valid),
    .scan_en (scan_en),
    .gclk    (s12_clk)
  );

  always_ff @(posedge s12_clk) begin
    s12_record <= s11_flush ? 128'd0 : new_record;
    s12_evicted <= s11_record;
  end

endmodule
