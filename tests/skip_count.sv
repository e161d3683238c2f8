module skip_count;

  lrc_updater_tb bench ();

  longint beats = 0;
  longint skipped = 0;

  always @(posedge bench.core_clk) begin
    if (bench.dut.u_accumulator.stage2_valid === 1'b1) begin
      beats++;
      if (bench.dut.u_accumulator.stage2_skip === 1'b1)
        skipped++;
    end
  end

  // a run that never reached stage 2 has no share to report
  final begin
    if (beats == 0)
      $display("SKIP COUNT FAIL no valid stage 2 beat in test %s", bench.test_name);
    else
      $display("skipped reads %0d of %0d beats (%0.1f%%) in test %s", skipped, beats,
               100.0 * real'(skipped) / real'(beats), bench.test_name);
  end

endmodule
