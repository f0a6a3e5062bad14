Runs
====

Each run that decided something has a record in this folder. Figures are
from the commit named in the record.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - ``001-first-synthesis``
     - synthesis, BANDS 2, 4, 8
     - +36 (ideal clocks, no wires)
     - 0
     - not timed
     - n/a
     - n/a
     - 13,806 um2 of cells at BANDS 2
   * - ``002-ir-on-the-placed-grid``
     - placement, drop check
     - n/a
     - n/a
     - not timed
     - n/a
     - n/a
     - sign-off could not judge the drop; estimate 6.8% VDD, 8.0% VSS
   * - ``003-first-placement``
     - detailed placement
     - +15 (func, SS, ideal clocks)
     - 0
     - not timed
     - not routed
     - not routed
     - 298.62 x 197.64 um core, 52.0% at the floorplan
   * - ``004-register-names``
     - logic checks on the placed scan netlist; trial synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 100,207 cells in the trial netlist
   * - ``005-clock-trees``
     - clock trees and repair, frozen RTL
     - +1.5 (flow's view, SS)
     - 0
     - -7.0 at FF
     - not routed
     - not routed
     - 4,780 hold buffers, 2,109 clock-tree cells
   * - ``006-reset-paths-to-ports``
     - placement, early sign-off, CI
     - -65.7 (flow's view, ``rst_n`` paths)
     - -441
     - not timed
     - not routed
     - not routed
     - 101,134 cells synthesized
   * - ``007-detailed-route-trial``
     - routed, filled, GDS and views (trial netlist)
     - +14.5 (SS, extracted)
     - 0
     - -9.3 at FF
     - none at global route
     - 0 from the router
     - trial netlist, about 123,000 cells
   * - ``008-first-full-pass``
     - frozen netlist from an empty build to GDS, whole sign-off run
     - +13.1 (func SS, extracted); -919 in shift from ``rst_n``
     - 0 (func)
     - -5.7 at FF
     - none at global route
     - 0 from the router; sign-off drc passes
     - 100,792 cells synthesized, 124,401 routed
