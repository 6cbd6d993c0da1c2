// Frame control message stage

`timescale 1ns / 1ps

module stage_tb;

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

    // Drive the sequencer's busy flag and register the chain's copy
    logic core_busy = 0;

    always @(posedge clk) core_busy <= core_in_reset;

    // Unit under test, whose core toggles its ready
    frame_control #(.FRAME_HEIGHT(FRAME_HEIGHT)) dut (.*, .core_in_reset(core_busy), .core_reset_next(core_in_reset));

    // Reference on the same inputs, whose core is always ready
    logic           reference_valid;
    frame_message_t reference_message;
    logic           reference_writer_start;

    /* verilator lint_off PINCONNECTEMPTY */
    frame_control #(.FRAME_HEIGHT(FRAME_HEIGHT)) reference (
        .clk, .rst, .core_in_reset(core_busy), .core_reset_next(core_in_reset), .detect_enable,
        .frame_start, .frame_number, .frame_complete, .frame_long, .frame_drop, .drop_reason, .event_ready(),
        .config_tree_count, .config_threshold, .config_deadline, .config_set_number, .config_factor_bank,
        .factor_bank(), .pipeline_start(), .pipeline_abort(), .pyramid_abort(),
        .writer_start(reference_writer_start), .writer_slot(), .rows_readable, .rows_changed, .cell_discarded,
        .rgb_start(), .rgb_buffer(), .rgb_written,
        .message_valid(reference_valid), .message_ready(1'b1), .message(reference_message),
        .slot_free_valid, .slot_free_ready(), .slot_free, .published,
        .hold_valid, .hold_buffer, .newest_valid(), .newest_buffer(), .newest_frame(), .evaluating()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    always #5 clk = !clk;

    int errors = 0;

    task automatic fail(input string text);
        $display("FAIL %0t: %s", $time, text);
        errors++;
    endtask

    task automatic tick(input int count);
        repeat (count) @(negedge clk);
    endtask

    // Core ready: always, random with stalls of up to 12 cycles, or held low
    typedef enum {READY_ALWAYS, READY_RANDOM, READY_LOW} ready_mode_t;
    ready_mode_t ready_mode = READY_ALWAYS;
    int          stall = 0;

    initial void'($urandom(7));

    always @(negedge clk) begin
        case (ready_mode)
            READY_ALWAYS: message_ready = 1;
            READY_LOW:    message_ready = 0;
            default: begin
                if (stall > 0) begin
                    stall--;
                    message_ready = 0;
                end else if ($urandom_range(15) == 0) begin
                    stall = $urandom_range(12, 2);
                    message_ready = 0;
                end else begin
                    message_ready = 1'($urandom_range(1));
                end
            end
        endcase
    end

    // Name a control message by every field, so that a changed field shows
    function automatic string describe(input frame_message_t m);
        return $sformatf("kind %0d slot %0d frame %0d trees %0d threshold %0d set %0d deadline %0d reason %0d long %0d",
                         m.kind, m.slot, m.frame_number, m.tree_count, m.detect_threshold, m.set_number, m.deadline,
                         m.drop_reason, m.long_flag);
    endfunction

    // Collect what each core takes: control messages in order, and the readable rows of each frame and level
    string control_seen [$];
    string control_expected [$];
    int    dut_frame [4] = '{-1, -1, -1, -1};
    int    reference_frame [4] = '{-1, -1, -1, -1};
    int    dut_rows [int];
    int    completed [$];

    always @(posedge clk) begin
        if (message_valid && message_ready) begin
            if (message.kind == MESSAGE_ROWS) begin
                int key;
                key = dut_frame[message.slot] * 16 + int'(message.level);
                if (dut_rows.exists(key) && int'(message.rows) < dut_rows[key])
                    fail($sformatf("frame %0d level %0d: ROWS %0d after %0d", dut_frame[message.slot],
                                   message.level, message.rows, dut_rows[key]));
                dut_rows[key] = int'(message.rows);
            end else begin
                if (message.kind == MESSAGE_FRAME_START) dut_frame[message.slot] = int'(message.frame_number);
                control_seen.push_back(describe(message));
            end
        end
        if (reference_valid) begin
            if (reference_message.kind != MESSAGE_ROWS) begin
                if (reference_message.kind == MESSAGE_FRAME_START)
                    reference_frame[reference_message.slot] = int'(reference_message.frame_number);
                if (reference_message.kind == MESSAGE_FRAME_COMPLETE)
                    completed.push_back(reference_frame[reference_message.slot]);
                control_expected.push_back(describe(reference_message));
            end
        end
    end

    // Check the handshake: a message offered and not taken stays as it is until taken, unless the core reset
    // begins, and nothing is offered while the core is in reset
    logic           waiting = 0;
    frame_message_t waiting_message;

    always @(posedge clk) begin
        if (core_busy && message_valid) fail("message offered while the core is in reset");
        if (waiting && !core_busy && !(message_valid && message == waiting_message))
            fail($sformatf("message not taken was withdrawn or changed: %s", describe(waiting_message)));
        waiting <= message_valid && !message_ready;
        waiting_message <= message;
    end

    // Check that both units keep the same frame bookkeeping, which the shared inputs rely on
    always @(posedge clk) if (!rst && writer_start != reference_writer_start)
        fail("writer started at different cycles in the unit and the reference");

    // Writer model: counts cleared at each start
    logic writer_started = 0;

    always @(posedge clk) if (writer_start) begin
        rows_readable <= '0;
        writer_started <= 1;
    end

    task automatic pulse_start(input int number);
        frame_number = 32'(number);
        frame_start = 1;
        tick(1);
        frame_start = 0;
    endtask

    // Write rows of random levels one at a time, a few cycles apart or back to back
    task automatic write_rows(input int count);
        for (int step = 0; step < count; step++) begin
            int level;
            level = $urandom_range(10);
            if (int'(rows_readable[level]) < LEVEL_ROWS[level]) begin
                rows_readable[level] = rows_readable[level] + 1'b1;
                rows_changed = 11'(1) << level;
            end
            tick(1);
            rows_changed = '0;
            tick($urandom_range(2));
        end
    endtask

    task automatic write_last_rows();
        for (int l = 0; l < 11; l++) rows_readable[l] = 8'(LEVEL_ROWS[l]);
        rows_changed = '1;
        tick(1);
        rows_changed = '0;
    endtask

    // Wait for a frame's writer and write some rows
    task automatic rows_after_writer(input int number);
        fork
            wait (writer_started);
            tick(200);
        join_any
        disable fork;
        if (!writer_started) fail($sformatf("writer never started for frame %0d", number));
        writer_started = 0;
        tick(2);
        write_rows(12);
    endtask

    task automatic start_with_rows(input int number);
        pulse_start(number);
        rows_after_writer(number);
    endtask

    // Wait until every message of the unit has been taken
    task automatic drain();
        int cycles;
        cycles = 0;
        while ((dut.stage_held || dut.queue_count != 0 || dut.queue_push || dut.rows_pending != 0 || dut.replay != 0)
               && cycles < 500) begin
            tick(1);
            cycles++;
        end
        if (cycles == 500) fail("messages still waiting after 500 cycles");
    endtask

    task automatic capture(input int number);
        start_with_rows(number);
        frame_complete = 1;
        tick(1);
        frame_complete = 0;
        write_rows(6);
        write_last_rows();
        rgb_written = 1;
        tick(1);
        rgb_written = 0;
        drain();
    endtask

    function automatic int slot_of(input int number);
        for (int s = 0; s < 3; s++) if (reference_frame[s] == number) return s;
        return -1;
    endfunction

    task automatic finish(input int number);
        int slot;
        slot = slot_of(number);
        if (slot < 0) begin
            fail($sformatf("frame %0d holds no slot", number));
            return;
        end
        slot_free = 2'(slot);
        slot_free_valid = 1;
        tick(1);
        slot_free_valid = 0;
        published = 1;
        tick(1);
        published = 0;
        tick(3);
    endtask

    // Compare the control messages and the final rows of every completed frame with the reference
    task automatic compare(input string what);
        if (control_seen != control_expected) begin
            fail($sformatf("%s: %0d control messages taken, %0d expected", what, control_seen.size(),
                           control_expected.size()));
            for (int i = 0; i < control_seen.size() || i < control_expected.size(); i++)
                $display("  %0d: got \"%s\", expected \"%s\"", i, i < control_seen.size() ? control_seen[i] : "-",
                         i < control_expected.size() ? control_expected[i] : "-");
        end else begin
            $display("stage: %s: %0d control messages in order", what, control_seen.size());
        end
        foreach (completed[index]) begin
            int frame;
            frame = completed[index];
            for (int l = 0; l < 11; l++)
                if (!dut_rows.exists(frame * 16 + l) || dut_rows[frame * 16 + l] != LEVEL_ROWS[l])
                    fail($sformatf("%s: frame %0d level %0d ended with %0d rows, expected %0d", what, frame, l,
                                   dut_rows.exists(frame * 16 + l) ? dut_rows[frame * 16 + l] : 0, LEVEL_ROWS[l]));
        end
        control_seen.delete();
        control_expected.delete();
        completed.delete();
    endtask

    task automatic expect_after_reset(input string what, input string expected [$]);
        if (control_seen != expected) fail($sformatf("%s: the core got %p, expected %p", what, control_seen, expected));
        else $display("stage: %s: %p", what, control_seen);
        control_seen.delete();
        control_expected.delete();
        completed.delete();
    endtask

    function automatic string announcement(input int number, input logic abort);
        frame_message_t m;
        m = '0;
        m.kind = abort ? MESSAGE_ABORT : MESSAGE_FRAME_START;
        m.slot = 2'(slot_of(number));
        m.frame_number = 32'(number);
        m.set_number = config_set_number;
        return describe(m);
    endfunction

    // Hold the sequencer's flag for a while, with a ready core in the first cycle after, which must take the
    // first announcement
    task automatic core_reset(input int cycles);
        tick(cycles);
        ready_mode = READY_ALWAYS;
        message_ready = 1;
        core_in_reset = 0;
        @(posedge clk);
        #1;
        if (core_busy) fail("chain's busy copy still set");
        if (!message_valid) fail("no message offered in the first cycle after the core reset");
        @(posedge clk);
        for (int s = 0; s < 3; s++) dut_frame[s] = -1;
    endtask

    initial begin
        tick(3);
        rst = 0;
        tick(3);

        // Frames back to back with rows, while the core's ready toggles
        $display("stage: frames with the core's ready toggling");
        ready_mode = READY_RANDOM;
        for (int f = 0; f < 4; f++) begin
            capture(f);
            finish(f);
        end
        tick(30);
        compare("four frames");

        // A drop and the next start in consecutive cycles, then a preemption and its start after the slot drains
        $display("stage: bursts of control messages");
        start_with_rows(10);
        drop_reason = 2'd1;
        frame_drop = 1;
        tick(1);
        frame_drop = 0;
        capture(11);
        finish(10);
        capture(12);
        capture(13);
        pulse_start(14);
        tick(20);
        finish(11);
        rows_after_writer(14);
        finish(12);
        finish(13);
        tick(40);
        compare("drop, start and preemption");

        // End frame 14 and free every slot
        frame_complete = 1;
        tick(1);
        frame_complete = 0;
        write_last_rows();
        drain();
        finish(14);
        tick(20);
        compare("frame 14");
        if (evaluating) fail("a slot is still held after every frame was freed");

        // Messages held in the stage when the core reset begins are dropped, and the frame is announced again
        $display("stage: messages held across a core reset");
        ready_mode = READY_LOW;
        start_with_rows(20);
        tick(5);
        if (!dut.stage_held || !dut.spare_held) fail("stage not full before the core reset");
        core_in_reset = 1;
        tick(1);
        control_seen.delete();
        core_reset(20);
        tick(40);
        expect_after_reset("frame 20 held in the stage",
                           '{announcement(20, 0), announcement(20, 1)});
        finish(20);
        tick(10);

        // A message taken in the last cycle before the reset stays taken, and the one behind it is dropped
        $display("stage: message taken in the cycle before a core reset");
        ready_mode = READY_LOW;
        start_with_rows(30);
        tick(5);
        if (!dut.stage_held || !dut.spare_held) fail("stage not full before the core reset");
        control_seen.delete();
        ready_mode = READY_ALWAYS;
        message_ready = 1;
        core_in_reset = 1;
        @(negedge clk);
        ready_mode = READY_LOW;
        message_ready = 0;
        begin
            string taken [$];
            frame_message_t start_message;
            start_message = '0;
            start_message.kind = MESSAGE_FRAME_START;
            start_message.slot = 2'(slot_of(30));
            start_message.frame_number = 32'd30;
            start_message.tree_count = config_tree_count;
            start_message.detect_threshold = config_threshold;
            start_message.set_number = config_set_number;
            taken = control_seen;
            control_seen.delete();
            core_reset(20);
            tick(40);
            if (taken.size() != 1 || taken[0] != describe(start_message))
                fail($sformatf("taken before the reset: %p, expected FRAME_START of frame 30 alone", taken));
            expect_after_reset("frame 30 taken before the reset", '{announcement(30, 0), announcement(30, 1)});
        end
        finish(30);
        tick(10);
        if (evaluating) fail("a slot is still held after frame 30 was freed");

        if (errors == 0) $display("stage: PASS");
        else $display("stage: FAIL with %0d errors", errors);
        $finish;
    end

    initial begin
        #2000000;
        fail("time-out");
        $finish;
    end

endmodule
