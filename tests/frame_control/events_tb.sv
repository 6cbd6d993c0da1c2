// Frame control event collisions

`timescale 1ns / 1ps

module events_tb;

    import core_pkg::*;

    localparam int FRAME_HEIGHT = 40;
    localparam int LEVEL_ROWS [11] = '{20, 17, 14, 12, 10, 8, 7, 6, 5, 4, 3};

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
    logic [15:0]       config_deadline = 16'hFFFF;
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

    // Drive the sequencer's busy flag. Frame control sees it a cycle later through the chain's register, and
    // at once in the register of its message valid.
    logic core_busy = 0;

    always @(posedge clk) core_busy <= core_in_reset;

    frame_control #(.FRAME_HEIGHT(FRAME_HEIGHT)) dut (.*, .core_in_reset(core_busy), .core_reset_next(core_in_reset));

    always #5 clk = !clk;

    int errors = 0;

    task automatic fail(input string text);
        $display("FAIL %0t: %s", $time, text);
        errors++;
    endtask

    task automatic tick(input int count);
        repeat (count) @(negedge clk);
    endtask

    // Core model: frame of each slot, and every message as text in arrival order
    int    core_frame [3] = '{-1, -1, -1};
    string received [$];
    int    writer_starts = 0;

    int    pipeline_aborts = 0;

    always @(posedge clk) begin
        if (pipeline_abort) pipeline_aborts++;
        if (writer_start) begin
            writer_starts++;
            rows_readable <= '0;
        end
        if (message_valid && message_ready) begin
            case (message.kind)
                MESSAGE_FRAME_START: begin
                    if (core_frame[message.slot] >= 0) fail($sformatf("FRAME_START on busy slot %0d", message.slot));
                    core_frame[message.slot] = int'(message.frame_number);
                    received.push_back($sformatf("start %0d", message.frame_number));
                end
                MESSAGE_FRAME_COMPLETE: received.push_back($sformatf("complete %0d", core_frame[message.slot]));
                MESSAGE_FRAME_DROP:
                    if (message.slot == NO_SLOT_INDEX)
                        received.push_back($sformatf("drop %0d without slot, reason %0d", message.frame_number,
                                                     message.drop_reason));
                    else
                        received.push_back($sformatf("drop %0d, reason %0d", core_frame[message.slot],
                                                     message.drop_reason));
                MESSAGE_ABORT: received.push_back($sformatf("abort %0d", core_frame[message.slot]));
                default: ;
            endcase
        end
    end

    localparam logic [1:0] NO_SLOT_INDEX = 2'd3;

    function automatic int slot_of(input int number);
        for (int s = 0; s < 3; s++) if (core_frame[s] == number) return s;
        return -1;
    endfunction

    task automatic pulse_start(input int number);
        frame_number = 32'(number);
        frame_start = 1;
        tick(1);
        frame_start = 0;
    endtask

    // Report every row of every level written, as the writer does after the last line
    task automatic write_last_rows();
        for (int l = 0; l < 11; l++) rows_readable[l] = 8'(LEVEL_ROWS[l]);
        rows_changed = '1;
        tick(1);
        rows_changed = '0;
    endtask

    // Capture a frame up to its completion, with or without its last rows written
    task automatic capture(input int number, input logic last_rows);
        pulse_start(number);
        tick(20);
        frame_complete = 1;
        tick(1);
        frame_complete = 0;
        tick(3);
        if (last_rows) write_last_rows();
        rgb_written = 1;
        tick(1);
        rgb_written = 0;
        tick(10);
    endtask

    // Core side: end a frame's evaluation, free its slot and publish it
    task automatic finish(input int number);
        int slot;
        slot = slot_of(number);
        if (slot < 0) begin
            fail($sformatf("frame %0d holds no slot at the core", number));
            return;
        end
        slot_free = 2'(slot);
        slot_free_valid = 1;
        tick(1);
        slot_free_valid = 0;
        core_frame[slot] = -1;
        published = 1;
        tick(1);
        published = 0;
        tick(3);
    endtask

    task automatic expect_messages(input string what, input string expected [$]);
        if (received != expected) fail($sformatf("%s: the core got %p, expected %p", what, received, expected));
        else $display("events: %s: %p", what, received);
        received.delete();
    endtask

    // Fill the three slots, start a fourth frame that preempts the oldest, then free the preempted slot so that
    // the waiting frame is granted it in exactly the cycle in which the given end-of-frame event arrives
    task automatic end_at_grant(input int first, input logic complete);
        string expected [$];
        string event_name;
        int    preempted_slot;
        event_name = complete ? "completes" : "drops";
        capture(first, 1);
        capture(first + 1, 1);
        capture(first + 2, 1);
        pulse_start(first + 3);
        tick(10);
        preempted_slot = slot_of(first);
        for (int f = first; f < first + 3; f++) begin
            expected.push_back($sformatf("start %0d", f));
            expected.push_back($sformatf("complete %0d", f));
        end
        expected.push_back($sformatf("abort %0d", first));
        expect_messages($sformatf("frame %0d preempts frame %0d", first + 3, first), expected);

        // The slot is free from the edge after SLOT_FREE, so the grant falls in the cycle after it
        slot_free = 2'(preempted_slot);
        slot_free_valid = 1;
        tick(1);
        slot_free_valid = 0;
        core_frame[preempted_slot] = -1;
        if (complete) begin
            frame_complete = 1;
        end else begin
            drop_reason = 2'd1;
            frame_drop = 1;
        end
        tick(1);
        frame_complete = 0;
        frame_drop = 0;
        tick(20);
        expect_messages($sformatf("frame %0d %s as its slot is granted", first + 3, event_name),
                        '{$sformatf("drop %0d without slot, reason %0d", first + 3, complete ? 2 : 1)});
        if (dut.writer_state != 2'd0) fail($sformatf("writer state %0d after the frame ended, expected idle",
                                                     dut.writer_state));
        for (int s = 0; s < 3; s++)
            if (dut.slot_state[s] == 2'd1) fail($sformatf("slot %0d left in capture", s));

        // The preempted slot stays free for the next frame, which is captured as usual
        published = 1;
        tick(1);
        published = 0;
        for (int f = first + 1; f < first + 3; f++) finish(f);
        published = 1;
        tick(1);
        published = 0;
        capture(first + 4, 1);
        expect_messages($sformatf("frame %0d after the collision", first + 4),
                        '{$sformatf("start %0d", first + 4), $sformatf("complete %0d", first + 4)});
        finish(first + 4);
        tick(5);
        if (evaluating) fail("a slot is still held after every frame was freed");
    endtask


    // Report cells discarded by the writer, one every two cycles as it takes them
    task automatic discard_cells(input int count);
        repeat (count) begin
            cell_discarded = 1;
            tick(1);
            cell_discarded = 0;
            tick(1);
        end
    endtask

    // Fill the three slots and start a frame that preempts the oldest, so that it waits for that slot
    task automatic wait_for_slot(input int first, output int preempted_slot);
        string expected [$];
        capture(first, 1);
        capture(first + 1, 1);
        capture(first + 2, 1);
        pulse_start(first + 3);
        tick(10);
        preempted_slot = slot_of(first);
        for (int f = first; f < first + 3; f++) begin
            expected.push_back($sformatf("start %0d", f));
            expected.push_back($sformatf("complete %0d", f));
        end
        expected.push_back($sformatf("abort %0d", first));
        expect_messages($sformatf("frame %0d waits for the slot of frame %0d", first + 3, first), expected);
    endtask

    task automatic free_slot(input int slot);
        slot_free = 2'(slot);
        slot_free_valid = 1;
        tick(1);
        slot_free_valid = 0;
        core_frame[slot] = -1;
    endtask

    // Publish the preempted frame and the two after it, as the core does in frame order
    task automatic publish_in_order(input int first);
        published = 1;
        tick(1);
        published = 0;
        for (int f = first + 1; f < first + 3; f++) finish(f);
    endtask

    // Check that the next frame gets the free slot at its start and is captured as usual
    task automatic capture_after(input int number);
        capture(number, 1);
        expect_messages($sformatf("frame %0d after the case", number),
                        '{$sformatf("start %0d", number), $sformatf("complete %0d", number)});
        finish(number);
        tick(5);
        if (evaluating) fail("a slot is still held after every frame was freed");
    endtask

    initial begin
        tick(3);
        rst = 0;
        tick(3);

        // A drop and a completion in the cycle of the grant both end the waiting frame
        $display("events: drop in the cycle of the grant");
        end_at_grant(0, 0);
        $display("events: completion in the cycle of the grant");
        end_at_grant(10, 1);

        // A frame that starts during a core reset, before the last rows of the previous frame are written, must
        // wait for them before its writer starts
        $display("events: frame start during a core reset before the last rows");
        begin
            int starts;
            int old_slot;
            capture(20, 0);
            old_slot = slot_of(20);
            expect_messages("frame 20 completed", '{"start 20", "complete 20"});
            core_in_reset = 1;
            tick(10);
            starts = writer_starts;
            pulse_start(21);
            tick(50);
            if (writer_starts != starts) fail("writer started for frame 21 before the last rows of frame 20");
            write_last_rows();
            tick(20);
            if (writer_starts != starts + 1) fail("writer not started for frame 21 after the last rows of frame 20");
            else if (writer_slot == 2'(old_slot)) fail("frame 21 written into the slot of frame 20");
            core_in_reset = 0;
            for (int s = 0; s < 3; s++) core_frame[s] = -1;
            tick(40);
            expect_messages("after the core reset", '{"start 20", "abort 20", "start 21"});
            finish(20);
            frame_complete = 1;
            tick(1);
            frame_complete = 0;
            tick(3);
            write_last_rows();
            tick(20);
            expect_messages("frame 21 completes", '{"complete 21"});
            finish(21);
            tick(5);
            if (evaluating) fail("a slot is still held after frames 20 and 21 were freed");
        end

        // A core reset while the next frame is in capture and the last rows of the previous one are still
        // written leaves the writer on those rows, and the frame after the reset waits for them
        $display("events: core reset with the next frame in capture before the last rows");
        begin
            int aborts;
            int starts;
            aborts = 0;
            capture(30, 0);
            pulse_start(31);
            tick(10);
            starts = writer_starts;
            fork
                begin
                    core_in_reset = 1;
                    tick(10);
                end
                repeat (10) @(posedge clk) if (pyramid_abort) aborts++;
            join
            if (aborts != 0) fail("resampler and writer cleared on the last rows of frame 30 by the core reset");
            core_in_reset = 0;
            for (int s = 0; s < 3; s++) core_frame[s] = -1;
            tick(40);
            expect_messages("after the core reset", '{"start 30", "complete 30", "start 31", "start 30", "abort 30",
                                                      "start 31", "abort 31"});
            finish(30);
            finish(31);
            pulse_start(32);
            tick(50);
            if (writer_starts != starts) fail("writer started for frame 32 before the last rows of frame 30");
            write_last_rows();
            tick(20);
            if (writer_starts != starts + 1) fail("writer not started for frame 32 after the last rows of frame 30");
            frame_complete = 1;
            tick(1);
            frame_complete = 0;
            tick(3);
            write_last_rows();
            tick(20);
            expect_messages("frame 32 after the reset", '{"start 32", "complete 32"});
            finish(32);
            tick(5);
            if (evaluating) fail("a slot is still held after frames 30 to 32 were freed");
        end

        // A frame that starts in the cycle before a core reset begins is lost with the core, and its RGB buffer
        // is released, since no image of it is kept
        $display("events: frame start in the cycle before a core reset begins");
        begin
            capture(40, 1);
            finish(40);
            frame_number = 32'd41;
            frame_start = 1;
            core_in_reset = 1;
            tick(1);
            frame_start = 0;
            tick(10);
            core_in_reset = 0;
            for (int s = 0; s < 3; s++) core_frame[s] = -1;
            tick(40);
            expect_messages("after the core reset", '{"start 40", "complete 40", "start 41", "abort 41"});
            finish(41);
            tick(5);
            for (int b = 0; b < 4; b++)
                if (dut.buffer_owned[b] && dut.buffer_frame[b] == 32'd41)
                    fail($sformatf("buffer %0d still held for frame 41, whose image is never written", b));
        end

        // A waiting frame whose first cell row reaches the writer before its slot is free is dropped without a
        // slot, its pipeline is aborted, and the slot that comes free later stays free
        $display("events: first cell row before the grant");
        begin
            int slot;
            int aborts;
            int starts;
            wait_for_slot(50, slot);
            aborts = pipeline_aborts;
            starts = writer_starts;
            discard_cells(3);
            tick(10);
            expect_messages("frame 53 loses its first cells", '{"drop 53 without slot, reason 2"});
            if (pipeline_aborts != aborts + 1) fail($sformatf("%0d pipeline aborts for frame 53, expected 1",
                                                              pipeline_aborts - aborts));
            if (dut.writer_state != 2'd0) fail("frame 53 still waits after losing its first cells");
            free_slot(slot);
            tick(20);
            expect_messages("the slot of frame 50 comes free", '{});
            if (writer_starts != starts) fail("writer started after frame 53 was dropped");
            if (dut.slot_state[slot] != 2'd0) fail($sformatf("slot %0d not left free", slot));
            publish_in_order(50);
            published = 1;
            tick(1);
            published = 0;
            capture_after(54);
        end

        // A grant before the first cell row starts the writer as usual
        $display("events: grant before the first cell row");
        begin
            int slot;
            int starts;
            wait_for_slot(60, slot);
            starts = writer_starts;
            free_slot(slot);
            tick(10);
            expect_messages("frame 63 granted", '{"start 63"});
            if (writer_starts != starts + 1) fail("writer not started for frame 63");
            else if (writer_slot != 2'(slot)) fail("frame 63 written into another slot than its own");
            frame_complete = 1;
            tick(1);
            frame_complete = 0;
            tick(3);
            write_last_rows();
            tick(20);
            expect_messages("frame 63 completes", '{"complete 63"});
            publish_in_order(60);
            finish(63);
            capture_after(64);
        end

        // A cell discarded in the cycle of the grant still drops the frame, now with its slot, since the writer
        // started after its first cell
        $display("events: first cell discarded in the cycle of the grant");
        begin
            int slot;
            wait_for_slot(70, slot);
            free_slot(slot);
            discard_cells(1);
            tick(10);
            expect_messages("frame 73 loses its first cell as it is granted", '{"start 73", "drop 73, reason 2"});
            if (dut.slot_state[slot] != 2'd3) fail($sformatf("slot %0d of frame 73 not draining", slot));
            publish_in_order(70);
            finish(73);
            capture_after(74);
        end

        // A discard still reported as a waiting frame is cut short by the next VSYNC belongs to the dropped
        // frame, not to the next one
        $display("events: discard reported as the next frame starts");
        begin
            int slot;
            wait_for_slot(80, slot);
            drop_reason = 2'd2;
            frame_drop = 1;
            cell_discarded = 1;
            tick(1);
            frame_drop = 0;
            frame_number = 32'd84;
            frame_start = 1;
            tick(1);
            frame_start = 0;
            cell_discarded = 0;
            tick(10);
            expect_messages("frame 83 cut short while it waits", '{"drop 83 without slot, reason 2"});
            if (dut.writer_state != 2'd1) fail("frame 84 does not wait for a slot");
            free_slot(slot);
            tick(10);
            expect_messages("frame 84 granted", '{"start 84"});
            frame_complete = 1;
            tick(1);
            frame_complete = 0;
            tick(3);
            write_last_rows();
            tick(20);
            expect_messages("frame 84 completes", '{"complete 84"});
            publish_in_order(80);
            published = 1;
            tick(1);
            published = 0;
            finish(84);
            capture_after(85);
        end

        if (errors == 0) $display("events: PASS");
        else $display("events: FAIL with %0d errors", errors);
        $finish;
    end

    initial begin
        #2000000;
        fail("time-out");
        $finish;
    end

endmodule
