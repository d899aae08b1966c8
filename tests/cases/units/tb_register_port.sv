// ------------------------------------------------------------------
// tb_register_port.sv  Unit test of config_port and register_file
// ------------------------------------------------------------------

`timescale 1ns/1ps

module tb_register_port;

    `include "mvbf_params.vh"

    // ------------------------------------------------------------------
    // Clocks, resets and stimulus
    // ------------------------------------------------------------------
    logic core_clk   = 1'b0;
    logic cfg_clk    = 1'b0;
    logic core_rst_n = 1'b0;
    logic cfg_rst_n  = 1'b0;

    always #0.5714 core_clk = ~core_clk;
    always #5.0    cfg_clk  = ~cfg_clk;

    logic        cfg_req     = 1'b0;
    logic        cfg_we      = 1'b0;
    logic [7:0]  cfg_addr    = 8'd0;
    logic [31:0] cfg_wdata   = 32'd0;
    logic        frame_start = 1'b0;
    logic [4:0]  miss_count  = 5'd0;
    logic        bad_tile    = 1'b0;

    wire         cfg_ack;
    wire  [31:0] cfg_rdata;
    wire         core_rst;
    wire         cfg_rst;
    wire         xreq_level;
    wire         xreq_we;
    wire  [7:0]  xreq_addr;
    wire  [31:0] xreq_wdata;
    wire         xack_level;
    wire  [31:0] xack_rdata;
    wire         xretry_level;
    wire  [7:0]  act_pixels;
    wire  [15:0] act_load;
    wire  [31:0] act_z0;
    wire  [31:0] act_dz;
    wire  [31:0] act_x0;
    wire  [31:0] act_dx;
    wire  [255:0] act_cos;
    wire  [255:0] act_sin;

    // ------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------
    reset_sync u_core_rst_sync (
        .clk      (core_clk),
        .rst_n_in (core_rst_n),
        .rst_out  (core_rst)
    );

    reset_sync u_cfg_rst_sync (
        .clk      (cfg_clk),
        .rst_n_in (cfg_rst_n),
        .rst_out  (cfg_rst)
    );

    config_port u_cfg (
        .clk          (cfg_clk),
        .rst          (cfg_rst),
        .cfg_req      (cfg_req),
        .cfg_we       (cfg_we),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata),
        .cfg_ack      (cfg_ack),
        .cfg_rdata    (cfg_rdata),
        .xreq_level   (xreq_level),
        .xreq_we      (xreq_we),
        .xreq_addr    (xreq_addr),
        .xreq_wdata   (xreq_wdata),
        .xack_level   (xack_level),
        .xack_rdata   (xack_rdata),
        .xretry_level (xretry_level)
    );

    register_file u_regs (
        .clk          (core_clk),
        .rst          (core_rst),
        .scan_en      (1'b0),
        .xreq_level   (xreq_level),
        .xreq_we      (xreq_we),
        .xreq_addr    (xreq_addr),
        .xreq_wdata   (xreq_wdata),
        .xack_level   (xack_level),
        .xack_rdata   (xack_rdata),
        .xretry_level (xretry_level),
        .frame_start  (frame_start),
        .miss_count   (miss_count),
        .bad_tile     (bad_tile),
        .act_pixels   (act_pixels),
        .act_load     (act_load),
        .act_z0       (act_z0),
        .act_dz       (act_dz),
        .act_x0       (act_x0),
        .act_dx       (act_dx),
        .act_cos      (act_cos),
        .act_sin      (act_sin)
    );

    // ------------------------------------------------------------------
    // Reference values
    // ------------------------------------------------------------------
    localparam [7:0] A_ID      = 8'h00;
    localparam [7:0] A_CONTROL = 8'h01;
    localparam [7:0] A_STATUS  = 8'h02;
    localparam [7:0] A_PIXELS  = 8'h03;
    localparam [7:0] A_LOAD    = 8'h04;
    localparam [7:0] A_Z0      = 8'h05;
    localparam [7:0] A_DZ      = 8'h06;
    localparam [7:0] A_X0      = 8'h07;
    localparam [7:0] A_DX      = 8'h08;
    localparam [7:0] A_MISSES  = 8'h09;
    localparam [7:0] A_BAD     = 8'h0A;
    localparam [7:0] A_SIN0    = 8'h20;

    int errors    = 0;
    int completed = 0;

    task automatic fail(input string text);
        errors++;
        $display("ERROR at %t: %s", $realtime, text);
    endtask

    function automatic bit is_staged(input [7:0] addr);
        return (addr >= A_PIXELS && addr <= A_DX) || addr[7:4] == 4'h1 || addr[7:4] == 4'h2;
    endfunction

    function automatic [31:0] staged_mask(input [7:0] addr);
        if (addr == A_PIXELS) return 32'h000000FF;
        if (addr == A_LOAD || addr[7:4] == 4'h1 || addr[7:4] == 4'h2) return 32'h0000FFFF;
        return 32'hFFFFFFFF;
    endfunction

    function automatic [31:0] reset_value(input [7:0] addr);
        case (addr)
            A_ID:    return 32'h4D560100 + SUBARRAY_LEN;
            A_PIXELS: return 32'h40;
            A_LOAD:  return 32'h100;
            A_DZ:    return 32'h10000;
            default: return (addr[7:4] == 4'h1) ? 32'h4000 : 32'h0;
        endcase
    endfunction

    // Staged reference, updated when a write is acknowledged
    logic [31:0] staged [0:255];

    task automatic staged_reset();
        for (int a = 0; a < 256; a++) begin
            staged[a] = is_staged(a[7:0]) ? reset_value(a[7:0]) : 32'h0;
        end
    endtask

    function automatic [1087:0] staged_bus();
        logic [255:0] cos_bus;
        logic [255:0] sin_bus;
        for (int a = 0; a < 16; a++) begin
            cos_bus[16*a +: 16] = staged[8'h10 + a][15:0];
            sin_bus[16*a +: 16] = staged[8'h20 + a][15:0];
        end
        return {staged[A_PIXELS][7:0], staged[A_LOAD][15:0], staged[A_Z0], staged[A_DZ],
                staged[A_X0], staged[A_DX], cos_bus, sin_bus};
    endfunction

    wire [1087:0] act_bus = {act_pixels, act_load, act_z0, act_dz, act_x0, act_dx, act_cos, act_sin};

    // ------------------------------------------------------------------
    // Monitors
    // ------------------------------------------------------------------
    int      ack_count = 0;
    bit      ack_prev  = 1'b0;
    realtime ack_time  = 0.0;

    always @(negedge cfg_clk) begin
        if (cfg_ack) begin
            ack_count++;
            ack_time = $realtime;
        end
        if (cfg_ack && ack_prev) begin
            fail("cfg_ack high for two cycles");
        end
        if (cfg_ack && cfg_rst) begin
            fail("cfg_ack high in port reset");
        end
        if (!cfg_ack && cfg_rdata != 32'd0) begin
            fail("cfg_rdata not zero outside cfg_ack");
        end
        ack_prev = cfg_ack;
    end

    // The active copy moves only in the cycle after a load or in reset.
    logic [1087:0] act_prev;
    bit            load_prev = 1'b0;
    bit   [1:0]    rst_prev  = 2'b11;

    always @(negedge core_clk) begin
        if (rst_prev == 2'b00 && !load_prev && act_bus !== act_prev) begin
            fail("active copy changed without a load");
        end
        act_prev  = act_bus;
        load_prev = frame_start && u_regs.commit_pending;
        rst_prev  = {rst_prev[0], core_rst};
    end

    // ------------------------------------------------------------------
    // Host accesses
    // ------------------------------------------------------------------
    // Returns 0 when the port reset cut the access short.
    task automatic access(input bit we, input [7:0] addr, input [31:0] wdata,
                          output [31:0] rdata, output bit complete);
        int cycles = 0;
        complete = 1'b0;
        rdata    = 32'hX;
        @(posedge cfg_clk);
        #1;
        cfg_req   = 1'b1;
        cfg_we    = we;
        cfg_addr  = addr;
        cfg_wdata = wdata;
        forever begin
            @(negedge cfg_clk);
            if (cfg_ack) begin
                complete = 1'b1;
                rdata    = cfg_rdata;
                completed++;
                break;
            end
            // The port reset takes effect two cycles after the pin falls
            if (!cfg_rst_n) begin
                repeat (3) begin
                    @(negedge cfg_clk);
                    if (cfg_ack) begin
                        complete = 1'b1;
                        rdata    = cfg_rdata;
                        completed++;
                    end
                end
                break;
            end
            cycles++;
            if (cycles > 400) begin
                fail($sformatf("access to 0x%02h timed out", addr));
                break;
            end
        end
        @(posedge cfg_clk);
        #1;
        cfg_req = 1'b0;
        cfg_we  = 1'b0;
        if (complete && we && is_staged(addr)) begin
            staged[addr] = wdata & staged_mask(addr);
        end
    endtask

    task automatic write(input [7:0] addr, input [31:0] wdata);
        logic [31:0] rdata;
        bit          complete;
        access(1'b1, addr, wdata, rdata, complete);
        if (!complete) begin
            fail($sformatf("write to 0x%02h did not complete", addr));
        end else if (rdata !== 32'd0) begin
            fail($sformatf("write to 0x%02h returned 0x%08h", addr, rdata));
        end
    endtask

    task automatic read(input [7:0] addr, output [31:0] rdata);
        bit complete;
        access(1'b0, addr, 32'd0, rdata, complete);
        if (!complete) begin
            fail($sformatf("read of 0x%02h did not complete", addr));
        end
    endtask

    task automatic read_check(input [7:0] addr, input [31:0] expected);
        logic [31:0] rdata;
        read(addr, rdata);
        if (rdata !== expected) begin
            fail($sformatf("read 0x%02h gave 0x%08h, expected 0x%08h", addr, rdata, expected));
        end
    endtask

    task automatic core_cycles(input int count);
        repeat (count) @(negedge core_clk);
    endtask

    task automatic pulse_frame_start();
        @(negedge core_clk);
        frame_start = 1'b1;
        @(negedge core_clk);
        frame_start = 1'b0;
    endtask

    task automatic check_active(input [1087:0] expected, input string where);
        if (act_bus !== expected) begin
            fail($sformatf("active copy wrong %s", where));
        end
    endtask

    task automatic check_all_staged();
        for (int a = 0; a < 256; a++) begin
            if (is_staged(a[7:0])) begin
                read_check(a[7:0], staged[a]);
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------
    logic [31:0]   value;
    logic [31:0]   previous;
    logic [1087:0] active_reset;
    logic [1087:0] active_expected;
    bit            complete;
    int            expected_misses;
    int            expected_bad;
    int            count;
    realtime       release_time;

    initial begin
        staged_reset();
        active_reset = staged_bus();

        // Reset both domains
        repeat (4) @(posedge cfg_clk);
        if (cfg_ack !== 1'b0) fail("cfg_ack not low in reset");
        core_rst_n = 1'b1;
        cfg_rst_n  = 1'b1;
        repeat (3) @(posedge cfg_clk);

        // Reset values of every address
        for (int a = 0; a < 256; a++) begin
            read_check(a[7:0], is_staged(a[7:0]) || a == 0 ? reset_value(a[7:0]) : 32'h0);
        end
        check_active(staged_bus(), "after reset");

        // Staged registers take all ones, then a walking pattern
        for (int a = 0; a < 256; a++) begin
            if (is_staged(a[7:0])) write(a[7:0], 32'hFFFFFFFF);
        end
        check_all_staged();
        for (int a = 0; a < 256; a++) begin
            if (is_staged(a[7:0])) write(a[7:0], 32'h01234567 * (a + 3) ^ 32'hA5A5_5A5A);
        end
        check_all_staged();

        // Read-only, write-only and unlisted addresses ignore writes
        write(A_ID, 32'hFFFFFFFF);
        read_check(A_ID, reset_value(A_ID));
        write(8'h0B, 32'hFFFFFFFF);
        read_check(8'h0B, 32'h0);
        write(8'h30, 32'hFFFFFFFF);
        read_check(8'h30, 32'h0);
        write(8'hFF, 32'hFFFFFFFF);
        read_check(8'hFF, 32'h0);
        write(A_CONTROL, 32'hFFFFFFFE);
        read_check(A_CONTROL, 32'h0);
        read_check(A_STATUS, 32'h0);
        write(A_STATUS, 32'h1);
        read_check(A_STATUS, 32'h0);
        check_active(active_reset, "before any commit");

        // Frame start without a commit loads nothing
        previous = act_z0;
        pulse_frame_start();
        core_cycles(2);
        if (act_z0 !== previous) fail("load without a commit");

        // Commit, then load at the frame start
        write(A_CONTROL, 32'h1);
        read_check(A_STATUS, 32'h1);
        core_cycles(20);
        if (act_z0 !== previous) fail("load before the frame start");
        @(negedge core_clk);
        frame_start = 1'b1;
        @(negedge core_clk);
        frame_start = 1'b0;
        check_active(staged_bus(), "in the cycle after the frame start");
        read_check(A_STATUS, 32'h0);

        // A second frame start keeps the active copy
        write(A_Z0, 32'h12345678);
        pulse_frame_start();
        core_cycles(2);
        if (act_z0 === 32'h12345678) fail("staged write reached the datapath without a commit");
        write(A_CONTROL, 32'h1);
        pulse_frame_start();
        core_cycles(1);
        check_active(staged_bus(), "after the second commit");

        // Window misses accumulate and wrap
        write(A_MISSES, 32'h0);
        expected_misses = 0;
        for (int i = 0; i < 5000; i++) begin
            @(negedge core_clk);
            miss_count = (i < 4200) ? 5'd16 : 5'(i % 17);
            expected_misses += miss_count;
        end
        @(negedge core_clk);
        miss_count = 5'd0;
        read_check(A_MISSES, expected_misses % 65536);

        // A read as the counter counts returns one whole value
        write(A_MISSES, 32'h0);
        @(negedge core_clk);
        miss_count = 5'd16;
        read(A_MISSES, value);
        if (value[3:0] != 4'd0 || value == 32'd0) fail($sformatf("counter read 0x%08h mixed", value));

        // A write as the counter counts clears it
        write(A_MISSES, 32'h0);
        @(negedge core_clk);
        miss_count = 5'd0;
        read(A_MISSES, value);
        if (value > 32'd1024 || value[3:0] != 4'd0) fail($sformatf("counter not cleared, 0x%08h", value));
        write(A_MISSES, 32'h0);
        read_check(A_MISSES, 32'h0);

        // Bad tiles count, wrap and set the sticky flag
        read_check(A_STATUS, 32'h0);
        expected_bad = 0;
        repeat (3) begin
            @(negedge core_clk);
            bad_tile = 1'b1;
            @(negedge core_clk);
            bad_tile = 1'b0;
            expected_bad++;
        end
        read_check(A_BAD, expected_bad);
        read_check(A_STATUS, 32'h2);
        write(A_STATUS, 32'h1);
        read_check(A_STATUS, 32'h2);
        write(A_STATUS, 32'h2);
        read_check(A_STATUS, 32'h0);
        @(negedge core_clk);
        bad_tile = 1'b1;
        repeat (65536) @(negedge core_clk);
        bad_tile = 1'b0;
        read_check(A_BAD, (expected_bad + 65536) % 65536);
        write(A_BAD, 32'h5);
        read_check(A_BAD, 32'h0);
        read_check(A_STATUS, 32'h2);
        write(A_STATUS, 32'hFFFFFFFF);
        read_check(A_STATUS, 32'h0);

        // Core reset alone, from before the request to after its acknowledge
        for (int delay = 0; delay < 48; delay++) begin
            write(A_PIXELS, 32'h11);
            fork
                access(1'b1, A_Z0, 32'h1000 + delay, value, complete);
                begin
                    core_cycles(delay);
                    core_rst_n = 1'b0;
                    core_cycles(6);
                    core_rst_n = 1'b1;
                end
            join
            if (!complete) fail("write lost in a core reset");
            staged_reset();
            read(A_Z0, value);
            if (value !== 32'h1000 + delay && value !== 32'h0) begin
                fail($sformatf("Z0 0x%08h after a core reset", value));
            end
            staged[A_Z0] = value;
            check_all_staged();
            check_active(active_reset, "after a core reset");
        end

        // Core reset held across a whole access makes it wait
        staged_reset();
        core_rst_n = 1'b0;
        fork
            access(1'b1, A_DX, 32'hCAFE0001, value, complete);
            begin
                core_cycles(200);
                release_time = $realtime;
                core_rst_n = 1'b1;
            end
        join
        if (!complete) fail("access in a core reset lost");
        if (ack_time < release_time) fail("acknowledge during a core reset");
        read_check(A_DX, 32'hCAFE0001);

        // Reads across a core reset return the old or the reset value
        write(A_DZ, 32'h00ABCDEF);
        for (int delay = 0; delay < 48; delay += 5) begin
            fork
                access(1'b0, A_DZ, 32'h0, value, complete);
                begin
                    core_cycles(delay);
                    core_rst_n = 1'b0;
                    core_cycles(4);
                    core_rst_n = 1'b1;
                end
            join
            if (value !== 32'h00ABCDEF && value !== 32'h00010000) begin
                fail($sformatf("DZ read 0x%08h across a core reset", value));
            end
            write(A_DZ, 32'h00ABCDEF);
        end

        // Port reset alone, at every point of an access
        staged_reset();
        staged[A_DZ] = 32'h00ABCDEF;
        write(A_PIXELS, 32'h22);
        write(A_CONTROL, 32'h1);
        pulse_frame_start();
        active_expected = staged_bus();
        for (int delay = 0; delay < 14; delay++) begin
            previous = staged[A_X0];
            count  = ack_count;
            fork
                access(1'b1, A_X0, 32'h5000 + delay, value, complete);
                begin
                    @(posedge cfg_clk);
                    repeat (delay) @(posedge cfg_clk);
                    #2;
                    cfg_rst_n = 1'b0;
                    repeat (3) @(posedge cfg_clk);
                    #2;
                    cfg_rst_n = 1'b1;
                end
            join
            repeat (4) @(posedge cfg_clk);
            read(A_X0, value);
            if (value !== previous && value !== 32'h5000 + delay) begin
                fail($sformatf("X0 0x%08h after a port reset", value));
            end
            staged[A_X0] = value;
            check_all_staged();
            check_active(active_expected, "after a port reset");
        end

        // Access held from the first cycle after a port reset
        @(posedge cfg_clk);
        #2;
        cfg_rst_n = 1'b0;
        repeat (3) @(posedge cfg_clk);
        #2;
        cfg_rst_n = 1'b1;
        access(1'b1, A_LOAD, 32'h0000BEEF, value, complete);
        if (!complete) fail("first access after a port reset lost");
        read_check(A_LOAD, 32'h0000BEEF);

        // Access held from the first cycle after a core reset
        @(negedge core_clk);
        core_rst_n = 1'b0;
        core_cycles(8);
        core_rst_n = 1'b1;
        staged_reset();
        @(negedge core_clk);
        access(1'b1, A_LOAD, 32'h00001234, value, complete);
        if (!complete) fail("first access after a core reset lost");
        read_check(A_LOAD, 32'h00001234);

        // A one-cycle core reset still resets the active copy
        write(A_Z0, 32'h00C0FFEE);
        write(A_CONTROL, 32'h1);
        pulse_frame_start();
        core_cycles(1);
        if (act_z0 !== 32'h00C0FFEE) fail("commit before the short reset");
        @(negedge core_clk);
        core_rst_n = 1'b0;
        @(negedge core_clk);
        core_rst_n = 1'b1;
        core_cycles(5);
        check_active(active_reset, "after a one-cycle core reset");
        staged_reset();
        check_all_staged();

        // Back-to-back accesses with cfg_req held high
        @(posedge cfg_clk);
        #1;
        cfg_req   = 1'b1;
        cfg_we    = 1'b1;
        cfg_addr  = A_SIN0;
        cfg_wdata = 32'h1111;
        count = 0;
        while (count < 3) begin
            @(negedge cfg_clk);
            if (cfg_ack) begin
                count++;
                completed++;
                @(posedge cfg_clk);
                #1;
                cfg_addr  = A_SIN0 + count;
                cfg_wdata = 32'h1111 * (count + 1);
                cfg_we    = (count < 3);
                cfg_req   = (count < 3);
            end
        end
        read_check(A_SIN0, 32'h1111);
        read_check(A_SIN0 + 1, 32'h2222);
        read_check(A_SIN0 + 2, 32'h3333);
        read_check(A_SIN0 + 3, 32'h0);

        // Every acknowledge belongs to exactly one access
        repeat (4) @(posedge cfg_clk);
        if (ack_count != completed) begin
            fail($sformatf("%0d acknowledges for %0d accesses", ack_count, completed));
        end

        if (errors == 0) begin
            $display("PASS tb_register_port");
        end else begin
            $display("FAIL tb_register_port, %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #5ms;
        $display("FAIL tb_register_port, watchdog");
        $finish;
    end

endmodule
