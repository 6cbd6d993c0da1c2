// RGB writer testbench

`timescale 1ns / 1ps

module rgb_tb;

    parameter int FRAME_WIDTH  = 160;
    parameter int FRAME_HEIGHT = 120;

    localparam int FRAME_WORDS  = FRAME_WIDTH * FRAME_HEIGHT / 2;
    localparam int BUFFER_WORDS = 'h040000;
    localparam int BUFFER_BASE  = 'h240000;
    localparam int MAX_PIXELS   = 1300000;
    localparam logic [31:0] POISON = 32'hDEADBEEF;

    logic        clk = 1'b0;
    logic        rst = 1'b1;
    logic        frame_start = 1'b0;
    logic [1:0]  frame_buffer = '0;
    logic        abort = 1'b0;
    logic        pixel_valid = 1'b0;
    logic        pixel_ready;
    logic [15:0] pixel = '0;
    logic        pixel_first = 1'b0;
    logic [1:0]  pixel_frame = '0;
    logic        pixel_line_end = 1'b0;
    logic        cmd_valid;
    logic        cmd_ready = 1'b0;
    logic        cmd_write;
    logic [22:0] cmd_address;
    logic [5:0]  cmd_length;
    logic [7:0]  cmd_tag;
    logic [31:0] write_data;
    logic        write_valid;
    logic        write_ready = 1'b0;
    logic        write_done = 1'b0;
    logic        frame_written;
    logic        frame_aborted;
    logic        idle;

    always #5 clk = !clk;

    rgb_writer #(
        .FRAME_WIDTH  (FRAME_WIDTH),
        .FRAME_HEIGHT (FRAME_HEIGHT)
    ) dut (.*);

    logic [15:0] pixels [0:MAX_PIXELS-1];
    logic [31:0] memory [0:4*BUFFER_WORDS-1];
    string       case_path;
    int          stall;
    int          gap_percent;
    int          errors = 0;
    longint      cycle = 0;
    int          buffer_base = 0;
    int          written_pulses = 0;
    int          aborted_pulses = 0;
    int          outstanding = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    task automatic error(string message);
        errors++;
        if (errors <= 20)
            $display("ERROR at cycle %0d: %s", cycle, message);
    endtask

    // Behavioural memory port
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
            outstanding = 0;
        end

        if (cmd_valid && cmd_ready) begin
            if (!cmd_write || cmd_length != 6'd8)
                error($sformatf("command write %0d length %0d", cmd_write, cmd_length));
            if (int'(cmd_address) < buffer_base || int'(cmd_address) + 8 > buffer_base + FRAME_WORDS)
                error($sformatf("command at %h outside buffer %h", cmd_address, buffer_base));
            if (int'(cmd_address[8:0]) + int'(cmd_length) > 512)
                error($sformatf("command at %h crosses a row", cmd_address));
            command_address.push_back(int'(cmd_address));
            command_length.push_back(int'(cmd_length));
            outstanding++;
        end

        if (write_valid && write_ready) begin
            if (command_address.size() == 0) begin
                error("write data without a command");
            end else begin
                burst.push_back(write_data);
                received++;
                if (received == command_length[0]) begin
                    done_address.push_back(command_address[0]);
                    done_length.push_back(command_length[0]);
                    done_time.push_back(cycle + longint'($urandom_range(40)));
                    foreach (burst[i])
                        done_data.push_back(burst[i]);
                    burst.delete();
                    received = 0;
                    void'(command_address.pop_front());
                    void'(command_length.pop_front());
                end
            end
        end

        write_done <= 1'b0;
        if (done_time.size() > 0 && done_time[0] <= cycle) begin
            for (int i = 0; i < done_length[0]; i++)
                memory[done_address[0] - BUFFER_BASE + i] = done_data.pop_front();
            write_done <= 1'b1;
            outstanding--;
            void'(done_address.pop_front());
            void'(done_length.pop_front());
            void'(done_time.pop_front());
        end

        if (gap > 0)
            gap <= gap - 1;
        else if ($urandom_range(999) < gap_percent)
            gap <= 200;
        cmd_ready   <= (gap == 0) && ($urandom_range(99) >= stall);
        write_ready <= (gap == 0) && ($urandom_range(99) >= stall);

        if (frame_written) begin
            written_pulses++;
            if (outstanding != 0 || done_time.size() != 0)
                error("frame written before its last write completed");
        end
        if (frame_aborted)
            aborted_pulses++;
    end

    initial begin
        int seed;
        int frames = 0;
        int frames_file;
        int buffer;
        int first;
        int count;
        int abort_at;
        int mode;
        int written_before;
        int aborted_before;

        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("stall=%d", stall)) stall = 0;
        if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 0;
        void'($urandom(seed));
        if (!$value$plusargs("case=%s", case_path)) $fatal(1, "no +case folder");
        $readmemh({case_path, "/pixels.hex"}, pixels);
        foreach (memory[i])
            memory[i] = POISON;
        frames_file = $fopen({case_path, "/frames.txt"}, "r");
        if (frames_file == 0) $fatal(1, "cannot read %s/frames.txt", case_path);

        repeat (4) @(negedge clk);
        rst = 1'b0;
        @(negedge clk);

        while ($fscanf(frames_file, "%d %d %d %d %d\n", buffer, first, count, abort_at, mode) == 5) begin
            buffer_base    = BUFFER_BASE + buffer * BUFFER_WORDS;
            written_before = written_pulses;
            aborted_before = aborted_pulses;
            frame_buffer   = 2'(buffer);
            frame_start    = 1'b1;
            @(negedge clk);
            frame_start = 1'b0;

            // Mode 3 first sends three pixels of the frame before, as a dropped frame can leave them waiting in
            // front of the writer, and they must not be written
            if (mode == 3) begin
                for (int i = 0; i < 3; i++) begin
                    pixel_valid = 1'b1;
                    pixel       = 16'(16'hA5A5 + i);
                    pixel_first = 1'b0;
                    #1;
                    while (!pixel_ready) begin
                        @(negedge clk);
                        #1;
                    end
                    @(negedge clk);
                    pixel_valid = 1'b0;
                end
            end
            pixel_frame = pixel_frame + 1'b1;

            // Send the pixels, two bytes of camera time apart at most
            for (int i = 0; i < count; i++) begin
                if (abort_at >= 0 && i == abort_at) begin
                    if (mode == 2) begin
                        rst = 1'b1;
                        repeat (3) @(negedge clk);
                        rst = 1'b0;
                        pixel_frame = '0;
                    end else begin
                        abort = 1'b1;
                        @(negedge clk);
                        abort = 1'b0;
                    end
                    break;
                end
                while ($urandom_range(99) < stall)
                    @(negedge clk);
                pixel_valid    = 1'b1;
                pixel          = pixels[first + i];
                pixel_first    = (i == 0);
                pixel_line_end = ((i + 1) % FRAME_WIDTH == 0);
                #1;
                while (!pixel_ready) begin
                    @(negedge clk);
                    #1;
                end
                @(negedge clk);
                pixel_valid = 1'b0;
            end

            // Wait for the writer, except after a reset, when the next frame starts at once
            if (mode != 2) begin
                @(negedge clk);
                while (!idle)
                    @(negedge clk);
                repeat (2) @(negedge clk);
            end

            // Check the pulses and the buffer
            if (mode == 2) begin
                if (aborted_pulses != aborted_before || written_pulses != written_before)
                    error($sformatf("frame %0d: pulses across a reset", frames));
            end else if (abort_at >= 0) begin
                if (aborted_pulses != aborted_before + 1 || written_pulses != written_before)
                    error($sformatf("frame %0d: %0d aborted and %0d written pulses", frames,
                                    aborted_pulses - aborted_before, written_pulses - written_before));
            end else if (written_pulses != written_before + 1 || aborted_pulses != aborted_before) begin
                error($sformatf("frame %0d: %0d written and %0d aborted pulses", frames,
                                written_pulses - written_before, aborted_pulses - aborted_before));
            end
            for (int w = 0; w < BUFFER_WORDS; w++) begin
                logic [31:0] word;
                logic [31:0] wanted;
                word   = memory[buffer * BUFFER_WORDS + w];
                wanted = (w < FRAME_WORDS) ? {pixels[first + 2*w + 1], pixels[first + 2*w]} : POISON;
                if (abort_at >= 0 ? (word !== POISON && word !== wanted) : (word !== wanted))
                    error($sformatf("frame %0d buffer %0d word %0d is %h, expected %h", frames, buffer, w,
                                    word, wanted));
            end
            $display("rgb_tb: frame %0d buffer %0d %0s", frames, buffer,
                     mode == 2 ? "reset" : abort_at >= 0 ? "aborted" : "written");
            frames++;
        end

        $display("rgb_tb: %0d frames, %0d errors", frames, errors);
        $finish;
    end

endmodule
