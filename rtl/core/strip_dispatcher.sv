// Strip dispatcher

module strip_dispatcher
    import core_pkg::*;
#(
    parameter int FRAME_WIDTH = 640,
    parameter int FRAME_HEIGHT = 480,
    parameter int ENGINES = 3
) (
    input  logic                     clk_core,
    input  logic                     rst_core,

    // Frame messages
    input  logic                     message_valid,
    output logic                     message_ready,
    input  frame_message_t           message,

    // Slot release
    output logic                     slot_free_valid,
    input  logic                     slot_free_ready,
    output logic [1:0]               slot_free,

    // End of frame
    output logic                     frame_end_valid,
    input  logic                     frame_end_ready,
    output frame_end_t               frame_end,
    input  logic [1:0]               hits_pending,

    // Engines
    output logic [ENGINES-1:0]       engine_start,
    output assignment_t              engine_assignment,
    output logic [ENGINES-1:0]       engine_stop,
    output logic [ENGINES-1:0]       engine_split,
    input  logic [ENGINES-1:0]       engine_split_answer,
    input  logic [ENGINES-1:0]       engine_split_granted,
    input  logic [ENGINES-1:0][6:0]  engine_split_first,
    input  logic [ENGINES-1:0][6:0]  engine_split_end,
    output logic [ENGINES-1:0][7:0]  engine_readable_rows,
    output logic [ENGINES-1:0]       engine_hold,
    input  logic [ENGINES-1:0]       engine_drained,
    input  logic [ENGINES-1:0]       engine_busy,
    input  logic [ENGINES-1:0][6:0]  engine_issue_row,
    input  logic [ENGINES-1:0][6:0]  engine_end_row,
    input  logic [ENGINES-1:0]       engine_window_done,

    output logic                     idle
);

    localparam int ENTRIES = 4;
    localparam int HEADERS = 16;
    localparam int TOTAL_WINDOWS = windows_in_frame(FRAME_WIDTH, FRAME_HEIGHT);

    // Level tables
    logic [3:0] level_strips [LEVELS];
    logic [6:0] level_rows [LEVELS];
    logic [3:0] level_after [LEVELS];
    logic       level_more [LEVELS];

    function automatic int following_level(input int level);
        for (int l = level + 1; l < LEVELS; l++)
            if (strips_in_level(FRAME_WIDTH, FRAME_HEIGHT, l) != 0) return l;
        return LEVELS;
    endfunction

    for (genvar l = 0; l < LEVELS; l++) begin : g_level
        assign level_strips[l] = 4'(strips_in_level(FRAME_WIDTH, FRAME_HEIGHT, l));
        assign level_rows[l]   = 7'(windows_y(FRAME_HEIGHT, l));
        assign level_after[l]  = 4'(following_level(l) % LEVELS);
        assign level_more[l]   = following_level(l) < LEVELS;
    end

    // Frame table in start order
    typedef enum logic [1:0] {ENTRY_FREE, ENTRY_RUNNING, ENTRY_ENDED, ENTRY_PUBLISHED} entry_state_t;

    entry_state_t entry_state [ENTRIES];
    logic [1:0]   entry_slot [ENTRIES];
    logic         entry_complete [ENTRIES];
    logic         entry_long [ENTRIES];
    logic         entry_list [ENTRIES];
    logic [3:0]   entry_level [ENTRIES];
    logic [3:0]   entry_strip [ENTRIES];
    logic         entry_assigned [ENTRIES];
    logic [16:0]  entry_remaining [ENTRIES];
    logic         entry_expired [ENTRIES];
    logic [22:0]  entry_expiry [ENTRIES];
    logic         entry_kill [ENTRIES];
    logic         entry_aborted [ENTRIES];
    logic [1:0]   entry_reason [ENTRIES];
    logic [LEVELS-1:0] entry_ready [ENTRIES];
    logic [4:0]   entry_following [ENTRIES];

    logic [1:0]   head, tail, youngest;
    logic [2:0]   count;
    logic         list_toggle;

    // Headers of dropped frames that follow a table entry in frame order
    logic [3:0]   header_write, header_read;
    logic [4:0]   header_count;

    // Engine table
    logic [ENGINES-1:0]      engine_running;
    logic [ENGINES-1:0][1:0] engine_entry;
    logic [ENGINES-1:0][3:0] engine_level;
    logic [ENGINES-1:0][3:0] engine_strip;
    logic [ENGINES-1:0]      engine_holdoff;
    logic [ENGINES-1:0]      engine_group_waiting;
    logic [ENGINES-1:0][7:0] engine_rows;
    logic [ENGINES-1:0]      engine_rows_load;
    logic [2:0]              settle;
    logic                    release_pending;
    logic [1:0]              release_slot;
    logic [ENGINES-1:0]      release_wait;
    logic [2:0]              release_age;
    logic                    split_wait;
    logic [1:0]              split_victim;
    logic [1:0]              split_engine;
    logic [1:0]              split_entry;
    logic [ENGINES-1:0]      holdoff_late, holdoff_last, settling;

    // Register what the engines report before any logic uses it, because the engines are placed away from here
    logic [ENGINES-1:0]      split_answer, split_granted, busy, drained, done_counted;
    logic [ENGINES-1:0][6:0] split_first, split_end, issue_row, end_row;
    logic [ENGINES-1:0][1:0] done_entry;

    // Hold one frame message
    frame_message_t held;
    logic           held_valid;

    assign message_ready = !held_valid;

    // Frame control names slot 3 in a drop of a frame that never had a slot
    // Decode a message that takes a table entry as it is taken, to keep the decode out of the action choice
    localparam logic [1:0] NO_SLOT = 2'd3;
    logic new_entry;

    always_ff @(posedge clk_core) begin
        if (message_valid && message_ready)
            new_entry <= message.kind == MESSAGE_FRAME_START
                      || (message.kind == MESSAGE_FRAME_DROP && message.slot == NO_SLOT);
    end

    // Find the running entry of the held message's slot
    logic       message_hit;
    logic [1:0] message_entry;

    always_comb begin
        message_hit = 1'b0;
        message_entry = '0;
        for (int x = 0; x < ENTRIES; x++) begin
            if (entry_state[x] == ENTRY_RUNNING && entry_slot[x] == held.slot && !message_hit) begin
                message_hit = 1'b1;
                message_entry = 2'(x);
            end
        end
    end

    // Lowest engine of a set
    function automatic logic [1:0] first_set(input logic [ENGINES-1:0] engines);
        for (int e = 0; e < ENGINES; e++) if (engines[e]) return 2'(e);
        return '0;
    endfunction

    // Actions, chosen one cycle ahead with the message already decoded
    logic       acting;
    logic       do_message, do_frame_start, do_rows, do_complete, do_drop, do_drop_unslotted, do_abort;
    logic       do_ending, do_collapse, do_emit, do_emit_header, do_start, do_split;
    logic [1:0] message_target;
    logic       do_cut;

    // Microsecond time base for the deadlines
    logic [6:0]  time_cycle;
    logic [15:0] time_microseconds;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            time_cycle        <= '0;
            time_microseconds <= '0;
        end else if (time_cycle == 7'(CYCLES_PER_MICROSECOND - 1)) begin
            time_cycle        <= '0;
            time_microseconds <= time_microseconds + 1'b1;
        end else begin
            time_cycle <= time_cycle + 1'b1;
        end
    end

    // Search for work into registers, so that every action starts from flops
    logic       ending, ending_cut;
    logic [1:0] ending_entry;
    logic       collapse, entry_wait;
    logic       publish, emit, emit_header, emit_alone, header_last;
    logic       engine_free;
    logic [1:0] free_engine;
    logic       assign_new, assign_split;
    logic [1:0] assign_entry;
    logic [1:0] victim;
    logic [ENGINES-1:0][16:0] sort_key;
    logic [ENGINES-1:0]       splittable, on_head, on_next;
    logic [ENGINES-1:0][ENGINES-1:0] longer;
    logic [1:0][ENGINES-1:0]  eligible;
    logic [1:0]               position_live, position_unassigned, position_readable;
    logic [1:0]               live_late, unassigned_late, readable_late;
    logic [ENTRIES-1:0]       entry_readable, entry_ending, entry_none_left, entry_dropping, entry_collapsible;
    logic                     collapse_ready;

    // Register the zero test of the window counts, which delays only the end of a frame whose windows are all done
    always_ff @(posedge clk_core) begin
        for (int x = 0; x < ENTRIES; x++)
            entry_none_left[x] <= entry_remaining[x] == '0;
    end

    always_comb begin
        for (int x = 0; x < ENTRIES; x++)
            entry_ending[x] = entry_state[x] == ENTRY_RUNNING
                           && (entry_kill[x] || (entry_complete[x] && (entry_none_left[x] || entry_expired[x])));
    end

    // A dropped frame is always the youngest, and once ended it can leave the table if an older entry remains
    always_ff @(posedge clk_core) begin
        for (int x = 0; x < ENTRIES; x++) begin
            entry_dropping[x]    <= entry_state[x] == ENTRY_RUNNING && entry_reason[x] != '0;
            entry_collapsible[x] <= entry_state[x] == ENTRY_ENDED && entry_reason[x] != '0 && entry_following[x] == '0;
        end
    end

    assign collapse_ready = count >= 3'd2 && entry_collapsible[youngest];

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            ending              <= 1'b0;
            collapse            <= 1'b0;
            entry_wait          <= 1'b0;
            publish             <= 1'b0;
            emit                <= 1'b0;
            emit_header         <= 1'b0;
            emit_alone          <= 1'b0;
            header_last         <= 1'b0;
            engine_free         <= 1'b0;
            splittable          <= '0;
            eligible            <= '0;
            position_live       <= '0;
            position_unassigned <= '0;
            position_readable   <= '0;
            live_late           <= '0;
            entry_readable      <= '0;
            unassigned_late     <= '0;
            readable_late       <= '0;
            assign_new          <= 1'b0;
            assign_split        <= 1'b0;
        end else begin
            // Find an entry whose evaluation ends
            ending <= entry_ending != '0;

            // Move an ended drop into the header queue, and keep new frames out of the table until it has left
            collapse   <= collapse_ready;
            entry_wait <= count == 3'(ENTRIES) || (count != '0 && entry_dropping[youngest]) || collapse_ready;

            // Emit the oldest ended frame once its hits have left, then the drops that follow it on the other list
            emit        <= count != '0 && entry_state[head] == ENTRY_ENDED && !hits_pending[entry_list[head]];
            emit_header <= count != '0 && entry_state[head] == ENTRY_PUBLISHED && !hits_pending[!entry_list[head]];
            publish     <= count != '0 && ((entry_state[head] == ENTRY_ENDED && !hits_pending[entry_list[head]])
                        || (entry_state[head] == ENTRY_PUBLISHED && !hits_pending[!entry_list[head]]));
            emit_alone  <= entry_following[head] == '0;
            header_last <= entry_following[head] == 5'd1;

            // Find an idle engine
            engine_free <= !(&engine_running);

            // Check whether each frame's next strip can start
            for (int x = 0; x < ENTRIES; x++)
                entry_readable[x] <= entry_ready[x][entry_level[x]];

            // Measure the rows each running strip has left
            for (int e = 0; e < ENGINES; e++)
                splittable[e] <= engine_running[e] && busy[e] && !settling[e]
                              && end_row[e] > issue_row[e] + 7'd2;
            // Keep the second frame idle while drops wait behind the first, because it has their hit list
            for (int p = 0; p < 2; p++) begin
                position_live[p]       <= 3'(p) < count && entry_state[head + 2'(p)] == ENTRY_RUNNING
                                       && !entry_kill[head + 2'(p)] && (p == 0 || entry_following[head] == '0);
                position_unassigned[p] <= !entry_assigned[head + 2'(p)];
                position_readable[p]   <= entry_readable[head + 2'(p)];
            end

            for (int e = 0; e < ENGINES; e++) begin
                eligible[0][e] <= splittable[e] && on_head[e];
                eligible[1][e] <= splittable[e] && on_next[e];
            end
            live_late       <= position_live;
            unassigned_late <= position_unassigned;
            readable_late   <= position_readable;

            // Start the next strip once its first window row is readable, else split the strip with most rows left
            assign_new   <= 1'b0;
            assign_split <= 1'b0;
            if (live_late[0] && unassigned_late[0]) begin
                assign_new <= readable_late[0];
            end else if (live_late[0] && eligible[0] != '0) begin
                assign_split <= 1'b1;
            end else if (live_late[1] && unassigned_late[1]) begin
                assign_new <= readable_late[1];
            end else if (live_late[1] && eligible[1] != '0) begin
                assign_split <= 1'b1;
            end
        end
    end

    // Keep the indices of the search without reset, since only the flags above let an action use them
    always_ff @(posedge clk_core) begin
        for (int x = ENTRIES - 1; x >= 0; x--) begin
            if (entry_ending[x]) begin
                ending_entry <= 2'(x);
                ending_cut   <= entry_kill[x] || !entry_none_left[x];
            end
        end

        for (int e = ENGINES - 1; e >= 0; e--)
            if (!engine_running[e]) free_engine <= 2'(e);

        // Rank the strips by rows left, ties going to the lower level, strip and engine
        for (int e = 0; e < ENGINES; e++) begin
            sort_key[e] <= {end_row[e] - issue_row[e] - 7'd1, ~engine_level[e], ~engine_strip[e], ~2'(e)};
            on_head[e]  <= engine_entry[e] == head;
            on_next[e]  <= engine_entry[e] == head + 2'd1;
        end

        // Compare each pair once, since the engine number makes every key distinct
        for (int e = 0; e < ENGINES; e++) begin
            longer[e][e] <= 1'b0;
            for (int f = e + 1; f < ENGINES; f++) begin
                longer[e][f] <= sort_key[e] > sort_key[f];
                longer[f][e] <= sort_key[e] <= sort_key[f];
            end
        end

        begin
            logic [1:0][ENGINES-1:0] best;
            for (int p = 0; p < 2; p++) begin
                for (int e = 0; e < ENGINES; e++) begin
                    best[p][e] = eligible[p][e];
                    for (int f = 0; f < ENGINES; f++)
                        if (f != e && eligible[p][f] && !longer[e][f]) best[p][e] = 1'b0;
                end
            end
            if (live_late[0] && unassigned_late[0]) begin
                assign_entry <= head;
            end else if (live_late[0] && eligible[0] != '0) begin
                assign_entry <= head;
                victim       <= first_set(best[0]);
            end else if (live_late[1] && unassigned_late[1]) begin
                assign_entry <= head + 2'd1;
            end else if (live_late[1] && eligible[1] != '0) begin
                assign_entry <= head + 2'd1;
                victim       <= first_set(best[1]);
            end
        end
    end

    // Register the engines' reports
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            split_answer <= '0;
            busy         <= '0;
            drained      <= '1;
            done_counted <= '0;
            holdoff_late <= '0;
            holdoff_last <= '0;
        end else begin
            split_answer <= engine_split_answer;
            busy         <= engine_busy;
            drained      <= engine_drained;
            done_counted <= engine_window_done;
            holdoff_late <= engine_holdoff;
            holdoff_last <= holdoff_late;
        end
    end

    always_ff @(posedge clk_core) begin
        split_granted <= engine_split_granted;
        split_first   <= engine_split_first;
        split_end     <= engine_split_end;
        issue_row     <= engine_issue_row;
        end_row       <= engine_end_row;
        done_entry    <= engine_entry;
    end

    // Treat an engine as settling for three cycles after its start or split, until its registered report shows it
    assign settling = engine_holdoff | holdoff_late | holdoff_last;

    // Frame fields read at the end of frame
    logic [39:0] number_memory [ENTRIES];
    logic [39:0] number_read;
    logic        number_write;

    assign number_write = do_frame_start || do_drop_unslotted;

    always_ff @(posedge clk_core) begin
        if (number_write) number_memory[tail] <= {held.frame_number, held.set_number};
    end

    assign number_read = number_memory[head];

    // Tree count and threshold, read by a strip start, a split or the end of frame
    // Write them for a drop without a slot too, so that its end of frame never reports a field of an earlier frame
    logic [38:0] setting_memory [ENTRIES];
    logic [38:0] setting_read;
    logic [1:0]  setting_entry;

    always_ff @(posedge clk_core) begin
        if (number_write) setting_memory[tail] <= {held.tree_count, held.detect_threshold};
    end

    assign setting_entry = split_wait ? split_entry : do_emit ? head : assign_entry;
    assign setting_read  = setting_memory[setting_entry];

    // Header queue of dropped frames, in frame order
    typedef struct packed {
        logic [31:0] frame_number;
        logic [7:0]  set_number;
        logic [26:0] detect_threshold;
        logic        aborted;
        logic [1:0]  drop_reason;
        logic        long_flag;
    } header_t;

    header_t header_memory [HEADERS];
    header_t drop_header, header_out;
    logic    header_full;

    // Read the youngest entry's header and the queue's oldest a cycle ahead, since no action follows another sooner
    always_ff @(posedge clk_core) begin
        drop_header <= {number_memory[youngest], setting_memory[youngest][26:0], entry_aborted[youngest],
                        entry_reason[youngest], entry_long[youngest]};
        header_out  <= header_memory[header_read];
        header_full <= header_count == 5'(HEADERS);
        if (do_collapse && !header_full) header_memory[header_write] <= drop_header;
    end

    // Readable rows of every frame and level
    // The table is not cleared at FRAME_START, which is safe because a strip only starts on a level made readable by a ROWS message of its own frame
    logic [7:0] rows_memory [ENTRIES * 16];
    logic [5:0] rows_address;
    logic [7:0] rows_read;

    always_ff @(posedge clk_core) begin
        if (do_rows) rows_memory[{message_target, held.level}] <= held.rows;
    end

    assign rows_read = rows_memory[rows_address];

    // Choose the next action a cycle before doing it, so no action waits on the whole priority chain
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            acting            <= 1'b0;
            do_message        <= 1'b0;
            do_frame_start    <= 1'b0;
            do_rows           <= 1'b0;
            do_complete       <= 1'b0;
            do_drop           <= 1'b0;
            do_drop_unslotted <= 1'b0;
            do_abort          <= 1'b0;
            do_ending         <= 1'b0;
            do_collapse       <= 1'b0;
            do_emit           <= 1'b0;
            do_emit_header    <= 1'b0;
            do_start          <= 1'b0;
            do_split          <= 1'b0;
            do_cut            <= 1'b0;
        end else begin
            acting            <= 1'b0;
            do_message        <= 1'b0;
            do_frame_start    <= 1'b0;
            do_rows           <= 1'b0;
            do_complete       <= 1'b0;
            do_drop           <= 1'b0;
            do_drop_unslotted <= 1'b0;
            do_abort          <= 1'b0;
            do_ending         <= 1'b0;
            do_collapse       <= 1'b0;
            do_emit           <= 1'b0;
            do_emit_header    <= 1'b0;
            do_start          <= 1'b0;
            do_split          <= 1'b0;
            do_cut            <= 1'b0;
            if (!split_wait && settle == '0 && !acting) begin
                if (held_valid && !(new_entry && entry_wait)) begin
                    acting            <= 1'b1;
                    do_message        <= 1'b1;
                    do_frame_start    <= held.kind == MESSAGE_FRAME_START;
                    do_rows           <= held.kind == MESSAGE_ROWS && message_hit;
                    do_complete       <= held.kind == MESSAGE_FRAME_COMPLETE && message_hit;
                    do_drop           <= held.kind == MESSAGE_FRAME_DROP && held.slot != NO_SLOT && message_hit;
                    do_drop_unslotted <= held.kind == MESSAGE_FRAME_DROP && held.slot == NO_SLOT;
                    do_abort          <= held.kind == MESSAGE_ABORT && message_hit;
                    do_cut            <= held.kind == MESSAGE_DEADLINE_CUT && message_hit;
                end else if (ending && !slot_free_valid && !release_pending) begin
                    acting    <= 1'b1;
                    do_ending <= 1'b1;
                end else if (collapse) begin
                    acting      <= 1'b1;
                    do_collapse <= 1'b1;
                end else if (publish && !frame_end_valid) begin
                    acting         <= 1'b1;
                    do_emit        <= emit;
                    do_emit_header <= emit_header;
                end else if (engine_free && assign_new) begin
                    acting   <= 1'b1;
                    do_start <= 1'b1;
                end else if (engine_free && assign_split) begin
                    acting   <= 1'b1;
                    do_split <= 1'b1;
                end
            end
        end
    end

    // Register the held message's entry, which stays valid because no action runs in the cycle of the choice
    always_ff @(posedge clk_core) message_target <= message_entry;

    // Count every window that an engine reports, because the engine pushes the window's hit in the same cycle
    // A stopped engine can still report a window in the cycle its frame ends and in the two after, and the count takes
    // it two cycles later, well before the end of frame reads the count in the eighth cycle after the frame ends
    logic [ENTRIES-1:0][1:0] finished;

    always_comb begin
        for (int x = 0; x < ENTRIES; x++) begin
            finished[x] = '0;
            for (int e = 0; e < ENGINES; e++)
                if (done_counted[e] && done_entry[e] == 2'(x)) finished[x] = finished[x] + 1'b1;
        end
    end

    // Next strip of the chosen frame
    logic [3:0] start_level, start_strip, start_next_level, start_next_strip;
    logic [6:0] start_rows;
    logic       start_group_left, start_last;

    // Look up the chosen frame's next strip a cycle ahead of the start
    // The entry cannot change in between, because no strip becomes splittable later than five cycles after an action
    always_ff @(posedge clk_core) begin
        logic [3:0] level, strip;
        logic       level_left;

        level      = entry_level[assign_entry];
        strip      = entry_strip[assign_entry];
        level_left = strip + 1'b1 != level_strips[level];

        start_level      <= level;
        start_strip      <= strip;
        start_rows       <= level_rows[level];
        start_group_left <= level_left && strip % 4'(GROUP_STRIPS) != 4'(GROUP_STRIPS - 1);
        start_last       <= !level_left && !level_more[level];
        start_next_level <= level;
        start_next_strip <= strip;
        if (level_left) begin
            start_next_strip <= strip + 1'b1;
        end else if (level_more[level]) begin
            start_next_level <= level_after[level];
            start_next_strip <= '0;
        end
    end

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            for (int x = 0; x < ENTRIES; x++) begin
                entry_state[x]    <= ENTRY_FREE;
                entry_complete[x] <= 1'b0;
                entry_assigned[x] <= 1'b0;
                entry_expired[x]  <= 1'b0;
                entry_kill[x]     <= 1'b0;
                entry_ready[x]    <= '0;
            end
            for (int x = 0; x < ENTRIES; x++)
                entry_following[x] <= '0;
            head              <= '0;
            tail              <= '0;
            youngest          <= 2'(ENTRIES - 1);
            count             <= '0;
            list_toggle       <= 1'b0;
            header_write      <= '0;
            header_read       <= '0;
            header_count      <= '0;
            engine_running    <= '0;
            engine_entry      <= '0;
            engine_level      <= '0;
            engine_holdoff    <= '0;
            engine_group_waiting <= '0;
            engine_rows       <= '0;
            engine_rows_load  <= '0;
            settle            <= '0;
            release_pending   <= 1'b0;
            release_wait      <= '0;
            release_age       <= '0;
            split_wait        <= 1'b0;
            held_valid        <= 1'b0;
            engine_start      <= '0;
            engine_stop       <= '0;
            engine_split      <= '0;
            slot_free_valid   <= 1'b0;
            frame_end_valid   <= 1'b0;
        end else begin
            engine_start     <= '0;
            engine_stop      <= '0;
            engine_split     <= '0;
            engine_holdoff   <= '0;
            engine_rows_load <= '0;
            if (settle != '0) settle <= settle - 1'b1;
            if (message_valid && message_ready) held_valid <= 1'b1;
            if (slot_free_valid && slot_free_ready) slot_free_valid <= 1'b0;

            // Release an ended frame's slot once the loaders it stopped have every read back
            // Judge the loaders only from the fifth cycle after the stop, when a request issued before the stop
            // reached the loader is counted in the registered report
            if (release_age != 3'd5) release_age <= release_age + 1'b1;
            if (release_age == 3'd5) release_wait <= release_wait & ~drained;
            if (release_pending && release_age == 3'd5 && (release_wait & ~drained) == '0) begin
                release_pending <= 1'b0;
                slot_free_valid <= 1'b1;
            end
            if (frame_end_valid && frame_end_ready) frame_end_valid <= 1'b0;

            // Expire a deadline when the time base reaches it, or at FRAME_COMPLETE below for a deadline of 0
            for (int x = 0; x < ENTRIES; x++)
                if (entry_complete[x] && entry_expiry[x] == {time_microseconds, time_cycle}) entry_expired[x] <= 1'b1;

            // Release engines that finished their strips
            for (int e = 0; e < ENGINES; e++)
                if (engine_running[e] && !settling[e] && !busy[e] && !engine_start[e])
                    engine_running[e] <= 1'b0;

            // Follow the readable rows of each engine's own frame and level
            for (int e = 0; e < ENGINES; e++) begin
                if (engine_rows_load[e])
                    engine_rows[e] <= rows_read;
                else if (do_rows && engine_entry[e] == message_target && engine_level[e] == held.level)
                    engine_rows[e] <= held.rows;
                else if (do_frame_start && engine_entry[e] == tail)
                    engine_rows[e] <= '0;
            end

            // Decode each action alone, because the flags are one-hot and none is set during a split
            if (split_wait) begin
                // Start the idle engine on the rows the owner gave up
                if (split_answer[split_victim]) begin
                    split_wait <= 1'b0;
                    settle     <= 3'd6;
                    if (split_granted[split_victim]) begin
                        engine_start[split_engine]         <= 1'b1;
                        engine_running[split_engine]       <= 1'b1;
                        engine_holdoff[split_engine]       <= 1'b1;
                        engine_entry[split_engine]         <= split_entry;
                        engine_level[split_engine]         <= engine_level[split_victim];
                        engine_group_waiting[split_engine] <= engine_group_waiting[split_victim];
                        engine_rows_load[split_engine]     <= 1'b1;
                    end
                end
            end

            if (do_message) begin
                // Take one frame message
                held_valid <= 1'b0;
                settle     <= 3'd6;
                if (do_frame_start) begin
                    entry_state[tail]    <= ENTRY_RUNNING;
                    entry_complete[tail] <= 1'b0;
                    entry_assigned[tail] <= 1'b0;
                    entry_expired[tail]  <= 1'b0;
                    entry_kill[tail]     <= 1'b0;
                    entry_ready[tail]    <= '0;
                    list_toggle <= !list_toggle;
                    tail     <= tail + 1'b1;
                    youngest <= tail;
                    count    <= count + 1'b1;
                end
                if (do_rows)
                    for (int l = 0; l < LEVELS; l++)
                        if (held.level == 4'(l)) entry_ready[message_target][l] <= held.rows >= 8'(WINDOW_HEIGHT);
                if (do_complete) begin
                    entry_complete[message_target] <= 1'b1;
                    entry_expired[message_target]  <= held.deadline == '0;
                end
                if (do_drop_unslotted) begin
                    // Queue a frame dropped before it had a slot as already ended
                    entry_state[tail] <= ENTRY_ENDED;
                    list_toggle <= !list_toggle;
                    tail     <= tail + 1'b1;
                    youngest <= tail;
                    count    <= count + 1'b1;
                end
                if (do_drop || do_abort) entry_kill[message_target] <= 1'b1;
            end

            if (do_ending) begin
                // End a frame, stop its engines and free its slot
                settle <= 3'd6;
                entry_state[ending_entry] <= ENTRY_ENDED;
                release_pending <= 1'b1;
                release_wait    <= '0;
                release_age     <= '0;
                if (ending_cut) begin
                    for (int e = 0; e < ENGINES; e++) begin
                        if (engine_running[e] && engine_entry[e] == ending_entry) begin
                            engine_stop[e]    <= 1'b1;
                            engine_running[e] <= 1'b0;
                            release_wait[e]   <= 1'b1;
                        end
                    end
                end
            end

            if (do_collapse) begin
                // Queue the ended drop's header behind the entry before it, and give back its entry and hit list.
                // A drop that finds the queue full loses its header, so that the table never fills with drops and
                // the core keeps taking frame messages. Such a drop was never evaluated, so it left no hit to clear.
                settle <= 3'd6;
                entry_state[youngest] <= ENTRY_FREE;
                if (!header_full) begin
                    entry_following[youngest - 1'b1] <= entry_following[youngest - 1'b1] + 1'b1;
                    header_write <= header_write + 1'b1;
                    header_count <= header_count + 1'b1;
                end
                list_toggle  <= !list_toggle;
                tail     <= youngest;
                youngest <= youngest - 1'b1;
                count    <= count - 1'b1;
            end

            if (do_emit) begin
                // Publish the end of the oldest frame, and keep its entry while drops follow it
                settle <= 3'd6;
                frame_end_valid <= 1'b1;
                if (emit_alone) begin
                    entry_state[head] <= ENTRY_FREE;
                    head  <= head + 1'b1;
                    count <= count - 1'b1;
                end else begin
                    entry_state[head] <= ENTRY_PUBLISHED;
                end
            end

            if (do_emit_header) begin
                // Publish the next queued drop and free the entry after its last one
                settle <= 3'd6;
                frame_end_valid <= 1'b1;
                header_read  <= header_read + 1'b1;
                header_count <= header_count - 1'b1;
                entry_following[head] <= entry_following[head] - 1'b1;
                if (header_last) begin
                    entry_state[head] <= ENTRY_FREE;
                    head  <= head + 1'b1;
                    count <= count - 1'b1;
                end
            end

            if (do_start) begin
                // Hand the next strip to the idle engine
                settle <= 3'd6;
                engine_start[free_engine]         <= 1'b1;
                engine_running[free_engine]       <= 1'b1;
                engine_holdoff[free_engine]       <= 1'b1;
                engine_entry[free_engine]         <= assign_entry;
                engine_level[free_engine]         <= start_level;
                engine_rows_load[free_engine]     <= 1'b1;
                engine_group_waiting[free_engine] <= start_group_left;

                // Drop the group hold of this frame's strips once the last strip of their group starts, which is final because strips start in order
                for (int e = 0; e < ENGINES; e++)
                    if (engine_entry[e] == assign_entry && 2'(e) != free_engine)
                        engine_group_waiting[e] <= engine_group_waiting[e] && start_group_left;
                if (start_last)
                    entry_assigned[assign_entry] <= 1'b1;
            end

            if (do_split && assign_split) begin
                // Ask the owner of the busiest strip to give up its lower rows
                split_wait <= 1'b1;
                engine_split[victim]   <= 1'b1;
                engine_holdoff[victim] <= 1'b1;
            end
        end
    end

    // Frame and engine fields that every use qualifies with the state above
    always_ff @(posedge clk_core) begin
        if (message_valid && message_ready) held <= message;

        if (release_pending && release_age == 3'd5 && (release_wait & ~drained) == '0) slot_free <= release_slot;

        // Count down the windows left
        for (int x = 0; x < ENTRIES; x++)
            entry_remaining[x] <= entry_remaining[x] - 17'(finished[x]);

        if (split_wait) begin
            if (split_answer[split_victim] && split_granted[split_victim]) begin
                engine_strip[split_engine]         <= engine_strip[split_victim];
                rows_address                       <= {split_entry, engine_level[split_victim]};
                engine_assignment.slot             <= entry_slot[split_entry];
                engine_assignment.tree_count       <= setting_read[38:27];
                engine_assignment.detect_threshold <= setting_read[26:0];
                engine_assignment.hit_list         <= entry_list[split_entry];
                engine_assignment.level            <= engine_level[split_victim];
                engine_assignment.strip            <= engine_strip[split_victim];
                engine_assignment.first_row        <= split_first[split_victim];
                engine_assignment.end_row          <= split_end[split_victim];
            end
        end

        if (do_frame_start) begin
            entry_slot[tail]      <= held.slot;
            entry_long[tail]      <= held.long_flag;
            entry_list[tail]      <= list_toggle;
            entry_level[tail]     <= '0;
            entry_strip[tail]     <= '0;
            entry_remaining[tail] <= 17'(TOTAL_WINDOWS);
            entry_aborted[tail]   <= 1'b0;
            entry_reason[tail]    <= '0;
        end

        if (do_complete) begin
            entry_long[message_target]   <= held.long_flag;
            // Keep the cycle count, so the deadline runs exactly 125 cycles per microsecond from this cycle
            entry_expiry[message_target] <= {time_microseconds + held.deadline, time_cycle};
        end

        // Bring a complete frame's expiry forward by the cut, which frame control sends long before it falls due
        if (do_cut) begin
            entry_expiry[message_target] <= {entry_expiry[message_target][22:7] - held.deadline,
                                             entry_expiry[message_target][6:0]};
        end

        if (do_drop_unslotted) begin
            entry_long[tail]      <= held.long_flag;
            entry_list[tail]      <= list_toggle;
            entry_remaining[tail] <= '0;
            entry_aborted[tail]   <= 1'b0;
            entry_reason[tail]    <= held.drop_reason;
        end

        if (do_drop) begin
            entry_reason[message_target] <= held.drop_reason;
        end

        if (do_abort) begin
            entry_aborted[message_target] <= 1'b1;
        end

        if (do_ending) begin
            release_slot <= entry_slot[ending_entry];
        end

        if (do_emit) begin
            frame_end.hit_list         <= entry_list[head];
            frame_end.frame_number     <= number_read[39:8];
            frame_end.set_number       <= number_read[7:0];
            frame_end.detect_threshold <= setting_read[26:0];
            frame_end.unfinished       <= (entry_reason[head] != '0) ? 17'd0 : entry_remaining[head];
            frame_end.valid            <= entry_reason[head] == '0;
            frame_end.aborted          <= entry_aborted[head];
            frame_end.drop_reason      <= entry_reason[head];
            frame_end.long_flag        <= entry_long[head];
        end

        if (do_emit_header) begin
            frame_end.hit_list         <= !entry_list[head];
            frame_end.frame_number     <= header_out.frame_number;
            frame_end.set_number       <= header_out.set_number;
            frame_end.detect_threshold <= header_out.detect_threshold;
            frame_end.unfinished       <= '0;
            frame_end.valid            <= 1'b0;
            frame_end.aborted          <= header_out.aborted;
            frame_end.drop_reason      <= header_out.drop_reason;
            frame_end.long_flag        <= header_out.long_flag;
        end

        if (do_start) begin
            engine_strip[free_engine]          <= start_strip;
            rows_address                       <= {assign_entry, start_level};
            engine_assignment.slot             <= entry_slot[assign_entry];
            engine_assignment.tree_count       <= setting_read[38:27];
            engine_assignment.detect_threshold <= setting_read[26:0];
            engine_assignment.hit_list         <= entry_list[assign_entry];
            engine_assignment.level            <= start_level;
            engine_assignment.strip            <= start_strip;
            engine_assignment.first_row        <= '0;
            engine_assignment.end_row          <= start_rows;
            entry_strip[assign_entry] <= start_next_strip;
            entry_level[assign_entry] <= start_next_level;
        end

        if (do_split && assign_split) begin
            split_victim <= victim;
            split_engine <= free_engine;
            split_entry  <= assign_entry;
        end
    end

    // Hand each engine the readable rows of its strip
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            engine_readable_rows <= '0;
        end else begin
            for (int e = 0; e < ENGINES; e++)
                engine_readable_rows[e] <= engine_rows_load[e] ? rows_read : engine_rows[e];
        end
    end

    // Hold a strip's first fetch while later strips of its group wait to start in the same frame and level
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) engine_hold <= '0;
        else          engine_hold <= engine_running & engine_group_waiting;
    end

    assign idle = (count == '0) && (engine_running == '0);

`ifndef SYNTHESIS
    // Check the condition under which a start may use the strip looked up a cycle ahead: a strip becomes splittable
    // no later than the fifth cycle after an action, because the next action is chosen in the seventh
    logic [2:0]         action_age;
    logic [ENGINES-1:0] splittable_before;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            action_age        <= 3'd7;
            splittable_before <= '0;
        end else begin
            if (acting || (split_wait && split_answer[split_victim])) action_age <= 3'd1;
            else if (action_age != 3'd7)                               action_age <= action_age + 1'b1;
            splittable_before <= splittable;

            for (int e = 0; e < ENGINES; e++)
                assert (!(splittable[e] && !splittable_before[e]) || action_age <= 3'd5)
                    else $fatal(1, "strip of engine %0d became splittable %0d cycles after an action", e, action_age);
        end
    end

    // Check that no window is counted for a frame whose end of frame has already read the count
    always_ff @(posedge clk_core) begin
        for (int e = 0; e < ENGINES; e++)
            if (done_counted[e])
                assert (entry_state[done_entry[e]] != ENTRY_FREE && !(do_emit && done_entry[e] == head)
                        && !(do_collapse && done_entry[e] == youngest))
                    else $fatal(1, "engine %0d finished a window of frame entry %0d after its end of frame", e,
                                done_entry[e]);
    end

    // Check that a new entry has no drop queued behind it and that a drop queues only behind a live entry
    always_ff @(posedge clk_core) begin
        if (do_frame_start || do_drop_unslotted)
            assert (entry_following[tail] == '0)
                else $fatal(1, "frame entry %0d taken with %0d drops still queued behind it", tail, entry_following[tail]);
        if (do_collapse)
            assert (entry_state[youngest - 1'b1] != ENTRY_FREE)
                else $fatal(1, "drop queued with %0d headers held behind a free entry", header_count);
    end

    // Check that a drop losing its header never had a strip started, because no end of frame clears its hits
    logic [ENTRIES-1:0] entry_evaluated;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            entry_evaluated <= '0;
        end else begin
            if (do_start) entry_evaluated[assign_entry] <= 1'b1;
            if (split_wait && split_answer[split_victim] && split_granted[split_victim])
                entry_evaluated[split_entry] <= 1'b1;
            if (do_frame_start || do_drop_unslotted) entry_evaluated[tail] <= 1'b0;
            if (do_collapse && header_full)
                assert (!entry_evaluated[youngest])
                    else $fatal(1, "frame entry %0d lost its header after a strip of it was evaluated", youngest);
        end
    end

    // Check that a start hands out exactly the next strip of its own frame
    always_ff @(posedge clk_core) begin
        if (do_start)
            assert (start_level == entry_level[assign_entry] && start_strip == entry_strip[assign_entry])
                else $fatal(1, "strip start on frame entry %0d took level %0d strip %0d instead of level %0d strip %0d",
                            assign_entry, start_level, start_strip, entry_level[assign_entry], entry_strip[assign_entry]);
    end
`endif

endmodule
