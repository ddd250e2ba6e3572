// Scan shift through every chain of the gate-level netlist
`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int SHOWN_MISMATCHES = 4;

    // 25 MHz tester clock on both clock ports
    localparam real PERIOD = 40.0;

    logic clock = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;
    wire acq_ready;
    wire rel_ready;
    wire gnt_valid;
    wire [7:0] gnt_tag;
    wire [31:0] hrdata;
    wire hreadyout;
    wire hresp;

    // Resets held released
    lock_manager dut (
        .lk_clk    (clock),
        .lk_rst_n  (1'b1),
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
        .hclk      (clock),
        .hresetn   (1'b1),
        .hsel      (1'b0),
        .haddr     (8'd0),
        .htrans    (2'd0),
        .hwrite    (1'b0),
        .hsize     (3'd2),
        .hwdata    (32'd0),
        .hready    (1'b1),
        .hrdata    (hrdata),
        .hreadyout (hreadyout),
        .hresp     (hresp),
        .scan_en   (1'b1),
        .scan_mode (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    int length [CHAINS];
    bit invert [CHAINS];
    int compared [CHAINS];
    int mismatches [CHAINS];
    logic [31:0] pattern [CHAINS];
    logic [CHAINS-1:0] applied [];

    int chains;
    int value;
    int longest;
    int cycles;
    int failures;
    int total;
    logic [CHAINS-1:0] earlier;
    logic [CHAINS-1:0] next_bits;
    logic expected;
    logic observed;

    initial begin
        failures = 0;

        // Chain lengths from the netlist trace
        if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
            $display("scan shift: expected +chains=%0d from the chain trace", CHAINS);
            $display("SCAN SHIFT FAIL");
            $finish;
        end
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
                $display("scan shift: no length for chain %0d", chain);
                $display("SCAN SHIFT FAIL");
                $finish;
            end
            length[chain] = value;
            if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
                value = 0;
            end
            invert[chain] = value[0];
            compared[chain] = 0;
            mismatches[chain] = 0;
            pattern[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
            if (length[chain] > longest) begin
                longest = length[chain];
            end
        end

        // Fill each chain, then compare past its length
        cycles = 2 * longest + 64;
        applied = new[cycles];

        for (int cycle = 0; cycle < cycles; cycle++) begin
            #(PERIOD / 4);

            // Compare each output with its input one chain length earlier
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= length[chain]) begin
                    earlier = applied[cycle - length[chain]];
                    expected = earlier[chain] ^ invert[chain];
                    observed = scan_out[chain];
                    compared[chain]++;
                    if (observed !== expected) begin
                        mismatches[chain]++;
                        if (mismatches[chain] <= SHOWN_MISMATCHES) begin
                            $display("scan shift: chain %0d shift %0d: scan_out %b, expected %b", chain, cycle, observed, expected);
                        end
                    end
                end
            end

            // Next pseudo-random bit per chain
            for (int chain = 0; chain < CHAINS; chain++) begin
                pattern[chain] = {pattern[chain][30:0], pattern[chain][31] ^ pattern[chain][21] ^ pattern[chain][1] ^ pattern[chain][0]};
                next_bits[chain] = pattern[chain][0];
            end
            applied[cycle] = next_bits;
            scan_in = next_bits;

            #(PERIOD / 4);
            clock = 1'b1;
            #(PERIOD / 2);
            clock = 1'b0;
        end

        total = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: length %0d, %0d bits compared, %0d mismatches", chain, length[chain], compared[chain], mismatches[chain]);
            total += compared[chain];
            if (mismatches[chain] != 0 || compared[chain] <= length[chain]) begin
                failures++;
            end
        end
        if (failures == 0) begin
            $display("SCAN SHIFT PASS: %0d chains, %0d shifts, %0d bits compared", CHAINS, cycles, total);
        end else begin
            $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
        end
        $finish;
    end

endmodule
