// Waiter unit: the context and link macros and everything linked through them.
// Waiting requests keep a slot whose context word holds the request. Woken
// waiters, retries of each bank and free slots form lists through the link
// words; the replay fetcher turns list heads into replays, and the wake unit
// reads the next waiter of a handed-over stripe and raises a head update.
// Decide results are registered on entry, and every list, slot and macro
// update is made in the write stage, one operation per cycle.
module lm_waiter
    import lm_pkg::*;
(
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   test_enable,

    // decide
    input  op_t                    decide_op,
    input  logic [BANKS-1:0]       freed,
    input  logic [BANKS-1:0]       wake_push,
    input  wake_t [BANKS-1:0]      wake,
    input  logic                   chain_link_write,
    input  logic [SLOT_BITS-1:0]   chain_link_address,
    input  logic                   list_append,
    input  logic [2:0]             list_number,
    input  logic                   list_retry,
    input  logic [1:0]             list_bank,
    input  logic                   context_write,
    input  logic                   slot_free,
    input  logic                   slot_taken,
    input  logic                   retry_enter,
    input  logic                   retry_leave,

    // replay buffer head
    output logic                   replay_valid,
    output logic [SLOT_BITS-1:0]   replay_slot,
    output context_t               replay_context,
    output logic [2:0]             replay_held,
    output logic                   replay_retry,
    output logic [STRIPE_BITS-3:0] replay_upper_next,
    input  logic                   replay_pop,

    // head update
    output logic                   head_valid,
    output logic [1:0]             head_bank,
    output wake_t                  head_wake,
    output logic [SLOT_BITS-1:0]   head_next,
    input  logic                   head_pop,
    output logic [BANKS-1:0]       wake_taken,

    // ready-slot buffer
    output logic [3:0]             slots_ready,
    output logic [SLOT_BITS-1:0]   acquire_slot,

    // status
    output logic                   hold_acquires,
    output logic [9:0]             waiters_in_use
);

    localparam int SLOT_PLACES = 8;
    localparam int WAKE_PLACES = 6;
    localparam int REPLAY_PLACES = 2;
    localparam int RETRY_PATIENCE = 1024;
    localparam int SLOTS = 1 << SLOT_BITS;

    // macros
    logic                 context_read_enable;
    logic [SLOT_BITS-1:0] context_read_address;
    logic [31:0]          context_read_data;
    logic                 context_write_enable;
    logic [SLOT_BITS-1:0] context_write_address;
    logic [31:0]          context_write_data;

    logic                 link_read_enable;
    logic [SLOT_BITS-1:0] link_read_address;
    logic [31:0]          link_read_data;
    logic                 link_write_enable;
    logic [SLOT_BITS-1:0] link_write_address;
    logic [31:0]          link_write_data;

    lm_sram_512x32 u_context (
        .clk          (clk),
        .read_enable  (context_read_enable),
        .read_address (context_read_address),
        .read_data    (context_read_data),
        .write_enable (context_write_enable),
        .write_address(context_write_address),
        .write_data   (context_write_data)
    );

    lm_sram_512x32 u_links (
        .clk          (clk),
        .read_enable  (link_read_enable),
        .read_address (link_read_address),
        .read_data    (link_read_data),
        .write_enable (link_write_enable),
        .write_address(link_write_address),
        .write_data   (link_write_data)
    );

    link_t link_word;

    assign link_word = link_t'(link_read_data);

    // write stage: the decided operation's updates
    logic [SLOT_BITS-1:0] stage_slot;
    context_t             stage_context;
    logic [BANKS-1:0]     stage_freed;
    logic [BANKS-1:0]     stage_wake_push;
    wake_t [BANKS-1:0]    stage_wake;
    logic                 stage_chain_link_write;
    logic [SLOT_BITS-1:0] stage_chain_link_address;
    logic                 stage_list_append;
    logic [2:0]           stage_list_number;
    logic                 stage_list_retry;
    logic [1:0]           stage_list_bank;
    logic                 stage_context_write;
    logic                 stage_slot_free;
    logic                 stage_slot_taken;
    logic                 stage_retry_enter;
    logic                 stage_retry_leave;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_slot <= '0;
            stage_context <= '0;
            stage_freed <= '0;
            stage_wake_push <= '0;
            stage_wake <= '0;
            stage_chain_link_write <= 1'b0;
            stage_chain_link_address <= '0;
            stage_list_append <= 1'b0;
            stage_list_number <= '0;
            stage_list_retry <= 1'b0;
            stage_list_bank <= '0;
            stage_context_write <= 1'b0;
            stage_slot_free <= 1'b0;
            stage_slot_taken <= 1'b0;
            stage_retry_enter <= 1'b0;
            stage_retry_leave <= 1'b0;
        end else begin
            stage_slot <= decide_op.slot;
            stage_context <= {decide_op.tag, decide_op.first, decide_op.count};
            stage_freed <= freed;
            stage_wake_push <= wake_push;
            stage_wake <= wake;
            stage_chain_link_write <= chain_link_write;
            stage_chain_link_address <= chain_link_address;
            stage_list_append <= list_append;
            stage_list_number <= list_number;
            stage_list_retry <= list_retry;
            stage_list_bank <= list_bank;
            stage_context_write <= context_write;
            stage_slot_free <= slot_free;
            stage_slot_taken <= slot_taken;
            stage_retry_enter <= retry_enter;
            stage_retry_leave <= retry_leave;
        end
    end

    // ready-slot buffer room
    logic [1:0] refill_state;
    logic       slot_room;

    localparam logic [1:0] REFILL_IDLE = 2'd0;
    localparam logic [1:0] REFILL_HOLD = 2'd1;

    assign slot_room = ({1'b0, slots_ready} + {4'd0, refill_state != REFILL_IDLE}) < 5'(SLOT_PLACES);

    // lists
    logic [LISTS-1:0]                 append;
    logic [LISTS-1:0][SLOT_BITS-1:0]  append_slot;
    logic [LISTS-1:0]                 append_retry;
    logic [LISTS-1:0][1:0]            append_bank;
    logic [LISTS-1:0]                 append_links;
    logic [LISTS-1:0][SLOT_BITS-1:0]  tail;
    logic [LISTS-1:0]                 list_head_valid;
    logic [LISTS-1:0][SLOT_BITS-1:0]  list_head_slot;
    logic [LISTS-1:0]                 list_head_retry;
    logic [LISTS-1:0][1:0]            list_head_bank;
    logic [LISTS-1:0]                 pop_allowed;
    logic [LISTS-1:0]                 pop_reads;
    logic [LISTS-1:0]                 pop;
    logic [LISTS-1:0]                 list_empty;
    logic                             free_to_list;

    assign free_to_list = stage_slot_free && !slot_room;

    always_comb begin
        for (int list = 0; list < LISTS; list++) begin
            append[list] = 1'b0;
            append_slot[list] = stage_slot;
            append_retry[list] = stage_list_retry;
            append_bank[list] = stage_list_bank;
        end
        if (stage_list_append) begin
            append[stage_list_number] = 1'b1;
        end
        if (free_to_list) begin
            append[LIST_FREE] = 1'b1;
        end
    end

    for (genvar list = 0; list < LISTS; list++) begin : g_list
        lm_slot_list u_list (
            .clk         (clk),
            .rst_n       (rst_n),
            .append      (append[list]),
            .append_slot (append_slot[list]),
            .append_retry(append_retry[list]),
            .append_bank (append_bank[list]),
            .append_links(append_links[list]),
            .tail        (tail[list]),
            .head_valid  (list_head_valid[list]),
            .head_slot   (list_head_slot[list]),
            .head_retry  (list_head_retry[list]),
            .head_bank   (list_head_bank[list]),
            .pop_allowed (pop_allowed[list]),
            .pop_reads   (pop_reads[list]),
            .pop         (pop[list]),
            .link_data   (link_word),
            .empty       (list_empty[list])
        );
    end

    // macro writes, at most one of each per operation
    link_t stage_link;

    always_comb begin
        link_write_enable = 1'b0;
        link_write_address = stage_chain_link_address;
        stage_link = '0;
        stage_link.next = stage_slot;
        if (stage_chain_link_write) begin
            link_write_enable = 1'b1;
        end
        for (int list = 0; list < LISTS; list++) begin
            if (append_links[list]) begin
                link_write_enable = 1'b1;
                link_write_address = tail[list];
                stage_link.next_retry = append_retry[list];
                stage_link.next_bank = append_bank[list];
            end
        end
    end

    assign link_write_data = stage_link;
    assign context_write_enable = stage_context_write;
    assign context_write_address = stage_slot;
    assign context_write_data = stage_context;

    // wake queues; six places per bank let releases of one bank issue every cycle
    logic [BANKS-1:0]       wake_valid;
    wake_t [BANKS-1:0]      wake_front;
    logic [BANKS-1:0]       wake_pop;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_wake_queue
        wake_t      storage [WAKE_PLACES];
        logic [2:0] read_pointer;
        logic [2:0] write_pointer;
        logic [2:0] used;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                read_pointer <= '0;
                write_pointer <= '0;
                used <= '0;
            end else begin
                if (stage_wake_push[bank]) begin
                    write_pointer <= (write_pointer == 3'(WAKE_PLACES - 1)) ? '0 : write_pointer + 3'd1;
                end
                if (wake_pop[bank]) begin
                    read_pointer <= (read_pointer == 3'(WAKE_PLACES - 1)) ? '0 : read_pointer + 3'd1;
                end
                used <= used + {2'd0, stage_wake_push[bank]} - {2'd0, wake_pop[bank]};
            end
        end

        always_ff @(posedge clk) begin
            if (stage_wake_push[bank]) begin
                storage[write_pointer] <= stage_wake[bank];
            end
        end

        assign wake_valid[bank] = used != '0;
        assign wake_front[bank] = storage[read_pointer];
    end

    assign wake_taken = wake_pop;

    // wake unit
    localparam logic [1:0] WAKE_IDLE = 2'd0;
    localparam logic [1:0] WAKE_READ = 2'd1;
    localparam logic [1:0] WAKE_DATA = 2'd2;
    localparam logic [1:0] WAKE_READY = 2'd3;

    logic [1:0] wake_state;
    logic [1:0] wake_turn;
    logic [1:0] wake_choice;
    logic       wake_start;

    always_comb begin
        wake_choice = wake_turn;
        for (int offset = 3; offset >= 0; offset--) begin
            logic [1:0] bank;
            bank = wake_turn + 2'(offset);
            if (wake_valid[bank]) begin
                wake_choice = bank;
            end
        end
    end

    assign wake_start = (wake_state == WAKE_IDLE) && (wake_valid != '0);

    always_comb begin
        wake_pop = '0;
        if (wake_start) begin
            wake_pop[wake_choice] = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wake_state <= WAKE_IDLE;
            wake_turn <= '0;
            head_bank <= '0;
            head_wake <= '0;
            head_next <= '0;
        end else begin
            case (wake_state)
                WAKE_IDLE: begin
                    if (wake_start) begin
                        head_bank <= wake_choice;
                        head_wake <= wake_front[wake_choice];
                        wake_turn <= wake_choice + 2'd1;
                        wake_state <= wake_front[wake_choice].need_next ? WAKE_READ : WAKE_READY;
                    end
                end
                WAKE_READ: begin
                    wake_state <= WAKE_DATA;
                end
                WAKE_DATA: begin
                    head_next <= link_word.next;
                    wake_state <= WAKE_READY;
                end
                default: begin
                    if (head_pop) begin
                        wake_state <= WAKE_IDLE;
                    end
                end
            endcase
        end
    end

    assign head_valid = wake_state == WAKE_READY;

    // replay fetcher: the replay list first, then woken retry lists in turn
    logic [BANKS-1:0]                retry_woken;
    logic [BANKS-1:0][SLOT_BITS-1:0] retry_end;
    logic [1:0]                      retry_turn;
    logic [1:0]                      replay_used;
    logic                            fetch_busy;
    logic                            link_port_free;
    logic                            fetch_room;
    logic [LISTS-1:0]                fetch_ready;
    logic                            fetch;
    logic [2:0]                      fetch_list;

    assign link_port_free = wake_state != WAKE_READ;
    assign fetch_room = ({1'b0, replay_used} + {1'b0, fetch_busy}) < 3'(REPLAY_PLACES);

    always_comb begin
        logic [1:0] bank;
        bank = retry_turn;
        for (int list = 0; list < LISTS; list++) begin
            fetch_ready[list] = pop_allowed[list] && (link_port_free || !pop_reads[list]);
        end
        fetch = 1'b0;
        fetch_list = 3'(LIST_REPLAY);
        if (fetch_room) begin
            if (fetch_ready[LIST_REPLAY]) begin
                fetch = 1'b1;
            end else begin
                for (int offset = 3; offset >= 0; offset--) begin
                    bank = retry_turn + 2'(offset);
                    if (retry_woken[bank] && fetch_ready[LIST_RETRY0 + int'(bank)]) begin
                        fetch = 1'b1;
                        fetch_list = 3'(LIST_RETRY0) + {1'b0, bank};
                    end
                end
            end
        end
    end

    // refill of the ready-slot buffer from the fresh counter or the free list
    logic [SLOT_BITS:0]   fresh;
    logic                 refill_from_list;
    logic                 refill_start;
    logic [SLOT_BITS-1:0] refill_slot;
    logic                 refill_port_free;

    assign refill_port_free = link_port_free && !(fetch && pop_reads[fetch_list]);
    assign refill_from_list = fresh[SLOT_BITS] && pop_allowed[LIST_FREE]
                              && (refill_port_free || !pop_reads[LIST_FREE]);
    assign refill_start = (refill_state == REFILL_IDLE) && slot_room && !stage_slot_free
                          && (!fresh[SLOT_BITS] || refill_from_list);

    always_comb begin
        pop = '0;
        if (fetch) begin
            pop[fetch_list] = 1'b1;
        end
        if (refill_start && fresh[SLOT_BITS]) begin
            pop[LIST_FREE] = 1'b1;
        end
    end

    // one link read per cycle: wake unit, then fetcher, then refill
    always_comb begin
        link_read_enable = 1'b0;
        link_read_address = '0;
        if (wake_state == WAKE_READ) begin
            link_read_enable = 1'b1;
            link_read_address = head_wake.slot;
        end else if (fetch && pop_reads[fetch_list]) begin
            link_read_enable = 1'b1;
            link_read_address = list_head_slot[fetch_list];
        end else if (pop[LIST_FREE] && pop_reads[LIST_FREE]) begin
            link_read_enable = 1'b1;
            link_read_address = list_head_slot[LIST_FREE];
        end
    end

    // fetch: context read now, replay buffer one cycle later
    logic [SLOT_BITS-1:0] fetch_slot;
    logic                 fetch_retry;
    logic [1:0]           fetch_bank;

    assign context_read_enable = fetch;
    assign context_read_address = list_head_slot[fetch_list];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_busy <= 1'b0;
            fetch_slot <= '0;
            fetch_retry <= 1'b0;
            fetch_bank <= '0;
            retry_turn <= '0;
        end else begin
            fetch_busy <= fetch;
            if (fetch) begin
                fetch_slot <= list_head_slot[fetch_list];
                fetch_retry <= list_head_retry[fetch_list];
                fetch_bank <= list_head_bank[fetch_list];
                if (fetch_list != 3'(LIST_REPLAY)) begin
                    retry_turn <= 2'(fetch_list - 3'(LIST_RETRY0)) + 2'd1;
                end
            end
        end
    end

    // retry lists are woken by a freed entry of their bank, up to their tail
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            retry_woken <= '0;
            retry_end <= '0;
        end else begin
            for (int bank = 0; bank < BANKS; bank++) begin
                // A list whose last element leaves now needs no wake: that
                // request is already on its way and decides after the free.
                if (stage_freed[bank] && !list_empty[LIST_RETRY0 + bank]
                    && !(pop[LIST_RETRY0 + bank] && !pop_reads[LIST_RETRY0 + bank])) begin
                    retry_woken[bank] <= 1'b1;
                    retry_end[bank] <= tail[LIST_RETRY0 + bank];
                end else if (pop[LIST_RETRY0 + bank]
                             && (list_head_slot[LIST_RETRY0 + bank] == retry_end[bank])) begin
                    retry_woken[bank] <= 1'b0;
                end
            end
        end
    end

    // replay buffer
    context_t             fetched_context;
    logic [1:0]           fetched_offset;
    logic [2:0]           fetched_held;

    assign fetched_context = context_t'(context_read_data);
    assign fetched_offset = fetch_bank - fetched_context.first[1:0];
    assign fetched_held = fetch_retry ? 3'd0 : {1'b0, fetched_offset} + 3'd1;

    typedef struct packed {
        logic [SLOT_BITS-1:0] slot;
        context_t             context_word;
        logic [2:0]           held;
        logic                 retry;
    } replay_t;

    replay_t replay_storage [REPLAY_PLACES];
    logic    replay_read_pointer;
    logic    replay_write_pointer;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            replay_read_pointer <= 1'b0;
            replay_write_pointer <= 1'b0;
            replay_used <= '0;
            replay_storage[0] <= '0;
            replay_storage[1] <= '0;
        end else begin
            if (fetch_busy) begin
                replay_storage[replay_write_pointer] <= {fetch_slot, fetched_context, fetched_held, fetch_retry};
                replay_write_pointer <= !replay_write_pointer;
            end
            if (replay_pop) begin
                replay_read_pointer <= !replay_read_pointer;
            end
            replay_used <= replay_used + {1'b0, fetch_busy} - {1'b0, replay_pop};
        end
    end

    assign replay_valid = replay_used != '0;
    assign replay_slot = replay_storage[replay_read_pointer].slot;
    assign replay_context = replay_storage[replay_read_pointer].context_word;
    assign replay_held = replay_storage[replay_read_pointer].held;
    assign replay_retry = replay_storage[replay_read_pointer].retry;
    // The increment follows the register, because the context word arrives
    // half a cycle after the read and the adder did not fit behind it.
    assign replay_upper_next = replay_context.first[STRIPE_BITS-1:2] + 1'b1;

    // ready-slot buffer
    logic [SLOT_BITS-1:0] slot_storage [SLOT_PLACES];
    logic [2:0]           slot_read_pointer;
    logic [2:0]           slot_write_pointer;
    logic                 decide_push;
    logic                 slot_push;
    logic [SLOT_BITS-1:0] slot_push_value;

    assign decide_push = stage_slot_free && slot_room;
    assign slot_push = decide_push || (refill_state == REFILL_HOLD);
    assign slot_push_value = decide_push ? stage_slot : refill_slot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_read_pointer <= '0;
            slot_write_pointer <= '0;
            slots_ready <= '0;
            for (int place = 0; place < SLOT_PLACES; place++) begin
                slot_storage[place] <= '0;
            end
        end else begin
            if (slot_push) begin
                slot_storage[slot_write_pointer] <= slot_push_value;
                slot_write_pointer <= slot_write_pointer + 3'd1;
            end
            if (stage_slot_taken) begin
                slot_read_pointer <= slot_read_pointer + 3'd1;
            end
            slots_ready <= slots_ready + {3'd0, slot_push} - {3'd0, stage_slot_taken};
        end
    end

    // An acquire takes its slot at decide, when it is known to wait. The slot
    // leaves the buffer in the write stage, so the next decide looks one further.
    assign acquire_slot = stage_slot_taken ? slot_storage[slot_read_pointer + 3'd1]
                                           : slot_storage[slot_read_pointer];

    // refill state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refill_state <= REFILL_IDLE;
            refill_slot <= '0;
            fresh <= '0;
        end else begin
            if (refill_start) begin
                refill_state <= REFILL_HOLD;
                if (fresh[SLOT_BITS]) begin
                    refill_slot <= list_head_slot[LIST_FREE];
                end else begin
                    refill_slot <= fresh[SLOT_BITS-1:0];
                    fresh <= fresh + 1'b1;
                end
            end else if ((refill_state == REFILL_HOLD) && !decide_push) begin
                refill_state <= REFILL_IDLE;
            end
        end
    end

    // slots in use
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiters_in_use <= '0;
        end else begin
            waiters_in_use <= waiters_in_use + {9'd0, stage_slot_taken} - {9'd0, stage_slot_free};
        end
    end

    // Retry guard. A request counts from the first full set it meets until
    // its grant, also while it waits in a chain, because a woken waiter can
    // meet the same full set again. The mark is kept by slot, which the
    // request holds for that whole time.
    logic [SLOTS-1:0] room_marked;
    logic             room_mark_set;
    logic             room_mark_clear;
    logic [9:0]       retry_waiting;
    logic [10:0]      retry_age;

    // The slot's old mark only feeds the count, so that the mark's own write
    // does not wait for the 512-way read.
    assign room_mark_set = stage_retry_enter && !room_marked[stage_slot];
    assign room_mark_clear = stage_retry_leave && room_marked[stage_slot];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            room_marked <= '0;
        end else if (stage_retry_enter || stage_retry_leave) begin
            room_marked[stage_slot] <= stage_retry_enter;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            retry_waiting <= '0;
            retry_age <= '0;
            hold_acquires <= 1'b0;
        end else begin
            retry_waiting <= retry_waiting + {9'd0, room_mark_set} - {9'd0, room_mark_clear};
            if (retry_waiting == '0) begin
                retry_age <= '0;
                hold_acquires <= 1'b0;
            end else if (retry_age != 11'(RETRY_PATIENCE)) begin
                retry_age <= retry_age + 11'd1;
            end else begin
                hold_acquires <= 1'b1;
            end
        end
    end

endmodule
