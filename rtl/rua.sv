// Skalica-RUA remote update aggregator

module rua #(
    parameter int QUEUE_DEPTH = 3,
    parameter int VICTIM_DEPTH = 8,
    parameter int SCAN_CHAINS = 13
) (
    input  logic                   core_clk,
    input  logic                   core_rst_n,

    input  logic                   rx_clk0,
    input  logic                   rx_clk1,
    input  logic                   rx_clk2,
    input  logic                   rx_clk3,
    input  logic [15:0]            rx_data0,
    input  logic [15:0]            rx_data1,
    input  logic [15:0]            rx_data2,
    input  logic [15:0]            rx_data3,
    input  logic                   rx_rst_n,

    output logic                   rtr_valid,
    output logic                   rtr_head,
    output logic [127:0]           rtr_data,
    input  logic                   rtr_credit,

    input  logic                   cfg_clk,
    input  logic                   cfg_rst_n,
    input  logic                   cfg_req,
    input  logic                   cfg_write,
    input  logic [7:0]             cfg_addr,
    input  logic [31:0]            cfg_wdata,
    output logic                   cfg_ack,
    output logic [31:0]            cfg_rdata,

    input  logic                   scan_en,
    input  logic [SCAN_CHAINS-1:0] scan_in,
    output logic [SCAN_CHAINS-1:0] scan_out
);

    // Reset synchronizers, one per domain that a reset reaches
    logic       core_rst;
    logic       rx_rst_core;
    logic       cfg_rst_core;
    logic       cfg_rst;
    logic       lane_rst_n_async;
    logic [3:0] lane_rst;
    logic [3:0] lane_clk;

    assign lane_clk = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};

    // Either reset holds a lane FIFO's write half
    assign lane_rst_n_async = rx_rst_n & core_rst_n;

    rua_reset_sync u_core_rst_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .rst_out   (core_rst)
    );

    rua_reset_sync u_rx_rst_sync (
        .clk       (core_clk),
        .rst_n_in  (rx_rst_n),
        .rst_out   (rx_rst_core)
    );

    rua_reset_sync u_cfg_rst_core_sync (
        .clk       (core_clk),
        .rst_n_in  (cfg_rst_n),
        .rst_out   (cfg_rst_core)
    );

    rua_reset_sync u_cfg_rst_sync (
        .clk       (cfg_clk),
        .rst_n_in  (cfg_rst_n),
        .rst_out   (cfg_rst)
    );

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane_rst
        rua_reset_sync u_lane_rst_sync (
            .clk       (lane_clk[lane]),
            .rst_n_in  (lane_rst_n_async),
            .rst_out   (lane_rst[lane])
        );
    end

    // Lane receivers
    logic [3:0][15:0]  lane_data;
    logic [3:0][4:0]   lane_wr_ptr_gray;
    logic [3:0][511:0] lane_fifo_data;

    assign lane_data = {rx_data3, rx_data2, rx_data1, rx_data0};

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        rua_lane_rx u_lane_rx (
            .rx_clk       (lane_clk[lane]),
            .rx_rst       (lane_rst[lane]),
            .rx_data      (lane_data[lane]),
            .wr_ptr_gray  (lane_wr_ptr_gray[lane]),
            .fifo_data    (lane_fifo_data[lane])
        );
    end

    // Aligner and lane FIFO read halves
    logic         align_start;
    logic         locked;
    logic         align_busy;
    logic [3:0]   err_underflow;
    logic [3:0]   err_overflow;
    logic [3:0]   err_parity;
    logic         err_sequence;
    logic         err_lane_reset;
    logic         lock_loss;
    logic         update_valid;
    logic [105:0] update_data;

    rua_align u_align (
        .clk             (core_clk),
        .rst             (core_rst),
        .rx_rst          (rx_rst_core),
        .wr_ptr_gray     (lane_wr_ptr_gray),
        .fifo_data       (lane_fifo_data),
        .align_start     (align_start),
        .locked          (locked),
        .align_busy      (align_busy),
        .err_underflow   (err_underflow),
        .err_overflow    (err_overflow),
        .err_parity      (err_parity),
        .err_sequence    (err_sequence),
        .err_lane_reset  (err_lane_reset),
        .lock_loss       (lock_loss),
        .update_valid    (update_valid),
        .update_data     (update_data)
    );

    // Dispatch to the bank queues
    logic [3:0]         bank_req_valid;
    logic [3:0][121:0]  bank_req_data;
    logic [3:0]         bank_req_pop;
    logic               update_accepted;
    logic               update_dropped;
    logic               flush_start;

    rua_dispatch #(
        .QUEUE_DEPTH  (QUEUE_DEPTH)
    ) u_dispatch (
        .clk              (core_clk),
        .rst              (core_rst),
        .flush_start      (flush_start),
        .in_valid         (update_valid),
        .in_data          (update_data),
        .bank_req_valid   (bank_req_valid),
        .bank_req_data    (bank_req_data),
        .bank_req_pop     (bank_req_pop),
        .update_accepted  (update_accepted),
        .update_dropped   (update_dropped)
    );

    // Combine banks
    logic [21:0]        now;
    logic               age_en;
    logic [7:0]         table_timeout;
    logic [3:0]         bank_flush_done;
    logic [3:0]         flush_grant;
    logic [3:0]         flush_wanted;
    logic [3:0]         flush_issued;
    logic [3:0]         vic_push;
    logic [3:0][127:0]  vic_data;
    logic [3:0]         vic_pop;
    logic [3:0]         stat_hit;
    logic [3:0]         stat_insert;
    logic [3:0]         stat_evict;
    logic [3:0]         stat_flush;
    logic [3:0]         stat_replay;

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        rua_bank #(
            .VICTIM_DEPTH  (VICTIM_DEPTH)
        ) u_bank (
            .clk            (core_clk),
            .rst            (core_rst),
            .scan_en        (scan_en),
            .req_valid      (bank_req_valid[bank]),
            .req_data       (bank_req_data[bank]),
            .req_pop        (bank_req_pop[bank]),
            .now            (now),
            .age_en         (age_en),
            .table_timeout  (table_timeout),
            .flush_start    (flush_start),
            .flush_done     (bank_flush_done[bank]),
            .flush_grant    (flush_grant[bank]),
            .flush_wanted   (flush_wanted[bank]),
            .flush_issued   (flush_issued[bank]),
            .vic_push       (vic_push[bank]),
            .vic_data       (vic_data[bank]),
            .vic_pop        (vic_pop[bank]),
            .stat_hit       (stat_hit[bank]),
            .stat_insert    (stat_insert[bank]),
            .stat_evict     (stat_evict[bank]),
            .stat_flush     (stat_flush[bank]),
            .stat_replay    (stat_replay[bank])
        );
    end

    // Packer and router port
    logic [15:0] packet_timeout;
    logic [1:0]  link_id;
    logic        flush_done;
    logic        credit_load;
    logic [5:0]  credit_value;
    logic [5:0]  credit_count;
    logic [7:0]  rows_in_use;
    logic        stat_packet;
    logic        stat_flit;
    logic [3:0]  stat_records;

    rua_packer #(
        .VICTIM_DEPTH  (VICTIM_DEPTH)
    ) u_packer (
        .clk              (core_clk),
        .rst              (core_rst),
        .scan_en          (scan_en),
        .vic_push         (vic_push),
        .vic_flushed      (stat_flush),
        .evicting         (|stat_evict),
        .vic_data         (vic_data),
        .vic_pop          (vic_pop),
        .now              (now),
        .packet_timeout   (packet_timeout),
        .link_id          (link_id),
        .flush_start      (flush_start),
        .bank_flush_done  (bank_flush_done),
        .flush_done       (flush_done),
        .credit_load      (credit_load),
        .credit_value     (credit_value),
        .credit_count     (credit_count),
        .rows_in_use      (rows_in_use),
        .flush_grant      (flush_grant),
        .flush_wanted     (flush_wanted),
        .flush_issued     (flush_issued),
        .stat_packet      (stat_packet),
        .stat_flit        (stat_flit),
        .stat_records     (stat_records),
        .rtr_credit       (rtr_credit),
        .rtr_valid        (rtr_valid),
        .rtr_head         (rtr_head),
        .rtr_data         (rtr_data)
    );

    // Register port
    logic        acc_valid;
    logic        acc_write;
    logic [7:0]  acc_addr;
    logic [31:0] acc_wdata;
    logic [31:0] acc_rdata;

    rua_cfg_cdc u_cfg_cdc (
        .cfg_clk       (cfg_clk),
        .cfg_rst       (cfg_rst),
        .cfg_req       (cfg_req),
        .cfg_write     (cfg_write),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .cfg_ack       (cfg_ack),
        .cfg_rdata     (cfg_rdata),
        .core_clk      (core_clk),
        .core_cfg_rst  (cfg_rst_core),
        .core_rst      (core_rst),
        .acc_valid     (acc_valid),
        .acc_write     (acc_write),
        .acc_addr      (acc_addr),
        .acc_wdata     (acc_wdata),
        .acc_rdata     (acc_rdata)
    );

    rua_regs u_regs (
        .clk              (core_clk),
        .rst              (core_rst),
        .acc_valid        (acc_valid),
        .acc_write        (acc_write),
        .acc_addr         (acc_addr),
        .acc_wdata        (acc_wdata),
        .acc_rdata        (acc_rdata),
        .now              (now),
        .align_start      (align_start),
        .locked           (locked),
        .align_busy       (align_busy),
        .err_underflow    (err_underflow),
        .err_overflow     (err_overflow),
        .err_parity       (err_parity),
        .err_sequence     (err_sequence),
        .err_lane_reset   (err_lane_reset),
        .lock_loss        (lock_loss),
        .age_en           (age_en),
        .table_timeout    (table_timeout),
        .packet_timeout   (packet_timeout),
        .link_id          (link_id),
        .flush_start      (flush_start),
        .flush_done       (flush_done),
        .credit_load      (credit_load),
        .credit_value     (credit_value),
        .credit_count     (credit_count),
        .rows_in_use      (rows_in_use),
        .update_accepted  (update_accepted),
        .update_dropped   (update_dropped),
        .stat_hit         (stat_hit),
        .stat_insert      (stat_insert),
        .stat_evict       (stat_evict),
        .stat_flush       (stat_flush),
        .stat_replay      (stat_replay),
        .vic_push         (vic_push),
        .vic_data         (vic_data),
        .stat_packet      (stat_packet),
        .stat_flit        (stat_flit),
        .stat_records     (stat_records)
    );

    // Scan outputs stay low until the flow stitches the chains
    assign scan_out = '0;

endmodule
