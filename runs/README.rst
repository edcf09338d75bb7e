Runs
====

Each run is recorded here with the stage that it reached. Timing is setup at the slow corner and hold at the fast
corner of the ``func`` constraints, from the placement parasitics of the flow up to run 09, and from sign-off's
extraction of the routed layout from run 10 on, except run 12, whose sign-off did not finish and whose figures are
the flow's extraction timed with the block's constraints.
SRAM figures rest on the typical-only fakeram views and are estimates. Area is the standard-cell area with taps, and
cells count placed standard cells without taps and endcaps. The DRC column counts the detailed router's
violations; run 10 is the first routed to the end. The overflow is that of global placement up to run 06 and
that of global routing from run 07 on.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - cells
   * - `00 <00_lookahead.rst>`_
     - synthesis
     - 
     - 
     - 
     - 
     - not routed
     - 
     - 65,991 synthesized
   * - `01 <01_first_placement.rst>`_
     - detailed placement
     - -212.0
     - -639.5
     - +5.3
     - 0.194
     - not routed
     - 10,807
     - 73,789
   * - `02 <02_placement_repair.rst>`_
     - placement timing repair
     - -43.4
     - -0.91
     - +4.6
     - 0.194
     - not routed
     - 10,820
     - 73,842
   * - `03 <03_regions_and_bands.rst>`_
     - placement timing repair
     - -34.6
     - -1.93
     - +5.8
     - 0.193
     - not routed
     - 10,674
     - 72,271
   * - `04 <04_no_routability.rst>`_
     - placement timing repair
     - -25.2
     - -1.28
     - +4.0
     - 0.194
     - not routed
     - 10,653
     - 72,036
   * - `05 <05_current_rtl.rst>`_
     - placement timing repair
     - +1.0
     - 0
     - +5.9
     - 0.194
     - not routed
     - 10,501
     - 70,467
   * - `06 <06_trial_netlist.rst>`_
     - placement timing repair
     - +0.1
     - 0
     - +5.8
     - 0.192
     - not routed
     - 10,467
     - 69,630
   * - `07 <07_clock_tree.rst>`_
     - global route, no overflow
     - -409.4
     - -1,049.8
     - -20.5
     - 0
     - not detail-routed
     - 11,778
     - 83,324
   * - `08 <08_clock_gates.rst>`_
     - clock tree and its repair (trial netlist)
     - -12.8
     - 
     - -4.9
     - 
     - not routed
     - 
     - 
   * - `09 <09_first_full_pass.rst>`_
     - detailed routing, stopped in pass 8
     - -0.1
     - 
     - -5.3
     - 0
     - 1,309 after pass 7
     - 11,349
     - 78,167
   * - `10 <10_full_pass.rst>`_
     - GDS and ``signoff run`` in both modes
     - -108.1
     - -63.5
     - -13.9
     - 0
     - 0
     - 11,339
     - 78,090
   * - `11 <11_closure.rst>`_
     - GDS after the timing ECO and ``signoff run``
     - -33.2
     - -0.86
     - -8.0
     - 0
     - 0
     - 12,110
     - 81,271
   * - `12 <12_routed_eco.rst>`_
     - GDS after the routed repair and polish (run 11's routing); sign-off stopped with the machine
     - +2.4
     - 0
     - +1.9
     - 0
     - 0
     - 
     - 
   * - `13 <13_rebuild.rst>`_
     - GDS from an empty ``build/``, SIGNOFF PASS
     - +2.6
     - 0
     - +5.4
     - 0
     - 0
     - 12,094
     - 82,083
   * - `14 <14_eco_release.rst>`_
     - ECO revision's GDS on run 13's database, SIGNOFF PASS for both revisions (release 1.0)
     - +2.9
     - 0
     - +6.4
     - 0
     - 0
     - 12,099
     - 82,105
   * - `15 <15_margins.rst>`_
     - GDS from an empty ``build/`` (build B), base revision SIGNOFF FAIL on one drc marker
     - +6.0
     - 0
     - +2.5
     - 0
     - 0
     - 12,217
     - 83,177
   * - `16 <16_cuts.rst>`_
     - build B carried through the V1 cut repair and the last swaps, base revision SIGNOFF PASS
     - +5.7
     - 0
     - +2.5
     - 0
     - 0
     - 12,217
     - 83,177
   * - `17 <17_rebuild.rst>`_
     - GDS from an empty ``build/`` at ccd4115 (build C), stopped at the flow's check; carried on at 650c5bf, SIGNOFF PASS for both revisions
     - +4.9
     - 0
     - +2.8
     - 0
     - 0
     - 12,217
     - 83,181
   * - `18 <18_register_port.rst>`_
     - GDS from an empty ``build/`` at de54ce9 (register port change); the polish corrected twice (684f1ae, 8deac9c) and the ECO layout's repair and last swaps (617cec1, 1d73bc5); base SIGNOFF PASS, ECO revision SIGNOFF PASS (+9.45 ps setup, +2.12 ps hold)
     - +9.6
     - 0
     - +2.3
     - 0
     - 0
     - 12,093
     - 81,974
   * - `19 <19_request_rule.rst>`_
     - GDS from an empty ``build/`` at e9c0dd6 (request rule), after two placement stops mended (cd8b9c0, 4068b94) and the timing ECO's stamps split (cf82495); base SIGNOFF PASS; the ECO revision routed after three corrections (53728aa, cef8ba4, cfb18b6), then closed on its routed database (7dac0ad: clock-gate enable, 10 delay cells, 45 reused base sites) and SIGNOFF PASS (+2.55 ps setup, +5.36 ps hold, 185 cells added)
     - +2.0
     - 0
     - +7.3
     - 0
     - 0
     - 12,260
     - 83,171
