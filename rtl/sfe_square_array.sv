// Partial-product rows of the square of an unsigned value, folded and packed by column.
module sfe_square_array #(
  parameter int A_WIDTH = 8,
  parameter int ROWS    = (A_WIDTH + 1) / 2   // tallest column
) (
  input  logic [A_WIDTH-1:0]                a,
  output logic [ROWS-1:0][2*A_WIDTH-1:0]    rows
);

  // a*a = sum of a[i]*4**i + sum over i < j of a[i]*a[j]*2**(i+j+1). The diagonal bit
  // a[i+1] and the neighbour term a[i]*a[i+1] share column 2i+2, so they are taken as
  // a[i+1]&~a[i] there and a[i+1]&a[i] in column 2i+3, which keeps every column at or
  // below half the width. Each column holds that bit first, then its terms by rising i.
  function automatic int slot(int i, int j);
    int column;
    int first;
    column = i + j + 1;
    first = (column > A_WIDTH) ? column - A_WIDTH : 0;
    return 1 + i - first;
  endfunction

  // Built as one flat word, because some simulators take only constant row indices
  localparam int ROW_WIDTH = 2 * A_WIDTH;

  logic [ROWS*ROW_WIDTH-1:0] flat;

  always_comb begin
    flat = '0;
    flat[0] = a[0];
    for (int i = 0; i < A_WIDTH - 1; i++) begin
      flat[2*i+2] = a[i+1] & ~a[i];
      flat[2*i+3] = a[i+1] & a[i];
      for (int j = 0; j < A_WIDTH; j++) begin
        if (j >= i + 2) begin
          flat[slot(i, j)*ROW_WIDTH + i+j+1] = a[i] & a[j];
        end
      end
    end
  end

  assign rows = flat;

endmodule
