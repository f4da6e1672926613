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

    // Sign handling: the first row carries {~s, s, s} above its magnitude,
    // every later row the inverse of its sign. The constant that corrects them
    // is spread over bit positions that the digit rows leave free, so that
    // it needs a row of its own only where no such position exists.
    function automatic int row_top(int digit);
        return 2 * digit + PRODUCT_WIDTH - 1 + ((digit == 0) ? 2 : 0);
    endfunction

    function automatic bit occupied(int digit, int position);
        return (position >= 2 * digit && position <= row_top(digit))
            || (digit > 0 && position == 2 * digit - 2);
    endfunction

    function automatic logic [WIDTH-1:0] sign_constant();
        logic [WIDTH-1:0] accumulated;
        accumulated = CONSTANT;
        for (int digit = 0; digit < DIGITS; digit++) begin
            if (row_top(digit) < WIDTH) begin
                accumulated = accumulated - (WIDTH'(1) << row_top(digit));
            end
        end
        return accumulated;
    endfunction

    // Entry DIGITS holds the bits that found no free position
    typedef logic [DIGITS:0][WIDTH-1:0] spread_t;

    function automatic spread_t spread_constant();
        spread_t          spread;
        logic [WIDTH-1:0] total;
        bit               placed;
        total  = sign_constant();
        spread = '0;
        for (int position = 0; position < WIDTH; position++) begin
            if (total[position]) begin
                placed = 1'b0;
                for (int digit = 0; digit < DIGITS; digit++) begin
                    if (!placed && !occupied(digit, position)) begin
                        spread[digit][position] = 1'b1;
                        placed                  = 1'b1;
                    end
                end
                if (!placed) begin
                    spread[DIGITS][position] = 1'b1;
                end
            end
        end
        return spread;
    endfunction

    localparam spread_t SPREAD        = spread_constant();
    localparam int      CONSTANT_ROWS = (SPREAD[DIGITS] != '0) ? 1 : 0;
    localparam int      ROWS          = DIGITS + CONSTANT_ROWS + ADDENDS;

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
            assign placed = {{WIDTH{1'b0}}, ~product[PRODUCT_WIDTH-1], product[PRODUCT_WIDTH-1],
                             product[PRODUCT_WIDTH-1], product[PRODUCT_WIDTH-2:0]};
        end else begin : g_next
            assign placed = ({{(WIDTH+2){1'b0}}, ~product[PRODUCT_WIDTH-1], product[PRODUCT_WIDTH-2:0]} << (2 * digit))
                          | ((WIDTH+PRODUCT_WIDTH+2)'(negative[digit-1]) << (2 * digit - 2));
        end

        assign rows[digit] = placed[WIDTH-1:0] | SPREAD[digit];
    end

    if (CONSTANT_ROWS > 0) begin : g_constant
        assign rows[DIGITS] = SPREAD[DIGITS];
    end

    for (genvar index = 0; index < ADDENDS; index++) begin : g_addend
        assign rows[DIGITS+CONSTANT_ROWS+index] = addends[index];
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
