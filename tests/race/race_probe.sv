// Bound into the locked bench for `make bench-race`; not part of the design or
// of the bench. After every reset that holds both domains, with the
// configuration side released first, it prints in ns from that release: the
// core release, the end of the first register access (the first cfg_ack fall)
// and the first curve_ready rise once both are released.
module csx_race_probe;
  realtime cfg_release;
  realtime core_release;
  realtime read_end;
  realtime ready_rise;
  bit      both_low;
  bit      armed;

  always @(negedge csx_tb.rst_cfg_n)
    if (csx_tb.rst_core_n === 1'b0)
      both_low = 1'b1;
  always @(negedge csx_tb.rst_core_n)
    if (csx_tb.rst_cfg_n === 1'b0)
      both_low = 1'b1;

  always @(posedge csx_tb.rst_cfg_n) begin
    cfg_release = $realtime;
    read_end = 0.0;
    ready_rise = 0.0;
    armed = both_low && csx_tb.rst_core_n === 1'b0;
    both_low = 1'b0;
  end

  always @(posedge csx_tb.rst_core_n)
    core_release = $realtime;

  always @(negedge csx_tb.cfg_ack)
    if (armed && read_end == 0.0) begin
      read_end = $realtime;
      report();
    end

  always @(posedge csx_tb.curve_ready)
    if (armed && ready_rise == 0.0 && csx_tb.rst_core_n === 1'b1) begin
      ready_rise = $realtime;
      report();
    end

  function automatic void report();
    if (read_end > 0.0 && ready_rise > 0.0) begin
      $display("RACE core_release=%0.3f read_end=%0.3f ready_rise=%0.3f ready_minus_read_end=%0.3f",
               core_release - cfg_release, read_end - cfg_release, ready_rise - cfg_release,
               ready_rise - read_end);
      armed = 1'b0;
    end
  endfunction
endmodule

bind csx_tb csx_race_probe u_race_probe ();
