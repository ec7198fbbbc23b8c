// ============================================================================
// domain_off_tb.v
// Lanes 2 and 3 unpowered, then powered up, on the netlist
// ============================================================================

`timescale 1ns/1ps

module domain_off_tb;

    reg          clk;
    reg          pclk;
    reg          rst_n;
    reg          presetn;
    reg          pm_clamp_enable;
    reg          pm_switched_reset;

    wire [31:0]  rx_data    [0:3];
    wire [3:0]   rx_keep    [0:3];
    wire [7:0]   rx_session [0:3];
    wire [3:0]   rx_valid;
    wire [3:0]   rx_ready;

    wire [63:0]  tcp_r2t_data;
    wire         tcp_r2t_valid;
    wire         tcp_r2t_last;
    wire [127:0] dma_command_data;
    wire         dma_command_valid;
    reg          dma_command_ready;
    wire [127:0] dma_place_data;
    wire         dma_place_valid;

    reg  [11:0]  apb_paddr;
    reg          apb_psel;
    reg          apb_penable;
    reg          apb_pwrite;
    reg  [31:0]  apb_pwdata;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;

    wire         pm_switched_idle;
    wire [30:0]  scan_out;

    // ------------------------------------------------------------------------
    // Design and lane sources
    // ------------------------------------------------------------------------

    guthrie_pdu dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .tcp_rx0_data      (rx_data[0]),
        .tcp_rx0_keep      (rx_keep[0]),
        .tcp_rx0_session   (rx_session[0]),
        .tcp_rx0_valid     (rx_valid[0]),
        .tcp_rx0_ready     (rx_ready[0]),
        .tcp_rx1_data      (rx_data[1]),
        .tcp_rx1_keep      (rx_keep[1]),
        .tcp_rx1_session   (rx_session[1]),
        .tcp_rx1_valid     (rx_valid[1]),
        .tcp_rx1_ready     (rx_ready[1]),
        .tcp_rx2_data      (rx_data[2]),
        .tcp_rx2_keep      (rx_keep[2]),
        .tcp_rx2_session   (rx_session[2]),
        .tcp_rx2_valid     (rx_valid[2]),
        .tcp_rx2_ready     (rx_ready[2]),
        .tcp_rx3_data      (rx_data[3]),
        .tcp_rx3_keep      (rx_keep[3]),
        .tcp_rx3_session   (rx_session[3]),
        .tcp_rx3_valid     (rx_valid[3]),
        .tcp_rx3_ready     (rx_ready[3]),
        .tcp_r2t_data      (tcp_r2t_data),
        .tcp_r2t_valid     (tcp_r2t_valid),
        .tcp_r2t_last      (tcp_r2t_last),
        .tcp_r2t_ready     (1'b1),
        .dma_command_data  (dma_command_data),
        .dma_command_valid (dma_command_valid),
        .dma_command_ready (dma_command_ready),
        .dma_place_data    (dma_place_data),
        .dma_place_valid   (dma_place_valid),
        .dma_place_ready   (1'b1),
        .pclk              (pclk),
        .presetn           (presetn),
        .apb_paddr         (apb_paddr),
        .apb_psel          (apb_psel),
        .apb_penable       (apb_penable),
        .apb_pwrite        (apb_pwrite),
        .apb_pwdata        (apb_pwdata),
        .apb_prdata        (apb_prdata),
        .apb_pready        (apb_pready),
        .apb_pslverr       (apb_pslverr),
        .pm_clamp_enable   (pm_clamp_enable),
        .pm_switched_reset (pm_switched_reset),
        .pm_switched_idle  (pm_switched_idle),
        .scan_en           (1'b0),
        .test_mode         (1'b0),
        .scan_in           (31'd0),
        .scan_out          (scan_out)
    );

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : source
            pdu_source u_source (
                .clk     (clk),
                .data    (rx_data[lane]),
                .keep    (rx_keep[lane]),
                .session (rx_session[lane]),
                .valid   (rx_valid[lane]),
                .ready   (rx_ready[lane])
            );
        end
    endgenerate

    initial begin
        clk = 1'b0;
        forever #4 clk = ~clk;
    end

    initial begin
        pclk = 1'b0;
        #3;
        forever #10 pclk = ~pclk;
    end

    // ------------------------------------------------------------------------
    // Clamp outputs, listed from the database
    // ------------------------------------------------------------------------

    `include "clamp_nets.vh"

    // ------------------------------------------------------------------------
    // Expected command words
    // ------------------------------------------------------------------------

    localparam QUEUE = 256;

    reg  [127:0] expected [0:4*QUEUE-1];
    reg  [127:0] expected_mask [0:4*QUEUE-1];
    integer      expected_head [0:3];
    integer      expected_tail [0:3];
    integer      sequence [0:3];
    reg  [31:0]  next_cmdsn [0:255];
    integer      received;
    integer      errors;
    integer      x_errors;

    task queue_command;
        input integer      lane_index;
        input        [7:0] tag;
        input              write;
        input       [31:0] edtl;
        input              header_digest;
        output      [31:0] itt;
        reg          [31:0] cmdsn;
        integer             slot;
        begin
            cmdsn = next_cmdsn[tag];
            next_cmdsn[tag] = cmdsn + 1;
            itt = {tag, write ? 8'hA5 : 8'h5A, cmdsn[15:0]};
            slot = lane_index * QUEUE + expected_tail[lane_index] % QUEUE;
            expected[slot] = {cmdsn, itt, sequence[lane_index], tag, lane_index[1:0], 6'h01, 1'b0,
                              write ? 3'b101 : 3'b110, 3'b001, 9'd0};
            // The task index of a write is taken from the word
            expected_mask[slot] = write ? ~128'h1FF : ~128'd0;
            expected_tail[lane_index] = expected_tail[lane_index] + 1;
            sequence[lane_index] = sequence[lane_index] + 1;
            case (lane_index)
                0: source[0].u_source.send_command(tag, cmdsn, itt, edtl, write, header_digest);
                1: source[1].u_source.send_command(tag, cmdsn, itt, edtl, write, header_digest);
                2: source[2].u_source.send_command(tag, cmdsn, itt, edtl, write, header_digest);
                default: source[3].u_source.send_command(tag, cmdsn, itt, edtl, write, header_digest);
            endcase
        end
    endtask

    reg [31:0] read_itt;

    task send;
        input integer      lane_index;
        input        [7:0] tag;
        input              header_digest;
        begin
            queue_command(lane_index, tag, 1'b0, 32'd4096, header_digest, read_itt);
        end
    endtask

    // Task index of every write word, by ITT
    localparam WRITES = 64;

    reg  [31:0]  write_itt   [0:WRITES-1];
    reg  [8:0]   write_index [0:WRITES-1];
    integer      write_count;

    // Word by word against the queue of the lane that the word names
    reg [1:0]   word_lane;
    reg [127:0] word_expected;
    reg [127:0] word_mask;

    always @(posedge clk) begin
        if (dma_command_valid === 1'b1 && dma_command_ready === 1'b1) begin
            word_lane = dma_command_data[23:22];
            received = received + 1;
            if (expected_head[word_lane] == expected_tail[word_lane]) begin
                $display("%0t: unexpected command %h", $time, dma_command_data);
                errors = errors + 1;
            end else begin
                word_expected = expected[word_lane * QUEUE + expected_head[word_lane] % QUEUE];
                word_mask = expected_mask[word_lane * QUEUE + expected_head[word_lane] % QUEUE];
                expected_head[word_lane] = expected_head[word_lane] + 1;
                if ((dma_command_data & word_mask) !== (word_expected & word_mask)) begin
                    $display("%0t: lane %0d command %h, expected %h", $time, word_lane,
                             dma_command_data, word_expected);
                    errors = errors + 1;
                end else if (word_mask[0] === 1'b0 && write_count < WRITES) begin
                    write_itt[write_count] = dma_command_data[95:64];
                    write_index[write_count] = dma_command_data[8:0];
                    write_count = write_count + 1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // R2T beats
    // ------------------------------------------------------------------------

    reg  [63:0]  r2t_beat [0:2];
    reg  [63:0]  r2t_first  [0:WRITES-1];
    reg  [63:0]  r2t_second [0:WRITES-1];
    reg  [63:0]  r2t_third  [0:WRITES-1];
    reg          r2t_taken  [0:WRITES-1];
    integer      r2t_beats;
    integer      r2t_count;

    always @(posedge clk) begin
        if (tcp_r2t_valid === 1'b1) begin
            r2t_beat[r2t_beats] = tcp_r2t_data;
            if (tcp_r2t_last === 1'b1 && r2t_beats == 2) begin
                r2t_first[r2t_count] = r2t_beat[0];
                r2t_second[r2t_count] = r2t_beat[1];
                r2t_third[r2t_count] = r2t_beat[2];
                r2t_taken[r2t_count] = 1'b0;
                r2t_count = r2t_count + 1;
                r2t_beats = 0;
            end else if (tcp_r2t_last === 1'b1 || r2t_beats == 2) begin
                $display("%0t: R2T beat %0d with last %b", $time, r2t_beats, tcp_r2t_last);
                errors = errors + 1;
                r2t_beats = 0;
            end else begin
                r2t_beats = r2t_beats + 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Expected placement requests
    // ------------------------------------------------------------------------

    reg  [127:0] place_expected [0:4*QUEUE-1];
    integer      place_head [0:3];
    integer      place_tail [0:3];
    integer      placed;
    integer      placed_errors;
    integer      data_out_sent;

    task queue_data_out;
        input integer      lane_index;
        input        [7:0] tag;
        input       [31:0] itt;
        input       [31:0] ttt;
        input       [31:0] offset;
        input       [23:0] length;
        input       [31:0] data_sn;
        input              final_bit;
        input              header_digest;
        input              data_digest;
        input              last;
        input        [3:0] cause;
        begin
            place_expected[lane_index * QUEUE + place_tail[lane_index] % QUEUE] =
                {itt, offset, sequence[lane_index], length, lane_index[1:0], last, cause != 4'd0, cause};
            place_tail[lane_index] = place_tail[lane_index] + 1;
            sequence[lane_index] = sequence[lane_index] + 1;
            data_out_sent = data_out_sent + 1;
            case (lane_index)
                0: source[0].u_source.send_data_out(tag, itt, ttt, offset, length, data_sn, final_bit,
                                                    header_digest, data_digest);
                1: source[1].u_source.send_data_out(tag, itt, ttt, offset, length, data_sn, final_bit,
                                                    header_digest, data_digest);
                2: source[2].u_source.send_data_out(tag, itt, ttt, offset, length, data_sn, final_bit,
                                                    header_digest, data_digest);
                default: source[3].u_source.send_data_out(tag, itt, ttt, offset, length, data_sn, final_bit,
                                                          header_digest, data_digest);
            endcase
        end
    endtask

    task place_field;
        input [8*8-1:0] name;
        input [31:0]    value;
        input [31:0]    wanted;
        begin
            if (value !== wanted) begin
                $display("%0t:   %0s %0h, expected %0h", $time, name, value, wanted);
                errors = errors + 1;
            end
        end
    endtask

    reg [1:0]   place_lane;
    reg [127:0] place_word;

    always @(posedge clk) begin
        if (dma_place_valid === 1'b1) begin
            place_lane = dma_place_data[7:6];
            if (^place_lane === 1'bx) begin
                $display("%0t: placement request %h with unknown lane", $time, dma_place_data);
                errors = errors + 1;
            end else if (place_head[place_lane] == place_tail[place_lane]) begin
                $display("%0t: unexpected placement request %h", $time, dma_place_data);
                errors = errors + 1;
            end else begin
                place_word = place_expected[place_lane * QUEUE + place_head[place_lane] % QUEUE];
                place_head[place_lane] = place_head[place_lane] + 1;
                placed = placed + 1;
                if (dma_place_data !== place_word) begin
                    $display("%0t: lane %0d placement request %h, expected %h", $time, place_lane,
                             dma_place_data, place_word);
                    placed_errors = placed_errors + 1;
                end
                place_field("ITT",      dma_place_data[127:96], place_word[127:96]);
                place_field("OFFSET",   dma_place_data[95:64],  place_word[95:64]);
                place_field("SEQUENCE", dma_place_data[63:32],  place_word[63:32]);
                place_field("LENGTH",   dma_place_data[31:8],   place_word[31:8]);
                place_field("LANE",     dma_place_data[7:6],    place_word[7:6]);
                place_field("LAST",     dma_place_data[5],      place_word[5]);
                place_field("ERROR",    dma_place_data[4],      place_word[4]);
                place_field("CAUSE",    dma_place_data[3:0],    place_word[3:0]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Write task answered with Data-Out
    // ------------------------------------------------------------------------

    integer cause8_sent;

    task r2t_field;
        input integer   lane_index;
        input [8*8-1:0] name;
        input [31:0]    value;
        input [31:0]    wanted;
        begin
            if (value !== wanted) begin
                $display("%0t: lane %0d R2T %0s %0h, expected %0h", $time, lane_index, name, value, wanted);
                errors = errors + 1;
            end
        end
    endtask

    // The burst is answered in PDUs of piece bytes. The first PDU is sent
    // once with F set, and the PDU that ends the burst once with F clear,
    // ahead of the correct ones. Both must fail with cause 8 and leave the
    // task as it was, or the correct PDUs after them fail too.
    task automatic write_task;
        input integer lane_index;
        input [7:0]   tag;
        input [31:0]  edtl;
        input [31:0]  piece;
        input         header_digest;
        input         data_digest;
        reg   [31:0]  itt;
        reg   [31:0]  ttt;
        reg   [31:0]  offset;
        reg   [8:0]   task_number;
        reg           at_end;
        integer       found;
        integer       index;
        integer       waited;
        begin
            queue_command(lane_index, tag, 1'b1, edtl, header_digest, itt);

            // R2T and the task index from the command word
            found = -1;
            task_number = 9'bx;
            waited = 0;
            while ((found < 0 || ^task_number === 1'bx) && waited < 3000) begin
                @(negedge clk);
                waited = waited + 1;
                for (index = 0; index < r2t_count; index = index + 1) begin
                    if (found < 0 && !r2t_taken[index] && r2t_first[index][63:32] === itt) begin
                        found = index;
                    end
                end
                for (index = 0; index < write_count; index = index + 1) begin
                    if (write_itt[index] === itt) begin
                        task_number = write_index[index];
                    end
                end
            end
            if (found < 0 || ^task_number === 1'bx) begin
                $display("%0t: lane %0d ITT %h: R2T %0s, command word %0s", $time, lane_index, itt,
                         found < 0 ? "missing" : "seen", ^task_number === 1'bx ? "missing" : "seen");
                errors = errors + 1;
            end else begin
                r2t_taken[found] = 1'b1;
                ttt = r2t_first[found][31:0];
                r2t_field(lane_index, "R2TSN",   r2t_second[found][63:32], 32'd0);
                r2t_field(lane_index, "OFFSET",  r2t_second[found][31:0],  32'd0);
                r2t_field(lane_index, "LENGTH",  r2t_third[found][63:32],  edtl);
                r2t_field(lane_index, "SESSION", r2t_third[found][31:0],   {tag, lane_index[1:0], 22'd0});
                r2t_field(lane_index, "TTT SN",  ttt[31:13],               32'd0);
                r2t_field(lane_index, "TTT TASK", ttt[8:0],                task_number);

                // Data-Out
                for (offset = 0; offset < edtl; offset = offset + piece) begin
                    at_end = offset + piece == edtl;
                    if (offset == 0 && !at_end) begin
                        queue_data_out(lane_index, tag, itt, ttt, offset, piece, offset / piece, 1'b1,
                                       header_digest, data_digest, 1'b0, 4'd8);
                        cause8_sent = cause8_sent + 1;
                    end
                    if (at_end) begin
                        queue_data_out(lane_index, tag, itt, ttt, offset, piece, offset / piece, 1'b0,
                                       header_digest, data_digest, 1'b0, 4'd8);
                        cause8_sent = cause8_sent + 1;
                    end
                    queue_data_out(lane_index, tag, itt, ttt, offset, piece, offset / piece, at_end,
                                   header_digest, data_digest, at_end, 4'd0);
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Unknowns at the ports and past the clamps
    // ------------------------------------------------------------------------

    reg     checking;
    reg     lanes_off;
    reg     clamp_settled;
    integer off_cycles;

    task x_error;
        input [8*40-1:0] what;
        begin
            if (x_errors < 20) begin
                $display("%0t: unknown %0s", $time, what);
            end
            x_errors = x_errors + 1;
            if (x_errors == 200) begin
                $display("stopped at 200 unknowns");
                $display("DOMAIN FAIL");
                $finish;
            end
        end
    endtask

    always @(negedge clk) begin
        if (checking) begin
            if (^{rx_ready, tcp_r2t_valid, dma_command_valid, dma_place_valid, pm_switched_idle} === 1'bx) begin
                x_error("control output");
            end
            if (dma_command_valid === 1'b1 && ^dma_command_data === 1'bx) begin
                x_error("dma_command_data");
            end
            if (dma_place_valid === 1'b1 && ^dma_place_data === 1'bx) begin
                x_error("dma_place_data");
            end
            if (tcp_r2t_valid === 1'b1 && ^{tcp_r2t_data, tcp_r2t_last} === 1'bx) begin
                x_error("tcp_r2t_data");
            end
            if (clamp_settled && clamp_outputs !== {CLAMP_COUNT{1'b0}}) begin
                x_error("or raised clamp output");
            end
        end
    end

    always @(negedge pclk) begin
        if (checking) begin
            if (^{apb_pready, apb_pslverr} === 1'bx) begin
                x_error("APB control output");
            end
            if (apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1 && ^apb_prdata === 1'bx) begin
                x_error("apb_prdata");
            end
        end
    end

    // The clamp acts from a register, one edge after the pin
    always @(posedge clk) begin
        clamp_settled <= pm_clamp_enable;
    end

    // ------------------------------------------------------------------------
    // Supply of lanes 2 and 3
    // ------------------------------------------------------------------------

    task supply_off;
        begin
            force dut.u_lane2.rx_ready = 1'bx;
            force dut.u_lane2.desc_valid = 1'bx;
            force dut.u_lane2.desc_data = {160{1'bx}};
            force dut.u_lane2.idle = 1'bx;
            force dut.u_lane2.resync = 1'bx;
            force dut.u_lane2.header_digest_error = 1'bx;
            force dut.u_lane2.data_digest_error = 1'bx;
            force dut.u_lane2.scan_out = 4'bxxxx;
            force dut.u_lane2.rst_n = 1'bx;
            force dut.u_lane3.rx_ready = 1'bx;
            force dut.u_lane3.desc_valid = 1'bx;
            force dut.u_lane3.desc_data = {160{1'bx}};
            force dut.u_lane3.idle = 1'bx;
            force dut.u_lane3.resync = 1'bx;
            force dut.u_lane3.header_digest_error = 1'bx;
            force dut.u_lane3.data_digest_error = 1'bx;
            force dut.u_lane3.scan_out = 4'bxxxx;
            force dut.u_lane3.rst_n = 1'bx;
            lanes_off = 1'b1;
        end
    endtask

    // Flops of an unpowered lane lose their state. Those with a reset take
    // it when the supply returns, since the switched reset is still held.
    task supply_on;
        begin
            release dut.u_lane2.rx_ready;
            release dut.u_lane2.desc_valid;
            release dut.u_lane2.desc_data;
            release dut.u_lane2.idle;
            release dut.u_lane2.resync;
            release dut.u_lane2.header_digest_error;
            release dut.u_lane2.data_digest_error;
            release dut.u_lane2.scan_out;
            release dut.u_lane2.rst_n;
            release dut.u_lane3.rx_ready;
            release dut.u_lane3.desc_valid;
            release dut.u_lane3.desc_data;
            release dut.u_lane3.idle;
            release dut.u_lane3.resync;
            release dut.u_lane3.header_digest_error;
            release dut.u_lane3.data_digest_error;
            release dut.u_lane3.scan_out;
            release dut.u_lane3.rst_n;
            lanes_off = 1'b0;
        end
    endtask

    always @(negedge clk) begin
        if (lanes_off) begin
            off_cycles = off_cycles + 1;
        end
    end

    // ------------------------------------------------------------------------
    // APB
    // ------------------------------------------------------------------------

    task apb_access;
        input         write;
        input  [11:0] address;
        input  [31:0] write_data;
        output [31:0] read_data;
        integer       waited;
        begin
            @(negedge pclk);
            apb_paddr = address;
            apb_pwrite = write;
            apb_pwdata = write_data;
            apb_psel = 1'b1;
            @(negedge pclk);
            apb_penable = 1'b1;
            waited = 0;
            @(posedge pclk);
            while (apb_pready !== 1'b1 && waited < 200) begin
                waited = waited + 1;
                @(posedge pclk);
            end
            read_data = apb_prdata;
            if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
                $display("%0t: APB %s %h: pready %b pslverr %b", $time, write ? "write" : "read",
                         address, apb_pready, apb_pslverr);
                errors = errors + 1;
            end
            @(negedge pclk);
            apb_psel = 1'b0;
            apb_penable = 1'b0;
        end
    endtask

    reg [31:0] read_data;

    task table_write;
        input [3:0]  table_number;
        input [8:0]  index;
        input [31:0] value;
        begin
            apb_access(1'b1, 12'h200, {12'd0, table_number, 7'd0, index}, read_data);
            apb_access(1'b1, 12'h204, value, read_data);
            apb_access(1'b1, 12'h208, 32'd1, read_data);
        end
    endtask

    // Open write tasks of a session, 0 once every write has ended
    task check_open_tasks;
        input [7:0] tag;
        begin
            apb_access(1'b1, 12'h200, {12'd0, 4'd5, 8'd0, tag}, read_data);
            apb_access(1'b1, 12'h208, 32'd0, read_data);
            apb_access(1'b0, 12'h20C, 32'd0, read_data);
            if (read_data[9:0] !== 10'd0) begin
                $display("%0t: session %h has %0d open tasks", $time, tag, read_data[9:0]);
                errors = errors + 1;
            end
        end
    endtask

    // Window of 63 and a range of 64 parked slots
    task open_session;
        input [7:0]  tag;
        input [31:0] first_cmdsn;
        input [2:0]  range;
        begin
            next_cmdsn[tag] = first_cmdsn;
            table_write(4'd0, {1'b0, tag}, first_cmdsn);
            table_write(4'd1, {1'b0, tag}, first_cmdsn + 63);
            table_write(4'd2, {1'b0, tag}, {16'd0, 4'd6, range, 6'd0, 3'b001});
        end
    endtask

    // ------------------------------------------------------------------------
    // Traffic
    // ------------------------------------------------------------------------

    task lane_traffic;
        input integer lane_index;
        input integer count;
        input [7:0]   first_tag;
        input [7:0]   second_tag;
        input         header_digest;
        integer       number;
        begin
            for (number = 0; number < count; number = number + 1) begin
                send(lane_index, number % 2 ? second_tag : first_tag, header_digest);
            end
        end
    endtask

    task wait_drained;
        input integer limit;
        integer waited;
        integer lane_index;
        integer pending;
        integer place_pending;
        begin
            waited = 0;
            pending = 1;
            place_pending = 1;
            while ((pending != 0 || place_pending != 0) && waited < limit) begin
                @(negedge clk);
                waited = waited + 1;
                pending = 0;
                place_pending = 0;
                for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1) begin
                    pending = pending + expected_tail[lane_index] - expected_head[lane_index];
                    place_pending = place_pending + place_tail[lane_index] - place_head[lane_index];
                end
            end
            if (pending != 0 || place_pending != 0) begin
                $display("%0t: %0d commands and %0d placement requests missing after %0d cycles", $time,
                         pending, place_pending, limit);
                errors = errors + 1;
            end
        end
    endtask

    integer index;
    integer waited;

    initial begin
        checking = 1'b0;
        lanes_off = 1'b0;
        off_cycles = 0;
        clamp_settled = 1'b0;
        errors = 0;
        x_errors = 0;
        received = 0;
        write_count = 0;
        r2t_beats = 0;
        r2t_count = 0;
        placed = 0;
        placed_errors = 0;
        data_out_sent = 0;
        cause8_sent = 0;
        for (index = 0; index < 4; index = index + 1) begin
            expected_head[index] = 0;
            expected_tail[index] = 0;
            place_head[index] = 0;
            place_tail[index] = 0;
            sequence[index] = 0;
        end
        dma_command_ready = 1'b1;
        apb_paddr = 12'd0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_pwdata = 32'd0;

        // Power-up with VDD_SW off: clamp and switched reset held throughout
        supply_off;
        rst_n = 1'b0;
        presetn = 1'b0;
        pm_clamp_enable = 1'b1;
        pm_switched_reset = 1'b1;
        repeat (2) @(negedge clk);
        checking = 1'b1;
        repeat (20) @(negedge clk);
        rst_n = 1'b1;
        @(negedge pclk);
        presetn = 1'b1;

        // Sessions and digests; the table writes wait for the reset sweep
        apb_access(1'b1, 12'h100, 32'd1, read_data);
        apb_access(1'b1, 12'h110, 32'd0, read_data);
        apb_access(1'b1, 12'h120, 32'd3, read_data);
        apb_access(1'b1, 12'h130, 32'd0, read_data);
        open_session(8'h21, 32'hFFFF_FFF0, 3'd0);
        open_session(8'h22, 32'h0000_1000, 3'd1);
        open_session(8'h42, 32'h7FFF_FFFA, 3'd2);
        open_session(8'h63, 32'h0000_0000, 3'd3);
        open_session(8'h84, 32'h8000_0000, 3'd4);

        // Bursts of 16 KiB, longer than every write below
        table_write(4'd4, 9'h021, 32'd16384);
        table_write(4'd4, 9'h063, 32'd16384);
        table_write(4'd4, 9'h084, 32'd16384);

        // Lanes 0 and 1 alone, lanes 2 and 3 offered beats that must wait
        lane_traffic(0, 24, 8'h21, 8'h22, 1'b1);
        lane_traffic(1, 16, 8'h42, 8'h42, 1'b0);
        send(2, 8'h63, 1'b1);
        send(3, 8'h84, 1'b0);
        write_task(0, 8'h21, 32'd512, 32'd256, 1'b1, 1'b0);
        waited = 0;
        while ((expected_head[0] != expected_tail[0] || expected_head[1] != expected_tail[1] ||
                place_head[0] != place_tail[0]) && waited < 3000) begin
            @(negedge clk);
            waited = waited + 1;
        end
        if (expected_head[0] != expected_tail[0] || expected_head[1] != expected_tail[1] ||
            place_head[0] != place_tail[0]) begin
            $display("%0t: lanes 0 and 1 incomplete while lanes 2 and 3 are off", $time);
            errors = errors + 1;
        end
        if (expected_head[2] != 0 || expected_head[3] != 0 || source[2].u_source.taken != 0 || source[3].u_source.taken != 0) begin
            $display("%0t: lanes 2 and 3 took beats while off", $time);
            errors = errors + 1;
        end
        $display("%0t: lanes 0 and 1 done with lanes 2 and 3 off, %0d commands", $time, received);

        // Power-up: supply on under reset, 16 cycles or more, clamp, reset
        supply_on;
        repeat (20) @(negedge clk);
        pm_clamp_enable = 1'b0;
        repeat (4) @(negedge clk);
        pm_switched_reset = 1'b0;

        lane_traffic(2, 12, 8'h63, 8'h63, 1'b1);
        lane_traffic(3, 12, 8'h84, 8'h84, 1'b0);
        lane_traffic(0, 8, 8'h21, 8'h22, 1'b1);
        lane_traffic(1, 8, 8'h42, 8'h42, 1'b0);
        wait_drained(3000);
        $display("%0t: four lanes done after power-up, %0d commands", $time, received);

        // Data-Out on lanes 2 and 3, commands on lanes 0 and 1 beside them
        lane_traffic(0, 4, 8'h21, 8'h22, 1'b1);
        lane_traffic(1, 4, 8'h42, 8'h42, 1'b0);
        fork
            write_task(2, 8'h63, 32'd1024, 32'd512, 1'b1, 1'b1);
            write_task(3, 8'h84, 32'd1024, 32'd256, 1'b0, 1'b0);
        join
        wait_drained(3000);
        check_open_tasks(8'h21);
        check_open_tasks(8'h63);
        check_open_tasks(8'h84);
        $display("%0t: writes done on lanes 2 and 3, %0d placement requests", $time, placed);

        // Power-down in order once lanes 2 and 3 are idle
        waited = 0;
        while (pm_switched_idle !== 1'b1 && waited < 100) begin
            @(negedge clk);
            waited = waited + 1;
        end
        if (pm_switched_idle !== 1'b1) begin
            $display("%0t: lanes 2 and 3 not idle", $time);
            errors = errors + 1;
        end
        pm_clamp_enable = 1'b1;
        repeat (2) @(negedge clk);
        pm_switched_reset = 1'b1;
        repeat (2) @(negedge clk);
        supply_off;
        lane_traffic(0, 8, 8'h21, 8'h22, 1'b1);
        lane_traffic(1, 8, 8'h42, 8'h42, 1'b0);
        wait_drained(2000);
        repeat (20) @(negedge clk);

        for (index = 0; index < r2t_count; index = index + 1) begin
            if (!r2t_taken[index]) begin
                $display("R2T %h %h %h not asked for", r2t_first[index], r2t_second[index], r2t_third[index]);
                errors = errors + 1;
            end
        end

        $display({"commands %0d, R2Ts %0d, Data-Out %0d with %0d of wrong F, placement requests %0d ",
                  "with %0d wrong, cycles with lanes 2 and 3 off %0d, errors %0d, unknowns %0d"},
                 received, r2t_count, data_out_sent, cause8_sent, placed, placed_errors, off_cycles,
                 errors, x_errors);
        if (errors == 0 && x_errors == 0) begin
            $display("DOMAIN PASS");
        end else begin
            $display("DOMAIN FAIL");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #2_000_000;
        $display("watchdog at %0t", $time);
        $display("DOMAIN FAIL");
        $finish;
    end

endmodule
