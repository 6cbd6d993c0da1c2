// Camera capture testbench

module cam_capture_tb;

    localparam int WIDTH = 640;
    localparam int HEIGHT = 480;

    logic clk_sys = 1'b0;
    logic sys_rst = 1'b1;

    always #5 clk_sys = ~clk_sys;

    // Camera clock with a slow drift of up to 2% and a stop switch
    logic cam_pclk = 1'b0;
    bit   pclk_running = 1'b1;
    real  drift = 0.0;

    initial begin
        forever begin
            if (pclk_running) begin
                drift = 0.02 * $sin(2.0 * 3.14159265 * $realtime / 7.0e6);
                #(20.8333 * (1.0 + drift)) cam_pclk = 1'b1;
                #(20.8333 * (1.0 + drift)) cam_pclk = 1'b0;
            end else begin
                #(50.0);
            end
        end
    end

    logic [7:0]  cam_data = '0;
    logic        cam_href = 1'b0;
    logic        cam_vsync = 1'b0;
    logic        cam_reset_n;
    logic        cam_pwdn;
    logic        camera_reset;
    logic        number_restart;
    logic        reset_requested = 1'b0;
    logic        capture_enable = 1'b0;
    logic        sensor_reset = 1'b0;
    logic        sensor_power_down = 1'b0;
    logic        pixel_valid;
    logic        pixel_ready = 1'b1;
    logic [15:0] pixel;
    logic        pixel_first;
    logic        pixel_line_end;
    logic        event_ready = 1'b1;
    logic        frame_start;
    logic [31:0] frame_number;
    logic        frame_complete;
    logic        frame_drop;
    logic [1:0]  frame_drop_reason;
    logic        frame_long;
    logic        capture_overflow;
    logic        camera_present;
    logic        camera_lost;
    logic        camera_held;

    cam_capture #(.FRAME_WIDTH(WIDTH), .FRAME_HEIGHT(HEIGHT)) dut (.*);

    // Hold the domain for a request or a loss, and restart the numbers for a request only, as the sequencer does
    assign camera_reset = reset_requested || camera_lost;
    assign number_restart = reset_requested;

    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string message);
        if (condition) passed++;
        else begin
            failed++;
            $display("FAIL %s", message);
        end
    endtask

    function automatic logic [15:0] pattern(input int frame_id, input int x, input int y);
        return 16'(x * 7 + y * 13 + frame_id * 101);
    endfunction

    // Camera model, driving on the falling edge
    int frame_id = 0;
    int stop_at_line = -1;
    real stop_time = 0.0;

    task automatic camera_frame(input int lines, input int short_line = -1, input int short_bytes = 0,
                                input int blank = 16);
        int bytes;
        @(negedge cam_pclk);
        cam_vsync = 1'b1;
        repeat (WIDTH * 2 + blank) @(negedge cam_pclk);
        cam_vsync = 1'b0;
        repeat (2 * (WIDTH * 2 + blank)) @(negedge cam_pclk);
        for (int y = 0; y < lines; y++) begin
            if (y == stop_at_line) begin
                pclk_running = 1'b0;
                #(stop_time);
                pclk_running = 1'b1;
            end
            bytes = (y == short_line) ? short_bytes : 2 * WIDTH;
            for (int index = 0; index < bytes; index++) begin
                logic [15:0] value;
                value = pattern(frame_id, index / 2, y);
                @(negedge cam_pclk);
                cam_href = 1'b1;
                cam_data = (index % 2 == 0) ? value[15:8] : value[7:0];
            end
            @(negedge cam_pclk);
            cam_href = 1'b0;
            repeat (blank - 1) @(negedge cam_pclk);
        end
        repeat (WIDTH * 2 + blank) @(negedge cam_pclk);
        frame_id++;
    endtask

    // Raise VSYNC for the given PCLK cycles, then hold it low
    task automatic camera_vsync(input int high, input int low);
        @(negedge cam_pclk);
        cam_vsync = 1'b1;
        repeat (high) @(negedge cam_pclk);
        cam_vsync = 1'b0;
        repeat (low) @(negedge cam_pclk);
    endtask

    // Send lines of the current frame without a VSYNC edge
    task automatic camera_lines(input int first, input int lines, input int blank = 16);
        for (int y = first; y < first + lines; y++) begin
            for (int index = 0; index < 2 * WIDTH; index++) begin
                logic [15:0] value;
                value = pattern(frame_id, index / 2, y);
                @(negedge cam_pclk);
                cam_href = 1'b1;
                cam_data = (index % 2 == 0) ? value[15:8] : value[7:0];
            end
            @(negedge cam_pclk);
            cam_href = 1'b0;
            repeat (blank - 1) @(negedge cam_pclk);
        end
    endtask

    // Frame events seen on the system clock
    string events [$];
    int    pixels_in_frame = 0;
    int    pixel_errors = 0;
    int    current_id = -1;
    int    expect_x = 0;
    int    expect_y = 0;
    bit    random_stall = 1'b1;
    bit    long_stall = 1'b0;

    longint sys_cycle = 0;
    longint drop_cycles [$];

    always @(posedge clk_sys) sys_cycle <= sys_cycle + 1;

    always @(negedge clk_sys) begin
        pixel_ready = long_stall ? 1'b0 : (random_stall ? ($urandom_range(3) != 0) : 1'b1);
        #1;
        if (frame_drop) drop_cycles.push_back(sys_cycle);
        if (frame_start) begin
            events.push_back($sformatf("start %0d", frame_number));
            pixels_in_frame = 0;
            expect_x = 0;
            expect_y = 0;
            current_id = -1;
        end
        if (frame_complete) begin
            events.push_back($sformatf("complete %0d", pixels_in_frame));
        end
        if (frame_drop) events.push_back($sformatf("drop %0d", frame_drop_reason));
        if (frame_long) events.push_back("long");
        if (capture_overflow && (events.size() == 0 || events[$] != "overflow")) events.push_back("overflow");
        if (pixel_valid && pixel_ready) begin
            if (pixels_in_frame == 0) current_id = int'(16'(pixel * 16'd45421));
            if (pixel !== pattern(current_id, expect_x, expect_y)
                || pixel_first !== (pixels_in_frame == 0)
                || pixel_line_end !== (expect_x == WIDTH - 1)) begin
                if (pixel_errors < 5)
                    $display("pixel %0d,%0d read %04x first %b end %b, expected %04x", expect_x, expect_y, pixel,
                             pixel_first, pixel_line_end, pattern(current_id, expect_x, expect_y));
                pixel_errors++;
            end
            pixels_in_frame++;
            expect_x++;
            if (expect_x == WIDTH) begin
                expect_x = 0;
                expect_y++;
            end
        end
    end

    task automatic expect_events(input string expected [$], input string name);
        bit same;
        same = (events.size() == expected.size());
        foreach (expected[index]) if (same && events[index] != expected[index]) same = 1'b0;
        if (!same) begin
            $display("%s events:", name);
            foreach (events[index]) $display("  seen %s", events[index]);
            foreach (expected[index]) $display("  expected %s", expected[index]);
        end
        check(same && pixel_errors == 0, $sformatf("%s, %0d pixel errors", name, pixel_errors));
        $display("%s: %0d events checked", name, events.size());
        events = {};
        pixel_errors = 0;
    endtask

    initial begin
        repeat (5) @(posedge clk_sys);
        #1 sys_rst = 1'b0;

        $display("clock present after start-up");
        check(camera_held && !camera_present, "camera held until its clock is steady");
        #(90us);
        check(!camera_present, "not present before 100 us");
        #(15us);
        check(camera_present && !camera_lost, "present after 100 us of steady clock");
        check(cam_reset_n && !cam_pwdn, "sensor pins in operation");
        capture_enable = 1'b1;
        #(2us);

        $display("normal frame at minimum blanking");
        camera_frame(HEIGHT);
        #(2us);
        expect_events('{"start 0", "complete 307200"}, "normal frame");

        $display("frame of 479 lines");
        camera_frame(HEIGHT - 1);
        camera_frame(HEIGHT, -1, 0, 288);
        #(2us);
        expect_events('{"start 1", "drop 2", "start 2", "complete 307200"}, "479 lines then a frame at nominal blanking");

        $display("frame of 481 lines");
        camera_frame(HEIGHT + 1);
        camera_frame(HEIGHT);
        #(2us);
        expect_events('{"start 3", "complete 307200", "long", "start 4", "complete 307200"}, "481 lines");

        $display("line of 1,278 bytes");
        camera_frame(HEIGHT, 100, 2 * WIDTH - 2);
        camera_frame(HEIGHT, HEIGHT - 1, 2 * WIDTH + 2);
        camera_frame(HEIGHT);
        #(2us);
        expect_events('{"start 5", "drop 1", "start 6", "drop 1", "start 7", "complete 307200"},
                      "short and long lines");

        $display("clock stop and restart");
        stop_at_line = 200;
        stop_time = 20us;
        fork
            camera_frame(HEIGHT);
            begin
                wait (camera_lost);
                repeat (2) @(posedge clk_sys);
                #1 check(camera_held, "camera domain held while lost");
            end
        join
        stop_at_line = -1;
        camera_frame(HEIGHT);
        camera_frame(HEIGHT);
        #(2us);
        expect_events('{"start 8", "drop 3", "start 9", "complete 307200", "start 10", "complete 307200"},
                      "clock lost in a frame");
        check(camera_present, "present again");

        $display("stopped clock with the FIFO holding data");
        long_stall = 1'b1;
        stop_at_line = 50;
        stop_time = 5us;
        camera_frame(HEIGHT);
        long_stall = 1'b0;
        stop_at_line = -1;
        camera_frame(HEIGHT);
        camera_frame(HEIGHT);
        #(2us);
        expect_events('{"start 11", "overflow", "drop 3", "start 12", "complete 307200", "start 13",
                        "complete 307200"}, "overflow, then loss, then clean frames");

        $display("camera reset on request");
        fork
            camera_frame(HEIGHT);
            begin
                #(5ms);
                @(posedge clk_sys);
                #1 reset_requested = 1'b1;
                repeat (40) @(posedge clk_sys);
                #1 reset_requested = 1'b0;
            end
        join
        camera_frame(HEIGHT);
        #(2us);
        expect_events('{"start 14", "drop 3", "start 0", "complete 307200"}, "requested reset restarts the count");

        $display("capture disabled");
        capture_enable = 1'b0;
        camera_frame(HEIGHT);
        capture_enable = 1'b1;
        camera_frame(HEIGHT);
        #(2us);
        expect_events('{"start 1", "complete 307200"}, "frame skipped while disabled");

        // Hold a VSYNC edge's event while event_ready is low. The pixels ahead of it pass, and its drop, its start
        // and the next frame's first line wait behind it.
        $display("events held while event_ready is low");
        camera_vsync(16, 64);
        wait (events.size() == 1);
        event_ready = 1'b0;
        camera_lines(0, 3);
        frame_id++;
        camera_vsync(16, 16);
        camera_lines(0, 1);
        #(20us);
        check(pixels_in_frame == 3 * WIDTH && current_id == frame_id - 1,
              $sformatf("%0d pixels of frame %0d passed ahead of the held edge, expected %0d of frame %0d",
                        pixels_in_frame, current_id, 3 * WIDTH, frame_id - 1));
        expect_events('{"start 2"}, "event held with event_ready low");
        event_ready = 1'b1;
        #(20us);
        check(pixels_in_frame == WIDTH && current_id == frame_id,
              $sformatf("%0d pixels of frame %0d after the held edge, expected %0d of frame %0d", pixels_in_frame,
                        current_id, WIDTH, frame_id));
        expect_events('{"drop 2", "start 3"}, "held edge released with event_ready high");

        // Queue two VSYNC edges two PCLK cycles apart behind a stalled line, then let them go at once
        $display("events queued back to back");
        long_stall = 1'b1;
        camera_lines(1, 1);
        camera_vsync(1, 1);
        frame_id++;
        camera_vsync(1, 64);
        frame_id++;
        drop_cycles = {};
        long_stall = 1'b0;
        #(20us);
        expect_events('{"drop 2", "start 4", "drop 2", "start 5"}, "two edges queued back to back");
        check(drop_cycles.size() == 2 && drop_cycles[1] - drop_cycles[0] >= 12,
              $sformatf("events of back-to-back edges left %0d clk_sys cycles apart, expected at least 12",
                        drop_cycles.size() == 2 ? drop_cycles[1] - drop_cycles[0] : -1));
        if (drop_cycles.size() == 2)
            $display("back-to-back edges left %0d clk_sys cycles apart", drop_cycles[1] - drop_cycles[0]);
        camera_frame(HEIGHT);
        #(2us);
        expect_events('{"drop 2", "start 6", "complete 307200"}, "frame after the held events");

        sensor_reset = 1'b1;
        sensor_power_down = 1'b1;
        repeat (3) @(posedge clk_sys);
        check(!cam_reset_n && cam_pwdn, "sensor pins follow the host");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
