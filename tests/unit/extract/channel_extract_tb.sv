// Channel extraction testbench

`timescale 1ns / 1ps

module channel_extract_tb #(
    parameter int FRAME_WIDTH    = 160,
    parameter int FRAME_HEIGHT   = 120,
    parameter int FRAMES         = 4,
    parameter string CASES       = "build/extract/cases160"
);

    // Traffic knobs: +camera=1 paces pixels like a camera through a capture FIFO
    int CAMERA = 0;
    int READY_PERCENT = 70;
    int LONG_STALLS = 1;
    int SEED = 1;
    // +abort_frame=k +abort_pixel=p aborts frame k once p of its pixels are taken. With p = 0 the abort
    // follows the frame's start and comes before its first pixel, with p = W*H it follows the last pixel
    // and comes before the next start. +abort_delay=d waits d cycles at that point first.
    // +abort_keep=1 sends the rest of the aborted frame all the same, as capture does through a core reset.
    // +abort_with_start=1 starts the next frame in the cycle of the abort, +early_start=1 right after it.
    // +start_ahead=n starts each frame while n pixels of the one before are still to be taken.
    // +reset=1 resets the unit for six cycles at the abort point instead of aborting.
    int ABORT_FRAME = -1;
    int ABORT_PIXEL = 0;
    int ABORT_DELAY = 0;
    int ABORT_KEEP = 0;
    int ABORT_WITH_START = 0;
    int EARLY_START = 0;
    int START_AHEAD = 0;
    int RESET_INSTEAD = 0;
    // +withdraw=1 lets the source drop a pixel that was not taken, as a capture FIFO in reset does
    int WITHDRAW = 0;
    // +hold=n holds the output not ready for n cycles once, when pixel +hold_at=p is taken
    int HOLD = 0;
    int HOLD_AT = FRAME_WIDTH * FRAME_HEIGHT / 2;
    int unsigned random_state;
    initial begin
        void'($value$plusargs("abort_frame=%d", ABORT_FRAME));
        void'($value$plusargs("abort_pixel=%d", ABORT_PIXEL));
        void'($value$plusargs("abort_delay=%d", ABORT_DELAY));
        void'($value$plusargs("abort_keep=%d", ABORT_KEEP));
        void'($value$plusargs("abort_with_start=%d", ABORT_WITH_START));
        void'($value$plusargs("early_start=%d", EARLY_START));
        void'($value$plusargs("start_ahead=%d", START_AHEAD));
        void'($value$plusargs("reset=%d", RESET_INSTEAD));
        void'($value$plusargs("withdraw=%d", WITHDRAW));
        void'($value$plusargs("hold=%d", HOLD));
        void'($value$plusargs("hold_at=%d", HOLD_AT));
        void'($value$plusargs("camera=%d", CAMERA));
        void'($value$plusargs("ready=%d", READY_PERCENT));
        void'($value$plusargs("stalls=%d", LONG_STALLS));
        void'($value$plusargs("seed=%d", SEED));
        random_state = SEED;
    end

    localparam int PIXELS = FRAMES * FRAME_WIDTH * FRAME_HEIGHT;
    localparam int CELLS0 = FRAMES * FRAME_WIDTH * FRAME_HEIGHT / 4;

    localparam int FRAME_PIXELS = FRAME_WIDTH * FRAME_HEIGHT;

    logic clk = 1'b0;
    logic start_reset = 1'b1;
    logic rst;
    logic abort_frame, drop_point;
    int reset_count = 0;
    assign rst = start_reset || reset_count > 0;
    always #5 clk = !clk;

    logic        frame_start;
    logic        pixel_valid, pixel_ready, pixel_first, pixel_line_end;
    logic [15:0] pixel;
    logic [1:0]  pixel_frame;
    logic        cell_valid, cell_ready;
    logic [3:0]  cell_level;
    logic [8:0]  cell_x;
    logic [7:0]  cell_y;
    logic [79:0] cells;

    channel_extract #(.FRAME_WIDTH(FRAME_WIDTH), .FRAME_HEIGHT(FRAME_HEIGHT)) dut (
        .clk, .rst, .abort(abort_frame), .frame_start,
        .pixel_valid, .pixel_ready, .pixel, .pixel_first, .pixel_line_end, .pixel_frame,
        .cell_valid, .cell_ready, .cell_level, .cell_x, .cell_y, .cells
    );

    // Input frames and the model's cells
    logic [15:0] frame_pixels [PIXELS];
    logic [99:0] expected0 [CELLS0];
    logic [99:0] expected4 [CELLS0 / 4];
    logic [99:0] expected8 [CELLS0 / 16];

    initial begin
        $readmemh({CASES, "/pixels.hex"}, frame_pixels);
        $readmemh({CASES, "/cells0.hex"}, expected0);
        $readmemh({CASES, "/cells4.hex"}, expected4);
        $readmemh({CASES, "/cells8.hex"}, expected8);
    end

    // Pixel source and capture FIFO model
    function automatic int unsigned next_random();
        random_state = random_state * 1103515245 + 12345;
        return random_state >> 8;
    endfunction

    int sent = 0;
    int produced = 0;
    int fifo_level = 0;
    int fifo_peak = 0;
    int camera_credit = 0;
    int camera_slot = 0;
    int line_total = FRAME_WIDTH + FRAME_WIDTH / 80;
    int frame_lines = FRAME_HEIGHT + 30;

    // Frame starts, each numbered like the unit's count of them, which a reset clears
    int started = 0;
    int sent_frame;
    logic [1:0] start_count = '0;
    logic [1:0] frame_number [FRAMES];
    logic abort_done = 1'b0;
    logic at_point;
    int point_wait = 0;

    always_comb begin
        sent_frame     = sent / FRAME_PIXELS;
        pixel          = frame_pixels[sent % PIXELS];
        pixel_first    = sent % (FRAME_WIDTH * FRAME_HEIGHT) == 0;
        pixel_line_end = sent % FRAME_WIDTH == FRAME_WIDTH - 1;
        pixel_frame    = frame_number[sent_frame < FRAMES ? sent_frame : FRAMES - 1];

        // Stop at the abort point, before frame k's first pixel when p = 0
        at_point = ABORT_FRAME >= 0 && !abort_done && started == ABORT_FRAME + 1
                && (ABORT_PIXEL == 0 ? sent <= ABORT_FRAME * FRAME_PIXELS
                                     : sent == ABORT_FRAME * FRAME_PIXELS + ABORT_PIXEL);
        drop_point = !rst && at_point && point_wait >= ABORT_DELAY;

        // Start a frame once the one before is taken, never before the abort that precedes it
        frame_start = !rst && started < FRAMES && sent >= started * FRAME_PIXELS - START_AHEAD;
        if (ABORT_FRAME >= 0 && started == ABORT_FRAME + 1 && !abort_done) frame_start = 1'b0;
        if (ABORT_FRAME >= 0 && started == ABORT_FRAME + 1 && !rst && started < FRAMES
            && ((drop_point && ABORT_WITH_START != 0) || (abort_done && EARLY_START != 0))) frame_start = 1'b1;
    end
    assign abort_frame = drop_point && RESET_INSTEAD == 0;

    logic random_valid;
    assign pixel_valid = !rst && sent < PIXELS && started > sent_frame
                      && !(at_point && (ABORT_PIXEL != 0 || sent_frame == ABORT_FRAME))
                      && (CAMERA != 0 ? sent < produced : random_valid);

    always_ff @(posedge clk) begin
        if (rst) start_count <= '0;
        else if (frame_start) start_count <= start_count + 2'd1;
        if (frame_start) begin
            frame_number[started] <= start_count + 2'd1;
            started <= started + 1;
        end
        point_wait <= at_point ? point_wait + 1 : 0;
    end

    always_ff @(posedge clk) begin
        // Hold a presented pixel until it is taken
        if (!pixel_valid || pixel_ready || WITHDRAW != 0) random_valid <= (next_random() % 100) < 85;
        if (drop_point) abort_done <= 1'b1;
        if (drop_point && RESET_INSTEAD != 0) reset_count <= 6;
        else if (reset_count > 0) reset_count <= reset_count - 1;
        if (drop_point && ABORT_KEEP == 0) sent <= (ABORT_FRAME + 1) * FRAME_PIXELS;
        else if (!rst && pixel_valid && pixel_ready) sent <= sent + 1;

        // Camera at 13 Mpixel/s: 26 MHz PCLK, 16 PCLK between lines, 30 blank lines
        if (!rst && CAMERA != 0) begin
            camera_credit = camera_credit + 13;
            if (camera_credit >= 100) begin
                camera_credit = camera_credit - 100;
                if (camera_slot % line_total < FRAME_WIDTH
                    && camera_slot / line_total % frame_lines < FRAME_HEIGHT && produced < PIXELS)
                    produced <= produced + 1;
                camera_slot = camera_slot + 1;
            end
        end
    end

    always_ff @(posedge clk) begin
        fifo_level <= produced - sent;
        if (produced - sent > fifo_peak) fifo_peak <= produced - sent;
    end

    // Output back-pressure with occasional long stalls
    int stall = 0;
    logic hold_done = 1'b0;
    always_ff @(posedge clk) begin
        if (HOLD > 0 && sent == HOLD_AT && !hold_done) begin
            stall <= HOLD;
            $display("output held not ready for %0d cycles from cycle %0d", HOLD, cycle);
            hold_done <= 1'b1;
        end else if (stall > 0) stall <= stall - 1;
        else if (LONG_STALLS != 0 && next_random() % 5000 == 0) stall <= 200 + int'(next_random() % 400);
        cell_ready <= stall == 0 && (next_random() % 100) < READY_PERCENT;
    end

    // Compare every cell with the model
    int index0 = 0, index4 = 0, index8 = 0;
    logic skip_pending = 1'b0;
    int passed = 0, failed = 0, reported = 0;
    int last_cell_cycle = 0;
    int cycle = 0;

    // Cells of an aborted frame that left before the abort match it, the rest never come, not even
    // in the cycle of the abort
    int position;
    function automatic int skipped(input int index, input int per_frame);
        if ((skip_pending || abort_frame) && index >= ABORT_FRAME * per_frame && index < (ABORT_FRAME + 1) * per_frame)
            return (ABORT_FRAME + 1) * per_frame;
        return index;
    endfunction

    task automatic check(input string name, input logic [99:0] expected);
        if (expected[79:0] === cells && expected[99:88] === 12'(cell_x) && expected[87:80] === cell_y) begin
            passed++;
        end else begin
            failed++;
            if (reported < 20) begin
                reported++;
                $display("MISMATCH %s cell (%0d,%0d): got %020x, expected (%0d,%0d) %020x", name,
                         cell_x, cell_y, cells, expected[99:88], expected[87:80], expected[79:0]);
            end
        end
    endtask

    always_ff @(posedge clk) begin
        cycle <= cycle + 1;
        if (drop_point) begin
            $display("%s of frame %0d after %0d pixels at cycle %0d%s%s", RESET_INSTEAD != 0 ? "reset" : "abort",
                     ABORT_FRAME, ABORT_PIXEL, cycle, frame_start ? ", with the next start" : "",
                     ABORT_KEEP != 0 ? ", its pixels still sent" : "");
            skip_pending <= 1'b1;
        end

        if (cell_valid && cell_ready) begin
            last_cell_cycle <= cycle;
            case (cell_level)
                4'd0: begin
                    position = skipped(index0, FRAME_PIXELS / 4);
                    if (position < CELLS0) check("level 0", expected0[position]);
                    else failed++;
                    index0 <= position + 1;
                end
                4'd4: begin
                    position = skipped(index4, FRAME_PIXELS / 16);
                    if (position < CELLS0 / 4) check("level 4", expected4[position]);
                    else failed++;
                    index4 <= position + 1;
                end
                4'd8: begin
                    position = skipped(index8, FRAME_PIXELS / 64);
                    if (position < CELLS0 / 16) check("level 8", expected8[position]);
                    else failed++;
                    index8 <= position + 1;
                end
                default: begin
                    failed++;
                    $display("MISMATCH unexpected level %0d", cell_level);
                end
            endcase
        end
    end

    // Remake every decision from the state of its own cycle, as the unit made it before it prepared
    // the decision a cycle early. Beats after an abort or a reset in that cycle are skipped.
    logic early_credit, early_settled;
    logic live_can [3];
    logic [1:0] live_chosen;
    logic live_issue;
    int decision_failed = 0;

    always_ff @(posedge clk) begin
        early_credit  <= 32'(dut.output_count) + 32'(dut.inflight) < 16;
        early_settled <= !rst && !abort_frame;
    end

    always_comb begin
        for (int level = 0; level < 3; level++) begin
            if (dut.owned && int'(dut.owner) != level) live_can[level] = 1'b0;
            else if (dut.owned && level != 0) live_can[level] = 1'b1;
            else live_can[level] = dut.level_active[level] ? (!dut.in_level[level] || dut.waiting[level])
                                                           : (dut.waiting[level] && dut.waiting_first[level]);
        end
        live_chosen = live_can[2] ? 2'd2 : (live_can[1] ? 2'd1 : 2'd0);
        live_issue = !rst && dut.decide && early_credit && early_settled && !abort_frame
                  && (live_can[0] || live_can[1] || live_can[2])
                  && !(live_chosen == 2'd0 && dut.consumes[0] && !pixel_valid);
    end

    always_ff @(posedge clk) begin
        if (dut.issue !== live_issue
            || (live_issue && (dut.chosen !== live_chosen || dut.upcoming !== dut.choice_operation
                               || dut.chosen_active !== dut.level_active[live_chosen]
                               || dut.chosen_row_done !== dut.row_done[live_chosen]
                               || dut.toggles_active[live_chosen] !== (!dut.level_active[live_chosen]
                                  || (dut.row_done[live_chosen] && dut.level_done[live_chosen]))))) begin
            if (decision_failed < 10)
                $display("MISMATCH decision at cycle %0d: issue %b, expected %b, level %0d, expected %0d",
                         cycle, dut.issue, live_issue, dut.chosen, live_chosen);
            decision_failed <= decision_failed + 1;
        end
    end

    // Progress and the closing line
    int last_frame_reported = 0;
    always_ff @(posedge clk) begin
        if (index0 / (FRAME_WIDTH * FRAME_HEIGHT / 4) > last_frame_reported) begin
            last_frame_reported <= last_frame_reported + 1;
            $display("frame %0d: level 0 complete at cycle %0d, %0d passed, %0d failed",
                     last_frame_reported, cycle, passed, failed);
        end
    end

    int last_pixel_cycle = 0;
    always_ff @(posedge clk) if (pixel_valid && pixel_ready && sent == PIXELS - 1) last_pixel_cycle <= cycle;

    initial begin
        repeat (8) @(posedge clk);
        start_reset <= 1'b0;
        wait ((index0 == CELLS0 && index4 == CELLS0 / 4 && index8 == CELLS0 / 16)
              || (ABORT_FRAME == FRAMES - 1 && sent == PIXELS));
        repeat (20000) @(posedge clk);
        repeat (2000) @(posedge clk);
        $display("%0dx%0d, %0d frames, camera %0d, ready %0d%%: last pixel at cycle %0d, last cell at cycle %0d",
                 FRAME_WIDTH, FRAME_HEIGHT, FRAMES, CAMERA, READY_PERCENT, last_pixel_cycle, last_cell_cycle);
        if (CAMERA != 0) $display("capture FIFO peak %0d pixels", fifo_peak);
        if (skipped(index0, FRAME_PIXELS / 4) != CELLS0 || skipped(index4, FRAME_PIXELS / 16) != CELLS0 / 4
            || skipped(index8, FRAME_PIXELS / 64) != CELLS0 / 16) failed++;
        if (decision_failed != 0) $display("%0d decisions differ from the reference", decision_failed);
        $display("%0d passed, %0d failed", passed, failed + decision_failed);
        $finish;
    end

    initial begin
        #(64'd400 * PIXELS);
        $display("TIMEOUT after %0d cells of level 0, %0d of level 4, %0d of level 8", index0, index4, index8);
        $display("%0d passed, %0d failed", passed, failed + decision_failed + 1);
        $finish;
    end

endmodule
