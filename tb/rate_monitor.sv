`timescale 1ns / 1ps
// SRAM cycles and link totals of the rate run, bound into the testbench
module rate_monitor;

  localparam int IDLE = 0;
  localparam int READ = 1;
  localparam int WRITE = 2;

  int          log_file = 0;
  int          slot_period = 0;
  int          slot = 0;
  int          last_operation = IDLE;
  logic [19:0] last_address = '0;
  bit          written [int];

  initial begin
    string path;
    if ($value$plusargs("rate_log=%s", path)) begin
      log_file = $fopen(path, "w");
      if (log_file == 0) begin
        $display("TB FAIL rate_monitor cannot write %s", path);
        $fatal(1);
      end
    end
    if ($value$plusargs("rate_sram_slot=%d", slot_period) && slot_period > 1)
      $display("rate_monitor: the prefetcher may start a burst in one sram cycle of %0d", slot_period);
  end

  // every word registered at the SRAM pins
  always @(posedge tb_top.sram_clk) begin
    int operation;
    logic [19:0] address;
    if (log_file != 0 && !tb_top.sram_cke_n && !tb_top.sram_zz) begin
      if (!tb_top.sram_adv_ld_n) begin
        operation = tb_top.sram_ce_n ? IDLE : tb_top.sram_we_n ? READ : WRITE;
        address = tb_top.sram_a;
      end else begin
        operation = last_operation;
        address = {last_address[19:2], last_address[1:0] + 2'd1};
      end
      if (operation == READ)
        $fwrite(log_file, "R %0.3f %05x\n", $realtime, address);
      else if (operation == WRITE) begin
        $fwrite(log_file, "W %0.3f %05x\n", $realtime, address);
        written[int'(address)] = 1'b1;
      end
      last_operation = operation;
      last_address = address;
    end
  end

  // Planted fault: a slower SRAM. The ready between the controller and the
  // prefetcher is held low in all but one sram cycle of slot_period, so
  // neither reads nor writes can start in the others. It changes on the
  // falling edge to stay clear of the registers that sample it.
  always @(negedge tb_top.dut.u_sram.u_core.clk)
    if (slot_period > 1) begin
      slot = slot + 1 == slot_period ? 0 : slot + 1;
      if (slot == 0)
        release tb_top.dut.u_sram.u_core.request_ready;
      else
        force tb_top.dut.u_sram.u_core.request_ready = 1'b0;
    end

  // totals once the testbench stops collecting words
  initial begin
    int words, first, last, gate_first, gate_last;
    if (log_file != 0) begin
      wait (tb_pkg::collect);
      wait (!tb_pkg::collect);
      $fwrite(log_file, "S %0.3f\n", tb_top.first_trigger_sample_time);
      for (int link = 0; link < 4; link++)
        for (int lane = 0; lane < 4; lane++) begin
          words = 0;
          first = -1;
          last = -1;
          for (int s = 0; s < tb_pkg::MAX_SAMPLES; s++)
            if (tb_pkg::lane_valid[4 * link + lane][s]) begin
              words = words + 1;
              if (first < 0)
                first = s;
              last = s;
            end
          if (first < 0)
            $fwrite(log_file, "L %0d %0d 0\n", link, lane);
          else
            $fwrite(log_file, "L %0d %0d %0d %0d %0d %0.3f %0.3f\n", link, lane, words, first, last,
                    tb_pkg::word_time[link][first], tb_pkg::word_time[link][last]);
        end
      gate_first = -1;
      gate_last = -1;
      for (int s = 0; s < tb_pkg::MAX_SAMPLES; s++)
        if (tb_pkg::lane_valid[0][s] && tb_pkg::lane_word[0][s][17]) begin
          if (gate_first < 0)
            gate_first = s;
          gate_last = s;
        end
      if (gate_first >= 0)
        $fwrite(log_file, "G %0d %0d %0.3f %0.3f\n", gate_first, gate_last, tb_pkg::word_time[0][gate_first],
                tb_pkg::word_time[0][gate_last]);
      foreach (written[address])
        $fwrite(log_file, "M %05x %09x\n", address, tb_top.sram.memory[address]);
      $fwrite(log_file, "E %0.3f\n", $realtime);
      $fflush(log_file);
    end
  end

endmodule

bind tb_top rate_monitor rate ();
