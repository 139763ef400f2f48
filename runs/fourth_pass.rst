Fourth pass
===========

The build machine was replaced between the third and the fourth pass, and
every build result went with it: the routed top of top-route-3, the partitions
of ts-p3 and dp-p3, and every sign-off folder. This pass rebuilt both
partitions from the committed flow and ran the CI on a clean clone, with an
empty home folder, before landing.

Four-state check
----------------

The first CI trial of this pass (on ``e078ed2``) failed one job of fifteen: the
four-state check did not compile the RTL. Icarus Verilog 13 rejects a
bit-select of a packed array element whose index is a loop variable:

.. code-block:: text

   rtl/tag_subbank/subbank_deadline.sv:170: error: A reference to a net or variable (`q') is not allowed in a constant expression.
   rtl/tag_subbank/subbank_deadline.sv:170: error: Array index expressions must be constant here.

The packed state arrays of ``a13e0ec`` brought these lines in, and no CI run
had been made on that commit. Commit ``65dd22c`` writes the two expressions
with a shift and a size cast. The four-state check then passes (707 core-clock
and 73 ring-clock checks). Synthesis of the sub-bank from the new RTL gives a
different netlist from the old (23,760 cells, synthesized in a folder of its
own), so the sub-bank's layout of this pass, built from the RTL before the fix,
no longer matches the RTL and was stopped in its ECO. The data path does not
read the changed module.

Sub-bank, on the RTL before the fix
-----------------------------------

The rebuild from ``e078ed2`` reproduced the third pass's figures closely:

.. list-table::
   :header-rows: 1

   * - figure (flow)
     - ts-p3
     - ts-p4
   * - routed setup
     - +17.3 ps
     - +22.3 ps
   * - routed hold
     - +3.0 ps
     - +3.0 ps
   * - detailed-route violations
     - 0
     - 0
   * - ECO hold buffers
     - 45
     - 46 (stopped while routing)
   * - cells, SLVT share
     - 24,500, 21.7%
     - 24,444, 21.7%

Bench and mutants
-----------------

The bench cases for the survivors of ts-mut-3 pass at every level (sign-off
tool with --only bench, 16 of 16 items at ``tag_subbank``, ``data_path`` and
``llc_top``). The CI's mutant check at the top (CI trial on ``e078ed2``) passed
both items and names nine survivors, among them two that the new cases were
written for: ``c_ahead`` inverted in the sub-bank (survivor 98) and
``base_shift`` stuck at 1 in the deadline unit (survivor 109). The sub-bank's
own mutant check was not run again in this pass.

Data path
---------

The data path (dp-p4, from ``e078ed2``, whose data-path RTL is unchanged by
``65dd22c``) routed with no violation. It was stopped before its ECO, so that a
sign-off run with --only could judge the routed layout in the time left
(sign-dp-p4, 8 cores):

.. code-block:: text

   PASS  placement, size, grid, macros, lvs, parasitics, corners, routing, drc
   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.008511 ns, da_rdata[122] to da_rdata_q[122]$_DFF_P_/D; 5 of 18852 endpoints miss
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 18 pins over; worst g_bank[0].u_demand_queue/_3027_/B 0.3282 ns (at most 0.32)
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row data_path:clocks: remove the row

Against sign-dp-1 of the second pass, setup improved from -11.7 ps on input
paths and -30.0 ps on output ports to -8.5 ps on five input paths, and the
slew misses fell from 147 pins to 18. Hold passes at every corner (+5.1 ps),
and the clock checks pass, so the data path's clock row was taken out of the
pending list. The ECO, which repairs exactly these two kinds of miss, has not
run on this layout. The run left out the function checks, the RTL comparison,
equivalence, crossings, power and IR drop.

Not run
-------

No partition view was written, so the top was not built, and none of the
top's fixes of this pass (slew and load repair after the scan reorder) has
run. The sub-bank has no layout of its current RTL.
