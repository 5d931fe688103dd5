// Probe for the project's check of gate 0's delay (scripts/gate0_delay.py):
// the partition's bench runs beneath a wrapper beside this probe, which counts
// the clock edges from the one that first samples grp_start high at the
// partition's pin to edge 0 of the Pipeline section's stage table, at which
// the sequencer issues gate 0 and its bank samples the gate's first read try.
// A grp_clear sampled at the pin in between ends the count.
module gate0_delay_probe;
  int edge_count = 0;
  int start_edge = -1;

  always @(posedge gate0_delay_top.bench.clk)
    edge_count++;

  // sampled at the falling edge, so a level seen here is taken at the next edge
  always @(negedge gate0_delay_top.bench.clk) begin
    if (gate0_delay_top.bench.dut.grp_clear === 1'b1)
      start_edge = -1;
    else if (gate0_delay_top.bench.dut.grp_start === 1'b1 && start_edge < 0)
      start_edge = edge_count + 1;
    if (gate0_delay_top.bench.dut.u_sequencer.issue === 1'b1 && start_edge >= 0) begin
      $display("GATE0 start edge %0d issue edge %0d cycles %0d", start_edge, edge_count + 1,
               edge_count + 1 - start_edge);
      start_edge = -1;
    end
  end
endmodule

module gate0_delay_top;
  rcmc_partition_tb bench ();
  gate0_delay_probe probe ();
endmodule
