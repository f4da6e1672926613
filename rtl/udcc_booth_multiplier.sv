// ============================================================================
// udcc_booth_multiplier.sv : radix-4 Booth multiplier, carry-save result
// ============================================================================

// The result is sum + carry = multiplicand x multiplier + addends + CONSTANT,
// modulo 2^WIDTH. The multiplier is unsigned, so its top digit is never
// negative. With ADDENDS = 0 the single addend port is left unused.

module udcc_booth_multiplier #(
    parameter int               MULTIPLICAND_WIDTH  = 16,
    parameter bit               MULTIPLICAND_SIGNED = 1'b0,
    parameter int               MULTIPLIER_WIDTH    = 14,
    parameter int               ADDENDS             = 1,
    parameter int               WIDTH               = 32,
    parameter logic [WIDTH-1:0] CONSTANT            = '0,
    localparam int              ADDEND_PORTS        = (ADDENDS > 0) ? ADDENDS : 1
) (
    input  logic [MULTIPLICAND_WIDTH-1:0]  multiplicand,
    input  logic [MULTIPLIER_WIDTH-1:0]    multiplier,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [ADDEND_PORTS-1:0][WIDTH-1:0] addends,
    // verilator lint_on UNUSEDSIGNAL
    output logic [WIDTH-1:0]               sum,
    output logic [WIDTH-1:0]               carry
);

    localparam int DIGITS        = MULTIPLIER_WIDTH / 2 + 1;
    localparam int PRODUCT_WIDTH = MULTIPLICAND_WIDTH + (MULTIPLICAND_SIGNED ? 1 : 2);
    localparam int ROWS          = DIGITS + 1 + ADDENDS;

    // Each product row has its sign bit inverted, and the constant row takes
    // the matching -2^(PRODUCT_WIDTH-1) of every row, so no row is
    // sign-extended.
    function automatic logic [WIDTH-1:0] row_constant();
        logic [WIDTH-1:0] accumulated;
        accumulated = CONSTANT;
        for (int digit = 0; digit < DIGITS; digit++) begin
            if (PRODUCT_WIDTH - 1 + 2 * digit < WIDTH) begin
                accumulated = accumulated - (WIDTH'(1) << (PRODUCT_WIDTH - 1 + 2 * digit));
            end
        end
        return accumulated;
    endfunction

    // verilator lint_off UNUSEDSIGNAL
    logic [MULTIPLIER_WIDTH+2:0]    bits;
    logic [PRODUCT_WIDTH-1:0]       operand;
    logic [DIGITS-1:0]              negative;
    // verilator lint_on UNUSEDSIGNAL
    logic [ROWS-1:0][WIDTH-1:0]     rows;

    assign bits    = {2'b00, multiplier, 1'b0};
    assign operand = MULTIPLICAND_SIGNED ? PRODUCT_WIDTH'($signed(multiplicand))
                                         : PRODUCT_WIDTH'(multiplicand);

    // Digit rows
    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
        logic                     high;
        logic                     middle;
        logic                     low;
        logic                     select_one;
        logic                     select_two;
        logic [PRODUCT_WIDTH-1:0] magnitude;
        logic [PRODUCT_WIDTH-1:0] product;
        // verilator lint_off UNUSEDSIGNAL
        logic [WIDTH+PRODUCT_WIDTH+1:0] placed;
        // verilator lint_on UNUSEDSIGNAL

        assign high   = bits[2*digit+2];
        assign middle = bits[2*digit+1];
        assign low    = bits[2*digit];

        assign select_one      = middle ^ low;
        assign select_two      = (high & ~middle & ~low) | (~high & middle & low);
        assign negative[digit] = high;

        assign magnitude = ({PRODUCT_WIDTH{select_one}} & operand) |
                           ({PRODUCT_WIDTH{select_two}} & {operand[PRODUCT_WIDTH-2:0], 1'b0});
        assign product   = magnitude ^ {PRODUCT_WIDTH{high}};

        // The previous digit's +1 sits two bits below this row
        if (digit == 0) begin : g_first
            assign placed = {{(WIDTH+2){1'b0}}, ~product[PRODUCT_WIDTH-1], product[PRODUCT_WIDTH-2:0]};
        end else begin : g_next
            assign placed = ({{(WIDTH+2){1'b0}}, ~product[PRODUCT_WIDTH-1], product[PRODUCT_WIDTH-2:0]} << (2 * digit))
                          | ((WIDTH+PRODUCT_WIDTH+2)'(negative[digit-1]) << (2 * digit - 2));
        end

        assign rows[digit] = placed[WIDTH-1:0];
    end

    assign rows[DIGITS] = row_constant();

    for (genvar index = 0; index < ADDENDS; index++) begin : g_addend
        assign rows[DIGITS+1+index] = addends[index];
    end

    udcc_compressor_tree #(
        .ROWS  (ROWS),
        .WIDTH (WIDTH)
    ) u_tree (
        .rows  (rows),
        .sum   (sum),
        .carry (carry)
    );

endmodule
