Runs
====

One row for each run that decided something, failed ones included. Figures are setup and hold at the slow corner (SS)
unless marked FF, in ps; rows with sign-off give sign-off's figures, the others the flow's. Global-routing overflow counts gcell edges short of tracks after repair. Area is standard
cells with taps, without macros. Each run has a short record beside this file.

.. list-table::
   :header-rows: 1
   :widths: 14 8 12 8 6 12 9 6 10 15

   * - run
     - lanes
     - stage reached
     - WNS
     - TNS
     - hold SS / FF
     - overflow
     - DRC
     - area (um2)
     - record
   * - lane sweep
     - 7 to 10
     - synthesis
     - -18.4
     - -192.7
     - n/a
     - n/a
     - n/a
     - 7,084 (10 lanes)
     - lane_sweep.rst
   * - tile regions
     - 8
     - global placement
     - n/a
     - n/a
     - n/a
     - 15 to 21% of die
     - n/a
     - n/a
     - tile_regions.rst
   * - eight-lane placement
     - 8
     - detailed placement
     - +76.2
     - 0
     - -6.8 (no tree)
     - 5 (estimate)
     - n/a
     - n/a
     - tile_regions.rst
   * - first route
     - 10
     - GDS
     - +77.0
     - 0
     - +11.4 / +8.2
     - 0
     - 0
     - 8,959
     - first_route.rst
   * - clock gates held
     - 10
     - GDS
     - +116.6
     - 0
     - +46.0 / +15.4
     - 0
     - 0
     - 9,074
     - first_route.rst
   * - first sign-off
     - 10
     - GDS, sign-off
     - +123.2
     - 0
     - +44.0 / +13.5
     - 0
     - 432
     - 8,813
     - first_signoff.rst
   * - via stacks of three rows
     - 10
     - GDS, sign-off
     - +74.2
     - 0
     - +28.1 / +4.3
     - 0
     - 0
     - 8,806
     - ir_grid.rst
   * - narrow M8 straps
     - 10
     - GDS, sign-off (PASS)
     - +111.3
     - 0
     - +37.6 / +10.7
     - 0
     - 0
     - 8,827
     - ir_grid.rst
   * - revision B, limit cells at the pin centre
     - 10
     - ECO, GDS
     - +15.7
     - 0
     - +40.9 / +11.0
     - 0
     - 0
     - 9,096
     - eco_revisions.rst
   * - revision B, limit cells beside boxplus
     - 10
     - ECO, GDS
     - +39.0
     - 0
     - +42.3 / +11.1
     - 0
     - 0
     - 9,098
     - eco_revisions.rst
   * - revision C, first decode
     - 10
     - ECO, GDS, equiv
     - -6.7
     - -42.6
     - +40.4 / +11.1
     - 0
     - 0
     - 9,139
     - eco_revisions.rst
   * - revision C, decode fixed, strong clear
     - 10
     - ECO, GDS
     - +38.9
     - 0
     - +40.6 / +11.1
     - 0
     - 0
     - 9,140
     - eco_revisions.rst
   * - revision C, new cells named as the netlist reader stores them
     - 10
     - ECO, GDS, sign-off parasitics, power, IR (PASS)
     - +38.9
     - 0
     - +40.6 / +11.1
     - 0
     - 0
     - 9,140
     - eco_revisions.rst
   * - release 1.0, revisions A / B / C
     - 10
     - sign-off and ``--release`` (PASS, all three)
     - +111.3 / +52.6 / +52.6
     - 0
     - +37.6 / +10.7, +38.1 / +11.8, +37.5 / +11.0
     - 0
     - 0
     - 9,088 / 9,098 / 9,140
     - release_1.0.rst, worst_paths.rst, drc_windows.rst
   * - notch pins at the edge, routing trial (``make notch_trial``): floorplan objects kept / no placement blockages / no flush obstructions / no notch obstructions
     - 10
     - detailed route of the clock-tree database
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,302 / 1,302 / 0 / 0
     - n/a
     - handoff_abstract.rst
   * - release 1.1, revisions A / B / C (notch pins drawn to the edge after fill)
     - 10
     - sign-off and ``--release`` (PASS, all three)
     - +111.3 / +52.7 / +52.7
     - 0
     - +37.6 / +10.7, +35.7 / +11.6, +36.2 / +10.9
     - 0
     - 0
     - 9,088 / 9,098 / 9,140
     - release_1.1.rst, worst_paths.rst, drc_windows.rst, eco_revisions.rst
   * - revision C's routed layout timed at 0.800 ns (``make grade_baseline``)
     - 10
     - timing of C's sign-off run against the grade's constraints
     - -35.3
     - -127.7
     - n/a / +10.9
     - 0
     - 0
     - 9,140
     - speed_grade.rst
   * - 1.25 GHz grade, first synthesis (the level's SDC could not be read)
     - 10
     - synthesis, built for area with no path timed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not kept
     - speed_grade.rst
   * - 1.25 GHz grade at 0.800 ns, the block's stage scripts
     - 10
     - layout and sign-off (PASS)
     - +67.7
     - 0
     - +27.8 / +10.3
     - 9, then 0
     - 0
     - 9,116
     - speed_grade.rst, drc_windows.rst
   * - 1.25 GHz grade, hand-off of the shift view without an offset
     - 10
     - hand-off SDC check (FAIL, 1.20 ps over 1 ps)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - speed_grade.rst
   * - release 1.2, revisions A / B / C and the 1.25 GHz grade
     - 10
     - sign-off and ``--release`` (PASS, all four); 23 of 24 release steps (table step failed)
     - +111.3 / +52.7 / +52.7 / +67.7
     - 0
     - +37.6 / +10.7, +35.7 / +11.6, +36.2 / +10.9, +27.8 / +10.3
     - 0
     - 0
     - 9,088 / 9,098 / 9,140 / 9,116
     - release_1.2.rst, speed_grade.rst, worst_paths.rst, drc_windows.rst
   * - eight-lane derivative, first layout
     - 8
     - fill (FAIL, one M8 spacing violation under the notch edge)
     - +37.4
     - 0
     - +48.8 / +20.0
     - not kept
     - 1
     - 7,538
     - derivative.rst
   * - eight-lane derivative, M8 straps half a pitch up
     - 8
     - sign-off (PASS)
     - +132.3
     - 0
     - +34.4 / +10.1
     - 3, then 0
     - 0
     - 7,573
     - derivative.rst, drc_windows.rst
   * - release 1.3, revisions A / B / C, the 1.25 GHz grade and the eight-lane derivative
     - 10 / 8
     - sign-off and ``--release`` (PASS, all five); 35 of 35 release steps at f760b03
     - +111.3 / +52.7 / +52.7 / +67.7 / +132.3
     - 0
     - FF: +10.7 / +11.6 / +10.9 / +10.3 / +10.1
     - 0
     - 0
     - 9,088 / 9,098 / 9,140 / 9,116 / 7,573
     - release_1.3.rst, derivative.rst, worst_paths.rst, drc_windows.rst
   * - revision D, spare ties shared in each cluster, not held
     - 10
     - detailed placement (repair gave each tied input a tie of its own, about 2,800 cells)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - spare_eco.rst
   * - revision E, each cell on its nearest spare, lane clusters at the quantizer and packer
     - 10
     - metal-only stage (FAIL, setup)
     - -246.9
     - -1,479.1
     - +40.9 / +12.3
     - n/a
     - 0
     - 9,248
     - spare_eco.rst
   * - revision E, lane clusters at the quantizer stage
     - 10
     - metal-only stage (FAIL, setup)
     - -26.9
     - -72.2
     - not kept
     - n/a
     - 0
     - 9,285
     - spare_eco.rst
   * - revision D, final spares (78 clusters, trial as the placement stage)
     - 10
     - sign-off (PASS)
     - +68.1
     - 0
     - +33.1 / +7.3
     - 12, then 0
     - 0
     - 9,312
     - spare_eco.rst
   * - revision E, one cluster a unit
     - 10
     - sign-off (FAIL, electrical: one net's slew 338.2 ps at SS)
     - +42.8
     - 0
     - FF: +7.0
     - n/a
     - 0
     - 9,312
     - spare_eco.rst
   * - revision E, a spare buffer on the long write data branch
     - 10
     - sign-off (PASS)
     - +42.7
     - 0
     - +33.3 / +8.3
     - n/a
     - 0
     - 9,312
     - spare_eco.rst
   * - release 1.4, revisions A / B / C, the 1.25 GHz grade, the eight-lane derivative and revisions D / E
     - 10 / 8
     - ``--release`` (PASS, all seven); 43 of 43 release steps at 2797ec3
     - +111.3 / +52.7 / +52.7 / +67.7 / +132.3 / +68.1 / +42.7
     - 0
     - FF: +10.7 / +11.6 / +10.9 / +10.3 / +10.1 / +7.3 / +8.3
     - 0
     - 0
     - 9,088 / 9,098 / 9,140 / 9,116 / 7,573 / 9,312 / 9,312
     - release_1.4.rst, spare_eco.rst, worst_paths.rst, drc_windows.rst
