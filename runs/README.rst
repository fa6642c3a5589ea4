Runs
====

Every run below was made with 8 threads and seed 1 for placement and routing, so a run repeats exactly.
Slack is at the slow corner unless noted, area is the standard-cell area without fill, and utilisation
counts cells and macros over the core. Figures marked "flow" come from the layout flow's own nominal
extraction; the others are sign-off's.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilisation
   * - 01_first_pass, 1,950 x 1,300 um
     - 651daae
     - GDS
     - +1.029 (flow)
     - 0
     - +0.060 (flow)
     - 0
     - 0 (router)
     - 550,290
     - 50.7%
   * - 01_first_pass, 1,950 x 1,265 um study
     - scratch
     - routed
     - +0.999 (flow)
     - 0
     - +0.060 (flow)
     - 0
     - 0 (router)
     - about 550,000
     - 52.1%
   * - 02_outline_signoff
     - f64aec1
     - sign-off, FAIL
     - +1.054
     - 0
     - +0.037
     - 0
     - 0
     - 550,369
     - 52.02%
   * - 02_outline_signoff, macro ties
     - c42523a
     - routed, partial sign-off
     - +0.987 (flow)
     - 0
     - +0.060 (flow)
     - 0
     - 0 (router)
     - 552,249
     - 52.10%
   * - 03_signoff, ssw_engine
     - 828de0c
     - sign-off, PASS
     - +0.943
     - 0
     - +0.050
     - 0
     - 0
     - 553,312
     - 52.14%
   * - 03_signoff, ssw_engine_eco
     - 828de0c
     - sign-off, PASS
     - +0.943
     - 0
     - +0.051
     - 0
     - 0
     - 554,606
     - 52.20%
   * - 03_signoff repeat, both revisions
     - c9fca1f
     - sign-off, PASS
     - +0.943
     - 0
     - +0.050
     - 0
     - 0
     - 553,312
     - 52.14%
