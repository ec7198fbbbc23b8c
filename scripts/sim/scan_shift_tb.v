// ============================================================================
// scan_shift_tb.v
// Scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam CHAINS  = 31;
    localparam HISTORY = 1024;
    localparam EXTRA   = 64;

    reg          clk;
    reg          pclk;
    reg  [30:0]  scan_in;
    wire [30:0]  scan_out;

    reg  [15:0]  length [0:CHAINS-1];
    reg          history [0:CHAINS*HISTORY-1];
    reg  [1023:0] lengths_file;

    integer      chain;
    integer      shift;
    integer      longest;
    integer      errors;
    integer      compared;
    integer      seed;
    reg          expected;

    // ------------------------------------------------------------------------
    // Design in shift mode
    // ------------------------------------------------------------------------

    guthrie_pdu dut (
        .clk               (clk),
        .rst_n             (1'b1),
        .tcp_rx0_data      (32'd0),
        .tcp_rx0_keep      (4'd0),
        .tcp_rx0_session   (8'd0),
        .tcp_rx0_valid     (1'b0),
        .tcp_rx0_ready     (),
        .tcp_rx1_data      (32'd0),
        .tcp_rx1_keep      (4'd0),
        .tcp_rx1_session   (8'd0),
        .tcp_rx1_valid     (1'b0),
        .tcp_rx1_ready     (),
        .tcp_rx2_data      (32'd0),
        .tcp_rx2_keep      (4'd0),
        .tcp_rx2_session   (8'd0),
        .tcp_rx2_valid     (1'b0),
        .tcp_rx2_ready     (),
        .tcp_rx3_data      (32'd0),
        .tcp_rx3_keep      (4'd0),
        .tcp_rx3_session   (8'd0),
        .tcp_rx3_valid     (1'b0),
        .tcp_rx3_ready     (),
        .tcp_r2t_data      (),
        .tcp_r2t_valid     (),
        .tcp_r2t_last      (),
        .tcp_r2t_ready     (1'b0),
        .dma_command_data  (),
        .dma_command_valid (),
        .dma_command_ready (1'b0),
        .dma_place_data    (),
        .dma_place_valid   (),
        .dma_place_ready   (1'b0),
        .pclk              (pclk),
        .presetn           (1'b1),
        .apb_paddr         (12'd0),
        .apb_psel          (1'b0),
        .apb_penable       (1'b0),
        .apb_pwrite        (1'b0),
        .apb_pwdata        (32'd0),
        .apb_prdata        (),
        .apb_pready        (),
        .apb_pslverr       (),
        .pm_clamp_enable   (1'b0),
        .pm_switched_reset (1'b0),
        .pm_switched_idle  (),
        .scan_en           (1'b1),
        .test_mode         (1'b1),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );

    // Both clocks at the shift period, chain 30 on pclk
    initial begin
        clk = 1'b0;
        forever #20 clk = ~clk;
    end

    initial begin
        pclk = 1'b0;
        forever #20 pclk = ~pclk;
    end

    // ------------------------------------------------------------------------
    // Shift and compare
    // ------------------------------------------------------------------------

    initial begin
        if (!$value$plusargs("lengths=%s", lengths_file)) begin
            $display("SCAN FAIL no +lengths file");
            $finish;
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length[chain] = 16'hxxxx;
        end
        $readmemh(lengths_file, length);

        longest = 0;
        errors = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if ((^length[chain] === 1'bx) || length[chain] == 0 || length[chain] + EXTRA > HISTORY) begin
                $display("SCAN FAIL chain %0d has no usable length", chain);
                errors = errors + 1;
            end else if (length[chain] > longest) begin
                longest = length[chain];
            end
        end
        if (errors != 0) begin
            $display("SCAN FAIL");
            $finish;
        end

        seed = 17;
        scan_in = 31'd0;
        compared = 0;

        // Inputs change at the falling edge, and scan_out is read there,
        // after `shift` rising edges have moved the chains.
        for (shift = 0; shift < longest + EXTRA; shift = shift + 1) begin
            @(negedge clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (shift >= length[chain]) begin
                    expected = history[chain * HISTORY + shift - length[chain]];
                    compared = compared + 1;
                    if (scan_out[chain] !== expected) begin
                        if (errors < 20) begin
                            $display("chain %0d: shift %0d gave %b, expected %b (length %0d)",
                                     chain, shift, scan_out[chain], expected, length[chain]);
                        end
                        errors = errors + 1;
                    end
                end
                history[chain * HISTORY + shift] = $random(seed);
                scan_in[chain] = history[chain * HISTORY + shift];
            end
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("chain %2d: %4d flops, %4d bits compared", chain, length[chain],
                     longest + EXTRA - length[chain]);
        end
        $display("bits compared %0d, mismatches %0d", compared, errors);
        if (errors == 0) begin
            $display("SCAN PASS");
        end else begin
            $display("SCAN FAIL");
        end
        $finish;
    end

endmodule
