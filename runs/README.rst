Runs
====

Each row is a run that decided something. Timing is func mode at the slow corner
(1.08 V, 125 C) with 5% derates and the specification's uncertainties, on estimated
wires before the clock tree. Hold is over both corners. Area is the standard-cell area
without the ten macros (1.393 mm2).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - synth-lanes8
     - synthesis
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - 0.788
     - `first-synthesis.rst`_
   * - synth-lanes6
     - synthesis
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - 0.737
     - `first-synthesis.rst`_
   * - place-1
     - detailed placement
     - -0.902
     - -3.837
     - -0.645
     - not run
     - not run
     - not recorded
     - `placement.rst`_
   * - place-2
     - detailed placement
     - +0.161
     - 0.000
     - -0.646
     - not run
     - not run
     - 0.877
     - `placement.rst`_

.. _first-synthesis.rst: first-synthesis.rst
.. _placement.rst: placement.rst
