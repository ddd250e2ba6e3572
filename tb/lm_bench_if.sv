// Pins of the lock manager as the testbench drives and samples them
`timescale 1ns/1ps

interface lm_bench_if (
    input logic lk_clk,
    input logic hclk
);

    logic        lk_rst_n = 1'b1;
    logic        hresetn = 1'b1;

    // scan_en stays low, so scan_mode alone bypasses the reset synchronizers
    logic        scan_mode = 1'b0;

    // lock ports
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

    // AHB-Lite
    logic        hsel = 1'b0;
    logic [7:0]  haddr = '0;
    logic [1:0]  htrans = 2'b00;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize = 3'd2;
    logic [31:0] hwdata = '0;
    logic [31:0] hrdata;
    logic        hreadyout;
    logic        hresp;

    // The interconnect returns the slave's hreadyout, except in the first
    // cycle after hresetn rises, where the test holds hready high.
    logic        hready_force = 1'b0;

endinterface
