// Camera processing chain

module camera_chain
    import core_pkg::*;
#(
    parameter int FRAME_WIDTH = 640,
    parameter int FRAME_HEIGHT = 480
) (
    input  logic              clk_sys,
    input  logic              rst_sys,
    input  logic              core_sys_reset,
    input  logic              core_in_reset,
    input  logic              detect_enable,
    input  logic              clk_core,
    input  logic              rst_core,

    // Pixels and frame events from capture
    input  logic              pixel_valid,
    output logic              pixel_ready,
    input  logic [15:0]       pixel,
    input  logic              pixel_first,
    input  logic              pixel_line_end,
    input  logic              frame_start,
    input  logic [31:0]       frame_number,
    input  logic              frame_complete,
    input  logic              frame_long,
    input  logic              frame_drop,
    input  logic [1:0]        drop_reason,
    output logic              event_ready,

    // Host port
    input  logic [11:0]       config_tree_count,
    input  logic [26:0]       config_threshold,
    input  logic [15:0]       config_deadline,
    input  logic [7:0]        config_set_number,
    input  logic              config_factor_bank,
    output logic              factor_request,
    output logic              factor_request_bank,
    input  logic              factor_write_valid,
    input  logic [5:0]        factor_write_pair,
    input  logic [31:0]       factor_write_data,
    input  logic              model_write_valid,
    input  logic [10:0]       model_write_index,
    input  logic [207:0]      model_write_descriptor,
    input  logic              record_read,
    input  logic              record_hold,
    input  logic [8:0]        record_word,
    input  logic              record_release,
    output logic [31:0]       record_data,
    output logic              published,
    output logic              published_unfinished,
    output logic              unread_left,
    output logic              evaluating,

    // Memory ports: 0 pyramid writes, 1 RGB writes, 2 to 4 band reads
    output logic [4:0]        cmd_valid,
    input  logic [4:0]        cmd_ready,
    output logic [4:0]        cmd_write,
    output logic [4:0][22:0]  cmd_address,
    output logic [4:0][5:0]   cmd_length,
    output logic [4:0][7:0]   cmd_tag,
    output logic [1:0][31:0]  write_data,
    output logic [1:0]        write_valid,
    input  logic [1:0]        write_ready,
    input  logic [1:0]        write_done,
    input  logic [2:0][31:0]  read_data,
    input  logic [2:0]        read_valid,
    input  logic [2:0][7:0]   read_tag,

    // Monitor
    input  logic              hold_valid,
    input  logic [1:0]        hold_buffer,
    output logic              newest_valid,
    output logic [1:0]        newest_buffer,
    output logic [31:0]       newest_frame,
    output logic              box_valid,
    input  logic              box_ready,
    output logic              box_frame,
    output logic              box_last,
    output logic              box_empty,
    output logic [63:0]       box_data
);

    // Give every unit its own copy of the reset, placed beside it, because one register cannot
    // reach units spread over the device within a clk_sys period. The copies release two cycles
    // after the system reset, long before the first camera event can arrive.
    logic pixel_fork_rst;
    logic extract_rst;
    logic cell_fork_rst;
    logic resampler_rst;
    logic pyramid_rst;
    logic rgb_rst;

    reset_sync #(.STAGES(2)) pixel_fork_reset (.clk(clk_sys), .rst_in(rst_sys), .rst_out(pixel_fork_rst));
    reset_sync #(.STAGES(2)) extract_reset (.clk(clk_sys), .rst_in(rst_sys), .rst_out(extract_rst));
    reset_sync #(.STAGES(2)) cell_fork_reset (.clk(clk_sys), .rst_in(rst_sys), .rst_out(cell_fork_rst));
    reset_sync #(.STAGES(2)) resampler_reset (.clk(clk_sys), .rst_in(rst_sys), .rst_out(resampler_rst));
    reset_sync #(.STAGES(2)) pyramid_reset (.clk(clk_sys), .rst_in(rst_sys), .rst_out(pyramid_rst));
    reset_sync #(.STAGES(2)) rgb_reset (.clk(clk_sys), .rst_in(rst_sys), .rst_out(rgb_rst));

    // Copy the core's sys half reset for the core and for suppression. The sequencer keeps the
    // core's ports closed and busy for a few cycles after the release, which covers the copies.
    logic core_sys_rst;
    logic records_sys_rst;

    reset_sync #(.STAGES(2)) core_sys_reset_copy (
        .clk(clk_sys), .rst_in(core_sys_reset), .rst_out(core_sys_rst)
    );
    reset_sync #(.STAGES(2)) records_sys_reset_copy (
        .clk(clk_sys), .rst_in(core_sys_reset), .rst_out(records_sys_rst)
    );

    // Register the core reset state at this chain. Frame control also takes the sequencer's flag itself, into the
    // register of its message valid alone, so that the valid follows this copy without a gate behind it.
    logic core_busy;

    (* keep *) always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) core_busy <= 1'b1;
        else         core_busy <= core_in_reset;
    end

    // Frame control
    logic              pipeline_start;
    logic              pipeline_abort;
    logic              pyramid_abort;
    logic              writer_start;
    logic [1:0]        writer_slot;
    logic [10:0][7:0]  rows_readable;
    logic [10:0]       rows_changed;
    logic              cell_discarded;
    logic              rgb_start;
    logic [1:0]        rgb_buffer;
    logic              rgb_written;
    logic              message_valid;
    logic              message_ready;
    frame_message_t    message;
    logic              slot_free_valid;
    logic              slot_free_ready;
    logic [1:0]        slot_free;

    // Register the capture's frame events beside frame control, because the capture sits by the
    // camera pins and its events fan out into the control's message queue. All of them move by one
    // cycle, so their order is kept.
    logic        control_frame_start;
    logic [31:0] control_frame_number;
    logic        control_frame_complete;
    logic        control_frame_long;
    logic        control_frame_drop;
    logic [1:0]  control_drop_reason;

    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            control_frame_start <= 1'b0;
            control_frame_complete <= 1'b0;
            control_frame_long <= 1'b0;
            control_frame_drop <= 1'b0;
        end else begin
            control_frame_start <= frame_start;
            control_frame_complete <= frame_complete;
            control_frame_long <= frame_long;
            control_frame_drop <= frame_drop;
        end
    end

    always_ff @(posedge clk_sys) begin
        control_frame_number <= frame_number;
        control_drop_reason <= drop_reason;
    end

    frame_control #(.FRAME_HEIGHT(FRAME_HEIGHT)) control (
        .clk(clk_sys), .rst(rst_sys), .core_in_reset(core_busy), .detect_enable(detect_enable),
        .frame_start(control_frame_start), .frame_number(control_frame_number),
        .frame_complete(control_frame_complete), .frame_long(control_frame_long),
        .frame_drop(control_frame_drop), .drop_reason(control_drop_reason), .event_ready(event_ready),
        .config_tree_count(config_tree_count), .config_threshold(config_threshold),
        .config_deadline(config_deadline), .config_set_number(config_set_number),
        .config_factor_bank(config_factor_bank), .factor_bank(factor_request_bank),
        .pipeline_start(pipeline_start), .pipeline_abort(pipeline_abort), .pyramid_abort(pyramid_abort),
        .writer_start(writer_start), .writer_slot(writer_slot),
        .rows_readable(rows_readable), .rows_changed(rows_changed), .cell_discarded(cell_discarded),
        .rgb_start(rgb_start), .rgb_buffer(rgb_buffer), .rgb_written(rgb_written),
        .core_reset_next(core_in_reset),
        .message_valid(message_valid), .message_ready(message_ready), .message(message),
        .slot_free_valid(slot_free_valid), .slot_free_ready(slot_free_ready), .slot_free(slot_free),
        .published(published),
        .hold_valid(hold_valid), .hold_buffer(hold_buffer),
        .newest_valid(newest_valid), .newest_buffer(newest_buffer), .newest_frame(newest_frame),
        .evaluating(evaluating)
    );

    // Ask the host port for the frame's factors as the frame starts
    assign factor_request = pipeline_start;

    // Number each pixel with the count of frame starts, modulo 4, up to its own. Capture sends a frame's
    // start before its first pixel, and the extraction and the RGB writer count the same starts from frame
    // control.
    logic [1:0] pixel_frame_count;
    logic [1:0] pixel_frame;

    always_ff @(posedge clk_sys) begin
        if (pixel_fork_rst) pixel_frame_count <= '0;
        else                pixel_frame_count <= pixel_frame;
    end

    assign pixel_frame = pixel_frame_count + 2'(frame_start);

    // Fork the pixel stream to extraction and the RGB writer through a register
    logic [1:0]  pixel_fork_valid;
    logic [1:0]  pixel_fork_ready;
    logic [1:0][19:0] pixel_fork_data;
    logic        extract_pixel_ready;
    logic        rgb_pixel_ready;

    stream_fork #(.WIDTH(20), .BRANCH_BUFFERS(1'b1)) pixel_fork (
        .clk(clk_sys), .rst(pixel_fork_rst),
        .in_valid(pixel_valid), .in_ready(pixel_ready), .in_data({pixel_frame, pixel_first, pixel_line_end, pixel}),
        .out_valid(pixel_fork_valid), .out_ready(pixel_fork_ready), .out_data(pixel_fork_data)
    );

    assign pixel_fork_ready = {rgb_pixel_ready, extract_pixel_ready};

    // Extraction of levels 0, 4 and 8
    logic        cell_valid;
    logic        cell_ready;
    logic [3:0]  cell_level;
    logic [8:0]  cell_x;
    logic [7:0]  cell_y;
    logic [79:0] cells;

    channel_extract #(.FRAME_WIDTH(FRAME_WIDTH), .FRAME_HEIGHT(FRAME_HEIGHT)) extract (
        .clk(clk_sys), .rst(extract_rst), .abort(pipeline_abort), .frame_start(pipeline_start),
        .pixel_valid(pixel_fork_valid[0]), .pixel_ready(extract_pixel_ready),
        .pixel(pixel_fork_data[0][15:0]), .pixel_first(pixel_fork_data[0][17]), .pixel_line_end(pixel_fork_data[0][16]),
        .pixel_frame(pixel_fork_data[0][19:18]),
        .cell_valid(cell_valid), .cell_ready(cell_ready), .cell_level(cell_level),
        .cell_x(cell_x), .cell_y(cell_y), .cells(cells)
    );

    // Fork the computed cells to the writer and the resampler through a register. Empty it at the
    // pyramid abort, because any cell it then holds is of the aborted frame: frame control withholds
    // that abort while a complete frame's rows are still to be written.
    logic [1:0]   cell_fork_valid;
    logic [1:0]   cell_fork_ready;
    logic [1:0][100:0] cell_fork_data;
    logic         computed_ready;
    logic         source_ready;

    stream_fork #(.WIDTH(101)) cell_fork (
        .clk(clk_sys), .rst(cell_fork_rst || pyramid_abort),
        .in_valid(cell_valid), .in_ready(cell_ready), .in_data({cell_level, cell_x, cell_y, cells}),
        .out_valid(cell_fork_valid), .out_ready(cell_fork_ready), .out_data(cell_fork_data)
    );

    assign cell_fork_ready = {source_ready, computed_ready};

    logic        resampled_valid;
    logic        resampled_ready;
    logic [3:0]  resampled_level;
    logic [8:0]  resampled_cell_x;
    logic [7:0]  resampled_cell_y;
    logic [79:0] resampled_cells;

    pyramid_resampler #(.FRAME_WIDTH(FRAME_WIDTH), .FRAME_HEIGHT(FRAME_HEIGHT)) resampler (
        .clk(clk_sys), .rst(resampler_rst), .frame_start(pipeline_start), .abort(pyramid_abort),
        .factor_write_valid(factor_write_valid), .factor_write_pair(factor_write_pair),
        .factor_write_data(factor_write_data),
        .source_valid(cell_fork_valid[1]), .source_ready(source_ready),
        .source_level(cell_fork_data[1][100:97]), .source_cell_x(cell_fork_data[1][96:88]),
        .source_cell_y(cell_fork_data[1][87:80]), .source_cells(cell_fork_data[1][79:0]),
        .resampled_valid(resampled_valid), .resampled_ready(resampled_ready),
        .resampled_level(resampled_level), .resampled_cell_x(resampled_cell_x),
        .resampled_cell_y(resampled_cell_y), .resampled_cells(resampled_cells)
    );

    // Pyramid and RGB writers
    /* verilator lint_off PINCONNECTEMPTY */
    pyramid_writer #(.FRAME_WIDTH(FRAME_WIDTH), .FRAME_HEIGHT(FRAME_HEIGHT)) pyramid (
        .clk(clk_sys), .rst(pyramid_rst), .frame_start(writer_start), .frame_slot(writer_slot),
        .abort(pyramid_abort),
        .computed_valid(cell_fork_valid[0]), .computed_ready(computed_ready),
        .computed_level(cell_fork_data[0][100:97]), .computed_cell_x(cell_fork_data[0][96:88]),
        .computed_cell_y(cell_fork_data[0][87:80]), .computed_cells(cell_fork_data[0][79:0]),
        .resampled_valid(resampled_valid), .resampled_ready(resampled_ready),
        .resampled_level(resampled_level), .resampled_cell_x(resampled_cell_x),
        .resampled_cell_y(resampled_cell_y), .resampled_cells(resampled_cells),
        .cmd_valid(cmd_valid[0]), .cmd_ready(cmd_ready[0]), .cmd_write(cmd_write[0]),
        .cmd_address(cmd_address[0]), .cmd_length(cmd_length[0]), .cmd_tag(cmd_tag[0]),
        .write_data(write_data[0]), .write_valid(write_valid[0]), .write_ready(write_ready[0]),
        .write_done(write_done[0]),
        .rows_readable(rows_readable), .rows_changed(rows_changed), .cell_discarded(cell_discarded), .idle()
    );

    rgb_writer #(.FRAME_WIDTH(FRAME_WIDTH), .FRAME_HEIGHT(FRAME_HEIGHT)) rgb (
        .clk(clk_sys), .rst(rgb_rst), .frame_start(rgb_start), .frame_buffer(rgb_buffer),
        .abort(pipeline_abort),
        .pixel_valid(pixel_fork_valid[1]), .pixel_ready(rgb_pixel_ready),
        .pixel(pixel_fork_data[1][15:0]), .pixel_first(pixel_fork_data[1][17]), .pixel_line_end(pixel_fork_data[1][16]),
        .pixel_frame(pixel_fork_data[1][19:18]),
        .cmd_valid(cmd_valid[1]), .cmd_ready(cmd_ready[1]), .cmd_write(cmd_write[1]),
        .cmd_address(cmd_address[1]), .cmd_length(cmd_length[1]), .cmd_tag(cmd_tag[1]),
        .write_data(write_data[1]), .write_valid(write_valid[1]), .write_ready(write_ready[1]),
        .write_done(write_done[1]),
        .frame_written(rgb_written), .frame_aborted(), .idle()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Give the core and suppression their own copies of the core reset
    logic chain_rst_core;
    logic records_rst_core;

    logic chain_rst_core_local;
    logic records_rst_core_local;

    reset_sync core_reset_copy (.clk(clk_core), .rst_in(rst_core), .rst_out(chain_rst_core_local));
    reset_sync records_reset_copy (.clk(clk_core), .rst_in(rst_core), .rst_out(records_rst_core_local));
    reset_buffer core_reset_buffer (.rst_in(chain_rst_core_local), .rst_out(chain_rst_core));
    reset_buffer records_reset_buffer (.rst_in(records_rst_core_local), .rst_out(records_rst_core));

    // Detector core
    logic       hit_valid;
    logic       hit_ready;
    hit_t       hit;
    logic       frame_end_valid;
    logic       frame_end_ready;
    // Leave the end record's threshold and dropped flag unread, because suppression derives both
    /* verilator lint_off UNUSEDSIGNAL */
    frame_end_t frame_end;
    /* verilator lint_on UNUSEDSIGNAL */

    // Close band ports 3 and 4, because the core's group fetch reads through port 2 alone
    assign cmd_valid[4:3]   = '0;
    assign cmd_write[4:3]   = '0;
    assign cmd_address[4:3] = '0;
    assign cmd_length[4:3]  = '0;
    assign cmd_tag[4:3]     = '0;

    // Leave the closed ports' returns and ready unread
    /* verilator lint_off UNUSEDSIGNAL */
    logic [1:0] closed_port_ready;
    logic [1:0] closed_port_valid;
    logic [1:0][39:0] closed_port_data;
    /* verilator lint_on UNUSEDSIGNAL */
    assign closed_port_ready = cmd_ready[4:3];
    assign closed_port_valid = read_valid[2:1];
    assign closed_port_data  = {read_tag[2], read_data[2], read_tag[1], read_data[1]};

    /* verilator lint_off PINCONNECTEMPTY */
    detector_core #(.FRAME_WIDTH(FRAME_WIDTH), .FRAME_HEIGHT(FRAME_HEIGHT)) core (
        .clk_sys(clk_sys), .rst_sys(core_sys_rst),
        .message_valid(message_valid), .message_ready(message_ready), .message(message),
        .slot_free_valid(slot_free_valid), .slot_free_ready(slot_free_ready), .slot_free(slot_free),
        .host_write_valid(model_write_valid), .host_write_index(model_write_index),
        .host_write_descriptor(model_write_descriptor),
        .cmd_valid(cmd_valid[2]), .cmd_ready(cmd_ready[2]), .cmd_write(cmd_write[2]),
        .cmd_address(cmd_address[2]), .cmd_length(cmd_length[2]), .cmd_tag(cmd_tag[2]),
        .read_data(read_data[0]), .read_valid(read_valid[0]), .read_tag(read_tag[0]),
        .clk_core(clk_core), .rst_core(chain_rst_core),
        .hit_valid(hit_valid), .hit_ready(hit_ready), .hit(hit),
        .frame_end_valid(frame_end_valid), .frame_end_ready(frame_end_ready), .frame_end(frame_end),
        .idle()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Suppression and records
    records suppression (
        .clk_core(clk_core), .core_rst(records_rst_core),
        .hit_valid(hit_valid), .hit_ready(hit_ready), .hit_list(hit.hit_list), .hit_score(hit.score),
        .hit_level(hit.level), .hit_column(hit.column), .hit_row(hit.row),
        .end_valid(frame_end_valid), .end_ready(frame_end_ready), .end_list(frame_end.hit_list),
        .end_frame_number(frame_end.frame_number), .end_config_set(frame_end.set_number),
        .end_unfinished({15'd0, frame_end.unfinished}), .end_aborted(frame_end.aborted),
        .end_drop_reason(frame_end.drop_reason), .end_long(frame_end.long_flag),
        .box_valid(box_valid), .box_ready(box_ready), .box_frame(box_frame), .box_last(box_last),
        .box_empty(box_empty), .box_data(box_data),
        .clk_sys(clk_sys), .sys_rst(records_sys_rst),
        .host_read(record_read), .host_hold(record_hold), .host_word(record_word),
        .host_data(record_data), .host_release(record_release),
        .published(published), .published_unfinished(published_unfinished), .unread_left(unread_left)
    );

endmodule
