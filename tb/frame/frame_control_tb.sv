// Frame control testbench

`timescale 1ns / 1ps

module frame_control_tb;

    import core_pkg::*;

    logic              clk = 0;
    logic              rst = 1;
    logic              core_in_reset = 0;
    logic              detect_enable = 1;
    logic              frame_start = 0;
    logic [31:0]       frame_number = 0;
    logic              frame_complete = 0;
    logic              frame_long = 0;
    logic              frame_drop = 0;
    logic [1:0]        drop_reason = 0;
    logic [11:0]       config_tree_count = 12'd32;
    logic [26:0]       config_threshold = 27'd100;
    logic [15:0]       config_deadline = 16'd30000;
    logic [7:0]        config_set_number = 8'd1;
    logic              config_factor_bank = 1'b0;
    logic              factor_bank;
    logic              pipeline_start;
    logic              pipeline_abort;
    logic              pyramid_abort;
    logic              writer_start;
    logic [1:0]        writer_slot;
    logic [10:0][7:0]  rows_readable = '0;
    logic [10:0]       rows_changed = '0;
    logic              cell_discarded = 0;
    logic              rgb_start;
    logic [1:0]        rgb_buffer;
    logic              rgb_written = 0;
    logic              message_valid;
    logic              message_ready = 1;
    frame_message_t    message;
    logic              slot_free_valid = 0;
    logic              slot_free_ready;
    logic [1:0]        slot_free = 0;
    logic              published = 0;
    logic              hold_valid = 0;
    logic [1:0]        hold_buffer = 0;
    logic              newest_valid;
    logic [1:0]        newest_buffer;
    logic [31:0]       newest_frame;
    logic              evaluating;
    logic              event_ready;

    int errors = 0;

    // Rows per level at a 40-line frame, as the writer reports them
    localparam int FRAME_HEIGHT = 40;
    localparam int LEVEL_ROWS [11] = '{20, 17, 14, 12, 10, 8, 7, 6, 5, 4, 3};

    // Drive the sequencer's busy flag. Frame control sees it a cycle later through the chain's register, and
    // at once in the register of its message valid.
    logic core_busy = 0;

    always @(posedge clk) core_busy <= core_in_reset;

    frame_control #(.FRAME_HEIGHT(FRAME_HEIGHT)) dut (.*, .core_in_reset(core_busy), .core_reset_next(core_in_reset));

    always #5 clk = !clk;

    task automatic fail(input string text);
        $display("FAIL %0t: %s", $time, text);
        errors++;
    endtask

    // Core model: the state of each slot as the core sees it from the messages
    typedef enum {CORE_NONE, CORE_ACTIVE, CORE_COMPLETE, CORE_ENDED} core_t;
    core_t       core_slot [3];
    int          core_frame [3];
    int          started = 0;
    int          ended_order [$];
    int          buffer_of_frame [int];
    int          drops = 0;
    int          aborts = 0;
    int          abort_pending [$];
    int          rows_seen [3][11];
    logic        writer_started = 0;
    logic        start_long = 0;
    logic        end_long = 0;
    string       announced [$];
    int          unslotted_frame = -1;
    int          unslotted_set = -1;

    always @(posedge clk) if (writer_start) writer_started <= 1;

    int          pyramid_aborts = 0;

    always @(posedge clk) if (pyramid_abort) pyramid_aborts++;

    // The writer clears its row counts when it starts a frame
    always @(posedge clk) if (writer_start) rows_readable <= '0;
    int          complete_slots [$];
    int          free_order [$] = '{0, 1, 2};
    logic        order_unknown = 0;

    // End an aborted frame soon, as the core does, and publish it in order
    initial forever begin
        @(posedge clk);
        if (abort_pending.size() > 0) begin
            int slot;
            slot = abort_pending.pop_front();
            repeat (5) @(posedge clk);
            finish(slot, 1);
        end
    end

    always @(posedge clk) begin
        if (message_valid && message_ready) begin
            case (message.kind)
                MESSAGE_FRAME_START: begin
                    for (int l = 0; l < 11; l++) rows_seen[message.slot][l] = 0;
                    if (core_slot[message.slot] != CORE_NONE) fail($sformatf("FRAME_START on busy slot %0d", message.slot));
                    if (!order_unknown) begin
                        if (free_order.size() == 0 || free_order[0] != message.slot)
                            fail($sformatf("FRAME_START on slot %0d, not the slot freed longest ago", message.slot));
                        else
                            free_order.pop_front();
                    end
                    if (message.set_number != config_set_number) fail("FRAME_START without the committed set");
                    core_slot[message.slot] = CORE_ACTIVE;
                    core_frame[message.slot] = message.frame_number;
                    announced.push_back($sformatf("start %0d", message.frame_number));
                    start_long = message.long_flag;
                    started++;
                end
                MESSAGE_ROWS: begin
                    if (core_slot[message.slot] != CORE_ACTIVE && core_slot[message.slot] != CORE_COMPLETE)
                        fail($sformatf("ROWS for idle slot %0d", message.slot));
                    rows_seen[message.slot][message.level] = message.rows;
                end
                MESSAGE_FRAME_COMPLETE: begin
                    if (core_slot[message.slot] != CORE_ACTIVE) fail("FRAME_COMPLETE for a slot not capturing");
                    complete_slots.push_back(message.slot);
                    end_long = message.long_flag;
                    core_slot[message.slot] = CORE_COMPLETE;
                end
                MESSAGE_FRAME_DROP: begin
                    drops++;
                    end_long = message.long_flag;
                    if (message.slot == 2'd3) begin
                        unslotted_frame = message.frame_number;
                        unslotted_set = message.set_number;
                    end else begin
                        if (core_slot[message.slot] != CORE_ACTIVE) fail("FRAME_DROP for a slot not capturing");
                        core_slot[message.slot] = CORE_ENDED;
                    end
                end
                MESSAGE_ABORT: begin
                    aborts++;
                    announced.push_back($sformatf("abort %0d", core_frame[message.slot]));
                    // After a core reset, or at the end of a frame with detection disabled, a frame still in capture
                    // is aborted
                    if (core_slot[message.slot] != CORE_COMPLETE
                        && !((order_unknown || !detect_enable) && core_slot[message.slot] == CORE_ACTIVE))
                        fail("ABORT of a slot not in evaluation");
                    core_slot[message.slot] = CORE_ENDED;
                    abort_pending.push_back(message.slot);
                end
                MESSAGE_DEADLINE_CUT: begin
                    if (core_slot[message.slot] != CORE_COMPLETE) fail("deadline cut for a slot not in evaluation");
                end
                default: fail("unknown message");
            endcase
        end
    end

    // Reference of the RGB buffers: owner frame (-1 for none), image complete, records published
    int   buffer_owner [4] = '{-1, -1, -1, -1};
    logic buffer_done [4] = '{0, 0, 0, 0};
    logic buffer_public [4] = '{0, 0, 0, 0};
    int   started_frames [$];
    int   current_buffer = -1;

    function automatic int reference_newest();
        int best = -1;
        for (int b = 0; b < 4; b++)
            if (buffer_owner[b] >= 0 && buffer_done[b] && buffer_public[b] && (best < 0 || buffer_owner[b] > buffer_owner[best]))
                best = b;
        return best;
    endfunction

    // Expect the lowest free buffer, else the oldest unpublished image
    function automatic int reference_choice();
        int newest = reference_newest();
        int victim = -1;
        for (int b = 0; b < 4; b++) begin
            if (buffer_owner[b] < 0
                || (buffer_done[b] && buffer_public[b] && b != newest && !(hold_valid && hold_buffer == 2'(b))))
                return b;
        end
        for (int b = 0; b < 4; b++)
            if (buffer_owner[b] >= 0 && !buffer_public[b] && (victim < 0 || buffer_owner[b] < buffer_owner[victim]))
                victim = b;
        return victim;
    endfunction

    int expected_buffer = -1;

    always @(posedge clk) begin
        if (frame_start) begin
            expected_buffer <= reference_choice();
            started_frames.push_back(int'(frame_number));
        end
        if (rgb_start && !order_unknown) begin
            if (int'(rgb_buffer) != expected_buffer)
                fail($sformatf("new image in buffer %0d, expected %0d", rgb_buffer, expected_buffer));
            if (hold_valid && rgb_buffer == hold_buffer) fail("image written into the buffer the monitor holds");
        end
        if (rgb_start) begin
            buffer_owner[rgb_buffer] = started_frames[$];
            buffer_done[rgb_buffer] = 0;
            buffer_public[rgb_buffer] = 0;
            current_buffer = rgb_buffer;
        end
        if (rgb_written && current_buffer >= 0) buffer_done[current_buffer] = 1;
        if (frame_drop && current_buffer >= 0 && !buffer_done[current_buffer]) buffer_owner[current_buffer] = -1;
        if (published && started_frames.size() > 0) begin
            int frame;
            frame = started_frames.pop_front();
            for (int b = 0; b < 4; b++) if (buffer_owner[b] == frame) buffer_public[b] = 1;
        end
    end

    task automatic tick(input int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic pulse(ref logic signal);
        @(negedge clk);
        signal = 1;
        @(negedge clk);
        signal = 0;
    endtask

    // Report the rows written after the last line, up to every row of every level
    task automatic write_last_rows();
        @(negedge clk);
        for (int l = 0; l < 11; l++) rows_readable[l] = 8'(LEVEL_ROWS[l]);
        rows_changed = '1;
        @(negedge clk);
        rows_changed = '0;
    endtask

    // Capture one frame: start, a few readable rows per level, then complete or drop
    task automatic capture(input int number, input logic drop, input logic late_rows = 0);
        @(negedge clk);
        frame_number = number;
        frame_start = 1;
        @(negedge clk);
        frame_start = 0;

        // The writer writes rows only after frame control has started it
        fork
            wait (writer_started);
            tick(200);
        join_any
        disable fork;
        writer_started = 0;
        tick(4);
        for (int row = 1; row <= 3; row++) begin
            @(negedge clk);
            rows_readable[0] = 8'(row);
            rows_readable[4] = 8'(row);
            rows_changed = 11'b000_0001_0001;
            @(negedge clk);
            rows_changed = '0;
            tick(2);
        end
        if (drop) begin
            @(negedge clk);
            drop_reason = 2'd1;
            frame_drop = 1;
            @(negedge clk);
            frame_drop = 0;
        end else begin
            pulse(frame_complete);
            tick(3);
            if (!late_rows) write_last_rows();
            pulse(rgb_written);
        end
        tick(11);
        if (late_rows) return;

        // Every completed row must reach the core before the frame is evaluated
        while (complete_slots.size() > 0) begin
            int slot;
            slot = complete_slots.pop_front();
            if (rows_seen[slot][0] != LEVEL_ROWS[0] || rows_seen[slot][10] != LEVEL_ROWS[10])
                fail($sformatf("slot %0d got %0d and %0d readable rows of levels 0 and 10, expected %0d and %0d",
                               slot, rows_seen[slot][0], rows_seen[slot][10], LEVEL_ROWS[0], LEVEL_ROWS[10]));
        end
    endtask

    // Core side: end the evaluation of a slot, free it and publish its records
    task automatic finish(input int slot, input logic publish);
        @(negedge clk);
        if (core_slot[slot] != CORE_NONE) free_order.push_back(slot);
        core_slot[slot] = CORE_NONE;
        slot_free = 2'(slot);
        slot_free_valid = 1;
        @(negedge clk);
        slot_free_valid = 0;
        if (publish) pulse(published);
        tick(3);
    endtask

    // Start a frame in the very cycle in which the core reset begins, leave the reset after the given
    // frames are announced again, then let the new frame complete
    task automatic start_at_core_reset(input int number, input int lost [$]);
        string expected [$];
        @(negedge clk);
        core_in_reset = 1;
        order_unknown = 1;
        for (int s = 0; s < 3; s++) core_slot[s] = CORE_NONE;
        announced.delete();
        complete_slots.delete();
        @(negedge clk);
        frame_number = number;
        frame_start = 1;
        @(negedge clk);
        frame_start = 0;
        tick(20);
        if (message_valid) fail("message offered while the core is in reset");
        core_in_reset = 0;
        tick(100);
        foreach (lost[index]) begin
            expected.push_back($sformatf("start %0d", lost[index]));
            expected.push_back($sformatf("abort %0d", lost[index]));
        end
        expected.push_back($sformatf("start %0d", number));
        if (announced != expected)
            fail($sformatf("frame %0d started as the core reset began: the core got %p, expected %p", number,
                           announced, expected));

        // Finish the capture of the new frame
        fork
            wait (writer_started);
            tick(200);
        join_any
        disable fork;
        if (!writer_started) fail($sformatf("writer never started for frame %0d", number));
        writer_started = 0;
        pulse(frame_complete);
        tick(3);
        write_last_rows();
        pulse(rgb_written);
        tick(10);
        if (complete_slots.size() != 1 || slot_of(number) != complete_slots[0]) begin
            fail($sformatf("frame %0d never completed at the core", number));
        end else if (rows_seen[complete_slots[0]][0] != LEVEL_ROWS[0]) begin
            fail($sformatf("frame %0d completed with %0d rows of level 0", number, rows_seen[complete_slots[0]][0]));
        end
        complete_slots.delete();
    endtask

    function automatic int slot_of(input int number);
        for (int s = 0; s < 3; s++)
            if (core_slot[s] != CORE_NONE && core_frame[s] == number) return s;
        return -1;
    endfunction

    initial begin
        for (int s = 0; s < 3; s++) core_slot[s] = CORE_NONE;
        tick(3);
        rst = 0;
        tick(3);

        // Normal frames, each evaluated and published before the next
        $display("frame_control: three frames in turn");
        for (int f = 0; f < 3; f++) begin
            config_factor_bank = f[0];
            capture(f, 0);
            config_factor_bank = !f[0];
            if (factor_bank != f[0]) fail("factor set not taken at frame start");
            finish(slot_of(f), 1);
            if (!newest_valid || newest_frame != 32'(f)) fail($sformatf("newest frame %0d, expected %0d", newest_frame, f));
        end

        // A dropped frame frees its slot and never becomes the newest image
        $display("frame_control: dropped frame");
        capture(3, 1);
        if (!pipeline_abort && drops == 0) fail("drop not sent");
        finish(slot_of(3) < 0 ? 0 : slot_of(3), 1);
        for (int s = 0; s < 3; s++) if (core_slot[s] == CORE_ENDED) begin
            finish(s, 0);
        end
        if (newest_frame != 32'd2) fail("a dropped frame became the newest image");

        // Lines after a complete frame mark the next frame only, completed or dropped
        $display("frame_control: lines after a complete frame");
        pulse(frame_long);
        capture(4, 0);
        if (!start_long || !end_long) fail($sformatf("frame 4 carries LONG %0d at start and %0d at its end, expected 1 and 1",
                                                     start_long, end_long));
        finish(slot_of(4), 1);
        capture(5, 0);
        if (start_long || end_long) fail("LONG carried by a second frame");
        finish(slot_of(5), 1);
        pulse(frame_long);
        capture(6, 1);
        if (!start_long || !end_long) fail($sformatf("dropped frame 6 carries LONG %0d at start and %0d at its drop, expected 1 and 1",
                                                     start_long, end_long));
        finish(slot_of(6), 1);

        // Three frames left in evaluation force the fourth to preempt the oldest
        $display("frame_control: preemption with the monitor holding a buffer");
        hold_valid = 1;
        hold_buffer = newest_buffer;
        capture(10, 0);
        capture(11, 0);
        capture(12, 0);
        capture(13, 0);
        if (aborts != 1) fail($sformatf("%0d aborts, expected 1", aborts));
        tick(10);
        if (slot_of(13) < 0) fail("frame 13 never got a slot");
        for (int f = 11; f <= 13; f++) if (slot_of(f) >= 0) finish(slot_of(f), 1);
        if (newest_frame != 32'd13) fail($sformatf("newest frame %0d after preemption, expected 13", newest_frame));
        hold_valid = 0;

        // A core reset announces the frames in evaluation and in capture again, oldest first, as aborted,
        // and ignores stale frees
        $display("frame_control: core reset");
        capture(20, 0);
        @(negedge clk);
        frame_number = 21;
        frame_start = 1;
        @(negedge clk);
        frame_start = 0;
        tick(20);
        @(negedge clk);
        core_in_reset = 1;
        order_unknown = 1;
        for (int s = 0; s < 3; s++) core_slot[s] = CORE_NONE;
        announced.delete();
        tick(5);
        finish(0, 0);
        tick(20);
        if (!evaluating) fail("frames to announce again left no slot held during the core reset");
        if (message_valid) fail("message offered while the core is in reset");
        core_in_reset = 0;
        tick(60);
        begin
            string expected [$];
            expected = '{"start 20", "abort 20", "start 21", "abort 21"};
            if (announced != expected)
                fail($sformatf("after the core reset the core got %p, expected start and abort of 20 then 21", announced));
        end
        if (evaluating) fail("slots still busy after the aborted frames were freed");
        capture(22, 0);
        if (slot_of(22) < 0) fail("no frame start after the core reset");
        finish(slot_of(22), 1);
        if (newest_frame != 32'd22) fail($sformatf("newest frame %0d after the core reset, expected 22", newest_frame));

        // A frame whose start comes in the cycle the core reset begins is captured and evaluated as usual,
        // behind the frames announced again, also when the reset leaves no slot free at once
        $display("frame_control: frame start in the cycle a core reset begins");
        capture(23, 0);
        start_at_core_reset(24, '{23});
        if (slot_of(24) >= 0) finish(slot_of(24), 1);
        if (newest_frame != 32'd24) fail($sformatf("newest frame %0d, expected 24", newest_frame));
        capture(25, 0);
        capture(26, 0);
        capture(27, 0);
        start_at_core_reset(28, '{25, 26, 27});
        if (slot_of(28) >= 0) finish(slot_of(28), 1);
        if (evaluating) fail("slots still busy after frame 28");
        if (newest_frame != 32'd28) fail($sformatf("newest frame %0d, expected 28", newest_frame));

        // A frame dropped while it waits for a draining slot is sent without a slot
        $display("frame_control: drop while waiting for a slot");
        capture(30, 0);
        capture(31, 0);
        capture(32, 1);
        capture(33, 1);
        if (unslotted_frame != 33 || unslotted_set != int'(config_set_number))
            fail($sformatf("drop without a slot names frame %0d and set %0d, expected 33 and %0d", unslotted_frame,
                           unslotted_set, config_set_number));
        finish(slot_of(30), 1);
        finish(slot_of(31), 1);
        finish(slot_of(32), 1);
        pulse(published);
        tick(5);
        if (evaluating) fail("slots still busy after the drop without a slot");
        if (newest_frame != 32'd31) fail($sformatf("newest frame %0d after the drops, expected 31", newest_frame));

        // The next frame starts before the last rows of a complete frame are written, and its writer waits
        $display("frame_control: next frame before the last rows");
        capture(40, 0, 1);
        @(negedge clk);
        frame_number = 41;
        frame_start = 1;
        @(negedge clk);
        frame_start = 0;
        tick(50);
        if (writer_started) fail("writer started for frame 41 before the last rows of frame 40");
        write_last_rows();
        tick(20);
        if (!writer_started) fail("writer not started for frame 41 after the last rows of frame 40");
        if (rows_seen[slot_of(40)][0] != LEVEL_ROWS[0]) fail("last rows of frame 40 not sent to its slot");
        complete_slots.delete();
        finish(slot_of(40), 1);

        // End frame 41, which the case above left in capture
        @(negedge clk);
        drop_reason = 2'd2;
        frame_drop = 1;
        @(negedge clk);
        frame_drop = 0;
        tick(10);
        for (int s = 0; s < 3; s++) if (core_slot[s] == CORE_ENDED) finish(s, 1);

        // A frame dropped before the last rows of the previous one are written leaves the writer on those rows
        $display("frame_control: drop before the last rows of the previous frame");
        capture(50, 0, 1);
        pyramid_aborts = 0;
        capture(51, 1, 1);
        if (pyramid_aborts != 0) fail("resampler and writer cleared by a drop before the last rows were written");
        if (writer_started) fail("writer started after the drop before the last rows of frame 50");
        write_last_rows();
        tick(20);
        if (rows_seen[slot_of(50)][0] != LEVEL_ROWS[0] || rows_seen[slot_of(50)][10] != LEVEL_ROWS[10])
            fail("last rows of frame 50 not sent after the drop of frame 51");
        complete_slots.delete();
        finish(slot_of(50), 1);
        for (int s = 0; s < 3; s++) if (core_slot[s] == CORE_ENDED) finish(s, 1);
        capture(52, 1);
        if (pyramid_aborts != 1)
            fail($sformatf("%0d clears of the resampler and writer for a drop after the rows, expected 1", pyramid_aborts));
        for (int s = 0; s < 3; s++) if (core_slot[s] == CORE_ENDED) finish(s, 1);

        // A frame completed with detection disabled sends no rows and ends aborted
        $display("frame_control: frame completed with detection disabled");
        detect_enable = 0;
        aborts = 0;
        capture(60, 0);
        tick(20);
        if (aborts != 1) fail($sformatf("%0d aborts for a frame completed with detection disabled, expected 1", aborts));
        for (int s = 0; s < 3; s++) if (rows_seen[s][0] != 0 && core_frame[s] == 60) fail("rows of frame 60 sent");
        detect_enable = 1;
        tick(20);
        if (evaluating) fail("slot still busy after the frame completed with detection disabled");
        capture(61, 0);
        finish(slot_of(61), 1);

        $display("frame_control: %0d frames started, %0d drops, %0d aborts", started, drops, aborts);
        if (errors == 0) $display("frame_control: PASS");
        else $display("frame_control: FAIL with %0d errors", errors);
        $finish;
    end

    initial begin
        #1000000;
        fail("time-out");
        $finish;
    end

endmodule
