Pending-table size
==================

``PENDING_ENTRIES`` was set once, from the first synthesis of the full RTL at
four sizes. Each run used the synthesis script of the flow with only the
parameter changed, at the slow corner with the tightened libraries. The
throughput column is the testbench's ``test=workload`` run (seed 1) on the RTL
built at that size.

.. list-table::
   :header-rows: 1

   * - Entries
     - Cells
     - Flops
     - Cell area (um2)
     - Workload retired per kcycle
     - Reference model ceiling
   * - 32
     - 43,802
     - 9,995
     - 6,386
     - not run
     - not run
   * - 40
     - 47,997
     - 10,971
     - 7,046
     - 530
     - 628
   * - 48
     - 53,061
     - 11,947
     - 7,715
     - 627
     - 728
   * - 56
     - 58,113
     - 12,923
     - 8,394
     - not run
     - not run

Forty entries come nearest the planned 48,000 cells, but the workload then
retires 530 requests per thousand cycles against the goal of 600. RETRY
responses rise from 578 to 1,068 in the same window, because the table runs
full at a fill delay of 40 cycles (the plan's estimate asks for 35 + 0.14 T =
41 entries, and the reference model's 99.9th percentile for 51). The design
therefore keeps 48 entries, the smallest measured size that meets the goal,
at 53,061 cells, 10.5% above the planned count and within the sign-off ceiling.

Each entry costs about 630 cells, of which 122 are flops, so the size follows
the entry count almost linearly (5,000 cells per eight entries).
