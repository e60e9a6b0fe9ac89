// Version bit cell
module tce_version_bit #(
    parameter VALUE = 0
) (
    output value
);

    wire high;
    wire low;

    // Keep both ties, so that a metal change can move the bit to the other
    TIEHIx1_ASAP7_75t_L u_high (.H(high));
    TIELOx1_ASAP7_75t_L u_low (.L(low));

    assign value = VALUE ? high : low;

endmodule
