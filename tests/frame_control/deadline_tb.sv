// Frame deadline testbench

`timescale 1ns / 1ps

module deadline_tb;

    import core_pkg::*;

    localparam int FRAME_HEIGHT = 480;
    localparam int RESERVE = 2200;
    localparam int NOMINAL = 33320;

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

    // Core side: the slot and deadline of every frame, and the cuts it received
    int  slot_frame [3] = '{-1, -1, -1};
    int  complete_deadline [int];
    int  cut_total [int];
    int  cut_count = 0;
    int  start_count = 0;

    always @(posedge clk) begin
        if (message_valid && message_ready) begin
            case (message.kind)
                MESSAGE_FRAME_START: begin
                    slot_frame[message.slot] = int'(message.frame_number);
                    start_count++;
                end
                MESSAGE_FRAME_COMPLETE: complete_deadline[int'(message.frame_number)] = int'(message.deadline);
                MESSAGE_DEADLINE_CUT: begin
                    int number;
                    number = slot_frame[message.slot];
                    if (!complete_deadline.exists(number)) fail($sformatf("cut for frame %0d, which never completed", number));
                    cut_total[number] = (cut_total.exists(number) ? cut_total[number] : 0) + int'(message.deadline);
                    cut_count++;
                end
                default: ;
            endcase
        end
    end

    // Drive the capture events at exact times in microseconds
    realtime origin;

    task automatic at_us(input real time_us);
        realtime target;
        target = origin + time_us * 1000.0;
        if ($realtime < target) #(target - $realtime);
        @(negedge clk);
    endtask

    task automatic pulse_start(input int number);
        frame_number = 32'(number);
        frame_start = 1;
        @(negedge clk);
        frame_start = 0;
    endtask

    task automatic pulse_complete();
        frame_complete = 1;
        @(negedge clk);
        frame_complete = 0;
    endtask

    task automatic pulse_drop(input logic [1:0] reason);
        drop_reason = reason;
        frame_drop = 1;
        @(negedge clk);
        frame_drop = 0;
    endtask

    // End a frame's evaluation and free its slot
    task automatic release_frame(input int number);
        for (int s = 0; s < 3; s++) begin
            if (slot_frame[s] == number) begin
                @(negedge clk);
                slot_free = 2'(s);
                slot_free_valid = 1;
                @(negedge clk);
                slot_free_valid = 0;
                slot_frame[s] = -1;
                pulse_published();
            end
        end
    endtask

    task automatic pulse_published();
        published = 1;
        @(negedge clk);
        published = 0;
    endtask

    // Deadline after FRAME_COMPLETE, after any cut
    function automatic int final_deadline(input int number);
        if (!complete_deadline.exists(number)) return -1;
        return complete_deadline[number] - (cut_total.exists(number) ? cut_total[number] : 0);
    endfunction

    task automatic expect_deadline(input int number, input int expected, input string what);
        int actual;
        repeat (20) @(negedge clk);
        actual = final_deadline(number);

        // Allow one microsecond less, because the period is counted in whole microseconds from the start pulses
        if (actual > expected || actual < expected - 1)
            fail($sformatf("%s: frame %0d deadline %0d us, expected %0d", what, number, actual, expected));
        else $display("deadline: %s: frame %0d gets %0d us", what, number, actual);
    endtask

    // Send a frame that starts at start_us and completes capture_us later
    task automatic frame(input int number, input real start_us, input real capture_us);
        at_us(start_us);
        pulse_start(number);
        at_us(start_us + capture_us);
        pulse_complete();
        repeat (4) @(negedge clk);
        rgb_written = 1;
        @(negedge clk);
        rgb_written = 0;
    endtask

    // Nominal timing: 1,568 PCLK per line, 510 lines, last line ends 497 lines after VSYNC
    localparam real LINE_US = 1568.0 / 24.0;
    localparam real CAPTURE_US = 497.0 * LINE_US;

    initial begin
        repeat (3) @(negedge clk);
        rst = 0;
        origin = $realtime;

        // The first frame after reset takes the nominal period, then a steady camera its measured one
        $display("deadline: first frame and steady period");
        frame(0, 10.0, CAPTURE_US);
        expect_deadline(0, NOMINAL - RESERVE, "first frame after reset");
        release_frame(0);
        frame(1, 10.0 + 32667.0, CAPTURE_US * 0.98);
        expect_deadline(1, 32667 - RESERVE, "period of a camera 2% fast");
        release_frame(1);

        // A lower DEADLINE register wins
        $display("deadline: register below the period");
        config_deadline = 16'd20000;
        frame(2, 10.0 + 2.0 * 32667.0, CAPTURE_US);
        expect_deadline(2, 20000, "DEADLINE 20,000 us");
        config_deadline = 16'hFFFF;

        // The next start comes sooner than the last period, so the frame still in evaluation is cut
        $display("deadline: shorter blanking");
        frame(3, 10.0 + 3.0 * 32667.0, CAPTURE_US);
        release_frame(2);
        frame(4, 10.0 + 4.0 * 32667.0, 480.0 * 1296.0 / 24.0);
        expect_deadline(3, 32667 - RESERVE, "before the cut");
        at_us(10.0 + 4.0 * 32667.0 + 26181.0);
        pulse_start(5);
        expect_deadline(3, 32667 - RESERVE, "frame 3, older than the frame cut");
        expect_deadline(4, 26181 - RESERVE, "frame 4, cut at the start of frame 5");
        release_frame(3);
        release_frame(4);

        // A frame that is not evaluated any more gets no cut
        at_us(10.0 + 4.0 * 32667.0 + 26181.0 + 480.0 * 1296.0 / 24.0);
        pulse_complete();
        release_frame(5);
        begin
            int cuts;
            cuts = cut_count;
            at_us(10.0 + 4.0 * 32667.0 + 2.0 * 26181.0);
            pulse_start(6);
            repeat (20) @(negedge clk);
            if (cut_count != cuts) fail("cut sent for a frame whose slot was freed");
        end

        // A VSYNC 500 us before the real one: the spurious frame is dropped, the real one measures 500 us,
        // which is shorter than its own capture, so it takes the nominal period
        $display("deadline: spurious frame start");
        begin
            real base;
            base = 10.0 + 4.0 * 32667.0 + 2.0 * 26181.0;
            at_us(base + CAPTURE_US);
            pulse_complete();
            at_us(base + NOMINAL - 500.0);
            pulse_start(7);
            at_us(base + NOMINAL);
            pulse_drop(2'd2);
            pulse_start(8);
            expect_deadline(6, NOMINAL - 500 - RESERVE, "frame 6, cut by the spurious start");
            release_frame(6);
            release_frame(7);
            at_us(base + NOMINAL + CAPTURE_US);
            pulse_complete();
            expect_deadline(8, NOMINAL - RESERVE, "frame 8 after a 500 us period");
            release_frame(8);

            // A clock loss makes the next frame a first one
            $display("deadline: clock loss");
            at_us(base + 2.0 * NOMINAL);
            pulse_start(9);
            at_us(base + 2.0 * NOMINAL + 1000.0);
            pulse_drop(2'd3);
            release_frame(9);
            frame(10, base + 2.0 * NOMINAL + 40000.0, CAPTURE_US);
            expect_deadline(10, NOMINAL - RESERVE, "frame 10 after a clock loss");
            release_frame(10);

            // A gap above 65,535 us saturates the period, and the frame takes the nominal one
            $display("deadline: long gap");
            frame(11, base + 2.0 * NOMINAL + 40000.0 + 70000.0, CAPTURE_US);
            expect_deadline(11, NOMINAL - RESERVE, "frame 11 after a 70 ms gap");
            release_frame(11);
        end

        $display("deadline: %0d frame starts, %0d cuts", start_count, cut_count);
        if (errors == 0) $display("deadline: PASS");
        else $display("deadline: FAIL with %0d errors", errors);
        $finish;
    end

    initial begin
        #1000000000;
        fail("time-out");
        $finish;
    end

endmodule
