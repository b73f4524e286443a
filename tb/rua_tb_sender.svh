// Testbench stimulus and link sender

import rua_ref_pkg::*;

// Random numbers and update keys; the bench keeps its own generator so that
// every simulator draws the same stimulus
class stimulus;
    longint unsigned state;
    logic [39:0]     used_keys [logic [41:0]];

    function new(int seed);
        reseed(seed);
    endfunction

    // Start the generator again from a seed, keeping the keys used so far
    function void reseed(int seed);
        state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h2545_F491_4F6C_DD1D);
        if (state == 0) begin
            state = 1;
        end
        repeat (4) begin
            void'(next());
        end
    endfunction

    function logic [63:0] next();
        state = state ^ (state << 13);
        state = state ^ (state >> 7);
        state = state ^ (state << 17);
        return state;
    endfunction

    function int below(int limit);
        return int'(next() % longint'(limit));
    endfunction

    // Operand with a fair share of edge values
    function logic [63:0] operand();
        case (below(8))
            0:       return 64'hFFFF_FFFF_FFFF_FFFF;
            1:       return 64'h8000_0000_0000_0000;
            2:       return 64'(below(4));
            default: return next();
        endcase
    endfunction

    function bit used(logic [39:0] key, logic [1:0] op);
        return used_keys.exists({op, key});
    endfunction

    // Update with a key never used before under its operation
    function update_t fresh(int node, logic [1:0] op);
        update_t update;
        do begin
            update.key = {node[9:0], 30'(next())};
        end while (used(update.key, op));
        update.op = op;
        update.operand = operand();
        used_keys[{op, update.key}] = update.key;
        return update;
    endfunction

    // Update with a chosen bank, home slot and fingerprint
    function update_t placed(int bank, int home, int fingerprint, logic [1:0] op, int node);
        update_t update;
        do begin
            update.key = key_with_hash(bank, home % SLOTS, fingerprint, op, {node[9:0], 13'(next())});
        end while (used(update.key, op));
        update.op = op;
        update.operand = operand();
        used_keys[{op, update.key}] = update.key;
        return update;
    endfunction
endclass

// Faults that the sender puts on the word of an offered update
typedef enum logic [1:0] {
    FAULT_NONE,
    FAULT_PARITY,
    FAULT_SLIP
} fault_t;

typedef struct packed {
    logic       valid;
    logic       account;
    fault_t     fault;
    logic [1:0] fault_lane;
    update_t    update;
} offer_t;

typedef struct {
    update_t update;
    longint  index;
    longint  cycle;
} offer_log_t;

// Sender of the link: one payload per link cycle, generated on first use
class link_sender;
    localparam int HISTORY = 64;
    localparam int TRAINING_PERIOD = 32;

    stimulus      stim;
    combine_table expected;
    logic [119:0] history [HISTORY];
    longint       generated;
    bit           training;
    bit           training_next;
    int           training_idle;
    longint       marker_base;
    bit           offer_logging;
    offer_t       queue [$];
    offer_log_t   offer_log [$];
    longint       offered_updates;
    longint       lane_slip [4];
    longint       parity_index [4];
    int           errors;

    function new(stimulus stim, combine_table expected);
        this.stim = stim;
        this.expected = expected;
        generated = -1;
        training = 1'b1;
        training_next = 1'b0;
        training_idle = 0;
        marker_base = 0;
        offer_logging = 1'b0;
        offered_updates = 0;
        errors = 0;
        for (int lane = 0; lane < 4; lane++) begin
            lane_slip[lane] = 0;
            parity_index[lane] = -1;
        end
    endfunction

    function logic [119:0] payload_at(longint index, longint cycle);
        if (index < 0) begin
            return '0;
        end
        while (generated < index) begin
            generated++;
            history[generated % HISTORY] = next_payload(generated, cycle);
        end
        if (index <= generated - HISTORY) begin
            $display("ERROR: cycle %0d: lane word %0d asked for after it left the sender", cycle, index);
            errors++;
            return '0;
        end
        return history[index % HISTORY];
    endfunction

    function logic [119:0] next_payload(longint index, longint cycle);
        offer_t     offer;
        offer_log_t entry;
        if (training_next && queue.size() == 0) begin
            training = 1'b1;
            training_next = 1'b0;
            marker_base = index + longint'(training_idle);
        end
        if (training) begin
            return ((index - marker_base) % TRAINING_PERIOD == 0) ? marker_payload() : '0;
        end
        if (queue.size() == 0) begin
            return '0;
        end
        offer = queue.pop_front();
        if (offer.fault == FAULT_PARITY) begin
            parity_index[offer.fault_lane] = index;
        end else if (offer.fault == FAULT_SLIP) begin
            lane_slip[offer.fault_lane]++;
        end
        if (!offer.valid) begin
            return '0;
        end
        offered_updates++;
        if (offer.account) begin
            expected.accept(offer.update);
        end
        if (offer_logging) begin
            entry.update = offer.update;
            entry.index = index;
            entry.cycle = cycle;
            offer_log.push_back(entry);
        end
        return update_payload(offer.update, stim.next());
    endfunction

    // Word of one lane in its link cycle count, seen through its skew
    function logic [31:0] lane_word_for(int lane, longint count, int skew, longint cycle);
        longint      index;
        logic [31:0] word;
        index = count - longint'(skew) + lane_slip[lane];
        word = lane_word(payload_at(index, cycle), lane, index[0]);
        if (index == parity_index[lane]) begin
            word[30] = ~word[30];
        end
        return word;
    endfunction

    function void offer(update_t update, bit account, fault_t fault = FAULT_NONE, int lane = 0);
        offer_t entry;
        entry = '0;
        entry.valid = 1'b1;
        entry.account = account;
        entry.fault = fault;
        entry.fault_lane = 2'(lane);
        entry.update = update;
        queue.push_back(entry);
    endfunction

    // Send the training pattern once the queue is empty, its first marker
    // after the given number of idle words
    function void train_after_queue(int idle_words);
        training_next = 1'b1;
        training_idle = idle_words;
    endfunction

    function void offer_idle(int count);
        offer_t entry;
        entry = '0;
        repeat (count) begin
            queue.push_back(entry);
        end
    endfunction
endclass
