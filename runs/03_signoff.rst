Sign-off of both revisions
==========================

``make signoff SIGNOFF_FLAGS=--record`` ran from an empty build folder at commit 828de0c, 8 threads,
seed 1. It synthesised the RTL, ran the layout stages to GDS, wrote the hand-off views, ran the whole
sign-off of the base revision, the project's own checks on its routed netlist, then built the head-skew
revision on the base's routed database and ran its whole sign-off and the same checks. Synthesis to GDS
took about 6 minutes, each sign-off about 20 minutes (DRC with the extra rules takes most of it).

.. code-block:: text

   SIGNOFF PASS ssw_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check_floorplan: 26 passed, 0 failed
   XSTATE PASS: no control output unknown in reset or in 300 cycles after it
   SCAN PASS
   SIGNOFF PASS ssw_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The negative cases of the own checks failed as they must: the four-state run without a reset
(``XSTATE FAIL: cmd_ready unknown in reset``) and the scan flush through a netlist whose chain 3 skips a flop
(``SCAN FAIL: chain 3 has 596 flops, the layout stitched 597``). The record check was not applicable because this run wrote
runs/signoff.csv; later runs are held to it.

Changes since the failed run of 02_outline_signoff: every chain ends on a flop that the reset clears,
each constant macro pin has its own tie cell, repair keeps a 15% slew and load margin, and every clock
leaf takes at most seven sinks so that the head-skew flops can join existing leaves. The first try of
the head-skew layout on eight-sink leaves stopped with ``no clock leaf with a sink to spare``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ssw_engine
     - ssw_engine_eco
   * - setup slack, func, slow (ns)
     - +0.943
     - +0.943
   * - hold slack, worst of all modes and corners (ns)
     - +0.050
     - +0.051
   * - setup slack, shift and capture, slow (ns)
     - +1.963
     - +1.956
   * - placed standard cells
     - 31,782
     - 31,876
   * - cell area (um2)
     - 553,312
     - 554,606
   * - utilisation
     - 52.14%
     - 52.20%
   * - power, workload, typical (mW)
     - 28.6
     - 28.6
   * - static drop, worst rail
     - 0.017% (0.21 mV)
     - 0.017% (0.21 mV)
   * - clock skew (ns)
     - 0.109
     - 0.108
   * - DRC and router violations
     - 0 and 0
     - 0 and 0
   * - lines and branches covered
     - 99.4% and 97.7%
     - 99.4% and 97.7%
   * - mutants caught, all and control
     - 100% and 100%
     - 100% and 100%
   * - cells added, removed, moved
     -
     - 136, 42, 0

The power and drop rest on the SRAMs' abstract views, which have no grid inside the macros, so they
are estimates for the macros. The head-skew revision's goal of at most 300 moved cells was added to its
configuration after this run and checked on the same layout with ``--only design,bench,placement,frozen,goals``
(PASS, 0 cells moved).

Repeat at commit c9fca1f
------------------------

``make signoff`` ran again from an empty build folder at commit c9fca1f, after the layout tool's own
routed repair command moved into a hook and the head-skew revision's views were added. The base layout
was byte for byte the same (the final DEF's hash did not change between the flows of these commits),
and both runs passed with the record check now comparing against runs/signoff.csv:

.. code-block:: text

   SIGNOFF PASS ssw_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ssw_engine_eco: 31 passed; not applicable: rebuilt, levels, faults

The head-skew revision placed 31,875 cells in this run against 31,876 in the first; its slack
(+0.943 / +0.051 ns), utilisation (52.20%) and moved cells (0) are unchanged.
