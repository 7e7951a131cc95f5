`timescale 1ns / 1ps

module judge_small_tb;

    localparam real BPeriodNs = 1.5;
    localparam int Cycles = 4000;

    real a_period_ns = 1.2;
    logic clk_a = 0;
    logic clk_b = 0;
    logic rst_n = 0;
    logic b_rst_n = 0;
    logic test_mode = 0;
    logic a_valid = 0;
    logic [7:0] a_data = '0;
    logic b_valid = 0;
    logic [7:0] b_data = '0;
    logic [7:0] a_sum;
    logic [7:0] b_sum;
    int errors = 0;

    judge_small dut (.*);

    initial begin
        if ($value$plusargs("period_ns=%f", a_period_ns)) $display("clk_a period %0.3f ns", a_period_ns);
        forever #(a_period_ns / 2) clk_a = ~clk_a;
    end

    initial forever #(BPeriodNs / 2) clk_b = ~clk_b;

    // reference model, clk_a domain
    logic [7:0] a_model [4];
    logic [3:0] a_written = '0;
    logic [1:0] a_slot = '0;
    logic [7:0] a_expected = '0;
    logic a_known = 0;

    always @(posedge clk_a) begin
        if (!rst_n) begin
            a_slot <= '0;
            a_expected <= '0;
            a_known <= 1;
        end else begin
            a_expected <= a_model[0] * a_model[1] + (a_model[2] ^ a_model[3]);
            a_known <= &a_written;
            if (a_valid) begin
                a_model[a_slot] <= a_data;
                a_written[a_slot] <= 1;
                a_slot <= a_slot + 2'd1;
            end
        end
    end

    // reference model, clk_b domain
    logic [7:0] b_model [6];
    logic [5:0] b_written = '0;
    logic [2:0] b_slot = '0;
    logic [7:0] b_expected = '0;
    logic b_known = 0;

    always @(posedge clk_b) begin
        if (!b_rst_n) begin
            b_slot <= '0;
            b_expected <= '0;
            b_known <= 1;
        end else begin
            b_expected <= b_model[0] * b_model[1] + (b_model[2] ^ b_model[3] ^ b_model[4] ^ b_model[5]);
            b_known <= &b_written;
            if (b_valid) begin
                b_model[b_slot] <= b_data;
                b_written[b_slot] <= 1;
                b_slot <= b_slot == 3'd5 ? 3'd0 : b_slot + 3'd1;
            end
        end
    end

    // stimulus and checks on the falling edges
    always @(negedge clk_a) begin
        if (a_known && a_sum !== a_expected) begin
            errors++;
            if (errors < 10) $display("a_sum %h, expected %h at %0t", a_sum, a_expected, $time);
        end
        a_valid <= $urandom_range(0, 2) == 0;
        a_data <= 8'($urandom);
    end

    always @(negedge clk_b) begin
        if (b_known && b_sum !== b_expected) begin
            errors++;
            if (errors < 10) $display("b_sum %h, expected %h at %0t", b_sum, b_expected, $time);
        end
        b_valid <= $urandom_range(0, 2) == 0;
        b_data <= 8'($urandom);
    end

    initial begin
        repeat (4) @(negedge clk_a);
        rst_n = 1;
        repeat (4) @(negedge clk_b);
        b_rst_n = 1;
        repeat (Cycles) @(negedge clk_a);
        $display("FIGURE cycles %0d", Cycles);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL: %0d mismatches", errors);
        $finish;
    end

    initial begin
        #(100us);
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
