// Group fetch

module group_fetch
    import core_pkg::*;
#(
    parameter int ENGINES = 4
) (
    input  logic                        clk_sys,
    input  logic                        rst_sys,

    // Row requests of the band loaders
    input  logic [ENGINES-1:0]          request_valid,
    output logic [ENGINES-1:0]          request_ready,
    input  row_request_t [ENGINES-1:0]  request,
    input  logic [ENGINES-1:0]          loader_active,

    // Memory port
    output logic                        cmd_valid,
    input  logic                        cmd_ready,
    output logic                        cmd_write,
    output logic [22:0]                 cmd_address,
    output logic [5:0]                  cmd_length,
    output logic [7:0]                  cmd_tag,
    input  logic [31:0]                 read_data,
    input  logic                        read_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]                  read_tag,
    /* verilator lint_on UNUSEDSIGNAL */

    // Returns to the band loaders
    output logic [ENGINES-1:0]          return_valid,
    output logic [ENGINES-1:0][35:0]    return_data
);

    localparam int ENGINE_BITS = (ENGINES > 1) ? $clog2(ENGINES) : 1;
    localparam int QUEUE_DEPTH_LOG2 = 5;
    localparam int QUEUE_DEPTH = 1 << QUEUE_DEPTH_LOG2;

    // Give up waiting for a partner after this many cycles, so a strip that falls behind lets its group go on
    localparam int PARTNER_WAIT = 32;

    // Synchronize the loaders' activity, which only steers the choice and never the data
    logic [ENGINES-1:0] active;

    cdc_sync #(.WIDTH(ENGINES)) u_active_sync (
        .clk(clk_sys), .rst(rst_sys), .data_in(loader_active), .data_out(active)
    );

    // Request identity within a frame and level, taking whole requests although only some fields are compared
    /* verilator lint_off UNUSEDSIGNAL */
    function automatic logic [8:0] group_of(input row_request_t value);
        return {value.slot, value.level, value.group};
    endfunction

    function automatic logic [11:0] key_of(input row_request_t value);
        return {value.row, value.channel};
    endfunction

    // Find the request that comes before a row key, the last channel of the row above after channel 0
    function automatic logic [11:0] key_before(input row_request_t value);
        return (value.channel == '0) ? {value.row - 8'd1, 4'(CHANNELS - 1)} : {value.row, value.channel - 4'd1};
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // Remember each loader's last request and time how long its head has waited
    logic [ENGINES-1:0][8:0]  last_group;
    logic [ENGINES-1:0][3:0]  last_strip;
    logic [ENGINES-1:0][11:0] last_key;
    logic [ENGINES-1:0][7:0]  waited;

    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            last_group <= '1;
            last_strip <= '0;
            last_key   <= '0;
            waited     <= '0;
        end else begin
            for (int e = 0; e < ENGINES; e++) begin
                if (request_ready[e]) begin
                    last_group[e] <= group_of(request[e]);
                    last_strip[e] <= request[e].strip;
                    last_key[e]   <= key_of(request[e]);
                    waited[e]     <= '0;
                end else if (request_valid[e] && waited[e] != 8'(PARTNER_WAIT)) begin
                    waited[e] <= waited[e] + 1'b1;
                end
            end
        end
    end

    // Judge each head against its group partners
    logic [ENGINES-1:0]              ready;
    logic [ENGINES-1:0][ENGINES-1:0] joins;

    always_comb begin
        for (int e = 0; e < ENGINES; e++) begin
            logic wait_partner;
            wait_partner = 1'b0;
            joins[e] = '0;
            joins[e][e] = 1'b1;
            for (int f = 0; f < ENGINES; f++) begin
                if (f != e) begin
                    if (request_valid[f] && group_of(request[f]) == group_of(request[e])
                        && request[f].strip != request[e].strip) begin
                        // Merge a partner at the same row, and let one that is behind go first
                        if (key_of(request[f]) == key_of(request[e])) joins[e][f] = 1'b1;
                        else if (key_of(request[f]) < key_of(request[e])) wait_partner = 1'b1;
                    end else if (!request_valid[f] && active[f] && last_group[f] == group_of(request[e])
                                 && last_strip[f] != request[e].strip && last_key[f] == key_before(request[e])) begin
                        // Wait for a partner one request behind, whose next request will join this one
                        wait_partner = 1'b1;
                    end
                end
            end
            ready[e] = request_valid[e] && (!wait_partner || waited[e] == 8'(PARTNER_WAIT));
        end
    end

    // Fetch state
    typedef enum logic [1:0] {FETCH_CHOOSE, FETCH_GATHER, FETCH_SEND, FETCH_SECOND} fetch_state_t;
    fetch_state_t fetch_state;

    logic [ENGINE_BITS-1:0] turn;
    logic [ENGINES-1:0]     chosen_mask;
    logic [ENGINE_BITS-1:0] chosen;
    logic [22:0]            second_address;
    logic [5:0]             second_length;
    logic [QUEUE_DEPTH_LOG2:0] queue_count;
    logic                   queue_push, queue_pop;

    // Describe each fetch for the return path
    typedef struct packed {
        logic [5:0]                 total;
        logic [ENGINES-1:0]         mask;
        logic [ENGINES-1:0][4:0]    offset;
        logic [ENGINES-1:0][3:0]    words;
        logic [ENGINES-1:0][3:0]    sequence_number;
    } fetch_entry_t;

    fetch_entry_t entry_new;
    fetch_entry_t queue [QUEUE_DEPTH];
    logic [QUEUE_DEPTH_LOG2-1:0] queue_head, queue_tail;

    // Span the merged strips' words, from the first start to the last end
    logic [6:0]  span_first;
    logic [6:0]  span_end;
    logic [22:0] span_address;
    logic [9:0]  page_room;

    always_comb begin
        span_first = 7'd127;
        span_end   = '0;
        for (int e = 0; e < ENGINES; e++) begin
            if (chosen_mask[e]) begin
                if (request[e].word_start < span_first) span_first = request[e].word_start;
                if (request[e].word_start + 7'(request[e].words) > span_end)
                    span_end = request[e].word_start + 7'(request[e].words);
            end
        end
        span_address = request[chosen].row_address + 23'(span_first);
        page_room    = 10'd512 - {1'b0, span_address[8:0]};
        entry_new.total = 6'(span_end - span_first);
        entry_new.mask  = chosen_mask;
        for (int e = 0; e < ENGINES; e++) begin
            entry_new.offset[e]          = 5'(request[e].word_start - span_first);
            entry_new.words[e]           = request[e].words;
            entry_new.sequence_number[e] = request[e].sequence_number;
        end
    end

    assign queue_push    = fetch_state == FETCH_GATHER;
    assign request_ready = (fetch_state == FETCH_GATHER) ? chosen_mask : '0;
    assign cmd_write     = 1'b0;

    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            fetch_state    <= FETCH_CHOOSE;
            turn           <= '0;
            chosen_mask    <= '0;
            chosen         <= '0;
            cmd_valid      <= 1'b0;
            cmd_address    <= '0;
            cmd_length     <= '0;
            cmd_tag        <= '0;
            second_address <= '0;
            second_length  <= '0;
        end else begin
            case (fetch_state)
                FETCH_CHOOSE: begin
                    // Take the first ready head after the last one served, with the partners at its row
                    if (queue_count < (QUEUE_DEPTH_LOG2+1)'(QUEUE_DEPTH - 1)) begin
                        logic found;
                        found = 1'b0;
                        for (int step = 0; step < ENGINES; step++) begin
                            logic [ENGINE_BITS-1:0] candidate;
                            candidate = ENGINE_BITS'((32'(turn) + step) % ENGINES);
                            if (!found && ready[candidate]) begin
                                found       = 1'b1;
                                chosen      <= candidate;
                                chosen_mask <= joins[candidate];
                            end
                        end
                        if (found) fetch_state <= FETCH_GATHER;
                    end
                end

                FETCH_GATHER: begin
                    // Split the span at the end of the SDRAM row
                    turn        <= (32'(chosen) == ENGINES - 1) ? '0 : chosen + 1'b1;
                    cmd_valid   <= 1'b1;
                    cmd_address <= span_address;
                    cmd_tag     <= cmd_tag + 1'b1;
                    if (10'(entry_new.total) > page_room) begin
                        cmd_length     <= page_room[5:0];
                        second_address <= span_address + 23'(page_room);
                        second_length  <= entry_new.total - page_room[5:0];
                        fetch_state    <= FETCH_SECOND;
                    end else begin
                        cmd_length     <= entry_new.total;
                        fetch_state    <= FETCH_SEND;
                    end
                end

                FETCH_SECOND: begin
                    if (cmd_ready) begin
                        cmd_address <= second_address;
                        cmd_length  <= second_length;
                        fetch_state <= FETCH_SEND;
                    end
                end

                default: begin
                    if (cmd_ready) begin
                        cmd_valid   <= 1'b0;
                        fetch_state <= FETCH_CHOOSE;
                    end
                end
            endcase
        end
    end

    // Queue the fetches in order, because the port returns words in request order
    always_ff @(posedge clk_sys) begin
        if (queue_push) queue[queue_tail] <= entry_new;
    end

    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            queue_tail  <= '0;
            queue_head  <= '0;
            queue_count <= '0;
        end else begin
            if (queue_push) queue_tail <= queue_tail + 1'b1;
            if (queue_pop)  queue_head <= queue_head + 1'b1;
            queue_count <= queue_count + (QUEUE_DEPTH_LOG2+1)'(queue_push) - (QUEUE_DEPTH_LOG2+1)'(queue_pop);
        end
    end

    // Register the returned word before steering it
    logic        word_valid;
    logic [31:0] word_data;
    logic [5:0]  word_index;
    fetch_entry_t head;

    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) word_valid <= 1'b0;
        else         word_valid <= read_valid;
    end

    always_ff @(posedge clk_sys) word_data <= read_data;

    assign head      = queue[queue_head];
    assign queue_pop = word_valid && word_index == head.total - 6'd1;

    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys)        word_index <= '0;
        else if (queue_pop) word_index <= '0;
        else if (word_valid) word_index <= word_index + 1'b1;
    end

    // Hand each loader the words of its own strip, tagged with its sequence number
    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            return_valid <= '0;
        end else begin
            for (int e = 0; e < ENGINES; e++)
                return_valid[e] <= word_valid && head.mask[e]
                                && word_index >= 6'(head.offset[e])
                                && word_index < 6'(head.offset[e]) + 6'(head.words[e]);
        end
    end

    always_ff @(posedge clk_sys) begin
        for (int e = 0; e < ENGINES; e++) return_data[e] <= {head.sequence_number[e], word_data};
    end

endmodule
