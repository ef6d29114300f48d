// Coder state tables of the decode lane, read from the model's memory images
`ifndef DEC_TABLE_DIR
`define DEC_TABLE_DIR "rtl/gen/"
`endif

// rangeTabLPS of one state for the four quarters, with the renormalization
// shift that follows an LPS. The module is kept apart in synthesis, so the
// lookup is mapped for depth on its own rather than merged into the
// multiplexers behind it.
(* keep_hierarchy *)
module dec_lps_table (
    input  wire [5:0]  state,
    output wire [31:0] range_lps,
    output wire [11:0] lps_shift
);

    (* mem2reg *) reg [7:0] range_table [0:255];
    initial $readmemh({`DEC_TABLE_DIR, "range_lps.mem"}, range_table);

    function [2:0] shift_of;
        input [7:0] value;
        casez (value)
            8'b1???????: shift_of = 3'd1;
            8'b01??????: shift_of = 3'd2;
            8'b001?????: shift_of = 3'd3;
            8'b0001????: shift_of = 3'd4;
            8'b00001???: shift_of = 3'd5;
            8'b000001??: shift_of = 3'd6;
            default:     shift_of = 3'd7;
        endcase
    endfunction

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : quarter
            wire [7:0] value = range_table[{state, q[1:0]}];
            assign range_lps[8*q +: 8] = value;
            assign lps_shift[3*q +: 3] = shift_of(value);
        end
    endgenerate

endmodule

// The two possible updates of a context value with their rangeTabLPS rows and
// shifts. Each output is a function of the 7-bit value alone, and the module
// is kept apart, so synthesis maps it as one lookup rather than two in series.
(* keep_hierarchy *)
module dec_update_table (
    input  wire [6:0]  value,
    output wire [6:0]  after_mps,
    output wire [6:0]  after_lps,
    output wire [31:0] mps_rlps,
    output wire [11:0] mps_shift,
    output wire [31:0] lps_rlps,
    output wire [11:0] lps_shift
);

    (* mem2reg *) reg [7:0] range_table [0:255];
    (* mem2reg *) reg [7:0] mps_table [0:63];
    (* mem2reg *) reg [7:0] lps_table [0:63];
    initial begin
        $readmemh({`DEC_TABLE_DIR, "range_lps.mem"}, range_table);
        $readmemh({`DEC_TABLE_DIR, "trans_mps.mem"}, mps_table);
        $readmemh({`DEC_TABLE_DIR, "trans_lps.mem"}, lps_table);
    end

    function [2:0] shift_of;
        input [7:0] range_value;
        casez (range_value)
            8'b1???????: shift_of = 3'd1;
            8'b01??????: shift_of = 3'd2;
            8'b001?????: shift_of = 3'd3;
            8'b0001????: shift_of = 3'd4;
            8'b00001???: shift_of = 3'd5;
            8'b000001??: shift_of = 3'd6;
            default:     shift_of = 3'd7;
        endcase
    endfunction

    wire [5:0] state = value[6:1];
    wire [5:0] state_mps = mps_table[state][5:0];
    wire [5:0] state_lps = lps_table[state][5:0];
    assign after_mps = {state_mps, value[0]};
    assign after_lps = {state_lps, value[0] ^ (state == 6'd0)};

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : quarter
            wire [7:0] range_mps = range_table[{state_mps, q[1:0]}];
            wire [7:0] range_lps = range_table[{state_lps, q[1:0]}];
            assign mps_rlps[8*q +: 8] = range_mps;
            assign mps_shift[3*q +: 3] = shift_of(range_mps);
            assign lps_rlps[8*q +: 8] = range_lps;
            assign lps_shift[3*q +: 3] = shift_of(range_lps);
        end
    endgenerate

endmodule
