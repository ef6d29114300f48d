// Round-robin pick among six requests, starting after the last grant
module sdram_round_robin (
    input  wire [5:0] request,
    input  wire [2:0] last,
    output reg  [2:0] pick
);

    reg [3:0] candidate;
    integer   step;

    always @(*) begin
        pick      = last;
        candidate = 4'd0;
        for (step = 6; step >= 1; step = step - 1) begin
            candidate = {1'b0, last} + step[3:0];
            if (candidate >= 4'd6)
                candidate = candidate - 4'd6;
            if (request[candidate[2:0]])
                pick = candidate[2:0];
        end
    end

endmodule
