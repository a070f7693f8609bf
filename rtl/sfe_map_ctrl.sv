// Map clear, configuration apply, flush walk and core counters.
module sfe_map_ctrl #(
  parameter int WAYS = 4
) (
  input  logic         clk,
  input  logic         rst,

  // Configuration from the ring
  input  logic         cfg_valid,
  input  logic [16:0]  cfg_data,     // flush, VOXEL_SHIFT, DOT_MIN
  output logic [3:0]   voxel_shift,
  output logic [11:0]  dot_min,

  // Core state
  input  logic         core_empty,
  output logic         open,
  output logic         clear,
  output logic [7:0]   clear_row,
  output logic         walk_valid,
  output logic [2:0]   walk_way,
  output logic [8:0]   walk_bucket,
  input  logic         walk_taken,

  // Counted events
  input  logic         accepted,
  input  logic         s12_valid,
  input  logic         s12_flush,
  input  logic [1:0]   s12_kind,
  input  logic         s12_evict,
  input  logic         s13_valid,
  input  logic         s13_flush,
  input  logic [8:0]   s13_bucket,
  input  logic [2:0]   s13_way,

  // Snapshot for the ring
  output logic [137:0] snapshot
);

  localparam logic [1:0] RUN = 2'd0;
  localparam logic [1:0] DRAIN = 2'd1;
  localparam logic [1:0] WALK = 2'd2;

  localparam logic [1:0] KIND_FUSE = 2'd0;

  logic [1:0]  mode;
  logic        have_config;
  logic        pending;
  logic        pending_flush;
  logic [3:0]  pending_shift;
  logic [11:0] pending_dot;
  logic        apply;
  logic        walk_last;

  logic [31:0] count_accepted;
  logic [31:0] count_fused;
  logic [31:0] count_inserted;
  logic [31:0] count_evicted;
  logic [7:0]  count_flushes;

  // MAP CLEAR
  always_ff @(posedge clk) begin
    if (rst) begin
      clear <= 1'b1;
      clear_row <= 8'd0;
    end else if (clear) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'd255) begin
        clear <= 1'b0;
      end
    end
  end

  // CONFIGURATION CAPTURE
  // A flush request survives a later transfer that lands before it is applied.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      pending_flush <= 1'b0;
    end else if (cfg_valid) begin
      pending <= 1'b1;
      pending_flush <= cfg_data[16] | (pending_flush & ~apply);
    end else if (apply) begin
      pending <= 1'b0;
      pending_flush <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      pending_shift <= cfg_data[15:12];
      pending_dot <= cfg_data[11:0];
    end
  end

  // APPLY AND WALK
  assign apply = mode == DRAIN && core_empty;
  assign walk_last = walk_way == 3'(WAYS - 1) && walk_bucket == 9'd511;

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= RUN;
      have_config <= 1'b0;
      voxel_shift <= 4'd7;
      dot_min <= 12'h5a8;
      walk_way <= 3'd0;
      walk_bucket <= 9'd0;
    end else begin
      case (mode)
        RUN: begin
          if (pending && !clear) begin
            mode <= DRAIN;
          end
        end
        DRAIN: begin
          if (apply) begin
            have_config <= 1'b1;
            voxel_shift <= pending_shift;
            dot_min <= pending_dot;
            walk_way <= 3'd0;
            walk_bucket <= 9'd0;
            mode <= pending_flush ? WALK : RUN;
          end
        end
        default: begin
          if (walk_taken) begin
            walk_bucket <= walk_bucket + 9'd1;
            if (walk_bucket == 9'd511) begin
              walk_way <= walk_way + 3'd1;
            end
            if (walk_last) begin
              mode <= RUN;
            end
          end
        end
      endcase
    end
  end

  assign walk_valid = mode == WALK;
  assign open = mode == RUN && have_config && !pending && !clear;

  // EVENT STROBES
  // Events are registered before they are counted, so that no port or stage
  // logic runs into the counter carries. Counters lag by one cycle.
  logic event_accepted;
  logic event_fused;
  logic event_inserted;
  logic event_evicted;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_accepted <= 1'b0;
      event_fused <= 1'b0;
      event_inserted <= 1'b0;
      event_evicted <= 1'b0;
    end else begin
      event_accepted <= accepted;
      event_fused <= s12_valid && !s12_flush && s12_kind == KIND_FUSE;
      event_inserted <= s12_valid && !s12_flush && s12_kind != KIND_FUSE;
      event_evicted <= s12_valid && s12_evict;
    end
  end

  // COUNTERS
  logic [31:0] accepted_next;
  logic [31:0] fused_next;
  logic [31:0] inserted_next;
  logic [31:0] evicted_next;

  sfe_prefix_adder #(
    .WIDTH (32)
  ) u_accepted_increment (
    .a        (count_accepted),
    .b        (32'd0),
    .carry_in (1'b1),
    .sum      (accepted_next)
  );

  sfe_prefix_adder #(
    .WIDTH (32)
  ) u_fused_increment (
    .a        (count_fused),
    .b        (32'd0),
    .carry_in (1'b1),
    .sum      (fused_next)
  );

  sfe_prefix_adder #(
    .WIDTH (32)
  ) u_inserted_increment (
    .a        (count_inserted),
    .b        (32'd0),
    .carry_in (1'b1),
    .sum      (inserted_next)
  );

  sfe_prefix_adder #(
    .WIDTH (32)
  ) u_evicted_increment (
    .a        (count_evicted),
    .b        (32'd0),
    .carry_in (1'b1),
    .sum      (evicted_next)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      count_accepted <= '0;
      count_fused <= '0;
      count_inserted <= '0;
      count_evicted <= '0;
      count_flushes <= '0;
    end else begin
      if (event_accepted) begin
        count_accepted <= accepted_next;
      end
      if (event_fused) begin
        count_fused <= fused_next;
      end
      if (event_inserted) begin
        count_inserted <= inserted_next;
      end
      if (event_evicted) begin
        count_evicted <= evicted_next;
      end
      if (s13_valid && s13_flush && s13_way == 3'(WAYS - 1) && s13_bucket == 9'd511) begin
        count_flushes <= count_flushes + 8'd1;
      end
    end
  end

  // SNAPSHOT
  // Bit 137 asks the ring for a configuration until one has been taken.
  assign snapshot = {
    ~have_config & ~pending,
    ~clear & have_config,
    count_flushes,
    count_evicted,
    count_inserted,
    count_fused,
    count_accepted
  };

endmodule
