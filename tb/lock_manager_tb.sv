// Self-checking top-level testbench of the stripe lock manager
`timescale 1ns/1ps

module lock_manager_tb;

    import lm_bench_pkg::*;

    real lk_period_ns;
    logic lk_clk = 1'b0;
    logic hclk = 1'b0;

    initial begin
        lk_period_ns = 12.5;
        void'($value$plusargs("period_ns=%f", lk_period_ns));
        forever #(lk_period_ns / 2.0) lk_clk = ~lk_clk;
    end

    // hclk is offset so that its edges never meet the lk_clk edges
    initial begin
        #3;
        forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
    end

    lm_bench_if bus (
        .lk_clk(lk_clk),
        .hclk  (hclk)
    );

    // The block's inputs are copied from the interface by the processes
    // below, shortly after the edge at which the testbench drives them. Logic
    // behind a signal that a class writes through a virtual interface is not
    // re-evaluated in this simulator, so the block never reads the interface
    // directly.
    logic        lk_rst_n = 1'b1;
    logic        acq_valid = 1'b0;
    logic        acq_ready;
    logic [21:0] acq_stripe = '0;
    logic [1:0]  acq_count = '0;
    logic [7:0]  acq_tag = '0;
    logic        rel_valid = 1'b0;
    logic        rel_ready;
    logic [21:0] rel_stripe = '0;
    logic [1:0]  rel_count = '0;
    logic [7:0]  rel_tag = '0;
    logic        gnt_valid;
    logic        gnt_ready = 1'b1;
    logic [7:0]  gnt_tag;
    logic        hresetn = 1'b1;
    logic        scan_mode = 1'b0;
    logic        hsel = 1'b0;
    logic [7:0]  haddr = '0;
    logic [1:0]  htrans = '0;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize = 3'd2;
    logic [31:0] hwdata = '0;
    logic        hready_force = 1'b0;
    logic        hready;
    logic [31:0] hrdata;
    logic        hreadyout;
    logic        hresp;
    logic [7:0]  scan_out;

    task automatic copy_resets();
        lk_rst_n = bus.lk_rst_n;
        hresetn = bus.hresetn;
        scan_mode = bus.scan_mode;
    endtask

    always @(negedge lk_clk) begin
        #0.5;
        acq_valid = bus.acq_valid;
        acq_stripe = bus.acq_stripe;
        acq_count = bus.acq_count;
        acq_tag = bus.acq_tag;
        rel_valid = bus.rel_valid;
        rel_stripe = bus.rel_stripe;
        rel_count = bus.rel_count;
        rel_tag = bus.rel_tag;
        gnt_ready = bus.gnt_ready;
        copy_resets();
    end

    always @(posedge lk_clk) begin
        #1.5;
        copy_resets();
    end

    always @(negedge hclk) begin
        #0.5;
        hsel = bus.hsel;
        haddr = bus.haddr;
        htrans = bus.htrans;
        hwrite = bus.hwrite;
        hsize = bus.hsize;
        hwdata = bus.hwdata;
        hready_force = bus.hready_force;
        copy_resets();
    end

    assign hready = hready_force ? 1'b1 : hreadyout;

    assign bus.acq_ready = acq_ready;
    assign bus.rel_ready = rel_ready;
    assign bus.gnt_valid = gnt_valid;
    assign bus.gnt_tag = gnt_tag;
    assign bus.hrdata = hrdata;
    assign bus.hreadyout = hreadyout;
    assign bus.hresp = hresp;

    lock_manager dut (
        .scan_en  (1'b0),
        .scan_in  (8'h00),
        .*
    );

    lm_bench bench;

    initial begin
        bench = new(bus);
        fork
            bench.serve_bus();
            bench.run();
        join_none
    end

    always @(posedge lk_clk)
        bench.lock_edge();

    always @(negedge lk_clk)
        bench.lock_drive();

    always @(negedge lk_rst_n)
        bench.lock_reset_seen();

    always @(posedge hclk or negedge hresetn)
        bench.bus_edge();

    // watchdog
    initial begin
        #8ms;
        bench.board.error("watchdog: run did not end in 8 ms");
        bench.finish_run();
    end

endmodule
