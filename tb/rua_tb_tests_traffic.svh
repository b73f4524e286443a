// Workload, credit starvation, bank burst and packer capacity runs
//
// The packer run takes the credits, burst and capacity parts in turn, each
// from a core reset.
//
// Design review coverage by run:
//   DR-1   workload (ageing on, 1000 per kcycle, no drop) and packer (credit
//          starvation: drops counted, every accepted update delivered once)
//   DR-2   rotation (nodes in strict rotation), the ROWS peak of both
//          workload runs, and packer (capacity: all 128 rows and all 32
//          descriptors in use with credits withheld)
//   DR-3   combine (hot key ageing out while updated every cycle)
//   DR-4   lanes (stopped lane clock, parity, sequence slip, overflow) and
//          resets (rx_rst_n alone, core_rst_n alone, both, in traffic)
//   DR-5   lanes (delays drawn over the full skew range, lock held) and
//          every other run at its own random phases and skews
//   DR-6   resets (core reset mid-packet, router port reset with it)
//   DR-7   reset_access (core reset in each cycle of a read and a write)
//   DR-11  evict (victim order at one tick, ties to the lowest position)
//   DR-12  combine (back-to-back updates of one key for every operation)
//   DR-13  combine (hot key every cycle and every fourth cycle), flush
//   DR-14  resets and reset_access (each reset at its minimum length)
//   DR-15  packer (burst: eleven consecutive evictions in one bank, full
//          tables)
//   DR-16  packets (one-record packets are seven flits, zero padding)
//   DR-8, DR-9 and DR-10 concern the layout and are not bench matters.

    // One valid update every cycle with distinct keys; rotate puts the
    // destination nodes in strict rotation instead of drawing them
    task automatic test_workload(bit rotate);
        int          total;
        int          warm;
        longint      start_flits;
        longint      start_offered;
        realtime     start_time;
        longint      end_flits;
        longint      end_offered;
        realtime     end_time;
        logic [31:0] accepted;
        logic [31:0] rows;
        update_t     update;

        total = rotate ? 6000 : 10000;
        warm = 2000;
        watchdog_cycles = 40000;
        power_on();
        bring_up(CTRL_AGE_EN);
        reg_write(REG_ROWS, '0);
        reg_write(REG_UPDATES_ACCEPTED, '0);

        // Offer the stream
        for (int i = 0; i < total; i++) begin
            update = fresh_update(rotate ? i % 16 : random_below(16), 2'(random_below(4)));
            offer(update);
        end
        note($sformatf("offering %0d updates, one per cycle, %s nodes", total, rotate ? "rotating" : "random"));

        // Measure egress over the steady window
        wait_offered_count(warm);
        start_flits = flits_seen;
        start_offered = sender.offered_updates;
        start_time = $realtime;
        note("steady window opens");
        wait_queue(0);
        end_flits = flits_seen;
        end_offered = sender.offered_updates;
        end_time = $realtime;
        note("steady window closes");
        wait_offered();

        reg_read(REG_UPDATES_ACCEPTED, accepted);
        reg_read(REG_ROWS, rows);
        $display("FIGURE updates_per_kcycle %0d", longint'(accepted) * 1000 / longint'(total));
        $display("FIGURE egress_flits_per_kupdate %0d", (end_flits - start_flits) * 1000 / (end_offered - start_offered));
        $display("FIGURE packer_peak_rows %0d", rows[23:16]);
        $display("FIGURE steady_start_ns %0d", longint'(start_time));
        $display("FIGURE steady_end_ns %0d", longint'(end_time));
        check(accepted == total, $sformatf("%0d of %0d updates accepted at one update per cycle", accepted, total));
        check((end_flits - start_flits) * 1000 <= 900 * (end_offered - start_offered),
              "more than 900 flits per 1000 updates without combining");

        drain();
        check_accounting(1'b1, 0);
    endtask

    // Withhold credits until the packer fills and dispatch drops, then let
    // them flow again; every accepted update must still arrive once
    task automatic test_credits();
        logic [31:0] dropped;
        update_t     update;
        watchdog_cycles = cycle + 30000;
        power_on();
        bring_up(CTRL_AGE_EN);

        credit_hold = 1'b1;
        note("credits withheld");
        for (int i = 0; i < 4000; i++) begin
            update = fresh_update(random_below(16), 2'(random_below(4)));
            offer(update);
        end
        wait_offered(200);
        reg_read(REG_UPDATES_DROPPED, dropped);
        note($sformatf("%0d updates dropped while credits were withheld", dropped));
        check(dropped > 0, "no update dropped with credits withheld for 4000 updates");
        check(router_occupancy <= 12, "router port holds more flits than its depth");

        credit_hold = 1'b0;
        note("credits returned again");
        for (int i = 0; i < 2000; i++) begin
            update = fresh_update(random_below(16), 2'(random_below(4)));
            offer(update);
        end
        drain();
        check_accounting(1'b0, 0);
    endtask

    // Fill every table, then send eleven consecutive evicting updates to
    // one bank at a time
    task automatic test_burst();
        counters_t counter;
        update_t   update;
        watchdog_cycles = cycle + 30000;
        power_on();
        bring_up('0);

        // Fill all 512 slots, each key at its own home
        for (int slot = 0; slot < SLOTS; slot++) begin
            for (int bank = 0; bank < BANKS; bank++) begin
                update = placed_update(bank, slot, random_below(256), 2'(random_below(4)), random_below(16));
                offer(update);
            end
        end
        wait_offered(100);
        read_counters(counter);
        check(counter[4] == BANKS * SLOTS && counter[5] == 0,
              $sformatf("filling the tables gave %0d inserts and %0d evictions", counter[4], counter[5]));
        note("tables full");

        // Burst on each bank in turn
        for (int bank = 0; bank < BANKS; bank++) begin
            for (int i = 0; i < 11; i++) begin
                update = placed_update(bank, random_below(SLOTS), random_below(256), 2'(random_below(4)), random_below(16));
                offer(update);
            end
            wait_offered(100);
            read_counters(counter);
            check(counter[1] == 0, $sformatf("burst on bank %0d: %0d updates dropped", bank, counter[1]));
            check(counter[5] == 11 * (bank + 1),
                  $sformatf("burst on bank %0d: %0d evictions, expected %0d", bank, counter[5], 11 * (bank + 1)));
            note($sformatf("burst of 11 on bank %0d done", bank));
        end

        drain();
        check_accounting(1'b1, 0);
    endtask

    // Wait for a number of flits since a start count
    task automatic wait_flits(longint start, longint count, int limit);
        longint begin_cycle;
        begin_cycle = cycle;
        while (flits_seen - start < count && cycle - begin_cycle < limit) begin
            @(posedge core_clk);
        end
        check(flits_seen - start == count, $sformatf("%0d flits sent, expected %0d", flits_seen - start, count));
    endtask

    // Withhold credits during a flush until the packer has no free row, then
    // until it has no free packet descriptor. All 128 rows, and then all 32
    // descriptors, must be usable.
    task automatic test_capacity();
        localparam int ROW_RECORDS = 240;
        localparam int SINGLE_NODES = 60;
        localparam int DESCRIPTORS = 32;
        update_t     update;
        counters_t   counter;
        logic [31:0] rows;
        logic [31:0] status;
        longint      start_flits;
        longint      start_packets;
        int          node;
        watchdog_cycles = cycle + 30000;
        power_on();
        bring_up('0);
        reg_write(REG_PACKET_TIMEOUT, 32'd0);

        // One node, each key at its own home slot, so that the flush closes
        // only full packets
        node = random_below(16);
        for (int i = 0; i < ROW_RECORDS; i++) begin
            update = placed_update(i % BANKS, 2 * (i / BANKS), random_below(256), 2'(random_below(4)), node);
            offer(update);
        end
        wait_offered(100);
        read_counters(counter);
        check(counter[4] == ROW_RECORDS && counter[5] == 0,
              $sformatf("%0d updates gave %0d inserts and %0d evictions", ROW_RECORDS, counter[4], counter[5]));

        // Flush with credits withheld; the twelve credits held by the block
        // send one packet and five flits of the next
        credit_hold = 1'b1;
        start_flits = flits_seen;
        reg_write(REG_ROWS, '0);
        note($sformatf("flush of %0d records for node %0d, credits withheld", ROW_RECORDS, node));
        flush_command();
        wait_flits(start_flits, 12, 2000);
        wait_cycles(600);
        reg_read(REG_ROWS, rows);
        note($sformatf("ROWS %h with credits withheld", rows));
        check(rows[7:0] == 128, $sformatf("%0d packer rows in use once the free-row list is empty, 128 stated", rows[7:0]));
        check(rows[23:16] == 128, $sformatf("ROWS peak %0d once the free-row list is empty, 128 stated", rows[23:16]));
        reg_expect(REG_STATUS, STATUS_FLUSH_BUSY, STATUS_FLUSH_BUSY, "STATUS.FLUSH_BUSY with no free row");
        check(flits_seen - start_flits == 12, $sformatf("%0d flits sent with twelve credits", flits_seen - start_flits));

        // Return the credits and let the flush finish
        credit_hold = 1'b0;
        flush_complete(1'b0);
        drain();
        check_accounting(1'b1, 0);
        note("free-row list done");

        // One record for each of sixty nodes: every record for a
        // seventeenth node closes a one-record packet, and the flush closes
        // the last sixteen
        for (int i = 0; i < SINGLE_NODES; i++) begin
            update = placed_update(i % BANKS, 3 * (i / BANKS), random_below(256), 2'(random_below(4)), 16 + i);
            offer(update);
        end
        wait_offered(100);
        credit_hold = 1'b1;
        credit_allowance = 0;
        start_flits = flits_seen;
        start_packets = packets_seen;
        note($sformatf("flush of %0d one-record packets, credits withheld", SINGLE_NODES));
        flush_command();
        wait_flits(start_flits, 12, 2000);
        wait_cycles(400);
        reg_read(REG_ROWS, rows);
        check(rows[7:0] <= DESCRIPTORS, $sformatf("%0d rows in use by one-record packets, at most %0d packets may wait",
                                                  rows[7:0], DESCRIPTORS));

        // A packet keeps its descriptor until its last flit, so the flush
        // completes once all but 32 of its packets are sent
        credit_allowance = FLITS_PER_PACKET * (SINGLE_NODES - DESCRIPTORS - 1) - 12;
        wait_flits(start_flits, FLITS_PER_PACKET * (SINGLE_NODES - DESCRIPTORS - 1), 4000);
        wait_cycles(400);
        reg_read(REG_STATUS, status);
        note($sformatf("%0d packets sent, STATUS %h", packets_seen - start_packets, status));
        check(status[2] === 1'b1, $sformatf("flush complete with %0d of %0d packets unsent, 32 descriptors stated",
                                            SINGLE_NODES - (packets_seen - start_packets), SINGLE_NODES));
        credit_allowance = FLITS_PER_PACKET;
        wait_flits(start_flits, FLITS_PER_PACKET * (SINGLE_NODES - DESCRIPTORS), 1000);
        wait_cycles(400);
        reg_read(REG_STATUS, status);
        note($sformatf("%0d packets sent, STATUS %h", packets_seen - start_packets, status));
        check(status[2] === 1'b0, $sformatf("flush still busy with %0d of %0d packets unsent, 32 descriptors stated",
                                            SINGLE_NODES - (packets_seen - start_packets), SINGLE_NODES));

        // Send the rest
        credit_hold = 1'b0;
        flush_complete(1'b0);
        wait_router_quiet();
        check(packets_seen - start_packets == SINGLE_NODES,
              $sformatf("%0d packets for %0d records of distinct nodes", packets_seen - start_packets, SINGLE_NODES));
        drain();
        check_accounting(1'b1, 0);
        note("packet descriptors done");
    endtask
