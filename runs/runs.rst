Runs
====

Each run that decided something has a record beside this table. Timing is
at SS in func from the placed database, with estimated wires and ideal
clocks, so hold is only indicative until the clock tree is built. The top's
figures leave out the paths inside the slices. Area is OpenROAD's design
area (cells, taps and macros, the slices counting as macros at the top), and
utilization is that area over the core. Overflow is the global router's
total after placement. No run has been routed yet, so there is no DRC
count.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - utilization
   * - `001 <001-slice-first-placement.rst>`_
     - slice
     - placement
     - +51.5
     - 0
     - -0.8
     - 0
     -
     - 9,733
     - 51%
   * - `002 <002-top-rebuffer-stop.rst>`_
     - top
     - global placement (stopped)
     -
     -
     -
     -
     -
     -
     -
   * - `003 <003-top-repair-stall.rst>`_
     - top
     - global placement (stopped)
     -
     -
     -
     -
     -
     -
     -
   * - `004 <004-slice-placement.rst>`_
     - slice
     - placement
     - -6.1
     - -12.1
     - +22.3
     - 0
     -
     - 9,672
     - 51%
   * - `005 <005-top-placement.rst>`_
     - top
     - placement
     - +148.6
     - 0
     - +18.8
     - 0
     -
     - 88,321
     - 73%
