First full pass
===============

The first full pass took the RTL of the trial netlist through every layout stage on the plan's first
outline of 1,950 by 1,300 um, at 8 threads with placement and routing seeds 1. Synthesis gave 26,068
cells with 4,779 registers. Scan swap, stitching into eight chains of 597 or 598 flops, the clock tree,
repair and tie-off brought the routed block to 31,397 standard cells.

The SRAM read registers carry the worst placed paths, as the plan expected (slack at the slow corner,
placed, ideal clock):

.. code-block:: text

   u_state.rdata      0.859 ns
   u_map_even.rdata   0.884 ns
   u_map_odd.rdata    0.919 ns
   u_rro.rdata        1.041 ns
   u_estimator.ip     1.177 ns

The routed design met setup and hold on the flow's own extraction and routed with no violation, but
filled only 50.7% of the core, short of the specification's 52%. A scratch study of a 1,950 by 1,265 um
outline reached 52.1% with the same timing (+0.999 ns). The outline was then derived again from the
routed cell area at an aspect of 1.5 (see the specification, Floorplan), which gave
1,922.88 by 1,281.42 um.

.. list-table::
   :header-rows: 1

   * - Outline (um)
     - Core (um2)
     - Utilisation
     - Setup WNS, slow (ns)
     - Hold WNS (ns)
     - Router violations
   * - 1,950 x 1,300
     - 2,458,040
     - 50.7%
     - +1.029
     - +0.060
     - 0
   * - 1,950 x 1,265 (study)
     - 2,392,395
     - 52.1%
     - +0.999
     - +0.060
     - 0

These figures are the flow's own (nominal extraction); no sign-off run was made on this outline beyond
a subset of layout and timing checks, which passed.
