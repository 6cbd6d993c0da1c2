// RGB frame writer

module rgb_writer #(
    parameter int FRAME_WIDTH  = 640,
    parameter int FRAME_HEIGHT = 480
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        frame_start,
    input  logic [1:0]  frame_buffer,
    // Keep the specification's signal name, which is also a C library function
    /* verilator lint_off SYMRSVDWORD */
    input  logic        abort,
    /* verilator lint_on SYMRSVDWORD */

    input  logic        pixel_valid,
    output logic        pixel_ready,
    input  logic [15:0] pixel,
    input  logic        pixel_first,
    input  logic [1:0]  pixel_frame,
    // Lines need no marker because the buffer holds the frame row after row
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        pixel_line_end,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic        cmd_valid,
    input  logic        cmd_ready,
    output logic        cmd_write,
    output logic [22:0] cmd_address,
    output logic [5:0]  cmd_length,
    output logic [7:0]  cmd_tag,
    output logic [31:0] write_data,
    output logic        write_valid,
    input  logic        write_ready,
    input  logic        write_done,

    output logic        frame_written,
    output logic        frame_aborted,
    output logic        idle
);

    localparam int FRAME_WORDS = FRAME_WIDTH * FRAME_HEIGHT / 2;
    localparam int WORD_BITS   = $clog2(FRAME_WORDS + 1);
    localparam int RUN         = 8;
    localparam int FRAME_RUNS  = FRAME_WORDS / RUN;
    localparam int RUN_BITS    = WORD_BITS - 3;
    localparam int DEPTH       = 32;

    // Frame state
    logic [1:0]           buffer;
    logic                 active;
    logic                 aborting;
    logic                 drained;
    logic [WORD_BITS-1:0] packed_words;
    logic [RUN_BITS-1:0]  issued_runs;
    logic [RUN_BITS-1:0]  done_runs;
    logic                 half;
    logic [15:0]          left_pixel;

    // Pack two pixels into a word, the left pixel in the low half
    logic                 accept;
    logic                 word_push;
    logic [31:0]          word_in;
    logic                 fifo_empty;
    logic [5:0]           fifo_count;
    logic                 word_room;
    logic                 filling;

    // Count the frame starts modulo 4 as the pixel stream does, and take only the pixels of the frame last
    // started. A pixel of a dropped frame can still wait in front of the writer after the next start.
    logic [1:0]           start_count;
    logic                 frame_pixel;

    always_ff @(posedge clk) begin
        if (rst)
            start_count <= '0;
        else if (frame_start)
            start_count <= start_count + 1'b1;
    end

    // Keep a place spare and register the room, so that the queue's count stays off the ready path
    always_ff @(posedge clk) begin
        if (rst)
            word_room <= 1'b0;
        else
            word_room <= fifo_count < 6'(DEPTH - 1);
    end

    assign pixel_ready = !rst && !aborting && !abort && word_room;
    assign accept      = pixel_valid && pixel_ready && frame_pixel;
    assign frame_pixel = pixel_frame == start_count;
    assign word_push   = accept && filling && half && !pixel_first;
    assign word_in     = {pixel, left_pixel};

    always_ff @(posedge clk) begin
        if (rst || frame_start || drained) begin
            half         <= 1'b0;
            packed_words <= '0;
        end else if (accept) begin
            half <= pixel_first || !half;
            if (word_push)
                packed_words <= packed_words + 1'b1;
        end
    end

    // Mark a started frame still short of its words, a register ahead of the push
    always_ff @(posedge clk) begin
        if (rst || abort)
            filling <= 1'b0;
        else if (frame_start)
            filling <= 1'b1;
        else if (word_push && packed_words == WORD_BITS'(FRAME_WORDS - 1))
            filling <= 1'b0;
    end

    // Load the left pixel without the clears, because the pixel after a clear always loads it again
    always_ff @(posedge clk) begin
        if (accept && (pixel_first || !half))
            left_pixel <= pixel;
    end

    // Word queue
    logic        issue;
    logic [5:0]  pending;
    logic [8:0]  owed;
    logic        data_pop;

    pyramid_fifo #(
        .WIDTH (32),
        .DEPTH (DEPTH)
    ) word_fifo (
        .clk       (clk),
        .rst       (rst),
        .flush     (drained),
        .push      (word_push),
        .push_data (word_in),
        .pop       (data_pop),
        .pop_data  (write_data),
        .empty     (fifo_empty),
        // Leave full open because a pixel is taken only with a place spare
        /* verilator lint_off PINCONNECTEMPTY */
        .full      (),
        /* verilator lint_on PINCONNECTEMPTY */
        .count     (fifo_count)
    );

    // Issue a run once its words are queued. Runs are issued only when whole, so a run is
    // queued exactly when the packed run count differs from the issued one.
    assign issue        = !cmd_valid && active && !aborting && !abort
                       && (packed_words[WORD_BITS-1:3] != issued_runs) && (pending < 6'd32);
    assign cmd_write    = 1'b1;
    assign cmd_length   = 6'(RUN);
    assign cmd_tag      = '0;

    always_ff @(posedge clk) begin
        if (rst) begin
            cmd_valid <= 1'b0;
        end else if (issue) begin
            cmd_valid   <= 1'b1;
            cmd_address <= 23'h240000 + 23'({buffer, 18'd0}) + 23'({issued_runs, 3'd0});
        end else if (cmd_ready) begin
            cmd_valid <= 1'b0;
        end

        if (rst || frame_start || drained)
            issued_runs <= '0;
        else if (issue)
            issued_runs <= issued_runs + 1'b1;
    end

    // Send only the words of accepted commands
    assign write_valid = !fifo_empty && (owed != '0);
    assign data_pop    = write_valid && write_ready;

    always_ff @(posedge clk) begin
        if (rst)
            owed <= '0;
        else
            owed <= owed + ((cmd_valid && cmd_ready) ? 9'(RUN) : 9'd0) - 9'(data_pop);
    end

    // Count completed words and report the frame

    always_ff @(posedge clk) begin
        if (rst)
            pending <= '0;
        else
            pending <= pending + 6'(cmd_valid && cmd_ready) - 6'(write_done && pending != '0);

        if (rst || frame_start || drained)
            done_runs <= '0;
        else if (write_done && pending != '0 && active)
            done_runs <= done_runs + 1'b1;
    end

    // Register the end of an abort, because it clears most of the unit
    always_ff @(posedge clk) begin
        if (rst)
            drained <= 1'b0;
        else
            drained <= aborting && !drained && !cmd_valid && (owed == '0) && (pending == '0);
    end

    always_ff @(posedge clk) begin
        frame_written <= 1'b0;
        frame_aborted <= 1'b0;
        if (rst) begin
            active   <= 1'b0;
            aborting <= 1'b0;
            buffer   <= '0;
        end else begin
            if (frame_start) begin
                active <= 1'b1;
                buffer <= frame_buffer;
            end else if (active && done_runs == RUN_BITS'(FRAME_RUNS)) begin
                active        <= 1'b0;
                frame_written <= 1'b1;
            end

            if (abort) begin
                aborting <= 1'b1;
                active   <= 1'b0;
            end else if (drained) begin
                aborting      <= 1'b0;
                frame_aborted <= 1'b1;
            end
        end
    end

    assign idle = !active && !aborting && !cmd_valid && (owed == '0) && (pending == '0) && fifo_empty;

endmodule
