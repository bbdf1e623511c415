// ----------------------------------------------------------------------------
// bgc_tb_pkg.sv  Failure reporting for the bgc testbench
// ----------------------------------------------------------------------------

package bgc_tb_pkg;

  int unsigned failure_count = 0;
  string       first_failure = "";

  // The first failure prints its BENCH FAIL line at once, because Verilator
  // stops at the first $error unless its error limit is raised.
  function automatic void report_failure(input string message);
    if (failure_count == 0) begin
      first_failure = message;
      $display("BENCH FAIL %s", message);
    end
    failure_count = failure_count + 1;
    $error("%s", message);
  endfunction

  // Counts a failure whose message has been printed often enough.
  function automatic void count_failure();
    failure_count = failure_count + 1;
  endfunction

endpackage
