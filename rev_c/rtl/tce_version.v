// Version field wrapper
module tce_version #(
    parameter [7:0] VALUE = 8'h00
) (
    output [7:0] version
);

    genvar index;

    generate
        for (index = 0; index < 8; index = index + 1) begin : g_bit
            tce_version_bit #(.VALUE(VALUE[index])) u_bit (.value(version[index]));
        end
    endgenerate

endmodule
