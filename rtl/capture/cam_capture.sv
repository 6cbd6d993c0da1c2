// Camera capture

module cam_capture #(
    parameter int FRAME_WIDTH = 640,
    parameter int FRAME_HEIGHT = 480,
    parameter int FIFO_DEPTH_LOG2 = 10,
    parameter int LOSS_CYCLES = 200,
    parameter int PRESENT_CYCLES = 10000
) (
    input  logic        cam_pclk,
    input  logic [7:0]  cam_data,
    input  logic        cam_href,
    input  logic        cam_vsync,
    output logic        cam_reset_n,
    output logic        cam_pwdn,

    input  logic        clk_sys,
    input  logic        sys_rst,
    input  logic        camera_reset,
    input  logic        number_restart,
    input  logic        capture_enable,
    input  logic        sensor_reset,
    input  logic        sensor_power_down,

    output logic        pixel_valid,
    input  logic        pixel_ready,
    output logic [15:0] pixel,
    output logic        pixel_first,
    output logic        pixel_line_end,

    input  logic        event_ready,
    output logic        frame_start,
    output logic [31:0] frame_number,
    output logic        frame_complete,
    output logic        frame_drop,
    output logic [1:0]  frame_drop_reason,
    output logic        frame_long,
    output logic        capture_overflow,
    output logic        camera_present,
    output logic        camera_lost,
    output logic        camera_held
);

    localparam int LINE_BYTES = 2 * FRAME_WIDTH;
    localparam int BYTE_BITS = $clog2(LINE_BYTES + 2);
    localparam int LINE_BITS = $clog2(FRAME_HEIGHT + 1);
    localparam int FIFO_DEPTH = 1 << FIFO_DEPTH_LOG2;

    localparam logic [1:0] DROP_LINE  = 2'd1;
    localparam logic [1:0] DROP_SHORT = 2'd2;
    localparam logic [1:0] DROP_LOST  = 2'd3;

    // Events travel in the pixel FIFO, in order with the pixels, marked as a pixel that both starts the
    // frame and ends a line, which no real pixel does
    localparam logic [2:0] EVENT_START       = 3'd1;
    localparam logic [2:0] EVENT_COMPLETE    = 3'd2;
    localparam logic [2:0] EVENT_DROP_LINE   = 3'd3;
    localparam logic [2:0] EVENT_LONG        = 3'd4;
    localparam logic [2:0] EVENT_SHORT_START = 3'd5;
    localparam logic [2:0] EVENT_DROP_SHORT  = 3'd6;

    // Camera domain held in reset from the system clock
    logic pclk_rst;

    reset_sync u_pclk_reset (.clk(cam_pclk), .rst_in(camera_held), .rst_out(pclk_rst));

    // Free-running toggle, outside every reset, for the clock-loss detector
    // The initial value matches the power-up state of the flop and keeps simulation out of X.
    /* verilator lint_off PROCASSINIT */
    logic clock_toggle = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge cam_pclk) clock_toggle <= ~clock_toggle;

    // Input flops
    logic [7:0] data;
    logic       href;
    logic       vsync;

    cam_input_register u_input (
        .pclk(cam_pclk), .data_pin(cam_data), .href_pin(cam_href), .vsync_pin(cam_vsync),
        .data(data), .href(href), .vsync(vsync)
    );

    logic enable_pclk;

    cdc_sync u_enable (.clk(cam_pclk), .rst(pclk_rst), .data_in(capture_enable), .data_out(enable_pclk));

    // Line and frame counting on the camera clock
    logic                 vsync_last;
    logic                 href_last;
    logic                 frame_active;
    logic                 frame_done;
    logic                 long_seen;
    logic                 line_damaged;
    logic [LINE_BITS-1:0] line_count;
    logic [BYTE_BITS-1:0] byte_count;
    logic [7:0]           high_byte;

    logic vsync_rise, href_rise, href_fall;
    assign vsync_rise = vsync && !vsync_last;
    assign href_rise  = href && !href_last;
    assign href_fall  = !href && href_last;

    logic [BYTE_BITS-2:0] pixel_index;
    assign pixel_index = byte_count[BYTE_BITS-1:1];

    logic       event_write;
    logic [2:0] event_kind;
    logic       pixel_write;
    logic       line_good;

    assign line_good = (byte_count == BYTE_BITS'(LINE_BYTES)) && !line_damaged;

    always_comb begin
        event_write = 1'b0;
        event_kind  = EVENT_START;
        if (vsync_rise) begin
            event_write = frame_active || enable_pclk;
            if (frame_active) event_kind = enable_pclk ? EVENT_SHORT_START : EVENT_DROP_SHORT;
        end else if (href_fall && frame_active) begin
            if (!line_good) begin
                event_write = 1'b1;
                event_kind  = EVENT_DROP_LINE;
            end else if (line_count == LINE_BITS'(FRAME_HEIGHT - 1)) begin
                event_write = 1'b1;
                event_kind  = EVENT_COMPLETE;
            end
        end else if (href_rise && frame_done && !long_seen) begin
            event_write = 1'b1;
            event_kind  = EVENT_LONG;
        end
    end

    assign pixel_write = href && frame_active && !vsync_rise && byte_count[0]
                         && ({1'b0, pixel_index} < BYTE_BITS'(FRAME_WIDTH));

    // Pixel FIFO to the system clock
    logic                    fifo_write_valid;
    logic                    fifo_write_ready;
    logic [17:0]             fifo_write_data;
    logic [FIFO_DEPTH_LOG2:0] fifo_level;
    logic                    fifo_read_valid;
    logic                    fifo_read_ready;
    logic [17:0]             fifo_read_data;
    logic                    pixel_room;

    // Keep two places for events so that a frame is never left without its end
    assign pixel_room = fifo_level < (FIFO_DEPTH_LOG2 + 1)'(FIFO_DEPTH - 2);

    always_comb begin
        if (event_write) begin
            fifo_write_valid = 1'b1;
            fifo_write_data  = {2'b11, 13'd0, event_kind};
        end else begin
            fifo_write_valid = pixel_write && pixel_room;
            fifo_write_data  = {line_count == '0 && pixel_index == '0,
                                pixel_index == (BYTE_BITS - 1)'(FRAME_WIDTH - 1), high_byte, data};
        end
    end

    logic overflow_pclk;
    assign overflow_pclk = (event_write && !fifo_write_ready) || (!event_write && pixel_write && !pixel_room);

    async_block_fifo #(.WIDTH(18), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) u_fifo (
        .write_clk(cam_pclk),
        .write_rst(pclk_rst),
        .write_valid(fifo_write_valid),
        .write_ready(fifo_write_ready),
        .write_data(fifo_write_data),
        .write_level(fifo_level),
        .read_clk(clk_sys),
        .read_rst(camera_held),
        .read_valid(fifo_read_valid),
        .read_ready(fifo_read_ready),
        .read_data(fifo_read_data)
    );

    always_ff @(posedge cam_pclk or posedge pclk_rst) begin
        if (pclk_rst) begin
            // Take a VSYNC already high at release as no edge
            vsync_last   <= 1'b1;
            href_last    <= 1'b0;
            frame_active <= 1'b0;
            frame_done   <= 1'b0;
            long_seen    <= 1'b0;
            line_damaged <= 1'b0;
            line_count   <= '0;
            byte_count   <= '0;
            high_byte    <= '0;
        end else begin
            vsync_last <= vsync;
            href_last  <= href;

            if (vsync_rise) begin
                frame_active <= enable_pclk;
                frame_done   <= 1'b0;
                long_seen    <= 1'b0;
                line_damaged <= 1'b0;
                line_count   <= '0;
                byte_count   <= '0;
            end else begin
                // Count bytes, saturating past a full line
                if (href && byte_count != BYTE_BITS'(LINE_BYTES + 1)) byte_count <= byte_count + 1'b1;
                if (href && !byte_count[0]) high_byte <= data;
                if (pixel_write && !pixel_room) line_damaged <= 1'b1;

                if (href_fall) begin
                    byte_count   <= '0;
                    line_damaged <= 1'b0;
                    if (frame_active) begin
                        if (!line_good) begin
                            frame_active <= 1'b0;
                        end else if (line_count == LINE_BITS'(FRAME_HEIGHT - 1)) begin
                            frame_active <= 1'b0;
                            frame_done   <= 1'b1;
                        end else begin
                            line_count <= line_count + 1'b1;
                        end
                    end
                end

                if (href_rise && frame_done) long_seen <= 1'b1;
            end
        end
    end

    // Overflow pulse to the system clock
    cdc_pulse u_overflow (
        .src_clk(cam_pclk), .src_rst(pclk_rst), .src_pulse(overflow_pclk),
        .dst_clk(clk_sys), .dst_rst(camera_held), .dst_pulse(capture_overflow)
    );

    // Clock-loss detector
    logic                              toggle_sys;
    logic                              toggle_last;
    logic [$clog2(LOSS_CYCLES+1)-1:0]  quiet_count;
    logic [$clog2(PRESENT_CYCLES+1)-1:0] steady_count;
    logic                              been_present;

    cdc_sync u_toggle (.clk(clk_sys), .rst(sys_rst), .data_in(clock_toggle), .data_out(toggle_sys));

    always_ff @(posedge clk_sys or posedge sys_rst) begin
        if (sys_rst) begin
            toggle_last    <= 1'b0;
            quiet_count    <= '0;
            steady_count   <= '0;
            camera_present <= 1'b0;
            been_present   <= 1'b0;
        end else begin
            toggle_last <= toggle_sys;

            if (toggle_sys != toggle_last)                         quiet_count <= '0;
            else if (quiet_count != ($bits(quiet_count))'(LOSS_CYCLES)) quiet_count <= quiet_count + 1'b1;

            if (quiet_count == ($bits(quiet_count))'(LOSS_CYCLES)) begin
                steady_count   <= '0;
                camera_present <= 1'b0;
            end else if (steady_count != ($bits(steady_count))'(PRESENT_CYCLES)) begin
                steady_count <= steady_count + 1'b1;
            end else begin
                camera_present <= 1'b1;
                been_present   <= 1'b1;
            end
        end
    end

    assign camera_lost = been_present && !camera_present;

    // Hold the camera domain and flush the FIFO while lost or on request
    logic hold_state;

    // Keep both registers, because each serves its own group of loads
    (* keep *) always_ff @(posedge clk_sys or posedge sys_rst) begin
        if (sys_rst) begin
            camera_held <= 1'b1;
            hold_state  <= 1'b1;
        end else begin
            camera_held <= camera_reset || !camera_present;
            hold_state  <= camera_reset || !camera_present;
        end
    end

    // Frame events and pixels on the system clock
    logic       fifo_event;
    logic [2:0] fifo_kind;
    logic       frame_in_progress;
    logic [31:0] next_number;

    logic short_pending;

    // Take the FIFO head into two registers, so that the block RAM output drives nothing but them
    // and no ready path runs from the pixel consumers back to the block RAM address
    logic [1:0]  stage_count;
    logic [17:0] stage_data [2];
    logic        stage_valid;
    logic        stage_take;
    logic        stage_fill;

    assign fifo_read_ready = !stage_count[1];
    assign stage_fill      = fifo_read_valid && fifo_read_ready;
    assign stage_valid     = stage_count != 2'd0;

    always_ff @(posedge clk_sys or posedge camera_held) begin
        if (camera_held) stage_count <= '0;
        else             stage_count <= stage_count + 2'(stage_fill) - 2'(stage_take);
    end

    always_ff @(posedge clk_sys) begin
        if (stage_take) stage_data[0] <= stage_data[1];
        if (stage_fill) begin
            if (stage_count == 2'd0 || (stage_count == 2'd1 && stage_take)) stage_data[0] <= fifo_read_data;
            else stage_data[1] <= fifo_read_data;
        end
    end

    assign fifo_event      = stage_data[0][17] && stage_data[0][16];
    assign fifo_kind       = stage_data[0][2:0];

    // Pass an event only when frame control has room for its messages, and at most one every EVENT_GAP cycles,
    // so that frame control's ready already counts the messages of the event before
    localparam int EVENT_GAP = 12;

    logic [3:0] event_wait;
    logic       event_take;
    logic       event_room;

    always_ff @(posedge clk_sys or posedge camera_held) begin
        if (camera_held) event_room <= 1'b0;
        else             event_room <= event_ready;
    end

    assign event_take      = stage_valid && fifo_event && !short_pending && event_room && event_wait == '0;
    assign pixel_valid     = stage_valid && !fifo_event && !short_pending;
    assign pixel           = stage_data[0][15:0];
    assign pixel_first     = stage_data[0][17];
    assign pixel_line_end  = stage_data[0][16];
    assign stage_take      = event_take || (pixel_valid && pixel_ready);

    always_ff @(posedge clk_sys or posedge camera_held) begin
        if (camera_held)     event_wait <= '0;
        else if (event_take) event_wait <= 4'(EVENT_GAP - 1);
        else if (event_wait != '0) event_wait <= event_wait - 1'b1;
    end

    always_ff @(posedge clk_sys or posedge sys_rst) begin
        if (sys_rst) begin
            frame_start       <= 1'b0;
            frame_complete    <= 1'b0;
            frame_drop        <= 1'b0;
            frame_drop_reason <= '0;
            frame_long        <= 1'b0;
            frame_in_progress <= 1'b0;
            frame_number      <= '0;
            next_number       <= '0;
            short_pending     <= 1'b0;
            cam_reset_n       <= 1'b1;
            cam_pwdn          <= 1'b0;
        end else begin
            frame_start    <= 1'b0;
            frame_complete <= 1'b0;
            frame_drop     <= 1'b0;
            frame_long     <= 1'b0;
            cam_reset_n    <= !sensor_reset;
            cam_pwdn       <= sensor_power_down;

            // Restart the frame numbers at a requested reset, not at a clock loss
            if (number_restart) next_number <= '0;

            if (hold_state) begin
                short_pending <= 1'b0;
                if (frame_in_progress) begin
                    frame_drop        <= 1'b1;
                    frame_drop_reason <= DROP_LOST;
                    frame_in_progress <= 1'b0;
                end
            end else if (short_pending) begin
                // Start the frame one cycle after the drop of the previous one
                short_pending     <= 1'b0;
                frame_start       <= 1'b1;
                frame_number      <= next_number;
                next_number       <= next_number + 32'd1;
                frame_in_progress <= 1'b1;
            end else if (event_take) begin
                case (fifo_kind)
                    EVENT_START: begin
                        frame_start       <= 1'b1;
                        frame_number      <= next_number;
                        next_number       <= next_number + 32'd1;
                        frame_in_progress <= 1'b1;
                    end
                    EVENT_SHORT_START, EVENT_DROP_SHORT: begin
                        frame_drop        <= frame_in_progress;
                        frame_drop_reason <= DROP_SHORT;
                        frame_in_progress <= 1'b0;
                        short_pending     <= (fifo_kind == EVENT_SHORT_START);
                    end
                    EVENT_COMPLETE: begin
                        frame_complete    <= frame_in_progress;
                        frame_in_progress <= 1'b0;
                    end
                    EVENT_DROP_LINE: begin
                        frame_drop        <= frame_in_progress;
                        frame_drop_reason <= DROP_LINE;
                        frame_in_progress <= 1'b0;
                    end
                    EVENT_LONG: frame_long <= 1'b1;
                    default: ;
                endcase
            end
        end
    end

endmodule
