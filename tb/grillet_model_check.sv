`timescale 1ns/1ps

module grillet_model_check;
  import grillet_model::*;

  initial begin
    int faults;
    faults = self_check(1);
    if (faults == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL model self-check, %0d faults", faults);
    $finish;
  end
endmodule
