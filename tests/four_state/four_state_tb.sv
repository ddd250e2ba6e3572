// Four-state reset simulation of the gate-level netlist
`timescale 1ns / 1ps

module four_state_tb;

    localparam real LK_PERIOD = 12.5;
    localparam real H_PERIOD = 20.0;
    localparam int RESET_CYCLES = 4;

    // Two-stage reset synchronizers
    localparam int SYNC_STAGES = 2;

    // Past the 256-cycle table clear
    localparam int LK_CHECKED_CYCLES = 300;
    localparam int LK_LAST_CYCLE = SYNC_STAGES + LK_CHECKED_CYCLES - 1;
    localparam int SHOWN_UNKNOWNS = 4;

    logic lk_clk = 1'b0;
    logic hclk = 1'b0;
    logic lk_rst_n = 1'b1;
    logic hresetn = 1'b1;

    wire acq_ready;
    wire rel_ready;
    wire gnt_valid;
    wire [7:0] gnt_tag;
    wire [31:0] hrdata;
    wire hreadyout;
    wire hresp;
    wire [7:0] scan_out;

    lock_manager dut (
        .lk_clk    (lk_clk),
        .lk_rst_n  (lk_rst_n),
        .acq_valid (1'b0),
        .acq_ready (acq_ready),
        .acq_stripe(22'd0),
        .acq_count (2'd0),
        .acq_tag   (8'd0),
        .rel_valid (1'b0),
        .rel_ready (rel_ready),
        .rel_stripe(22'd0),
        .rel_count (2'd0),
        .rel_tag   (8'd0),
        .gnt_valid (gnt_valid),
        .gnt_ready (1'b1),
        .gnt_tag   (gnt_tag),
        .hclk      (hclk),
        .hresetn   (hresetn),
        .hsel      (1'b0),
        .haddr     (8'd0),
        .htrans    (2'b00),
        .hwrite    (1'b0),
        .hsize     (3'd2),
        .hwdata    (32'd0),
        .hready    (1'b1),
        .hrdata    (hrdata),
        .hreadyout (hreadyout),
        .hresp     (hresp),
        .scan_en   (1'b0),
        .scan_mode (1'b0),
        .scan_in   (8'd0),
        .scan_out  (scan_out)
    );

    // Asynchronous clocks
    always #(LK_PERIOD / 2) lk_clk = !lk_clk;

    initial begin
        #3.3;
        forever #(H_PERIOD / 2) hclk = !hclk;
    end

    // Edges since reset release, -1 in reset
    int lk_cycle = -1;
    int h_cycle = -1;
    int lk_checked = 0;
    int h_checked = 0;
    int unknowns = 0;
    int acq_ready_rise = -1;
    int scan_out_known = -1;
    int h_last = 0;
    bit running = 1'b1;

    always @(posedge lk_clk) begin
        if (lk_cycle >= 0) begin
            lk_cycle++;
        end
    end

    always @(posedge hclk) begin
        if (h_cycle >= 0) begin
            h_cycle++;
        end
    end

    task automatic report_unknown(input string name, input string domain, input int cycle, input string value);
        unknowns++;
        if (unknowns <= SHOWN_UNKNOWNS) begin
            $display("four-state: %s unknown (%s) in %s cycle %0d after release", name, value, domain, cycle);
        end
    endtask

    // Sample on the falling edge
    always @(negedge lk_clk) begin
        if (running && lk_cycle >= SYNC_STAGES) begin
            lk_checked++;
            if ($isunknown(acq_ready)) report_unknown("acq_ready", "lk_clk", lk_cycle, $sformatf("%b", acq_ready));
            if ($isunknown(rel_ready)) report_unknown("rel_ready", "lk_clk", lk_cycle, $sformatf("%b", rel_ready));
            if ($isunknown(gnt_valid)) report_unknown("gnt_valid", "lk_clk", lk_cycle, $sformatf("%b", gnt_valid));
            if ($isunknown(gnt_tag)) report_unknown("gnt_tag", "lk_clk", lk_cycle, $sformatf("%b", gnt_tag));
            if (acq_ready === 1'b1 && acq_ready_rise < 0) acq_ready_rise = lk_cycle;
            if (!$isunknown(scan_out) && scan_out_known < 0) scan_out_known = lk_cycle;
        end
    end

    always @(negedge hclk) begin
        if (running && h_cycle >= SYNC_STAGES) begin
            h_checked++;
            h_last = h_cycle;
            if ($isunknown(hreadyout)) report_unknown("hreadyout", "hclk", h_cycle, $sformatf("%b", hreadyout));
            if ($isunknown(hresp)) report_unknown("hresp", "hclk", h_cycle, $sformatf("%b", hresp));
            if ($isunknown(hrdata)) report_unknown("hrdata", "hclk", h_cycle, $sformatf("%b", hrdata));
        end
    end

    // Resets, released between clock edges
    initial begin
        #1;
        $display("four-state: before reset acq_ready %b, rel_ready %b, gnt_valid %b, hreadyout %b, hresp %b",
                 acq_ready, rel_ready, gnt_valid, hreadyout, hresp);
        lk_rst_n = 1'b0;
        hresetn = 1'b0;
        fork
            begin
                repeat (RESET_CYCLES) @(posedge lk_clk);
                @(negedge lk_clk);
                lk_rst_n = 1'b1;
                lk_cycle = 0;
            end
            begin
                repeat (RESET_CYCLES) @(posedge hclk);
                @(negedge hclk);
                hresetn = 1'b1;
                h_cycle = 0;
            end
        join

        // One edge past the last checked cycle
        wait (lk_cycle == LK_LAST_CYCLE + 1);
        running = 1'b0;

        $display("four-state: acq_ready, rel_ready, gnt_valid, gnt_tag checked in lk_clk cycles %0d to %0d after lk_rst_n rose (%0d cycles)",
                 SYNC_STAGES, LK_LAST_CYCLE, lk_checked);
        $display("four-state: hreadyout, hresp, hrdata checked in hclk cycles %0d to %0d after hresetn rose (%0d cycles)",
                 SYNC_STAGES, h_last, h_checked);
        if (acq_ready_rise < 0) begin
            $display("four-state: acq_ready never high");
        end else begin
            $display("four-state: acq_ready first high in lk_clk cycle %0d", acq_ready_rise);
        end
        $display("four-state: at the end acq_ready %b, rel_ready %b, gnt_valid %b, hreadyout %b, hresp %b",
                 acq_ready, rel_ready, gnt_valid, hreadyout, hresp);
        if (scan_out_known < 0) begin
            $display("four-state: scan_out (not checked) still unknown in lk_clk cycle %0d", LK_LAST_CYCLE);
        end else begin
            $display("four-state: scan_out (not checked) known from lk_clk cycle %0d", scan_out_known);
        end
        if (unknowns == 0 && lk_checked == LK_CHECKED_CYCLES && h_checked > 0) begin
            $display("FOUR STATE PASS: no checked output unknown in %0d lk_clk and %0d hclk cycles", lk_checked, h_checked);
        end else begin
            $display("FOUR STATE FAIL: %0d unknown output samples", unknowns);
        end
        $finish;
    end

endmodule
