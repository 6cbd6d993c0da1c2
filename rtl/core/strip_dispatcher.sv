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
    output logic [6:0]               engine_split_row,
    output logic [ENGINES-1:0][7:0]  engine_readable_rows,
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
    logic [1:0]              cooldown;

    // Find the running entry of a message's slot
    logic       message_hit;
    logic [1:0] message_entry;

    always_comb begin
        message_hit = 1'b0;
        message_entry = '0;
        for (int x = 0; x < ENTRIES; x++) begin
            if (entry_state[x] == ENTRY_RUNNING && entry_slot[x] == message.slot && !message_hit) begin
                message_hit = 1'b1;
                message_entry = 2'(x);
            end
        end
    end

    // Find an entry whose evaluation ends
    logic       ending;
    logic [1:0] ending_entry;
    logic       ending_cut;

    always_comb begin
        ending = 1'b0;
        ending_entry = '0;
        ending_cut = 1'b0;
        for (int x = 0; x < ENTRIES; x++) begin
            if (!ending && entry_state[x] == ENTRY_RUNNING
                && (entry_kill[x] || (entry_complete[x]
                    && (entry_done[x] == 17'(TOTAL_WINDOWS) || entry_deadline[x] == '0)))) begin
                ending = 1'b1;
                ending_entry = 2'(x);
                ending_cut = entry_kill[x] || entry_done[x] != 17'(TOTAL_WINDOWS);
            end
        end
    end

    // Choose work for one idle engine, waiting between assignments until the engines show them
    logic       engine_free;
    logic [1:0] free_engine;

    always_comb begin
        engine_free = 1'b0;
        free_engine = '0;
        for (int e = 0; e < ENGINES; e++) begin
            if (!engine_running[e] && !engine_free) begin
                engine_free = 1'b1;
                free_engine = 2'(e);
            end
        end
    end

    logic        assign_new;
    logic        assign_split;
    logic [1:0]  assign_entry;
    logic [1:0]  victim;
    logic [6:0]  victim_remaining;

    always_comb begin
        logic done_search;
        logic [1:0] x;
        logic [6:0] remaining;
        assign_new = 1'b0;
        assign_split = 1'b0;
        assign_entry = '0;
        victim = '0;
        victim_remaining = '0;
        remaining = '0;
        x = '0;
        done_search = !engine_free || cooldown != '0;
        for (int p = 0; p < 2; p++) begin
            x = head + 2'(p);
            if (!done_search && 3'(p) < count && entry_state[x] == ENTRY_RUNNING && !entry_kill[x]) begin
                if (!entry_assigned[x]) begin
                    // Start the next strip once its first window row is readable
                    done_search = 1'b1;
                    if (entry_rows[x][entry_level[x]] >= 8'(WINDOW_HEIGHT)) begin
                        assign_new = 1'b1;
                        assign_entry = x;
                    end
                end else begin
                    // Split the running strip with the most rows left
                    for (int e = 0; e < ENGINES; e++) begin
                        remaining = engine_end_row[e] - engine_issue_row[e] - 7'd1;
                        if (engine_running[e] && !engine_holdoff[e] && engine_busy[e] && engine_entry[e] == x
                            && engine_end_row[e] > engine_issue_row[e] + 7'd2
                            && (!assign_split || remaining > victim_remaining
                                || (remaining == victim_remaining
                                    && {engine_level[e], engine_strip[e]} < {engine_level[victim], engine_strip[victim]}))) begin
                            assign_split = 1'b1;
                            assign_entry = x;
                            victim = 2'(e);
                            victim_remaining = remaining;
                        end
                    end
                    if (assign_split) done_search = 1'b1;
                end
            end
        end
    end

    // Emit the oldest ended frame once its hits have left
    logic emit;
    assign emit = count != '0 && entry_state[head] == ENTRY_ENDED && !hits_pending[entry_list[head]]
               && (!frame_end_valid || frame_end_ready);

    assign message_ready = message_valid && (message.kind != MESSAGE_FRAME_START || count != 3'(ENTRIES));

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
            cooldown          <= '0;
            engine_start      <= '0;
            engine_stop       <= '0;
            engine_split      <= '0;
            engine_split_row  <= '0;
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
            if (cooldown != '0) cooldown <= cooldown - 1'b1;
            if (slot_free_valid && slot_free_ready) slot_free_valid <= 1'b0;
            if (frame_end_valid && frame_end_ready) frame_end_valid <= 1'b0;

            // Count finished windows and run the deadlines
            for (int x = 0; x < ENTRIES; x++) begin
                logic [1:0] finished;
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

            if (message_ready) begin
                // Take one frame message
                case (message.kind)
                    MESSAGE_FRAME_START: begin
                        entry_state[tail]      <= ENTRY_RUNNING;
                        entry_slot[tail]       <= message.slot;
                        entry_frame[tail]      <= message.frame_number;
                        entry_trees[tail]      <= message.tree_count;
                        entry_threshold[tail]  <= message.detect_threshold;
                        entry_set[tail]        <= message.set_number;
                        entry_deadline[tail]   <= microseconds_to_cycles(message.deadline);
                        entry_complete[tail]   <= 1'b0;
                        entry_long[tail]       <= 1'b0;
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
                        if (message_hit) entry_rows[message_entry][message.level] <= message.rows;
                    end
                    MESSAGE_FRAME_COMPLETE: begin
                        if (message_hit) begin
                            entry_complete[message_entry] <= 1'b1;
                            entry_long[message_entry]     <= message.long_flag;
                        end
                    end
                    MESSAGE_FRAME_DROP: begin
                        if (message_hit) begin
                            entry_kill[message_entry]   <= 1'b1;
                            entry_reason[message_entry] <= message.drop_reason;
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
            end else if (ending && !slot_free_valid) begin
                // End a frame, stop its engines and free its slot
                entry_state[ending_entry] <= ENTRY_ENDED;
                entry_unfinished[ending_entry] <= (entry_reason[ending_entry] != '0) ? 17'd0
                                                : 17'(TOTAL_WINDOWS) - entry_done[ending_entry];
                slot_free_valid <= 1'b1;
                slot_free       <= entry_slot[ending_entry];
                if (ending_cut) begin
                    for (int e = 0; e < ENGINES; e++) begin
                        if (engine_running[e] && engine_entry[e] == ending_entry) begin
                            engine_stop[e]    <= 1'b1;
                            engine_running[e] <= 1'b0;
                        end
                    end
                end
            end else if (emit) begin
                // Publish the end of the oldest frame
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
            end else if (assign_new || assign_split) begin
                // Hand a strip or the lower rows of a strip to the idle engine
                cooldown <= 2'd3;
                engine_start[free_engine]   <= 1'b1;
                engine_running[free_engine] <= 1'b1;
                engine_holdoff[free_engine] <= 1'b1;
                engine_entry[free_engine]   <= assign_entry;
                engine_assignment.slot             <= entry_slot[assign_entry];
                engine_assignment.tree_count       <= entry_trees[assign_entry];
                engine_assignment.detect_threshold <= entry_threshold[assign_entry];
                engine_assignment.hit_list         <= entry_list[assign_entry];
                if (assign_new) begin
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
                end else begin
                    engine_level[free_engine] <= engine_level[victim];
                    engine_strip[free_engine] <= engine_strip[victim];
                    engine_assignment.level     <= engine_level[victim];
                    engine_assignment.strip     <= engine_strip[victim];
                    engine_assignment.first_row <= engine_end_row[victim] - (victim_remaining >> 1);
                    engine_assignment.end_row   <= engine_end_row[victim];
                    engine_split[victim] <= 1'b1;
                    engine_split_row     <= engine_end_row[victim] - (victim_remaining >> 1);
                    engine_holdoff[victim] <= 1'b1;
                end
            end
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

    assign idle = (count == '0) && (engine_running == '0);

endmodule
