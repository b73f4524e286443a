// Update hash and bank queues

module rua_dispatch #(
    parameter int QUEUE_DEPTH = 4
) (
    input  logic              clk,
    input  logic              rst,
    input  logic              flush_start,
    input  logic              in_valid,
    input  logic [105:0]      in_data,
    output logic [3:0]        bank_req_valid,
    output logic [3:0][121:0] bank_req_data,
    input  logic [3:0]        bank_req_pop,
    output logic              update_accepted,
    output logic              update_dropped
);

    // The head sits in its own register, so the store holds one entry less
    localparam int STORE_DEPTH = QUEUE_DEPTH - 1;
    localparam int POINTER_WIDTH = (STORE_DEPTH > 1) ? $clog2(STORE_DEPTH) : 1;
    localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);

    logic [41:0]  hash_input;
    logic [16:0]  hash;
    logic         stage_valid;
    logic [3:0]   stage_bank;
    logic [120:0] stage_data;
    logic [3:0]   bank_full;
    logic [3:0]   bank_write;
    logic         epoch;
    logic [121:0] tagged_data;

    // Hash operation and key
    assign hash_input = in_data[41:0];
    assign hash = hash_input[16:0] ^ {hash_input[26:17], hash_input[33:27]} ^ {hash_input[41:34], 9'b0};

    // Register the hashed update
    always_ff @(posedge clk) begin
        if (rst) begin
            stage_valid <= 1'b0;
            stage_bank  <= '0;
        end else begin
            stage_valid <= in_valid;
            stage_bank  <= 4'b0001 << hash[1:0];
        end
    end

    always_ff @(posedge clk) begin
        stage_data <= {hash[16:9], hash[8:2], in_data};
    end

    // Tag each accepted update with the flush epoch, which turns at every
    // flush command, so that the banks can tell the updates accepted before it
    always_ff @(posedge clk) begin
        if (rst) begin
            epoch <= 1'b0;
        end else if (flush_start) begin
            epoch <= ~epoch;
        end
    end

    assign tagged_data = {epoch, stage_data};

    // Accept into the bank's queue or drop
    assign bank_write = {4{stage_valid}} & stage_bank & ~bank_full;
    assign update_accepted = |bank_write;
    assign update_dropped = stage_valid & |(stage_bank & bank_full);

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        logic [COUNT_WIDTH-1:0]   store_count;
        logic [POINTER_WIDTH-1:0] store_read;
        logic [POINTER_WIDTH-1:0] store_write;
        logic [STORE_DEPTH-1:0][121:0] store;
        logic                     head_valid;
        logic [121:0]             head;
        logic                     head_free;
        logic                     store_empty;
        logic                     take_store;
        logic                     take_input;
        logic                     store_push;
        logic [POINTER_WIDTH-1:0] store_read_next;
        logic [POINTER_WIDTH-1:0] store_write_next;

        assign bank_full[bank] = head_valid && (store_count == COUNT_WIDTH'(STORE_DEPTH));
        assign store_empty = (store_count == '0);

        // Refill the head from the store, else straight from the input
        assign head_free = !head_valid || bank_req_pop[bank];
        assign take_store = head_free && !store_empty;
        assign take_input = head_free && store_empty && bank_write[bank];
        assign store_push = bank_write[bank] && !take_input;

        assign store_read_next = (store_read == POINTER_WIDTH'(STORE_DEPTH - 1)) ? '0 : store_read + 1'b1;
        assign store_write_next = (store_write == POINTER_WIDTH'(STORE_DEPTH - 1)) ? '0 : store_write + 1'b1;

        always_ff @(posedge clk) begin
            if (rst) begin
                head_valid  <= 1'b0;
                store_count <= '0;
                store_read  <= '0;
                store_write <= '0;
            end else begin
                head_valid  <= !head_free || take_store || take_input;
                store_count <= store_count + COUNT_WIDTH'(store_push) - COUNT_WIDTH'(take_store);
                if (take_store) begin
                    store_read <= store_read_next;
                end
                if (store_push) begin
                    store_write <= store_write_next;
                end
            end
        end

        // Write the store whenever the bank accepts, since the slot is free either way
        always_ff @(posedge clk) begin
            if (bank_write[bank]) begin
                store[store_write] <= tagged_data;
            end
        end

        always_ff @(posedge clk) begin
            if (take_store) begin
                head <= store[store_read];
            end else if (take_input) begin
                head <= tagged_data;
            end
        end

        assign bank_req_valid[bank] = head_valid;
        assign bank_req_data[bank] = head;
    end

endmodule
