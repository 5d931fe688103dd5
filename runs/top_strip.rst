Top strip height against east-west routing
===========================================

The routing round stopped the top in global routing at about 42,700 overflow, with the strip 283.5 um tall (2.28:1). This record finds the cause and the strip height that routes.

Method. The top was synthesized and placed from commit e2bbfe1 against the partition's placed views (``VARIANT=ci``), once for each strip height (``STRIP_ROWS``, rows of 3.78 um under the parameter SRAMs' keep-out), and each placed database was routed globally by a script of its own (``global_route`` with the flow's layer adjustments, 15 congestion iterations, 3 to 6 threads, no clock tree). The same netlist was placed in every trial, so the difference is the strip.

Cause. At 283.5 um, 66% of the strip's free area holds cells (430,000 um2 of standard cells, beside the two parameter SRAMs that take 1,590 um of the strip's length). Every east-west wire of the strip runs on Metal3 and Metal5, and over the SRAMs on Metal5 alone. The congestion report put 27,000 of the 40,000 overflow in the gcells over the partitions, whose capacity is zero: the router pushed wires there because the strip above had none left, between x = 500 and 1,750 um, under parameter SRAM B and over partitions 0 and 1. Horizontal half-perimeter wirelength was 2.7 m on the placed netlist, which is about 90% of the horizontal track length the strip offers at that height.

.. list-table:: Global route of the placed top, by strip height
   :header-rows: 1

   * - Strip rows
     - Strip (um)
     - Die (um)
     - Aspect
     - Layer adjustments (Metal3 / Metal5 / TopMetal1)
     - Wirelength (m)
     - Metal3 usage
     - Overflow
   * - 18
     - 283.5
     - 3,528.96 x 1,549.80
     - 2.28
     - 0.40 / 0.15 / 0.15 (the partition's)
     - 4.82
     - 106.5%
     - 91,035 after 5 iterations
   * - 18
     - 283.5
     - 3,528.96 x 1,549.80
     - 2.28
     - 0.10 / 0.05 / 0.10
     - 4.77
     - 85.1%
     - 57,088
   * - 23
     - 302.4
     - 3,528.96 x 1,568.70
     - 2.25
     - 0.15 / 0.10 / 0.10
     - 3.31
     - 59.5%
     - 12,524
   * - 30
     - 328.9
     - 3,528.96 x 1,595.16
     - 2.21
     - 0.15 / 0.10 / 0.10
     - 2.85
     - 51.3%
     - 719
   * - 40
     - 366.7
     - 3,528.96 x 1,632.96
     - 2.16
     - 0.15 / 0.10 / 0.10
     - 2.81
     - 47.1%
     - 5
   * - 52
     - 412.0
     - 3,528.96 x 1,678.32
     - 2.10
     - 0.15 / 0.10 / 0.10
     - 2.73
     - 41.4%
     - 0

Wirelength falls by 40% from 283.5 to 366.7 um: in the thin strip, wires detoured over the partitions and along the strip's length. The clock tree, hold buffers and antenna diodes add to these figures in the flow, so the flow takes 40 rows (366.7 um, 2.16:1), the thinnest height that left a handful of overflows with room for them. The top's layer adjustments of 0.15, 0.10 and 0.10 are kept in the flow (``flow/beryl_rcmc/antennas.tcl``).

Aspect ratio. The statement of work asks for a top of about 2.5:1, and the project's floorplan check holds it to 2.25 to 2.55. Three strips at or above 2.25:1 were tried: 283.5 um with the partition's layer adjustments, 283.5 um with lower adjustments, and 302.4 um (2.25:1); none routed globally. The top therefore stands at 2.16:1, and the aspect ratio target stays on the pending list with that figure. What limits it: the partitions' height (1,251 um, set by the bank and sine/cosine SRAM column) and the strip's east-west track count, which scales with its height alone. Four partitions of ratio r in a row already give 4/r to 1 before any strip, so at r = 1.45 no strip that holds the parameter SRAMs reaches 2.5:1.
