// ============================================================================
// revision_bit.v
// One metal-programmable bit of the ID revision
// ============================================================================

module revision_bit #(
    parameter VALUE = 1'b0
) (
    output wire value
);

    wire high;
    wire low;

    // Both ties stay in every layout, whatever the bit's value. A metal-only
    // change moves the read gate's input from one to the other, so neither
    // may be swept as unloaded or merged by tie repair.
    (* keep *)
    sg13g2_tiehi u_high (
        .L_HI (high)
    );

    (* keep *)
    sg13g2_tielo u_low (
        .L_LO (low)
    );

    assign value = VALUE ? high : low;

endmodule
