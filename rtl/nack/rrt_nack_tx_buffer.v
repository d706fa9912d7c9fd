// Descriptor queue pointers, read prefetch and the tx port register.
module rrt_nack_tx_buffer (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         push,
    output wire [5:0]   write_address,
    output reg  [6:0]   written,        // descriptors written, modulo 128
    output wire [6:0]   used,           // queue entries not yet read
    output wire [6:0]   sent,           // descriptors taken on tx, modulo 128

    output wire         read_enable,
    output wire [5:0]   read_address,
    input  wire [63:0]  read_data,

    input  wire         tx_ready,
    output reg          tx_valid,
    output reg  [63:0]  tx_desc
);

    // WRITE SIDE
    always @(posedge clk) begin
        if (!rst_n) begin
            written <= 7'd0;
        end else if (push) begin
            written <= written + 7'd1;
        end
    end

    assign write_address = written[5:0];

    // READ PREFETCH
    // Up to two descriptors are read ahead of the port register. A slot is
    // freed when the port register loads it. The prefetch side learns this
    // from the loaded count, because tx_ready reaches only the port register.
    reg  [6:0] issued;
    reg  [6:0] loaded;
    wire [1:0] ahead = issued[1:0] - loaded[1:0];

    assign used = written - issued;
    assign read_enable = (written != issued) && (ahead != 2'd2);
    assign read_address = issued[5:0];

    reg read_pending;
    reg pending_slot;

    always @(posedge clk) begin
        if (!rst_n) begin
            issued <= 7'd0;
            read_pending <= 1'b0;
        end else begin
            issued <= issued + {6'd0, read_enable};
            read_pending <= read_enable;
        end
    end

    always @(posedge clk) begin
        pending_slot <= issued[0];
    end

    reg [63:0] slot0;
    reg [63:0] slot1;

    always @(posedge clk) begin
        if (read_pending && !pending_slot) begin
            slot0 <= read_data;
        end
        if (read_pending && pending_slot) begin
            slot1 <= read_data;
        end
    end

    // PORT REGISTER
    // tx_ready is the load enable of these flops and has no other load, to
    // meet the 720 ps external budget of the TX scheduler. The next-state nets
    // are kept so that synthesis leaves tx_ready on the last multiplexer.
    wire available = issued != loaded;
    wire fresh = read_pending && (pending_slot == loaded[0]);

    (* keep *) wire        valid_next = available;
    (* keep *) wire [6:0]  loaded_next = loaded + {6'd0, available};
    (* keep *) wire [63:0] next_desc = fresh ? read_data : (loaded[0] ? slot1 : slot0);

    always @(posedge clk) begin
        if (!rst_n) begin
            tx_valid <= 1'b0;
            loaded <= 7'd0;
        end else if (tx_ready) begin
            tx_valid <= valid_next;
            loaded <= loaded_next;
        end
    end

    always @(posedge clk) begin
        if (tx_ready) begin
            tx_desc <= next_desc;
        end
    end

    assign sent = loaded - {6'd0, tx_valid};

endmodule
