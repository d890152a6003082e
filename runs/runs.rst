Run table
=========

Each row is one flow run of the whole block. Slack figures are OpenROAD's at
the slow corner (ss, 1.60 V, 100 C, 5% derate, 0.375 ns setup uncertainty),
with ideal clocks before the clock tree. Hold is judged only once a tree
exists. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - GR overflow
     - DRC
     - cell area (um2)
     - utilization over the L
     - record
   * - 1
     - ``HEAD_DEPTH`` 4, first full RTL
     - detailed placement
     - -2.13
     - -70.04
     - --
     - --
     - --
     - 707,741 (cells) + 1,810,240 (macros)
     - 48.4%
     - run_01_first_placement.rst
   * - 2
     - ``HEAD_DEPTH`` 2, R arrival stage (commit 383a1b5)
     - detailed placement
     - -0.83
     - -18.10
     - --
     - --
     - --
     - 651,895 (cells) + 1,810,240 (macros)
     - 45.7% after global placement, 47.4% after repair
     - run_02_r_arrival_stage.rst
