// ----------------------------------------------------------------------------
// rapla_reset_sync.v: reset synchronizer with scan test bypass
// ----------------------------------------------------------------------------

module rapla_reset_sync (
    input  clk,
    input  rst_n,
    input  test_mode,
    output rst
);

    reg sync_stage1;
    reg sync_stage2;

    // The stages carry the pin level itself, so the first stage sees the pin
    // and nothing else.
    always @(posedge clk) begin
        sync_stage1 <= rst_n;
        sync_stage2 <= sync_stage1;
    end

    // Scan test takes the reset straight from the pin
    assign rst = test_mode ? ~rst_n : ~sync_stage2;

endmodule
