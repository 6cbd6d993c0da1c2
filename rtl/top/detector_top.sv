// Detector top level


module detector_top #(
    parameter int FRAME_WIDTH = 640,
    parameter int FRAME_HEIGHT = 480
) (
    input  logic        clk_osc,
    input  logic        reset_n,

    // Cameras
    input  logic        cam0_pclk,
    input  logic [7:0]  cam0_data,
    input  logic        cam0_href,
    input  logic        cam0_vsync,
    output logic        cam0_reset_n,
    output logic        cam0_pwdn,
    input  logic        cam1_pclk,
    input  logic [7:0]  cam1_data,
    input  logic        cam1_href,
    input  logic        cam1_vsync,
    output logic        cam1_reset_n,
    output logic        cam1_pwdn,

    // Host port
    input  logic        spi_cs_n,
    input  logic        spi_sclk,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic        spi_irq_n,

    // Monitor
    output logic        mon_pclk,
    output logic [7:0]  mon_r,
    output logic [7:0]  mon_g,
    output logic [7:0]  mon_b,
    output logic        mon_hsync,
    output logic        mon_vsync,
    output logic        mon_de,

    output logic [3:0]  led,

    // SDRAM A
    output logic        sdram_a_clk,
    output logic        sdram_a_cke,
    output logic        sdram_a_cs_n,
    output logic        sdram_a_ras_n,
    output logic        sdram_a_cas_n,
    output logic        sdram_a_we_n,
    output logic [1:0]  sdram_a_ba,
    output logic [12:0] sdram_a_addr,
    inout  wire  [31:0] sdram_a_dq,
    output logic [3:0]  sdram_a_dqm,

    // SDRAM B
    output logic        sdram_b_clk,
    output logic        sdram_b_cke,
    output logic        sdram_b_cs_n,
    output logic        sdram_b_ras_n,
    output logic        sdram_b_cas_n,
    output logic        sdram_b_we_n,
    output logic [1:0]  sdram_b_ba,
    output logic [12:0] sdram_b_addr,
    inout  wire  [31:0] sdram_b_dq,
    output logic [3:0]  sdram_b_dqm
);

    // Clocks
    logic clk_sys;
    logic clk_core;
    logic clk_pix;
    logic clk_sdram_shift;
    logic pll_locked;

    clock_generator clocks (
        .clk_osc(clk_osc),
        .clk_sys(clk_sys),
        .clk_core(clk_core),
        .clk_pix(clk_pix),
        .clk_sdram_shift(clk_sdram_shift),
        .locked(pll_locked)
    );

    // Resets
    logic       rst_sys;
    logic       rst_core;
    logic       rst_pix;
    logic       rst_pix_raster;
    logic [3:0] reset_request;
    logic [3:0] reset_busy;
    logic [3:0] ports_idle;

    // Capture resets and drains each camera itself, so the sequencer's camera outputs are partly unread
    /* verilator lint_off UNUSEDSIGNAL */
    logic [1:0] rst_camera;
    logic [3:0] ports_closed;
    logic [3:0] sys_half_reset;
    logic [3:0] domain_hold;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [1:0] camera_lost;
    logic [1:0] camera_restart;

    reset_control resets (
        .clk_sys(clk_sys),
        .clk_core(clk_core),
        .clk_pix(clk_pix),
        .clk_camera({cam1_pclk, cam0_pclk}),
        .reset_n(reset_n),
        .pll_locked(pll_locked),
        .reset_request(reset_request),
        .camera_lost(camera_lost),
        .ports_idle(ports_idle),
        .ports_closed(ports_closed),
        .reset_busy(reset_busy),
        .sys_half_reset(sys_half_reset),
        .domain_hold(domain_hold),
        .camera_restart(camera_restart),
        .rst_sys(rst_sys),
        .rst_core(rst_core),
        .rst_pix(rst_pix),
        .rst_pix_raster(rst_pix_raster),
        .rst_camera(rst_camera)
    );

    // Camera pins
    logic [7:0] camera0_data;
    logic       camera0_href;
    logic       camera0_vsync;
    logic [7:0] camera1_data;
    logic       camera1_href;
    logic       camera1_vsync;

    camera_pads camera0_pads (
        .pclk(cam0_pclk), .data_pin(cam0_data), .href_pin(cam0_href), .vsync_pin(cam0_vsync),
        .data(camera0_data), .href(camera0_href), .vsync(camera0_vsync)
    );

    camera_pads camera1_pads (
        .pclk(cam1_pclk), .data_pin(cam1_data), .href_pin(cam1_href), .vsync_pin(cam1_vsync),
        .data(camera1_data), .href(camera1_href), .vsync(camera1_vsync)
    );

    // SDRAM pins, registered in their I/O cells
    logic        sdram_cke [2];
    logic        sdram_cs_n [2];
    logic        sdram_ras_n [2];
    logic        sdram_cas_n [2];
    logic        sdram_we_n [2];
    logic [1:0]  sdram_ba [2];
    logic [12:0] sdram_addr [2];
    logic [3:0]  sdram_dqm [2];
    logic [31:0] sdram_dq_out [2];
    logic        sdram_dq_oe [2];
    logic [31:0] sdram_dq_in [2];

    sdram_pads sdram_a_pads (
        .clk_sys(clk_sys), .clk_sdram_shift(clk_sdram_shift), .rst_sys(rst_sys),
        .cke(sdram_cke[0]), .cs_n(sdram_cs_n[0]), .ras_n(sdram_ras_n[0]), .cas_n(sdram_cas_n[0]),
        .we_n(sdram_we_n[0]), .ba(sdram_ba[0]), .addr(sdram_addr[0]), .dqm(sdram_dqm[0]),
        .dq_out(sdram_dq_out[0]), .dq_drive(sdram_dq_oe[0]), .dq_in(sdram_dq_in[0]),
        .sdram_clk(sdram_a_clk), .sdram_cke(sdram_a_cke), .sdram_cs_n(sdram_a_cs_n),
        .sdram_ras_n(sdram_a_ras_n), .sdram_cas_n(sdram_a_cas_n), .sdram_we_n(sdram_a_we_n),
        .sdram_ba(sdram_a_ba), .sdram_addr(sdram_a_addr), .sdram_dqm(sdram_a_dqm),
        .sdram_dq(sdram_a_dq)
    );

    sdram_pads sdram_b_pads (
        .clk_sys(clk_sys), .clk_sdram_shift(clk_sdram_shift), .rst_sys(rst_sys),
        .cke(sdram_cke[1]), .cs_n(sdram_cs_n[1]), .ras_n(sdram_ras_n[1]), .cas_n(sdram_cas_n[1]),
        .we_n(sdram_we_n[1]), .ba(sdram_ba[1]), .addr(sdram_addr[1]), .dqm(sdram_dqm[1]),
        .dq_out(sdram_dq_out[1]), .dq_drive(sdram_dq_oe[1]), .dq_in(sdram_dq_in[1]),
        .sdram_clk(sdram_b_clk), .sdram_cke(sdram_b_cke), .sdram_cs_n(sdram_b_cs_n),
        .sdram_ras_n(sdram_b_ras_n), .sdram_cas_n(sdram_b_cas_n), .sdram_we_n(sdram_b_we_n),
        .sdram_ba(sdram_b_ba), .sdram_addr(sdram_b_addr), .sdram_dqm(sdram_b_dqm),
        .sdram_dq(sdram_b_dq)
    );

    // Monitor
    logic [1:0]  display_select;
    logic [1:0]  newest_valid;
    logic [1:0]  newest_buffer [2];
    logic [31:0] newest_frame [2];
    logic        monitor_hold_valid;
    logic        monitor_hold_camera;
    logic [1:0]  monitor_hold_buffer;
    logic [1:0]  monitor_grant;
    logic        monitor_grant_start;
    logic [1:0]  monitor_grant_buffer;
    logic [1:0]  monitor_port_busy;
    logic [1:0]  monitor_read_valid;
    logic [31:0] monitor_read_data [2];
    logic        monitor_port_idle;
    logic [1:0]  box_valid;
    logic [1:0]  box_ready;
    logic [1:0]  box_frame;
    logic [1:0]  box_last;
    logic [1:0]  box_empty;
    logic [63:0] box_data [2];

    // Copy the monitor's sys half reset and port close beside the monitor
    logic monitor_sys_rst;
    logic monitor_closed;

    reset_sync #(.STAGES(2)) monitor_sys_reset (
        .clk(clk_sys), .rst_in(sys_half_reset[3]), .rst_out(monitor_sys_rst)
    );

    (* keep *) always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) monitor_closed <= 1'b1;
        else         monitor_closed <= ports_closed[3];
    end

    monitor #(.FRAME_WIDTH(FRAME_WIDTH), .FRAME_HEIGHT(FRAME_HEIGHT)) display (
        .clk_pix(clk_pix), .rst_pix(rst_pix), .rst_raster(rst_pix_raster),
        .clk_sys(clk_sys), .rst_sys_half(monitor_sys_rst),
        .clk_core(clk_core), .rst_core(rst_core),
        .ports_closed(monitor_closed), .display_select(display_select),
        .newest_valid(newest_valid), .newest_buffer(newest_buffer), .newest_frame(newest_frame),
        .hold_valid(monitor_hold_valid), .hold_camera(monitor_hold_camera), .hold_buffer(monitor_hold_buffer),
        .burst_grant(monitor_grant), .burst_start(monitor_grant_start), .burst_buffer(monitor_grant_buffer),
        .port_busy(monitor_port_busy), .read_valid(monitor_read_valid), .read_data(monitor_read_data),
        .port_idle(monitor_port_idle),
        .box_valid(box_valid), .box_ready(box_ready), .box_frame(box_frame), .box_last(box_last),
        .box_empty(box_empty), .box_data(box_data),
        .red(mon_r), .green(mon_g), .blue(mon_b), .hsync(mon_hsync), .vsync(mon_vsync), .data_enable(mon_de)
    );

    // Forward the pixel clock inverted, so the monitor samples in the middle of each pixel
    ODDRX1F monitor_clock (.SCLK(clk_pix), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(mon_pclk));

    // Camera chains
    logic [1:0]        pixel_valid;
    logic [1:0]        pixel_ready;
    logic [15:0]       pixel [2];
    logic [1:0]        pixel_first;
    logic [1:0]        pixel_line_end;
    logic [1:0]        frame_start;
    logic [31:0]       frame_number [2];
    logic [1:0]        frame_complete;
    logic [1:0]        frame_long;
    logic [1:0]        frame_drop;
    logic [1:0]        event_ready;
    logic [1:0]        drop_reason [2];
    logic [11:0]       config_tree_count;
    logic [26:0]       config_threshold;
    logic [15:0]       config_deadline;
    logic [7:0]        config_set_number;
    logic              config_factor_bank;
    logic [1:0]        factor_request;
    logic [1:0]        factor_request_bank;
    logic [1:0]        factor_write_valid;
    logic [5:0]        factor_write_pair;
    logic [31:0]       factor_write_data;
    logic              model_write_valid;
    logic [10:0]       model_write_index;
    logic [207:0]      model_write_descriptor;
    logic [1:0]        record_read;
    logic [1:0]        record_hold;
    logic [8:0]        record_word;
    logic [1:0]        record_release;
    logic [31:0]       record_data [2];
    logic [1:0]        published;
    logic [1:0]        published_unfinished;
    logic [1:0]        unread_left;
    logic [1:0]        evaluating;
    logic [4:0]        chain_cmd_valid [2];
    logic [4:0]        chain_cmd_ready [2];
    logic [4:0]        chain_cmd_write [2];
    logic [4:0][22:0]  chain_cmd_address [2];
    logic [4:0][5:0]   chain_cmd_length [2];
    logic [4:0][7:0]   chain_cmd_tag [2];
    logic [1:0][31:0]  chain_write_data [2];
    logic [1:0]        chain_write_valid [2];
    logic [1:0]        chain_write_ready [2];
    logic [1:0]        chain_write_done [2];
    logic [2:0][31:0]  chain_read_data [2];
    logic [2:0]        chain_read_valid [2];
    logic [2:0][7:0]   chain_read_tag [2];
    logic [1:0]        band_idle;
    logic              detect_enable;

    for (genvar c = 0; c < 2; c++) begin : cameras
        camera_chain #(.FRAME_WIDTH(FRAME_WIDTH), .FRAME_HEIGHT(FRAME_HEIGHT)) chain (
            .clk_sys(clk_sys), .rst_sys(rst_sys),
            .core_sys_reset(sys_half_reset[2]),
            .core_in_reset(reset_busy[2]), .detect_enable(detect_enable), .clk_core(clk_core), .rst_core(rst_core),
            .pixel_valid(pixel_valid[c]), .pixel_ready(pixel_ready[c]), .pixel(pixel[c]),
            .pixel_first(pixel_first[c]), .pixel_line_end(pixel_line_end[c]),
            .frame_start(frame_start[c]), .frame_number(frame_number[c]),
            .frame_complete(frame_complete[c]), .frame_long(frame_long[c]),
            .frame_drop(frame_drop[c]), .drop_reason(drop_reason[c]), .event_ready(event_ready[c]),
            .config_tree_count(config_tree_count), .config_threshold(config_threshold),
            .config_deadline(config_deadline), .config_set_number(config_set_number),
            .config_factor_bank(config_factor_bank), .factor_request(factor_request[c]),
            .factor_request_bank(factor_request_bank[c]), .factor_write_valid(factor_write_valid[c]),
            .factor_write_pair(factor_write_pair), .factor_write_data(factor_write_data),
            .model_write_valid(model_write_valid), .model_write_index(model_write_index),
            .model_write_descriptor(model_write_descriptor),
            .record_read(record_read[c]), .record_hold(record_hold[c]), .record_word(record_word),
            .record_release(record_release[c]), .record_data(record_data[c]),
            .published(published[c]), .published_unfinished(published_unfinished[c]),
            .unread_left(unread_left[c]),
            .evaluating(evaluating[c]),
            .cmd_valid(chain_cmd_valid[c]), .cmd_ready(chain_cmd_ready[c]), .cmd_write(chain_cmd_write[c]),
            .cmd_address(chain_cmd_address[c]), .cmd_length(chain_cmd_length[c]), .cmd_tag(chain_cmd_tag[c]),
            .write_data(chain_write_data[c]), .write_valid(chain_write_valid[c]),
            .write_ready(chain_write_ready[c]), .write_done(chain_write_done[c]),
            .read_data(chain_read_data[c]), .read_valid(chain_read_valid[c]), .read_tag(chain_read_tag[c]),
            .hold_valid(monitor_hold_valid && monitor_hold_camera == c[0]), .hold_buffer(monitor_hold_buffer),
            .newest_valid(newest_valid[c]), .newest_buffer(newest_buffer[c]), .newest_frame(newest_frame[c]),
            .box_valid(box_valid[c]), .box_ready(box_ready[c]), .box_frame(box_frame[c]),
            .box_last(box_last[c]), .box_empty(box_empty[c]), .box_data(box_data[c])
        );

        // SDRAM channel: ports 0 and 1 the writers, 2 the monitor, 3 to 5 the band loaders
        logic [5:0]  port_enable;
        logic [5:0]  port_cmd_ready;
        // Only the writers write and only the readers read, so half of each port vector is unread
        /* verilator lint_off UNUSEDSIGNAL */
        logic [5:0]  port_read_valid;
        logic [5:0]  port_write_done;
        logic [5:0]  port_write_ready;
        /* verilator lint_on UNUSEDSIGNAL */
        logic [31:0] channel_read_data;
        logic [7:0]  channel_read_tag;
        logic [9:0]  band_outstanding;
        logic [9:0]  band_asked;

        // Give the channel its own reset and its own copies of the port closes
        logic channel_rst;
        logic core_closed;
        logic display_closed;

        reset_sync #(.STAGES(2)) channel_reset (.clk(clk_sys), .rst_in(rst_sys), .rst_out(channel_rst));

        (* keep *) always_ff @(posedge clk_sys or posedge rst_sys) begin
            if (rst_sys) begin
                core_closed    <= 1'b1;
                display_closed <= 1'b1;
            end else begin
                core_closed    <= ports_closed[2];
                display_closed <= ports_closed[3];
            end
        end

        assign port_enable = {{3{!core_closed}}, !display_closed, 2'b11};

        // Monitor port beside the channel, with its own copy of the monitor's sys half reset
        logic        display_port_rst;
        logic        display_cmd_valid;
        logic [22:0] display_cmd_address;
        logic [5:0]  display_cmd_length;

        reset_sync #(.STAGES(2)) display_port_reset (
            .clk(clk_sys), .rst_in(sys_half_reset[3]), .rst_out(display_port_rst)
        );

        monitor_port display_port (
            .clk_sys(clk_sys), .rst(display_port_rst), .open(!display_closed),
            .grant(monitor_grant[c]), .grant_start(monitor_grant_start), .grant_buffer(monitor_grant_buffer),
            .busy(monitor_port_busy[c]),
            .cmd_valid(display_cmd_valid), .cmd_ready(port_cmd_ready[2]), .cmd_address(display_cmd_address),
            .cmd_length(display_cmd_length), .read_valid(port_read_valid[2]), .read_data(channel_read_data),
            .return_valid(monitor_read_valid[c]), .return_data(monitor_read_data[c])
        );

        // Leave the initialization and underrun flags open, because no unit waits on them
        /* verilator lint_off PINCONNECTEMPTY */
        sdram_channel channel (
            .clk(clk_sys), .reset(channel_rst), .init_done(), .port_enable(port_enable),
            .cmd_valid({chain_cmd_valid[c][4:2], display_cmd_valid, chain_cmd_valid[c][1:0]}),
            .cmd_ready(port_cmd_ready),
            .cmd_write({chain_cmd_write[c][4:2], 1'b0, chain_cmd_write[c][1:0]}),
            .cmd_address({chain_cmd_address[c][4:2], display_cmd_address, chain_cmd_address[c][1:0]}),
            .cmd_length({chain_cmd_length[c][4:2], display_cmd_length, chain_cmd_length[c][1:0]}),
            .cmd_tag({chain_cmd_tag[c][4:2], 8'd0, chain_cmd_tag[c][1:0]}),
            .write_data({128'd0, chain_write_data[c]}),
            .write_valid({4'b0000, chain_write_valid[c]}),
            .write_ready(port_write_ready),
            .read_data(channel_read_data), .read_valid(port_read_valid), .read_tag(channel_read_tag),
            .write_done(port_write_done), .write_underrun(),
            .sdram_cke(sdram_cke[c]), .sdram_cs_n(sdram_cs_n[c]), .sdram_ras_n(sdram_ras_n[c]),
            .sdram_cas_n(sdram_cas_n[c]), .sdram_we_n(sdram_we_n[c]), .sdram_ba(sdram_ba[c]),
            .sdram_addr(sdram_addr[c]), .sdram_dqm(sdram_dqm[c]), .sdram_dq_out(sdram_dq_out[c]),
            .sdram_dq_oe(sdram_dq_oe[c]), .sdram_dq_in(sdram_dq_in[c])
        );
        /* verilator lint_on PINCONNECTEMPTY */

        assign chain_cmd_ready[c] = {port_cmd_ready[5:3], port_cmd_ready[1:0]};
        assign chain_write_ready[c] = port_write_ready[1:0];
        assign chain_write_done[c] = port_write_done[1:0];
        assign chain_read_valid[c] = port_read_valid[5:3];
        assign chain_read_data[c] = {3{channel_read_data}};
        assign chain_read_tag[c] = {3{channel_read_tag}};

        // Count the band reads in flight, so a core reset waits for them
        always_comb begin
            band_asked = '0;
            for (int p = 3; p < 6; p++)
                if (port_cmd_ready[p] && chain_cmd_valid[c][p - 1]) band_asked += 10'(chain_cmd_length[c][p - 1]);
        end

        always_ff @(posedge clk_sys) begin
            if (channel_rst) band_outstanding <= '0;
            else band_outstanding <= band_outstanding + band_asked - 10'($countones(port_read_valid[5:3]));
        end

        assign band_idle[c] = (band_outstanding == 0);
    end

    // Camera capture, fed from the I/O-cell registers
    logic [1:0]  camera_enable;
    logic [1:0]  sensor_reset;
    logic [1:0]  sensor_power_down;
    logic [1:0]  camera_present;
    logic [1:0]  capture_overflow;

    // Leave capture's own hold output open, because the sequencer tracks the hold itself
    /* verilator lint_off PINCONNECTEMPTY */
    cam_capture #(.FRAME_WIDTH(FRAME_WIDTH), .FRAME_HEIGHT(FRAME_HEIGHT)) camera0_capture (
        .cam_pclk(cam0_pclk), .cam_data(camera0_data), .cam_href(camera0_href), .cam_vsync(camera0_vsync),
        .cam_reset_n(cam0_reset_n), .cam_pwdn(cam0_pwdn),
        .clk_sys(clk_sys), .sys_rst(rst_sys), .camera_reset(domain_hold[0]),
        .number_restart(camera_restart[0]),
        .capture_enable(camera_enable[0]), .sensor_reset(sensor_reset[0]),
        .sensor_power_down(sensor_power_down[0]),
        .pixel_valid(pixel_valid[0]), .pixel_ready(pixel_ready[0]), .pixel(pixel[0]),
        .pixel_first(pixel_first[0]), .pixel_line_end(pixel_line_end[0]), .event_ready(event_ready[0]),
        .frame_start(frame_start[0]), .frame_number(frame_number[0]), .frame_complete(frame_complete[0]),
        .frame_drop(frame_drop[0]), .frame_drop_reason(drop_reason[0]), .frame_long(frame_long[0]),
        .capture_overflow(capture_overflow[0]), .camera_present(camera_present[0]),
        .camera_lost(camera_lost[0]), .camera_held()
    );

    cam_capture #(.FRAME_WIDTH(FRAME_WIDTH), .FRAME_HEIGHT(FRAME_HEIGHT)) camera1_capture (
        .cam_pclk(cam1_pclk), .cam_data(camera1_data), .cam_href(camera1_href), .cam_vsync(camera1_vsync),
        .cam_reset_n(cam1_reset_n), .cam_pwdn(cam1_pwdn),
        .clk_sys(clk_sys), .sys_rst(rst_sys), .camera_reset(domain_hold[1]),
        .number_restart(camera_restart[1]),
        .capture_enable(camera_enable[1]), .sensor_reset(sensor_reset[1]),
        .sensor_power_down(sensor_power_down[1]),
        .pixel_valid(pixel_valid[1]), .pixel_ready(pixel_ready[1]), .pixel(pixel[1]),
        .pixel_first(pixel_first[1]), .pixel_line_end(pixel_line_end[1]), .event_ready(event_ready[1]),
        .frame_start(frame_start[1]), .frame_number(frame_number[1]), .frame_complete(frame_complete[1]),
        .frame_drop(frame_drop[1]), .frame_drop_reason(drop_reason[1]), .frame_long(frame_long[1]),
        .capture_overflow(capture_overflow[1]), .camera_present(camera_present[1]),
        .camera_lost(camera_lost[1]), .camera_held()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Host port
    host_port host (
        .clk_sys(clk_sys), .rst(rst_sys),
        .spi_cs_n(spi_cs_n), .spi_sclk(spi_sclk), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
        .spi_irq_n(spi_irq_n),
        .detect_enable(detect_enable), .camera_enable(camera_enable), .sensor_reset(sensor_reset),
        .sensor_power_down(sensor_power_down), .reset_request(reset_request), .reset_busy(reset_busy),
        .display(display_select),
        .config_tree_count(config_tree_count), .config_detect_threshold(config_threshold),
        .config_deadline(config_deadline), .config_number(config_set_number),
        .config_factor_bank(config_factor_bank), .factor_request(factor_request),
        .factor_request_bank(factor_request_bank), .factor_write_valid(factor_write_valid),
        .factor_write_pair(factor_write_pair), .factor_write_data(factor_write_data),
        .model_idle(!(|evaluating)), .model_write_valid(model_write_valid),
        .model_write_index(model_write_index), .model_write_descriptor(model_write_descriptor),
        .published(published), .published_unfinished(published_unfinished), .unread_left(unread_left),
        .camera_lost(camera_lost), .camera_present(camera_present), .frame_drop(frame_drop),
        .frame_long(frame_long), .capture_overflow(capture_overflow),
        .frame_count0(frame_number[0]), .frame_count1(frame_number[1]),
        .record_read(record_read), .record_hold(record_hold), .record_word(record_word),
        .record_release(record_release), .record_data0(record_data[0]), .record_data1(record_data[1])
    );

    // Bursts in flight per domain, for the reset sequencer; capture drains its own camera ports
    assign ports_idle = {monitor_port_idle, &band_idle, 2'b11};

    // Status LEDs
    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) led <= '0;
        else         led <= {detect_enable, camera_present, 1'b1};
    end

endmodule

