// One 512-cell bank of the cell memory, written and read one 72-bit word a cycle.
`default_nettype none

module cell_bank (
    input  wire             clk,
    input  wire             rst,

    input  wire [4*72-1:0]  plane_word,      // write buses, plane 0 in the low bits
    input  wire             write_valid,
    input  wire [1:0]       write_plane,
    input  wire [8:0]       write_address,

    input  wire             read_enable,
    input  wire [8:0]       read_address,
    output reg  [71:0]      read_word        // word k in the cycle k + 3 after read_enable, else zero
);

    localparam integer COLUMNS = 9;

    // WRITE BUSES
    // The buses cross the die, so they are registered beside the bank every
    // cycle and the plane mux works from these registers. The registers of
    // the six banks load the same value, and keep stops yosys merging them
    // into one register far from five of the banks.
    reg [4*72-1:0] write_bus;

    (* keep *)
    always @(posedge clk)
        write_bus <= plane_word;

    // WRITE CHAIN
    // The entry register lines write_valid up with word 0 on the registered
    // buses. Stage k then drives column k, one cycle after stage k - 1.
    reg                    entry_valid;
    reg  [1:0]             entry_plane;
    reg  [8:0]             entry_address;
    reg  [COLUMNS-1:0]     stage_valid;
    reg  [2*COLUMNS-1:0]   stage_plane;
    reg  [9*COLUMNS-1:0]   stage_address;

    always @(posedge clk) begin
        entry_plane <= write_plane;
        entry_address <= write_address;
        stage_plane <= {stage_plane[2*COLUMNS-3:0], entry_plane};
        stage_address <= {stage_address[9*COLUMNS-10:0], entry_address};
        if (rst) begin
            entry_valid <= 1'b0;
            stage_valid <= {COLUMNS{1'b0}};
        end else begin
            entry_valid <= write_valid;
            stage_valid <= {stage_valid[COLUMNS-2:0], entry_valid};
        end
    end

    // READ CHAIN
    // Column k takes its address k cycles after read_enable, and its word is
    // at the block RAM outputs two cycles later. The address registers are
    // kept in every bank for the same reason as the write buses.
    reg  [COLUMNS:1]       read_chain_valid;
    reg  [9*COLUMNS-1:9]   read_chain_address;
    wire [COLUMNS:0]       read_valid = {read_chain_valid, read_enable};
    wire [9*COLUMNS-1:0]   column_read_address = {read_chain_address, read_address};

    (* keep *)
    always @(posedge clk)
        read_chain_address <= column_read_address[9*COLUMNS-10:0];

    always @(posedge clk) begin
        if (rst)
            read_chain_valid <= {COLUMNS{1'b0}};
        else
            read_chain_valid <= read_valid[COLUMNS-1:0];
    end

    // COLUMNS
    // Column k holds stored word k in two DP16KD of 512x36, written on port A
    // and read on port B. Both output registers are on, which adds a cycle of
    // read latency. The byte enables of the write port sit on ADA[3:0].
    wire [72*COLUMNS-1:0] column_data;

    genvar k, i;
    generate
        for (k = 0; k < COLUMNS; k = k + 1) begin : column
            wire [1:0]  select = stage_plane[2*k +: 2];
            wire        write_enable = stage_valid[k] && !rst;   // no write while rst is high
            wire [8:0]  write_at = stage_address[9*k +: 9];
            wire [8:0]  read_at = column_read_address[9*k +: 9];
            wire [71:0] write_data;
            wire [71:0] read_data;

            // Each bit of the plane mux is two LUT4 and a PFUMX. Written as a
            // plain 4:1 mux, abc maps it as a 6-input LUT, which costs four
            // LUT4 a bit.
            for (i = 0; i < 72; i = i + 1) begin : plane_bit
                wire low, high;

                LUT4 #(.INIT(16'hcaca)) low_mux (
                    .A(write_bus[i]), .B(write_bus[72 + i]), .C(select[0]), .D(1'b0), .Z(low)
                );
                LUT4 #(.INIT(16'hcaca)) high_mux (
                    .A(write_bus[2*72 + i]), .B(write_bus[3*72 + i]), .C(select[0]), .D(1'b0), .Z(high)
                );
                PFUMX plane_mux (.ALUT(high), .BLUT(low), .C0(select[1]), .Z(write_data[i]));
            end

            DP16KD #(
                .DATA_WIDTH_A(36),
                .DATA_WIDTH_B(36),
                .REGMODE_A("OUTREG"),
                .REGMODE_B("OUTREG"),
                .RESETMODE("SYNC"),
                .ASYNC_RESET_RELEASE("SYNC"),
                .CSDECODE_A("0b000"),
                .CSDECODE_B("0b000"),
                .WRITEMODE_A("NORMAL"),
                .WRITEMODE_B("NORMAL"),
                .GSR("DISABLED")
            ) low_block (
                .CLKA(clk), .CEA(write_enable), .WEA(1'b1), .OCEA(1'b1), .RSTA(1'b0),
                .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
                .DIA0(write_data[0]), .DIA1(write_data[1]), .DIA2(write_data[2]), .DIA3(write_data[3]), .DIA4(write_data[4]),
                .DIA5(write_data[5]), .DIA6(write_data[6]), .DIA7(write_data[7]), .DIA8(write_data[8]), .DIA9(write_data[9]),
                .DIA10(write_data[10]), .DIA11(write_data[11]), .DIA12(write_data[12]), .DIA13(write_data[13]), .DIA14(write_data[14]),
                .DIA15(write_data[15]), .DIA16(write_data[16]), .DIA17(write_data[17]),
                .DIB0(write_data[18]), .DIB1(write_data[19]), .DIB2(write_data[20]), .DIB3(write_data[21]), .DIB4(write_data[22]),
                .DIB5(write_data[23]), .DIB6(write_data[24]), .DIB7(write_data[25]), .DIB8(write_data[26]), .DIB9(write_data[27]),
                .DIB10(write_data[28]), .DIB11(write_data[29]), .DIB12(write_data[30]), .DIB13(write_data[31]), .DIB14(write_data[32]),
                .DIB15(write_data[33]), .DIB16(write_data[34]), .DIB17(write_data[35]),
                .ADA0(1'b1), .ADA1(1'b1), .ADA2(1'b1), .ADA3(1'b1), .ADA4(1'b0),
                .ADA5(write_at[0]), .ADA6(write_at[1]), .ADA7(write_at[2]), .ADA8(write_at[3]), .ADA9(write_at[4]),
                .ADA10(write_at[5]), .ADA11(write_at[6]), .ADA12(write_at[7]), .ADA13(write_at[8]),

                .CLKB(clk), .CEB(read_valid[k]), .WEB(1'b0), .OCEB(1'b1), .RSTB(1'b0),
                .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
                .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0), .ADB4(1'b0),
                .ADB5(read_at[0]), .ADB6(read_at[1]), .ADB7(read_at[2]), .ADB8(read_at[3]), .ADB9(read_at[4]),
                .ADB10(read_at[5]), .ADB11(read_at[6]), .ADB12(read_at[7]), .ADB13(read_at[8]),
                .DOA0(read_data[0]), .DOA1(read_data[1]), .DOA2(read_data[2]), .DOA3(read_data[3]), .DOA4(read_data[4]),
                .DOA5(read_data[5]), .DOA6(read_data[6]), .DOA7(read_data[7]), .DOA8(read_data[8]), .DOA9(read_data[9]),
                .DOA10(read_data[10]), .DOA11(read_data[11]), .DOA12(read_data[12]), .DOA13(read_data[13]), .DOA14(read_data[14]),
                .DOA15(read_data[15]), .DOA16(read_data[16]), .DOA17(read_data[17]),
                .DOB0(read_data[18]), .DOB1(read_data[19]), .DOB2(read_data[20]), .DOB3(read_data[21]), .DOB4(read_data[22]),
                .DOB5(read_data[23]), .DOB6(read_data[24]), .DOB7(read_data[25]), .DOB8(read_data[26]), .DOB9(read_data[27]),
                .DOB10(read_data[28]), .DOB11(read_data[29]), .DOB12(read_data[30]), .DOB13(read_data[31]), .DOB14(read_data[32]),
                .DOB15(read_data[33]), .DOB16(read_data[34]), .DOB17(read_data[35])
            );

            DP16KD #(
                .DATA_WIDTH_A(36),
                .DATA_WIDTH_B(36),
                .REGMODE_A("OUTREG"),
                .REGMODE_B("OUTREG"),
                .RESETMODE("SYNC"),
                .ASYNC_RESET_RELEASE("SYNC"),
                .CSDECODE_A("0b000"),
                .CSDECODE_B("0b000"),
                .WRITEMODE_A("NORMAL"),
                .WRITEMODE_B("NORMAL"),
                .GSR("DISABLED")
            ) high_block (
                .CLKA(clk), .CEA(write_enable), .WEA(1'b1), .OCEA(1'b1), .RSTA(1'b0),
                .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
                .DIA0(write_data[36]), .DIA1(write_data[37]), .DIA2(write_data[38]), .DIA3(write_data[39]), .DIA4(write_data[40]),
                .DIA5(write_data[41]), .DIA6(write_data[42]), .DIA7(write_data[43]), .DIA8(write_data[44]), .DIA9(write_data[45]),
                .DIA10(write_data[46]), .DIA11(write_data[47]), .DIA12(write_data[48]), .DIA13(write_data[49]), .DIA14(write_data[50]),
                .DIA15(write_data[51]), .DIA16(write_data[52]), .DIA17(write_data[53]),
                .DIB0(write_data[54]), .DIB1(write_data[55]), .DIB2(write_data[56]), .DIB3(write_data[57]), .DIB4(write_data[58]),
                .DIB5(write_data[59]), .DIB6(write_data[60]), .DIB7(write_data[61]), .DIB8(write_data[62]), .DIB9(write_data[63]),
                .DIB10(write_data[64]), .DIB11(write_data[65]), .DIB12(write_data[66]), .DIB13(write_data[67]), .DIB14(write_data[68]),
                .DIB15(write_data[69]), .DIB16(write_data[70]), .DIB17(write_data[71]),
                .ADA0(1'b1), .ADA1(1'b1), .ADA2(1'b1), .ADA3(1'b1), .ADA4(1'b0),
                .ADA5(write_at[0]), .ADA6(write_at[1]), .ADA7(write_at[2]), .ADA8(write_at[3]), .ADA9(write_at[4]),
                .ADA10(write_at[5]), .ADA11(write_at[6]), .ADA12(write_at[7]), .ADA13(write_at[8]),

                .CLKB(clk), .CEB(read_valid[k]), .WEB(1'b0), .OCEB(1'b1), .RSTB(1'b0),
                .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
                .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0), .ADB4(1'b0),
                .ADB5(read_at[0]), .ADB6(read_at[1]), .ADB7(read_at[2]), .ADB8(read_at[3]), .ADB9(read_at[4]),
                .ADB10(read_at[5]), .ADB11(read_at[6]), .ADB12(read_at[7]), .ADB13(read_at[8]),
                .DOA0(read_data[36]), .DOA1(read_data[37]), .DOA2(read_data[38]), .DOA3(read_data[39]), .DOA4(read_data[40]),
                .DOA5(read_data[41]), .DOA6(read_data[42]), .DOA7(read_data[43]), .DOA8(read_data[44]), .DOA9(read_data[45]),
                .DOA10(read_data[46]), .DOA11(read_data[47]), .DOA12(read_data[48]), .DOA13(read_data[49]), .DOA14(read_data[50]),
                .DOA15(read_data[51]), .DOA16(read_data[52]), .DOA17(read_data[53]),
                .DOB0(read_data[54]), .DOB1(read_data[55]), .DOB2(read_data[56]), .DOB3(read_data[57]), .DOB4(read_data[58]),
                .DOB5(read_data[59]), .DOB6(read_data[60]), .DOB7(read_data[61]), .DOB8(read_data[62]), .DOB9(read_data[63]),
                .DOB10(read_data[64]), .DOB11(read_data[65]), .DOB12(read_data[66]), .DOB13(read_data[67]), .DOB14(read_data[68]),
                .DOB15(read_data[69]), .DOB16(read_data[70]), .DOB17(read_data[71])
            );

            assign column_data[72*k +: 72] = read_data;
        end
    endgenerate

    // READ WORD
    // Only one column of a bank has read data at a time. Its index counts
    // from the cycle that column 0 has data, and the word is zero while no
    // column has, so the read path can OR the six banks.
    reg [3:0] output_index;
    reg       output_active;

    always @(posedge clk) begin
        if (read_valid[1])
            output_index <= 4'd0;
        else
            output_index <= output_index + 4'd1;
        if (rst)
            output_active <= 1'b0;
        else
            output_active <= |read_valid[COLUMNS:1];
    end

    // Each bit is an 8:1 mux of four LUT4, two PFUMX and an L6MUX21, and a
    // LUT4 that adds column 8 and the zero. Written behaviourally, abc takes
    // eight LUT4 a bit.
    wire [71:0] column_word;

    generate
        for (i = 0; i < 72; i = i + 1) begin : column_bit
            wire [3:0] pair;
            wire [1:0] quad;
            wire       octet;

            for (k = 0; k < 4; k = k + 1) begin : pair_mux
                LUT4 #(.INIT(16'hcaca)) column_mux (
                    .A(column_data[72*(2*k) + i]), .B(column_data[72*(2*k + 1) + i]), .C(output_index[0]),
                    .D(1'b0), .Z(pair[k])
                );
            end
            PFUMX low_quad (.ALUT(pair[1]), .BLUT(pair[0]), .C0(output_index[1]), .Z(quad[0]));
            PFUMX high_quad (.ALUT(pair[3]), .BLUT(pair[2]), .C0(output_index[1]), .Z(quad[1]));
            L6MUX21 octet_mux (.D0(quad[0]), .D1(quad[1]), .SD(output_index[2]), .Z(octet));

            // Z = D ? (C ? B : A) : 0
            LUT4 #(.INIT(16'hca00)) last_mux (
                .A(octet), .B(column_data[72*8 + i]), .C(output_index[3]), .D(output_active), .Z(column_word[i])
            );
        end
    endgenerate

    always @(posedge clk) begin
        if (rst)
            read_word <= 72'd0;
        else
            read_word <= column_word;
    end

endmodule

`default_nettype wire
