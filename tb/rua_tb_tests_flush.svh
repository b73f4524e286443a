// Flush command and packet runs

    // Flush an idle block, flush during traffic, and flush a key that is
    // updated in every cycle
    task automatic test_flush();
        update_t     pool [64];
        update_t     update;
        update_t     hot;
        logic [31:0] accepted [2];
        logic [31:0] dropped [2];
        int unsigned mismatches;
        int          hot_records;
        watchdog_cycles = 30000;
        power_on();
        bring_up('0);

        // Idle flush: every accepted update is out afterwards
        for (int i = 0; i < 64; i++) begin
            pool[i] = fresh_update(random_below(16), 2'(random_below(4)));
        end
        for (int i = 0; i < 600; i++) begin
            update = (random_below(2) == 0) ? pool[random_below(64)] : fresh_update(random_below(16), 2'(random_below(4)));
            update.operand = random_operand();
            offer(update);
        end
        drain();
        mismatches = expected_table.compare(10);
        check(mismatches == 0, $sformatf("%0d keys wrong after an idle flush", mismatches));
        note("idle flush done");

        // Flush twice while updates arrive every cycle
        for (int i = 0; i < 3000; i++) begin
            update = (random_below(2) == 0) ? pool[random_below(64)] : fresh_update(random_below(16), 2'(random_below(4)));
            update.operand = random_operand();
            offer(update);
        end
        wait_offered_count(1000 + 1);
        reg_read(REG_UPDATES_DROPPED, dropped[0]);
        note($sformatf("flush during traffic, %0d dropped so far", dropped[0]));
        flush_and_wait(1'b1, 1'b1);
        reg_read(REG_UPDATES_DROPPED, dropped[0]);
        note($sformatf("first flush done, %0d dropped so far", dropped[0]));
        wait_offered_count(2200 + 1);
        reg_read(REG_UPDATES_DROPPED, dropped[0]);
        note($sformatf("second flush during traffic, %0d dropped so far", dropped[0]));
        flush_and_wait(1'b1, 1'b1);
        reg_read(REG_UPDATES_DROPPED, dropped[0]);
        note($sformatf("second flush done, %0d dropped so far", dropped[0]));
        drain();
        mismatches = expected_table.compare(10);
        check(mismatches == 0, $sformatf("%0d keys wrong after flushes during traffic", mismatches));

        // Flush a key updated in every cycle, ageing off
        hot = fresh_update(random_below(16), OP_ADD);
        hot.operand = 64'd1;
        reg_read(REG_UPDATES_ACCEPTED, accepted[0]);
        reg_read(REG_UPDATES_DROPPED, dropped[0]);
        record_logging = 1'b1;
        record_log.delete();
        for (int i = 0; i < 2000; i++) begin
            offer(hot, 1'b0);
        end
        wait_cycles(300);
        note("flush of a hot key");
        flush_and_wait();
        wait_cycles(300);
        hot_records = 0;
        foreach (record_log[i]) begin
            hot_records += int'(record_log[i].key == hot.key && record_log[i].op == hot.op);
        end
        check(hot_records >= 1, "a key updated in every cycle missed by the flush command");
        wait_offered();
        reg_read(REG_UPDATES_ACCEPTED, accepted[1]);
        reg_read(REG_UPDATES_DROPPED, dropped[1]);
        record_logging = 1'b0;
        check(accepted[1] - accepted[0] + dropped[1] - dropped[0] == 2000,
              $sformatf("hot key: %0d accepted and %0d dropped of 2000", accepted[1] - accepted[0], dropped[1] - dropped[0]));
        for (int i = 0; i < int'(accepted[1] - accepted[0]); i++) begin
            expected_table.accept(hot);
        end
        expected_drops += dropped[1] - dropped[0];

        drain();
        check_accounting(1'b1, 0);
    endtask

    // Keep one update of a new key in every link cycle until told to stop
    bit feeding = 1'b0;

    task automatic feed_workload();
        while (feeding) begin
            if (sender.queue.size() < 32) begin
                for (int i = 0; i < 32; i++) begin
                    offer(fresh_update(random_below(16), 2'(random_below(4))));
                end
            end
            @(posedge core_clk);
        end
    endtask

    // Flush commands under the budget workload. Flushes may take only spare
    // capacity, so no update may be dropped during them or between them.
    // With updates set, flushes go on after the given number until that
    // many updates have been offered.
    task automatic flushes_under_workload(int flushes, longint updates = 0);
        localparam int WARM = 3000;
        logic [31:0] dropped [2];
        logic [31:0] dropped_before;
        longint      start;
        longint      start_flits;
        longint      offered;
        int          gap;
        int          flush;
        string       which;
        reg_read(REG_UPDATES_DROPPED, dropped[0]);
        dropped_before = dropped[0];
        if (updates > 0) begin
            note($sformatf("%0d or more flushes under the workload until %0d updates are offered, %0d credits", flushes, updates,
                           router_depth));
        end else begin
            note($sformatf("%0d flushes under the workload, %0d credits", flushes, router_depth));
        end
        start = sender.offered_updates;
        start_flits = flits_seen;
        feeding = 1'b1;
        fork
            feed_workload();
        join_none
        wait_offered_count(start + WARM);
        reg_read(REG_UPDATES_DROPPED, dropped[1]);
        check(dropped[1] == dropped[0],
              $sformatf("%0d updates dropped under the workload before the first flush", dropped[1] - dropped[0]));
        dropped[0] = dropped[1];

        for (flush = 0; flush < flushes || sender.offered_updates - start < updates; flush++) begin
            which = (updates > 0) ? $sformatf("flush %0d", flush + 1) : $sformatf("flush %0d of %0d", flush + 1, flushes);
            flush_and_wait(1'b1, 1'b1);
            check(flush_last_cycles <= FLUSH_WORKLOAD_CYCLES,
                  $sformatf("%s under the workload: FLUSH_BUSY still set %0d cycles after the write, %0d stated",
                            which, flush_last_cycles, FLUSH_WORKLOAD_CYCLES));
            reg_read(REG_UPDATES_DROPPED, dropped[1]);
            check(dropped[1] == dropped[0],
                  $sformatf("%s under the workload: UPDATES_DROPPED rose from %0d to %0d", which, dropped[0], dropped[1]));
            dropped[0] = dropped[1];

            // Traffic alone until the next flush
            gap = 200 + random_below(1301);
            wait_cycles(gap);
            reg_read(REG_UPDATES_DROPPED, dropped[1]);
            check(dropped[1] == dropped[0],
                  $sformatf("%0d updates dropped in the %0d cycles after %s", dropped[1] - dropped[0], gap, which));
            dropped[0] = dropped[1];
        end
        feeding = 1'b0;
        wait_offered();
        reg_read(REG_UPDATES_DROPPED, dropped[1]);
        check(dropped[1] == dropped[0],
              $sformatf("%0d updates dropped as the workload ended", dropped[1] - dropped[0]));
        offered = sender.offered_updates - start;
        note($sformatf("%0d updates offered under the workload with %0d flushes, %0d dropped since reset", offered, flush,
                       dropped[1]));
        note($sformatf("under the workload: %0d updates kept per 1000 offered, %0d flits per 1000 updates",
                       (offered - longint'(dropped[1] - dropped_before)) * 1000 / offered,
                       (flits_seen - start_flits) * 1000 / offered));

        // Account the drops, so that the end check looks at the records
        expected_drops = dropped[1];
        drain();
        check_accounting(1'b0, 0);
    endtask

    task automatic test_flush_workload(int flushes = 2, longint updates = 0);
        watchdog_cycles = cycle + 40000;
        power_on();
        bring_up(CTRL_AGE_EN);
        flushes_under_workload(flushes, updates);
    endtask

    // Flush commands under the workload after the victim FIFOs were full
    // once. New keys arrive with the credits withheld until updates are
    // dropped, and the backlog drains once the credits return. The full
    // FIFOs lifted the flush pacing for 32 cycles, so by the time the
    // workload starts the flushes must again wait for room, and none of
    // them may cost a drop. No core reset lies between the two parts.
    task automatic test_flush_workload_after_stall(int flushes = 4, longint updates = 0);
        localparam int STALL_LIMIT = 5000;
        logic [31:0] dropped;
        logic [31:0] credits;
        longint      stall_cycle;
        longint      release_cycle;
        watchdog_cycles = cycle + 45000;
        power_on();
        bring_up(CTRL_AGE_EN);

        // Withhold the credits under new keys until updates are dropped
        note("new keys with the credits withheld");
        credit_hold = 1'b1;
        credit_allowance = 0;
        stall_cycle = cycle;
        feeding = 1'b1;
        fork
            feed_workload();
        join_none
        do begin
            reg_read(REG_UPDATES_DROPPED, dropped);
        end while (dropped == 0 && cycle - stall_cycle < STALL_LIMIT);
        feeding = 1'b0;
        wait_offered();
        reg_read(REG_UPDATES_DROPPED, dropped);
        if (dropped == 0) begin
            abort_run($sformatf("no update dropped in %0d cycles of new keys with the credits withheld, so no victim FIFO was full",
                                cycle - stall_cycle));
        end
        note($sformatf("%0d updates dropped with the credits withheld for %0d cycles", dropped, cycle - stall_cycle));

        // Return the credits, then send the backlog and flush the tables
        // without traffic, so that the workload starts as in its own test
        credit_hold = 1'b0;
        release_cycle = cycle;
        wait_router_quiet();
        note($sformatf("backlog sent by %0d cycles after the credits returned", last_flit_cycle - release_cycle));
        expected_drops = dropped;
        drain();
        reg_read(REG_CREDIT, credits);
        note($sformatf("tables flushed, CREDIT reads %0d", credits[5:0]));
        check(credit_delay == CREDIT_DELAY && int'(credits[5:0]) == router_depth && router_depth == 12,
              $sformatf("after the backlog CREDIT reads %0d with a router of depth %0d and a credit loop of %0d cycles, not the workload's 12 and %0d",
                        credits[5:0], router_depth, credit_delay, CREDIT_DELAY));

        // Run the workload in the same reset
        flushes_under_workload(flushes, updates);
    endtask

    // Four or more flush commands under the budget workload, until 10,500
    // updates are offered, from bring-up and after a stall in the same
    // reset, each part from a core reset. A drop needs a burst of evictions
    // in one bank while flushed records wait in the other victim FIFOs,
    // which few seeds give, so each part draws its stimulus from a seed of
    // its own whatever the run's seed.
    localparam int BUDGET_FLUSHES = 4;
    localparam longint BUDGET_UPDATES = 10500;
    localparam int BUDGET_ONCE_SEED = 20;
    localparam int BUDGET_STALL_SEED = 96;

    task automatic test_flush_budget();
        note($sformatf("budget flushes from bring-up, stimulus seed %0d", BUDGET_ONCE_SEED));
        stim.reseed(BUDGET_ONCE_SEED);
        test_flush_workload(BUDGET_FLUSHES, BUDGET_UPDATES);
        note($sformatf("budget flushes after a stall, stimulus seed %0d", BUDGET_STALL_SEED));
        stim.reseed(BUDGET_STALL_SEED);
        test_flush_workload_after_stall(BUDGET_FLUSHES, BUDGET_UPDATES);
    endtask

    // Flush turns in rotation while a table evicts. Every slot of every
    // table holds an entry, and a new key for one window of bank 0 every six
    // cycles keeps bank 0 evicting, so the pacing holds the flush to its
    // turns. Each record of an entry held at the write belongs to the flush
    // or, in bank 0, to an eviction, and the last one of each bank ends its
    // flush pass. With turns in rotation the four passes end together: the
    // earliest within a tenth of the latest.
    localparam int TURNS_STREAM_GAP = 5;
    localparam int TURNS_STREAM = 300;

    task automatic test_flush_turns();
        bit          streamed [logic [41:0]];
        longint      pass_end [4];
        int          held [4];
        longint      write_cycle;
        longint      earliest;
        longint      latest;
        logic [31:0] dropped;
        update_t     update;
        watchdog_cycles = cycle + 20000;
        power_on();
        bring_up('0);
        note("flush turns: every slot filled, bank 0 evicting");
        for (int slot = 0; slot < SLOTS; slot++) begin
            for (int bank = 0; bank < BANKS; bank++) begin
                offer(placed_update(bank, slot, random_below(256), 2'(random_below(4)), random_below(16)));
            end
        end
        wait_offered();
        record_log.delete();
        record_logging = 1'b1;
        for (int i = 0; i < TURNS_STREAM; i++) begin
            update = placed_update(0, 0, random_below(256), 2'(random_below(4)), random_below(16));
            streamed[{update.key, update.op}] = 1'b1;
            offer(update);
            offer_idle(TURNS_STREAM_GAP);
        end
        wait_cycles(200);
        flush_and_wait(1'b1, 1'b1);
        write_cycle = flush_write_request;
        wait_offered();
        wait_router_quiet();
        record_logging = 1'b0;
        for (int bank = 0; bank < BANKS; bank++) begin
            pass_end[bank] = 0;
            held[bank] = 0;
        end
        foreach (record_log[i]) begin
            int bank;
            bank = bank_of(record_log[i].key, record_log[i].op);
            if (record_log[i].cycle > write_cycle && !streamed.exists({record_log[i].key, record_log[i].op})) begin
                held[bank]++;
                if (record_log[i].cycle - write_cycle > pass_end[bank]) begin
                    pass_end[bank] = record_log[i].cycle - write_cycle;
                end
            end
        end
        note($sformatf("flush turns: passes end %0d, %0d, %0d and %0d cycles after the write, with %0d, %0d, %0d and %0d held records",
                       pass_end[0], pass_end[1], pass_end[2], pass_end[3], held[0], held[1], held[2], held[3]));
        earliest = pass_end[0];
        latest = pass_end[0];
        for (int bank = 1; bank < BANKS; bank++) begin
            earliest = (pass_end[bank] < earliest) ? pass_end[bank] : earliest;
            latest = (pass_end[bank] > latest) ? pass_end[bank] : latest;
        end
        check(held[1] == SLOTS && held[2] == SLOTS && held[3] == SLOTS,
              $sformatf("flush turns: banks 1 to 3 sent %0d, %0d and %0d of their %0d entries", held[1], held[2], held[3], SLOTS));
        check(earliest * 10 >= latest * 9,
              $sformatf("flush turns: a bank ended its pass %0d cycles after the write and another %0d, not in rotation",
                        earliest, latest));
        reg_read(REG_UPDATES_DROPPED, dropped);
        check(dropped == 0, $sformatf("flush turns: %0d updates dropped", dropped));
        drain();
        check_accounting(1'b1, 0);
    endtask

    // Write CTRL.FLUSH with the credits withheld, and return them some
    // cycles after the request
    task automatic flush_then_credits(int delay);
        fork
            flush_command();
            begin
                @(posedge cfg_req);
                wait_cycles(delay);
                credit_hold = 1'b0;
            end
        join
    endtask

    // Tables empty once FLUSH_BUSY has cleared, when no update arrived
    // during the flush
    task automatic check_tables_empty(string what);
        logic [31:0] inserts;
        logic [31:0] evictions;
        logic [31:0] flushes;
        reg_read(REG_INSERTS, inserts);
        reg_read(REG_EVICTIONS, evictions);
        reg_read(REG_FLUSHES, flushes);
        check(inserts == evictions + flushes,
              $sformatf("%s: %0d entries left in the tables once FLUSH_BUSY cleared: INSERTS %0d, EVICTIONS %0d, FLUSHES %0d",
                        what, int'(inserts - evictions - flushes), inserts, evictions, flushes));
    endtask

    // Drain the port; every accepted update must then be in a record
    task automatic check_flush_records(logic [31:0] dropped, string what);
        int unsigned lost;
        int unsigned mismatches;
        wait_router_quiet();
        mismatches = expected_table.compare_once(10, lost);
        check(mismatches == 0, $sformatf("%s: %0d keys with wrong records after the flush", what, mismatches));
        check(lost == dropped,
              $sformatf("%s: %0d accepted updates have no record after the flush: %0d offered updates undelivered, UPDATES_DROPPED %0d",
                        what, int'(lost - dropped), lost, dropped));
    endtask

    // Flush of a congested port. Updates wait in the bank queues behind
    // evictions when the write comes, and each one that was accepted must
    // leave in a record of the flush or of an eviction.
    task automatic test_flush_congested();
        localparam int UPDATES = 1500;
        logic [31:0] dropped;
        int          nodes;
        int          release_delay;
        watchdog_cycles = cycle + 40000;
        power_on();
        bring_up('0);
        reg_write(REG_PACKET_TIMEOUT, 32'd21);
        nodes = 24 + random_below(17);
        release_delay = random_below(301);
        note($sformatf("flush of a congested port, %0d updates for %0d nodes, credits withheld", UPDATES, nodes));

        // Fill the tables and the packer with the credits held
        credit_hold = 1'b1;
        credit_allowance = 0;
        for (int i = 0; i < UPDATES; i++) begin
            offer(fresh_update(random_below(nodes), 2'(random_below(4))));
        end
        wait_offered(100);
        reg_read(REG_UPDATES_DROPPED, dropped);
        note($sformatf("%0d updates dropped with the credits held", dropped));

        // Flush, with the credits returned some cycles after the request
        flush_then_credits(release_delay);
        flush_complete(1'b0);
        check_tables_empty("congested port");
        check_flush_records(dropped, "congested port");

        expected_drops = dropped;
        drain();
        check_accounting(1'b0, 0);
    endtask

    // Flush while every bank holds an eviction. The credits are withheld,
    // so the packer fills its descriptors with one-record packets, each
    // victim FIFO fills, and an evicting update waits in L with updates for
    // the empty slots below its window queued behind it. A pass that
    // started at the write would cross those slots before the updates reach
    // them, and each update accepted before the write must still be flushed.
    task automatic test_flush_held_eviction();
        localparam int EVICTING = 19;
        localparam int BELOW = 3;
        localparam int ROUNDS = 2;
        localparam int CREDIT_DELAY_CYCLES = 300;
        update_t     update;
        update_t     below [ROUNDS][BANKS];
        update_t     offered [ROUNDS][BANKS][$];
        logic [31:0] dropped;
        int          home [ROUNDS][BANKS];
        int          fingerprint [BANKS];
        int          node;
        int          lost;
        watchdog_cycles = cycle + 20000;
        power_on();
        bring_up('0);
        node = 0;

        // The scan position at the write is not known, and a pass that
        // starts inside a window overtakes nothing, so the case runs twice
        for (int round = 0; round < ROUNDS; round++) begin
            for (int bank = 0; bank < BANKS; bank++) begin
                home[round][bank] = random_below(SLOTS);
                fingerprint[bank] = random_below(256);
            end
            note($sformatf("flush behind held evictions, round %0d, windows at slots %0d %0d %0d %0d",
                           round + 1, home[round][0], home[round][1], home[round][2], home[round][3]));
            credit_hold = 1'b1;
            credit_allowance = 0;

            // Fill each window, evict through it, then queue updates for the
            // slots below it. The twelve credits send one packet, so the
            // packer takes 33 records, about eight from each bank, and each
            // victim FIFO takes eight more. The seventeenth or eighteenth
            // evicting update is then held in L, the rest of the nineteen and
            // the first update below the window wait in the queue, and the
            // later ones are dropped. Each key has a node of its own.
            for (int i = 0; i < WINDOW + EVICTING + BELOW; i++) begin
                for (int bank = 0; bank < BANKS; bank++) begin
                    fingerprint[bank] = (fingerprint[bank] + 7) % 256;
                    if (i < WINDOW + EVICTING) begin
                        update = placed_update(bank, home[round][bank], fingerprint[bank], 2'(random_below(4)), node);
                    end else begin
                        update = placed_update(bank, home[round][bank] + SLOTS - (i - WINDOW - EVICTING + 1),
                                               fingerprint[bank], 2'(random_below(4)), node);
                    end
                    if (i == WINDOW + EVICTING) begin
                        below[round][bank] = update;
                    end
                    offered[round][bank].push_back(update);
                    offer(update);
                    node++;
                end
            end
            wait_offered(100);
            reg_read(REG_UPDATES_DROPPED, dropped);
            note($sformatf("%0d updates dropped so far behind the held evictions", dropped));

            // Flush, and return the credits once a pass could have gone round
            flush_then_credits(CREDIT_DELAY_CYCLES);
            flush_complete(1'b0);
            check_tables_empty($sformatf("held evictions, round %0d", round + 1));
            check_flush_records(dropped, $sformatf("held evictions, round %0d", round + 1));
        end
        expected_drops = dropped;
        drain();
        check_accounting(1'b0, 0);

        // Each bank held an eviction
        // Its queue overflowed, and the update for the slot below its window
        // was accepted.
        for (int round = 0; round < ROUNDS; round++) begin
            for (int bank = 0; bank < BANKS; bank++) begin
                lost = 0;
                foreach (offered[round][bank][i]) begin
                    lost += int'(expected_table.records_of(offered[round][bank][i].key, offered[round][bank][i].op) == 0);
                end
                check(lost > 0, $sformatf("round %0d, bank %0d: no update dropped, so no eviction was held", round + 1, bank));
                check(expected_table.records_of(below[round][bank].key, below[round][bank].op) == 1,
                      $sformatf("round %0d, bank %0d: update for slot %0d dropped, so nothing waited behind the held eviction",
                                round + 1, bank, (home[round][bank] + SLOTS - 1) % SLOTS));
            end
        end
    endtask

    // Windows whose four entries share a fingerprint, so that a new key of
    // a window replays off each entry before it evicts one
    int replay_home [BANKS];
    int replay_fingerprint [BANKS];
    int replay_node = 0;
    bit port_slow = 1'b0;

    function automatic void choose_replay_windows();
        for (int bank = 0; bank < BANKS; bank++) begin
            replay_home[bank] = random_below(SLOTS);
            replay_fingerprint[bank] = random_below(256);
        end
    endfunction

    // New key of a bank's window
    function automatic update_t colliding_update(int bank, bit own_node);
        int node;
        if (own_node) begin
            node = 16 + replay_node % 1000;
            replay_node++;
        end else begin
            node = random_below(16);
        end
        return placed_update(bank, replay_home[bank], replay_fingerprint[bank], 2'(random_below(4)), node);
    endfunction

    // New keys, the banks in turn
    function automatic void colliding_stream(int per_bank, bit own_node, ref update_t stream [$]);
        stream = {};
        for (int i = 0; i < per_bank; i++) begin
            for (int bank = 0; bank < BANKS; bank++) begin
                stream.push_back(colliding_update(bank, own_node));
            end
        end
    endfunction

    task automatic fill_replay_windows(bit own_node);
        for (int i = 0; i < WINDOW; i++) begin
            for (int bank = 0; bank < BANKS; bank++) begin
                offer(colliding_update(bank, own_node));
                offer_idle(1);
            end
        end
        wait_offered(32);
    endtask

    // Trickle credits while the port is slow
    task automatic trickle_credits(int every);
        while (port_slow) begin
            wait_cycles(every);
            if (credit_allowance == 0) begin
                credit_allowance = 1;
            end
        end
    endtask

    // Offer a stream so that a register access posted on return raises its
    // request lead core cycles after the offer. The register clock period
    // is a whole number of core cycles, so the request edge is fixed by the
    // offer's place within a period.
    task automatic offer_ahead_of_request(update_t stream [$], int lead);
        int ratio;
        int offset;
        int periods;
        ratio = int'(cfg_period_ns / period_ns);
        offset = ratio - lead % ratio;
        periods = (lead + offset) / ratio - 1;
        @(posedge cfg_clk);
        wait_cycles(offset);
        foreach (stream[i]) begin
            offer(stream[i]);
        end
        repeat (periods) begin
            @(posedge cfg_clk);
        end
    endtask

    // Lead, less the stream length, at which a write lands just after the
    // last update of a stream. A write with a lead ten cycles short of the
    // stream clears UPDATES_ACCEPTED while the updates arrive, one per
    // cycle, and the count left is the number that came after it.
    task automatic measure_write_delay(int length, output int delay, output bit found);
        update_t     stream [$];
        logic [31:0] after;
        int          lead;
        lead = length - 10;
        for (int i = 0; i < length; i++) begin
            stream.push_back(fresh_update(random_below(16), 2'(random_below(4))));
        end
        offer_ahead_of_request(stream, lead);
        reg_write(REG_UPDATES_ACCEPTED, '0);
        wait_offered();
        reg_read(REG_UPDATES_ACCEPTED, after);
        found = after > 0 && after < length;
        delay = lead + int'(after) - length;
        note($sformatf("write %0d cycles after a stream of %0d: %0d updates accepted after it, so a write lands after the last update at a lead of %0d",
                       lead, length, after, length + delay));
        check(found, $sformatf("write %0d cycles after a stream of %0d: %0d updates accepted after it, so the write cycle is unknown",
                               lead, length, after));
    endtask

    // Replays counted after a write at each lead, with streams like those
    // of the fast flushes. The windows keep four entries of their
    // fingerprint after each stream, so every stream replays alike.
    task automatic replay_profile(int per_bank, int first, int last, ref int after [int]);
        update_t     stream [$];
        logic [31:0] count;
        choose_replay_windows();
        fill_replay_windows(1'b0);
        for (int lead = first; lead <= last; lead++) begin
            colliding_stream(per_bank, 1'b0, stream);
            offer_ahead_of_request(stream, lead);
            reg_write(REG_REPLAYS, '0);
            reg_read(REG_REPLAYS, count);
            after[lead] = int'(count);
        end
        flush_and_wait();
    endtask

    // Slow port pacing
    localparam int SLOW_CREDIT_CYCLES = 8;
    localparam int SLOW_RELEASE_CYCLES = 600;

    // One flush written lead cycles after a stream is offered. On the slow
    // port each record has a node and so a packet of its own, and the port
    // returns one credit every SLOW_CREDIT_CYCLES until SLOW_RELEASE_CYCLES
    // after the request. The descriptors and victim FIFOs then fill, and
    // evictions wait in L with the bank queues full when the write comes.
    task automatic replay_flush_round(int per_bank, int lead, bit slow, string what, ref logic [31:0] dropped,
                                      output int replays_after);
        update_t     stream [$];
        logic [31:0] replays [3];
        logic [31:0] dropped_before;
        int          accepted;
        string       late;
        choose_replay_windows();
        fill_replay_windows(slow);
        reg_read(REG_REPLAYS, replays[0]);
        colliding_stream(per_bank, slow, stream);
        dropped_before = dropped;

        // Slow the port
        if (slow) begin
            credit_hold = 1'b1;
            credit_allowance = 0;
            port_slow = 1'b1;
            fork
                trickle_credits(SLOW_CREDIT_CYCLES);
            join_none
        end

        // Write the flush
        offer_ahead_of_request(stream, lead);
        flush_command();
        if (slow) begin
            fork
                begin
                    reg_read(REG_REPLAYS, replays[1]);
                    flush_complete(1'b0);
                end
                begin
                    while (cycle < flush_write_request + SLOW_RELEASE_CYCLES) begin
                        @(posedge core_clk);
                    end
                    port_slow = 1'b0;
                    credit_hold = 1'b0;
                end
            join
        end else begin
            flush_complete(1'b1);
        end

        // Check the tables and records
        check_tables_empty(what);
        reg_read(REG_UPDATES_DROPPED, dropped);
        check_flush_records(dropped, what);
        check_tables_empty({what, ", after the drain"});

        // Count the replays
        reg_read(REG_REPLAYS, replays[2]);
        accepted = stream.size() - int'(dropped - dropped_before);
        replays_after = 0;
        late = "";
        if (slow) begin
            replays_after = int'(replays[2] - replays[1]);
            late = $sformatf(", %0d of them after the write was acknowledged", replays_after);
        end
        note($sformatf("%s: %0d of %0d updates accepted, %0d replays%s", what, accepted, stream.size(),
                       replays[2] - replays[0], late));
        check(replays[2] - replays[0] == WINDOW * accepted,
              $sformatf("%s: REPLAYS grew by %0d for %0d accepted updates into full windows, expected %0d",
                        what, replays[2] - replays[0], accepted, WINDOW * accepted));
    endtask

    function automatic string after_last(int offset);
        if (offset == 1) begin
            return "1 cycle after the last update";
        end
        return $sformatf("%0d cycles after the last update", offset);
    endfunction

    // Flush command written while updates replay. Each bank has a window
    // whose four entries share a fingerprint, and a stream of new keys of
    // those windows replays four times per update. The write is swept over
    // the cycles after the stream's last update, with the port fast and
    // then slow, and each flush must leave the tables empty and every
    // accepted update in exactly one record.
    task automatic test_flush_replay();
        localparam int FAST_PER_BANK = 10;
        localparam int FAST_OFFSETS = 8;
        localparam int SLOW_PER_BANK = 22;
        localparam int SLOW_OFFSETS = 4;
        localparam int SLOW_FIRST = 4;
        localparam int SLOW_STEP = 7;
        logic [31:0] dropped;
        int          delay;
        int          lead;
        int          offset;
        int          after [int];
        int          replays_after;
        int          on_replay;
        int          near_replay;
        int          slow_with_replays;
        bit          found;
        watchdog_cycles = cycle + 60000;
        power_on();
        bring_up('0);
        note("flush written while updates replay");

        // Measure the write cycle, which is fixed only while the register
        // clock period is a whole number of core cycles
        if (cfg_period_ns != period_ns * real'(int'(cfg_period_ns / period_ns))) begin
            fail($sformatf("register clock of %0.3f ns against a core clock of %0.3f ns, so no write cycle can be set",
                           cfg_period_ns, period_ns));
            return;
        end
        measure_write_delay(BANKS * FAST_PER_BANK, delay, found);
        if (!found) begin
            return;
        end

        // Start the counters and the books again, because the measurement
        // cleared UPDATES_ACCEPTED
        drain();
        forget_traffic();
        clear_counters();

        // Profile the fast streams
        lead = BANKS * FAST_PER_BANK + delay;
        replay_profile(FAST_PER_BANK, lead - 1, lead + FAST_OFFSETS + 1, after);

        // Sweep the fast port
        dropped = 0;
        on_replay = 0;
        near_replay = 0;
        for (offset = 1; offset <= FAST_OFFSETS; offset++) begin
            replay_flush_round(FAST_PER_BANK, lead + offset, 1'b0, {"fast port, flush ", after_last(offset)}, dropped,
                               replays_after);
            on_replay += int'(after[lead + offset - 1] > after[lead + offset]);
            near_replay += int'(after[lead + offset - 2] > after[lead + offset + 1]);
            note($sformatf("fast port, flush %s: the profile counts %0d replays after such a write, %0d in its cycle",
                           after_last(offset), after[lead + offset], after[lead + offset - 1] - after[lead + offset]));
        end

        // Sweep the slow port
        lead = BANKS * SLOW_PER_BANK + delay;
        slow_with_replays = 0;
        for (int round = 0; round < SLOW_OFFSETS; round++) begin
            offset = SLOW_FIRST + SLOW_STEP * round;
            replay_flush_round(SLOW_PER_BANK, lead + offset, 1'b1, {"slow port, flush ", after_last(offset)}, dropped,
                               replays_after);
            slow_with_replays += int'(replays_after > 0);
        end
        note($sformatf("fast port: %0d of %0d writes in a cycle with a replay, %0d within a cycle of one; slow port: %0d of %0d writes with replays after their acknowledge",
                       on_replay, FAST_OFFSETS, near_replay, slow_with_replays, SLOW_OFFSETS));

        // Account for every update
        expected_drops = dropped;
        drain();
        check_accounting(1'b0, 0);
    endtask

    // Wait for a number of packets, or the whole time when none may come
    task automatic expect_packets(int count, int wait_for, string what);
        longint start;
        start = cycle;
        while ((count == 0 || packet_log_node.size() < count) && cycle - start < wait_for) begin
            @(posedge core_clk);
        end
        wait_cycles(20);
        check(packet_log_node.size() == count, $sformatf("%s: %0d packets, expected %0d", what, packet_log_node.size(), count));
    endtask

    // Packet timeout, full packets, no timeout and the seventeenth node
    task automatic test_packets();
        update_t single;
        longint  offered_at;
        int      link;
        int      late_node;
        watchdog_cycles = 30000;
        power_on();
        link = 1 + random_below(3);
        bring_up('0);
        reg_write(REG_TABLE_TIMEOUT, 32'd1);
        reg_write(REG_PACKET_TIMEOUT, 32'd40);
        write_ctrl(CTRL_AGE_EN | (32'(link) << 4));
        record_logging = 1'b1;
        sender.offer_logging = 1'b1;

        // One record alone still makes a seven-flit packet
        single = fresh_update(5, 2'(random_below(4)));
        offer(single);
        wait_offer_log(1);
        offered_at = sender.offer_log[0].cycle;
        expect_packets(1, 600, "one aged record");
        if (packet_log_node.size() == 1) begin
            check(packet_log_node[0] == 5 && packet_log_count[0] == 1,
                  $sformatf("one-record packet has node %0d and count %0d", packet_log_node[0], packet_log_count[0]));
            check(record_log[0].cycle >= offered_at + TICK_CYCLES + 40,
                  $sformatf("one-record packet sent %0d cycles after its update, before both timeouts", record_log[0].cycle - offered_at));
            check(record_log[0].cycle <= offered_at + skew_max + 48 + 2 * TICK_CYCLES + 144 + 40 + 40,
                  $sformatf("one-record packet sent %0d cycles after its update", record_log[0].cycle - offered_at));
        end
        note("packet timeout done");

        // Eight records of one node fill a packet without a timeout
        reg_write(REG_PACKET_TIMEOUT, 32'd0);
        packet_log_node.delete();
        packet_log_count.delete();
        for (int i = 0; i < 8; i++) begin
            offer(fresh_update(7, 2'(random_below(4))));
        end
        expect_packets(1, 800, "eight records of one node");
        if (packet_log_node.size() == 1) begin
            check(packet_log_node[0] == 7 && packet_log_count[0] == 8,
                  $sformatf("full packet has node %0d and count %0d", packet_log_node[0], packet_log_count[0]));
        end

        // Without a timeout a lone record waits
        packet_log_node.delete();
        packet_log_count.delete();
        offer(fresh_update(9, 2'(random_below(4))));
        expect_packets(0, 1500, "one record with no packet timeout");
        note("no packet timeout done");

        // Sixteen open packets, node 9 written first, then 0, then 1
        offer(fresh_update(0, 2'(random_below(4))));
        wait_offered(350);
        offer(fresh_update(1, 2'(random_below(4))));
        wait_offered(350);
        for (int n = 2; n < 16; n++) begin
            if (n != 9) begin
                offer(fresh_update(n, 2'(random_below(4))));
            end
        end
        wait_offered(350);
        expect_packets(0, 10, "sixteen open packets");

        // A seventeenth node closes the least recently written
        offer(fresh_update(16, 2'(random_below(4))));
        expect_packets(1, 400, "seventeenth node");
        check(packet_log_node.size() != 1 || packet_log_node[0] == 9,
              $sformatf("seventeenth node closed the packet of node %0d, not node 9", packet_log_node[0]));
        offer(fresh_update(17, 2'(random_below(4))));
        expect_packets(2, 400, "eighteenth node");
        check(packet_log_node.size() != 2 || packet_log_node[1] == 0,
              $sformatf("eighteenth node closed the packet of node %0d, not node 0", packet_log_node[1]));

        // Writing node 1 again makes it the most recent
        offer(fresh_update(1, 2'(random_below(4))));
        wait_offered(350);
        offer(fresh_update(18, 2'(random_below(4))));
        expect_packets(3, 400, "nineteenth node");
        if (packet_log_node.size() == 3) begin
            late_node = packet_log_node[2];
            check(late_node >= 2 && late_node < 16 && late_node != 9,
                  $sformatf("nineteenth node closed the packet of node %0d", late_node));
        end
        note("seventeenth node done");

        record_logging = 1'b0;
        sender.offer_logging = 1'b0;
        drain();
        check_accounting(1'b1, 0);
    endtask
