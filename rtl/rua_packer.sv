// Skalica-RUA packer

module rua_packer #(
    parameter int VICTIM_DEPTH = 8
) (
    input  logic              clk,
    input  logic              rst,
    input  logic              scan_en,

    input  logic [3:0]        vic_push,
    input  logic [3:0]        vic_flushed,
    input  logic              evicting,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0][127:0] vic_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]        vic_pop,

    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [21:0]       now,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [15:0]       packet_timeout,
    input  logic [1:0]        link_id,
    input  logic              flush_start,
    input  logic [3:0]        bank_flush_done,
    output logic              flush_done,
    input  logic              credit_load,
    input  logic [5:0]        credit_value,
    output logic [5:0]        credit_count,
    output logic [7:0]        rows_in_use,
    output logic [3:0]        flush_grant,
    input  logic [3:0]        flush_wanted,
    input  logic [3:0]        flush_issued,
    output logic              stat_packet,
    output logic              stat_flit,
    output logic [3:0]        stat_records,

    input  logic              rtr_credit,
    output logic              rtr_valid,
    output logic              rtr_head,
    output logic [127:0]      rtr_data
);

    localparam int SLOTS = 16;
    localparam int PAIRS = SLOTS * (SLOTS - 1) / 2;
    localparam int DESCRIPTORS = 32;
    localparam int DESC_BITS = $clog2(DESCRIPTORS);
    localparam int HOLD_DEPTH = 4;
    localparam int HOLD_BITS = $clog2(HOLD_DEPTH);
    localparam int ROWS = 128;
    localparam int PTR_BITS = (VICTIM_DEPTH > 1) ? $clog2(VICTIM_DEPTH) : 1;
    localparam int COUNT_BITS = $clog2(VICTIM_DEPTH + 1);

    typedef struct packed {
        logic [DESC_BITS-1:0] desc;
        logic [9:0]           node;
        logic [3:0]           count;
        logic                 held;
    } closed_t;

    typedef enum logic [1:0] {
        FLUSH_IDLE,
        FLUSH_BANKS,
        FLUSH_DRAIN,
        FLUSH_CLOSE
    } flush_state_t;

    // Victim FIFOs

    logic [3:0][PTR_BITS-1:0]   victim_write_ptr;
    logic [3:0][PTR_BITS-1:0]   victim_read_ptr;
    logic [3:0][COUNT_BITS-1:0] victim_count;
    logic [3:0]                 victim_ready;
    logic [3:0][95:0]           victim_record;
    logic [3:0][9:0]            victim_after_node;
    logic [3:0][9:0]            victim_node;
    logic [3:0]                 victim_take;

    for (genvar bank = 0; bank < 4; bank++) begin : g_victim
        logic [105:0] words [VICTIM_DEPTH];

        for (genvar entry = 0; entry < VICTIM_DEPTH; entry++) begin : g_entry
            logic         entry_write;
            logic         entry_clk;
            logic [105:0] word;

            assign entry_write = vic_push[bank] && (victim_write_ptr[bank] == PTR_BITS'(entry));

            rua_clock_gate u_entry_gate (
                .clk          (clk),
                .enable       (entry_write),
                .test_enable  (scan_en),
                .gated_clk    (entry_clk)
            );

            // Keep value, operation and key, since only the counters read the insertion time
            always_ff @(posedge entry_clk) begin
                word <= vic_data[bank][105:0];
            end

            assign words[entry] = word;
        end

        assign victim_record[bank] = {words[victim_read_ptr[bank]][105:40], words[victim_read_ptr[bank]][29:0]};
        assign victim_after_node[bank] = words[(victim_read_ptr[bank] == PTR_BITS'(VICTIM_DEPTH - 1)) ? '0 : victim_read_ptr[bank] + 1'b1][39:30];
    end

    // Advance pointers and occupancy, and keep each head's node in a register for the match
    always_ff @(posedge clk) begin
        if (rst) begin
            victim_write_ptr <= '0;
            victim_read_ptr <= '0;
            victim_count <= '0;
            victim_ready <= '0;
            victim_node <= '0;
            vic_pop <= '0;
        end else begin
            for (int bank = 0; bank < 4; bank++) begin
                if (vic_push[bank]) begin
                    victim_write_ptr[bank] <= (victim_write_ptr[bank] == PTR_BITS'(VICTIM_DEPTH - 1)) ? '0 : victim_write_ptr[bank] + 1'b1;
                end
                if (victim_take[bank]) begin
                    victim_read_ptr[bank] <= (victim_read_ptr[bank] == PTR_BITS'(VICTIM_DEPTH - 1)) ? '0 : victim_read_ptr[bank] + 1'b1;
                end
                if (victim_take[bank]) begin
                    victim_count[bank] <= victim_count[bank] + COUNT_BITS'(vic_push[bank]) - 1'b1;
                    victim_ready[bank] <= vic_push[bank] || (victim_count[bank] > COUNT_BITS'(1));
                    victim_node[bank] <= (victim_count[bank] > COUNT_BITS'(1)) ? victim_after_node[bank] : vic_data[bank][39:30];
                end else begin
                    victim_count[bank] <= victim_count[bank] + COUNT_BITS'(vic_push[bank]);
                    victim_ready[bank] <= vic_push[bank] || (victim_count[bank] != '0);
                    victim_node[bank] <= victim_ready[bank] ? victim_node[bank] : vic_data[bank][39:30];
                end
            end
            vic_pop <= victim_take;
        end
    end

    // Mark the flushed records and the FIFOs that hold an eviction
    localparam int PRESS_COUNT = 3;

    logic [3:0][VICTIM_DEPTH-1:0] victim_flushed_entry;
    logic [3:0]                   victim_head_flushed;
    logic [3:0][COUNT_BITS-1:0]   victim_flushes;
    logic [3:0]                   victim_evicts;
    logic [3:0]                   victim_pressing;
    logic [3:0]                   taken_flushed;

    always_ff @(posedge clk) begin
        if (rst) begin
            victim_flushed_entry <= '0;
            victim_head_flushed <= '0;
            victim_flushes <= '0;
            victim_evicts <= '0;
            victim_pressing <= '0;
            taken_flushed <= '0;
        end else begin
            for (int bank = 0; bank < 4; bank++) begin
                logic [PTR_BITS-1:0]   after_ptr;
                logic [COUNT_BITS-1:0] count_next;
                logic [COUNT_BITS-1:0] flushes_next;
                after_ptr = (victim_read_ptr[bank] == PTR_BITS'(VICTIM_DEPTH - 1)) ? '0 : victim_read_ptr[bank] + 1'b1;
                count_next = victim_count[bank] + COUNT_BITS'(vic_push[bank]) - COUNT_BITS'(victim_take[bank]);
                flushes_next = victim_flushes[bank] + COUNT_BITS'(vic_push[bank] && vic_flushed[bank])
                    - COUNT_BITS'(victim_take[bank] && victim_head_flushed[bank]);
                if (vic_push[bank]) begin
                    victim_flushed_entry[bank][victim_write_ptr[bank]] <= vic_flushed[bank];
                end
                if (victim_take[bank]) begin
                    victim_head_flushed[bank] <= (victim_count[bank] > COUNT_BITS'(1))
                        ? victim_flushed_entry[bank][after_ptr] : vic_flushed[bank];
                end else if (!victim_ready[bank]) begin
                    victim_head_flushed[bank] <= vic_flushed[bank];
                end
                victim_flushes[bank] <= flushes_next;
                victim_evicts[bank] <= count_next > flushes_next;
                victim_pressing[bank] <= count_next >= COUNT_BITS'(PRESS_COUNT);
                taken_flushed[bank] <= victim_take[bank] && victim_head_flushed[bank];
            end
        end
    end

    // State of the intake

    // Open packets, one slot per node
    logic [SLOTS-1:0]                slot_valid;
    logic [SLOTS-1:0][9:0]           slot_node;
    logic [SLOTS-1:0][2:0]           slot_count;
    logic [SLOTS-1:0][DESC_BITS-1:0] slot_desc;
    logic [SLOTS-1:0][6:0]           slot_last_row;
    logic [SLOTS-1:0][15:0]          slot_deadline;
    logic [SLOTS-1:0]                slot_timed;
    logic [SLOTS-1:0]                slot_expired;

    // Write order, one bit per pair of slots, set when the lower slot was written last
    logic [PAIRS-1:0]                slot_order;

    // Free rows and descriptors, each with one prefetched candidate
    logic [ROWS-1:0]                 row_free;
    logic [6:0]                      row_next;
    logic                            row_ready;
    logic [DESCRIPTORS-1:0]          desc_free;
    logic [DESC_BITS-1:0]            desc_next;
    logic                            desc_ready;

    // Held filling records
    logic [HOLD_BITS:0]              hold_count;
    logic [HOLD_BITS-1:0]            hold_write_ptr;
    logic [HOLD_BITS-1:0]            hold_read_ptr;
    logic [95:0]                     hold_head;
    logic                            hold_space;

    // Send queue of closed packets
    closed_t                         queue_head;
    logic [DESC_BITS-1:0]            queue_read_ptr;
    logic [DESC_BITS-1:0]            queue_write_ptr;
    logic [DESC_BITS:0]              queue_count;

    // Flush
    flush_state_t                    flush_state;
    logic [3:0]                      flush_seen_busy;
    logic [3:0][COUNT_BITS-1:0]      flush_left;

    // Arbiter
    logic [1:0]                      arbiter_bank;

    // Intake, first stage

    logic             first_valid;
    logic [1:0]       first_bank;
    logic             second_valid;
    logic [1:0]       second_bank;
    logic [9:0]       first_node;
    logic [9:0]       second_node;
    logic [95:0]      first_record;
    logic [95:0]      second_record;

    logic [SLOTS-1:0] first_matches;
    logic [SLOTS-1:0] second_matches;
    logic [SLOTS-1:0] free_slot;
    logic             free_any;
    logic [SLOTS-1:0] oldest_slot;
    logic [SLOTS-1:0] close_slot;
    logic             close_pending;

    logic             first_hit;
    logic [2:0]       first_count;
    logic [DESC_BITS-1:0] first_desc;
    logic [6:0]       first_last_row;
    logic             first_fill;
    logic             first_evict;
    logic             first_hold;
    logic [2:0]       first_index;
    logic             first_new_row;
    logic             first_take;
    logic [SLOTS-1:0] first_slot;
    logic             first_close;

    logic             second_hit;
    logic [2:0]       second_count;
    logic [DESC_BITS-1:0] second_desc;
    logic [6:0]       second_last_row;
    logic             second_fill;
    logic [2:0]       second_index;
    logic             second_new_row;
    logic             second_fits;
    logic             second_take;
    logic [SLOTS-1:0] second_slot;
    logic             second_close;

    logic             write_valid;
    logic [2:0]       write_index;
    logic             write_new_row;
    logic [DESC_BITS-1:0] write_desc;
    logic [6:0]       write_last_row;
    logic [SLOTS-1:0] write_slot;
    logic [95:0]      write_record;
    logic [6:0]       write_row_low;
    logic [6:0]       write_row_high;
    logic             row_take;

    logic             open_valid;
    logic [SLOTS-1:0] open_slot;
    logic [9:0]       open_node;

    logic             hold_push;
    logic [95:0]      hold_record;

    closed_t          close_record;
    closed_t          first_close_record;
    closed_t          second_close_record;
    closed_t          push_first;
    closed_t          push_second;
    logic             push_first_valid;
    logic             push_second_valid;

    // Pick the first two non-empty FIFOs in round-robin order
    // While the flush pacing holds, a FIFO with three or more records comes
    // first and a FIFO that holds only flushed records comes last, so that a
    // bank with a run of evictions is served at its own rate and a flush
    // takes only the turns that the evictions leave.
    logic       pacing;
    logic [3:0] serve_first;
    logic [3:0] serve_next;
    logic [3:0] serve_last;

    assign serve_first = pacing ? (victim_ready & victim_pressing) : victim_ready;
    assign serve_next = pacing ? (victim_ready & victim_evicts & ~victim_pressing) : 4'b0000;
    assign serve_last = pacing ? (victim_ready & ~victim_evicts & ~victim_pressing) : 4'b0000;

    always_comb begin
        first_valid = 1'b0;
        first_bank = 2'd0;
        second_valid = 1'b0;
        second_bank = 2'd0;
        for (int step = 0; step < 12; step++) begin
            logic [1:0] bank;
            logic       serve;
            bank = arbiter_bank + 2'(step);
            serve = (step < 4) ? serve_first[bank] : ((step < 8) ? serve_next[bank] : serve_last[bank]);
            if (serve) begin
                if (!first_valid) begin
                    first_valid = 1'b1;
                    first_bank = bank;
                end else if (!second_valid) begin
                    second_valid = 1'b1;
                    second_bank = bank;
                end
            end
        end
    end

    assign first_node = victim_node[first_bank];
    assign second_node = victim_node[second_bank];
    assign first_record = victim_record[first_bank];
    assign second_record = victim_record[second_bank];

    // Match every FIFO head against the open slots while the arbiter chooses
    logic [3:0][SLOTS-1:0] bank_matches;
    logic [3:0]            bank_hit;

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            for (int slot = 0; slot < SLOTS; slot++) begin
                bank_matches[bank][slot] = slot_valid[slot] && (slot_node[slot] == victim_node[bank]);
            end
            bank_hit[bank] = |bank_matches[bank];
        end
    end

    assign first_matches = bank_matches[first_bank];
    assign second_matches = bank_matches[second_bank];

    // Find the lowest free slot
    always_comb begin
        free_slot = '0;
        free_any = 1'b0;
        for (int slot = 0; slot < SLOTS; slot++) begin
            if (!slot_valid[slot] && !free_any) begin
                free_slot[slot] = 1'b1;
                free_any = 1'b1;
            end
        end
    end

    // Find the least recently written slot
    always_comb begin
        for (int slot = 0; slot < SLOTS; slot++) begin
            oldest_slot[slot] = 1'b1;
            for (int other = 0; other < SLOTS; other++) begin
                if (other < slot) begin
                    oldest_slot[slot] &= slot_order[other * (2 * SLOTS - other - 1) / 2 + slot - other - 1];
                end else if (other > slot) begin
                    oldest_slot[slot] &= !slot_order[slot * (2 * SLOTS - slot - 1) / 2 + other - slot - 1];
                end
            end
        end
    end

    // Choose one slot to close for a timeout or the flush
    // The flush closes the packets that were open when its close began, and
    // the intake goes on meanwhile, so that the evictions never wait for it.
    logic [SLOTS-1:0] flush_closing;
    logic             close_begins;

    assign close_begins = (flush_state == FLUSH_DRAIN) && (flush_left == '0);

    always_comb begin
        logic [SLOTS-1:0] candidates;
        candidates = slot_valid & (slot_expired | flush_closing);
        close_slot = '0;
        close_pending = 1'b0;
        for (int slot = 0; slot < SLOTS; slot++) begin
            if (candidates[slot] && !close_pending) begin
                close_slot[slot] = 1'b1;
                close_pending = 1'b1;
            end
        end
    end

    // Read the matched slots
    always_comb begin
        first_hit = bank_hit[first_bank];
        second_hit = bank_hit[second_bank];
        first_count = '0;
        first_desc = '0;
        first_last_row = '0;
        second_count = '0;
        second_desc = '0;
        second_last_row = '0;
        for (int slot = 0; slot < SLOTS; slot++) begin
            first_count |= first_matches[slot] ? slot_count[slot] : 3'd0;
            first_desc |= first_matches[slot] ? slot_desc[slot] : '0;
            first_last_row |= first_matches[slot] ? slot_last_row[slot] : 7'd0;
            second_count |= second_matches[slot] ? slot_count[slot] : 3'd0;
            second_desc |= second_matches[slot] ? slot_desc[slot] : '0;
            second_last_row |= second_matches[slot] ? slot_last_row[slot] : 7'd0;
        end
    end

    // Classify each slot for the next record it would take, ahead of the match
    logic [SLOTS-1:0] slot_fills;
    logic [SLOTS-1:0] slot_opens_row;
    logic [SLOTS-1:0] slot_stuck;
    logic             first_open_stuck;
    logic [1:0]       second_ways;

    always_comb begin
        for (int slot = 0; slot < SLOTS; slot++) begin
            slot_fills[slot] = (slot_count[slot] == 3'd7);
            slot_opens_row[slot] = (slot_count[slot] != 3'd3) && (slot_count[slot] != 3'd7);
            slot_stuck[slot] = (close_pending && close_slot[slot]) || (!row_ready && slot_opens_row[slot]);
        end
    end

    // Reduce each FIFO head's match before the arbiter's choice arrives
    logic [3:0] bank_fill;
    logic [3:0] bank_opens_row;
    logic [3:0] bank_stuck;
    logic [3:0] bank_row_fits;

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            bank_fill[bank] = |(bank_matches[bank] & slot_fills);
            bank_opens_row[bank] = |(bank_matches[bank] & slot_opens_row);
            bank_stuck[bank] = |(bank_matches[bank] & slot_stuck);
            bank_row_fits[bank] = |(bank_matches[bank] & (~slot_opens_row | {SLOTS{row_ready}}));
        end
    end

    // Decide whether the first record is written or held
    always_comb begin
        first_fill = bank_fill[first_bank];
        first_evict = !first_hit && !free_any;
        first_hold = first_fill && hold_space;
        first_index = first_hit ? first_count : 3'd0;
        first_new_row = first_hit ? bank_opens_row[first_bank] : 1'b1;
        first_open_stuck = !desc_ready || !row_ready || (close_pending && !free_any);
        first_take = first_valid
            && (first_hit ? !bank_stuck[first_bank] : !first_open_stuck);
        first_slot = first_hit ? first_matches : (free_any ? free_slot : oldest_slot);
        first_close = first_take && (first_fill || first_evict);
    end

    // Take a second record behind a held first one, or hold it behind a written one
    always_comb begin
        second_fill = bank_fill[second_bank];
        second_index = second_hit ? second_count : 3'd0;
        second_new_row = second_hit ? bank_opens_row[second_bank] : 1'b1;
        second_ways[1] = second_hit ? bank_row_fits[second_bank]
                                    : (free_any && desc_ready && row_ready);
        second_ways[0] = second_fill && hold_space;
        second_fits = first_hold ? second_ways[1] : second_ways[0];
        second_take = first_take
            && second_valid
            && !close_pending
            && !(|(second_matches & first_slot))
            && second_fits;
        second_slot = second_hit ? second_matches : free_slot;
        second_close = second_take && second_fill;
    end

    // Route the written, held and opening records
    always_comb begin
        write_valid = first_hold ? second_take : first_take;
        write_index = first_hold ? second_index : first_index;
        write_new_row = first_hold ? second_new_row : first_new_row;
        write_last_row = first_hold ? second_last_row : first_last_row;
        write_slot = first_hold ? second_slot : first_slot;
        write_record = first_hold ? second_record : first_record;
        if (first_hold) begin
            write_desc = second_hit ? second_desc : desc_next;
        end else begin
            write_desc = first_hit ? first_desc : desc_next;
        end
        row_take = write_valid && write_new_row;
        write_row_low = write_new_row ? row_next : write_last_row;
        write_row_high = (write_index[1:0] == 2'd0) ? row_next : write_last_row;

        hold_push = first_hold ? first_take : second_take;
        hold_record = first_hold ? first_record : second_record;

        open_valid = (first_take && !first_hit) || (second_take && first_hold && !second_hit);
        open_slot = first_hit ? second_slot : first_slot;
        open_node = first_hit ? second_node : first_node;
    end

    // Collect the packets closed in this cycle, at most two
    always_comb begin
        close_record = '0;
        first_close_record = '0;
        for (int slot = 0; slot < SLOTS; slot++) begin
            if (close_slot[slot]) begin
                close_record.desc = slot_desc[slot];
                close_record.node = slot_node[slot];
                close_record.count = {1'b0, slot_count[slot]};
            end
            if (first_slot[slot]) begin
                first_close_record.desc = slot_desc[slot];
                first_close_record.node = slot_node[slot];
                first_close_record.count = first_fill ? 4'd8 : {1'b0, slot_count[slot]};
            end
        end
        first_close_record.held = first_hold;

        second_close_record.desc = second_desc;
        second_close_record.node = second_node;
        second_close_record.count = 4'd8;
        second_close_record.held = !first_hold;

        if (close_pending) begin
            push_first = close_record;
            push_second = first_close_record;
            push_first_valid = 1'b1;
            push_second_valid = first_close;
        end else begin
            push_first = first_close ? first_close_record : second_close_record;
            push_second = second_close_record;
            push_first_valid = first_close || second_close;
            push_second_valid = first_close && second_close;
        end
    end

    // Pop the FIFOs
    always_comb begin
        victim_take = '0;
        victim_take[first_bank] = first_take;
        victim_take[second_bank] = victim_take[second_bank] | second_take;
    end

    // Move the round-robin pointer past the last bank served
    always_ff @(posedge clk) begin
        if (rst) begin
            arbiter_bank <= 2'd0;
        end else if (second_take) begin
            arbiter_bank <= second_bank + 2'd1;
        end else if (first_take) begin
            arbiter_bank <= first_bank + 2'd1;
        end
    end

    // Update the open slots
    always_ff @(posedge clk) begin
        if (rst) begin
            slot_valid <= '0;
            slot_expired <= '0;
            flush_closing <= '0;
        end else begin
            for (int slot = 0; slot < SLOTS; slot++) begin
                logic written_first;
                logic written_second;
                logic opened;
                logic remains;
                written_first = first_take && first_slot[slot];
                written_second = second_take && second_slot[slot];
                opened = open_valid && open_slot[slot];
                remains = slot_valid[slot]
                    && !(close_pending && close_slot[slot])
                    && !(written_first && (first_fill || first_evict))
                    && !(written_second && second_fill);
                slot_valid[slot] <= remains || opened;
                flush_closing[slot] <= close_begins ? (remains || opened) : (flush_closing[slot] && remains);
                slot_expired[slot] <= remains && !opened && slot_timed[slot]
                    && (slot_expired[slot] || (slot_deadline[slot] == now[15:0]));
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
            if (open_valid && open_slot[slot]) begin
                slot_count[slot] <= 3'd1;
            end else if ((first_take && first_slot[slot]) || (second_take && second_slot[slot])) begin
                slot_count[slot] <= slot_count[slot] + 3'd1;
            end
            if (row_take && write_slot[slot]) begin
                slot_last_row[slot] <= row_next;
            end
        end
    end

    // Load node, descriptor and deadline of an opening packet
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
        logic                 open_clk;
        logic [9:0]           node;
        logic [DESC_BITS-1:0] desc;
        logic [15:0]          deadline;
        logic                 timed;

        rua_clock_gate u_open_gate (
            .clk          (clk),
            .enable       (open_valid && open_slot[slot]),
            .test_enable  (scan_en),
            .gated_clk    (open_clk)
        );

        always_ff @(posedge open_clk) begin
            node <= open_node;
            desc <= desc_next;
            deadline <= now[15:0] + packet_timeout;
            timed <= (packet_timeout != 16'd0);
        end

        assign slot_node[slot] = node;
        assign slot_desc[slot] = desc;
        assign slot_deadline[slot] = deadline;
        assign slot_timed[slot] = timed;
    end

    // Mark the written slots as most recent, the second record last
    always_ff @(posedge clk) begin
        if (rst) begin
            slot_order <= '0;
        end else begin
            for (int lower = 0; lower < SLOTS; lower++) begin
                for (int upper = lower + 1; upper < SLOTS; upper++) begin
                    if (second_take && second_slot[lower]) begin
                        slot_order[lower * (2 * SLOTS - lower - 1) / 2 + upper - lower - 1] <= 1'b1;
                    end else if (second_take && second_slot[upper]) begin
                        slot_order[lower * (2 * SLOTS - lower - 1) / 2 + upper - lower - 1] <= 1'b0;
                    end else if (first_take && first_slot[lower]) begin
                        slot_order[lower * (2 * SLOTS - lower - 1) / 2 + upper - lower - 1] <= 1'b1;
                    end else if (first_take && first_slot[upper]) begin
                        slot_order[lower * (2 * SLOTS - lower - 1) / 2 + upper - lower - 1] <= 1'b0;
                    end
                end
            end
        end
    end

    // Free rows and descriptors

    logic             send_row_free;
    logic [6:0]       send_row;
    logic             send_desc_free;
    logic [DESC_BITS-1:0] send_desc;

    // Prefetch the next free row other than the candidate, by group of eight and then by bit
    logic [ROWS-1:0]     row_spare;
    logic [ROWS/8-1:0]   row_group_any;
    logic [3:0]          row_group;
    logic [7:0]          row_group_bits;
    logic [2:0]          row_bit;
    logic [6:0]          row_other;
    logic                row_other_valid;

    always_comb begin
        for (int row = 0; row < ROWS; row++) begin
            row_spare[row] = row_free[row] && !(row_ready && (row_next == 7'(row)));
        end
        for (int group = 0; group < ROWS / 8; group++) begin
            row_group_any[group] = |row_spare[8 * group +: 8];
        end
        row_group = '0;
        for (int group = ROWS / 8 - 1; group >= 0; group--) begin
            if (row_group_any[group]) begin
                row_group = 4'(group);
            end
        end
        row_group_bits = row_spare[8 * row_group +: 8];
        row_bit = '0;
        for (int index = 7; index >= 0; index--) begin
            if (row_group_bits[index]) begin
                row_bit = 3'(index);
            end
        end
        row_other = {row_group, row_bit};
        row_other_valid = |row_group_any;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            row_free <= '1;
            row_next <= '0;
            row_ready <= 1'b0;
        end else begin
            for (int row = 0; row < ROWS; row++) begin
                if (row_take && (row_next == 7'(row))) begin
                    row_free[row] <= 1'b0;
                end else if (send_row_free && (send_row == 7'(row))) begin
                    row_free[row] <= 1'b1;
                end
            end
            if (row_take || !row_ready) begin
                row_next <= row_other;
                row_ready <= row_other_valid;
            end
        end
    end

    // Prefetch the next free descriptor the same way
    logic [DESCRIPTORS-1:0]   desc_spare;
    logic [DESCRIPTORS/8-1:0] desc_group_any;
    logic [1:0]               desc_group;
    logic [7:0]               desc_group_bits;
    logic [2:0]               desc_bit;
    logic [DESC_BITS-1:0]     desc_other;
    logic                     desc_other_valid;

    always_comb begin
        for (int desc = 0; desc < DESCRIPTORS; desc++) begin
            desc_spare[desc] = desc_free[desc] && !(desc_ready && (desc_next == DESC_BITS'(desc)));
        end
        for (int group = 0; group < DESCRIPTORS / 8; group++) begin
            desc_group_any[group] = |desc_spare[8 * group +: 8];
        end
        desc_group = '0;
        for (int group = DESCRIPTORS / 8 - 1; group >= 0; group--) begin
            if (desc_group_any[group]) begin
                desc_group = 2'(group);
            end
        end
        desc_group_bits = desc_spare[8 * desc_group +: 8];
        desc_bit = '0;
        for (int index = 7; index >= 0; index--) begin
            if (desc_group_bits[index]) begin
                desc_bit = 3'(index);
            end
        end
        desc_other = {desc_group, desc_bit};
        desc_other_valid = |desc_group_any;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            desc_free <= '1;
            desc_next <= '0;
            desc_ready <= 1'b0;
        end else begin
            for (int desc = 0; desc < DESCRIPTORS; desc++) begin
                if (open_valid && (desc_next == DESC_BITS'(desc))) begin
                    desc_free[desc] <= 1'b0;
                end else if (send_desc_free && (send_desc == DESC_BITS'(desc))) begin
                    desc_free[desc] <= 1'b1;
                end
            end
            if (open_valid || !desc_ready) begin
                desc_next <= desc_other;
                desc_ready <= desc_other_valid;
            end
        end
    end

    // Held records

    logic [95:0] hold_words [HOLD_DEPTH];
    logic        hold_pop;

    for (genvar entry = 0; entry < HOLD_DEPTH; entry++) begin : g_hold
        logic        entry_clk;
        logic [95:0] word;

        rua_clock_gate u_hold_gate (
            .clk          (clk),
            .enable       (hold_push && (hold_write_ptr == HOLD_BITS'(entry))),
            .test_enable  (scan_en),
            .gated_clk    (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            word <= hold_record;
        end

        assign hold_words[entry] = word;
    end

    assign hold_head = hold_words[hold_read_ptr];
    assign hold_space = (hold_count != (HOLD_BITS + 1)'(HOLD_DEPTH));

    always_ff @(posedge clk) begin
        if (rst) begin
            hold_count <= '0;
            hold_write_ptr <= '0;
            hold_read_ptr <= '0;
        end else begin
            hold_write_ptr <= hold_write_ptr + HOLD_BITS'(hold_push);
            hold_read_ptr <= hold_read_ptr + HOLD_BITS'(hold_pop);
            hold_count <= hold_count + (HOLD_BITS + 1)'(hold_push) - (HOLD_BITS + 1)'(hold_pop);
        end
    end

    // Intake, second stage

    logic                 w_valid;
    logic [1:0]           w_pattern;
    logic                 w_new_row;
    logic [2:0]           w_row_index;
    logic [DESC_BITS-1:0] w_desc;
    logic [6:0]           w_row_low;
    logic [6:0]           w_row_high;
    logic [95:0]          w_record;
    logic                 w_record_clk;

    always_ff @(posedge clk) begin
        if (rst) begin
            w_valid <= 1'b0;
            w_new_row <= 1'b0;
        end else begin
            w_valid <= write_valid;
            w_new_row <= row_take;
        end
    end

    // Number the new row within the packet (records 0, 1, 2, 4, 5 and 6 open rows 0 to 5)
    always_ff @(posedge clk) begin
        w_pattern <= write_index[1:0];
        w_row_index <= write_index[2] ? write_index - 3'd1 : write_index;
        w_desc <= write_desc;
        w_row_low <= write_row_low;
        w_row_high <= write_row_high;
    end

    rua_clock_gate u_record_gate (
        .clk          (clk),
        .enable       (write_valid),
        .test_enable  (scan_en),
        .gated_clk    (w_record_clk)
    );

    always_ff @(posedge w_record_clk) begin
        w_record <= write_record;
    end

    // Place the record in its two half rows, chosen by its position
    logic [63:0] low_data;
    logic [63:0] low_mask;
    logic [63:0] high_data;
    logic [63:0] high_mask;

    always_comb begin
        case (w_pattern)
            2'd0: begin
                low_data = w_record[63:0];
                low_mask = '1;
                high_data = {32'd0, w_record[95:64]};
                high_mask = {32'd0, 32'hFFFF_FFFF};
            end
            2'd1: begin
                low_data = w_record[95:32];
                low_mask = '1;
                high_data = {w_record[31:0], 32'd0};
                high_mask = {32'hFFFF_FFFF, 32'd0};
            end
            2'd2: begin
                low_data = {32'd0, w_record[95:64]};
                low_mask = {32'd0, 32'hFFFF_FFFF};
                high_data = w_record[63:0];
                high_mask = '1;
            end
            default: begin
                low_data = {w_record[31:0], 32'd0};
                low_mask = {32'hFFFF_FFFF, 32'd0};
                high_data = w_record[95:32];
                high_mask = '1;
            end
        endcase
    end

    // Row numbers of each packet, written as rows are taken
    logic [6:0] desc_rows [DESCRIPTORS][6];

    for (genvar desc = 0; desc < DESCRIPTORS; desc++) begin : g_desc
        for (genvar index = 0; index < 6; index++) begin : g_row
            logic       row_clk;
            logic [6:0] row;

            rua_clock_gate u_row_gate (
                .clk          (clk),
                .enable       (w_new_row && (w_desc == DESC_BITS'(desc)) && (w_row_index == 3'(index))),
                .test_enable  (scan_en),
                .gated_clk    (row_clk)
            );

            always_ff @(posedge row_clk) begin
                row <= w_row_low;
            end

            assign desc_rows[desc][index] = row;
        end
    end

    // Row memory

    logic         read_enable;
    logic [127:0] read_data;

    rua_sram_2p u_rows_low (
        .clk            (clk),
        .test_enable    (scan_en),
        .read_enable    (read_enable),
        .read_address   (send_row),
        .read_data      (read_data[63:0]),
        .write_enable   (w_valid),
        .write_address  (w_row_low),
        .write_data     (low_data),
        .write_mask     (low_mask)
    );

    rua_sram_2p u_rows_high (
        .clk            (clk),
        .test_enable    (scan_en),
        .read_enable    (read_enable),
        .read_address   (send_row),
        .read_data      (read_data[127:64]),
        .write_enable   (w_valid),
        .write_address  (w_row_high),
        .write_data     (high_data),
        .write_mask     (high_mask)
    );

    // Send queue

    closed_t queue_entries [DESCRIPTORS];
    logic    queue_pop;
    closed_t close_first;
    closed_t close_second;
    logic    close_first_valid;
    logic    close_second_valid;

    // Register the closed packets on their way into the queue
    always_ff @(posedge clk) begin
        if (rst) begin
            close_first_valid <= 1'b0;
            close_second_valid <= 1'b0;
        end else begin
            close_first_valid <= push_first_valid;
            close_second_valid <= push_second_valid;
        end
    end

    always_ff @(posedge clk) begin
        close_first <= push_first;
        close_second <= push_second;
    end

    for (genvar entry = 0; entry < DESCRIPTORS; entry++) begin : g_queue
        logic    first_here;
        logic    second_here;
        logic    entry_clk;
        closed_t word;

        assign first_here = close_first_valid && (queue_write_ptr == DESC_BITS'(entry));
        assign second_here = close_second_valid && (queue_write_ptr + 1'b1 == DESC_BITS'(entry));

        rua_clock_gate u_queue_gate (
            .clk          (clk),
            .enable       (first_here || second_here),
            .test_enable  (scan_en),
            .gated_clk    (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            word <= first_here ? close_first : close_second;
        end

        assign queue_entries[entry] = word;
    end

    assign queue_head = queue_entries[queue_read_ptr];

    always_ff @(posedge clk) begin
        if (rst) begin
            queue_write_ptr <= '0;
            queue_read_ptr <= '0;
            queue_count <= '0;
        end else begin
            queue_write_ptr <= queue_write_ptr + DESC_BITS'(close_first_valid) + DESC_BITS'(close_second_valid);
            queue_read_ptr <= queue_read_ptr + DESC_BITS'(queue_pop);
            queue_count <= queue_count + (DESC_BITS + 1)'(close_first_valid) + (DESC_BITS + 1)'(close_second_valid)
                - (DESC_BITS + 1)'(queue_pop);
        end
    end

    // Allow flushes while the packer has room beyond the evictions
    // Under the workload the evictions alone keep the intake and the router
    // port busy seven cycles in eight. While the tables evict, the room is
    // open only while at most four records wait in the victim FIFOs and fewer
    // than six closed packets wait for the port, and a bank may flush only
    // with a grant. The grants go in turn to the banks with a wanted flush and
    // keep at most four flushed records admitted, from the grant to the cycle
    // after the intake takes them, so that the rows and the victim entries
    // stay free for evictions. Without evictions a flush takes what the banks
    // allow, as the flush bounds assume.
    localparam int FLUSH_QUEUE_LIMIT = 6;
    localparam int FLUSH_VICTIM_LIMIT = 4;
    localparam int FLUSH_ADMIT_LIMIT = 4;
    localparam logic [4:0] EVICT_HOLD = 5'd31;

    logic [COUNT_BITS+1:0] victim_total;
    logic [4:0]            evict_timer;

    assign victim_total = (COUNT_BITS + 2)'(victim_count[0]) + (COUNT_BITS + 2)'(victim_count[1])
        + (COUNT_BITS + 2)'(victim_count[2]) + (COUNT_BITS + 2)'(victim_count[3]);

    always_ff @(posedge clk) begin
        if (rst) begin
            evict_timer <= '0;
        end else if (evicting) begin
            evict_timer <= EVICT_HOLD;
        end else if (evict_timer != '0) begin
            evict_timer <= evict_timer - 5'd1;
        end
    end

    // Hold the room open while a victim FIFO has been full
    // A full FIFO means that the port is slower than the evictions, which
    // already wait for the packer. A flush then takes its turn with them,
    // so that ageing and the flush command go on at the port's rate.
    logic       victims_full;
    logic [4:0] full_timer;

    always_comb begin
        victims_full = 1'b0;
        for (int bank = 0; bank < 4; bank++) begin
            victims_full |= victim_count[bank] == COUNT_BITS'(VICTIM_DEPTH);
        end
    end

    // Count the admitted flushes and grant the free ones in turn
    logic       flush_room;
    logic       room_lifted;
    logic       room_open;
    logic [5:0] flush_admitted;
    logic [5:0] admitted_next;
    logic [3:0] grant_next;
    logic [1:0] grant_bank;
    logic [1:0] grant_bank_next;

    assign room_lifted = (evict_timer == '0) || (full_timer != '0);
    assign room_open = (queue_count < (DESC_BITS + 1)'(FLUSH_QUEUE_LIMIT))
        && (victim_total <= (COUNT_BITS + 2)'(FLUSH_VICTIM_LIMIT));
    assign admitted_next = flush_admitted
        + 6'(flush_issued[0]) + 6'(flush_issued[1]) + 6'(flush_issued[2]) + 6'(flush_issued[3])
        - 6'(taken_flushed[0]) - 6'(taken_flushed[1]) - 6'(taken_flushed[2]) - 6'(taken_flushed[3]);

    always_comb begin
        logic [5:0] held;
        held = admitted_next + 6'(flush_grant[0]) + 6'(flush_grant[1]) + 6'(flush_grant[2]) + 6'(flush_grant[3]);
        grant_next = 4'b0000;
        grant_bank_next = grant_bank;
        for (int step = 0; step < 4; step++) begin
            logic [1:0] bank;
            bank = grant_bank + 2'(step);
            if (flush_wanted[bank] && (held < 6'(FLUSH_ADMIT_LIMIT))) begin
                grant_next[bank] = 1'b1;
                grant_bank_next = bank + 2'd1;
                held = held + 6'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            flush_room <= 1'b0;
            flush_grant <= 4'b0000;
            pacing <= 1'b0;
            flush_admitted <= '0;
            grant_bank <= 2'd0;
        end else begin
            flush_room <= room_lifted || room_open;
            flush_grant <= room_lifted ? 4'b1111 : (room_open ? grant_next : 4'b0000);
            pacing <= !room_lifted;
            flush_admitted <= admitted_next;
            if (!room_lifted && room_open) begin
                grant_bank <= grant_bank_next;
            end
        end
    end

    // Sender

    logic       credit_in;
    logic       credit_ready;
    logic       send_active;
    logic [2:0] send_index;
    logic [3:0] send_count;
    logic       send_held;
    logic       issue;
    logic       issue_header;
    logic       issue_data;
    logic [4:0] send_words;
    logic [4:0] send_word_base;
    logic [3:0] send_mask;

    assign issue = credit_ready && !credit_load && (send_active || (queue_count != '0));
    assign issue_header = issue && !send_active;
    assign issue_data = issue && send_active;
    assign queue_pop = issue_header;

    // Count the flits sent while the room is closed
    // A port exactly as fast as the evictions keeps the send queue long and
    // fills no FIFO. Once the port has sent SATURATE_FLITS flits with the room
    // closed, the room opens as after a full FIFO. Under the workload,
    // flushes included, the room closed for at most 104 flits in a row.
    localparam logic [7:0] SATURATE_FLITS = 8'd192;

    logic [7:0] closed_flits;
    logic       saturated;

    assign saturated = issue && (closed_flits == SATURATE_FLITS - 8'd1);

    always_ff @(posedge clk) begin
        if (rst || flush_room || saturated) begin
            closed_flits <= '0;
        end else if (issue) begin
            closed_flits <= closed_flits + 8'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            full_timer <= '0;
        end else if (victims_full || saturated) begin
            full_timer <= EVICT_HOLD;
        end else if (full_timer != '0) begin
            full_timer <= full_timer - 5'd1;
        end
    end

    // Read the row if the record count reaches it, and free it as it is read
    assign send_words = 5'(3 * send_count);
    assign send_word_base = {send_index, 2'b00};
    assign send_row = desc_rows[send_desc][send_index];
    assign read_enable = issue_data && (send_word_base < send_words);
    assign send_row_free = read_enable;
    assign send_desc_free = issue_data && (send_index == 3'd5);

    // Keep only the 32-bit words that hold records
    always_comb begin
        for (int word = 0; word < 4; word++) begin
            send_mask[word] = (send_word_base + 5'(word)) < send_words;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            send_active <= 1'b0;
            send_index <= '0;
        end else if (issue_header) begin
            send_active <= 1'b1;
            send_index <= '0;
        end else if (issue_data) begin
            send_active <= (send_index != 3'd5);
            send_index <= (send_index == 3'd5) ? 3'd0 : send_index + 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (issue_header) begin
            send_desc <= queue_head.desc;
            send_count <= queue_head.count;
            send_held <= queue_head.held;
        end
    end

    // Count credits loaded, returned and spent
    logic [5:0] credit_next;

    always_comb begin
        if (credit_load) begin
            credit_next = credit_value;
        end else begin
            credit_next = credit_count + 6'(credit_in) - 6'(issue);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            credit_in <= 1'b0;
            credit_count <= '0;
            credit_ready <= 1'b0;
        end else begin
            credit_in <= rtr_credit;
            credit_count <= credit_next;
            credit_ready <= (credit_next != 6'd0);
        end
    end

    // Read stage: the macro word arrives in this cycle
    logic        r_valid;
    logic        r_head;
    logic        r_row_read;
    logic [15:0] r_header;
    logic [3:0]  r_mask;
    logic        r_overlay;

    always_ff @(posedge clk) begin
        if (rst) begin
            r_valid <= 1'b0;
            r_head <= 1'b0;
            r_row_read <= 1'b0;
        end else begin
            r_valid <= issue;
            r_head <= issue_header;
            r_row_read <= read_enable;
        end
    end

    always_ff @(posedge clk) begin
        r_header <= {link_id, queue_head.count, queue_head.node};
        r_mask <= send_mask;
        r_overlay <= send_held && (send_index == 3'd5);
    end

    assign hold_pop = r_valid && !r_head && r_overlay;

    // Count rows in use one cycle after they are taken or read
    always_ff @(posedge clk) begin
        if (rst) begin
            rows_in_use <= '0;
        end else begin
            rows_in_use <= rows_in_use + 8'(w_new_row) - 8'(r_row_read);
        end
    end

    // Build the flit, with a held record over bits 127:32 of the last row
    logic [127:0] flit_next;
    logic [127:0] flit_clean;
    logic         flit_clk;

    always_comb begin
        flit_clean = {r_overlay ? hold_head : read_data[127:32], read_data[31:0]};
        for (int word = 0; word < 4; word++) begin
            flit_clean[32 * word +: 32] &= {32{r_mask[word]}};
        end
        flit_next = r_head ? {112'd0, r_header} : flit_clean;
    end

    // Flit register at the router pins
    rua_clock_gate u_flit_gate (
        .clk          (clk),
        .enable       (r_valid || rst),
        .test_enable  (scan_en),
        .gated_clk    (flit_clk)
    );

    always_ff @(posedge flit_clk) begin
        if (rst) begin
            rtr_data <= '0;
        end else begin
            rtr_data <= flit_next;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            rtr_valid <= 1'b0;
            rtr_head <= 1'b0;
            stat_flit <= 1'b0;
            stat_packet <= 1'b0;
            stat_records <= '0;
        end else begin
            rtr_valid <= r_valid;
            rtr_head <= r_valid && r_head;
            stat_flit <= r_valid;
            stat_packet <= r_valid && r_head;
            stat_records <= (r_valid && r_head) ? r_header[13:10] : 4'd0;
        end
    end

    // Flush

    // Wait for every bank's pass, then for the entries queued at that moment
    always_ff @(posedge clk) begin
        if (rst) begin
            flush_state <= FLUSH_IDLE;
            flush_seen_busy <= '0;
            flush_left <= '0;
            flush_done <= 1'b0;
        end else begin
            flush_done <= 1'b0;
            case (flush_state)
                FLUSH_IDLE: begin
                    if (flush_start) begin
                        flush_state <= FLUSH_BANKS;
                        flush_seen_busy <= '0;
                    end
                end
                FLUSH_BANKS: begin
                    flush_seen_busy <= flush_seen_busy | ~bank_flush_done;
                    if (&(flush_seen_busy & bank_flush_done)) begin
                        flush_state <= FLUSH_DRAIN;
                        flush_left <= victim_count;
                    end
                end
                FLUSH_DRAIN: begin
                    for (int bank = 0; bank < 4; bank++) begin
                        if (vic_pop[bank] && (flush_left[bank] != '0)) begin
                            flush_left[bank] <= flush_left[bank] - 1'b1;
                        end
                    end
                    if (flush_left == '0) begin
                        flush_state <= FLUSH_CLOSE;
                    end
                end
                default: begin
                    if (flush_closing == '0) begin
                        flush_state <= FLUSH_IDLE;
                        flush_done <= 1'b1;
                    end
                end
            endcase
        end
    end

endmodule
