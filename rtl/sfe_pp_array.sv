// AND-NAND partial-product rows of a product, with the sign correction folded into the rows.
module sfe_pp_array #(
  parameter int A_WIDTH  = 8,   // multiplier, one row per bit
  parameter int B_WIDTH  = 8,   // multiplicand
  parameter bit A_SIGNED = 1'b0,
  parameter bit B_SIGNED = 1'b0,
  parameter int WIDTH    = 16,
  parameter int ROWS     = A_WIDTH + (A_SIGNED ? 1 : 0)
) (
  input  logic [A_WIDTH-1:0]           a,
  input  logic [B_WIDTH-1:0]           b,
  output logic [ROWS-1:0][WIDTH-1:0]   rows
);

  // A bit product with exactly one sign bit has negative weight
  function automatic bit negative_term(int i, int j);
    bit a_sign;
    bit b_sign;
    a_sign = A_SIGNED && (i == A_WIDTH - 1);
    b_sign = B_SIGNED && (j == B_WIDTH - 1);
    return a_sign != b_sign;
  endfunction

  // -a*b*2**k is taken as NAND(a, b)*2**k - 2**k, and the sum of the -2**k is a constant.
  // Row 0 absorbs the constant's 2**(B_WIDTH-1) (its NAND bit plus 1 becomes an AND bit
  // and a NAND bit one column up) and every constant bit above its own span. A signed
  // multiplier keeps the rest, 2**(A_WIDTH-1) when both are signed, in a row of its own.
  function automatic logic [WIDTH-1:0] correction();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < A_WIDTH; i++) begin
      for (int j = 0; j < B_WIDTH; j++) begin
        if (negative_term(i, j) && (i + j < WIDTH)) begin
          total = total - (WIDTH'(1) << (i + j));
        end
      end
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] CORRECTION = correction();
  localparam bit ROW_ZERO_FOLD = B_SIGNED && (A_WIDTH > 1) && (B_WIDTH < WIDTH);
  localparam int FOLD_COLUMN = ROW_ZERO_FOLD ? B_WIDTH : 1;
  localparam logic [WIDTH-1:0] FOLDED_BIT = ROW_ZERO_FOLD ? (WIDTH'(1) << (B_WIDTH - 1)) : '0;
  localparam logic [WIDTH-1:0] SPARE_ROW = !A_SIGNED ? '0 : B_SIGNED ? (WIDTH'(1) << (A_WIDTH - 1)) : CORRECTION;
  localparam logic [WIDTH-1:0] HIGH_BITS = CORRECTION - FOLDED_BIT - SPARE_ROW;

  // Built as one flat word, because some simulators take only constant row indices
  logic [ROWS*WIDTH-1:0] flat;

  always_comb begin
    flat = '0;
    for (int i = 0; i < A_WIDTH; i++) begin
      for (int j = 0; j < B_WIDTH; j++) begin
        if (i + j < WIDTH) begin
          if (negative_term(i, j)) begin
            flat[i*WIDTH + i+j] = ~(a[i] & b[j]);
          end else begin
            flat[i*WIDTH + i+j] = a[i] & b[j];
          end
        end
      end
    end
    if (ROW_ZERO_FOLD) begin
      flat[FOLD_COLUMN-1] = a[0] & b[B_WIDTH-1];
      flat[FOLD_COLUMN] = ~(a[0] & b[B_WIDTH-1]);
    end
    flat[WIDTH-1:0] = flat[WIDTH-1:0] | HIGH_BITS;
    if (A_SIGNED) begin
      flat[(ROWS-1)*WIDTH +: WIDTH] = SPARE_ROW;
    end
  end

  assign rows = flat;

endmodule
