// Smoke test of run_buffer and its SECDED: both banks, both ports, injection
`timescale 1ns / 1ps
`default_nettype none

module tb_run_buffer;

    reg clk = 1'b0;
    reg reset = 1'b1;
    always #5 clk = ~clk;

    reg  [1:0]   a_en = 2'b00;
    reg  [1:0]   a_we = 2'b00;
    reg  [23:0]  a_addr = 24'd0;
    reg  [127:0] a_wdata = 128'd0;
    reg  [1:0]   b_en = 2'b00;
    reg  [23:0]  b_addr = 24'd0;
    reg          inject_single = 1'b0;
    reg          inject_double = 1'b0;

    wire [63:0]  a_rdata;
    wire         a_corrected;
    wire         a_uncorrectable;
    wire [63:0]  b_rdata;
    wire         b_corrected;
    wire         b_uncorrectable;

    run_buffer dut (
        .clk             (clk),
        .reset           (reset),
        .a_en            (a_en),
        .a_we            (a_we),
        .a_addr          (a_addr),
        .a_wdata         (a_wdata),
        .a_rdata         (a_rdata),
        .a_corrected     (a_corrected),
        .a_uncorrectable (a_uncorrectable),
        .b_en            (b_en),
        .b_addr          (b_addr),
        .b_rdata         (b_rdata),
        .b_corrected     (b_corrected),
        .b_uncorrectable (b_uncorrectable),
        .inject_single   (inject_single),
        .inject_double   (inject_double)
    );

    integer errors = 0;
    reg [63:0] model [0:1][0:4095];
    reg [1:0]  damage [0:1][0:4095];

    function automatic [63:0] pattern(input integer bank, input integer addr);
        pattern = {bank[3:0], addr[11:0], 16'hA5C3 ^ addr[15:0], ~addr[15:0], addr[7:0] * 8'd37, bank[7:0]};
    endfunction

    task automatic write_word(input integer bank, input integer addr, input [63:0] data);
        begin
            @(negedge clk);
            a_en = 2'b00;
            a_we = 2'b00;
            a_en[bank] = 1'b1;
            a_we[bank] = 1'b1;
            a_addr[12 * bank +: 12] = addr[11:0];
            a_wdata[64 * bank +: 64] = data;
            model[bank][addr] = data;
            @(negedge clk);
            a_en = 2'b00;
            a_we = 2'b00;
        end
    endtask

    // read port A of bank_a and port B of bank_b in the same clock and check them four clocks later
    task automatic read_check(input integer bank_a, input integer addr_a, input integer bank_b, input integer addr_b);
        begin
            @(negedge clk);
            a_en[bank_a] = 1'b1;
            a_addr[12 * bank_a +: 12] = addr_a[11:0];
            b_en[bank_b] = 1'b1;
            b_addr[12 * bank_b +: 12] = addr_b[11:0];
            @(negedge clk);
            a_en = 2'b00;
            b_en = 2'b00;
            @(negedge clk);
            @(negedge clk);
            @(negedge clk);
            check(bank_a, addr_a, a_rdata, a_corrected, a_uncorrectable, "A");
            check(bank_b, addr_b, b_rdata, b_corrected, b_uncorrectable, "B");
            @(negedge clk);
            idle_check();
        end
    endtask

    // a port that read nothing shows zeros
    task automatic idle_check;
        begin
            if (a_rdata !== 64'd0 || a_corrected !== 1'b0 || a_uncorrectable !== 1'b0
                    || b_rdata !== 64'd0 || b_corrected !== 1'b0 || b_uncorrectable !== 1'b0) begin
                errors = errors + 1;
                $display("ERROR no read but port A shows %h %b%b, port B %h %b%b", a_rdata, a_corrected,
                         a_uncorrectable, b_rdata, b_corrected, b_uncorrectable);
            end
        end
    endtask

    task automatic check(input integer bank, input integer addr, input [63:0] data,
                         input corrected, input uncorrectable, input [7:0] port);
        reg expect_corrected;
        reg expect_bad;
        begin
            expect_corrected = damage[bank][addr] == 2'd1;
            expect_bad = damage[bank][addr] == 2'd2;
            if (corrected !== expect_corrected || uncorrectable !== expect_bad) begin
                errors = errors + 1;
                $display("ERROR bank %0d port %s address %0d: corrected %b uncorrectable %b", bank, port, addr,
                         corrected, uncorrectable);
            end else if (!expect_bad && data !== model[bank][addr]) begin
                errors = errors + 1;
                $display("ERROR bank %0d port %s address %0d: read %h, wrote %h", bank, port, addr, data,
                         model[bank][addr]);
            end
        end
    endtask

    integer bank;
    integer addr;
    integer step;

    reg  [63:0] probe_data = 64'd0;
    reg  [71:0] probe_flip = 72'd0;
    wire [7:0]  probe_check;
    wire [63:0] probe_fixed;
    wire        probe_corrected;
    wire        probe_bad;

    secded_enc probe_encode (
        .data  (probe_data),
        .check (probe_check)
    );

    secded_dec probe_decode (
        .code          ({probe_check, probe_data} ^ probe_flip),
        .data          (probe_fixed),
        .corrected     (probe_corrected),
        .uncorrectable (probe_bad)
    );

    initial begin
        for (bank = 0; bank < 2; bank = bank + 1)
            for (addr = 0; addr < 4096; addr = addr + 1)
                damage[bank][addr] = 2'd0;
        repeat (4) @(negedge clk);
        reset = 1'b0;

        // every address block and width slice of both banks
        for (bank = 0; bank < 2; bank = bank + 1)
            for (addr = 0; addr < 4096; addr = addr + 61)
                write_word(bank, addr, pattern(bank, addr));
        for (bank = 0; bank < 2; bank = bank + 1)
            for (addr = 0; addr < 4096; addr = addr + 61)
                read_check(bank, addr, bank, 4087 - addr);

        // each port on its own bank, both ways round
        for (addr = 0; addr < 4096; addr = addr + 183) begin
            read_check(0, addr, 1, 4087 - addr);
            read_check(1, addr, 0, 4087 - addr);
        end

        // Port A writes one bank and reads the other in one clock, as the
        // former and the tree do, and reads back on the next clock.
        for (step = 0; step < 4; step = step + 1) begin
            bank = step % 2;
            addr = 1000 + 3 * step;
            @(negedge clk);
            a_en = 2'b11;
            a_we = 2'b00;
            a_we[bank] = 1'b1;
            a_addr[12 * bank +: 12] = addr[11:0];
            a_wdata[64 * bank +: 64] = pattern(bank, addr) ^ 64'hFFFF;
            model[bank][addr] = pattern(bank, addr) ^ 64'hFFFF;
            a_addr[12 * (1 - bank) +: 12] = 12'd610;
            b_en = 2'b00;
            b_en[bank] = 1'b1;
            b_addr[12 * bank +: 12] = 12'd61;
            @(negedge clk);
            a_en = 2'b00;
            a_we = 2'b00;
            b_en = 2'b00;
            @(negedge clk);
            @(negedge clk);
            @(negedge clk);
            check(1 - bank, 610, a_rdata, a_corrected, a_uncorrectable, "A");
            check(bank, 61, b_rdata, b_corrected, b_uncorrectable, "B");
            read_check(bank, addr, 1 - bank, 4087 - 610);
        end

        // planted reads of both banks in one clock, which must stop the run
        if ($test$plusargs("BOTH_BANKS_A")) begin
            @(negedge clk);
            a_en = 2'b11;
            @(negedge clk);
            a_en = 2'b00;
            repeat (4) @(negedge clk);
            $display("ERROR port A read both banks and the run went on");
            errors = errors + 1;
        end
        if ($test$plusargs("BOTH_BANKS_B")) begin
            @(negedge clk);
            b_en = 2'b11;
            @(negedge clk);
            b_en = 2'b00;
            repeat (4) @(negedge clk);
            $display("ERROR port B read both banks and the run went on");
            errors = errors + 1;
        end

        // one flipped bit is corrected, two are flagged
        @(negedge clk);
        inject_single = 1'b1;
        @(negedge clk);
        inject_single = 1'b0;
        write_word(1, 100, 64'h0123_4567_89AB_CDEF);
        damage[1][100] = 2'd1;
        write_word(1, 101, 64'hFEDC_BA98_7654_3210);
        @(negedge clk);
        inject_double = 1'b1;
        @(negedge clk);
        inject_double = 1'b0;
        write_word(0, 7, 64'hFFFF_FFFF_7FFF_FFFF);
        damage[0][7] = 2'd2;
        read_check(1, 100, 1, 101);
        read_check(1, 101, 1, 100);
        read_check(0, 7, 0, 7);
        read_check(1, 100, 0, 7);
        read_check(0, 7, 1, 100);

        // a strobe in the clock of a write marks the write after it
        @(negedge clk);
        a_en = 2'b01;
        a_we = 2'b01;
        a_addr[11:0] = 12'd20;
        a_wdata[63:0] = 64'h1111_2222_3333_4444;
        model[0][20] = 64'h1111_2222_3333_4444;
        inject_single = 1'b1;
        @(negedge clk);
        inject_single = 1'b0;
        a_addr[11:0] = 12'd21;
        a_wdata[63:0] = 64'h5555_6666_7777_8888;
        model[0][21] = 64'h5555_6666_7777_8888;
        damage[0][21] = 2'd1;
        @(negedge clk);
        a_addr[11:0] = 12'd22;
        a_wdata[63:0] = 64'h9999_AAAA_BBBB_CCCC;
        model[0][22] = 64'h9999_AAAA_BBBB_CCCC;
        @(negedge clk);
        a_en = 2'b00;
        a_we = 2'b00;
        read_check(0, 20, 0, 21);
        read_check(0, 22, 0, 21);

        // every single flip is corrected and every double flip is flagged, on a codec of our own
        for (step = 0; step < 72; step = step + 1) begin
            probe_data = {step[7:0], 56'h5A5A_0F0F_3C3C_66};
            #1;
            probe_flip = 72'd1 << step;
            #1;
            if (!probe_corrected || probe_bad || probe_fixed !== probe_data) begin
                errors = errors + 1;
                $display("ERROR single flip of bit %0d: %h corrected %b uncorrectable %b", step, probe_fixed,
                         probe_corrected, probe_bad);
            end
            probe_flip = (72'd1 << step) | (72'd1 << ((step + 1 + step % 13) % 72));
            #1;
            if (probe_corrected || !probe_bad) begin
                errors = errors + 1;
                $display("ERROR double flip at bit %0d: corrected %b uncorrectable %b", step, probe_corrected,
                         probe_bad);
            end
        end

        if (errors == 0)
            $display("PASS run_buffer_smoke:");
        else
            $display("FAIL run_buffer_smoke: %0d errors", errors);
        $finish;
    end


endmodule

`default_nettype wire
