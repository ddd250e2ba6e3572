// Issue stage of the lock pipeline.
// An accepted acquire always issues in the next cycle, because acq_ready is
// only raised when that slot and the acquire's resources are certain. Other
// operations take the cycles that acquires leave free: a head update first,
// then releases and replays in turn. Grant-queue and wake-queue places are
// reserved here and given back at decide when they are not used.
module lm_issue
    import lm_pkg::*;
(
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   open,
    input  logic                   enable,
    input  logic                   hold_acquires,

    // acquire port
    input  logic                   acq_valid,
    output logic                   acq_ready,
    input  logic [STRIPE_BITS-1:0] acq_stripe,
    input  logic [1:0]             acq_count,
    input  logic [TAG_BITS-1:0]    acq_tag,

    // release queue
    input  logic                   release_valid,
    input  logic [STRIPE_BITS-1:0] release_stripe,
    input  logic [1:0]             release_count,
    input  logic [TAG_BITS-1:0]    release_tag,
    input  logic [STRIPE_BITS-3:0] release_upper_next,
    input  logic                   release_followed,
    output logic                   release_pop,

    // replay buffer
    input  logic                   replay_valid,
    input  logic [SLOT_BITS-1:0]   replay_slot,
    input  context_t               replay_context,
    input  logic [2:0]             replay_held,
    input  logic                   replay_retry,
    input  logic [STRIPE_BITS-3:0] replay_upper_next,
    output logic                   replay_pop,

    // head update from the wake unit
    input  logic                   head_valid,
    input  logic [1:0]             head_bank,
    input  wake_t                  head_wake,
    input  logic [SLOT_BITS-1:0]   head_next,
    output logic                   head_pop,

    // ready-slot buffer
    input  logic [3:0]             slots_ready,

    // reservations given back
    input  logic                   grant_unused,
    input  logic [BANKS-1:0]       wake_unused,
    input  logic                   grant_sent,
    input  logic [BANKS-1:0]       wake_taken,

    // issued operation, in the read stage
    output op_t                    read_op
);

    localparam int GRANT_PLACES = 8;
    localparam int WAKE_PLACES = 6;

    // accepted acquire
    logic                   acquire_pending;
    logic [STRIPE_BITS-1:0] acquire_stripe;
    logic [1:0]             acquire_count;
    logic [TAG_BITS-1:0]    acquire_tag;
    logic [STRIPE_BITS-3:0] acquire_upper_next;
    logic                   acquire_accept;

    assign acquire_accept = acq_valid && acq_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acquire_pending <= 1'b0;
            acquire_stripe <= '0;
            acquire_count <= '0;
            acquire_tag <= '0;
            acquire_upper_next <= '0;
        end else begin
            acquire_pending <= acquire_accept;
            if (acquire_accept) begin
                acquire_stripe <= acq_stripe;
                acquire_count <= acq_count;
                acquire_tag <= acq_tag;
                acquire_upper_next <= acq_stripe[STRIPE_BITS-1:2] + 1'b1;
            end
        end
    end

    // reservation counts
    logic [3:0] grant_used;
    logic [2:0] wake_used [BANKS];

    // banks of the waiting release and replay
    logic [BANKS-1:0] release_banks;
    logic [BANKS-1:0] replay_held_banks;

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            logic [1:0] release_index;
            logic [1:0] replay_index;
            release_index = 2'(b) - release_stripe[1:0];
            replay_index = 2'(b) - replay_context.first[1:0];
            release_banks[b] = release_index <= release_count;
            replay_held_banks[b] = ({1'b0, replay_index} < replay_held)
                                   && (replay_index <= replay_context.count);
        end
    end

    logic [BANKS-1:0] wake_room;

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            wake_room[b] = wake_used[b] < 3'(WAKE_PLACES);
        end
    end

    // choice
    logic release_turn;
    logic release_ok;
    logic replay_ok;
    logic issue_acquire;
    logic issue_head;
    logic issue_release;
    logic issue_replay;

    assign release_ok = release_valid && ((release_banks & ~wake_room) == '0);
    assign replay_ok = replay_valid && (grant_used < 4'(GRANT_PLACES))
                       && ((replay_held_banks & ~wake_room) == '0);

    always_comb begin
        issue_acquire = 1'b0;
        issue_head = 1'b0;
        issue_release = 1'b0;
        issue_replay = 1'b0;
        if (open) begin
            if (acquire_pending) begin
                issue_acquire = 1'b1;
            end else if (head_valid) begin
                issue_head = 1'b1;
            end else if (release_ok && (release_turn || !replay_ok)) begin
                issue_release = 1'b1;
            end else if (replay_ok) begin
                issue_replay = 1'b1;
            end
        end
    end

    assign release_pop = issue_release;
    assign replay_pop = issue_replay;
    assign head_pop = issue_head;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_turn <= 1'b1;
        end else if (issue_release) begin
            release_turn <= 1'b0;
        end else if (issue_replay) begin
            release_turn <= 1'b1;
        end
    end

    // operation word. The stripe above the next multiple of four was added at
    // accept, so a bank's stripe is a choice here, not a sum.
    op_t                    next_op;
    logic [STRIPE_BITS-1:0] first;
    logic [STRIPE_BITS-3:0] upper_next;
    logic [1:0]             count;

    always_comb begin
        next_op = '0;
        first = acquire_stripe;
        upper_next = acquire_upper_next;
        count = acquire_count;
        if (issue_release) begin
            first = release_stripe;
            upper_next = release_upper_next;
            count = release_count;
        end else if (issue_replay) begin
            first = replay_context.first;
            upper_next = replay_upper_next;
            count = replay_context.count;
        end

        next_op.valid = issue_acquire || issue_head || issue_release || issue_replay;
        next_op.first = first;
        next_op.count = count;

        for (int b = 0; b < BANKS; b++) begin
            logic [1:0]             index;
            logic [STRIPE_BITS-3:0] upper;
            index = 2'(b) - first[1:0];
            upper = (2'(b) < first[1:0]) ? upper_next : first[STRIPE_BITS-1:2];
            next_op.index[b] = index;
            next_op.active[b] = index <= count;
            next_op.set[b] = set_of({upper, 2'(b)});
            next_op.entry_tag[b] = tag_of({upper, 2'(b)});
        end

        // stripe order inside the range, worked out here to keep decide short
        for (int b = 0; b < BANKS; b++) begin
            for (int other = 0; other < BANKS; other++) begin
                next_op.earlier[b][other] = next_op.active[other] && (next_op.index[other] < next_op.index[b]);
            end
        end

        if (issue_acquire) begin
            next_op.kind = OP_ACQUIRE;
            next_op.tag = acquire_tag;
            next_op.grant_reserved = 1'b1;
        end else if (issue_release) begin
            next_op.kind = OP_RELEASE;
            next_op.tag = release_tag;
            next_op.wake_reserved = release_banks;
        end else if (issue_replay) begin
            next_op.kind = OP_REPLAY;
            next_op.slot = replay_slot;
            next_op.tag = replay_context.tag;
            next_op.held = replay_held;
            for (int b = 0; b < BANKS; b++) begin
                next_op.holding[b] = replay_held_banks[b];
            end
            next_op.retry = replay_retry;
            next_op.grant_reserved = 1'b1;
            next_op.wake_reserved = replay_held_banks;
        end else if (issue_head) begin
            next_op.kind = OP_HEAD;
            next_op.slot = head_wake.slot;
            next_op.next = head_next;
            next_op.need_next = head_wake.need_next;
            for (int b = 0; b < BANKS; b++) begin
                next_op.active[b] = head_bank == 2'(b);
                next_op.set[b] = head_wake.set;
                next_op.entry_tag[b] = head_wake.entry_tag;
            end
        end

        next_op.probe = next_op.active & ~next_op.holding;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_op <= '0;
        end else begin
            read_op <= next_op;
        end
    end

    // grant places: reserved at issue, back at decide or when the grant leaves
    logic grant_reserve;

    assign grant_reserve = issue_acquire || issue_replay;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant_used <= '0;
        end else begin
            grant_used <= grant_used + {3'd0, grant_reserve} - {3'd0, grant_unused} - {3'd0, grant_sent};
        end
    end

    // wake places per bank
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int b = 0; b < BANKS; b++) begin
                wake_used[b] <= '0;
            end
        end else begin
            for (int b = 0; b < BANKS; b++) begin
                wake_used[b] <= wake_used[b] + {2'd0, next_op.wake_reserved[b]}
                                - {2'd0, wake_unused[b]} - {2'd0, wake_taken[b]};
            end
        end
    end

    // acquires that may still take a waiter slot at decide
    logic [4:0] acquire_history;
    logic [2:0] acquires_in_flight;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acquire_history <= '0;
        end else begin
            acquire_history <= {acquire_history[3:0], issue_acquire};
        end
    end

    always_comb begin
        acquires_in_flight = '0;
        for (int stage = 0; stage < 5; stage++) begin
            acquires_in_flight = acquires_in_flight + {2'd0, acquire_history[stage]};
        end
    end

    // acq_ready: the next acquire must find its slot free and its resources
    // certain. At most one operation issues in the coming cycle, so one grant
    // place is kept for it, and every acquire in flight may still take a slot.
    // The port inputs behind acquire_accept and grant_sent arrive late, so both
    // outcomes of each are worked out first and the input only chooses.
    logic [3:0] grant_used_next;
    logic [3:0] grant_kept;
    logic       grant_certain;
    logic [3:0] slots_claimed;
    logic [1:0] kinds_waiting;
    logic       others_waiting;
    logic       several_waiting;
    logic       ready_if_accepted;
    logic       ready_if_idle;

    assign grant_used_next = grant_used + {3'd0, grant_reserve} - {3'd0, grant_unused} - {3'd0, grant_sent};
    assign grant_kept = grant_used + {3'd0, grant_reserve} - {3'd0, grant_unused};
    assign grant_certain = (grant_kept <= 4'(GRANT_PLACES - 2))
                           || (grant_sent && (grant_kept <= 4'(GRANT_PLACES - 1)));
    assign slots_claimed = {1'b0, acquires_in_flight} + {3'd0, issue_acquire};
    assign kinds_waiting = {1'b0, head_valid} + {1'b0, release_valid} + {1'b0, replay_valid};
    assign others_waiting = kinds_waiting != '0;
    assign several_waiting = (kinds_waiting > 2'd1) || release_followed;

    // An acquire that issues while others wait closes the port for one cycle.
    // When no acquire is accepted now, the next slot is already free, so the
    // port closes only if more than one operation waits for it.
    assign ready_if_accepted = (slots_ready > slots_claimed + 4'd1) && !(issue_acquire && others_waiting);
    assign ready_if_idle = (slots_ready > slots_claimed) && !(issue_acquire && others_waiting && several_waiting);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acq_ready <= 1'b0;
        end else begin
            acq_ready <= open && enable && !hold_acquires && grant_certain
                         && (acquire_accept ? ready_if_accepted : ready_if_idle);
        end
    end

endmodule
