// Top-level testbench with its activity dumped for the power estimate.
module power_workload;

  sova_dec_tb bench ();

  initial begin
    string path;
    if (!$value$plusargs("activity=%s", path))
      path = "workload.saif";
    $dumpfile(path);
    $dumpvars(0, bench.dut);
  end

endmodule
