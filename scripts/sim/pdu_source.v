// ============================================================================
// pdu_source.v
// Receive stream source for one lane of the testbench
// ============================================================================

`timescale 1ns/1ps

module pdu_source (
    input  wire        clk,
    output reg  [31:0] data,
    output reg  [3:0]  keep,
    output reg  [7:0]  session,
    output reg         valid,
    input  wire        ready
);

    localparam SIZE = 4096;

    reg  [31:0] beat_data    [0:SIZE-1];
    reg  [7:0]  beat_session [0:SIZE-1];
    integer     head;
    integer     tail;
    integer     taken;

    initial begin
        head = 0;
        tail = 0;
        taken = 0;
        data = 32'd0;
        keep = 4'd0;
        session = 8'd0;
        valid = 1'b0;
    end

    // ------------------------------------------------------------------------
    // CRC32C over one aligned word, byte 0 first
    // ------------------------------------------------------------------------

    function [31:0] crc_word;
        input [31:0] crc;
        input [31:0] word;
        integer byte_index;
        integer bit_index;
        reg [31:0] value;
        begin
            value = crc;
            for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin
                value = value ^ ((word >> (8 * byte_index)) & 32'hFF);
                for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
                    if (value[0]) begin
                        value = (value >> 1) ^ 32'h82F6_3B78;
                    end else begin
                        value = value >> 1;
                    end
                end
            end
            crc_word = value;
        end
    endfunction

    // ------------------------------------------------------------------------
    // PDUs queued as beats
    // ------------------------------------------------------------------------

    task push;
        input [31:0] word;
        input [7:0]  tag;
        begin
            beat_data[tail % SIZE] = word;
            beat_session[tail % SIZE] = tag;
            tail = tail + 1;
        end
    endtask

    function [31:0] swap;
        input [31:0] value;
        begin
            swap = {value[7:0], value[15:8], value[23:16], value[31:24]};
        end
    endfunction

    // SCSI Command without data segment, a READ(10) or a WRITE(10)
    task send_command;
        input [7:0]  tag;
        input [31:0] cmdsn;
        input [31:0] itt;
        input [31:0] edtl;
        input        write;
        input        header_digest;
        reg   [31:0] bhs [0:11];
        reg   [31:0] crc;
        integer      index;
        begin
            // Bytes 0 to 3: opcode, F R W ATTR, reserved
            bhs[0]  = {8'h00, 8'h00, write ? 8'hA1 : 8'hC1, 8'h01};
            bhs[1]  = 32'd0;
            bhs[2]  = 32'd0;
            bhs[3]  = 32'd0;
            bhs[4]  = swap(itt);
            bhs[5]  = swap(edtl);
            bhs[6]  = swap(cmdsn);
            bhs[7]  = 32'h0100_0000;
            bhs[8]  = {8'h00, 8'h00, 8'h00, write ? 8'h2A : 8'h28};
            bhs[9]  = {cmdsn[7:0], itt[7:0], 8'h00, 8'h00};
            bhs[10] = 32'h0008_0000;
            bhs[11] = 32'd0;

            crc = 32'hFFFF_FFFF;
            for (index = 0; index < 12; index = index + 1) begin
                push(bhs[index], tag);
                crc = crc_word(crc, bhs[index]);
            end
            if (header_digest) begin
                push(~crc, tag);
            end
        end
    endtask

    // SCSI Data-Out with a counting data pattern
    task send_data_out;
        input [7:0]  tag;
        input [31:0] itt;
        input [31:0] ttt;
        input [31:0] offset;
        input [23:0] length;
        input [31:0] data_sn;
        input        final_bit;
        input        header_digest;
        input        data_digest;
        reg   [31:0] bhs [0:11];
        reg   [31:0] crc;
        reg   [31:0] word;
        integer      index;
        begin
            bhs[0]  = {8'h00, 8'h00, final_bit ? 8'h80 : 8'h00, 8'h05};
            bhs[1]  = {length[7:0], length[15:8], length[23:16], 8'h00};
            bhs[2]  = 32'd0;
            bhs[3]  = 32'd0;
            bhs[4]  = swap(itt);
            bhs[5]  = swap(ttt);
            bhs[6]  = 32'd0;
            bhs[7]  = 32'd0;
            bhs[8]  = 32'd0;
            bhs[9]  = swap(data_sn);
            bhs[10] = swap(offset);
            bhs[11] = 32'd0;

            crc = 32'hFFFF_FFFF;
            for (index = 0; index < 12; index = index + 1) begin
                push(bhs[index], tag);
                crc = crc_word(crc, bhs[index]);
            end
            if (header_digest) begin
                push(~crc, tag);
            end

            // Data segment, padded to whole words
            crc = 32'hFFFF_FFFF;
            for (index = 0; index < (length + 3) / 4; index = index + 1) begin
                word = {itt[7:0], offset[7:0] + index[7:0], index[15:0]};
                if (4 * index + 4 > length) begin
                    word = word & ~(32'hFFFF_FFFF << (8 * (length % 4)));
                end
                push(word, tag);
                crc = crc_word(crc, word);
            end
            if (data_digest && length != 0) begin
                push(~crc, tag);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Stream
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (valid && ready) begin
            head = head + 1;
            taken = taken + 1;
        end
        #1;
        if (head != tail) begin
            data = beat_data[head % SIZE];
            session = beat_session[head % SIZE];
            keep = 4'hF;
            valid = 1'b1;
        end else begin
            valid = 1'b0;
            keep = 4'd0;
        end
    end

endmodule
