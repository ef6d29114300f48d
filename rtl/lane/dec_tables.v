// Coder state tables of the decode lane, read from the model's memory images
`ifndef DEC_TABLE_DIR
`define DEC_TABLE_DIR "rtl/gen/"
`endif

// rangeTabLPS of one state for the four quarters. The module is kept apart in
// synthesis, so the lookup is mapped for depth on its own rather than merged
// into the multiplexers behind it.
(* keep_hierarchy *)
module dec_lps_table (
    input  wire [5:0]  state,
    output wire [31:0] range_lps
);

    (* mem2reg *) reg [7:0] range_table [0:255];
    initial $readmemh({`DEC_TABLE_DIR, "range_lps.mem"}, range_table);

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : quarter
            assign range_lps[8*q +: 8] = range_table[{state, q[1:0]}];
        end
    endgenerate

endmodule

// The two possible updates of a context value with their rangeTabLPS rows.
// Each output is a function of the 7-bit value alone, and the module is kept
// apart, so synthesis maps it as one lookup rather than two in series.
(* keep_hierarchy *)
module dec_update_table (
    input  wire [6:0]  value,
    output wire [6:0]  after_mps,
    output wire [6:0]  after_lps,
    output wire [31:0] mps_rlps,
    output wire [31:0] lps_rlps
);

    (* mem2reg *) reg [7:0] range_table [0:255];
    (* mem2reg *) reg [7:0] mps_table [0:63];
    (* mem2reg *) reg [7:0] lps_table [0:63];
    initial begin
        $readmemh({`DEC_TABLE_DIR, "range_lps.mem"}, range_table);
        $readmemh({`DEC_TABLE_DIR, "trans_mps.mem"}, mps_table);
        $readmemh({`DEC_TABLE_DIR, "trans_lps.mem"}, lps_table);
    end

    wire [5:0] state = value[6:1];
    wire [5:0] state_mps = mps_table[state][5:0];
    wire [5:0] state_lps = lps_table[state][5:0];
    assign after_mps = {state_mps, value[0]};
    assign after_lps = {state_lps, value[0] ^ (state == 6'd0)};

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : quarter
            assign mps_rlps[8*q +: 8] = range_table[{state_mps, q[1:0]}];
            assign lps_rlps[8*q +: 8] = range_table[{state_lps, q[1:0]}];
        end
    endgenerate

endmodule
