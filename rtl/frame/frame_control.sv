// Frame control

module frame_control
    import core_pkg::*;
#(
    parameter int FRAME_HEIGHT = 480
) (
    input  logic              clk,
    input  logic              rst,
    input  logic              core_in_reset,
    input  logic              detect_enable,

    // Frame events from capture
    input  logic              frame_start,
    input  logic [31:0]       frame_number,
    input  logic              frame_complete,
    input  logic              frame_long,
    input  logic              frame_drop,
    input  logic [1:0]        drop_reason,
    output logic              event_ready,

    // Committed configuration set from the host port
    input  logic [11:0]       config_tree_count,
    input  logic [26:0]       config_threshold,
    input  logic [15:0]       config_deadline,
    input  logic [7:0]        config_set_number,
    input  logic              config_factor_bank,
    output logic              factor_bank,

    // Pipeline and writers
    output logic              pipeline_start,
    output logic              pipeline_abort,
    output logic              pyramid_abort,
    output logic              writer_start,
    output logic [1:0]        writer_slot,
    input  logic [10:0][7:0]  rows_readable,
    input  logic [10:0]       rows_changed,
    input  logic              cell_discarded,
    output logic              rgb_start,
    output logic [1:0]        rgb_buffer,
    input  logic              rgb_written,

    // Detector core
    input  logic              core_reset_next,
    output logic              message_valid,
    input  logic              message_ready,
    output frame_message_t    message,
    input  logic              slot_free_valid,
    output logic              slot_free_ready,
    input  logic [1:0]        slot_free,
    input  logic              published,

    // Monitor
    input  logic              hold_valid,
    input  logic [1:0]        hold_buffer,
    output logic              newest_valid,
    output logic [1:0]        newest_buffer,
    output logic [31:0]       newest_frame,

    output logic              evaluating
);

    typedef enum logic [1:0] {SLOT_FREE, SLOT_CAPTURE, SLOT_EVALUATE, SLOT_DRAIN} slot_state_t;
    typedef enum logic [1:0] {WRITER_IDLE, WRITER_WAIT, WRITER_CAPTURE} writer_state_t;

    // Number frames modulo 64, which tells them apart because fewer than 32 are ever alive
    typedef logic [5:0] sequence_t;

    // A FRAME_DROP without a slot names slot 3, which does not exist
    localparam logic [1:0] NO_SLOT = 2'd3;
    localparam int QUEUE_DEPTH = 16;

    // Plane rows of each level, the image ratio of level 0 being 1
    typedef int level_table_t [11];

    localparam level_table_t RATIO_P = '{1, 17, 7, 3, 1, 2, 7, 3, 1, 1, 3};
    localparam level_table_t RATIO_Q = '{1, 20, 10, 5, 2, 5, 20, 10, 4, 5, 20};

    slot_state_t   slot_state [3];
    logic [31:0]   slot_frame [3];
    logic [7:0]    slot_set [3];
    logic          slot_long [3];
    writer_state_t writer_state;
    logic [1:0]    capture_slot;
    logic [31:0]   capture_frame;
    sequence_t     capture_sequence;
    sequence_t     next_sequence;
    sequence_t     publish_sequence;
    logic [11:0]   frame_tree_count;
    logic [26:0]   frame_threshold;
    logic [15:0]   frame_deadline;
    logic [7:0]    frame_set_number;

    // Drop the newest frame when the writer discards one of its cells, because the frame can no longer be written
    // from its first row. A report in the cycle after an abort still belongs to the frame just dropped.
    logic          missed;
    logic          frame_missed;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) missed <= 1'b0;
        else     missed <= cell_discarded && !pipeline_abort;
    end

    assign frame_missed = missed && writer_state != WRITER_IDLE;

    // Lines after a complete frame go in the header of the next frame started
    logic          long_pending;
    logic          capture_long;
    logic          start_long;

    assign start_long = long_pending || frame_long;

    // Evaluation deadline from the measured frame period, in microseconds
    // The reserve and the nominal period scale with the frame height, so that short test frames keep the
    // production's share of their period for the records
    localparam int SYS_CYCLES_PER_MICROSECOND = 100;
    localparam logic [15:0] DEADLINE_RESERVE_US = 16'(2200 * FRAME_HEIGHT / 480);
    localparam logic [15:0] NOMINAL_PERIOD_US = 16'(33320 * FRAME_HEIGHT / 480);

    logic [6:0]    microsecond_cycle;
    logic [15:0]   since_start;
    logic          period_known;
    logic [15:0]   period;
    logic          period_usable;
    logic          period_passed;
    logic [15:0]   period_less_reserve;
    logic [15:0]   deadline_from_period;
    logic [15:0]   deadline_nominal;
    logic [15:0]   completion_deadline;
    logic          completing;
    logic          sent_valid;
    logic [1:0]    sent_slot;
    logic [15:0]   sent_deadline;
    logic [15:0]   next_less_reserve;
    logic          cut_needed;
    logic [15:0]   cut_amount;
    logic          cut_pending;
    logic [1:0]    cut_slot;
    logic [15:0]   cut_pending_amount;

    // RGB buffers: owner frame, image complete, records published
    logic [3:0]    buffer_owned;
    logic [3:0]    buffer_written;
    logic [3:0]    buffer_published;
    sequence_t     buffer_sequence [4];
    logic [31:0]   buffer_frame [4];
    logic [1:0]    capture_buffer;
    logic          capture_has_buffer;
    logic          buffer_claim;

    // Control messages wait in order in distributed RAM, readable rows are sent behind them
    frame_message_t queue [QUEUE_DEPTH];
    logic [3:0]    queue_head;
    logic [4:0]    queue_count;
    logic [10:0]   rows_pending;
    logic          rows_outstanding;
    logic          pending_start;
    logic          queue_pop;
    logic          queue_push;
    frame_message_t queue_message;
    message_kind_t pushed_kind;
    logic [1:0]    pushed_slot;
    logic [1:0]    pushed_reason;
    logic          pushed_numbered;
    logic [15:0]   pushed_cut;
    logic          rows_pop;
    logic [3:0]    rows_level;
    logic          core_reset_seen;
    logic          core_reset_begins;

    // Frames the core lost in its reset, announced again as aborted once it is back
    logic [2:0]    replay;
    logic          replay_started;
    logic [1:0]    replay_slot;
    logic          replay_pop;

    // Keep the order in which slots and buffers were taken or freed, a row older than a column, so that the
    // searches below need no subtraction of sequence numbers
    logic [2:0]    freed_before [3];
    logic [2:0]    slot_before [3];
    logic [3:0]    buffer_before [4];

    // Find the slot freed longest ago
    logic          slot_found;
    logic [1:0]    free_slot;
    logic          drain_found;
    logic          evaluate_found;
    logic [1:0]    oldest_slot;

    always_comb begin
        slot_found = 1'b0;
        free_slot = '0;
        drain_found = 1'b0;
        evaluate_found = 1'b0;
        oldest_slot = '0;
        for (int s = 0; s < 3; s++) begin
            // Count a slot freed while the writer still writes the last rows of its frame as draining
            if (slot_state[s] == SLOT_FREE && rows_outstanding && writer_slot == 2'(s)) drain_found = 1'b1;
            else if (slot_state[s] == SLOT_FREE && (!slot_found || freed_before[s][free_slot])) begin
                slot_found = 1'b1;
                free_slot = 2'(s);
            end
            if (slot_state[s] == SLOT_DRAIN) drain_found = 1'b1;
        end
        for (int s = 0; s < 3; s++) begin
            if (slot_state[s] == SLOT_EVALUATE
                && (!evaluate_found || slot_before[s][oldest_slot])) begin
                evaluate_found = 1'b1;
                oldest_slot = 2'(s);
            end
        end
    end

    // Announce the oldest lost frame first
    always_comb begin
        replay_slot = '0;
        for (int s = 2; s >= 0; s--) begin
            if (replay[s] && (!replay[replay_slot] || slot_before[s][replay_slot]))
                replay_slot = 2'(s);
        end
    end

    // Take the monitor's hold a cycle late, to keep its path short, and cover the cycles until it is seen
    // by also holding the newest image shown to the monitor and the one before: the reader latches that
    // register and raises its hold a cycle later, so the buffer it took stays covered until the hold arrives
    logic       hold_seen;
    logic [1:0] hold_seen_buffer;
    logic       newest_delayed;
    logic [1:0] newest_delayed_buffer;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            hold_seen <= 1'b0;
            hold_seen_buffer <= '0;
            newest_delayed <= 1'b0;
            newest_delayed_buffer <= '0;
        end else begin
            hold_seen <= hold_valid;
            hold_seen_buffer <= hold_buffer;
            newest_delayed <= newest_valid;
            newest_delayed_buffer <= newest_buffer;
        end
    end

    // Choose the buffer for a new image: a free one, else the oldest unpublished image
    logic [3:0]    buffer_held;
    logic [3:0]    buffer_free;
    logic          newest_found;
    logic [1:0]    newest_index;
    logic          newest_search_found;
    logic [1:0]    newest_search_index;
    logic [1:0]    take_buffer;
    logic          victim_found;
    logic [1:0]    victim;

    always_comb begin
        newest_found = 1'b0;
        newest_index = '0;
        for (int b = 0; b < 4; b++) begin
            if (buffer_owned[b] && buffer_written[b] && buffer_published[b]
                && (!newest_found || buffer_before[newest_index][b])) begin
                newest_found = 1'b1;
                newest_index = 2'(b);
            end
        end
        for (int b = 0; b < 4; b++) begin
            buffer_held[b] = (hold_seen && hold_seen_buffer == 2'(b))
                             || (newest_search_found && newest_search_index == 2'(b))
                             || (newest_valid && newest_buffer == 2'(b))
                             || (newest_delayed && newest_delayed_buffer == 2'(b));
            buffer_free[b] = !buffer_owned[b]
                             || (!buffer_held[b] && buffer_written[b] && buffer_published[b]
                                 && !(newest_found && newest_index == 2'(b)));
        end
        victim_found = 1'b0;
        victim = '0;
        for (int b = 0; b < 4; b++) begin
            if (buffer_owned[b] && !buffer_published[b] && !buffer_held[b]
                && (!victim_found || buffer_before[b][victim])) begin
                victim_found = 1'b1;
                victim = 2'(b);
            end
        end
        take_buffer = victim;
        for (int b = 3; b >= 0; b--) begin
            if (buffer_free[b]) take_buffer = 2'(b);
        end
    end

    function automatic frame_message_t make_message(input message_kind_t kind, input logic [1:0] slot,
                                                    input logic [31:0] number, input logic [1:0] reason,
                                                    input logic long_flag);
        frame_message_t result;
        result = '0;
        result.kind = kind;
        result.slot = slot;
        result.frame_number = number;
        result.drop_reason = reason;
        result.long_flag = long_flag;
        return result;
    endfunction

    // Send the queue head first, then the lowest level with new readable rows
    always_comb begin
        rows_level = '0;
        for (int l = 10; l >= 0; l--) if (rows_pending[l]) rows_level = 4'(l);
    end

    // Count rows only for a slot in capture or evaluation, so a late write of a dropped frame is never sent
    logic writer_owns_slot;

    // Hold the writer for the next frame until every row of a complete frame is written. VSYNC may follow the
    // last line by one line, while the extraction delivers the last rows up to 91 us after it, and a writer
    // started earlier would count those rows as the next frame's.
    logic frame_written;

    always_comb begin
        frame_written = 1'b1;
        for (int l = 0; l < 11; l++)
            if (rows_readable[l] < 8'(FRAME_HEIGHT / 2 * RATIO_P[l] / RATIO_Q[l])) frame_written = 1'b0;
    end

    assign writer_owns_slot = slot_state[writer_slot] == SLOT_CAPTURE || slot_state[writer_slot] == SLOT_EVALUATE;

    // Choose the next message. A lost frame's announcement waits for an empty stage, because its next step is
    // taken only when the core accepts it.
    logic           next_valid;
    frame_message_t next_message;
    logic           stage_held;
    logic           spare_held;
    frame_message_t spare_message;
    logic           stage_load;
    logic           stage_free;

    // Hold back the rows of a frame in capture while detection is disabled, so the core evaluates none of it
    assign next_valid = replay != 0 ? !stage_held && !spare_held
                        : queue_count != 0
                          || (rows_pending != 0 && writer_owns_slot
                              && (detect_enable || slot_state[writer_slot] != SLOT_CAPTURE));
    assign stage_load = next_valid && !spare_held && !core_reset_begins;
    assign replay_pop = message_ready && message_valid && replay != 0;
    assign queue_pop = stage_load && replay == 0 && queue_count != 0;
    assign rows_pop = stage_load && replay == 0 && queue_count == 0;

    always_comb begin
        if (replay != 0) begin
            next_message = make_message(replay_started ? MESSAGE_ABORT : MESSAGE_FRAME_START, replay_slot,
                                        slot_frame[replay_slot], 2'd0, slot_long[replay_slot]);
            next_message.set_number = slot_set[replay_slot];
        end else if (queue_count != 0) begin
            next_message = queue[queue_head];
        end else begin
            next_message = make_message(MESSAGE_ROWS, writer_slot, capture_frame, 2'd0, 1'b0);
            next_message.level = rows_level;
            next_message.rows = rows_readable[rows_level];
        end
    end

    // Send from an output register with a spare behind it, so that the core's port sees only flops and the queue
    // never waits on the core's ready. The valid is registered from the sequencer's busy flag, a cycle ahead of
    // core_in_reset, so that it is low exactly while the core is in reset and high in the first cycle after it
    // with a message loaded during the reset.
    assign stage_free = !stage_held || (message_valid && message_ready);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            stage_held <= 1'b0;
            spare_held <= 1'b0;
            message_valid <= 1'b0;
        end else if (core_reset_begins) begin
            // Drop what the core has not taken, with the queue
            stage_held <= 1'b0;
            spare_held <= 1'b0;
            message_valid <= 1'b0;
        end else begin
            if (stage_free) begin
                stage_held <= spare_held || stage_load;
                spare_held <= 1'b0;
            end else if (stage_load) begin
                spare_held <= 1'b1;
            end
            message_valid <= (!stage_free || spare_held || stage_load) && !core_reset_next;
        end
    end

    always_ff @(posedge clk) begin
        if (stage_free) message <= spare_held ? spare_message : next_message;
        // Load the spare whenever it is empty, because its content counts only once it is held, and the load
        // then needs no enable from the queue
        if (!spare_held) spare_message <= next_message;
    end

    assign slot_free_ready = 1'b1;

    // Act once when the core reset begins; messages wait in the queue until it ends
    always_ff @(posedge clk or posedge rst) begin
        if (rst) core_reset_seen <= 1'b0;
        else     core_reset_seen <= core_in_reset;
    end

    assign core_reset_begins = core_in_reset && !core_reset_seen;

    // Use the nominal period when the measured one is unknown, saturated or not longer than this frame's own
    // capture, as after a reset, a clock loss or a spurious VSYNC
    assign completing = frame_complete && writer_state == WRITER_CAPTURE && !core_reset_begins && !frame_start
                        && !missed;
    assign completion_deadline = (period_usable && !period_passed) ? deadline_from_period : deadline_nominal;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            microsecond_cycle    <= '0;
            since_start          <= '0;
            period_known         <= 1'b0;
            period               <= '0;
            period_usable        <= 1'b0;
            period_passed        <= 1'b0;
            period_less_reserve  <= '0;
            deadline_from_period <= '0;
            deadline_nominal     <= '0;
            sent_valid           <= 1'b0;
            sent_slot            <= '0;
            sent_deadline        <= '0;
            next_less_reserve    <= '0;
            cut_needed           <= 1'b0;
            cut_amount           <= '0;
        end else begin
            // Count microseconds since the last frame start, saturating
            if (microsecond_cycle == 7'(SYS_CYCLES_PER_MICROSECOND - 1)) begin
                microsecond_cycle <= '0;
                if (since_start != 16'hFFFF) since_start <= since_start + 1'b1;
            end else begin
                microsecond_cycle <= microsecond_cycle + 1'b1;
            end

            // Measure the period at each frame start, dropped frames included
            if (frame_start) begin
                microsecond_cycle <= '0;
                since_start       <= '0;
                period            <= since_start;
                period_usable     <= period_known && since_start != 16'hFFFF;
                period_passed     <= 1'b0;
                period_known      <= 1'b1;
            end else if (since_start == period) begin
                period_passed <= 1'b1;
            end
            if (frame_drop && drop_reason == 2'd3) period_known <= 1'b0;

            // Prepare both candidates long before the frame completes
            period_less_reserve  <= period > DEADLINE_RESERVE_US ? period - DEADLINE_RESERVE_US : '0;
            deadline_from_period <= frame_deadline < period_less_reserve ? frame_deadline : period_less_reserve;
            deadline_nominal     <= frame_deadline < NOMINAL_PERIOD_US - DEADLINE_RESERVE_US ? frame_deadline
                                    : NOMINAL_PERIOD_US - DEADLINE_RESERVE_US;

            // Keep the deadline sent with FRAME_COMPLETE until the next frame start
            if (completing) begin
                sent_valid    <= 1'b1;
                sent_slot     <= capture_slot;
                sent_deadline <= completion_deadline;
            end
            if (frame_start || core_reset_begins) sent_valid <= 1'b0;

            // Find how far the next frame start would pull that deadline in
            next_less_reserve <= since_start > DEADLINE_RESERVE_US ? since_start - DEADLINE_RESERVE_US : '0;
            cut_needed        <= since_start != 16'hFFFF && next_less_reserve < sent_deadline;
            cut_amount        <= sent_deadline - next_less_reserve;
        end
    end

    // Frame bookkeeping
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            for (int s = 0; s < 3; s++) begin
                slot_state[s] <= SLOT_FREE;
                slot_before[s] <= '0;
                slot_frame[s] <= '0;
                slot_set[s] <= '0;
                slot_long[s] <= 1'b0;
                freed_before[s] <= 3'b110 << s;
            end
            writer_state <= WRITER_IDLE;
            capture_slot <= '0;
            capture_frame <= '0;
            capture_sequence <= '0;
            next_sequence <= '0;
            publish_sequence <= '0;
            frame_tree_count <= '0;
            frame_threshold <= '0;
            frame_deadline <= '0;
            frame_set_number <= '0;
            long_pending <= 1'b0;
            capture_long <= 1'b0;
            factor_bank <= 1'b0;
            buffer_owned <= '0;
            buffer_written <= '0;
            buffer_published <= '0;
            for (int b = 0; b < 4; b++) begin
                buffer_sequence[b] <= '0;
                buffer_before[b] <= '0;
                buffer_frame[b] <= '0;
            end
            capture_buffer <= '0;
            capture_has_buffer <= 1'b0;
            buffer_claim <= 1'b0;
            queue_push <= 1'b0;
            pushed_kind <= MESSAGE_FRAME_START;
            pushed_slot <= '0;
            pushed_reason <= '0;
            pushed_numbered <= 1'b0;
            queue_head <= '0;
            queue_count <= '0;
            rows_pending <= '0;
            pending_start <= 1'b0;
            writer_start <= 1'b0;
            writer_slot <= '0;
            rows_outstanding <= 1'b0;
            pipeline_start <= 1'b0;
            pipeline_abort <= 1'b0;
            pyramid_abort <= 1'b0;
            rgb_start <= 1'b0;
            rgb_buffer <= '0;
            replay <= '0;
            replay_started <= 1'b0;
            cut_pending <= 1'b0;
            cut_slot <= '0;
            cut_pending_amount <= '0;
        end else begin
            message_kind_t push_kind;
            logic [1:0] push_slot;
            logic [1:0] push_reason;
            logic push_numbered;
            logic push;
            logic [1:0] grant_slot;
            logic grant;

            push = 1'b0;
            push_kind = MESSAGE_FRAME_START;
            push_slot = '0;
            push_reason = '0;
            push_numbered = 1'b0;
            grant = 1'b0;
            grant_slot = free_slot;
            writer_start <= 1'b0;
            pipeline_start <= 1'b0;
            pipeline_abort <= 1'b0;
            pyramid_abort <= 1'b0;
            rgb_start <= 1'b0;

            // Keep the lines after a complete frame for the next frame start
            if (frame_long) long_pending <= 1'b1;

            if (frame_written) rows_outstanding <= 1'b0;

            // Take the rows the writer has completed, only while its slot still holds the frame that wrote them
            if (rows_pop) rows_pending[rows_level] <= 1'b0;
            if (writer_owns_slot) begin
                for (int l = 0; l < 11; l++) begin
                    if (rows_changed[l]) rows_pending[l] <= 1'b1;
                end
            end else begin
                rows_pending <= '0;
            end

            // Free a slot whose evaluation has ended; frees from before a core reset are stale
            if (slot_free_valid && !core_in_reset
                && (slot_state[slot_free] == SLOT_EVALUATE || slot_state[slot_free] == SLOT_DRAIN)) begin
                slot_state[slot_free] <= SLOT_FREE;
                for (int s = 0; s < 3; s++) freed_before[s][slot_free] <= s != int'(slot_free);
                freed_before[slot_free] <= '0;
            end

            // Mark the next frame in order as published
            if (published && !core_in_reset) begin
                for (int b = 0; b < 4; b++)
                    if (buffer_owned[b] && buffer_sequence[b] == publish_sequence) buffer_published[b] <= 1'b1;
                publish_sequence <= publish_sequence + 1'b1;
            end

            // Give the buffer chosen at the last frame start to its new image. Claim it a cycle late to keep the
            // buffer search off the enables of the buffer table, and after the publish above, so that the
            // previous owner's publication in this cycle never marks the new image. A core reset in this cycle
            // drops the new frame, so release the buffer instead.
            buffer_claim <= 1'b0;
            if (buffer_claim && core_reset_begins) begin
                buffer_owned[capture_buffer] <= 1'b0;
            end else if (buffer_claim) begin
                buffer_owned[capture_buffer] <= 1'b1;
                buffer_written[capture_buffer] <= 1'b0;
                buffer_published[capture_buffer] <= 1'b0;
                buffer_sequence[capture_buffer] <= capture_sequence;
                for (int b = 0; b < 4; b++) buffer_before[b][capture_buffer] <= b != int'(capture_buffer);
                buffer_before[capture_buffer] <= '0;
                buffer_frame[capture_buffer] <= capture_frame;
            end

            // Mark the image complete when its last word is in the SDRAM
            if (rgb_written && capture_has_buffer && buffer_sequence[capture_buffer] == capture_sequence)
                buffer_written[capture_buffer] <= 1'b1;

            // Step through the lost frames: FRAME_START, then ABORT
            if (replay_pop) begin
                replay_started <= !replay_started;
                if (replay_started) replay[replay_slot] <= 1'b0;
            end

            if (core_reset_begins) begin
                // Keep the slots of frames in capture or evaluation for their second announcement, free the
                // rest, and drop the frame in capture, because the core loses them all
                logic [2:0] lost;
                logic       waiting_placed;
                lost = '0;
                waiting_placed = 1'b0;
                for (int s = 0; s < 3; s++) begin
                    lost[s] = replay[s] || slot_state[s] == SLOT_CAPTURE || slot_state[s] == SLOT_EVALUATE;
                    slot_state[s] <= lost[s] ? SLOT_DRAIN : SLOT_FREE;
                end

                // Give a frame still waiting for a slot one that the core no longer holds
                for (int s = 0; s < 3; s++) begin
                    if (writer_state == WRITER_WAIT && !waiting_placed && !lost[s]) begin
                        waiting_placed = 1'b1;
                        lost[s] = 1'b1;
                        slot_state[s] <= SLOT_DRAIN;
                        for (int other = 0; other < 3; other++) slot_before[other][s] <= other != s;
                        slot_before[s] <= '0;
                        slot_frame[s] <= capture_frame;
                        slot_set[s] <= frame_set_number;
                        slot_long[s] <= capture_long;
                    end
                end
                replay <= lost;
                replay_started <= 1'b0;

                // Count the announced frames as the next ones published
                publish_sequence <= next_sequence - sequence_t'(lost[0]) - sequence_t'(lost[1])
                                  - sequence_t'(lost[2]);
                // Keep the writer on the last rows of a complete frame, as for a drop, so that a frame started
                // during the reset never takes them as its own
                if (writer_state != WRITER_IDLE) begin
                    pipeline_abort <= 1'b1;
                    pyramid_abort <= !rows_outstanding;
                end
                writer_state <= WRITER_IDLE;
                rows_pending <= '0;
                pending_start <= 1'b0;
                for (int b = 0; b < 4; b++) if (!buffer_published[b]) buffer_owned[b] <= 1'b0;
                capture_has_buffer <= 1'b0;
            end

            if (core_reset_begins && !frame_start) begin
                // Lose this cycle's other events with the frames of the core
            end else if (frame_start) begin
                // Copy the committed set, take an RGB buffer and look for a slot
                capture_frame <= frame_number;
                capture_sequence <= next_sequence;
                next_sequence <= next_sequence + 1'b1;
                frame_tree_count <= config_tree_count;
                frame_threshold <= config_threshold;
                frame_deadline <= config_deadline;
                frame_set_number <= config_set_number;
                capture_long <= start_long;
                long_pending <= 1'b0;
                factor_bank <= config_factor_bank;
                pipeline_start <= 1'b1;

                // Pull in the previous frame's deadline when this period turns out shorter
                cut_pending <= sent_valid && cut_needed && slot_state[sent_slot] == SLOT_EVALUATE;
                cut_slot <= sent_slot;
                cut_pending_amount <= cut_amount;

                buffer_claim <= 1'b1;
                capture_buffer <= take_buffer;
                capture_has_buffer <= 1'b1;
                rgb_start <= 1'b1;
                rgb_buffer <= take_buffer;

                // A frame that starts as the core reset begins waits for a slot that the reset leaves, and is
                // then captured like a frame that starts during the reset
                if (core_reset_begins) begin
                    writer_state <= WRITER_WAIT;
                end else if (slot_found) begin
                    grant = 1'b1;
                end else if (drain_found) begin
                    writer_state <= WRITER_WAIT;
                end else begin
                    // Preempt the oldest frame in evaluation and wait for its slot
                    slot_state[oldest_slot] <= SLOT_DRAIN;
                    if (oldest_slot == writer_slot) rows_pending <= '0;
                    push = 1'b1;
                    push_kind = MESSAGE_ABORT;
                    push_slot = oldest_slot;
                    writer_state <= WRITER_WAIT;
                end
            end else if (writer_state == WRITER_WAIT && slot_found && !frame_drop && !frame_complete && !missed) begin
                // An end of frame or a discarded cell in the cycle of the grant drops the frame below, and the
                // slot stays free
                grant = 1'b1;
            end else if (frame_complete && writer_state == WRITER_CAPTURE && !missed && !detect_enable) begin
                // End a frame completed with detection disabled as aborted, keeping its image for the monitor and
                // the writer on its last rows
                slot_state[capture_slot] <= SLOT_DRAIN;
                push = 1'b1;
                push_kind = MESSAGE_ABORT;
                push_slot = capture_slot;
                push_numbered = 1'b1;
                writer_state <= WRITER_IDLE;
                rows_outstanding <= 1'b1;
            end else if (frame_complete && writer_state == WRITER_CAPTURE && !missed) begin
                slot_state[capture_slot] <= SLOT_EVALUATE;
                push = 1'b1;
                push_kind = MESSAGE_FRAME_COMPLETE;
                push_slot = capture_slot;
                push_numbered = 1'b1;
                writer_state <= WRITER_IDLE;
                rows_outstanding <= 1'b1;
            end else if (frame_drop || frame_missed || (frame_complete && writer_state == WRITER_WAIT)) begin
                // Drop the frame, with its slot if it has one, and free its image. A frame that has lost a cell,
                // or completes while it waits, is dropped as cut short.
                if (writer_state != WRITER_IDLE) begin
                    push = 1'b1;
                    push_kind = MESSAGE_FRAME_DROP;
                    push_slot = writer_state == WRITER_CAPTURE ? capture_slot : NO_SLOT;
                    push_reason = frame_drop ? drop_reason : 2'd2;
                    push_numbered = 1'b1;
                    if (writer_state == WRITER_CAPTURE) slot_state[capture_slot] <= SLOT_DRAIN;
                    pipeline_abort <= 1'b1;
                    pending_start <= 1'b0;

                    // Leave the resampler and the writer on the previous frame's last rows while they are still
                    // written, because the dropped frame has no cell there before they are done
                    if (!rows_outstanding) begin
                        pyramid_abort <= 1'b1;
                        rows_pending <= '0;
                    end
                end
                // Release the image's buffer, also when it is claimed in this very cycle
                if (capture_has_buffer && (buffer_claim || (buffer_sequence[capture_buffer] == capture_sequence
                                                             && !buffer_written[capture_buffer])))
                    buffer_owned[capture_buffer] <= 1'b0;
                capture_has_buffer <= 1'b0;
                writer_state <= WRITER_IDLE;
            end

            // Start a granted frame once the rows of the previous one are sent
            if (grant) begin
                slot_state[grant_slot] <= SLOT_CAPTURE;
                for (int s = 0; s < 3; s++) slot_before[s][grant_slot] <= s != int'(grant_slot);
                slot_before[grant_slot] <= '0;
                slot_frame[grant_slot] <= frame_start ? frame_number : capture_frame;
                slot_set[grant_slot] <= frame_start ? config_set_number : frame_set_number;
                slot_long[grant_slot] <= frame_start ? start_long : capture_long;
                capture_slot <= grant_slot;
                writer_state <= WRITER_CAPTURE;
                pending_start <= 1'b1;
                push = 1'b1;
                push_kind = MESSAGE_FRAME_START;
                push_slot = grant_slot;
                push_numbered = 1'b1;
            end
            if (pending_start && !rows_outstanding && rows_pending == 0 && rows_changed == 0) begin
                pending_start <= 1'b0;
                writer_start <= 1'b1;
                writer_slot <= capture_slot;
            end

            // Send a pending deadline cut in the first cycle without another message, while its frame is evaluated
            if (core_reset_begins) begin
                cut_pending <= 1'b0;
            end else if (cut_pending && !push) begin
                cut_pending <= 1'b0;
                if (slot_state[cut_slot] == SLOT_EVALUATE) begin
                    push = 1'b1;
                    push_kind = MESSAGE_DEADLINE_CUT;
                    push_slot = cut_slot;
                end
            end

            // Write a message into the queue a cycle after it is made, to keep the slot search off the queue's
            // write enable, and empty the queue when the core reset begins, with the message still on its way
            queue_push <= push;
            pushed_kind <= push_kind;
            pushed_slot <= push_slot;
            pushed_reason <= push_reason;
            pushed_numbered <= push_numbered;
            if (queue_push && !core_reset_begins) queue[queue_head + 4'(queue_count)] <= queue_message;
            if (core_reset_begins) begin
                queue_head <= queue_head + 4'(queue_count);
                queue_count <= '0;
            end else begin
                if (queue_pop) queue_head <= queue_head + 4'd1;
                queue_count <= queue_count + (queue_push ? 5'd1 : 5'd0) - (queue_pop ? 5'd1 : 5'd0);
            end
        end
    end

    // Form the queued message a cycle after its push from the frame's registers, which by then hold the frame
    // the message names, so that the event decode drives only the kind, slot and reason
    always_ff @(posedge clk) pushed_cut <= cut_pending_amount;

    always_comb begin
        queue_message = '0;
        queue_message.kind = pushed_kind;
        queue_message.slot = pushed_slot;
        queue_message.drop_reason = pushed_reason;
        if (pushed_numbered) begin
            queue_message.frame_number = capture_frame;
            queue_message.long_flag = capture_long;
        end
        if (pushed_kind == MESSAGE_FRAME_START || pushed_kind == MESSAGE_FRAME_DROP)
            queue_message.set_number = frame_set_number;
        if (pushed_kind == MESSAGE_FRAME_START) begin
            queue_message.tree_count = frame_tree_count;
            queue_message.detect_threshold = frame_threshold;
        end
        if (pushed_kind == MESSAGE_FRAME_COMPLETE) queue_message.deadline = sent_deadline;
        if (pushed_kind == MESSAGE_DEADLINE_CUT) queue_message.deadline = pushed_cut;
    end

    // Let capture pass the next frame event only while the queue is empty. Capture registers the ready again,
    // and the event reaches this unit two cycles after capture takes it, so up to four pushes of the cycles
    // around the take go uncounted, and the event adds at most four more for its frames.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) event_ready <= 1'b0;
        else     event_ready <= queue_count == '0 && !queue_push;
    end

    // Show the newest published image. Register the search before the frame number is read, because the monitor's
    // registers lie across the die, and hold the buffer found in between like the one shown.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            newest_search_found <= 1'b0;
            newest_search_index <= '0;
            newest_valid <= 1'b0;
            newest_buffer <= '0;
            newest_frame <= '0;
        end else begin
            newest_search_found <= newest_found;
            newest_search_index <= newest_index;
            newest_valid <= newest_search_found;
            newest_buffer <= newest_search_index;
            newest_frame <= buffer_frame[newest_search_index];
        end
    end

    always_comb begin
        evaluating = 1'b0;
        for (int s = 0; s < 3; s++) if (slot_state[s] != SLOT_FREE) evaluating = 1'b1;
    end

`ifndef SYNTHESIS
    // Check that no message is offered to a core in reset, which would follow from a busy flag not a cycle ahead
    always_ff @(posedge clk or posedge rst) begin
        if (!rst) assert (!(message_valid && core_in_reset))
            else $fatal(1, "frame message offered while the core is in reset");
    end

    // Check that the queue never overflows, which would lose a control message without a trace
    always_ff @(posedge clk or posedge rst) begin
        if (!rst && !core_reset_begins)
            assert (!(queue_push && !queue_pop && queue_count == 5'(QUEUE_DEPTH)))
                else $fatal(1, "frame message queue overflow: a message of kind %0d lost", queue_message.kind);
    end
`endif

endmodule
