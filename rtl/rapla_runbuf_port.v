// ----------------------------------------------------------------------------
// rapla_runbuf_port.v: bank arbitration and fill state of one run buffer
// ----------------------------------------------------------------------------
module rapla_runbuf_port #(
    parameter WAYS    = 16,
    parameter OWNER_W = 4
) (
    input                 clk,
    input                 rst,

    // leaf requests for this buffer, bank one-hot and class one-hot
    input  [WAYS*4-1:0]   request_bank,
    input  [WAYS*4-1:0]   request_class,
    input  [WAYS*8-1:0]   request_word,
    output [WAYS-1:0]     grant,

    // write register
    input                 write_valid,
    input  [9:0]          write_position,
    input  [56:0]         write_data,
    input                 write_first,
    input                 write_last,
    input  [OWNER_W-1:0]  write_owner,

    // fill state
    output [OWNER_W-1:0]  owner,
    output [10:0]         written,
    output                closed,

    // banks
    output [3:0]          ce,
    output [3:0]          we,
    output [31:0]         addr,
    output [255:0]        wdata,
    input  [255:0]        rdata,

    // registered read data, bank i in slice i
    output [4*57-1:0]     lane_data
);

    // ------------------------------------------------------------------------
    // Write slots
    // ------------------------------------------------------------------------
    // A write waits in its bank's slot while a read wants the bank, so a leaf
    // that is being drained is not held up by the writer at a pass boundary.
    // The next write to the same bank, four positions later, forces the slot
    // out ahead of the reads, so the writers never stall.
    reg  [3:0]  slot_valid;
    reg  [7:0]  slot_word [0:3];
    reg  [56:0] slot_data [0:3];

    wire [3:0]  new_bank;
    wire [3:0]  wanted;
    wire [3:0]  forced;
    wire [3:0]  slot_done;
    wire [3:0]  new_done;
    wire [3:0]  new_wait;

    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : slot
            assign new_bank[index]  = write_valid & (write_position[1:0] == index);
            assign forced[index]    = slot_valid[index] & new_bank[index];
            assign slot_done[index] = slot_valid[index] & (forced[index] | ~wanted[index]);
            assign new_done[index]  = new_bank[index] & ~slot_valid[index] & ~wanted[index];
            assign new_wait[index]  = new_bank[index] & ~new_done[index];

            always @(posedge clk) begin
                if (new_wait[index]) begin
                    slot_word[index] <= write_position[9:2];
                    slot_data[index] <= write_data;
                end
            end

            always @(posedge clk) begin
                if (rst) begin
                    slot_valid[index] <= 1'b0;
                end else begin
                    slot_valid[index] <= new_wait[index] | (slot_valid[index] & ~slot_done[index]);
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read arbitration
    // ------------------------------------------------------------------------
    // Among the reads the leaf with the fewest records queued or in flight
    // wins, ties go to the lower leaf index. The requests are ordered class
    // first, then leaf, and the first one is found with a log-depth prefix,
    // because the result drives the SRAM pins. A forced slot takes the bank
    // afterwards, which keeps the write state off the read select.
    localparam ORDER = 4 * WAYS;

    reg  [WAYS-1:0]  bank_grant [0:3];
    reg  [7:0]       read_word  [0:3];
    reg  [WAYS-1:0]  candidate;
    reg  [ORDER-1:0] order;
    reg  [ORDER-1:0] earlier;
    reg  [ORDER-1:0] first;
    reg  [3:0]       read_wanted;
    integer          bank;
    integer          level;
    integer          leaf;
    integer          step;

    reg  [WAYS-1:0]  word_bit   [0:7];

    always @* begin
        for (level = 0; level < 8; level = level + 1) begin
            for (leaf = 0; leaf < WAYS; leaf = leaf + 1) begin
                word_bit[level][leaf] = request_word[leaf*8 + level];
            end
        end

        for (bank = 0; bank < 4; bank = bank + 1) begin
            for (leaf = 0; leaf < WAYS; leaf = leaf + 1) begin
                candidate[leaf] = request_bank[leaf*4 + bank];
            end
            read_wanted[bank] = |candidate;

            for (level = 0; level < 4; level = level + 1) begin
                for (leaf = 0; leaf < WAYS; leaf = leaf + 1) begin
                    order[level*WAYS + leaf] = candidate[leaf] & request_class[leaf*4 + level];
                end
            end

            earlier = order << 1;
            for (step = 1; step < ORDER; step = step * 2) begin
                earlier = earlier | (earlier << step);
            end
            first = order & ~earlier;

            bank_grant[bank] = {WAYS{1'b0}};
            for (level = 0; level < 4; level = level + 1) begin
                bank_grant[bank] = bank_grant[bank] | first[level*WAYS +: WAYS];
            end
            bank_grant[bank] = bank_grant[bank] & {WAYS{~forced[bank]}};

            for (level = 0; level < 8; level = level + 1) begin
                read_word[bank][level] = |(bank_grant[bank] & word_bit[level]);
            end
        end
    end

    assign wanted = read_wanted;
    assign grant  = bank_grant[0] | bank_grant[1] | bank_grant[2] | bank_grant[3];

    // ------------------------------------------------------------------------
    // Bank pins
    // ------------------------------------------------------------------------
    generate
        for (index = 0; index < 4; index = index + 1) begin : bank_pins
            assign ce[index]             = slot_done[index] | new_done[index] | (|bank_grant[index]);
            assign we[index]             = slot_done[index] | new_done[index];
            assign addr[8*index +: 8]    = slot_done[index] ? slot_word[index]
                                         : new_done[index]  ? write_position[9:2]
                                         : read_word[index];
            assign wdata[64*index +: 64] = {7'd0, slot_valid[index] ? slot_data[index] : write_data};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Fill state
    // ------------------------------------------------------------------------
    // A fill starts with its first write, after every reader of the previous
    // contents has finished. Positions issued - k (k = 1 to 4) sit in slot
    // (issued - k) mod 4 when they wait, so the written prefix ends at the
    // oldest waiting one. A former fill is closed once its last write is in
    // and no write waits, and then written is the batch size.
    reg  [OWNER_W-1:0] owner_r;
    reg  [10:0]        issued;
    reg  [10:0]        written_r;
    reg                ending;
    reg                closed_r;

    wire [10:0] issued_next = write_valid ? (write_first ? 11'd1 : issued + 11'd1) : issued;
    wire [3:0]  waiting     = new_wait | (slot_valid & ~slot_done);
    wire [1:0]  base        = issued_next[1:0];
    wire [2:0]  behind      = waiting[base]         ? 3'd4
                            : waiting[base + 2'd1] ? 3'd3
                            : waiting[base + 2'd2] ? 3'd2
                            : waiting[base + 2'd3] ? 3'd1
                            : 3'd0;
    wire        ending_next = write_valid ? write_last : ending;

    always @(posedge clk) begin
        if (rst) begin
            owner_r   <= {OWNER_W{1'b0}};
            issued    <= 11'd0;
            written_r <= 11'd0;
            ending    <= 1'b0;
            closed_r  <= 1'b0;
        end else begin
            if (write_valid & write_first) begin
                owner_r <= write_owner;
            end
            issued    <= issued_next;
            written_r <= issued_next - {8'd0, behind};
            ending    <= ending_next;
            closed_r  <= ending_next & ~(|waiting);
        end
    end

    assign owner   = owner_r;
    assign written = written_r;
    assign closed  = closed_r;

    // ------------------------------------------------------------------------
    // Read data register
    // ------------------------------------------------------------------------
    // Loaded every cycle; a leaf takes a lane only two cycles after its grant.
    reg [4*57-1:0] lane_register;

    always @(posedge clk) begin
        lane_register <= {rdata[192 +: 57], rdata[128 +: 57], rdata[64 +: 57], rdata[0 +: 57]};
    end

    assign lane_data = lane_register;

endmodule
