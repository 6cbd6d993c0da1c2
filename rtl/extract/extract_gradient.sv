// Gradient magnitude and orientation

module extract_gradient (
    input  logic              clk,
    input  logic [1:0]        phase,
    input  logic signed [8:0] gradient_x [3],
    input  logic signed [8:0] gradient_y [3],
    output logic [8:0]        magnitude,
    output logic [8:0]        theta
);

    // Copy the phases this unit uses, to keep their fanout low. The keep on each block stops
    // synthesis from merging copies that compute the same value.
    logic phase2, phase3;
    (* keep *) always_ff @(posedge clk) begin
        phase2 <= phase == 2'd1;
        phase3 <= phase == 2'd2;
    end

    // Beat 0: square one channel per phase and keep the largest. The multipliers may be placed far
    // from the channel registers and from the comparison, so operands, squares and energy are
    // registered and a channel is compared three cycles after it is selected: channel 0 in phase 3,
    // channels 1 and 2 in phases 0 and 1 of the next beat.
    logic signed [8:0] current_x, current_y, operand_x, operand_y, delayed_x, delayed_y;
    logic [16:0] square_x, square_y;
    logic [17:0] energy;
    logic [17:0] best_energy;
    logic [7:0]  best_across, best_up;
    logic        best_left;

    // Fold into the upper half plane before keeping a channel
    logic flip;
    logic signed [8:0] folded_x;
    logic [7:0] folded_up;
    logic [7:0] fold_across, fold_up;
    logic       fold_left;
    assign flip      = delayed_y < 0 || (delayed_y == 0 && delayed_x < 0);
    assign folded_x  = flip ? -delayed_x : delayed_x;
    assign folded_up = flip ? 8'(-delayed_y) : 8'(delayed_y);

    // Select the squared channel with its own phase copy, beside the multipliers
    logic [2:1] square_at;
    (* keep *) always_ff @(posedge clk) square_at <= 2'(3'b001 << phase);

    assign current_x = square_at[1] ? gradient_x[1] : square_at[2] ? gradient_x[2] : gradient_x[0];
    assign current_y = square_at[1] ? gradient_y[1] : square_at[2] ? gradient_y[2] : gradient_y[0];

    // Load channel 0 in phase 3 and hold in phase 2, whose energy repeats channel 0
    logic best_load, best_hold;
    (* keep *) always_ff @(posedge clk) begin
        best_load <= phase == 2'd2;
        best_hold <= phase == 2'd1;
    end

    always_ff @(posedge clk) begin
        operand_x <= current_x;
        operand_y <= current_y;
        square_x  <= 17'(operand_x * operand_x);
        square_y  <= 17'(operand_y * operand_y);
        delayed_x <= operand_x;
        delayed_y <= operand_y;
        energy      <= {1'b0, square_x} + {1'b0, square_y};
        fold_across <= (folded_x < 0) ? 8'(-folded_x) : 8'(folded_x);
        fold_up     <= folded_up;
        fold_left   <= folded_x < 0;

        // Replace only on a strictly larger energy, so the lowest channel wins a tie
        if (best_load || (!best_hold && energy > best_energy)) begin
            best_energy <= energy;
            best_across <= fold_across;
            best_up     <= fold_up;
            best_left   <= fold_left;
        end
    end

    // Beats 1 to 3: four CORDIC and square-root steps per beat, each slice from phase 2 to phase 1
    logic signed [17:0] cordic_x [3], cordic_y [3];
    logic signed [13:0] cordic_z [3];
    logic [17:0] remainder [3];
    logic [17:0] root [3];
    logic left [3];

    function automatic logic [10:0] angle(input int step);
        case (step)
            0: angle = 11'd1536;  1: angle = 11'd907;  2: angle = 11'd479;  3: angle = 11'd243;
            4: angle = 11'd122;   5: angle = 11'd61;   6: angle = 11'd31;   7: angle = 11'd15;
            8: angle = 11'd8;     9: angle = 11'd4;    10: angle = 11'd2;   11: angle = 11'd1;
            default: angle = 11'd0;
        endcase
    endfunction

    for (genvar unit = 0; unit < 3; unit++) begin : g_unit
        logic signed [17:0] source_x, source_y;
        logic signed [13:0] source_z;
        logic [17:0] source_remainder, source_root, trial, bit_value;
        logic [18:0] difference;
        logic        root_idle;
        int          next_step;
        logic source_left;
        int step;

        // Give each slice its own phase copies, two for the CORDIC and one for the root,
        // because each drives twenty to forty multiplexers
        logic [1:0] slice_phase;
        logic       cordic_load, angle_load, root_load;
        (* keep *) always_ff @(posedge clk) begin
            slice_phase <= phase + 2'd3;
            cordic_load <= phase == 2'd1;
            angle_load  <= phase == 2'd1;
            root_load   <= phase == 2'd1;
        end

        assign step = 4 * unit + int'(slice_phase);

        always_comb begin
            if (!cordic_load) begin
                source_x    = cordic_x[unit];
                source_y    = cordic_y[unit];
            end else if (unit == 0) begin
                source_x    = {4'd0, best_across, 6'd0};
                source_y    = {4'd0, best_up, 6'd0};
            end else begin
                source_x    = cordic_x[unit-1];
                source_y    = cordic_y[unit-1];
            end

            if (!angle_load) begin
                source_z    = cordic_z[unit];
                source_left = left[unit];
            end else if (unit == 0) begin
                source_z    = '0;
                source_left = best_left;
            end else begin
                source_z    = cordic_z[unit-1];
                source_left = left[unit-1];
            end

            if (!root_load) begin
                source_remainder = remainder[unit];
                source_root      = root[unit];
            end else if (unit == 0) begin
                source_remainder = best_energy;
                source_root      = '0;
            end else begin
                source_remainder = remainder[unit-1];
                source_root      = root[unit-1];
            end
        end

        // Register the square-root bit of the next step, there are nine steps
        assign next_step = 4 * unit + int'(2'(phase + 2'd3));
        always_ff @(posedge clk) begin
            bit_value <= (next_step < 9) ? 18'(1) << (16 - 2 * next_step) : '0;
            root_idle <= next_step >= 9;
        end
        // The root has no bit at or below the trial bit, so OR replaces the additions
        assign trial      = source_root | bit_value;
        assign difference = {1'b0, source_remainder} - {1'b0, trial};

        always_ff @(posedge clk) begin
            left[unit] <= source_left;

            // Vectoring step, both updates from the values before the step
            if (source_y >= 0) begin
                cordic_x[unit] <= source_x + (source_y >>> step);
                cordic_y[unit] <= source_y - (source_x >>> step);
                cordic_z[unit] <= source_z + 14'(angle(step));
            end else begin
                cordic_x[unit] <= source_x - (source_y >>> step);
                cordic_y[unit] <= source_y + (source_x >>> step);
                cordic_z[unit] <= source_z - 14'(angle(step));
            end

            // Square-root step, idle after the ninth
            if (root_idle) begin
                remainder[unit] <= source_remainder;
                root[unit]      <= source_root;
            end else if (!difference[18]) begin
                remainder[unit] <= difference[17:0];
                root[unit]      <= (source_root >> 1) | bit_value;
            end else begin
                remainder[unit] <= source_remainder;
                root[unit]      <= source_root >> 1;
            end
        end
    end

    // Beat 4: angle from the CORDIC sum
    logic signed [13:0] rounded;
    logic [8:0] phi, angle_value;
    logic [8:0] magnitude_held, theta_held;

    assign rounded = (cordic_z[2] + 14'sd8) >>> 4;

    always_comb begin
        if (rounded < 0) phi = 9'd0;
        else if (rounded > 192) phi = 9'd192;
        else phi = 9'(rounded);
        if (!left[2]) angle_value = phi;
        else if (phi == 0) angle_value = 9'd0;
        else angle_value = 9'd384 - phi;
    end

    always_ff @(posedge clk) begin
        if (phase2) begin
            magnitude_held <= root[2][8:0];
            theta_held     <= angle_value;
        end
        if (phase3) begin
            magnitude <= magnitude_held;
            theta     <= theta_held;
        end
    end

endmodule
