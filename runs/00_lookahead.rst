Run 00: choice of LOOKAHEAD
===========================

``LOOKAHEAD`` sets how many bit positions of each half the lookahead covers per cycle. The specification allows 16
to 24 and asks for the value that comes nearest 50,000 placed cells. A smaller value cannot keep the line rate, so 16
is the floor.

The first synthesis of the complete RTL, at the default of 16, gave 67,289 cells, 6,023 of them ABC buffers (run 01).
With the RTL of the trial netlist, synthesis was repeated at both ends of the range with ``make -f flow/flow.mk
synth``, the value set in a scratch copy of ``rtl/mcl_lane.sv`` for 24:

.. list-table::
   :header-rows: 1

   * - LOOKAHEAD
     - synthesized cells
     - area with macros (um2)
     - read latency (cycles)
   * - 16
     - 65,991
     - 13,361
     - 20
   * - 24
     - 71,116
     - 13,918
     - 18

Every value in the range lies well above 50,000, and the count grows with the value, so ``LOOKAHEAD`` stays at 16.
The excess comes from the line buffers and the stream registers (about 14,500 flops against the plan's 14,000, with a
skid line and an assembly register in each direction) and from buffering, not from padding. Placement adds about
4,000 cells of repair and port buffers (run 05: 70,467 placed cells).
