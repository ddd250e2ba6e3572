// Testbench of the stripe lock manager: stimulus, checks and tests
`timescale 1ns/1ps

package lm_bench_pkg;

    import lm_reference::*;

    // register map
    localparam bit [7:0] CTRL = 8'h00;
    localparam bit [7:0] STATUS = 8'h04;
    localparam bit [7:0] ACQUIRES = 8'h10;
    localparam bit [7:0] RELEASES = 8'h14;
    localparam bit [7:0] GRANTS = 8'h18;
    localparam bit [7:0] WAITS = 8'h1C;
    localparam bit [7:0] REPLAYS = 8'h20;
    localparam bit [7:0] RETRIES = 8'h24;
    localparam bit [7:0] DROPPED = 8'h28;
    localparam bit [7:0] PEAK_WAITERS = 8'h2C;
    localparam bit [7:0] LAST_DROP = 8'h30;
    localparam bit [7:0] WAITERS = 8'h34;

    localparam bit [1:0] IDLE = 2'b00;
    localparam bit [1:0] BUSY = 2'b01;
    localparam bit [1:0] NONSEQ = 2'b10;

    // Two synchronizer edges, then one set per cycle for 256 cycles.
    localparam int CLEAR_EDGES = 258;
    localparam int READY_SLACK = 8;
    localparam int ENABLE_CYCLES = 8;
    localparam int ENABLE_CROSSING_CYCLES = 20;
    localparam int CROSSING_CYCLES = 64;
    localparam int AHB_WAIT_LIMIT = 64;
    localparam real HCLK_PERIOD_NS = 20.0;

    // The 1024-cycle retry guard, then at most two hand-overs of 8-cycle
    // holds and the retry itself.
    localparam int STARVATION_BOUND = 1300;
    localparam int GUARD_CYCLES = 1024;

    // length of the runs in which requesters keep sets full
    localparam int FULL_SET_RUN = 20000;

    // A woken waiter must not wait on the wakes of other banks for longer
    // than this, however busy they are.
    localparam int WAKE_BOUND = 1000;

    class ahb_item;
        bit select = 1'b1;
        bit [1:0] trans = NONSEQ;
        bit write;
        bit [7:0] address;
        bit [31:0] data;
        bit [2:0] size = 3'd2;
        bit [31:0] read_data;
        bit error;
        bit done;
        bit aborted;
        int waits;
        int running_edges;
        longint low[3];
        longint high[3];

        function new(bit write, bit [7:0] address, bit [31:0] data = 0, bit [2:0] size = 3'd2);
            this.write = write;
            this.address = address;
            this.data = data;
            this.size = size;
        endfunction
    endclass

    class ahb_batch;
        ahb_item items[$];
        bit finished;
    endclass

    class lm_bench;
        virtual lm_bench_if bus;

        // ------------------------------------------------------------------
        // bench state

        lm_scoreboard board;
        longint cycle = 0;
        string test_name;
        int seed;

        typedef struct {
            tag_t tag;
            stripe_t stripe;
            bit [1:0] count;
            longint not_before;
            bit uncontended;
            bit drop;
        } port_word_t;

        typedef struct {
            longint due;
            tag_t tag;
        } due_release_t;

        port_word_t acq_queue[$];
        port_word_t rel_queue[$];
        due_release_t due_releases[$];
        lm_request recent_releases[$];
        int hold_of[256];
        bit tag_busy[256];

        // grant port
        bit grant_waiting = 1'b0;
        tag_t grant_waiting_tag;
        longint grant_first_valid;
        int grant_stall = 0;
        int grant_force = -1;

        // reset and enable tracking on the lock side
        longint lk_edges = 0;
        bit acq_ready_seen = 1'b0;
        bit rel_ready_seen = 1'b0;
        longint rel_ready_edge = 0;
        bit enable_expected = 1'b1;
        longint enable_deadline = 0;
        longint crossing_until = 0;
        longint acq_transfers_in_hreset = 0;
        longint rel_transfers_in_hreset = 0;

        // port counts over the last cycles, for counter reads in traffic
        longint count_ring[3][32];

        // ------------------------------------------------------------------
        // lock-side monitor

        function void take_acquire();
            port_word_t word;
            if (acq_queue.size() == 0) begin
                board.error("acquire transfer with no word queued");
                return;
            end
            word = acq_queue.pop_front();
            if (bus.acq_tag != word.tag || bus.acq_stripe != word.stripe || bus.acq_count != word.count)
                board.error("acquire pins differ from the queued word");
            if (!enable_expected && cycle >= enable_deadline)
                board.error($sformatf("acquire of tag 0x%02h accepted after ENABLE was cleared", word.tag));
            void'(board.on_acquire(word.tag, word.stripe, word.count, word.uncontended));
            if (!bus.hresetn)
                acq_transfers_in_hreset++;
        endfunction

        function void take_release();
            port_word_t word;
            lm_request request;
            if (rel_queue.size() == 0) begin
                board.error("release transfer with no word queued");
                return;
            end
            word = rel_queue.pop_front();
            if (bus.rel_tag != word.tag || bus.rel_stripe != word.stripe || bus.rel_count != word.count)
                board.error("release pins differ from the queued word");
            request = null;
            if (!word.drop && board.outstanding.exists(int'(word.tag)))
                request = board.outstanding[int'(word.tag)];
            board.on_release(word.tag, word.stripe, word.count, word.drop);
            if (request != null) begin
                recent_releases.push_back(request);
                tag_busy[word.tag] = 1'b0;
            end
            if (!bus.hresetn)
                rel_transfers_in_hreset++;
        endfunction

        function void take_grant();
            if (grant_waiting && (!bus.gnt_valid || bus.gnt_tag != grant_waiting_tag))
                board.error("grant withdrawn or changed before its transfer");
            if (!bus.gnt_valid) begin
                grant_waiting = 1'b0;
                return;
            end
            if (!grant_waiting) begin
                grant_first_valid = cycle;
            end
            grant_waiting_tag = bus.gnt_tag;
            if (!bus.gnt_ready) begin
                grant_waiting = 1'b1;
                return;
            end
            grant_waiting = 1'b0;
            board.on_grant(bus.gnt_tag, grant_first_valid);
            if (hold_of[bus.gnt_tag] >= 0)
                due_releases.push_back('{cycle + longint'(hold_of[bus.gnt_tag]), bus.gnt_tag});
        endfunction

        // With scan_mode high the reset reaches the logic without the two
        // synchronizer edges.
        function int clear_edges();
            return bus.scan_mode ? CLEAR_EDGES - 2 : CLEAR_EDGES;
        endfunction

        // outputs are judged only once a reset has acted
        bit lock_started = 1'b0;
        bit bus_started = 1'b0;

        function void lock_edge();
            cycle++;
            board.cycle = cycle;
            lock_started |= !bus.lk_rst_n;
            if (!lock_started)
                return;

            if (!bus.lk_rst_n) begin
                lk_edges = 0;
                acq_ready_seen = 1'b0;
                rel_ready_seen = 1'b0;
                grant_waiting = 1'b0;
                if (bus.acq_ready || bus.rel_ready || bus.gnt_valid)
                    board.error("ready or valid output high while lk_rst_n is low");
            end else begin
                lk_edges++;
                if (lk_edges == 1)
                    crossing_until = cycle + CROSSING_CYCLES;
                if (lk_edges <= clear_edges() && (bus.acq_ready || bus.rel_ready || bus.gnt_valid))
                    board.error($sformatf("ready or valid output high %0d edges after lk_rst_n rose", lk_edges));
                if (bus.rel_ready && !rel_ready_seen)
                    rel_ready_edge = lk_edges;
                acq_ready_seen |= bus.acq_ready;
                rel_ready_seen |= bus.rel_ready;
                if (lk_edges == clear_edges() + READY_SLACK) begin
                    if (!rel_ready_seen)
                        board.error("rel_ready did not rise after the table clear");
                    if (enable_expected && !acq_ready_seen)
                        board.error("acq_ready did not rise after the table clear");
                end
                if (!enable_expected && cycle >= enable_deadline && bus.acq_ready)
                    board.error("acq_ready high after ENABLE was cleared");

                take_grant();
                if (bus.acq_valid && bus.acq_ready)
                    take_acquire();
                if (bus.rel_valid && bus.rel_ready)
                    take_release();
            end

            count_ring[0][cycle % 32] = board.counts.acquires;
            count_ring[1][cycle % 32] = board.counts.releases;
            count_ring[2][cycle % 32] = board.counts.grants;

            if (board.ungranted > 0 && cycle - board.last_grant_cycle > 6000) begin
                board.error("no grant for 6000 cycles with acquires outstanding");
                list_outstanding();
                finish_run();
            end
        endfunction

        // a reset of the lock domain forgets every request, as the scheduler does
        function void lock_reset_seen();
            board.lock_reset();
            acq_queue.delete();
            rel_queue.delete();
            due_releases.delete();
            recent_releases.delete();
            foreach (tag_busy[tag])
                tag_busy[tag] = 1'b0;
            grant_waiting = 1'b0;
        endfunction

        // ------------------------------------------------------------------
        // lock-side drivers, on the falling edge

        bit traffic_on = 1'b0;
        int traffic_rate = 30;
        int probe_share = 0;
        int drop_share = 0;
        int hold_min = 0;
        int hold_max = 20;
        int tag_low = 0;
        int tag_high = 255;
        int fresh_index = 0;
        stripe_t pool[$];

        function void lock_drive();
            for (int index = 0; index < due_releases.size(); ) begin
                if (due_releases[index].due <= cycle) begin
                    if (board.outstanding.exists(int'(due_releases[index].tag)))
                        send_release(int'(due_releases[index].tag));
                    due_releases.delete(index);
                end else begin
                    index++;
                end
            end
            while (recent_releases.size() > 0 && recent_releases[0].release_cycle + 40 < cycle)
                void'(recent_releases.pop_front());

            if (traffic_on && bus.lk_rst_n)
                generate_traffic();

            if (acq_queue.size() > 0 && acq_queue[0].not_before <= cycle + 1) begin
                bus.acq_valid = 1'b1;
                bus.acq_tag = acq_queue[0].tag;
                bus.acq_stripe = acq_queue[0].stripe;
                bus.acq_count = acq_queue[0].count;
            end else begin
                bus.acq_valid = 1'b0;
                bus.acq_tag = 8'($urandom);
                bus.acq_stripe = 22'($urandom);
                bus.acq_count = 2'($urandom);
            end

            if (rel_queue.size() > 0 && rel_queue[0].not_before <= cycle + 1) begin
                bus.rel_valid = 1'b1;
                bus.rel_tag = rel_queue[0].tag;
                bus.rel_stripe = rel_queue[0].stripe;
                bus.rel_count = rel_queue[0].count;
            end else begin
                bus.rel_valid = 1'b0;
                bus.rel_tag = 8'($urandom);
                bus.rel_stripe = 22'($urandom);
                bus.rel_count = 2'($urandom);
            end

            if (grant_force >= 0)
                bus.gnt_ready = grant_force[0];
            else
                bus.gnt_ready = $urandom_range(99) >= grant_stall;
        endfunction

        // ------------------------------------------------------------------
        // requests

        // a stripe of one bank and set, told apart by its entry tag
        function stripe_t stripe_of(int bank, int set, int entry_tag);
            bit [11:0] high;
            bit [7:0] low;
            high = 12'(entry_tag);
            low = 8'(set) ^ high[7:0];
            return {high, low, 2'(bank)};
        endfunction

        function int line_users(stripe_t stripe);
            int users;
            users = 0;
            foreach (board.outstanding[tag]) begin
                for (int index = 0; index <= int'(board.outstanding[tag].count); index++)
                    if (line_of(board.outstanding[tag].stripe(index)) == line_of(stripe))
                        users++;
            end
            foreach (acq_queue[position]) begin
                for (int index = 0; index <= int'(acq_queue[position].count); index++)
                    if (line_of(stripe_at(acq_queue[position].stripe, index)) == line_of(stripe))
                        users++;
            end
            foreach (recent_releases[position]) begin
                for (int index = 0; index <= int'(recent_releases[position].count); index++)
                    if (line_of(recent_releases[position].stripe(index)) == line_of(stripe))
                        users++;
            end
            return users;
        endfunction

        // A range that nobody has used, in sets with bit 7 set, where at most one
        // other request has an entry: an acquire of it is uncontended.
        function stripe_t fresh_stripe(int count);
            stripe_t stripe;
            bit quiet;
            forever begin
                stripe = {4'hF, 8'(fresh_index / 128), 8'(8'h80 + fresh_index % 128), 2'b00};
                fresh_index++;
                quiet = 1'b1;
                for (int index = 0; index <= count; index++)
                    if (line_users(stripe_at(stripe, index)) > 1)
                        quiet = 1'b0;
                if (quiet)
                    return stripe;
            end
        endfunction

        function void send_acquire(int tag, stripe_t stripe, int count, int hold = -1,
                                             bit uncontended = 1'b0, longint at = 0);
            port_word_t word;
            if (tag_busy[tag])
                board.error($sformatf("testbench reused busy tag 0x%02h", tag));
            word.tag = tag_t'(tag);
            word.stripe = stripe;
            word.count = 2'(count);
            word.not_before = at;
            word.uncontended = uncontended && grant_stall == 0 && grant_force != 0;
            word.drop = 1'b0;
            hold_of[tag] = hold;
            tag_busy[tag] = 1'b1;
            acq_queue.push_back(word);
        endfunction

        function void send_release(int tag, longint at = 0);
            port_word_t word;
            lm_request request;
            if (!board.outstanding.exists(tag)) begin
                board.error($sformatf("testbench released tag 0x%02h, which has no request", tag));
                return;
            end
            request = board.outstanding[tag];
            word.tag = tag_t'(tag);
            word.stripe = request.first;
            word.count = request.count;
            word.not_before = at;
            word.uncontended = 1'b0;
            word.drop = 1'b0;
            rel_queue.push_back(word);
        endfunction

        // a release of stripes that nobody holds or waits for
        function void send_drop(int tag, stripe_t stripe, int count, longint at = 0);
            port_word_t word;
            word.tag = tag_t'(tag);
            word.stripe = stripe;
            word.count = 2'(count);
            word.not_before = at;
            word.uncontended = 1'b0;
            word.drop = 1'b1;
            rel_queue.push_back(word);
        endfunction

        function lm_request request_of(int tag);
            for (int index = board.history.size() - 1; index >= 0; index--)
                if (board.history[index].tag == tag_t'(tag))
                    return board.history[index];
            return null;
        endfunction

        // ------------------------------------------------------------------
        // traffic generator

        function int free_tag();
            int span;
            int start;
            int tag;
            span = tag_high - tag_low + 1;
            start = $urandom_range(span - 1);
            for (int step = 0; step < span; step++) begin
                tag = tag_low + (start + step) % span;
                if (!tag_busy[tag])
                    return tag;
            end
            return -1;
        endfunction

        function void build_pool();
            stripe_t stripe;
            pool.delete();
            for (int index = 0; index < 8; index++) begin
                pool.push_back(22'h3FFFF8 + 22'(index));
                pool.push_back(22'(index));
            end
            for (int index = 0; index < 5; index++) begin
                pool.push_back(stripe_of(0, 8'h18, 12'h400 + index));
                pool.push_back(stripe_of(1, 8'h10, 12'h100 + index));
                pool.push_back(stripe_of(2, 8'h2A, 12'h200 + index));
                pool.push_back(stripe_of(3, 8'h3C, 12'h500 + index));
            end
            while (pool.size() < 60) begin
                stripe = stripe_of($urandom_range(3), 8'h50 + $urandom_range(7), 12'h300 + $urandom_range(3));
                pool.push_back(stripe);
            end
        endfunction

        function void generate_traffic();
            int tag;
            int count;
            int hold;
            stripe_t stripe;

            if (acq_queue.size() < 2 && $urandom_range(99) < traffic_rate) begin
                tag = free_tag();
                if (tag >= 0) begin
                    hold = $urandom_range(hold_max, hold_min);
                    count = $urandom_range(3);
                    if ($urandom_range(99) < probe_share) begin
                        send_acquire(tag, fresh_stripe(count), count, hold, 1'b1);
                    end else begin
                        stripe = pool[$urandom_range(pool.size() - 1)];
                        for (int index = 1; index <= count; index++)
                            if (set_of(stripe_at(stripe, index)) >= 128)
                                count = index - 1;
                        send_acquire(tag, stripe, count, hold);
                    end
                end
            end

            if (rel_queue.size() < 3 && $urandom_range(999) < drop_share)
                send_drop($urandom_range(255), stripe_of($urandom_range(3), $urandom_range(255),
                          12'hE00 + $urandom_range(255)), $urandom_range(3));
        endfunction

        // ------------------------------------------------------------------
        // waiting

        task lk_wait(int cycles);
            repeat (cycles) begin
                @(posedge bus.lk_clk);
                #1;
            end
        endtask

        task wait_accepted(int limit = 2000);
            for (int step = 0; step < limit; step++) begin
                if (acq_queue.size() == 0 && rel_queue.size() == 0)
                    return;
                lk_wait(1);
            end
            board.error("queued acquires or releases were not accepted");
        endtask

        task wait_acquired(int tag, int limit = 2000);
            for (int step = 0; step < limit; step++) begin
                if (board.outstanding.exists(tag))
                    return;
                lk_wait(1);
            end
            board.error($sformatf("acquire of tag 0x%02h not accepted within %0d cycles", tag, limit));
        endtask

        task wait_granted(int tag, int limit = 2000);
            for (int step = 0; step < limit; step++) begin
                if (board.outstanding.exists(tag) && board.outstanding[tag].grant_cycle >= 0)
                    return;
                lk_wait(1);
            end
            board.error($sformatf("tag 0x%02h not granted within %0d cycles", tag, limit));
        endtask

        task wait_released(int tag, int limit = 2000);
            for (int step = 0; step < limit; step++) begin
                if (!tag_busy[tag])
                    return;
                lk_wait(1);
            end
            board.error($sformatf("tag 0x%02h not released within %0d cycles", tag, limit));
        endtask

        // every request granted and released, and the block quiet
        task wait_drained(int limit = 8000);
            int step;
            for (step = 0; step < limit; step++) begin
                if (acq_queue.size() == 0 && rel_queue.size() == 0 && due_releases.size() == 0
                        && board.outstanding.num() == 0)
                    break;
                lk_wait(1);
            end
            if (step == limit) begin
                board.error($sformatf("traffic did not drain in %0d cycles: %0d requests outstanding",
                                      limit, board.outstanding.num()));
                list_outstanding();
                finish_run();
            end
            lk_wait(40);
            expect_settled();
        endtask

        function void list_outstanding();
            foreach (board.outstanding[tag])
                $display("  outstanding %s accepted in cycle %0d, granted in cycle %0d", board.outstanding[tag].name(),
                         board.outstanding[tag].accept_cycle, board.outstanding[tag].grant_cycle);
        endfunction

        function void expect_settled();
            if (board.exact && board.pending_predictions() > 0)
                foreach (board.protocol.predicted[index])
                    board.error($sformatf("model granted %s, the block has not", board.protocol.predicted[index].name()));
        endfunction

        function void expect_not_granted(int tag);
            if (board.outstanding.exists(tag) && board.outstanding[tag].grant_cycle >= 0)
                board.error($sformatf("tag 0x%02h granted early", tag));
        endfunction

        function void expect_order(int first_tag, int second_tag);
            lm_request first;
            lm_request second;
            first = request_of(first_tag);
            second = request_of(second_tag);
            if (first == null || second == null || first.grant_cycle < 0 || second.grant_cycle < 0)
                board.error($sformatf("tags 0x%02h and 0x%02h were not both granted", first_tag, second_tag));
            else if (first.grant_cycle >= second.grant_cycle)
                board.error($sformatf("tag 0x%02h granted before tag 0x%02h", second_tag, first_tag));
        endfunction

        // A request that met a full set must not wait beyond the guard and
        // the drain, and once the guard closed the acquire port, nothing is
        // accepted until the request is granted.
        function void expect_guard(lm_request request);
            longint closed;
            if (request.grant_cycle < 0 || request.grant_cycle - request.accept_cycle > STARVATION_BOUND) begin
                board.error($sformatf("%s on a full set not granted within %0d cycles", request.name(),
                                      STARVATION_BOUND));
                return;
            end
            $display("full set: %s granted %0d cycles after its acquire", request.name(),
                     request.grant_cycle - request.accept_cycle);
            closed = request.accept_cycle + GUARD_CYCLES + 16;
            foreach (board.history[index])
                if (board.history[index].accept_cycle > closed && board.history[index].accept_cycle < request.valid_cycle - 3)
                    board.error($sformatf("%s accepted while the retry guard held the port closed",
                                          board.history[index].name()));
        endfunction

        function void expect_accept_gap(int first_tag, int second_tag, int gap);
            lm_request first;
            lm_request second;
            first = request_of(first_tag);
            second = request_of(second_tag);
            if (first == null || second == null)
                board.error($sformatf("tags 0x%02h and 0x%02h were not both accepted", first_tag, second_tag));
            else if (second.accept_cycle - first.accept_cycle != gap)
                board.error($sformatf("tag 0x%02h accepted %0d cycles after tag 0x%02h, not %0d", second_tag,
                                      second.accept_cycle - first.accept_cycle, first_tag, gap));
        endfunction

        // the engine predicts only while each step settles before the next
        task set_exact(bit exact);
            if (exact && !board.exact) begin
                board.protocol.reset();
                board.exact_counts = 1'b0;
            end
            board.exact = exact;
            if (!exact)
                board.exact_counts = 1'b0;
        endtask

        // ------------------------------------------------------------------
        // AHB-Lite master

        function ahb_item transfer(bit write, bit [7:0] address, bit [31:0] data = 0);
            ahb_item item;
            item = new(write, address, data);
            return item;
        endfunction

        int h_edges = 0;
        bit error_first = 1'b0;

        bit data_phase = 1'b0;

        function void bus_edge();
            bus_started |= !bus.hresetn;
            if (!bus_started)
                return;
            if (!bus.hresetn) begin
                crossing_until = cycle + CROSSING_CYCLES;
                h_edges = 0;
                error_first = 1'b0;
                data_phase = 1'b0;
            end else begin
                h_edges++;
                if (data_phase) begin
                    if (bus.hresp && !bus.hreadyout) begin
                        if (error_first)
                            board.error("ERROR response held for more than one wait cycle");
                        error_first = 1'b1;
                    end else if (bus.hresp) begin
                        if (!error_first)
                            board.error("one-cycle ERROR response");
                        error_first = 1'b0;
                    end else if (error_first) begin
                        board.error("ERROR response withdrawn after its first cycle");
                        error_first = 1'b0;
                    end
                end else if (h_edges > 3 && (!bus.hreadyout || bus.hresp)) begin
                    board.error("hreadyout low or hresp high with no transfer in progress");
                end
                if (bus.hready_force || bus.hreadyout)
                    data_phase = bus.hsel && bus.htrans[1];
            end
        endfunction

        function void present(ahb_item item);
            bus.hsel = item.select;
            bus.haddr = item.address;
            bus.htrans = item.trans;
            bus.hwrite = item.write;
            bus.hsize = item.size;
        endfunction

        function void go_idle();
            bus.hsel = 1'b0;
            bus.htrans = IDLE;
            bus.haddr = 8'($urandom);
            bus.hwrite = 1'($urandom);
        endfunction

        // port counts a few cycles before the address phase, and at the end
        function void note_counts(ahb_item item, bit at_end);
            for (int index = 0; index < 3; index++) begin
                if (at_end)
                    item.high[index] = count_ring[index][cycle % 32];
                else
                    item.low[index] = count_ring[index][(cycle - 4) % 32];
            end
        endfunction

        function void completed(ahb_item item);
            item.done = 1'b1;
            item.read_data = bus.hrdata;
            item.error = bus.hresp;
            note_counts(item, 1'b1);
            if ((item.address == CTRL || item.address == STATUS) && item.size == 3'd2 && item.running_edges > 4
                    && item.waits != 0)
                board.error($sformatf("access to 0x%02h took %0d wait states", item.address, item.waits));
            if (item.write && !item.error && item.address == CTRL) begin
                if (item.data[1])
                    board.clear_counts();
                // a control word still crossing delays this one
                if (!item.data[0] && enable_expected) begin
                    enable_expected = 1'b0;
                    if (cycle < crossing_until)
                        enable_deadline = cycle + 1 + ENABLE_CROSSING_CYCLES;
                    else
                        enable_deadline = cycle + 1 + ENABLE_CYCLES;
                end
                if (item.data[0])
                    enable_expected = 1'b1;
                crossing_until = cycle + CROSSING_CYCLES;
            end
        endfunction

        // One process drives the bus and runs batches of transfers back to back,
        // so the long bus task is compiled once rather than at every call.

        ahb_batch ahb_batches[$];

        task serve_bus();
            forever begin
                @(negedge bus.hclk);
                if (ahb_batches.size() > 0) begin
                    ahb_run(ahb_batches[0]);
                    void'(ahb_batches.pop_front());
                end
            end
        endtask

        task ahb_run(ahb_batch batch);
            int next_address;
            int data_index;
            bit taken;

            next_address = 0;
            data_index = -1;
            present(batch.items[0]);
            forever begin
                @(posedge bus.hclk);
                if (!bus.hresetn) begin
                    foreach (batch.items[index])
                        if (!batch.items[index].done)
                            batch.items[index].aborted = 1'b1;
                    go_idle();
                    batch.finished = 1'b1;
                    return;
                end
                taken = bus.hready_force || bus.hreadyout;
                if (taken) begin
                    if (data_index >= 0)
                        completed(batch.items[data_index]);
                    data_index = -1;
                    if (next_address < batch.items.size()) begin
                        note_counts(batch.items[next_address], 1'b0);
                        batch.items[next_address].running_edges = h_edges;
                        if (batch.items[next_address].select && batch.items[next_address].trans[1])
                            data_index = next_address;
                        else
                            batch.items[next_address].done = 1'b1;
                        next_address++;
                    end
                end else if (data_index >= 0) begin
                    batch.items[data_index].waits++;
                    if (batch.items[data_index].waits > AHB_WAIT_LIMIT) begin
                        board.error($sformatf("AHB transfer at 0x%02h held for more than %0d cycles",
                                              batch.items[data_index].address, AHB_WAIT_LIMIT));
                        go_idle();
                        batch.finished = 1'b1;
                        return;
                    end
                end
                if (data_index < 0 && next_address >= batch.items.size()) begin
                    @(negedge bus.hclk);
                    go_idle();
                    batch.finished = 1'b1;
                    return;
                end
                @(negedge bus.hclk);
                if (taken) begin
                    if (next_address < batch.items.size())
                        present(batch.items[next_address]);
                    else
                        go_idle();
                    if (data_index >= 0)
                        bus.hwdata = batch.items[data_index].write ? batch.items[data_index].data : 32'($urandom);
                end
            end
        endtask

        // With at_reset_end the first address phase goes out in the half cycle
        // in which hresetn rises.
        task ahb_submit(ahb_item items[$], bit at_reset_end = 1'b0);
            ahb_batch batch;
            batch = new();
            batch.items = items;
            #1;
            ahb_batches.push_back(batch);
            if (at_reset_end) begin
                @(negedge bus.hclk);
                bus.hresetn = 1'b1;
                bus.hready_force = 1'b1;
                @(negedge bus.hclk);
                bus.hready_force = 1'b0;
            end
            while (!batch.finished)
                @(negedge bus.hclk);
        endtask

        task ahb_one(ahb_item item, bit at_reset_end = 1'b0);
            ahb_item items[$];
            items.push_back(item);
            ahb_submit(items, at_reset_end);
        endtask

        task reg_read(bit [7:0] address, output bit [31:0] data);
            ahb_item item;
            item = new(1'b0, address);
            ahb_one(item);
            if (!item.done || item.error)
                board.error($sformatf("read of 0x%02h did not complete with OKAY", address));
            data = item.read_data;
        endtask

        task reg_write(bit [7:0] address, bit [31:0] data);
            ahb_item item;
            item = new(1'b1, address, data);
            ahb_one(item);
            if (!item.done || item.error)
                board.error($sformatf("write of 0x%02h did not complete with OKAY", address));
        endtask

        task expect_reg(bit [7:0] address, bit [31:0] expected, bit [31:0] mask = '1);
            bit [31:0] data;
            reg_read(address, data);
            if ((data & mask) != (expected & mask))
                board.error($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                                      address, data, expected, mask));
        endtask

        task expect_error(bit write, bit [7:0] address, bit [2:0] size = 3'd2);
            ahb_item item;
            item = new(write, address, 32'h0, size);
            ahb_one(item);
            if (!item.done || !item.error)
                board.error($sformatf("%s of 0x%02h with hsize %0d did not get an ERROR response",
                                      write ? "write" : "read", address, size));
        endtask

        // a counter read while the ports run: between the counts before and after
        task expect_port_count(bit [7:0] address);
            ahb_item item;
            int which;
            which = (address == ACQUIRES) ? 0 : (address == RELEASES) ? 1 : 2;
            item = new(1'b0, address);
            ahb_one(item);
            if (!item.done || item.error)
                board.error($sformatf("read of 0x%02h did not complete with OKAY", address));
            else if (item.read_data < item.low[which] || item.read_data > item.high[which])
                board.error($sformatf("register 0x%02h reads %0d during traffic, outside %0d to %0d",
                                      address, item.read_data, item.low[which], item.high[which]));
        endtask

        // every register against the model, with the block idle
        task check_counters();
            lm_counters model;
            bit [31:0] waits;
            bit [31:0] replays;
            bit [31:0] retries;
            bit [31:0] peak;
            bit [31:0] last_drop;

            lk_wait(20);
            model = board.protocol.counts;
            expect_reg(ACQUIRES, 32'(board.counts.acquires));
            expect_reg(RELEASES, 32'(board.counts.releases));
            expect_reg(GRANTS, 32'(board.counts.grants));
            expect_reg(DROPPED, 32'(board.counts.dropped));
            reg_read(LAST_DROP, last_drop);
            if (board.counts.dropped == 0 || board.drop_exact) begin
                if (last_drop != board.counts.last_drop)
                    board.error($sformatf("LAST_DROP reads 0x%08h, expected 0x%08h", last_drop, board.counts.last_drop));
            end else if (last_drop[7:0] != board.counts.last_drop[7:0] || last_drop[31:30] != 0
                    || !in_range(board.last_drop_first, board.last_drop_count, last_drop[29:8])) begin
                board.error($sformatf("LAST_DROP reads 0x%08h, not a stripe of the last dropped release", last_drop));
            end

            reg_read(WAITS, waits);
            reg_read(REPLAYS, replays);
            reg_read(RETRIES, retries);
            reg_read(PEAK_WAITERS, peak);
            if (board.exact && board.exact_counts) begin
                if (board.counts.dropped != model.dropped)
                    board.error($sformatf("model dropped %0d stripes, the testbench counted %0d", model.dropped,
                                          board.counts.dropped));
                if (waits != 32'(model.waits))
                    board.error($sformatf("WAITS reads %0d, expected %0d", waits, model.waits));
                if (replays != 32'(model.replays))
                    board.error($sformatf("REPLAYS reads %0d, expected %0d", replays, model.replays));
                if (retries != 32'(model.retries))
                    board.error($sformatf("RETRIES reads %0d, expected %0d", retries, model.retries));
                // The model returns a slot as soon as a release settles, the
                // block only when the woken waiter is granted.
                if (board.peak_exact && peak != 32'(model.peak_waiters))
                    board.error($sformatf("PEAK_WAITERS reads %0d, expected %0d", peak, model.peak_waiters));
                if (!board.peak_exact && (peak < 32'(model.peak_waiters) || peak > 32'(board.peak_ungranted)))
                    board.error($sformatf("PEAK_WAITERS reads %0d, outside %0d to %0d", peak, model.peak_waiters,
                                          board.peak_ungranted));
                expect_reg(WAITERS, 32'(model.waiters));
            end else if (board.outstanding.num() == 0) begin
                // every wait and every retry ends in exactly one replay
                if (replays != waits + retries)
                    board.error($sformatf("REPLAYS reads %0d, WAITS %0d and RETRIES %0d", replays, waits, retries));
                if (waits < 32'(board.chained_count()))
                    board.error($sformatf("WAITS reads %0d, but %0d acquires found their stripe locked", waits,
                                          board.chained_count()));
                if (peak < 32'(board.peak_lower_bound()) || peak > 32'(board.peak_ungranted))
                    board.error($sformatf("PEAK_WAITERS reads %0d, outside %0d to %0d", peak, board.peak_lower_bound(),
                                          board.peak_ungranted));
                expect_reg(WAITERS, 0);
            end
        endtask

        task clear_counters();
            lk_wait(10);
            reg_write(CTRL, {30'b0, 1'b1, enable_expected});
            expect_reg(CTRL, {31'b0, enable_expected});
            board.exact_counts = board.exact;
            if (board.exact)
                board.protocol.reset();
        endtask

        // ------------------------------------------------------------------
        // resets

        task lock_reset(int cycles);
            lk_wait(1);
            bus.lk_rst_n = 1'b0;
            lk_wait(cycles);
            bus.lk_rst_n = 1'b1;
        endtask

        // Both domains start in reset. Each leaves it with an access waiting in
        // its first cycle: a STATUS read on the bus, and an acquire and a dropped
        // release on the lock ports.
        task start_up();
            ahb_item item;

            @(posedge bus.lk_clk);
            #1;
            bus.lk_rst_n = 1'b0;
            bus.hresetn = 1'b0;
            repeat (3) @(negedge bus.hclk);
            item = new(1'b0, STATUS);
            ahb_one(item, 1'b1);
            if (!item.done || item.error || item.read_data != 32'h2)
                board.error($sformatf("STATUS in the first cycle after hresetn reads 0x%08h", item.read_data));
            expect_reg(ACQUIRES, 0);

            lk_wait(6);
            bus.lk_rst_n = 1'b1;
            send_acquire(8'hFF, fresh_stripe(3), 3, 0, 1'b1);
            send_drop(8'hA5, 22'h2AAAA8, 0);
            lk_wait(120);
            expect_reg(STATUS, 32'h0);
            expect_reg(GRANTS, 0);
            wait_drained();
            expect_reg(STATUS, 32'h1);
        endtask

        // ------------------------------------------------------------------
        // the end of a run

        function void start_case(string name);
            board.case_name = name;
            $display("cycle %0d: %s", cycle, name);
        endfunction

        function void finish_run();
            if (board.probe_count > 0) begin
                $display("FIGURE grant_latency_min %0d", board.latency_min);
                $display("FIGURE grant_latency_max %0d", board.latency_max);
            end
            $display("%s: %0d acquires, %0d of them uncontended, %0d grants, %0d errors", test_name,
                     board.next_id, board.probe_count, board.counts.grants, board.errors);
            if (board.errors == 0)
                $display("BENCH PASS");
            else
                $display("BENCH FAIL");
            $finish;
        endfunction

        // ------------------------------------------------------------------
        // workload: sustained traffic without collisions

        task test_workload();
            stripe_t next_stripe;
            longint start_cycle;
            longint start_count;
            longint window;
            int tag;
            int count;
            real rate;

            next_stripe = 22'h100000;
            window = 4000;
            for (int step = 0; step < 200 + window + 100; step++) begin
                while (acq_queue.size() < 3) begin
                    tag = free_tag();
                    if (tag < 0)
                        break;
                    count = $urandom_range(3);
                    send_acquire(tag, next_stripe, count, $urandom_range(3), 1'b1);
                    next_stripe += 22'(count + 1 + $urandom_range(2));
                end
                if (step == 200) begin
                    start_cycle = cycle;
                    start_count = board.counts.acquires + board.counts.releases;
                end
                if (step == 200 + window) begin
                    rate = real'(board.counts.acquires + board.counts.releases - start_count) / real'(cycle - start_cycle);
                    $display("FIGURE requests_per_cycle %0.4f", rate);
                end
                lk_wait(1);
            end
            wait_drained();
            check_counters();

            for (int period = 4; period <= 16; period++)
                lone_releases(period);
        endtask

        // Acquires in every cycle and one release every period cycles. The
        // issue slots must all be used, so the ports take one request per
        // cycle.
        task lone_releases(int period);
            int held[$];
            int tag;
            int window;
            longint start_cycle;
            longint start_count;
            longint taken;
            longint cycles;

            for (int index = 0; index < 16; index++) begin
                tag = free_tag();
                send_acquire(tag, fresh_stripe(0), 0, -1, 1'b1);
                held.push_back(tag);
            end
            foreach (held[index])
                wait_granted(held[index]);

            window = 10 * period;
            lone_steps(period, 2 * period, held);
            start_cycle = cycle;
            start_count = board.counts.acquires + board.counts.releases;
            lone_steps(period, window, held);
            taken = board.counts.acquires + board.counts.releases - start_count;
            cycles = cycle - start_cycle;
            $display("lone release every %0d cycles: %0d requests in %0d cycles", period, taken, cycles);
            if (taken < cycles - 1)
                board.error($sformatf("with a release every %0d cycles the ports took %0d requests in %0d cycles",
                                      period, taken, cycles));

            wait_accepted();
            foreach (board.outstanding[tag]) begin
                wait_granted(tag);
                send_release(tag);
            end
            wait_drained();
        endtask

        task lone_steps(int period, int steps, ref int held[$]);
            int tag;
            int count;
            for (int step = 0; step < steps; step++) begin
                while (acq_queue.size() < 3) begin
                    tag = free_tag();
                    count = $urandom_range(3);
                    send_acquire(tag, fresh_stripe(count), count, -1, 1'b1);
                end
                if (step % period == 0)
                    send_release(held.pop_front(), cycle + 1);
                lk_wait(1);
            end
        endtask

        // ------------------------------------------------------------------
        // ordering: operations that meet in the pipeline

        task test_ordering();
            stripe_t stripe;
            stripe_t set_stripes[3];
            lm_request holder;
            longint at;

            start_case("review finding 1: an acquire and a release accepted together");
            for (int count = 0; count < 4; count++) begin
                send_acquire(8'h10, fresh_stripe(count), count, -1, 1'b1);
                wait_granted(8'h10);
                holder = board.outstanding[8'h10];
                lk_wait(3);
                at = cycle + 2;
                send_acquire(8'h11, fresh_stripe(3 - count), 3 - count, 0, 1'b1, at);
                send_release(8'h10, at);
                wait_drained();
                if (request_of(8'h11).accept_cycle != holder.release_cycle)
                    board.error("acquire and release were not accepted in one cycle");
            end

            start_case("the same, on one stripe and on overlapping ranges");
            for (int count = 0; count < 3; count++) begin
                stripe = stripe_of(count, 5, 1);
                send_acquire(8'h12, stripe, count, -1, 1'b1);
                wait_granted(8'h12);
                lk_wait(3);
                at = cycle + 2;
                send_acquire(8'h13, stripe + 22'(count), 2 - count, 2, 1'b0, at);
                send_release(8'h12, at);
                wait_drained();
                expect_order(8'h12, 8'h13);
            end

            start_case("review finding 1: uncontended acquires beside pending replays");
            stripe = stripe_of(2, 7, 3);
            send_acquire(8'h20, stripe, 0, -1, 1'b1);
            wait_granted(8'h20);
            for (int index = 0; index < 4; index++)
                send_acquire(8'h21 + index, stripe, 0, 3);
            send_acquire(8'h25, stripe - 1, 2, 3);
            wait_accepted();
            lk_wait(20);
            at = cycle + 4;
            send_release(8'h20, at);
            for (int step = 0; step < 40; step++)
                send_acquire(8'h40 + step, fresh_stripe(step % 4), step % 4, 1 + step % 3, 1'b1, at - 2 + step);
            wait_drained();
            for (int index = 0; index < 3; index++)
                expect_order(8'h21 + index, 8'h22 + index);
            check_counters();
            clear_counters();

            start_case("review finding 2: one stripe and one set, acquires 1 to 5 cycles apart");
            for (int distance = 1; distance <= 5; distance++) begin
                stripe = stripe_of(distance % 4, 8 + distance, 4);
                at = cycle + 3;
                send_acquire(8'h50, stripe, 0, -1, 1'b1, at);
                send_acquire(8'h51, stripe, 0, -1, 1'b0, at + distance);
                lk_wait(30);
                expect_accept_gap(8'h50, 8'h51, distance);
                expect_not_granted(8'h51);
                send_release(8'h50);
                wait_granted(8'h51);
                send_release(8'h51);
                wait_drained();

                stripe = stripe_of(0, 16 + distance, 5);
                at = cycle + 3;
                send_acquire(8'h52, stripe, 2, -1, 1'b1, at);
                send_acquire(8'h53, stripe + 2, 1, -1, 1'b0, at + distance);
                lk_wait(30);
                expect_not_granted(8'h53);
                send_release(8'h52);
                wait_granted(8'h53);
                send_release(8'h53);
                wait_drained();

                // on one set, then on the stripes of the pipeline model
                for (int variant = 0; variant < 2; variant++) begin
                    set_stripes[0] = variant == 0 ? stripe_of(distance % 4, 24 + distance, 1) : 22'h01FFFD;
                    set_stripes[1] = variant == 0 ? stripe_of(distance % 4, 24 + distance, 2) : 22'h05FFFD;
                    set_stripes[2] = variant == 0 ? stripe_of(distance % 4, 24 + distance, 3) : 22'h020001;
                    at = cycle + 3;
                    send_acquire(8'h54, set_stripes[0], 0, -1, 1'b1, at);
                    send_acquire(8'h55, set_stripes[1], 0, -1, 1'b1, at + distance);
                    send_acquire(8'h56, set_stripes[2], 0, -1, 1'b0, at + distance + 1);
                    send_acquire(8'h57, set_stripes[0], 0, -1, 1'b0, at + distance + 2);
                    lk_wait(40);
                    expect_accept_gap(8'h54, 8'h57, distance + 2);
                    send_release(8'h54);
                    wait_granted(8'h57);
                    lk_wait(40);
                    expect_not_granted(8'h56);
                    send_release(8'h55);
                    wait_granted(8'h56);
                    send_release(8'h57);
                    send_release(8'h56);
                    wait_drained();
                end
            end
            check_counters();
            clear_counters();

            start_case("review finding 3 and second review 1: a release waking a waiter, with acquires of the stripe 1 to 10 cycles behind it");
            board.peak_exact = 1'b0;
            for (int distance = 1; distance <= 10; distance++) begin
                for (int waiters = 1; waiters <= 2; waiters++) begin
                    stripe = distance % 2 == 1 ? 22'h000100 : stripe_of(distance % 4, 40 + distance, 6);
                    send_acquire(8'h60, stripe, 0, -1, 1'b1);
                    wait_granted(8'h60);
                    send_acquire(8'h61, stripe, 0, 4);
                    if (waiters == 2)
                        send_acquire(8'h62, stripe, 0, 4);
                    wait_accepted();
                    lk_wait(20);
                    at = cycle + 2;
                    send_release(8'h60, at);
                    send_acquire(8'h63, stripe, 0, 4, 1'b0, at + distance);
                    send_acquire(8'h64, stripe - 1, 1, 4, 1'b0, at + distance + 1);
                    send_acquire(8'h65, stripe, 1, 4, 1'b0, at + distance + 2);
                    wait_drained();
                    if (waiters == 2)
                        expect_order(8'h61, 8'h62);
                    expect_order(8'h61, 8'h63);
                    expect_order(8'h63, 8'h64);
                    expect_order(8'h64, 8'h65);
                end
            end
            check_counters();
            clear_counters();

            start_case("six waiters on one stripe, granted first in, first out");
            stripe = stripe_of(1, 60, 7);
            send_acquire(8'h70, stripe, 0, -1, 1'b1);
            wait_granted(8'h70);
            for (int index = 0; index < 6; index++)
                send_acquire(8'h71 + index, stripe, 0, -1);
            wait_accepted();
            lk_wait(30);
            send_release(8'h70);
            for (int index = 0; index < 6; index++) begin
                wait_granted(8'h71 + index);
                lk_wait(20);
                send_release(8'h71 + index);
            end
            wait_drained();

            start_case("a held stripe in the middle of a range: the stripes above stay free");
            stripe = stripe_of(0, 62, 8);
            send_acquire(8'h78, stripe + 1, 0, -1, 1'b1);
            wait_granted(8'h78);
            send_acquire(8'h79, stripe, 2, -1);
            wait_accepted();
            lk_wait(20);
            send_acquire(8'h7A, stripe + 2, 0, -1, 1'b1);
            wait_granted(8'h7A);
            send_acquire(8'h7B, stripe, 0, -1);
            wait_accepted();
            lk_wait(20);
            send_release(8'h78);
            lk_wait(40);
            expect_not_granted(8'h79);
            send_release(8'h7A);
            wait_granted(8'h79);
            lk_wait(20);
            expect_not_granted(8'h7B);
            send_release(8'h79);
            wait_granted(8'h7B);
            send_release(8'h7B);
            wait_drained();

            start_case("chains on ranges that wrap from 0x3FFFFF to 0");
            send_acquire(8'h80, 22'h3FFFFE, 3, -1, 1'b1);
            wait_granted(8'h80);
            send_acquire(8'h81, 22'h000000, 0, -1);
            send_acquire(8'h82, 22'h3FFFFF, 1, -1);
            send_acquire(8'h83, 22'h000001, 1, -1);
            wait_accepted();
            lk_wait(20);
            send_release(8'h80);
            wait_granted(8'h81);
            wait_granted(8'h83);
            lk_wait(30);
            expect_not_granted(8'h82);
            send_release(8'h81);
            wait_granted(8'h82);
            send_release(8'h83);
            send_release(8'h82);
            wait_drained();
            check_counters();
            clear_counters();

            start_case("a release one to four cycles behind an acquire of its stripe: the order is free, so the waiter counts are not fixed");
            for (int distance = 1; distance <= 4; distance++) begin
                stripe = stripe_of(3, 70 + distance, 9);
                send_acquire(8'h90, stripe, 0, -1, 1'b1);
                wait_granted(8'h90);
                lk_wait(3);
                at = cycle + 2;
                send_acquire(8'h91, stripe, 0, 2, 1'b0, at);
                send_release(8'h90, at + distance);
                wait_drained();
                expect_order(8'h90, 8'h91);
            end
            board.exact_counts = 1'b0;
            check_counters();
        endtask

        // ------------------------------------------------------------------
        // resources: waiter slots, the wake queue and the grant queue

        task test_resources();
            stripe_t stripe;
            lm_request waker;
            longint released;
            stripe_t first_range;
            stripe_t second_range;
            lm_request request;
            int accepted;
            longint last_grant;

            start_case("review finding 4: more than 512 waits since reset");
            stripe = stripe_of(2, 3, 10);
            for (int round = 0; round < 34; round++) begin
                send_acquire(8'h01, stripe, 0, -1, 1'b1);
                wait_granted(8'h01);
                for (int index = 0; index < 16; index++)
                    send_acquire(8'h10 + index, stripe, 0, 1 + index % 3);
                wait_accepted();
                lk_wait(10);
                send_release(8'h01);
                wait_drained();
            end
            check_counters();

            start_case("then a burst of acquires on one held stripe");
            send_acquire(8'h01, stripe, 0, -1, 1'b1);
            wait_granted(8'h01);
            for (int index = 0; index < 48; index++)
                send_acquire(8'h20 + index, stripe, 0, -1);
            wait_accepted();
            lk_wait(20);
            check_counters();
            send_release(8'h01);
            for (int index = 0; index < 48; index++) begin
                wait_granted(8'h20 + index);
                send_release(8'h20 + index);
            end
            wait_drained();
            check_counters();
            clear_counters();

            start_case("bursts that take their slots from the free list");
            for (int round = 0; round < 3; round++) begin
                send_acquire(8'h01, stripe, 0, -1, 1'b1);
                wait_granted(8'h01);
                for (int index = 0; index < 200; index++)
                    send_acquire(8'h20 + index, stripe, 0, 1 + index % 2);
                wait_accepted();
                lk_wait(20);
                check_counters();
                send_release(8'h01);
                wait_drained();
            end
            check_counters();
            clear_counters();

            start_case("waiters join one chain from the free list while another chain drains");
            board.peak_exact = 1'b0;
            second_range = stripe_of(1, 3, 10);
            send_acquire(8'h01, stripe, 0, -1, 1'b1);
            send_acquire(8'h02, second_range, 0, -1, 1'b1);
            wait_granted(8'h01);
            wait_granted(8'h02);
            for (int index = 0; index < 100; index++)
                send_acquire(8'h20 + index, stripe, 0, 1);
            wait_accepted();
            lk_wait(20);
            send_release(8'h01);
            for (int index = 0; index < 100; index++)
                send_acquire(8'h84 + index, second_range, 0, 1);
            wait_accepted();
            lk_wait(20);
            send_release(8'h02);
            wait_drained();
            check_counters();
            clear_counters();

            start_case("a waiter in one bank while wakes in another bank never stop");
            board.peak_exact = 1'b0;
            send_acquire(8'h01, stripe_of(3, 8'h31, 9), 0, -1, 1'b1);
            wait_granted(8'h01);
            send_acquire(8'h02, stripe_of(3, 8'h31, 9), 0, 0);
            wait_accepted();
            looping = 1'b1;
            for (int index = 0; index < 32; index++) begin
                fork
                    automatic int tag = 8'h10 + index;
                    looper(tag, stripe_of(0, 8'h30 + tag / 2 % 16, 9));
                join_none
            end
            lk_wait(200);
            send_release(8'h01);
            wait_released(8'h01);
            waker = request_of(8'h02);
            released = cycle;
            wait_granted(8'h02, WAKE_BOUND);
            if (waker.grant_cycle >= 0)
                $display("wake in bank 3 granted %0d cycles after its release", waker.grant_cycle - released);
            looping = 1'b0;
            wait_drained();
            check_counters();
            clear_counters();

            start_case("review finding 5: a four-stripe release with four waiters, and at once another waking release");
            first_range = stripe_of(0, 12, 11);
            second_range = stripe_of(0, 13, 11);
            send_acquire(8'h02, first_range, 3, -1, 1'b1);
            send_acquire(8'h07, second_range, 3, -1, 1'b1);
            wait_granted(8'h02);
            wait_granted(8'h07);
            for (int index = 0; index < 4; index++) begin
                send_acquire(8'h03 + index, first_range + 22'(index), index == 3 ? 1 : 0, 2);
                send_acquire(8'h08 + index, second_range + 22'(index), 0, 2);
            end
            wait_accepted();
            lk_wait(30);
            send_release(8'h02);
            send_release(8'h07);
            wait_drained();
            check_counters();
            clear_counters();

            start_case("the grant queue full: acq_ready stays low");
            grant_force = 0;
            for (int index = 0; index < 20; index++)
                send_acquire(8'hA0 + index, fresh_stripe(index % 4), index % 4, 1);
            lk_wait(150);
            accepted = 20 - acq_queue.size();
            if (accepted < 1 || accepted > 8)
                board.error($sformatf("%0d acquires accepted with gnt_ready low, the grant queue holds 8", accepted));
            if (bus.acq_ready)
                board.error("acq_ready high with the grant queue full");
            grant_force = 1;
            wait_drained();
            last_grant = 0;
            for (int index = 0; index < 20; index++) begin
                request = request_of(8'hA0 + index);
                if (request.grant_cycle <= last_grant)
                    board.error("grants of uncontended acquires left out of order");
                last_grant = request.grant_cycle;
            end

            start_case("a woken waiter that needs a place in the full grant queue");
            stripe = stripe_of(1, 14, 12);
            send_acquire(8'h30, stripe, 0, -1, 1'b1);
            wait_granted(8'h30);
            send_acquire(8'h31, stripe, 1, 2);
            wait_accepted();
            lk_wait(10);
            grant_force = 0;
            for (int index = 0; index < 10; index++)
                send_acquire(8'hC0 + index, fresh_stripe(0), 0, 1);
            lk_wait(40);
            send_release(8'h30);
            lk_wait(100);
            expect_not_granted(8'h31);
            grant_force = 1;
            wait_drained();
            check_counters();

            start_case("gnt_ready toggling under uncontended traffic: grants in accept order");
            set_exact(1'b0);
            grant_force = -1;
            grant_stall = 50;
            probe_share = 100;
            traffic_rate = 60;
            hold_min = 0;
            hold_max = 6;
            board.forget_history();
            traffic_on = 1'b1;
            lk_wait(1500);
            traffic_on = 1'b0;
            wait_drained();
            grant_stall = 0;
            last_grant = 0;
            foreach (board.history[index]) begin
                if (board.history[index].grant_cycle <= last_grant)
                    board.error($sformatf("grant of %s left out of order", board.history[index].name()));
                last_grant = board.history[index].grant_cycle;
            end
            check_counters();
        endtask

        // ------------------------------------------------------------------
        // full sets

        bit looping = 1'b0;

        task looper(int tag, stripe_t stripe);
            while (looping) begin
                send_acquire(tag, stripe, 0, -1);
                wait_granted(tag, 4000);
                lk_wait(8);
                send_release(tag);
                wait_released(tag);
                lk_wait(2);
            end
        endtask

        // Acquires its range again a few cycles after each release transfers,
        // with the release due a few cycles after each grant.
        task cycler(int tag, stripe_t stripe, int count, int hold_min, int hold_max, int gap_min, int gap_max);
            while (looping) begin
                send_acquire(tag, stripe, count, $urandom_range(hold_max, hold_min));
                while (tag_busy[tag])
                    lk_wait(1);
                lk_wait($urandom_range(gap_max, gap_min));
            end
        endtask

        // every request of the tags since the given cycle was granted within
        // the bound, and each tag was granted at least once
        function void expect_bounded_waits(int tags[$], longint since, int bound);
            int grants[int];
            longint longest;
            longint wait_cycles;
            longest = 0;
            foreach (tags[index])
                grants[tags[index]] = 0;
            foreach (board.history[index]) begin
                if (board.history[index].accept_cycle < since || !grants.exists(int'(board.history[index].tag)))
                    continue;
                if (board.history[index].grant_cycle < 0)
                    wait_cycles = cycle - board.history[index].accept_cycle;
                else
                    wait_cycles = board.history[index].grant_cycle - board.history[index].accept_cycle;
                if (board.history[index].grant_cycle >= 0)
                    grants[int'(board.history[index].tag)]++;
                if (wait_cycles > longest)
                    longest = wait_cycles;
                if (wait_cycles > bound)
                    board.error($sformatf("%s accepted in cycle %0d waited %0d cycles, over %0d",
                                          board.history[index].name(), board.history[index].accept_cycle,
                                          wait_cycles, bound));
            end
            foreach (grants[tag]) begin
                if (grants[tag] == 0)
                    board.error($sformatf("tag 0x%02h never granted", tag));
                $display("full set: tag 0x%02h granted %0d times", tag, grants[tag]);
            end
            $display("full set: longest wait %0d cycles", longest);
        endfunction

        task test_full_sets();
            lm_request request;
            int holder;
            int tags[$];
            longint since;

            start_case("review finding 6: five acquires against one full set, in each bank");
            for (int bank = 0; bank < 4; bank++) begin
                send_acquire(8'h01, stripe_of(bank, 8'h21, 1), 0, -1, 1'b1);
                send_acquire(8'h02, stripe_of(bank, 8'h21, 2), 0, -1, 1'b1);
                wait_granted(8'h01);
                wait_granted(8'h02);
                for (int index = 0; index < 4; index++)
                    send_acquire(8'h10 + index, stripe_of(bank, 8'h21, 3 + index), 0, -1);
                send_acquire(8'h14, stripe_of(bank, 8'h21, 7) - 1, 1, -1);
                wait_accepted();
                lk_wait(40);
                send_release(8'h01);
                for (int index = 0; index < 5; index++) begin
                    wait_granted(8'h10 + index);
                    lk_wait(60);
                    for (int later = index + 1; later < 5; later++)
                        expect_not_granted(8'h10 + later);
                    if (index < 4)
                        send_release(8'h10 + index);
                end
                send_release(8'h02);
                send_release(8'h14);
                wait_drained();
                check_counters();
                clear_counters();
            end

            start_case("review finding 7: waiters on stripes and on one full set together");
            send_acquire(8'h01, 22'h01FFFF, 0, -1, 1'b1);
            send_acquire(8'h05, 22'h05FFFF, 0, -1, 1'b1);
            wait_granted(8'h01);
            wait_granted(8'h05);
            send_acquire(8'h11, 22'h01FFFF, 2, -1);
            send_acquire(8'h14, 22'h05FFFF, 2, -1);
            send_acquire(8'h12, 22'h01FFFD, 2, -1);
            send_acquire(8'h13, 22'h05FFFD, 2, -1);
            wait_accepted();
            lk_wait(40);
            send_release(8'h01);
            wait_granted(8'h12);
            lk_wait(60);
            send_release(8'h05);
            wait_granted(8'h13);
            lk_wait(60);
            expect_not_granted(8'h11);
            expect_not_granted(8'h14);
            send_release(8'h12);
            wait_granted(8'h11);
            lk_wait(60);
            expect_not_granted(8'h14);
            send_release(8'h13);
            wait_granted(8'h14);
            send_release(8'h11);
            send_release(8'h14);
            wait_drained();
            check_counters();
            clear_counters();

            start_case("a woken waiter meets a full set and hands its stripe to the next waiter");
            send_acquire(8'h01, 22'h01FFFD, 0, -1, 1'b1);
            send_acquire(8'h02, 22'h05FFFD, 0, -1, 1'b1);
            send_acquire(8'h03, 22'h020000, 0, -1, 1'b1);
            wait_granted(8'h01);
            wait_granted(8'h02);
            wait_granted(8'h03);
            send_acquire(8'h04, 22'h020000, 1, -1);
            send_acquire(8'h05, 22'h020000, 0, -1);
            wait_accepted();
            lk_wait(30);
            send_release(8'h03);
            wait_granted(8'h05);
            lk_wait(60);
            expect_not_granted(8'h04);
            send_release(8'h01);
            lk_wait(60);
            expect_not_granted(8'h04);
            send_release(8'h05);
            wait_granted(8'h04);
            send_release(8'h04);
            send_release(8'h02);
            wait_drained();
            check_counters();
            clear_counters();

            start_case("a retry across the wrap, and a replay that hands back wrapped stripes");
            send_acquire(8'h01, stripe_of(1, 0, 1), 0, -1, 1'b1);
            send_acquire(8'h02, stripe_of(1, 0, 2), 0, -1, 1'b1);
            wait_granted(8'h01);
            wait_granted(8'h02);
            send_acquire(8'h03, 22'h3FFFFF, 2, -1);
            wait_accepted();
            lk_wait(30);
            send_acquire(8'h04, 22'h3FFFFF, 0, -1, 1'b1);
            wait_granted(8'h04);
            lk_wait(20);
            send_release(8'h01);
            lk_wait(60);
            expect_not_granted(8'h03);
            send_release(8'h04);
            wait_granted(8'h03);
            send_release(8'h03);
            wait_released(8'h03);
            lk_wait(40);

            send_acquire(8'h05, 22'h000000, 0, -1, 1'b1);
            wait_granted(8'h05);
            send_acquire(8'h06, 22'h3FFFFE, 3, -1);
            wait_accepted();
            lk_wait(20);
            send_acquire(8'h07, 22'h000000, 0, 4);
            send_acquire(8'h01, stripe_of(1, 0, 1), 0, -1, 1'b1);
            wait_granted(8'h01);
            lk_wait(20);
            send_release(8'h05);
            wait_granted(8'h07);
            lk_wait(60);
            expect_not_granted(8'h06);
            send_release(8'h01);
            wait_granted(8'h06);
            send_release(8'h06);
            send_release(8'h02);
            wait_drained();
            check_counters();
            clear_counters();

            start_case("second review 2: twenty requests on one full set, releases going on");
            set_exact(1'b0);
            send_acquire(8'h01, stripe_of(2, 8'h33, 1), 0, -1, 1'b1);
            send_acquire(8'h02, stripe_of(2, 8'h33, 2), 0, -1, 1'b1);
            wait_granted(8'h01);
            wait_granted(8'h02);
            for (int index = 0; index < 20; index++)
                send_acquire(8'h20 + index, stripe_of(2, 8'h33, 3 + index), index % 2, 5 + index % 7);
            wait_accepted();
            lk_wait(60);
            send_release(8'h01);
            lk_wait(30);
            send_release(8'h02);
            wait_drained();
            check_counters();

            start_case("a retry overtaken at every freed way until the guard closes the acquire port");
            send_acquire(8'h01, 22'h01FFFD, 0, -1, 1'b1);
            send_acquire(8'h02, 22'h05FFFD, 0, -1, 1'b1);
            wait_granted(8'h01);
            wait_granted(8'h02);
            send_acquire(8'h03, 22'h020001, 0, -1);
            wait_acquired(8'h03);
            request = board.outstanding[8'h03];
            holder = 8'h01;
            while (request.grant_cycle < 0 && cycle < request.accept_cycle + STARVATION_BOUND) begin
                lk_wait(6);
                if (board.outstanding.exists(holder) && board.outstanding[holder].grant_cycle >= 0 && !tag_busy[5 - holder]) begin
                    send_acquire(5 - holder, 22'h01FFFD, 0, -1, 1'b0, cycle + 2);
                    send_release(holder, cycle + 2);
                    holder = 5 - holder;
                end
            end
            expect_guard(request);
            send_release(8'h03);
            send_release(8'h02);
            wait_granted(holder);
            send_release(holder);
            wait_drained();

            start_case("second review 4: two pairs keep two stripes of a set busy, and a fifth requester needs the third");
            looping = 1'b1;
            fork
                looper(8'h01, stripe_of(3, 8'h44, 1));
                looper(8'h02, stripe_of(3, 8'h44, 1));
                looper(8'h03, stripe_of(3, 8'h44, 2));
                looper(8'h04, stripe_of(3, 8'h44, 2));
            join_none
            lk_wait(100);
            send_acquire(8'h05, stripe_of(3, 8'h44, 3), 0, -1);
            wait_acquired(8'h05);
            request = board.outstanding[8'h05];
            wait_granted(8'h05, STARVATION_BOUND + 10);
            expect_guard(request);
            looping = 1'b0;
            send_release(8'h05);
            wait_drained();
            check_counters();

            // Sets 232 of banks 2 and 3 stay full most of the time. Tag 0x45
            // meets the full set at 0x0c8323 after each restart, and used to
            // join a chain on 0x0c8322 between guard holds for ever.
            start_case("second review 4: seven requesters on two full sets, each restarting two cycles after its release");
            set_exact(1'b0);
            looping = 1'b1;
            since = cycle;
            tags = '{8'h40, 8'h41, 8'h42, 8'h43, 8'h44, 8'h45, 8'h46};
            fork
                cycler(8'h40, 22'h0a19bb, 1, 12, 12, 2, 2);
                cycler(8'h41, 22'h0b4cee, 3, 12, 12, 2, 2);
                cycler(8'h42, 22'h0c8322, 1, 12, 12, 2, 2);
                cycler(8'h43, 22'h0a19b8, 3, 12, 12, 2, 2);
                cycler(8'h44, 22'h0b4cef, 3, 12, 12, 2, 2);
                cycler(8'h45, 22'h0c8322, 3, 12, 12, 2, 2);
                cycler(8'h46, 22'h0a19ba, 2, 12, 12, 2, 2);
            join_none
            lk_wait(FULL_SET_RUN);
            expect_bounded_waits(tags, since, STARVATION_BOUND);
            looping = 1'b0;
            wait_drained();
            check_counters();

            // Two stripes of bank 1, set 0x66 pass between three requesters
            // each, so the set is full, and four requesters need the third.
            start_case("second review 4: four requesters on a third stripe of a set that two busy stripes keep full");
            looping = 1'b1;
            since = cycle;
            tags = '{8'h50, 8'h51, 8'h52, 8'h53, 8'h54, 8'h55, 8'h56, 8'h57, 8'h58, 8'h59};
            fork
                cycler(8'h50, stripe_of(1, 8'h66, 1), 0, 2, 6, 2, 6);
                cycler(8'h51, stripe_of(1, 8'h66, 1), 0, 2, 6, 2, 6);
                cycler(8'h52, stripe_of(1, 8'h66, 1), 0, 2, 6, 2, 6);
                cycler(8'h53, stripe_of(1, 8'h66, 2), 0, 2, 6, 2, 6);
                cycler(8'h54, stripe_of(1, 8'h66, 2), 0, 2, 6, 2, 6);
                cycler(8'h55, stripe_of(1, 8'h66, 2), 0, 2, 6, 2, 6);
                cycler(8'h56, stripe_of(1, 8'h66, 3) - 1, 1, 2, 6, 2, 6);
                cycler(8'h57, stripe_of(1, 8'h66, 3) - 1, 1, 2, 6, 2, 6);
                cycler(8'h58, stripe_of(1, 8'h66, 3) - 1, 1, 2, 6, 2, 6);
                cycler(8'h59, stripe_of(1, 8'h66, 3) - 1, 1, 2, 6, 2, 6);
            join_none
            lk_wait(FULL_SET_RUN);
            expect_bounded_waits(tags, since, STARVATION_BOUND);
            looping = 1'b0;
            wait_drained();
            check_counters();

            // The message model's trace: tag 0x61 meets the full set at
            // 0x20001 and moves between the retry list and the chain of
            // 0x20000, which the cycling ranges hold in turn.
            start_case("message model: a retry that joins a chain between full sets");
            send_acquire(8'h62, 22'h01FFFD, 3, -1, 1'b1);
            send_acquire(8'h63, 22'h05FFFD, 0, -1, 1'b1);
            wait_granted(8'h62);
            wait_granted(8'h63);
            send_acquire(8'h61, 22'h020000, 1, 0);
            wait_acquired(8'h61);
            request = board.outstanding[8'h61];
            looping = 1'b1;
            send_release(8'h62);
            send_release(8'h63);
            wait_released(8'h62);
            wait_released(8'h63);
            fork
                cycler(8'h62, 22'h01FFFD, 3, 0, 0, 0, 0);
                cycler(8'h63, 22'h05FFFD, 0, 0, 0, 0, 0);
                cycler(8'h64, 22'h01FFFD, 3, 0, 0, 0, 0);
                cycler(8'h65, 22'h05FFFD, 0, 0, 0, 0, 0);
            join_none
            wait_granted(8'h61, STARVATION_BOUND + 10);
            tags = '{8'h61};
            expect_bounded_waits(tags, request.accept_cycle, STARVATION_BOUND);
            looping = 1'b0;
            wait_drained();
            check_counters();
        endtask

        // ------------------------------------------------------------------
        // registers

        task test_registers();
            ahb_item items[$];
            ahb_item item;
            bit [31:0] data;
            bit [7:0] unlisted[10] = '{8'h01, 8'h08, 8'h0C, 8'h11, 8'h38, 8'h3C, 8'h40, 8'h7C, 8'h80, 8'hFC};
            longint written;

            expect_reg(CTRL, 32'h1);
            expect_reg(STATUS, 32'h1);
            check_counters();

            start_case("writes other than a word, and unlisted addresses");
            for (int size = 0; size < 8; size++)
                if (size != 2)
                    expect_error(1'b1, CTRL, 3'(size));
            foreach (unlisted[index]) begin
                expect_error(1'b0, unlisted[index]);
                expect_error(1'b1, unlisted[index]);
            end
            expect_reg(CTRL, 32'h1);

            start_case("writes to read-only registers are ignored");
            reg_write(STATUS, 32'hFFFF_FFFF);
            reg_write(ACQUIRES, 32'h1234_5678);
            reg_write(LAST_DROP, 32'h0);
            reg_write(WAITERS, 32'h55);
            expect_reg(STATUS, 32'h1);
            check_counters();

            start_case("transfers that must not write: not selected, IDLE and BUSY");
            item = new(1'b1, CTRL, 32'h0);
            item.select = 1'b0;
            items.push_back(item);
            item = new(1'b1, CTRL, 32'h0);
            item.trans = IDLE;
            items.push_back(item);
            item = new(1'b1, CTRL, 32'h0);
            item.trans = BUSY;
            items.push_back(item);
            item = new(1'b0, CTRL);
            items.push_back(item);
            ahb_submit(items);
            if (!items[3].done || items[3].error || items[3].read_data != 32'h1)
                board.error($sformatf("CTRL reads 0x%08h after transfers that must not write", items[3].read_data));
            items.delete();

            start_case("a byte read is a normal read");
            item = new(1'b0, CTRL, 0, 3'd0);
            ahb_one(item);
            if (!item.done || item.error || item.read_data[0] != 1'b1)
                board.error("byte read of CTRL failed");

            start_case("the acquire port still works after the refused writes");
            send_acquire(8'h01, fresh_stripe(2), 2, 0, 1'b1);
            wait_drained();

            start_case("back to back: clear ENABLE, read it back, see the word on its way");
            items.push_back(transfer(1'b1, CTRL, 32'h0));
            items.push_back(transfer(1'b0, CTRL));
            items.push_back(transfer(1'b0, STATUS));
            items.push_back(transfer(1'b0, ACQUIRES));
            ahb_submit(items);
            if (items[1].read_data != 32'h0)
                board.error($sformatf("CTRL reads 0x%08h right after writing 0", items[1].read_data));
            if (!items[2].read_data[2])
                board.error("STATUS.CTRL_BUSY low right after a CTRL write");
            if (items[3].read_data != 32'(board.counts.acquires))
                board.error($sformatf("ACQUIRES reads %0d after a CTRL write, expected %0d", items[3].read_data,
                                      board.counts.acquires));
            items.delete();
            lk_wait(CROSSING_CYCLES);
            reg_read(STATUS, data);
            if (data[2] || data[1])
                board.error($sformatf("STATUS reads 0x%08h %0d cycles after a CTRL write", data, CROSSING_CYCLES));
            send_acquire(8'h02, fresh_stripe(0), 0, 0, 1'b1);
            lk_wait(40);
            expect_not_granted(8'h02);
            reg_write(CTRL, 32'h1);
            wait_drained();

            start_case("counters over a mix of waits, retries and drops, then CLEAR");
            send_acquire(8'h03, stripe_of(0, 8'h11, 1), 1, -1, 1'b1);
            send_acquire(8'h04, stripe_of(0, 8'h11, 2), 0, -1, 1'b1);
            wait_granted(8'h03);
            wait_granted(8'h04);
            send_acquire(8'h05, stripe_of(0, 8'h11, 1) + 1, 0, 3);
            send_acquire(8'h06, stripe_of(0, 8'h11, 3), 0, 3);
            send_drop(8'h77, stripe_of(2, 8'h11, 4), 3);
            wait_accepted();
            lk_wait(30);
            check_counters();
            send_drop(8'h78, stripe_of(0, 8'h11, 5), 0);
            send_release(8'h03);
            send_release(8'h04);
            wait_drained();
            check_counters();
            reg_write(CTRL, 32'h3);
            expect_reg(CTRL, 32'h1);
            check_counters();

            start_case("dropped releases beside an acquire, and in a full set");
            send_acquire(8'h08, stripe_of(3, 8'h12, 1), 0, -1, 1'b1);
            send_acquire(8'h09, stripe_of(3, 8'h12, 2), 0, -1, 1'b1);
            wait_granted(8'h08);
            wait_granted(8'h09);
            lk_wait(4);
            written = cycle + 2;
            send_drop(8'h5A, stripe_of(3, 8'h12, 3), 0, written);
            send_acquire(8'h0A, fresh_stripe(1), 1, 0, 1'b1, written);
            wait_accepted();
            lk_wait(20);
            send_drop(8'hC3, 22'h3FFFFD, 3);
            send_drop(8'h3C, 22'h155554, 0);
            send_release(8'h08);
            send_release(8'h09);
            wait_drained();
            check_counters();

            start_case("ENABLE cleared while traffic runs, then set again");
            set_exact(1'b0);
            build_pool();
            probe_share = 20;
            drop_share = 20;
            traffic_rate = 40;
            hold_min = 0;
            hold_max = 25;
            tag_low = 16;
            tag_high = 79;
            traffic_on = 1'b1;
            lk_wait(400);
            for (int step = 0; step < 4; step++) begin
                expect_port_count(ACQUIRES);
                expect_port_count(RELEASES);
                expect_port_count(GRANTS);
            end
            reg_write(CTRL, 32'h0);
            lk_wait(20);
            for (int step = 0; step < 3000 && board.ungranted > 0; step++)
                lk_wait(1);
            if (board.ungranted > 0)
                board.error("accepted acquires did not complete with ENABLE cleared");
            lk_wait(100);
            written = board.counts.acquires;
            reg_write(CTRL, 32'h1);
            lk_wait(20);
            if (board.counts.acquires == written)
                board.error("acquire port did not reopen after ENABLE was set");
            lk_wait(400);
            traffic_on = 1'b0;
            wait_drained();
            check_counters();
        endtask

        // ------------------------------------------------------------------
        // resets

        task start_traffic();
            build_pool();
            probe_share = 15;
            drop_share = 10;
            traffic_rate = 40;
            hold_min = 0;
            hold_max = 30;
            tag_low = 0;
            tag_high = 95;
            traffic_on = 1'b1;
        endtask

        task test_lock_reset();
            ahb_item item;
            stripe_t stripe;
            longint accepted;
            bit [7:0] counters[10] = '{ACQUIRES, RELEASES, GRANTS, WAITS, REPLAYS, RETRIES, DROPPED, PEAK_WAITERS,
                                       LAST_DROP, WAITERS};
            longint low;
            longint high;
            longint functional_edge;

            set_exact(1'b0);
            start_traffic();
            lk_wait(600);

            start_case("review finding 9: lk_rst_n falls in the middle of a counter read");
            item = new(1'b0, ACQUIRES);
            low = board.counts.acquires;
            fork
                ahb_one(item);
                begin
                    do
                        @(negedge bus.hclk);
                    while (!data_phase || bus.hreadyout);
                    high = board.counts.acquires;
                    traffic_on = 1'b0;
                    bus.lk_rst_n = 1'b0;
                end
            join
            if (!item.done || item.error)
                board.error("counter read cut by lk_rst_n did not complete");
            else if (item.read_data != 0 && (item.read_data < low - 8 || item.read_data > high))
                board.error($sformatf("counter read cut by lk_rst_n returned %0d", item.read_data));

            start_case("an acquire waits through the reset and the clear");
            send_acquire(8'hF0, fresh_stripe(1), 1, 0, 1'b1);
            lk_wait(40);
            expect_reg(STATUS, 32'h2);
            foreach (counters[index])
                expect_reg(counters[index], 0);
            bus.lk_rst_n = 1'b1;
            send_drop(8'h5C, 22'h2AAAA8, 0);
            lk_wait(100);
            expect_reg(STATUS, 32'h0);
            wait_drained();
            expect_reg(STATUS, 32'h1);
            check_counters();

            start_case("review finding 8: after the reset the old holder's stripe is free");
            traffic_on = 1'b1;
            lk_wait(500);
            send_acquire(8'hF1, stripe_of(0, 8'h66, 1), 2, -1);
            send_acquire(8'hF2, stripe_of(0, 8'h66, 1) + 1, 0, -1);
            lk_wait(30);
            traffic_on = 1'b0;
            lock_reset(30);
            send_acquire(8'hF3, stripe_of(0, 8'h66, 1) + 1, 0, -1, 1'b1);
            send_acquire(8'hF4, stripe_of(0, 8'h66, 1), 1, -1);
            wait_granted(8'hF3, 400);
            lk_wait(30);
            expect_not_granted(8'hF4);
            send_release(8'hF3);
            wait_granted(8'hF4);
            send_release(8'hF4);
            wait_drained();
            check_counters();

            start_case("lk_rst_n of one or two cycles, one to eight cycles after operations on one set");
            for (int offset = 1; offset <= 16; offset++) begin
                stripe = stripe_of(offset % 4, offset < 9 ? 8'h68 + offset : offset % 3, 2);
                send_acquire(8'hE0, stripe, 1, -1);
                send_acquire(8'hE1, stripe, 0, -1);
                send_acquire(8'hE2, stripe + 22'h40000, 0, -1);
                wait_acquired(8'hE0);
                accepted = board.outstanding[8'hE0].accept_cycle;
                while (cycle < accepted + (offset - 1) % 8 + 1)
                    lk_wait(1);
                bus.lk_rst_n = 1'b0;
                lk_wait(offset < 9 ? 2 : 1);
                bus.lk_rst_n = 1'b1;
                send_acquire(8'hE3, stripe, 1, -1, 1'b1);
                send_acquire(8'hE4, stripe + 22'h40000, 0, -1, 1'b1);
                send_acquire(8'hE5, stripe, 0, 0);
                wait_granted(8'hE3, 400);
                wait_granted(8'hE4);
                lk_wait(20);
                expect_not_granted(8'hE5);
                send_release(8'hE3);
                send_release(8'hE4);
                wait_drained();
            end
            check_counters();

            start_case("short lk_rst_n pulses with ENABLE cleared");
            reg_write(CTRL, 32'h0);
            lk_wait(40);
            for (int length = 1; length <= 3; length++) begin
                lock_reset(length);
                lk_wait(CLEAR_EDGES + 30);
            end
            expect_reg(CTRL, 32'h0);
            reg_write(CTRL, 32'h1);
            lock_reset(1);
            send_acquire(8'hE6, fresh_stripe(2), 2, 0, 1'b1);
            wait_drained();
            check_counters();

            start_case("review finding 9: lk_rst_n after a control write, early and late");
            traffic_on = 1'b1;
            lk_wait(300);
            reg_write(CTRL, 32'h0);
            lk_wait(30);
            lock_reset(20);
            lk_wait(CLEAR_EDGES + 40);
            expect_reg(CTRL, 32'h0);
            reg_write(CTRL, 32'h1);
            lk_wait(300);
            item = new(1'b1, CTRL, 32'h0);
            fork
                ahb_one(item);
                begin
                    do
                        @(negedge bus.hclk);
                    while (!data_phase);
                    bus.lk_rst_n = 1'b0;
                end
            join
            if (!item.done || item.error)
                board.error("CTRL write did not complete");
            lk_wait(20);
            bus.lk_rst_n = 1'b1;
            lk_wait(CLEAR_EDGES + 40);
            expect_reg(CTRL, 32'h0);
            reg_write(CTRL, 32'h1);
            lk_wait(300);
            traffic_on = 1'b0;
            wait_drained();
            check_counters();

            start_case("scan_mode high: lk_rst_n reaches the lock logic without its synchronizer");
            lock_reset(3);
            lk_wait(CLEAR_EDGES + READY_SLACK + 2);
            functional_edge = rel_ready_edge;
            bus.scan_mode = 1'b1;
            lk_wait(2);
            lock_reset(3);
            set_exact(1'b1);
            send_acquire(8'hE7, fresh_stripe(3), 3, 0, 1'b1);
            send_drop(8'h5D, 22'h2AAAA8, 1);
            lk_wait(CLEAR_EDGES + READY_SLACK + 2);
            if (rel_ready_edge != functional_edge - 2)
                board.error($sformatf("rel_ready rose %0d edges after lk_rst_n with scan_mode high, %0d without",
                                      rel_ready_edge, functional_edge));
            wait_drained();
            check_counters();
            bus.scan_mode = 1'b0;
        endtask

        task test_register_reset();
            ahb_item items[$];
            ahb_item item;
            longint acquires;
            int held[2];

            set_exact(1'b0);
            start_traffic();
            lk_wait(500);

            start_case("review finding 9: hresetn falls in the middle of a counter read, while lock traffic goes on");
            item = new(1'b0, GRANTS);
            fork
                ahb_one(item);
                begin
                    do
                        @(negedge bus.hclk);
                    while (!data_phase || bus.hreadyout);
                    bus.hresetn = 1'b0;
                end
            join
            if (!item.aborted)
                board.error("counter read was not cut by hresetn");
            acq_transfers_in_hreset = 0;
            rel_transfers_in_hreset = 0;
            repeat (8) @(negedge bus.hclk);
            bus.hresetn = 1'b1;
            if (acq_transfers_in_hreset == 0 || rel_transfers_in_hreset == 0)
                board.error("lock traffic stopped while hresetn was low");
            expect_reg(CTRL, 32'h1);
            lk_wait(100);
            expect_port_count(GRANTS);
            expect_port_count(ACQUIRES);

            start_case("review finding 9: hresetn after a control write");
            reg_write(CTRL, 32'h0);
            lk_wait(40);
            @(negedge bus.hclk);
            bus.hresetn = 1'b0;
            repeat (4) @(negedge bus.hclk);
            bus.hresetn = 1'b1;
            enable_expected = 1'b1;
            acquires = board.counts.acquires;
            lk_wait(60);
            if (board.counts.acquires == acquires)
                board.error("ENABLE did not return to 1 after hresetn");
            expect_reg(CTRL, 32'h1);

            start_case("second review 3: a CTRL write in the first cycle after hresetn, with hready high from the bus");
            lk_wait(100);
            @(negedge bus.hclk);
            bus.hresetn = 1'b0;
            repeat (2) @(negedge bus.hclk);
            item = new(1'b1, CTRL, 32'h0);
            ahb_one(item, 1'b1);
            if (!item.done || item.error)
                board.error("CTRL write in the first cycle after hresetn did not complete");
            expect_reg(CTRL, 32'h0);
            lk_wait(100);
            reg_write(CTRL, 32'h1);

            start_case("hresetn again while a transfer from its first cycle is held");
            lk_wait(100);
            @(negedge bus.hclk);
            bus.hresetn = 1'b0;
            repeat (2)
                @(negedge bus.hclk);
            item = new(1'b1, CTRL, 32'h0);
            fork
                ahb_one(item, 1'b1);
                begin
                    @(posedge bus.hresetn);
                    @(negedge bus.hclk);
                    bus.hresetn = 1'b0;
                end
            join
            if (!item.aborted)
                board.error("CTRL write was not cut by hresetn");
            repeat (3)
                @(negedge bus.hclk);
            bus.hresetn = 1'b1;
            repeat (4)
                @(negedge bus.hclk);
            expect_reg(CTRL, 32'h1);
            acquires = board.counts.acquires;
            lk_wait(60);
            if (board.counts.acquires == acquires)
                board.error("acquire port closed after a cut CTRL write");

            start_case("a STATUS read and a counter read back to back as hresetn rises");
            lk_wait(100);
            @(negedge bus.hclk);
            bus.hresetn = 1'b0;
            @(negedge bus.hclk);
            items.push_back(transfer(1'b0, STATUS));
            items.push_back(transfer(1'b0, ACQUIRES));
            ahb_submit(items, 1'b1);
            if (items[0].error || items[0].read_data[1:0] != 2'b01)
                board.error($sformatf("STATUS in the first cycle after hresetn reads 0x%08h", items[0].read_data));
            if (items[1].error || items[1].read_data < items[1].low[0] || items[1].read_data > items[1].high[0])
                board.error($sformatf("ACQUIRES right after hresetn reads %0d", items[1].read_data));
            lk_wait(300);
            traffic_on = 1'b0;
            wait_drained();
            check_counters();

            start_case("scan_mode high: a STATUS read from the first cycle after hresetn waits two cycles less");
            for (int mode = 0; mode < 2; mode++) begin
                bus.scan_mode = mode[0];
                lk_wait(10);
                @(negedge bus.hclk);
                bus.hresetn = 1'b0;
                repeat (2)
                    @(negedge bus.hclk);
                item = new(1'b0, STATUS);
                ahb_one(item, 1'b1);
                if (!item.done || item.error || item.read_data[1:0] != 2'b01)
                    board.error($sformatf("STATUS in the first cycle after hresetn reads 0x%08h with scan_mode %0d",
                                          item.read_data, mode));
                held[mode] = item.waits;
            end
            bus.scan_mode = 1'b0;
            if (held[1] != held[0] - 2)
                board.error($sformatf("STATUS read after hresetn held %0d cycles with scan_mode high, %0d without",
                                      held[1], held[0]));
            expect_reg(CTRL, 32'h1);
            send_acquire(8'h01, fresh_stripe(2), 2, 0, 1'b1);
            wait_drained();
            check_counters();
        endtask

        // ------------------------------------------------------------------
        // random contended traffic

        task test_random();
            int stall;
            set_exact(1'b0);
            stall = 0;
            void'($value$plusargs("grant_stall=%d", stall));
            build_pool();
            grant_stall = stall;
            probe_share = stall == 0 ? 15 : 0;
            drop_share = 15;
            traffic_rate = 20 + $urandom_range(40);
            hold_min = 0;
            hold_max = 10 + $urandom_range(40);
            tag_low = 0;
            tag_high = 63 + $urandom_range(192);
            $display("random: seed %0d, rate %0d, hold up to %0d, tags 0 to %0d, gnt_ready low %0d%%", seed,
                     traffic_rate, hold_max, tag_high, grant_stall);
            traffic_on = 1'b1;
            for (int round = 0; round < 16; round++) begin
                lk_wait(700);
                expect_port_count(ACQUIRES);
                expect_port_count(RELEASES);
                expect_port_count(GRANTS);
                if (stall != 0 && round % 4 == 1) begin
                    reg_write(CTRL, 32'h0);
                    lk_wait(200);
                    reg_write(CTRL, 32'h1);
                end
            end
            traffic_on = 1'b0;
            wait_drained(20000);
            check_counters();
        endtask

        // ------------------------------------------------------------------

        task run();
            if (!$value$plusargs("test=%s", test_name))
                test_name = "workload";
            seed = 1;
            void'($value$plusargs("seed=%d", seed));
            void'($urandom(seed));
            foreach (hold_of[tag]) begin
                hold_of[tag] = -1;
                tag_busy[tag] = 1'b0;
            end
            board.exact = 1'b1;

            start_up();
            case (test_name)
                "workload": test_workload();
                "ordering": test_ordering();
                "resources": test_resources();
                "full_sets": test_full_sets();
                "registers": test_registers();
                "lock_reset": test_lock_reset();
                "register_reset": test_register_reset();
                "random": test_random();
                default: board.error({"unknown test ", test_name});
            endcase
            finish_run();
        endtask

        function new(virtual lm_bench_if bus);
            this.bus = bus;
            board = new();
        endfunction
    endclass

endpackage
