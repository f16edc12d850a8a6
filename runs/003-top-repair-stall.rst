003: the top's placement stalls in repair
=========================================

With ``scan_en`` held during global placement (the fix of run 002), the top
went through its first timing-driven iteration and the routability phase,
and then sat for 23 minutes in the repair of the second timing-driven
iteration before it was stopped. A stack trace of the running process:

.. code-block:: text

   est::EstimateParasitics::estimateWireParasiticSteiner
   est::EstimateParasitics::updateParasitics
   rsz::RepairDesign::repairNet
   rsz::RepairDesign::repairDriver
   rsz::RepairDesign::repairDesign
   rsz::Resizer::findResizeSlacks
   gpl::TimingBase::executeTimingDriven

The largest signal nets of the scan netlist were ``scan_en`` (10,225 pins,
held constant and skipped) and ``scan_tie_low`` (10,130 pins), the tie net
that holds every SI low until the chains are stitched. The flow split that
net into one tie cell a load only after global placement, so repair met it
whole, spread over 800 um, and re-estimated its Steiner tree after each
buffer. At the slice the same net has 4,352 pins and was repaired in
seconds.

The same log showed what the placer's congestion estimate makes of the top:

.. code-block:: text

   [INFO GPL-0042] Number of overflowed tiles: 238961 (62.60%)
   [INFO GPL-0056] Minimum observed routing congestion: 1.2719
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

The four slices cover 63.2% of the core, and their abstract blocks M1 to M6
over all of it, so every tile over a slice counts as overflowed however the
cells move. Routability-driven placement can only inflate cells against
that figure.

Fixes: the scan stage splits the tie nets with ``repair_tie_fanout`` and
leaves the new ties unplaced, so that global placement puts each beside its
load; the top places without the routability mode, and its bands are judged
by the global router after placement. The slice keeps the mode, since its
estimate covers real rows.

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - after the fixes (run 005)
   * - stage reached
     - global placement (stopped after 30 min)
     - placement
   * - largest tie net (pins)
     - 10,130
     - 1
