// Skalica-RUA top-level testbench

`include "rua_tb_sender.svh"

module rua_tb;

    import rua_ref_pkg::*;

    // Run settings
    string  test_name;
    int     seed;
    real    period_ns;
    real    cfg_period_ns;
    longint watchdog_cycles;
    bit     clocks_ready;

    // Clocks and resets
    logic core_clk;
    logic cfg_clk;
    logic core_rst_n;
    logic rx_rst_n;
    logic cfg_rst_n;
    logic lane_clk [4];
    logic [15:0] lane_pins [4];

    // Router port
    logic         rtr_valid;
    logic         rtr_head;
    logic [127:0] rtr_data;
    logic         rtr_credit;

    // Register port
    logic        cfg_req;
    logic        cfg_write;
    logic [7:0]  cfg_addr;
    logic [31:0] cfg_wdata;
    logic        cfg_ack;
    logic [31:0] cfg_rdata;

    // Scan, held off
    logic        scan_en;
    logic [12:0] scan_in;
    logic [12:0] scan_out;

    initial begin
        core_clk = 1'b0;
        cfg_clk = 1'b0;
        core_rst_n = 1'b0;
        rx_rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        rtr_credit = 1'b0;
        cfg_req = 1'b0;
        cfg_write = 1'b0;
        cfg_addr = '0;
        cfg_wdata = '0;
        scan_en = 1'b0;
        scan_in = '0;
    end

    rua dut (
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .rx_clk0     (lane_clk[0]),
        .rx_clk1     (lane_clk[1]),
        .rx_clk2     (lane_clk[2]),
        .rx_clk3     (lane_clk[3]),
        .rx_data0    (lane_pins[0]),
        .rx_data1    (lane_pins[1]),
        .rx_data2    (lane_pins[2]),
        .rx_data3    (lane_pins[3]),
        .rx_rst_n    (rx_rst_n),
        .rtr_valid   (rtr_valid),
        .rtr_head    (rtr_head),
        .rtr_data    (rtr_data),
        .rtr_credit  (rtr_credit),
        .cfg_clk     (cfg_clk),
        .cfg_rst_n   (cfg_rst_n),
        .cfg_req     (cfg_req),
        .cfg_write   (cfg_write),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_ack     (cfg_ack),
        .cfg_rdata   (cfg_rdata),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    `include "rua_tb_util.svh"
    `include "rua_tb_lanes.svh"
    `include "rua_tb_router.svh"
    `include "rua_tb_regs.svh"
    `include "rua_tb_flow.svh"
    `include "rua_tb_tests_traffic.svh"
    `include "rua_tb_tests_table.svh"
    `include "rua_tb_tests_evict.svh"
    `include "rua_tb_tests_flush.svh"
    `include "rua_tb_tests_link.svh"
    `include "rua_tb_tests_regs.svh"
    `include "rua_tb_tests_resets.svh"
    `include "rua_tb_tests_access.svh"

    // Core and register clocks, each at its own random phase
    task automatic start_clocks();
        real core_phase;
        real cfg_phase;
        core_phase = real'(2 * random_below(16) + 1) / 32.0 * period_ns;
        cfg_phase = real'(random_below(10000)) / 1000.0;
        fork
            begin
                #(core_phase);
                forever begin
                    #(period_ns / 2.0);
                    core_clk = ~core_clk;
                end
            end
            begin
                #(cfg_phase);
                forever begin
                    #(cfg_period_ns / 2.0);
                    cfg_clk = ~cfg_clk;
                end
            end
        join_none
        $display("clocks: core phase %0.3f ns, register clock phase %0.3f ns", core_phase, cfg_phase);
    endtask

    // Watchdog
    initial begin
        while (!clocks_ready) begin
            #(0.1);
        end
        while (cycle < watchdog_cycles) begin
            @(posedge core_clk);
        end
        $display("ERROR: watchdog, run %s still busy after %0d cycles", test_name, cycle);
        $display("BENCH FAIL");
        $finish;
    end

    // Run selection
    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 1.0;
        end
        cfg_period_ns = 10.0;
        stim = new(seed);
        sender = new(stim, expected_table);
        $display("run %s, seed %0d, core period %0.3f ns", test_name, seed, period_ns);

        choose_lane_timing(test_name == "lanes", test_name == "registers");
        watchdog_cycles = 60000;
        start_clocks();
        start_lanes();
        clocks_ready = 1'b1;

        case (test_name)
            "workload":      test_workload(0);
            "rotation":      test_workload(1);
            "credits":       test_credits();
            "burst":         test_burst();
            "capacity":      test_capacity();
            "packer":        begin
                                 test_credits();
                                 test_burst();
                                 test_capacity();
                             end
            "combine":       begin
                                 test_combine();
                                 test_ageing();
                                 test_ageing_slow_port();
                                 test_ageing_stall();
                                 test_evict_after_wrap();
                                 test_ageing_equal_port();
                                 test_evict_kept_window();
                             end
            "ageing_rules":  begin
                                 test_ageing_equal_port();
                                 test_evict_kept_window();
                             end
            "evict":         test_evict();
            "flush":         begin
                                 test_flush();
                                 test_flush_workload();
                                 test_flush_workload_after_stall();
                                 test_flush_congested();
                                 test_flush_held_eviction();
                                 test_flush_replay();
                                 test_flush_budget();
                                 test_flush_turns();
                             end
            "flush_replay":  test_flush_replay();
            "flush_budget":  test_flush_budget();
            "flush_turns":   test_flush_turns();
            "flush_budget_once":   test_flush_workload(BUDGET_FLUSHES, BUDGET_UPDATES);
            "flush_budget_stall":  test_flush_workload_after_stall(BUDGET_FLUSHES, BUDGET_UPDATES);
            "packets":       test_packets();
            "lanes":         begin
                                 test_lanes();
                                 test_align_traffic();
                             end
            "registers":     test_registers();
            "resets":        test_resets();
            "reset_access":  test_reset_access();
            default:         fail($sformatf("unknown run %s", test_name));
        endcase

        finish_run();
    end

    // Sender errors count with the bench's own
    always @(posedge core_clk) begin
        if (sender != null && sender.errors != 0) begin
            error_count += sender.errors;
            sender.errors = 0;
        end
    end

endmodule
