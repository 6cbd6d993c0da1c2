// Frame control miter

module miter;

    // Both versions on the same random inputs
    import core_pkg::*;
    logic clk = 0, rst = 1;
    logic core_in_reset, detect_enable, frame_start, frame_complete, frame_long, frame_drop, cell_discarded, rgb_written;
    logic [31:0] frame_number; logic [1:0] drop_reason;
    logic [11:0] config_tree_count; logic [26:0] config_threshold; logic [15:0] config_deadline; logic [7:0] config_set_number; logic config_factor_bank;
    logic [10:0][7:0] rows_readable; logic [10:0] rows_changed;
    logic core_reset_next, message_ready, slot_free_valid, published, hold_valid; logic [1:0] slot_free, hold_buffer;
    typedef struct packed {
        logic factor_bank, pipeline_start, pipeline_abort, pyramid_abort, writer_start; logic [1:0] writer_slot;
        logic rgb_start; logic [1:0] rgb_buffer; logic message_valid; frame_message_t message; logic slot_free_ready;
        logic newest_valid; logic [1:0] newest_buffer; logic [31:0] newest_frame; logic evaluating; logic event_ready;
    } outs_t;
    outs_t a, b;
    frame_control #(.FRAME_HEIGHT(120)) n (.clk, .rst, .core_in_reset, .detect_enable, .frame_start, .frame_number, .frame_complete, .frame_long,
        .frame_drop, .drop_reason, .event_ready(a.event_ready), .config_tree_count, .config_threshold, .config_deadline, .config_set_number,
        .config_factor_bank, .factor_bank(a.factor_bank), .pipeline_start(a.pipeline_start), .pipeline_abort(a.pipeline_abort),
        .pyramid_abort(a.pyramid_abort), .writer_start(a.writer_start), .writer_slot(a.writer_slot), .rows_readable, .rows_changed,
        .cell_discarded, .rgb_start(a.rgb_start), .rgb_buffer(a.rgb_buffer), .rgb_written, .core_reset_next,
        .message_valid(a.message_valid), .message_ready, .message(a.message), .slot_free_valid, .slot_free_ready(a.slot_free_ready),
        .slot_free, .published, .hold_valid, .hold_buffer, .newest_valid(a.newest_valid), .newest_buffer(a.newest_buffer),
        .newest_frame(a.newest_frame), .evaluating(a.evaluating));
    frame_control_old #(.FRAME_HEIGHT(120)) o (.clk, .rst, .core_in_reset, .detect_enable, .frame_start, .frame_number, .frame_complete, .frame_long,
        .frame_drop, .drop_reason, .event_ready(b.event_ready), .config_tree_count, .config_threshold, .config_deadline, .config_set_number,
        .config_factor_bank, .factor_bank(b.factor_bank), .pipeline_start(b.pipeline_start), .pipeline_abort(b.pipeline_abort),
        .pyramid_abort(b.pyramid_abort), .writer_start(b.writer_start), .writer_slot(b.writer_slot), .rows_readable, .rows_changed,
        .cell_discarded, .rgb_start(b.rgb_start), .rgb_buffer(b.rgb_buffer), .rgb_written, .core_reset_next,
        .message_valid(b.message_valid), .message_ready, .message(b.message), .slot_free_valid, .slot_free_ready(b.slot_free_ready),
        .slot_free, .published, .hold_valid, .hold_buffer, .newest_valid(b.newest_valid), .newest_buffer(b.newest_buffer),
        .newest_frame(b.newest_frame), .evaluating(b.evaluating));

    always #5 clk = !clk;

    // Drive random events, readies and resets, and compare every output in every cycle
    int seed, cycles, errors = 0, messages = 0, kinds [8];
    logic reset_flag = 0; int reset_left = 0;
    initial begin : main
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
        void'($urandom(seed));
        {core_in_reset, core_reset_next, detect_enable, frame_start, frame_complete, frame_long, frame_drop, cell_discarded, rgb_written} = '0;
        {message_ready, slot_free_valid, published, hold_valid} = '0;
        frame_number = 0; drop_reason = 0; config_tree_count = 5; config_threshold = 7; config_deadline = 100; config_set_number = 1; config_factor_bank = 0;
        rows_readable = '0; rows_changed = '0; slot_free = 0; hold_buffer = 0;
        repeat (3) @(posedge clk); rst = 0;
        repeat (cycles) begin
            @(negedge clk);
            if (a !== b) begin errors++; if (errors < 5) $display("mismatch at %0t: %h vs %h", $time, a, b); end
            if (a.message_valid && message_ready) begin messages++; kinds[a.message.kind]++; end
            detect_enable = $urandom_range(99) < 95;
            frame_start = $urandom_range(999) < 8; frame_complete = !frame_start && $urandom_range(999) < 8;
            frame_drop = !frame_start && !frame_complete && $urandom_range(999) < 8; drop_reason = $urandom;
            frame_long = $urandom_range(999) < 3; frame_number = $urandom;
            cell_discarded = $urandom_range(999) < 3; rgb_written = $urandom_range(99) < 3;
            config_tree_count = $urandom; config_threshold = $urandom; config_deadline = $urandom_range(99) < 50 ? $urandom_range(20) : $urandom;
            config_set_number = $urandom; config_factor_bank = $urandom;
            rows_changed = ($urandom_range(99) < 10) ? 11'($urandom) : '0;
            for (int l = 0; l < 11; l++) if (rows_changed[l]) rows_readable[l] = $urandom_range(70);
            message_ready = $urandom_range(99) < 40;
            slot_free_valid = $urandom_range(99) < 5; slot_free = $urandom_range(2);
            published = $urandom_range(99) < 3; hold_valid = $urandom; hold_buffer = $urandom;
            if (reset_left == 0 && $urandom_range(9999) < 5) reset_left = 60;
            if (reset_left != 0) reset_left--;
            core_in_reset = core_reset_next;
            core_reset_next = reset_left > 2 && reset_left < 55;
        end
        $display("miter: %0d cycles, %0d messages (start %0d complete %0d drop %0d abort %0d cut %0d rows %0d), %0d mismatches",
                 cycles, messages, kinds[0], kinds[2], kinds[3], kinds[4], kinds[5], kinds[1], errors);
        $finish;
    end
endmodule
