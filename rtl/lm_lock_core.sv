// Lock side of the stripe lock manager.
// Operations issue one per cycle into a fixed eight-stage pipeline: read the
// sets of every bank they touch, forward newer updates from the hazard window,
// decide, and write the new entries two cycles before the grant leaves. After
// reset the lookup tables are cleared, and no port accepts until that is done.
module lm_lock_core
    import lm_pkg::*;
#(
    parameter int WINDOW_DEPTH = 7
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   test_enable,
    input  logic                   enable,

    input  logic                   acq_valid,
    output logic                   acq_ready,
    input  logic [STRIPE_BITS-1:0] acq_stripe,
    input  logic [1:0]             acq_count,
    input  logic [TAG_BITS-1:0]    acq_tag,

    input  logic                   rel_valid,
    output logic                   rel_ready,
    input  logic [STRIPE_BITS-1:0] rel_stripe,
    input  logic [1:0]             rel_count,
    input  logic [TAG_BITS-1:0]    rel_tag,

    output logic                   gnt_valid,
    input  logic                   gnt_ready,
    output logic [TAG_BITS-1:0]    gnt_tag,

    output logic                   clear_done,
    output event_t                 events,
    output logic [9:0]             waiters_in_use
);

    // table clear after reset
    logic [SET_BITS-1:0] clear_set;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_set <= '0;
            clear_done <= 1'b0;
        end else if (!clear_done) begin
            clear_set <= clear_set + 1'b1;
            if (clear_set == '1) begin
                clear_done <= 1'b1;
            end
        end
    end

    // release queue
    logic                   release_valid;
    logic [STRIPE_BITS-1:0] release_stripe;
    logic [1:0]             release_count;
    logic [TAG_BITS-1:0]    release_tag;
    logic [STRIPE_BITS-3:0] release_upper_next;
    logic                   release_followed;
    logic                   release_pop;

    lm_release_queue u_release_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .open       (clear_done),
        .rel_valid  (rel_valid),
        .rel_ready  (rel_ready),
        .rel_stripe (rel_stripe),
        .rel_count  (rel_count),
        .rel_tag    (rel_tag),
        .head_valid (release_valid),
        .head_stripe(release_stripe),
        .head_count (release_count),
        .head_tag   (release_tag),
        .head_upper_next(release_upper_next),
        .head_followed(release_followed),
        .pop        (release_pop)
    );

    // issue
    logic                 replay_valid;
    logic [SLOT_BITS-1:0] replay_slot;
    context_t             replay_context;
    logic [2:0]           replay_held;
    logic                 replay_retry;
    logic [STRIPE_BITS-3:0] replay_upper_next;
    logic                 replay_pop;
    logic                 head_valid;
    logic [1:0]           head_bank;
    wake_t                head_wake;
    logic [SLOT_BITS-1:0] head_next;
    logic                 head_pop;
    logic [3:0]           slots_ready;
    logic [SLOT_BITS-1:0] acquire_slot;
    logic                 grant_unused;
    logic [BANKS-1:0]     wake_unused;
    logic                 grant_returned;
    logic [BANKS-1:0]     wake_returned;
    logic [BANKS-1:0]     wake_taken;
    logic                 hold_acquires;
    logic                 grant_sent;
    op_t                  read_op;

    assign grant_sent = gnt_valid && gnt_ready;

    lm_issue u_issue (
        .clk           (clk),
        .rst_n         (rst_n),
        .open          (clear_done),
        .enable        (enable),
        .hold_acquires (hold_acquires),
        .acq_valid     (acq_valid),
        .acq_ready     (acq_ready),
        .acq_stripe    (acq_stripe),
        .acq_count     (acq_count),
        .acq_tag       (acq_tag),
        .release_valid (release_valid),
        .release_stripe(release_stripe),
        .release_count (release_count),
        .release_tag   (release_tag),
        .release_upper_next(release_upper_next),
        .release_followed(release_followed),
        .release_pop   (release_pop),
        .replay_valid  (replay_valid),
        .replay_slot   (replay_slot),
        .replay_context(replay_context),
        .replay_held   (replay_held),
        .replay_retry  (replay_retry),
        .replay_upper_next(replay_upper_next),
        .replay_pop    (replay_pop),
        .head_valid    (head_valid),
        .head_bank     (head_bank),
        .head_wake     (head_wake),
        .head_next     (head_next),
        .head_pop      (head_pop),
        .slots_ready   (slots_ready),
        .grant_unused  (grant_returned),
        .wake_unused   (wake_returned),
        .grant_sent    (grant_sent),
        .wake_taken    (wake_taken),
        .read_op       (read_op)
    );

    // window and banks
    op_t                access_op;
    op_t                compare_op;
    op_t                decide_op;
    entry_t [BANKS-1:0] memory_way0;
    entry_t [BANKS-1:0] memory_way1;
    entry_t [BANKS-1:0] way0;
    entry_t [BANKS-1:0] way1;
    logic [BANKS-1:0]   hit0;
    logic [BANKS-1:0]   hit1;
    entry_t [BANKS-1:0] new_way0;
    entry_t [BANKS-1:0] new_way1;
    logic [BANKS-1:0]   write_way0;
    logic [BANKS-1:0]   write_way1;
    decided_t           write_entry;

    lm_window #(
        .DEPTH(WINDOW_DEPTH)
    ) u_window (
        .clk        (clk),
        .rst_n      (rst_n),
        .read_op    (read_op),
        .access_op  (access_op),
        .compare_op (compare_op),
        .decide_op  (decide_op),
        .memory_way0(memory_way0),
        .memory_way1(memory_way1),
        .way0       (way0),
        .way1       (way1),
        .hit0       (hit0),
        .hit1       (hit1),
        .new_way0   (new_way0),
        .new_way1   (new_way1),
        .write_entry(write_entry)
    );

    // write stage enables
    logic [BANKS-1:0] write_stage_way0;
    logic [BANKS-1:0] write_stage_way1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_stage_way0 <= '0;
            write_stage_way1 <= '0;
        end else begin
            write_stage_way0 <= write_way0;
            write_stage_way1 <= write_way1;
        end
    end

    lm_bank u_bank0 (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_enable  (test_enable),
        .read_enable  (read_op.valid && read_op.active[0]),
        .read_set     (read_op.set[0]),
        .access_valid (access_op.valid && access_op.active[0]),
        .way0         (memory_way0[0]),
        .way1         (memory_way1[0]),
        .write_way0   (!clear_done || write_stage_way0[0]),
        .write_way1   (!clear_done || write_stage_way1[0]),
        .write_set    (clear_done ? write_entry.set[0] : clear_set),
        .write_word0  (clear_done ? entry_t'(write_entry.way0[0]) : '0),
        .write_word1  (clear_done ? entry_t'(write_entry.way1[0]) : '0)
    );

    lm_bank u_bank1 (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_enable  (test_enable),
        .read_enable  (read_op.valid && read_op.active[1]),
        .read_set     (read_op.set[1]),
        .access_valid (access_op.valid && access_op.active[1]),
        .way0         (memory_way0[1]),
        .way1         (memory_way1[1]),
        .write_way0   (!clear_done || write_stage_way0[1]),
        .write_way1   (!clear_done || write_stage_way1[1]),
        .write_set    (clear_done ? write_entry.set[1] : clear_set),
        .write_word0  (clear_done ? entry_t'(write_entry.way0[1]) : '0),
        .write_word1  (clear_done ? entry_t'(write_entry.way1[1]) : '0)
    );

    lm_bank u_bank2 (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_enable  (test_enable),
        .read_enable  (read_op.valid && read_op.active[2]),
        .read_set     (read_op.set[2]),
        .access_valid (access_op.valid && access_op.active[2]),
        .way0         (memory_way0[2]),
        .way1         (memory_way1[2]),
        .write_way0   (!clear_done || write_stage_way0[2]),
        .write_way1   (!clear_done || write_stage_way1[2]),
        .write_set    (clear_done ? write_entry.set[2] : clear_set),
        .write_word0  (clear_done ? entry_t'(write_entry.way0[2]) : '0),
        .write_word1  (clear_done ? entry_t'(write_entry.way1[2]) : '0)
    );

    lm_bank u_bank3 (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_enable  (test_enable),
        .read_enable  (read_op.valid && read_op.active[3]),
        .read_set     (read_op.set[3]),
        .access_valid (access_op.valid && access_op.active[3]),
        .way0         (memory_way0[3]),
        .way1         (memory_way1[3]),
        .write_way0   (!clear_done || write_stage_way0[3]),
        .write_way1   (!clear_done || write_stage_way1[3]),
        .write_set    (clear_done ? write_entry.set[3] : clear_set),
        .write_word0  (clear_done ? entry_t'(write_entry.way0[3]) : '0),
        .write_word1  (clear_done ? entry_t'(write_entry.way1[3]) : '0)
    );

    // decide
    logic                 grant;
    logic                 waits;
    logic                 retries;
    logic [BANKS-1:0]     freed;
    logic [BANKS-1:0]     wake_push;
    wake_t [BANKS-1:0]    wake;
    logic                 chain_link_write;
    logic [SLOT_BITS-1:0] chain_link_address;
    logic                 list_append;
    logic [2:0]           list_number;
    logic                 list_retry;
    logic [1:0]           list_bank;
    logic                 context_write;
    logic                 slot_free;
    logic                 slot_taken;
    logic                 retry_enter;
    logic                 retry_leave;
    logic [2:0]           dropped;
    logic [STRIPE_BITS-1:0] drop_stripe;

    // reservations come back one cycle after decide
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant_returned <= 1'b0;
            wake_returned <= '0;
        end else begin
            grant_returned <= grant_unused;
            wake_returned <= wake_unused;
        end
    end

    // an acquire's waiter slot is chosen at decide
    op_t decide_input;

    always_comb begin
        decide_input = decide_op;
        if (decide_op.kind == OP_ACQUIRE) begin
            decide_input.slot = acquire_slot;
        end
    end

    lm_decide u_decide (
        .op                (decide_input),
        .way0              (way0),
        .way1              (way1),
        .hit_way0          (hit0),
        .hit_way1          (hit1),
        .new_way0          (new_way0),
        .new_way1          (new_way1),
        .write_way0        (write_way0),
        .write_way1        (write_way1),
        .grant             (grant),
        .waits             (waits),
        .retries           (retries),
        .freed             (freed),
        .wake_push         (wake_push),
        .wake              (wake),
        .chain_link_write  (chain_link_write),
        .chain_link_address(chain_link_address),
        .list_append       (list_append),
        .list_number       (list_number),
        .list_retry        (list_retry),
        .list_bank         (list_bank),
        .context_write     (context_write),
        .slot_free         (slot_free),
        .slot_taken        (slot_taken),
        .retry_enter       (retry_enter),
        .retry_leave       (retry_leave),
        .grant_unused      (grant_unused),
        .wake_unused       (wake_unused),
        .dropped           (dropped),
        .drop_stripe       (drop_stripe)
    );

    // waiters
    lm_waiter u_waiter (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_enable       (test_enable),
        .decide_op         (decide_input),
        .freed             (freed),
        .wake_push         (wake_push),
        .wake              (wake),
        .chain_link_write  (chain_link_write),
        .chain_link_address(chain_link_address),
        .list_append       (list_append),
        .list_number       (list_number),
        .list_retry        (list_retry),
        .list_bank         (list_bank),
        .context_write     (context_write),
        .slot_free         (slot_free),
        .slot_taken        (slot_taken),
        .retry_enter       (retry_enter),
        .retry_leave       (retry_leave),
        .replay_valid      (replay_valid),
        .replay_slot       (replay_slot),
        .replay_context    (replay_context),
        .replay_held       (replay_held),
        .replay_retry      (replay_retry),
        .replay_upper_next (replay_upper_next),
        .replay_pop        (replay_pop),
        .head_valid        (head_valid),
        .head_bank         (head_bank),
        .head_wake         (head_wake),
        .head_next         (head_next),
        .head_pop          (head_pop),
        .wake_taken        (wake_taken),
        .slots_ready       (slots_ready),
        .acquire_slot      (acquire_slot),
        .hold_acquires     (hold_acquires),
        .waiters_in_use    (waiters_in_use)
    );

    // grant word moves to the east edge in the write stage
    logic                grant_stage;
    logic [TAG_BITS-1:0] grant_stage_tag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant_stage <= 1'b0;
            grant_stage_tag <= '0;
        end else begin
            grant_stage <= grant;
            grant_stage_tag <= decide_op.tag;
        end
    end

    lm_grant_queue u_grant_queue (
        .clk      (clk),
        .rst_n    (rst_n),
        .push     (grant_stage),
        .push_tag (grant_stage_tag),
        .gnt_valid(gnt_valid),
        .gnt_ready(gnt_ready),
        .gnt_tag  (gnt_tag)
    );

    // Events are registered beside the decide logic and again on their way
    // to the counters in the register block, whose distance from decide
    // made this the slowest path of the block.
    event_t core_events;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_events <= '0;
            events <= '0;
        end else begin
            core_events.acquire <= acq_valid && acq_ready;
            core_events.release_ <= rel_valid && rel_ready;
            core_events.grant <= grant_sent;
            core_events.wait_ <= waits;
            core_events.replay <= decide_op.valid && (decide_op.kind == OP_REPLAY);
            core_events.retry <= retries;
            core_events.dropped <= dropped;
            core_events.drop_tag <= decide_op.tag;
            core_events.drop_stripe <= drop_stripe;
            events <= core_events;
        end
    end

endmodule
