// ============================================================================
// tie_cells.v
// The kit's tie cells, for the activity simulation only
// ============================================================================

// The revision bits instantiate these cells in the RTL. The kit's own
// models are built on primitives that Verilator does not take.
module sg13g2_tiehi (
    output wire L_HI
);

    assign L_HI = 1'b1;

endmodule

module sg13g2_tielo (
    output wire L_LO
);

    assign L_LO = 1'b0;

endmodule
