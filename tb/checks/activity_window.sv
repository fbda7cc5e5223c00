// Bench run that records the switching activity of dut over one window
`timescale 1ns/1ps

module activity_window;

  ddm_tb bench ();

  real   from_ns = 0.0;
  real   to_ns = 0.0;
  string path = "activity.saif";

  // The run stops when the window closes, because the SAIF writer cannot be paused.
  initial begin
    void'($value$plusargs("activity_from_ns=%f", from_ns));
    void'($value$plusargs("activity_to_ns=%f", to_ns));
    void'($value$plusargs("activity_file=%s", path));
    if (to_ns > from_ns) begin
      #(from_ns);
      $dumpfile(path);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $display("ACTIVITY WINDOW %0.3f %0.3f ns, %0d frames taken", from_ns, to_ns, bench.frames_received);
      $finish;
    end
  end

endmodule
