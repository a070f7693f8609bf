// Two-entry skid buffer behind a registered pt_ready.
module sfe_input (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         port_en,
  input  logic         open,       // map control admits points
  input  logic         pt_valid,
  output logic         pt_ready,
  input  logic [111:0] pt_data,
  output logic         accepted,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [111:0] out_point,
  output logic         empty
);

  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         ready_q;
  logic         push;
  logic         pop;
  logic [111:0] head;
  logic [111:0] tail;

  assign pt_ready = ready_q & port_en;
  assign push = pt_valid & pt_ready;
  assign pop = out_valid & out_ready;
  assign accepted = push;

  // OCCUPANCY
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      count <= count_next;
      ready_q <= open & (count_next != 2'd2);
    end
  end

  // ENTRIES
  logic head_load;
  logic tail_load;
  logic head_clk;
  logic tail_clk;

  assign head_load = (count == 2'd2 && pop) || (push && (count == 2'd0 || (count == 2'd1 && pop)));
  assign tail_load = push && count != 2'd0 && !(count == 2'd1 && pop);

  sfe_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  sfe_clock_gate u_tail_gate (
    .clk     (clk),
    .enable  (tail_load),
    .scan_en (scan_en),
    .gclk    (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= (count == 2'd2) ? tail : pt_data;
  end

  always_ff @(posedge tail_clk) begin
    tail <= pt_data;
  end

  assign out_valid = count != 2'd0;
  assign out_point = head;
  assign empty = count == 2'd0;

endmodule
