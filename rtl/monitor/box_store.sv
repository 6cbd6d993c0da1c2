// Box store for the overlay

module box_store (
    input  logic        clk_core,
    input  logic        rst,

    // Box streams of both cameras
    input  logic [1:0]  box_valid,
    output logic [1:0]  box_ready,
    input  logic [1:0]  box_frame,
    input  logic [1:0]  box_last,
    input  logic [1:0]  box_empty,
    input  logic [63:0] box_data [2],

    // Bank request from the pix side, four-phase
    input  logic        request,
    input  logic        request_camera,
    input  logic [31:0] request_frame,
    output logic        acknowledge,
    output logic        reply_found,
    output logic [1:0]  reply_bank,
    output logic [6:0]  reply_count,

    // Box memory read port on clk_pix
    input  logic        clk_pix,
    input  logic [8:0]  read_address,
    output logic [37:0] read_box
);

    // Three banks per camera: the newest set, the set shown and the set being filled
    logic [37:0] box_table [512];

    logic        request_seen;
    logic [1:0]  newest [2];
    logic [1:0]  fill [2];
    logic [1:0]  next_fill [2];
    logic [6:0]  count [2];
    logic        held_valid;
    logic        held_camera;
    logic [1:0]  held_bank;
    logic [31:0] tag_frame [2][3];
    logic        tag_valid [2][3];
    logic [6:0]  tag_count [2][3];
    logic [31:0] set_frame [2];
    logic        set_evaluated [2];

    logic [1:0]  turn;
    logic [1:0]  take;

    cdc_sync request_sync (.clk(clk_core), .rst(rst), .data_in(request), .data_out(request_seen));

    // Copy the request fields every cycle, so the match below starts from core flops; the pix side
    // holds them steady from before its request rises until the acknowledge returns
    logic        asked_camera;
    logic [31:0] asked_frame;

    always_ff @(posedge clk_core) begin
        asked_camera <= request_camera;
        asked_frame <= request_frame;
    end

    // Land each camera's next box in a register of its own, then move it to a slot beside the store
    // The two records units are placed far apart, so the landing registers take the routes from them
    // and the slots can sit beside the tags. A box moves on only into an empty slot, which keeps every
    // enable local.
    logic [1:0]  land_valid;
    logic [1:0]  land_frame;
    logic [1:0]  land_last;
    logic [1:0]  land_empty;
    logic [63:0] land_data [2];

    logic [1:0]  slot_valid;
    logic [1:0]  slot_frame;
    logic [1:0]  slot_last;
    logic [1:0]  slot_empty;
    logic [63:0] slot_data [2];

    for (genvar c = 0; c < 2; c++) begin : g_slot
        assign box_ready[c] = !land_valid[c];

        always_ff @(posedge clk_core or posedge rst) begin
            if (rst)
                land_valid[c] <= 1'b0;
            else if (!land_valid[c])
                land_valid[c] <= box_valid[c];
            else if (!slot_valid[c])
                land_valid[c] <= 1'b0;
        end

        always_ff @(posedge clk_core) begin
            if (!land_valid[c]) begin
                land_frame[c] <= box_frame[c];
                land_last[c] <= box_last[c];
                land_empty[c] <= box_empty[c];
                land_data[c] <= box_data[c];
            end
        end

        always_ff @(posedge clk_core or posedge rst) begin
            if (rst)
                slot_valid[c] <= 1'b0;
            else if (!slot_valid[c])
                slot_valid[c] <= land_valid[c];
            else if (take[c])
                slot_valid[c] <= 1'b0;
        end

        always_ff @(posedge clk_core) begin
            if (!slot_valid[c]) begin
                slot_frame[c] <= land_frame[c];
                slot_last[c] <= land_last[c];
                slot_empty[c] <= land_empty[c];
                slot_data[c] <= land_data[c];
            end
        end
    end

    // Serve the two slots on alternate cycles, pausing from the cycle after a request is seen until
    // it falls. Each camera's turn is a flop of its own, so a take looks at two flops only.
    logic grant;

    for (genvar c = 0; c < 2; c++) begin : g_take
        assign take[c] = slot_valid[c] && turn[c];
    end

    always_ff @(posedge clk_core or posedge rst) begin
        if (rst) begin
            grant <= 1'b0;
            turn <= 2'b01;
        end else begin
            grant <= !grant;
            turn <= {!grant, grant} & {2{!request_seen}};
        end
    end

    // Pick a bank that is neither the newest nor held
    function automatic logic [1:0] free_bank(input logic [1:0] newest_bank,
                                             input logic held, input logic [1:0] held_bank_now);
        for (int b = 0; b < 3; b++) begin
            if (2'(b) != newest_bank && !(held && held_bank_now == 2'(b))) return 2'(b);
        end
        return 2'd0;
    endfunction

    // Choose every camera's next fill bank a cycle ahead
    // A camera's newest bank changes only at its own take, which comes two cycles after its last one,
    // and the held bank changes only while the takes pause.
    always_ff @(posedge clk_core) begin
        for (int c = 0; c < 2; c++)
            next_fill[c] <= free_bank(newest[c], held_valid && held_camera == 1'(c), held_bank);
    end

    // Open a set at its frame beat, close it at its last beat
    // A count of 64 is recognized by its top bit alone, because the count stops there.
    always_ff @(posedge clk_core or posedge rst) begin
        if (rst) begin
            for (int c = 0; c < 2; c++) begin
                newest[c] <= 2'd0;
                fill[c] <= 2'd1;
                count[c] <= '0;
                set_frame[c] <= '0;
                set_evaluated[c] <= 1'b0;
                for (int b = 0; b < 3; b++) begin
                    tag_valid[c][b] <= 1'b0;
                    tag_frame[c][b] <= '0;
                    tag_count[c][b] <= '0;
                end
            end
        end else begin
            for (int c = 0; c < 2; c++) begin
                if (take[c] && slot_frame[c]) begin
                    set_frame[c] <= slot_data[c][31:0];
                    set_evaluated[c] <= slot_data[c][32];
                    count[c] <= '0;
                    fill[c] <= next_fill[c];
                    tag_valid[c][next_fill[c]] <= 1'b0;
                end else if (take[c]) begin
                    if (!slot_empty[c] && !count[c][6]) count[c] <= count[c] + 1'b1;
                    if (slot_last[c]) begin
                        tag_valid[c][fill[c]] <= set_evaluated[c];
                        tag_frame[c][fill[c]] <= set_frame[c];
                        tag_count[c][fill[c]] <= count[c] + ((slot_empty[c] || count[c][6]) ? 7'd0 : 7'd1);
                        newest[c] <= fill[c];
                    end
                end
            end
        end
    end

    // Register each box write, so that the table is written from flops
    // The grant only selects between registered values here, because it equals the camera of any take.
    logic        write_enable;
    logic [8:0]  write_address;
    logic [37:0] write_box;

    // Keep only the coordinate bits, because boxes never leave the 640x480 image
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] beat;
    /* verilator lint_on UNUSEDSIGNAL */

    assign beat = slot_data[grant];

    always_ff @(posedge clk_core or posedge rst) begin
        if (rst) write_enable <= 1'b0;
        else     write_enable <= |(take & ~slot_frame & ~slot_empty & ~{count[1][6], count[0][6]});
    end

    always_ff @(posedge clk_core) begin
        write_address <= {grant, fill[grant], count[grant][5:0]};
        write_box <= {beat[56:48], beat[41:32], beat[24:16], beat[9:0]};
    end

    always_ff @(posedge clk_core) begin
        if (write_enable) box_table[write_address] <= write_box;
    end

    // Compare every camera's tags with the frame asked for in two halves
    logic [2:0] match_low [2];
    logic [2:0] match_high [2];

    always_ff @(posedge clk_core) begin
        for (int c = 0; c < 2; c++) begin
            for (int b = 0; b < 3; b++) begin
                match_low[c][b] <= tag_valid[c][b] && tag_frame[c][b][15:0] == asked_frame[15:0];
                match_high[c][b] <= tag_frame[c][b][31:16] == asked_frame[31:16];
            end
        end
    end

    // Take the asked camera's matches and counts
    logic [2:0] chosen_match;
    logic [6:0] chosen_count [3];

    always_ff @(posedge clk_core) begin
        for (int b = 0; b < 3; b++) begin
            chosen_match[b] <= match_low[asked_camera][b] && match_high[asked_camera][b];
            chosen_count[b] <= tag_count[asked_camera][b];
        end
    end

    // Answer the pix side with the bank whose set matches the frame shown. Answer three cycles after
    // the request is seen, because the compare then starts from tags that no box can change any more.
    logic [1:0] answer_step;

    always_ff @(posedge clk_core or posedge rst) begin
        if (rst) begin
            acknowledge <= 1'b0;
            answer_step <= '0;
            reply_found <= 1'b0;
            reply_bank <= '0;
            reply_count <= '0;
            held_valid <= 1'b0;
            held_camera <= 1'b0;
            held_bank <= '0;
        end else if (request_seen && !acknowledge && answer_step != 2'd3) begin
            answer_step <= answer_step + 2'd1;
        end else if (request_seen && !acknowledge) begin
            acknowledge <= 1'b1;
            answer_step <= '0;
            reply_found <= 1'b0;
            held_valid <= 1'b0;
            for (int b = 0; b < 3; b++) begin
                if (chosen_match[b]) begin
                    reply_found <= 1'b1;
                    reply_bank <= 2'(b);
                    reply_count <= chosen_count[b];
                    held_valid <= 1'b1;
                    held_camera <= asked_camera;
                    held_bank <= 2'(b);
                end
            end
        end else if (!request_seen) begin
            acknowledge <= 1'b0;
        end
    end

    // Read for the line builder
    always_ff @(posedge clk_pix) begin
        read_box <= box_table[read_address];
    end

endmodule
