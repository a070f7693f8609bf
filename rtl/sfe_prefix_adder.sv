// Parallel-prefix (Ladner-Fischer) carry-propagate adder.
module sfe_prefix_adder #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int NODES = WIDTH + 1;           // node 0 holds the carry in
  localparam int LEVELS = $clog2(NODES);

  logic [NODES-1:0] generate_bits;
  logic [NODES-1:0] propagate_bits;
  logic [NODES-1:0] group_generate;

  assign generate_bits = {a & b, carry_in};
  assign propagate_bits = {a ^ b, 1'b0};

  // Node k takes in the group that ends just below its own block at each level
  always_comb begin
    logic [NODES-1:0] group_propagate;
    group_generate = generate_bits;
    group_propagate = propagate_bits;
    for (int level = 0; level < LEVELS; level++) begin
      for (int k = 0; k < NODES; k++) begin
        if (((k >> level) & 1) == 1) begin
          group_generate[k] = group_generate[k] | (group_propagate[k] & group_generate[((k >> level) << level) - 1]);
          group_propagate[k] = group_propagate[k] & group_propagate[((k >> level) << level) - 1];
        end
      end
    end
  end

  assign sum = propagate_bits[NODES-1:1] ^ group_generate[NODES-2:0];

endmodule
