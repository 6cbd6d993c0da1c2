// Block RAM and multiplier mix

module primitive_mix (
    input  logic        clk,
    input  logic        write_enable,
    input  logic [13:0] address,
    input  logic [35:0] data,
    output logic [63:0] result
);

    logic [0:0]  rom1 [0:16383];
    logic [1:0]  rom2 [0:8191];
    logic [3:0]  rom4 [0:4095];
    logic [8:0]  rom9 [0:2047];
    logic [17:0] rom18 [0:1023];
    logic [35:0] ram36 [0:511];
    logic [8:0]  ram9 [0:2047];
    logic [0:0]  q1;
    logic [1:0]  q2;
    logic [3:0]  q4;
    logic [8:0]  q9;
    logic [17:0] q18;
    logic [35:0] q36;
    logic [8:0]  r9;
    logic signed [35:0] product_signed;
    logic [35:0] product_unsigned;

    // Fill the tables
    initial begin
        for (int i = 0; i < 16384; i++) rom1[i] = 1'(i * 37 + (i >> 5) * 11 + 3);
        for (int i = 0; i < 8192; i++) rom2[i] = 2'(i * 37 + (i >> 5) * 11 + 3);
        for (int i = 0; i < 4096; i++) rom4[i] = 4'(i * 37 + (i >> 5) * 11 + 3);
        for (int i = 0; i < 2048; i++) rom9[i] = 9'(i * 37 + (i >> 5) * 11 + 3);
        for (int i = 0; i < 1024; i++) rom18[i] = 18'(i * 37 + (i >> 5) * 11 + 3);
        for (int i = 0; i < 512; i++) ram36[i] = {4'(i * 3), 16'(i * 37 + 5), 16'(i * 91 + 1)};
        for (int i = 0; i < 2048; i++) ram9[i] = 9'(i);
    end

    // Read the tables and write the RAMs
    always_ff @(posedge clk) begin
        q1 <= rom1[address];
        q2 <= rom2[address[12:0]];
        q4 <= rom4[address[11:0]];
        q9 <= rom9[address[10:0]];
        q18 <= rom18[address[9:0]];
        if (write_enable) ram36[data[8:0]] <= data;
        q36 <= ram36[address[8:0]];
        if (write_enable) ram9[address[10:0]] <= data[8:0];
        r9 <= ram9[data[10:0]];
        product_signed <= $signed(data[17:0]) * $signed(address[13:0] - 14'd8000);
        product_unsigned <= data[35:18] * {4'd0, address};
    end

    assign result = {q1, q2, q4, q9, q18} ^ {q36[27:0], q36} ^ {55'd0, r9} ^ {28'd0, product_signed}
                    ^ {product_unsigned, 28'd0};

endmodule
