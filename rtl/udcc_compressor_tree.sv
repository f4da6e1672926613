// ============================================================================
// udcc_compressor_tree.sv : carry-save adder tree of full adders
// ============================================================================

// ROWS is at least 2.

module udcc_compressor_tree #(
    parameter int ROWS  = 3,
    parameter int WIDTH = 8
) (
    input  logic [ROWS-1:0][WIDTH-1:0] rows,
    output logic [WIDTH-1:0]           sum,
    output logic [WIDTH-1:0]           carry
);

    // Rows left after a number of 3:2 levels
    function automatic int rows_after(int levels);
        int count;
        count = ROWS;
        for (int level = 0; level < levels; level++) begin
            count = (count / 3) * 2 + (count % 3);
        end
        return count;
    endfunction

    function automatic int level_count();
        int count;
        int levels;
        count  = ROWS;
        levels = 0;
        while (count > 2) begin
            count  = (count / 3) * 2 + (count % 3);
            levels = levels + 1;
        end
        return levels;
    endfunction

    localparam int LEVELS = level_count();

    logic [ROWS-1:0][WIDTH-1:0] stage [LEVELS+1];

    assign stage[0] = rows;

    // Wallace levels: every group of three rows becomes a sum and a carry row,
    // the remaining one or two rows pass to the next level
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        localparam int COUNT  = rows_after(level);
        localparam int GROUPS = COUNT / 3;
        localparam int NEXT   = rows_after(level + 1);

        for (genvar group = 0; group < GROUPS; group++) begin : g_group
            logic [WIDTH-1:0] first;
            logic [WIDTH-1:0] second;
            logic [WIDTH-1:0] third;
            // verilator lint_off UNUSEDSIGNAL
            logic [WIDTH-1:0] majority;
            // verilator lint_on UNUSEDSIGNAL

            assign first    = stage[level][3*group];
            assign second   = stage[level][3*group+1];
            assign third    = stage[level][3*group+2];
            assign majority = (first & second) | (first & third) | (second & third);

            assign stage[level+1][2*group]   = first ^ second ^ third;
            assign stage[level+1][2*group+1] = {majority[WIDTH-2:0], 1'b0};
        end

        for (genvar rest = 0; rest < COUNT % 3; rest++) begin : g_pass
            assign stage[level+1][2*GROUPS+rest] = stage[level][3*GROUPS+rest];
        end

        for (genvar unused = NEXT; unused < ROWS; unused++) begin : g_unused
            assign stage[level+1][unused] = '0;
        end
    end

    assign sum   = stage[LEVELS][0];
    assign carry = stage[LEVELS][1];

endmodule
