// Camera model self-test

`timescale 1ns / 1ps

module camera_selftest;

    localparam int WIDTH = 16;
    localparam int HEIGHT = 8;

    wire        pclk;
    wire  [7:0] data;
    wire        href;
    wire        vsync;
    int         failures = 0;
    int         checks = 0;

    camera_model #(.NAME("camera"), .WIDTH(WIDTH), .HEIGHT(HEIGHT), .DRIFT_PERIOD(200000.0)) camera (
        .reset_n(1'b1), .pwdn(1'b0), .pclk(pclk), .data(data), .href(href), .vsync(vsync)
    );

    // Receive frames from the pins
    logic [15:0] received [0:WIDTH * HEIGHT - 1];
    int          line_count = 0;
    int          byte_count = 0;
    int          line_bytes [0:15];
    int          edges = 0;
    logic        href_last = 1'b0;
    logic        vsync_last = 1'b0;
    logic [7:0]  high_byte = '0;

    always @(posedge pclk) begin
        edges++;
        if (vsync && !vsync_last) line_count = 0;
        if (href) begin
            if (byte_count % 2 == 0) high_byte = data;
            else if (line_count < HEIGHT && byte_count / 2 < WIDTH)
                received[line_count * WIDTH + byte_count / 2] = {high_byte, data};
            byte_count++;
        end else if (href_last) begin
            if (line_count < 16) line_bytes[line_count] = byte_count;
            line_count++;
            byte_count = 0;
        end
        href_last = href;
        vsync_last = vsync;
    end

    task automatic check(input bit condition, input string message);
        checks++;
        if (condition) begin
            $display("selftest: pass: %s", message);
        end else begin
            failures++;
            $display("selftest: FAIL: %s", message);
        end
    endtask

    function automatic int mismatches(input int seed);
        int count;
        count = 0;
        for (int index = 0; index < WIDTH * HEIGHT; index++)
            if (received[index] != 16'((index * 2654435761 + seed) >> 7)) count++;
        return count;
    endfunction

    initial begin
        int edges_before;
        camera.line_blank = 20;
        camera.vsync_lines = 1;
        camera.first_line = 2;
        camera.tail_lines = 1;
        for (int index = 0; index < WIDTH * HEIGHT; index++)
            camera.pixels[index] = 16'((index * 2654435761 + 5) >> 7);

        // Send a normal frame
        camera.send_frame(HEIGHT, -1, 0);
        check(line_count == HEIGHT, $sformatf("normal frame has %0d lines", line_count));
        check(line_bytes[0] == 2 * WIDTH && line_bytes[HEIGHT - 1] == 2 * WIDTH, "lines have 2W bytes");
        check(mismatches(5) == 0, "pixels arrive high byte first and match the image");
        check(mismatches(6) != 0, "a different image is seen to mismatch");

        // Send malformed frames
        camera.send_frame(HEIGHT - 1, -1, 0);
        check(line_count == HEIGHT - 1, $sformatf("short frame has %0d lines", line_count));
        camera.send_frame(HEIGHT + 1, -1, 0);
        check(line_count == HEIGHT + 1, $sformatf("long frame has %0d lines", line_count));
        camera.send_frame(HEIGHT, 3, 2 * WIDTH - 2);
        check(line_bytes[3] == 2 * WIDTH - 2 && line_bytes[4] == 2 * WIDTH,
              $sformatf("line 3 has %0d bytes", line_bytes[3]));

        // Unplug and replug
        camera.unplug();
        edges_before = edges;
        #10000;
        check(edges == edges_before, "no PCLK edge while unplugged");
        camera.replug();
        camera.send_frame(HEIGHT, -1, 0);
        check(line_count == HEIGHT && mismatches(5) == 0, "frame after replug is whole");

        // Check the drift range
        #400000;
        check(camera.period_low < 41.0 && camera.period_high > 42.3 &&
              camera.period_low > 40.8 && camera.period_high < 42.6,
              $sformatf("PCLK period drifted from %0.2f to %0.2f ns", camera.period_low, camera.period_high));

        $display("selftest: camera %0d checks, %0d failed", checks, failures);
        if (failures != 0) $fatal(1, "camera model self-test failed");
        $finish;
    end

endmodule
