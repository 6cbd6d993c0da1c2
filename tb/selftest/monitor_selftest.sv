// Monitor monitor self-test

`timescale 1ns / 1ps

module monitor_selftest;

    logic       pclk = 1'b0;
    logic       hsync_n = 1'b1;
    logic       vsync_n = 1'b1;
    logic       de = 1'b0;
    logic [7:0] red = '0;
    int         failures = 0;
    int         checks = 0;

    real half_period = 20.0;

    always begin
        #(half_period);
        pclk = ~pclk;
    end

    monitor_checker #(.NAME("monitor"), .IMAGE_WIDTH(160), .IMAGE_HEIGHT(120)) monitor (
        .pclk(pclk), .hsync_n(hsync_n), .vsync_n(vsync_n), .de(de), .red(red), .green(8'h00), .blue(8'h00)
    );

    // Generate a frame with the given faults, changing the outputs on the rising edge
    task automatic frame(input int long_line = -1, input int short_sync = -1, input int extra_lines = 0,
                         input int late_de = -1, input int bright_pixel = -1);
        for (int line = 0; line < 521 + extra_lines; line++) begin
            for (int column = 0; column < (line == long_line ? 801 : 800); column++) begin
                @(posedge pclk);
                de = line < 480 && column < 640 && !(line == late_de && column == 0) ||
                     (line == late_de && column == 640);
                hsync_n = !(column >= 656 && column < (line == short_sync ? 751 : 752));
                vsync_n = !(line >= 490 && line < 492);
                red = line == bright_pixel && column == 200 ? 8'hFF : 8'h00;
            end
        end
    endtask

    task automatic check(input bit condition, input string message);
        checks++;
        if (condition) begin
            $display("selftest: pass: %s", message);
        end else begin
            failures++;
            $display("selftest: FAIL: %s", message);
        end
    endtask

    task automatic expect_caught(input int errors_before, input string fault);
        frame();
        check(monitor.errors > errors_before, $sformatf("planted %s caught", fault));
    endtask

    initial begin
        int errors_before;
        frame();
        frame();
        frame();
        check(monitor.errors == 0 && monitor.frames_checked >= 1,
              $sformatf("correct timing passes, %0d frames checked", monitor.frames_checked));
        errors_before = monitor.errors;
        frame(.long_line(300));
        expect_caught(errors_before, "line of 801 clocks");
        errors_before = monitor.errors;
        frame(.short_sync(100));
        expect_caught(errors_before, "hsync of 95 clocks");
        errors_before = monitor.errors;
        frame(.extra_lines(1));
        expect_caught(errors_before, "frame of 522 lines");
        errors_before = monitor.errors;
        frame(.late_de(50));
        expect_caught(errors_before, "DE one clock late");
        errors_before = monitor.errors;
        frame(.bright_pixel(10));
        expect_caught(errors_before, "lit pixel outside the image");
        errors_before = monitor.errors;
        half_period = 25.0;
        @(posedge pclk);
        half_period = 20.0;
        expect_caught(errors_before, "pixel clock period of 45 ns");
        $display("selftest: monitor %0d checks, %0d failed", checks, failures);
        if (failures != 0) $fatal(1, "monitor monitor self-test failed");
        $finish;
    end

endmodule
