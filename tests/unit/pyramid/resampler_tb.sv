// Resampler testbench

`timescale 1ns / 1ps

module resampler_tb;

    parameter int FRAME_WIDTH  = 160;
    parameter int FRAME_HEIGHT = 120;

    logic              clk = 1'b0;
    logic              rst = 1'b1;
    logic              frame_start = 1'b0;
    logic              abort = 1'b0;
    logic              factor_write_valid = 1'b0;
    logic [5:0]        factor_write_pair = '0;
    logic [31:0]       factor_write_data = '0;
    logic              source_valid = 1'b0;
    logic              source_ready;
    logic [3:0]        source_level = '0;
    logic [8:0]        source_cell_x = '0;
    logic [7:0]        source_cell_y = '0;
    logic [79:0]       source_cells = '0;
    logic              resampled_valid;
    logic              resampled_ready = 1'b0;
    logic [3:0]        resampled_level;
    logic [8:0]        resampled_cell_x;
    logic [7:0]        resampled_cell_y;
    logic [79:0]       resampled_cells;

    always #5 clk = !clk;

    pyramid_resampler #(
        .FRAME_WIDTH  (FRAME_WIDTH),
        .FRAME_HEIGHT (FRAME_HEIGHT)
    ) dut (.*);

    int          stall_in;
    int          stall_out;
    int          output_file;
    int          stimulus_file;
    longint      cycle = 0;
    longint      quiet = 0;
    logic [15:0] factor_words [0:80*16-1];
    logic [127:0] event_word;
    string       path;

    // Count cycles and idle time at the output
    always @(posedge clk) begin
        cycle <= cycle + 1;
        quiet <= resampled_valid ? 0 : quiet + 1;
    end

    // Take resampled cells with random back-pressure
    always @(posedge clk) begin
        if (resampled_valid && resampled_ready)
            $fdisplay(output_file, "C %0d %0d %0d %h %0d", resampled_level, resampled_cell_x, resampled_cell_y,
                      resampled_cells, cycle);
        resampled_ready <= ($urandom_range(99) >= stall_out);
    end

    // Write a set as the host port does, two factors per cycle
    task automatic load_factors(int set);
        for (int pair = 0; pair < 40; pair++) begin
            factor_write_valid = 1'b1;
            factor_write_pair  = 6'(pair);
            factor_write_data  = {factor_words[80 * set + 2 * pair + 1], factor_words[80 * set + 2 * pair]};
            @(negedge clk);
        end
        factor_write_valid = 1'b0;
    endtask

    task automatic wait_drained();
        @(negedge clk);
        while (quiet < 64)
            @(negedge clk);
    endtask

    // Start and end at a falling edge, so that cells can follow each other in every cycle
    task automatic send_cell(logic [127:0] word);
        while ($urandom_range(99) < stall_in)
            @(negedge clk);
        source_valid  = 1'b1;
        source_level  = word[123:120];
        source_cell_x = word[119:111];
        source_cell_y = word[110:103];
        source_cells  = word[79:0];
        #1;
        while (!source_ready) begin
            @(negedge clk);
            #1;
        end
        @(negedge clk);
        source_valid = 1'b0;
    endtask

    initial begin
        int seed;
        int count;
        int set;
        logic just_reset;

        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("stall_in=%d", stall_in)) stall_in = 0;
        if (!$value$plusargs("stall_out=%d", stall_out)) stall_out = 0;
        void'($urandom(seed));
        if (!$value$plusargs("factors=%s", path)) $fatal(1, "no +factors file");
        $readmemh(path, factor_words);
        if (!$value$plusargs("stimulus=%s", path)) $fatal(1, "no +stimulus file");
        stimulus_file = $fopen(path, "r");
        if (stimulus_file == 0) $fatal(1, "cannot read %s", path);
        if (!$value$plusargs("output=%s", path)) $fatal(1, "no +output file");
        output_file = $fopen(path, "w");

        // Release reset
        repeat (4) @(negedge clk);
        rst = 1'b0;
        just_reset = 1'b0;

        // Play the events
        while ($fscanf(stimulus_file, "%h\n", event_word) == 1) begin
            case (event_word[127:124])
                4'd0: send_cell(event_word);
                4'd1: begin
                    // Load the next set while the last cells of the previous frame are still in the pipeline
                    set = int'(event_word[7:0]);
                    @(negedge clk);
                    load_factors(set);
                    if (!just_reset)
                        wait_drained();
                    just_reset = 1'b0;
                    $fdisplay(output_file, "F %0d %0d", set, cycle);
                    frame_start = 1'b1;
                    @(negedge clk);
                    frame_start = 1'b0;
                end
                4'd2: begin
                    @(negedge clk);
                    $fdisplay(output_file, "A %0d", cycle);
                    abort = 1'b1;
                    @(negedge clk);
                    abort = 1'b0;
                end
                4'd3: begin
                    @(negedge clk);
                    $fdisplay(output_file, "R %0d", cycle);
                    rst = 1'b1;
                    repeat (3) @(negedge clk);
                    rst = 1'b0;
                    just_reset = 1'b1;
                end
                default: $fatal(1, "bad event %h", event_word);
            endcase
            count++;
            if (count % 50000 == 0)
                $display("resampler_tb: %0d events at cycle %0d", count, cycle);
        end

        // Let the last cells out
        wait_drained();
        $fdisplay(output_file, "E %0d", cycle);
        $fclose(output_file);
        $display("resampler_tb: %0d events done at cycle %0d", count, cycle);
        $finish;
    end

endmodule
