/* verilator coverage_off */
module coverage_dump;
  import "DPI-C" function void coverage_write();

  // the bench calls final() before it deletes the model, which still holds the counters then
  final coverage_write();
endmodule

bind tb_top coverage_dump dump ();
