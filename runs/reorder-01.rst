Run reorder-01: scan chains reordered along the built tree
============================================================

Run reorder-01 tried the scan reorder of ``flow/scan_reorder.tcl`` on run
signoff-11's kept ``5_1_tree.odb``, on 2026-12-29. A session opened the tree
database as the tree stage does, sourced the step and wrote a reordered
copy. ``scripts/scan_hold`` counted the links on both, and
``flow/cts_repair.tcl`` then repaired the reordered copy. Every session ran
on four threads (the flow's are eight), so the repair's figures can differ
slightly from an eight-thread run.

.. list-table::
   :header-rows: 1

   * - Scan links at the tree stage (FF, placement estimate)
     - signoff-11
     - reorder-01
   * - under one leaf
     - 9,358
     - 13,932
   * - across leaves of one gate copy (worst slack)
     - 5,002 (+0.73 ps)
     - 790 (+7.99 ps)
   * - across gate copies of one tap (worst slack)
     - 0
     - 17 (+3.88 ps)
   * - across taps (worst slack)
     - 403 (-17.65 ps)
     - 24 (-2.09 ps)
   * - links under 0, 15 and 21 ps
     - 189, 2,441, 10,328
     - 1, 465, 9,273
   * - total chain length
     - 32.5 mm
     - 28.1 mm

.. list-table::
   :header-rows: 1

   * - Tree stage's repair (margins 61/21 ps)
     - signoff-11
     - reorder-01
   * - endpoints under the hold margin (RSZ-0046)
     - 11,245
     - 10,182
   * - hold buffers (RSZ-0032)
     - 12,072
     - 10,958
   * - worst hold after repair
     - -10.9 ps, RSZ-0064
     - -3.3 ps, RSZ-0064
   * - setup WNS after repair
     - +20.7 ps
     - +25.3 ps

The 24 links across taps are the fewest that the fixed chain ends allow:
each chain's first and last flop share a tap, so a chain leaves that tap
and comes back once for each other tap that it visits. The scan shift check
passed on a netlist written from the reordered copy with the rewritten
chain report (lengths 2,069 to 296 as before) and failed, once per chain, on
the placement's report.

Most remaining hold buffers sit on links under one leaf, whose slack of 11
to 21 ps lies below the tree stage's hold margin of 21 ps. The reorder alone
can't take them off; the margin decides.

Not run: the step inside a tree stage's own session (the session here read
the constraints afresh), global route, routing and sign-off.
