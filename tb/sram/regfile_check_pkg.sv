package regfile_check_pkg;

  // raised by the testbench once the design's reset has acted
  bit armed = 1'b0;

endpackage
