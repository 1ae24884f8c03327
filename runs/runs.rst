Runs
====

Each row is a run of the flow on the RTL of its time, in the functional mode. Placed rows give timing at SS on ideal
clocks with placement parasitics; routed rows give the flow's extraction (WNS at SS, hold at FF), and sign-off rows
sign-off's own, with hold the worst of both modes and all corners. Overflow is the global route's final count of
gcell edges over capacity, DRC the router's violations and, for sign-off rows, the deck's markers beyond a stock
block. Area is the cell area without taps, fillers and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um²)
   * - `01 <01_first_placement.rst>`_
     - placed
     - +50.0
     - 0
     - +15.9
     - 0.099
     - not routed
     - 16,719
   * - `02 <02_placement.rst>`_
     - placed
     - +3.0
     - 0
     - +15.7
     - 0.099
     - not routed
     - 15,831
   * - `03 <03_placement.rst>`_
     - placed
     - +26.2
     - 0
     - +20.4
     - 0.099
     - not routed
     - 16,001
   * - `04 <04_clock_tree.rst>`_
     - clock tree, estimates only
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not routed
     - not recorded
   * - `05 <05_first_route.rst>`_
     - routed
     - +26.4
     - 0
     - +2.3
     - 2 edges
     - 0
     - 14,369
   * - `06 <06_first_signoff.rst>`_
     - sign-off, FAIL
     - +65.4
     - 0
     - -269.3
     - 0
     - 124
     - 14,094
   * - `07 <07_signoff.rst>`_
     - sign-off, PASS
     - +53.9
     - 0
     - +4.1
     - 0
     - 0
     - 14,127
   * - `08 <08_signoff_faults.rst>`_
     - sign-off with faults, PASS
     - +53.9
     - 0
     - +4.1
     - 0
     - 0
     - 14,127
   * - `09 <09_release.rst>`_
     - sign-off with the release bars, FAIL (faults)
     - +73.0
     - 0
     - +18.0
     - 1 edge
     - 0
     - 14,172
   * - `10 <10_release.rst>`_
     - sign-off with the release bars, PASS
     - +73.0
     - 0
     - +18.0
     - 1 edge
     - 0
     - 14,172
   * - `12 <12_release.rst>`_
     - release 1.1, stopped at the ECO's fill stage
     - not reached
     - not reached
     - not reached
     - 1 edge (base)
     - not reached
     - not reached
   * - `13 <13_release.rst>`_
     - release 1.1, sign-off stopped after 24 checks passed; timing-model
       check failed (script fault)
     - not reached
     - not reached
     - not reached
     - 1 edge (base)
     - not reached
     - 14,396
   * - `14 <14_release.rst>`_
     - release 1.1, sign-off with the release bars, PASS
     - +72.6
     - 0
     - +18.0
     - 1 edge (base)
     - 0
     - 14,396

   * - `15 <15_release_1_2_stages.rst>`_
     - release 1.2 stages to GDS, development build, no sign-off
     - +44.0 (flow)
     - 0
     - +18.5 (flow)
     - 1 edge (base)
     - not judged
     - 14,396

   * - `16 <16_release_1_2.rst>`_
     - release 1.2, sign-off with the release bars, PASS
     - +67.9
     - 0
     - +18.0
     - 1 edge (base)
     - 0
     - 14,396

   * - `17 <17_release_1_2_layout.rst>`_
     - release 1.2's layout from its release commit, DEF equal to 1.2's
     - not judged
     - not judged
     - not judged
     - 1 edge (base)
     - not judged
     - 14,396

   * - `18 <18_8533_trial.rst>`_
     - speed grade 8533: placed; routed with views, clock report FAIL
       (insertion 388.4 ps at SS)
     - +21.9 placed, +20.1 routed (flow)
     - 0
     - +16.3 placed, +18.0 routed (flow)
     - 1 edge
     - 0
     - 13,569 placed, 14,698 routed

   * - `19 <19_8533_clock.rst>`_
     - speed grade 8533: routed, views, clock report PASS (340.0 ps at SS);
       sign-off checks for the record PASS; pin check FAIL, fixed in the
       floorplan after it
     - +72.9 (sign-off parasitics)
     - 0
     - +18.1 (flow)
     - 1 edge
     - 0
     - 14,508

   * - `20 <20_8533_release_attempt.rst>`_
     - speed grade 8533, first release run: pin check PASS, clock report FAIL
       (392.3 ps at SS), sign-off FAIL on the record alone (29 passed)
     - +33.7 (sign-off)
     - 0
     - +18.3 (flow)
     - 1 edge
     - 0
     - 14,607

   * - `21 <21_8533_clock_gates.rst>`_
     - speed grade 8533: clock gates at the nearest taps on ICGx4 SLVT;
       routed, views, clock report PASS (317.9 ps), own checks PASS
     - +42.6 (sign-off parasitics)
     - 0
     - +13.9 (flow)
     - 1 edge
     - 0
     - 14,446

   * - `22 <22_8533_release.rst>`_
     - release 2.0: release run of b61e7df, SIGNOFF PASS with the release
       bars (30 passed), own checks PASS; layout equal to run 21's
     - +42.8 (sign-off)
     - 0
     - +17.6 (sign-off)
     - 1 edge
     - 0
     - 14,446

   * - `23 <23_8533_port_mends.rst>`_
     - speed grade 8533: the two port mends (b1717aa); routed, partial
       sign-off runs, record FAIL on wire length and excepted endpoints, then
       renewed
     - +51.2 (sign-off)
     - 0
     - +17.9 (sign-off)
     - 1 edge
     - 0
     - 14,582

   * - `24 <24_8533_release.rst>`_
     - release 2.0 with the port mends: release run of 0120331, SIGNOFF PASS
       with the release bars (30 passed), own checks PASS; layout equal to
       run 23's
     - +51.2 (sign-off)
     - 0
     - +17.9 (sign-off)
     - 1 edge
     - 0
     - 14,582

Rows 12 to 14 are release 1.1, an ECO on the layout of run 10, and rows 15
and 16 release 1.2, a metal-only ECO on the layout of run 14: their overflow is
the base's global route, since the ECOs route only the changed nets. Run 17
rebuilt release 1.2 from its release commit. From run 18 on the rows are the
speed grade 8533 (release 2.0) at 937.5 ps.

