// SPI host loop-back test

`timescale 1ns / 1ps

module spi_selftest;

    wire  cs_n;
    wire  sclk;
    wire  mosi;
    logic miso = 1'b0;
    int   failures = 0;
    int   checks = 0;

    spi_host #(.NAME("spi")) host (.cs_n(cs_n), .sclk(sclk), .mosi(mosi), .miso(miso));

    // Answer as the register port does, changing MISO late after each rising edge
    real        miso_delay = 35.0;
    logic [7:0] registers [0:255];
    logic [7:0] shift_in;
    logic [7:0] shift_out;
    logic [7:0] command;
    logic [15:0] address;
    int         bit_count;

    always @(negedge cs_n) begin
        bit_count = 0;
        shift_out = 8'h00;
        miso = 1'b0;
    end

    always @(posedge sclk) begin
        if (!cs_n) begin
            shift_in = {shift_in[6:0], mosi};
            bit_count++;
            if (bit_count % 8 == 0) begin
                case (bit_count / 8)
                    1: command = shift_in;
                    2: address[15:8] = shift_in;
                    3: address[7:0] = shift_in;
                    default: begin
                        if (command == 8'h02) begin
                            registers[address[7:0]] = shift_in;
                            address++;
                        end
                    end
                endcase
                if (bit_count / 8 == 3) shift_out = command == 8'h03 ? 8'hA0 : 8'h00;
                else if (bit_count / 8 >= 4 && command == 8'h03) begin
                    shift_out = registers[address[7:0]];
                    address++;
                end else shift_out = 8'h00;
            end else begin
                shift_out = {shift_out[6:0], 1'b0};
            end
            #(miso_delay);
            miso = shift_out[7];
        end
    end

    task automatic check(input bit condition, input string message);
        checks++;
        if (condition) begin
            $display("selftest: pass: %s", message);
        end else begin
            failures++;
            $display("selftest: FAIL: %s", message);
        end
    endtask

    task automatic round_trip(input real high_fraction, input real delay, input bit expect_match);
        logic [31:0] value;
        bit          matched;
        host.high_fraction = high_fraction;
        miso_delay = delay;
        host.write32(16'h0010, 32'hC3A5_5A3C ^ 32'($rtoi(delay * 10.0)));
        host.read32(16'h0010, value);
        matched = value == (32'hC3A5_5A3C ^ 32'($rtoi(delay * 10.0))) && host.turnaround == 8'hA0;
        check(matched == expect_match,
              $sformatf("duty %0.0f/%0.0f, MISO %0.0f ns after SCLK rises: read 0x%08x, turnaround 0x%02x%s",
                        100.0 * high_fraction, 100.0 - 100.0 * high_fraction, delay, value,
                        host.turnaround, expect_match ? string'("") : string'(", mismatch expected")));
    endtask

    initial begin
        #100;
        round_trip(0.4, 35.0, 1'b1);
        round_trip(0.6, 35.0, 1'b1);
        round_trip(0.4, 94.0, 1'b1);
        round_trip(0.6, 94.0, 1'b1);
        round_trip(0.4, 96.0, 1'b0);
        round_trip(0.6, 96.0, 1'b0);
        $display("selftest: spi %0d checks, %0d failed", checks, failures);
        if (failures != 0) $fatal(1, "SPI host self-test failed");
        $finish;
    end

endmodule
