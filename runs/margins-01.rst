Run margins-01: tree and global-route repair at the new hold margins
======================================================================

Run margins-01 judges the hold margins set from run signoff-09's drift
before the final run used them. It ran the tree stage's repair
(``flow/cts_repair.tcl``) and the global-route stage (``flow/grt.tcl``) on
run signoff-09's ``5_1_tree.odb``, in clones at commits 3b7f325 (trial 1)
and 69e3e44 (trial 2), on 2026-12-28, with the thread count set to 4 in the
clone's ``flow/settings.tcl`` (the flow's is 8), so figures can differ from
an 8-thread run by small amounts. Run signoff-09 (margins 53/18 and 40/14 ps
of setup/hold at tree and global route) is the reference.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-09
     - trial 1
     - trial 2
   * - Margins at tree, setup/hold
     - 53/18 ps
     - 58/23 ps
     - 58/21 ps
   * - Tree stage: endpoints under the hold margin
     - 6,787
     - 12,791
     - 11,141
   * - Tree stage: hold buffers
     - 8,532
     - 13,521
     - 11,992
   * - Tree stage: worst hold after repair
     - +12.7 ps (margin met, the worst at the SRAM inputs)
     - -14.8 ps, RSZ-0064, at ``u_tail_buffer.u_word0.u_macro/wd_in[60]``
     - -16.4 ps, RSZ-0064, the same pins
   * - Tree stage: setup WNS
     - +40.0 ps
     - +27.7 ps
     - +27.6 ps
   * - Tree stage: cells, utilization
     - 120,082, 55.6%
     - 125,071, 56.5%
     - 123,542, 56.2%
   * - Global route: margins, setup/hold
     - 40/14 ps (24 at the SRAM inputs)
     - stopped
     - 44/17 ps (27 at the SRAM inputs)
   * - Global route: hold buffers, worst hold
     - 193, +13.7 ps
     - -
     - 949, +15.9 ps (margin met)
   * - Global route: setup WNS, overflow
     - +22.1 ps, 0
     - -
     - +21.1 ps, 0
   * - Global route: cells
     - 120,294
     - -
     - 124,508

At 23 ps the tree stage took in nearly twice the endpoints, most of them
scan links, and its hold repair stopped with RSZ-0064 before the tail
buffer's SRAM inputs reached zero. Trial 1 was stopped at global route, and
its margin was not adopted. At 21 ps the tree stage stopped the same way on
the same pins, and the global-route stage then met its hold margin
everywhere, the SRAM inputs included, with 949 buffers. The setup lost at
the tree stage (about 12 ps) was recovered at global route to 1 ps of run
signoff-09's. Trial 2's margins are those of commit 69e3e44 and the final
run.

Why the tree stage's hold repair leaves the SRAM inputs short at 21 and
23 ps but not at 18 ps was not analysed. The endpoints whose drift set the
hold margins are about ten scan links into
``u_hfilter.u_credit_queue.entry`` (run signoff-09's drift up to 21.7 ps at
the tree stage and 17.2 ps at global route, against 12.9 ps and 13.4 ps for
the next group); why they lose that much hold between the stages and
sign-off was not analysed either.
