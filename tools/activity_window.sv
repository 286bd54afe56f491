// the testbench raises stretch for exactly the workload window that its
// FIGURE lines give, so the harness opens the activity file on that edge
module activity_window (input bit stretch);
  import "DPI-C" function void activity_window(input bit open);

  always @(stretch)
    activity_window(stretch);
endmodule

bind nlc_tb activity_window window (.stretch(stretch));
