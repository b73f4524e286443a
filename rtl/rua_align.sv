// Lane FIFO read halves and aligner

module rua_align (
    input  logic              clk,
    input  logic              rst,
    input  logic              rx_rst,
    input  logic [3:0][4:0]   wr_ptr_gray,
    input  logic [3:0][511:0] fifo_data,
    input  logic              align_start,
    output logic              locked,
    output logic              align_busy,
    output logic [3:0]        err_underflow,
    output logic [3:0]        err_overflow,
    output logic [3:0]        err_parity,
    output logic              err_sequence,
    output logic              err_lane_reset,
    output logic              lock_loss,
    output logic              update_valid,
    output logic [105:0]      update_data
);

    localparam logic [29:0] MARKER = 30'h3A5C_96E1;
    localparam logic [2:0]  SEARCH_LAST = 3'd7;
    localparam logic [4:0]  IDLE_RUN = 5'd16;
    localparam logic [4:0]  OVERFLOW_LEVEL = 5'd12;

    typedef enum logic [1:0] {
        IDLE,
        SEARCH,
        MARGIN,
        LOCK
    } state_t;

    state_t           state;
    logic             read_rst;
    logic             lock_check;
    logic             flush;
    logic             search_release;
    logic             all_holding;
    logic [2:0]       search_timer;
    logic             locked_read;
    logic             lane_error;
    logic [3:0]       read_request;
    logic [3:0]       read_enable;
    logic [3:0]       empty;
    logic [3:0]       overflow;
    logic [3:0]       underflow;
    logic [3:0]       parity_bad;
    logic [3:0]       word_fresh;
    logic [3:0]       marker_seen;
    logic [3:0][4:0]  idle_run;
    logic [3:0]       hold;
    logic [3:0]       holding;
    logic [3:0]       sequence_bits;
    logic [3:0][4:0]  wr_ptr_sync_gray;
    logic [3:0][4:0]  wr_ptr_sync;
    logic [3:0][4:0]  rd_ptr;
    logic [3:0][4:0]  rd_ptr_next;
    logic [3:0][31:0] read_word;
    logic [3:0][30:0] word;

    // Either reset clears the read halves
    assign read_rst = rst | rx_rst;

    assign lock_check = (state == LOCK);
    assign locked = lock_check;
    assign align_busy = (state == SEARCH) || (state == MARGIN);

    // Choose which lanes read
    always_comb begin
        case (state)
            IDLE:    read_request = 4'b1111;
            SEARCH:  read_request = ~holding;
            MARGIN:  read_request = 4'b0000;
            default: read_request = 4'b1111;
        endcase
    end

    assign read_enable = read_request & ~empty;

    // Restart every lane from its synchronized write pointer, dropping the backlog
    assign flush = align_start | search_release;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        rua_sync #(
            .WIDTH  (5)
        ) u_wr_ptr_sync (
            .clk       (clk),
            .data_in   (wr_ptr_gray[lane]),
            .data_out  (wr_ptr_sync_gray[lane])
        );

        // Convert the synchronized pointer to binary
        for (genvar position = 0; position < 5; position++) begin : g_bit
            assign wr_ptr_sync[lane][position] = ^wr_ptr_sync_gray[lane][4:position];
        end

        assign rd_ptr_next[lane] = flush ? wr_ptr_sync[lane] : rd_ptr[lane] + {4'd0, read_enable[lane]};

        // Keep pointer, empty flag and occupancy flag registered
        always_ff @(posedge clk) begin
            if (read_rst) begin
                rd_ptr[lane]   <= '0;
                empty[lane]    <= 1'b1;
                overflow[lane] <= 1'b0;
            end else begin
                rd_ptr[lane]   <= rd_ptr_next[lane];
                empty[lane]    <= (rd_ptr_next[lane] == wr_ptr_sync[lane]);
                overflow[lane] <= ((wr_ptr_sync[lane] - rd_ptr[lane]) > OVERFLOW_LEVEL);
            end
        end

        // Read the entry at the read pointer as held data, through a tree of two-way muxes
        logic [15:0][31:0] read_level0;
        logic [7:0][31:0]  read_level1;
        logic [3:0][31:0]  read_level2;
        logic [1:0][31:0]  read_level3;

        assign read_level0 = fifo_data[lane];

        for (genvar index = 0; index < 8; index++) begin : g_level1
            assign read_level1[index] = rd_ptr[lane][0] ? read_level0[2 * index + 1] : read_level0[2 * index];
        end

        for (genvar index = 0; index < 4; index++) begin : g_level2
            assign read_level2[index] = rd_ptr[lane][1] ? read_level1[2 * index + 1] : read_level1[2 * index];
        end

        for (genvar index = 0; index < 2; index++) begin : g_level3
            assign read_level3[index] = rd_ptr[lane][2] ? read_level2[2 * index + 1] : read_level2[2 * index];
        end

        assign read_word[lane] = rd_ptr[lane][3] ? read_level3[1] : read_level3[0];

        always_ff @(posedge clk) begin
            if (read_enable[lane]) begin
                word[lane] <= {read_word[lane][31], read_word[lane][29:0]};
            end
        end

        always_ff @(posedge clk) begin
            if (read_rst) begin
                parity_bad[lane] <= 1'b0;
                underflow[lane]  <= 1'b0;
                word_fresh[lane] <= 1'b0;
            end else begin
                parity_bad[lane] <= read_enable[lane] & ~(^read_word[lane]);
                underflow[lane]  <= lock_check & empty[lane];
                word_fresh[lane] <= read_enable[lane] & ~flush;
            end
        end

        // Count the idle words read in a row since the search started or restarted
        // A marker counts only after 16 of them. A stream of valid updates
        // then cannot produce a lock, because lane 3 of an update is never
        // idle and the markers of one lock lie at most 13 link cycles apart.
        always_ff @(posedge clk) begin
            if (read_rst || flush) begin
                idle_run[lane] <= '0;
            end else if ((state == SEARCH) && word_fresh[lane]) begin
                if (word[lane][29:0] != '0) begin
                    idle_run[lane] <= '0;
                end else if (idle_run[lane] != IDLE_RUN) begin
                    idle_run[lane] <= idle_run[lane] + 5'd1;
                end
            end
        end

        assign marker_seen[lane] = (state == SEARCH) && word_fresh[lane] && (word[lane][29:0] == MARKER)
            && (idle_run[lane] == IDLE_RUN);
        assign sequence_bits[lane] = word[lane][30];
    end

    // Track the marker search
    assign holding = hold | marker_seen;
    assign all_holding = &holding;
    assign search_release = (state == SEARCH) && !all_holding && (search_timer == SEARCH_LAST);

    always_ff @(posedge clk) begin
        if (read_rst) begin
            state        <= IDLE;
            hold         <= '0;
            search_timer <= '0;
        end else if (align_start) begin
            state        <= SEARCH;
            hold         <= '0;
            search_timer <= '0;
        end else begin
            case (state)
                SEARCH: begin
                    if (all_holding) begin
                        state <= MARGIN;
                    end else if (search_release) begin
                        hold         <= '0;
                        search_timer <= '0;
                    end else begin
                        hold <= holding;
                        if (|holding) begin
                            search_timer <= search_timer + 3'd1;
                        end
                    end
                end
                MARGIN: begin
                    state        <= LOCK;
                    hold         <= '0;
                    search_timer <= '0;
                end
                LOCK: begin
                    if (lane_error) begin
                        state <= IDLE;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (read_rst) begin
            locked_read <= 1'b0;
        end else begin
            locked_read <= lock_check;
        end
    end

    // Check the lanes while locked
    assign err_underflow = {4{lock_check}} & underflow;
    assign err_overflow  = {4{lock_check}} & overflow;
    assign err_parity    = {4{lock_check & locked_read}} & parity_bad;
    assign err_sequence  = lock_check && locked_read && !(|underflow) && (sequence_bits != 4'b0000) && (sequence_bits != 4'b1111);
    assign err_lane_reset = rx_rst;

    assign lane_error = (|err_underflow) | (|err_overflow) | (|err_parity) | err_sequence;
    assign lock_loss = lock_check & (lane_error | rx_rst);

    // Present the aligned update
    assign update_valid = lock_check & locked_read & word[3][16] & ~lane_error & ~rx_rst;
    assign update_data = {word[3][15:0], word[2][29:0], word[1][29:0], word[0][29:0]};

endmodule
