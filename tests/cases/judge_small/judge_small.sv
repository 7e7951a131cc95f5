module judge_small (
    input  logic       clk_a,
    input  logic       clk_b,
    input  logic       rst_n,
    input  logic       b_rst_n,
    input  logic       test_mode,
    input  logic       a_valid,
    input  logic [7:0] a_data,
    input  logic       b_valid,
    input  logic [7:0] b_data,
    output logic [7:0] a_sum,
    output logic [7:0] b_sum
);

    localparam int ABanks = 4;
    localparam int BBanks = 6;

    // clk_b domain clock, replaced by clk_a in test mode
    logic test_mode_n;
    logic b_clock;

    INVx1_ASAP7_75t_R u_clk_mux_sel (.A(test_mode), .Y(test_mode_n));
    AO22x1_ASAP7_75t_R u_clk_mux (.A1(clk_b), .A2(test_mode_n), .B1(clk_a), .B2(test_mode), .Y(b_clock));

    // clk_a domain
    logic [1:0] a_slot;
    logic [ABanks-1:0] a_enable;
    logic [ABanks-1:0] a_gclk;
    logic [7:0] a_bank [ABanks];

    always_ff @(posedge clk_a or negedge rst_n)
        if (!rst_n) a_slot <= '0;
        else if (a_valid) a_slot <= a_slot + 2'd1;

    for (genvar k = 0; k < ABanks; k++) begin : g_a_bank
        assign a_enable[k] = a_valid && a_slot == k;
        ICGx1_ASAP7_75t_R u_icg (.CLK(clk_a), .ENA(a_enable[k]), .SE(test_mode), .GCLK(a_gclk[k]));
        always_ff @(posedge a_gclk[k]) a_bank[k] <= a_data;
    end

    always_ff @(posedge clk_a or negedge rst_n)
        if (!rst_n) a_sum <= '0;
        else a_sum <= a_bank[0] * a_bank[1] + (a_bank[2] ^ a_bank[3]);

    // clk_b domain
    logic [2:0] b_slot;
    logic [BBanks-1:0] b_enable;
    logic [BBanks-1:0] b_gclk;
    logic [7:0] b_bank [BBanks];

    always_ff @(posedge b_clock or negedge b_rst_n)
        if (!b_rst_n) b_slot <= '0;
        else if (b_valid) b_slot <= b_slot == 3'(BBanks - 1) ? '0 : b_slot + 3'd1;

    for (genvar k = 0; k < BBanks; k++) begin : g_b_bank
        assign b_enable[k] = b_valid && b_slot == k;
        ICGx1_ASAP7_75t_R u_icg (.CLK(b_clock), .ENA(b_enable[k]), .SE(test_mode), .GCLK(b_gclk[k]));
        always_ff @(posedge b_gclk[k]) b_bank[k] <= b_data;
    end

    always_ff @(posedge b_clock or negedge b_rst_n)
        if (!b_rst_n) b_sum <= '0;
        else b_sum <= b_bank[0] * b_bank[1] + (b_bank[2] ^ b_bank[3] ^ b_bank[4] ^ b_bank[5]);

endmodule
