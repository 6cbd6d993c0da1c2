// Channel extraction of one camera

module channel_extract #(
    parameter int FRAME_WIDTH  = 640,
    parameter int FRAME_HEIGHT = 480,
    parameter string TABLE_DIRECTORY = "rtl/tables"
) (
    input  logic        clk,
    input  logic        rst,
    // Keep the specification's signal name, which is also a C library function
    /* verilator lint_off SYMRSVDWORD */
    input  logic        abort,
    /* verilator lint_on SYMRSVDWORD */
    input  logic        frame_start,

    input  logic        pixel_valid,
    output logic        pixel_ready,
    input  logic [15:0] pixel,
    input  logic        pixel_first,
    input  logic [1:0]  pixel_frame,
    // Rows are counted from FRAME_WIDTH, so the line marker is not needed
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        pixel_line_end,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic        cell_valid,
    input  logic        cell_ready,
    output logic [3:0]  cell_level,
    output logic [8:0]  cell_x,
    output logic [7:0]  cell_y,
    output logic [79:0] cells
);

    localparam int LUV_DEPTH      = 3 * (FRAME_WIDTH + FRAME_WIDTH / 2 + FRAME_WIDTH / 4);
    localparam int GRADIENT_DEPTH = 2 * (FRAME_WIDTH + FRAME_WIDTH / 2);
    localparam int PAIR_DEPTH     = 3 * (FRAME_WIDTH / 2 + FRAME_WIDTH / 4 + FRAME_WIDTH / 8);
    localparam int CELL_DEPTH     = PAIR_DEPTH + 2 * (FRAME_WIDTH / 4);
    localparam int LUV_BITS       = $clog2(LUV_DEPTH);
    localparam int GRADIENT_BITS  = $clog2(GRADIENT_DEPTH);
    localparam int CELL_BITS      = $clog2(CELL_DEPTH);
    localparam int OUTPUT_LOG2    = 4;
    localparam int LAST_STAGE     = 14;

    if (FRAME_WIDTH % 160 != 0 || FRAME_WIDTH > 1000 || FRAME_HEIGHT % 40 != 0 || FRAME_HEIGHT > 500) begin : g_geometry
        $error("channel_extract needs a width that is a multiple of 160 and a height that is a multiple of 40");
    end

    // Level geometry, index 0, 1 and 2 for levels 0, 4 and 8
    function automatic logic [9:0] width_of(input logic [1:0] level);
        return 10'(FRAME_WIDTH >> level);
    endfunction

    function automatic logic [8:0] height_of(input logic [1:0] level);
        return 9'(FRAME_HEIGHT >> level);
    endfunction

    // Start of a row slot in the LUV store, and of a pair-sum entry row in the pair store,
    // spelt out as constants so that only the column is added
    localparam int LEVEL0_WIDTH = FRAME_WIDTH;
    localparam int LEVEL4_WIDTH = FRAME_WIDTH / 2;
    localparam int LEVEL8_WIDTH = FRAME_WIDTH / 4;

    function automatic int luv_row(input logic [1:0] level, input logic [1:0] slot);
        case ({level, slot})
            4'b00_00: return 0;
            4'b00_01: return LEVEL0_WIDTH;
            4'b00_10: return 2 * LEVEL0_WIDTH;
            4'b01_00: return 3 * LEVEL0_WIDTH;
            4'b01_01: return 3 * LEVEL0_WIDTH + LEVEL4_WIDTH;
            4'b01_10: return 3 * LEVEL0_WIDTH + 2 * LEVEL4_WIDTH;
            4'b10_00: return 3 * LEVEL0_WIDTH + 3 * LEVEL4_WIDTH;
            4'b10_01: return 3 * LEVEL0_WIDTH + 3 * LEVEL4_WIDTH + LEVEL8_WIDTH;
            default:  return 3 * LEVEL0_WIDTH + 3 * LEVEL4_WIDTH + 2 * LEVEL8_WIDTH;
        endcase
    endfunction

    function automatic int pair_row(input logic [1:0] level, input logic [1:0] entry);
        case ({level, entry})
            4'b00_00: return 0;
            4'b00_01: return LEVEL0_WIDTH / 2;
            4'b00_10: return LEVEL0_WIDTH;
            4'b01_00: return 3 * LEVEL0_WIDTH / 2;
            4'b01_01: return 3 * LEVEL0_WIDTH / 2 + LEVEL4_WIDTH / 2;
            4'b01_10: return 3 * LEVEL0_WIDTH / 2 + LEVEL4_WIDTH;
            4'b10_00: return 3 * LEVEL0_WIDTH / 2 + 3 * LEVEL4_WIDTH / 2;
            4'b10_01: return 3 * LEVEL0_WIDTH / 2 + 3 * LEVEL4_WIDTH / 2 + LEVEL8_WIDTH / 2;
            default:  return 3 * LEVEL0_WIDTH / 2 + 3 * LEVEL4_WIDTH / 2 + LEVEL8_WIDTH;
        endcase
    endfunction

    function automatic logic [1:0] next_slot(input logic [1:0] slot);
        return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
    endfunction

    function automatic logic [1:0] previous_slot(input logic [1:0] slot);
        return (slot == 2'd0) ? 2'd2 : slot - 2'd1;
    endfunction

    typedef struct packed {
        logic       valid;
        logic [1:0] level;
        logic       parity;
        logic [9:0] column;
        logic [8:0] row;
        logic [1:0] slot;
        logic       has_pixel;
        logic       makes_cell;
        logic       column_inside;
        logic       bottom;
        logic       stores;
        logic [9:0] back;
        logic [8:0] pair;
        logic [2:0] top;
        logic       left_edge;
    } operation_t;

    // Beat of four cycles, stages advance at its end
    logic [1:0] phase;
    logic [3:0] at;
    logic beat_end;
    assign beat_end = at[3];

    // Keep a one-hot copy of the phase for the wide multiplexers, and a copy of the beat end
    // for the pixel handshake, which is placed apart from the pipeline
    logic decide;

    (* keep *) always_ff @(posedge clk) begin
        if (rst) begin
            phase  <= 2'd0;
            at     <= 4'b0001;
            decide <= 1'b0;
        end else begin
            phase  <= phase + 2'd1;
            at     <= {at[2:0], at[3]};
            decide <= at[2];
        end
    end

    // Give the gradient unit and the bin operands their own copies of the phase, equal to it in
    // every cycle, because the counter's own net spans the whole unit
    logic [1:0] gradient_phase, bin_phase;

    (* keep *) always_ff @(posedge clk) gradient_phase <= rst ? 2'd0 : phase + 2'd1;
    (* keep *) always_ff @(posedge clk) bin_phase <= rst ? 2'd0 : phase + 2'd1;

    // Pixel sources: the input for level 0, whole stored rows for levels 4 and 8
    logic        waiting [3];
    logic        waiting_first [3];
    logic        source_parity [3];
    logic        input_waiting, input_waiting_first, input_dropped;
    logic        frame_parity;
    logic        row_ready [1:2], row_first [1:2], row_parity [1:2];
    logic        row_pending [1:2], pending_first [1:2];
    logic        row_taken [1:2];

    always_comb begin
        waiting[0]       = input_waiting;
        waiting_first[0] = input_waiting_first;
        source_parity[0] = !frame_parity;
        for (int level = 1; level < 3; level++) begin
            waiting[level]       = row_ready[level];
            waiting_first[level] = row_first[level];
            source_parity[level] = row_parity[level];
        end
    end

    // Level generators
    logic       level_active [3];
    logic [9:0] level_column [3];
    logic [8:0] level_row [3];
    logic [1:0] level_slot [3];
    logic       level_parity [3];
    logic       can_issue [1:2];
    logic       consumes [3];
    logic       discard [3];
    logic       starts_row [3];
    logic       owned;
    logic [1:0] owner;

    logic       issue;
    logic [1:0] choice, chosen;
    logic [4:0] inflight;
    logic [OUTPUT_LOG2:0] output_count;
    logic       aborting;
    operation_t choice_operation, upcoming, issued;

    // Describe each level's next operation during the beat, so that phase 3 only chooses
    logic in_level [3], makes_cell [3], row_done [3], level_done [3], column_zero [3];
    logic column_inside [3], stores [3];
    logic [9:0] column_next [3];
    logic [8:0] row_next [3];
    logic [1:0] slot_next [3];
    logic [9:0] back [3];
    logic [8:0] pair [3];
    logic [2:0] top [3];
    logic       left_edge [3];

    always_ff @(posedge clk) begin
        for (int level = 0; level < 3; level++) begin
            in_level[level]     <= level_row[level] < height_of(2'(level)) && level_column[level] < width_of(2'(level));
            makes_cell[level] <= level_row[level][0] && level_row[level] >= 9'd3
                              && level_column[level][0] && level_column[level] >= 10'd3;
            row_done[level]   <= level_column[level] == width_of(2'(level)) + 10'd1;
            column_zero[level] <= level_column[level] == 10'd0;
            level_done[level] <= level_row[level] == height_of(2'(level)) + 9'd1;

            // Column c-1 clamped to the level, and the cell column (c-2)/2
            column_inside[level] <= level_column[level] < width_of(2'(level));
            stores[level] <= level_row[level] != 9'd0 && level_row[level] <= height_of(2'(level))
                          && level_column[level] != 10'd0 && level_column[level] <= width_of(2'(level));
            if (level_column[level] == 10'd0) back[level] <= 10'd0;
            else if (level_column[level] > width_of(2'(level))) back[level] <= width_of(2'(level)) - 10'd1;
            else back[level] <= level_column[level] - 10'd1;
            pair[level] <= 9'((level_column[level] - 10'd2) >> 1);

            // Rows above t-3, t-2 and t-1 are clamped to row 0, and columns 0 and 1 are not smoothed
            top[level]       <= {level_row[level] < 9'd3, level_row[level] < 9'd2, level_row[level] == 9'd0};
            left_edge[level] <= level_column[level] < 10'd2;
            column_next[level] <= level_column[level] + 10'd1;
            row_next[level]    <= level_row[level] + 9'd1;
            slot_next[level]   <= next_slot(level_slot[level]);
        end
    end

    // Count frame starts modulo 4. A pixel carries the count of its own frame, and an abort is
    // always for the newest frame started, so its pixels are known even before they arrive.
    logic [1:0] start_count, start_next;
    logic [3:0] dropped, dropped_next;

    always_comb begin
        start_next = rst ? 2'd0 : start_count + 2'(frame_start);
        dropped_next = dropped;
        if (frame_start) dropped_next[start_count + 2'd1] = 1'b0;
        if (abort) dropped_next[start_count] = 1'b1;
        if (rst) dropped_next = '0;
    end

    always_ff @(posedge clk) begin
        start_count <= start_next;
        dropped     <= dropped_next;
    end

    // Sample the input a cycle before the decision. A valid source holds its pixel until it
    // is taken and pixels are taken only at the decision, so a sampled pixel is still there,
    // except for a capture FIFO that is reset, which the decision checks.
    always_ff @(posedge clk) begin
        input_waiting       <= pixel_valid && !beat_end && !dropped_next[pixel_frame];
        input_dropped       <= pixel_valid && !beat_end && dropped_next[pixel_frame];
        input_waiting_first <= pixel_first;
    end

    // A level that starts a row step owns the pipeline until the step ends, so one set of
    // contexts serves every level. Levels 4 and 8 start a row step only once the whole row is stored.
    logic zero_blocked, zero_free, zero_pixel, zero_opens;

    always_comb begin
        for (int level = 0; level < 3; level++) begin
            consumes[level]   = !level_active[level] || in_level[level];
            starts_row[level] = !level_active[level] || column_zero[level];
            discard[level]    = !level_active[level] && waiting[level] && !waiting_first[level];
        end
        discard[0] = discard[0] || input_dropped;

        for (int level = 1; level < 3; level++) begin
            if (owned) can_issue[level] = int'(owner) == level;
            else can_issue[level] = level_active[level] ? (!in_level[level] || waiting[level])
                                                        : (waiting[level] && waiting_first[level]);
        end

        // Level 0 depends on the pixel sampled in the last cycle, so only its cases are prepared
        zero_blocked = owned && owner != 2'd0;
        zero_free    = !zero_blocked && level_active[0] && !in_level[0];
        zero_pixel   = !zero_blocked && level_active[0] && in_level[0];
        zero_opens   = !zero_blocked && !level_active[0];
    end

    // Prepare the decision and the operation in the cycle before it. The state they read changes
    // only at a decision, an abort or a reset, so an abort or a reset in that cycle skips a beat.
    always_comb begin
        choice = 2'd0;
        if (can_issue[2]) choice = 2'd2;
        else if (can_issue[1]) choice = 2'd1;

        choice_operation.valid      = 1'b0;
        choice_operation.level      = choice;
        choice_operation.parity     = level_active[choice] ? level_parity[choice] : source_parity[choice];
        choice_operation.column     = level_active[choice] ? level_column[choice] : 10'd0;
        choice_operation.row        = level_active[choice] ? level_row[choice] : 9'd0;
        choice_operation.slot       = level_active[choice] ? level_slot[choice] : 2'd0;
        choice_operation.has_pixel  = consumes[choice];
        choice_operation.makes_cell = level_active[choice] && makes_cell[choice];
        choice_operation.column_inside = !level_active[choice] || column_inside[choice];
        choice_operation.bottom     = level_active[choice] && level_done[choice];
        choice_operation.stores     = level_active[choice] && stores[choice];
        choice_operation.back       = level_active[choice] ? back[choice] : 10'd0;
        choice_operation.pair       = pair[choice];
        choice_operation.top        = level_active[choice] ? top[choice] : 3'b111;
        choice_operation.left_edge  = !level_active[choice] || left_edge[choice];
    end

    logic ready_ahead, issues_anyway, zero_takes;
    logic takes_pixel, opens_frame, keeps_owner;
    logic chosen_active, chosen_row_done;
    logic toggles_active [3];
    logic takes_row [1:2];

    always_ff @(posedge clk) begin
        ready_ahead   <= at[2] && !rst && !abort && 32'(output_count) + 32'(inflight) < (1 << OUTPUT_LOG2);
        chosen        <= choice;
        upcoming      <= choice_operation;
        issues_anyway <= can_issue[1] || can_issue[2] || zero_free;
        zero_takes    <= zero_pixel || (zero_opens && pixel_first);
        takes_pixel   <= choice == 2'd0 && consumes[0];
        opens_frame   <= choice == 2'd0 && !level_active[0];
        keeps_owner   <= !(level_active[choice] && row_done[choice]);
        chosen_active   <= level_active[choice];
        chosen_row_done <= row_done[choice];
        for (int level = 0; level < 3; level++)
            toggles_active[level] <= choice == 2'(level)
                                  && (!level_active[level] || (row_done[level] && level_done[level]));
        for (int level = 1; level < 3; level++)
            takes_row[level] <= choice == 2'(level) && consumes[level] && starts_row[level];
    end

    // Kill an aborted frame inside the unit only if it is the last one opened at the input and no
    // frame has started since. Otherwise it has not arrived yet, and its pixels are dropped.
    // The sampled pixel's frame is compared a cycle early with the count and the count after it.
    logic current, pixel_newest, pixel_after;

    always_ff @(posedge clk) begin
        pixel_newest <= pixel_frame == start_next;
        pixel_after  <= pixel_frame == start_next + 2'd1;
        if (rst) current <= 1'b0;
        else if (issue && opens_frame) current <= frame_start ? pixel_after : pixel_newest;
        else if (frame_start) current <= 1'b0;
    end

    assign aborting = abort && current;

    // Cancel a level 0 operation whose pixel was withdrawn, as a FIFO reset does
    always_comb begin
        issue = !rst && ready_ahead && !abort && (issues_anyway || (input_waiting && pixel_valid && zero_takes));
        issued = upcoming;
        issued.valid = issue;
    end

    // Neither port moves a beat while the unit is in reset
    assign pixel_ready  = !rst && decide && ((issue && takes_pixel) || (discard[0] && !abort));
    assign row_taken[1] = (issue && takes_row[1]) || discard[1];
    assign row_taken[2] = (issue && takes_row[2]) || discard[2];

    // Copy the state of the frame last opened, so that a completed row need not select it
    logic dead [2];
    logic opened_live;

    always_ff @(posedge clk) begin
        if (rst) begin
            for (int level = 0; level < 3; level++) level_active[level] <= 1'b0;
            frame_parity <= 1'b0;
            owned <= 1'b0;
            dead[0] <= 1'b0;
            dead[1] <= 1'b0;
            opened_live <= 1'b1;
        end else if (aborting) begin
            // Drop the newest frame, whether its pixels are still arriving or only its last rows are
            // left, and keep the last rows of an earlier one
            dead[frame_parity] <= 1'b1;
            opened_live <= 1'b0;
            level_active[0] <= 1'b0;
            for (int level = 1; level < 3; level++)
                if (level_parity[level] == frame_parity) level_active[level] <= 1'b0;
            if (owner == 2'd0 || level_parity[owner] == frame_parity) owned <= 1'b0;
        end else if (issue) begin
            // Hold the pipeline for the chosen level until the last column of its row step
            owned <= keeps_owner;
            owner <= chosen;

            // Open a level at its first operation and close it after its last row step
            for (int level = 0; level < 3; level++)
                if (toggles_active[level]) level_active[level] <= !level_active[level];

            if (!chosen_active) begin
                level_column[chosen] <= 10'd1;
                level_row[chosen]    <= 9'd0;
                level_slot[chosen]   <= 2'd0;
                level_parity[chosen] <= upcoming.parity;
                if (opens_frame) begin
                    frame_parity <= !frame_parity;
                    dead[!frame_parity] <= 1'b0;
                    opened_live <= 1'b1;
                end
            end else if (chosen_row_done) begin
                level_column[chosen] <= 10'd0;
                level_row[chosen]    <= row_next[chosen];
                level_slot[chosen]   <= slot_next[chosen];
            end else begin
                level_column[chosen] <= column_next[chosen];
            end
        end
    end

    // Halved and quartered images, stored row by row
    operation_t stage [LAST_STAGE + 1];
    logic [15:0] issued_pixel, fetched_pixel;
    logic        row_done_pulse [1:2], row_done_first [1:2];
    logic        fetch_quarter;
    logic [9:0]  fetch_column;

    extract_halve #(.FRAME_WIDTH(FRAME_WIDTH)) halve (
        .clk, .rst, .phase,
        .accept(stage[0].valid && stage[0].level == 2'd0 && stage[0].has_pixel),
        .pixel(issued_pixel), .column(stage[0].column), .row(stage[0].row),
        .half_row_done(row_done_pulse[1]), .half_row_first(row_done_first[1]),
        .quarter_row_done(row_done_pulse[2]), .quarter_row_first(row_done_first[2]),
        .fetch_quarter, .fetch_column, .fetched_pixel
    );

    // Choose the fetch in phase 0 from state that holds through the beat, as the decision does.
    // Without an owner every level waits at column 0, so level 8 issues unless its row is
    // inside the image and not yet stored.
    always_comb begin
        if (owned) fetch_quarter = owner == 2'd2;
        else if (level_active[2]) fetch_quarter = level_row[2] >= height_of(2'd2) || row_ready[2];
        else fetch_quarter = row_ready[2] && row_first[2];
        fetch_column = fetch_quarter ? (level_active[2] ? level_column[2] : 10'd0)
                                     : (level_active[1] ? level_column[1] : 10'd0);
    end

    // Mark a finished row ready at the next beat end, so that readiness holds through each beat
    always_ff @(posedge clk) begin
        if (rst || aborting) begin
            for (int level = 1; level < 3; level++) begin
                row_ready[level]   <= 1'b0;
                row_pending[level] <= 1'b0;
            end
        end else begin
            // Ignore a row that a killed frame completes after its abort, which could otherwise open a level
            for (int level = 1; level < 3; level++) begin
                if (row_done_pulse[level] && opened_live) begin
                    row_pending[level]   <= 1'b1;
                    pending_first[level] <= row_done_first[level];
                end
                if (beat_end) begin
                    if (row_taken[level]) row_ready[level] <= 1'b0;
                    if (row_pending[level]) begin
                        row_ready[level]   <= 1'b1;
                        row_first[level]   <= pending_first[level];
                        row_parity[level]  <= level_parity[0];
                        row_pending[level] <= 1'b0;
                    end
                end
            end
        end
    end

    // Operation pipeline

    always_ff @(posedge clk) begin
        if (rst) begin
            for (int index = 0; index <= LAST_STAGE; index++) stage[index].valid <= 1'b0;
        end else if (beat_end) begin
            stage[0] <= issued;
            for (int index = 1; index <= LAST_STAGE; index++) stage[index] <= stage[index-1];
        end
        if (issue) issued_pixel <= (chosen == 2'd0) ? pixel : fetched_pixel;
    end

    // Stages 0 to 5: colour conversion
    logic [7:0] lightness, u_value, v_value;

    luv_convert #(.TABLE_DIRECTORY(TABLE_DIRECTORY)) convert (
        .clk, .phase, .pixel(issued_pixel), .lightness, .u_value, .v_value
    );

    // Stage 4: read rows t-3, t-2 and t-1 of the LUV store
    // Every RAM address below is registered, so it is formed one cycle before its access
    // A stage reads only some fields of its operation
    /* verilator lint_off UNUSEDSIGNAL */
    operation_t read_operation;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [9:0] read_width, read_column;
    logic [1:0] slot_oldest, slot_middle, slot_newest, read_slot;
    logic [LUV_BITS-1:0] luv_read_address, luv_write_address;
    logic [23:0] luv_data, luv_value, luv_write_data;
    logic luv_write_enable;

    // Choose the slots and the column in stage 3, so stage 4 only looks them up
    logic [1:0] read_phase;
    logic [1:0] read_level;

    always_comb begin
        read_operation = stage[3];
        read_width  = width_of(read_operation.level);
        slot_oldest = read_operation.top[2] ? 2'd0 : read_operation.slot;
        slot_middle = read_operation.top[1] ? 2'd0 : next_slot(read_operation.slot);
        if (read_operation.top[0]) slot_newest = 2'd0;
        else if (read_operation.bottom) slot_newest = slot_middle;
        else slot_newest = previous_slot(read_operation.slot);
    end

    logic [1:0] held_oldest, held_middle, held_newest;

    (* keep *) always_ff @(posedge clk) read_phase <= phase + 2'd1;

    always_ff @(posedge clk) begin
        if (beat_end) begin
            held_oldest <= slot_oldest;
            held_middle <= slot_middle;
            held_newest <= slot_newest;
            read_level  <= read_operation.level;
            read_column <= read_operation.column_inside ? read_operation.column : read_width - 10'd1;
        end
    end

    always_comb begin
        case (read_phase)
            2'd0: read_slot = held_oldest;
            2'd1: read_slot = held_middle;
            default: read_slot = held_newest;
        endcase
    end

    always_ff @(posedge clk) begin
        luv_read_address <= LUV_BITS'(luv_row(read_level, read_slot) + int'(read_column));
        luv_write_enable  <= beat_end && stage[5].valid && stage[5].has_pixel;
        luv_write_address <= LUV_BITS'(luv_row(stage[5].level, stage[5].slot) + int'(stage[5].column));
    end

    extract_memory #(.WIDTH(24), .DEPTH(LUV_DEPTH)) luv_store (
        .clk,
        .write_enable(luv_write_enable), .write_address(luv_write_address), .write_data(luv_write_data),
        .read_address(luv_read_address), .read_data(luv_data)
    );

    logic [23:0] read_oldest5, read_middle5, read_newest5;
    logic [23:0] read_oldest6, read_middle6, read_newest6;

    always_ff @(posedge clk) begin
        luv_value <= luv_data;
        if (beat_end) read_oldest5 <= luv_value;
        if (at[0]) read_middle5 <= luv_value;
        if (at[1]) read_newest5 <= luv_value;
        if (beat_end) begin
            read_oldest6 <= read_oldest5;
            read_middle6 <= read_middle5;
            read_newest6 <= read_newest5;
        end
    end

    // Stage 6: store the new row and form the gradients of column c-1
    // A stage reads only some fields of its operation
    /* verilator lint_off UNUSEDSIGNAL */
    operation_t gradient_operation;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [23:0] fresh, down;
    logic [23:0] left, centre, up, oldest, below;
    logic signed [8:0] gradient_x [3], gradient_y [3];
    logic signed [8:0] next_gradient_x [3], next_gradient_y [3];
    logic [9:0] colour_sum [3];

    assign gradient_operation = stage[6];
    assign fresh = {lightness, u_value, v_value};
    assign down  = gradient_operation.has_pixel ? fresh : read_newest6;

    assign luv_write_data = fresh;

    always_comb begin
        for (int channel = 0; channel < 3; channel++) begin
            next_gradient_x[channel] = $signed({1'b0, read_newest6[8*(2-channel) +: 8]})
                                     - $signed({1'b0, left[8*(2-channel) +: 8]});
            next_gradient_y[channel] = $signed({1'b0, below[8*(2-channel) +: 8]})
                                     - $signed({1'b0, up[8*(2-channel) +: 8]});
            colour_sum[channel] = 10'(oldest[8*(2-channel) +: 8]) + (10'(up[8*(2-channel) +: 8]) << 1)
                                + 10'(centre[8*(2-channel) +: 8]);
        end
    end

    logic [9:0] colour_pipe [7:12][3];

    // Keep the last two columns of the row step in progress
    always_ff @(posedge clk) begin
        if (beat_end) begin
            gradient_x <= next_gradient_x;
            gradient_y <= next_gradient_y;
            colour_pipe[7] <= colour_sum;
            for (int index = 8; index <= 12; index++) colour_pipe[index] <= colour_pipe[index-1];
            if (gradient_operation.valid) begin
                left   <= (gradient_operation.column == 10'd0) ? read_newest6 : centre;
                centre <= read_newest6;
                up     <= read_middle6;
                oldest <= read_oldest6;
                below  <= down;
            end
        end
    end

    // Stages 7 to 11: magnitude and orientation
    logic [8:0] magnitude, theta;

    extract_gradient gradient (
        .clk, .phase(gradient_phase), .gradient_x, .gradient_y, .magnitude, .theta
    );

    // Stage 11: read the stored gradients of rows t-3 and t-2
    // A stage reads only some fields of its operation
    /* verilator lint_off UNUSEDSIGNAL */
    operation_t fetch_operation;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [GRADIENT_BITS-1:0] gradient_read_address, gradient_write_address;
    logic [17:0] gradient_data, gradient_value, gradient_write_data;
    logic gradient_write_enable;
    logic [CELL_BITS-1:0] cell_read_address, cell_write_address;
    logic [35:0] cell_data, cell_value, cell_write_data;
    logic cell_write_enable;
    logic [17:0] fetched_value;
    logic [17:0] stored_oldest11, stored_middle12;

    // Gradients of levels 0 and 4 have their own RAM, level 8 sits above the pair sums
    function automatic int gradient_address(input logic [1:0] level, input logic slot, input logic [9:0] column);
        int row_start;
        case ({level, slot})
            3'b00_0: row_start = 0;
            3'b00_1: row_start = LEVEL0_WIDTH;
            3'b01_0: row_start = 2 * LEVEL0_WIDTH;
            3'b01_1: row_start = 2 * LEVEL0_WIDTH + LEVEL4_WIDTH;
            3'b10_0: row_start = PAIR_DEPTH;
            default: row_start = PAIR_DEPTH + LEVEL8_WIDTH;
        endcase
        return row_start + int'(column);
    endfunction

    // Address functions read only some fields of an operation
    /* verilator lint_off UNUSEDSIGNAL */

    // Row t-3 (middle low) or t-2 (middle high), column c-1
    function automatic int fetch_address(input operation_t operation, input logic middle);
        logic slot;
        if (middle) slot = operation.top[1] ? 1'b0 : operation.row[0];
        else slot = operation.top[2] ? 1'b0 : !operation.row[0];
        return gradient_address(operation.level, slot, operation.back);
    endfunction

    // Row t-1, column c-1, written while rows and columns are inside the level
    function automatic logic stores_gradient(input operation_t operation);
        return operation.valid && operation.stores;
    endfunction

    function automatic int store_address(input operation_t operation);
        return gradient_address(operation.level, !operation.row[0], operation.back);
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    assign fetch_operation = stage[11];

    always_ff @(posedge clk) begin
        gradient_read_address  <= GRADIENT_BITS'(beat_end ? fetch_address(stage[10], 1'b0)
                                                          : fetch_address(stage[11], 1'b1));
        gradient_write_enable  <= beat_end && stores_gradient(stage[11]) && stage[11].level != 2'd2;
        gradient_write_address <= GRADIENT_BITS'(store_address(stage[11]));
    end

    extract_memory #(.WIDTH(18), .DEPTH(GRADIENT_DEPTH)) gradient_store (
        .clk,
        .write_enable(gradient_write_enable), .write_address(gradient_write_address),
        .write_data(gradient_write_data),
        .read_address(gradient_read_address), .read_data(gradient_data)
    );

    assign fetched_value = (fetch_operation.level == 2'd2) ? cell_value[17:0] : gradient_value;

    always_ff @(posedge clk) begin
        gradient_value <= gradient_data;
        cell_value     <= cell_data;
        if (at[2]) stored_oldest11 <= fetched_value;
        if (beat_end) stored_middle12 <= fetched_value;
    end

    // Stage 12: store the new gradient, expand bins and sum three rows
    // A stage reads only some fields of its operation
    /* verilator lint_off UNUSEDSIGNAL */
    operation_t bin_operation;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [17:0] newest_gradient, bin_source;
    logic [8:0]  operand_magnitude;
    logic [6:0]  operand_weight;
    logic [2:0]  operand_sector;
    logic        operand_double;
    logic [15:0] bin_product;
    logic [2:0]  bin_sector;
    logic [8:0]  bin_magnitude;
    logic        bin_double;
    logic [8:0]  bin_low, bin_high;
    logic [10:0] split_low, split_high, split_magnitude;
    logic bin_start;
    logic [2:0]  split_sector;
    logic [10:0] bin_sum [6], next_bin_sum [6], bin_share [6];
    logic [10:0] magnitude_sum, next_magnitude_sum;

    assign bin_operation   = stage[12];
    assign newest_gradient = bin_operation.bottom
                           ? stored_middle12 : {magnitude, theta};
    assign gradient_write_data = {magnitude, theta};

    // Pick the multiplier operands one cycle ahead: rows t-3, t-2, t-1 in phases 0, 1, 2
    always_comb begin
        case (bin_phase)
            2'd3: bin_source = stored_oldest11;
            2'd0: bin_source = stored_middle12;
            default: bin_source = newest_gradient;
        endcase
        bin_low  = 9'((bin_product + 16'd32) >> 6);
        bin_high = bin_magnitude - bin_low;

        // Add rows t-3, t-2 (twice) and t-1 in phases 2, 3 and 0. A bin takes at most one of the two
        // shares, because a sector's two bins always differ, so one adder per bin is enough.
        for (int bin = 0; bin < 6; bin++) begin
            if (int'(split_sector) == bin) bin_share[bin] = split_low;
            else if ((split_sector == 3'd5 ? 0 : int'(split_sector) + 1) == bin) bin_share[bin] = split_high;
            else bin_share[bin] = '0;
            next_bin_sum[bin] = (bin_start ? 11'd0 : bin_sum[bin]) + bin_share[bin];
        end
        next_magnitude_sum = (bin_start ? 11'd0 : magnitude_sum) + split_magnitude;
    end

    always_ff @(posedge clk) begin
        operand_magnitude <= bin_source[17:9];
        operand_weight    <= 7'd64 - {1'b0, bin_source[5:0]};
        operand_sector    <= bin_source[8:6];
        operand_double    <= at[0];
        bin_product   <= {7'd0, operand_magnitude} * {9'd0, operand_weight};
        bin_sector    <= operand_sector;
        bin_magnitude <= operand_magnitude;
        bin_double    <= operand_double;
        split_low       <= bin_double ? {1'b0, bin_low, 1'b0} : 11'(bin_low);
        split_high      <= bin_double ? {1'b0, bin_high, 1'b0} : 11'(bin_high);
        split_magnitude <= bin_double ? {1'b0, bin_magnitude, 1'b0} : 11'(bin_magnitude);
        split_sector    <= bin_sector;
        bin_sum       <= next_bin_sum;
        magnitude_sum <= next_magnitude_sum;
    end

    (* keep *) always_ff @(posedge clk) bin_start <= at[1];

    // Stage 13: horizontal smoothing of column c-2
    logic [10:0] vertical [10];
    logic [10:0] current_vertical [10];
    logic [8:0]  smoothed [10], smoothed14 [10];
    logic [12:0] weighted_sum;
    // A stage reads only some fields of its operation
    /* verilator lint_off UNUSEDSIGNAL */
    operation_t smooth_operation;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk) begin
        if (beat_end) begin
            for (int channel = 0; channel < 3; channel++) vertical[channel] <= 11'(colour_pipe[12][channel]);
        end

        // The gradient sums complete in phase 0 of stage 13
        if (at[0]) begin
            vertical[3] <= next_magnitude_sum;
            for (int bin = 0; bin < 6; bin++) vertical[4 + bin] <= next_bin_sum[bin];
        end
    end

    assign smooth_operation = stage[13];

    logic [10:0] before_held [10], previous_held [10];
    logic last_column;

    always_ff @(posedge clk) begin
        last_column <= smooth_operation.column == width_of(smooth_operation.level) + 10'd1;
    end

    always_comb begin
        for (int channel = 0; channel < 10; channel++) begin
            current_vertical[channel] = last_column ? previous_held[channel] : vertical[channel];
            weighted_sum = 13'(before_held[channel]) + (13'(previous_held[channel]) << 1)
                         + 13'(current_vertical[channel]) + 13'd8;
            smoothed[channel] = 9'(weighted_sum >> 4);
        end
    end

    always_ff @(posedge clk) begin
        if (beat_end) begin
            smoothed14 <= smoothed;
            if (smooth_operation.valid) begin
                previous_held <= current_vertical;
                before_held   <= (smooth_operation.column == 10'd1) ? current_vertical : previous_held;
            end
        end
    end

    // Pair sums of cell column x/2 are three words, one per entry
    /* verilator lint_off UNUSEDSIGNAL */
    function automatic int pair_address(input operation_t operation, input logic [1:0] entry);
        return pair_row(operation.level, entry) + int'(operation.pair);
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // Stage 13: fetch the upper pair sums of an odd row, entry 0 at an even column and 1, 2 at an odd one
    logic [1:0] pair_entry;
    assign pair_entry = (smooth_operation.column[0] && at[2]) ? 2'd2 : {1'b0, smooth_operation.column[0]};

    always_ff @(posedge clk) begin
        case (phase)
            2'd3: cell_read_address <= CELL_BITS'(fetch_address(stage[10], 1'b0));
            2'd0: cell_read_address <= CELL_BITS'(fetch_address(stage[11], 1'b1));
            default: cell_read_address <= CELL_BITS'(pair_address(smooth_operation, pair_entry));
        endcase
    end

    // Stage 14: pair sums and cells
    // A stage reads only some fields of its operation
    /* verilator lint_off UNUSEDSIGNAL */
    operation_t cell_operation;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [8:0]  cell_column;
    logic [35:0] top_middle;
    logic [9:0]  pair_sum [10];
    logic [99:0] pair_bits, top_bits;
    logic [7:0]  cell_value_byte [10];
    logic        aggregate_valid;
    logic        output_push;
    logic [99:0] output_data, output_head;
    logic        output_empty, output_pop;

    assign cell_operation  = stage[LAST_STAGE];
    assign cell_column     = cell_operation.pair;
    assign aggregate_valid = cell_operation.valid && !cell_operation.top[1] && !cell_operation.left_edge;

    logic [10:0] cell_total;
    logic [8:0]  first_held [10];
    logic [35:0] top_low;

    always_comb begin
        for (int channel = 0; channel < 10; channel++) begin
            pair_sum[channel] = 10'(first_held[channel]) + 10'(smoothed14[channel]);
            pair_bits[10*channel +: 10] = pair_sum[channel];
        end
        top_bits = {cell_value[27:0], top_middle, top_low};
        for (int channel = 0; channel < 10; channel++) begin
            cell_total = 11'(top_bits[10*channel +: 10]) + 11'(pair_sum[channel]);
            cell_value_byte[channel] = (cell_total >= 11'd1020) ? 8'd255 : cell_total[9:2];
        end
    end

    // Phase 0 stores a level 8 gradient, phases 1 to 3 the pair sums of an even row
    always_ff @(posedge clk) begin
        if (beat_end) begin
            cell_write_enable  <= stores_gradient(stage[11]) && stage[11].level == 2'd2;
            cell_write_address <= CELL_BITS'(store_address(stage[11]));
        end else begin
            cell_write_enable  <= aggregate_valid && cell_operation.column[0] && !cell_operation.row[0];
            cell_write_address <= CELL_BITS'(pair_address(cell_operation, phase));
        end
    end

    always_comb begin
        case (phase)
            2'd0: cell_write_data = {18'd0, magnitude, theta};
            2'd1: cell_write_data = pair_bits[35:0];
            2'd2: cell_write_data = pair_bits[71:36];
            default: cell_write_data = {8'd0, pair_bits[99:72]};
        endcase
    end

    extract_memory #(.WIDTH(36), .DEPTH(CELL_DEPTH)) cell_store (
        .clk,
        .write_enable(cell_write_enable), .write_address(cell_write_address), .write_data(cell_write_data),
        .read_address(cell_read_address), .read_data(cell_data)
    );

    always_ff @(posedge clk) begin
        if (at[0] && aggregate_valid && cell_operation.row[0]) begin
            if (cell_operation.column[0]) top_middle <= cell_value;
            else top_low <= cell_value;
        end
        if (beat_end && aggregate_valid && !cell_operation.column[0])
            first_held <= smoothed14;
    end

    always_comb begin
        for (int channel = 0; channel < 10; channel++) output_data[8*channel +: 8] = cell_value_byte[channel];
        output_data[80 +: 8]  = 8'((cell_operation.row - 9'd2) >> 1);
        output_data[88 +: 9]  = cell_column;
        output_data[97 +: 2]  = cell_operation.level;
        output_data[99]       = cell_operation.parity;
    end

    assign output_push = at[1] && cell_operation.valid && cell_operation.makes_cell;

    // Cells in flight hold a place in the output FIFO. An issued cell is counted a cycle late,
    // which the credit allows because the next decision is a beat away.
    logic issued_cell;

    always_ff @(posedge clk) begin
        if (rst) begin
            issued_cell <= 1'b0;
            inflight    <= '0;
        end else begin
            issued_cell <= issue && issued.makes_cell;
            inflight    <= inflight + 5'(issued_cell) - 5'(output_push);
        end
    end

    extract_fifo #(.WIDTH(100), .DEPTH_LOG2(OUTPUT_LOG2)) output_queue (
        .clk, .rst, .flush(1'b0),
        .push(output_push), .push_data(output_data),
        .pop(output_pop), .empty(output_empty), .head(output_head), .count(output_count)
    );

    // Discard cells of a dropped frame at the head. Hold the output in the cycle of an abort, whose
    // frame is marked dead only at its end.
    assign cell_valid = !rst && !abort && !output_empty && !dead[output_head[99]];
    assign output_pop = !output_empty && (dead[output_head[99]] || (cell_ready && !abort));
    assign cell_level = {output_head[98:97], 2'b00};
    assign cell_x     = output_head[96:88];
    assign cell_y     = output_head[87:80];
    assign cells      = output_head[79:0];

endmodule
