// Carry-save tree of 3:2 rows that reduces any number of vectors to two.
module sfe_csa_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  localparam int GROUPS = ROWS / 3;
  localparam int SPARE = ROWS % 3;
  localparam int NEXT_ROWS = 2 * GROUPS + SPARE;

  if (ROWS == 2) begin : g_done
    assign sum = rows[0];
    assign carry = rows[1];
  end else begin : g_level
    logic [NEXT_ROWS-1:0][WIDTH-1:0] next_rows;

    // ONE LEVEL OF 3:2 ROWS
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      sfe_csa_row #(
        .WIDTH (WIDTH)
      ) u_row (
        .a     (rows[3*g]),
        .b     (rows[3*g+1]),
        .c     (rows[3*g+2]),
        .sum   (next_rows[2*g]),
        .carry (next_rows[2*g+1])
      );
    end

    for (genvar r = 0; r < SPARE; r++) begin : g_spare
      assign next_rows[2*GROUPS+r] = rows[3*GROUPS+r];
    end

    // REMAINING LEVELS
    sfe_csa_tree #(
      .ROWS  (NEXT_ROWS),
      .WIDTH (WIDTH)
    ) u_next (
      .rows  (next_rows),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
