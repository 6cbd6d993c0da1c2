// Reset buffer

module reset_buffer (
    input  logic rst_in,
    output logic rst_out
);

    // Drive the reset from a global network, because a net of thousands of loads congests fabric routing
    DCCA global_buffer (.CLKI(rst_in), .CE(1'b1), .CLKO(rst_out));

endmodule
