// Voxel hash to a 9-bit bucket, registered at stage 1.
module sfe_hash (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [3:0]   voxel_shift,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [111:0] in_point,
  input  logic         s1_leave,     // stage 1 issues or joins the hold queue
  output logic         s1_load,       // stage 1 takes the next point
  output logic [8:0]   next_bucket,
  output logic         s1_valid,
  output logic [8:0]   s1_bucket,
  output logic [111:0] s1_point
);

  logic [19:0] voxel_x;
  logic [19:0] voxel_y;
  logic [19:0] voxel_z;
  logic [8:0]  fold_x;
  logic [8:0]  fold_y;
  logic [8:0]  fold_z;
  logic [8:0]  bucket;
  logic        point_clk;
  logic [15:0] shift_select;    // one-hot VOXEL_SHIFT

  function automatic logic [8:0] fold(input logic [19:0] v);
    fold = v[8:0] ^ v[17:9] ^ {7'b0, v[19:18]};
  endfunction

  // Arithmetic right shift as an AND-OR mux over the one-hot amount
  function automatic logic [19:0] shift_right(input logic [19:0] value, input logic [15:0] select);
    shift_right = '0;
    for (int i = 0; i < 20; i++) begin
      for (int k = 0; k < 16; k++) begin
        shift_right[i] = shift_right[i] | (select[k] & value[(i + k > 19) ? 19 : i + k]);
      end
    end
  endfunction

  // LOCAL CONFIGURATION
  // The shift is copied next to the hash every cycle to keep the far map
  // control register off the shifters. A new VOXEL_SHIFT is applied only
  // while the core holds no point and pt_ready is low, so the first point
  // taken after it is hashed three edges later at the earliest, while the
  // copy follows on the next edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      shift_select <= 16'd1 << 7;
    end else begin
      shift_select <= 16'd1 << voxel_shift;
    end
  end

  // VOXEL AND BUCKET
  assign voxel_x = shift_right(in_point[19:0], shift_select);
  assign voxel_y = shift_right(in_point[39:20], shift_select);
  assign voxel_z = shift_right(in_point[59:40], shift_select);
  assign fold_x = fold(voxel_x);
  assign fold_y = fold(voxel_y);
  assign fold_z = fold(voxel_z);
  assign bucket = fold_x ^ {fold_y[5:0], fold_y[8:6]} ^ {fold_z[2:0], fold_z[8:3]};

  // STAGE 1
  assign in_ready = ~s1_valid | s1_leave;
  assign s1_load = in_valid & in_ready;
  assign next_bucket = bucket;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else if (in_ready) begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_load) begin
      s1_bucket <= bucket;
    end
  end

  sfe_clock_gate u_point_gate (
    .clk     (clk),
    .enable  (s1_load),
    .scan_en (scan_en),
    .gclk    (point_clk)
  );

  always_ff @(posedge point_clk) begin
    s1_point <= in_point;
  end

endmodule
