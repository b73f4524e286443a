// Eviction order run

    table_model  model = new();
    longint      tick_origin;
    int          lookup_latency;
    longint      model_hits;
    longint      model_inserts;
    longint      model_evictions;
    bit          residence_exact = 1'b0;
    logic [31:0] residence_seen = '0;
    longint      residence_offset = 0;
    bit          residence_offset_known = 1'b0;

    // The table's clock starts as the core leaves reset; an update reaches
    // the lookup stage some cycles after the sender puts it on the lanes
    function automatic longint model_now(longint offer_cycle);
        return offer_cycle + longint'(lookup_latency) - tick_origin;
    endfunction

    // Entries of the model's tables by destination node
    function automatic void table_records(ref int records [int]);
        int node;
        foreach (model.valid[slot]) begin
            if (model.valid[slot]) begin
                node = int'(model.key[slot][39:30]);
                records[node] = records.exists(node) ? records[node] + 1 : 1;
            end
        end
    endfunction

    // Offer in the middle of a tick, so that updates sent together share it
    task automatic wait_mid_tick();
        while ((cycle + 2 + longint'(lookup_latency) - tick_origin) % TICK_CYCLES != 28) begin
            @(posedge core_clk);
        end
    endtask

    // Apply the logged offers to the model; victims in offer order
    function automatic void model_apply_log(ref update_t victims [$], ref longint residence);
        update_t victim;
        longint  inserted;
        longint  now;
        int      kind;
        foreach (sender.offer_log[i]) begin
            now = model_now(sender.offer_log[i].cycle);
            kind = model.apply(sender.offer_log[i].update, now, victim, inserted);
            case (kind)
                0: model_hits++;
                1: model_inserts++;
                default: begin
                    model_inserts++;
                    model_evictions++;
                    residence += now - inserted;
                    victims.push_back(victim);
                end
            endcase
        end
    endfunction

    // Offer updates with the given idle link cycles after each, apply them
    // to the model and check the victims that reach the router
    task automatic evict_sequence(update_t updates [$], int gaps [$]);
        update_t     victims [$];
        longint      residence;
        logic [31:0] counted;
        record_log.delete();
        sender.offer_log.delete();
        wait_mid_tick();

        // Vary the low bits of the insertion times the residence counts
        if (residence_exact) begin
            offer_idle(1 + random_below(4));
        end
        foreach (updates[i]) begin
            offer(updates[i]);
            if (gaps[i] > 0) begin
                offer_idle(gaps[i]);
            end
        end
        wait_offer_log(updates.size());
        residence = 0;
        model_apply_log(victims, residence);
        wait_cycles(140);
        check(record_log.size() == victims.size(),
              $sformatf("%0d records after updates expected to evict %0d entries", record_log.size(), victims.size()));
        foreach (victims[i]) begin
            if (i < record_log.size()) begin
                check(record_log[i].key == victims[i].key && record_log[i].op == victims[i].op
                      && record_log[i].value == victims[i].operand,
                      $sformatf("victim key %h op %0d value %h, expected key %h op %0d value %h",
                                record_log[i].key, record_log[i].op, record_log[i].value,
                                victims[i].key, victims[i].op, victims[i].operand));
            end
        end

        // Check the residence of each eviction on its own. Where the counter
        // starts and stops an entry's time is fixed by the pipeline, so it may
        // differ from the offer times by a few cycles, but by the same amount
        // for every entry.
        if (residence_exact && victims.size() != 0) begin
            reg_read(REG_RESIDENCE, counted);
            if (!residence_offset_known) begin
                residence_offset = (longint'(counted - residence_seen) - residence) / longint'(victims.size());
                residence_offset_known = 1'b1;
                note($sformatf("RESIDENCE counts %0d cycles more per entry than the offer times give", residence_offset));
                check(residence_offset >= -8 && residence_offset <= 8,
                      $sformatf("RESIDENCE counts %0d cycles per entry beyond the time between the offers", residence_offset));
            end
            check(longint'(counted - residence_seen) == residence + residence_offset * longint'(victims.size()),
                  $sformatf("RESIDENCE grew by %0d cycles for %0d evictions, the entries spent %0d cycles in the table plus %0d each",
                            counted - residence_seen, victims.size(), residence, residence_offset));
            residence_seen = counted;
        end
    endtask

    // Same idle gap after every update
    task automatic evict_spaced(update_t updates [$], int gap);
        int gaps [$];
        foreach (updates[i]) begin
            gaps.push_back(gap);
        end
        evict_sequence(updates, gaps);
    endtask

    task automatic evict_step(update_t first, update_t second, bit pair);
        update_t updates [$];
        int      gaps [$];
        updates.push_back(first);
        gaps.push_back(0);
        if (pair) begin
            updates.push_back(second);
            gaps.push_back(0);
        end
        evict_sequence(updates, gaps);
    endtask

    // Key for one window; the fingerprints of a window's keys all differ,
    // so that no lookup replays and every update keeps its latency
    int window_fingerprint;

    function automatic update_t window_update(int bank, int slot);
        window_fingerprint = (window_fingerprint + 1 + random_below(8)) % 256;
        return placed_update(bank, slot, window_fingerprint, 2'(random_below(4)), random_below(16));
    endfunction

    // Build one window whose lowest probe position holds the younger of two
    // entries of one tick, then evict through it
    task automatic evict_window(int bank, int home);
        update_t entries [6];
        update_t later;
        note($sformatf("eviction order in bank %0d from slot %0d", bank, home));

        // Older pair at positions 1 and 3, younger pair at 2 then 0
        entries[0] = window_update(bank, home + 1);
        entries[1] = window_update(bank, home + 3);
        evict_step(entries[0], entries[1], 1'b1);
        wait_cycles(TICK_CYCLES);
        entries[2] = window_update(bank, home + 2);
        entries[3] = window_update(bank, home);
        evict_step(entries[2], entries[3], 1'b1);
        wait_cycles(TICK_CYCLES);

        // A hit does not make an entry younger
        later = entries[0];
        later.operand = random_operand();
        evict_step(later, later, 1'b0);

        // Six evictions through the window
        for (int i = 0; i < 6; i++) begin
            later = window_update(bank, home);
            evict_step(later, later, 1'b0);
            if (i == 2) begin
                later = entries[2];
                later.operand = random_operand();
                evict_step(later, later, 1'b0);
            end
        end
    endtask

    // Home slot of the n-th window of a bank
    function automatic int window_home(int index);
        return 16 + 4 * index;
    endfunction

    // A key at probe position 1, 2 or 3 behind a key of its fingerprint at
    // the home slot: each of its updates replays off the home slot and must
    // then hit its own entry
    task automatic replay_windows();
        update_t home_keys [$];
        update_t fillers [$];
        update_t followers [$];
        update_t updates [$];
        update_t update;
        int      fingerprints [24];
        int      fingerprint;
        int      position;
        int      bank;
        int      home;
        int      gaps [$];
        logic [31:0] hits;
        note("replays onto positions 1 to 3");

        // The second twelve windows take the complements of the first
        // twelve's fingerprints at the same bank and position
        for (int window = 0; window < 24; window++) begin
            bank = window % BANKS;
            position = 1 + (window / BANKS) % 3;
            home = window_home(window / BANKS);
            fingerprint = (window < 12) ? random_below(256) : ~fingerprints[window - 12] & 8'hFF;
            fingerprints[window] = fingerprint;
            home_keys.push_back(placed_update(bank, home, fingerprint, 2'(random_below(4)), random_below(16)));
            for (int filler = 1; filler < position; filler++) begin
                fillers.push_back(placed_update(bank, home + filler, (fingerprint + 128 + filler) % 256,
                                                2'(random_below(4)), random_below(16)));
            end
            update = placed_update(bank, home, fingerprint, 2'(random_below(4)), random_below(16));
            followers.push_back(update);
        end

        // Home keys, fillers, then the followers and two updates of each
        evict_spaced(home_keys, 1);
        evict_spaced(fillers, 1);
        for (int round = 0; round < 3; round++) begin
            updates = followers;
            foreach (updates[i]) begin
                updates[i].operand = random_operand();
            end
            evict_spaced(updates, 3);
        end

        // Follow each follower with a second update of its key. The second
        // reaches L while the first replays, waits in the hold register and
        // must merge once.
        updates = {};
        foreach (followers[i]) begin
            update = followers[i];
            for (int copy = 0; copy < 2; copy++) begin
                update.operand = random_operand();
                updates.push_back(update);
                gaps.push_back(3 * copy);
            end
        end
        evict_sequence(updates, gaps);
        reg_read(REG_HITS, hits);
        check(hits == model_hits, $sformatf("HITS %0d, model %0d, after updates queued right behind replaying ones",
                                            hits, model_hits));
    endtask

    // Offer the three fillers of sixteen windows, one of each window per
    // part, so that consecutive updates go to different banks
    task automatic fill_in_parts(update_t fillers [$]);
        update_t updates [$];
        for (int part = 0; part < 3; part++) begin
            updates = {};
            for (int window = 0; window < 16; window++) begin
                updates.push_back(fillers[3 * window + part]);
            end
            evict_spaced(updates, 1);
        end
    endtask

    // Evict a key and update it again a few cycles later: the slot now holds
    // a key of the same fingerprint, so the update must replay, not merge
    task automatic candidate_windows();
        update_t evicted [$];
        update_t fillers [$];
        update_t updates [$];
        update_t newcomer;
        int      gaps [$];
        int      bank;
        int      home;
        note("candidate slot given to another key");
        for (int window = 0; window < 16; window++) begin
            bank = window % BANKS;
            home = window_home(6 + window / BANKS);
            evicted.push_back(placed_update(bank, home, random_below(256), 2'(random_below(4)), random_below(16)));
            for (int filler = 1; filler < WINDOW; filler++) begin
                fillers.push_back(placed_update(bank, home + filler,
                                                (fingerprint_of(evicted[window].key, evicted[window].op) + 64 * filler) % 256,
                                                2'(random_below(4)), random_below(16)));
            end
        end

        // Evicted keys a tick before their fillers
        evict_spaced(evicted, 1);
        wait_cycles(TICK_CYCLES);
        fill_in_parts(fillers);

        // A newcomer of the same fingerprint evicts the key, which returns
        // one to four idle cycles later. With no gap the key would reach the
        // lookup stage while the newcomer replays, and merge before the eviction.
        for (int window = 0; window < 16; window++) begin
            bank = window % BANKS;
            home = window_home(6 + window / BANKS);
            newcomer = placed_update(bank, home, fingerprint_of(evicted[window].key, evicted[window].op),
                                     2'(random_below(4)), random_below(16));
            evicted[window].operand = random_operand();
            updates = {newcomer, evicted[window]};
            gaps = {1 + window / BANKS, 0};
            evict_sequence(updates, gaps);
        end
    endtask

    // Sixteen packets open at once, one per node, each closed by its
    // timeout: every packet leaves the same time after its record
    task automatic timeout_windows();
        update_t     victims [$];
        update_t     fillers [$];
        update_t     newcomers [16];
        update_t     evictions [$];
        longint      residence;
        longint      offered_at [16];
        longint      delay [16];
        int          bank;
        int          home;
        int          fingerprint;
        bit          found;
        note("packet timeout in each of sixteen open packets");
        reg_write(REG_PACKET_TIMEOUT, 32'd200);
        for (int window = 0; window < 16; window++) begin
            bank = window % BANKS;
            home = window_home(13 + window / BANKS);
            fingerprint = random_below(256);
            victims.push_back(placed_update(bank, home, fingerprint, 2'(random_below(4)), window));
            for (int filler = 1; filler < WINDOW; filler++) begin
                fillers.push_back(placed_update(bank, home + filler, (fingerprint + 50 * filler) % 256,
                                                2'(random_below(4)), random_below(16)));
            end
            newcomers[window] = placed_update(bank, home, (fingerprint + 200) % 256, 2'(random_below(4)), random_below(16));
        end
        evict_spaced(victims, 1);
        wait_cycles(TICK_CYCLES);
        fill_in_parts(fillers);

        // One eviction every ten cycles
        record_log.delete();
        sender.offer_log.delete();
        wait_mid_tick();
        foreach (newcomers[i]) begin
            offer(newcomers[i]);
            offer_idle(9);
        end
        wait_offer_log(16);
        residence = 0;
        model_apply_log(evictions, residence);
        foreach (sender.offer_log[i]) begin
            offered_at[i] = sender.offer_log[i].cycle;
        end
        wait_cycles(200 + 16 * 10 + 200);

        // Same delay from eviction to packet for every node
        for (int window = 0; window < 16; window++) begin
            found = 1'b0;
            delay[window] = -1;
            foreach (record_log[i]) begin
                if (record_log[i].key == victims[window].key && record_log[i].op == victims[window].op) begin
                    found = 1'b1;
                    delay[window] = record_log[i].cycle - offered_at[window];
                    check(record_log[i].count == 1, $sformatf("packet of node %0d holds %0d records, expected 1",
                                                             window, record_log[i].count));
                end
            end
            check(found, $sformatf("victim for node %0d never reached the router", window));
            check(delay[window] >= 200, $sformatf("packet of node %0d sent %0d cycles after its eviction, before its timeout",
                                                  window, delay[window]));
            check(delay[window] == delay[0],
                  $sformatf("packet of node %0d sent %0d cycles after its eviction, node 0 after %0d",
                            window, delay[window], delay[0]));
        end
        reg_write(REG_PACKET_TIMEOUT, 32'd8);
    endtask

    // Lookup time of an update offered now
    function automatic longint offer_now();
        return cycle + 2 + longint'(lookup_latency) - tick_origin;
    endfunction

    task automatic wait_offer_now(longint now);
        while (offer_now() < now) begin
            @(posedge core_clk);
        end
    endtask

    // Four keys of bank 0 that replay once in every update. Each sits at
    // position 1 behind a key of its home slot and fingerprint, which is
    // never updated again.
    update_t replaying [$];

    task automatic place_replaying(int first_home);
        update_t blockers [$];
        int      fingerprint;
        replaying = {};
        for (int window = 0; window < 4; window++) begin
            fingerprint = random_below(256);
            blockers.push_back(placed_update(0, first_home + 8 * window, fingerprint, 2'(random_below(4)), random_below(16)));
            replaying.push_back(placed_update(0, first_home + 8 * window, fingerprint, OP_ADD, random_below(16)));
        end
        foreach (blockers[i]) begin
            offer(blockers[i]);
            offer_idle(3);
        end
        foreach (replaying[i]) begin
            offer(replaying[i]);
            offer_idle(3);
        end
    endtask

    // Two replaying keys and two idle cycles keep bank 0 busy in every
    // cycle, because each key takes L twice
    function automatic void offer_replaying_pair(int round);
        update_t update;
        for (int i = 0; i < 2; i++) begin
            update = replaying[2 * (round % 2) + i];
            update.operand = random_operand();
            offer(update);
        end
        offer_idle(2);
    endfunction

    // Table event counters
    task automatic read_table_counts(output logic [31:0] hits, output logic [31:0] inserts,
                                     output logic [31:0] evictions, output logic [31:0] flushes);
        reg_read(REG_HITS, hits);
        reg_read(REG_INSERTS, inserts);
        reg_read(REG_EVICTIONS, evictions);
        reg_read(REG_FLUSHES, flushes);
    endtask

    // Updates parked while the scrubber takes a busy L. The replaying pairs
    // keep bank 0 busy while three entries expire, so each flush waits 16
    // cycles and then takes L, which parks the update in L in two of the four
    // cycles of a pair. The entries lie four slots apart, so each flush comes
    // two cycles later in that round than the one before, and one of any two
    // in a row parks an update. Each flush delays the pairs by one cycle for
    // good, and a fourth would overflow the bank queue of three updates.
    task automatic scrubber_behind_replays(int base);
        localparam int TIMEOUT = 8;
        localparam int EXPIRING = 3;
        localparam int ROUNDS = 64;
        longint      inserted;
        logic [31:0] counts_before [4];
        logic [31:0] counts_after [4];
        note("updates parked behind replays while the scrubber takes the lookup stage");
        read_table_counts(counts_before[0], counts_before[1], counts_before[2], counts_before[3]);
        reg_write(REG_TABLE_TIMEOUT, 32'(TIMEOUT));
        write_ctrl(CTRL_AGE_EN);

        // Insert the expiring entries, and the replaying keys two ticks before they expire
        wait_mid_tick();
        inserted = offer_now() / TICK_CYCLES;
        for (int i = 0; i < EXPIRING; i++) begin
            offer(placed_update(0, base + 4 * i, random_below(256), 2'(random_below(4)), random_below(16)));
            offer_idle(1);
        end
        wait_offer_now((inserted + TIMEOUT - 1) * TICK_CYCLES + 28);
        place_replaying(base + 32);

        // Keep L busy from just before the expiry until every flush is out
        wait_offer_now((inserted + TIMEOUT + 1) * TICK_CYCLES - 24);
        for (int round = 0; round < ROUNDS; round++) begin
            offer_replaying_pair(round);
        end
        wait_offered();
        write_ctrl('0);
        read_table_counts(counts_after[0], counts_after[1], counts_after[2], counts_after[3]);
        check(counts_after[0] - counts_before[0] == 2 * ROUNDS,
              $sformatf("HITS grew by %0d for %0d updates of replaying keys", counts_after[0] - counts_before[0], 2 * ROUNDS));
        check(counts_after[1] - counts_before[1] == EXPIRING + 2 * replaying.size(),
              $sformatf("INSERTS grew by %0d for %0d new keys", counts_after[1] - counts_before[1],
                        EXPIRING + 2 * replaying.size()));
        check(counts_after[3] - counts_before[3] == EXPIRING,
              $sformatf("FLUSHES grew by %0d while %0d entries expired", counts_after[3] - counts_before[3], EXPIRING));
    endtask

    // Evicting updates parked for lack of a victim entry. With the credits
    // withheld, the block's twelve credits send one packet, the packer then
    // holds 32 one-record packets and the victim FIFO eight more, so the 42nd
    // eviction waits. Each eviction after the first 36 reaches L while a
    // replaying key ahead of it replays, and the first one without a victim
    // entry is parked.
    task automatic victims_behind_replays(int home);
        localparam int EARLY = 36;
        localparam int PAIRS = 24;
        update_t     update;
        int          fingerprint;
        int          evicting;
        int          pairs;
        bit          held;
        logic [31:0] counts_before [4];
        logic [31:0] counts_after [4];
        note("evicting updates parked behind replays with the victim FIFO full");
        read_table_counts(counts_before[0], counts_before[1], counts_before[2], counts_before[3]);
        credit_hold = 1'b1;
        credit_allowance = 0;

        // Fill a window, then evict through it, each victim for a node of its own
        fingerprint = random_below(256);
        for (int i = 0; i < WINDOW + EARLY; i++) begin
            offer(placed_update(0, home, (fingerprint + 3 * i) % 256, 2'(random_below(4)), 16 + i));
            offer_idle(1);
        end
        evicting = EARLY;
        wait_offered(32);

        // Offer pairs until an evicting update is held
        held = 1'b0;
        pairs = 0;
        while (!held && pairs < PAIRS) begin
            update = replaying[pairs % 4];
            update.operand = random_operand();
            offer(update);
            offer(placed_update(0, home, (fingerprint + 3 * (WINDOW + evicting)) % 256, 2'(random_below(4)),
                                16 + WINDOW + evicting));
            pairs++;
            evicting++;
            wait_offered(32);
            reg_read(REG_EVICTIONS, counts_after[2]);
            held = (counts_after[2] - counts_before[2]) < evicting;
        end
        note($sformatf("evicting update held after %0d evictions, in pair %0d behind a replaying key",
                       counts_after[2] - counts_before[2], pairs));
        check(held, $sformatf("%0d evictions in bank 0 with the credits withheld, and none waited for a victim entry",
                              evicting));

        // Return the credits and count every update once
        credit_hold = 1'b0;
        wait_router_quiet();
        read_table_counts(counts_after[0], counts_after[1], counts_after[2], counts_after[3]);
        check(counts_after[0] - counts_before[0] == pairs, $sformatf("HITS grew by %0d for %0d updates of replaying keys",
                                                       counts_after[0] - counts_before[0], pairs));
        check(counts_after[1] - counts_before[1] == WINDOW + evicting,
              $sformatf("INSERTS grew by %0d for %0d new keys", counts_after[1] - counts_before[1], WINDOW + evicting));
        check(counts_after[2] - counts_before[2] == evicting,
              $sformatf("EVICTIONS grew by %0d for %0d updates into a full window", counts_after[2] - counts_before[2], evicting));
    endtask

    task automatic test_evict();
        counters_t counter;
        int        base;
        watchdog_cycles = 45000;
        power_on();
        tick_origin = core_release_cycle + 4;
        lookup_latency = skew_max + 14;
        window_fingerprint = random_below(256);
        bring_up('0);
        reg_write(REG_PACKET_TIMEOUT, 32'd8);
        record_logging = 1'b1;
        sender.offer_logging = 1'b1;

        residence_exact = 1'b1;
        reg_read(REG_RESIDENCE, residence_seen);
        evict_window(0, 10);
        evict_window(1, 126);
        evict_window(3, 64);
        evict_window(2, 125);
        residence_exact = 1'b0;

        replay_windows();
        candidate_windows();
        timeout_windows();

        // Counters against the model before the final flush
        read_counters(counter);
        check(counter[3] == model_hits, $sformatf("HITS %0d, model %0d", counter[3], model_hits));
        check(counter[4] == model_inserts, $sformatf("INSERTS %0d, model %0d", counter[4], model_inserts));
        check(counter[5] == model_evictions, $sformatf("EVICTIONS %0d, model %0d", counter[5], model_evictions));

        record_logging = 1'b0;
        sender.offer_logging = 1'b0;
        note($sformatf("final flush of %0d entries", model.occupancy()));
        flush_model_exact = 1'b1;
        drain();
        flush_model_exact = 1'b0;
        check_accounting(1'b1, 0);

        // Parked updates in the emptied tables
        base = random_below(SLOTS);
        scrubber_behind_replays(base);
        victims_behind_replays(base + 72);
        drain();
        check_accounting(1'b1, 0);
    endtask
