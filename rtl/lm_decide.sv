// Decide stage of the lock pipeline.
// It takes one operation with the newest entry words of every set it touches,
// finds the first obstacle of an acquire or replay, and works out the new
// entry words, the wakes, the list and slot updates and the grant. All of it
// is combinational and is registered by the write stage and the waiter unit.
module lm_decide
    import lm_pkg::*;
(
    input  op_t                            op,
    input  entry_t [BANKS-1:0]             way0,
    input  entry_t [BANKS-1:0]             way1,
    input  logic [BANKS-1:0]               hit_way0,
    input  logic [BANKS-1:0]               hit_way1,

    // new entry words
    output entry_t [BANKS-1:0]             new_way0,
    output entry_t [BANKS-1:0]             new_way1,
    output logic [BANKS-1:0]               write_way0,
    output logic [BANKS-1:0]               write_way1,

    // outcome
    output logic                           grant,
    output logic                           waits,
    output logic                           retries,
    output logic [BANKS-1:0]               freed,

    // wakes, one per handed-over stripe
    output logic [BANKS-1:0]               wake_push,
    output wake_t [BANKS-1:0]              wake,

    // waiter memory updates
    output logic                           chain_link_write,
    output logic [SLOT_BITS-1:0]           chain_link_address,
    output logic                           list_append,
    output logic [2:0]                     list_number,
    output logic                           list_retry,
    output logic [1:0]                     list_bank,
    output logic                           context_write,
    output logic                           slot_free,
    output logic                           slot_taken,
    output logic                           retry_enter,
    output logic                           retry_leave,

    // reservations not used
    output logic                           grant_unused,
    output logic [BANKS-1:0]               wake_unused,

    // dropped release stripes
    output logic [2:0]                     dropped,
    output logic [STRIPE_BITS-1:0]         drop_stripe
);

    // lookup in each bank
    logic [BANKS-1:0] hit0;
    logic [BANKS-1:0] hit1;
    logic [BANKS-1:0] hit;
    logic [BANKS-1:0] full;
    entry_t [BANKS-1:0] found;

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            hit0[b] = hit_way0[b];
            hit1[b] = hit_way1[b] && !hit_way0[b];
            hit[b] = hit0[b] || hit1[b];
            full[b] = way0[b].valid && way1[b].valid;
            found[b] = hit0[b] ? way0[b] : way1[b];
        end
    end

    // obstacles in stripe order, with the order taken from issue
    logic             is_probe_kind;
    logic [BANKS-1:0] obstacle;
    logic [BANKS-1:0] after_obstacle;
    logic [BANKS-1:0] first_obstacle;
    logic [1:0]       first_bank;

    assign is_probe_kind = (op.kind == OP_ACQUIRE) || (op.kind == OP_REPLAY);

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            obstacle[b] = op.probe[b] && (hit[b] || full[b]);
        end
        for (int b = 0; b < BANKS; b++) begin
            after_obstacle[b] = (op.earlier[b] & obstacle) != '0;
            first_obstacle[b] = obstacle[b] && !after_obstacle[b];
        end
        first_bank = 2'd0;
        for (int b = 0; b < BANKS; b++) begin
            if (first_obstacle[b]) begin
                first_bank = 2'(b);
            end
        end
    end

    logic probe_grant;
    logic probe_wait;
    logic probe_retry;

    assign probe_grant = op.valid && is_probe_kind && (obstacle == '0);
    assign probe_wait = op.valid && is_probe_kind && ((first_obstacle & hit) != '0);
    assign probe_retry = op.valid && is_probe_kind && ((first_obstacle & ~hit) != '0);

    // per-bank actions
    logic [BANKS-1:0] do_lock;
    logic [BANKS-1:0] do_append;
    logic [BANKS-1:0] do_unlock;
    logic [BANKS-1:0] do_drop;
    logic [BANKS-1:0] do_head;

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            logic in_range;
            in_range = op.valid && op.active[b];
            do_lock[b] = op.valid && is_probe_kind && op.probe[b] && !obstacle[b] && !after_obstacle[b]
                         && !probe_retry;
            do_append[b] = probe_wait && first_obstacle[b];
            do_unlock[b] = in_range && hit[b]
                           && ((op.kind == OP_RELEASE) || (probe_retry && op.holding[b]));
            do_drop[b] = in_range && (op.kind == OP_RELEASE) && !hit[b];
            do_head[b] = in_range && (op.kind == OP_HEAD) && hit[b] && op.need_next;
        end
    end

    // new entry words
    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            entry_t updated;
            logic   changed;
            updated = found[b];
            changed = 1'b0;
            wake_push[b] = 1'b0;
            wake[b].set = op.set[b];
            wake[b].entry_tag = op.entry_tag[b];
            wake[b].slot = found[b].head;
            wake[b].need_next = found[b].head != found[b].tail;
            freed[b] = 1'b0;

            if (do_lock[b]) begin
                updated = '0;
                updated.valid = 1'b1;
                updated.tag = op.entry_tag[b];
                changed = 1'b1;
            end

            if (do_append[b]) begin
                updated.has_waiters = 1'b1;
                updated.tail = op.slot;
                if (!found[b].has_waiters) begin
                    updated.head = op.slot;
                end
                changed = 1'b1;
            end

            if (do_unlock[b]) begin
                if (found[b].has_waiters) begin
                    // The entry stays valid for the woken waiter; the head is
                    // moved on by the head update unless this was the last one.
                    wake_push[b] = 1'b1;
                    if (found[b].head == found[b].tail) begin
                        updated.has_waiters = 1'b0;
                    end
                end else begin
                    updated = '0;
                    freed[b] = 1'b1;
                end
                changed = 1'b1;
            end

            if (do_head[b]) begin
                updated.head = op.next;
                changed = 1'b1;
            end

            new_way0[b] = way0[b];
            new_way1[b] = way1[b];
            write_way0[b] = 1'b0;
            write_way1[b] = 1'b0;
            if (do_lock[b]) begin
                if (way0[b].valid) begin
                    new_way1[b] = updated;
                    write_way1[b] = 1'b1;
                end else begin
                    new_way0[b] = updated;
                    write_way0[b] = 1'b1;
                end
            end else if (changed) begin
                if (hit0[b]) begin
                    new_way0[b] = updated;
                    write_way0[b] = 1'b1;
                end else begin
                    new_way1[b] = updated;
                    write_way1[b] = 1'b1;
                end
            end
        end
    end

    // chain append writes the old tail's link
    always_comb begin
        chain_link_write = 1'b0;
        chain_link_address = '0;
        for (int b = 0; b < BANKS; b++) begin
            if (do_append[b] && found[b].has_waiters) begin
                chain_link_write = 1'b1;
                chain_link_address = found[b].tail;
            end
        end
    end

    // list appends: retries to their bank, woken waiters to the replay list
    logic [1:0] head_bank;

    always_comb begin
        head_bank = 2'd0;
        for (int b = 0; b < BANKS; b++) begin
            if (op.active[b]) begin
                head_bank = 2'(b);
            end
        end
    end

    always_comb begin
        list_append = 1'b0;
        list_number = 3'(LIST_REPLAY);
        list_retry = 1'b0;
        list_bank = head_bank;
        if (probe_retry) begin
            list_append = 1'b1;
            list_number = 3'(LIST_RETRY0) + {1'b0, first_bank};
            list_retry = 1'b1;
        end else if (op.valid && (op.kind == OP_HEAD)) begin
            list_append = 1'b1;
        end
    end

    // outcome and slots
    assign grant = probe_grant;
    assign waits = probe_wait;
    assign retries = probe_retry;
    assign context_write = (op.kind == OP_ACQUIRE) && (probe_wait || probe_retry);
    assign slot_taken = (op.kind == OP_ACQUIRE) && (probe_wait || probe_retry);
    assign slot_free = (op.kind == OP_REPLAY) && probe_grant;
    assign retry_enter = probe_retry;
    assign retry_leave = (op.kind == OP_REPLAY) && probe_grant;

    // reservations
    assign grant_unused = op.valid && op.grant_reserved && !probe_grant;
    assign wake_unused = op.valid ? (op.wake_reserved & ~wake_push) : '0;

    // dropped stripes of a release
    always_comb begin
        dropped = '0;
        drop_stripe = '0;
        for (int b = 0; b < BANKS; b++) begin
            dropped = dropped + {2'd0, do_drop[b]};
            if (do_drop[b] && ((op.earlier[b] & do_drop) == '0)) begin
                drop_stripe = {op.entry_tag[b], op.set[b] ^ op.entry_tag[b][7:0], 2'(b)};
            end
        end
    end

endmodule
