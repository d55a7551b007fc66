// ----------------------------------------------------------------------
// memc_sum_tree.v   Balanced adder tree with carry-in per node
// ----------------------------------------------------------------------

module memc_sum_tree #(
    parameter LEVELS = 3,
    parameter WIDTH  = 8
) (
    input  wire [(WIDTH << LEVELS)-1:0] terms,
    input  wire [(1 << LEVELS)-2:0]     carries,
    output wire [WIDTH+LEVELS-1:0]      sum
);

    // Carries are numbered level by level from the leaves, one per adder.

    genvar level;
    genvar node;
    generate
        for (level = 0; level <= LEVELS; level = level + 1) begin : g_level
            localparam COUNT = 1 << (LEVELS - level);
            localparam SIZE  = WIDTH + level;
            localparam FIRST = (1 << LEVELS) - (2 << (LEVELS - level));

            wire [COUNT*SIZE-1:0] value;

            if (level == 0) begin : g_leaf
                assign value = terms;
            end else begin : g_node
                for (node = 0; node < COUNT; node = node + 1) begin : g_add
                    wire [SIZE-2:0] left  = g_level[level-1].value[(2*node)*(SIZE-1) +: SIZE-1];
                    wire [SIZE-2:0] right = g_level[level-1].value[(2*node+1)*(SIZE-1) +: SIZE-1];

                    assign value[node*SIZE +: SIZE] = {1'b0, left} + {1'b0, right} + {{(SIZE-1){1'b0}}, carries[FIRST+node]};
                end
            end
        end
    endgenerate

    assign sum = g_level[LEVELS].value;

endmodule
