// Tree engine

module tree_engine
    import core_pkg::*;
#(
    parameter int FRAME_WIDTH = 640,
    parameter int FRAME_HEIGHT = 480,
    parameter int PHASE_START = 0
) (
    input  logic        clk_core,
    input  logic        rst_core,

    // Strip control
    input  logic        start_request,
    input  assignment_t assignment_request,
    input  logic        stop_request,
    input  logic        split_request,
    output logic        split_answer,
    output logic        split_granted,
    output logic [6:0]  split_first,
    output logic [6:0]  split_end,
    input  logic [7:0]  readable_request,
    input  logic        hold_request,
    output logic        busy_or_starting,
    output logic [6:0]  issue_row,
    output logic [6:0]  end_row,
    output logic        window_done,

    // Descriptor fetch
    output logic        fetch_valid,
    output logic [10:0] fetch_index,
    input  logic        fetch_taken,
    input  logic        return_notice,
    input  logic [10:0] return_index,
    input  logic [DESCRIPTOR_BITS-1:0] return_descriptor,

    // Hits
    output logic        hit_valid,
    output hit_t        hit,
    input  logic        hit_ready,
    output logic        hit_push,
    output logic        hit_push_list,

    // Band loader requests and returns
    output logic         loader_active,
    output logic         loader_idle,
    input  logic         clk_sys,
    input  logic         rst_sys,
    output logic         request_valid,
    input  logic         request_ready,
    output row_request_t request,
    input  logic         return_write_valid,
    input  logic [35:0]  return_write_data
);

    typedef struct packed {
        logic [3:0] channel;
        logic [4:0] row0;
        logic [4:0] row1;
        logic [4:0] column0;
        logic [4:0] column1;
        logic       zero0;
        logic       zero1;
    } corners_t;

    // Place a node's rectangle on the ring and the band columns
    // Take the whole node although the threshold is not placed
    /* verilator lint_off UNUSEDSIGNAL */
    function automatic corners_t place(input node_t node, input logic [3:0] column, input logic [6:0] row);
        corners_t result;
        logic [5:0] left, right;
        left  = {1'b0, column, 1'b0} + 6'(node.x0);
        right = {1'b0, column, 1'b0} + 6'(node.x1);
        result.channel = node.channel;
        result.row0    = 5'({row, 1'b0} + 8'(node.y0));
        result.row1    = 5'({row, 1'b0} + 8'(node.y1));
        result.column0 = 5'(left - 6'd1);
        result.column1 = 5'(right - 6'd1);
        result.zero0   = (left == '0);
        result.zero1   = (right == '0);
        return result;
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // Register the shared assignment bus in each engine, so no start logic is shared between engines
    logic        start, loader_start;
    assignment_t assignment;
    logic        busy;

    // Keep the engine's start as well as the loader's, because synthesis otherwise merges the two into one register
    (* keep *)
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) start <= 1'b0;
        else          start <= start_request;
    end

    // Give the loader its own copy of the start, because both halves load many registers with it
    (* keep *)
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) loader_start <= 1'b0;
        else          loader_start <= start_request;
    end

    // Register the dispatcher's other controls on arrival too, with the loader's stop kept apart like its start
    logic       stop, loader_stop, split, hold;
    logic [7:0] readable_rows;

    (* keep *)
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            stop  <= 1'b0;
            split <= 1'b0;
            hold  <= 1'b0;
        end else begin
            stop  <= stop_request;
            split <= split_request;
            hold  <= hold_request;
        end
    end

    (* keep *)
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) loader_stop <= 1'b0;
        else          loader_stop <= stop_request;
    end

    always_ff @(posedge clk_core) readable_rows <= readable_request;

    always_ff @(posedge clk_core) begin
        if (start_request) assignment <= assignment_request;
    end

    assign busy_or_starting = busy || start;

    // Strip registers
    logic [3:0]  strip_level;
    logic [6:0]  strip_end;
    logic        no_trees;
    logic [26:0] detect_threshold;
    logic        hit_list;
    logic [3:0]  last_column;
    logic [7:0]  column_base;

    logic [7:0]  level_columns [LEVELS];
    for (genvar l = 0; l < LEVELS; l++) begin : g_level
        assign level_columns[l] = 8'(windows_x(FRAME_WIDTH, l));
    end

    logic [3:0] strip_number;
    logic [7:0] columns_left;

    // Derive the strip's columns from its registers over three cycles after the start, because no window issues that soon
    always_ff @(posedge clk_core) begin
        column_base  <= strip_column(strip_number);
        columns_left <= level_columns[strip_level] - column_base;
        last_column  <= (columns_left > 8'(STRIP_COLUMNS)) ? 4'(STRIP_COLUMNS - 1) : 4'(columns_left - 8'd1);
    end

    // Beat phase, four cycles per tree
    logic [1:0] phase;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) phase <= 2'(PHASE_START);
        else          phase <= phase + 1'b1;
    end

    // Decode the last two phases a cycle ahead, one copy for each wide group of loads
    // Keep the copies apart, because synthesis would merge them back into one net of several hundred enables
    logic child_phase, issue_phase, tag_phase, node_phase, descriptor_phase;

    (* keep *)
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) child_phase <= PHASE_START == 2;
        else          child_phase <= phase == 2'd1;
    end

    (* keep *)
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) issue_phase <= PHASE_START == 3;
        else          issue_phase <= phase == 2'd2;
    end

    (* keep *)
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) tag_phase <= PHASE_START == 3;
        else          tag_phase <= phase == 2'd2;
    end

    (* keep *)
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) node_phase <= PHASE_START == 3;
        else          node_phase <= phase == 2'd2;
    end

    (* keep *)
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) descriptor_phase <= PHASE_START == 3;
        else          descriptor_phase <= phase == 2'd2;
    end

    // Pipeline entries
    typedef struct packed {
        logic        empty;
        logic [2:0]  serial;
        logic [10:0] tree;
        logic        first;
        logic        last;
        logic [3:0]  column;
        logic [6:0]  row;
    } tag_t;

    tag_t        issue_tag, stage0_tag, stage1_tag, stage2_tag;
    logic        stage0_valid, stage1_valid, stage2_valid, stage3_valid;

    // Carry the whole tag to the score stage although its position fields are unused there
    /* verilator lint_off UNUSEDSIGNAL */
    tag_t        stage3_tag;
    /* verilator lint_on UNUSEDSIGNAL */
    descriptor_t stage0_descriptor, stage1_descriptor;
    corners_t    stage0_corners, stage1_false, stage1_true;

    // Place the root from the stage registers in the cycle its addresses are loaded
    assign stage0_corners = place(stage0_descriptor.node0, stage0_tag.column, stage0_tag.row);
    logic        stage1_test;
    logic [16:0] stage2_threshold;
    logic [31:0] stage2_leaves;
    logic [26:0] stage2_reject;
    logic        stage3_test;

    // Issue pointer
    logic        complete, rejected, passed, redirect, redirect_move;
    logic [3:0]  issue_column;
    logic [10:0] issue_tree;
    logic [2:0]  issue_serial;
    logic [7:0]  ready_row;
    logic        descriptor_ready;
    descriptor_t issue_descriptor;
    logic        issue_fire;

    // Keep the issue row's needs in registers, so the issue decision has no adder
    logic [7:0] issue_need;
    logic       rows_left;

    logic       ready_now, ready_next;

    // Compare the ready rows a cycle early, for this row and the next
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            ready_now  <= 1'b0;
            ready_next <= 1'b0;
        end else if (start || stop) begin
            ready_now  <= 1'b0;
            ready_next <= 1'b0;
        end else begin
            ready_now  <= ready_row >= issue_need;
            ready_next <= {1'b0, ready_row} >= {1'b0, issue_need} + 9'd2;
        end
    end

    // Check a cycle early whether a row follows the issue row, which a split never changes
    logic more_rows;
    always_ff @(posedge clk_core) more_rows <= issue_row + 1'b1 != strip_end;

    // Descriptor cache and buffer, trees 0 and 1 in entries 0 and 1 and the prefetched pair in 2 and 3
    logic                 cache_valid [2];
    logic                 cache_asked [2];
    descriptor_t          descriptors [4];
    logic [10:0]          buffer_tag [2];
    logic                 buffer_valid [2];
    logic [10:0]          next_tree;
    logic [10:0]          last_tree;
    logic                 many_trees;
    logic                 current_fetch, next_fetch, issue_last, issue_cached;
    logic [10:0]          want;
    logic                 want_valid;

    assign issue_descriptor = descriptors[{!issue_cached, issue_tree[0]}];

    always_comb begin
        if (issue_cached) descriptor_ready = cache_valid[issue_tree[0]];
        else              descriptor_ready = buffer_valid[issue_tree[0]] && buffer_tag[issue_tree[0]] == issue_tree;
        if (no_trees) descriptor_ready = 1'b1;
    end

    // Check the descriptor a cycle early, and after a reject rely on the copy of tree 0, which is held by then
    logic descriptor_early, redirected;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            descriptor_early <= 1'b0;
            redirected       <= 1'b0;
        end else begin
            descriptor_early <= descriptor_ready && !start;
            redirected       <= redirect_move;
        end
    end


    always_comb begin
        issue_tag.empty  = no_trees;
        issue_tag.serial = issue_serial;
        issue_tag.tree   = issue_tree;
        issue_tag.first  = issue_tree == '0 || no_trees;
        issue_tag.last   = issue_last;
        issue_tag.column = issue_column;
        issue_tag.row    = issue_row;
    end

    // Pick the next descriptor to fetch
    logic want_cache, want_current;
    logic current_buffered, next_buffered;

    // Compare the buffer tags a cycle late and correct the result for the last cycle's fetch and issue move, because
    // the compares in line with the choice made it the engine's longest path
    // The tree after next sits in the current tree's entry, so its compare gives the next tree's match after a move
    logic [10:0] after_tree;
    logic        current_match, next_match, after_match;
    logic        moved, fetched_current, fetched_next;

    always_ff @(posedge clk_core) begin
        current_match <= buffer_tag[issue_tree[0]] == issue_tree;
        next_match    <= buffer_tag[next_tree[0]] == next_tree;
        after_match   <= buffer_tag[issue_tree[0]] == after_tree;
    end

    assign current_buffered = moved ? fetched_next || next_match : fetched_current || current_match;
    assign next_buffered    = moved ? !fetched_current && after_match : fetched_next || next_match;

    always_comb begin
        want_valid = 1'b0;
        want_cache = 1'b0;
        want_current = 1'b0;
        want = '0;
        if (busy) begin
            if (!cache_asked[0]) begin
                want_valid = !no_trees;
                want_cache = 1'b1;
                want = 11'd0;
            end else if (!cache_asked[1]) begin
                want_valid = many_trees;
                want_cache = 1'b1;
                want = 11'd1;
            end else if (current_fetch && !current_buffered) begin
                want_valid = 1'b1;
                want_current = 1'b1;
                want = issue_tree;
            end else if (next_fetch && !next_buffered) begin
                want_valid = 1'b1;
                want = next_tree;
            end
        end
    end

    // Test for trees 0 and 1 without a carry chain, because the returned index arrives late from the model store
    logic return_cached;

    assign return_cached = return_index[10:1] == '0;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            fetch_valid     <= 1'b0;
            cache_valid     <= '{default: 1'b0};
            cache_asked     <= '{default: 1'b0};
            buffer_valid    <= '{default: 1'b0};
            buffer_tag      <= '{default: '1};
            fetched_current <= 1'b0;
            fetched_next    <= 1'b0;
        end else if (start) begin
            fetch_valid     <= 1'b0;
            cache_valid     <= '{default: 1'b0};
            cache_asked     <= '{default: 1'b0};
            buffer_valid    <= '{default: 1'b0};
            buffer_tag      <= '{default: '1};
            fetched_current <= 1'b0;
            fetched_next    <= 1'b0;
        end else begin
            fetched_current <= 1'b0;
            fetched_next    <= 1'b0;
            if (fetch_valid && fetch_taken) fetch_valid <= 1'b0;
            if ((!fetch_valid || fetch_taken) && want_valid) begin
                fetch_valid <= 1'b1;
                if (want_cache) begin
                    cache_asked[want[0]] <= 1'b1;
                end else begin
                    buffer_tag[want[0]]   <= want;
                    buffer_valid[want[0]] <= 1'b0;
                    fetched_current       <= want_current;
                    fetched_next          <= !want_current;
                end
            end
            if (return_notice) begin
                if (return_cached && cache_asked[return_index[0]]) begin
                    cache_valid[return_index[0]] <= 1'b1;
                end else if (buffer_tag[return_index[0]] == return_index) begin
                    buffer_valid[return_index[0]] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk_core) begin
        if ((!fetch_valid || fetch_taken) && want_valid) fetch_index <= want;
    end

`ifndef SYNTHESIS
    // Check the corrected tag matches against the tags wherever the fetch choice reads them
    always_ff @(posedge clk_core) begin
        if (busy && cache_asked[0] && cache_asked[1]) begin
            assert (!current_fetch || current_buffered == (buffer_tag[issue_tree[0]] == issue_tree))
                else $fatal(1, "tag match of current tree %0d is %0d", issue_tree, current_buffered);
            assert (!next_fetch || next_buffered == (buffer_tag[next_tree[0]] == next_tree))
                else $fatal(1, "tag match of next tree %0d is %0d", next_tree, next_buffered);
        end
    end
`endif

    // Register the model fan-out in one small memory, which maps to distributed RAM read by one index
    // Mark the descriptor present at its notice and write it a cycle later, when it lands in this engine's copy,
    // which is still before a tree can be issued from the flags
    logic       return_landing;
    logic [1:0] landing_entry;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) return_landing <= 1'b0;
        else          return_landing <= return_notice;
    end

    always_ff @(posedge clk_core) begin
        landing_entry <= {!return_cached, return_index[0]};
        if (return_landing) descriptors[landing_entry] <= return_descriptor;
    end

    // Score stage
    logic [26:0] score, score_sum;
    logic        squash;
    logic [2:0]  squash_serial;

    logic [26:0] base_next;
    logic [27:0] margin_next;
    logic        reject_low, reject_high;
    logic [26:0] sum_low, sum_high;
    logic        reject_now;

    // Work out both leaves of the next tree while its child test is still running, then pick one
    assign base_next  = stage2_tag.first ? 27'd0 : (stage3_valid ? score_sum : score);
    assign reject_now = stage3_test ? reject_high : reject_low;
    always_ff @(posedge clk_core) if (phase == 2'd1) passed <= $signed(score_sum) >= $signed(detect_threshold);

    // Keep the score arithmetic without reset, because a valid tree always finds it written by its window
    always_ff @(posedge clk_core) begin
        if (child_phase) begin
            margin_next <= {stage2_reject[26], stage2_reject} - {base_next[26], base_next};
            sum_low     <= base_next;
            sum_high    <= base_next;
        end
        if (issue_phase) begin
            sum_low  <= sum_low + (stage2_tag.empty ? 27'd0 : {{11{stage2_leaves[15]}}, stage2_leaves[15:0]});
            sum_high <= sum_high + (stage2_tag.empty ? 27'd0 : {{11{stage2_leaves[31]}}, stage2_leaves[31:16]});
        end
        if (phase == 2'd0) score_sum <= stage3_test ? sum_high : sum_low;
        if (child_phase && stage3_valid) score <= score_sum;
    end

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            reject_low  <= 1'b0;
            reject_high <= 1'b0;
            rejected    <= 1'b0;
            redirect    <= 1'b0;
        end else begin
            if (issue_phase) begin
                reject_low  <= !stage2_tag.empty
                            && $signed({{12{stage2_leaves[15]}}, stage2_leaves[15:0]}) < $signed(margin_next);
                reject_high <= !stage2_tag.empty
                            && $signed({{12{stage2_leaves[31]}}, stage2_leaves[31:16]}) < $signed(margin_next);
            end
            if (phase == 2'd0) begin
                rejected <= reject_now;
                redirect <= stage3_valid && reject_now && stage3_tag.serial == issue_serial && !start && !stop;
            end
        end
    end

    // Decode a redirect's move of the issue pointer a cycle ahead into its own register, so that the pointer's enables
    // do not wait on the child phase, whose net reaches the whole score stage
    // The redirect flag loads in phase 0 only, so in phase 1 it already holds the value of the child phase.
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) redirect_move <= 1'b0;
        else          redirect_move <= phase == 2'd1 && redirect;
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (!rst_core)
            assert (redirect_move == (child_phase && redirect))
                else $fatal(1, "redirect move %0d in phase %0d with redirect %0d", redirect_move, phase, redirect);
    end
`endif

    // Finish windows, redirect the issue and squash younger trees
    assign complete = child_phase && stage3_valid && (rejected || stage3_tag.last);

    logic [3:0] done_column;
    logic [6:0] done_row;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            squash      <= 1'b0;
            window_done <= 1'b0;
            hit_push    <= 1'b0;
        end else begin
            window_done <= complete && busy && !stop;
            hit_push    <= complete && busy && !stop && !rejected && passed;
            if (child_phase) squash <= complete && rejected;
        end
    end

    always_ff @(posedge clk_core) begin
        hit_push_list <= hit_list;
        if (child_phase) squash_serial <= stage3_tag.serial;
    end

    // Keep the hits of this engine
    hit_t       hit_queue [8];
    logic [2:0] hit_head, hit_tail;
    logic [3:0] hit_count;
    hit_t       hit_new;

    always_comb begin
        hit_new.hit_list = hit_list;
        hit_new.score    = score;
        hit_new.level    = strip_level;
        hit_new.column   = column_base + 8'(done_column);
        hit_new.row      = done_row;
    end

    always_ff @(posedge clk_core) begin
        if (hit_push) hit_queue[hit_tail] <= hit_new;
    end

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            hit_head  <= '0;
            hit_tail  <= '0;
            hit_count <= '0;
        end else begin
            if (hit_push) hit_tail <= hit_tail + 1'b1;
            if (hit_valid && hit_ready) hit_head <= hit_head + 1'b1;
            hit_count <= hit_count + 4'(hit_push) - 4'(hit_valid && hit_ready);
        end
    end

    assign hit_valid = hit_count != '0;
    assign hit       = hit_queue[hit_head];

    // Work out a split in every cycle from the issue row of that cycle, to be used in the next
    // This is safe because the issue row moves by at most one row a cycle, while the split row lies at least two rows
    // past the issue row it was worked out from, so the owner never gives up a row that it has begun
    logic       split_room;
    logic [6:0] split_point;

    always_ff @(posedge clk_core) begin
        split_room  <= strip_end > issue_row + 7'd2;
        split_point <= strip_end - ((strip_end - issue_row - 7'd1) >> 1);
    end

    // Compare the issue column with the strip's last column a cycle early, and correct the result for a move of the
    // column at the last clock edge, so that the issue pointer's enables need no compare
    logic column_same, column_next, column_first, column_moved, column_wrapped, column_last;

    always_ff @(posedge clk_core) begin
        column_same  <= issue_column == last_column;
        column_next  <= issue_column + 1'b1 == last_column;
        column_first <= last_column == '0;
    end

    assign column_last = column_moved ? (column_wrapped ? column_first : column_next) : column_same;

    // Compare the finished window's position a cycle early too, because it moves at most once a beat
    // A split moves the strip's end to two rows or more past the issue row, so a compare with the old end gives the same
    // answer for the window that finishes in the cycle after it.
    logic done_last_column, done_last_row;

    always_ff @(posedge clk_core) begin
        done_last_column <= done_column == last_column;
        done_last_row    <= done_row + 1'b1 == strip_end;
    end

`ifndef SYNTHESIS
    // Check the early compares wherever they are used
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (!rst_core && !start && !stop && (redirect_move || (issue_phase && issue_fire)))
            assert (column_last == (issue_column == last_column))
                else $fatal(1, "last column flag %0d at column %0d of %0d", column_last, issue_column, last_column);
        if (!rst_core && !start && !stop && window_done)
            assert (done_last_column == (done_column == last_column) && done_last_row == (done_row + 1'b1 == strip_end))
                else $fatal(1, "finished window flags %0d %0d at row %0d column %0d", done_last_row, done_last_column,
                            done_row, done_column);
    end
`endif

    // Strip and issue pointer
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            busy             <= 1'b0;
            strip_end        <= '0;
            issue_column     <= '0;
            issue_row        <= '0;
            issue_need       <= 8'd25;
            rows_left        <= 1'b0;
            issue_tree       <= '0;
            issue_cached     <= 1'b1;
            next_tree        <= 11'd1;
            after_tree       <= 11'd2;
            moved            <= 1'b0;
            column_moved     <= 1'b1;
            column_wrapped   <= 1'b1;
            issue_last       <= 1'b1;
            current_fetch    <= 1'b0;
            next_fetch       <= 1'b0;
            issue_serial     <= '0;
            split_answer     <= 1'b0;
            split_granted    <= 1'b0;
        end else if (stop) begin
            busy <= 1'b0;
            moved <= 1'b0;
            column_moved <= 1'b0;
            split_answer <= split;
            split_granted <= 1'b0;
        end else if (start) begin
            busy             <= 1'b1;
            split_answer     <= 1'b0;
            strip_end        <= assignment.end_row;
            issue_column     <= '0;
            issue_row        <= assignment.first_row;
            issue_need       <= {assignment.first_row, 1'b0} + 8'd25;
            rows_left        <= 1'b1;
            issue_tree       <= '0;
            issue_cached     <= 1'b1;
            next_tree        <= 11'd1;
            after_tree       <= 11'd2;
            moved            <= 1'b0;
            column_moved     <= 1'b1;
            column_wrapped   <= 1'b1;
            issue_last       <= assignment.tree_count <= 12'd1;
            current_fetch    <= 1'b0;
            next_fetch       <= 1'b0;
            issue_serial     <= issue_serial + 1'b1;
        end else begin
            // Give up the lower half of the rows not yet started, as worked out a cycle ago
            split_answer <= split;
            if (split) begin
                split_granted <= split_room;
                if (split_room) strip_end <= split_point;
            end

            // Advance the issue pointer, or move on after a reject
            moved        <= 1'b0;
            column_moved <= 1'b0;
            if (redirect_move) begin
                issue_tree    <= '0;
                issue_cached  <= 1'b1;
                next_tree     <= 11'd1;
                after_tree    <= 11'd2;
                issue_last    <= !many_trees;
                current_fetch <= 1'b0;
                next_fetch    <= 1'b0;
                issue_serial  <= issue_serial + 1'b1;
                column_moved  <= 1'b1;
                if (column_last) begin
                    issue_column   <= '0;
                    column_wrapped <= 1'b1;
                    issue_row      <= issue_row + 1'b1;
                    issue_need     <= issue_need + 8'd2;
                    rows_left      <= more_rows;
                end else begin
                    issue_column   <= issue_column + 1'b1;
                    column_wrapped <= 1'b0;
                end
            end else if (issue_phase && issue_fire) begin
                if (issue_tag.last) begin
                    issue_tree    <= '0;
                    issue_cached  <= 1'b1;
                    next_tree     <= 11'd1;
                    after_tree    <= 11'd2;
                    issue_last    <= !many_trees;
                    current_fetch <= 1'b0;
                    next_fetch    <= 1'b0;
                    issue_serial  <= issue_serial + 1'b1;
                    column_moved  <= 1'b1;
                    if (column_last) begin
                        issue_column   <= '0;
                        column_wrapped <= 1'b1;
                        issue_row      <= issue_row + 1'b1;
                        issue_need     <= issue_need + 8'd2;
                        rows_left      <= more_rows;
                    end else begin
                        issue_column   <= issue_column + 1'b1;
                        column_wrapped <= 1'b0;
                    end
                end else begin
                    // Track the flags of the following tree instead of comparing the pointer each cycle
                    issue_tree    <= next_tree;
                    issue_cached  <= next_tree == 11'd1;
                    next_tree     <= next_tree + 11'd1;
                    after_tree    <= after_tree + 11'd1;
                    moved         <= 1'b1;
                    issue_last    <= next_tree == last_tree;
                    current_fetch <= next_tree >= 11'd2;
                    next_fetch    <= next_tree >= 11'd1 && next_tree < last_tree;
                end
            end

            // End the strip with its last window
            if (window_done && done_last_column && done_last_row) busy <= 1'b0;
        end
    end

    // Keep the strip's fields, the split answer's rows and the window count without reset, because a start loads
    // each of them before it is read
    always_ff @(posedge clk_core) begin
        if (!stop && start) begin
            strip_level      <= assignment.level;
            no_trees         <= assignment.tree_count == '0;
            detect_threshold <= assignment.detect_threshold;
            hit_list         <= assignment.hit_list;
            strip_number     <= assignment.strip;
            last_tree        <= 11'(assignment.tree_count - 12'd1);
            many_trees       <= assignment.tree_count > 12'd1;
            done_column      <= '0;
            done_row         <= assignment.first_row;
        end else if (!stop) begin
            if (split) begin
                split_end   <= strip_end;
                split_first <= split_point;
            end

            // Count finished windows in order
            if (window_done) begin
                if (done_last_column) begin
                    done_column <= '0;
                    done_row    <= done_row + 1'b1;
                end else begin
                    done_column <= done_column + 1'b1;
                end
            end
        end
    end

    assign end_row = strip_end;

    // Shift the pipeline at the end of each beat, clearing only the valid bits at a start or stop
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            stage0_valid <= 1'b0;
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
        end else if (stop || start) begin
            stage0_valid <= 1'b0;
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
        end else if (tag_phase) begin
            stage0_valid <= issue_fire;
            stage1_valid <= stage0_valid && !(squash && stage0_tag.serial == squash_serial);
            stage2_valid <= stage1_valid && !(squash && stage1_tag.serial == squash_serial);
            stage3_valid <= stage2_valid && !(squash && stage2_tag.serial == squash_serial);
        end
    end

    always_ff @(posedge clk_core) begin
        if (tag_phase) begin
            stage0_tag <= issue_tag;
            stage1_tag <= stage0_tag;
            stage2_tag <= stage1_tag;
            stage3_tag <= stage2_tag;
        end
    end

    logic        node_test;
    corners_t    child;

    assign child = stage1_test ? stage1_true : stage1_false;

    always_ff @(posedge clk_core) begin
        if (descriptor_phase) begin
            stage0_descriptor <= issue_descriptor;
            stage1_descriptor <= stage0_descriptor;
        end
    end

    always_ff @(posedge clk_core) begin
        if (node_phase) begin
            stage1_false      <= place(stage0_descriptor.node1, stage0_tag.column, stage0_tag.row);
            stage1_true       <= place(stage0_descriptor.node2, stage0_tag.column, stage0_tag.row);
            stage2_threshold  <= stage1_test ? stage1_descriptor.node2.threshold : stage1_descriptor.node1.threshold;
            stage2_leaves     <= stage1_test ? {stage1_descriptor.leaf3, stage1_descriptor.leaf2}
                                             : {stage1_descriptor.leaf1, stage1_descriptor.leaf0};
            stage2_reject     <= stage1_descriptor.reject;
        end
        if (phase == 2'd1) stage1_test <= node_test;
        if (tag_phase) stage3_test <= node_test;
    end

    // Band write and corner read ports
    logic        port_active;
    logic [3:0]  port_channel;
    logic [9:0]  port_address_a, port_address_b;
    logic        port_zero_a, port_zero_b;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core)            port_active <= 1'b0;
        else if (phase == 2'd0)  port_active <= stage0_valid && !stage0_tag.empty;
        else if (phase == 2'd2)  port_active <= stage1_valid && !stage1_tag.empty;
    end

    // Load the corner addresses without reset, because the band memories ignore them while no node is active
    always_ff @(posedge clk_core) begin
        case (phase)
            2'd0: begin
                port_channel   <= stage0_corners.channel;
                port_address_a <= {stage0_corners.row0, stage0_corners.column0};
                port_address_b <= {stage0_corners.row0, stage0_corners.column1};
                port_zero_a    <= stage0_corners.zero0;
                port_zero_b    <= stage0_corners.zero1;
            end
            2'd1: begin
                port_address_a <= {stage0_corners.row1, stage0_corners.column0};
                port_address_b <= {stage0_corners.row1, stage0_corners.column1};
            end
            2'd2: begin
                port_channel   <= child.channel;
                port_address_a <= {child.row0, child.column0};
                port_address_b <= {child.row0, child.column1};
                port_zero_a    <= child.zero0;
                port_zero_b    <= child.zero1;
            end
            default: begin
                port_address_a <= {child.row1, child.column0};
                port_address_b <= {child.row1, child.column1};
            end
        endcase
    end

    // Mark the one band output that each port's read will keep, none for a corner in column 0
    logic [CHANNELS-1:0] keep_a, keep_b;

    always_ff @(posedge clk_core) begin
        for (int c = 0; c < CHANNELS; c++) begin
            keep_a[c] <= port_channel == 4'(c) && !port_zero_a;
            keep_b[c] <= port_channel == 4'(c) && !port_zero_b;
        end
    end

    // Band loader, whose lane l writes the bands of channels 2p + l
    logic [1:0]       write_valid, write_accept;
    logic [1:0][3:0]  write_channel;
    logic [1:0][9:0]  write_address;
    logic [1:0][17:0] write_data;

    band_loader #(.FRAME_WIDTH(FRAME_WIDTH), .FRAME_HEIGHT(FRAME_HEIGHT)) u_loader (
        .clk_core, .rst_core,
        .start(loader_start), .stop(loader_stop),
        .slot(assignment.slot), .level(assignment.level), .strip(assignment.strip),
        .first_row(assignment.first_row), .end_row(strip_end),
        .readable_rows, .done_row, .hold, .ready_row, .active(loader_active), .reads_idle(loader_idle),
        .write_valid, .write_channel, .write_address, .write_data, .write_accept,
        .clk_sys, .rst_sys,
        .request_valid, .request_ready, .request, .return_write_valid, .return_write_data
    );

    for (genvar l = 0; l < 2; l++) begin : g_write_accept
        assign write_accept[l] = write_valid[l] && !(port_active && port_channel == write_channel[l]);
    end

    // Bubble a root when a band write has waited three cycles
    logic [2:0] wait_cycles;
    logic       write_waiting;

    assign write_waiting = (write_valid & ~write_accept) != '0;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core)                 wait_cycles <= '0;
        else if (!write_waiting)      wait_cycles <= '0;
        else if (wait_cycles != 3'd7) wait_cycles <= wait_cycles + 1'b1;
    end

    // Decide the issue in the cycle before the issue phase from the state it will see, all but the descriptor check,
    // so that the issue pointer's enables hang on one gate of registers
    // A redirect in that cycle moves the issue pointer, so the row checks follow it. The row compares are a cycle
    // older than the issue, which can only delay an issue, because the ready rows never fall within a strip.
    logic row_step, issue_go, hits_room_ahead;

    assign row_step        = redirect_move && column_last;
    assign hits_room_ahead = hit_count < 4'd4 || (hit_count == 4'd4 && hit_ready);

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) issue_go <= 1'b0;
        else          issue_go <= busy && !start && !stop
                               && (row_step ? more_rows && ready_next : rows_left && ready_now)
                               && hits_room_ahead && !(write_waiting && wait_cycles >= 3'd2);
    end

    assign issue_fire = issue_go && (redirected ? cache_valid[0] : descriptor_early);

`ifndef SYNTHESIS
    // Check that the decision taken ahead issues only where the state of the issue phase allows it
    always_ff @(posedge clk_core) begin
        if (issue_phase && issue_fire && !start && !stop)
            assert (busy && rows_left && ready_row >= issue_need && hit_count < 4'd4 && wait_cycles < 3'd3)
                else $fatal(1, "tree %0d issued at row %0d column %0d without room, rows or band ports", issue_tree,
                            issue_row, issue_column);
    end
`endif

    // Band memories, one per channel
    logic [17:0] read_a [CHANNELS];
    logic [17:0] read_b [CHANNELS];

    for (genvar c = 0; c < CHANNELS; c++) begin : g_band
        logic engine_owns;

        assign engine_owns = port_active && port_channel == 4'(c);

        band_ram u_band (
            .clk(clk_core),
            .address_a(engine_owns ? port_address_a : write_address[c % 2]),
            .write_enable(write_valid[c % 2] && !engine_owns && write_channel[c % 2] == 4'(c)),
            .write_data(write_data[c % 2]),
            .read_data_a(read_a[c]),
            .address_b(port_address_b),
            .read_data_b(read_b[c])
        );
    end

    // Select the channel and sum the corners
    logic [17:0] corner_a, corner_b, corner_c, corner_d;
    logic [17:0] value_a, value_b;
    logic [17:0] partial;

    // Keep the whole difference for clarity although only its sign is used
    /* verilator lint_off UNUSEDSIGNAL */
    logic [17:0] difference;
    /* verilator lint_on UNUSEDSIGNAL */

    // Mask each pair of neighbouring bands with its own copy of their two flags, delayed to meet the block RAM's
    // output register, so that the first gate of the select and its flags sit beside the pair's two memories
    // Keep every pair's output, or synthesis pairs bands from both ends of the row in one gate
    logic [17:0] pair_a [CHANNELS / 2];
    logic [17:0] pair_b [CHANNELS / 2];

    for (genvar p = 0; p < CHANNELS / 2; p++) begin : g_pair
        (* keep *) logic [1:0] mask_a, mask_b;
        (* keep *) logic [17:0] either_a, either_b;

        always_ff @(posedge clk_core) begin
            mask_a <= keep_a[2 * p +: 2];
            mask_b <= keep_b[2 * p +: 2];
        end

        assign either_a = (mask_a[0] ? read_a[2 * p] : 18'd0) | (mask_a[1] ? read_a[2 * p + 1] : 18'd0);
        assign either_b = (mask_b[0] ? read_b[2 * p] : 18'd0) | (mask_b[1] ? read_b[2 * p + 1] : 18'd0);
        assign pair_a[p] = either_a;
        assign pair_b[p] = either_b;
    end

    // Join the five pairs
    always_comb begin
        value_a = '0;
        value_b = '0;
        for (int p = 0; p < CHANNELS / 2; p++) begin
            value_a = value_a | pair_a[p];
            value_b = value_b | pair_b[p];
        end
    end

    always_ff @(posedge clk_core) begin
        if (phase[0]) begin
            corner_a <= value_a;
            corner_b <= value_b;
        end else begin
            corner_c <= value_a;
            corner_d <= value_b;
        end
        if (!phase[0]) partial <= corner_a - corner_b - {1'b0, phase[1] ? stage2_threshold : stage1_descriptor.node0.threshold};
    end

    // Test the sign of the rectangle less the threshold, which is exact in 18 bits because both lie below 2^17
    assign difference = corner_d - corner_c + partial;
    assign node_test  = !difference[17];

endmodule
