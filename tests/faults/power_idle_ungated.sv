// -----------------------------------------------------------------------------
// power_idle_ungated.sv  Idle run with every clock gate held open
// -----------------------------------------------------------------------------

// Included in the window module of the power ratio check. Scan mode opens
// every clock gate, so from shortly before the idle window every flop is
// clocked at every edge while the engines have nothing to do.
initial begin : idle_ungated
  string test;
  if ($value$plusargs("test=%s", test) && test == "idle") begin
    wait (bench.cycle == start_cycle - 100);
    force bench.scan_mode = 1'b1;
  end
end
