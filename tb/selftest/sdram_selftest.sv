// SDRAM model self-test

`timescale 1ns / 1ps

module sdram_selftest;

    localparam logic [2:0] C_NOP = 3'b111;
    localparam logic [2:0] C_ACTIVE = 3'b011;
    localparam logic [2:0] C_READ = 3'b101;
    localparam logic [2:0] C_WRITE = 3'b100;
    localparam logic [2:0] C_TERMINATE = 3'b110;
    localparam logic [2:0] C_PRECHARGE = 3'b010;
    localparam logic [2:0] C_REFRESH = 3'b001;
    localparam logic [2:0] C_MODE = 3'b000;
    localparam logic [12:0] MODE_SINGLE = 13'h020;
    localparam logic [12:0] MODE_PAGE = 13'h027;
    localparam logic [12:0] MODE_BURST8 = 13'h023;

    logic        power_on = 1'b1;
    logic        clk = 1'b0;
    logic        cke = 1'b1;
    logic        cs_n = 1'b1;
    logic [2:0]  command = C_NOP;
    logic [1:0]  ba = '0;
    logic [12:0] addr = '0;
    logic [3:0]  dqm = '0;
    logic [31:0] write_data = '0;
    logic        write_enable = 1'b0;
    wire  [31:0] dq;
    int          failures = 0;
    int          checks = 0;

    assign dq = write_enable ? write_data : 32'hzzzz_zzzz;

    always #5 clk = ~clk;

    sdram_model #(.NAME("sdram")) memory (
        .power_on(power_on), .clk(clk), .cke(cke), .cs_n(cs_n),
        .ras_n(command[2]), .cas_n(command[1]), .we_n(command[0]),
        .ba(ba), .addr(addr), .dq(dq), .dqm(dqm)
    );

    // Issue one command at the next edge
    task automatic issue(input logic [2:0] code, input logic [1:0] bank, input logic [12:0] address);
        @(negedge clk);
        cs_n = 1'b0;
        command = code;
        ba = bank;
        addr = address;
        @(posedge clk);
        #1;
        command = C_NOP;
    endtask

    task automatic idle(input int clocks);
        for (int count = 0; count < clocks; count++) issue(C_NOP, 2'd0, 13'd0);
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

    task automatic initialize(input logic [12:0] mode);
        #100010;
        issue(C_PRECHARGE, 2'd0, 13'h400);
        idle(2);
        issue(C_REFRESH, 2'd0, 13'd0);
        idle(6);
        issue(C_REFRESH, 2'd0, 13'd0);
        idle(6);
        issue(C_MODE, 2'd0, mode);
        idle(2);
    endtask

    task automatic set_mode(input logic [12:0] mode);
        issue(C_MODE, 2'd0, mode);
        idle(2);
    endtask

    task automatic refresh(input int count);
        repeat (count) begin
            issue(C_REFRESH, 2'd0, 13'd0);
            idle(6);
        end
    endtask

    // Expect exactly one rule to be caught by a planted sequence
    int counts_before [15];

    task automatic snapshot();
        for (int rule = 0; rule < memory.RULES; rule++) counts_before[rule] = memory.violations[rule];
    endtask

    task automatic expect_caught(input int rule);
        check(memory.violations[rule] > counts_before[rule],
              $sformatf("planted %s violation caught", memory.rule_name(rule)));
    endtask

    task automatic expect_clean(input string message);
        check(memory.errors == 0, message);
    endtask

    // Read words back at CAS latency 2
    task automatic read_back(input logic [1:0] bank, input logic [8:0] column, input int words,
                             input logic [31:0] first_value, output bit matched);
        logic [31:0] seen [16];
        matched = 1'b1;
        issue(C_READ, bank, {4'd0, column});
        for (int step = 1; step <= words + 1; step++) begin
            if (step == words) issue(C_TERMINATE, 2'd0, 13'd0);
            else issue(C_NOP, 2'd0, 13'd0);
            if (step >= 2) seen[step - 2] = dq;
        end
        for (int index = 0; index < words; index++) begin
            if (seen[index] !== first_value + 32'(index)) begin
                matched = 1'b0;
                $display("selftest: word %0d read 0x%08x, expected 0x%08x", index, seen[index],
                         first_value + 32'(index));
            end
        end
        idle(2);
    endtask

    initial begin
        bit     matched;
        longint reads_before;
        longint words_before;

        // Initialize and move data
        $display("selftest: initialization and data");
        initialize(MODE_SINGLE);
        expect_clean("legal initialization passes");
        issue(C_ACTIVE, 2'd1, 13'd77);
        idle(2);
        for (int index = 0; index < 9; index++) begin
            write_data = 32'h1000_0000 + 32'(index);
            write_enable = 1'b1;
            issue(C_WRITE, 2'd1, 13'(9'd6 + 9'(index)));
        end
        write_enable = 1'b0;
        idle(2);
        issue(C_PRECHARGE, 2'd1, 13'd0);
        idle(2);
        set_mode(MODE_PAGE);
        issue(C_ACTIVE, 2'd1, 13'd77);
        idle(2);
        reads_before = memory.read_commands;
        words_before = memory.pyramid_read_words;
        read_back(2'd1, 9'd6, 9, 32'h1000_0000, matched);
        check(matched, "full-page read with TERMINATE returns the written words");
        check(memory.read_commands - reads_before == 1 && memory.pyramid_read_words - words_before == 9,
              $sformatf("one READ fetched %0d words", memory.pyramid_read_words - words_before));
        issue(C_PRECHARGE, 2'd0, 13'h400);
        idle(2);
        expect_clean("legal traffic passes");

        // Plant each timing violation
        $display("selftest: planted violations");
        snapshot();
        issue(C_ACTIVE, 2'd0, 13'd1);
        issue(C_READ, 2'd0, 13'd0);
        idle(3);
        expect_caught(memory.R_TRCD);
        idle(4);
        issue(C_PRECHARGE, 2'd0, 13'd0);
        idle(2);

        snapshot();
        issue(C_ACTIVE, 2'd0, 13'd2);
        idle(1);
        issue(C_PRECHARGE, 2'd0, 13'd0);
        expect_caught(memory.R_TRAS);
        idle(1);
        snapshot();
        issue(C_ACTIVE, 2'd0, 13'd2);
        expect_caught(memory.R_TRC);
        idle(5);
        issue(C_PRECHARGE, 2'd0, 13'd0);
        snapshot();
        issue(C_ACTIVE, 2'd0, 13'd2);
        expect_caught(memory.R_TRP);
        idle(5);
        issue(C_PRECHARGE, 2'd0, 13'd0);
        idle(6);

        snapshot();
        issue(C_ACTIVE, 2'd0, 13'd3);
        issue(C_ACTIVE, 2'd1, 13'd3);
        expect_caught(memory.R_TRRD);
        idle(2);
        write_enable = 1'b1;
        issue(C_WRITE, 2'd1, 13'd0);
        idle(4);
        issue(C_WRITE, 2'd0, 13'd0);
        snapshot();
        issue(C_PRECHARGE, 2'd0, 13'd0);
        write_enable = 1'b0;
        expect_caught(memory.R_TWR);
        idle(2);
        snapshot();
        issue(C_READ, 2'd1, 13'd0);
        issue(C_NOP, 2'd0, 13'd0);
        issue(C_NOP, 2'd0, 13'd0);
        write_enable = 1'b1;
        issue(C_WRITE, 2'd1, 13'd1);
        write_enable = 1'b0;
        issue(C_TERMINATE, 2'd0, 13'd0);
        expect_caught(memory.R_BUS);
        idle(2);
        issue(C_PRECHARGE, 2'd0, 13'h400);
        idle(2);

        snapshot();
        issue(C_READ, 2'd2, 13'd0);
        expect_caught(memory.R_STATE);
        snapshot();
        issue(C_REFRESH, 2'd0, 13'd0);
        issue(C_ACTIVE, 2'd0, 13'd4);
        expect_caught(memory.R_TRFC);
        idle(5);
        issue(C_PRECHARGE, 2'd0, 13'h400);
        idle(2);
        snapshot();
        issue(C_MODE, 2'd0, MODE_SINGLE);
        issue(C_ACTIVE, 2'd0, 13'd5);
        expect_caught(memory.R_TMRD);
        idle(5);
        issue(C_PRECHARGE, 2'd0, 13'h400);
        idle(2);
        snapshot();
        issue(C_MODE, 2'd0, 13'h030);
        idle(2);
        expect_caught(memory.R_MODE);
        set_mode(MODE_BURST8);
        snapshot();
        @(posedge clk);
        #0.3;
        addr = 13'h1;
        idle(1);
        expect_caught(memory.R_INPUT);
        snapshot();
        @(negedge clk);
        #4.5;
        addr = 13'h2;
        idle(1);
        expect_caught(memory.R_INPUT);

        // Hold a row past tRAS max while refreshing on time elsewhere
        refresh(7);
        snapshot();
        issue(C_ACTIVE, 2'd3, 13'd6);
        #100100;
        @(negedge clk);
        expect_caught(memory.R_TRAS_MAX);
        issue(C_PRECHARGE, 2'd3, 13'd0);
        idle(2);
        refresh(7);
        snapshot();
        #400000;
        idle(1);
        expect_caught(memory.R_TREF);

        // Break the initialization sequence after a power cycle
        $display("selftest: initialization faults");
        power_on = 1'b0;
        idle(2);
        power_on = 1'b1;
        idle(2);
        snapshot();
        issue(C_PRECHARGE, 2'd0, 13'h400);
        idle(1);
        expect_caught(memory.R_INIT);
        power_on = 1'b0;
        idle(2);
        power_on = 1'b1;
        #100010;
        snapshot();
        issue(C_PRECHARGE, 2'd0, 13'h400);
        idle(2);
        issue(C_REFRESH, 2'd0, 13'd0);
        idle(6);
        issue(C_MODE, 2'd0, MODE_SINGLE);
        idle(2);
        expect_caught(memory.R_INIT);
        issue(C_ACTIVE, 2'd0, 13'd0);
        idle(1);
        expect_caught(memory.R_INIT);

        $display("selftest: sdram %0d checks, %0d failed", checks, failures);
        if (failures != 0) $fatal(1, "sdram model self-test failed");
        $finish;
    end

endmodule
