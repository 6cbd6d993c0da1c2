// Suppression and records

module records (
    input  logic        clk_core,
    input  logic        core_rst,

    input  logic        hit_valid,
    output logic        hit_ready,
    input  logic        hit_list,
    input  logic [26:0] hit_score,
    input  logic [3:0]  hit_level,
    input  logic [7:0]  hit_column,
    input  logic [6:0]  hit_row,

    input  logic        end_valid,
    output logic        end_ready,
    input  logic        end_list,
    input  logic [31:0] end_frame_number,
    input  logic [7:0]  end_config_set,
    input  logic [31:0] end_unfinished,
    input  logic        end_aborted,
    input  logic [1:0]  end_drop_reason,
    input  logic        end_long,

    output logic        box_valid,
    input  logic        box_ready,
    output logic        box_frame,
    output logic        box_last,
    output logic        box_empty,
    output logic [63:0] box_data,

    input  logic        clk_sys,
    input  logic        sys_rst,
    input  logic        host_read,
    input  logic        host_hold,
    input  logic [8:0]  host_word,
    output logic [31:0] host_data,
    input  logic        host_release,
    output logic        published,
    output logic        published_unfinished,
    output logic        unread_left
);

    localparam int BOX_SHIFT = 13;

    typedef enum logic [4:0] {
        S_IDLE,
        S_SORT,
        S_FETCH,
        S_FETCH_WAIT,
        S_SCALE,
        S_BOX,
        S_COMPARE,
        S_DECIDE,
        S_CLOSE,
        S_ZERO,
        S_HEADER,
        S_PUBLISH,
        S_PUBLISH_END,
        S_BOX_FRAME,
        S_BOX_READ,
        S_BOX_RECORD,
        S_BOX_EMPTY,
        S_RELEASE_LIST
    } state_t;

    state_t state;

    // Flag the decision state in a flop of its own, because the hit buffer and both heaps look at it
    logic deciding;

    // Hit key, greater is earlier in hit order
    logic [45:0] hit_key;
    assign hit_key = {~hit_score[26], hit_score[25:0], ~hit_level, ~hit_row, ~hit_column};

    // Hit list signals
    logic [1:0]  locked;
    logic [1:0]  insert_valid;
    logic [1:0]  insert_ready;
    logic [1:0]  sort_start;
    logic [1:0]  sort_done;
    logic [1:0]  list_clear;
    logic [45:0] list_key [2];
    logic [8:0]  list_count [2];
    logic [15:0] list_offered [2];
    logic [1:0]  list_overflow;
    logic        active_list;
    logic [8:0]  candidate;
    logic [8:0]  list_index;
    logic [1:0]  store;
    logic [45:0] insert_key;

    // Buffer two hits and the end of frame so that both streams see a registered ready
    logic [46:0] hit_entry [2];
    logic [1:0]  hit_entries;
    logic        head_list;
    logic [45:0] head_key;
    logic        hit_take;
    logic        list_waiting [2];

    assign {head_list, head_key} = hit_entry[0];

    // Take each hit into an arrival register before the buffer, so that the core's output registers meet this unit's
    // registers across the device
    // Count the ready of the cycle as a hit taken, because the valid is not looked at, which keeps the buffer from
    // overflowing while the ready comes straight from a flop
    logic        hit_arrived;
    logic [46:0] arrived_entry;

    always_ff @(posedge clk_core or posedge core_rst) begin
        if (core_rst) begin
            hit_ready   <= 1'b0;
            hit_arrived <= 1'b0;
        end else begin
            hit_ready   <= 3'(hit_entries) + 3'(hit_arrived) + 3'(hit_ready) <= 3'd1;
            hit_arrived <= hit_valid && hit_ready;
        end
    end

    always_ff @(posedge clk_core) arrived_entry <= {hit_list, hit_key};

    always_ff @(posedge clk_core or posedge core_rst) begin
        if (core_rst) begin
            hit_entries <= '0;
        end else begin
            case ({hit_arrived, hit_take})
                2'b10:   hit_entries <= hit_entries + 2'd1;
                2'b01:   hit_entries <= hit_entries - 2'd1;
                default: ;
            endcase
        end
    end

    always_ff @(posedge clk_core) begin
        case ({hit_arrived, hit_take})
            2'b10: hit_entry[hit_entries[0]] <= arrived_entry;
            2'b01: hit_entry[0] <= hit_entry[1];
            2'b11: begin
                if (hit_entries == 2'd1) begin
                    hit_entry[0] <= arrived_entry;
                end else begin
                    hit_entry[0] <= hit_entry[1];
                    hit_entry[1] <= arrived_entry;
                end
            end
            default: ;
        endcase
    end

    logic        end_held;
    logic        held_list;
    logic [31:0] held_frame_number;
    logic [7:0]  held_config_set;
    logic [31:0] held_unfinished;
    logic        held_aborted;
    logic [1:0]  held_drop_reason;
    logic        held_long;
    logic        end_take;

    assign end_ready = !end_held && !core_rst;

    always_ff @(posedge clk_core or posedge core_rst) begin
        if (core_rst)                  end_held <= 1'b0;
        else if (end_valid && end_ready) end_held <= 1'b1;
        else if (end_take)             end_held <= 1'b0;
    end

    always_ff @(posedge clk_core) begin
        if (end_valid && end_ready) begin
            held_list         <= end_list;
            held_frame_number <= end_frame_number;
            held_config_set   <= end_config_set;
            held_unfinished   <= end_unfinished;
            held_aborted      <= end_aborted;
            held_drop_reason  <= end_drop_reason;
            held_long         <= end_long;
        end
    end

    // Take the end of frame once every hit of its list is in the list
    for (genvar list = 0; list < 2; list++) begin : g_waiting
        assign list_waiting[list] = (hit_entries != 2'd0 && hit_entry[0][46] == list)
                                    || (hit_entries == 2'd2 && hit_entry[1][46] == list)
                                    || (hit_arrived && arrived_entry[46] == list);
    end

    // Decide the take a cycle ahead into a flop, because its terms come from the hit buffer and both heaps and it
    // starts the sort. Nothing can change the terms in between: no hit of the held list is in the buffer, so
    // none is inserted into it, and the state leaves idle only through the take.
    logic end_take_next;

    assign end_take_next = (state == S_IDLE) && end_held && insert_ready[held_list] && !list_waiting[held_list]
                           && !end_take;

    always_ff @(posedge clk_core or posedge core_rst) begin
        if (core_rst) end_take <= 1'b0;
        else          end_take <= end_take_next;
    end

    // Two hit lists sharing one block RAM, one port each
    // The upper half of each list's space keeps the records of the frame that the list suppresses.
    logic [8:0]       list_address [2];
    logic [1:0]       list_write;
    logic [45:0]      list_write_data [2];
    logic [1:0][52:0] list_read_data;
    logic [52:0]      kept_record;

    (* no_rw_check *) logic [52:0] list_memory [1024];

    always_ff @(posedge clk_core) begin
        if (list_write[0])
            list_memory[{list_address[0][8], 1'b0, list_address[0][7:0]}] <= {kept_record[52:46], list_write_data[0]};
        if (list_write[1])
            list_memory[{list_address[1][8], 1'b1, list_address[1][7:0]}] <= {kept_record[52:46], list_write_data[1]};
        list_read_data[0] <= list_memory[{list_address[0][8], 1'b0, list_address[0][7:0]}];
        list_read_data[1] <= list_memory[{list_address[1][8], 1'b1, list_address[1][7:0]}];
    end

    for (genvar list = 0; list < 2; list++) begin : g_list
        assign insert_valid[list] = (hit_entries != 2'd0) && (head_list == list) && !locked[list] && !deciding;
        assign sort_start[list]   = end_take && (held_list == list) && (held_drop_reason == 2'd0);
        assign list_clear[list]   = (state == S_RELEASE_LIST) && (active_list == list);

        hit_heap u_heap (
            .clk(clk_core),
            .rst(core_rst),
            .insert_valid(insert_valid[list]),
            .insert_ready(insert_ready[list]),
            .insert_key(insert_key),
            .sort_start(sort_start[list]),
            .sort_done(sort_done[list]),
            .clear(list_clear[list]),
            .read_index(list_index),
            .read_key(list_key[list]),
            .store(store[list]),
            .count(list_count[list]),
            .offered(list_offered[list]),
            .overflow(list_overflow[list]),
            .port_address(list_address[list]),
            .port_write(list_write[list]),
            .port_data(list_write_data[list]),
            .port_read(list_read_data[list][45:0])
        );
    end

    // Only the head's list can be offered the hit, so either list may take it
    assign hit_take = |(insert_valid & insert_ready);

    // Frame being suppressed
    logic [31:0] frame_number;
    logic [7:0]  config_set;
    logic [31:0] unfinished;
    logic        aborted;
    logic [1:0]  drop_reason;
    logic        long_lines;
    logic [15:0] hit_count;
    logic        hit_overflow;
    logic        record_overflow;
    logic [8:0]  candidate_limit;

    // Candidate hit, read from the list for as long as the candidate index stays
    // Box coordinates fit 10 bits, because a window's box lies inside the frame and the 8-bit column
    // and 7-bit row of the hit stream leave room for frames of at most 960x520 pixels.
    logic [45:0] candidate_key;
    logic [26:0] score;
    logic [3:0]  level;
    logic [6:0]  row;
    logic [7:0]  column;
    logic [9:0]  x0, y0, x1, y1;
    logic [15:0] area;
    logic        suppressed;

    assign candidate_key = list_key[active_list];
    assign score         = {~candidate_key[45], candidate_key[44:19]};
    assign level         = ~candidate_key[18:15];
    assign row           = ~candidate_key[14:8];
    assign column        = ~candidate_key[7:0];

    // Box scale per level, coordinate = (k * scale) >> 13 equals (4 * k * q) // p for k < 512
    function automatic logic [17:0] box_scale(input logic [3:0] value);
        case (value)
            4'd0:    return 18'd32768;
            4'd1:    return 18'd38551;
            4'd2:    return 18'd46812;
            4'd3:    return 18'd54614;
            4'd4:    return 18'd65536;
            4'd5:    return 18'd81920;
            4'd6:    return 18'd93623;
            4'd7:    return 18'd109227;
            4'd8:    return 18'd131072;
            4'd9:    return 18'd163840;
            4'd10:   return 18'd218454;
            default: return 18'd0;
        endcase
    endfunction

    logic [2:0]  box_step;
    logic [8:0]  scale_operand;
    logic [8:0]  column_end;
    logic [8:0]  row_start;
    logic [8:0]  row_end;
    logic [17:0] scale;
    logic [9:0]  scale_product;

    always_ff @(posedge clk_core) begin
        scale_product <= 10'(({18'd0, scale_operand} * {9'd0, scale}) >> BOX_SHIFT);
    end

    // Kept records, stored as x0, y0, width, height and area in the list being suppressed
    logic [6:0]  kept;
    logic [5:0]  kept_read;
    logic [7:0]  box_width;
    logic [8:0]  box_height;
    logic [52:0] kept_word;
    logic [6:0]  kept_high [2];

    // Store a kept record through its list's insert path, which holds back hits for that cycle
    // The upper bits go straight to the block RAM, because the record stays unchanged until the next box.
    assign kept_record = {area, box_height, box_width, y0, x0};
    assign store       = {active_list, !active_list} & {2{deciding && !suppressed && kept != 7'd64}};
    assign insert_key  = deciding ? kept_record[45:0] : head_key;

    // Register the upper bits of both lists, so that no logic follows the block RAM output
    always_ff @(posedge clk_core) begin
        kept_high[0] <= list_read_data[0][52:46];
        kept_high[1] <= list_read_data[1][52:46];
    end

    assign kept_word = {kept_high[active_list], candidate_key};

    // Read the kept records from the list, or the candidate while its box is built
    always_comb begin
        case (state)
            S_COMPARE, S_DECIDE, S_PUBLISH_END, S_BOX_FRAME, S_BOX_READ, S_BOX_RECORD:
                list_index = {3'b100, kept_read};
            default: list_index = {1'b0, candidate[7:0]};
        endcase
    end

    // Overlap pipeline
    // A first pass with the candidate alone takes its own box as the overlap, which gives its size.
    logic [2:0]  fetching;
    logic [6:1]  stage_valid;
    logic [6:1]  stage_self;
    logic [9:0]  kept_x0, kept_y0, kept_x1, kept_y1;
    logic [15:0] kept_area;
    logic [9:0]  inner_x0, inner_y0, inner_x1, inner_y1;
    logic [15:0] stage2_area;
    logic [8:0]  overlap_width;
    logic [8:0]  overlap_height;
    logic [15:0] stage3_area;
    logic [8:0]  factor_width;
    logic [8:0]  factor_height;
    logic [16:0] stage4_area_sum;
    logic [17:0] stage5_inter;
    logic [16:0] stage5_area_sum;
    logic [15:0] stage6_inter;
    logic [19:0] stage6_triple;
    logic [16:0] stage6_area_sum;
    logic [6:0]  issued;

    logic signed [10:0] width_span;
    logic signed [10:0] height_span;

    assign width_span  = $signed({1'b0, inner_x1}) - $signed({1'b0, inner_x0});
    assign height_span = $signed({1'b0, inner_y1}) - $signed({1'b0, inner_y0});

    always_ff @(posedge clk_core) begin
        kept_x0         <= kept_word[9:0];
        kept_y0         <= kept_word[19:10];
        kept_x1         <= kept_word[9:0] + 10'(kept_word[27:20]);
        kept_y1         <= kept_word[19:10] + 10'(kept_word[36:28]);
        kept_area       <= kept_word[52:37];

        inner_x0        <= (stage_self[1] || x0 > kept_x0) ? x0 : kept_x0;
        inner_y0        <= (stage_self[1] || y0 > kept_y0) ? y0 : kept_y0;
        inner_x1        <= (stage_self[1] || x1 < kept_x1) ? x1 : kept_x1;
        inner_y1        <= (stage_self[1] || y1 < kept_y1) ? y1 : kept_y1;
        stage2_area     <= kept_area;

        overlap_width   <= (width_span <= 0) ? 9'd0 : width_span[8:0];
        overlap_height  <= (height_span <= 0) ? 9'd0 : height_span[8:0];
        stage3_area     <= stage2_area;

        // Pass the factors through a register of their own and the product through a second one,
        // so that the placer can keep the registers on both sides beside the multiplier.
        factor_width    <= overlap_width;
        factor_height   <= overlap_height;
        stage4_area_sum <= {1'b0, area} + {1'b0, stage3_area};

        stage5_inter    <= factor_width * factor_height;
        stage5_area_sum <= stage4_area_sum;

        stage6_inter    <= stage5_inter[15:0];
        stage6_triple   <= {1'b0, stage5_inter, 1'b0} + {2'b0, stage5_inter};
        stage6_area_sum <= stage5_area_sum;
    end

    // Record memory, three record sets and eight header slots, written on the core clock and read on the system clock
    logic [31:0] record_memory [1024];
    logic [1:0]  record_write;
    logic [9:0]  record_address;
    logic [31:0] record_data;
    logic [1:0]  writing_set;
    logic [2:0]  writing_slot;
    logic [1:0]  word;
    logic [7:0]  fill;

    // Register each write, so that the memory is written from flops
    // A header word thus lands a cycle after the publication request rises, well before the two-flop
    // synchronizer lets the system clock side read the set.
    logic [1:0]  stored_write;
    logic [9:0]  stored_address;
    logic [31:0] stored_data;

    always_ff @(posedge clk_core) begin
        stored_write   <= record_write;
        stored_address <= record_address;
        stored_data    <= record_data;
    end

    always_ff @(posedge clk_core) begin
        if (stored_write[0]) record_memory[stored_address][15:0]  <= stored_data[15:0];
        if (stored_write[1]) record_memory[stored_address][31:16] <= stored_data[31:16];
    end

    logic [15:0] flags;
    assign flags = {7'd0, long_lines, drop_reason, 1'b0, aborted, (unfinished != 32'd0),
                    record_overflow, hit_overflow, (drop_reason == 2'd0)};

    // Write each candidate into the next free record slot as its fields appear
    // A suppressed candidate is overwritten by the next one or cleared with the unused slots.
    always_comb begin
        record_write   = 2'b00;
        record_address = {writing_set, kept[5:0], 2'd0};
        record_data    = '0;
        case (state)
            S_SCALE: begin
                if (kept != 7'd64) record_write = 2'b11;
                record_address[1:0] = 2'd2;
                record_data         = {{5{score[26]}}, score};
            end
            S_BOX: begin
                if (kept != 7'd64) begin
                    case (box_step)
                        3'd0:       record_write = 2'b11;
                        3'd1, 3'd2: record_write = 2'b01;
                        default:    record_write = 2'b10;
                    endcase
                end
                case (box_step)
                    3'd0:    record_data = {8'd0, 1'b0, row, column, 4'd0, level};
                    default: record_data = {6'b0, scale_product, 6'b0, scale_product};
                endcase
                case (box_step)
                    3'd0:       record_address[1:0] = 2'd3;
                    3'd2, 3'd4: record_address[1:0] = 2'd1;
                    default:    ;
                endcase
            end
            S_ZERO: begin
                record_write   = 2'b11;
                record_address = {writing_set, fill};
            end
            S_HEADER: begin
                record_write   = 2'b11;
                record_address = {2'b11, 3'd0, writing_slot, word};
                case (word)
                    2'd0:    record_data = frame_number;
                    2'd1:    record_data = {config_set, 1'b0, kept, flags};
                    2'd2:    record_data = unfinished;
                    default: record_data = {16'd0, hit_count};
                endcase
            end
            default: ;
        endcase
    end

    // Publication handshake with the system clock side
    logic       publish_request;
    logic       publish_acknowledge;
    logic       acknowledge_core;
    logic [1:0] writing_set_sys;
    logic [2:0] writing_slot_sys;

    cdc_sync u_acknowledge (
        .clk(clk_core), .rst(core_rst), .data_in(publish_acknowledge), .data_out(acknowledge_core)
    );

    // Both change only while the core waits for the acknowledge, and are used from the next frame
    cdc_sync #(.WIDTH(5)) u_writing (
        .clk(clk_core), .rst(core_rst), .data_in({writing_slot_sys, writing_set_sys}),
        .data_out({writing_slot, writing_set})
    );

    // Suppression sequence
    always_ff @(posedge clk_core or posedge core_rst) begin
        if (core_rst) begin
            state           <= S_IDLE;
            locked          <= '0;
            active_list     <= 1'b0;
            candidate       <= '0;
            kept            <= '0;
            fetching        <= '0;
            stage_valid     <= '0;
            publish_request <= 1'b0;
            deciding        <= 1'b0;
        end else begin
            fetching    <= {fetching[1:0], 1'b0};
            stage_valid <= {stage_valid[5:1], fetching[2]};
            deciding    <= 1'b0;

            case (state)
                S_IDLE: begin
                    if (end_take) begin
                        locked[held_list] <= 1'b1;
                        active_list       <= held_list;
                        kept              <= '0;
                        candidate         <= '0;
                        if (held_drop_reason != 2'd0) state <= S_CLOSE;
                        else                          state <= S_SORT;
                    end
                end

                S_SORT: begin
                    if (sort_done[active_list]) state <= S_FETCH;
                end

                // Read the next candidate in hit order, after the store of the last record
                S_FETCH: begin
                    if (candidate == candidate_limit) state <= S_CLOSE;
                    else state <= S_FETCH_WAIT;
                end
                S_FETCH_WAIT: if (box_step == 3'd2) state <= S_SCALE;
                S_SCALE:      state <= S_BOX;

                // Scale the window corners to level 0 pixels, then pass the box alone for its size
                S_BOX: begin
                    if (box_step == 3'd4) begin
                        stage_valid[1] <= 1'b1;
                        state          <= S_COMPARE;
                    end
                end

                // Compare with every kept record
                S_COMPARE: begin
                    if (issued != kept) begin
                        fetching[0] <= 1'b1;
                    end else if (fetching == 3'd0 && stage_valid == 6'd0) begin
                        state    <= S_DECIDE;
                        deciding <= 1'b1;
                    end
                end

                S_DECIDE: begin
                    if (!suppressed && kept == 7'd64) begin
                        state <= S_CLOSE;
                    end else begin
                        if (!suppressed) kept <= kept + 7'd1;
                        candidate <= candidate + 9'd1;
                        state     <= S_FETCH;
                    end
                end

                // Clear the unused record slots, none when the set has no record, because it is published as a header
                // alone and its records read as zero without a record set
                S_CLOSE: begin
                    if (kept == 7'd64 || kept == 7'd0) state <= S_HEADER;
                    else                               state <= S_ZERO;
                end
                S_ZERO: begin
                    if (fill == 8'd255) state <= S_HEADER;
                end

                S_HEADER: begin
                    if (word == 2'd3) begin
                        publish_request <= 1'b1;
                        state           <= S_PUBLISH;
                    end
                end

                S_PUBLISH: begin
                    if (acknowledge_core) begin
                        publish_request <= 1'b0;
                        state           <= S_PUBLISH_END;
                    end
                end
                S_PUBLISH_END: begin
                    if (!acknowledge_core) state <= S_BOX_FRAME;
                end

                // Send the boxes to the monitor, each once it has come through the read stages
                S_BOX_FRAME: begin
                    if (box_ready && kept == 7'd0) state <= S_BOX_EMPTY;
                    else if (box_ready)            state <= S_BOX_READ;
                end
                S_BOX_READ: begin
                    if (box_step == 3'd3) state <= S_BOX_RECORD;
                end
                S_BOX_RECORD: begin
                    if (box_ready && {1'b0, kept_read} == kept - 7'd1) state <= S_RELEASE_LIST;
                    else if (box_ready)                                state <= S_BOX_READ;
                end
                S_BOX_EMPTY: begin
                    if (box_ready) state <= S_RELEASE_LIST;
                end

                // Free the hit list for its next frame
                S_RELEASE_LIST: begin
                    locked[active_list] <= 1'b0;
                    state               <= S_IDLE;
                end

                default: state <= S_IDLE;
            endcase
        end
    end

    // Suppression data, which control state guards before any use
    always_ff @(posedge clk_core) begin
        case (state)
            S_IDLE: begin
                frame_number    <= held_frame_number;
                config_set      <= held_config_set;
                unfinished      <= (held_drop_reason == 2'd0) ? held_unfinished : 32'd0;
                aborted         <= held_aborted;
                drop_reason     <= held_drop_reason;
                long_lines      <= held_long;
                record_overflow <= 1'b0;
                if (held_drop_reason != 2'd0) begin
                    hit_count    <= '0;
                    hit_overflow <= 1'b0;
                end else begin
                    hit_count       <= list_offered[held_list];
                    hit_overflow    <= list_overflow[held_list];
                    candidate_limit <= list_count[held_list];
                end
            end

            S_FETCH: box_step <= '0;

            S_FETCH_WAIT: box_step <= box_step + 3'd1;

            // Take the other three corner operands into registers, so that the box steps start from flops
            S_SCALE: begin
                scale         <= box_scale(level);
                scale_operand <= {1'b0, column};
                column_end    <= {1'b0, column} + 9'd6;
                row_start     <= {2'b0, row};
                row_end       <= {2'b0, row} + 9'd12;
                box_step      <= '0;
            end

            S_BOX: begin
                box_step <= box_step + 3'd1;
                case (box_step)
                    3'd0: scale_operand <= column_end;
                    3'd1: begin
                        scale_operand <= row_start;
                        x0            <= scale_product;
                    end
                    3'd2: begin
                        scale_operand <= row_end;
                        x1            <= scale_product;
                    end
                    3'd3: y0 <= scale_product;
                    3'd4: y1 <= scale_product;
                    default: ;
                endcase
                suppressed <= 1'b0;
                kept_read  <= '0;
                issued     <= '0;
            end

            S_COMPARE: begin
                if (issued != kept) begin
                    issued    <= issued + 7'd1;
                    kept_read <= kept_read + 6'd1;
                end
            end

            S_DECIDE: if (!suppressed && kept == 7'd64) record_overflow <= 1'b1;

            S_CLOSE: begin
                fill <= {kept[5:0], 2'b00};
                word <= '0;
            end

            S_ZERO: fill <= fill + 8'd1;

            S_HEADER: word <= word + 2'd1;

            S_PUBLISH_END: kept_read <= '0;

            S_BOX_FRAME: box_step <= '0;

            S_BOX_READ: box_step <= box_step + 3'd1;

            S_BOX_RECORD: begin
                box_step <= '0;
                if (box_ready) kept_read <= kept_read + 6'd1;
            end

            default: ;
        endcase

        stage_self <= {stage_self[5:1], state == S_BOX};

        // Take the size from the first pass, and mark an overlap of at least half the union
        if (stage_valid[2] && stage_self[2]) begin
            box_width  <= width_span[7:0];
            box_height <= height_span[8:0];
        end
        if (stage_valid[6] && stage_self[6]) area <= stage6_inter;
        if (stage_valid[6] && !stage_self[6] && stage6_triple >= {3'd0, stage6_area_sum}) suppressed <= 1'b1;
    end

    // Box stream
    assign box_valid = (state == S_BOX_FRAME) || (state == S_BOX_RECORD) || (state == S_BOX_EMPTY);
    assign box_frame = (state == S_BOX_FRAME);
    assign box_empty = (state == S_BOX_EMPTY);
    assign box_last  = (state == S_BOX_EMPTY) || ((state == S_BOX_RECORD) && ({1'b0, kept_read} == kept - 7'd1));

    always_comb begin
        if (state == S_BOX_FRAME) box_data = {31'd0, drop_reason == 2'd0, frame_number};
        else if (state == S_BOX_RECORD)
            box_data = {6'b0, kept_y1, 6'b0, kept_x1, 6'b0, kept_y0, 6'b0, kept_x0};
        else box_data = '0;
    end

    // Published sets on the system clock
    // Each set has a header slot and, if it has records, a record set. Sets not yet held wait in a queue, oldest
    // first, and the last set held stays shown while none waits.
    localparam int QUEUE_DEPTH = 6;

    typedef struct packed {
        logic [2:0] slot;
        logic [1:0] set;
        logic       records;
    } entry_t;

    typedef enum logic [1:0] {
        P_IDLE,
        P_CHOOSE,
        P_ACKNOWLEDGE
    } publish_t;

    publish_t   publish_state;
    logic       request_sys;
    logic       unfinished_core;
    logic       records_core;
    entry_t     queue [QUEUE_DEPTH];
    logic [2:0] queue_count;
    entry_t     last;
    logic       last_valid;
    logic       last_held;
    logic       last_live;
    logic       hold;
    entry_t     shown;
    logic       shown_valid;

    assign unfinished_core = unfinished != 32'd0;
    assign records_core    = kept != 7'd0;

    cdc_sync u_request (
        .clk(clk_sys), .rst(sys_rst), .data_in(publish_request), .data_out(request_sys)
    );

    // A header read takes the cycle, and a publication waits for the next one
    assign hold = host_read && host_hold;

    // The last set held needs its slot and record set only while it is held or no set waits
    assign last_live = last_valid && (last_held || queue_count == 3'd0);

    // Pick a free header slot and record set for the next set to be written
    logic [7:0] slot_used;
    logic [2:0] set_used;
    logic [2:0] free_slot;
    logic [1:0] free_set;
    logic       set_found;
    logic [2:0] record_oldest;

    always_comb begin
        slot_used = '0;
        set_used  = '0;
        if (last_live) begin
            slot_used[last.slot] = 1'b1;
            if (last.records) set_used[last.set] = 1'b1;
        end
        for (int index = 0; index < QUEUE_DEPTH; index++) begin
            if (3'(index) < queue_count) begin
                slot_used[queue[index].slot] = 1'b1;
                if (queue[index].records) set_used[queue[index].set] = 1'b1;
            end
        end

        free_slot = '0;
        for (int index = 7; index >= 0; index--) if (!slot_used[index]) free_slot = 3'(index);

        free_set  = '0;
        set_found = 1'b0;
        for (int index = 2; index >= 0; index--) begin
            if (!set_used[index]) begin
                free_set  = 2'(index);
                set_found = 1'b1;
            end
        end

        record_oldest = 3'(QUEUE_DEPTH - 1);
        for (int index = QUEUE_DEPTH - 1; index >= 0; index--)
            if (3'(index) < queue_count && queue[index].records) record_oldest = 3'(index);
    end

    // Mark the waiting sets from the oldest one without records onwards, which a full queue moves up by one
    logic [QUEUE_DEPTH - 1:0] header_reached;

    always_comb begin
        logic reached;
        reached = 1'b0;
        for (int index = 0; index < QUEUE_DEPTH; index++) begin
            reached               = reached || !queue[index].records;
            header_reached[index] = reached;
        end
    end

    always_ff @(posedge clk_sys or posedge sys_rst) begin
        if (sys_rst) begin
            publish_state        <= P_IDLE;
            publish_acknowledge  <= 1'b0;
            writing_set_sys      <= 2'd0;
            writing_slot_sys     <= 3'd0;
            for (int index = 0; index < QUEUE_DEPTH; index++) queue[index] <= '0;
            queue_count          <= '0;
            last                 <= '0;
            last_valid           <= 1'b0;
            last_held            <= 1'b0;
            published            <= 1'b0;
            published_unfinished <= 1'b0;
            unread_left          <= 1'b0;
        end else begin
            published            <= 1'b0;
            published_unfinished <= 1'b0;
            unread_left          <= 1'b0;

            if (hold) begin
                // Hold the oldest waiting set, else the last one again, and report a set still waiting
                if (queue_count != 3'd0) begin
                    last        <= queue[0];
                    last_valid  <= 1'b1;
                    last_held   <= 1'b1;
                    unread_left <= queue_count > 3'd1;
                    for (int index = 0; index < QUEUE_DEPTH - 1; index++) queue[index] <= queue[index + 1];
                    queue_count <= queue_count - 3'd1;
                end else begin
                    last_held <= last_valid;
                end
            end else begin
                case (publish_state)
                    // Queue the written set, and lose the oldest waiting set without records when the queue is full
                    // A full queue holds at most two sets with records, because the set being written keeps the
                    // third record set, so a set without records is always there to lose.
                    P_IDLE: begin
                        if (request_sys && !publish_acknowledge) begin
                            published            <= 1'b1;
                            published_unfinished <= unfinished_core;
                            if (queue_count == 3'(QUEUE_DEPTH)) begin
                                for (int index = 0; index < QUEUE_DEPTH - 1; index++)
                                    if (header_reached[index]) queue[index] <= queue[index + 1];
                                queue[QUEUE_DEPTH - 1] <= '{slot: writing_slot_sys, set: writing_set_sys,
                                                            records: records_core};
                            end else begin
                                queue[queue_count] <= '{slot: writing_slot_sys, set: writing_set_sys,
                                                       records: records_core};
                                queue_count        <= queue_count + 3'd1;
                            end
                            publish_state <= P_CHOOSE;
                        end
                    end

                    // Write the next set into a free slot, and into a free record set if this one took its own.
                    // With none free, the oldest waiting set with records is lost and gives up its record set.
                    P_CHOOSE: begin
                        writing_slot_sys <= free_slot;
                        if (records_core) begin
                            if (set_found) begin
                                writing_set_sys <= free_set;
                            end else begin
                                writing_set_sys <= queue[record_oldest].set;
                                for (int index = 0; index < QUEUE_DEPTH - 1; index++)
                                    if (3'(index) >= record_oldest) queue[index] <= queue[index + 1];
                                queue_count <= queue_count - 3'd1;
                            end
                        end
                        publish_acknowledge <= 1'b1;
                        publish_state       <= P_ACKNOWLEDGE;
                    end

                    P_ACKNOWLEDGE: begin
                        if (!request_sys) begin
                            publish_acknowledge <= 1'b0;
                            publish_state       <= P_IDLE;
                        end
                    end

                    default: publish_state <= P_IDLE;
                endcase
            end

            if (host_release && !hold) last_held <= 1'b0;
        end
    end

`ifndef SYNTHESIS
    // Check that a full queue has a set without records to lose, and that a record set is never taken from the set
    // just published
    always_ff @(posedge clk_sys or posedge sys_rst) begin
        if (!sys_rst && !hold && publish_state == P_IDLE && request_sys && !publish_acknowledge
            && queue_count == 3'(QUEUE_DEPTH))
            assert (header_reached[QUEUE_DEPTH - 1])
                else $fatal(1, "records: a full queue of unread sets has no set without records");
        if (!sys_rst && !hold && publish_state == P_CHOOSE && records_core && !set_found)
            assert (record_oldest < queue_count - 3'd1 && queue[record_oldest].records)
                else $fatal(1, "records: no older unread set with records gives up its record set");
    end
`endif

    // Show the held set, else the oldest waiting set, else the last one held
    assign shown       = (last_held || queue_count == 3'd0) ? last : queue[0];
    assign shown_valid = last_held || queue_count != 3'd0 || last_valid;

    // Host reads
    logic        read_pending;
    logic [8:0]  read_word;
    logic [9:0]  read_address;
    logic [31:0] read_data;
    logic        fetch_valid;

    always_ff @(posedge clk_sys or posedge sys_rst) begin
        if (sys_rst) read_pending <= 1'b0;
        else         read_pending <= host_read;
    end

    always_ff @(posedge clk_sys) begin
        if (host_read) read_word <= host_word;
    end

    assign read_address = (read_word < 9'd4) ? {2'b11, 3'd0, shown.slot, read_word[1:0]}
                                             : {shown.set, read_word[7:0] - 8'd4};

    always_ff @(posedge clk_sys) begin
        if (read_pending) read_data <= record_memory[read_address];
    end

    // Return zero for a set without records past its header, and past the set
    always_ff @(posedge clk_sys or posedge sys_rst) begin
        if (sys_rst) begin
            fetch_valid <= 1'b0;
            host_data   <= '0;
        end else begin
            fetch_valid <= read_pending && shown_valid
                           && (read_word < 9'd4 || (shown.records && read_word < 9'd260));
            if (read_pending) host_data <= '0;
            else if (fetch_valid) host_data <= read_data;
        end
    end

`ifndef SYNTHESIS
    // Check that the take decided a cycle ahead still finds the held end, the idle state and a ready heap
    always_ff @(posedge clk_core) begin
        if (!core_rst && end_take)
            assert (state == S_IDLE && end_held && insert_ready[held_list])
                else $fatal(1, "end of frame taken without its held end, the idle state or a ready heap");
    end
`endif

endmodule
