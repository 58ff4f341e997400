Run place-05: scan inputs buffered before the resizer lists its drivers
=========================================================================

Run place-05 ran the placement stage (``flow/place.tcl``) from run
signoff-11's ``3_pdn.odb`` on 2026-12-29, with the scan input buffers made
before ``buffer_ports`` and each chain begun at its end nearer its scan
input. It ran on four threads (the flow's are eight). The unchanged stage,
run the same way, gave run signoff-11's figures exactly.

In run signoff-11 the buffers were added by database edits after the
stitch. The resizer marks its list of drivers stale only after its own
buffer moves, so ``repair_design`` never visited those eight nets. The net
from ``scan_in[6]`` ran 420 um to its chain's first flop at 73.4 fF and
1,163 ps of slew; ``repair_timing`` kept it as its worst endpoint and only
sized its driver up. In a fresh session ``repair_design`` buffers the same
net at once (three BUFx16f, +96.8 ps).

.. list-table::
   :header-rows: 1

   * - Placement
     - signoff-11
     - place-05
   * - setup WNS, TNS
     - -50.9 ps, -50.9 ps
     - +101.0 ps, 0.0 ps
   * - setup target (-47 ps)
     - missed
     - met
   * - slew violations
     - 3 (the SI pins of chains 4 to 6)
     - 0
   * - ``scan_in[6]`` slack
     - -50.9 ps
     - +161.2 ps
   * - cells, SLVT share
     - 109,961, 1.1%
     - 110,052, 1.6%

Every chain still runs from its ``scan_in`` to its ``scan_out`` (a trace of
the database against ``scan_chains.rpt``), with the same lengths and the
same 18 links between gates. Moving the chain ends lowered the ``scan_out``
slack of chains 3 to 6 by up to 23 ps (chain 5 at +123.8 ps).

Not run: the tree stage and later stages on this placement.
