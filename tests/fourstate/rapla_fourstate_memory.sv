// ----------------------------------------------------------------------------
// rapla_fourstate_memory.sv: small in-order AXI4 memory for the bench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module rapla_fourstate_memory #(
    parameter BLOCKS = 64,
    parameter QUEUE  = 64
) (
    input              clk,
    input              rst_n,

    input      [5:0]   axi_arid,
    input      [39:0]  axi_araddr,
    input              axi_arvalid,
    output reg         axi_arready,

    output reg [5:0]   axi_rid,
    output reg [255:0] axi_rdata,
    output reg [1:0]   axi_rresp,
    output reg         axi_rlast,
    output reg         axi_rvalid,
    input              axi_rready,

    input      [39:0]  axi_awaddr,
    input              axi_awvalid,
    output reg         axi_awready,

    input      [255:0] axi_wdata,
    input              axi_wlast,
    input              axi_wvalid,
    output reg         axi_wready,

    output reg [5:0]   axi_bid,
    output reg [1:0]   axi_bresp,
    output reg         axi_bvalid,
    input              axi_bready,

    output reg [31:0]  reads,
    output reg [31:0]  writes,
    output reg [31:0]  error_count
);

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------
    // Blocks never written read as zero, which is an empty block that ends
    // its chain.

    reg [39:0]  block_address [0:BLOCKS-1];
    reg [511:0] block_data    [0:BLOCKS-1];
    reg         block_used    [0:BLOCKS-1];

    reg [5:0]   read_id       [0:QUEUE-1];
    reg [39:0]  read_address  [0:QUEUE-1];
    reg [39:0]  write_address [0:QUEUE-1];
    reg [511:0] write_data    [0:QUEUE-1];

    integer     read_head;
    integer     read_tail;
    integer     address_head;
    integer     address_tail;
    integer     data_head;
    integer     data_tail;
    integer     responses_owed;
    integer     index;
    integer     found;
    reg         sending;
    reg         beat_high;
    reg         response_valid;
    reg [511:0] read_block;
    reg [255:0] write_low;

    task lookup;
        input  [39:0]  address;
        output [511:0] data;
        begin
            data = 512'd0;
            for (index = 0; index < BLOCKS; index = index + 1) begin
                if (block_used[index] && block_address[index] == address) begin
                    data = block_data[index];
                end
            end
        end
    endtask

    task store;
        input [39:0]  address;
        input [511:0] data;
        begin
            found = -1;
            for (index = BLOCKS - 1; index >= 0; index = index - 1) begin
                if (!block_used[index] || block_address[index] == address) begin
                    found = index;
                end
            end
            for (index = 0; index < BLOCKS; index = index + 1) begin
                if (block_used[index] && block_address[index] == address) begin
                    found = index;
                end
            end
            if (found < 0) begin
                error_count = error_count + 1;
                $display("FAIL fourstate: memory model full at %0.3f ns", $realtime);
            end else begin
                block_used[found]    = 1'b1;
                block_address[found] = address;
                block_data[found]    = data;
            end
        end
    endtask

    task clear_queues;
        begin
            read_head      = 0;
            read_tail      = 0;
            address_head   = 0;
            address_tail   = 0;
            data_head      = 0;
            data_tail      = 0;
            responses_owed = 0;
            sending        = 1'b0;
            beat_high      = 1'b0;
        end
    endtask

    initial begin
        for (index = 0; index < BLOCKS; index = index + 1) begin
            block_used[index] = 1'b0;
        end
        clear_queues;
        reads       = 0;
        writes      = 0;
        error_count = 0;
        write_low   = 256'd0;
        read_block  = 512'd0;
        axi_arready = 1'b1;
        axi_awready = 1'b1;
        axi_wready  = 1'b1;
        axi_rid     = 6'd0;
        axi_rdata   = 256'd0;
        axi_rresp   = 2'd0;
        axi_rlast   = 1'b0;
        axi_rvalid  = 1'b0;
        axi_bid     = 6'd0;
        axi_bresp   = 2'd0;
        axi_bvalid  = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Channels
    // ------------------------------------------------------------------------
    // The port is reset with the core, as the integration rules require. The
    // ready outputs stay high throughout.

    always @(posedge clk) begin
        if (rst_n !== 1'b1) begin
            clear_queues;
            axi_rvalid  <= 1'b0;
            axi_rlast   <= 1'b0;
            axi_rdata   <= 256'd0;
            axi_rid     <= 6'd0;
            axi_bvalid  <= 1'b0;
        end else begin
            // read address
            if (axi_arvalid === 1'b1 && axi_arready) begin
                read_id[read_tail % QUEUE]      = axi_arid;
                read_address[read_tail % QUEUE] = axi_araddr;
                read_tail = read_tail + 1;
            end

            // read data, one block at a time in request order
            if (axi_rvalid && axi_rready === 1'b1) begin
                if (beat_high) begin
                    sending = 1'b0;
                end else begin
                    beat_high = 1'b1;
                    axi_rdata <= read_block[511:256];
                    axi_rlast <= 1'b1;
                end
            end
            if (!sending) begin
                if (read_head != read_tail) begin
                    lookup(read_address[read_head % QUEUE], read_block);
                    sending   = 1'b1;
                    beat_high = 1'b0;
                    reads     = reads + 1;
                    axi_rvalid <= 1'b1;
                    axi_rid    <= read_id[read_head % QUEUE];
                    axi_rdata  <= read_block[255:0];
                    axi_rlast  <= 1'b0;
                    read_head = read_head + 1;
                end else begin
                    axi_rvalid <= 1'b0;
                    axi_rlast  <= 1'b0;
                    axi_rdata  <= 256'd0;
                end
            end

            // write address and data
            if (axi_awvalid === 1'b1 && axi_awready) begin
                write_address[address_tail % QUEUE] = axi_awaddr;
                address_tail = address_tail + 1;
            end
            if (axi_wvalid === 1'b1 && axi_wready) begin
                if (axi_wlast === 1'b1) begin
                    write_data[data_tail % QUEUE] = {axi_wdata, write_low};
                    data_tail = data_tail + 1;
                end else begin
                    write_low = axi_wdata;
                end
            end
            if (address_head != address_tail && data_head != data_tail) begin
                store(write_address[address_head % QUEUE], write_data[data_head % QUEUE]);
                address_head   = address_head + 1;
                data_head      = data_head + 1;
                responses_owed = responses_owed + 1;
                writes         = writes + 1;
            end

            // write response
            response_valid = axi_bvalid;
            if (axi_bvalid && axi_bready === 1'b1) begin
                response_valid = 1'b0;
            end
            if (!response_valid && responses_owed > 0) begin
                response_valid = 1'b1;
                responses_owed = responses_owed - 1;
            end
            axi_bvalid <= response_valid;
        end
    end

endmodule
