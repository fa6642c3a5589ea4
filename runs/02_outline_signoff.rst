Sign-off on the frozen outline
==============================

The first whole sign-off run read the layout of the committed flow on the 1,922.88 by 1,281.42 um
outline (commit f64aec1). It passed 25 checks, DRC (20 minutes with the extra rules) and LVS among
them, with 52.02% utilisation, +1.054 ns setup and +0.037 ns hold slack. It failed five:

.. code-block:: text

   FAIL  electrical   fail slew/func/slow_1p08V_125C: 1 pins over; worst
                      u_map_odd.g_macro.u_macro/A_BM[7] 0.6131 ns (at most 0.5952)
   FAIL  gatesim      final/test=workload: ... CHECK FAILED cycle 19: scan_out not tied low
   ERROR power, ir    the workload test=workload fails on the final netlist (the same check)
   ERROR record       runs/signoff.csv has no row for ssw_engine

Cause and fix:

- The four-state run on the routed netlist showed every scan chain ending on an SRAM data or read
  register, which has no reset, so scan_out was unknown after a functional reset. The testbench in turn
  required scan_out to stay low, which only the RTL's tie-off gives. The stitch stage now ends each chain
  on the nearest flop that the reset clears, and the testbench checks scan_out as the specification
  gives it: never unknown after reset and low while the reset is held.
- Synthesis drives every constant input of the block from two tie nets. Placement repair buffered them
  into trees that reach the SRAM mask, delay and memory-test pins, whose slew limit is 0.595 ns. One
  mask pin was over at the sign-off slow corner, which takes 1.12 times the extracted capacitance that
  the flow's nominal extraction sees. Giving every tie load its own cell fixed it but added 3,595 cells
  and raised utilisation to 52.7%, so the flow now gives only the 1,158 constant macro pins a tie cell
  of their own, and repair keeps a 15% slew and load margin.
- The record check needs a run with --record, which the next whole run makes.

.. list-table::
   :header-rows: 1

   * - Layout
     - Cell area (um2)
     - Utilisation
     - Worst slew at a macro pin (ns)
     - Electrical
     - Setup / hold (ns)
   * - before
     - 550,369
     - 52.02%
     - 0.613 (limit 0.595)
     - fail
     - +1.054 / +0.037
   * - ties at every constant pin (scratch)
     - 566,399
     - 52.69%
     - within limit
     - pass
     - pass / pass
   * - ties at the macro pins (committed)
     - 552,249
     - 52.10%
     - within limit
     - pass
     - pass / pass

The two later layouts were checked with sign-off's slack, electrical and clocks groups only.
