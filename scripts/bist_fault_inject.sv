// Fault injector for the project's check of the memory BIST's fail flags
// (scripts/bist_fault.py). The top's bench runs beneath a wrapper beside this
// module. With +fault=K, bit 0 of SRAM K's data output is held at 1 while that
// SRAM's A_BIST_EN is high: a stuck-at fault that March C- meets at its first
// read of zeros and that no functional read sees. K counts the fail flags of
// MBIST_STATUS from bit 3 up (Interface, MBIST_STATUS): 0 and 1 the parameter
// SRAMs A and B, 2 + 4p + s SRAM s of partition p (0 bank 0, 1 bank 1,
// 2 coefficients, 3 sine/cosine).
`define BIST_FAULT(K, SRAM) \
  always @(bist_fault_top.bench.dut.SRAM.u_macro.A_BIST_EN) \
    if (target == K) begin \
      if (bist_fault_top.bench.dut.SRAM.u_macro.A_BIST_EN === 1'b1) begin \
        force bist_fault_top.bench.dut.SRAM.u_macro.A_DOUT[0] = 1'b1; \
        if (!forced[K]) \
          $display("BIST FAULT %0d %s bit 0 stuck at 1 from %0t", K, `"SRAM`", $time); \
        forced[K] = 1'b1; \
      end else begin \
        release bist_fault_top.bench.dut.SRAM.u_macro.A_DOUT[0]; \
      end \
    end

module bist_fault_inject;
  int target = -1;
  bit [17:0] forced = '0;

  initial
    void'($value$plusargs("fault=%d", target));

  `BIST_FAULT(0, u_param_store.u_param_a)
  `BIST_FAULT(1, u_param_store.u_param_b)
  `BIST_FAULT(2, u_part0.u_bank0)
  `BIST_FAULT(3, u_part0.u_bank1)
  `BIST_FAULT(4, u_part0.u_coef)
  `BIST_FAULT(5, u_part0.u_sincos)
  `BIST_FAULT(6, u_part1.u_bank0)
  `BIST_FAULT(7, u_part1.u_bank1)
  `BIST_FAULT(8, u_part1.u_coef)
  `BIST_FAULT(9, u_part1.u_sincos)
  `BIST_FAULT(10, u_part2.u_bank0)
  `BIST_FAULT(11, u_part2.u_bank1)
  `BIST_FAULT(12, u_part2.u_coef)
  `BIST_FAULT(13, u_part2.u_sincos)
  `BIST_FAULT(14, u_part3.u_bank0)
  `BIST_FAULT(15, u_part3.u_bank1)
  `BIST_FAULT(16, u_part3.u_coef)
  `BIST_FAULT(17, u_part3.u_sincos)
endmodule

module bist_fault_top;
  beryl_rcmc_tb bench ();
  bist_fault_inject inject ();
endmodule
