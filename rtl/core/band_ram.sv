// Band memory of one channel

module band_ram (
    input  logic        clk,
    input  logic [9:0]  address_a,
    input  logic        write_enable,
    input  logic [17:0] write_data,
    output logic [17:0] read_data_a,
    input  logic [9:0]  address_b,
    output logic [17:0] read_data_b
);

    // Ignore read-write collisions because the engine never reads a location while the loader writes it
    (* no_rw_check *) logic [17:0] memory [1024];

    always_ff @(posedge clk) begin
        if (write_enable) memory[address_a] <= write_data;
        read_data_a <= memory[address_a];
        read_data_b <= memory[address_b];
    end

endmodule
