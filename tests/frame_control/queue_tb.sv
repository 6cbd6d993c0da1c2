// Frame control queue under a stalled core

`timescale 1ns / 1ps

module queue_tb;

    import core_pkg::*;

    localparam int FRAME_HEIGHT = 40;
    localparam int LEVEL_ROWS [11] = '{20, 17, 14, 12, 10, 8, 7, 6, 5, 4, 3};
    localparam int EVENT_GAP = 12;
    localparam int STALL_CYCLES = 5000;
    localparam int QUEUE_BOUND = 7;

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
    logic [10:0][7:0]  rows_readable;
    logic [10:0]       rows_changed = '0;
    logic              cell_discarded = 0;
    logic              rgb_start;
    logic [1:0]        rgb_buffer;
    logic              rgb_written = 0;
    logic              message_valid;
    logic              message_ready = 0;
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

    // Keep every row written, so that no ROWS message depends on when the queue empties
    always_comb for (int l = 0; l < 11; l++) rows_readable[l] = 8'(LEVEL_ROWS[l]);

    logic core_busy = 0;

    always @(posedge clk) core_busy <= core_in_reset;

    // Unit under test, whose core stalls
    frame_control #(.FRAME_HEIGHT(FRAME_HEIGHT)) dut (.*, .core_in_reset(core_busy), .core_reset_next(core_in_reset));

    // Reference on the same events and slot releases, whose core is always ready
    logic           reference_valid;
    frame_message_t reference_message;

    /* verilator lint_off PINCONNECTEMPTY */
    frame_control #(.FRAME_HEIGHT(FRAME_HEIGHT)) reference (
        .clk, .rst, .core_in_reset(core_busy), .core_reset_next(core_in_reset), .detect_enable,
        .frame_start, .frame_number, .frame_complete, .frame_long, .frame_drop, .drop_reason, .event_ready(),
        .config_tree_count, .config_threshold, .config_deadline, .config_set_number, .config_factor_bank,
        .factor_bank(), .pipeline_start(), .pipeline_abort(), .pyramid_abort(),
        .writer_start(), .writer_slot(), .rows_readable, .rows_changed, .cell_discarded,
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

    function automatic string describe(input frame_message_t m);
        return $sformatf("kind %0d slot %0d frame %0d reason %0d long %0d set %0d deadline %0d", m.kind, m.slot,
                         m.frame_number, m.drop_reason, m.long_flag, m.set_number, m.deadline);
    endfunction

    // Messages as each core takes them
    string received [$];
    string expected [$];
    int    kinds [7];
    longint cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (message_valid && message_ready) begin
            received.push_back(describe(message));
            kinds[message.kind == MESSAGE_FRAME_DROP && message.slot == 2'd3 ? 6 : int'(message.kind)]++;
        end
        if (reference_valid) expected.push_back(describe(reference_message));
    end

    // Core model: release a dropped or aborted slot soon after its message, an evaluated one later
    longint release_cycle [$];
    int     release_slot [$];

    always @(posedge clk) begin
        if (message_valid && message_ready) begin
            if ((message.kind == MESSAGE_FRAME_DROP && message.slot != 2'd3) || message.kind == MESSAGE_ABORT) begin
                release_cycle.push_back(cycle + 20);
                release_slot.push_back(int'(message.slot));
            end else if (message.kind == MESSAGE_FRAME_COMPLETE) begin
                release_cycle.push_back(cycle + 300);
                release_slot.push_back(int'(message.slot));
            end
        end
    end

    always @(negedge clk) begin
        slot_free_valid = 0;
        foreach (release_cycle[i]) begin
            if (release_cycle[i] <= cycle) begin
                slot_free = 2'(release_slot[i]);
                slot_free_valid = 1;
                release_cycle.delete(i);
                release_slot.delete(i);
                break;
            end
        end
    end

    // Capture model: pass the next event only while event_ready is high and EVENT_GAP cycles after the previous
    // one, and deliver it two cycles later through capture's register and the chain's
    bit    bad_drive;
    string events [$];
    int    events_taken = 0;
    int    taken_during_stall = 0;
    int    since_event = EVENT_GAP;
    int    next_number = 0;
    bit    in_progress = 0;
    bit    stalled = 1;

    task automatic deliver(input string kind);
        tick(2);
        case (kind)
            "start": begin
                frame_number = 32'(next_number++);
                frame_start = 1;
                in_progress = 1;
                tick(1);
                frame_start = 0;
            end
            "vsync": begin
                // Drop the frame in progress as cut short and start the next one a cycle later
                frame_drop = in_progress;
                drop_reason = 2'd2;
                tick(1);
                frame_drop = 0;
                frame_number = 32'(next_number++);
                frame_start = 1;
                in_progress = 1;
                tick(1);
                frame_start = 0;
            end
            "complete": begin
                frame_complete = in_progress;
                in_progress = 0;
                tick(1);
                frame_complete = 0;
            end
            "line": begin
                frame_drop = in_progress;
                drop_reason = 2'd1;
                in_progress = 0;
                tick(1);
                frame_drop = 0;
            end
            default: fail($sformatf("unknown event %s", kind));
        endcase
    endtask

    always @(negedge clk) begin
        if (!rst) begin
            if (events.size() != 0 && (event_ready || bad_drive) && since_event >= EVENT_GAP) begin
                automatic string kind = events.pop_front();
                since_event = 1;
                events_taken++;
                if (stalled) taken_during_stall++;
                fork deliver(kind); join_none
            end else if (since_event < EVENT_GAP) begin
                since_event++;
            end
        end
    end

    // Watch the queue: empty whenever event_ready is high, and never past the bound
    int deepest = 0;
    int ready_while_queued = 0;

    always @(posedge clk) begin
        if (!rst) begin
            if (event_ready && dut.queue_count != 0) begin
                if (ready_while_queued == 0)
                    fail($sformatf("event_ready high with %0d messages queued", dut.queue_count));
                ready_while_queued++;
            end
            if (int'(dut.queue_count) > deepest) deepest = int'(dut.queue_count);
        end
    end

    task automatic add(input string kind, input int count);
        repeat (count) events.push_back(kind);
    endtask

    initial begin
        bad_drive = $test$plusargs("bad_drive");
        if (bad_drive) $display("queue: events driven without regard to event_ready");

        // Fill the slots with evaluated frames, preempt the oldest, then cut many frames short by VSYNC
        add("start", 1);
        repeat (3) begin
            add("complete", 1);
            add("start", 1);
        end
        add("vsync", 30);
        add("complete", 1);
        repeat (4) begin
            add("start", 1);
            add("vsync", 3);
            add("line", 1);
            add("start", 1);
            add("complete", 1);
        end
        add("vsync", 10);
        add("complete", 1);
        add("start", 1);
        add("complete", 1);

        $display("queue: core stalled for %0d cycles with %0d events to send", STALL_CYCLES, events.size());
        tick(3);
        rst = 0;
        tick(STALL_CYCLES);
        stalled = 0;
        $display("queue: %0d events passed during the stall, %0d messages caused, %0d events held", taken_during_stall,
                 expected.size(), events.size());
        if (events.size() == 0) fail("every event passed while the core was stalled");
        if (received.size() != 0) fail("the stalled core took a message");

        // Take a message every 40 cycles for a while, then at full rate
        $display("queue: core slow");
        repeat (100) begin
            message_ready = 1;
            tick(1);
            message_ready = 0;
            tick(39);
        end
        $display("queue: core ready");
        message_ready = 1;
        wait (events.size() == 0);
        tick(2000);

        if (received.size() != expected.size())
            fail($sformatf("the core took %0d messages, the reference sent %0d", received.size(), expected.size()));
        foreach (expected[i]) begin
            if (i >= received.size()) break;
            if (received[i] != expected[i]) begin
                fail($sformatf("message %0d is %s, expected %s", i, received[i], expected[i]));
                break;
            end
        end
        // Check that the run covered every kind of message that frame events cause
        if (kinds[MESSAGE_FRAME_START] == 0 || kinds[MESSAGE_FRAME_COMPLETE] == 0 || kinds[MESSAGE_FRAME_DROP] == 0
            || kinds[6] == 0 || kinds[MESSAGE_ABORT] == 0 || kinds[MESSAGE_DEADLINE_CUT] == 0)
            fail($sformatf("messages by kind %p lack a kind", kinds));
        $display("queue: %0d starts, %0d completes, %0d drops with a slot and %0d without, %0d aborts, %0d cuts",
                 kinds[MESSAGE_FRAME_START], kinds[MESSAGE_FRAME_COMPLETE], kinds[MESSAGE_FRAME_DROP], kinds[6],
                 kinds[MESSAGE_ABORT], kinds[MESSAGE_DEADLINE_CUT]);
        if (ready_while_queued != 0)
            $display("queue: event_ready high with messages queued in %0d cycles", ready_while_queued);
        if (deepest > QUEUE_BOUND) fail($sformatf("the queue held %0d messages, more than %0d", deepest, QUEUE_BOUND));
        $display("queue: %0d events, %0d messages taken in order, deepest queue %0d", events_taken, received.size(),
                 deepest);

        if (errors == 0) $display("queue: PASS");
        else $display("queue: FAIL with %0d errors", errors);
        $finish;
    end

    initial begin
        #5000000;
        fail("time-out");
        $finish;
    end

endmodule
