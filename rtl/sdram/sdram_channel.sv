// SDRAM channel

module sdram_channel #(
    parameter int CAS_LATENCY = 2,
    parameter int INIT_WAIT = 10000
) (
    input  logic             clk,
    input  logic             reset,
    output logic             init_done,
    input  logic [5:0]       port_enable,

    input  logic [5:0]       cmd_valid,
    output logic [5:0]       cmd_ready,
    input  logic [5:0]       cmd_write,
    input  logic [5:0][22:0] cmd_address,
    input  logic [5:0][5:0]  cmd_length,
    input  logic [5:0][7:0]  cmd_tag,
    input  logic [5:0][31:0] write_data,
    input  logic [5:0]       write_valid,
    output logic [5:0]       write_ready,
    output logic [31:0]      read_data,
    output logic [5:0]       read_valid,
    output logic [7:0]       read_tag,
    output logic [5:0]       write_done,
    output logic             write_underrun,

    output logic             sdram_cke,
    output logic             sdram_cs_n,
    output logic             sdram_ras_n,
    output logic             sdram_cas_n,
    output logic             sdram_we_n,
    output logic [1:0]       sdram_ba,
    output logic [12:0]      sdram_addr,
    output logic [3:0]       sdram_dqm,
    output logic [31:0]      sdram_dq_out,
    output logic             sdram_dq_oe,
    input  logic [31:0]      sdram_dq_in
);

    logic        command_valid, command_ready, command_write;
    logic [22:0] command_address;
    logic [5:0]  command_length;
    logic [2:0]  command_port;
    logic [7:0]  command_tag;
    logic [31:0] controller_write_data;
    logic        controller_write_valid, write_take;
    logic [2:0]  write_port;
    logic        controller_read_valid;
    logic [31:0] controller_read_data;
    logic [2:0]  read_port;
    logic [7:0]  controller_read_tag;
    logic        controller_write_done;
    logic [2:0]  write_done_port;

    sdram_arbiter arbiter (
        .clk, .reset, .port_enable,
        .cmd_valid, .cmd_ready, .cmd_write, .cmd_address, .cmd_length, .cmd_tag,
        .write_data, .write_valid, .write_ready,
        .read_data, .read_valid, .read_tag, .write_done,
        .controller_cmd_valid(command_valid), .controller_cmd_ready(command_ready),
        .controller_cmd_write(command_write), .controller_cmd_address(command_address),
        .controller_cmd_length(command_length), .controller_cmd_port(command_port),
        .controller_cmd_tag(command_tag),
        .controller_write_data, .controller_write_valid,
        .controller_write_take(write_take), .controller_write_port(write_port),
        .controller_read_valid, .controller_read_data,
        .controller_read_port(read_port), .controller_read_tag,
        .controller_write_done, .controller_write_done_port(write_done_port)
    );

    sdram_controller #(.CAS_LATENCY(CAS_LATENCY), .INIT_WAIT(INIT_WAIT)) controller (
        .clk, .reset, .init_done,
        .cmd_valid(command_valid), .cmd_ready(command_ready), .cmd_write(command_write),
        .cmd_address(command_address), .cmd_length(command_length),
        .cmd_port(command_port), .cmd_tag(command_tag),
        .write_data(controller_write_data), .write_valid(controller_write_valid),
        .write_take, .write_port, .write_underrun,
        .read_valid(controller_read_valid), .read_data(controller_read_data),
        .read_port, .read_tag(controller_read_tag),
        .write_done(controller_write_done), .write_done_port,
        .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
        .sdram_ba, .sdram_addr, .sdram_dqm, .sdram_dq_out, .sdram_dq_oe, .sdram_dq_in
    );

endmodule
