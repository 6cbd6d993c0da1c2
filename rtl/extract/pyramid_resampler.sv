// Pyramid resampler

module pyramid_resampler #(
    parameter int FRAME_WIDTH  = 640,
    parameter int FRAME_HEIGHT = 480
) (
    input  logic              clk,
    input  logic              rst,
    // Leave the frame start unused, because a frame's factors arrive on the write port and the frame's first
    // cell selects them
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic              frame_start,
    /* verilator lint_on UNUSEDSIGNAL */
    // Keep the specification's signal name, which is also a C library function
    /* verilator lint_off SYMRSVDWORD */
    input  logic              abort,
    /* verilator lint_on SYMRSVDWORD */
    input  logic              factor_write_valid,
    input  logic [5:0]        factor_write_pair,
    input  logic [31:0]       factor_write_data,

    input  logic              source_valid,
    output logic              source_ready,
    // Only levels 0, 4 and 8 arrive here, so bits 1:0 are always zero
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]        source_level,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [8:0]        source_cell_x,
    input  logic [7:0]        source_cell_y,
    input  logic [79:0]       source_cells,

    output logic              resampled_valid,
    input  logic              resampled_ready,
    output logic [3:0]        resampled_level,
    output logic [8:0]        resampled_cell_x,
    output logic [7:0]        resampled_cell_y,
    output logic [79:0]       resampled_cells
);

    // Level geometry
    typedef int table_t [8];

    localparam int SOURCE_WIDTH  = FRAME_WIDTH / 2;
    localparam int SOURCE_HEIGHT = FRAME_HEIGHT / 2;
    localparam int ROW_DEPTH     = SOURCE_WIDTH + SOURCE_WIDTH / 2 + SOURCE_WIDTH / 4;
    localparam int ROW_ADDRESS_BITS = $clog2(ROW_DEPTH);
    localparam int FIFO_DEPTH    = 16;
    localparam int POSITION_BITS = 18;

    localparam table_t RATIO_N = '{17, 7, 3, 4, 7, 3, 4, 3};
    localparam table_t RATIO_D = '{20, 10, 5, 5, 10, 5, 5, 5};
    localparam table_t GROUP   = '{0, 0, 0, 1, 1, 1, 2, 2};
    localparam table_t LEVEL   = '{1, 2, 3, 5, 6, 7, 9, 10};

    function automatic table_t destination_size(int source_size);
        table_t size;
        for (int k = 0; k < 8; k++)
            size[k] = (source_size >> GROUP[k]) * RATIO_N[k] / RATIO_D[k];
        return size;
    endfunction

    // Positions are kept as X8 + 256, so that bits above 8 give the right-hand source index
    function automatic table_t start_quotient();
        table_t value;
        for (int k = 0; k < 8; k++)
            value[k] = (RATIO_D[k] - RATIO_N[k]) * 128 / RATIO_N[k] + 256;
        return value;
    endfunction

    function automatic table_t start_remainder();
        table_t value;
        for (int k = 0; k < 8; k++)
            value[k] = (RATIO_D[k] - RATIO_N[k]) * 128 % RATIO_N[k];
        return value;
    endfunction

    function automatic table_t step_quotient();
        table_t value;
        for (int k = 0; k < 8; k++)
            value[k] = 256 * RATIO_D[k] / RATIO_N[k];
        return value;
    endfunction

    function automatic table_t step_remainder();
        table_t value;
        for (int k = 0; k < 8; k++)
            value[k] = 256 * RATIO_D[k] % RATIO_N[k];
        return value;
    endfunction

    localparam table_t DESTINATION_WIDTH  = destination_size(SOURCE_WIDTH);
    localparam table_t DESTINATION_HEIGHT = destination_size(SOURCE_HEIGHT);
    localparam table_t START_QUOTIENT     = start_quotient();
    localparam table_t START_REMAINDER    = start_remainder();
    localparam table_t STEP_QUOTIENT      = step_quotient();
    localparam table_t STEP_REMAINDER     = step_remainder();

    function automatic logic [ROW_ADDRESS_BITS-1:0] row_offset(logic [1:0] group);
        case (group)
            2'd0:    return '0;
            2'd1:    return ROW_ADDRESS_BITS'(SOURCE_WIDTH);
            default: return ROW_ADDRESS_BITS'(SOURCE_WIDTH + SOURCE_WIDTH / 2);
        endcase
    endfunction

    // Factor sets: a frame's set is written to the bank the current frame does not use, and the frame's
    // first source cell switches to it
    logic        write_valid;
    logic [2:0]  write_level;
    logic [2:0]  write_lanes;
    logic [31:0] write_data;
    logic        write_last;
    logic        current_bank;
    logic        set_loading;
    logic        set_loaded;
    logic [2:0]  frame_seen;

    always_ff @(posedge clk) begin
        write_valid <= factor_write_valid && !rst;
        write_level <= 3'(factor_write_pair / 6'd5);
        write_lanes <= 3'(factor_write_pair % 6'd5);
        write_data  <= factor_write_data;
        write_last  <= factor_write_pair == 6'd39;
    end

    // Stage A: accept a source cell and read the row above
    logic                        a_valid;
    logic [1:0]                  a_group;
    logic [8:0]                  a_x;
    logic [7:0]                  a_y;
    logic [79:0]                 a_cells;
    logic                        a_bank;
    logic                        a_move;
    logic [79:0]                 row_above;
    logic                        accept;
    logic [1:0]                  source_group;
    logic                        new_frame;

    (* no_rw_check *)
    logic [79:0] row_memory [ROW_DEPTH];

    // Hold the source while a set is written, so that no cell can switch to a half-written bank
    assign source_group = source_level[3:2];
    assign source_ready = !rst && !set_loading && (!a_valid || a_move);
    assign accept       = source_valid && source_ready;
    assign new_frame    = source_cell_x == '0 && source_cell_y == '0 && frame_seen[source_group];

    always_ff @(posedge clk) begin
        if (accept) begin
            a_group <= source_group;
            a_x     <= source_cell_x;
            a_y     <= source_cell_y;
            a_cells <= source_cells;
            a_bank  <= (new_frame && set_loaded) ? !current_bank : current_bank;
        end
    end

    // Count a second first cell of one source level as the start of the next frame
    always_ff @(posedge clk) begin
        if (rst) begin
            current_bank <= 1'b0;
            set_loading  <= 1'b0;
            set_loaded   <= 1'b0;
            frame_seen   <= '1;
        end else begin
            if (factor_write_valid && factor_write_pair == '0) begin
                set_loading <= 1'b1;
                set_loaded  <= 1'b0;
            end else if (write_valid && write_last) begin
                set_loading <= 1'b0;
                set_loaded  <= 1'b1;
            end

            if (abort) begin
                frame_seen <= '1;
            end else if (accept && source_cell_x == '0 && source_cell_y == '0) begin
                if (new_frame) begin
                    frame_seen <= 3'b001 << source_group;
                    if (set_loaded) begin
                        current_bank <= !current_bank;
                        set_loaded   <= 1'b0;
                    end
                end else begin
                    frame_seen[source_group] <= 1'b1;
                end
            end
        end
    end

    // Write a cell one cycle after its read, when no read can hit its address
    always_ff @(posedge clk) begin
        if (accept)
            row_above <= row_memory[row_offset(source_group) + ROW_ADDRESS_BITS'(source_cell_x)];
        if (a_move)
            row_memory[row_offset(a_group) + ROW_ADDRESS_BITS'(a_x)] <= a_cells;
    end

    // Stage B: find the levels whose next cell has this cell as its bottom-right corner, over two cycles
    logic        b_valid;
    logic        b_advance;
    logic        b_advance_state;
    logic [3:0]  b_advance_corners;
    logic [3:0]  a_move_corners;
    logic [7:0]  b_match;
    logic [7:0]  match;
    logic [7:0]  restart;
    logic [1:0]  b_group;
    logic        b_bank;
    logic [8:0]  b_x;
    logic [7:0]  b_y;
    logic [79:0] b_top_left;
    logic [79:0] b_top_right;
    logic [79:0] b_bottom_left;
    logic [79:0] b_bottom_right;
    logic [79:0] previous_top [3];
    logic [79:0] previous_bottom [3];

    always_ff @(posedge clk) begin
        b_match       <= match;

        if (a_move_corners[0])
            b_top_left <= previous_top[a_group];
        if (a_move_corners[1])
            b_top_right <= row_above;
        if (a_move_corners[2])
            b_bottom_left <= previous_bottom[a_group];
        if (a_move_corners[3])
            b_bottom_right <= a_cells;

        if (a_move) begin
            b_group        <= a_group;
            b_bank         <= a_bank;
            b_x            <= a_x;
            b_y            <= a_y;
            for (int k = 0; k < 8; k++)
                restart[k] <= (a_x == '0) && (a_y == '0) && (a_group == 2'(GROUP[k]));
            previous_top[a_group]    <= row_above;
            previous_bottom[a_group] <= a_cells;
        end
    end

    // Destination position of each resampled level
    logic                     active [8];
    logic [8:0]               column [8];
    logic [7:0]               row [8];
    logic [POSITION_BITS-1:0] column_quotient [8];
    logic [4:0]               column_remainder [8];
    logic [POSITION_BITS-1:0] row_quotient [8];
    logic [4:0]               row_remainder [8];

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            match[k] = active[k] && (b_group == 2'(GROUP[k]))
                    && (POSITION_BITS'(b_x) == (column_quotient[k] >> 8))
                    && (POSITION_BITS'(b_y) == (row_quotient[k] >> 8));
        end
    end

    // Compare the positions a cycle ahead, which is safe because two advances are never adjacent
    logic       wrap [8];
    logic       last_row [8];
    logic       column_carry [8];
    logic       row_carry [8];
    logic [4:0] column_remainder_step [8];
    logic [4:0] row_remainder_step [8];

    always_ff @(posedge clk) begin
        for (int k = 0; k < 8; k++) begin
            logic [4:0] column_sum;
            logic [4:0] row_sum;

            column_sum               = column_remainder[k] + 5'(STEP_REMAINDER[k]);
            row_sum                  = row_remainder[k] + 5'(STEP_REMAINDER[k]);
            wrap[k]                  <= (column[k] == 9'(DESTINATION_WIDTH[k] - 1));
            last_row[k]              <= (row[k] == 8'(DESTINATION_HEIGHT[k] - 1));
            column_carry[k]          <= (column_sum >= 5'(RATIO_N[k]));
            row_carry[k]             <= (row_sum >= 5'(RATIO_N[k]));
            column_remainder_step[k] <= (column_sum >= 5'(RATIO_N[k])) ? column_sum - 5'(RATIO_N[k]) : column_sum;
            row_remainder_step[k]    <= (row_sum >= 5'(RATIO_N[k])) ? row_sum - 5'(RATIO_N[k]) : row_sum;
        end
    end

    // Step the matched levels as the cell leaves stage B, or restart them at the first cell of their source
    always_ff @(posedge clk) begin
        for (int k = 0; k < 8; k++) begin
            if (b_advance_state && (b_match[k] || restart[k])) begin
                if (restart[k] || wrap[k]) begin
                    column[k]           <= '0;
                    column_quotient[k]  <= POSITION_BITS'(START_QUOTIENT[k]);
                    column_remainder[k] <= 5'(START_REMAINDER[k]);
                end else begin
                    column[k]           <= column[k] + 1'b1;
                    column_quotient[k]  <= column_quotient[k] + POSITION_BITS'(STEP_QUOTIENT[k])
                                         + POSITION_BITS'(column_carry[k]);
                    column_remainder[k] <= column_remainder_step[k];
                end

                if (restart[k]) begin
                    row[k]           <= '0;
                    row_quotient[k]  <= POSITION_BITS'(START_QUOTIENT[k]);
                    row_remainder[k] <= 5'(START_REMAINDER[k]);
                end else if (wrap[k]) begin
                    row[k]           <= row[k] + 1'b1;
                    row_quotient[k]  <= row_quotient[k] + POSITION_BITS'(STEP_QUOTIENT[k]) + POSITION_BITS'(row_carry[k]);
                    row_remainder[k] <= row_remainder_step[k];
                end
            end

            if (rst || abort)
                active[k] <= 1'b0;
            else if (b_advance_state && restart[k])
                active[k] <= 1'b1;
            else if (b_advance_state && b_match[k] && wrap[k] && last_row[k])
                active[k] <= 1'b0;
        end
    end

    // Stage C: issue the matched levels one per cycle, lowest level first, from a queue of up to three
    typedef struct packed {
        logic       bank;
        logic [2:0] index;
        logic [8:0] x;
        logic [7:0] y;
        logic [7:0] fraction_x;
        logic [7:0] fraction_y;
    } job_t;

    logic [1:0]  pending_count;
    logic        credit;
    logic        issue_any;
    logic [$clog2(FIFO_DEPTH):0] occupancy;
    logic [79:0] c_top_left;
    logic [79:0] c_top_right;
    logic [79:0] c_bottom_left;
    logic [79:0] c_bottom_right;
    job_t        queue [3];
    job_t        member [3];
    logic [2:0]  member_match;
    job_t        b_member [3];
    logic [2:0]  b_member_match;
    logic [1:0]  b_match_count;

    assign issue_any = credit && (pending_count != '0);

    // Take the up to three levels of the cell's source, level 3g + m being member m of group g, and register
    // them a cycle before the advance like the match
    always_comb begin
        for (int m = 0; m < 3; m++) begin
            member[m]       = '0;
            member_match[m] = 1'b0;
            for (int k = 0; k < 8; k++)
                if (GROUP[k] * 3 + m == k && b_group == 2'(GROUP[k])) begin
                    member[m]       = '{bank: b_bank, index: 3'(k), x: column[k], y: row[k],
                                        fraction_x: column_quotient[k][7:0], fraction_y: row_quotient[k][7:0]};
                    member_match[m] = match[k];
                end
        end
    end

    always_ff @(posedge clk) begin
        b_member       <= member;
        b_member_match <= member_match;
    end

    assign b_match_count = 2'(b_member_match[0]) + 2'(b_member_match[1]) + 2'(b_member_match[2]);

    // Decide the moves between stages a cycle ahead, so that each is a register driving its wide load
    logic       a_valid_next;
    logic       b_valid_next;
    logic       b_advance_next;
    logic [1:0] pending_after;

    always_comb begin
        a_valid_next   = source_ready ? source_valid : a_valid;
        b_valid_next   = (!b_valid || b_advance) ? a_valid : b_valid;
        pending_after  = pending_count - 2'(issue_any);
        b_advance_next = b_valid && !b_advance
                      && (pending_after == '0
                          || (pending_after == 2'd1 && occupancy < ($clog2(FIFO_DEPTH)+1)'(FIFO_DEPTH - 1)));
        if (rst || abort) begin
            a_valid_next   = 1'b0;
            b_valid_next   = 1'b0;
            b_advance_next = 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        a_valid   <= a_valid_next;
        b_valid   <= b_valid_next;
        b_advance <= b_advance_next;
        a_move    <= a_valid_next && (!b_valid_next || b_advance_next);
    end

    // Keep separate copies for the wide loads, so that synthesis does not merge them back
    (* keep *) always_ff @(posedge clk)
        b_advance_state <= b_advance_next;
    for (genvar corner = 0; corner < 4; corner++) begin : corner_enable
        (* keep *) always_ff @(posedge clk)
            b_advance_corners[corner] <= b_advance_next;
        (* keep *) always_ff @(posedge clk)
            a_move_corners[corner] <= a_valid_next && (!b_valid_next || b_advance_next);
    end

    always_ff @(posedge clk) begin
        if (rst || abort)
            pending_count <= '0;
        else if (b_advance)
            pending_count <= b_match_count;
        else if (issue_any)
            pending_count <= pending_count - 1'b1;

        // Load the matched members in level order, or move the queue on after an issue
        if (b_advance) begin
            queue[0] <= b_member_match[0] ? b_member[0] : b_member_match[1] ? b_member[1] : b_member[2];
            queue[1] <= (b_member_match[0] && b_member_match[1]) ? b_member[1] : b_member[2];
            queue[2] <= b_member[2];
        end else if (issue_any) begin
            queue[0] <= queue[1];
            queue[1] <= queue[2];
        end

        if (b_advance_corners[0])
            c_top_left <= b_top_left;
        if (b_advance_corners[1])
            c_top_right <= b_top_right;
        if (b_advance_corners[2])
            c_bottom_left <= b_bottom_left;
        if (b_advance_corners[3])
            c_bottom_right <= b_bottom_right;
    end

    // Job pipeline, one channel lane per cell byte
    localparam int STAGES = 12;

    logic [STAGES-1:0] stage_valid;
    logic [2:0]        stage_index [STAGES];
    logic              stage_bank [6];
    logic [8:0]        stage_x [STAGES];
    logic [7:0]        stage_y [STAGES];
    logic [79:0]       interpolated;
    logic              fifo_pop;
    logic              fifo_empty;

    always_ff @(posedge clk) begin
        if (rst || abort)
            stage_valid <= '0;
        else
            stage_valid <= {stage_valid[STAGES-2:0], issue_any};

        stage_index[0] <= queue[0].index;
        stage_bank[0]  <= queue[0].bank;
        stage_x[0]     <= queue[0].x;
        stage_y[0]     <= queue[0].y;
        for (int s = 1; s < STAGES; s++) begin
            stage_index[s] <= stage_index[s-1];
            stage_x[s]     <= stage_x[s-1];
            stage_y[s]     <= stage_y[s-1];
        end
        for (int s = 1; s < 6; s++)
            stage_bank[s] <= stage_bank[s-1];
    end

    // Issue registers shared by the lanes
    logic [79:0] job_top_left;
    logic [79:0] job_top_right;
    logic [79:0] job_bottom_left;
    logic [79:0] job_bottom_right;
    logic [7:0]  job_fraction_x;
    logic [7:0]  job_fraction_y;

    always_ff @(posedge clk) begin
        job_top_left     <= c_top_left;
        job_top_right    <= c_top_right;
        job_bottom_left  <= c_bottom_left;
        job_bottom_right <= c_bottom_right;
        job_fraction_x   <= queue[0].fraction_x;
        job_fraction_y   <= queue[0].fraction_y;
    end

    // Delay the vertical fraction to the vertical product
    logic [7:0] fraction_y [4];

    always_ff @(posedge clk) begin
        fraction_y[0] <= job_fraction_y;
        for (int s = 1; s < 4; s++)
            fraction_y[s] <= fraction_y[s-1];
    end

    // Factor memory, one word per bank and level, read by the job's level for all lanes at once
    logic [3:0]  factor_address;
    logic [31:0] factor_word [5];

    always_ff @(posedge clk)
        factor_address <= {stage_bank[5], stage_index[5]};

    for (genvar pair = 0; pair < 5; pair++) begin : factor_memory
        logic [31:0] memory [16];

        always_ff @(posedge clk)
            if (write_valid && write_lanes == 3'(pair))
                memory[{!current_bank, write_level}] <= write_data;

        assign factor_word[pair] = memory[factor_address];
    end

    // Every multiplier takes its operands and leaves its product in its own registers, so that no fabric
    // path runs through it
    for (genvar channel = 0; channel < 10; channel++) begin : lane
        logic        [7:0]  top_left [3];
        logic        [7:0]  bottom_left [3];
        // Take only the product bits that the arithmetic keeps
        /* verilator lint_off UNUSEDSIGNAL */
        logic        [35:0] top_landing;
        logic        [35:0] bottom_landing;
        logic        [35:0] vertical_landing;
        logic        [35:0] scaled_landing;
        /* verilator lint_on UNUSEDSIGNAL */
        logic        [15:0] top_product;
        logic        [15:0] bottom_product;
        logic        [15:0] top [4];
        logic        [15:0] bottom;
        logic        [15:0] vertical_product;
        logic        [7:0]  value;
        logic        [15:0] power_early;
        logic        [12:0] scaled;
        logic        [7:0]  result;

        // Stage 1: differences along both rows
        always_ff @(posedge clk) begin
            top_left[0]    <= job_top_left[8*channel +: 8];
            bottom_left[0] <= job_bottom_left[8*channel +: 8];
        end

        // Stages 2 and 3: horizontal products
        resampler_multiplier #(.SIGNED_A(1)) top_multiplier (
            .clk(clk),
            .a(18'($signed({1'b0, job_top_right[8*channel +: 8]}) - $signed({1'b0, job_top_left[8*channel +: 8]}))),
            .b(18'(job_fraction_x)), .product(top_landing)
        );
        resampler_multiplier #(.SIGNED_A(1)) bottom_multiplier (
            .clk(clk),
            .a(18'($signed({1'b0, job_bottom_right[8*channel +: 8]}) - $signed({1'b0, job_bottom_left[8*channel +: 8]}))),
            .b(18'(job_fraction_x)), .product(bottom_landing)
        );

        always_ff @(posedge clk) begin
            top_product    <= top_landing[15:0];
            bottom_product <= bottom_landing[15:0];
            top_left[1]    <= top_left[0];
            bottom_left[1] <= bottom_left[0];
            top_left[2]    <= top_left[1];
            bottom_left[2] <= bottom_left[1];
        end

        // Stage 4: both rows plus half of the final step, so that 128 need not be added later
        always_ff @(posedge clk) begin
            top[0] <= {8'(top_left[2] + top_product[15:8] + 8'(top_product[7])), !top_product[7], top_product[6:0]};
            bottom <= {8'(bottom_left[2] + bottom_product[15:8] + 8'(bottom_product[7])), !bottom_product[7], bottom_product[6:0]};
        end

        // Stages 5 to 7: vertical difference and product
        resampler_multiplier #(.SIGNED_A(1)) vertical_multiplier (
            .clk(clk), .a(18'($signed({1'b0, bottom}) - $signed({1'b0, top[0]}))),
            .b(18'(fraction_y[3])), .product(vertical_landing)
        );

        always_ff @(posedge clk) begin
            vertical_product <= vertical_landing[23:8];
            top[1]           <= top[0];
            top[2]           <= top[1];
            top[3]           <= top[2];
        end

        // Stage 8: round the interpolated value and fetch the factor
        assign value = 8'((top[3] + vertical_product) >> 8);

        always_ff @(posedge clk)
            power_early <= factor_word[channel / 2][16 * (channel % 2) +: 16];

        // Stages 9 and 10: power-law product
        resampler_multiplier #(.SIGNED_A(0)) power_multiplier (
            .clk(clk), .a(18'(value)), .b(18'(power_early)), .product(scaled_landing)
        );

        always_ff @(posedge clk)
            scaled <= scaled_landing[23:11];

        // Stage 11: round and saturate
        always_ff @(posedge clk)
            if (scaled[12:9] != '0 || (&scaled[8:0]))
                result <= 8'd255;
            else
                result <= scaled[8:1] + 8'(scaled[0]);

        assign interpolated[8*channel +: 8] = result;
    end

    // Output queue, with room reserved for every job in flight
    logic [100:0] fifo_in;
    logic [100:0] fifo_out;
    logic [3:0]   output_level;

    always_comb begin
        output_level = '0;
        for (int k = 0; k < 8; k++)
            if (stage_index[STAGES-1] == 3'(k))
                output_level = 4'(LEVEL[k]);
    end

    assign fifo_in = {output_level, stage_x[STAGES-1], stage_y[STAGES-1], interpolated};

    pyramid_fifo #(
        .WIDTH (101),
        .DEPTH (FIFO_DEPTH)
    ) output_fifo (
        .clk       (clk),
        .rst       (rst),
        .flush     (abort),
        .push      (stage_valid[STAGES-1]),
        .push_data (fifo_in),
        .pop       (fifo_pop),
        .pop_data  (fifo_out),
        .empty     (fifo_empty),
        // Leave the status open because the credit count already bounds the queue
        /* verilator lint_off PINCONNECTEMPTY */
        .full      (),
        .count     ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    assign resampled_valid = !fifo_empty;
    assign fifo_pop        = resampled_valid && resampled_ready;
    assign {resampled_level, resampled_cell_x, resampled_cell_y, resampled_cells} = fifo_out;

    // Count jobs in flight and queued, and grant a credit one cycle late with one entry spare
    always_ff @(posedge clk) begin
        if (rst || abort) begin
            occupancy <= '0;
            credit    <= 1'b0;
        end else begin
            occupancy <= occupancy + ($clog2(FIFO_DEPTH)+1)'(issue_any) - ($clog2(FIFO_DEPTH)+1)'(fifo_pop);
            credit    <= (occupancy < ($clog2(FIFO_DEPTH)+1)'(FIFO_DEPTH - 1));
        end
    end

endmodule

// Registered multiplier

// Keep the multiplier wrapper beside its only user
/* verilator lint_off DECLFILENAME */
module resampler_multiplier #(
    parameter bit SIGNED_A = 1'b0
) (
    input  logic        clk,
    input  logic [17:0] a,
    input  logic [17:0] b,
    output logic [35:0] product
);

    MULT18X18D #(
        .REG_INPUTA_CLK ("CLK0"),
        .REG_INPUTB_CLK ("CLK0"),
        .REG_OUTPUT_CLK ("CLK0"),
        .GSR            ("DISABLED")
    ) multiplier (
        .A0(a[0]), .A1(a[1]), .A2(a[2]), .A3(a[3]), .A4(a[4]), .A5(a[5]), .A6(a[6]), .A7(a[7]), .A8(a[8]),
        .A9(a[9]), .A10(a[10]), .A11(a[11]), .A12(a[12]), .A13(a[13]), .A14(a[14]), .A15(a[15]), .A16(a[16]),
        .A17(a[17]),
        .B0(b[0]), .B1(b[1]), .B2(b[2]), .B3(b[3]), .B4(b[4]), .B5(b[5]), .B6(b[6]), .B7(b[7]), .B8(b[8]),
        .B9(b[9]), .B10(b[10]), .B11(b[11]), .B12(b[12]), .B13(b[13]), .B14(b[14]), .B15(b[15]), .B16(b[16]),
        .B17(b[17]),
        .SIGNEDA(SIGNED_A), .SIGNEDB(1'b0), .SOURCEA(1'b0), .SOURCEB(1'b0),
        .CLK0(clk), .CE0(1'b1), .RST0(1'b0),
        .P0(product[0]), .P1(product[1]), .P2(product[2]), .P3(product[3]), .P4(product[4]), .P5(product[5]),
        .P6(product[6]), .P7(product[7]), .P8(product[8]), .P9(product[9]), .P10(product[10]),
        .P11(product[11]), .P12(product[12]), .P13(product[13]), .P14(product[14]), .P15(product[15]),
        .P16(product[16]), .P17(product[17]), .P18(product[18]), .P19(product[19]), .P20(product[20]),
        .P21(product[21]), .P22(product[22]), .P23(product[23]), .P24(product[24]), .P25(product[25]),
        .P26(product[26]), .P27(product[27]), .P28(product[28]), .P29(product[29]), .P30(product[30]),
        .P31(product[31]), .P32(product[32]), .P33(product[33]), .P34(product[34]), .P35(product[35])
    );

endmodule
/* verilator lint_on DECLFILENAME */
