// ----------------------------------------------------------------------------
// rapla_sort_compare.v: log-depth unsigned compare, first not above second
// ----------------------------------------------------------------------------
module rapla_sort_compare #(
    parameter WIDTH = 63
) (
    input  [WIDTH-1:0] first,
    input  [WIDTH-1:0] second,
    output             not_above
);

    function integer span_of;
        input integer width;
        begin
            span_of = 1;
            while (span_of < width) begin
                span_of = span_of * 2;
            end
        end
    endfunction

    localparam SPAN = span_of(WIDTH);

    // Bits merge pairwise from the top down: a pair is above when its upper
    // half is above, or the upper half is equal and the lower half above.
    reg     [SPAN-1:0] above;
    reg     [SPAN-1:0] same;
    integer            bit_index;
    integer            width;

    always @* begin
        above = {SPAN{1'b0}};
        same  = {SPAN{1'b1}};
        for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin
            above[bit_index] = first[bit_index] & ~second[bit_index];
            same[bit_index]  = ~(first[bit_index] ^ second[bit_index]);
        end
        for (width = SPAN / 2; width >= 1; width = width / 2) begin
            for (bit_index = 0; bit_index < width; bit_index = bit_index + 1) begin
                above[bit_index] = above[2*bit_index+1] | (same[2*bit_index+1] & above[2*bit_index]);
                same[bit_index]  = same[2*bit_index+1] & same[2*bit_index];
            end
        end
    end

    assign not_above = ~above[0];

endmodule
