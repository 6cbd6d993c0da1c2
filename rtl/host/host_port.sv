// Host register port

module host_port (
    input  logic          clk_sys,
    input  logic          rst,

    input  logic          spi_cs_n,
    input  logic          spi_sclk,
    input  logic          spi_mosi,
    output logic          spi_miso,
    output logic          spi_irq_n,

    output logic          detect_enable,
    output logic [1:0]    camera_enable,
    output logic [1:0]    sensor_reset,
    output logic [1:0]    sensor_power_down,
    output logic [3:0]    reset_request,
    input  logic [3:0]    reset_busy,
    output logic [1:0]    display,

    output logic [11:0]   config_tree_count,
    output logic [26:0]   config_detect_threshold,
    output logic [15:0]   config_deadline,
    output logic [7:0]    config_number,
    output logic          config_factor_bank,

    // Power-law factor copies to the cameras, two factors per beat
    input  logic [1:0]    factor_request,
    input  logic [1:0]    factor_request_bank,
    output logic [1:0]    factor_write_valid,
    output logic [5:0]    factor_write_pair,
    output logic [31:0]   factor_write_data,

    input  logic          model_idle,
    output logic          model_write_valid,
    output logic [10:0]   model_write_index,
    output logic [207:0]  model_write_descriptor,

    input  logic [1:0]    published,
    input  logic [1:0]    published_unfinished,
    input  logic [1:0]    unread_left,
    input  logic [1:0]    camera_lost,
    input  logic [1:0]    camera_present,
    input  logic [1:0]    frame_drop,
    input  logic [1:0]    frame_long,
    input  logic [1:0]    capture_overflow,
    input  logic [31:0]   frame_count0,
    input  logic [31:0]   frame_count1,

    output logic [1:0]    record_read,
    output logic [1:0]    record_hold,
    output logic [8:0]    record_word,
    output logic [1:0]    record_release,
    input  logic [31:0]   record_data0,
    input  logic [31:0]   record_data1
);

    localparam logic [31:0] IDENTITY = 32'h4643494E;
    localparam logic [31:0] VERSION  = 32'h00010000;

    localparam logic [15:0] ADDRESS_CONTROL   = 16'h0008;
    localparam logic [15:0] ADDRESS_STATUS    = 16'h000C;
    localparam logic [15:0] ADDRESS_IRQ       = 16'h0010;
    localparam logic [15:0] ADDRESS_DISPLAY   = 16'h0014;
    localparam logic [15:0] ADDRESS_COMMIT    = 16'h0018;
    localparam logic [15:0] ADDRESS_TREES     = 16'h001C;
    localparam logic [15:0] ADDRESS_THRESHOLD = 16'h0020;
    localparam logic [15:0] ADDRESS_DEADLINE  = 16'h0024;
    localparam logic [15:0] ADDRESS_INDEX     = 16'h0028;
    localparam logic [15:0] ADDRESS_MODEL     = 16'h002C;
    localparam logic [15:0] ADDRESS_RELEASE   = 16'h0030;
    localparam logic [15:0] ADDRESS_COUNT0    = 16'h0034;
    localparam logic [15:0] ADDRESS_COUNT1    = 16'h0038;
    localparam logic [15:0] ADDRESS_POWER     = 16'h0040;
    localparam logic [15:0] ADDRESS_RECORDS0  = 16'h1000;
    localparam logic [15:0] ADDRESS_RECORDS1  = 16'h1800;
    localparam int RECORD_SET_BYTES = 1040;
    localparam int DESCRIPTOR_BYTES = 26;

    localparam logic [7:0] COMMAND_WRITE = 8'h02;
    localparam logic [7:0] COMMAND_READ  = 8'h03;
    localparam logic [7:0] ACCEPTED      = 8'hA0;
    localparam logic [7:0] REFUSED       = 8'hA1;

    // Synchronize the SPI inputs
    logic cs_n, sclk, mosi, sclk_last;

    cdc_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_cs_n (
        .clk(clk_sys), .rst(rst), .data_in(spi_cs_n), .data_out(cs_n)
    );
    cdc_sync #(.WIDTH(2)) u_sclk_mosi (
        .clk(clk_sys), .rst(rst), .data_in({spi_sclk, spi_mosi}), .data_out({sclk, mosi})
    );

    logic sclk_rise;
    assign sclk_rise = !cs_n && sclk && !sclk_last;

    // Registers
    logic [2:0]   control_enable;
    logic [3:0]   control_sensor;
    logic [3:0]   reset_pending;
    logic [13:0]  status_sticky;
    logic [15:0]  irq_enable;
    logic [1:0]   display_select;
    logic [11:0]  staging_tree_count;
    logic [26:0]  staging_threshold;
    logic [15:0]  staging_deadline;
    logic [10:0]  model_index;
    logic [1:0]   camera_lost_last;
    logic [3:0]   reset_active;

    assign detect_enable     = control_enable[0];
    assign camera_enable     = control_enable[2:1];
    assign sensor_reset      = control_sensor[1:0];
    assign sensor_power_down = control_sensor[3:2];
    assign display           = display_select;
    assign reset_active      = reset_busy | reset_pending;

    // Refuse accesses to a unit in reset
    function automatic logic refused_at(input logic [13:0] word, input logic [2:0] unit);
        if (word[13:10] == 4'h1)                 return unit[2];
        if (word == ADDRESS_RELEASE[15:2])       return unit[2];
        if (word == ADDRESS_COUNT0[15:2])        return unit[0];
        if (word == ADDRESS_COUNT1[15:2])        return unit[1];
        return 1'b0;
    endfunction

    logic model_allowed;
    assign model_allowed = model_idle && !control_enable[0] && !reset_active[2];

    // Transaction state
    logic [2:0]  bit_count;
    logic [6:0]  shift_in;
    logic [7:0]  shift_out;
    logic [1:0]  byte_index;
    logic [7:0]  command;
    logic [15:0] address;
    logic        byte_done;
    logic [7:0]  byte_in;
    logic        out_refused;

    assign byte_done = sclk_rise && (bit_count == 3'd7);
    assign byte_in   = {shift_in[6:0], mosi};
    assign spi_miso  = shift_out[7];

    // Read prefetch
    logic        fetch_start;
    logic        fetch_first;
    logic [15:0] fetch_address;
    logic [2:0]  fetch_step;
    logic        fetch_busy;
    logic [31:0] snapshot;
    logic [7:0]  fetched_byte;
    logic        fetched_refused;
    logic        fetch_record;
    logic        fetch_camera;
    logic        fetch_load;
    logic [15:0] record_offset;

    logic [15:0] next_address;
    assign next_address = (address == ADDRESS_MODEL) ? address : address + 16'd1;

    // Descriptor assembly
    logic [207:0] descriptor;
    logic [4:0]   descriptor_count;
    logic         descriptor_complete;
    logic         descriptor_allowed;

    // Register the write a cycle after its byte, with the staging entry decoded
    logic        write_now;
    logic        write_strobe;
    logic [15:0] write_address;
    logic [7:0]  write_byte;
    logic        write_power;
    logic [5:0]  write_pair;

    assign write_now = byte_done && (byte_index == 2'd3) && (command == COMMAND_WRITE)
                       && !refused_at(address[15:2], reset_active[2:0]);

    always_ff @(posedge clk_sys or posedge rst) begin
        if (rst) begin
            write_strobe  <= 1'b0;
            write_address <= '0;
            write_byte    <= '0;
            write_power   <= 1'b0;
            write_pair    <= '0;
        end else begin
            write_strobe  <= write_now;
            write_address <= address;
            write_byte    <= byte_in;
            write_power   <= address >= ADDRESS_POWER && address < ADDRESS_POWER + 16'd160;
            write_pair    <= address[7:2] - 6'd16;
        end
    end

    logic write_refused;
    assign write_refused = byte_done && (byte_index == 2'd3) && (command == COMMAND_WRITE)
                           && refused_at(address[15:2], reset_active[2:0]);

    logic read_refused;
    assign read_refused = byte_done && (byte_index == 2'd3) && (command == COMMAND_READ) && out_refused;

    // Serial engine
    always_ff @(posedge clk_sys or posedge rst) begin
        if (rst) begin
            sclk_last     <= 1'b0;
            bit_count     <= '0;
            shift_in      <= '0;
            shift_out     <= '0;
            byte_index    <= '0;
            command       <= '0;
            address       <= '0;
            out_refused   <= 1'b0;
            fetch_start   <= 1'b0;
            fetch_first   <= 1'b0;
            fetch_address <= '0;
        end else begin
            sclk_last   <= sclk;
            fetch_start <= 1'b0;

            if (cs_n) begin
                bit_count   <= '0;
                byte_index  <= '0;
                command     <= '0;
                shift_out   <= '0;
                out_refused <= 1'b0;
            end else if (sclk_rise) begin
                bit_count <= bit_count + 3'd1;
                shift_in  <= byte_in[6:0];
                shift_out <= {shift_out[6:0], 1'b0};

                if (byte_done) begin
                    shift_out   <= 8'h00;
                    out_refused <= 1'b0;
                    case (byte_index)
                        2'd0: begin
                            command    <= byte_in;
                            byte_index <= 2'd1;
                        end
                        2'd1: begin
                            address[15:8] <= byte_in;
                            byte_index    <= 2'd2;
                        end
                        2'd2: begin
                            // Answer the address with the turnaround byte
                            address[7:0] <= byte_in;
                            byte_index   <= 2'd3;
                            if (command == COMMAND_READ || command == COMMAND_WRITE) begin
                                if (refused_at({address[15:8], byte_in[7:2]}, reset_active[2:0])
                                    || (command == COMMAND_WRITE && {address[15:8], byte_in} == ADDRESS_MODEL && !model_allowed))
                                    shift_out <= REFUSED;
                                else
                                    shift_out <= ACCEPTED;
                            end
                            if (command == COMMAND_READ) begin
                                fetch_start   <= 1'b1;
                                fetch_first   <= 1'b1;
                                fetch_address <= {address[15:8], byte_in};
                            end
                        end
                        default: begin
                            address <= next_address;
                            if (command == COMMAND_READ) begin
                                shift_out     <= fetched_byte;
                                out_refused   <= fetched_refused;
                                fetch_start   <= 1'b1;
                                fetch_first   <= 1'b0;
                                fetch_address <= (fetch_address == ADDRESS_MODEL) ? fetch_address : fetch_address + 16'd1;
                            end
                        end
                    endcase
                end
            end
        end
    end

    // Register word for a read
    function automatic logic [31:0] register_word(input logic [15:0] word_address);
        logic [31:0] value;
        value = '0;
        case (word_address)
            16'h0000:          value = IDENTITY;
            16'h0004:          value = VERSION;
            ADDRESS_CONTROL:   value = {20'd0, reset_active, control_sensor, 1'b0, control_enable};
            ADDRESS_STATUS:    value = {12'd0, camera_present, reset_busy[2], model_idle, 2'd0, status_sticky};
            ADDRESS_IRQ:       value = {16'd0, irq_enable};
            ADDRESS_DISPLAY:   value = {30'd0, display_select};
            ADDRESS_COMMIT:    value = {24'd0, config_number};
            ADDRESS_TREES:     value = {20'd0, staging_tree_count};
            ADDRESS_THRESHOLD: value = {{5{staging_threshold[26]}}, staging_threshold};
            ADDRESS_DEADLINE:  value = {16'd0, staging_deadline};
            ADDRESS_INDEX:     value = {21'd0, model_index};
            ADDRESS_COUNT0:    value = frame_count0;
            ADDRESS_COUNT1:    value = frame_count1;
            default: ;
        endcase
        return value;
    endfunction

    // Prefetch the next byte to send
    logic [31:0] control_word;
    logic [31:0] power_word;
    logic        fetch_power;

    assign fetch_power = fetch_address >= ADDRESS_POWER && fetch_address < ADDRESS_POWER + 16'd160;

    // Power-law factors: the staging set and two committed sets in distributed RAM, two factors per word.
    // A commit writes the committed set that no camera is copying and switches to it as it starts, so a
    // camera that takes the new set reads each word after the commit has written it.
    localparam logic [31:0] FACTOR_RESET = 32'h10001000;

    logic [6:0]  initial_count;
    logic        initialized;
    logic        commit_request;
    logic        commit_pending;
    logic        commit_copying;
    logic [5:0]  commit_pair;
    logic        commit_bank;
    logic [1:0]  copy_pending;
    logic [1:0]  copy_bank;
    logic        copy_active;
    logic        copy_camera;
    logic        copy_source;
    logic [5:0]  copy_pair;
    logic [5:0]  power_read_pair;
    logic [5:0]  staging_read_pair;
    logic [31:0] staging_word;
    logic [31:0] committed_word;
    logic        commit_blocked;

    assign commit_request = write_strobe && write_address == ADDRESS_COMMIT;

    // Keep the committed sets out of block RAM, which the design has none to spare for
    (* ram_style = "distributed" *)
    logic [31:0] committed_power [80];

    for (genvar lane = 0; lane < 4; lane++) begin : staging_power
        logic [7:0] memory [40];

        always_ff @(posedge clk_sys) begin
            if (!initialized && !initial_count[6] && initial_count < 7'd40)
                memory[initial_count[5:0]] <= FACTOR_RESET[8 * lane +: 8];
            else if (write_strobe && write_power && write_address[1:0] == 2'(lane))
                memory[write_pair] <= write_byte;
        end

        assign staging_word[8 * lane +: 8] = memory[staging_read_pair];
    end

    assign staging_read_pair = commit_copying ? commit_pair : power_read_pair;

    always_ff @(posedge clk_sys) begin
        if (!initialized)
            committed_power[initial_count] <= FACTOR_RESET;
        else if (commit_copying)
            committed_power[{commit_pair, commit_bank}] <= staging_word;
    end

    assign committed_word = committed_power[{copy_pair, copy_source}];

    // Start a commit only when no camera copies from the set that it overwrites
    always_comb begin
        commit_blocked = copy_active && copy_source == !config_factor_bank;
        for (int camera = 0; camera < 2; camera++)
            if (copy_pending[camera] && copy_bank[camera] == !config_factor_bank)
                commit_blocked = 1'b1;
    end

    always_ff @(posedge clk_sys or posedge rst) begin
        if (rst) begin
            initial_count      <= '0;
            initialized        <= 1'b0;
            commit_pending     <= 1'b0;
            commit_copying     <= 1'b0;
            commit_pair        <= '0;
            commit_bank        <= 1'b0;
            copy_pending       <= '0;
            copy_bank          <= '0;
            copy_active        <= 1'b0;
            copy_camera        <= 1'b0;
            copy_source        <= 1'b0;
            copy_pair          <= '0;
            factor_write_valid <= '0;
            factor_write_pair  <= '0;
            factor_write_data  <= '0;
            config_tree_count       <= '0;
            config_detect_threshold <= '0;
            config_deadline         <= 16'hFFFF;
            config_number           <= '0;
            config_factor_bank      <= 1'b0;
        end else begin
            // Fill both committed sets and the staging set with 1.0 after reset
            if (!initialized) begin
                initial_count <= initial_count + 7'd1;
                if (initial_count == 7'd79) initialized <= 1'b1;
            end

            // Copy the staging set into the other committed set
            if (commit_request) commit_pending <= 1'b1;
            if (commit_copying) begin
                commit_pair <= commit_pair + 6'd1;
                if (commit_pair == 6'd39) commit_copying <= 1'b0;
            end else if ((commit_request || commit_pending) && initialized && !commit_blocked) begin
                commit_pending          <= 1'b0;
                commit_copying          <= 1'b1;
                commit_pair             <= '0;
                commit_bank             <= !config_factor_bank;
                config_factor_bank      <= !config_factor_bank;
                config_tree_count       <= (staging_tree_count > 12'd2048) ? 12'd2048 : staging_tree_count;
                config_detect_threshold <= staging_threshold;
                config_deadline         <= staging_deadline;
                config_number           <= config_number + 8'd1;
            end

            // Copy a camera's set at its frame start, one camera at a time
            for (int camera = 0; camera < 2; camera++) begin
                if (factor_request[camera]) begin
                    copy_pending[camera] <= 1'b1;
                    copy_bank[camera]    <= factor_request_bank[camera];
                end
            end
            factor_write_valid <= '0;
            if (copy_active) begin
                factor_write_valid[copy_camera] <= 1'b1;
                factor_write_pair               <= copy_pair;
                factor_write_data               <= committed_word;
                copy_pair                       <= copy_pair + 6'd1;
                if (copy_pair == 6'd39) copy_active <= 1'b0;
            end else if (initialized && copy_pending != '0) begin
                copy_active <= 1'b1;
                copy_camera <= !copy_pending[0];
                copy_source <= copy_pending[0] ? copy_bank[0] : copy_bank[1];
                copy_pair   <= '0;
                if (copy_pending[0]) begin
                    if (!factor_request[0]) copy_pending[0] <= 1'b0;
                end else begin
                    if (!factor_request[1]) copy_pending[1] <= 1'b0;
                end
            end
        end
    end

    assign record_offset = fetch_address - (fetch_address[11] ? ADDRESS_RECORDS1 : ADDRESS_RECORDS0);

    always_ff @(posedge clk_sys or posedge rst) begin
        if (rst) begin
            fetch_step      <= '0;
            fetch_busy      <= 1'b0;
            fetch_record    <= 1'b0;
            fetch_camera    <= 1'b0;
            fetch_load      <= 1'b0;
            snapshot        <= '0;
            control_word    <= '0;
            power_word      <= '0;
            power_read_pair <= '0;
            fetched_byte    <= '0;
            fetched_refused <= 1'b0;
            record_read     <= '0;
            record_hold     <= '0;
            record_word     <= '0;
        end else begin
            record_read <= '0;
            record_hold <= '0;

            if (fetch_start) begin
                fetch_busy      <= 1'b1;
                fetch_step      <= '0;
                fetch_camera    <= fetch_address[11];
                fetch_record    <= (fetch_address[15:12] == 4'h1) && (record_offset < 16'(RECORD_SET_BYTES));
                fetch_load      <= fetch_first || (fetch_address[1:0] == 2'd0);
                fetched_refused <= refused_at(fetch_address[15:2], reset_active[2:0]);
            end else if (fetch_busy) begin
                fetch_step <= fetch_step + 3'd1;
                case (fetch_step)
                    3'd0: begin
                        // Read a record word, and hold a set only for a read addressed at its header
                        // A burst fetches two bytes ahead, so its fetch can reach offset 0 of the next window.
                        if (fetch_record && fetch_load && !fetched_refused) begin
                            record_read[fetch_camera] <= 1'b1;
                            record_hold[fetch_camera] <= fetch_first && (record_offset == 16'd0);
                            record_word               <= record_offset[10:2];
                        end
                    end
                    // Select the register word in two steps to keep the read multiplexer short
                    3'd1: power_read_pair <= fetch_address[7:2] - 6'd16;
                    3'd2: power_word <= staging_word;
                    3'd3: control_word <= register_word({fetch_address[15:2], 2'b00});
                    3'd5: begin
                        if (fetch_load) begin
                            if (fetched_refused)   snapshot <= '0;
                            else if (fetch_record) snapshot <= fetch_camera ? record_data1 : record_data0;
                            else if (fetch_address[15:12] == 4'h1) snapshot <= '0;
                            else if (fetch_power)  snapshot <= power_word;
                            else                   snapshot <= control_word;
                        end
                    end
                    3'd6: begin
                        fetched_byte <= fetched_refused ? 8'h00 : snapshot[8 * fetch_address[1:0] +: 8];
                        fetch_busy   <= 1'b0;
                    end
                    default: ;
                endcase
            end
        end
    end

    // Control, staging and status registers
    logic [13:0] status_set;
    logic [13:0] status_clear;

    always_comb begin
        status_set = '0;
        status_set[1:0]   = published | unread_left;
        status_set[3:2]   = camera_lost & ~camera_lost_last;
        status_set[5:4]   = frame_drop;
        status_set[7:6]   = frame_long;
        status_set[9:8]   = published & published_unfinished;
        status_set[10]    = descriptor_complete && !(descriptor_allowed && descriptor_valid(descriptor));
        status_set[11]    = write_refused || read_refused || (descriptor_complete && !descriptor_allowed);
        status_set[13:12] = capture_overflow;

        status_clear = '0;
        if (write_strobe && write_address == ADDRESS_STATUS)         status_clear[7:0]  = write_byte;
        if (write_strobe && write_address == ADDRESS_STATUS + 16'd1) status_clear[13:8] = write_byte[5:0];
    end

    // Descriptor check
    function automatic logic descriptor_valid(input logic [207:0] value);
        logic valid;
        logic [21:0] node;
        valid = 1'b1;
        for (int index = 0; index < 3; index++) begin
            node = value[39 * index +: 22];
            if (node[3:0] > 4'd9 || node[7:4] > 4'd12 || node[11:8] > 4'd12 || node[16:12] > 5'd24
                || node[21:17] > 5'd24 || node[7:4] > node[11:8] || node[16:12] > node[21:17])
                valid = 1'b0;
        end
        return valid;
    endfunction

    always_ff @(posedge clk_sys or posedge rst) begin
        if (rst) begin
            control_enable          <= '0;
            control_sensor          <= '0;
            reset_pending           <= '0;
            reset_request           <= '0;
            status_sticky           <= '0;
            irq_enable              <= '0;
            display_select          <= 2'b10;
            staging_tree_count      <= '0;
            staging_threshold       <= '0;
            staging_deadline        <= 16'hFFFF;
            model_index             <= '0;
            camera_lost_last        <= '0;
            record_release          <= '0;
            descriptor              <= '0;
            descriptor_count        <= '0;
            descriptor_complete     <= 1'b0;
            descriptor_allowed      <= 1'b0;
            model_write_valid       <= 1'b0;
            model_write_index       <= '0;
            spi_irq_n               <= 1'b1;
        end else begin
            reset_request       <= '0;
            record_release      <= '0;
            descriptor_complete <= 1'b0;
            model_write_valid   <= 1'b0;
            camera_lost_last    <= camera_lost;

            // Sticky status, a set in the same cycle wins over the clear
            status_sticky <= (status_sticky & ~status_clear) | status_set;
            spi_irq_n     <= !(|(status_sticky & irq_enable[13:0]));

            // Reset requests stay pending until the sequencer answers
            reset_pending <= reset_pending & ~reset_busy;

            if (write_strobe) begin
                case (write_address)
                    ADDRESS_CONTROL: begin
                        control_enable <= write_byte[2:0];
                        control_sensor <= write_byte[7:4];
                    end
                    ADDRESS_CONTROL + 16'd1: begin
                        reset_request <= write_byte[3:0];
                        reset_pending <= (reset_pending & ~reset_busy) | write_byte[3:0];
                    end
                    ADDRESS_IRQ:             irq_enable[7:0]  <= write_byte;
                    ADDRESS_IRQ + 16'd1:     irq_enable[15:8] <= write_byte;
                    ADDRESS_DISPLAY:         display_select   <= write_byte[1:0];
                    ADDRESS_TREES:               staging_tree_count[7:0]   <= write_byte;
                    ADDRESS_TREES + 16'd1:       staging_tree_count[11:8]  <= write_byte[3:0];
                    ADDRESS_THRESHOLD:           staging_threshold[7:0]    <= write_byte;
                    ADDRESS_THRESHOLD + 16'd1:   staging_threshold[15:8]   <= write_byte;
                    ADDRESS_THRESHOLD + 16'd2:   staging_threshold[23:16]  <= write_byte;
                    ADDRESS_THRESHOLD + 16'd3:   staging_threshold[26:24]  <= write_byte[2:0];
                    ADDRESS_DEADLINE:            staging_deadline[7:0]     <= write_byte;
                    ADDRESS_DEADLINE + 16'd1:    staging_deadline[15:8]    <= write_byte;
                    ADDRESS_INDEX: begin
                        model_index[7:0] <= write_byte;
                        descriptor_count <= '0;
                    end
                    ADDRESS_INDEX + 16'd1: begin
                        model_index[10:8] <= write_byte[2:0];
                        descriptor_count  <= '0;
                    end
                    ADDRESS_MODEL: begin
                        descriptor <= {write_byte, descriptor[207:8]};
                        if (descriptor_count == 5'(DESCRIPTOR_BYTES - 1)) begin
                            descriptor_count    <= '0;
                            descriptor_complete <= 1'b1;
                            descriptor_allowed  <= model_allowed;
                        end else begin
                            descriptor_count <= descriptor_count + 5'd1;
                        end
                    end
                    ADDRESS_RELEASE:             record_release <= write_byte[1:0];
                    default: ;
                endcase
            end

            // Discard a partial descriptor at the end of a transaction
            if (cs_n) descriptor_count <= '0;

            // Write or refuse a complete descriptor
            if (descriptor_complete) begin
                model_write_valid <= descriptor_allowed && descriptor_valid(descriptor);
                model_write_index <= model_index;
                model_index       <= model_index + 11'd1;
            end
        end
    end

    assign model_write_descriptor = descriptor;

endmodule
