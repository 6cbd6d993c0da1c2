// Host port testbench

module host_port_tb;

    logic clk_sys = 1'b0;
    logic clk_core = 1'b0;
    logic rst = 1'b1;
    logic core_rst = 1'b1;

    always #5 clk_sys = ~clk_sys;
    always #4 clk_core = ~clk_core;

    // Host pins with the assumed pad and board delays on MISO
    logic spi_cs_n = 1'b1;
    logic spi_sclk = 1'b0;
    logic spi_mosi = 1'b0;
    logic spi_miso;
    logic spi_irq_n;
    logic miso_at_host;

    assign #11 miso_at_host = spi_miso;

    logic          detect_enable;
    logic [1:0]    camera_enable;
    logic [1:0]    sensor_reset;
    logic [1:0]    sensor_power_down;
    logic [3:0]    reset_request;
    logic [3:0]    reset_busy = '0;
    logic [1:0]    display;
    logic [11:0]   config_tree_count;
    logic [26:0]   config_detect_threshold;
    logic [15:0]   config_deadline;
    logic [7:0]    config_number;
    logic          config_factor_bank;
    logic [1:0]    factor_request = '0;
    logic [1:0]    factor_request_bank = '0;
    logic [1:0]    factor_write_valid;
    logic [5:0]    factor_write_pair;
    logic [31:0]   factor_write_data;
    logic          model_idle = 1'b1;
    logic          model_write_valid;
    logic [10:0]   model_write_index;
    logic [207:0]  model_write_descriptor;
    logic [1:0]    published;
    logic [1:0]    published_unfinished;
    logic [1:0]    unread_left;
    logic [1:0]    camera_lost = '0;
    logic [1:0]    camera_present = 2'b11;
    logic [1:0]    frame_drop = '0;
    logic [1:0]    frame_long = '0;
    logic [1:0]    capture_overflow = '0;
    logic [31:0]   frame_count0 = 32'h0000_00FF;
    logic [31:0]   frame_count1 = 32'h1234_5678;
    logic [1:0]    record_read;
    logic [1:0]    record_hold;
    logic [8:0]    record_word;
    logic [1:0]    record_release;
    logic [31:0]   record_data0;
    logic [31:0]   record_data1;

    host_port dut (.rst(rst), .*);

    // Two record units publishing header-only sets
    logic [1:0]  end_valid = '0;
    logic [1:0]  end_ready;
    logic [31:0] end_frame_number [2];
    logic [1:0]  unused_hit_ready;
    logic [1:0]  unused_box_frame, unused_box_last, unused_box_empty, unused_box_valid;
    logic [63:0] unused_box_data [2];

    logic [31:0] record_data [2];
    assign record_data0 = record_data[0];
    assign record_data1 = record_data[1];

    for (genvar camera = 0; camera < 2; camera++) begin : g_records
        records u_records (
            .clk_core(clk_core), .core_rst(core_rst),
            .hit_valid(1'b0), .hit_ready(unused_hit_ready[camera]), .hit_list(1'b0), .hit_score('0),
            .hit_level('0), .hit_column('0), .hit_row('0),
            .end_valid(end_valid[camera]), .end_ready(end_ready[camera]), .end_list(1'b0),
            .end_frame_number(end_frame_number[camera]), .end_config_set(end_frame_number[camera][7:0]),
            .end_unfinished(end_frame_number[camera] * 3), .end_aborted(1'b0), .end_drop_reason(2'd1),
            .end_long(1'b0),
            .box_valid(unused_box_valid[camera]), .box_ready(1'b1), .box_frame(unused_box_frame[camera]),
            .box_last(unused_box_last[camera]), .box_empty(unused_box_empty[camera]),
            .box_data(unused_box_data[camera]),
            .clk_sys(clk_sys), .sys_rst(rst),
            .host_read(record_read[camera]), .host_hold(record_hold[camera]), .host_word(record_word),
            .host_data(record_data[camera]), .host_release(record_release[camera]),
            .published(published[camera]), .published_unfinished(published_unfinished[camera]),
            .unread_left(unread_left[camera])
        );
    end

    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string message);
        if (condition) passed++;
        else begin
            failed++;
            $display("FAIL %s", message);
        end
    endtask

    // SPI master, mode 0, sampling MISO at the rising edge less the host setup time
    int high_ns = 40;
    int low_ns = 60;

    task automatic transfer(input logic [7:0] out_bytes [$], output logic [7:0] in_bytes [$]);
        logic [7:0] value;
        in_bytes = {};
        spi_cs_n = 1'b0;
        #(low_ns);
        foreach (out_bytes[index]) begin
            for (int bit_index = 7; bit_index >= 0; bit_index--) begin
                spi_mosi = out_bytes[index][bit_index];
                #(low_ns - 5);
                value[bit_index] = miso_at_host;
                #5;
                spi_sclk = 1'b1;
                #(high_ns);
                spi_sclk = 1'b0;
            end
            in_bytes.push_back(value);
        end
        #(low_ns);
        spi_cs_n = 1'b1;
        #(200.3);
    endtask

    task automatic read_bytes(input logic [15:0] address, input int count, output logic [7:0] turnaround,
                              output logic [7:0] data [$]);
        logic [7:0] out_bytes [$];
        logic [7:0] in_bytes [$];
        out_bytes = {8'h03, address[15:8], address[7:0], 8'h00};
        for (int index = 0; index < count; index++) out_bytes.push_back(8'h00);
        transfer(out_bytes, in_bytes);
        turnaround = in_bytes[3];
        data = in_bytes[4:$];
    endtask

    task automatic write_bytes(input logic [15:0] address, input logic [7:0] data [$], output logic [7:0] turnaround);
        logic [7:0] out_bytes [$];
        logic [7:0] in_bytes [$];
        out_bytes = {8'h02, address[15:8], address[7:0]};
        foreach (data[index]) out_bytes.push_back(data[index]);
        transfer(out_bytes, in_bytes);
        turnaround = in_bytes[3];
    endtask

    task automatic read32(input logic [15:0] address, output logic [31:0] value, output logic [7:0] turnaround);
        logic [7:0] data [$];
        read_bytes(address, 4, turnaround, data);
        value = {data[3], data[2], data[1], data[0]};
    endtask

    task automatic write32(input logic [15:0] address, input logic [31:0] value, output logic [7:0] turnaround);
        write_bytes(address, {value[7:0], value[15:8], value[23:16], value[31:24]}, turnaround);
    endtask

    task automatic expect32(input logic [15:0] address, input logic [31:0] expected, input string name);
        logic [31:0] value;
        logic [7:0] turnaround;
        read32(address, value, turnaround);
        check(turnaround == 8'hA0 && value == expected,
              $sformatf("%s read %08x turnaround %02x, expected %08x", name, value, turnaround, expected));
    endtask

    function automatic bit zeros(input logic [7:0] data [$], input int count);
        if (data.size() != count) return 1'b0;
        foreach (data[index]) if (data[index] != 8'h00) return 1'b0;
        return 1'b1;
    endfunction

    // Reset sequencer model
    int busy_cycles [4] = '{40, 40, 40, 40};
    bit hold_busy [4];

    for (genvar unit = 0; unit < 4; unit++) begin : g_sequencer
        initial begin
            forever begin
                @(posedge clk_sys);
                if (reset_request[unit]) begin
                    #1 reset_busy[unit] = 1'b1;
                    repeat (busy_cycles[unit]) @(posedge clk_sys);
                    while (hold_busy[unit]) @(posedge clk_sys);
                    #1 reset_busy[unit] = 1'b0;
                end
            end
        end
    end

    // Factor copies seen by each camera, checked for pair order
    logic [15:0] camera_factors [2][80];
    int          camera_beats [2] = '{0, 0};
    int          copy_errors = 0;

    always @(negedge clk_sys) begin
        for (int camera = 0; camera < 2; camera++) begin
            if (factor_write_valid[camera]) begin
                if (int'(factor_write_pair) != camera_beats[camera] % 40) copy_errors++;
                camera_factors[camera][2 * factor_write_pair]     = factor_write_data[15:0];
                camera_factors[camera][2 * factor_write_pair + 1] = factor_write_data[31:16];
                camera_beats[camera]++;
            end
        end
    end

    // Ask for a copy of a committed set as frame control does at a frame start, and wait for all of it
    task automatic request_copy(input logic [1:0] cameras, input logic bank);
        int target [2];
        for (int camera = 0; camera < 2; camera++) target[camera] = camera_beats[camera] + (cameras[camera] ? 40 : 0);
        @(posedge clk_sys);
        #1 factor_request = cameras;
        factor_request_bank = {2{bank}};
        @(posedge clk_sys);
        #1 factor_request = '0;
        while (camera_beats[0] < target[0] || camera_beats[1] < target[1]) @(posedge clk_sys);
    endtask

    function automatic bit camera_has(input int camera, input logic [7:0] data [$]);
        for (int entry = 0; entry < 80; entry++)
            if (camera_factors[camera][entry] != {data[2 * entry + 1], data[2 * entry]}) return 1'b0;
        return 1'b1;
    endfunction

    // Model store writes seen
    logic [207:0] store_writes [$];
    logic [10:0]  store_indices [$];

    always @(negedge clk_sys) begin
        if (model_write_valid) begin
            store_writes.push_back(model_write_descriptor);
            store_indices.push_back(model_write_index);
        end
    end

    // Pulse a status source for one system clock cycle
    task automatic pulse(ref logic [1:0] source, input int index);
        @(posedge clk_sys);
        #1 source[index] = 1'b1;
        @(posedge clk_sys);
        #1 source[index] = 1'b0;
    endtask

    // Publish a header-only set on a camera
    task automatic publish(input int camera, input int frame);
        @(posedge clk_core);
        #1;
        end_frame_number[camera] = frame;
        end_valid[camera] = 1'b1;
        do @(posedge clk_core); while (!end_ready[camera]);
        #1 end_valid[camera] = 1'b0;
    endtask

    function automatic logic [207:0] make_descriptor(input int seed, input int node, input int field, input int value);
        logic [207:0] descriptor;
        logic [38:0] nodes [3];
        descriptor = {$urandom(seed), $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        for (int index = 0; index < 3; index++) begin
            nodes[index] = {17'($urandom), 5'd20, 5'd4, 4'd11, 4'd2, 4'($urandom_range(9))};
        end
        case (field)
            0: nodes[node][3:0] = 4'(value);
            1: nodes[node][7:4] = 4'(value);
            2: nodes[node][11:8] = 4'(value);
            3: nodes[node][16:12] = 5'(value);
            4: nodes[node][21:17] = 5'(value);
            5: begin nodes[node][7:4] = 4'd6; nodes[node][11:8] = 4'd5; end
            6: begin nodes[node][16:12] = 5'd9; nodes[node][21:17] = 5'd8; end
            default: ;
        endcase
        descriptor[116:0] = {nodes[2], nodes[1], nodes[0]};
        return descriptor;
    endfunction

    task automatic write_descriptors(input logic [207:0] descriptors [$], output logic [7:0] turnaround);
        logic [7:0] data [$];
        data = {};
        foreach (descriptors[index])
            for (int position = 0; position < 26; position++) data.push_back(descriptors[index][8 * position +: 8]);
        write_bytes(16'h002C, data, turnaround);
    endtask

    initial begin
        logic [31:0] value;
        logic [7:0] turnaround;
        logic [7:0] write_turnaround;
        logic [7:0] data [$];
        logic [7:0] bytes [$];
        logic [7:0] previous [$];
        logic [7:0] reset_set [$];
        logic old_bank;
        logic [207:0] descriptors [$];
        int writes_before;

        end_frame_number[0] = 0;
        end_frame_number[1] = 0;
        repeat (4) @(posedge clk_sys);
        #1 rst = 1'b0;
        core_rst = 1'b0;
        repeat (4) @(posedge clk_sys);

        $display("reset values");
        expect32(16'h0000, 32'h4643494E, "ID");
        expect32(16'h0004, 32'h00010000, "VERSION");
        expect32(16'h0008, 32'h00000000, "CONTROL");
        expect32(16'h000C, 32'h000D0000, "STATUS");
        expect32(16'h0010, 32'h00000000, "IRQ_ENABLE");
        expect32(16'h0014, 32'h00000002, "DISPLAY");
        expect32(16'h0018, 32'h00000000, "COMMIT");
        expect32(16'h001C, 32'h00000000, "TREE_COUNT");
        expect32(16'h0020, 32'h00000000, "DETECT_THRESHOLD");
        expect32(16'h0024, 32'h0000FFFF, "DEADLINE");
        expect32(16'h0028, 32'h00000000, "MODEL_INDEX");
        expect32(16'h002C, 32'h00000000, "MODEL_DATA");
        expect32(16'h0030, 32'h00000000, "RECORD_RELEASE");
        expect32(16'h0034, 32'h000000FF, "FRAME_COUNT0");
        expect32(16'h0038, 32'h12345678, "FRAME_COUNT1");
        expect32(16'h003C, 32'h00000000, "unlisted 0x003C");
        expect32(16'h0800, 32'h00000000, "unlisted 0x0800");
        read_bytes(16'h0040, 160, turnaround, data);
        begin
            bit all_default;
            all_default = 1'b1;
            for (int entry = 0; entry < 80; entry++)
                if ({data[2 * entry + 1], data[2 * entry]} != 16'h1000) all_default = 1'b0;
            check(turnaround == 8'hA0 && all_default, "POWER_LAW reset values");
        end
        check(display == 2'b10 && !detect_enable && camera_enable == 0 && sensor_reset == 0
              && sensor_power_down == 0 && spi_irq_n, "output reset values");
        reset_set = data;
        request_copy(2'b11, config_factor_bank);
        check(config_number == 0 && config_deadline == 16'hFFFF && camera_has(0, data) && camera_has(1, data),
              "committed set reset values, copied to both cameras");

        $display("register writes and reads");
        write32(16'h0008, 32'h000000F7, turnaround);
        expect32(16'h0008, 32'h000000F7, "CONTROL written");
        check(detect_enable && camera_enable == 2'b11 && sensor_reset == 2'b11 && sensor_power_down == 2'b11,
              "CONTROL outputs");
        write32(16'h0008, 32'h00000000, turnaround);
        write32(16'h0010, 32'h0000FFFF, turnaround);
        expect32(16'h0010, 32'h0000FFFF, "IRQ_ENABLE written");
        write32(16'h0014, 32'h00000001, turnaround);
        expect32(16'h0014, 32'h00000001, "DISPLAY written");
        check(display == 2'b01, "DISPLAY output");
        write32(16'h001C, 32'h00000800, turnaround);
        expect32(16'h001C, 32'h00000800, "TREE_COUNT written");
        write32(16'h0020, 32'h04000123, turnaround);
        expect32(16'h0020, 32'hFC000123, "DETECT_THRESHOLD sign-extended");
        write32(16'h0024, 32'h00001234, turnaround);
        expect32(16'h0024, 32'h00001234, "DEADLINE written");
        write32(16'h0028, 32'h000007FE, turnaround);
        expect32(16'h0028, 32'h000007FE, "MODEL_INDEX written");
        bytes = {};
        for (int entry = 0; entry < 80; entry++) begin
            bytes.push_back(8'(entry * 7));
            bytes.push_back(8'(entry + 100));
        end
        write_bytes(16'h0040, bytes, turnaround);
        read_bytes(16'h0040, 160, turnaround, data);
        check(data == bytes, "POWER_LAW written in one burst");

        $display("commit");
        check(config_number == 0 && config_tree_count == 0 && config_deadline == 16'hFFFF, "set held before commit");
        old_bank = config_factor_bank;
        write32(16'h0018, 32'h00000001, turnaround);
        expect32(16'h0018, 32'h00000001, "COMMIT reads the set number");
        request_copy(2'b10, config_factor_bank);
        check(camera_has(1, bytes) && config_factor_bank != old_bank && config_tree_count == 12'd2048
              && config_detect_threshold == 27'h4000123 && config_deadline == 16'h1234,
              "committed set equals staging");
        request_copy(2'b01, old_bank);
        check(camera_has(0, reset_set), "previous committed set kept for a frame that took it");
        write32(16'h0024, 32'h00004321, turnaround);
        check(config_deadline == 16'h1234, "staging write leaves the committed set");
        write32(16'h001C, 32'h00000FFF, turnaround);
        write32(16'h0018, 32'h00000000, turnaround);
        check(config_number == 2 && config_deadline == 16'h4321 && config_tree_count == 12'd2048,
              "second commit, tree count limited to 2048");

        // A commit must not overwrite the set that a camera took just before the previous commit
        $display("commit during a copy");
        previous = bytes;
        bytes = {};
        for (int entry = 0; entry < 160; entry++) bytes.push_back(8'(entry * 13 + 5));
        write_bytes(16'h0040, bytes, turnaround);
        old_bank = config_factor_bank;
        fork
            write32(16'h0018, 32'h00000000, turnaround);
            begin
                wait (dut.byte_index == 2'd3 && dut.command == 8'h02 && dut.address == 16'h0018
                      && dut.bit_count == 3'd7);
                request_copy(2'b11, !old_bank);
            end
        join
        check(camera_has(0, previous) && camera_has(1, previous), "copy taken ahead of the commit is whole");
        request_copy(2'b01, config_factor_bank);
        check(config_number == 3 && config_factor_bank == !old_bank && camera_has(0, bytes),
              "commit completes after the copy");
        check(copy_errors == 0, "copies arrive in pair order");

        $display("sticky status");
        write32(16'h000C, 32'hFFFFFFFF, turnaround);
        pulse(frame_drop, 0);
        pulse(frame_long, 1);
        pulse(capture_overflow, 1);
        @(posedge clk_sys);
        #1 camera_lost[0] = 1'b1;
        repeat (3) @(posedge clk_sys);
        expect32(16'h000C, 32'h000D2094, "STATUS after events");
        check(!spi_irq_n, "interrupt asserted");
        write32(16'h000C, 32'h00000004, turnaround);
        expect32(16'h000C, 32'h000D2090, "LOST0 cleared while the clock stays lost");
        write32(16'h000C, 32'h00002090, turnaround);
        expect32(16'h000C, 32'h000D0000, "STATUS cleared");
        check(spi_irq_n, "interrupt released");
        #1 camera_lost[0] = 1'b0;

        // Set a bit in the cycle of its clear
        fork
            write32(16'h000C, 32'h00000010, turnaround);
            begin
                pulse(frame_drop, 0);
                @(negedge clk_sys);
                while (!(dut.write_strobe && dut.write_address == 16'h000C)) @(negedge clk_sys);
                frame_drop[0] = 1'b1;
                @(posedge clk_sys);
                #1 frame_drop[0] = 1'b0;
            end
        join
        expect32(16'h000C, 32'h000D0010, "set wins over a clear in the same cycle");
        write32(16'h000C, 32'h00000010, turnaround);
        expect32(16'h000C, 32'h000D0000, "DROP0 cleared");
        write32(16'h0010, 32'h00000000, turnaround);
        pulse(frame_drop, 1);
        repeat (2) @(posedge clk_sys);
        check(spi_irq_n, "masked bit leaves the interrupt released");
        write32(16'h000C, 32'h00000020, turnaround);

        $display("model window");
        write32(16'h0028, 32'h00000010, turnaround);
        descriptors = {make_descriptor(1, 0, 7, 0), make_descriptor(2, 0, 7, 0), make_descriptor(3, 0, 7, 0)};
        writes_before = store_writes.size();
        write_descriptors(descriptors, turnaround);
        repeat (4) @(posedge clk_sys);
        check(turnaround == 8'hA0 && store_writes.size() == writes_before + 3 && store_writes[writes_before] == descriptors[0]
              && store_writes[writes_before + 2] == descriptors[2] && store_indices[writes_before] == 11'h010
              && store_indices[writes_before + 2] == 11'h012, "three descriptors written");
        expect32(16'h0028, 32'h00000013, "MODEL_INDEX advanced");
        expect32(16'h000C, 32'h000D0000, "no error after valid descriptors");

        // Refuse each field out of range in each node
        for (int node = 0; node < 3; node++) begin
            int values [5];
            values = '{10, 13, 13, 25, 25};
            for (int field = 0; field < 7; field++) begin
                writes_before = store_writes.size();
                write32(16'h0028, 32'h00000100, turnaround);
                write_descriptors({make_descriptor(10 * node + field, node, field, field < 5 ? values[field] : 0)}, turnaround);
                repeat (4) @(posedge clk_sys);
                read32(16'h000C, value, turnaround);
                check(store_writes.size() == writes_before && value[10] && !value[11],
                      $sformatf("node %0d field %0d refused with MODEL_ERR", node, field));
                expect32(16'h0028, 32'h00000101, "index advanced past a refused descriptor");
                write32(16'h000C, 32'h00000400, turnaround);
            end
        end

        // Refuse while the detector is enabled or a frame is in evaluation
        write32(16'h0008, 32'h00000001, turnaround);
        writes_before = store_writes.size();
        write_descriptors({make_descriptor(5, 0, 7, 0)}, write_turnaround);
        repeat (4) @(posedge clk_sys);
        read32(16'h000C, value, turnaround);
        check(write_turnaround == 8'hA1 && store_writes.size() == writes_before && value[10] && value[11],
              "descriptor refused with DETECT_EN set");
        write32(16'h0008, 32'h00000000, turnaround);
        write32(16'h000C, 32'h00000C00, turnaround);
        model_idle = 1'b0;
        write_descriptors({make_descriptor(6, 0, 7, 0)}, write_turnaround);
        repeat (4) @(posedge clk_sys);
        read32(16'h000C, value, turnaround);
        check(write_turnaround == 8'hA1 && store_writes.size() == writes_before && value[10] && value[11],
              $sformatf("descriptor refused while a frame is in evaluation (turnaround %02x, status %08x)", write_turnaround, value));
        model_idle = 1'b1;
        write32(16'h000C, 32'h00000C00, turnaround);

        // Discard a partial descriptor
        write32(16'h0028, 32'h00000020, turnaround);
        bytes = {};
        for (int position = 0; position < 20; position++) bytes.push_back(8'h11);
        write_bytes(16'h002C, bytes, turnaround);
        descriptors = {make_descriptor(7, 0, 7, 0)};
        write_descriptors(descriptors, turnaround);
        repeat (4) @(posedge clk_sys);
        check(store_writes[$] == descriptors[0] && store_indices[$] == 11'h020, "partial descriptor discarded");

        $display("accesses during resets");
        hold_busy[2] = 1'b1;
        write32(16'h0008, 32'h00000400, turnaround);
        expect32(16'h0008, 32'h00000400, "RESET_CORE reads 1 during the sequence");
        read_bytes(16'h1000, 4, turnaround, data);
        check(turnaround == 8'hA1 && zeros(data, 4), "record read refused during a core reset");
        write_bytes(16'h0030, {8'h01}, turnaround);
        check(turnaround == 8'hA1, "record release refused during a core reset");
        writes_before = store_writes.size();
        write32(16'h0028, 32'h00000030, turnaround);
        write_descriptors({make_descriptor(8, 0, 7, 0)}, turnaround);
        repeat (4) @(posedge clk_sys);
        check(turnaround == 8'hA1 && store_writes.size() == writes_before, "model write refused during a core reset");
        read32(16'h000C, value, turnaround);
        check(value[11] && value[17], "HOST_ERR and CORE_RESET set");
        write32(16'h000C, 32'h00000C00, turnaround);
        expect32(16'h0034, 32'h000000FF, "frame count of camera 0 accepted during a core reset");

        // Access in the first cycle after the reset ends
        fork
            read_bytes(16'h1000, 4, turnaround, data);
            begin
                @(negedge clk_sys);
                while (!(dut.byte_index == 2'd2 && dut.bit_count == 3'd7 && dut.u_sclk_mosi.meta[1] && !dut.sclk))
                    @(negedge clk_sys);
                hold_busy[2] = 1'b0;
                #1 reset_busy[2] = 1'b0;
            end
        join
        check(turnaround == 8'hA0, "record read accepted in the first cycle after the core reset");
        expect32(16'h0008, 32'h00000000, "RESET_CORE reads 0 after the sequence");

        for (int camera = 0; camera < 2; camera++) begin
            hold_busy[camera] = 1'b1;
            write32(16'h0008, 32'h00000100 << camera, turnaround);
            read32(camera == 0 ? 16'h0034 : 16'h0038, value, turnaround);
            check(turnaround == 8'hA1 && value == 0, $sformatf("frame count %0d refused during its camera reset", camera));
            expect32(camera == 0 ? 16'h0038 : 16'h0034, camera == 0 ? 32'h12345678 : 32'h000000FF,
                     "other camera accepted");
            fork
                read32(camera == 0 ? 16'h0034 : 16'h0038, value, turnaround);
                begin
                    @(negedge clk_sys);
                    while (!(dut.byte_index == 2'd2 && dut.bit_count == 3'd7 && dut.u_sclk_mosi.meta[1] && !dut.sclk))
                        @(negedge clk_sys);
                    hold_busy[camera] = 1'b0;
                    #1 reset_busy[camera] = 1'b0;
                end
            join
            check(turnaround == 8'hA0, $sformatf("frame count %0d accepted in the first cycle after its reset", camera));
        end
        hold_busy[3] = 1'b1;
        write32(16'h0008, 32'h00000800, turnaround);
        expect32(16'h0014, 32'h00000001, "DISPLAY accepted during a pixel reset");
        hold_busy[3] = 1'b0;
        repeat (50) @(posedge clk_sys);
        expect32(16'h0008, 32'h00000000, "all resets ended");
        write32(16'h000C, 32'h0000FFFF, turnaround);

        $display("record sets");
        publish(0, 100);
        repeat (2000) @(posedge clk_sys);
        read_bytes(16'h1000, 8, turnaround, data);
        check(data[0] == 8'd100 && data[7] == 8'd100, "newest set read and held");
        publish(0, 101);
        publish(0, 102);
        repeat (2000) @(posedge clk_sys);
        read_bytes(16'h1007, 1, turnaround, data);
        check(data[0] == 8'd100, "held set survives two publications");
        write_bytes(16'h0030, {8'h01}, turnaround);
        read_bytes(16'h1007, 1, turnaround, data);
        check(data[0] == 8'd101, "release shows the oldest unread set");

        // Take the unread sets in order, with READY set again while one is left
        write32(16'h000C, 32'h00000003, turnaround);
        read_bytes(16'h1000, 4, turnaround, data);
        check(data[0] == 8'd101, "a header read holds the oldest unread set");
        read32(16'h000C, value, turnaround);
        check(value[1:0] == 2'b01, "READY0 set again by a header read that leaves a set unread");
        write32(16'h000C, 32'h00000001, turnaround);
        read_bytes(16'h1000, 4, turnaround, data);
        check(data[0] == 8'd102, "the next header read releases and holds the next unread set");
        read32(16'h000C, value, turnaround);
        check(value[1:0] == 2'b00, "READY0 stays clear with no set unread");
        read_bytes(16'h1000, 4, turnaround, data);
        check(data[0] == 8'd102, "a header read with no set unread holds the newest again");
        publish(0, 103);
        repeat (2000) @(posedge clk_sys);
        read_bytes(16'h1000, 4, turnaround, data);
        check(data[0] == 8'd103, "a second header read releases and holds the newest");

        // Hold the newest while the next set is published during the read
        fork
            begin
                read_bytes(16'h1000, 16, turnaround, data);
            end
            begin
                #(3us);
                publish(0, 104);
            end
        join
        check(data[0] == 8'd103 && data[7] == 8'd103 && data[4] == 8'h40 && data[5] == 8'h00
              && zeros(data[8:11], 4),
              "one set read while the next is published");
        read_bytes(16'h1800, 16, turnaround, data);
        check(turnaround == 8'hA0 && zeros(data, 16), "camera 1 has nothing published");
        publish(1, 7);
        repeat (2000) @(posedge clk_sys);
        read_bytes(16'h1800, 12, turnaround, data);
        check(data[0] == 8'd7 && data[7] == 8'd7 && zeros(data[8:11], 4), "camera 1 set, header only");
        read_bytes(16'h1000 + 16'd1040, 4, turnaround, data);
        check(zeros(data, 4), "bytes past the record set read 0");
        read32(16'h000C, value, turnaround);
        check(value[1:0] == 2'b11, "READY bits set by publication");

        $display("reads that run into the next window");
        publish(0, 105);
        publish(1, 8);
        publish(1, 9);
        repeat (2000) @(posedge clk_sys);
        read_bytes(16'h17F0, 16, turnaround, data);
        check(turnaround == 8'hA0 && zeros(data, 16), "last 16 bytes of camera 0's window read 0");
        read_bytes(16'h17FF, 0, turnaround, data);
        read_bytes(16'h17FC, 8, turnaround, data);
        check(zeros(data[0:3], 4) && data[4] == 8'd7, "a burst into camera 1's window reads its held set");
        read_bytes(16'h0FF0, 16, turnaround, data);
        check(turnaround == 8'hA0 && zeros(data, 16), "last 16 bytes below camera 0's window read 0");
        read_bytes(16'h0FFF, 0, turnaround, data);
        read_bytes(16'h0FFC, 8, turnaround, data);
        check(zeros(data[0:3], 4) && data[4] == 8'd103, "a burst into camera 0's window reads its held set");
        read_bytes(16'h1FF0, 16, turnaround, data);
        check(turnaround == 8'hA0 && zeros(data, 16), "last 16 bytes of camera 1's window read 0");

        // Check that none of these reads held a set
        read_bytes(16'h1800, 4, turnaround, data);
        check(data[0] == 8'd8, "camera 1's oldest unread set held after reads run past camera 0's window");
        read_bytes(16'h1800, 4, turnaround, data);
        check(data[0] == 8'd9, "camera 1's next header read holds the next set");
        read_bytes(16'h1000, 4, turnaround, data);
        check(data[0] == 8'd104, "camera 0's oldest unread set held after reads run into its window");
        read_bytes(16'h1000, 4, turnaround, data);
        check(data[0] == 8'd105, "camera 0's next header read holds the next set");

        // Hold with a read that stops before the turnaround
        publish(1, 10);
        publish(1, 11);
        repeat (2000) @(posedge clk_sys);
        begin
            logic [7:0] in_bytes [$];
            transfer({8'h03, 8'h18, 8'h00}, in_bytes);
        end
        read_bytes(16'h1800, 4, turnaround, data);
        check(data[0] == 8'd11, "a read of offset 0 that stops before the turnaround holds a set");

        $display("frame count read in one piece");
        fork
            read32(16'h0034, value, turnaround);
            begin
                #(3000);
                frame_count0 = 32'h00000100;
            end
        join
        check(value == 32'h000000FF, "frame count snapshot at its first byte");

        $display("MISO at 60/40 duty and unknown command");
        high_ns = 60;
        low_ns = 40;
        expect32(16'h0000, 32'h4643494E, "ID at 60/40 duty");
        high_ns = 40;
        low_ns = 60;
        begin
            logic [7:0] in_bytes [$];
            transfer({8'h0B, 8'h00, 8'h00, 8'h00, 8'h00}, in_bytes);
            check(zeros(in_bytes, 5), "unknown command ignored");
        end
        expect32(16'h0000, 32'h4643494E, "ID after an unknown command");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
