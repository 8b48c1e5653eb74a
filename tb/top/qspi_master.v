`timescale 1ns / 1ps
// QSPI host: SPI mode 0, command and address on four lines, 32-bit words.
module qspi_master #(
    parameter real    SCK_NS = 100.0,          // 10 MHz
    parameter [7:0]   COMMAND_READ = 8'h0B,
    parameter [7:0]   COMMAND_WRITE = 8'h02,
    parameter integer DUMMY_CYCLES = 2
) (
    output reg        cs_n,
    output reg        sck,
    inout  wire [3:0] io
);

    reg [3:0] io_out = 4'd0;
    reg       io_drive = 1'b0;

    assign io = io_drive ? io_out : 4'bzzzz;

    initial begin
        cs_n = 1'b1;
        sck = 1'b0;
    end

    // The host changes IO half a period before each rising edge, where the device samples
    task automatic send_nibble;
        input [3:0] value;
        begin
            io_out = value;
            io_drive = 1'b1;
            #(SCK_NS / 2.0) sck = 1'b1;
            #(SCK_NS / 2.0) sck = 1'b0;
        end
    endtask

    task automatic receive_nibble;
        output [3:0] value;
        begin
            io_drive = 1'b0;
            #(SCK_NS / 2.0) sck = 1'b1;
            value = io;
            #(SCK_NS / 2.0) sck = 1'b0;
        end
    endtask

    task automatic open_transaction;
        input [7:0]  command;
        input [15:0] address;
        integer n;
        begin
            cs_n = 1'b0;
            #(SCK_NS);
            send_nibble(command[7:4]);
            send_nibble(command[3:0]);
            for (n = 3; n >= 0; n = n - 1)
                send_nibble(address[4 * n +: 4]);
        end
    endtask

    task automatic close_transaction;
        begin
            io_drive = 1'b0;
            #(SCK_NS / 2.0) cs_n = 1'b1;
            #(2.0 * SCK_NS);
        end
    endtask

    // TRANSACTIONS
    // A call posts its request and waits, and one process runs every transaction. Verilator
    // expands each call of a task that waits in place, so the bus sequence is written once.
    reg         request = 1'b0;
    reg         request_write = 1'b0;
    reg  [15:0] request_address = 16'd0;
    reg  [31:0] request_data = 32'd0;
    reg  [31:0] answer = 32'd0;

    always begin : transactions
        integer n;
        reg [3:0] value;
        wait (request);
        if (request_write) begin
            open_transaction(COMMAND_WRITE, request_address);
            for (n = 7; n >= 0; n = n - 1)
                send_nibble(request_data[4 * n +: 4]);
        end else begin
            open_transaction(COMMAND_READ, request_address);
            for (n = 0; n < DUMMY_CYCLES; n = n + 1)
                receive_nibble(value);
            for (n = 7; n >= 0; n = n - 1) begin
                receive_nibble(value);
                answer[4 * n +: 4] = value;
            end
        end
        close_transaction;
        request = 1'b0;
    end

    task automatic write_word;
        input [15:0] address;
        input [31:0] data;
        begin
            wait (!request);
            request_write = 1'b1;
            request_address = address;
            request_data = data;
            request = 1'b1;
            wait (!request);
        end
    endtask

    task automatic read_word;
        input  [15:0] address;
        output [31:0] data;
        begin
            wait (!request);
            request_write = 1'b0;
            request_address = address;
            request = 1'b1;
            wait (!request);
            data = answer;
        end
    endtask

endmodule
