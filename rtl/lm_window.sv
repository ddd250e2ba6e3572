// Hazard window of the lock pipeline.
// It carries every operation from the read stage to decide, and keeps the new
// entry words of each decided operation until no younger read can have missed
// its write. Each bank takes the words of the newest older operation that
// touched the same set in place of the macro data.
module lm_window
    import lm_pkg::*;
#(
    parameter int DEPTH = 7
) (
    input  logic                      clk,
    input  logic                      rst_n,

    // issued operation, cycle 2
    input  op_t                       read_op,
    output op_t                       access_op,
    output op_t                       compare_op,
    output op_t                       decide_op,

    // macro read data, registered at the end of cycle 3
    input  entry_t [BANKS-1:0]        memory_way0,
    input  entry_t [BANKS-1:0]        memory_way1,

    // newest words at decide, with their tag compares
    output entry_t [BANKS-1:0]        way0,
    output entry_t [BANKS-1:0]        way1,
    output logic [BANKS-1:0]          hit0,
    output logic [BANKS-1:0]          hit1,

    // decided words, registered into the write stage
    input  entry_t [BANKS-1:0]        new_way0,
    input  entry_t [BANKS-1:0]        new_way1,
    output decided_t                  write_entry
);

    // entries 6 to DEPTH+1 are decided; 2 to 5 are in flight
    localparam int DECIDED = DEPTH - 4;

    // The compare stage searches the operations decided two to four cycles
    // earlier, so fewer than three decided entries would drop one of them.
    if (DEPTH < 7) begin : g_depth_check
        $error("lm_window: DEPTH %0d is below 7, the least that keeps every decided write", DEPTH);
    end

    op_t stage3;
    op_t stage4;
    op_t stage5;
    decided_t decided [DECIDED];

    // operation stages
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage3 <= '0;
            stage4 <= '0;
            stage5 <= '0;
        end else begin
            stage3 <= read_op;
            stage4 <= stage3;
            stage5 <= stage4;
        end
    end

    assign access_op = stage3;
    assign compare_op = stage4;
    assign decide_op = stage5;

    // compare: candidates are the deciding operation and the decided ones
    // that will still be in the window one cycle later. The newest decided
    // candidate, or the macro data, is chosen and its tags compared now; only
    // the deciding operation's words are left for the decide stage.
    logic [BANKS-1:0]               take_deciding;
    entry_t [BANKS-1:0]             chosen_way0;
    entry_t [BANKS-1:0]             chosen_way1;
    logic [BANKS-1:0]               chosen_hit0;
    logic [BANKS-1:0]               chosen_hit1;

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            logic found;
            found = 1'b0;
            take_deciding[b] = stage5.valid && stage5.active[b] && (stage5.set[b] == stage4.set[b]);
            chosen_way0[b] = memory_way0[b];
            chosen_way1[b] = memory_way1[b];
            for (int k = 0; k < DECIDED; k++) begin
                if (!found && decided[k].valid && decided[k].active[b]
                    && (decided[k].set[b] == stage4.set[b])) begin
                    found = 1'b1;
                    chosen_way0[b] = entry_t'(decided[k].way0[b]);
                    chosen_way1[b] = entry_t'(decided[k].way1[b]);
                end
            end
            chosen_hit0[b] = chosen_way0[b].valid && (chosen_way0[b].tag == stage4.entry_tag[b]);
            chosen_hit1[b] = chosen_way1[b].valid && (chosen_way1[b].tag == stage4.entry_tag[b]);
        end
    end

    logic [BANKS-1:0]   use_deciding;
    entry_t [BANKS-1:0] early_way0;
    entry_t [BANKS-1:0] early_way1;
    logic [BANKS-1:0]   early_hit0;
    logic [BANKS-1:0]   early_hit1;

    // These registers load every cycle. A clock gate on them served 268
    // registers spread over all four banks, and its branch of the clock tree
    // set the insertion delay of the whole tree.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            use_deciding <= '0;
            early_way0 <= '0;
            early_way1 <= '0;
            early_hit0 <= '0;
            early_hit1 <= '0;
        end else begin
            use_deciding <= take_deciding;
            early_way0 <= chosen_way0;
            early_way1 <= chosen_way1;
            early_hit0 <= chosen_hit0;
            early_hit1 <= chosen_hit1;
        end
    end

    // decide: the operation decided one cycle earlier wins over the rest
    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            if (use_deciding[b]) begin
                way0[b] = entry_t'(decided[0].way0[b]);
                way1[b] = entry_t'(decided[0].way1[b]);
            end else begin
                way0[b] = early_way0[b];
                way1[b] = early_way1[b];
            end
            hit0[b] = use_deciding[b] ? (way0[b].valid && (way0[b].tag == stage5.entry_tag[b])) : early_hit0[b];
            hit1[b] = use_deciding[b] ? (way1[b].valid && (way1[b].tag == stage5.entry_tag[b])) : early_hit1[b];
        end
    end

    // decided entries
    decided_t incoming;

    always_comb begin
        incoming.valid = stage5.valid;
        incoming.active = stage5.active;
        incoming.set = stage5.set;
        for (int b = 0; b < BANKS; b++) begin
            incoming.way0[b] = new_way0[b];
            incoming.way1[b] = new_way1[b];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < DECIDED; k++) begin
                decided[k] <= '0;
            end
        end else begin
            decided[0] <= incoming;
            for (int k = 1; k < DECIDED; k++) begin
                decided[k] <= decided[k-1];
            end
        end
    end

    assign write_entry = decided[0];

endmodule
