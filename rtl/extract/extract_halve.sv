// Halved and quartered images

module extract_halve #(
    parameter int FRAME_WIDTH = 640
) (
    input  logic        clk,
    input  logic        rst,
    input  logic [1:0]  phase,

    // Pixel of level 0, held through the beat
    input  logic        accept,
    input  logic [15:0] pixel,
    input  logic [9:0]  column,
    input  logic [8:0]  row,

    output logic        half_valid,
    output logic [15:0] half_pixel,
    output logic        half_first,
    output logic        quarter_valid,
    output logic [15:0] quarter_pixel,
    output logic        quarter_first
);

    localparam int QUARTER_BASE = FRAME_WIDTH / 2;
    localparam int DEPTH = FRAME_WIDTH / 2 + FRAME_WIDTH / 4;

    // Component pair sums: red 6 bits, green 7 bits, blue 6 bits
    typedef struct packed {
        logic [5:0] red;
        logic [6:0] green;
        logic [5:0] blue;
    } pair_t;

    function automatic pair_t add_pixels(input logic [15:0] first, input logic [15:0] second);
        add_pixels.red   = 6'(first[15:11]) + 6'(second[15:11]);
        add_pixels.green = 7'(first[10:5]) + 7'(second[10:5]);
        add_pixels.blue  = 6'(first[4:0]) + 6'(second[4:0]);
    endfunction

    function automatic logic [15:0] round_pairs(input pair_t top, input pair_t bottom);
        round_pairs[15:11] = 5'((7'(top.red) + 7'(bottom.red) + 7'd2) >> 2);
        round_pairs[10:5]  = 6'((8'(top.green) + 8'(bottom.green) + 8'd2) >> 2);
        round_pairs[4:0]   = 5'((7'(top.blue) + 7'(bottom.blue) + 7'd2) >> 2);
    endfunction

    // Pair store, half rows below QUARTER_BASE
    pair_t storage [DEPTH];
    logic [$clog2(DEPTH)-1:0] read_address, write_address;
    logic write_enable;
    pair_t write_data, read_data;

    always_ff @(posedge clk) begin
        if (write_enable) storage[write_address] <= write_data;
        read_data <= storage[read_address];
    end

    // Decode the phase locally to keep its fanout low
    (* keep *) logic [2:0] at;
    always_ff @(posedge clk) at <= 3'(4'b0001 << (phase + 2'd1));

    logic        active;
    logic [15:0] input_pixel;
    logic [9:0]  input_column;
    logic [8:0]  input_row;

    assign active       = accept;
    assign input_pixel  = pixel;
    assign input_column = column;
    assign input_row    = row;

    // Phase 0: half image, phase 1: quarter image
    logic [15:0] half_left, quarter_left;
    pair_t half_top, quarter_top;
    pair_t half_pair, quarter_pair;
    logic [8:0] half_column;
    logic [7:0] half_row;

    // Remember a quarter-image read issued in phase 1
    logic quarter_read;
    always_ff @(posedge clk) quarter_read <= at[1] && half_valid && !half_column[0] && half_row[0];

    assign half_pair    = add_pixels(half_left, input_pixel);
    assign quarter_pair = add_pixels(quarter_left, half_pixel);

    always_comb begin
        read_address  = '0;
        write_address = '0;
        write_enable  = 1'b0;
        write_data    = half_pair;
        if (at[0]) begin
            read_address  = $clog2(DEPTH)'(input_column[9:1]);
            write_address = $clog2(DEPTH)'(input_column[9:1]);
            write_enable  = active && input_column[0] && !input_row[0];
        end else if (at[1]) begin
            read_address  = $clog2(DEPTH)'(QUARTER_BASE + int'(half_column[8:1]));
            write_address = $clog2(DEPTH)'(QUARTER_BASE + int'(half_column[8:1]));
            write_enable  = half_valid && half_column[0] && !half_row[0];
            write_data    = quarter_pair;
        end
    end

    always_ff @(posedge clk) begin
        half_valid    <= 1'b0;
        quarter_valid <= 1'b0;

        if (at[0] && active) begin
            if (!input_column[0]) half_left <= input_pixel;
            if (input_column[0] && input_row[0]) begin
                half_valid  <= 1'b1;
                half_pixel  <= round_pairs(half_top, half_pair);
                half_first  <= input_column == 10'd1 && input_row == 9'd1;
                half_column <= input_column[9:1];
                half_row    <= input_row[8:1];
            end
        end

        // Read data of a phase-0 read arrives in phase 1
        if (at[1] && active && !input_column[0] && input_row[0]) half_top <= read_data;

        if (at[1] && half_valid) begin
            if (!half_column[0]) quarter_left <= half_pixel;
            if (half_column[0] && half_row[0]) begin
                quarter_valid <= 1'b1;
                quarter_pixel <= round_pairs(quarter_top, quarter_pair);
                quarter_first <= half_column == 9'd1 && half_row == 8'd1;
            end
        end

        if (at[2] && quarter_read) quarter_top <= read_data;

        // Keep the queues empty through a reset
        if (rst) begin
            half_valid    <= 1'b0;
            quarter_valid <= 1'b0;
        end
    end

endmodule
