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

    // Scale the deadline to core cycles
    function automatic logic [22:0] microseconds_to_cycles(input logic [15:0] microseconds);
        return ({microseconds, 7'b0} - {6'b0, microseconds, 1'b0} - {7'b0, microseconds})
             * 23'(CYCLES_PER_MICROSECOND / 125);
    endfunction

    // Frame table in start order
    typedef enum logic [1:0] {ENTRY_FREE, ENTRY_RUNNING, ENTRY_ENDED} entry_state_t;

    entry_state_t entry_state [ENTRIES];
    logic [1:0]   entry_slot [ENTRIES];
    logic [31:0]  entry_frame [ENTRIES];
    logic [11:0]  entry_trees [ENTRIES];
    logic [26:0]  entry_threshold [ENTRIES];
    logic [7:0]   entry_set [ENTRIES];
    logic [22:0]  entry_deadline [ENTRIES];
    logic         entry_complete [ENTRIES];
    logic         entry_long [ENTRIES];
    logic         entry_list [ENTRIES];
    logic [7:0]   entry_rows [ENTRIES][LEVELS];
    logic [3:0]   entry_level [ENTRIES];
    logic [3:0]   entry_strip [ENTRIES];
    logic         entry_assigned [ENTRIES];
    logic [16:0]  entry_done [ENTRIES];
    logic         entry_kill [ENTRIES];
    logic         entry_aborted [ENTRIES];
    logic [1:0]   entry_reason [ENTRIES];
    logic [16:0]  entry_unfinished [ENTRIES];

    logic [1:0]   head;
    logic [2:0]   count;
    logic         list_toggle;

    // Engine table
    logic [ENGINES-1:0]      engine_running;
    logic [ENGINES-1:0][1:0] engine_entry;
    logic [ENGINES-1:0][3:0] engine_level;
    logic [ENGINES-1:0][3:0] engine_strip;
    logic [ENGINES-1:0]      engine_holdoff;
    logic [2:0]              settle;
    logic                    release_pending;
    logic [1:0]              release_slot;
    logic [ENGINES-1:0]      release_wait;
    logic [1:0]              release_age;

    // Choose the next action a cycle before doing it, so no action waits on the whole priority chain
    typedef enum logic [2:0] {
        ACTION_NONE, ACTION_MESSAGE, ACTION_ENDING, ACTION_EMIT, ACTION_START, ACTION_SPLIT
    } action_t;
    action_t action;
    logic                    split_wait;
    logic [1:0]              split_victim;
    logic [1:0]              split_engine;
    logic [1:0]              split_entry;

    // Hold one frame message
    frame_message_t held;
    logic           held_valid;

    assign message_ready = !held_valid;

    // Frame control names slot 3 in a drop of a frame that never had a slot
    localparam logic [1:0] NO_SLOT = 2'd3;
    logic new_entry;

    assign new_entry = held.kind == MESSAGE_FRAME_START || (held.kind == MESSAGE_FRAME_DROP && held.slot == NO_SLOT);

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

    // Search for work into registers, so that every action starts from flops
    logic       ending, ending_cut;
    logic [1:0] ending_entry;
    logic       emit;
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
    logic [ENTRIES-1:0]       entry_readable;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            ending       <= 1'b0;
            ending_cut   <= 1'b0;
            ending_entry <= '0;
            emit         <= 1'b0;
            engine_free  <= 1'b0;
            free_engine  <= '0;
            sort_key     <= '0;
            splittable   <= '0;
            on_head      <= '0;
            on_next      <= '0;
            longer       <= '0;
            eligible     <= '0;
            position_live       <= '0;
            position_unassigned <= '0;
            position_readable   <= '0;
            live_late       <= '0;
            entry_readable  <= '0;
            unassigned_late <= '0;
            readable_late   <= '0;
            assign_new   <= 1'b0;
            assign_split <= 1'b0;
            assign_entry <= '0;
            victim       <= '0;
        end else begin
            // Find an entry whose evaluation ends
            ending <= 1'b0;
            for (int x = ENTRIES - 1; x >= 0; x--) begin
                if (entry_state[x] == ENTRY_RUNNING
                    && (entry_kill[x] || (entry_complete[x]
                        && (entry_done[x] == 17'(TOTAL_WINDOWS) || entry_deadline[x] == '0)))) begin
                    ending       <= 1'b1;
                    ending_entry <= 2'(x);
                    ending_cut   <= entry_kill[x] || entry_done[x] != 17'(TOTAL_WINDOWS);
                end
            end

            // Emit the oldest ended frame once its hits have left
            emit <= count != '0 && entry_state[head] == ENTRY_ENDED && !hits_pending[entry_list[head]];

            // Find an idle engine
            engine_free <= 1'b0;
            for (int e = ENGINES - 1; e >= 0; e--) begin
                if (!engine_running[e]) begin
                    engine_free <= 1'b1;
                    free_engine <= 2'(e);
                end
            end

            // Check whether each frame's next strip can start
            for (int x = 0; x < ENTRIES; x++)
                entry_readable[x] <= entry_rows[x][entry_level[x]] >= 8'(WINDOW_HEIGHT);

            // Measure the rows each running strip has left, ties going to the lower level, strip and engine
            for (int e = 0; e < ENGINES; e++) begin
                sort_key[e]   <= {engine_end_row[e] - engine_issue_row[e] - 7'd1,
                                  ~engine_level[e], ~engine_strip[e], ~2'(e)};
                splittable[e] <= engine_running[e] && engine_busy[e] && !engine_holdoff[e]
                              && engine_end_row[e] > engine_issue_row[e] + 7'd2;
                on_head[e]    <= engine_entry[e] == head;
                on_next[e]    <= engine_entry[e] == head + 2'd1;
            end
            for (int p = 0; p < 2; p++) begin
                position_live[p]       <= 3'(p) < count && entry_state[head + 2'(p)] == ENTRY_RUNNING
                                       && !entry_kill[head + 2'(p)];
                position_unassigned[p] <= !entry_assigned[head + 2'(p)];
                position_readable[p]   <= entry_readable[head + 2'(p)];
            end

            // Compare the strips pairwise
            for (int e = 0; e < ENGINES; e++) begin
                for (int f = 0; f < ENGINES; f++) longer[e][f] <= sort_key[e] > sort_key[f];
                eligible[0][e] <= splittable[e] && on_head[e];
                eligible[1][e] <= splittable[e] && on_next[e];
            end
            live_late       <= position_live;
            unassigned_late <= position_unassigned;
            readable_late   <= position_readable;

            // Start the next strip once its first window row is readable, else split the strip with most rows left
            begin
                logic [1:0][ENGINES-1:0] best;
                for (int p = 0; p < 2; p++) begin
                    for (int e = 0; e < ENGINES; e++) begin
                        best[p][e] = eligible[p][e];
                        for (int f = 0; f < ENGINES; f++)
                            if (f != e && eligible[p][f] && !longer[e][f]) best[p][e] = 1'b0;
                    end
                end
                assign_new   <= 1'b0;
                assign_split <= 1'b0;
                if (live_late[0] && unassigned_late[0]) begin
                    assign_new   <= readable_late[0];
                    assign_entry <= head;
                end else if (live_late[0] && best[0] != '0) begin
                    assign_split <= 1'b1;
                    assign_entry <= head;
                    victim       <= first_set(best[0]);
                end else if (live_late[1] && unassigned_late[1]) begin
                    assign_new   <= readable_late[1];
                    assign_entry <= head + 2'd1;
                end else if (live_late[1] && best[1] != '0) begin
                    assign_split <= 1'b1;
                    assign_entry <= head + 2'd1;
                    victim       <= first_set(best[1]);
                end
            end
        end
    end

    logic [1:0] tail;
    assign tail = head + count[1:0];

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            for (int x = 0; x < ENTRIES; x++) begin
                entry_state[x]      <= ENTRY_FREE;
                entry_slot[x]       <= '0;
                entry_frame[x]      <= '0;
                entry_trees[x]      <= '0;
                entry_threshold[x]  <= '0;
                entry_set[x]        <= '0;
                entry_deadline[x]   <= '0;
                entry_complete[x]   <= 1'b0;
                entry_long[x]       <= 1'b0;
                entry_list[x]       <= 1'b0;
                entry_level[x]      <= '0;
                entry_strip[x]      <= '0;
                entry_assigned[x]   <= 1'b0;
                entry_done[x]       <= '0;
                entry_kill[x]       <= 1'b0;
                entry_aborted[x]    <= 1'b0;
                entry_reason[x]     <= '0;
                entry_unfinished[x] <= '0;
                for (int l = 0; l < LEVELS; l++) entry_rows[x][l] <= '0;
            end
            head              <= '0;
            count             <= '0;
            list_toggle       <= 1'b0;
            engine_running    <= '0;
            engine_entry      <= '0;
            engine_level      <= '0;
            engine_strip      <= '0;
            engine_holdoff    <= '0;
            settle            <= '0;
            release_pending   <= 1'b0;
            release_slot      <= '0;
            release_wait      <= '0;
            release_age       <= '0;
            split_wait        <= 1'b0;
            split_victim      <= '0;
            split_engine      <= '0;
            split_entry       <= '0;
            held              <= '0;
            held_valid        <= 1'b0;
            engine_start      <= '0;
            engine_stop       <= '0;
            engine_split      <= '0;
            engine_assignment <= '0;
            slot_free_valid   <= 1'b0;
            slot_free         <= '0;
            frame_end_valid   <= 1'b0;
            frame_end         <= '0;
        end else begin
            engine_start   <= '0;
            engine_stop    <= '0;
            engine_split   <= '0;
            engine_holdoff <= '0;
            if (settle != '0) settle <= settle - 1'b1;
            if (message_valid && message_ready) begin
                held       <= message;
                held_valid <= 1'b1;
            end
            if (slot_free_valid && slot_free_ready) slot_free_valid <= 1'b0;

            // Release an ended frame's slot once the loaders it stopped have every read back
            // Judge the loaders only from the third cycle after the stop, when a request issued before it is counted
            if (release_age != 2'd3) release_age <= release_age + 1'b1;
            if (release_age == 2'd3) release_wait <= release_wait & ~engine_drained;
            if (release_pending && release_age == 2'd3 && (release_wait & ~engine_drained) == '0) begin
                release_pending <= 1'b0;
                slot_free_valid <= 1'b1;
                slot_free       <= release_slot;
            end
            if (frame_end_valid && frame_end_ready) frame_end_valid <= 1'b0;

            // Count finished windows and run the deadlines
            for (int x = 0; x < ENTRIES; x++) begin
                logic [2:0] finished;
                finished = '0;
                for (int e = 0; e < ENGINES; e++)
                    if (engine_window_done[e] && engine_running[e] && engine_entry[e] == 2'(x)) finished = finished + 1'b1;
                entry_done[x] <= entry_done[x] + 17'(finished);
                if (entry_complete[x] && entry_deadline[x] != '0) entry_deadline[x] <= entry_deadline[x] - 1'b1;
            end

            // Release engines that finished their strips
            for (int e = 0; e < ENGINES; e++)
                if (engine_running[e] && !engine_holdoff[e] && !engine_busy[e] && !engine_start[e])
                    engine_running[e] <= 1'b0;

            if (split_wait) begin
                // Start the idle engine on the rows the owner gave up
                if (engine_split_answer[split_victim]) begin
                    split_wait <= 1'b0;
                    settle     <= 3'd6;
                    if (engine_split_granted[split_victim]) begin
                        engine_start[split_engine]   <= 1'b1;
                        engine_running[split_engine] <= 1'b1;
                        engine_holdoff[split_engine] <= 1'b1;
                        engine_entry[split_engine]   <= split_entry;
                        engine_level[split_engine]   <= engine_level[split_victim];
                        engine_strip[split_engine]   <= engine_strip[split_victim];
                        engine_assignment.slot             <= entry_slot[split_entry];
                        engine_assignment.tree_count       <= entry_trees[split_entry];
                        engine_assignment.detect_threshold <= entry_threshold[split_entry];
                        engine_assignment.hit_list         <= entry_list[split_entry];
                        engine_assignment.level            <= engine_level[split_victim];
                        engine_assignment.strip            <= engine_strip[split_victim];
                        engine_assignment.first_row        <= engine_split_first[split_victim];
                        engine_assignment.end_row          <= engine_split_end[split_victim];
                    end
                end
            end else if (settle != '0 || action == ACTION_NONE) begin
                // Let the searches see the last action, or wait for the next choice
            end else if (action == ACTION_MESSAGE) begin
                // Take one frame message
                held_valid <= 1'b0;
                settle     <= 3'd6;
                case (held.kind)
                    MESSAGE_FRAME_START: begin
                        entry_state[tail]      <= ENTRY_RUNNING;
                        entry_slot[tail]       <= held.slot;
                        entry_frame[tail]      <= held.frame_number;
                        entry_trees[tail]      <= held.tree_count;
                        entry_threshold[tail]  <= held.detect_threshold;
                        entry_set[tail]        <= held.set_number;
                        entry_deadline[tail]   <= microseconds_to_cycles(held.deadline);
                        entry_complete[tail]   <= 1'b0;
                        entry_long[tail]       <= held.long_flag;
                        entry_list[tail]       <= list_toggle;
                        entry_level[tail]      <= '0;
                        entry_strip[tail]      <= '0;
                        entry_assigned[tail]   <= 1'b0;
                        entry_done[tail]       <= '0;
                        entry_kill[tail]       <= 1'b0;
                        entry_aborted[tail]    <= 1'b0;
                        entry_reason[tail]     <= '0;
                        entry_unfinished[tail] <= '0;
                        for (int l = 0; l < LEVELS; l++) entry_rows[tail][l] <= '0;
                        list_toggle <= !list_toggle;
                        count <= count + 1'b1;
                    end
                    MESSAGE_ROWS: begin
                        if (message_hit) entry_rows[message_entry][held.level] <= held.rows;
                    end
                    MESSAGE_FRAME_COMPLETE: begin
                        if (message_hit) begin
                            entry_complete[message_entry] <= 1'b1;
                            entry_long[message_entry]     <= held.long_flag;
                        end
                    end
                    MESSAGE_FRAME_DROP: begin
                        if (held.slot == NO_SLOT) begin
                            // Queue a frame dropped before it had a slot as already ended
                            entry_state[tail]      <= ENTRY_ENDED;
                            entry_frame[tail]      <= held.frame_number;
                            entry_set[tail]        <= held.set_number;
                            entry_long[tail]       <= held.long_flag;
                            entry_list[tail]       <= list_toggle;
                            entry_aborted[tail]    <= 1'b0;
                            entry_reason[tail]     <= held.drop_reason;
                            entry_unfinished[tail] <= '0;
                            list_toggle <= !list_toggle;
                            count <= count + 1'b1;
                        end else if (message_hit) begin
                            entry_kill[message_entry]   <= 1'b1;
                            entry_reason[message_entry] <= held.drop_reason;
                        end
                    end
                    MESSAGE_ABORT: begin
                        if (message_hit) begin
                            entry_kill[message_entry]    <= 1'b1;
                            entry_aborted[message_entry] <= 1'b1;
                        end
                    end
                    default: ;
                endcase
            end else if (action == ACTION_ENDING) begin
                // End a frame, stop its engines and free its slot
                settle <= 3'd6;
                entry_state[ending_entry] <= ENTRY_ENDED;
                entry_unfinished[ending_entry] <= (entry_reason[ending_entry] != '0) ? 17'd0
                                                : 17'(TOTAL_WINDOWS) - entry_done[ending_entry];
                release_pending <= 1'b1;
                release_slot    <= entry_slot[ending_entry];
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
            end else if (action == ACTION_EMIT) begin
                // Publish the end of the oldest frame
                settle <= 3'd6;
                frame_end_valid              <= 1'b1;
                frame_end.hit_list           <= entry_list[head];
                frame_end.frame_number       <= entry_frame[head];
                frame_end.set_number         <= entry_set[head];
                frame_end.detect_threshold   <= entry_threshold[head];
                frame_end.unfinished         <= entry_unfinished[head];
                frame_end.valid              <= entry_reason[head] == '0;
                frame_end.aborted            <= entry_aborted[head];
                frame_end.drop_reason        <= entry_reason[head];
                frame_end.long_flag          <= entry_long[head];
                entry_state[head] <= ENTRY_FREE;
                head  <= head + 1'b1;
                count <= count - 1'b1;
            end else if (action == ACTION_START) begin
                // Hand the next strip to the idle engine
                settle <= 3'd6;
                engine_start[free_engine]   <= 1'b1;
                engine_running[free_engine] <= 1'b1;
                engine_holdoff[free_engine] <= 1'b1;
                engine_entry[free_engine]   <= assign_entry;
                engine_assignment.slot             <= entry_slot[assign_entry];
                engine_assignment.tree_count       <= entry_trees[assign_entry];
                engine_assignment.detect_threshold <= entry_threshold[assign_entry];
                engine_assignment.hit_list         <= entry_list[assign_entry];
                begin
                    engine_level[free_engine] <= entry_level[assign_entry];
                    engine_strip[free_engine] <= entry_strip[assign_entry];
                    engine_assignment.level     <= entry_level[assign_entry];
                    engine_assignment.strip     <= entry_strip[assign_entry];
                    engine_assignment.first_row <= '0;
                    engine_assignment.end_row   <= level_rows[entry_level[assign_entry]];
                    if (entry_strip[assign_entry] + 1'b1 != level_strips[entry_level[assign_entry]]) begin
                        entry_strip[assign_entry] <= entry_strip[assign_entry] + 1'b1;
                    end else if (level_more[entry_level[assign_entry]]) begin
                        entry_strip[assign_entry] <= '0;
                        entry_level[assign_entry] <= level_after[entry_level[assign_entry]];
                    end else begin
                        entry_assigned[assign_entry] <= 1'b1;
                    end
                end
            end else if (action == ACTION_SPLIT && assign_split) begin
                // Ask the owner of the busiest strip to give up its lower rows
                split_wait   <= 1'b1;
                split_victim <= victim;
                split_engine <= free_engine;
                split_entry  <= assign_entry;
                engine_split[victim]   <= 1'b1;
                engine_holdoff[victim] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            action <= ACTION_NONE;
        end else if (split_wait || settle != '0 || action != ACTION_NONE) begin
            action <= ACTION_NONE;
        end else if (held_valid && !(new_entry && count == 3'(ENTRIES))) begin
            action <= ACTION_MESSAGE;
        end else if (ending && !slot_free_valid && !release_pending) begin
            action <= ACTION_ENDING;
        end else if (emit && !frame_end_valid) begin
            action <= ACTION_EMIT;
        end else if (engine_free && assign_new) begin
            action <= ACTION_START;
        end else if (engine_free && assign_split) begin
            action <= ACTION_SPLIT;
        end else begin
            action <= ACTION_NONE;
        end
    end

    // Hand each engine the readable rows of its strip
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            engine_readable_rows <= '0;
        end else begin
            for (int e = 0; e < ENGINES; e++)
                engine_readable_rows[e] <= entry_rows[engine_entry[e]][engine_level[e]];
        end
    end

    // Hold a strip's first fetch while later strips of its group wait to start in the same frame and level
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            engine_hold <= '0;
        end else begin
            for (int e = 0; e < ENGINES; e++)
                engine_hold[e] <= engine_running[e] && !entry_assigned[engine_entry[e]]
                               && entry_level[engine_entry[e]] == engine_level[e]
                               && entry_strip[engine_entry[e]] > engine_strip[e]
                               && entry_strip[engine_entry[e]] / 4'(GROUP_STRIPS)
                                  == engine_strip[e] / 4'(GROUP_STRIPS);
        end
    end

    assign idle = (count == '0) && (engine_running == '0);

endmodule
