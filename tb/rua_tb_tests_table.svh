// Combining, ageing and eviction runs

    // Offer one key under add with operand 1, one update every gap cycles;
    // the updates accepted are read from the counters, because a bank that
    // gets every cycle loses one lookup per flush and may drop
    task automatic hot_key_phase(update_t hot, int updates, int gap, int timeout_ticks, int packet_timeout);
        logic [31:0] accepted [2];
        logic [31:0] dropped [2];
        longint      first_offer;
        longint      last_offer;
        longint      arrival [$];
        longint      latest;
        int          bound;

        hot.op = OP_ADD;
        hot.operand = 64'd1;
        reg_read(REG_UPDATES_ACCEPTED, accepted[0]);
        reg_read(REG_UPDATES_DROPPED, dropped[0]);
        record_logging = 1'b1;
        record_log.delete();
        sender.offer_logging = 1'b1;
        sender.offer_log.delete();
        for (int i = 0; i < updates; i++) begin
            offer(hot, 1'b0);
            offer_idle(gap - 1);
        end
        wait_offered();
        first_offer = sender.offer_log[0].cycle;
        last_offer = sender.offer_log[sender.offer_log.size() - 1].cycle;
        sender.offer_logging = 1'b0;

        // Wait for the last entry to age out and reach the router
        bound = timeout_ticks * TICK_CYCLES + TICK_CYCLES + 144 + packet_timeout + 40;
        while (cycle < last_offer + bound + 64) begin
            @(posedge core_clk);
        end
        reg_read(REG_UPDATES_ACCEPTED, accepted[1]);
        reg_read(REG_UPDATES_DROPPED, dropped[1]);
        record_logging = 1'b0;
        check(accepted[1] - accepted[0] + dropped[1] - dropped[0] == updates,
              $sformatf("hot key: %0d accepted and %0d dropped of %0d offered",
                        accepted[1] - accepted[0], dropped[1] - dropped[0], updates));
        for (int i = 0; i < int'(accepted[1] - accepted[0]); i++) begin
            expected_table.accept(hot);
        end
        expected_drops += dropped[1] - dropped[0];

        // Check each flush against the ageing bounds
        foreach (record_log[i]) begin
            if (record_log[i].key == hot.key && record_log[i].op == hot.op) begin
                arrival.push_back(record_log[i].cycle);
            end
        end
        note($sformatf("hot key every %0d cycles: %0d updates, %0d accepted, %0d records",
                       gap, updates, accepted[1] - accepted[0], arrival.size()));
        if (arrival.size() == 0) begin
            fail("hot key never aged out");
            return;
        end
        check(arrival[0] >= first_offer + timeout_ticks * TICK_CYCLES,
              $sformatf("hot key flushed %0d cycles after its first update, before its timeout", arrival[0] - first_offer));
        check(arrival[0] <= first_offer + skew_max + 48 + bound,
              $sformatf("hot key first flushed %0d cycles after its first update", arrival[0] - first_offer));
        for (int i = 1; i < arrival.size(); i++) begin
            check(arrival[i] - arrival[i - 1] >= timeout_ticks * TICK_CYCLES - 16,
                  $sformatf("hot key flushed again after %0d cycles", arrival[i] - arrival[i - 1]));
            check(arrival[i] - arrival[i - 1] <= bound + gap,
                  $sformatf("hot key not flushed for %0d cycles while updated", arrival[i] - arrival[i - 1]));
        end
        latest = arrival[arrival.size() - 1];
        check(latest >= last_offer, "the last hot key update never left the table");
    endtask

    // Adds with full-width operands, most of them built from the value the
    // entry holds so that carries run across long stretches of the word
    task automatic wide_adds();
        update_t     keys [32];
        logic [63:0] stored [32];
        update_t     update;
        note("full-width adds");
        for (int i = 0; i < 32; i++) begin
            keys[i] = placed_update(i % BANKS, 4 * random_below(32) + 1 + random_below(3), random_below(256), OP_ADD,
                                    random_below(16));
            keys[i].operand = random64();
            stored[i] = keys[i].operand;
            offer(keys[i]);
        end
        for (int round = 0; round < 24; round++) begin
            for (int i = 0; i < 32; i++) begin
                update = keys[i];
                case (random_below(5))
                    0:       update.operand = random64();
                    1:       update.operand = ~stored[i] + 64'd1;
                    2:       update.operand = ~stored[i] ^ (64'd1 << random_below(64));
                    3:       update.operand = ~stored[i] ^ (random64() & random64() & random64());
                    default: update.operand = stored[i] ^ (random64() & random64());
                endcase
                stored[i] += update.operand;
                offer(update);
            end
        end
        wait_offered();
    endtask

    // Same-key updates back to back, hits after inserts, a fingerprint
    // collision and a hot key ageing out
    task automatic test_combine();
        update_t     pool [8];
        update_t     update;
        update_t     spread [$];
        logic [31:0] counts_before [COUNTERS];
        logic [31:0] counts_after [COUNTERS];
        int          choice;
        int          count;
        watchdog_cycles = 30000;
        power_on();
        bring_up('0);

        // Two keys under all four operations, in runs of one to six; the
        // four entries of a key fill its window, so the keys go to two banks
        for (int i = 0; i < 8; i++) begin
            if (i % 4 == 0) begin
                pool[i] = placed_update(i / 4, 4 * random_below(32) + 2, random_below(64), 2'(0), random_below(16));
            end else begin
                pool[i] = pool[i - i % 4];
                pool[i].op = 2'(i % 4);
            end
        end
        read_counters(counts_before);
        count = 0;
        while (count < 600) begin
            choice = random_below(8);
            repeat (1 + random_below(6)) begin
                update = pool[choice];
                update.operand = random_operand();
                offer(update);
                count++;
            end
            if (random_below(4) == 0) begin
                offer_idle(1 + random_below(3));
            end
        end
        wait_offered();
        read_counters(counts_after);
        check(counts_after[4] - counts_before[4] == 8, $sformatf("back-to-back run: %0d inserts for 8 keys and operations", counts_after[4] - counts_before[4]));
        check(counts_after[3] - counts_before[3] == count - 8, $sformatf("back-to-back run: %0d hits of %0d", counts_after[3] - counts_before[3], count - 8));
        note("back-to-back same-key updates done");

        // Inserts, then hits on every one, one key per window
        for (int bank = 0; bank < BANKS; bank++) begin
            for (int window = 0; window < SLOTS / WINDOW; window++) begin
                spread.push_back(placed_update(bank, window * WINDOW, random_below(256), 2'(random_below(4)), random_below(16)));
            end
        end
        counts_before = counts_after;
        foreach (spread[i]) begin
            offer(spread[i]);
        end
        spread.shuffle();
        foreach (spread[i]) begin
            update = spread[i];
            update.operand = random_operand();
            offer(update);
        end
        wait_offered();
        read_counters(counts_after);
        check(counts_after[4] - counts_before[4] == spread.size(), $sformatf("%0d inserts for %0d new keys", counts_after[4] - counts_before[4], spread.size()));
        check(counts_after[3] - counts_before[3] == spread.size(), $sformatf("%0d hits for %0d updates of stored keys", counts_after[3] - counts_before[3], spread.size()));
        check(counts_after[5] == counts_before[5], "eviction with one key per window");
        note("hits after inserts done");

        // Two keys of one hash, in pairs with a gap so that replays never
        // fill the bank queue
        update = placed_update(1, 8 * random_below(16), random_below(256), OP_ADD, random_below(16));
        pool[0] = update;
        pool[1] = placed_update(1, home_of(update.key, update.op), fingerprint_of(update.key, update.op), OP_ADD, random_below(16));
        check(hash(pool[0].key, pool[0].op) == hash(pool[1].key, pool[1].op), "bench built two keys of different hash");
        counts_before = counts_after;
        offer(pool[0]);
        offer_idle(20);
        offer(pool[1]);
        offer_idle(20);
        for (int i = 0; i < 20; i++) begin
            for (int j = 0; j < 2; j++) begin
                update = pool[random_below(2)];
                update.operand = random_operand();
                offer(update);
            end
            offer_idle(2);
        end
        wait_offered();
        read_counters(counts_after);
        check(counts_after[7] > counts_before[7], "no replay counted for two keys of one hash");
        note($sformatf("fingerprint collision done, %0d replays", counts_after[7] - counts_before[7]));

        // Full-width adds
        wide_adds();

        // Hot keys ageing out
        reg_write(REG_TABLE_TIMEOUT, 32'd2);
        reg_write(REG_PACKET_TIMEOUT, 32'd16);
        write_ctrl(CTRL_AGE_EN);
        wait_cycles(600);
        hot_key_phase(fresh_update(random_below(16), OP_ADD), 1000, 1, 2, 16);
        hot_key_phase(fresh_update(random_below(16), OP_ADD), 300, 4, 2, 16);

        drain();
        check_accounting(1'b1, 0);
    endtask

    // Table time at which an update offered now reaches the lookup stage
    function automatic longint table_time();
        return cycle + 2 + longint'(lookup_latency) - tick_origin;
    endfunction

    task automatic wait_table_time(longint when);
        while (table_time() < when) begin
            @(posedge core_clk);
        end
    endtask

    function automatic longint offer_cycle_of(update_t update);
        foreach (sender.offer_log[i]) begin
            if (sender.offer_log[i].update.key == update.key && sender.offer_log[i].update.op == update.op) begin
                return sender.offer_log[i].cycle;
            end
        end
        return -1;
    endfunction

    function automatic longint record_cycle_of(update_t update);
        foreach (record_log[i]) begin
            if (record_log[i].key == update.key && record_log[i].op == update.op) begin
                return record_log[i].cycle;
            end
        end
        return -1;
    endfunction

    // Latest record of an aged entry: its timeout and one tick, the scan,
    // which a busy bank slows by 16 cycles for each expired entry ahead,
    // then the packet timeout and the way to the router
    function automatic longint aged_bound(longint offered, int timeout, bit busy);
        return offered + skew_max + 48 + longint'(timeout) * TICK_CYCLES + TICK_CYCLES + (busy ? 128 * 16 : 128) + 16
               + longint'(packet_timeout_value) + 40;
    endfunction

    function automatic longint aged_deadline(update_t entries [$], int timeout, bit busy);
        longint latest;
        latest = 0;
        foreach (entries[i]) begin
            if (aged_bound(offer_cycle_of(entries[i]), timeout, busy) > latest) begin
                latest = aged_bound(offer_cycle_of(entries[i]), timeout, busy);
            end
        end
        return latest;
    endfunction

    // Hold the record of each entry to its ageing bounds
    function automatic void check_aged(update_t entries [$], int timeout, bit busy, string what);
        longint offered;
        longint arrival;
        int     late;
        late = 0;
        foreach (entries[i]) begin
            offered = offer_cycle_of(entries[i]);
            arrival = record_cycle_of(entries[i]);
            if (arrival < 0) begin
                late++;
                fail($sformatf("%s: key %h op %0d not flushed %0d cycles after its insertion, bound %0d",
                               what, entries[i].key, entries[i].op, cycle - offered,
                               aged_bound(offered, timeout, busy) - offered));
            end else if (arrival < offered + longint'(timeout) * TICK_CYCLES
                         || arrival > aged_bound(offered, timeout, busy)) begin
                late++;
                fail($sformatf("%s: key %h op %0d flushed %0d cycles after its insertion, expected %0d to %0d",
                               what, entries[i].key, entries[i].op, arrival - offered, timeout * TICK_CYCLES,
                               aged_bound(offered, timeout, busy) - offered));
            end
        end
        note($sformatf("%s: %0d of %0d entries flushed within the bounds", what, entries.size() - late, entries.size()));
    endfunction

    function automatic int record_index_of(update_t update);
        foreach (record_log[i]) begin
            if (record_log[i].key == update.key && record_log[i].op == update.op) begin
                return i;
            end
        end
        return -1;
    endfunction

    // Probe position of the window entry that has a record, or -1
    function automatic int evicted_position(update_t entries [$]);
        int position;
        position = -1;
        foreach (entries[i]) begin
            if (record_index_of(entries[i]) >= 0) begin
                position = i;
            end
        end
        return position;
    endfunction

    // True when a row, its complement and every row one bit away from
    // either are clear of the kept rows
    function automatic bit mark_rows_clear(int row, int kept [$]);
        int rows [$];
        for (int side = 0; side < 2; side++) begin
            rows.push_back(row ^ (31 * side));
            for (int flip = 0; flip < 5; flip++) begin
                rows.push_back(row ^ (31 * side) ^ (1 << flip));
            end
        end
        foreach (rows[i]) begin
            foreach (kept[j]) begin
                if (rows[i] == kept[j]) begin
                    return 1'b0;
                end
            end
        end
        return 1'b1;
    endfunction

    // Ages near the top of the 8-bit stamp. Entries of idle banks age out
    // at TABLE_TIMEOUT 254, entries of a bank that is busy in every cycle
    // at 250, and a window whose oldest entry is past 256 ticks overflows
    // with ageing off. The three parts overlap in table time to keep the
    // run short, and the old entry stays younger than the timeout while
    // ageing is on.
    //
    // Each bank also gets two young windows, in a row and in its
    // complement, and old entries in columns 1 to 3 of every row one bit
    // away from either. The old entries are marked before the young windows
    // overflow. A young window's home slot was filled first, so it is
    // evicted, unless an old mark read from the wrong row makes another of
    // its entries 256 ticks old.
    task automatic test_ageing();
        localparam int IDLE_TIMEOUT = 254;
        localparam int BUSY_TIMEOUT = 250;
        localparam int BUSY_START = 16;
        localparam int OLD_START = 62;
        localparam int FILL_START = OLD_START + 201;
        localparam int OLD_AGE = 262;
        localparam int WINDOW_HOME = 80;
        localparam int HOT_HOME = 124;
        update_t     idle_entries [$];
        update_t     busy_entries [$];
        update_t     window [5];
        update_t     young [$];
        update_t     marked [$];
        update_t     entries [$];
        update_t     hot;
        logic [31:0] accepted [2];
        logic [31:0] dropped [2];
        longint      start;
        longint      deadline;
        longint      hot_offered;
        int          busy_bank;
        int          window_bank;
        int          fingerprint;
        int          evicted;
        int          young_row [BANKS];
        int          clear_rows [$];
        int          row;
        watchdog_cycles = cycle + 32000;
        power_on();
        tick_origin = core_release_cycle + 4;
        lookup_latency = skew_max + 14;
        bring_up('0);
        reg_write(REG_TABLE_TIMEOUT, 32'(IDLE_TIMEOUT));
        reg_write(REG_PACKET_TIMEOUT, 32'd1);
        write_ctrl(CTRL_AGE_EN);
        record_logging = 1'b1;
        record_log.delete();
        sender.offer_logging = 1'b1;
        sender.offer_log.delete();

        // Keys in disjoint windows, the idle banks apart from the busy one
        busy_bank = random_below(BANKS);
        window_bank = (busy_bank + 1) % BANKS;
        for (int i = 0; i < 16; i++) begin
            idle_entries.push_back(placed_update((busy_bank + 1 + i % 3) % BANKS, 4 * (i / 3), random_below(256),
                                                 2'(random_below(4)), random_below(16)));
        end
        for (int i = 0; i < 31; i++) begin
            busy_entries.push_back(placed_update(busy_bank, 4 * i, random_below(256), 2'(random_below(4)), random_below(16)));
        end
        hot = placed_update(busy_bank, HOT_HOME, random_below(256), OP_ADD, random_below(16));
        hot.operand = 64'd1;
        fingerprint = random_below(256);
        for (int i = 0; i < 5; i++) begin
            window[i] = placed_update(window_bank, WINDOW_HOME, (fingerprint + 50 * i) % 256, 2'(random_below(4)),
                                      random_below(16));
        end

        // Young windows of four entries and a newcomer, window w of bank
        // w % 4, and the old entries beside them
        for (int candidate = 0; candidate < SLOTS / WINDOW; candidate++) begin
            if (mark_rows_clear(candidate, {WINDOW_HOME / WINDOW, HOT_HOME / WINDOW})) begin
                clear_rows.push_back(candidate);
            end
        end
        for (int bank = 0; bank < BANKS; bank++) begin
            young_row[bank] = clear_rows[random_below(clear_rows.size())];
        end
        for (int side = 0; side < 2; side++) begin
            for (int bank = 0; bank < BANKS; bank++) begin
                for (int i = 0; i <= WINDOW; i++) begin
                    young.push_back(window_update(bank, WINDOW * (young_row[bank] ^ (31 * side))));
                end
            end
        end
        for (int flip = 0; flip < 5; flip++) begin
            for (int side = 0; side < 2; side++) begin
                for (int column = 1; column < WINDOW; column++) begin
                    for (int bank = 0; bank < BANKS; bank++) begin
                        row = young_row[bank] ^ (31 * side) ^ (1 << flip);
                        marked.push_back(window_update(bank, WINDOW * row + column));
                    end
                end
            end
        end

        // Insert the idle-bank entries, the busy-bank entries and the old entries
        start = (table_time() / TICK_CYCLES + 2) * TICK_CYCLES;
        note($sformatf("ageing near the stamp wrap, busy bank %0d", busy_bank));
        wait_table_time(start + 28);
        foreach (idle_entries[i]) begin
            offer(idle_entries[i]);
            offer_idle(5);
        end
        wait_table_time(start + BUSY_START * TICK_CYCLES + 20);
        foreach (busy_entries[i]) begin
            offer(busy_entries[i]);
        end
        wait_table_time(start + OLD_START * TICK_CYCLES + 28);
        offer(window[0]);
        foreach (marked[i]) begin
            offer(marked[i]);
        end
        wait_offered();

        // Idle banks at TABLE_TIMEOUT 254
        deadline = aged_deadline(idle_entries, IDLE_TIMEOUT, 1'b0);
        while (cycle < deadline) begin
            @(posedge core_clk);
        end
        check_aged(idle_entries, IDLE_TIMEOUT, 1'b0, "idle banks at TABLE_TIMEOUT 254");

        // Fill the old entry's window, then load the busy bank in every
        // cycle from just before its entries expire at TABLE_TIMEOUT 250
        reg_write(REG_TABLE_TIMEOUT, 32'(BUSY_TIMEOUT));
        wait_table_time(start + FILL_START * TICK_CYCLES + 28);
        for (int i = 1; i < 4; i++) begin
            offer(window[i]);
        end
        wait_offered();
        reg_read(REG_UPDATES_ACCEPTED, accepted[0]);
        reg_read(REG_UPDATES_DROPPED, dropped[0]);
        deadline = aged_deadline(busy_entries, BUSY_TIMEOUT, 1'b1);
        wait_table_time(start + (BUSY_START + BUSY_TIMEOUT + 1) * TICK_CYCLES - 40);
        hot_offered = sender.offered_updates;
        repeat (int'(deadline - cycle)) begin
            offer(hot, 1'b0);
        end
        wait_offered();
        hot_offered = sender.offered_updates - hot_offered;
        check_aged(busy_entries, BUSY_TIMEOUT, 1'b1, "busy bank at TABLE_TIMEOUT 250");

        // Account the hot key from the counters, which count its drops
        reg_read(REG_UPDATES_ACCEPTED, accepted[1]);
        reg_read(REG_UPDATES_DROPPED, dropped[1]);
        check(accepted[1] - accepted[0] + dropped[1] - dropped[0] == hot_offered,
              $sformatf("busy bank: %0d accepted and %0d dropped of %0d updates", accepted[1] - accepted[0],
                        dropped[1] - dropped[0], hot_offered));
        for (int i = 0; i < int'(accepted[1] - accepted[0]); i++) begin
            expected_table.accept(hot);
        end
        expected_drops += dropped[1] - dropped[0];

        // Fill the young windows with ageing off, then overflow every window
        // once the old entries are past 256 ticks
        write_ctrl('0);
        note($sformatf("young windows in rows %0d %0d %0d %0d and their complements, beside %0d old entries",
                       young_row[0], young_row[1], young_row[2], young_row[3], marked.size()));
        for (int i = 0; i < WINDOW; i++) begin
            for (int w = 0; w < 2 * BANKS; w++) begin
                offer(young[(WINDOW + 1) * w + i]);
            end
        end
        wait_offered();
        wait_table_time(start + (OLD_START + OLD_AGE) * TICK_CYCLES + 28);
        record_log.delete();
        offer(window[4]);
        for (int w = 0; w < 2 * BANKS; w++) begin
            offer(young[(WINDOW + 1) * w + WINDOW]);
        end
        wait_offered(200);
        check(record_log.size() == 1 + 2 * BANKS,
              $sformatf("full windows: %0d records after %0d updates that must each evict one entry", record_log.size(),
                        1 + 2 * BANKS));

        // The window past 256 ticks
        entries = {window[0], window[1], window[2], window[3]};
        evicted = evicted_position(entries);
        if (evicted < 0) begin
            fail("full window: none of its entries evicted");
        end else if (evicted > 0) begin
            fail($sformatf("full window evicted key %h op %0d, %0d ticks old, and kept key %h op %0d, %0d ticks old",
                           window[evicted].key, window[evicted].op, OLD_START + OLD_AGE - FILL_START,
                           window[0].key, window[0].op, OLD_AGE));
        end else begin
            check(record_log[record_index_of(window[0])].value == window[0].operand,
                  $sformatf("full window evicted the oldest entry with value %h, expected %h",
                            record_log[record_index_of(window[0])].value, window[0].operand));
        end

        // The young windows beside old entries
        for (int w = 0; w < 2 * BANKS; w++) begin
            entries = young[(WINDOW + 1) * w : (WINDOW + 1) * w + WINDOW - 1];
            row = young_row[w % BANKS] ^ (31 * (w / BANKS));
            evicted = evicted_position(entries);
            if (evicted < 0) begin
                fail($sformatf("bank %0d, young window at slot %0d: none of its entries evicted", w % BANKS, WINDOW * row));
            end else if (evicted > 0) begin
                fail($sformatf("bank %0d, young window at slot %0d beside old entries: evicted position %0d, expected the home slot",
                               w % BANKS, WINDOW * row, evicted));
            end else begin
                check(record_log[record_index_of(entries[0])].value == entries[0].operand,
                      $sformatf("bank %0d, young window at slot %0d: evicted value %h, expected %h", w % BANKS, WINDOW * row,
                                record_log[record_index_of(entries[0])].value, entries[0].operand));
            end
        end
        note("ageing near the stamp wrap done");

        record_logging = 1'b0;
        sender.offer_logging = 1'b0;
        drain();
        check_accounting(1'b1, 0);
    endtask

    // Slow router port: four credits, each on rtr_credit five cycles after
    // its flit was on the port
    localparam int SLOW_PORT_CREDITS = 4;
    localparam int SLOW_PORT_DELAY = 5;

    // One window in each bank that no key of the traffic reaches
    int quiet_home [BANKS];

    function automatic bit reaches_quiet_window(update_t update);
        int offset;
        offset = (home_of(update.key, update.op) - quiet_home[bank_of(update.key, update.op)] + SLOTS) % SLOTS;
        return offset < WINDOW || offset > SLOTS - WINDOW;
    endfunction

    function automatic update_t outside_update(int nodes);
        update_t update;
        do begin
            update = fresh_update(random_below(nodes), 2'(random_below(4)));
        end while (reaches_quiet_window(update));
        return update;
    endfunction

    // Keep one new key in every link cycle, clear of the quiet windows
    task automatic feed_outside_windows(int nodes);
        while (feeding) begin
            if (sender.queue.size() < 32) begin
                repeat (32) begin
                    offer(outside_update(nodes));
                end
            end
            @(posedge core_clk);
        end
    endtask

    // Flits that the router port can send while a flush waits for room, at
    // a port that is not faster than the evictions
    localparam int PORT_WAIT_FLITS = 256;

    // Ageing and a flush command at a router port slower than the
    // evictions. A new key arrives in every cycle, so the tables evict at
    // the port's rate and most updates are dropped. The traffic then pauses
    // until the bank queues are empty, one lone key goes into the quiet
    // window of each bank, where only ageing can remove it, and the traffic
    // resumes. A flush command is written later in the same traffic.
    //
    // A lone key must reach the router within the following, counted from
    // the cycle in which it was sent:
    //
    //   skew_max + 48                   to the lookup stage
    //   (TABLE_TIMEOUT + 1) x 64 + 64   its timeout and one tick
    //   128 x (16 + PORT_WAIT_FLITS     the scan of a bank busy in every
    //   flits)                          cycle, each expired entry ahead
    //                                   waiting for room and a victim entry
    //   PACKET_TIMEOUT + 1              the close of its packet
    //   33 x 7 flits                    32 packets ahead of it and its own,
    //                                   at the port rate measured before
    //   300                             headroom
    //
    // With TABLE_TIMEOUT 8 and 2.25 cycles per flit that is about 78,000
    // cycles, most of it the 256-flit wait that the interface allows each
    // expired entry ahead in the scan. An entry that leaves only once the
    // traffic stops never arrives while the traffic runs.
    task automatic test_ageing_slow_port();
        localparam int NODES = 16;
        localparam int PACKET_CYCLES = 112;
        localparam int RATE_START = 1000;
        localparam int TRAFFIC_BEFORE_PAUSE = 4000;
        localparam int PAUSE_SETTLE = 100;
        localparam int PAUSE_LIMIT = 5000;
        localparam int HEADROOM = 300;
        localparam int FLUSH_TRAFFIC_CYCLES = 10000;
        update_t     lone [BANKS];
        logic [31:0] accepted [2];
        logic [31:0] dropped;
        logic [31:0] hits;
        logic [31:0] inserts;
        logic [31:0] status;
        longint      traffic_start;
        longint      pause_start;
        longint      queued;
        longint      rate_flits;
        longint      rate_cycle;
        longint      sent [BANKS];
        longint      arrival [BANKS];
        longint      bound [BANKS];
        longint      deadline;
        longint      write_ack;
        longint      traffic_end;
        real         flit_cycles;
        int          timeout;
        int          arrived;
        watchdog_cycles = cycle + 120000;
        power_on();
        credit_delay = SLOW_PORT_DELAY;
        bring_up('0, SLOW_PORT_CREDITS);
        timeout = 8 + random_below(16);
        reg_write(REG_TABLE_TIMEOUT, 32'(timeout));
        reg_write(REG_PACKET_TIMEOUT, 32'(PACKET_CYCLES));
        write_ctrl(CTRL_AGE_EN);
        for (int bank = 0; bank < BANKS; bank++) begin
            quiet_home[bank] = random_below(SLOTS);
        end
        note($sformatf("slow port: %0d credits, each back %0d cycles after its flit, TABLE_TIMEOUT %0d, quiet windows at slots %0d %0d %0d %0d",
                       SLOW_PORT_CREDITS, SLOW_PORT_DELAY, timeout, quiet_home[0], quiet_home[1], quiet_home[2],
                       quiet_home[3]));

        // Start traffic, measure the port
        traffic_start = cycle;
        feeding = 1'b1;
        fork
            feed_outside_windows(NODES);
        join_none
        wait_cycles(RATE_START);
        rate_flits = flits_seen;
        rate_cycle = cycle;
        wait_cycles(TRAFFIC_BEFORE_PAUSE - RATE_START);
        if (flits_seen == rate_flits) begin
            abort_run($sformatf("slow port: no flit sent in %0d cycles of traffic", cycle - rate_cycle));
        end
        flit_cycles = real'(cycle - rate_cycle) / real'(flits_seen - rate_flits);
        note($sformatf("slow port: one flit every %0.2f cycles in traffic", flit_cycles));

        // Pause for the lone keys
        feeding = 1'b0;
        wait_queue(0);
        pause_start = cycle;
        wait_cycles(PAUSE_SETTLE);
        reg_read(REG_UPDATES_ACCEPTED, accepted[0]);

        // Wait for the bank queues to empty. The port is slower than the
        // evictions, so a queue can stay full long after the traffic stops,
        // and a lone key sent into it would be dropped.
        do begin
            reg_read(REG_HITS, hits);
            reg_read(REG_INSERTS, inserts);
            queued = longint'(accepted[0]) - longint'(hits) - longint'(inserts);
        end while (queued > 0 && cycle - pause_start < PAUSE_LIMIT);
        if (queued > 0) begin
            abort_run($sformatf("slow port: %0d accepted updates still in the banks %0d cycles into the pause",
                                queued, cycle - pause_start));
        end
        note($sformatf("slow port: bank queues empty %0d cycles into the pause", cycle - pause_start));

        // Send one lone key into each quiet window
        sender.offer_log.delete();
        sender.offer_logging = 1'b1;
        record_log.delete();
        record_logging = 1'b1;
        for (int bank = 0; bank < BANKS; bank++) begin
            lone[bank] = placed_update(bank, quiet_home[bank], random_below(256), 2'(random_below(4)), random_below(NODES));
            offer(lone[bank]);
        end
        wait_offered(16);
        sender.offer_logging = 1'b0;
        reg_read(REG_UPDATES_ACCEPTED, accepted[1]);
        check(accepted[1] - accepted[0] == BANKS,
              $sformatf("slow port: UPDATES_ACCEPTED rose by %0d for the %0d lone keys", accepted[1] - accepted[0], BANKS));

        // Resume the traffic
        feeding = 1'b1;
        fork
            feed_outside_windows(NODES);
        join_none
        note($sformatf("slow port: lone keys sent in a pause of %0d cycles", cycle - pause_start));

        // Wait for the lone records
        deadline = 0;
        for (int bank = 0; bank < BANKS; bank++) begin
            sent[bank] = offer_cycle_of(lone[bank]);
            bound[bank] = sent[bank] + skew_max + 48 + longint'(timeout + 1) * TICK_CYCLES + TICK_CYCLES
                          + 128 * (16 + longint'($ceil(real'(PORT_WAIT_FLITS) * flit_cycles)))
                          + PACKET_CYCLES + 1 + longint'($ceil(33.0 * real'(FLITS_PER_PACKET) * flit_cycles)) + HEADROOM;
            if (bound[bank] > deadline) begin
                deadline = bound[bank];
            end
        end
        do begin
            wait_cycles(16);
            arrived = 0;
            for (int bank = 0; bank < BANKS; bank++) begin
                arrival[bank] = record_cycle_of(lone[bank]);
                arrived += int'(arrival[bank] >= 0);
            end
        end while (arrived < BANKS && cycle < deadline);

        // Hold each to its bound
        for (int bank = 0; bank < BANKS; bank++) begin
            if (arrival[bank] < 0) begin
                fail($sformatf("slow port: bank %0d, lone key %h op %0d at slot %0d, sent at cycle %0d, has no record %0d cycles later with the traffic running, bound %0d",
                               bank, lone[bank].key, lone[bank].op, quiet_home[bank], sent[bank], cycle - sent[bank],
                               bound[bank] - sent[bank]));
            end else if (arrival[bank] < sent[bank] + longint'(timeout) * TICK_CYCLES) begin
                fail($sformatf("slow port: bank %0d, lone key %h op %0d at slot %0d reached the router %0d cycles after it was sent, before its timeout",
                               bank, lone[bank].key, lone[bank].op, quiet_home[bank], arrival[bank] - sent[bank]));
            end else if (arrival[bank] > bound[bank]) begin
                fail($sformatf("slow port: bank %0d, lone key %h op %0d at slot %0d reached the router %0d cycles after it was sent, bound %0d",
                               bank, lone[bank].key, lone[bank].op, quiet_home[bank], arrival[bank] - sent[bank],
                               bound[bank] - sent[bank]));
            end else begin
                note($sformatf("slow port: bank %0d lone key reached the router %0d cycles after it was sent, bound %0d",
                               bank, arrival[bank] - sent[bank], bound[bank] - sent[bank]));
            end
        end

        // Flush in the same traffic
        note("slow port: flush command in the traffic");
        flush_command();
        write_ack = flush_write_ack;
        do begin
            reg_read(REG_STATUS, status);
        end while (status[2] === 1'b1 && cycle - write_ack < FLUSH_TRAFFIC_CYCLES);
        feeding = 1'b0;
        traffic_end = cycle;
        if (status[2] === 1'b1) begin
            fail($sformatf("slow port: STATUS.FLUSH_BUSY still set %0d cycles after CTRL.FLUSH was written at cycle %0d, with a new key in every cycle",
                           cycle - write_ack, write_ack));
        end else begin
            note($sformatf("slow port: STATUS.FLUSH_BUSY clear %0d cycles after CTRL.FLUSH was written, with the traffic running",
                           access_request_cycle - write_ack));
        end

        // Let the flush complete
        wait_offered();
        while (status[2] === 1'b1 && cycle - write_ack < FLUSH_ABORT_CYCLES) begin
            reg_read(REG_STATUS, status);
        end
        if (status[2] === 1'b1) begin
            abort_run($sformatf("slow port: flush never completes, STATUS.FLUSH_BUSY set %0d cycles after the write",
                                cycle - write_ack));
        end
        if (traffic_end - write_ack >= FLUSH_TRAFFIC_CYCLES) begin
            note($sformatf("slow port: STATUS.FLUSH_BUSY cleared %0d cycles after the traffic stopped", cycle - traffic_end));
        end

        // Show when the late lone keys left
        for (int bank = 0; bank < BANKS; bank++) begin
            if (arrival[bank] < 0 || arrival[bank] > bound[bank]) begin
                arrival[bank] = record_cycle_of(lone[bank]);
                if (arrival[bank] >= 0) begin
                    note($sformatf("slow port: bank %0d lone key reached the router at cycle %0d, %0d cycles after it was sent, with the traffic stopped at cycle %0d",
                                   bank, arrival[bank], arrival[bank] - sent[bank], traffic_end));
                end
            end
        end
        reg_read(REG_UPDATES_DROPPED, dropped);
        note($sformatf("slow port: %0d updates offered in %0d cycles, %0d dropped", expected_table.accepted_count,
                       traffic_end - traffic_start, dropped));
        record_logging = 1'b0;

        // Drain without the flush bound, which assumes a port of one flit
        // per cycle
        expected_drops = dropped;
        flush_command();
        flush_complete(1'b0);
        wait_router_quiet();
        check_accounting(1'b0, 0);
        credit_delay = CREDIT_DELAY;
    endtask

    // An age that must not come round in a long router stall. In every
    // bank key X and, four ticks later, key Y sit alone in two windows, and
    // no Y is in slots 0 to 7. The router stops returning credits about 600
    // cycles before the timeout of the X keys, and 28 new keys of one
    // window in every bank fill the packet descriptors and then every
    // victim FIFO. Each X then expires with its bank's FIFO full, and the
    // bank's scrubber waits at it. The credits flow again once the Y keys
    // are 540 ticks old, past the 512 at which a 9-bit age comes round, and
    // every Y must then age out like the X keys.
    //
    // PACKET_TIMEOUT 1 gives one record a packet of its own, so a Y record
    // can wait behind the following one-record packets:
    //
    //   32  the packets in the send queue at the stall
    //   32  the victims in the four FIFOs
    //   16  the evictions held in L and in the bank queues of three
    //   16  the entries of the filled windows, expired during the stall
    //    7  the X of its bank and the X and Y keys of the other banks
    //
    // Each Y must reach the router within 104 x 7 flits at the port rate
    // measured after the release, then 128 cycles and one tick for the
    // scan, 2 cycles for its packet and 300 of headroom, counted from the
    // cycle in which the credits flow again. That is about 1,220 cycles at
    // one flit per cycle. The X keys have the same bound.
    task automatic test_ageing_stall();
        localparam int STALL_TIMEOUT = 250;
        localparam int Y_DELAY_TICKS = 4;
        localparam int STALL_LEAD = 600;
        localparam int WINDOW_KEYS = 28;
        localparam int RELEASE_AGE = 540;
        localparam int BACKLOG_PACKETS = 32 + 32 + 16 + 16 + 7;
        localparam int RATE_START = 20;
        localparam int RATE_CYCLES = 300;
        localparam int HEADROOM = 300;
        update_t     x_key [BANKS];
        update_t     y_key [BANKS];
        update_t     burst [$];
        logic [31:0] dropped;
        logic [31:0] flushes;
        longint      start;
        longint      x_timeout;
        longint      release_time;
        longint      stall_cycle;
        longint      release_cycle;
        longint      rate_flits;
        longint      bound;
        longint      x_arrival [BANKS];
        longint      y_arrival [BANKS];
        longint      backlog_end;
        real         flit_cycles;
        int          arrived;
        int          columns [$];
        int          x_home [BANKS];
        int          y_home [BANKS];
        int          fill_home [BANKS];
        watchdog_cycles = cycle + 45000;
        power_on();
        tick_origin = core_release_cycle + 4;
        lookup_latency = skew_max + 14;
        credit_delay = SLOW_PORT_DELAY;
        bring_up('0);
        reg_write(REG_TABLE_TIMEOUT, 32'(STALL_TIMEOUT));
        reg_write(REG_PACKET_TIMEOUT, 32'd1);
        write_ctrl(CTRL_AGE_EN);
        record_log.delete();
        record_logging = 1'b1;
        sender.offer_log.delete();
        sender.offer_logging = 1'b1;

        // Place X, Y and the filled window apart in every bank. Y lies
        // between X and the filled window in the scan, ahead of that
        // window's flushes. The Y slots lie in four different columns.
        columns = {0, 1, 2, 3};
        columns.shuffle();
        for (int bank = 0; bank < BANKS; bank++) begin
            y_home[bank] = 8 + WINDOW * random_below(30) + columns[bank];
            x_home[bank] = (y_home[bank] + SLOTS - 8 - random_below(48)) % SLOTS;
            fill_home[bank] = (x_home[bank] + 72 + random_below(48)) % SLOTS;
            x_key[bank] = placed_update(bank, x_home[bank], random_below(256), 2'(random_below(4)), random_below(16));
            y_key[bank] = placed_update(bank, y_home[bank], random_below(256), 2'(random_below(4)), random_below(16));
            note($sformatf("router stall: bank %0d, X at slot %0d, Y at slot %0d, window filled at slot %0d",
                           bank, x_home[bank], y_home[bank], fill_home[bank]));
        end
        for (int i = 0; i < WINDOW_KEYS; i++) begin
            for (int bank = 0; bank < BANKS; bank++) begin
                burst.push_back(window_update(bank, fill_home[bank]));
            end
        end

        // Insert the X keys, then the Y keys
        start = (table_time() / TICK_CYCLES + 2) * TICK_CYCLES;
        wait_table_time(start + 28);
        foreach (x_key[bank]) begin
            offer(x_key[bank]);
        end
        wait_table_time(start + 28 + Y_DELAY_TICKS * TICK_CYCLES);
        foreach (y_key[bank]) begin
            offer(y_key[bank]);
        end

        // Stall the router, fill the windows
        x_timeout = start + longint'(STALL_TIMEOUT + 1) * TICK_CYCLES;
        wait_table_time(x_timeout - STALL_LEAD);
        credit_hold = 1'b1;
        credit_allowance = 0;
        stall_cycle = cycle;
        note($sformatf("router stall: credits withheld, TABLE_TIMEOUT %0d", STALL_TIMEOUT));
        foreach (burst[i]) begin
            offer(burst[i]);
        end
        wait_offered();
        reg_read(REG_UPDATES_DROPPED, dropped);
        note($sformatf("router stall: %0d of %0d window keys dropped", dropped, burst.size()));

        // Release once the Y keys are 540 ticks old
        release_time = start + 28 + longint'(Y_DELAY_TICKS + RELEASE_AGE) * TICK_CYCLES;
        wait_table_time(release_time - 200);
        reg_read(REG_FLUSHES, flushes);
        note($sformatf("router stall: %0d entries flushed in %0d cycles of the stall", flushes, cycle - stall_cycle));
        wait_table_time(release_time);
        credit_hold = 1'b0;
        release_cycle = cycle;
        note($sformatf("router stall: credits returned after %0d cycles", release_cycle - stall_cycle));

        // Measure the port on the backlog
        wait_cycles(RATE_START);
        rate_flits = flits_seen;
        wait_cycles(RATE_CYCLES);
        if (flits_seen == rate_flits) begin
            abort_run($sformatf("router stall: no flit sent %0d cycles after the credits returned", cycle - release_cycle));
        end
        flit_cycles = real'(RATE_CYCLES) / real'(flits_seen - rate_flits);
        bound = release_cycle + longint'($ceil(real'((BACKLOG_PACKETS + 1) * FLITS_PER_PACKET) * flit_cycles)) + 128
                + TICK_CYCLES + 2 + HEADROOM;
        note($sformatf("router stall: one flit every %0.2f cycles on the backlog, bound %0d cycles after the release",
                       flit_cycles, bound - release_cycle));

        // Wait for every X and Y record
        backlog_end = -1;
        do begin
            wait_cycles(16);
            if (backlog_end < 0 && cycle - last_flit_cycle > 16) begin
                backlog_end = last_flit_cycle;
                note($sformatf("router stall: backlog sent by %0d cycles after the release", backlog_end - release_cycle));
            end
            arrived = 0;
            for (int bank = 0; bank < BANKS; bank++) begin
                x_arrival[bank] = record_cycle_of(x_key[bank]);
                y_arrival[bank] = record_cycle_of(y_key[bank]);
                arrived += int'(x_arrival[bank] >= 0) + int'(y_arrival[bank] >= 0);
            end
        end while (arrived < 2 * BANKS && cycle < bound);

        // Hold each X and Y to the bound. A record from before the release
        // means the stall never held that bank's scrubber, so its Y was
        // never tested past 512 ticks.
        for (int bank = 0; bank < BANKS; bank++) begin
            if (x_arrival[bank] < 0 || x_arrival[bank] > bound) begin
                fail($sformatf("router stall: X, key %h op %0d at slot %0d of bank %0d, has no record %0d cycles after the credits returned at cycle %0d, bound %0d",
                               x_key[bank].key, x_key[bank].op, x_home[bank], bank, cycle - release_cycle, release_cycle,
                               bound - release_cycle));
            end else if (x_arrival[bank] < release_cycle) begin
                fail($sformatf("router stall: X of bank %0d reached the router at cycle %0d, before the credits returned at cycle %0d",
                               bank, x_arrival[bank], release_cycle));
            end else begin
                note($sformatf("router stall: X of bank %0d reached the router %0d cycles after the credits returned",
                               bank, x_arrival[bank] - release_cycle));
            end
            if (y_arrival[bank] < 0 || y_arrival[bank] > bound) begin
                fail($sformatf("router stall: Y, key %h op %0d at slot %0d of bank %0d, has no record %0d cycles after the credits returned at cycle %0d, %0d ticks after its insertion, bound %0d",
                               y_key[bank].key, y_key[bank].op, y_home[bank], bank, cycle - release_cycle, release_cycle,
                               (table_time() - start - 28) / TICK_CYCLES - Y_DELAY_TICKS, bound - release_cycle));
            end else if (y_arrival[bank] < release_cycle) begin
                fail($sformatf("router stall: Y of bank %0d reached the router at cycle %0d, before the credits returned at cycle %0d",
                               bank, y_arrival[bank], release_cycle));
            end else begin
                note($sformatf("router stall: Y of bank %0d, slot %0d, reached the router %0d cycles after the credits returned",
                               bank, y_home[bank], y_arrival[bank] - release_cycle));
            end
        end

        record_logging = 1'b0;
        sender.offer_logging = 1'b0;
        expected_drops = dropped;
        drain();
        check_accounting(1'b0, 0);
        credit_delay = CREDIT_DELAY;
    endtask

    // Slots free for a window at a home
    function automatic bit window_free(bit used [SLOTS], int home);
        for (int i = 0; i < WINDOW; i++) begin
            if (used[(home + i) % SLOTS]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // True when no old entry of the same column lies in a row next to the
    // slot's row or one bit away from it
    function automatic bit old_row_clear(int old_slots [$], int slot);
        int row;
        int other;
        int step;
        row = slot / WINDOW;
        foreach (old_slots[i]) begin
            if (old_slots[i] % WINDOW == slot % WINDOW) begin
                other = old_slots[i] / WINDOW;
                step = (other - row + SLOTS / WINDOW) % (SLOTS / WINDOW);
                if (step == 1 || step == SLOTS / WINDOW - 1 || $countones(other ^ row) == 1) begin
                    return 1'b0;
                end
            end
        end
        return 1'b1;
    endfunction

    // Sixteen disjoint windows of one bank, one for each column and probe
    // position of the old entry. Bit 1 of the home row alternates over the
    // positions of a column and from bank to bank, and the old entries of
    // each column lie in rows with bit 1 clear and set.
    function automatic bit wrap_windows(int bank, output int homes [16], output int positions [16]);
        bit used [SLOTS];
        int old_slots [$];
        int combos [$];
        int candidates [$];
        int bit_seen [WINDOW];
        int column;
        int position;
        int offset;
        int home;
        for (int slot = 0; slot < SLOTS; slot++) begin
            used[slot] = 1'b0;
        end
        for (int i = 0; i < 16; i++) begin
            combos.push_back(i);
        end
        combos.shuffle();
        foreach (combos[n]) begin
            column = combos[n] / WINDOW;
            position = combos[n] % WINDOW;
            offset = (column - position + WINDOW) % WINDOW;
            candidates = {};
            for (int row = 0; row < SLOTS / WINDOW; row++) begin
                home = WINDOW * row + offset;
                if (row[1] == 1'((bank + column + position) % 2) && window_free(used, home)
                    && old_row_clear(old_slots, (home + position) % SLOTS)) begin
                    candidates.push_back(home);
                end
            end
            if (candidates.size() == 0) begin
                return 1'b0;
            end
            home = candidates[random_below(candidates.size())];
            for (int i = 0; i < WINDOW; i++) begin
                used[(home + i) % SLOTS] = 1'b1;
            end
            old_slots.push_back((home + position) % SLOTS);
            homes[n] = home;
            positions[n] = position;
        end

        // Require rows with bit 1 clear and set in every column
        for (int c = 0; c < WINDOW; c++) begin
            bit_seen[c] = 0;
        end
        foreach (old_slots[i]) begin
            bit_seen[old_slots[i] % WINDOW] |= 1 << (((old_slots[i] / WINDOW) >> 1) & 1);
        end
        for (int c = 0; c < WINDOW; c++) begin
            if (bit_seen[c] != 3) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // An entry more than 512 ticks old must still count as 256 ticks old
    // when its window overflows. Every bank gets sixteen windows, one for
    // each column and probe position of the old entry W. With ageing off,
    // W is inserted at time 0 and the three other entries F of its window
    // 400 ticks later. At 600 ticks one new key goes into each window and
    // must evict W, because W counts as 256 ticks old and the F entries are
    // about 200. W's 9-bit age has come round to 88 ticks by then, so a
    // wrong old mark makes an F entry the oldest. The old entries of one
    // column never lie in rows next to each other or one bit apart, so a
    // mark read from a wrong row is that of an empty slot or a young entry.
    task automatic test_evict_after_wrap();
        localparam int FILL_TICKS = 400;
        localparam int EVICT_TICKS = 600;
        localparam int LAYOUT_TRIES = 100;
        update_t     old_entry [$];
        update_t     fillers [$];
        update_t     newcomer [$];
        logic [31:0] evictions [2];
        longint      start;
        int          wrap_bank [$];
        int          wrap_home [$];
        int          wrap_position [$];
        int          homes [16];
        int          positions [16];
        int          windows;
        int          tries;
        int          index;
        int          slot;
        int          moved;
        int          wrong;
        bit          found;
        string       layout;
        string       outcome;
        watchdog_cycles = cycle + 48000;
        power_on();
        tick_origin = core_release_cycle + 4;
        lookup_latency = skew_max + 14;
        bring_up('0);
        reg_write(REG_PACKET_TIMEOUT, 32'd1);
        record_log.delete();
        record_logging = 1'b1;

        // Lay out the windows of every bank
        for (int bank = 0; bank < BANKS; bank++) begin
            tries = 0;
            do begin
                found = wrap_windows(bank, homes, positions);
                tries++;
            end while (!found && tries < LAYOUT_TRIES);
            if (!found) begin
                abort_run($sformatf("eviction past 512 ticks: no layout of sixteen windows in bank %0d after %0d tries",
                                    bank, tries));
            end
            for (int n = 0; n < 16; n++) begin
                wrap_bank.push_back(bank);
                wrap_home.push_back(homes[n]);
                wrap_position.push_back(positions[n]);
                old_entry.push_back(window_update(bank, (homes[n] + positions[n]) % SLOTS));
                for (int i = 0; i < WINDOW - 1; i++) begin
                    fillers.push_back(window_update(bank, homes[n]));
                end
                newcomer.push_back(window_update(bank, homes[n]));
            end
            layout = "";
            for (int n = 0; n < 16; n++) begin
                layout = {layout, $sformatf(" %0d+%0d", homes[n], positions[n])};
            end
            note($sformatf("eviction past 512 ticks: bank %0d, home and position of each old entry:%s", bank, layout));
        end
        windows = wrap_home.size();

        // Insert the old entries at time 0, the banks in turn
        start = (table_time() / TICK_CYCLES + 2) * TICK_CYCLES;
        wait_table_time(start + 28);
        for (int n = 0; n < windows; n++) begin
            offer(old_entry[16 * (n % BANKS) + n / BANKS]);
        end

        // Fill every window 400 ticks later
        wait_table_time(start + FILL_TICKS * TICK_CYCLES + 28);
        note($sformatf("eviction past 512 ticks: filling %0d windows %0d ticks after their old entries", windows, FILL_TICKS));
        for (int i = 0; i < WINDOW - 1; i++) begin
            for (int n = 0; n < windows; n++) begin
                offer(fillers[(WINDOW - 1) * (16 * (n % BANKS) + n / BANKS) + i]);
            end
        end

        // Send a new key into every window at 600 ticks. Each victim is a
        // packet of its own, which takes seven cycles of the port, so one
        // new key every eight cycles keeps the victim FIFOs from filling.
        wait_table_time(start + EVICT_TICKS * TICK_CYCLES + 28);
        check(record_log.size() == 0,
              $sformatf("eviction past 512 ticks: %0d records before any window overflowed, with ageing off", record_log.size()));
        reg_read(REG_EVICTIONS, evictions[0]);
        record_log.delete();
        for (int n = 0; n < windows; n++) begin
            offer(newcomer[16 * (n % BANKS) + n / BANKS]);
            offer_idle(7);
        end
        wait_offered();
        wait_router_quiet(50);
        reg_read(REG_EVICTIONS, evictions[1]);
        check(evictions[1] - evictions[0] == windows,
              $sformatf("eviction past 512 ticks: EVICTIONS rose by %0d for %0d new keys into full windows",
                        evictions[1] - evictions[0], windows));
        check(record_log.size() == windows,
              $sformatf("eviction past 512 ticks: %0d records for %0d new keys into full windows", record_log.size(), windows));

        // Check that each window gave up its old entry and kept the others
        wrong = 0;
        for (int w = 0; w < windows; w++) begin
            slot = (wrap_home[w] + wrap_position[w]) % SLOTS;
            index = record_index_of(old_entry[w]);
            moved = 0;
            for (int i = 0; i < WINDOW - 1; i++) begin
                moved += int'(record_index_of(fillers[(WINDOW - 1) * w + i]) >= 0);
            end
            if (index < 0 || moved != 0) begin
                wrong++;
                outcome = (index < 0) ? "kept" : "evicted";
                fail($sformatf("bank %0d, window at slot %0d: old entry at position %0d (slot %0d, column %0d, row %0d) %s, %0d of the entries 200 ticks old evicted",
                               wrap_bank[w], wrap_home[w], wrap_position[w], slot, slot % WINDOW, slot / WINDOW,
                               outcome, moved));
            end else if (record_log[index].value != old_entry[w].operand) begin
                wrong++;
                fail($sformatf("bank %0d, window at slot %0d: old entry evicted with value %h, expected %h",
                               wrap_bank[w], wrap_home[w], record_log[index].value, old_entry[w].operand));
            end
        end
        note($sformatf("eviction past 512 ticks: %0d of %0d windows evicted their entry of %0d ticks", windows - wrong, windows,
                       EVICT_TICKS));

        record_logging = 1'b0;
        drain();
        check_accounting(1'b1, 0);
    endtask

    // Router port as fast as the evictions: two credits, each on rtr_credit
    // four cycles after its flit, one seven-flit packet every 28 cycles
    localparam int EQUAL_PORT_CREDITS = 2;
    localparam int EQUAL_PORT_DELAY = 4;
    localparam int PACED_WINDOWS = 8;

    bit     pacing = 1'b0;
    int     paced_bank;
    int     paced_home [PACED_WINDOWS];
    longint paced_keys;

    // Shuffle with the bench's generator, so that the order follows the seed
    function automatic void shuffle_by_seed(ref int values [$]);
        int other;
        int value;
        for (int i = values.size() - 1; i > 0; i--) begin
            other = random_below(i + 1);
            value = values[i];
            values[i] = values[other];
            values[other] = value;
        end
    endfunction

    // New key of the paced windows, in turn
    function automatic update_t paced_update();
        update_t update;
        update = window_update(paced_bank, paced_home[paced_keys % PACED_WINDOWS]);
        paced_keys++;
        return update;
    endfunction

    // Send one new key each time a packet has left the port
    task automatic pace_by_packets();
        longint seen;
        seen = packets_seen;
        while (pacing) begin
            @(posedge core_clk);
            while (pacing && seen < packets_seen) begin
                offer(paced_update());
                seen++;
            end
        end
    endtask

    // Show the paced traffic so far. One-record packets leave the records
    // waiting in the packer equal to the packets in its send queue, give or
    // take the one on the port.
    task automatic show_paced_state(string what);
        logic [31:0] evictions;
        logic [31:0] flushes;
        longint      seen_before;
        reg_read(REG_FLUSHES, flushes);
        seen_before = records_seen;
        reg_read(REG_EVICTIONS, evictions);
        note($sformatf("equal port, %s: %0d paced keys, %0d evictions, %0d flushes, %0d to %0d records waiting in the packer",
                       what, paced_keys, evictions, flushes, longint'(evictions) + longint'(flushes) - records_seen,
                       longint'(evictions) + longint'(flushes) - seen_before));
    endtask

    // Ageing and a flush command at a router port exactly as fast as the
    // evictions. Eight windows of one bank are filled, ten new keys of those
    // windows follow in ten cycles, and from then on one more comes each
    // time a packet has left the port. Each of them misses a full window
    // and evicts, so the evictions come at the port's rate, the send queue
    // stays about nine packets long and no victim FIFO fills. Key X goes
    // 600 cycles later into an empty window of another bank, which is idle.
    // A flush command follows X's record. The paced keys run throughout.
    // The paced windows' entries outlive TABLE_TIMEOUT, so once the banks
    // get room to flush, some later keys insert into the freed slots.
    //
    // X must reach the router within the following, counted from the cycle
    // in which it was sent:
    //
    //   skew_max + 48                   to the lookup stage
    //   (TABLE_TIMEOUT + 1) x 64 + 64   its timeout and one tick
    //   128 + 16                        the scan of an idle bank
    //   PORT_WAIT_FLITS flits           the wait for room at this port
    //   33 x 7 flits                    32 packets ahead of it and its own
    //   PACKET_TIMEOUT + 1              the close of its packet
    //   300                             headroom
    //
    // The flits are counted at the port rate measured before X is sent,
    // about 4 cycles each. The flush must complete within 16 cycles and
    // PORT_WAIT_FLITS flits for each valid entry at the write, then 33 x 7
    // flits and 1,000 cycles, with the paced keys still running.
    task automatic test_ageing_equal_port();
        localparam int NODES = 16;
        localparam int BURST = 10;
        localparam int RATE_START = 100;
        localparam int X_DELAY = 600;
        localparam int HEADROOM = 300;
        localparam int FLUSH_HEADROOM = 1000;
        update_t     x_key;
        update_t     fill [$];
        logic [31:0] dropped;
        logic [31:0] evictions;
        logic [31:0] flushes;
        logic [31:0] inserts;
        logic [31:0] status;
        longint      offered_before;
        longint      paced_start;
        longint      rate_flits;
        longint      rate_cycle;
        longint      sent;
        longint      arrival;
        longint      bound;
        longint      entries;
        longint      flush_limit;
        longint      write_ack;
        longint      traffic_end;
        longint      port_wait_cycles;
        longint      backlog_cycles;
        real         flit_cycles;
        int          timeout;
        int          x_bank;
        int          x_home;
        int          offset;
        int          held;
        int          rows [$];
        int          nodes [$];
        watchdog_cycles = cycle + 45000;
        power_on();
        tick_origin = core_release_cycle + 4;
        lookup_latency = skew_max + 14;
        credit_delay = EQUAL_PORT_DELAY;
        bring_up('0, EQUAL_PORT_CREDITS);
        timeout = 4 + random_below(9);
        reg_write(REG_TABLE_TIMEOUT, 32'(timeout));
        reg_write(REG_PACKET_TIMEOUT, 32'd1);
        write_ctrl(CTRL_AGE_EN);

        // Place the paced windows and X
        paced_bank = random_below(BANKS);
        x_bank = (paced_bank + 1 + random_below(BANKS - 1)) % BANKS;
        x_home = random_below(SLOTS);
        for (int row = 0; row < SLOTS / WINDOW; row++) begin
            rows.push_back(row);
        end
        shuffle_by_seed(rows);
        offset = random_below(WINDOW);
        for (int w = 0; w < PACED_WINDOWS; w++) begin
            paced_home[w] = (WINDOW * rows[w] + offset) % SLOTS;
        end
        note($sformatf("equal port: %0d credits, each back %0d cycles after its flit, TABLE_TIMEOUT %0d, windows of bank %0d at slots %0d %0d %0d %0d %0d %0d %0d %0d, X at slot %0d of bank %0d",
                       EQUAL_PORT_CREDITS, EQUAL_PORT_DELAY, timeout, paced_bank, paced_home[0], paced_home[1],
                       paced_home[2], paced_home[3], paced_home[4], paced_home[5], paced_home[6], paced_home[7], x_home,
                       x_bank));

        // Fill the windows within one tick. Home entries go first at a tie,
        // so the nodes make the first ten victims one packet each.
        for (int node = 0; node < NODES; node++) begin
            nodes.push_back(node);
        end
        shuffle_by_seed(nodes);
        for (int w = 0; w < PACED_WINDOWS; w++) begin
            for (int position = 0; position < WINDOW; position++) begin
                window_fingerprint = (window_fingerprint + 1 + random_below(8)) % 256;
                fill.push_back(placed_update(paced_bank, paced_home[w], window_fingerprint, 2'(random_below(4)),
                                             nodes[(w + PACED_WINDOWS * position) % NODES]));
            end
        end
        wait_table_time((table_time() / TICK_CYCLES + 1) * TICK_CYCLES + 8);
        foreach (fill[i]) begin
            offer(fill[i]);
        end
        wait_offered(16);
        wait_router_quiet(16);
        record_log.delete();
        record_logging = 1'b1;

        // Ten evicting keys, then one for each packet sent
        paced_keys = 0;
        for (int i = 0; i < BURST; i++) begin
            offer(paced_update());
        end
        pacing = 1'b1;
        fork
            pace_by_packets();
        join_none
        paced_start = cycle;

        // Measure the port
        wait_cycles(RATE_START);
        rate_flits = flits_seen;
        rate_cycle = cycle;
        wait_cycles(X_DELAY - RATE_START);
        if (flits_seen == rate_flits) begin
            abort_run($sformatf("equal port: no flit sent in %0d cycles of paced keys", cycle - rate_cycle));
        end
        flit_cycles = real'(cycle - rate_cycle) / real'(flits_seen - rate_flits);
        port_wait_cycles = longint'($ceil(real'(PORT_WAIT_FLITS) * flit_cycles));
        backlog_cycles = longint'($ceil(33.0 * real'(FLITS_PER_PACKET) * flit_cycles));
        note($sformatf("equal port: one flit every %0.2f cycles, %0d paced keys in %0d cycles", flit_cycles, paced_keys,
                       cycle - paced_start));

        // Send X into its empty window
        x_key = placed_update(x_bank, x_home, random_below(256), 2'(random_below(4)), random_below(NODES));
        sender.offer_log.delete();
        sender.offer_logging = 1'b1;
        offer(x_key);
        do begin
            @(posedge core_clk);
        end while (offer_cycle_of(x_key) < 0);
        sender.offer_logging = 1'b0;
        sent = offer_cycle_of(x_key);
        bound = sent + skew_max + 48 + longint'(timeout + 1) * TICK_CYCLES + TICK_CYCLES + 128 + 16 + port_wait_cycles
                + backlog_cycles + longint'(packet_timeout_value) + 1 + HEADROOM;

        // Wait for X's record with the paced keys running
        show_paced_state("X sent");
        do begin
            wait_cycles(16);
            arrival = record_cycle_of(x_key);
        end while (arrival < 0 && cycle < bound);
        show_paced_state("X checked");
        if (arrival < 0) begin
            fail($sformatf("equal port: X, key %h op %0d at slot %0d of bank %0d, sent at cycle %0d, has no record %0d cycles later with the paced keys running, bound %0d",
                           x_key.key, x_key.op, x_home, x_bank, sent, cycle - sent, bound - sent));
        end else if (arrival < sent + longint'(timeout) * TICK_CYCLES) begin
            fail($sformatf("equal port: X reached the router %0d cycles after it was sent, before its timeout of %0d cycles",
                           arrival - sent, timeout * TICK_CYCLES));
        end else if (arrival > bound) begin
            fail($sformatf("equal port: X reached the router %0d cycles after it was sent, bound %0d", arrival - sent,
                           bound - sent));
        end else begin
            note($sformatf("equal port: X reached the router %0d cycles after it was sent, bound %0d", arrival - sent,
                           bound - sent));
        end

        // Count the valid entries, then flush with the paced keys running.
        // Removals read before the inserts, and the keys sent from then to
        // the write, give an upper bound. No entry lies outside the paced
        // windows and X.
        reg_read(REG_EVICTIONS, evictions);
        reg_read(REG_FLUSHES, flushes);
        offered_before = sender.offered_updates;
        reg_read(REG_INSERTS, inserts);
        flush_command();
        write_ack = flush_write_ack;
        entries = longint'(inserts) - longint'(evictions) - longint'(flushes) + sender.offered_updates - offered_before;
        held = PACED_WINDOWS * WINDOW + int'(record_cycle_of(x_key) < 0);
        if (entries > longint'(held)) begin
            entries = held;
        end
        flush_limit = entries * (16 + port_wait_cycles) + backlog_cycles + FLUSH_HEADROOM;
        do begin
            reg_read(REG_STATUS, status);
        end while (status[2] === 1'b1 && cycle - write_ack < flush_limit);
        if (status[2] === 1'b1) begin
            fail($sformatf("equal port: STATUS.FLUSH_BUSY still set %0d cycles after CTRL.FLUSH was written at cycle %0d with %0d valid entries, bound %0d",
                           cycle - write_ack, write_ack, entries, flush_limit));
        end else begin
            note($sformatf("equal port: STATUS.FLUSH_BUSY clear %0d cycles after CTRL.FLUSH was written with %0d valid entries, bound %0d",
                           access_request_cycle - write_ack, entries, flush_limit));
        end

        // Stop the paced keys and let the flush complete
        pacing = 1'b0;
        traffic_end = cycle;
        wait_offered();
        while (status[2] === 1'b1 && cycle - traffic_end < FLUSH_ABORT_CYCLES) begin
            reg_read(REG_STATUS, status);
        end
        if (status[2] === 1'b1) begin
            abort_run($sformatf("equal port: flush never completes, STATUS.FLUSH_BUSY set %0d cycles after the write",
                                cycle - write_ack));
        end
        if (traffic_end - write_ack >= flush_limit) begin
            note($sformatf("equal port: STATUS.FLUSH_BUSY cleared %0d cycles after the paced keys stopped", cycle - traffic_end));
        end

        // No drop in the whole test
        reg_read(REG_UPDATES_DROPPED, dropped);
        reg_read(REG_EVICTIONS, evictions);
        check(dropped == 0, $sformatf("equal port: %0d updates dropped at a port as fast as the evictions", dropped));
        note($sformatf("equal port: %0d paced keys in %0d cycles, %0d evictions, %0d dropped", paced_keys,
                       traffic_end - paced_start, evictions, dropped));

        // Drain without the flush bound, which assumes a port of one flit
        // per cycle
        expected_drops = 0;
        flush_command();
        flush_complete(1'b0);
        wait_router_quiet();
        record_logging = 1'b0;

        // Show when a late X left
        if (arrival < 0) begin
            arrival = record_cycle_of(x_key);
            if (arrival >= 0) begin
                note($sformatf("equal port: X reached the router %0d cycles after it was sent, with the paced keys stopped at cycle %0d",
                               arrival - sent, traffic_end));
            end
        end
        check_accounting(1'b1, 0);
        credit_delay = CREDIT_DELAY;
    endtask

    // Router port of the kept-window test: twelve credits, each on
    // rtr_credit five cycles after its flit
    localparam int KEPT_CREDITS = 12;
    localparam int KEPT_DELAY = 5;

    // An update held in L must see the ages of its window stop at 256
    // ticks. With ageing off, key A goes alone into window W of bank b at
    // time 0, so it sits at W's home. About 100 ticks later keys B, C and D
    // fill W, and windows V of bank b and U of bank c get four keys each.
    // At about 190 ticks, with the port idle, the router stops returning
    // credits. Sixty new keys of U fill the packet descriptors and bank c's
    // victim FIFO, and the last of them are dropped. Eight new keys of V
    // then fill bank b's victim FIFO, and key Z of W, sent at about 236
    // ticks, waits in L for a victim entry. The credits flow again at about
    // 530 ticks, some 21,700 cycles into the stall. A's 9-bit age has then
    // come round past 512 and B, C and D are about 430 ticks old, so all
    // four count as 256 ticks old and Z must evict A, the lowest probe
    // position. B, C and D stay until the final flush.
    task automatic test_evict_kept_window();
        localparam int U_KEYS = 60;
        localparam int V_KEYS = 8;
        update_t     w_keys [WINDOW];
        update_t     z_key;
        update_t     v_keys [$];
        update_t     u_keys [$];
        logic [31:0] dropped;
        logic [31:0] accepted [2];
        logic [31:0] inserts [2];
        logic [31:0] evictions [2];
        longint      start;
        longint      stall_cycle;
        longint      release_cycle;
        int          fill_ticks;
        int          stall_ticks;
        int          z_ticks;
        int          release_ticks;
        int          w_bank;
        int          u_bank;
        int          w_home;
        int          v_home;
        int          u_home;
        int          moved;
        int          evicted;
        string       names [WINDOW];
        watchdog_cycles = cycle + 45000;
        names = '{"A", "B", "C", "D"};
        power_on();
        tick_origin = core_release_cycle + 4;
        lookup_latency = skew_max + 14;
        credit_delay = KEPT_DELAY;
        bring_up('0, KEPT_CREDITS);
        reg_write(REG_PACKET_TIMEOUT, 32'd1);

        // Draw the banks, windows and times
        w_bank = random_below(BANKS);
        u_bank = (w_bank + 1 + random_below(BANKS - 1)) % BANKS;
        w_home = random_below(SLOTS);
        v_home = (w_home + WINDOW + random_below(SLOTS - 2 * WINDOW + 1)) % SLOTS;
        u_home = random_below(SLOTS);
        fill_ticks = 96 + random_below(9);
        stall_ticks = 186 + random_below(9);
        z_ticks = 232 + random_below(9);
        release_ticks = 524 + random_below(13);
        note($sformatf("kept window: W at slot %0d and V at slot %0d of bank %0d, U at slot %0d of bank %0d; B, C and D at %0d ticks, stall at %0d, Z at %0d, credits back at %0d",
                       w_home, v_home, w_bank, u_home, u_bank, fill_ticks, stall_ticks, z_ticks, release_ticks));

        // Make W's keys one after the other, so that their fingerprints differ
        for (int i = 0; i < WINDOW; i++) begin
            w_keys[i] = window_update(w_bank, w_home);
        end
        z_key = window_update(w_bank, w_home);
        for (int i = 0; i < WINDOW + V_KEYS; i++) begin
            v_keys.push_back(window_update(w_bank, v_home));
        end
        for (int i = 0; i < WINDOW + U_KEYS; i++) begin
            u_keys.push_back(window_update(u_bank, u_home));
        end
        record_log.delete();
        record_logging = 1'b1;

        // A at time 0
        start = (table_time() / TICK_CYCLES + 2) * TICK_CYCLES;
        wait_table_time(start + 28);
        offer(w_keys[0]);

        // B, C and D, and the first keys of V and U
        wait_table_time(start + fill_ticks * TICK_CYCLES + 28);
        for (int i = 1; i < WINDOW; i++) begin
            offer(w_keys[i]);
        end
        for (int i = 0; i < WINDOW; i++) begin
            offer(v_keys[i]);
            offer(u_keys[i]);
        end
        wait_offered(16);

        // Stop the credits at an idle port
        wait_table_time(start + stall_ticks * TICK_CYCLES + 28);
        wait_router_quiet(16);
        check(record_log.size() == 0,
              $sformatf("kept window: %0d records before any window overflowed, with ageing off", record_log.size()));
        credit_hold = 1'b1;
        credit_allowance = 0;
        stall_cycle = cycle;

        // Overflow U until bank c drops
        for (int i = WINDOW; i < WINDOW + U_KEYS; i++) begin
            offer(u_keys[i]);
        end
        wait_offered(100);
        reg_read(REG_UPDATES_DROPPED, dropped);
        note($sformatf("kept window: %0d of %0d new keys of U dropped with the credits withheld", dropped, U_KEYS));
        check(dropped > 0, "kept window: no new key of U dropped, so bank c's victim FIFO never filled");

        // Fill bank b's victim FIFO, one eviction at a time
        reg_read(REG_EVICTIONS, evictions[0]);
        for (int i = WINDOW; i < WINDOW + V_KEYS; i++) begin
            offer(v_keys[i]);
            wait_offered(40);
            reg_read(REG_EVICTIONS, evictions[1]);
            check(evictions[1] == evictions[0] + 1,
                  $sformatf("kept window: EVICTIONS rose by %0d for new key %0d of V", evictions[1] - evictions[0],
                            i - WINDOW + 1));
            evictions[0] = evictions[1];
        end
        moved = 0;
        foreach (v_keys[i]) begin
            moved += int'(record_index_of(v_keys[i]) >= 0);
        end
        check(moved == 0, $sformatf("kept window: %0d victims of V reached the router with the credits withheld", moved));
        note($sformatf("kept window: bank %0d's victim FIFO holds the %0d victims of V", w_bank, V_KEYS));

        // Z waits in L for a victim entry
        wait_table_time(start + z_ticks * TICK_CYCLES + 28);
        reg_read(REG_UPDATES_ACCEPTED, accepted[0]);
        reg_read(REG_INSERTS, inserts[0]);
        offer(z_key);
        wait_offered(100);
        reg_read(REG_UPDATES_ACCEPTED, accepted[1]);
        reg_read(REG_INSERTS, inserts[1]);
        reg_read(REG_EVICTIONS, evictions[1]);
        check(accepted[1] == accepted[0] + 1, $sformatf("kept window: UPDATES_ACCEPTED rose by %0d for Z", accepted[1] - accepted[0]));
        check(inserts[1] == inserts[0] && evictions[1] == evictions[0],
              $sformatf("kept window: INSERTS rose by %0d and EVICTIONS by %0d for Z with bank %0d's victim FIFO full",
                        inserts[1] - inserts[0], evictions[1] - evictions[0], w_bank));

        // Return the credits once A is past 512 ticks
        wait_table_time(start + release_ticks * TICK_CYCLES - 200);
        reg_read(REG_EVICTIONS, evictions[1]);
        check(evictions[1] == evictions[0],
              $sformatf("kept window: EVICTIONS rose by %0d in the stall after Z was sent", evictions[1] - evictions[0]));
        wait_table_time(start + release_ticks * TICK_CYCLES + 28);
        credit_hold = 1'b0;
        release_cycle = cycle;
        note($sformatf("kept window: credits returned after %0d cycles", release_cycle - stall_cycle));
        wait_router_quiet(200);

        // Z must have evicted A and kept B, C and D
        evicted = -1;
        moved = 0;
        for (int i = 0; i < WINDOW; i++) begin
            if (record_index_of(w_keys[i]) >= 0) begin
                evicted = (evicted < 0) ? i : evicted;
                moved++;
            end
        end
        if (moved != 1) begin
            fail($sformatf("kept window: %0d entries of W reached the router for Z, one expected", moved));
        end else if (evicted != 0) begin
            fail($sformatf("kept window: Z evicted %s at position %0d, about %0d ticks old, and kept A at the home slot, about %0d ticks old",
                           names[evicted], evicted, release_ticks - fill_ticks, release_ticks));
        end else begin
            check(record_log[record_index_of(w_keys[0])].value == w_keys[0].operand,
                  $sformatf("kept window: A evicted with value %h, expected %h", record_log[record_index_of(w_keys[0])].value,
                            w_keys[0].operand));
            note($sformatf("kept window: Z evicted A, about %0d ticks old, and kept B, C and D, about %0d ticks old",
                           release_ticks, release_ticks - fill_ticks));
        end

        // B, C and D leave in the final flush
        expected_drops = dropped;
        drain();
        for (int i = 1; i < WINDOW; i++) begin
            check(expected_table.records_of(w_keys[i].key, w_keys[i].op) == 1,
                  $sformatf("kept window: %s has %0d records after the final flush", names[i],
                            expected_table.records_of(w_keys[i].key, w_keys[i].op)));
        end
        record_logging = 1'b0;
        check_accounting(1'b0, 0);
        credit_delay = CREDIT_DELAY;
    endtask
