// Combine bank

module rua_bank #(
    parameter int VICTIM_DEPTH = 8
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         req_valid,
    input  logic [121:0] req_data,
    output logic         req_pop,

    input  logic [21:0]  now,
    input  logic         age_en,
    input  logic [7:0]   table_timeout,
    input  logic         flush_start,
    output logic         flush_done,
    input  logic         flush_grant,
    output logic         flush_wanted,
    output logic         flush_issued,

    output logic         vic_push,
    output logic [127:0] vic_data,
    input  logic         vic_pop,

    output logic         stat_hit,
    output logic         stat_insert,
    output logic         stat_evict,
    output logic         stat_flush,
    output logic         stat_replay
);

    localparam int RESERVE_WIDTH = $clog2(VICTIM_DEPTH + 1);

    // A busy lookup stage is taken by the scrubber in the 16th cycle of a wanted flush
    localparam logic [3:0] WAIT_LIMIT = 4'd15;

    // Idle-cycle flushes leave half the victim entries to evictions, so that
    // a flush pass cannot hold the victim FIFO full while the table evicts
    localparam int EVICT_SPARE = VICTIM_DEPTH / 2;

    typedef struct packed {
        logic [39:0] key;
        logic [1:0]  op;
        logic [63:0] operand;
        logic [7:0]  fp;
        logic [6:0]  home;
        logic [3:0]  mask;
        logic        epoch;
    } request_t;

    typedef struct packed {
        logic       valid;
        logic [7:0] fp;
        logic [8:0] stamp;
        logic       old;
    } entry_t;

    typedef enum logic [2:0] {
        KIND_HIT,
        KIND_FOLLOW,
        KIND_INSERT,
        KIND_EVICT,
        KIND_FLUSH
    } kind_t;

    // Lowest set bit, one-hot
    function automatic logic [3:0] first_one(input logic [3:0] bits);
        logic [3:0] found;
        found = 4'd0;
        for (int i = 3; i >= 0; i--) begin
            if (bits[i]) begin
                found = 4'd0;
                found[i] = 1'b1;
            end
        end
        return found;
    endfunction

    // Keep a local copy of the tick, because the cycle count comes from the
    // register block far away. It is taken from now + 1, so that it equals
    // now[14:6] in the cycle in which it is used.
    logic [8:0] tick;
    logic [8:0] tick_next;

    assign tick_next = now[14:6] + 9'(&now[5:0]);

    always_ff @(posedge clk) begin
        if (rst) begin
            tick <= 9'd0;
        end else begin
            tick <= tick_next;
        end
    end

    // Age in ticks, as its low eight bits and a flag for 256 or more
    // The 9-bit stamp would come round after 512 ticks. The directory's age
    // marker sets the old mark of every entry between 257 and 511 ticks of
    // age, so an age never comes round. The flag and the low bits are
    // compared apart, to keep a multiplexer off the lookup loop.
    function automatic logic [8:0] age_of(input entry_t entry, input logic [8:0] now_tick);
        logic [8:0] age;
        age = now_tick - entry.stamp;
        return {entry.old | age[8], age[7:0]};
    endfunction

    // Compare two ages, all ages of 256 or more being equal
    function automatic logic older(input logic [8:0] age, input logic [8:0] other, input logic or_equal);
        if (age[8] | other[8]) begin
            return age[8] & (~other[8] | or_equal);
        end
        return or_equal ? (age[7:0] >= other[7:0]) : (age[7:0] > other[7:0]);
    endfunction

    // Insertion time of the updates in M and W
    logic [21:0] now_p;
    logic [21:0] now_m;
    logic [21:0] now_w;

    always_ff @(posedge clk) begin
        now_p <= now;
        now_m <= now_p;
        now_w <= now_m;
    end

    // Queue head
    request_t head;

    assign head.key = req_data[39:0];
    assign head.op = req_data[41:40];
    assign head.operand = req_data[105:42];
    assign head.home = req_data[112:106];
    assign head.fp = req_data[120:113];
    assign head.mask = 4'd0;
    assign head.epoch = req_data[121];

    // Stage registers
    logic         lookup_valid;
    request_t     lookup;
    entry_t [3:0] window;
    logic         hold_valid;
    request_t     hold;

    logic         dir_written;
    logic [6:0]   dir_written_slot;
    entry_t       dir_written_entry;

    logic         p_valid;
    kind_t        p_kind;
    request_t     p_request;
    logic [1:0]   p_position;
    logic [6:0]   p_slot;
    logic         p_followable;
    entry_t [3:0] p_window;

    logic         m_valid;
    kind_t        m_kind;
    logic [39:0]  m_key;
    logic [1:0]   m_op;
    logic [63:0]  m_operand;
    logic [6:0]   m_slot;
    logic         m_followable;
    logic [63:0]  m_old_key_word;
    logic [63:0]  m_old_value;
    logic         m_bypass;

    logic         w_valid;
    kind_t        w_kind;
    logic [39:0]  w_key;
    logic [1:0]   w_op;
    logic [6:0]   w_slot;
    logic         w_followable;
    logic         w_writes_key;
    logic         w_writes_value;
    logic [63:0]  w_value;
    logic [63:0]  w_victim_key_word;
    logic [63:0]  w_victim_value;

    logic         last_writes_key;
    logic         last_writes_value;
    logic [6:0]   last_slot;
    logic [63:0]  last_key_word;
    logic [63:0]  last_value;

    logic [RESERVE_WIDTH-1:0] reserve_count;

    logic         pending;
    logic [6:0]   pending_slot;
    logic [6:0]   scan_slot;
    logic [3:0]   wait_count;
    logic         walk_active;
    logic [7:0]   walk_left;

    // Directory
    logic [6:0]      window_home;
    logic [3:0]      read_valid;
    logic [3:0][7:0] read_fp;
    logic [3:0][8:0] read_stamp;
    logic [3:0]      read_old;
    entry_t [3:0]    read_window;
    logic            scan_valid;
    logic [8:0]      scan_stamp;
    logic            scan_old;
    logic            dir_write;
    logic [6:0]      dir_slot;
    entry_t          dir_entry;

    // Read the window of the next lookup one cycle ahead
    assign window_home = hold_valid ? hold.home : head.home;

    rua_bank_dir u_dir (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .window_home   (window_home),
        .window_valid  (read_valid),
        .window_fp     (read_fp),
        .window_stamp  (read_stamp),
        .window_old    (read_old),
        .scan_slot     (scan_slot),
        .scan_valid    (scan_valid),
        .scan_stamp    (scan_stamp),
        .scan_old      (scan_old),
        .tick          (tick),
        .write_enable  (dir_written),
        .write_slot    (dir_written_slot),
        .write_valid   (dir_written_entry.valid),
        .write_fp      (dir_written_entry.fp),
        .write_stamp   (dir_written_entry.stamp)
    );

    for (genvar position = 0; position < 4; position++) begin : g_read
        assign read_window[position].valid = read_valid[position];
        assign read_window[position].fp = read_fp[position];
        assign read_window[position].stamp = read_stamp[position];
        assign read_window[position].old = read_old[position];
    end

    // Forward the last directory write into the window
    logic [3:0][6:0] probe_slot;
    logic [3:0]      forward;
    entry_t [3:0]    probe;
    logic [8:0]      written_age;
    logic [3:0][8:0] window_age;
    logic [3:0][8:0] probe_age;

    // Take both ages and select after, to keep the forward compare off the age path
    assign written_age = age_of(dir_written_entry, tick);

    for (genvar position = 0; position < 4; position++) begin : g_probe
        assign probe_slot[position] = lookup.home + 7'(position);
        assign forward[position] = dir_written & (dir_written_slot == probe_slot[position]);
        assign probe[position] = forward[position] ? dir_written_entry : window[position];
        assign window_age[position] = age_of(window[position], tick);
        assign probe_age[position] = forward[position] ? written_age : window_age[position];
    end

    // Mark the held copies of the window as they age
    // An update kept in L, or sent back from P, keeps its copy of the window
    // for as long as it waits, and the directory's marks never reach that
    // copy. Each copy therefore takes its own mark at 256 ticks.
    entry_t [3:0] held_window;

    always_comb begin
        held_window = probe;
        for (int position = 0; position < 4; position++) begin
            held_window[position].old = probe_age[position][8];
        end
    end

    // Compare with the updates in flight
    logic       match_p;
    logic       match_m;
    logic       match_w;
    logic       follow;
    logic [6:0] follow_slot;

    assign match_p = p_valid & (p_kind != KIND_FLUSH) & (p_request.key == lookup.key) & (p_request.op == lookup.op);
    assign match_m = m_valid & (m_kind != KIND_FLUSH) & (m_key == lookup.key) & (m_op == lookup.op);
    assign match_w = w_valid & (w_kind != KIND_FLUSH) & (w_key == lookup.key) & (w_op == lookup.op);

    // Follow only the youngest match, and only while it may be followed
    always_comb begin
        if (match_p) begin
            follow = p_followable;
            follow_slot = p_slot;
        end else if (match_m) begin
            follow = m_followable;
            follow_slot = m_slot;
        end else begin
            follow = match_w & w_followable;
            follow_slot = w_slot;
        end
    end

    // Search the window
    logic [3:0] fp_match;
    logic [3:0] free_slot;
    logic [3:0] oldest;
    logic       any_match;
    logic       any_free;

    // Compare both sources and select by the forward flag last
    logic written_match;

    assign written_match = dir_written_entry.valid & (dir_written_entry.fp == lookup.fp);

    for (genvar position = 0; position < 4; position++) begin : g_search
        logic window_match;

        assign window_match = window[position].valid & (window[position].fp == lookup.fp);
        assign fp_match[position] = (forward[position] ? written_match : window_match) & ~lookup.mask[position];
        assign free_slot[position] = forward[position] ? ~dir_written_entry.valid : ~window[position].valid;
    end

    assign any_match = |fp_match;
    assign any_free = |free_slot;

    // Oldest entry, ties to the lower position
    always_comb begin
        for (int position = 0; position < 4; position++) begin
            oldest[position] = 1'b1;
            for (int other = 0; other < 4; other++) begin
                if (other < position) begin
                    oldest[position] &= older(probe_age[position], probe_age[other], 1'b0);
                end else if (other > position) begin
                    oldest[position] &= older(probe_age[position], probe_age[other], 1'b1);
                end
            end
        end
    end

    // Choose the slot
    logic [3:0] choice;
    logic [1:0] choice_position;
    logic [6:0] choice_slot;
    kind_t      lookup_kind;
    logic [6:0] lookup_slot;

    always_comb begin
        if (any_match) begin
            choice = first_one(fp_match);
        end else if (any_free) begin
            choice = first_one(free_slot);
        end else begin
            choice = oldest;
        end
    end

    always_comb begin
        choice_position = 2'd0;
        choice_slot = 7'd0;
        for (int position = 0; position < 4; position++) begin
            if (choice[position]) begin
                choice_position |= 2'(position);
                choice_slot |= probe_slot[position];
            end
        end
    end

    always_comb begin
        if (follow) begin
            lookup_kind = KIND_FOLLOW;
        end else if (any_match) begin
            lookup_kind = KIND_HIT;
        end else if (any_free) begin
            lookup_kind = KIND_INSERT;
        end else begin
            lookup_kind = KIND_EVICT;
        end
    end

    assign lookup_slot = follow ? follow_slot : choice_slot;

    // Scrubber decision
    logic reserve_available;
    logic reserve_spare;
    logic pending_cancel;
    logic pending_ok;
    logic flush_issue;

    assign reserve_available = reserve_count != '0;
    assign reserve_spare = reserve_count > RESERVE_WIDTH'(EVICT_SPARE);
    assign pending_cancel = (dir_written & (dir_written_slot == pending_slot)) | (~age_en & ~walk_active);
    assign pending_ok = pending & ~pending_cancel;
    assign flush_issue = pending_ok & flush_grant
        & ((~lookup_valid & reserve_spare) | ((wait_count == WAIT_LIMIT) & reserve_available));

    // Tell the packer which flushes wait and which were admitted
    assign flush_wanted = pending;
    assign flush_issued = p_valid & (p_kind == KIND_FLUSH);

    // Lookup stage control
    logic p_confirm;
    logic replay;
    logic lookup_evicts;
    logic lookup_take;
    logic squash;
    logic lookup_advance;
    logic lookup_park;
    logic lookup_keep;
    logic lookup_claims;

    assign lookup_evicts = ~follow & ~any_match & ~any_free;
    assign lookup_take = lookup_valid & ~flush_issue & ~(lookup_evicts & ~reserve_available);

    // An update that would follow a replaying one goes back behind it
    assign squash = lookup_take & match_p & replay;
    assign lookup_advance = lookup_take & ~squash;
    assign lookup_park = lookup_valid & ~lookup_advance & replay;
    assign lookup_keep = lookup_valid & ~lookup_advance & ~replay;
    assign lookup_claims = lookup_advance & ((lookup_kind == KIND_INSERT) | (lookup_kind == KIND_EVICT));

    assign req_pop = req_valid & ~hold_valid & ~replay & ~lookup_keep;

    // Decide the directory write, only here
    assign dir_write = flush_issue | lookup_claims;
    assign dir_slot = flush_issue ? pending_slot : choice_slot;
    assign dir_entry.valid = ~flush_issue;
    assign dir_entry.fp = lookup.fp;
    assign dir_entry.stamp = tick;
    assign dir_entry.old = 1'b0;

    // Updates in flight to a slot that is flushed or evicted can no longer be followed
    logic slot_released;
    logic p_released;
    logic m_released;

    assign slot_released = flush_issue | (lookup_advance & (lookup_kind == KIND_EVICT));
    assign p_released = slot_released & (p_slot == dir_slot);
    assign m_released = slot_released & (m_slot == dir_slot);

    // Lookup register
    request_t replay_request;

    always_comb begin
        replay_request = p_request;
        replay_request.mask = p_request.mask | (4'd1 << p_position);
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            lookup_valid <= 1'b0;
        end else begin
            lookup_valid <= replay | lookup_keep | hold_valid | req_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (replay) begin
            lookup <= replay_request;
            window <= p_window;
        end else if (lookup_keep) begin
            window <= held_window;
        end else if (hold_valid) begin
            lookup <= hold;
            window <= read_window;
        end else begin
            lookup <= head;
            window <= read_window;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            hold_valid <= 1'b0;
        end else if (lookup_park) begin
            hold_valid <= 1'b1;
        end else if (~replay & ~lookup_keep) begin
            hold_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (lookup_park) begin
            hold <= lookup;
        end
    end

    // Register the directory write. The array takes it one cycle later, so
    // that the row clock gates are enabled from flops, and every directory read
    // returns it on top of the array in the meantime.
    always_ff @(posedge clk) begin
        if (rst) begin
            dir_written <= 1'b0;
        end else begin
            dir_written <= dir_write;
        end
    end

    always_ff @(posedge clk) begin
        dir_written_slot <= dir_slot;
        dir_written_entry <= dir_entry;
    end

    // Macros
    logic        read_enable;
    logic [6:0]  read_slot;
    logic [63:0] key_read_data;
    logic [63:0] value_read_data;
    logic [63:0] w_key_word;

    // Sample the slot at the edge that ends the lookup
    assign read_enable = lookup_valid | pending;
    assign read_slot = flush_issue ? pending_slot : lookup_slot;
    assign w_key_word = {now_w, w_op, w_key};

    rua_sram_2p u_key_sram (
        .clk            (clk),
        .test_enable    (scan_en),
        .read_enable    (read_enable),
        .read_address   (read_slot),
        .read_data      (key_read_data),
        .write_enable   (w_writes_key),
        .write_address  (w_slot),
        .write_data     (w_key_word),
        .write_mask     ({64{1'b1}})
    );

    rua_sram_2p u_value_sram (
        .clk            (clk),
        .test_enable    (scan_en),
        .read_enable    (read_enable),
        .read_address   (read_slot),
        .read_data      (value_read_data),
        .write_enable   (w_writes_value),
        .write_address  (w_slot),
        .write_data     (w_value),
        .write_mask     ({64{1'b1}})
    );

    // Probe register
    always_ff @(posedge clk) begin
        if (rst) begin
            p_valid <= 1'b0;
        end else begin
            p_valid <= lookup_advance | flush_issue;
        end
    end

    always_ff @(posedge clk) begin
        p_request <= lookup;
        p_position <= choice_position;
        p_window <= held_window;
        if (flush_issue) begin
            p_kind <= KIND_FLUSH;
            p_slot <= pending_slot;
            p_followable <= 1'b0;
        end else begin
            p_kind <= lookup_kind;
            p_slot <= lookup_slot;
            p_followable <= 1'b1;
        end
    end

    // Take the youngest pending key word and value
    logic        p_from_m_key;
    logic        p_from_w_key;
    logic        p_from_last_key;
    logic        p_from_w_value;
    logic        p_from_last_value;
    logic [63:0] p_key_word;
    logic [63:0] p_value;

    assign p_from_m_key = m_valid & ((m_kind == KIND_INSERT) | (m_kind == KIND_EVICT)) & (m_slot == p_slot);
    assign p_from_w_key = w_writes_key & (w_slot == p_slot);
    assign p_from_last_key = last_writes_key & (last_slot == p_slot);
    assign p_from_w_value = w_writes_value & (w_slot == p_slot);
    assign p_from_last_value = last_writes_value & (last_slot == p_slot);

    always_comb begin
        if (p_from_m_key) begin
            p_key_word = {now_m, m_op, m_key};
        end else if (p_from_w_key) begin
            p_key_word = w_key_word;
        end else if (p_from_last_key) begin
            p_key_word = last_key_word;
        end else begin
            p_key_word = key_read_data;
        end
    end

    always_comb begin
        if (p_from_w_value) begin
            p_value = w_value;
        end else if (p_from_last_value) begin
            p_value = last_value;
        end else begin
            p_value = value_read_data;
        end
    end

    // Confirm a fingerprint hit. Each source is compared on its own so that
    // only one comparator waits for the macro.
    logic [41:0] p_identity;
    logic        p_confirm_m;
    logic        p_confirm_w;
    logic        p_confirm_last;
    logic        p_confirm_macro;

    assign p_identity = {p_request.op, p_request.key};
    assign p_confirm_m = {m_op, m_key} == p_identity;
    assign p_confirm_w = w_key_word[41:0] == p_identity;
    assign p_confirm_last = last_key_word[41:0] == p_identity;
    assign p_confirm_macro = key_read_data[41:0] == p_identity;

    always_comb begin
        if (p_from_m_key) begin
            p_confirm = p_confirm_m;
        end else if (p_from_w_key) begin
            p_confirm = p_confirm_w;
        end else if (p_from_last_key) begin
            p_confirm = p_confirm_last;
        end else begin
            p_confirm = p_confirm_macro;
        end
    end
    assign replay = p_valid & (p_kind == KIND_HIT) & ~p_confirm;

    // Merge register
    always_ff @(posedge clk) begin
        if (rst) begin
            m_valid <= 1'b0;
        end else begin
            m_valid <= p_valid & ~replay;
        end
    end

    always_ff @(posedge clk) begin
        m_kind <= p_kind;
        m_key <= p_request.key;
        m_op <= p_request.op;
        m_operand <= p_request.operand;
        m_slot <= p_slot;
        m_followable <= p_followable & ~p_released;
        m_old_key_word <= p_key_word;
        m_old_value <= p_value;
        m_bypass <= m_valid & (m_kind != KIND_FLUSH) & (m_slot == p_slot);
    end

    // Merge
    logic [63:0] merge_base;
    logic [63:0] merge_result;
    logic        m_replace;

    assign m_replace = (m_kind == KIND_INSERT) | (m_kind == KIND_EVICT);

    rua_merge u_merge (
        .op             (m_op),
        .replace        (m_replace),
        .bypass_select  (m_bypass),
        .bypass_value   (w_value),
        .stored_value   (m_old_value),
        .operand        (m_operand),
        .base_value     (merge_base),
        .result         (merge_result)
    );

    // Write register
    always_ff @(posedge clk) begin
        if (rst) begin
            w_valid <= 1'b0;
            w_writes_key <= 1'b0;
            w_writes_value <= 1'b0;
            vic_push <= 1'b0;
        end else begin
            w_valid <= m_valid;
            w_writes_key <= m_valid & m_replace;
            w_writes_value <= m_valid & (m_kind != KIND_FLUSH);
            vic_push <= m_valid & ((m_kind == KIND_EVICT) | (m_kind == KIND_FLUSH));
        end
    end

    always_ff @(posedge clk) begin
        w_kind <= m_kind;
        w_key <= m_key;
        w_op <= m_op;
        w_slot <= m_slot;
        w_followable <= m_followable & ~m_released;
        w_value <= merge_result;
        w_victim_key_word <= m_old_key_word;
        w_victim_value <= merge_base;
    end

    assign vic_data = {w_victim_key_word[63:42], w_victim_value, w_victim_key_word[41:0]};

    // Keep the write that lands on the next read edge
    always_ff @(posedge clk) begin
        if (rst) begin
            last_writes_key <= 1'b0;
            last_writes_value <= 1'b0;
        end else begin
            last_writes_key <= w_writes_key;
            last_writes_value <= w_writes_value;
        end
    end

    always_ff @(posedge clk) begin
        last_slot <= w_slot;
        last_key_word <= w_key_word;
        last_value <= w_value;
    end

    // Victim entries reserved ahead of evictions and flushes
    logic reserve;

    assign reserve = flush_issue | (lookup_advance & (lookup_kind == KIND_EVICT));

    always_ff @(posedge clk) begin
        if (rst) begin
            reserve_count <= RESERVE_WIDTH'(VICTIM_DEPTH);
        end else begin
            reserve_count <= reserve_count - RESERVE_WIDTH'(reserve) + RESERVE_WIDTH'(vic_pop);
        end
    end

    // Scrubber: examine one slot a cycle while no flush waits
    logic [8:0] scan_age;
    logic       scan_walk;
    logic       scan_wanted;
    logic       examine;
    logic       flush_in_flight;

    assign scan_age = tick - scan_stamp;
    assign scan_walk = walk_active & (walk_left != 8'd0);
    assign scan_wanted = scan_valid & (scan_walk | (age_en & (scan_old | scan_age[8] | (scan_age[7:0] > table_timeout))));
    assign examine = ~pending_ok | flush_issue;

    always_ff @(posedge clk) begin
        if (rst) begin
            pending <= 1'b0;
            scan_slot <= 7'd0;
        end else if (examine) begin
            pending <= scan_wanted;
            scan_slot <= scan_slot + 7'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (examine) begin
            pending_slot <= scan_slot;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            wait_count <= 4'd0;
        end else if (~pending_ok | flush_issue) begin
            wait_count <= 4'd0;
        end else if (flush_grant & (wait_count != WAIT_LIMIT)) begin
            wait_count <= wait_count + 4'd1;
        end
    end

    // Flush command: one pass over every slot
    // The pass starts once every update accepted before the command has left
    // the queue, the hold register, L and P. Each has then claimed its slot,
    // and the pass takes the ones still in M and W with the pending data.
    logic walk_waiting;
    logic epoch;
    logic older_waiting;

    assign flush_in_flight = (p_valid & (p_kind == KIND_FLUSH)) | (m_valid & (m_kind == KIND_FLUSH)) | (w_valid & (w_kind == KIND_FLUSH));
    assign older_waiting = (req_valid & (head.epoch != epoch)) | (hold_valid & (hold.epoch != epoch))
        | (lookup_valid & (lookup.epoch != epoch)) | (p_valid & (p_kind != KIND_FLUSH) & (p_request.epoch != epoch));

    always_ff @(posedge clk) begin
        if (rst) begin
            epoch <= 1'b0;
            walk_waiting <= 1'b0;
            walk_active <= 1'b0;
            walk_left <= 8'd0;
            flush_done <= 1'b0;
        end else if (flush_start) begin
            epoch <= ~epoch;
            walk_waiting <= 1'b1;
            flush_done <= 1'b0;
        end else if (walk_waiting) begin
            if (~older_waiting) begin
                walk_waiting <= 1'b0;
                walk_active <= 1'b1;
                walk_left <= 8'd128;
            end
        end else begin
            if (examine & scan_walk) begin
                walk_left <= walk_left - 8'd1;
            end
            if (walk_active & (walk_left == 8'd0) & ~pending & ~flush_in_flight) begin
                walk_active <= 1'b0;
                flush_done <= 1'b1;
            end
        end
    end

    // Event pulses
    always_ff @(posedge clk) begin
        if (rst) begin
            stat_hit <= 1'b0;
            stat_insert <= 1'b0;
            stat_evict <= 1'b0;
            stat_flush <= 1'b0;
            stat_replay <= 1'b0;
        end else begin
            stat_hit <= m_valid & ((m_kind == KIND_HIT) | (m_kind == KIND_FOLLOW));
            stat_insert <= m_valid & m_replace;
            stat_evict <= m_valid & (m_kind == KIND_EVICT);
            stat_flush <= m_valid & (m_kind == KIND_FLUSH);
            stat_replay <= replay;
        end
    end

endmodule
