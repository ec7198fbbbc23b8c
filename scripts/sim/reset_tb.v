// ============================================================================
// reset_tb.v
// Four-state reset of the netlist from an unknown start
// ============================================================================

`timescale 1ns/1ps

module reset_tb;

    reg          clk;
    reg          pclk;
    reg          rst_n;
    reg          presetn;
    reg          pm_clamp_enable;
    reg          pm_switched_reset;

    reg  [11:0]  apb_paddr;
    reg          apb_psel;
    reg          apb_penable;
    reg          apb_pwrite;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;

    wire [3:0]   rx_ready;
    wire         tcp_r2t_valid;
    wire         dma_command_valid;
    wire         dma_place_valid;
    wire         pm_switched_idle;

    reg  [31:0]  expected_id;
    reg          checking;
    integer      errors;
    integer      cycles;
    integer      wait_cycles;

    // ------------------------------------------------------------------------
    // Design, with every output stream held not ready
    // ------------------------------------------------------------------------

    guthrie_pdu dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .tcp_rx0_data      (32'd0),
        .tcp_rx0_keep      (4'd0),
        .tcp_rx0_session   (8'd0),
        .tcp_rx0_valid     (1'b0),
        .tcp_rx0_ready     (rx_ready[0]),
        .tcp_rx1_data      (32'd0),
        .tcp_rx1_keep      (4'd0),
        .tcp_rx1_session   (8'd0),
        .tcp_rx1_valid     (1'b0),
        .tcp_rx1_ready     (rx_ready[1]),
        .tcp_rx2_data      (32'd0),
        .tcp_rx2_keep      (4'd0),
        .tcp_rx2_session   (8'd0),
        .tcp_rx2_valid     (1'b0),
        .tcp_rx2_ready     (rx_ready[2]),
        .tcp_rx3_data      (32'd0),
        .tcp_rx3_keep      (4'd0),
        .tcp_rx3_session   (8'd0),
        .tcp_rx3_valid     (1'b0),
        .tcp_rx3_ready     (rx_ready[3]),
        .tcp_r2t_data      (),
        .tcp_r2t_valid     (tcp_r2t_valid),
        .tcp_r2t_last      (),
        .tcp_r2t_ready     (1'b0),
        .dma_command_data  (),
        .dma_command_valid (dma_command_valid),
        .dma_command_ready (1'b0),
        .dma_place_data    (),
        .dma_place_valid   (dma_place_valid),
        .dma_place_ready   (1'b0),
        .pclk              (pclk),
        .presetn           (presetn),
        .apb_paddr         (apb_paddr),
        .apb_psel          (apb_psel),
        .apb_penable       (apb_penable),
        .apb_pwrite        (apb_pwrite),
        .apb_pwdata        (32'd0),
        .apb_prdata        (apb_prdata),
        .apb_pready        (apb_pready),
        .apb_pslverr       (apb_pslverr),
        .pm_clamp_enable   (pm_clamp_enable),
        .pm_switched_reset (pm_switched_reset),
        .pm_switched_idle  (pm_switched_idle),
        .scan_en           (1'b0),
        .test_mode         (1'b0),
        .scan_in           (31'd0),
        .scan_out          ()
    );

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
    // Control outputs, at every falling edge once reset has acted
    // ------------------------------------------------------------------------

    always @(negedge clk) begin
        if (checking) begin
            cycles = cycles + 1;
            if (^{rx_ready, tcp_r2t_valid, dma_command_valid, dma_place_valid, pm_switched_idle} === 1'bx) begin
                if (errors < 20) begin
                    $display("%0t: unknown core output: rx_ready %b r2t %b command %b place %b idle %b",
                             $time, rx_ready, tcp_r2t_valid, dma_command_valid, dma_place_valid, pm_switched_idle);
                end
                errors = errors + 1;
            end
        end
    end

    always @(negedge pclk) begin
        if (checking) begin
            if (^{apb_pready, apb_pslverr} === 1'bx) begin
                if (errors < 20) begin
                    $display("%0t: unknown APB output: pready %b pslverr %b", $time, apb_pready, apb_pslverr);
                end
                errors = errors + 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Resets as at power-up, then one register read
    // ------------------------------------------------------------------------

    initial begin
        checking = 1'b0;
        errors = 0;
        cycles = 0;
        rst_n = 1'b1;
        presetn = 1'b1;
        pm_clamp_enable = 1'b1;
        pm_switched_reset = 1'b1;
        apb_paddr = 12'd0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;

        // Clocks run from the unknown start before both resets are asserted
        repeat (5) @(negedge clk);
        rst_n = 1'b0;
        presetn = 1'b0;
        repeat (2) @(negedge clk);
        checking = 1'b1;
        repeat (20) @(negedge clk);
        rst_n = 1'b1;
        @(negedge pclk);
        presetn = 1'b1;

        // Reset sweep, then the switched lanes come up in the power-up order
        repeat (300) @(negedge clk);
        pm_clamp_enable = 1'b0;
        repeat (4) @(negedge clk);
        pm_switched_reset = 1'b0;
        repeat (40) @(negedge clk);
        if (rx_ready !== 4'b1111) begin
            $display("lanes not ready after reset: %b", rx_ready);
            errors = errors + 1;
        end

        // ID register, revision 0x01 unless +id gives the value after a
        // metal-only revision change
        if (!$value$plusargs("id=%h", expected_id)) begin
            expected_id = 32'h4750_0101;
        end
        @(negedge pclk);
        apb_paddr = 12'h000;
        apb_psel = 1'b1;
        @(negedge pclk);
        apb_penable = 1'b1;
        wait_cycles = 0;
        @(posedge pclk);
        while (apb_pready !== 1'b1 && wait_cycles < 100) begin
            wait_cycles = wait_cycles + 1;
            @(posedge pclk);
        end
        if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0 || apb_prdata !== expected_id) begin
            $display("ID read: pready %b pslverr %b prdata %h, expected %h", apb_pready, apb_pslverr, apb_prdata, expected_id);
            errors = errors + 1;
        end
        $display("ID read %h", apb_prdata);
        @(negedge pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        repeat (20) @(negedge clk);

        $display("cycles checked %0d, errors %0d", cycles, errors);
        if (errors == 0) begin
            $display("RESET PASS");
        end else begin
            $display("RESET FAIL");
        end
        $finish;
    end

endmodule
