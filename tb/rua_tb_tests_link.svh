// Lane alignment and lane error run

    localparam int ERROR_PARITY = 0;
    localparam int ERROR_SLIP = 1;
    localparam int ERROR_STOP = 2;
    localparam int ERROR_OVERFLOW = 3;

    longint lock_losses = 0;

    // Accepted traffic, then a lane fault followed by updates that must
    // never be accepted, then the error bits, a clear and a new alignment
    task automatic lane_error_phase(int kind, int lane, logic [31:0] bits);
        logic [31:0] status;
        logic [31:0] accepted;
        for (int i = 0; i < 200; i++) begin
            offer(fresh_update(random_below(16), 2'(random_below(4))));
        end
        case (kind)
            ERROR_PARITY: begin
                offer_fault(fresh_update(random_below(16), 2'(random_below(4))), FAULT_PARITY, lane);
            end
            ERROR_SLIP: begin
                offer_idle(8);
                offer_fault(fresh_update(random_below(16), 2'(random_below(4))), FAULT_SLIP, lane);
            end
            ERROR_STOP: begin
                offer_idle(40);
                wait_queue(30);
                lane_stop[lane] = 1'b1;
                note($sformatf("lane %0d clock stopped", lane));
            end
            default: begin
                offer_idle(40);
                wait_queue(30);
                lane_fast[lane] = 24;
                note($sformatf("lane %0d clock runs at twice its rate for 12 ns", lane));
            end
        endcase
        for (int i = 0; i < 200; i++) begin
            offer(fresh_update(random_below(16), 2'(random_below(4))), 1'b0);
        end
        wait_cycles(30);
        lane_stop[lane] = 1'b0;
        wait_offered();

        // Error bits, lock, counters
        lock_losses++;
        reg_read(REG_STATUS, status);
        check(status[0] === 1'b0, $sformatf("still locked after a lane fault, STATUS %h", status));
        reg_expect(REG_LANE_ERROR, '1, bits, "LANE_ERROR after a lane fault");
        reg_expect(REG_LOCK_LOSSES, '1, 32'(lock_losses), "LOCK_LOSSES after a lane fault");
        reg_read(REG_UPDATES_ACCEPTED, accepted);
        check(accepted == expected_table.accepted_count,
              $sformatf("UPDATES_ACCEPTED %0d after a lane fault, %0d sent before it", accepted, expected_table.accepted_count));
        reg_write(REG_LANE_ERROR, bits);
        reg_expect(REG_LANE_ERROR, '1, '0, "LANE_ERROR after its bits were written");

        // Undo the fault and align again
        sender.parity_index[lane] = -1;
        if (kind == ERROR_SLIP) begin
            sender.lane_slip[lane]--;
        end else if (kind == ERROR_OVERFLOW) begin
            sender.lane_slip[lane] -= 12;
        end
        align();
    endtask

    task automatic test_lanes();
        update_t     pool [32];
        update_t     update;
        logic [31:0] status;
        int          late;
        watchdog_cycles = 40000;
        power_on();
        bring_up('0);

        // Traffic with the lock held from end to end
        for (int i = 0; i < 32; i++) begin
            pool[i] = fresh_update(random_below(16), 2'(random_below(4)));
        end
        for (int i = 0; i < 4000; i++) begin
            update = (random_below(4) == 0) ? pool[random_below(32)] : fresh_update(random_below(16), 2'(random_below(4)));
            update.operand = random_operand();
            offer(update);
        end
        wait_offered();
        reg_read(REG_STATUS, status);
        check(status[0] === 1'b1, $sformatf("lock lost during traffic, STATUS %h", status));
        reg_expect(REG_LANE_ERROR, '1, '0, "LANE_ERROR after traffic");
        reg_expect(REG_LOCK_LOSSES, '1, '0, "LOCK_LOSSES after traffic");
        note("lock held through traffic");

        // One fault of each kind, then a new alignment
        lock_losses = 0;
        late = 0;
        for (int lane = 1; lane < 4; lane++) begin
            if (real'(lane_skew[lane]) * period_ns + lane_phase[lane] > real'(lane_skew[late]) * period_ns + lane_phase[late]) begin
                late = lane;
            end
        end
        lane_error_phase(ERROR_PARITY, 1, 32'h0000_0200);
        note("parity error done");
        lane_error_phase(ERROR_SLIP, 3, 32'h0001_0000);
        note("sequence slip done");
        lane_error_phase(ERROR_STOP, 2, 32'h0000_0004);
        note("stopped lane clock done");
        lane_error_phase(ERROR_OVERFLOW, late, 32'h0000_0010 << late);
        note("lane overflow done");

        for (int i = 0; i < 1000; i++) begin
            update = (random_below(4) == 0) ? pool[random_below(32)] : fresh_update(random_below(16), 2'(random_below(4)));
            update.operand = random_operand();
            offer(update);
        end
        drain();
        check_accounting(1'b1, lock_losses);
    endtask

    // Update that carries the training marker as its payload on one lane
    function automatic update_t marker_update(int lane);
        update_t      update;
        logic [105:0] bits;
        update = fresh_update(random_below(16), 2'(random_below(4)));
        bits = {update.operand, update.op, update.key};
        bits[30 * lane +: 30] = MARKER;
        update.key = bits[39:0];
        update.op = bits[41:40];
        update.operand = bits[105:42];
        return update;
    endfunction

    // Replace what the sender still has queued by one update with the marker
    // on the given lane, followed by the training pattern, a number of core
    // cycles after cfg_req rises
    task automatic train_after_request(int delay, int lane, int idle_words);
        @(posedge cfg_req);
        wait_cycles(delay);
        sender.queue.delete();
        offer(marker_update(lane), 1'b0);
        sender.train_after_queue(idle_words);
    endtask

    // Align again while updates arrive, the last of them with the marker as
    // its payload on the latest of lanes 0 to 2. Only the first updates of
    // the stream can be accepted, before the write reaches the core, so the
    // bench expects as many of them as UPDATES_ACCEPTED counted.
    task automatic test_align_traffic();
        localparam int ALIGNMENTS = 6;
        localparam int STREAM = 400;
        localparam int AFTER_LOCK = 40;
        localparam int LOCK_BOUND = 2 * 32 + 16;
        update_t     sent [$];
        int          sent_alignment [$];
        logic [31:0] accepted [3];
        logic [31:0] dropped [2];
        logic [31:0] status;
        logic [31:0] lane_error;
        logic [31:0] losses;
        int          lane;
        int          delay;
        int          idle_words;
        int          taken;
        int          missing;
        int          wrong;
        watchdog_cycles = cycle + 20000;

        // Latest lane that can carry a marker in an update
        lane = 0;
        for (int other = 1; other < 3; other++) begin
            if (real'(lane_skew[other]) * period_ns + lane_phase[other]
                > real'(lane_skew[lane]) * period_ns + lane_phase[lane]) begin
                lane = other;
            end
        end
        note($sformatf("alignment in traffic, marker in the last update on lane %0d", lane));
        reg_read(REG_UPDATES_DROPPED, dropped[0]);
        reg_read(REG_UPDATES_ACCEPTED, accepted[0]);

        for (int alignment = 0; alignment < ALIGNMENTS; alignment++) begin
            delay = 3 + random_below(7);
            idle_words = random_below(6);

            // Updates in flight as the search starts
            sender.offer_log.delete();
            sender.offer_logging = 1'b1;
            for (int i = 0; i < STREAM; i++) begin
                offer(fresh_update(random_below(16), 2'(random_below(4))), 1'b0);
            end
            wait_cycles(32);
            fork
                reg_write(REG_CTRL, ctrl_value | CTRL_ALIGN);
                train_after_request(delay, lane, idle_words);
            join
            wait_cycles(LOCK_BOUND);
            sender.offer_logging = 1'b0;

            // Lock on the pattern, or recover for the next alignment
            reg_read(REG_STATUS, status);
            if (status[0] !== 1'b1) begin
                reg_read(REG_LANE_ERROR, lane_error);
                fail($sformatf("alignment %0d in traffic: no lock %0d cycles after the CTRL write, STATUS %h, LANE_ERROR %h",
                               alignment, LOCK_BOUND, status, lane_error));
                reg_read(REG_LOCK_LOSSES, losses);
                lock_losses = losses;
                reg_write(REG_LANE_ERROR, '1);
                align();
            end
            sender.training = 1'b0;

            // Expect the updates accepted before the search
            reg_read(REG_UPDATES_ACCEPTED, accepted[1]);
            taken = int'(accepted[1] - accepted[0]);
            check(taken <= sender.offer_log.size(),
                  $sformatf("alignment %0d in traffic: %0d updates accepted, %0d offered", alignment, taken,
                            sender.offer_log.size()));
            for (int i = 0; i < taken && i < sender.offer_log.size(); i++) begin
                expected_table.accept(sender.offer_log[i].update);
            end
            note($sformatf("alignment %0d in traffic: pattern %0d cycles after cfg_req, marker after %0d idle words, %0d of %0d updates accepted",
                           alignment, delay + 1, idle_words, taken, sender.offer_log.size()));

            // New updates after the lock
            for (int i = 0; i < AFTER_LOCK; i++) begin
                sent.push_back(fresh_update(random_below(16), 2'(random_below(4))));
                sent_alignment.push_back(alignment);
                offer(sent[sent.size() - 1]);
            end
            wait_offered();
            reg_read(REG_UPDATES_ACCEPTED, accepted[2]);
            check(accepted[2] - accepted[1] == AFTER_LOCK,
                  $sformatf("alignment %0d in traffic: %0d of %0d updates after the lock accepted", alignment,
                            accepted[2] - accepted[1], AFTER_LOCK));
            reg_read(REG_LANE_ERROR, lane_error);
            if (lane_error != 0) begin
                fail($sformatf("alignment %0d in traffic: LANE_ERROR %h after the updates that followed the lock",
                               alignment, lane_error));
                reg_read(REG_LOCK_LOSSES, losses);
                lock_losses = losses;
                reg_write(REG_LANE_ERROR, '1);
            end
            accepted[0] = accepted[2];
        end
        reg_read(REG_UPDATES_DROPPED, dropped[1]);
        check(dropped[1] == dropped[0], $sformatf("%0d updates dropped during the alignments", dropped[1] - dropped[0]));

        // Every update sent after a lock arrives
        drain();
        for (int alignment = 0; alignment < ALIGNMENTS; alignment++) begin
            missing = 0;
            wrong = 0;
            foreach (sent[i]) begin
                if (sent_alignment[i] == alignment) begin
                    if (expected_table.records_of(sent[i].key, sent[i].op) == 0) begin
                        missing++;
                    end else if (expected_table.delivered[{sent[i].op, sent[i].key}] !== sent[i].operand) begin
                        wrong++;
                    end
                end
            end
            check(missing == 0 && wrong == 0,
                  $sformatf("alignment %0d in traffic: of the %0d updates sent after the lock, %0d have no record and %0d a record of another value",
                            alignment, AFTER_LOCK, missing, wrong));
        end
        check_accounting(1'b1, lock_losses);
    endtask
