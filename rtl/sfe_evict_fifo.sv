// Sixteen-entry eviction FIFO with registered ev_valid and ev_data.
module sfe_evict_fifo (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         port_en,
  input  logic         push,
  input  logic [127:0] push_data,
  output logic         freed,      // an entry was freed at the last edge
  output logic         ev_valid,
  input  logic         ev_ready,
  output logic [127:0] ev_data
);

  logic [15:0][127:0] entry;
  logic [4:0]         head;       // the top bit tells a full FIFO from an empty one
  logic [4:0]         tail;
  logic [4:0]         head_next;
  logic               stored;
  logic               out_valid;
  logic               out_free;
  logic               pop;

  // ev_ready reaches only the output register load and the head pointer.
  // Everything else sees the registered pop.
  assign ev_valid = out_valid & port_en;
  assign stored = head != tail;
  assign out_free = ~out_valid | ev_ready & port_en;
  assign pop = stored & out_free;
  assign head_next = head + 5'd1;

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 5'd0;
      tail <= 5'd0;
      freed <= 1'b0;
    end else begin
      if (pop) begin
        head <= head_next;
      end
      if (push) begin
        tail <= tail + 5'd1;
      end
      freed <= pop;
    end
  end

  // ENTRIES
  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic entry_clk;

    sfe_clock_gate u_gate (
      .clk     (clk),
      .enable  (push && tail[3:0] == 4'(i)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [127:0] data;

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entry[i] = data;
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= stored;
    end
  end

  logic out_clk;

  sfe_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (pop),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    ev_data <= entry[head[3:0]];
  end

endmodule
