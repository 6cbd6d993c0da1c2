// Detector core of one camera

module detector_core
    import core_pkg::*;
#(
    parameter int FRAME_WIDTH = 640,
    parameter int FRAME_HEIGHT = 480,
    parameter int NUM_ENGINES = 3
) (
    // System side
    input  logic                        clk_sys,
    input  logic                        rst_sys,
    input  logic                        message_valid,
    output logic                        message_ready,
    input  frame_message_t              message,
    output logic                        slot_free_valid,
    input  logic                        slot_free_ready,
    output logic [1:0]                  slot_free,
    input  logic                        host_write_valid,
    input  logic [10:0]                 host_write_index,
    input  logic [DESCRIPTOR_BITS-1:0]  host_write_descriptor,
    output logic                        cmd_valid,
    input  logic                        cmd_ready,
    output logic                        cmd_write,
    output logic [22:0]                 cmd_address,
    output logic [5:0]                  cmd_length,
    output logic [7:0]                  cmd_tag,
    input  logic [31:0]                 read_data,
    input  logic                        read_valid,
    input  logic [7:0]                  read_tag,

    // Core side
    input  logic                        clk_core,
    input  logic                        rst_core,
    output logic                        hit_valid,
    input  logic                        hit_ready,
    output hit_t                        hit,
    output logic                        frame_end_valid,
    input  logic                        frame_end_ready,
    output frame_end_t                  frame_end,
    output logic                        idle
);

    // Keep the engine count within the two-bit engine numbers of the dispatcher and hit merge
    if (NUM_ENGINES < 1 || NUM_ENGINES > 4) begin : g_engine_count
        $error("NUM_ENGINES must be 1 to 4");
    end

    // Cross the frame messages and slot releases
    logic           core_message_valid, core_message_ready;
    frame_message_t core_message;
    logic           core_free_valid, core_free_ready;
    logic [1:0]     core_free;
    // Leave the FIFO levels open because the ready flags already carry the back-pressure
    /* verilator lint_off UNUSEDSIGNAL */
    logic [4:0]     message_level;
    logic [2:0]     free_level;
    /* verilator lint_on UNUSEDSIGNAL */

    // Register the message input and the FIFO's room, to keep frame control's handshake and the pointer
    // decode off the write enable
    async_fifo #(.WIDTH($bits(frame_message_t)), .DEPTH_LOG2(4), .REGISTERED_WRITE(1'b1)) u_message_fifo (
        .write_clk(clk_sys), .write_rst(rst_sys),
        .write_valid(message_valid), .write_ready(message_ready),
        .write_data(message), .write_level(message_level),
        .read_clk(clk_core), .read_rst(rst_core),
        .read_valid(core_message_valid), .read_ready(core_message_ready), .read_data(core_message)
    );

    async_fifo #(.WIDTH(2), .DEPTH_LOG2(2)) u_slot_free_fifo (
        .write_clk(clk_core), .write_rst(rst_core),
        .write_valid(core_free_valid), .write_ready(core_free_ready),
        .write_data(core_free), .write_level(free_level),
        .read_clk(clk_sys), .read_rst(rst_sys),
        .read_valid(slot_free_valid), .read_ready(slot_free_ready), .read_data(slot_free)
    );

    // Model store
    logic [NUM_ENGINES-1:0]        fetch_valid, fetch_taken, return_notice;
    logic [NUM_ENGINES-1:0][10:0]  fetch_index;
    logic [NUM_ENGINES-1:0][10:0]                return_index;
    logic [NUM_ENGINES-1:0][DESCRIPTOR_BITS-1:0] return_descriptor;

    model_store #(.ENGINES(NUM_ENGINES)) u_model_store (
        .clk_sys, .host_write_valid, .host_write_index, .host_write_descriptor,
        .clk_core, .rst_core,
        .fetch_valid, .fetch_index, .fetch_taken,
        .return_notice, .return_index, .return_descriptor
    );

    // Dispatcher
    logic [NUM_ENGINES-1:0]      engine_start, engine_stop, engine_split, engine_busy, engine_window_done;
    assignment_t             engine_assignment;
    logic [NUM_ENGINES-1:0]      engine_split_answer, engine_split_granted;
    logic [NUM_ENGINES-1:0][6:0] engine_split_first, engine_split_end;
    logic [NUM_ENGINES-1:0][7:0] engine_readable_rows;
    logic [NUM_ENGINES-1:0][6:0] engine_issue_row, engine_end_row;
    logic [NUM_ENGINES-1:0]      engine_hold, engine_drained;
    logic [1:0]              hits_pending;

    strip_dispatcher #(.FRAME_WIDTH(FRAME_WIDTH), .FRAME_HEIGHT(FRAME_HEIGHT), .ENGINES(NUM_ENGINES)) u_dispatcher (
        .clk_core, .rst_core,
        .message_valid(core_message_valid), .message_ready(core_message_ready), .message(core_message),
        .slot_free_valid(core_free_valid), .slot_free_ready(core_free_ready), .slot_free(core_free),
        .frame_end_valid, .frame_end_ready, .frame_end, .hits_pending,
        .engine_start, .engine_assignment, .engine_stop, .engine_split,
        .engine_split_answer, .engine_split_granted, .engine_split_first, .engine_split_end,
        .engine_readable_rows, .engine_hold, .engine_drained, .engine_busy, .engine_issue_row, .engine_end_row, .engine_window_done,
        .idle
    );

    // Group fetch
    logic [NUM_ENGINES-1:0]             request_valid, request_ready, loader_active, loader_return_valid;
    row_request_t [NUM_ENGINES-1:0]     request;
    logic [NUM_ENGINES-1:0][35:0]       loader_return_data;

    group_fetch #(.ENGINES(NUM_ENGINES)) u_group_fetch (
        .clk_sys, .rst_sys,
        .request_valid, .request_ready, .request, .loader_active,
        .cmd_valid, .cmd_ready, .cmd_write, .cmd_address, .cmd_length, .cmd_tag,
        .read_data, .read_valid, .read_tag,
        .return_valid(loader_return_valid), .return_data(loader_return_data)
    );

    // Engines
    logic [NUM_ENGINES-1:0] engine_hit_valid, engine_hit_ready, engine_hit_push, engine_hit_list;
    hit_t               engine_hit [NUM_ENGINES];

    // Start each engine's beat a cycle behind the one before, so that the fetch that an engine asks for in the second
    // cycle of its beat meets its own read slot of the model store at once
    for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
        tree_engine #(.FRAME_WIDTH(FRAME_WIDTH), .FRAME_HEIGHT(FRAME_HEIGHT), .PHASE_START((5 - e) % 4)) u_engine (
            .clk_core, .rst_core,
            .start_request(engine_start[e]), .assignment_request(engine_assignment), .stop_request(engine_stop[e]),
            .split_request(engine_split[e]), .split_answer(engine_split_answer[e]),
            .split_granted(engine_split_granted[e]), .split_first(engine_split_first[e]),
            .split_end(engine_split_end[e]),
            .readable_request(engine_readable_rows[e]), .hold_request(engine_hold[e]),
            .busy_or_starting(engine_busy[e]), .issue_row(engine_issue_row[e]), .end_row(engine_end_row[e]),
            .window_done(engine_window_done[e]),
            .fetch_valid(fetch_valid[e]), .fetch_index(fetch_index[e]), .fetch_taken(fetch_taken[e]),
            .return_notice(return_notice[e]), .return_index(return_index[e]), .return_descriptor(return_descriptor[e]),
            .hit_valid(engine_hit_valid[e]), .hit(engine_hit[e]), .hit_ready(engine_hit_ready[e]),
            .hit_push(engine_hit_push[e]), .hit_push_list(engine_hit_list[e]),
            .loader_active(loader_active[e]), .loader_idle(engine_drained[e]), .clk_sys, .rst_sys,
            .request_valid(request_valid[e]), .request_ready(request_ready[e]), .request(request[e]),
            .return_write_valid(loader_return_valid[e]), .return_write_data(loader_return_data[e])
        );
    end

    // Merge the engines' hits in turn, granting an engine a cycle before its hit is taken, so that no path runs
    // from one engine's queue through the choice into another engine's pointer
    logic [1:0]             turn;
    logic                   take;
    logic [1:0]             chosen;
    logic [NUM_ENGINES-1:0] grant;
    logic [1:0]             granted;

    always_comb begin
        take = 1'b0;
        chosen = turn;
        for (int step = 0; step < NUM_ENGINES; step++) begin
            logic [1:0] candidate;
            candidate = 2'((32'(turn) + step) % NUM_ENGINES);
            if (!take && engine_hit_valid[candidate]) begin
                take = 1'b1;
                chosen = candidate;
            end
        end
        if ((hit_valid && !hit_ready) || grant != '0) take = 1'b0;
    end

    assign engine_hit_ready = grant;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            grant     <= '0;
            hit_valid <= 1'b0;
            hit       <= '0;
            turn      <= '0;
        end else begin
            grant <= '0;
            if (take) begin
                grant[chosen] <= 1'b1;
                turn          <= (chosen == 2'(NUM_ENGINES - 1)) ? 2'd0 : chosen + 1'b1;
            end
            if (grant != '0) begin
                hit_valid <= 1'b1;
                hit       <= engine_hit[granted];
            end else if (hit_valid && hit_ready) begin
                hit_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk_core) begin
        if (take) granted <= chosen;
    end

    // Count hits of each list not yet handed to suppression
    logic [5:0] pending [2];

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            pending <= '{default: '0};
        end else begin
            for (int list = 0; list < 2; list++) begin
                logic [2:0] pushed;
                pushed = '0;
                for (int e = 0; e < NUM_ENGINES; e++)
                    if (engine_hit_push[e] && engine_hit_list[e] == 1'(list)) pushed = pushed + 1'b1;
                pending[list] <= pending[list] + 6'(pushed)
                               - 6'(hit_valid && hit_ready && hit.hit_list == 1'(list));
            end
        end
    end

    assign hits_pending = {pending[1] != '0, pending[0] != '0};

`ifndef SYNTHESIS
    // Check that an evaluated frame has no more hits than finished windows
    // A list's count restarts at its frame's end, which comes before the first hit of the next frame on that list
    localparam int TOTAL_WINDOWS = windows_in_frame(FRAME_WIDTH, FRAME_HEIGHT);

    logic [17:0] frame_hits [2];
    logic        end_seen;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            frame_hits <= '{default: '0};
            end_seen   <= 1'b0;
        end else begin
            end_seen <= frame_end_valid;
            for (int list = 0; list < 2; list++) begin
                logic [2:0] pushed;
                pushed = '0;
                for (int e = 0; e < NUM_ENGINES; e++)
                    if (engine_hit_push[e] && engine_hit_list[e] == 1'(list)) pushed = pushed + 1'b1;
                if (frame_end_valid && !end_seen && frame_end.hit_list == 1'(list)) begin
                    assert (!frame_end.valid || frame_hits[list] + 18'(frame_end.unfinished) <= 18'(TOTAL_WINDOWS))
                        else $fatal(1, "frame %0d has %0d hits and %0d unfinished windows of %0d",
                                    frame_end.frame_number, frame_hits[list], frame_end.unfinished, TOTAL_WINDOWS);
                    frame_hits[list] <= 18'(pushed);
                end else begin
                    frame_hits[list] <= frame_hits[list] + 18'(pushed);
                end
            end
        end
    end
`endif

endmodule
