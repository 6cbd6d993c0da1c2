// Band loader

module band_loader
    import core_pkg::*;
#(
    parameter int FRAME_WIDTH = 640,
    parameter int FRAME_HEIGHT = 480
) (
    input  logic        clk_core,
    input  logic        rst_core,

    // Strip control
    input  logic        start,
    input  logic        stop,
    input  logic [1:0]  slot,
    input  logic [3:0]  level,
    input  logic [3:0]  strip,
    input  logic [6:0]  first_row,
    input  logic [6:0]  end_row,
    input  logic [7:0]  readable_rows,
    input  logic [6:0]  done_row,
    input  logic        hold,
    output logic [7:0]  ready_row,
    output logic        active,
    output logic        reads_idle,

    // Band writes, one port per lane
    output logic [1:0]        write_valid,
    output logic [1:0][3:0]   write_channel,
    output logic [1:0][9:0]   write_address,
    output logic [1:0][17:0]  write_data,
    input  logic [1:0]        write_accept,

    // Row requests and returns on the system clock
    input  logic         clk_sys,
    input  logic         rst_sys,
    output logic         request_valid,
    input  logic         request_ready,
    output row_request_t request,
    input  logic         return_write_valid,
    input  logic [35:0]  return_write_data
);

    localparam int RETURN_DEPTH_LOG2 = 6;
    localparam int RETURN_DEPTH = 1 << RETURN_DEPTH_LOG2;

    // Keep eight words of margin because the read pointer reaches clk_sys through its own synchronizer
    localparam int RETURN_CREDIT = RETURN_DEPTH - 8;
    localparam int HOLD_CYCLES = GROUP_HOLD_MICROSECONDS * CYCLES_PER_MICROSECOND;

    // Count plane and slot bases in 512-word blocks, and row offsets within the largest plane
    localparam int BLOCK_BITS = $clog2(PLANE_ALIGN_WORDS);
    localparam int BASE_BITS = 23 - BLOCK_BITS;
    localparam int OFFSET_BITS = $clog2(cells_x(FRAME_WIDTH, 0) * cells_y(FRAME_HEIGHT, 0) / 4 + 1);

    // Level tables
    logic [8:0]           level_width [LEVELS];
    logic [7:0]           level_height [LEVELS];
    logic [BASE_BITS-1:0] level_first_plane [LEVELS];
    logic [BASE_BITS-1:0] level_plane_size [LEVELS];

    for (genvar l = 0; l < LEVELS; l++) begin : g_level
        assign level_width[l]       = 9'(cells_x(FRAME_WIDTH, l));
        assign level_height[l]      = 8'(cells_y(FRAME_HEIGHT, l));
        assign level_first_plane[l] = BASE_BITS'(plane_base(FRAME_WIDTH, FRAME_HEIGHT, l, 0) / PLANE_ALIGN_WORDS);
        assign level_plane_size[l]  = BASE_BITS'(plane_stride(FRAME_WIDTH, FRAME_HEIGHT, l) / PLANE_ALIGN_WORDS);
    end


    // Strip geometry
    logic [3:0]  strip_level;
    logic [1:0]  strip_slot;
    logic [8:0]  byte_start;
    logic [6:0]  word_start;
    logic [1:0]  byte_offset;
    logic [5:0]  strip_width;
    logic [3:0]  row_words;
    logic [6:0]  stride;
    logic [7:0]  first_cell_row;
    logic [7:0]  height;
    logic [3:0]  sequence_number;
    logic [3:0]  strip_number;
    logic [2:0]  strip_group;

    logic [8:0]  remaining_width;

    // Step through the strip level's planes by adding the plane size, instead of a table of every plane
    logic [BASE_BITS-1:0] first_plane, plane_size;

    always_ff @(posedge clk_core) begin
        first_plane <= level_first_plane[strip_level];
        plane_size  <= level_plane_size[strip_level];
    end
    logic [8:0]  last_byte;

    logic [8:0]  strip_level_width;

    // Take the strip's width in registered steps, because it only changes at a start
    always_ff @(posedge clk_core) begin
        strip_level_width <= level_width[strip_level];
        remaining_width   <= strip_level_width - byte_start;
    end
    assign last_byte = byte_start + 9'(strip_width) - 9'd1;

    // Fetch state
    typedef enum logic [1:0] {FETCH_IDLE, FETCH_SEEK, FETCH_RUN} fetch_state_t;
    fetch_state_t fetch_state;

    logic [3:0]  base_channel;
    logic [3:0]  lookup_channel;
    logic        lookup_valid;
    logic [BASE_BITS-1:0] plane_lookup;
    logic [BASE_BITS-1:0] strip_offset;

    always_ff @(posedge clk_core) strip_offset <= BASE_BITS'(slot_base(strip_slot) >> BLOCK_BITS);
    logic [BASE_BITS-1:0]   channel_base [CHANNELS];
    logic [7:0]             fetch_row;
    logic                   seek_rows;
    logic [3:0]             fetch_channel;
    logic                   channel_last;
    logic [OFFSET_BITS-1:0] row_offset;
    logic [22:0]            command_address;
    logic [22:0] push_address;
    logic [11:0] push_key;
    logic [RETURN_DEPTH_LOG2:0] outstanding;
    logic        command_push;
    logic        command_ready;
    logic        command_room;
    logic        drained;
    logic        row_allowed;
    logic        holding;
    logic [12:0] hold_count;
    logic        credit_ok;
    logic        issue_row;
    logic        word_pop;
    logic        fifo_valid, fifo_take;

    // Form the next request's address from registers, because it is used two cycles after a request at the earliest
    always_ff @(posedge clk_core) begin
        command_address[BLOCK_BITS-1:0] <= row_offset[BLOCK_BITS-1:0];
        command_address[22:BLOCK_BITS]  <= channel_base[fetch_channel] + BASE_BITS'(row_offset >> BLOCK_BITS);
    end

    // Register the row checks and their limits, which may lag because the limits only grow and a split only
    // shortens the strip, and a start spends more cycles seeking than the two registers take
    logic [8:0] end_limit, done_limit;

    always_ff @(posedge clk_core) begin
        end_limit  <= {1'b0, end_row, 1'b0} + 9'd21;
        done_limit <= {1'b0, done_row, 1'b0} + 9'd30;
    end

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) row_allowed <= 1'b0;
        else          row_allowed <= (fetch_row < height)
                                  && (fetch_row < readable_rows)
                                  && ({1'b0, fetch_row} <= end_limit)
                                  && ({1'b0, fetch_row} <= done_limit);
    end

    // Compare the count with the credit left for one more row, which changes only at a strip start, so that no
    // adder lies ahead of the issue decision
    logic [RETURN_DEPTH_LOG2:0] row_limit;

    always_ff @(posedge clk_core) row_limit <= (RETURN_DEPTH_LOG2+1)'(RETURN_CREDIT) - (RETURN_DEPTH_LOG2+1)'(row_words);

    assign credit_ok = outstanding <= row_limit;

    // Judge every condition of a request a cycle ahead, so that the request is one gate of registers
    // A push in that cycle blocks the judgement, because the count and the row checks have not seen it yet
    logic request_ok;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) request_ok <= 1'b0;
        else          request_ok <= (fetch_state == FETCH_RUN) && !command_push && row_allowed && credit_ok
                                 && drained && !holding && !start && !stop;
    end

    assign issue_row = request_ok && !command_push && !start && !stop;

    // Hold the first fetch while the group's other strips wait to start, so that the group starts in step
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core)                               hold_count <= '0;
        else if (start)                             hold_count <= '0;
        else if (hold_count != 13'(HOLD_CYCLES))    hold_count <= hold_count + 1'b1;
    end

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core)        holding <= 1'b0;
        else if (start)      holding <= 1'b1;
        else if (fetch_state == FETCH_RUN && (!hold || hold_count == 13'(HOLD_CYCLES))) holding <= 1'b0;
    end

    // Tell the group fetch whether a request of this strip is on its way
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) active <= 1'b0;
        else          active <= (fetch_state == FETCH_SEEK) || command_push
                             || (fetch_state == FETCH_RUN && row_allowed && !holding);
    end

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            fetch_state     <= FETCH_IDLE;
            sequence_number <= '0;
            command_push    <= 1'b0;
            base_channel    <= '0;
            lookup_valid    <= 1'b0;
            fetch_row       <= '0;
            seek_rows       <= 1'b0;
            fetch_channel   <= '0;
            channel_last    <= 1'b0;
            height          <= '0;
        end else begin
            if (command_push && command_ready) command_push <= 1'b0;

            if (stop) begin
                fetch_state <= FETCH_IDLE;
            end else if (start) begin
                sequence_number <= sequence_number + 1'b1;
                height          <= level_height[level];
                fetch_row       <= '0;
                seek_rows       <= first_row != '0;
                fetch_channel   <= '0;
                channel_last    <= 1'b0;
                base_channel    <= 4'd15;
                lookup_valid    <= 1'b0;
                fetch_state     <= FETCH_SEEK;
            end else begin
                case (fetch_state)
                    FETCH_SEEK: begin
                        // Step to the first row and through the channels, then start requesting
                        // Keep whether the row is short of the first row in a flag, so that the row's enable has no compare
                        if (seek_rows) begin
                            fetch_row <= fetch_row + 1'b1;
                            seek_rows <= fetch_row + 8'd1 != first_cell_row;
                        end
                        lookup_valid <= 1'b0;
                        if (base_channel == 4'd15) begin
                            base_channel <= '0;
                        end else if (base_channel != 4'(CHANNELS)) begin
                            lookup_valid <= 1'b1;
                            base_channel <= base_channel + 1'b1;
                        end
                        if (!seek_rows && base_channel == 4'(CHANNELS) && !lookup_valid) begin
                            fetch_state <= FETCH_RUN;
                        end
                    end

                    FETCH_RUN: begin
                        // Request one plane row of one channel
                        // Step the row from a flag kept with the channel, so the row's enable has no compare
                        if (issue_row) begin
                            command_push <= 1'b1;
                            channel_last <= fetch_channel == 4'(CHANNELS - 2);
                            if (channel_last) begin
                                fetch_channel <= '0;
                                fetch_row     <= fetch_row + 1'b1;
                            end else begin
                                fetch_channel <= fetch_channel + 1'b1;
                            end
                        end
                    end

                    default: ;
                endcase
            end
        end
    end

`ifndef SYNTHESIS
    // Check the row flag against the compare that it replaces
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (!rst_core && !start && fetch_state == FETCH_SEEK)
            assert (seek_rows == (fetch_row != first_cell_row))
                else $fatal(1, "seek flag %0d at row %0d of %0d", seek_rows, fetch_row, first_cell_row);
    end
`endif

    // Keep the strip geometry and addresses without reset, because no request leaves before a start loads them
    always_ff @(posedge clk_core) begin
        if (start) begin
            strip_level    <= level;
            strip_slot     <= slot;
            byte_start     <= strip_byte(strip);
            strip_number   <= strip;
            strip_group    <= 3'(strip / 4'd3);
            word_start     <= 7'(strip_byte(strip) >> 2);
            byte_offset    <= strip[0] ? 2'd2 : 2'd0;
            stride         <= 7'(level_width[level] >> 2);
            first_cell_row <= {first_row, 1'b0};
            row_offset     <= '0;
        end else if (fetch_state == FETCH_SEEK) begin
            // Derive the strip's width on the way, and add the strip's slot to each plane a cycle after stepping to it
            strip_width <= (remaining_width > 9'd32) ? 6'd32 : 6'(remaining_width);
            row_words   <= 4'((last_byte >> 2) - 9'(word_start) + 9'd1);
            if (seek_rows) row_offset <= row_offset + OFFSET_BITS'(stride);
            if (base_channel != 4'd15 && base_channel != 4'(CHANNELS)) begin
                plane_lookup   <= (base_channel == '0) ? first_plane : plane_lookup + plane_size;
                lookup_channel <= base_channel;
            end
            if (lookup_valid) channel_base[lookup_channel] <= plane_lookup + strip_offset;
        end else if (fetch_state == FETCH_RUN && issue_row) begin
            push_address <= command_address;
            push_key     <= {fetch_row, fetch_channel};
            if (channel_last) row_offset <= row_offset + OFFSET_BITS'(stride);
        end
    end

    // Count words requested and not yet read from the return FIFO, whose room is what the credit guards, so that the
    // lanes' pop stays off the count's adder
    // Subtract each read a cycle late, because the read comes from the FIFO's pointer compare beside its block RAM,
    // and a count that falls late only holds back a request or the drain flag
    logic fifo_taken;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            fifo_taken  <= 1'b0;
            outstanding <= '0;
        end else begin
            fifo_taken  <= fifo_take;
            outstanding <= outstanding
                         + ((command_push && command_ready) ? (RETURN_DEPTH_LOG2+1)'(row_words) : '0)
                         - (RETURN_DEPTH_LOG2+1)'(fifo_taken);
        end
    end

    // Report when every requested word has come back, stale ones included
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) reads_idle <= 1'b1;
        else          reads_idle <= outstanding == '0 && !command_push;
    end

    // Hold a new strip's requests until the old strip's returns are drained
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core)               drained <= 1'b1;
        else if (start)             drained <= (outstanding == '0);
        else if (outstanding == '0) drained <= 1'b1;
    end

    // Cross row requests to the group fetch
    row_request_t command;
    logic [3:0]   command_level;

    // Leave the FIFO's ready open, because the registered room below replaces it
    /* verilator lint_off UNUSEDSIGNAL */
    logic         command_fifo_ready;
    /* verilator lint_on UNUSEDSIGNAL */

    always_comb begin
        command.row_address     = push_address;
        command.word_start      = word_start;
        command.words           = row_words;
        command.sequence_number = sequence_number;
        command.slot            = strip_slot;
        command.level           = strip_level;
        command.group           = strip_group;
        command.strip           = strip_number;
        command.row             = push_key[11:4];
        command.channel         = push_key[3:0];
    end

    // Judge room from the level two cycles old, keeping two entries spare for the pushes that level has not seen,
    // because the level comes through the FIFO's Gray decode and subtractor
    logic [3:0] command_level_seen;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            command_level_seen <= '0;
            command_room       <= 1'b0;
        end else begin
            command_level_seen <= command_level;
            command_room       <= command_level_seen <= 4'd5;
        end
    end

    assign command_ready = command_room;

    // The room flag is cleared by the reset, so no command is pushed while the core is in reset
    async_fifo #(.WIDTH($bits(row_request_t)), .DEPTH_LOG2(3), .WRITE_HELD_IN_RESET(1'b1)) u_command_fifo (
        .write_clk(clk_core), .write_rst(rst_core),
        .write_valid(command_push && command_room), .write_ready(command_fifo_ready),
        .write_data(command), .write_level(command_level),
        .read_clk(clk_sys), .read_rst(rst_sys),
        .read_valid(request_valid), .read_ready(request_ready), .read_data(request)
    );

    // Cross returns to the core
    logic        return_valid;
    logic [31:0] return_word;
    logic [35:0] held_word;
    logic        staged_valid, held_valid, hold_move, stage_move;

    // Read each word through the block RAM's read and output registers into a fabric register, because the block RAM
    // may be placed far from the lanes and its output register leaves the whole route to the next one
    return_fifo #(.DEPTH_LOG2(RETURN_DEPTH_LOG2)) u_return_fifo (
        .write_clk(clk_sys), .write_rst(rst_sys),
        .write_valid(return_write_valid), .write_data(return_write_data),
        .read_clk(clk_core), .read_rst(rst_core),
        .read_valid(fifo_valid), .read_ready(fifo_take), .read_advance(hold_move), .read_data(held_word)
    );

    // Move a word into each block RAM register only when it or the register after it is empty, so that the memory's
    // enables never wait on the lanes, which still leaves two words every three cycles
    assign fifo_take  = fifo_valid && (!staged_valid || !held_valid);
    assign hold_move  = staged_valid && (!held_valid || !return_valid);
    assign stage_move = held_valid && (!return_valid || word_pop);

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            staged_valid <= 1'b0;
            held_valid   <= 1'b0;
            return_valid <= 1'b0;
        end else begin
            if (fifo_take)       staged_valid <= 1'b1;
            else if (hold_move)  staged_valid <= 1'b0;
            if (hold_move)       held_valid   <= 1'b1;
            else if (stage_move) held_valid   <= 1'b0;
            if (stage_move)      return_valid <= 1'b1;
            else if (word_pop)   return_valid <= 1'b0;
        end
    end

    // Compare the sequence number as the word moves in, so the lanes' push sees a flag
    // A start clears the flag, because a word already past the memory belongs to the old strip
    logic return_fresh;

    always_ff @(posedge clk_core) begin
        if (stage_move) return_word <= held_word[31:0];

        if (start)           return_fresh <= 1'b0;
        else if (stage_move) return_fresh <= held_word[35:32] == sequence_number;
    end

    // Integrator state
    typedef enum logic [1:0] {INTEGRATE_IDLE, INTEGRATE_ZERO, INTEGRATE_RUN} integrate_state_t;
    integrate_state_t integrate_state;

    // Lane l integrates channel 2p + l of channel pair p, so the channels keep their request order
    localparam int LANES = 2;
    localparam int PAIRS = CHANNELS / LANES;

    logic              lane_push;
    logic              stream_lane;
    logic [3:0]        stream_index;
    logic              word_fresh;
    logic [LANES-1:0]  lane_room;
    logic [LANES-1:0]  lane_ready;
    logic              pair_load;
    logic [LANES-1:0][31:0] word;
    logic        word_loaded;
    logic [1:0]  word_byte;
    logic        byte_last;
    logic [3:0]  word_index;
    logic        word_last;
    logic [2:0]  integrate_pair;
    logic        pair_last;
    logic [7:0]  integrate_row;
    logic        first_integral;
    logic [4:0]  zero_column;
    logic [2:0]  zero_pair;
    logic [LANES-1:0][17:0] prefix;
    logic [LANES-1:0][17:0] prefix_next;
    logic [3:0]  queue_count [LANES];
    logic        queue_room;
    logic        step;
    logic signed [7:0] cell_column;
    logic signed [7:0] last_column;
    logic        cell_inside;
    logic        column_zero;

    assign word_fresh = return_fresh;

    // Keep the index of a plane row's last word in a register, because the word count only changes at a start
    logic [3:0] last_word;

    always_ff @(posedge clk_core) last_word <= row_words - 1'b1;

    // Drop stale and idle returns, and pass fresh ones to the lane of their channel while it has room
    assign lane_push = return_valid && word_fresh && integrate_state != INTEGRATE_IDLE && lane_room[stream_lane];
    assign word_pop  = return_valid && (integrate_state == INTEGRATE_IDLE || !word_fresh || lane_room[stream_lane]);

    // Alternate the lanes at every plane row of the stream, because the requests step through the channels in order
    always_ff @(posedge clk_core) begin
        if (start) begin
            stream_lane  <= 1'b0;
            stream_index <= '0;
        end else if (lane_push) begin
            if (stream_index == last_word) begin
                stream_index <= '0;
                stream_lane  <= !stream_lane;
            end else begin
                stream_index <= stream_index + 1'b1;
            end
        end
    end

    // Buffer each lane's words, because a lane's plane row arrives while the other lane's row is still integrated
    for (genvar l = 0; l < LANES; l++) begin : g_lane_buffer
        logic [31:0] buffer [16];
        logic [3:0]  buffer_head, buffer_tail;
        logic [4:0]  buffer_count;
        logic        push, pop;

        assign push = lane_push && stream_lane == 1'(l);
        assign pop  = pair_load;

        always_ff @(posedge clk_core) begin
            if (push) buffer[buffer_tail] <= return_word;
            if (pop)  word[l] <= buffer[buffer_head];
        end

        // Work out both neighbours of the count from its register, so that push and pop only select one
        logic [4:0] count_up, count_down;

        assign count_up   = buffer_count + 5'd1;
        assign count_down = buffer_count - 5'd1;

        always_ff @(posedge clk_core or posedge rst_core) begin
            if (rst_core) begin
                buffer_head  <= '0;
                buffer_tail  <= '0;
                buffer_count <= '0;
            end else if (start || stop) begin
                buffer_head  <= '0;
                buffer_tail  <= '0;
                buffer_count <= '0;
            end else begin
                if (push) buffer_tail <= buffer_tail + 1'b1;
                if (pop)  buffer_head <= buffer_head + 1'b1;
                if (push && !pop)      buffer_count <= count_up;
                else if (pop && !push) buffer_count <= count_down;
            end
        end

        // Judge room from the count a cycle old, which leaves one entry for the push that count has not seen
        always_ff @(posedge clk_core or posedge rst_core) begin
            if (rst_core) lane_room[l] <= 1'b0;
            else          lane_room[l] <= buffer_count < 5'd15;
        end

        assign lane_ready[l] = buffer_count != '0;
    end

    // Judge queue room from counts a cycle old, leaving space for the two stages and one more step
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) queue_room <= 1'b0;
        else          queue_room <= queue_count[0] < 4'd4 && queue_count[1] < 4'd4;
    end

    assign step      = (integrate_state == INTEGRATE_RUN) && word_loaded && queue_room;
    assign pair_load = (integrate_state == INTEGRATE_RUN) && (&lane_ready)
                    && (!word_loaded || (step && byte_last));

    for (genvar l = 0; l < LANES; l++) begin : g_prefix
        assign prefix_next[l] = (column_zero ? 18'd0 : prefix[l]) + 18'(word[l][8*word_byte +: 8]);
    end

    // Row memory of the previous integral row, both lanes' columns side by side in one word
    (* no_rw_check *) logic [LANES*18-1:0] row_memory [512];
    logic [LANES-1:0][17:0] previous;
    logic        stage_valid;
    logic [2:0]  stage_pair;
    logic [4:0]  stage_column;
    logic [4:0]  stage_ring_row;
    logic        stage_first;
    logic        stage_last;
    logic [LANES-1:0][17:0] stage_prefix;
    logic [LANES-1:0][17:0] integral;

    logic        late_valid;
    logic [2:0]  late_pair;
    logic [4:0]  late_column;
    logic [4:0]  late_ring_row;
    logic        late_first;
    logic        late_last;
    logic [LANES-1:0][17:0] late_prefix;
    logic [LANES-1:0][17:0] late_previous;

    always_ff @(posedge clk_core) begin
        previous <= row_memory[{1'b0, integrate_pair, cell_column[4:0]}];
        if (late_valid) row_memory[{1'b0, late_pair, late_column}] <= integral;
    end

    // Register the row memory output before the add because the block RAM output is slow
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) late_valid <= 1'b0;
        else          late_valid <= stage_valid && !stop && !start;
    end

    always_ff @(posedge clk_core) begin
        late_pair     <= stage_pair;
        late_column   <= stage_column;
        late_ring_row <= stage_ring_row;
        late_first    <= stage_first;
        late_last     <= stage_last;
        late_prefix   <= stage_prefix;
        late_previous <= previous;
    end

    for (genvar l = 0; l < LANES; l++) begin : g_integral
        assign integral[l] = (late_first ? 18'd0 : late_previous[l]) + late_prefix[l];
    end

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            integrate_state <= INTEGRATE_IDLE;
            word_loaded     <= 1'b0;
            stage_valid     <= 1'b0;
        end else begin
            stage_valid <= 1'b0;

            if (stop) begin
                integrate_state <= INTEGRATE_IDLE;
                word_loaded     <= 1'b0;
            end else if (start) begin
                integrate_state <= INTEGRATE_ZERO;
                word_loaded     <= 1'b0;
            end else begin
                if (pair_load)                      word_loaded <= 1'b1;
                else if (step && byte_last)         word_loaded <= 1'b0;

                case (integrate_state)
                    INTEGRATE_ZERO: begin
                        if (queue_room) begin
                            stage_valid <= 1'b1;
                            if (zero_column == 5'd31 && zero_pair == 3'(PAIRS - 1)) integrate_state <= INTEGRATE_RUN;
                        end
                    end

                    INTEGRATE_RUN: begin
                        if (step && cell_inside) stage_valid <= 1'b1;
                    end

                    default: ;
                endcase
            end
        end
    end

`ifndef SYNTHESIS
    // Check the last-byte flag against the byte count that it stands for
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (!rst_core && !start && integrate_state == INTEGRATE_RUN)
            assert (byte_last == (word_byte == 2'd3))
                else $fatal(1, "last byte flag %0d at byte %0d", byte_last, word_byte);
    end
`endif

    // Keep the integrator's counters and sums without reset, because a start loads every one that is read
    always_ff @(posedge clk_core) begin
        last_column <= 8'(signed'({2'b0, strip_width})) - 8'sd1;

        if (start) begin
            word_byte      <= '0;
            byte_last      <= 1'b0;
            word_index     <= '0;
            word_last      <= 1'b0;
            integrate_pair <= '0;
            pair_last      <= 1'b0;
            integrate_row  <= {first_row, 1'b0};
            first_integral <= 1'b1;
            zero_column    <= '0;
            zero_pair      <= '0;
            cell_column    <= strip[0] ? -8'sd2 : 8'sd0;
            column_zero    <= !strip[0];
            cell_inside    <= !strip[0];
        end else if (!stop) begin
            case (integrate_state)
                INTEGRATE_ZERO: begin
                    // Clear the first integral row of every channel
                    if (queue_room) begin
                        stage_pair     <= zero_pair;
                        stage_column   <= zero_column;
                        stage_ring_row <= integrate_row[4:0];
                        stage_first    <= 1'b1;
                        stage_prefix   <= '0;
                        stage_last     <= (zero_pair == 3'(PAIRS - 1)) && (zero_column == 5'd31);
                        zero_column    <= zero_column + 1'b1;
                        if (zero_column == 5'd31) zero_pair <= zero_pair + 1'b1;
                    end
                end

                INTEGRATE_RUN: begin
                    // Add one cell of each lane to its row prefix and previous integral
                    if (step) begin
                        if (cell_inside) begin
                            stage_pair     <= integrate_pair;
                            stage_column   <= cell_column[4:0];
                            stage_ring_row <= 5'(integrate_row + 1'b1);
                            stage_first    <= first_integral;
                            stage_last     <= pair_last && (cell_column == last_column);
                            stage_prefix   <= prefix_next;
                            prefix         <= prefix_next;
                        end
                        // Count the cell column along, restarting at each plane row
                        word_byte   <= word_byte + 1'b1;
                        byte_last   <= word_byte == 2'd2;
                        cell_column <= cell_column + 8'sd1;
                        column_zero <= cell_column == -8'sd1;
                        // Enter the strip after column -1 and leave it after its last column, which needs equality
                        // compares only, because the column steps by one
                        if (cell_column == -8'sd1)           cell_inside <= 1'b1;
                        else if (cell_column == last_column) cell_inside <= 1'b0;
                        if (byte_last) begin
                            // Step the plane row and the pair from flags kept with their counters, so that the
                            // counters' enables need no compare
                            if (word_last) begin
                                word_index  <= '0;
                                word_last   <= 1'b0;
                                cell_column <= -8'(signed'({6'b0, byte_offset}));
                                column_zero <= byte_offset == 2'd0;
                                cell_inside <= byte_offset == 2'd0;
                                pair_last   <= integrate_pair == 3'(PAIRS - 2);
                                if (pair_last) begin
                                    integrate_pair <= '0;
                                    integrate_row  <= integrate_row + 1'b1;
                                    first_integral <= 1'b0;
                                end else begin
                                    integrate_pair <= integrate_pair + 1'b1;
                                end
                            end else begin
                                word_index <= word_index + 1'b1;
                                word_last  <= word_index + 1'b1 == last_word;
                            end
                        end
                    end
                end

                default: ;
            endcase
        end
    end

    // Queue each lane's band writes until the engine leaves its channel free
    logic [LANES-1:0] queue_push;
    logic [LANES-1:0] write_last;
    logic [LANES-1:0] last_taken;
    logic [LANES-1:0] row_written;

    for (genvar l = 0; l < LANES; l++) begin : g_write_queue
        logic [32:0] queue [8];
        logic [2:0]  queue_head, queue_tail;
        logic        queue_take;

        assign queue_push[l] = late_valid && !stop && !start;

        always_ff @(posedge clk_core) begin
            if (queue_push[l]) queue[queue_tail] <= {late_last, late_pair, 1'(l), late_ring_row, late_column, integral[l]};
        end

        // Present the head write from a register, so the band memories and the accept see only flops
        assign queue_take = (queue_count[l] != '0) && (!write_valid[l] || write_accept[l]);

        always_ff @(posedge clk_core) begin
            if (queue_take) {write_last[l], write_channel[l], write_address[l], write_data[l]} <= queue[queue_head];
        end

        // Select the count's next value like the lane buffers do, because the take hangs on the engine's port
        logic [3:0] count_up, count_down;

        assign count_up   = queue_count[l] + 4'd1;
        assign count_down = queue_count[l] - 4'd1;

        always_ff @(posedge clk_core or posedge rst_core) begin
            if (rst_core) begin
                queue_head     <= '0;
                queue_tail     <= '0;
                queue_count[l] <= '0;
                write_valid[l] <= 1'b0;
            end else if (start || stop) begin
                queue_head     <= '0;
                queue_tail     <= '0;
                queue_count[l] <= '0;
                write_valid[l] <= 1'b0;
            end else begin
                if (queue_push[l]) queue_tail <= queue_tail + 1'b1;
                if (queue_take)    queue_head <= queue_head + 1'b1;
                if (queue_take)             write_valid[l] <= 1'b1;
                else if (write_accept[l])   write_valid[l] <= 1'b0;
                if (queue_push[l] && !queue_take)      queue_count[l] <= count_up;
                else if (queue_take && !queue_push[l]) queue_count[l] <= count_down;
            end
        end

        assign last_taken[l] = write_valid[l] && write_accept[l] && write_last[l];
    end

    // Count a row ready once both lanes have written its last cell, which they do within a few cycles of each other
    logic [LANES-1:0] row_finished;

    assign row_finished = row_written | last_taken;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            ready_row   <= '0;
            row_written <= '0;
        end else if (start || stop) begin
            ready_row   <= {first_row, 1'b0};
            row_written <= '0;
        end else if (&row_finished) begin
            ready_row   <= ready_row + 1'b1;
            row_written <= '0;
        end else begin
            row_written <= row_finished;
        end
    end

endmodule
