// Detector test scenarios

    int  model_trees = 16;
    int  frame_time_us = 0;
    real set_timeout_us = 10000.0;

    // Boot, load model 0, commit configuration 1 and enable the given cameras
    task automatic start(input logic [31:0] cameras);
        void'($value$plusargs("model_trees=%d", model_trees));
        void'($value$plusargs("set_timeout_us=%f", set_timeout_us));
        boot();
        if (errors != 0) return;
        load_model(0, 0, model_trees);
        commit_config(1);
        set_control(DETECT_EN | cameras);
        fork
            serve();
        join_none
        frame_time_us = (2 * FRAME_WIDTH + cam0.line_blank) *
                        (FRAME_HEIGHT + cam0.first_line + cam0.tail_lines) / 24;
    endtask

    // Frames whose own set is not compared, because a reset hit them
    task automatic log_skip(input int camera, input int number);
        $fdisplay(events, "skip %0d %0d", camera, number);
        skip_next[camera] = 1'b1;
    endtask

    // Capture one monitor frame of the shown camera and log it for comparison
    task automatic capture_monitor(input int camera);
        int      file;
        realtime limit;
        monitor.capture_next_frame();
        limit = $realtime + 50.0e6;
        while (!monitor.capture_done && $realtime < limit) #10000;
        if (!monitor.capture_done) begin
            fail("no monitor frame captured within 50 ms");
            return;
        end
        file = $fopen($sformatf("%s/monitor.hex", cases), "w");
        for (int index = 0; index < FRAME_WIDTH * FRAME_HEIGHT; index++)
            $fdisplay(file, "%06x", monitor.captured[index]);
        $fclose(file);
        $fdisplay(events, "monitor %0d %0d", camera, last_frame_read[camera]);
        note("monitor frame captured");
    endtask

    task automatic test_smoke();
        start(CAM0_EN | CAM1_EN);
        if (errors != 0) return;
        fork
            send_normal(0, 0);
            send_normal(1, 1);
        join
        wait_all(set_timeout_us);
    endtask

    // Show camera 0's frame with its boxes and compare one whole monitor frame
    task automatic test_monitor();
        start(CAM0_EN);
        if (errors != 0) return;
        send_normal(0, 0);
        wait_all(set_timeout_us);
        capture_monitor(0);
    endtask

    task automatic test_drift();
        int frames;
        if (!$value$plusargs("frames=%d", frames)) frames = 3;
        start(CAM0_EN | CAM1_EN);
        if (errors != 0) return;
        fork
            for (int index = 0; index < frames; index++) send_normal(0, index);
            for (int index = 0; index < frames; index++) send_normal(1, frames + index);
        join
        wait_all(set_timeout_us * frames);
        note($sformatf("PCLK periods: camera 0 %0.2f to %0.2f ns, camera 1 %0.2f to %0.2f ns", cam0.period_low,
                       cam0.period_high, cam1.period_low, cam1.period_high));
    endtask

    task automatic test_malformed();
        start(CAM0_EN | CAM1_EN);
        if (errors != 0) return;

        // Frame of H-1 lines, dropped at the next VSYNC
        send_frame(0, 0, FRAME_HEIGHT - 1, -1, DROP_SHORT);
        send_normal(0, 1);
        wait_all(set_timeout_us);
        expect_status(DROP_SHIFT, 1'b1, "DROP0");
        expect_status(LONG_SHIFT, 1'b0, "LONG0");

        // Frame of H+1 lines, complete at line H, the next header carries LONG
        send_frame(0, 2, FRAME_HEIGHT + 1, -1, DROP_NONE);
        send_normal(0, 1);
        wait_all(set_timeout_us);
        expect_status(LONG_SHIFT, 1'b1, "LONG0");
        expect_status(DROP_SHIFT, 1'b0, "DROP0");

        // Frame with one line of 2W-2 bytes
        send_frame(0, 0, FRAME_HEIGHT, FRAME_HEIGHT / 2, DROP_LINE);
        send_normal(0, 1);
        wait_all(set_timeout_us);
        expect_status(DROP_SHIFT, 1'b1, "DROP0");
    endtask

    task automatic test_unplug();
        logic [31:0] value;
        start(CAM0_EN | CAM1_EN);
        if (errors != 0) return;
        fork
            for (int index = 0; index < 4; index++) send_normal(0, index);
            begin
                send_normal(1, 4);
                fork
                    send_frame(1, 5, FRAME_HEIGHT, -1, DROP_LOST);
                    begin
                        #(real'(frame_time_us) * 500.0);
                        cam1.unplug();
                        #(real'(frame_time_us) * 1000.0);
                        cam1.replug();
                    end
                join

                // Keep counting across the loss, so the first frame after the replug is number 2
                #150000;
                send_normal(1, 6);
            end
        join
        wait_all(set_timeout_us * 5);
        read_register(FRAME_COUNT0 + 16'd4, value);
        if (value != 32'd2) fail($sformatf("FRAME_COUNT1 reads %0d after the replug, expected 2", value));
        else note("FRAME_COUNT1 reads 2 after the replug");
        expect_status(LOST_SHIFT + 1, 1'b1, "LOST1");
        expect_status(LOST_SHIFT, 1'b0, "LOST0");
        read_register(STATUS, value);
        if (!value[PRESENT_SHIFT] || !value[PRESENT_SHIFT + 1])
            fail($sformatf("PRESENT bits read %0d%0d after the replug", value[PRESENT_SHIFT + 1], value[PRESENT_SHIFT]));
    endtask

    task automatic test_commit();
        start(CAM0_EN);
        if (errors != 0) return;
        fork
            send_normal(0, 0);
            begin
                #(real'(frame_time_us) * 300.0);
                commit_config(2);
            end
        join
        send_normal(0, 0);
        wait_all(set_timeout_us * 2);
    endtask

    // Write descriptor k of model 1 at tree 0 and expect a refusal
    task automatic expect_model_refused(input string when);
        logic [31:0] value;
        clear_sticky(32'h0000_0C00);
        load_model(1, 0, 1);
        read_sticky(value);
        if (!value[MODEL_ERR] || !value[HOST_ERR])
            fail($sformatf("model write %s: MODEL_ERR %0d, HOST_ERR %0d", when, value[MODEL_ERR], value[HOST_ERR]));
        else note($sformatf("model write %s refused", when));
        clear_sticky(32'h0000_0C00);
    endtask

    task automatic test_model_refused();
        logic [31:0] value;
        realtime     limit;
        start(CAM0_EN);
        if (errors != 0) return;

        // Refuse while DETECT_EN is set
        expect_model_refused("with DETECT_EN set");

        // Refuse while a frame is still in evaluation after DETECT_EN is cleared
        send_normal(0, 0);
        set_control(CAM0_EN);
        read_register(STATUS, value);
        if (value[MODEL_IDLE]) fail("MODEL_IDLE already set after the frame's last line, evaluation not caught");
        else expect_model_refused("during evaluation");
        wait_all(set_timeout_us);

        // Accept nothing else and check later frames against the old model
        limit = $realtime + set_timeout_us * 1000.0;
        value = '0;
        while (!value[MODEL_IDLE] && $realtime < limit) read_register(STATUS, value);
        set_control(DETECT_EN | CAM0_EN);
        send_normal(0, 1);
        wait_all(set_timeout_us);
    endtask

    task automatic test_descriptor_range();
        logic [31:0] value;
        int          bad_count;
        if (!$value$plusargs("bad_descriptors=%d", bad_count)) bad_count = 7;
        start(CAM0_EN);
        if (errors != 0) return;
        set_control(CAM0_EN);
        clear_sticky(32'h0000_0C00);

        // Write each out-of-range descriptor of model 2 over tree k
        for (int index = 0; index < bad_count; index++) begin
            load_model(2, index, 1);
            read_sticky(value);
            if (!value[MODEL_ERR]) fail($sformatf("out-of-range descriptor %0d accepted", index));
            else note($sformatf("out-of-range descriptor %0d refused", index));
            clear_sticky(32'h0000_0C00);
            read_register(MODEL_INDEX, value);
            if (value != 32'(index + 1)) fail($sformatf("MODEL_INDEX reads %0d after refusal %0d", value, index));
        end

        // End a transaction inside a descriptor
        write_register(MODEL_INDEX, 32'h0);
        lock();
        for (int index = 0; index < 13; index++) host.payload[index] = 8'hFF;
        host.write_bytes(MODEL_DATA, 13);
        unlock();
        read_register(MODEL_INDEX, value);
        if (value != 32'h0) fail($sformatf("MODEL_INDEX reads %0d after a partial descriptor", value));

        // Later frames use the old store
        set_control(DETECT_EN | CAM0_EN);
        send_normal(0, 0);
        wait_all(set_timeout_us);
    endtask

    // Reset one domain through CONTROL and access it until the sequence ends
    task automatic reset_domain(input int domain, input string name);
        logic [31:0] value;
        logic [15:0] address;
        int          refused;
        int          accesses;
        realtime     issued;
        realtime     released;
        address = domain == 0 ? FRAME_COUNT0 : domain == 1 ? FRAME_COUNT0 + 16'd4 : domain == 2 ? RECORDS0 : DISPLAY;
        clear_sticky(32'h0000_0800);
        lock();
        host.write32(CONTROL, control_value | (32'(1) << (RESET_SHIFT + domain)));
        issued = $realtime;
        if (domain == 3) monitor.resync();
        refused = 0;
        accesses = 0;
        value = 32'hFFFF_FFFF;
        while (value[RESET_SHIFT + domain] && accesses < 200) begin
            if (domain == 3) host.write32(address, 32'h2);
            else host.read_bytes(address, domain == 2 ? 16 : 4);
            accesses++;
            if (host.turnaround == REFUSED) refused++;
            else if (host.turnaround != ACCEPTED && domain != 3)
                fail($sformatf("%s access gave turnaround 0x%02x", name, host.turnaround));
            host.read32(CONTROL, value);
        end
        released = $realtime;
        if (value[RESET_SHIFT + domain]) fail($sformatf("CONTROL.RESET_%s still set after %0d accesses", name, accesses));

        // Access again at once after the sequence ends
        if (domain == 3) host.write32(address, 32'h2);
        else host.read_bytes(address, domain == 2 ? 16 : 4);
        if (domain != 3 && host.turnaround != ACCEPTED)
            fail($sformatf("%s access after the reset gave turnaround 0x%02x", name, host.turnaround));
        if (domain == 2) host.write32(RECORD_RELEASE, 32'h1);
        unlock();
        read_sticky(value);
        if (refused != 0 && !value[HOST_ERR]) fail($sformatf("%s: %0d refusals without HOST_ERR", name, refused));
        clear_sticky(32'h0000_0800);
        note($sformatf("reset %s: %0d accesses during the sequence, %0d refused, released within %0.1f us",
                       name, accesses, refused, (released - issued) / 1000.0));
    endtask

    task automatic test_resets();
        start(CAM0_EN | CAM1_EN);
        if (errors != 0) return;
        fork
            send_normal(0, 0);
            send_normal(1, 1);
        join
        wait_all(set_timeout_us);

        // Camera 0 mid-frame
        fork
            begin
                log_skip(0, frame_number[0]);
                send_frame(0, 0, FRAME_HEIGHT, -1, DROP_NONE);
            end
            begin
                #(real'(frame_time_us) * 400.0);
                reset_domain(0, "CAM0");
                frame_number[0] = 0;
                long_pending[0] = 1'b0;
                last_frame_read[0] = -1;
            end
        join
        send_normal(0, 2);
        wait_all(set_timeout_us);

        // Camera 1 mid-frame
        fork
            begin
                log_skip(1, frame_number[1]);
                send_frame(1, 1, FRAME_HEIGHT, -1, DROP_NONE);
            end
            begin
                #(real'(frame_time_us) * 400.0);
                reset_domain(1, "CAM1");
                frame_number[1] = 0;
                long_pending[1] = 1'b0;
                last_frame_read[1] = -1;
            end
        join
        send_normal(1, 3);
        wait_all(set_timeout_us);

        // Core in the middle of both cameras' frames, whose strips are already in evaluation
        $fdisplay(events, "aborted 0 %0d", frame_number[0]);
        $fdisplay(events, "aborted 1 %0d", frame_number[1]);
        fork
            send_normal(0, 0);
            send_normal(1, 1);
            begin
                #(real'(frame_time_us) * 600.0);
                reset_domain(2, "CORE");
            end
        join
        fork
            send_normal(0, 2);
            send_normal(1, 3);
        join
        wait_all(set_timeout_us);

        // Pixel domain mid-line while both cameras run
        fork
            send_normal(0, 0);
            send_normal(1, 1);
            begin
                #(real'(frame_time_us) * 300.0);
                reset_domain(3, "PIX");
            end
        join
        wait_all(set_timeout_us);
    endtask

    task automatic test_hold();
        logic [31:0] value;
        realtime     limit;
        int          count;
        string       text;
        start(CAM0_EN);
        if (errors != 0) return;
        serving = 1'b0;
        send_normal(0, 0);
        limit = $realtime + set_timeout_us * 1000.0;
        while (spi_irq_n && $realtime < limit) #2000;
        if (spi_irq_n) begin
            fail("no publication of frame 0");
            finish();
        end
        write_register(STATUS, 32'h1);

        // Hold the set of frame 0 by reading its header
        lock();
        host.read_bytes(RECORDS0, 16);
        unlock();
        for (int index = 0; index < 16; index++) held[index] = host.payload[index];
        count = int'(held[6]);
        note($sformatf("holding the set of frame %0d with %0d records", {held[3], held[2], held[1], held[0]}, count));

        // Publish the next frame while the set is held
        send_normal(0, 1);
        limit = $realtime + set_timeout_us * 1000.0;
        value = '0;
        while (!value[READY_SHIFT] && $realtime < limit) begin
            #20000;
            read_register(STATUS, value);
        end
        if (!value[READY_SHIFT]) begin
            fail("no publication while the set was held");
            finish();
        end
        write_register(STATUS, 32'h1);

        // Read the rest of the held set, which must not have changed
        if (count > 0) begin
            lock();
            host.read_bytes(RECORDS0 + 16'd16, 16 * count);
            for (int index = 0; index < 16 * count; index++) held[16 + index] = host.payload[index];
            unlock();
        end
        text = "";
        for (int index = 0; index < 16 + 16 * count; index++) text = {text, $sformatf("%02x", held[index])};
        $fdisplay(events, "set 0 %s", text);
        last_frame_read[0] = longint'({held[3], held[2], held[1], held[0]});
        sets_read[0]++;
        write_register(RECORD_RELEASE, 32'h1);
        read_set(0);
        serving = 1'b1;
    endtask

    task automatic test_bandread();
        start(CAM0_EN | CAM1_EN);
        if (errors != 0) return;
        fork
            send_normal(0, 0);
            send_normal(1, 1);
        join
        wait_all(set_timeout_us);
    endtask

    // Commit a new set during a frame and start the next frame one line after its last line, so that the
    // extraction still delivers the last rows of the first frame after the second has started. The first HREF
    // keeps its distance from the last one.
    task automatic test_boundary();
        start(CAM0_EN);
        if (errors != 0) return;
        cam0.first_line = cam0.first_line + cam0.tail_lines - 1;
        cam0.tail_lines = 1;
        fork
            send_normal(0, 0);
            begin
                #(real'(frame_time_us) * 300.0);
                commit_config(2);
            end
        join
        send_normal(0, 1);
        wait_all(set_timeout_us * 2);
    endtask

    // Frames completed while DETECT_EN is clear are not evaluated, and end as aborted with every window unfinished
    task automatic test_detect_enable();
        logic [31:0] value;
        realtime     limit;
        start(CAM0_EN);
        if (errors != 0) return;

        // Send a whole frame with detection disabled
        set_control(CAM0_EN);
        $fdisplay(events, "unevaluated 0 %0d", frame_number[0]);
        send_normal(0, 0);
        wait_all(set_timeout_us);

        // Expect the store to be writable again once that frame has ended
        limit = $realtime + 100.0e3;
        value = '0;
        while (!value[MODEL_IDLE] && $realtime < limit) read_register(STATUS, value);
        if (!value[MODEL_IDLE]) fail("MODEL_IDLE still clear 100 us after a frame that was not evaluated");
        else note("MODEL_IDLE set after the frame that was not evaluated");

        // Enable detection in the middle of a frame, which is then evaluated whole
        fork
            send_normal(0, 1);
            begin
                #(real'(frame_time_us) * 500.0);
                set_control(DETECT_EN | CAM0_EN);
            end
        join
        wait_all(set_timeout_us);

        // Disable detection in the middle of a frame, which then ends as aborted with the records of the windows
        // evaluated before
        fork
            begin
                $fdisplay(events, "disabled 0 %0d", frame_number[0]);
                send_normal(0, 2);
            end
            begin
                #(real'(frame_time_us) * 500.0);
                set_control(CAM0_EN);
            end
        join
        wait_all(set_timeout_us);

        // Evaluate the next frame again
        set_control(DETECT_EN | CAM0_EN);
        send_normal(0, 3);
        wait_all(set_timeout_us);
    endtask

    // Note whether a frame drop of camera 0 comes while the previous frame's rows are still being written
`ifndef NETLIST
    int drops_in_tail = 0;

    always @(posedge dut.clk_sys)
        if (dut.frame_drop[0] && dut.cameras[0].chain.control.rows_outstanding) drops_in_tail++;
`else
    int drops_in_tail = -1;
`endif

    // Send a frame start alone, dropped by the VSYNC of the next frame
    task automatic send_vsync_only(input int camera, input int high_clocks, input int low_clocks);
        $fdisplay(events, "frame %0d %0d %0d %0d %0d %0d", camera, frame_number[camera], 0, committed_set,
                  DROP_SHORT, long_pending[camera]);
        last_sent[camera] = frame_number[camera];
        frame_number[camera]++;
        long_pending[camera] = 1'b0;
        if (camera == 0) cam0.pulse_vsync(high_clocks, low_clocks);
        else cam1.pulse_vsync(high_clocks, low_clocks);
    endtask

    // Drop a frame within the extraction's tail of the previous frame, whose last rows must still be written
    task automatic test_drop_tail();
        start(CAM0_EN);
        if (errors != 0) return;

        // End the first frame with VSYNC one line after its last line, and compare its pyramid in slot 0 rather
        // than its record set
        cam0.first_line = cam0.first_line + cam0.tail_lines - 1;
        cam0.tail_lines = 1;
        log_skip(0, frame_number[0]);
        send_normal(0, 0);

        // Drop the next frame 32 PCLK after its start, and keep the first line of the third frame at the usual
        // distance from the last line of the first
        send_vsync_only(0, 16, 16);
        send_normal(0, 1);
        wait_all(set_timeout_us * 2);
        if (drops_in_tail < 0) fail("the timing of the drop cannot be confirmed on a netlist");
        else if (drops_in_tail == 0) fail("the drop came after the previous frame's rows were written");
        else note($sformatf("%0d drops while the previous frame's rows were outstanding", drops_in_tail));
        expect_status(DROP_SHIFT, 1'b1, "DROP0");
    endtask

    // Camera 0's pyramid port against the slot layout. A write must land in a plane row, and once the newest
    // frame has written its own slot, no other slot is written until the next frame start. A band read must
    // find every word written since its slot's frame started. Frames are matched to slots at the FRAME_START
    // messages, and an ABORT of the newest frame's slot ends the second rule until the next start.
    localparam int PLANE_BLOCK = 512;
    localparam int REPORTED_PER_RULE = 3;

    bit     pyramid_watch = 1'b0;
    int     plane_base [11];
    int     plane_stride [11];
    int     plane_row_words [11];
    int     plane_rows [11];
    int     slot_words = 0;
    int     plane_words_total = 0;
    int     word_epoch [];
    int     slot_epoch [3] = '{0, 0, 0};
    int     slot_filled [3] = '{0, 0, 0};
    int     frame_slot [longint];
    int     owner_slot = -1;
    longint owner_frame = -1;
    bit     owner_written = 1'b0;
    int     stray_writes = 0;
    int     foreign_writes = 0;
    int     early_reads = 0;

    // Lay out a slot's planes: level after level, ten channels each, every plane an odd number of 2 KB blocks
    task automatic watch_pyramid();
        int ratio_p [11] = '{1, 17, 7, 3, 1, 2, 7, 3, 1, 1, 3};
        int ratio_q [11] = '{1, 20, 10, 5, 2, 5, 20, 10, 4, 5, 20};
        int address;
        address = 0;
        for (int l = 0; l < 11; l++) begin
            plane_row_words[l] = FRAME_WIDTH / 2 * ratio_p[l] / ratio_q[l] / 4;
            plane_rows[l] = FRAME_HEIGHT / 2 * ratio_p[l] / ratio_q[l];
            plane_stride[l] = ((plane_row_words[l] * plane_rows[l] + PLANE_BLOCK - 1) / PLANE_BLOCK | 1) * PLANE_BLOCK;
            plane_base[l] = address;
            plane_words_total += 10 * plane_row_words[l] * plane_rows[l];
            address += 10 * plane_stride[l];
        end
        slot_words = address;
        word_epoch = new[3 * slot_words];
        pyramid_watch = 1'b1;
        note($sformatf("pyramid port watched: %0d words per slot, %0d of them in plane rows", slot_words,
                       plane_words_total));
    endtask

    // Find the plane and row of a slot offset, and whether the word lies in a plane row
    function automatic bit locate(input int offset, output int level, output int channel, output int row);
        level = 0;
        channel = 0;
        row = 0;
        for (int l = 10; l >= 0; l--) begin
            if (offset >= plane_base[l]) begin
                level = l;
                channel = (offset - plane_base[l]) / plane_stride[l];
                row = (offset - plane_base[l]) % plane_stride[l] / plane_row_words[l];
                return offset < slot_words && row < plane_rows[l];
            end
        end
        return 1'b0;
    endfunction

    task automatic check_pyramid_write(input int address, input int length);
        int slot;
        int offset;
        int level;
        int channel;
        int row;
        bit in_rows;
        writes_since_vsync++;
        slot = address / int'(SLOT_WORDS);
        offset = address % int'(SLOT_WORDS);

        // Keep every word inside the frame's buffers
        in_rows = slot <= 2;
        for (int index = length - 1; index >= 0 && in_rows; index--)
            in_rows = locate(offset + index, level, channel, row);
        if (!in_rows) begin
            stray_writes++;
            if (stray_writes <= REPORTED_PER_RULE)
                fail($sformatf("pyramid write of %0d words at 0x%06x lies outside the plane rows of slot %0d (level %0d channel %0d row %0d of %0d), so it is written outside the frame's buffers",
                               length, address, slot, level, channel, row, plane_rows[level]));
            return;
        end

        // Keep one frame's writes from following another's
        if (slot == owner_slot) begin
            owner_written = 1'b1;
        end else if (owner_written) begin
            foreign_writes++;
            if (foreign_writes <= REPORTED_PER_RULE)
                fail($sformatf("pyramid write at 0x%06x (slot %0d level %0d channel %0d row %0d) after frame %0d began writing its own slot %0d",
                               address, slot, level, channel, row, owner_frame, owner_slot));
        end
        for (int index = 0; index < length; index++) begin
            if (word_epoch[slot * slot_words + offset + index] != slot_epoch[slot]) slot_filled[slot]++;
            word_epoch[slot * slot_words + offset + index] = slot_epoch[slot];
        end
    endtask

    task automatic check_band_read(input int address, input int length);
        int slot;
        int offset;
        int level;
        int channel;
        int row;
        slot = address / int'(SLOT_WORDS);
        offset = address % int'(SLOT_WORDS);
        if (slot > 2) return;
        for (int index = 0; index < length; index++) begin
            if (offset + index >= slot_words || word_epoch[slot * slot_words + offset + index] != slot_epoch[slot]) begin
                early_reads++;
                if (early_reads <= REPORTED_PER_RULE) begin
                    void'(locate(offset + index, level, channel, row));
                    fail($sformatf("band read of slot %0d level %0d channel %0d row %0d (word 0x%06x) before its frame wrote the row",
                                   slot, level, channel, row, address + index));
                end
                return;
            end
        end
    endtask

    // Events of camera 0's chain: frame starts and aborts sent to the core, first pixels taken, publications
    int      vsync_count = 0;
    realtime vsync_time = 0.0;
    int      writes_since_vsync = 0;
    int      first_pixels = 0;
    int      publications = 0;
    longint  newest_started = -1;

    // The same, and the unwritten plane words of each slot, as each core reset begins
    int      core_resets = 0;
    realtime reset_time = 0.0;
    int      reset_first_pixels = 0;
    int      reset_publications = 0;
    longint  reset_newest_started = -1;
    int      reset_unwritten [3] = '{0, 0, 0};
    int      reset_writes = 0;

    always @(posedge cam0_vsync) begin
        vsync_count++;
        vsync_time = $realtime;
        writes_since_vsync = 0;
    end

`ifndef NETLIST
    logic core_busy_before = 1'b1;

    always @(posedge dut.clk_sys) begin
        if (dut.cameras[0].chain.core_busy && !core_busy_before) begin
            core_resets++;
            reset_time = $realtime;
            reset_first_pixels = first_pixels;
            reset_publications = publications;
            reset_newest_started = newest_started;
            reset_writes = writes_since_vsync;
            for (int s = 0; s < 3; s++) reset_unwritten[s] = plane_words_total - slot_filled[s];
        end
        core_busy_before = dut.cameras[0].chain.core_busy;

        if (dut.cameras[0].chain.pixel_valid && dut.cameras[0].chain.pixel_ready && dut.cameras[0].chain.pixel_first)
            first_pixels++;
        if (dut.cameras[0].chain.published) publications++;

        if (dut.cameras[0].chain.message_valid && dut.cameras[0].chain.message_ready) begin
            if (dut.cameras[0].chain.message.kind == core_pkg::MESSAGE_FRAME_START) begin
                newest_started = longint'(dut.cameras[0].chain.message.frame_number);
                frame_slot[newest_started] = int'(dut.cameras[0].chain.message.slot);
                if (pyramid_watch) begin
                    owner_slot = int'(dut.cameras[0].chain.message.slot);
                    owner_frame = newest_started;
                    owner_written = 1'b0;
                    slot_epoch[owner_slot]++;
                    slot_filled[owner_slot] = 0;
                end
            end else if (dut.cameras[0].chain.message.kind == core_pkg::MESSAGE_ABORT
                         && int'(dut.cameras[0].chain.message.slot) == owner_slot) begin
                owner_slot = -1;
            end
        end

        if (pyramid_watch && dut.cameras[0].chain.cmd_valid[0] && dut.cameras[0].chain.cmd_ready[0]
            && dut.cameras[0].chain.cmd_write[0])
            check_pyramid_write(int'(dut.cameras[0].chain.cmd_address[0]), int'(dut.cameras[0].chain.cmd_length[0]));
        if (pyramid_watch && dut.cameras[0].chain.cmd_valid[2] && dut.cameras[0].chain.cmd_ready[2]
            && !dut.cameras[0].chain.cmd_write[2])
            check_band_read(int'(dut.cameras[0].chain.cmd_address[2]), int'(dut.cameras[0].chain.cmd_length[2]));
    end
`endif

    // Summarize the pyramid port
    task automatic report_pyramid();
        note($sformatf("pyramid port: %0d writes outside the plane rows, %0d writes into another frame's slot, %0d band reads before the row was written",
                       stray_writes, foreign_writes, early_reads));
    endtask

    // Dump the slot that a camera 0 frame took, for comparison with the model's pyramid of that frame
    task automatic dump_frame_slot(input longint number);
        string name;
        if (!frame_slot.exists(number)) begin
            fail($sformatf("no FRAME_START of camera 0 frame %0d was seen, so its slot is not compared", number));
            return;
        end
        name = $sformatf("sdram_a_frame%0d.hex", number);
        sdram_a.dump($sformatf("%s/%s", cases, name), frame_slot[number] * int'(SLOT_WORDS), slot_words);
        $fdisplay(events, "slotdump 0 %0d %0d %s", number, frame_slot[number], name);
    endtask

    // Fail when camera 0's sets are read against frame order
    task automatic watch_set_order();
        longint seen;
        seen = last_frame_read[0];
        forever begin
            wait (last_frame_read[0] != seen);
            if (last_frame_read[0] < seen)
                fail($sformatf("set of frame %0d read after the set of frame %0d, against frame order",
                               last_frame_read[0], seen));
            seen = last_frame_read[0];
        end
    endtask

    // Send with 16 PCLK between lines and VSYNC one line after the last HREF, keeping 261 us from the last HREF
    // to the next first HREF with the clock 2% fast
    task automatic use_tight_blanking();
        int line_total;
        line_total = 2 * FRAME_WIDTH + 16;
        cam0.line_blank = 16;
        cam0.vsync_lines = 1;
        cam0.tail_lines = 1;
        cam0.first_line = int'($ceil((261.0 * 24.0 * 1.02 - 16.0) / real'(line_total))) - 1;
    endtask

    // Request RESET_CORE so that the CONTROL byte carrying it ends a set time after the first VSYNC past a
    // count. Keep the host until the sequence ends, because the record window refuses reads during it.
    task automatic reset_core_after_vsync(input int after_vsyncs, input real delay_ns);
        logic [31:0] value;
        int          reads;
        lock();
        host.hold_edge = 39;
        fork
            host.write32(CONTROL, control_value | (32'(1) << (RESET_SHIFT + 2)));
            begin
                wait (host.holding);
                wait (vsync_count > after_vsyncs);
                if ($realtime > vsync_time + delay_ns - host.setup_time)
                    fail($sformatf("the CONTROL byte was ready %0.2f us after VSYNC, later than the %0.2f us wanted",
                                   ($realtime - vsync_time) / 1000.0, delay_ns / 1000.0));
                else #(vsync_time + delay_ns - host.setup_time - $realtime);
                host.holding = 1'b0;
            end
        join
        value = 32'hFFFF_FFFF;
        reads = 0;
        while (value[RESET_SHIFT + 2] && reads < 100) begin
            host.read32(CONTROL, value);
            reads++;
        end
        unlock();
        if (value[RESET_SHIFT + 2]) fail($sformatf("CONTROL.RESET_CORE still set after %0d reads", reads));
    endtask

    // Check where the last core reset began: after the FRAME_START of the frame in capture, before its first
    // pixel, and with the previous frame's pyramid still short of words, or with no pyramid write since VSYNC
    task automatic check_reset_point(input int resets, input longint capture, input longint previous,
                                     input bit rows_outstanding);
        int unwritten;
        if (core_resets != resets) begin
            fail($sformatf("%0d core resets seen, expected %0d", core_resets, resets));
            return;
        end
        unwritten = frame_slot.exists(previous) ? reset_unwritten[frame_slot[previous]] : -1;
        note($sformatf("core reset began %0.2f us after frame %0d's VSYNC, newest FRAME_START frame %0d, %0d first pixels taken, frame %0d's slot %0d words short, %0d pyramid writes since VSYNC",
                       (reset_time - vsync_time) / 1000.0, capture, reset_newest_started, reset_first_pixels,
                       previous, unwritten, reset_writes));
        if (reset_newest_started != capture)
            fail($sformatf("core reset began with frame %0d the newest started, not frame %0d", reset_newest_started,
                           capture));
        if (reset_first_pixels != int'(capture))
            fail($sformatf("core reset began after frame %0d's first pixel had been taken", capture));
        if (rows_outstanding && unwritten <= 0)
            fail($sformatf("core reset began after frame %0d's pyramid was written", previous));
        if (!rows_outstanding && reset_writes != 0)
            fail($sformatf("core reset began after %0d pyramid writes since VSYNC, while frame %0d's rows were still written",
                           reset_writes, previous));
    endtask

    // Reset the core between a frame's start and its first pixel: first at once after VSYNC while the previous
    // frame's last rows are still written, then once they are done, each time followed by a frame whose VSYNC
    // comes one line after the last HREF, which must be captured into its own slot and evaluated bit for bit
    task automatic test_reset_before_pixels();
        start(CAM0_EN);
        if (errors != 0) return;
`ifdef NETLIST
        fail("the reset_before_pixels scenario follows camera 0's chain and runs on the RTL only");
        return;
`endif
        use_tight_blanking();
        watch_pyramid();
        fork
            watch_set_order();
        join_none

        // End the CONTROL byte 0.5 us after frame 1's VSYNC, with frame 0's rows outstanding
        $fdisplay(events, "aborted 0 0");
        $fdisplay(events, "aborted 0 1");
        fork
            begin
                send_normal(0, 0);
                send_normal(0, 1);
                send_normal(0, 2);
            end
            begin
                wait (vsync_count == 1 && lines_seen[0] == FRAME_HEIGHT);
                reset_core_after_vsync(1, 500.0);
                check_reset_point(1, 1, 0, 1'b1);
                if (reset_publications != 0) fail("frame 0 was published before the core reset");
            end
        join
        wait_all(set_timeout_us);
        #200000;
        dump_frame_slot(2);

        // End it 100 us after frame 3's VSYNC, once frame 2 is read and its rows are long written
        $fdisplay(events, "aborted 0 3");
        fork
            begin
                send_normal(0, 3);
                send_normal(0, 4);
            end
            begin
                reset_core_after_vsync(vsync_count, 100000.0);
                check_reset_point(2, 3, 2, 1'b0);
            end
        join
        wait_all(set_timeout_us);
        #200000;
        dump_frame_slot(4);
        report_pyramid();
    endtask

    // Send a frame of camera 0 whose last line is too long, dropped with DROP_LINE as that line ends
    task automatic send_long_last_line(input int frame_file, input int bytes);
        $fdisplay(events, "frame 0 %0d %0d %0d %0d %0d", frame_number[0], frame_file, committed_set, DROP_LINE,
                  long_pending[0]);
        last_sent[0] = frame_number[0];
        frame_number[0]++;
        long_pending[0] = 1'b0;
        cam0.load($sformatf("%s/frame_%0d.hex", cases, frame_file));
        cam0.send_frame(FRAME_HEIGHT, FRAME_HEIGHT - 1, bytes);
    endtask

    // Drop a frame at its last line of 2W + 1 to 2W + 40 bytes, with VSYNC one or two lines later, and follow it
    // with a normal frame, whose slot and records must match the model
    task automatic test_drop_last_line();
        int lines_after [3] = '{1, 2, 1};
        int extra_bytes [3] = '{1, 1, 40};
        int gap_lines;
        start(CAM0_EN);
        if (errors != 0) return;
`ifdef NETLIST
        fail("the drop_last_line scenario follows camera 0's chain and runs on the RTL only");
        return;
`endif
        use_tight_blanking();
        watch_pyramid();
        fork
            watch_set_order();
        join_none
        gap_lines = cam0.first_line + cam0.tail_lines;
        for (int index = 0; index < 3; index++) begin
            note($sformatf("last line of %0d bytes, VSYNC %0d lines after it", 2 * FRAME_WIDTH + extra_bytes[index],
                           lines_after[index]));
            cam0.tail_lines = lines_after[index];
            cam0.first_line = gap_lines - lines_after[index];
            send_long_last_line(2 * index, 2 * FRAME_WIDTH + extra_bytes[index]);
            send_normal(0, 2 * index + 1);
            wait_all(set_timeout_us * 2);
            #200000;
            dump_frame_slot(last_sent[0]);
        end
        expect_status(DROP_SHIFT, 1'b1, "DROP0");
        report_pyramid();
    endtask

    // Probe each release: the first clk_sys cycle with the host port's reset flag clear, the first PCLK edge out of
    // a camera's reset, the first pixel clock out of the pix reset, and what is accessed in that cycle. The release
    // delay is counted from the domain's own reset seen on clk_sys to the port's flag, for placing the next access.
`ifndef NETLIST
    longint     sys_cycle = 0;
    longint     seen_fall_cycle [3] = '{0, 0, 0};
    int         release_delay [3] = '{-1, -1, -1};
    int         host_landed [3] = '{0, 0, 0};
    int         message_landed [2] = '{0, 0};
    int         message_waiting [2] = '{0, 0};
    logic [2:0] reset_active_last = '1;
    logic [2:0] reset_seen_last = '1;
    logic [1:0] core_busy_last = 2'b11;

    always @(posedge dut.clk_sys) begin
        sys_cycle++;
        for (int d = 0; d < 3; d++) begin
            if (reset_seen_last[d] && !dut.resets.domain_reset_seen[d]) seen_fall_cycle[d] = sys_cycle;
            if (reset_active_last[d] && !dut.host.reset_active[d]) begin
                release_delay[d] = int'(sys_cycle - seen_fall_cycle[d]);
                if (dut.host.byte_done && dut.host.byte_index == 2'd2) host_landed[d]++;
            end
        end
        // Take the core port's release at frame control's own registered copy of the core's busy flag, one cycle
        // after the sequencer drops it
        if (core_busy_last[0] && !dut.cameras[0].chain.core_busy) begin
            if (dut.cameras[0].chain.control.message_valid) message_waiting[0]++;
            if (dut.cameras[0].chain.control.message_valid && dut.cameras[0].chain.control.message_ready)
                message_landed[0]++;
        end
        if (core_busy_last[1] && !dut.cameras[1].chain.core_busy) begin
            if (dut.cameras[1].chain.control.message_valid) message_waiting[1]++;
            if (dut.cameras[1].chain.control.message_valid && dut.cameras[1].chain.control.message_ready)
                message_landed[1]++;
        end
        reset_active_last = dut.host.reset_active[2:0];
        reset_seen_last = dut.resets.domain_reset_seen[2:0];
        core_busy_last = {dut.cameras[1].chain.core_busy, dut.cameras[0].chain.core_busy};
    end

    int   camera_landed [2] = '{0, 0};
    logic camera_reset_last [2] = '{1'b1, 1'b1};
    logic vsync_pin_last [2] = '{1'b0, 1'b0};

    always @(posedge cam0_pclk) begin
        if (camera_reset_last[0] && !dut.camera0_capture.pclk_rst && cam0_vsync && !vsync_pin_last[0])
            camera_landed[0]++;
        camera_reset_last[0] = dut.camera0_capture.pclk_rst;
        vsync_pin_last[0] = cam0_vsync;
    end

    always @(posedge cam1_pclk) begin
        if (camera_reset_last[1] && !dut.camera1_capture.pclk_rst && cam1_vsync && !vsync_pin_last[1])
            camera_landed[1]++;
        camera_reset_last[1] = dut.camera1_capture.pclk_rst;
        vsync_pin_last[1] = cam1_vsync;
    end

    localparam int RASTER_TOTAL = 800 * 521;
    localparam int ASK_POSITION = 800 * 480;

    longint pix_cycle = 0;
    longint pix_release_cycle = -1;
    int     raster_position = 0;
    int     pixel_landed = 0;
    logic   pix_reset_last = 1'b1;

    always @(posedge dut.clk_pix) begin
        pix_cycle++;
        raster_position = int'(dut.display.v) * 800 + int'(dut.display.h);
        if (pix_reset_last && !dut.rst_pix) begin
            pix_release_cycle = pix_cycle;
            if (raster_position == ASK_POSITION) pixel_landed++;
        end
        pix_reset_last = dut.rst_pix;
    end

    // Wait for a reset sequence to end
    task automatic wait_reset_end(input int domain, input string name);
        logic [31:0] value;
        int          reads;
        value = 32'hFFFF_FFFF;
        reads = 0;
        while (value[RESET_SHIFT + domain] && reads < 100) begin
            read_register(CONTROL, value);
            reads++;
        end
        if (value[RESET_SHIFT + domain]) fail($sformatf("CONTROL.RESET_%s still set after %0d reads", name, reads));
    endtask

    // Read a register of a domain held in reset with the turnaround decided in the first clk_sys cycle after the
    // sequence ends. The 24th SCLK edge waits until the domain's own reset is seen released, then rises so that
    // the port detects it, two synchronizer stages later, in the cycle where its reset flag falls.
    task automatic read_at_release(input int domain, input logic [15:0] address, input int bytes,
                                   input string name);
        int earlier;
        earlier = host_landed[domain];
        lock();
        host.hold_edge = 23;
        fork
            host.read_bytes(address, bytes);
            begin
                longint seen;
                longint target;
                wait (host.holding);
                seen = seen_fall_cycle[domain];
                wait (seen_fall_cycle[domain] != seen);
                target = seen_fall_cycle[domain] + longint'(release_delay[domain]) - 3;
                wait (sys_cycle >= target);
                #1;
                host.holding = 1'b0;
            end
        join
        unlock();
        if (host.turnaround != ACCEPTED)
            fail($sformatf("%s read decided at the release gave turnaround 0x%02x", name, host.turnaround));
        if (host_landed[domain] != earlier + 1)
            fail($sformatf("%s read not decided in the first cycle after the reset (release delay %0d cycles)",
                           name, release_delay[domain]));
        else note($sformatf("%s read decided in the first cycle after the reset, turnaround 0x%02x", name,
                            host.turnaround));
    endtask

    // Reset camera 0 on request in the middle of a frame, and start the next frame at the first PCLK edge out of
    // the reset
    task automatic camera_at_release();
        int earlier;
        earlier = camera_landed[0];
        fork
            begin
                log_skip(0, frame_number[0]);
                send_frame(0, 2, FRAME_HEIGHT, -1, DROP_NONE);
            end
            begin
                #(real'(frame_time_us) * 400.0);
                fork
                    write_register(CONTROL, control_value | (32'(1) << RESET_SHIFT));
                    begin
                        wait (dut.reset_busy[0]);
                        cam0.abandon();
                        @(negedge dut.camera0_capture.pclk_rst);
                        frame_number[0] = 0;
                        long_pending[0] = 1'b0;
                        last_frame_read[0] = -1;
                        send_normal(0, 3);
                    end
                join
            end
        join
        wait_reset_end(0, "CAM0");
        if (camera_landed[0] != earlier + 1)
            fail("camera 0 frame start not sampled at the first PCLK edge out of its reset");
        else note("camera 0 frame started at the first PCLK edge out of its reset");
    endtask

    // Access every domain in the first cycle after its reset ends
    task automatic test_first_cycle();
        int     earlier;
        longint release_at;
        start(CAM0_EN | CAM1_EN);
        if (errors != 0) return;

        // Measure the release delay of camera 1 and of the pix domain on a first reset of each
        reset_domain(1, "CAM1");
        note($sformatf("camera 1 release delay %0d clk_sys cycles", release_delay[1]));
        lock();
        host.hold_edge = 39;
        fork
            host.write32(CONTROL, control_value | (32'(1) << (RESET_SHIFT + 3)));
            begin
                wait (host.holding);
                @(posedge dut.clk_pix);
                #1;
                release_at = pix_cycle;
                host.holding = 1'b0;
            end
        join
        unlock();
        wait_reset_end(3, "PIX");
        note($sformatf("pix reset released %0d pixel clocks after the CONTROL byte", pix_release_cycle - release_at));

        // Send one frame per camera
        fork
            send_normal(0, 0);
            send_normal(1, 1);
        join
        wait_all(set_timeout_us);

        // Reset camera 0 on request in the middle of a frame
        camera_at_release();

        // Lose camera 1's clock in the middle of a frame, and read its frame counter as the domain is released
        fork
            send_frame(1, 4, FRAME_HEIGHT, -1, DROP_LOST);
            begin
                #(real'(frame_time_us) * 400.0);
                cam1.unplug();
                wait (dut.reset_busy[1]);
                fork
                    read_at_release(1, FRAME_COUNT0 + 16'd4, 4, "CAM1");
                    begin
                        #50000;
                        cam1.replug();
                    end
                join
            end
        join
        wait_all(set_timeout_us);

        // Core reset in the middle of a frame, which then ends aborted
        $fdisplay(events, "aborted 0 %0d", frame_number[0]);
        earlier = message_landed[0];
        fork
            send_normal(0, 5);
            begin
                #(real'(frame_time_us) * 500.0);
                write_register(CONTROL, control_value | (32'(1) << (RESET_SHIFT + 2)));
                wait_reset_end(2, "CORE");
            end
        join
        if (message_landed[0] != earlier + 1)
            fail($sformatf("camera 0 frame message not taken in the first cycle after the core reset (%0d waiting)",
                           message_waiting[0]));
        else note("camera 0 frame message taken in the first cycle after the core reset");
        send_normal(0, 6);
        wait_all(set_timeout_us);

        // Pix reset ending in the cycle where the monitor asks for its next frame, which must show the newest frame
        earlier = pixel_landed;
        lock();
        host.hold_edge = 39;
        fork
            host.write32(CONTROL, control_value | (32'(1) << (RESET_SHIFT + 3)));
            begin
                longint delay;
                wait (host.holding);
                delay = pix_release_cycle - release_at;
                wait (raster_position == int'((ASK_POSITION - delay + RASTER_TOTAL) % RASTER_TOTAL));
                #1;
                host.holding = 1'b0;
            end
        join
        unlock();
        wait_reset_end(3, "PIX");
        if (pixel_landed != earlier + 1) fail("pix reset did not end in the cycle of the monitor's frame request");
        else note("pix reset ended in the cycle of the monitor's frame request");
        capture_monitor_image(0);
    endtask

`else
    task automatic test_first_cycle();
        fail("the first_cycle scenario probes the RTL and cannot run on a netlist");
    endtask
`endif

    // Capture the image area of the next monitor frame of the shown camera
    task automatic capture_monitor_image(input int camera);
        int      file;
        realtime limit;
        monitor.capture_next_frame();
        limit = $realtime + 25.0e6;
        while (!monitor.image_captured && $realtime < limit) #10000;
        if (!monitor.image_captured) begin
            fail("no monitor image captured within 25 ms");
            return;
        end
        file = $fopen($sformatf("%s/monitor.hex", cases), "w");
        for (int index = 0; index < FRAME_WIDTH * FRAME_HEIGHT; index++)
            $fdisplay(file, "%06x", monitor.captured[index]);
        $fclose(file);
        $fdisplay(events, "monitor %0d %0d", camera, last_frame_read[camera]);
        note($sformatf("monitor image of camera %0d captured", camera));
    endtask

    // Unplug the shown camera and show the other one, which the monitor must show from its next frame start
    task automatic test_display_switch();
        logic [31:0] value;
        realtime     limit;
        start(CAM0_EN | CAM1_EN);
        if (errors != 0) return;
        fork
            send_normal(0, 0);
            send_normal(1, 1);
        join
        wait_all(set_timeout_us);

        // Lose camera 0, which DISPLAY shows, while camera 1 carries on
        cam0.unplug();
        limit = $realtime + 100.0e3;
        value = 32'hFFFF_FFFF;
        while (value[PRESENT_SHIFT] && $realtime < limit) read_register(STATUS, value);
        if (value[PRESENT_SHIFT]) fail("PRESENT0 still set 100 us after camera 0 was unplugged");

        // Show camera 1 with its boxes and send it another frame
        write_register(DISPLAY, 32'h3);
        send_normal(1, 2);
        wait_all(set_timeout_us);
        capture_monitor_image(1);
        expect_status(LOST_SHIFT, 1'b1, "LOST0");
        expect_status(LOST_SHIFT + 1, 1'b0, "LOST1");
    endtask

    // Read record sets by the interface's procedure: read STATUS, clear the READY bits seen, read the header and
    // records, release, and repeat while READY is set. Every new set must come in frame order.
    int          procedure_frames [$];
    logic [15:0] procedure_flags [longint];

    task automatic read_by_procedure(input int camera);
        logic [31:0] value;
        longint      previous;
        int          rounds;
        rounds = 0;
        forever begin
            read_register(STATUS, value);
            status_seen |= value;
            if (!value[READY_SHIFT + camera]) break;
            if (rounds == 16) begin
                fail($sformatf("READY%0d still set after %0d rounds of the read procedure", camera, rounds));
                break;
            end
            write_register(STATUS, value & 32'h3);
            previous = last_frame_read[camera];
            read_set(camera);
            if (last_frame_read[camera] != previous) begin
                procedure_frames.push_back(int'(last_frame_read[camera]));
                procedure_flags[last_frame_read[camera]] = {held[5], held[4]};
                if (last_frame_read[camera] < previous)
                    fail($sformatf("camera %0d: set of frame %0d read after frame %0d, out of frame order", camera,
                                   last_frame_read[camera], previous));
            end
            rounds++;
        end
    endtask

    // Answer every interrupt 50 us after spi_irq_n falls, closing the given time
    task automatic answer_interrupts(input int camera, input realtime closing);
        while ($realtime < closing) begin
            if (!spi_irq_n) begin
                #50000;
                read_by_procedure(camera);
            end else begin
                #1000;
            end
        end
    endtask

    // Check that the procedure read exactly the given frames, in this order
    task automatic expect_procedure_frames(input int first, input int last, input string rule);
        string text;
        bit    wrong;
        text = "";
        foreach (procedure_frames[index]) text = {text, $sformatf(" %0d", procedure_frames[index])};
        wrong = procedure_frames.size() != last - first + 1;
        for (int index = 0; index < procedure_frames.size() && !wrong; index++)
            if (procedure_frames[index] != first + index) wrong = 1'b1;
        if (wrong)
            fail($sformatf("%s: the read procedure returned frames%s, expected %0d to %0d in frame order", rule,
                           text == "" ? " none" : text, first, last));
        else note($sformatf("read procedure returned frames %0d to %0d in frame order", first, last));
        procedure_frames.delete();
    endtask

`ifndef NETLIST
    // Publish frame 0's set during frame 1's capture, lose camera 0's clock at that moment, so that frame 1's drop
    // header follows at once, and answer 50 us later by the read procedure. Then reset the core with frame 2 in
    // evaluation and frame 3 in capture, and read both aborted headers the same way.
    realtime capture_started = 0.0;

    task automatic test_publish_then_drop();
        realtime limit;
        int      live;
        start(CAM0_EN);
        if (errors != 0) return;
        serving = 1'b0;
        cam0.first_line = cam0.first_line + cam0.tail_lines - 1;
        cam0.tail_lines = 1;

        // Publish frame 0 while frame 1 is captured, and pull the clock at the interrupt
        fork
            begin
                send_normal(0, 0);
                send_frame(0, 1, FRAME_HEIGHT, -1, DROP_LOST);
            end
            begin
                limit = $realtime + set_timeout_us * 1000.0;
                while (spi_irq_n && $realtime < limit) #100;
                if (spi_irq_n) begin
                    fail("frame 0's set was never published");
                    finish();
                end
                if (!(cam0.busy && cam0.frames_sent == 1)) fail("frame 0's set was published outside frame 1's capture");
                else note("frame 0's set published during frame 1's capture, camera 0 unplugged");
                cam0.unplug();
                fork
                    begin
                        #200000;
                        cam0.replug();
                    end
                    answer_interrupts(0, $realtime + 400000.0);
                join
            end
        join
        expect_procedure_frames(0, 1, "a drop header hid the set published before it");

        // Reset the core once frame 2's rows are written, while it is still evaluated and frame 3 is captured
        commit_config(2);
        $fdisplay(events, "aborted 0 %0d", frame_number[0]);
        $fdisplay(events, "aborted 0 %0d", frame_number[0] + 1);
        fork
            begin
                send_normal(0, 2);
                capture_started = $realtime;
                send_normal(0, 3);
            end
            begin
                wait (capture_started > 0.0);
                #300000;
                live = 0;
                for (int slot = 0; slot < 3; slot++)
                    if (dut.cameras[0].chain.control.slot_state[slot] == 2'd1
                        || dut.cameras[0].chain.control.slot_state[slot] == 2'd2) live++;
                if (live != 2) fail($sformatf("%0d frames in capture or evaluation at the core reset, 2 wanted", live));
                if (dut.cameras[0].chain.control.rows_outstanding) fail("frame 2's rows still outstanding at the core reset");
                note($sformatf("core reset with %0d frames in capture or evaluation", live));
                write_register(CONTROL, control_value | (32'(1) << (RESET_SHIFT + 2)));
                wait_reset_end(2, "CORE");
                answer_interrupts(0, $realtime + 1000000.0);
            end
        join
        expect_procedure_frames(2, 3, "a core reset's aborted headers were lost");
    endtask

    // Follow camera 0's window completions and frame ends in its core. A window is finished when it completes
    // before the cycle in which the dispatcher ends its frame.
    typedef struct packed {
        longint     cycle;
        logic [1:0] engine;
        logic [3:0] level;
        logic [7:0] column;
        logic [6:0] row;
    } edge_window_t;

    bit           edge_logging = 1'b0;
    bit           edge_dump = 1'b0;
    longint       edge_cycle = 0;
    longint       edge_complete [2] = '{-1, -1};
    longint       edge_end [2] = '{-1, -1};
    int           edge_aligned [2] = '{0, 0};
    int           edge_aligned_total = 0;
    int           edge_frames_ended = 0;
    longint       edge_last_offset = -1;
    edge_window_t edge_windows [2][$];

    task automatic edge_window(input int engine, input bit list, input logic [3:0] level, input logic [7:0] column,
                               input logic [6:0] row);
        edge_window_t window;
        window.cycle = edge_cycle;
        window.engine = 2'(engine);
        window.level = level;
        window.column = column;
        window.row = row;
        edge_windows[list].push_back(window);
    endtask

    task automatic edge_report(input bit list, input longint number);
        int     finished;
        int     file;
        edge_window_t window;
        finished = 0;
        if (edge_dump) file = $fopen($sformatf("%s/windows_%0d.txt", cases, number), "w");
        while (edge_windows[list].size() != 0) begin
            window = edge_windows[list].pop_front();
            if (edge_dump)
                $fdisplay(file, "%0d %0d %0d %0d %0d", window.cycle - edge_complete[list], window.engine, window.level,
                          window.column, window.row);
            // Count the windows completing from the ending cycle until the engines' stop arrives two cycles later
            if (edge_end[list] >= 0 && window.cycle >= edge_end[list] && window.cycle <= edge_end[list] + 2)
                edge_aligned[list]++;
            // Count every window an engine reported, because an engine reports nothing once its frame's stop arrives
            if (edge_end[list] >= 0) begin
                $fdisplay(events, "finished 0 %0d %0d %0d %0d", number, window.level, window.column, window.row);
                finished++;
            end
        end
        if (edge_dump) $fclose(file);
        edge_last_offset = edge_end[list] - edge_complete[list];
        $fdisplay(events, "ended 0 %0d %0d %0d %0d", number, finished, edge_aligned[list], edge_last_offset);
        note($sformatf("camera 0 frame %0d ended %0d cycles after FRAME_COMPLETE with %0d windows finished, %0d completing as it ended",
                       number, edge_last_offset, finished, edge_aligned[list]));
        edge_aligned_total += edge_aligned[list];
        edge_aligned[list] = 0;
        edge_end[list] = -1;
        edge_frames_ended++;
    endtask

    always @(posedge dut.clk_core) begin
        if (edge_logging) begin
            edge_cycle++;
            if (dut.cameras[0].chain.core.u_dispatcher.do_complete)
                edge_complete[dut.cameras[0].chain.core.u_dispatcher.entry_list[dut.cameras[0].chain.core.u_dispatcher.message_target]] = edge_cycle;
            if (dut.cameras[0].chain.core.u_dispatcher.do_ending)
                edge_end[dut.cameras[0].chain.core.u_dispatcher.entry_list[dut.cameras[0].chain.core.u_dispatcher.ending_entry]] = edge_cycle;
            if (dut.cameras[0].chain.core.g_engine[0].u_engine.window_done)
                edge_window(0, dut.cameras[0].chain.core.g_engine[0].u_engine.hit_list,
                            dut.cameras[0].chain.core.g_engine[0].u_engine.strip_level,
                            8'(dut.cameras[0].chain.core.g_engine[0].u_engine.column_base
                               + 8'(dut.cameras[0].chain.core.g_engine[0].u_engine.done_column)),
                            dut.cameras[0].chain.core.g_engine[0].u_engine.done_row);
            if (dut.cameras[0].chain.core.g_engine[1].u_engine.window_done)
                edge_window(1, dut.cameras[0].chain.core.g_engine[1].u_engine.hit_list,
                            dut.cameras[0].chain.core.g_engine[1].u_engine.strip_level,
                            8'(dut.cameras[0].chain.core.g_engine[1].u_engine.column_base
                               + 8'(dut.cameras[0].chain.core.g_engine[1].u_engine.done_column)),
                            dut.cameras[0].chain.core.g_engine[1].u_engine.done_row);
            if (dut.cameras[0].chain.core.g_engine[2].u_engine.window_done)
                edge_window(2, dut.cameras[0].chain.core.g_engine[2].u_engine.hit_list,
                            dut.cameras[0].chain.core.g_engine[2].u_engine.strip_level,
                            8'(dut.cameras[0].chain.core.g_engine[2].u_engine.column_base
                               + 8'(dut.cameras[0].chain.core.g_engine[2].u_engine.done_column)),
                            dut.cameras[0].chain.core.g_engine[2].u_engine.done_row);
            if (dut.cameras[0].chain.core.u_dispatcher.frame_end_valid
                && dut.cameras[0].chain.core.u_dispatcher.frame_end_ready)
                edge_report(dut.cameras[0].chain.core.u_dispatcher.frame_end.hit_list,
                            longint'(dut.cameras[0].chain.core.u_dispatcher.frame_end.frame_number));
        end
    end

    // Commit the staged set with a new deadline
    task automatic commit_deadline(input int deadline_us);
        logic [31:0] value;
        lock();
        host.write32(DEADLINE, 32'(deadline_us));
        host.write32(COMMIT, 32'h1);
        read_unlocked(COMMIT, value);
        unlock();
        if (value[7:0] != 8'(committed_set + 1))
            fail($sformatf("COMMIT reads set %0d, expected %0d", value[7:0], committed_set + 1));
        committed_set = int'(value[7:0]);
        $fdisplay(events, "commit %0d 1", committed_set);
        note($sformatf("DEADLINE %0d us committed as set %0d", deadline_us, committed_set));
    endtask

    task automatic test_deadline_edge();
        int frames;
        if (!$value$plusargs("edge_frames=%d", frames)) frames = 6;
        edge_dump = $test$plusargs("edge_dump");
        cam0.drifting = 1'b0;
        start(CAM0_EN);
        if (errors != 0) return;
        write_register(DISPLAY, 32'h3);
        edge_logging = 1'b1;
        for (int index = 0; index < frames; index++) begin
            $fdisplay(events, "edge 0 %0d", frame_number[0]);
            send_normal(0, 0);
        end
        wait_all(set_timeout_us);
        if (edge_aligned_total == 0)
            fail("no window completed as its frame ended, so the deadline's last window was not tested");
    endtask
`else
    task automatic test_publish_then_drop();
        fail("the publish_then_drop scenario probes the RTL and cannot run on a netlist");
    endtask

    task automatic test_deadline_edge();
        fail("the deadline_edge scenario probes the RTL and cannot run on a netlist");
    endtask
`endif

    // Follow each camera's pyramid writer against its starts. A write must land in the slot of the writer's last
    // start, before that frame is aborted and before every plane row of it is written, and the first write after
    // a start must be a row 0 of level 0. A write of a frame that never got a slot breaks the first two rules.
    // The writer still completes a command that waits for the channel as the abort comes, so that one command
    // may follow the abort.
`ifndef NETLIST
    int writer_faults [2] = '{0, 0};

    function automatic int level_plane_rows(input int level);
        int ratio_p [11] = '{1, 17, 7, 3, 1, 2, 7, 3, 1, 1, 3};
        int ratio_q [11] = '{1, 20, 10, 5, 2, 5, 20, 10, 4, 5, 20};
        return FRAME_HEIGHT / 2 * ratio_p[level] / ratio_q[level];
    endfunction

    task automatic writer_fault(input int camera, input string message);
        writer_faults[camera]++;
        if (writer_faults[camera] <= REPORTED_PER_RULE) fail($sformatf("camera %0d: %s", camera, message));
    endtask

    for (genvar camera = 0; camera < 2; camera++) begin : writer_grants
        localparam int ROW_WORDS = FRAME_WIDTH / 2 / 4;
        localparam int PLANE_WORDS = ((ROW_WORDS * FRAME_HEIGHT / 2 + PLANE_BLOCK - 1) / PLANE_BLOCK | 1) * PLANE_BLOCK;

        bit      live = 1'b0;
        bit      waiting_at_abort = 1'b0;
        bit      first_pending = 1'b0;
        int      slot = -1;
        string   ended = "before the writer's first start";
        realtime started = 0.0;

        always @(posedge dut.clk_sys) begin
            int address;
            int offset;
            bit written;
            bit accepted;

            // Check the write accepted in this cycle
            accepted = dut.cameras[camera].chain.cmd_valid[0] && dut.cameras[camera].chain.cmd_ready[0]
                       && dut.cameras[camera].chain.cmd_write[0];
            if (accepted) begin
                address = int'(dut.cameras[camera].chain.cmd_address[0]);
                offset = address % int'(SLOT_WORDS);
                if (!live && waiting_at_abort && address / int'(SLOT_WORDS) == slot)
                    waiting_at_abort = 1'b0;
                else if (!live)
                    writer_fault(camera, $sformatf("pyramid write at 0x%06x (slot %0d) %s, so no frame owns it",
                                                   address, address / int'(SLOT_WORDS), ended));
                else if (address / int'(SLOT_WORDS) != slot)
                    writer_fault(camera, $sformatf("pyramid write at 0x%06x lands in slot %0d, while the writer was started on slot %0d at %0.1f us",
                                                   address, address / int'(SLOT_WORDS), slot, started / 1000.0));
                else if (first_pending && (offset >= 10 * PLANE_WORDS || offset % PLANE_WORDS >= ROW_WORDS))
                    writer_fault(camera, $sformatf("first pyramid write after the start on slot %0d at %0.1f us lands at offset 0x%05x, not in row 0 of level 0",
                                                   slot, started / 1000.0, offset));
                first_pending = 1'b0;
            end

            // End the grant at an abort or once every plane row is written, and open it at a start
            written = 1'b1;
            for (int level = 0; level < 11; level++)
                if (int'(dut.cameras[camera].chain.rows_readable[level]) < level_plane_rows(level)) written = 1'b0;
            if (live && written) begin
                live = 1'b0;
                ended = $sformatf("after every plane row of the frame started on slot %0d was written", slot);
            end
            if (!dut.cameras[camera].chain.cmd_valid[0]) waiting_at_abort = 1'b0;
            if (dut.cameras[camera].chain.pyramid_abort) begin
                waiting_at_abort = live && dut.cameras[camera].chain.cmd_valid[0] && !accepted;
                live = 1'b0;
                ended = $sformatf("after the writer's frame on slot %0d was aborted at %0.1f us", slot,
                                  $realtime / 1000.0);
            end
            if (dut.cameras[camera].chain.writer_start) begin
                live = 1'b1;
                waiting_at_abort = 1'b0;
                first_pending = 1'b1;
                slot = int'(dut.cameras[camera].chain.writer_slot);
                started = $realtime;
            end
        end
    end
`endif

    // Follow each camera's frame messages into its core against the capture's frame starts. Every frame started
    // must reach the core once and in frame order, by its FRAME_START or by a FRAME_DROP without a slot, and every
    // slot message must fit the slot states that the messages taken and the SLOT_FREE returns give. A core reset
    // makes every slot unknown, and a frame whose message the reset emptied from the queue may then be missing.
    // The frames that the reset lost come back as FRAME_START followed at once by ABORT.
`ifndef NETLIST
    localparam int SLOT_IS_FREE = 0;
    localparam int SLOT_IS_CAPTURE = 1;
    localparam int SLOT_IS_EVALUATE = 2;
    localparam int SLOT_IS_DRAIN = 3;
    localparam int SLOT_IS_UNKNOWN = 4;
    localparam int MESSAGE_FAULTS_REPORTED = 8;

    int message_faults [2] = '{0, 0};
    int messages_taken [2] = '{0, 0};
    int frames_announced [2] = '{0, 0};
    int frames_replayed [2] = '{0, 0};

    function automatic string slot_state_name(input int state);
        case (state)
            SLOT_IS_FREE: return "free";
            SLOT_IS_CAPTURE: return "in capture";
            SLOT_IS_EVALUATE: return "in evaluation";
            SLOT_IS_DRAIN: return "draining";
            default: return "unknown";
        endcase
    endfunction

    task automatic message_fault(input int camera, input string message);
        message_faults[camera]++;
        if (message_faults[camera] <= MESSAGE_FAULTS_REPORTED)
            fail($sformatf("camera %0d frame messages: %s", camera, message));
    endtask

    for (genvar camera = 0; camera < 2; camera++) begin : message_order
        longint pending [$];
        bit     optional [$];
        int     state [3] = '{SLOT_IS_FREE, SLOT_IS_FREE, SLOT_IS_FREE};
        longint owner [3] = '{-1, -1, -1};
        int     capture = -1;
        bit     replaying = 1'b0;
        bit     deferred = 1'b0;
        int     deferred_slot = 0;
        longint deferred_frame = 0;
        longint last_replayed = -1;
        bit     busy_before = 1'b1;

        // Match an announced frame with the oldest frame start still due, passing over those that a core reset
        // may have lost
        task automatic announce(input longint number, input string how);
            int found;
            while (pending.size() != 0 && pending[0] != number && optional[0]) begin
                void'(pending.pop_front());
                void'(optional.pop_front());
            end
            frames_announced[camera]++;
            if (pending.size() != 0 && pending[0] == number) begin
                void'(pending.pop_front());
                void'(optional.pop_front());
                return;
            end
            found = -1;
            foreach (pending[index]) if (found < 0 && pending[index] == number) found = index;
            if (found < 0) begin
                message_fault(camera, $sformatf("%s of frame %0d, which has no frame start left to announce, so it was sent twice or out of order",
                                                how, number));
                return;
            end
            message_fault(camera, $sformatf("%s of frame %0d while frame %0d was due, so a message was lost or reordered",
                                            how, number, pending[0]));
            for (int index = 0; index <= found; index++) begin
                void'(pending.pop_front());
                void'(optional.pop_front());
            end
        endtask

        task automatic start_frame(input int slot, input longint number);
            if (capture >= 0)
                message_fault(camera, $sformatf("FRAME_START of frame %0d on slot %0d while frame %0d is still in capture on slot %0d",
                                                number, slot, owner[capture], capture));
            if (state[slot] != SLOT_IS_FREE && state[slot] != SLOT_IS_UNKNOWN)
                message_fault(camera, $sformatf("FRAME_START of frame %0d on slot %0d, which is %s with frame %0d",
                                                number, slot, slot_state_name(state[slot]), owner[slot]));
            announce(number, "FRAME_START");
            state[slot] = SLOT_IS_CAPTURE;
            owner[slot] = number;
            capture = slot;
        endtask

        task automatic take(input core_pkg::frame_message_t message);
            int     slot;
            int     found;
            longint number;
            slot = int'(message.slot);
            number = longint'(message.frame_number);
            messages_taken[camera]++;

            // Settle a FRAME_START that followed a core reset: an ABORT of its slot at once makes it the
            // announcement of a lost frame, unless the frame started after the reset began
            if (deferred) begin
                deferred = 1'b0;
                found = -1;
                foreach (pending[index]) if (found < 0 && pending[index] == deferred_frame && !optional[index]) found = index;
                if (message.kind == core_pkg::MESSAGE_ABORT && slot == deferred_slot && found < 0) begin
                    if (deferred_frame <= last_replayed)
                        message_fault(camera, $sformatf("lost frame %0d announced after frame %0d, against frame order",
                                                        deferred_frame, last_replayed));
                    last_replayed = deferred_frame;
                    frames_replayed[camera]++;
                    found = -1;
                    foreach (pending[index]) if (found < 0 && pending[index] == deferred_frame && optional[index]) found = index;
                    for (int index = 0; index <= found; index++) begin
                        void'(pending.pop_front());
                        void'(optional.pop_front());
                    end
                    state[slot] = SLOT_IS_DRAIN;
                    owner[slot] = deferred_frame;
                    return;
                end
                replaying = 1'b0;
                start_frame(deferred_slot, deferred_frame);
            end

            case (message.kind)
                core_pkg::MESSAGE_FRAME_START: begin
                    if (slot > 2) begin
                        message_fault(camera, $sformatf("FRAME_START of frame %0d without a slot", number));
                    end else if (replaying) begin
                        deferred = 1'b1;
                        deferred_slot = slot;
                        deferred_frame = number;
                    end else begin
                        start_frame(slot, number);
                    end
                end
                core_pkg::MESSAGE_FRAME_COMPLETE: begin
                    replaying = 1'b0;
                    if (capture != slot) begin
                        message_fault(camera, $sformatf("FRAME_COMPLETE on slot %0d, which is %s", slot,
                                                        slot > 2 ? "no slot" : slot_state_name(state[slot])));
                    end else begin
                        state[slot] = SLOT_IS_EVALUATE;
                        capture = -1;
                    end
                end
                core_pkg::MESSAGE_FRAME_DROP: begin
                    replaying = 1'b0;
                    if (slot == 3) begin
                        if (capture >= 0)
                            message_fault(camera, $sformatf("FRAME_DROP of frame %0d without a slot while frame %0d is in capture on slot %0d",
                                                            number, owner[capture], capture));
                        announce(number, "FRAME_DROP without a slot");
                    end else if (capture != slot || owner[slot] != number) begin
                        message_fault(camera, $sformatf("FRAME_DROP of frame %0d on slot %0d, which is %s with frame %0d",
                                                        number, slot, slot_state_name(state[slot]), owner[slot]));
                    end else begin
                        state[slot] = SLOT_IS_DRAIN;
                        capture = -1;
                    end
                end
                core_pkg::MESSAGE_ABORT: begin
                    // Accept an ABORT that crossed its slot's release, and one that ends a frame completed with
                    // detection disabled
                    replaying = 1'b0;
                    if (slot > 2 || state[slot] == SLOT_IS_DRAIN) begin
                        message_fault(camera, $sformatf("ABORT on slot %0d, which is %s", slot,
                                                        slot > 2 ? "no slot" : slot_state_name(state[slot])));
                    end else if (state[slot] == SLOT_IS_CAPTURE || state[slot] == SLOT_IS_EVALUATE) begin
                        if (capture == slot) capture = -1;
                        state[slot] = SLOT_IS_DRAIN;
                    end
                end
                core_pkg::MESSAGE_ROWS, core_pkg::MESSAGE_DEADLINE_CUT: begin
                    replaying = 1'b0;
                end
                default: message_fault(camera, $sformatf("message of unknown kind %0d", message.kind));
            endcase
        endtask

        task automatic release_slot(input int slot);
            if (state[slot] == SLOT_IS_FREE || state[slot] == SLOT_IS_CAPTURE)
                message_fault(camera, $sformatf("SLOT_FREE of slot %0d, which is %s with frame %0d", slot,
                                                slot_state_name(state[slot]), owner[slot]));
            state[slot] = SLOT_IS_FREE;
        endtask

        always @(posedge dut.clk_sys) begin
            // Make every slot unknown as a core reset begins
            if (dut.cameras[camera].chain.core_busy && !busy_before) begin
                if (deferred) begin
                    deferred = 1'b0;
                    start_frame(deferred_slot, deferred_frame);
                end
                for (int s = 0; s < 3; s++) state[s] = SLOT_IS_UNKNOWN;
                capture = -1;
                foreach (optional[index]) optional[index] = 1'b1;
                replaying = 1'b1;
                last_replayed = -1;
            end
            busy_before = dut.cameras[camera].chain.core_busy;

            if (dut.cameras[camera].chain.frame_start) begin
                pending.push_back(longint'(dut.cameras[camera].chain.frame_number));
                optional.push_back(1'b0);
            end

            // Take the message before the release of the same cycle, which frame control could not yet have seen
            if (dut.cameras[camera].chain.message_valid && dut.cameras[camera].chain.message_ready)
                take(dut.cameras[camera].chain.message);
            if (dut.cameras[camera].chain.slot_free_valid && dut.cameras[camera].chain.slot_free_ready)
                release_slot(int'(dut.cameras[camera].chain.slot_free));
        end

        // Fail half a cycle ahead of frame control's own check of a push into its full queue, which stops the run
        always @(negedge dut.clk_sys) begin
            if (!dut.cameras[camera].chain.control.core_reset_begins && dut.cameras[camera].chain.control.queue_push
                && !dut.cameras[camera].chain.control.queue_pop
                && int'(dut.cameras[camera].chain.control.queue_count) >= dut.cameras[camera].chain.control.QUEUE_DEPTH)
                message_fault(camera, $sformatf("frame control pushes a message of kind %0d into its full queue of %0d",
                                                dut.cameras[camera].chain.control.queue_message.kind,
                                                dut.cameras[camera].chain.control.QUEUE_DEPTH));
        end

        // Fail on frames started whose announcement has not reached the core
        task automatic check_announced();
            if (deferred) begin
                deferred = 1'b0;
                start_frame(deferred_slot, deferred_frame);
            end
            while (optional.size() != 0 && optional[0]) begin
                void'(pending.pop_front());
                void'(optional.pop_front());
            end
            if (pending.size() != 0)
                message_fault(camera, $sformatf("%0d frames started but never announced to the core, the first frame %0d",
                                                pending.size(), pending[0]));
            if (capture >= 0)
                message_fault(camera, $sformatf("frame %0d still in capture on slot %0d at the end", owner[capture],
                                                capture));
            note($sformatf("camera %0d: %0d frame messages taken, %0d frames announced in frame order, %0d lost frames announced again, %0d faults",
                           camera, messages_taken[camera], frames_announced[camera], frames_replayed[camera],
                           message_faults[camera]));
        endtask
    end
`endif

    // One camera at 24 MHz with 336 PCLK a line and VSYNC high for one line
    task automatic use_line_timing(input int first_line);
        cam0.drifting = 1'b0;
        cam0.line_blank = 16;
        cam0.vsync_lines = 1;
        cam0.first_line = first_line;
        cam0.tail_lines = 1;
    endtask

    // Answer each interrupt after the next of the given delays by the read procedure
    int answer_delays_us [$] = '{0};

    task automatic answer_after_delays(input int camera);
        int turn;
        turn = 0;
        forever begin
            wait (!spi_irq_n);
            #(real'(answer_delays_us[turn % answer_delays_us.size()]) * 1000.0);
            turn++;
            read_by_procedure(camera);
        end
    endtask

    // Send frames without a line, each a VSYNC pulse of 16 PCLK unless given and dropped by the next edge, whose
    // header a burst of publications may lose under the six-unread rule
    task automatic send_lineless(input int count, input int lines_apart, input int high_clocks = 16);
        for (int index = 0; index < count; index++) begin
            $fdisplay(events, "spare 0 %0d", frame_number[0]);
            send_vsync_only(0, high_clocks, lines_apart * (2 * FRAME_WIDTH + cam0.line_blank) - high_clocks - 1);
        end
    endtask

    // Fail unless the first set that the read procedure returned is frame 0's
    task automatic expect_first_read(input string rule);
        if (procedure_frames.size() == 0 || procedure_frames[0] != 0)
            fail($sformatf("%s: the read procedure returned frame %0d first, and frame 0's set was never read", rule,
                           procedure_frames.size() == 0 ? -1 : procedure_frames[0]));
        else note("read procedure returned frame 0's set first");
    endtask

`ifndef NETLIST
    realtime burst_vsync = 0.0;
    realtime burst_last_line = 0.0;

    // Send frame 0 and note its VSYNC and last line
    task automatic send_burst_frame(input int frame_file);
        int earlier;
        earlier = vsync_count;
        fork
            send_normal(0, frame_file);
            begin
                wait (vsync_count > earlier);
                burst_vsync = vsync_time;
                wait (lines_seen[0] == FRAME_HEIGHT);
                burst_last_line = $realtime;
            end
        join
    endtask

    // Fail unless frame 0 is still evaluated, as the drops of the burst must wait behind it
    task automatic expect_frame0_evaluated(input string when);
        if (edge_frames_ended != 0) fail($sformatf("frame 0 ended before %s, so no burst waits behind it", when));
        else note($sformatf("frame 0 still evaluated %0.1f us after its last line, %s", ($realtime - burst_last_line) / 1000.0, when));
    endtask

    // Frame 0 under a heavy set with DEADLINE 3,000 us, a light set committed during its capture for the frames
    // after it, and frame 1's VSYNC 3.8 ms after frame 0's, so that no deadline cut comes forward
    task automatic start_heavy_burst();
        start(CAM0_EN);
        if (errors != 0) return;
        serving = 1'b0;
        write_register(IRQ_ENABLE, 32'h1);
        edge_logging = 1'b1;
        use_line_timing(18);
        answer_delays_us = '{20, 80, 50, 35, 65};
        fork
            answer_after_delays(0);
        join_none
        $fdisplay(events, "edge 0 0");
        fork
            send_burst_frame(0);
            begin
                wait (vsync_count > 0);
                #500000;
                commit_config(2);
            end
        join
        note($sformatf("frame 0 sent, VSYNC at %0.1f us, last line at %0.1f us", burst_vsync / 1000.0,
                       burst_last_line / 1000.0));
        #(burst_vsync + 3800000.0 - $realtime);
    endtask

    // Frame 0 under a few never-rejecting trees, evaluated for some hundred microseconds after its last line,
    // with frame 1's VSYNC one line after that line and every interrupt answered at once
    task automatic start_light_burst();
        start(CAM0_EN);
        if (errors != 0) return;
        serving = 1'b0;
        write_register(IRQ_ENABLE, 32'h1);
        edge_logging = 1'b1;
        use_line_timing(3);
        answer_delays_us = '{0};
        fork
            answer_after_delays(0);
        join_none
        send_burst_frame(0);
    endtask

    // Send the good frame once frame 0 has ended and its set is published, then wait for the good frame's set
    task automatic send_after_frame0(input int frame_file);
        wait (edge_frames_ended > 0);
        wait (!spi_irq_n);
        note($sformatf("frame 0 ended, first publication %0.1f us after its last line",
                       ($realtime - burst_last_line) / 1000.0));
        #100000;
        cam0.first_line = 3;
        send_normal(0, frame_file);
        wait_all(set_timeout_us);
    endtask

    // Seven frames without a line follow a frame still evaluated 3 ms after its last line, so that six drop
    // headers are published within microseconds of its set, and the host answers 20 to 80 us after each
    // interrupt. Frame 0's set has records and must be read, and so must the good frame's after it.
    task automatic test_drop_burst_records();
        int count;
        if (!$value$plusargs("lineless=%d", count)) count = 7;
        start_heavy_burst();
        if (errors != 0) return;
        send_lineless(count, 1);
        expect_frame0_evaluated("the last frame without a line started");
        send_after_frame0(1);
        expect_first_read("a burst of drop headers lost an unread set with records");
    endtask

    // The same with a few trees: frame 0 is evaluated for some hundred microseconds after its last line, seven
    // frames without a line come two lines apart in that time, and the host answers every interrupt at once
    task automatic test_drop_burst_light();
        int count;
        if (!$value$plusargs("lineless=%d", count)) count = 7;
        start_light_burst();
        if (errors != 0) return;
        send_lineless(count, 2);
        expect_frame0_evaluated("the last frame without a line started");
        send_after_frame0(1);
        expect_first_read("a burst of drop headers lost an unread set with records");
    endtask

    // Check the good frame after the burst: evaluated, its slot must hold its own pyramid; dropped, its header
    // alone is checked, and the writer checks above catch any cell of it written
    task automatic check_waiting_frame(input longint number);
        logic [15:0] flags;
        flags = {held[5], held[4]};
        if (longint'({held[3], held[2], held[1], held[0]}) != number) begin
            fail($sformatf("the last set read is not frame %0d's", number));
            return;
        end
        if (flags[7:6] != 2'd0) begin
            note($sformatf("frame %0d dropped with reason %0d after waiting for a slot", number, flags[7:6]));
            return;
        end
        if (!frame_slot.exists(number)) begin
            fail($sformatf("frame %0d was evaluated, but no FRAME_START of it was seen", number));
            return;
        end
        #200000;
        sdram_a.dump($sformatf("%s/sdram_a_frame%0d.hex", cases, number), frame_slot[number] * int'(SLOT_WORDS),
                     int'(SLOT_WORDS));
        $fdisplay(events, "slotdump 0 %0d %0d sdram_a_frame%0d.hex", number, frame_slot[number], number);
    endtask

    // Six frames without a line, one line apart, make frames wait for a slot while frame 0 is evaluated, and the
    // good frame 7 follows them. Frame 7 must be written only into a slot that it owns, from its first row, and
    // match the model, or be dropped with no cell of it written.
    task automatic test_short_frames_slot();
        start_heavy_burst();
        if (errors != 0) return;
        send_lineless(6, 1);
        expect_frame0_evaluated("the good frame started");
        cam0.first_line = 3;
        $fdisplay(events, "either 0 %0d", frame_number[0]);
        send_normal(0, 1);
        wait_all(set_timeout_us);
        check_waiting_frame(7);
        note($sformatf("pyramid writer: %0d writes outside its grants", writer_faults[0]));
    endtask

    // The same with a few trees and seven frames without a line, two lines apart, within frame 0's evaluation
    task automatic test_short_frames_light();
        start_light_burst();
        if (errors != 0) return;
        send_lineless(7, 2);
        expect_frame0_evaluated("the good frame started");
        $fdisplay(events, "either 0 %0d", frame_number[0]);
        send_normal(0, 1);
        wait_all(set_timeout_us);
        check_waiting_frame(8);
        note($sformatf("pyramid writer: %0d writes outside its grants", writer_faults[0]));
    endtask


    // Dump the slot of a good frame evaluated after a burst, for comparison with the model's pyramid
    task automatic dump_good_slot(input longint number);
        string name;
        if (!frame_slot.exists(number)) begin
            fail($sformatf("frame %0d was evaluated, but no FRAME_START of it was seen", number));
            return;
        end
        name = $sformatf("sdram_a_frame%0d.hex", number);
        sdram_a.dump($sformatf("%s/%s", cases, name), frame_slot[number] * int'(SLOT_WORDS), int'(SLOT_WORDS));
        $fdisplay(events, "slotdump 0 %0d %0d %s", number, frame_slot[number], name);
    endtask

    // Dump the slot of an evaluated frame as soon as its set is read, before a later frame may reuse the slot
    task automatic dump_when_read(input longint number);
        logic [15:0] flags;
        wait (last_frame_read[0] >= number);
        flags = {held[5], held[4]};
        if (last_frame_read[0] == number && flags[7:6] == 2'd0) dump_good_slot(number);
    endtask

    // Check a good frame after the burst by the header that the procedure read: dropped for want of a slot where
    // allowed, else evaluated
    task automatic check_good_frame(input longint number, input bit may_wait);
        logic [15:0] flags;
        if (!procedure_flags.exists(number)) begin
            fail($sformatf("the read procedure never returned the header of good frame %0d", number));
            return;
        end
        flags = procedure_flags[number];
        if (flags[7:6] == 2'd0) note($sformatf("good frame %0d evaluated, flags 0x%04x", number, flags));
        else if (may_wait && flags[7:6] == 2'(DROP_SHORT))
            note($sformatf("good frame %0d dropped with DROP_SHORT after waiting for a slot", number));
        else fail($sformatf("good frame %0d dropped with reason %0d, where it must be evaluated%s", number,
                            flags[7:6], may_wait ? " or dropped with DROP_SHORT" : ""));
    endtask

    // Fail unless every header that the procedure returned comes later in frame order than the one before
    task automatic expect_increasing_reads();
        string text;
        bit    wrong;
        text = "";
        wrong = 1'b0;
        foreach (procedure_frames[index]) begin
            text = {text, $sformatf(" %0d", procedure_frames[index])};
            if (index > 0 && procedure_frames[index] <= procedure_frames[index - 1]) wrong = 1'b1;
        end
        if (wrong) fail($sformatf("headers read out of frame order or twice:%s", text));
        else note($sformatf("%0d headers read in frame order:%s", procedure_frames.size(), text));
    endtask

    // Fifty frames without a line, their VSYNC edges one line apart and each high for half a line, follow a frame
    // still evaluated 3 ms after its last line, so the drops outnumber what the core's header queue and table
    // hold. Two good frames follow with 280 us from last HREF to first HREF. Every frame must reach the core in
    // frame order, every header must be read in frame order, and the second good frame must be bit-exact.
    task automatic test_drop_flood();
        int     count;
        longint first_good;
        if (!$value$plusargs("lineless=%d", count)) count = 50;
        start_heavy_burst();
        if (errors != 0) return;
        send_lineless(count, 1, (2 * FRAME_WIDTH + cam0.line_blank) / 2);
        expect_frame0_evaluated("the last frame without a line started");

        // Send the good frames with the usual blanking
        cam0.first_line = 3;
        cam0.tail_lines = int'($ceil(280.0 * 24.0 / real'(2 * FRAME_WIDTH + cam0.line_blank))) - cam0.first_line;
        first_good = frame_number[0];
        $fdisplay(events, "either 0 %0d", first_good);
        fork
            dump_when_read(first_good);
        join_none
        send_normal(0, 1);
        send_normal(0, 2);
        wait_all(set_timeout_us);

        // Check the reads, the good frames and the messages
        expect_first_read("the burst lost or reordered frame 0's set");
        expect_increasing_reads();
        check_good_frame(first_good, 1'b1);
        check_good_frame(first_good + 1, 1'b0);
        if (procedure_flags.exists(first_good + 1) && procedure_flags[first_good + 1][7:6] == 2'd0)
            dump_good_slot(first_good + 1);
        message_order[0].check_announced();
        note($sformatf("pyramid writer: %0d writes outside its grants", writer_faults[0]));
    endtask

`else
    task automatic test_drop_burst_records();
        fail("the drop_burst_records scenario probes the RTL and cannot run on a netlist");
    endtask

    task automatic test_drop_flood();
        fail("the drop_flood scenario probes the RTL and cannot run on a netlist");
    endtask

    task automatic test_drop_burst_light();
        fail("the drop_burst_light scenario probes the RTL and cannot run on a netlist");
    endtask

    task automatic test_short_frames_slot();
        fail("the short_frames_slot scenario probes the RTL and cannot run on a netlist");
    endtask

    task automatic test_short_frames_light();
        fail("the short_frames_light scenario probes the RTL and cannot run on a netlist");
    endtask
`endif

    // Camera 1 publishes frame 0 during frame 1's capture. Before the interrupt is answered, the host reads the
    // last 16 bytes of camera 0's window, camera 1's clock stops for 200 us, and the host answers 50 us after
    // the interrupt by the read procedure, which must return frame 0's set and then frame 1's header.
    task automatic test_read_past_window();
        realtime limit;
        realtime interrupt;
        bit      nonzero;
        start(CAM1_EN);
        if (errors != 0) return;
        serving = 1'b0;
        cam1.first_line = cam1.first_line + cam1.tail_lines - 1;
        cam1.tail_lines = 1;
        fork
            begin
                send_normal(1, 0);
                send_frame(1, 1, FRAME_HEIGHT, -1, DROP_LOST);
            end
            begin
                limit = $realtime + set_timeout_us * 1000.0;
                while (spi_irq_n && $realtime < limit) #100;
                if (spi_irq_n) begin
                    fail("frame 0's set was never published");
                    finish();
                end
                interrupt = $realtime;
                if (!(cam1.busy && cam1.frames_sent == 1)) fail("frame 0's set was published outside frame 1's capture");
                else note("frame 0's set published during frame 1's capture");

                // Read to the end of camera 0's window
                lock();
                host.read_bytes(RECORDS1 - 16'd16, 16);
                unlock();
                nonzero = 1'b0;
                for (int index = 0; index < 16; index++) if (host.payload[index] != 8'h00) nonzero = 1'b1;
                if (host.turnaround != ACCEPTED || nonzero)
                    fail($sformatf("bytes 0x%04x to 0x%04x read with turnaround 0x%02x and not all zero", RECORDS1 - 16'd16,
                                   RECORDS1 - 16'd1, host.turnaround));
                else note($sformatf("bytes 0x%04x to 0x%04x read as zero, camera 1 unplugged", RECORDS1 - 16'd16,
                                    RECORDS1 - 16'd1));
                cam1.unplug();
                fork
                    begin
                        #200000;
                        cam1.replug();
                    end
                    begin
                        #(interrupt + 50000.0 - $realtime);
                        read_by_procedure(1);
                        answer_interrupts(1, $realtime + 400000.0);
                    end
                join
            end
        join
        expect_procedure_frames(0, 1, "a read past camera 0's window took frame 0's set from the host");
        wait_all(set_timeout_us);
    endtask

    // Follow camera 0's slot and buffer rules at the ports of its frame control: a preemption is an ABORT
    // outside a core reset, a drop without a slot names slot 3, and a buffer is taken from another frame when
    // its owner was neither dropped nor published
    int probe_preempted = 0;
    int probe_unslotted = 0;
    int probe_taken = 0;
    int probe_taken_while_read = 0;

`ifndef NETLIST
    int      probe_started = 0;
    int      probe_published = 0;
    int      probe_owner [4] = '{-1, -1, -1, -1};
    int      probe_capture_buffer = -1;

    always @(posedge dut.clk_sys) begin
        if (dut.cameras[0].chain.message_valid && dut.cameras[0].chain.message_ready
            && !dut.cameras[0].chain.core_in_reset) begin
            if (dut.cameras[0].chain.message.kind == core_pkg::MESSAGE_ABORT) probe_preempted++;
            if (dut.cameras[0].chain.message.kind == core_pkg::MESSAGE_FRAME_DROP
                && dut.cameras[0].chain.message.slot == 2'd3) probe_unslotted++;
        end
        if (dut.cameras[0].chain.published && !dut.cameras[0].chain.core_in_reset) probe_published++;
        if (dut.cameras[0].chain.frame_drop && probe_capture_buffer >= 0) begin
            probe_owner[probe_capture_buffer] = -1;
            probe_capture_buffer = -1;
        end
        if (dut.cameras[0].chain.frame_complete) probe_capture_buffer = -1;
        if (dut.cameras[0].chain.rgb_start) begin
            int buffer;
            buffer = int'(dut.cameras[0].chain.rgb_buffer);
            if (probe_owner[buffer] >= probe_published) begin
                probe_taken++;
                if (dut.cameras[0].chain.hold_valid && dut.cameras[0].chain.newest_valid
                    && dut.cameras[0].chain.hold_buffer != dut.cameras[0].chain.newest_buffer)
                    probe_taken_while_read++;
                if (test_name == "overload")
                    note($sformatf("probe: buffer %0d taken from unpublished frame %0d of camera 0", buffer,
                                   probe_owner[buffer]));
            end
            probe_owner[buffer] = probe_started;
            probe_capture_buffer = buffer;
            probe_started++;
        end
    end
`endif

    task automatic test_cascade();
        start(CAM0_EN | CAM1_EN);
        if (errors != 0) return;
        fork
            send_normal(0, 0);
            send_normal(1, 1);
        join
        wait_all(set_timeout_us);
    endtask

    // Lined frame on camera 0 overflows both the hit list and the records, the plain one on camera 1 the hits
    task automatic test_overflow();
        start(CAM0_EN | CAM1_EN);
        if (errors != 0) return;
        fork
            send_normal(0, 0);
            send_normal(1, 1);
        join
        wait_all(set_timeout_us);
    endtask

    // Start a camera 0 frame with a VSYNC pulse of one PCLK, so that the next rising edge drops it at once
    task automatic send_pulse_frame();
        int number;
        number = frame_number[0];
        frame_number[0]++;
        $fdisplay(events, "frame 0 %0d 0 %0d %0d %0d", number, committed_set, DROP_SHORT, long_pending[0]);
        long_pending[0] = 1'b0;
        last_sent[0] = number;
        @(negedge cam0.pclk);
        cam0.vsync = 1'b1;
        @(negedge cam0.pclk);
        cam0.vsync = 1'b0;
        note($sformatf("camera 0 frame %0d started by a VSYNC pulse of one PCLK", number));
    endtask

    // Time the monitor's frames from its first active line after reset. The reader takes the newest displayable
    // frame at line 480 and holds it until it has fetched the image, about 160 lines later at 160x120.
    realtime monitor_first_line = -1.0;

    always @(posedge mon_de) if (monitor_first_line < 0.0) monitor_first_line = $realtime;

    function automatic realtime next_monitor_take(input realtime after);
        realtime take;
        take = monitor_first_line + 480.0 * 32000.0;
        while (take < after) take += 521.0 * 32000.0;
        return take;
    endfunction

    // Send a camera 0 frame whose period, from its VSYNC to the next, lasts about the given time, by lengthening
    // the blanking before its first line
    task automatic send_period(input int frame_file, input real period_us);
        real line_us;
        int  first_line;
        first_line = cam0.first_line;
        line_us = real'(2 * FRAME_WIDTH + cam0.line_blank) / 24.0;
        cam0.first_line = int'(period_us / line_us) - FRAME_HEIGHT - cam0.tail_lines;
        send_normal(0, frame_file);
        cam0.first_line = first_line;
    endtask

    // Overload camera 0's slots and buffers with a camera whose frame period shortens abruptly. A frame's
    // deadline ends at most its own period less the reserve R after its last line, so three frames stay in
    // evaluation only while each period is shorter than the one before by more than R. A long dark frame sets
    // a long deadline for a long bright frame, which runs every tree of every window and holds the engines
    // until a second, shorter bright frame is nearly captured. That frame then holds them while two shorter
    // dark frames complete behind it, so the next frame start finds three frames in evaluation and preempts
    // it. The new frame is a VSYNC pulse, dropped by the next VSYNC while the preempted slot drains. The
    // monitor takes the long dark frame shortly before the long bright one is published, so the start of the
    // last dark frame finds two frames unpublished while the monitor reads a third.
    task automatic test_overload();
        real     line_us;
        real     reserve_us;
        real     short_us;
        real     middle_us;
        real     bright_us;
        real     long_us;
        realtime take;
        realtime lead;
        start(CAM0_EN);
        if (errors != 0) return;
`ifdef NETLIST
        fail("the overload scenario follows frame control's ports and runs on the RTL only");
        return;
`endif
        write_register(DISPLAY, 32'h2);
        wait (monitor_first_line >= 0.0);

        // Derive the periods from the shortest one. The gap from a frame's last line to the next VSYNC is its
        // tail, and each frame must outlive the periods of the frames behind it by R and a margin.
        line_us = real'(2 * FRAME_WIDTH + cam0.line_blank) / 24.0;
        reserve_us = 2200.0 * real'(FRAME_HEIGHT) / 480.0;
        short_us = real'(frame_time_us);
        middle_us = short_us + reserve_us + real'(cam0.tail_lines) * line_us + 200.0;
        bright_us = middle_us + short_us + reserve_us + real'(cam0.tail_lines) * line_us + 600.0;
        long_us = bright_us + 600.0;
        note($sformatf("periods of %0.0f, %0.0f, %0.0f and %0.0f us", long_us, bright_us, middle_us, short_us));

        // Start so that the monitor takes a frame 5.6 ms after the shorter bright frame starts, while the long
        // one, which ends about 6.6 ms after that start, is still in evaluation
        lead = (2.0 * long_us + 5600.0) * 1000.0;
        take = next_monitor_take($realtime + lead + 100000.0);
        note($sformatf("monitor takes a frame at %0.1f us", take / 1000.0));
        #(take - lead - $realtime);
        send_period(2, long_us);
        $fdisplay(events, "late 0 %0d", frame_number[0]);
        send_period(0, long_us);
        $fdisplay(events, "preempted 0 %0d", frame_number[0]);
        send_period(0, bright_us);
        $fdisplay(events, "late 0 %0d", frame_number[0]);
        send_period(1, middle_us);

        // Leave the set of the frame just ahead of the dropped one out of the comparison
        log_skip(0, frame_number[0]);
        send_normal(0, 2);
        send_pulse_frame();
        send_normal(0, 1);
        wait_all(set_timeout_us);
        note($sformatf("probe: %0d preempted, %0d dropped without a slot, %0d buffers taken (%0d while the monitor read an older frame)",
                       probe_preempted, probe_unslotted, probe_taken, probe_taken_while_read));
        if (probe_preempted == 0) fail("no frame was preempted");
        if (probe_unslotted == 0) fail("no frame was dropped without a slot");
        if (probe_taken_while_read == 0) fail("no buffer was taken while the monitor read an older frame");
    endtask

    // Send three frames with the nominal blanking and three with the shortest, with DEADLINE at 65,535 so that the
    // period sets every deadline, and check that each record set is read within its frame's period of its last line.
    // The model never finishes a frame in time, so every frame ends at its deadline.
    realtime blanking_start [$];
    realtime blanking_last_line [$];
    int      blanking_checked = 0;

    task automatic watch_blanking();
        int lines;
        fork
            forever begin
                @(posedge cam0.vsync);
                blanking_start.push_back($realtime);
                lines = 0;
            end
            forever begin
                @(negedge cam0.href);
                lines++;
                if (lines == FRAME_HEIGHT) blanking_last_line.push_back($realtime);
            end
        join_none
    endtask

    task automatic check_blanking();
        longint  seen;
        int      number;
        realtime period;
        realtime late;
        seen = -1;
        forever begin
            #500;
            if (last_frame_read[0] == seen) continue;
            seen = last_frame_read[0];
            number = int'(seen);
            if (number >= blanking_last_line.size() || (number + 1 >= blanking_start.size() && number < 1)) begin
                fail($sformatf("set of frame %0d read before its last line was seen", number));
                continue;
            end
            if (number + 1 < blanking_start.size()) period = blanking_start[number + 1] - blanking_start[number];
            else period = blanking_start[number] - blanking_start[number - 1];
            late = $realtime - blanking_last_line[number] - period;
            if (late > 0.0)
                fail($sformatf("set of frame %0d read %0.1f us after its last line, %0.1f us after its period of %0.1f us",
                               number, ($realtime - blanking_last_line[number]) / 1000.0, late / 1000.0,
                               period / 1000.0));
            else
                note($sformatf("set of frame %0d read %0.1f us after its last line, %0.1f us inside its period of %0.1f us",
                               number, ($realtime - blanking_last_line[number]) / 1000.0, -late / 1000.0,
                               period / 1000.0));
            blanking_checked++;
        end
    endtask

    task automatic test_blanking();
        start(CAM0_EN);
        if (errors != 0) return;
        watch_blanking();
        fork
            check_blanking();
        join_none
        cam0.line_blank = 288;
        cam0.vsync_lines = 3;
        cam0.first_line = 17;
        cam0.tail_lines = 13;
        for (int index = 0; index < 6; index++) begin
            if (index == 3) use_short_blanking();
            $fdisplay(events, "deadline 0 %0d", index);
            send_normal(0, index);
        end
        wait_all(set_timeout_us * 6);
        #1000;
        if (blanking_checked != 6) fail($sformatf("%0d of 6 record sets checked against their period", blanking_checked));
    endtask

    // Send frames back to back on both cameras at the nominal PCLK, camera 0 on the monitor, and log the
    // figures of every frame
    task automatic test_full_length();
        int frames;
        if (!$value$plusargs("frames=%d", frames)) frames = 5;
        cam0.drifting = 1'b0;
        cam1.drifting = 1'b0;
        report_figures = 1'b1;
        start(CAM0_EN | CAM1_EN);
        if (errors != 0) return;
        write_register(DISPLAY, 32'h2);
        fork
            for (int index = 0; index < frames; index++) send_normal(0, index % 12);
            for (int index = 0; index < frames; index++) send_normal(1, index % 12);
        join
        wait_all(set_timeout_us);
        note($sformatf("%0d frames per camera sent and read", frames));
    endtask

    task automatic run_test(input string name);
        case (name)
            "smoke": test_smoke();
            "monitor": test_monitor();
            "drift": test_drift();
            "malformed": test_malformed();
            "unplug": test_unplug();
            "commit": test_commit();
            "model_refused": test_model_refused();
            "descriptor_range": test_descriptor_range();
            "resets": test_resets();
            "hold": test_hold();
            "bandread": test_bandread();
            "boundary": test_boundary();
            "cascade": test_cascade();
            "overflow": test_overflow();
            "overload": test_overload();
            "publish_then_drop": test_publish_then_drop();
            "deadline_edge": test_deadline_edge();
            "drop_burst_records": test_drop_burst_records();
            "drop_burst_light": test_drop_burst_light();
            "read_past_window": test_read_past_window();
            "short_frames_slot": test_short_frames_slot();
            "short_frames_light": test_short_frames_light();
            "drop_flood": test_drop_flood();
            "blanking": test_blanking();
            "detect_enable": test_detect_enable();
            "drop_tail": test_drop_tail();
            "reset_before_pixels": test_reset_before_pixels();
            "drop_last_line": test_drop_last_line();
            "first_cycle": test_first_cycle();
            "display_switch": test_display_switch();
            "full_length": test_full_length();
            default: fail($sformatf("unknown test %s", name));
        endcase
    endtask
