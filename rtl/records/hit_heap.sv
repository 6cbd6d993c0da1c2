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

    typedef enum logic [3:0] {
        IDLE,
        UP_READ,
        UP_WAIT,
        UP_CHECK,
        DOWN_LEFT,
        DOWN_RIGHT,
        DOWN_WAIT,
        DOWN_CHECK,
        POP_READ,
        POP_WAIT,
        POP_SWAP
    } state_t;

    state_t state;

    logic [45:0] storage [256];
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
    logic        sorting;

    // Heap storage
    always_ff @(posedge clk) begin
        if (write_enable) storage[write_address] <= write_data;
        read_data <= storage[read_address];
    end

    assign read_key = read_data;

    // Child and parent positions
    logic [8:0] left_index;
    logic [8:0] right_index;
    logic [7:0] parent_index;

    assign left_index   = {hole, 1'b1};
    assign right_index  = {hole, 1'b0} + 9'd2;
    assign parent_index = (hole - 8'd1) >> 1;

    // Choose the lesser child and whether it moves up
    logic       has_right;
    logic       right_lesser;
    logic       left_below_value;
    logic       right_below_value;
    logic       move_up;
    logic [7:0] child_index;
    logic [45:0] child_key;

    assign has_right         = right_index < size;
    assign right_lesser      = right_key < left_key;
    assign left_below_value  = left_key < value;
    assign right_below_value = right_key < value;
    assign move_up           = (has_right && right_lesser) ? right_below_value : left_below_value;
    assign child_index       = (has_right && right_lesser) ? right_index[7:0] : left_index[7:0];
    assign child_key         = (has_right && right_lesser) ? right_key : left_key;

    assign insert_ready = (state == IDLE) && !rst;

    always_comb begin
        read_address  = read_index;
        write_enable  = 1'b0;
        write_address = hole;
        write_data    = value;

        case (state)
            UP_READ:    read_address = parent_index;
            DOWN_LEFT:  read_address = left_index[7:0];
            DOWN_RIGHT: read_address = right_index[7:0];
            POP_READ:   read_address = size[7:0] - 8'd1;
            default:    ;
        endcase

        case (state)
            IDLE: begin
                // Place the first key at once
                if (insert_valid && count == 9'd0) begin
                    write_enable  = 1'b1;
                    write_address = 8'd0;
                    write_data    = insert_key;
                end
            end
            UP_READ: begin
                if (hole == 8'd0) write_enable = 1'b1;
            end
            UP_CHECK: begin
                write_enable = 1'b1;
                if (left_key > value) write_data = left_key;
            end
            DOWN_LEFT: begin
                if (left_index >= size) write_enable = 1'b1;
            end
            DOWN_CHECK: begin
                write_enable = 1'b1;
                if (move_up) write_data = child_key;
            end
            POP_SWAP: begin
                write_enable  = 1'b1;
                write_address = size[7:0] - 8'd1;
                write_data    = root;
            end
            default: ;
        endcase
    end

    // Keep a copy of the root for the admission test
    always_ff @(posedge clk) begin
        if (write_enable && write_address == 8'd0) root <= write_data;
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
            value     <= '0;
            left_key  <= '0;
            right_key <= '0;
        end else begin
            sort_done <= 1'b0;

            case (state)
                IDLE: begin
                    if (clear) begin
                        count    <= '0;
                        offered  <= '0;
                        overflow <= 1'b0;
                    end else if (sort_start) begin
                        size <= count;
                        if (count > 9'd1) begin
                            sorting <= 1'b1;
                            state   <= POP_READ;
                        end else begin
                            sort_done <= 1'b1;
                        end
                    end else if (insert_valid) begin
                        if (offered != 16'hFFFF) offered <= offered + 16'd1;
                        value <= insert_key;
                        if (count == 9'd256) begin
                            // Replace the least key only by a greater one
                            overflow <= 1'b1;
                            if (insert_key > root) begin
                                hole  <= '0;
                                size  <= 9'd256;
                                state <= DOWN_LEFT;
                            end
                        end else if (count != 9'd0) begin
                            hole  <= count[7:0];
                            count <= count + 9'd1;
                            state <= UP_READ;
                        end else begin
                            count <= 9'd1;
                        end
                    end
                end

                // Sift up after an insertion
                UP_READ: begin
                    if (hole == 8'd0) state <= IDLE;
                    else              state <= UP_WAIT;
                end
                UP_WAIT: begin
                    left_key <= read_data;
                    state    <= UP_CHECK;
                end
                UP_CHECK: begin
                    if (left_key > value) begin
                        hole  <= parent_index;
                        state <= UP_READ;
                    end else begin
                        state <= IDLE;
                    end
                end

                // Sift down from the hole
                DOWN_LEFT: begin
                    if (left_index >= size) state <= sorting ? POP_READ : IDLE;
                    else                    state <= DOWN_RIGHT;
                end
                DOWN_RIGHT: begin
                    left_key <= read_data;
                    state    <= DOWN_WAIT;
                end
                DOWN_WAIT: begin
                    right_key <= read_data;
                    state     <= DOWN_CHECK;
                end
                DOWN_CHECK: begin
                    if (move_up) begin
                        hole  <= child_index;
                        state <= DOWN_LEFT;
                    end else begin
                        state <= sorting ? POP_READ : IDLE;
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
                    value <= read_data;
                    state <= POP_SWAP;
                end
                POP_SWAP: begin
                    hole  <= '0;
                    size  <= size - 9'd1;
                    state <= DOWN_LEFT;
                end

                default: state <= IDLE;
            endcase
        end
    end

endmodule
