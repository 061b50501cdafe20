Runs
====

Each row is a run that decided something. Timing is func mode at the slow corner
(1.08 V, 125 C) with 5% derates and the specification's uncertainties, on estimated
wires before the clock tree for placement runs, and sign-off's extracted timing for
the routed runs. Hold is over both corners. Area is the standard-cell area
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

   * - route-12
     - GDS, sign-off subset
     - +0.655
     - 0.000
     - +0.031
     - 1 gcell edge, 2 tracks
     - 0
     - 0.890
     - `routing.rst`_
   * - whole-1
     - whole sign-off (failed on netlist names)
     - +0.655
     - 0.000
     - +0.031
     - 1 gcell edge, 2 tracks
     - 0 (drc pass)
     - 0.890
     - `signoff.rst`_
   * - subset-2
     - sign-off subset on the final layout
     - +0.655
     - 0.000
     - +0.030
     - 1 gcell edge, 2 tracks
     - 0
     - 0.890
     - `signoff.rst`_

.. _first-synthesis.rst: first-synthesis.rst
.. _placement.rst: placement.rst
.. _routing.rst: routing.rst
.. _signoff.rst: signoff.rst
