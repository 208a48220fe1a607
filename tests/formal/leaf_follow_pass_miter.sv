// ----------------------------------------------------------------------------
// leaf_follow_pass_miter.sv: leaf and mutant in step from reset
// ----------------------------------------------------------------------------

module leaf_follow_pass_miter #(
    parameter RESET_FIRST = 1
) (
    input          clk,
    input          rst,
    input  [4:0]   owner_a,
    input  [4:0]   owner_b,
    input  [10:0]  written_a,
    input  [10:0]  written_b,
    input          closed_a,
    input          closed_b,
    input          grant,
    input  [455:0] lane_data,
    input          head_pop
);

    wire       trigger;
    wire [1:0] gold_pass;

    // The miter compares every output and every register of the two copies.
    miter u_miter (
        .in_clk       (clk),
        .in_rst       (rst),
        .in_owner_a   (owner_a),
        .in_owner_b   (owner_b),
        .in_written_a (written_a),
        .in_written_b (written_b),
        .in_closed_a  (closed_a),
        .in_closed_b  (closed_b),
        .in_grant     (grant),
        .in_lane_data (lane_data),
        .in_head_pop  (head_pop),
        .gold_pass    (gold_pass),
        .trigger      (trigger)
    );

    // Any common start, reset in the first cycle
    always @* begin
        if ($initstate) begin
            assume (!trigger);
            if (RESET_FIRST) begin
                assume (rst);
            end
        end else begin
            assert (!trigger);
            assert (gold_pass != 2'd3);
        end
    end

endmodule
