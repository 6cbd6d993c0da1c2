// Pyramid writer

module pyramid_writer #(
    parameter int FRAME_WIDTH  = 640,
    parameter int FRAME_HEIGHT = 480
) (
    input  logic              clk,
    input  logic              rst,
    input  logic              frame_start,
    input  logic [1:0]        frame_slot,
    // Keep the specification's signal name, which is also a C library function
    /* verilator lint_off SYMRSVDWORD */
    input  logic              abort,
    /* verilator lint_on SYMRSVDWORD */

    input  logic              computed_valid,
    output logic              computed_ready,
    input  logic [3:0]        computed_level,
    input  logic [8:0]        computed_cell_x,
    input  logic [7:0]        computed_cell_y,
    input  logic [79:0]       computed_cells,

    input  logic              resampled_valid,
    output logic              resampled_ready,
    input  logic [3:0]        resampled_level,
    input  logic [8:0]        resampled_cell_x,
    input  logic [7:0]        resampled_cell_y,
    input  logic [79:0]       resampled_cells,

    output logic              cmd_valid,
    input  logic              cmd_ready,
    output logic              cmd_write,
    output logic [22:0]       cmd_address,
    output logic [5:0]        cmd_length,
    output logic [7:0]        cmd_tag,
    output logic [31:0]       write_data,
    output logic              write_valid,
    input  logic              write_ready,
    input  logic              write_done,

    output logic [10:0][7:0]  rows_readable,
    output logic [10:0]       rows_changed,
    output logic              cell_discarded,
    output logic              idle
);

    // Slot layout
    typedef int table_t [11];

    localparam table_t IMAGE_P = '{1, 17, 7, 3, 1, 2, 7, 3, 1, 1, 3};
    localparam table_t IMAGE_Q = '{1, 20, 10, 5, 2, 5, 20, 10, 4, 5, 20};
    localparam int     PLANE_ALIGNMENT = 512;
    localparam int     DATA_DEPTH      = 16;
    localparam int     PENDING_DEPTH   = 32;

    function automatic table_t cell_width();
        table_t value;
        for (int l = 0; l < 11; l++)
            value[l] = FRAME_WIDTH / 2 * IMAGE_P[l] / IMAGE_Q[l];
        return value;
    endfunction

    function automatic table_t plane_stride();
        table_t value;
        for (int l = 0; l < 11; l++) begin
            value[l] = (FRAME_WIDTH / 2 * IMAGE_P[l] / IMAGE_Q[l]) / 4 * (FRAME_HEIGHT / 2 * IMAGE_P[l] / IMAGE_Q[l]);
            // Take an odd number of 2 KB blocks, so consecutive planes start in different banks
            value[l] = ((value[l] + PLANE_ALIGNMENT - 1) / PLANE_ALIGNMENT | 1) * PLANE_ALIGNMENT;
        end
        return value;
    endfunction

    function automatic table_t level_base();
        table_t value;
        table_t stride;
        stride = plane_stride();
        value[0] = 0;
        for (int l = 1; l < 11; l++)
            value[l] = value[l-1] + 10 * stride[l-1];
        return value;
    endfunction

    localparam table_t CELL_WIDTH   = cell_width();
    localparam table_t PLANE_STRIDE = plane_stride();
    localparam table_t LEVEL_BASE   = level_base();

    function automatic logic [22:0] slot_base(logic [1:0] slot);
        case (slot)
            2'd1:    return 23'h0B0000;
            2'd2:    return 23'h160000;
            default: return 23'h000000;
        endcase
    endfunction

    // Frame state
    logic [1:0] slot;
    logic [2:0] epoch;
    logic       aborting;
    logic       drained;

    always_ff @(posedge clk) begin
        if (rst) begin
            slot     <= '0;
            epoch    <= '0;
            aborting <= 1'b0;
        end else begin
            if (frame_start)
                slot <= frame_slot;
            if (frame_start || abort)
                epoch <= epoch + 1'b1;
            if (abort)
                aborting <= 1'b1;
            else if (drained)
                aborting <= 1'b0;
        end
    end

    // Gather position of each level, in distributed RAM with a valid bit that a frame start clears
    typedef struct packed {
        logic [14:0] word_count;
        logic [2:0]  block_first;
        logic        buffer;
    } position_t;

    position_t   position [11];
    position_t   current_position;
    logic [10:0] position_valid;
    logic [1:0]  busy [11];
    logic        clear_busy;
    logic [3:0]  clear_level;
    logic        clear_buffer;

    // Stage S: take a cell from either stream in turn
    logic        take;
    logic        s_load;
    logic        s_valid;
    logic        s_go;
    logic        s_move;
    logic        s_write;
    logic        s_keep;
    logic        pick_resampled;
    logic        prefer_resampled;
    logic        entry_valid;
    logic        entry_phase;
    logic        accept;
    logic [3:0]  s_level;
    logic [8:0]  s_x;
    logic [7:0]  s_y;
    logic [79:0] s_cells;

    assign s_move          = s_go && take;
    assign s_write         = s_move && s_keep;
    assign s_load          = !rst && !aborting && !abort && (!s_valid || s_move);
    assign pick_resampled  = resampled_valid && (prefer_resampled || !computed_valid);
    assign computed_ready  = s_load && !pick_resampled;
    assign resampled_ready = s_load && pick_resampled;
    assign accept          = s_load && (computed_valid || resampled_valid);

    always_ff @(posedge clk) begin
        if (rst || abort || drained)
            s_valid <= 1'b0;
        else if (s_load)
            s_valid <= computed_valid || resampled_valid;

        if (rst)
            prefer_resampled <= 1'b0;
        else if (accept)
            prefer_resampled <= !pick_resampled;

        // The entry stage is free in every cycle but the one after a move, because a cell takes two cycles
        if (rst)
            take <= 1'b1;
        else
            take <= !s_move;

        if (s_load) begin
            s_level <= pick_resampled ? resampled_level  : computed_level;
            s_x     <= pick_resampled ? resampled_cell_x : computed_cell_x;
            s_y     <= pick_resampled ? resampled_cell_y : computed_cell_y;
            s_cells <= pick_resampled ? resampled_cells  : computed_cells;
        end
    end

    // Look up the level one cycle ahead, which is safe because its state changes only when a cell moves on
    logic        s_buffer;
    logic [14:0] s_position;
    logic [14:0] s_next_position;
    logic [2:0]  s_first;
    logic        s_row_end;
    logic        s_block_end;
    logic        lookup_row_end;
    logic        lookup_keep;

    // Compare with every level's last column, which is faster than selecting the width first
    always_comb begin
        lookup_row_end = 1'b0;
        for (int l = 0; l < 11; l++)
            if (s_level == 4'(l) && s_x == 9'(CELL_WIDTH[l] - 1))
                lookup_row_end = 1'b1;
    end

    // Keep a level's cells from its cell (0, 0) after a frame start up to the next cell (0, 0). A cell with no
    // start for its frame is discarded, because it would land in the slot of another frame or in the wrong row.
    logic [10:0] level_armed;
    logic [10:0] level_open;

    assign lookup_keep = (s_x == '0 && s_y == '0) ? level_armed[s_level] : level_open[s_level];

    always_ff @(posedge clk) begin
        if (rst || abort) begin
            level_armed <= '0;
            level_open  <= '0;
        end else if (frame_start) begin
            level_armed <= '1;
            level_open  <= '0;
        end else if (s_move) begin
            level_armed[s_level] <= 1'b0;
            level_open[s_level]  <= s_keep;
        end
    end

    // Report each discarded cell, so that frame control drops the frame it belongs to
    always_ff @(posedge clk) begin
        if (rst)
            cell_discarded <= 1'b0;
        else
            cell_discarded <= s_move && !s_keep && !abort;
    end

    always_ff @(posedge clk) begin
        if (rst)
            s_go <= 1'b0;
        else
            s_go <= s_valid && !s_move && !aborting && !abort && !frame_start && !drained
                 && !busy[s_level][current_position.buffer];

        s_buffer        <= current_position.buffer;
        s_position      <= current_position.word_count;
        s_next_position <= current_position.word_count + 1'b1;
        s_first         <= current_position.block_first;
        s_row_end       <= lookup_row_end;
        s_keep          <= lookup_keep;
    end

    assign s_block_end = (s_x[1:0] == 2'd3) && (s_position[2:0] == 3'd7 || s_row_end);
    assign current_position = position_valid[s_level] ? position[s_level] : '0;

    // Entry stage, which writes even channels then odd channels
    logic [3:0]  entry_level;
    logic [1:0]  entry_lane;
    logic [2:0]  entry_word;
    logic        entry_buffer;
    logic [79:0] entry_cells;
    logic        entry_block_end;
    logic [11:0] entry_block;
    logic [2:0]  entry_first;
    logic        entry_row_end;
    logic [7:0]  entry_row;
    logic [1:0]  entry_slot;

    always_ff @(posedge clk) begin
        if (rst || abort || drained)
            entry_valid <= 1'b0;
        else if (s_write)
            entry_valid <= 1'b1;
        else if (entry_phase)
            entry_valid <= 1'b0;

        if (rst || abort || drained)
            entry_phase <= 1'b0;
        else if (entry_valid)
            entry_phase <= !entry_phase;

        if (s_write) begin
            entry_level     <= s_level;
            entry_lane      <= s_x[1:0];
            entry_word      <= s_position[2:0];
            entry_buffer    <= s_buffer;
            entry_cells     <= s_cells;
            entry_block_end <= s_block_end;
            entry_block     <= s_position[14:3];
            entry_first     <= s_first;
            entry_row_end   <= s_row_end;
            entry_row       <= s_y;
            entry_slot      <= slot;
        end
    end

    // Advance the gather position
    always_ff @(posedge clk) begin
        if (s_write) begin
            position[s_level].word_count  <= (s_x[1:0] == 2'd3) ? s_next_position : s_position;
            position[s_level].block_first <= s_block_end ? s_next_position[2:0] : s_first;
            position[s_level].buffer      <= s_block_end ? !s_buffer : s_buffer;
        end

        if (rst || frame_start || drained)
            position_valid <= '0;
        else if (s_write)
            position_valid[s_level] <= 1'b1;
    end

    // Mark a closed block busy until its last channel is read
    always_ff @(posedge clk) begin
        for (int l = 0; l < 11; l++) begin
            if (s_write && s_level == 4'(l) && s_block_end)
                busy[l][s_buffer] <= 1'b1;

            if (clear_busy && clear_level == 4'(l))
                busy[l][clear_buffer] <= 1'b0;

            if (rst || drained)
                busy[l] <= '0;
        end
    end

    // Gather buffers, two channels in each
    logic [8:0]  store_write_address;
    logic [8:0]  store_read_address;
    logic        store_read;
    logic [4:0][31:0] store_out;

    assign store_write_address = {entry_phase, entry_level, entry_buffer, entry_word};

    // A buffer is read only while busy and written only while free, so a read never meets a
    // write of its own word and the RAMs need no collision logic
    for (genvar m = 0; m < 5; m++) begin : store
        (* no_rw_check *) logic [31:0] memory [512];
        logic [7:0]  byte_in;
        logic [31:0] read_word;
        logic [31:0] read_register;

        assign byte_in = entry_phase ? entry_cells[16*m + 8 +: 8] : entry_cells[16*m +: 8];

        always_ff @(posedge clk) begin
            if (entry_valid)
                for (int lane = 0; lane < 4; lane++)
                    if (entry_lane == 2'(lane))
                        memory[store_write_address][8*lane +: 8] <= byte_in;
            if (store_read)
                read_word <= memory[store_read_address];
`ifdef COLLISION_POISON
            // Invert the data of a colliding read, so that a testbench sees any such read
            if (store_read && entry_valid && store_read_address == store_write_address)
                read_word <= ~memory[store_read_address];
`endif
            read_register <= read_word;
        end

        // Register the block RAM output, whose clock-to-output delay is half the cycle
        assign store_out[m] = read_register;
    end

    // Queue of closed blocks
    localparam int BLOCK_BITS = 2 + 4 + 1 + 12 + 3 + 3 + 1 + 8;

    logic                  block_push;
    logic                  block_pop;
    logic                  block_empty;
    logic [BLOCK_BITS-1:0] block_in;
    logic [BLOCK_BITS-1:0] block_out;

    assign block_push = entry_valid && entry_phase && entry_block_end;
    assign block_in   = {entry_slot, entry_level, entry_buffer, entry_block, entry_first, entry_word,
                         entry_row_end, entry_row};

    pyramid_fifo #(
        .WIDTH (BLOCK_BITS),
        .DEPTH (32)
    ) block_fifo (
        .clk       (clk),
        .rst       (rst),
        .flush     (drained),
        .push      (block_push),
        .push_data (block_in),
        .pop       (block_pop),
        .pop_data  (block_out),
        .empty     (block_empty),
        // Leave the status open because two blocks per level can never fill 32 entries
        /* verilator lint_off PINCONNECTEMPTY */
        .full      (),
        .count     ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    // Command sequencer, one command per channel of a block
    typedef enum logic [1:0] {IDLE, START, READ, COMMAND} state_t;

    state_t      state;
    logic [1:0]  block_slot;
    logic [3:0]  block_level;
    logic        block_buffer;
    logic [11:0] block_index;
    logic [2:0]  block_start;
    logic [2:0]  block_last;
    logic        block_row_end;
    logic [7:0]  block_row;
    logic [3:0]  channel;
    logic [2:0]  word;
    logic [22:0] address;
    logic        data_room;
    logic        pending_room;
    logic [$clog2(PENDING_DEPTH):0] pending_count;
    logic [1:0]  read_pending;
    logic [2:0]  read_select [2];
    logic [$clog2(DATA_DEPTH):0] data_count;
    logic [8:0]  owed;

    assign {block_slot, block_level, block_buffer, block_index, block_start, block_last,
            block_row_end, block_row} = block_out;

    logic [1:0]  current_slot;
    logic [11:0] current_index;
    logic [3:0]  current_level;
    logic        current_buffer;
    logic [2:0]  current_first;
    logic [2:0]  current_last;
    logic        current_row_end;
    logic [7:0]  current_row;

    assign block_pop  = (state == IDLE) && !block_empty && !aborting;
    assign store_read = (state == READ) && data_room && pending_room && !aborting;
    assign store_read_address = {channel[0], current_level, current_buffer, word};

    assign cmd_valid   = (state == COMMAND);
    assign cmd_write   = 1'b1;
    assign cmd_address = address;
    assign cmd_length  = 6'(current_last - current_first) + 6'd1;
    assign cmd_tag     = '0;

    always_ff @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE:
                    if (block_pop) begin
                        current_slot    <= block_slot;
                        current_index   <= block_index;
                        current_level   <= block_level;
                        current_buffer  <= block_buffer;
                        current_first   <= block_start;
                        current_last    <= block_last;
                        current_row_end <= block_row_end;
                        current_row     <= block_row;
                        channel         <= '0;
                        word            <= block_start;
                        state           <= START;
                    end

                // Form the address from registered fields, because the queue output is slow
                START: begin
                    address <= slot_base(current_slot) + 23'(LEVEL_BASE[current_level])
                             + 23'({current_index, current_first});
                    state   <= aborting ? IDLE : READ;
                end

                READ:
                    if (aborting)
                        state <= IDLE;
                    else if (store_read) begin
                        word <= word + 1'b1;
                        if (word == current_last)
                            state <= COMMAND;
                    end
                COMMAND:
                    if (cmd_ready) begin
                        word    <= current_first;
                        channel <= channel + 1'b1;
                        address <= address + 23'(PLANE_STRIDE[current_level]);
                        state   <= (channel == 4'd9) ? IDLE : READ;
                    end
                default:
                    state <= IDLE;
            endcase
        end
    end

    // Write data queue
    logic        data_empty;
    logic        data_pop;

    // Grant room one cycle late with one place spare, and free a buffer one cycle after its last read
    always_ff @(posedge clk) begin
        if (rst) begin
            data_room    <= 1'b0;
            pending_room <= 1'b0;
            clear_busy   <= 1'b0;
        end else begin
            data_room    <= (data_count + ($clog2(DATA_DEPTH)+1)'(read_pending[0]) + ($clog2(DATA_DEPTH)+1)'(read_pending[1]))
                          < ($clog2(DATA_DEPTH)+1)'(DATA_DEPTH - 1);
            pending_room <= (pending_count < ($clog2(PENDING_DEPTH)+1)'(PENDING_DEPTH - 1));
            clear_busy   <= store_read && (word == current_last) && (channel == 4'd9);
        end
        clear_level  <= current_level;
        clear_buffer <= current_buffer;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            read_pending <= '0;
        end else begin
            read_pending <= {read_pending[0], store_read};
        end
        if (store_read)
            read_select[0] <= channel[3:1];
        read_select[1] <= read_select[0];
    end

    pyramid_fifo #(
        .WIDTH (32),
        .DEPTH (DATA_DEPTH)
    ) data_fifo (
        .clk       (clk),
        .rst       (rst),
        .flush     (drained),
        .push      (read_pending[1]),
        .push_data (store_out[read_select[1]]),
        .pop       (data_pop),
        .pop_data  (write_data),
        .empty     (data_empty),
        // Leave full open because a read is issued only with room for its word
        /* verilator lint_off PINCONNECTEMPTY */
        .full      (),
        /* verilator lint_on PINCONNECTEMPTY */
        .count     (data_count)
    );

    // Send only the words that accepted commands are owed, so that an abort leaves no half command
    assign write_valid = !data_empty && (owed != '0);
    assign data_pop    = write_valid && write_ready;

    always_ff @(posedge clk) begin
        if (rst)
            owed <= '0;
        else
            owed <= owed + ((cmd_valid && cmd_ready) ? 9'(cmd_length) : 9'd0) - 9'(data_pop);
    end

    // Register the end of an abort, because it clears most of the unit
    always_ff @(posedge clk) begin
        if (rst)
            drained <= 1'b0;
        else
            drained <= aborting && !drained && (state == IDLE) && (read_pending == '0) && (owed == '0);
    end

    // Commands waiting for write_done, which returns in command order
    logic        pending_empty;
    logic [15:0] pending_in;
    logic [15:0] pending_out;
    logic        pending_row_end;
    logic [2:0]  pending_epoch;
    logic [3:0]  pending_level;
    logic [7:0]  pending_row;

    assign pending_in = {epoch, current_row_end && (channel == 4'd9), current_level, current_row};
    assign {pending_epoch, pending_row_end, pending_level, pending_row} = pending_out;

    pyramid_fifo #(
        .WIDTH (16),
        .DEPTH (PENDING_DEPTH)
    ) pending_fifo (
        .clk       (clk),
        .rst       (rst),
        .flush     (1'b0),
        .push      (cmd_valid && cmd_ready),
        .push_data (pending_in),
        .pop       (write_done),
        .pop_data  (pending_out),
        .empty     (pending_empty),
        // Leave full open because commands wait for room one cycle ahead
        /* verilator lint_off PINCONNECTEMPTY */
        .full      (),
        /* verilator lint_on PINCONNECTEMPTY */
        .count     (pending_count)
    );

    // Report a row once every channel of it is in the SDRAM
    always_ff @(posedge clk) begin
        rows_changed <= '0;
        if (rst || frame_start) begin
            rows_readable <= '0;
        end else if (write_done && !pending_empty && pending_row_end && pending_epoch == epoch) begin
            rows_readable[pending_level] <= pending_row + 1'b1;
            rows_changed[pending_level]  <= 1'b1;
        end
    end

    assign idle = !entry_valid && block_empty && (state == IDLE) && (read_pending == '0)
               && data_empty && (owed == '0) && pending_empty && !aborting;

endmodule
