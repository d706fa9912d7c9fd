// Round-robin merge of the four event queues and the ACK age requests.
module rrt_nack_merge (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         allow,
    input  wire [3:0]   queue_request,
    input  wire [7:0]   queue_type,     // event type of each queue head
    input  wire         age_request,
    output reg  [1:0]   pick,           // queue picked whether or not it is granted
    output wire         age_first,      // the age request is picked over the queues
    output wire [3:0]   queue_grant,
    output wire         age_grant
);

    localparam [1:0] TYPE_NAK = 2'd2;

    // ROUND-ROBIN PICK
    reg [1:0] last;
    reg       pick_valid;
    reg [1:0] candidate;
    integer   step;

    always @(*) begin
        pick = last;
        pick_valid = 1'b0;
        for (step = 1; step <= 4; step = step + 1) begin
            candidate = last + step[1:0];
            if (!pick_valid && queue_request[candidate]) begin
                pick = candidate;
                pick_valid = 1'b1;
            end
        end
    end

    // GRANT
    // An age request goes ahead of the queues unless the picked event is a
    // NAK, so that a NAK is never queued behind an aged ACK.
    wire pick_nak = pick_valid && (queue_type[2 * pick +: 2] == TYPE_NAK);
    wire queue_take = allow && pick_valid && (pick_nak || !age_request);

    assign age_first = age_request && !pick_nak;
    assign age_grant = allow && age_first;
    assign queue_grant = {4{queue_take}} & (4'b0001 << pick);

    always @(posedge clk) begin
        if (!rst_n) begin
            last <= 2'd3;
        end else if (queue_take) begin
            last <= pick;
        end
    end

endmodule
