// Records testbench


module records_tb;

    logic clk_core = 1'b0;
    logic clk_sys = 1'b0;
    logic core_rst = 1'b1;
    logic sys_rst = 1'b1;

    always #4 clk_core = ~clk_core;
    always #5 clk_sys = ~clk_sys;

    logic        hit_valid = 1'b0;
    logic        hit_ready;
    logic        hit_list = 1'b0;
    logic [26:0] hit_score = '0;
    logic [3:0]  hit_level = '0;
    logic [7:0]  hit_column = '0;
    logic [6:0]  hit_row = '0;

    logic        end_valid = 1'b0;
    logic        end_ready;
    logic        end_list = 1'b0;
    logic [31:0] end_frame_number = '0;
    logic [7:0]  end_config_set = '0;
    logic [31:0] end_unfinished = '0;
    logic        end_aborted = 1'b0;
    logic [1:0]  end_drop_reason = '0;
    logic        end_long = 1'b0;

    logic        box_valid;
    logic        box_ready = 1'b0;
    logic        box_frame;
    logic        box_last;
    logic        box_empty;
    logic [63:0] box_data;

    logic        host_read = 1'b0;
    logic        host_hold = 1'b0;
    logic [8:0]  host_word = '0;
    logic [31:0] host_data;
    logic        host_release = 1'b0;
    logic        published;
    logic        published_unfinished;
    logic        unread_left;

    records dut (.*);

    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string message);
        if (condition) passed++;
        else begin
            failed++;
            $display("FAIL %s", message);
        end
    endtask

    // Expected record sets and boxes by frame number
    logic [31:0] expected_words [int][$];
    int          expected_boxes [int][$];
    bit          expected_valid [int];
    bit          expected_lost [int];
    bit          set_checked [int];
    bit          boxes_checked [int];
    time         latency_worst = 0;

    initial begin
        int file;
        string line;
        string kind;
        int frame, valid, count, value, position;
        file = $fopen("expected.txt", "r");
        if (file == 0) $fatal(1, "expected.txt is missing");
        while ($fgets(line, file)) begin
            if ($sscanf(line, "%s %h", kind, frame) != 2) continue;
            position = 0;
            if (kind == "L") begin
                expected_lost[frame] = 1'b1;
            end else if (kind == "X") begin
                // Skip the kind and frame fields
                for (int field = 0; field < 2; field++) begin
                    while (position < line.len() && line[position] != " ") position++;
                    position++;
                end
                expected_words[frame] = {};
                for (int index = 0; index < 260; index++) begin
                    value = 0;
                    while (position < line.len() && line[position] != " " && line[position] != "\n") begin
                        value = value * 16 + ((line[position] >= "a") ? line[position] - "a" + 10 : line[position] - "0");
                        position++;
                    end
                    position++;
                    expected_words[frame].push_back(value);
                end
            end else begin
                void'($sscanf(line, "%s %h %d %d", kind, frame, valid, count));
                expected_valid[frame] = valid[0];
                expected_boxes[frame] = {};
                for (int field = 0; field < 4; field++) begin
                    while (position < line.len() && line[position] != " ") position++;
                    position++;
                end
                for (int index = 0; index < 4 * count; index++) begin
                    value = 0;
                    while (position < line.len() && line[position] != " " && line[position] != "\n") begin
                        value = value * 16 + ((line[position] >= "a") ? line[position] - "a" + 10 : line[position] - "0");
                        position++;
                    end
                    position++;
                    expected_boxes[frame].push_back(value);
                end
            end
        end
        $fclose(file);
        $display("loaded %0d expected record sets", expected_words.num());
    end

    // Host side: answer READY after a delay, clear it, then read the set that the header read holds
    int  published_count = 0;
    int  last_frame = -1;
    bit  ready = 1'b0;
    bit  host_on = 1'b1;
    time host_delay = 0;

    // Sample the design's outputs at the falling edge, clear of its updates
    always @(negedge clk_sys) begin
        if (published) published_count++;
        if (published || unread_left) ready = 1'b1;
        if (published && (host_delay > 0 || !host_on))
            $display("publication %0d at %0.1f us while the host waits", published_count, $realtime / 1000.0);
    end

    task automatic host_word_read(input int index, input bit hold, output logic [31:0] data);
        @(posedge clk_sys);
        #1;
        host_read = 1'b1;
        host_hold = hold;
        host_word = 9'(index);
        @(posedge clk_sys);
        #1;
        host_read = 1'b0;
        host_hold = 1'b0;
        repeat (2) @(posedge clk_sys);
        #1;
        data = host_data;
    endtask

    initial begin
        logic [31:0] words [260];
        int frame;
        int mismatches;
        wait (!sys_rst);
        forever begin
            wait (ready && host_on);
            if (host_delay > 0) begin
                #(host_delay);
                wait (host_on);
            end

            // Clear READY, so that a publication or a set left unread sets it again
            @(posedge clk_sys);
            #1;
            ready = 1'b0;

            host_word_read(0, 1'b1, words[0]);
            for (int index = 1; index < 260; index++) host_word_read(index, 1'b0, words[index]);
            frame = int'(words[0]);
            if (!expected_words.exists(frame)) begin
                check(1'b0, $sformatf("published frame %0d is not expected", frame));
            end else begin
                mismatches = 0;
                for (int index = 0; index < 260; index++)
                    if (words[index] !== expected_words[frame][index]) begin
                        if (mismatches < 4)
                            $display("frame %0d word %0d read %08x expected %08x", frame, index, words[index],
                                     expected_words[frame][index]);
                        mismatches++;
                    end
                check(mismatches == 0, $sformatf("record set of frame %0d, %0d words differ", frame, mismatches));
                check(frame > last_frame, $sformatf("frame %0d read after frame %0d", frame, last_frame));
                $display("frame %0d checked: %0d records, flags %04x", frame, words[1][23:16], words[1][15:0]);
                set_checked[frame] = 1'b1;
                last_frame = frame;
            end
            @(posedge clk_sys);
            #1;
            host_release = 1'b1;
            @(posedge clk_sys);
            #1;
            host_release = 1'b0;
        end
    end

    // Publication latency, ends and publications pair in order
    time end_times [$];

    always @(negedge clk_core) begin
        if (end_valid && end_ready) end_times.push_back($time);
    end

    always @(negedge clk_sys) begin
        if (published && end_times.size() > 0) begin
            time latency;
            latency = $time - end_times.pop_front();
            if (latency > latency_worst) latency_worst = latency;
        end
    end

    // Box stream with random back-pressure
    int box_frame_number = -1;
    int box_values [$];
    bit box_frame_valid;

    always @(negedge clk_core) begin
        box_ready = ($urandom_range(3) != 0);
        #1;
        if (box_valid && box_ready) begin
            if (box_frame) begin
                box_frame_number = int'(box_data[31:0]);
                box_frame_valid = box_data[32];
                box_values = {};
            end else begin
                if (!box_empty) begin
                    box_values.push_back(int'(box_data[15:0]));
                    box_values.push_back(int'(box_data[31:16]));
                    box_values.push_back(int'(box_data[47:32]));
                    box_values.push_back(int'(box_data[63:48]));
                end
                if (box_last) begin
                    check(expected_boxes.exists(box_frame_number) && box_values == expected_boxes[box_frame_number]
                          && box_frame_valid == expected_valid[box_frame_number],
                          $sformatf("box stream of frame %0d", box_frame_number));
                    boxes_checked[box_frame_number] = 1'b1;
                end
            end
        end
    end

    // Drive the hit and end-of-frame streams from the command list
    initial begin
        int file;
        string line;
        string kind;
        int list, score, level, column, row, frame, config_set, unfinished, aborted, drop, long_lines, value;
        repeat (5) @(posedge clk_sys);
        #1;
        sys_rst = 1'b0;
        core_rst = 1'b0;
        file = $fopen("commands.txt", "r");
        if (file == 0) $fatal(1, "commands.txt is missing");
        while ($fgets(line, file)) begin
            void'($sscanf(line, "%s", kind));
            if (kind == "H") begin
                void'($sscanf(line, "%s %d %h %d %d %d", kind, list, score, level, column, row));
                if ($urandom_range(4) == 0) begin
                    hit_valid = 1'b0;
                    repeat ($urandom_range(6)) @(posedge clk_core);
                    #1;
                end
                @(negedge clk_core);
                hit_valid  = 1'b1;
                hit_list   = list[0];
                hit_score  = 27'(score);
                hit_level  = 4'(level);
                hit_column = 8'(column);
                hit_row    = 7'(row);
                #1;
                while (!hit_ready) begin
                    @(negedge clk_core);
                    #1;
                end
                @(posedge clk_core);
                #1;
                hit_valid = 1'b0;
            end else if (kind == "E") begin
                void'($sscanf(line, "%s %d %h %h %h %d %d %d", kind, list, frame, config_set, unfinished, aborted,
                              drop, long_lines));
                @(negedge clk_core);
                end_valid        = 1'b1;
                end_list         = list[0];
                end_frame_number = frame;
                end_config_set   = 8'(config_set);
                end_unfinished   = unfinished;
                end_aborted      = aborted[0];
                end_drop_reason  = 2'(drop);
                end_long         = long_lines[0];
                #1;
                while (!end_ready) begin
                    @(negedge clk_core);
                    #1;
                end
                @(posedge clk_core);
                #1;
                end_valid = 1'b0;
            end else if (kind == "P") begin
                void'($sscanf(line, "%s %h", kind, frame));
                fork
                    wait (set_checked.exists(frame) && boxes_checked.exists(frame));
                    begin
                        #20ms;
                        $display("FAIL frame %0d was never published", frame);
                        failed++;
                    end
                join_any
                disable fork;
            end else if (kind == "K") begin
                // Wait until the frame is published, which its box stream follows
                void'($sscanf(line, "%s %h", kind, frame));
                wait (boxes_checked.exists(frame));
            end else if (kind == "D") begin
                void'($sscanf(line, "%s %d", kind, value));
                host_delay = value * 1ns;
                $display("host answers READY after %0d ns", value);
            end else if (kind == "O") begin
                void'($sscanf(line, "%s %d", kind, value));
                host_on = value[0];
                $display("host %0s", host_on ? "reads" : "stops reading");
            end else if (kind == "S") begin
                void'($sscanf(line, "%s %d", kind, value));
                repeat (value) @(posedge clk_core);
                #1;
            end else if (kind == "R") begin
                // Reset the core domain alone, then go on in the first cycle after it
                void'($sscanf(line, "%s %d", kind, value));
                @(posedge clk_core);
                #1 core_rst = 1'b1;
                end_times = {};
                repeat (value) @(posedge clk_core);
                #1 core_rst = 1'b0;
                $display("core reset for %0d cycles", value);
            end else if (kind == "Q") begin
                break;
            end
        end
        $fclose(file);

        // Every expected frame must have been seen
        foreach (expected_words[frame]) begin
            if (expected_lost.exists(frame))
                check(!set_checked.exists(frame), $sformatf("record set of frame %0d lost to the pile-up", frame));
            else check(set_checked.exists(frame), $sformatf("record set of frame %0d observed", frame));
            check(boxes_checked.exists(frame), $sformatf("box stream of frame %0d observed", frame));
        end
        check(latency_worst <= 300us, $sformatf("publication latency %0t", latency_worst));
        $display("worst publication latency %0.1f us", real'(latency_worst) / 1000.0);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
