// Falcon-SFE surfel map fusion engine.
module falcon_sfe #(
  parameter int WAYS = 4,
  parameter logic [7:0] RING_NODE_ID = 8'h53
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pt_valid,
  output logic         pt_ready,
  input  logic [111:0] pt_data,
  output logic         ev_valid,
  input  logic         ev_ready,
  output logic [127:0] ev_data,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic         ring_in_write,
  input  logic         ring_in_ack,
  input  logic [15:0]  ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_write,
  output logic         ring_out_ack,
  output logic [15:0]  ring_out_addr,
  output logic [31:0]  ring_out_data,
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,         // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // RESETS
  logic rst;
  logic port_en;
  /* verilator lint_off UNUSEDSIGNAL */
  logic port_en_next;       // the core has no frame stage to gate
  /* verilator lint_on UNUSEDSIGNAL */
  logic ring_rst;
  logic ring_port_en;
  logic ring_port_en_next;
  logic core_run_ring;
  logic core_rst_ring;

  sfe_reset_sync u_core_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .rst          (rst),
    .port_en      (port_en),
    .port_en_next (port_en_next)
  );

  sfe_reset_sync u_ring_reset (
    .clk          (ring_clk),
    .rst_n        (ring_rst_n),
    .scan_mode    (scan_mode),
    .rst          (ring_rst),
    .port_en      (ring_port_en),
    .port_en_next (ring_port_en_next)
  );

  // The ring side clears its counter snapshot while the core reset holds.
  sfe_sync u_core_reset_ring (
    .clk (ring_clk),
    .d   (rst_n),
    .q   (core_run_ring)
  );

  assign core_rst_ring = ~core_run_ring;

  // SCAN
  assign scan_out = 8'd0;

  // CORE CONFIGURATION
  logic [3:0]  voxel_shift;
  logic [11:0] dot_min;

  // INPUT AND HASH
  logic         open;
  logic         accepted;
  logic         input_valid;
  logic         input_ready;
  logic [111:0] input_point;
  logic         input_empty;
  logic         s1_load;
  logic [8:0]   next_bucket;
  logic         s1_valid;
  logic [8:0]   s1_bucket;
  logic [111:0] s1_point;
  logic         s1_leave;

  sfe_input u_input (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .port_en   (port_en),
    .open      (open),
    .pt_valid  (pt_valid),
    .pt_ready  (pt_ready),
    .pt_data   (pt_data),
    .accepted  (accepted),
    .out_valid (input_valid),
    .out_ready (input_ready),
    .out_point (input_point),
    .empty     (input_empty)
  );

  sfe_hash u_hash (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .voxel_shift (voxel_shift),
    .in_valid    (input_valid),
    .in_ready    (input_ready),
    .in_point    (input_point),
    .s1_leave    (s1_leave),
    .s1_load     (s1_load),
    .next_bucket (next_bucket),
    .s1_valid    (s1_valid),
    .s1_bucket   (s1_bucket),
    .s1_point    (s1_point)
  );

  // ISSUE
  logic         walk_valid;
  logic [2:0]   walk_way;
  logic [8:0]   walk_bucket;
  logic         walk_taken;
  logic [13:3]  pipe_valid;
  logic         s7_flush;
  logic         s12_flush;
  logic         s13_flush;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [13:3][8:0] pipe_bucket;  // not every stage is tapped
  /* verilator lint_on UNUSEDSIGNAL */
  logic         fifo_freed;
  logic         s12_release;
  logic         issue;
  logic [8:0]   issue_bucket;
  logic         s2_valid;
  logic         s2_flush;
  logic [2:0]   s2_way;
  logic [8:0]   s2_bucket;
  logic [111:0] s2_point;
  logic         queue_empty;

  sfe_issue u_issue (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .s1_load       (s1_load),
    .next_bucket   (next_bucket),
    .s1_valid      (s1_valid),
    .s1_bucket     (s1_bucket),
    .s1_point      (s1_point),
    .s1_leave      (s1_leave),
    .walk_valid    (walk_valid),
    .walk_way      (walk_way),
    .walk_bucket   (walk_bucket),
    .walk_taken    (walk_taken),
    .window_valid  (pipe_valid[9:3]),
    .window_bucket (pipe_bucket[9:3]),
    .s11_valid     (pipe_valid[11]),
    .s11_bank      (pipe_bucket[11][0]),
    .fifo_freed    (fifo_freed),
    .s12_release   (s12_release),
    .issue         (issue),
    .issue_bucket  (issue_bucket),
    .s2_valid      (s2_valid),
    .s2_flush      (s2_flush),
    .s2_way        (s2_way),
    .s2_bucket     (s2_bucket),
    .s2_point      (s2_point),
    .queue_empty   (queue_empty)
  );

  // CENTRAL PIPE
  logic [2:0]   s7_flush_way;
  logic [111:0] s3_point;
  logic [111:0] s9_point;
  logic [2:0]   s9_way;
  logic [1:0]   s9_kind;
  logic [2:0]   s12_way;
  logic [1:0]   s12_kind;
  logic [2:0]   s13_way;

  sfe_pipe u_pipe (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .s2_valid     (s2_valid),
    .s2_flush     (s2_flush),
    .s2_way       (s2_way),
    .s2_bucket    (s2_bucket),
    .s2_point     (s2_point),
    .s9_way       (s9_way),
    .s9_kind      (s9_kind),
    .valid        (pipe_valid),
    .s7_flush     (s7_flush),
    .s12_flush    (s12_flush),
    .s13_flush    (s13_flush),
    .bucket       (pipe_bucket),
    .s7_flush_way (s7_flush_way),
    .s3_point     (s3_point),
    .s9_point     (s9_point),
    .s12_way      (s12_way),
    .s12_kind     (s12_kind),
    .s13_way      (s13_way)
  );

  // WAYS: SRAM PAIR AND CANDIDATE
  logic [2*WAYS-1:0] sram_ce;
  logic [2*WAYS-1:0] sram_we;
  logic [2*WAYS-1:0][7:0]   sram_addr;
  logic [WAYS-1:0][127:0]   sram_wdata;
  logic [WAYS-1:0]   fwd_valid;
  logic [8:0]        fwd_bucket;
  logic [WAYS-1:0]   s7_match;
  logic [WAYS*26-1:0]  s7_dist2;
  logic [WAYS*8-1:0]   s7_conf;
  logic [WAYS*8-1:0]   s7_age;
  logic [WAYS*128-1:0] s8_record;

  for (genvar w = 0; w < WAYS; w++) begin : u_way
    logic [127:0] rd_bank0;
    logic [127:0] rd_bank1;

    sfe_sram_256x128 u_bank0 (
      .clk   (clk),
      .ce    (sram_ce[2*w]),
      .we    (sram_we[2*w]),
      .addr  (sram_addr[2*w]),
      .wdata (sram_wdata[w]),
      .rdata (rd_bank0)
    );

    sfe_sram_256x128 u_bank1 (
      .clk   (clk),
      .ce    (sram_ce[2*w+1]),
      .we    (sram_we[2*w+1]),
      .addr  (sram_addr[2*w+1]),
      .wdata (sram_wdata[w]),
      .rdata (rd_bank1)
    );

    sfe_candidate #(
      .WAY (w)
    ) u_candidate (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .voxel_shift   (voxel_shift),
      .dot_min       (dot_min),
      .s3_valid      (pipe_valid[3]),
      .s3_bucket     (pipe_bucket[3]),
      .s3_point      (s3_point),
      .rd_data_bank0 (rd_bank0),
      .rd_data_bank1 (rd_bank1),
      .fwd_valid     (fwd_valid[w]),
      .fwd_bucket    (fwd_bucket),
      .fwd_record    (sram_wdata[w]),
      .s7_match      (s7_match[w]),
      .s7_dist2      (s7_dist2[w*26 +: 26]),
      .s7_conf       (s7_conf[w*8 +: 8]),
      .s7_age        (s7_age[w*8 +: 8]),
      .s8_record     (s8_record[w*128 +: 128])
    );
  end

  // SELECT AND FUSION
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]   s8_way;         // stage 8 outcome, used inside the select only
  logic [1:0]   s8_kind;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [127:0] s9_record;
  logic [127:0] s12_record;
  logic         s12_evict;
  logic [127:0] s12_evicted;

  sfe_select #(
    .WAYS (WAYS)
  ) u_select (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .s7_valid     (pipe_valid[7]),
    .s7_flush     (s7_flush),
    .s7_flush_way (s7_flush_way),
    .s7_match     (s7_match),
    .s7_dist2     (s7_dist2),
    .s7_conf      (s7_conf),
    .s7_age       (s7_age),
    .s8_record    (s8_record),
    .s8_way       (s8_way),
    .s8_kind      (s8_kind),
    .s9_way       (s9_way),
    .s9_kind      (s9_kind),
    .s9_record    (s9_record)
  );

  sfe_fusion u_fusion (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .s9_valid    (pipe_valid[9]),
    .s9_kind     (s9_kind),
    .s9_point    (s9_point),
    .s9_record   (s9_record),
    .s12_record  (s12_record),
    .s12_evict   (s12_evict),
    .s12_evicted (s12_evicted)
  );

  // WRITE-BACK
  logic       clear;
  logic [7:0] clear_row;

  sfe_writeback #(
    .WAYS (WAYS)
  ) u_writeback (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .issue        (issue),
    .issue_bucket (issue_bucket),
    .s12_valid    (pipe_valid[12]),
    .s12_bucket   (pipe_bucket[12]),
    .s12_way      (s12_way),
    .s12_record   (s12_record),
    .clear        (clear),
    .clear_row    (clear_row),
    .sram_ce      (sram_ce),
    .sram_we      (sram_we),
    .sram_addr    (sram_addr),
    .sram_wdata   (sram_wdata),
    .fwd_valid    (fwd_valid),
    .fwd_bucket   (fwd_bucket)
  );

  // EVICTION FIFO
  logic evict_push;

  assign evict_push = pipe_valid[12] & s12_evict;
  assign s12_release = pipe_valid[12] & ~s12_evict;

  sfe_evict_fifo u_evict_fifo (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .port_en   (port_en),
    .push      (evict_push),
    .push_data (s12_evicted),
    .freed     (fifo_freed),
    .ev_valid  (ev_valid),
    .ev_ready  (ev_ready),
    .ev_data   (ev_data)
  );

  // MAP CONTROL
  logic         core_empty;
  logic         cfg_valid;
  logic [16:0]  cfg_core_data;
  logic [137:0] snapshot;

  assign core_empty = input_empty & ~s1_valid & queue_empty & ~s2_valid & ~|pipe_valid;

  sfe_map_ctrl #(
    .WAYS (WAYS)
  ) u_map_ctrl (
    .clk         (clk),
    .rst         (rst),
    .cfg_valid   (cfg_valid),
    .cfg_data    (cfg_core_data),
    .voxel_shift (voxel_shift),
    .dot_min     (dot_min),
    .core_empty  (core_empty),
    .open        (open),
    .clear       (clear),
    .clear_row   (clear_row),
    .walk_valid  (walk_valid),
    .walk_way    (walk_way),
    .walk_bucket (walk_bucket),
    .walk_taken  (walk_taken),
    .accepted    (accepted),
    .s12_valid   (pipe_valid[12]),
    .s12_flush   (s12_flush),
    .s12_kind    (s12_kind),
    .s12_evict   (s12_evict),
    .s13_valid   (pipe_valid[13]),
    .s13_flush   (s13_flush),
    .s13_bucket  (pipe_bucket[13]),
    .s13_way     (s13_way),
    .snapshot    (snapshot)
  );

  // CROSSINGS
  logic         cfg_send;
  logic [16:0]  cfg_ring_data;
  logic         cfg_taken;
  logic         cfg_done;
  logic         cfg_busy;
  logic         snap_valid;
  logic [137:0] snap_ring_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         snap_taken;     // snapshots are sent back to back
  logic         snap_done;
  logic         snap_busy;
  /* verilator lint_on UNUSEDSIGNAL */

  sfe_cdc_bus #(
    .WIDTH (17)
  ) u_config_cdc (
    .scan_en   (scan_en),
    .src_clk   (ring_clk),
    .src_rst   (ring_rst),
    .src_en    (ring_port_en),
    .src_send  (cfg_send),
    .src_data  (cfg_ring_data),
    .src_taken (cfg_taken),
    .src_done  (cfg_done),
    .src_busy  (cfg_busy),
    .dst_clk   (clk),
    .dst_rst   (rst),
    .dst_en    (port_en),
    .dst_valid (cfg_valid),
    .dst_data  (cfg_core_data)
  );

  sfe_cdc_bus #(
    .WIDTH (138)
  ) u_snapshot_cdc (
    .scan_en   (scan_en),
    .src_clk   (clk),
    .src_rst   (rst),
    .src_en    (port_en),
    .src_send  (1'b1),
    .src_data  (snapshot),
    .src_taken (snap_taken),
    .src_done  (snap_done),
    .src_busy  (snap_busy),
    .dst_clk   (ring_clk),
    .dst_rst   (ring_rst),
    .dst_en    (ring_port_en),
    .dst_valid (snap_valid),
    .dst_data  (snap_ring_data)
  );

  // REGISTER RING
  logic        access;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [11:0] access_data;
  logic [31:0] read_data;

  sfe_ring_node #(
    .RING_NODE_ID (RING_NODE_ID)
  ) u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .port_en        (ring_port_en),
    .port_en_next   (ring_port_en_next),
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
    .access         (access),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_data    (access_data),
    .read_data      (read_data)
  );

  sfe_regs #(
    .WAYS (WAYS)
  ) u_regs (
    .ring_clk     (ring_clk),
    .ring_rst     (ring_rst),
    .core_rst     (core_rst_ring),
    .scan_en      (scan_en),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_data  (access_data),
    .read_data    (read_data),
    .cfg_send     (cfg_send),
    .cfg_data     (cfg_ring_data),
    .cfg_taken    (cfg_taken),
    .cfg_done     (cfg_done),
    .cfg_busy     (cfg_busy),
    .snap_valid   (snap_valid),
    .snap_data    (snap_ring_data)
  );

endmodule
