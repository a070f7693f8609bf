// Issue stage with the bucket, bank and eviction checks and the hold queue.
module sfe_issue (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // Stage 1 and the flush walk
  input  logic               s1_load,
  input  logic [8:0]         next_bucket,
  input  logic               s1_valid,
  input  logic [8:0]         s1_bucket,
  input  logic [111:0]       s1_point,
  output logic               s1_leave,
  input  logic               walk_valid,
  input  logic [2:0]         walk_way,
  input  logic [8:0]         walk_bucket,
  output logic               walk_taken,

  // Ops in flight
  input  logic [9:3]         window_valid,
  input  logic [9:3][8:0]    window_bucket,
  input  logic               s11_valid,
  input  logic               s11_bank,

  // Eviction credit
  input  logic               fifo_freed,   // registered, one cycle after the entry left
  input  logic               s12_release,  // stage 12 op leaves without a push

  // Read request and stage 2
  output logic               issue,
  output logic [8:0]         issue_bucket,
  output logic               s2_valid,
  output logic               s2_flush,
  output logic [2:0]         s2_way,
  output logic [8:0]         s2_bucket,
  output logic [111:0]       s2_point,
  output logic               queue_empty
);

  localparam int QUEUE = 4;
  localparam int POINTS = QUEUE + 1;    // queue entries, then stage 1
  localparam int SOURCES = POINTS + 1;  // then the walk

  // Each waiting point keeps its bucket's busy cycles as a thermometer code
  // (bit j set: busy j cycles from now), so the issue checks read registers
  // only. Points of one bucket share the code, so granting the oldest
  // eligible op keeps them in order.
  logic [QUEUE-1:0]          queue_valid;
  logic [QUEUE-1:0][8:0]     queue_bucket;
  logic [QUEUE-1:0][8:0]     queue_busy;
  logic [QUEUE-1:0][111:0]   queue_point;
  logic [8:0]                s1_busy;

  logic [POINTS-1:0]         point_valid;
  logic [POINTS-1:0][8:0]    point_bucket;
  logic [POINTS-1:0][8:0]    point_busy;
  logic [SOURCES-1:0]        source_bank;
  logic [SOURCES-1:0]        source_ok;
  logic [SOURCES-1:0]        grant;
  logic [1:0]                bank_busy;
  logic [4:0]                credit;
  logic                      credit_ok;

  // POINTS IN AGE ORDER
  always_comb begin
    for (int i = 0; i < QUEUE; i++) begin
      point_valid[i] = queue_valid[i];
      point_bucket[i] = queue_bucket[i];
      point_busy[i] = queue_busy[i];
    end
    point_valid[QUEUE] = s1_valid;
    point_bucket[QUEUE] = s1_bucket;
    point_busy[QUEUE] = s1_busy;
  end

  // CHECKS AND GRANT
  // Walk steps run on an empty pipeline through distinct buckets (512 steps
  // apart for one bucket), so the bucket loop never holds one back.
  for (genvar i = 0; i < POINTS; i++) begin : g_check
    assign source_bank[i] = point_bucket[i][0];
    assign source_ok[i] = point_valid[i] & ~point_busy[i][0] & ~bank_busy[source_bank[i]] & credit_ok;
  end

  assign source_bank[POINTS] = walk_bucket[0];
  assign source_ok[POINTS] = walk_valid & ~(|queue_valid) & ~s1_valid & ~bank_busy[source_bank[POINTS]] & credit_ok;

  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      grant[i] = source_ok[i];
      for (int j = 0; j < SOURCES; j++) begin
        if (j < i && source_ok[j]) begin
          grant[i] = 1'b0;
        end
      end
    end
  end

  assign issue = |grant;
  assign walk_taken = grant[POINTS];

  always_comb begin
    issue_bucket = {9{grant[POINTS]}} & walk_bucket;
    for (int i = 0; i < POINTS; i++) begin
      issue_bucket = issue_bucket | ({9{grant[i]}} & point_bucket[i]);
    end
  end

  // Bank of the op that writes on the next read edge
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_busy <= 2'b00;
    end else begin
      bank_busy[0] <= s11_valid & ~s11_bank;
      bank_busy[1] <= s11_valid & s11_bank;
    end
  end

  // BUSY CODES
  // A point granted now holds its bucket for the next 9 cycles.
  logic [POINTS-1:0][POINTS-1:0] same_bucket;
  logic [POINTS-1:0]             next_same;
  logic [POINTS-1:0]             granted_bucket;
  logic [POINTS-1:0][8:0]        point_busy_next;
  logic [7:0]                    window_busy;
  logic [8:0]                    next_busy;

  for (genvar i = 0; i < POINTS; i++) begin : g_busy
    for (genvar j = 0; j < POINTS; j++) begin : g_pair
      assign same_bucket[i][j] = point_bucket[i] == point_bucket[j];
    end

    assign next_same[i] = next_bucket == point_bucket[i];
    assign granted_bucket[i] = |(grant[POINTS-1:0] & same_bucket[i]);
    assign point_busy_next[i] = granted_bucket[i] ? 9'h1ff : {1'b0, point_busy[i][8:1]};
  end

  // An op in stage k was granted k-1 cycles ago and holds its bucket for
  // 10-k more cycles after this one.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      window_busy[j] = 1'b0;
      for (int k = 3; k <= 9; k++) begin
        if (j <= 9 - k && window_valid[k] && window_bucket[k] == next_bucket) begin
          window_busy[j] = 1'b1;
        end
      end
    end
    if (s2_valid && s2_bucket == next_bucket) begin
      window_busy = 8'hff;
    end
    next_busy = (|(grant[POINTS-1:0] & next_same)) ? 9'h1ff : {1'b0, window_busy};
  end

  // HOLD QUEUE
  // Removal closes the gap, and stage 1 joins behind the last valid entry
  // whenever it does not issue and a slot is free after the removal.
  logic                  queue_join;
  logic [QUEUE-1:0]      shifted_valid;
  logic [QUEUE-1:0][8:0] shifted_bucket;
  logic [QUEUE-1:0][8:0] shifted_busy;
  logic [QUEUE-1:0]      take_next;
  logic [QUEUE-1:0]      take_stage1;
  logic                  removed;

  assign queue_join = s1_valid & ~grant[QUEUE] & ~shifted_valid[QUEUE-1];
  assign s1_leave = grant[QUEUE] | queue_join;

  always_comb begin
    removed = 1'b0;
    for (int i = 0; i < QUEUE; i++) begin
      removed = removed | grant[i];
      take_next[i] = removed;
      if (removed && i < QUEUE - 1) begin
        shifted_valid[i] = queue_valid[i+1];
        shifted_bucket[i] = queue_bucket[i+1];
        shifted_busy[i] = point_busy_next[i+1];
      end else if (removed) begin
        shifted_valid[i] = 1'b0;
        shifted_bucket[i] = queue_bucket[i];
        shifted_busy[i] = point_busy_next[i];
      end else begin
        shifted_valid[i] = queue_valid[i];
        shifted_bucket[i] = queue_bucket[i];
        shifted_busy[i] = point_busy_next[i];
      end
    end
    for (int i = 0; i < QUEUE; i++) begin
      take_stage1[i] = queue_join & ~shifted_valid[i] & ((i == 0) | shifted_valid[(i + QUEUE - 1) % QUEUE]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
    end else begin
      for (int i = 0; i < QUEUE; i++) begin
        queue_valid[i] <= shifted_valid[i] | take_stage1[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE; i++) begin
      if (take_stage1[i]) begin
        queue_bucket[i] <= s1_bucket;
        queue_busy[i] <= point_busy_next[QUEUE];
      end else begin
        queue_bucket[i] <= shifted_bucket[i];
        queue_busy[i] <= shifted_busy[i];
      end
    end
  end

  for (genvar i = 0; i < QUEUE; i++) begin : g_entry
    logic         entry_clk;
    logic         entry_load;
    logic [111:0] entry_point;

    assign entry_load = take_stage1[i] | (take_next[i] & (i < QUEUE - 1));

    sfe_clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_load),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    if (i < QUEUE - 1) begin : g_shift
      always_ff @(posedge entry_clk) begin
        entry_point <= take_stage1[i] ? s1_point : queue_point[i+1];
      end
    end else begin : g_last
      always_ff @(posedge entry_clk) begin
        entry_point <= s1_point;
      end
    end

    assign queue_point[i] = entry_point;
  end

  assign queue_empty = ~|queue_valid;

  // STAGE 1 BUSY CODE
  always_ff @(posedge clk) begin
    if (s1_load) begin
      s1_busy <= next_busy;
    end else begin
      s1_busy <= point_busy_next[QUEUE];
    end
  end

  // EVICTION CREDIT
  // Free FIFO entries less the ops between issue and write-back. A freed entry
  // is returned one cycle late, which keeps ev_ready off this register and
  // only holds a credit longer: an evicting op then holds one for 13 cycles,
  // so a stream of one op a cycle never runs out of the 16.
  logic [4:0] credit_next;

  assign credit_next = credit - {4'b0, issue} + {4'b0, fifo_freed} + {4'b0, s12_release};

  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= 5'd16;
      credit_ok <= 1'b0;
    end else begin
      credit <= credit_next;
      credit_ok <= credit_next != 5'd0;
    end
  end

  // STAGE 2
  logic [111:0] grant_point;
  logic         point_clk;

  always_comb begin
    grant_point = '0;
    for (int i = 0; i < QUEUE; i++) begin
      grant_point = grant_point | ({112{grant[i]}} & queue_point[i]);
    end
    grant_point = grant_point | ({112{grant[QUEUE]}} & s1_point);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      s2_flush <= walk_taken;
      s2_way <= walk_way;
      s2_bucket <= issue_bucket;
    end
  end

  sfe_clock_gate u_point_gate (
    .clk     (clk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (point_clk)
  );

  always_ff @(posedge point_clk) begin
    s2_point <= grant_point;
  end

endmodule
