// Register port driver

    localparam int REG_WAIT = 400;

    int          cfg_reset_count = 0;
    bit          requester_reset = 1'b1;
    logic [31:0] ctrl_value = '0;
    longint      access_request_cycle;
    longint      access_ack_cycle;
    int          packet_timeout_value = 256;

    // A core reset restores PACKET_TIMEOUT
    always @(negedge core_rst_n) begin
        packet_timeout_value = 256;
    end

    always @(negedge cfg_rst_n) begin
        cfg_reset_count++;
    end

    // The requester is reset with the port: a cfg_rst_n drops the request
    always @(posedge cfg_clk) begin
        if (cfg_rst_n !== 1'b1 && requester_reset) begin
            cfg_req <= 1'b0;
        end
    end

    // One access at a time, performed by the register agent below
    bit          request_write;
    logic [7:0]  request_addr;
    logic [31:0] request_wdata;
    logic [31:0] request_rdata;
    bit          request_done;
    int          requests_made = 0;
    int          requests_served = 0;
    event        request_posted;
    event        request_finished;

    // Perform each request as a four-phase access; request_done is clear
    // when a cfg_rst_n abandoned it
    initial begin : register_agent
        int waited;
        int resets;
        forever begin
            while (requests_made == requests_served) begin
                @(request_posted);
            end
            request_done = 1'b0;
            request_rdata = '0;

            // Raise the request once the acknowledge is low
            @(posedge cfg_clk);
            waited = 0;
            while (cfg_ack !== 1'b0) begin
                @(posedge cfg_clk);
                waited++;
                if (waited > REG_WAIT) begin
                    abort_run($sformatf("cfg_ack stays high before an access to %h", request_addr));
                end
            end
            resets = cfg_reset_count;
            cfg_write <= request_write;
            cfg_addr <= request_addr;
            cfg_wdata <= request_wdata;
            cfg_req <= 1'b1;
            access_request_cycle = cycle;

            // Wait for the acknowledge
            waited = 0;
            do begin
                @(posedge cfg_clk);
                waited++;
            end while (cfg_reset_count == resets && cfg_ack !== 1'b1 && waited < REG_WAIT);
            if (cfg_reset_count != resets) begin
                @(posedge cfg_rst_n);
            end else begin
                if (cfg_ack !== 1'b1) begin
                    abort_run($sformatf("no cfg_ack within %0d cfg_clk cycles for %s of %h",
                                        REG_WAIT, request_write ? "a write" : "a read", request_addr));
                end
                access_ack_cycle = cycle;
                request_rdata = cfg_rdata;
                cfg_req <= 1'b0;

                // Hold the read data until the acknowledge falls
                waited = 0;
                do begin
                    @(posedge cfg_clk);
                    waited++;
                    if (cfg_reset_count == resets && cfg_ack === 1'b1 && !request_write && cfg_rdata !== request_rdata) begin
                        fail($sformatf("cfg_rdata of %h changed from %h to %h while cfg_ack was high",
                                       request_addr, request_rdata, cfg_rdata));
                    end
                end while (cfg_reset_count == resets && cfg_ack !== 1'b0 && waited < REG_WAIT);
                if (cfg_reset_count != resets) begin
                    @(posedge cfg_rst_n);
                end else if (cfg_ack !== 1'b0) begin
                    abort_run($sformatf("cfg_ack stays high after the request fell, address %h", request_addr));
                end else begin
                    request_done = 1'b1;
                end
            end
            requests_served++;
            ->request_finished;
        end
    end

    task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit done);
        int ticket;
        while (requests_made != requests_served) begin
            @(request_finished);
        end
        request_write = write;
        request_addr = addr;
        request_wdata = wdata;
        requests_made++;
        ticket = requests_made;
        ->request_posted;
        while (requests_served != ticket) begin
            @(request_finished);
        end
        rdata = request_rdata;
        done = request_done;
    endtask

    task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
        bit done;
        reg_access(1'b0, addr, '0, data, done);
        if (!done) begin
            fail($sformatf("read of %h abandoned", addr));
        end
    endtask

    task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
        logic [31:0] unused;
        bit done;
        reg_access(1'b1, addr, data, unused, done);
        if (done && addr == REG_PACKET_TIMEOUT) begin
            packet_timeout_value = int'(data[15:0]);
        end
        if (!done) begin
            fail($sformatf("write of %h abandoned", addr));
        end
    endtask

    task automatic reg_expect(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] value,
                              input string what);
        logic [31:0] data;
        reg_read(addr, data);
        if ((data & mask) !== (value & mask)) begin
            fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data, value, mask));
        end
    endtask

    // Control register, kept by the bench so that single bits can be set
    task automatic write_ctrl(logic [31:0] value);
        ctrl_value = value & (CTRL_AGE_EN | CTRL_LINK_ID);
        expected_link_id = int'(value[5:4]);
        reg_write(REG_CTRL, value);
    endtask

    // Counters 0x10 to 0x1B
    localparam int COUNTERS = 12;
    typedef logic [31:0] counters_t [COUNTERS];

    task automatic read_counters(output counters_t values);
        for (int i = 0; i < COUNTERS; i++) begin
            reg_read(REG_UPDATES_ACCEPTED + 8'(i), values[i]);
        end
    endtask

    task automatic clear_counters();
        for (int i = 0; i < COUNTERS; i++) begin
            reg_write(REG_UPDATES_ACCEPTED + 8'(i), 32'(random64()));
        end
    endtask
