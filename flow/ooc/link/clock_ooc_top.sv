// Out-of-context wrapper of the four PLLs, one counter per clock
module clock_ooc_top (
  input  logic        ref_clk,
  input  logic        xo_clk,
  input  logic        holdover_select,
  output logic [12:0] led
);

  logic dsp_clk;
  logic sram_clk;
  logic sram_rd_clk;
  logic epoch_a;
  logic eclk_pll_l;
  logic epoch_b;
  logic divcheck_l;
  logic eclk_pll_r;
  logic epoch_c;
  logic divcheck_r;
  logic eth_clk;
  logic eth_txc_clk;
  logic ctl_clk;
  logic lock_a;
  logic lock_b;
  logic lock_c;
  logic lock_d;

  clock_plls u_clocking (.*);

  logic [9:0] clocks;
  logic [9:0][7:0] counts;

  assign clocks = {dsp_clk, sram_clk, sram_rd_clk, divcheck_l, divcheck_r,
                   eth_clk, eth_txc_clk, ctl_clk, eclk_pll_l, eclk_pll_r};

  for (genvar k = 0; k < 10; k++) begin : g_count
    always_ff @(posedge clocks[k]) counts[k] <= counts[k] + 8'd1;
    assign led[k + 3] = counts[k][7];
  end

  assign led[2:0] = {lock_a && epoch_a, lock_b && epoch_b, lock_c && epoch_c && lock_d};

endmodule
