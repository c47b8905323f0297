// Workload activity dump

module dde_activity_dump;
  string path;

  // Count every net's toggles and time high for the whole run
  initial begin
    if (!$value$plusargs("saif=%s", path)) path = "activity.saif";
    $dumpfile(path);
    $dumpvars(0, dde_tb.dut);
  end
endmodule

bind dde_tb dde_activity_dump u_activity_dump ();
