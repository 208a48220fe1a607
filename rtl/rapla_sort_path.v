// ----------------------------------------------------------------------------
// rapla_sort_path.v: run former, merge tree, pass control and cancel
// ----------------------------------------------------------------------------
module rapla_sort_path #(
    parameter MERGE_WAYS = 16
) (
    input          clk,
    input          rst,

    // ingress
    input          ing_valid,
    output         ing_ready,
    input  [55:0]  ing_key,
    input          ing_op,
    input          ing_last,

    // run buffer A banks 0..3 and B banks 0..3, bank i in slice i
    output [3:0]   ra_ce,
    output [3:0]   ra_we,
    output [31:0]  ra_addr,
    output [255:0] ra_wdata,
    input  [255:0] ra_rdata,
    output [3:0]   rb_ce,
    output [3:0]   rb_we,
    output [31:0]  rb_addr,
    output [255:0] rb_wdata,
    input  [255:0] rb_rdata,

    // to the block merger
    output         cnl_valid,
    input          cnl_ready,
    output         cnl_token,
    output [23:0]  cnl_src,
    output [31:0]  cnl_dst,
    output         cnl_op,

    output         idle
);

    // ------------------------------------------------------------------------
    // Geometry
    // ------------------------------------------------------------------------
    // A batch of 128 runs needs two passes from 12 ways up, three below.
    localparam PASSES     = (MERGE_WAYS >= 12) ? 2 : 3;
    localparam PASS_BITS  = (PASSES == 3) ? 2 : 1;
    localparam GROUPS     = (128 + MERGE_WAYS - 1) / MERGE_WAYS;
    localparam GROUP_BITS = (GROUPS > 8) ? 4 : (GROUPS > 4) ? 3 : (GROUPS > 2) ? 2 : 1;
    localparam TAG_W      = 3 + PASS_BITS + GROUP_BITS;
    localparam REC_W      = TAG_W + 57;
    localparam OWNER_W    = 3 + PASS_BITS;

    // ------------------------------------------------------------------------
    // Run former
    // ------------------------------------------------------------------------
    wire        former_go;
    wire        former_valid;
    wire [9:0]  former_position;
    wire [56:0] former_data;
    wire        former_last;

    rapla_run_former u_former (
        .clk            (clk),
        .rst            (rst),
        .ing_valid      (ing_valid),
        .ing_ready      (ing_ready),
        .ing_key        (ing_key),
        .ing_op         (ing_op),
        .ing_last       (ing_last),
        .write_go       (former_go),
        .write_valid    (former_valid),
        .write_position (former_position),
        .write_data     (former_data),
        .write_last     (former_last)
    );

    // ------------------------------------------------------------------------
    // Pass control
    // ------------------------------------------------------------------------
    wire [OWNER_W-1:0]             owner_a;
    wire [OWNER_W-1:0]             owner_b;
    wire [10:0]                    written_a;
    wire [10:0]                    written_b;
    wire                           closed_a;
    wire                           closed_b;
    wire                           write_a_valid;
    wire [9:0]                     write_a_position;
    wire [56:0]                    write_a_data;
    wire                           write_a_first;
    wire                           write_a_last;
    wire [OWNER_W-1:0]             write_a_owner;
    wire                           write_b_valid;
    wire [9:0]                     write_b_position;
    wire [56:0]                    write_b_data;
    wire                           write_b_first;
    wire                           write_b_last;
    wire [OWNER_W-1:0]             write_b_owner;
    wire [MERGE_WAYS*3-1:0]        read_batch;
    wire [MERGE_WAYS*PASS_BITS-1:0] read_pass;
    wire                           root_valid;
    wire [REC_W-1:0]               root_data;
    wire                           root_pop;
    wire                           cancel_push;
    wire [55:0]                    cancel_key;
    wire                           cancel_op;
    wire                           cancel_last;
    wire                           cancel_space;

    rapla_pass_ctrl #(
        .WAYS             (MERGE_WAYS),
        .PASSES           (PASSES),
        .PASS_BITS        (PASS_BITS),
        .REC_W            (REC_W)
    ) u_pass_ctrl (
        .clk              (clk),
        .rst              (rst),
        .former_valid     (former_valid),
        .former_position  (former_position),
        .former_data      (former_data),
        .former_last      (former_last),
        .former_go        (former_go),
        .read_batch       (read_batch),
        .read_pass        (read_pass),
        .write_a_valid    (write_a_valid),
        .write_a_position (write_a_position),
        .write_a_data     (write_a_data),
        .write_a_first    (write_a_first),
        .write_a_last     (write_a_last),
        .write_a_owner    (write_a_owner),
        .write_b_valid    (write_b_valid),
        .write_b_position (write_b_position),
        .write_b_data     (write_b_data),
        .write_b_first    (write_b_first),
        .write_b_last     (write_b_last),
        .write_b_owner    (write_b_owner),
        .root_valid       (root_valid),
        .root_data        (root_data),
        .root_pop         (root_pop),
        .cancel_push      (cancel_push),
        .cancel_key       (cancel_key),
        .cancel_op        (cancel_op),
        .cancel_last      (cancel_last),
        .cancel_space     (cancel_space),
        .ing_accept       (ing_valid & ing_ready),
        .ing_accept_last  (ing_valid & ing_ready & ing_last),
        .token_out        (cnl_valid & cnl_ready & cnl_token),
        .idle             (idle)
    );

    // ------------------------------------------------------------------------
    // Merge tree
    // ------------------------------------------------------------------------
    wire [MERGE_WAYS*8-1:0]  request_hot;
    wire [MERGE_WAYS*4-1:0]  request_class;
    wire [MERGE_WAYS*8-1:0]  request_word;
    wire [MERGE_WAYS*4-1:0]  request_bank_a;
    wire [MERGE_WAYS*4-1:0]  request_bank_b;
    wire [MERGE_WAYS-1:0]    grant_a;
    wire [MERGE_WAYS-1:0]    grant_b;
    wire [4*57-1:0]          lane_a;
    wire [4*57-1:0]          lane_b;

    rapla_merge_tree #(
        .WAYS             (MERGE_WAYS),
        .PASSES           (PASSES),
        .PASS_BITS        (PASS_BITS),
        .GROUP_BITS       (GROUP_BITS),
        .TAG_W            (TAG_W),
        .REC_W            (REC_W)
    ) u_tree (
        .clk              (clk),
        .rst              (rst),
        .owner_a          (owner_a),
        .owner_b          (owner_b),
        .written_a        (written_a),
        .written_b        (written_b),
        .closed_a         (closed_a),
        .closed_b         (closed_b),
        .request_hot      (request_hot),
        .request_class    (request_class),
        .request_word     (request_word),
        .grant            (grant_a | grant_b),
        .lane_data        ({lane_b, lane_a}),
        .read_batch       (read_batch),
        .read_pass        (read_pass),
        .root_valid       (root_valid),
        .root_data        (root_data),
        .root_pop         (root_pop)
    );

    // ------------------------------------------------------------------------
    // Run buffer ports
    // ------------------------------------------------------------------------
    genvar leaf;
    generate
        for (leaf = 0; leaf < MERGE_WAYS; leaf = leaf + 1) begin : request_split
            assign request_bank_a[leaf*4 +: 4] = request_hot[leaf*8 +: 4];
            assign request_bank_b[leaf*4 +: 4] = request_hot[leaf*8+4 +: 4];
        end
    endgenerate

    rapla_runbuf_port #(
        .WAYS             (MERGE_WAYS),
        .OWNER_W          (OWNER_W)
    ) u_port_a (
        .clk              (clk),
        .rst              (rst),
        .request_bank     (request_bank_a),
        .request_class    (request_class),
        .request_word     (request_word),
        .grant            (grant_a),
        .write_valid      (write_a_valid),
        .write_position   (write_a_position),
        .write_data       (write_a_data),
        .write_first      (write_a_first),
        .write_last       (write_a_last),
        .write_owner      (write_a_owner),
        .owner            (owner_a),
        .written          (written_a),
        .closed           (closed_a),
        .ce               (ra_ce),
        .we               (ra_we),
        .addr             (ra_addr),
        .wdata            (ra_wdata),
        .rdata            (ra_rdata),
        .lane_data        (lane_a)
    );

    rapla_runbuf_port #(
        .WAYS             (MERGE_WAYS),
        .OWNER_W          (OWNER_W)
    ) u_port_b (
        .clk              (clk),
        .rst              (rst),
        .request_bank     (request_bank_b),
        .request_class    (request_class),
        .request_word     (request_word),
        .grant            (grant_b),
        .write_valid      (write_b_valid),
        .write_position   (write_b_position),
        .write_data       (write_b_data),
        .write_first      (write_b_first),
        .write_last       (write_b_last),
        .write_owner      (write_b_owner),
        .owner            (owner_b),
        .written          (written_b),
        .closed           (closed_b),
        .ce               (rb_ce),
        .we               (rb_we),
        .addr             (rb_addr),
        .wdata            (rb_wdata),
        .rdata            (rb_rdata),
        .lane_data        (lane_b)
    );

    // ------------------------------------------------------------------------
    // Cancel unit
    // ------------------------------------------------------------------------
    rapla_cancel u_cancel (
        .clk       (clk),
        .rst       (rst),
        .in_push   (cancel_push),
        .in_key    (cancel_key),
        .in_op     (cancel_op),
        .in_last   (cancel_last),
        .in_space  (cancel_space),
        .cnl_valid (cnl_valid),
        .cnl_ready (cnl_ready),
        .cnl_token (cnl_token),
        .cnl_src   (cnl_src),
        .cnl_dst   (cnl_dst),
        .cnl_op    (cnl_op)
    );

endmodule
