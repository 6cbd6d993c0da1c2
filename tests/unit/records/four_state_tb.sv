// Records four-state check

`timescale 1ns / 1ps

module four_state_tb;

    reg clk_core = 1'b0;
    reg clk_sys = 1'b0;
    reg core_rst = 1'b1;
    reg sys_rst = 1'b1;

    always #4 clk_core = ~clk_core;
    always #5 clk_sys = ~clk_sys;

    reg         hit_valid = 1'b0;
    reg         hit_list = 1'b0;
    reg  [26:0] hit_score = 27'd0;
    reg  [3:0]  hit_level = 4'd0;
    reg  [7:0]  hit_column = 8'd0;
    reg  [6:0]  hit_row = 7'd0;
    reg         end_valid = 1'b0;
    reg         end_list = 1'b0;
    reg  [31:0] end_frame_number = 32'd0;
    reg  [1:0]  end_drop_reason = 2'd0;
    reg         box_ready = 1'b1;
    reg         host_read = 1'b0;
    reg         host_hold = 1'b0;
    reg  [8:0]  host_word = 9'd0;
    reg         host_release = 1'b0;

    wire        hit_ready, end_ready;
    wire        box_valid, box_frame, box_last, box_empty;
    wire [63:0] box_data;
    wire [31:0] host_data;
    wire        published, published_unfinished;

    records dut (
        .clk_core(clk_core), .core_rst(core_rst),
        .hit_valid(hit_valid), .hit_ready(hit_ready), .hit_list(hit_list), .hit_score(hit_score),
        .hit_level(hit_level), .hit_column(hit_column), .hit_row(hit_row),
        .end_valid(end_valid), .end_ready(end_ready), .end_list(end_list), .end_frame_number(end_frame_number),
        .end_config_set(8'd3), .end_unfinished(32'd0), .end_aborted(1'b0), .end_drop_reason(end_drop_reason),
        .end_long(1'b0),
        .box_valid(box_valid), .box_ready(box_ready), .box_frame(box_frame), .box_last(box_last),
        .box_empty(box_empty), .box_data(box_data),
        .clk_sys(clk_sys), .sys_rst(sys_rst), .host_read(host_read), .host_hold(host_hold), .host_word(host_word),
        .host_data(host_data), .host_release(host_release), .published(published),
        .published_unfinished(published_unfinished)
    );

    integer unknowns = 0;
    integer publications = 0;
    integer boxes = 0;
    integer words_read = 0;
    reg     running = 1'b0;

    // Check every output on both clocks once the resets have ended
    always @(negedge clk_core) begin
        if (running) begin
            if ((^{hit_ready, end_ready, box_valid}) === 1'bx) begin
                unknowns = unknowns + 1;
                if (unknowns < 5) $display("unknown core control output at %0t", $time);
            end
            if (box_valid === 1'b1 && (^{box_frame, box_last, box_empty, box_data}) === 1'bx) begin
                unknowns = unknowns + 1;
                if (unknowns < 5) $display("unknown box beat at %0t", $time);
            end
            if (box_valid === 1'b1 && box_ready) boxes = boxes + 1;
        end
    end

    always @(negedge clk_sys) begin
        if (running) begin
            if ((^{published, published_unfinished, host_data}) === 1'bx) begin
                unknowns = unknowns + 1;
                if (unknowns < 5) $display("unknown host side output at %0t", $time);
            end
            if (published === 1'b1) publications = publications + 1;
        end
    end

    task send_hit(input integer list, input integer score, input integer level, input integer column,
                  input integer row);
        begin
            @(negedge clk_core);
            hit_valid  = 1'b1;
            hit_list   = list;
            hit_score  = score;
            hit_level  = level;
            hit_column = column;
            hit_row    = row;
            @(posedge clk_core);
            while (hit_ready !== 1'b1) @(posedge clk_core);
            #1 hit_valid = 1'b0;
        end
    endtask

    task send_end(input integer list, input integer frame, input integer drop);
        begin
            @(negedge clk_core);
            end_valid        = 1'b1;
            end_list         = list;
            end_frame_number = frame;
            end_drop_reason  = drop;
            @(posedge clk_core);
            while (end_ready !== 1'b1) @(posedge clk_core);
            #1 end_valid = 1'b0;
        end
    endtask

    task read_set;
        integer index;
        begin
            for (index = 0; index < 260; index = index + 1) begin
                @(negedge clk_sys);
                host_read = 1'b1;
                host_hold = (index == 0);
                host_word = index;
                @(negedge clk_sys);
                host_read = 1'b0;
                host_hold = 1'b0;
                repeat (2) @(negedge clk_sys);
                words_read = words_read + 1;
            end
        end
    endtask

    // Fail a run that hangs, as an unknown in the control state can make it do
    initial begin
        #1000000;
        $display("records four-state: %0d unknowns, timed out", unknowns);
        $display("records four-state: FAIL");
        $finish;
    end

    integer hit;
    integer seed = 7;
    integer waited;
    integer expected;

    initial begin
        repeat (4) @(posedge clk_sys);
        #1;
        core_rst = 1'b0;
        sys_rst  = 1'b0;
        running  = 1'b1;

        // Fill list 0 past its 256 hits, spread so that many records are kept
        for (hit = 0; hit < 300; hit = hit + 1)
            send_hit(0, $random(seed) % 4000, hit % 3, (hit * 7) % 150, (hit * 13) % 100);

        // Plant an unknown score, which must reach an output
        if ($test$plusargs("plant")) begin
            @(negedge clk_core);
            hit_valid = 1'b1;
            hit_list  = 1'b0;
            hit_score = 27'bx;
            @(posedge clk_core);
            while (hit_ready !== 1'b1) @(posedge clk_core);
            #1 hit_valid = 1'b0;
        end

        // End the frame, send the next frame's hits and a dropped frame behind it
        send_end(0, 1, 0);
        for (hit = 0; hit < 40; hit = hit + 1)
            send_hit(1, $random(seed) % 4000, 0, (hit * 11) % 150, (hit * 5) % 100);
        send_end(1, 2, 3);

        expected = 2;
        waited = 0;
        while (publications < expected && waited < 200000) begin
            @(posedge clk_core);
            waited = waited + 1;
        end
        read_set;
        repeat (200) @(posedge clk_core);

        $display("records four-state: %0d publications, %0d box beats, %0d words read, %0d unknowns",
                 publications, boxes, words_read, unknowns);
        if (publications == expected && boxes > 2 && unknowns == 0) $display("records four-state: PASS");
        else $display("records four-state: FAIL");
        $finish;
    end

endmodule
