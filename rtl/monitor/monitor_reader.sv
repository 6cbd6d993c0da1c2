// Monitor frame reader

module monitor_reader #(
    parameter int FRAME_WIDTH = 640,
    parameter int FRAME_HEIGHT = 480
) (
    input  logic        clk_sys,
    input  logic        rst,
    input  logic        ports_closed,

    // Display select from the host port
    input  logic [1:0]  display_select,

    // Newest displayable frame of each camera, and the buffer held here
    input  logic [1:0]  newest_valid,
    input  logic [1:0]  newest_buffer [2],
    input  logic [31:0] newest_frame [2],
    output logic        hold_valid,
    output logic        hold_camera,
    output logic [1:0]  hold_buffer,

    // Frame request from the pix side, four-phase
    input  logic        request,
    output logic        acknowledge,
    output logic        reply_image,
    output logic        reply_camera,
    output logic        reply_boxes,
    output logic [31:0] reply_frame,

    // Memory port, one per SDRAM
    output logic [1:0]  cmd_valid,
    input  logic [1:0]  cmd_ready,
    output logic [22:0] cmd_address,
    output logic [5:0]  cmd_length,
    input  logic [1:0]  read_valid,
    input  logic [31:0] read_data [2],
    output logic        port_idle,

    // Pixel FIFO write side
    output logic        fifo_write,
    output logic [31:0] fifo_data,
    input  logic [7:0]  fifo_level
);

    localparam int FRAME_WORDS = FRAME_WIDTH * FRAME_HEIGHT / 2;
    localparam int BURST = 32;
    localparam int FIFO_DEPTH = 128;
    localparam logic [22:0] RGB_BASE = 23'h240000;

    logic        request_seen;
    logic [17:0] words_left;
    logic [7:0]  outstanding;
    logic        reading;
    logic        camera;
    logic        issue;
    logic        ready;
    logic        returned;

    cdc_sync request_sync (.clk(clk_sys), .rst(rst), .data_in(request), .data_out(request_seen));

    assign returned = read_valid[camera];
    // Ask only when the FIFO has room for the whole burst besides the words in flight
    assign ready = reading && (words_left != 0) && !ports_closed
                   && ({1'b0, fifo_level} + {1'b0, outstanding} + BURST[8:0] <= FIFO_DEPTH[8:0]);
    assign issue = ready && cmd_ready[camera];

    // Answer a request once the previous frame is fully read, then start the next
    always_ff @(posedge clk_sys or posedge rst) begin
        if (rst) begin
            acknowledge <= 1'b0;
            reply_image <= 1'b0;
            reply_camera <= 1'b0;
            reply_boxes <= 1'b0;
            reply_frame <= '0;
            hold_valid <= 1'b0;
            hold_camera <= 1'b0;
            hold_buffer <= '0;
            reading <= 1'b0;
            camera <= 1'b0;
            words_left <= '0;
            cmd_address <= '0;
        end else begin
            if (request_seen && !acknowledge && words_left == 0 && outstanding == 0) begin
                acknowledge <= 1'b1;
                reply_camera <= display_select[0];
                reply_boxes <= display_select[1];
                reply_image <= newest_valid[display_select[0]];
                reply_frame <= newest_frame[display_select[0]];

                // Hold the shown buffer, releasing the previous one
                hold_valid <= newest_valid[display_select[0]];
                hold_camera <= display_select[0];
                hold_buffer <= newest_buffer[display_select[0]];
                camera <= display_select[0];
                reading <= newest_valid[display_select[0]];
                words_left <= newest_valid[display_select[0]] ? 18'(FRAME_WORDS) : 18'd0;
                cmd_address <= RGB_BASE + {3'b000, newest_buffer[display_select[0]], 18'd0};
            end else begin
                if (!request_seen) acknowledge <= 1'b0;

                // Release the buffer once every word is back
                if (reading && words_left == 0 && outstanding == 0) begin
                    reading <= 1'b0;
                    hold_valid <= 1'b0;
                end
            end

            // Step through the buffer in aligned bursts
            if (issue) begin
                words_left <= words_left - 18'(BURST);
                cmd_address <= cmd_address + 23'(BURST);
            end
        end
    end

    // Count words requested and not yet returned
    always_ff @(posedge clk_sys or posedge rst) begin
        if (rst) outstanding <= '0;
        else     outstanding <= outstanding + (issue ? 8'(BURST) : 8'd0) - (returned ? 8'd1 : 8'd0);
    end

    assign cmd_valid = {ready && camera, ready && !camera};
    assign cmd_length = 6'(BURST);
    assign port_idle = (outstanding == 0);
    assign fifo_write = returned;
    assign fifo_data = read_data[camera];

endmodule
