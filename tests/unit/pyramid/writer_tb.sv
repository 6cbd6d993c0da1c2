// Pyramid writer testbench

`timescale 1ns / 1ps

module writer_tb;

    parameter int FRAME_WIDTH  = 160;
    parameter int FRAME_HEIGHT = 120;

    localparam int SLOT_WORDS   = 'h0B0000;
    localparam int MEMORY_WORDS = 3 * SLOT_WORDS;
    localparam int MAX_CELLS    = 700000;
    localparam logic [31:0] POISON = 32'hDEADBEEF;

    logic              clk = 1'b0;
    logic              rst = 1'b1;
    logic              frame_start = 1'b0;
    logic [1:0]        frame_slot = '0;
    logic              abort = 1'b0;
    logic              computed_valid = 1'b0;
    logic              computed_ready;
    logic [3:0]        computed_level = '0;
    logic [8:0]        computed_cell_x = '0;
    logic [7:0]        computed_cell_y = '0;
    logic [79:0]       computed_cells = '0;
    logic              resampled_valid = 1'b0;
    logic              resampled_ready;
    logic [3:0]        resampled_level = '0;
    logic [8:0]        resampled_cell_x = '0;
    logic [7:0]        resampled_cell_y = '0;
    logic [79:0]       resampled_cells = '0;
    logic              cmd_valid;
    logic              cmd_ready = 1'b0;
    logic              cmd_write;
    logic [22:0]       cmd_address;
    logic [5:0]        cmd_length;
    logic [7:0]        cmd_tag;
    logic [31:0]       write_data;
    logic              write_valid;
    logic              write_ready = 1'b0;
    logic              write_done = 1'b0;
    logic [10:0][7:0]  rows_readable;
    logic [10:0]       rows_changed;
    logic              cell_discarded;
    logic              idle;

    always #5 clk = !clk;

    pyramid_writer #(
        .FRAME_WIDTH  (FRAME_WIDTH),
        .FRAME_HEIGHT (FRAME_HEIGHT)
    ) dut (.*);

    // Case files
    logic [127:0] computed_words [0:MAX_CELLS-1];
    logic [127:0] resampled_words [0:MAX_CELLS-1];
    logic [31:0]  expected [0:SLOT_WORDS-1];
    logic [31:0]  memory [0:MEMORY_WORDS-1];
    logic [31:0]  memory_before [0:MEMORY_WORDS-1];
    int           layout [0:43];
    string        case_path;

    int     stall;
    int     gap_percent;
    int     done_delay;
    int     errors = 0;
    longint cycle = 0;
    longint checked_words = 0;
    logic   aborted = 1'b0;
    logic   frame_open = 1'b0;
    int     slot_base = 0;
    int     reported [11];
    logic   started = 1'b0;
    int     discarded = 0;
    int     driven = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    task automatic error(string message);
        errors++;
        if (errors <= 20)
            $display("ERROR at cycle %0d: %s", cycle, message);
    endtask

    // Behavioural memory port with random service gaps
    int     gap = 0;
    int     command_address [$];
    int     command_length [$];
    int     received = 0;
    logic [31:0] burst [$];
    int     done_address [$];
    int     done_length [$];
    longint done_time [$];
    logic [31:0] done_data [$];

    always @(posedge clk) begin
        // Drop everything in flight when the writer is reset, as the arbiter would
        if (rst) begin
            command_address.delete();
            command_length.delete();
            burst.delete();
            received = 0;
            done_address.delete();
            done_length.delete();
            done_time.delete();
            done_data.delete();
        end

        // Accept commands and check their bounds
        if (cmd_valid && cmd_ready) begin
            if (!started)
                error($sformatf("command at %h for a frame that was never started", cmd_address));
            if (!cmd_write)
                error("read command from the writer");
            if (cmd_length == 0 || cmd_length > 32)
                error($sformatf("command length %0d", cmd_length));
            if (int'(cmd_address[8:0]) + int'(cmd_length) > 512)
                error($sformatf("command at %h of %0d words crosses a row", cmd_address, cmd_length));
            if (int'(cmd_address) < slot_base || int'(cmd_address) + int'(cmd_length) > slot_base + SLOT_WORDS)
                error($sformatf("command at %h outside slot %h", cmd_address, slot_base));
            command_address.push_back(int'(cmd_address));
            command_length.push_back(int'(cmd_length));
        end

        // Take write data for the oldest command still short of words
        if (write_valid && write_ready) begin
            if (command_address.size() == 0) begin
                error("write data without a command");
            end else begin
                burst.push_back(write_data);
                received++;
                if (received == command_length[0]) begin
                    done_address.push_back(command_address[0]);
                    done_length.push_back(command_length[0]);
                    done_time.push_back(cycle + longint'($urandom_range(done_delay)));
                    foreach (burst[i])
                        done_data.push_back(burst[i]);
                    burst.delete();
                    received = 0;
                    void'(command_address.pop_front());
                    void'(command_length.pop_front());
                end
            end
        end

        // Complete writes in order and only then store their words
        write_done <= 1'b0;
        if (done_time.size() > 0 && done_time[0] <= cycle) begin
            for (int i = 0; i < done_length[0]; i++)
                memory[done_address[0] + i] = done_data.pop_front();
            write_done <= 1'b1;
            void'(done_address.pop_front());
            void'(done_length.pop_front());
            void'(done_time.pop_front());
        end

        // Stall the port, sometimes for a whole service gap
        if (gap > 0)
            gap <= gap - 1;
        else if ($urandom_range(999) < gap_percent)
            gap <= 200;
        cmd_ready   <= (gap == 0) && ($urandom_range(99) >= stall);
        write_ready <= (gap == 0) && ($urandom_range(99) >= stall);
    end

    // Check every newly readable row against the expected slot. A report in the first cycle after an
    // abort was decided before the abort, so only later reports are errors.
    logic aborted_delay [2];

    always @(posedge clk) begin
        aborted_delay[0] <= aborted;
        aborted_delay[1] <= aborted_delay[0];
        if (!rst && rows_changed != '0) begin
            for (int l = 0; l < 11; l++) begin
                if (rows_changed[l]) begin
                    int rows;
                    rows = int'(rows_readable[l]);
                    if (aborted_delay[1])
                        error($sformatf("level %0d row report after the abort", l));
                    if (!started)
                        error($sformatf("level %0d row report for a frame that was never started", l));
                    if (rows <= reported[l] || rows > layout[4*l + 3])
                        error($sformatf("level %0d reports %0d rows after %0d", l, rows, reported[l]));
                    for (int c = 0; c < 10; c++)
                        for (int w = reported[l] * layout[4*l + 2]; w < rows * layout[4*l + 2]; w++) begin
                            int offset;
                            offset = layout[4*l] + c * layout[4*l + 1] + w;
                            checked_words++;
                            if (memory[slot_base + offset] !== expected[offset])
                                error($sformatf("level %0d row %0d reported but word %h is %h, expected %h",
                                                l, w / layout[4*l + 2], slot_base + offset,
                                                memory[slot_base + offset], expected[offset]));
                        end
                    reported[l] = rows;
                end
            end
        end
    end

    always @(posedge clk)
        if (!rst && cell_discarded)
            discarded++;

    // Drive one cell stream, stopping at an abort
    task automatic drive_computed(int first, int count);
        for (int i = first; i < first + count && !aborted; i++) begin
            while ($urandom_range(99) < stall)
                @(negedge clk);
            computed_valid  = 1'b1;
            computed_level  = computed_words[i][123:120];
            computed_cell_x = computed_words[i][119:111];
            computed_cell_y = computed_words[i][110:103];
            computed_cells  = computed_words[i][79:0];
            #1;
            while (!computed_ready && !aborted) begin
                @(negedge clk);
                #1;
            end
            if (computed_ready)
                driven++;
            @(negedge clk);
            computed_valid = 1'b0;
        end
    endtask

    task automatic drive_resampled(int first, int count);
        for (int i = first; i < first + count && !aborted; i++) begin
            while ($urandom_range(99) < stall)
                @(negedge clk);
            resampled_valid  = 1'b1;
            resampled_level  = resampled_words[i][123:120];
            resampled_cell_x = resampled_words[i][119:111];
            resampled_cell_y = resampled_words[i][110:103];
            resampled_cells  = resampled_words[i][79:0];
            #1;
            while (!resampled_ready && !aborted) begin
                @(negedge clk);
                #1;
            end
            if (resampled_ready)
                driven++;
            @(negedge clk);
            resampled_valid = 1'b0;
        end
    endtask

    // Start the frame late, once some of its cells have gone by without a start
    task automatic start_after(int first, int count);
        int target;
        target = first + count;
        while (1) begin
            @(negedge clk);
            #2;
            if (computed_valid && computed_ready)
                first++;
            if (first >= target)
                break;
        end
        @(negedge clk);
        started     = 1'b1;
        frame_start = 1'b1;
        @(negedge clk);
        frame_start = 1'b0;
    endtask

    task automatic abort_after(int first, int count, int mode);
        int target;
        target = first + count;
        while (1) begin
            @(negedge clk);
            #2;
            if (computed_valid && computed_ready)
                first++;
            if (first >= target)
                break;
        end
        aborted = 1'b1;
        if (mode == 2) begin
            rst = 1'b1;
            repeat (3) @(negedge clk);
            rst = 1'b0;
        end else begin
            abort = 1'b1;
            @(negedge clk);
            abort = 1'b0;
        end
    endtask

    initial begin
        int seed;
        int frames;
        int frames_file;
        int slot;
        int computed_first;
        int computed_count;
        int resampled_first;
        int resampled_count;
        int abort_at;
        int mode;
        longint began;

        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("stall=%d", stall)) stall = 0;
        if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 0;
        if (!$value$plusargs("done_delay=%d", done_delay)) done_delay = 20;
        void'($urandom(seed));
        if (!$value$plusargs("case=%s", case_path)) $fatal(1, "no +case folder");
        $readmemh({case_path, "/computed.hex"}, computed_words);
        $readmemh({case_path, "/resampled.hex"}, resampled_words);
        $readmemh({case_path, "/layout.hex"}, layout);
        foreach (memory[i])
            memory[i] = POISON;
        frames_file = $fopen({case_path, "/frames.txt"}, "r");
        if (frames_file == 0) $fatal(1, "cannot read %s/frames.txt", case_path);

        repeat (4) @(negedge clk);
        rst = 1'b0;
        @(negedge clk);

        // Run the frames one after another
        frames = 0;
        while ($fscanf(frames_file, "%d %d %d %d %d %d %d\n", slot, computed_first, computed_count,
                       resampled_first, resampled_count, abort_at, mode) == 7) begin
            foreach (expected[i])
                expected[i] = POISON;
            $readmemh($sformatf("%s/expected%0d.hex", case_path, frames), expected);
            began     = cycle;
            slot_base = slot * SLOT_WORDS;
            aborted   = 1'b0;
            foreach (reported[l])
                reported[l] = 0;
            frame_slot  = 2'(slot);
            memory_before      = memory;
            discarded   = 0;
            driven      = 0;

            // Modes 3 and 4 send a frame without a start, or start it after its first cells
            started = mode < 3;
            if (started) begin
                frame_start = 1'b1;
                @(negedge clk);
                frame_start = 1'b0;
                if (rows_readable != '0)
                    error("rows not cleared at frame start");
            end

            fork
                drive_computed(computed_first, computed_count);
                drive_resampled(resampled_first, resampled_count);
                if (abort_at >= 0 && mode < 3)
                    abort_after(computed_first, abort_at, mode);
                if (mode == 4)
                    start_after(computed_first, abort_at);
            join

            // Wait for the writer, except after a reset, when the next frame starts at once
            if (mode != 2) begin
                @(negedge clk);
                while (!idle)
                    @(negedge clk);

                // Let the row check see the last report before the slot changes, and the last discard
                repeat (mode >= 3 ? 8 : 2) @(negedge clk);
            end
            $display("writer_tb: frame %0d slot %0d %0s after %0d cycles, %0d of %0d cells discarded", frames, slot,
                     mode == 4 ? "started late" : mode == 3 ? "never started" : mode == 2 ? "reset"
                     : aborted ? "aborted" : "written", cycle - began, discarded, driven);

            // A frame without a start writes nothing anywhere and has every cell discarded. A late start writes
            // only the levels whose first cell came after it, and discards the others.
            if (mode >= 3) begin
                for (int w = 0; w < MEMORY_WORDS; w++)
                    if (memory[w] !== memory_before[w]
                        && !(mode == 4 && w >= slot_base && w < slot_base + SLOT_WORDS
                             && memory[w] === expected[w - slot_base]))
                        error($sformatf("frame without a timely start wrote %h to %h, which held %h", memory[w], w,
                                        memory_before[w]));
                if (mode == 3 ? discarded != driven : discarded == 0)
                    error($sformatf("%0d of %0d cells discarded", discarded, driven));
            end else if (discarded != 0) begin
                error($sformatf("%0d cells of a started frame discarded", discarded));
            end
            if (mode >= 3)
                $display("writer_tb: frame %0d checked, %0d errors so far", frames, errors);

            // Check the whole slot, gaps included
            for (int w = 0; w < SLOT_WORDS && mode < 3; w++) begin
                logic [31:0] word;
                word = memory[slot_base + w];
                if (aborted) begin
                    if (word !== POISON && word !== expected[w])
                        error($sformatf("aborted frame wrote %h to %h, expected %h or nothing", word,
                                        slot_base + w, expected[w]));
                end else if (word !== expected[w]) begin
                    error($sformatf("word %h is %h, expected %h", slot_base + w, word, expected[w]));
                end
            end
            if (!aborted && mode < 3)
                for (int l = 0; l < 11; l++)
                    if (int'(rows_readable[l]) != layout[4*l + 3])
                        error($sformatf("level %0d ends with %0d rows readable, expected %0d", l,
                                        rows_readable[l], layout[4*l + 3]));
            frames++;
        end

        $display("writer_tb: %0d frames, %0d reported words checked, %0d errors", frames, checked_words, errors);
        $finish;
    end

endmodule
