Runs
====

Every figure is at the slow corner (SS, 0.63 V, 100 C) with the constraints'
derates, ideal clocks and placement or global-route parasitics, on the
typical-only macro views, so all of them are estimates. Hold is not listed
before the clock tree, and no run has reached detailed routing, so there is
no DRC count yet. Area is the standard cells and macros of the level as
placed. Instances count standard cells and macros without taps, fill and
decap.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Instances
   * - slice STAGE_ENTRIES = 2
     - ``svb_slice``
     - ``5_place``
     - +87 ps
     - 0
     - not run
     - not run
     - not run
     - 7,536
     - 22,074
   * - slice STAGE_ENTRIES = 3
     - ``svb_slice``
     - ``5_place``
     - +116 ps
     - 0
     - not run
     - not run
     - not run
     - 7,701
     - 22,935
   * - slice STAGE_ENTRIES = 4
     - ``svb_slice``
     - ``5_place``
     - +106 ps
     - 0
     - not run
     - not run
     - not run
     - 7,842
     - 23,426
   * - slice STAGE_ENTRIES = 5
     - ``svb_slice``
     - ``5_place``
     - +97 ps
     - 0
     - not run
     - not run
     - not run
     - 7,981
     - 24,046
   * - slice STAGE_ENTRIES = 8
     - ``svb_slice``
     - ``5_place``
     - +134 ps
     - 0
     - not run
     - not run
     - not run
     - 8,390
     - 25,467
   * - top route 1
     - ``svb_top``
     - ``6_groute``
     - -133 ps
     - -9,050 ps
     - not run
     - 524
     - not run
     - 65,134
     - 73,505
   * - top route 2
     - ``svb_top``
     - ``6_groute``
     - -37 ps
     - -163 ps
     - not run
     - 0
     - not run
     - 63,214
     - 60,852
   * - top route 3 (new RTL)
     - ``svb_top``
     - ``6_groute``
     - -181 ps
     - -30,176 ps
     - not run
     - 15
     - not run
     - 63,399
     - 62,777
   * - top route 6
     - ``svb_top``
     - ``6_groute``
     - +33 ps
     - 0
     - not run
     - 0
     - not run
     - 62,942
     - 60,830
   * - slice, end of session
     - ``svb_slice``
     - ``5_place`` and views
     - +93 ps
     - 0
     - not run
     - not run
     - not run
     - 7,650
     - 22,327
   * - top, end of session
     - ``svb_top``
     - ``6_groute``
     - +36 ps
     - 0
     - not run
     - 0
     - not run
     - 63,266
     - 59,607

The WNS of a ``6_groute`` row is on global-route parasitics. After placement
the same runs read +30, +38, +40, +88 and +72 ps at the top. The last runs
also connect the test enable of the inferred clock gates to ``scan_en``. The top's instances
leave out its four slices, and its area holds them.

Records
-------

- ``r01_slice_size.rst``: first slice synthesis and the ``STAGE_ENTRIES``
  sweep.
- ``r02_top_size.rst``: the top's cell count against its estimate (DR14).
- ``r03_top_route.rst``: from 524 to no overflow at the top (DR10, DR11).
- ``r04_floorplan_check.rst``: the floorplan check on a bad input.
