// Hit list heap

module hit_heap (
    input  logic        clk,
    input  logic        rst,

    input  logic        insert_valid,
    output logic        insert_ready,
    input  logic [45:0] insert_key,

    input  logic        sort_start,
    output logic        sort_done,
    input  logic        clear,

    input  logic [7:0]  read_index,
    output logic [45:0] read_key,

    output logic [8:0]  count,
    output logic [15:0] offered,
    output logic        overflow
);

    typedef enum logic [4:0] {
        IDLE,
        ADMIT,
        UP_READ,
        UP_WAIT,
        UP_PAUSE,
        UP_COMPARE,
        UP_MOVE,
        DOWN_LEFT,
        DOWN_RIGHT,
        DOWN_PAUSE,
        DOWN_WAIT,
        DOWN_COMPARE,
        DOWN_MOVE,
        POP_READ,
        POP_WAIT,
        POP_PAUSE,
        POP_SWAP
    } state_t;

    state_t state;

    (* no_rw_check *) logic [35:0] storage_high [256];
    (* no_rw_check *) logic [9:0]  storage_low [256];
    logic [7:0]  read_address;
    logic [45:0] read_data;
    logic        write_enable;
    logic [7:0]  write_address;
    logic [45:0] write_data;

    logic [45:0] root;
    logic [45:0] value;
    logic [45:0] left_key;
    logic [45:0] right_key;
    logic [7:0]  hole;
    logic [8:0]  size;
    logic [7:0]  last_index;
    logic        hole_is_leaf;
    logic        sorting;

    // Heap storage
    // Never read an address in the cycle it is written, so the collision bypass is left out
    always_ff @(posedge clk) begin
        if (write_enable) begin
            storage_high[write_address] <= write_data[45:10];
            storage_low[write_address]  <= write_data[9:0];
        end
    end

    always_ff @(posedge clk) begin
        read_data <= {storage_high[read_address], storage_low[read_address]};
    end

    // Register every read, so that no logic follows the block RAM output
    logic [45:0] read_register;

    always_ff @(posedge clk) read_register <= read_data;

    assign read_key = read_register;

    // Child and parent positions
    logic [7:0] left_index;
    logic [8:0] right_index;
    logic [7:0] parent_index;

    assign left_index   = {hole[6:0], 1'b1};
    assign right_index  = {hole, 1'b0} + 9'd2;
    assign parent_index = (hole - 8'd1) >> 1;

    // Compare in one cycle and move in the next, to keep the key compares off the write path
    // Each compare is split into halves so that no carry chain runs the full key.
    function automatic logic [2:0] compare_halves(input logic [45:0] first, input logic [45:0] second);
        return {first[45:23] < second[45:23], first[45:23] == second[45:23], first[22:0] < second[22:0]};
    endfunction

    function automatic logic below(input logic [2:0] halves);
        return halves[2] || (halves[1] && halves[0]);
    endfunction

    logic        has_right;
    logic [2:0]  right_left;
    logic [2:0]  left_value;
    logic [2:0]  right_value;
    logic [2:0]  value_parent;
    logic        take_right;
    logic        parent_above_value;
    logic        move_up;
    logic [7:0]  child_index;
    logic [45:0] child_key;

    assign take_right         = has_right && below(right_left);
    assign parent_above_value = below(value_parent);
    assign move_up            = take_right ? below(right_value) : below(left_value);
    assign child_index = take_right ? right_index[7:0] : left_index;
    assign child_key   = take_right ? right_key : left_key;

    assign insert_ready = (state == IDLE) && !rst;

    // Register every block RAM input, so that reads and writes both land a cycle later
    logic        write_next;
    logic [45:0] write_data_next;
    logic [7:0]  read_next;

    always_ff @(posedge clk) begin
        read_address  <= read_next;
        write_address <= hole;
        write_data    <= write_data_next;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) write_enable <= 1'b0;
        else     write_enable <= write_next;
    end

    always_comb begin
        read_next       = read_index;
        write_next      = 1'b0;
        write_data_next = value;

        case (state)
            UP_READ:    read_next = parent_index;
            DOWN_LEFT:  read_next = left_index;
            DOWN_RIGHT: read_next = right_index[7:0];
            POP_READ:   read_next = last_index;
            default:    ;
        endcase

        case (state)
            ADMIT: begin
                // Place the first key at once
                if (count == 9'd0) write_next = 1'b1;
            end
            UP_READ: begin
                if (hole == 8'd0) write_next = 1'b1;
            end
            UP_MOVE: begin
                write_next = 1'b1;
                if (parent_above_value) write_data_next = left_key;
            end
            DOWN_LEFT: begin
                if (hole_is_leaf) write_next = 1'b1;
            end
            DOWN_MOVE: begin
                write_next = 1'b1;
                if (move_up) write_data_next = child_key;
            end
            POP_SWAP: begin
                write_next = 1'b1;
                write_data_next = root;
            end
            default: ;
        endcase
    end

    // Keep a copy of the root for the admission test
    // The copy is updated a cycle after the write, which is early enough because every use of the
    // root follows the last write of an operation by at least two cycles.
    logic        root_write;
    logic        root_pending;
    logic [45:0] root_data;

    assign root_write = write_next && hole == 8'd0;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) root_pending <= 1'b0;
        else     root_pending <= root_write;
    end

    always_ff @(posedge clk) begin
        root_data <= write_data_next;
        if (root_pending) root <= root_data;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state     <= IDLE;
            count     <= '0;
            offered   <= '0;
            overflow  <= 1'b0;
            sorting   <= 1'b0;
            sort_done <= 1'b0;
            hole      <= '0;
            size      <= '0;
            last_index <= '0;
            hole_is_leaf <= 1'b0;
            value     <= '0;
            left_key  <= '0;
            right_key <= '0;
            has_right    <= 1'b0;
            right_left   <= '0;
            left_value   <= '0;
            right_value  <= '0;
            value_parent <= '0;
        end else begin
            sort_done <= 1'b0;

            case (state)
                IDLE: begin
                    if (clear) begin
                        count    <= '0;
                        offered  <= '0;
                        overflow <= 1'b0;
                    end else if (sort_start) begin
                        size       <= count;
                        last_index <= count[7:0] - 8'd1;
                        if (count > 9'd1) begin
                            sorting <= 1'b1;
                            state   <= POP_READ;
                        end else begin
                            sort_done <= 1'b1;
                        end
                    end else if (insert_valid) begin
                        if (offered != 16'hFFFF) offered <= offered + 16'd1;
                        value <= insert_key;
                        hole  <= '0;
                        state <= ADMIT;
                    end
                end

                ADMIT: begin
                    state <= IDLE;
                    if (count == 9'd256) begin
                        // Replace the least key only by a greater one
                        overflow <= 1'b1;
                        if (value > root) begin
                            hole         <= '0;
                            hole_is_leaf <= 1'b0;
                            size         <= 9'd256;
                            state        <= DOWN_LEFT;
                        end
                    end else if (count != 9'd0) begin
                        hole  <= count[7:0];
                        count <= count + 9'd1;
                        state <= UP_READ;
                    end else begin
                        count <= 9'd1;
                    end
                end

                // Sift up after an insertion
                UP_READ: begin
                    if (hole == 8'd0) state <= IDLE;
                    else              state <= UP_WAIT;
                end
                UP_WAIT:  state <= UP_PAUSE;
                UP_PAUSE: state <= UP_COMPARE;
                UP_COMPARE: begin
                    left_key     <= read_register;
                    value_parent <= compare_halves(value, read_register);
                    state        <= UP_MOVE;
                end
                UP_MOVE: begin
                    if (parent_above_value) begin
                        hole  <= parent_index;
                        state <= UP_READ;
                    end else begin
                        state <= IDLE;
                    end
                end

                // Sift down from the hole
                DOWN_LEFT: begin
                    if (!hole_is_leaf) state <= DOWN_RIGHT;
                    else if (sorting)  state <= POP_READ;
                    else               state <= IDLE;
                end
                DOWN_RIGHT: state <= DOWN_PAUSE;
                DOWN_PAUSE: state <= DOWN_WAIT;
                DOWN_WAIT: begin
                    left_key <= read_register;
                    state    <= DOWN_COMPARE;
                end
                DOWN_COMPARE: begin
                    right_key   <= read_register;
                    has_right   <= right_index < size;
                    right_left  <= compare_halves(read_register, left_key);
                    left_value  <= compare_halves(left_key, value);
                    right_value <= compare_halves(read_register, value);
                    state       <= DOWN_MOVE;
                end
                DOWN_MOVE: begin
                    if (move_up) begin
                        hole         <= child_index;
                        hole_is_leaf <= {child_index, 1'b1} >= size;
                        state        <= DOWN_LEFT;
                    end else if (sorting) begin
                        state <= POP_READ;
                    end else begin
                        state <= IDLE;
                    end
                end

                // Move the least key behind the heap and sift the last one down
                POP_READ: begin
                    if (size <= 9'd1) begin
                        sorting   <= 1'b0;
                        sort_done <= 1'b1;
                        state     <= IDLE;
                    end else begin
                        state <= POP_WAIT;
                    end
                end
                POP_WAIT: begin
                    hole  <= last_index;
                    state <= POP_PAUSE;
                end
                POP_PAUSE: state <= POP_SWAP;
                POP_SWAP: begin
                    value        <= read_register;
                    hole_is_leaf <= size <= 9'd2;
                    hole       <= '0;
                    size       <= size - 9'd1;
                    last_index <= last_index - 8'd1;
                    state      <= DOWN_LEFT;
                end

                default: state <= IDLE;
            endcase
        end
    end

endmodule
