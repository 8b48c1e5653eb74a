// Pause transmitter of one plane: XOFF crossing and 24-bit frames, two bits a cycle.
`default_nettype none

module pause_tx (
    // CORE SIDE
    input  wire       core_clk,
    input  wire       core_rst,
    input  wire [7:0] xoff,                    // registered in core
    input  wire       plane_up,                // core sees this plane up

    // TX SIDE
    input  wire       clk,
    input  wire       rst,
    output wire [1:0] pause_bits               // bit 1 leaves first
);

    localparam [7:0] SYNC = 8'h7E;
    localparam [3:0] LAST = 4'd11;

    function [7:0] crc8;
        input [7:0] data;
        integer i;
        begin
            crc8 = 8'd0;
            for (i = 7; i >= 0; i = i - 1)
                crc8 = {crc8[6:0], 1'b0} ^ ((crc8[7] ^ data[i]) ? 8'h07 : 8'h00);
        end
    endfunction

    // CROSSING REGISTER
    // A class bit may change only after it has held for two core cycles
    // (22.2 ns), which covers three tx cycles with the clocks 100 ppm apart.
    // A class whose XOFF flips back within a cycle therefore follows one core
    // cycle late.
    reg [7:0] crossing;
    reg [7:0] settled;                          // bit held for two cycles or more
    reg       enable;

    always @(posedge core_clk) begin
        if (core_rst) begin
            crossing <= 8'd0;
            settled <= 8'hFF;
            enable <= 1'b0;
        end else begin
            crossing <= settled & xoff | ~settled & crossing;
            settled <= ~(settled & (xoff ^ crossing));
            enable <= plane_up;
        end
    end

    // SYNCHRONIZER
    wire [7:0] xoff_sync;
    wire       enable_sync;

    plane_sync #(.WIDTH(9)) tx_side_sync (
        .clk (clk),
        .in  ({enable, crossing}),
        .out ({enable_sync, xoff_sync})
    );

    // FRAME
    // The XOFF byte is latched when the frame register loads, and the first
    // two sync bits leave the module on the same edge. A set seen between
    // two loads is kept for the next one, so a set shorter than a frame still
    // reaches the fabric. While the plane is down every frame is all zeros,
    // which the fabric cannot take for a valid frame.
    reg [3:0]  position;
    reg [7:0]  kept;
    reg [23:0] frame;
    wire [7:0] carried = xoff_sync | kept;

    // Each transmitter takes the tx reset through a register of its own
    // beside it, so the domain reset net reaches four flip-flops rather than
    // every frame register of every plane. The keep on the block stops
    // synthesis from merging the four copies into one.
    reg        rst_local;

    (* keep *)
    always @(posedge clk)
        rst_local <= rst;

    always @(posedge clk) begin
        if (rst_local) begin
            position <= 4'd0;
            kept <= 8'd0;
            frame <= 24'd0;
        end else begin
            position <= position == LAST ? 4'd0 : position + 4'd1;
            if (position == 4'd0) begin
                kept <= 8'd0;
                frame <= enable_sync ? {SYNC, carried, crc8(carried)} : 24'd0;
            end else begin
                kept <= carried;
                frame <= {frame[21:0], 2'b00};
            end
        end
    end

    assign pause_bits = frame[23:22];

endmodule

`default_nettype wire
