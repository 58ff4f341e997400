Run mutant-16: the write-back clock gate's test pin
===================================================

Mutant 16 of sign-off's draw ties the SE pin of the write-back clock gate
(``u_write_back.u_clock_gate.u_icg``) to 1, so that the unit clock never
stops. It survives all 12 bench runs. The gate is open in every core reset,
because ``unit_enable`` includes ``rst``, so the W port register loads its
source in reset in the design as well, and only an idle window outside
reset can show the mutant. Run mutant-16 looked for such a window at commit
d68eb88, with the RTL and the bench unchanged.

Sign-off's design, bench and mutants checks were run twice, each into a
folder of its own with ``-j 4``: once with ``signoff/mipgen.toml`` as
committed (patience 3), and once with a copy of it outside the repository
that differs only in ``patience = 8``. A probe bench outside the repository
ran the design and a copy with that SE pin at 1 side by side on the same
inputs, and compared every AXI output of the two at each falling edge of
``clk`` in the 12 bench runs. The probe reaches into both instances, which
the bench may not do, so it is not part of the bench.

Windows
-------

With no burst open, the W port register loads ``w_in_data`` and
``w_in_strobe`` whenever the port is free and the unit clock runs. That is
the beat being assembled from the output register of the write-back skid
buffer, which in turn loads the encoder's texel outputs. ``w_push_last``
comes from the burst plan, which is clocked by the same gated clock, so it
cannot move while the unit is idle. Data and strobes can move only if the
encoder's outputs move while the write-back clock is stopped. The encoder's
own gate opens on ``rst``, ``job_start``, ``job_abort``, ``filtered_valid``
and its busy term, and each edge steps its pipeline whether or not a texel
is valid.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Window
     - Source of the W port register
     - Mutant against design at the pins, 12 runs
   * - Between jobs, after a job that completed
     - holds. The encoder's clock stops before the write-back's, which runs
       until the last write response, and nothing opens it before the next
       ``job_start``.
     - equal
   * - Descriptor write over AHB
     - holds. Only the fabric registers change. The core takes the
       descriptor at the launch, and the write-back reads it only on
       ``job_start``.
     - equal
   * - START rejected by the descriptor checks, and a 1x1 job
     - holds. Only the sequencer's clock runs, from ``JOB_CHECK`` to
       ``JOB_FINISH``, and no ``job_start`` is issued.
     - equal
   * - Read phase before the first write
     - moves, but the write-back clock runs from ``job_start`` to the end of
       the job, because ``plan_state`` leaves ``PLAN_IDLE``, so the design
       reloads the register as well.
     - equal
   * - Abort after an error response, with no write in flight
     - moves. The abort opens the encoder's clock for one edge, which steps
       its pipeline, and the write-back clock then stops.
     - differs in 2 jobs of ``test=axi_errors``
   * - Core reset
     - moves, with both gates open in reset.
     - equal from the second edge after the release

The two jobs are ``rgba8_1027x5`` with RLAST late on read burst 6 and
``rgba16f_1024x4`` with SLVERR on beat 7 of read burst 12 under random
stalls. Both stop before their first write. In all 8 error jobs of that run
the abort reaches the units at the second ``clk`` edge after the error
response. The mutant's skid buffer takes the stepped texel at the next edge
and the W port register at the edge after that, so ``m_axi_wdata`` and
``m_axi_wstrb`` change at the fourth edge after the error response with
``m_axi_wvalid`` low. The value then holds until the next START, where the
design loads the same value. The bench's rest window between jobs opens
only once DONE has been cleared, when both values already hold, so it
passes on the mutant.

.. code-block:: text

   8979.246 ns  job_abort 1, unit clock enable 1, WVALID 0, WDATA[63:0] design 71605f87, mutant 71605f87
   8982.075 ns  job_abort 0, unit clock enable 0, WVALID 0, WDATA[63:0] design 71605f87, mutant 887d707f
   9248.944 ns  next job running,                 WVALID 0, WDATA[63:0] design 887d707f, mutant 887d707f

Why no rule was added
---------------------

A rule that catches this window holds the AW and W outputs, with AWVALID
and WVALID low, from the third ``clk`` edge after a job's first error
response, or from the second edge after its last write response if that is
later, until the next START. The probe checked it at the bench's DONE
check of each job, leaving out jobs that a core reset ended and those with
neither a write nor an error response. The design meets it in all 138 such
jobs of the 12 runs, and the mutant fails it in the two jobs above. The design breaks the rule itself, though. After each
level setup the write-back's base multiplier shifts for as many cycles as
the level height has bits, up to 14, and keeps the unit clock running. An
abort in that time lets the design reload the W port register at the same
edge as the mutant. The probe showed this with 105 jobs of 64x16384
(``rgba8_64x64`` and ``rgba16f_64x64`` with SIZE rewritten) and SLVERR on
the first read beat, at read latencies of 0 to 2 cycles, each series after a
completed job of one of seven other cases. The design and the mutant moved
``m_axi_wdata`` at the fourth edge after the error response in the same 18
jobs, with no write issued.

.. code-block:: text

   10922.769 ns  job_abort 1, multiplier 256, WVALID 0, WDATA[63:0] design 7f9e9599, mutant 7f9e9599
   10925.598 ns  job_abort 0, multiplier 32,  WVALID 0, WDATA[63:0] design 37fb357334c6351c, mutant 37fb357334c6351c

Whether the design reloads at that edge depends on the multiplier and on
the write response pulses, which no rule at the pins can name, and a rule
that starts at the fourth edge holds on the mutant. The interface
specification therefore gets no new rule and the bench no new check, and
mutant 16 remains a survivor.

Set-aside analysis
------------------

Sign-off sets a survivor aside when it shows only while a clock gate's test
pin is high and ``[[inserted]]`` holds that input at 0, which is mutant 16,
since ``scan_en`` is held at 0. It also sets one aside when it changes only
a RAM's pins while idle, which is mutant 23. Both analyses stop without a
result, under a CPU limit of 26 s, and the equivalence proofs of both
mutants stop under 20 s and leave empty logs.
The last lines of the analysis of mutant 16 at patience 3:

.. code-block:: text

   prlimit --cpu=26 --core=0 yosys-abc -c 'read_blif spread16.blif; strash; scleanup; &get; &lcorr; &scl; &put; pdr'
     2 : 0 612 805                                                          15  1182      4.72 sec
     2 : 0 620 850                                                           7  1229      4.93 sec

The run at patience 8 has the same command lines as the run at patience 3.
All 53 proofs run under ``prlimit --cpu=20`` and all 13 set-aside analyses
under ``prlimit --cpu=26``, as in run signoff-08, and the analyses of
mutants 16 and 23 again stop without a result. The sign-off help says that
patience multiplies every tool's time-out, but it does not raise these two
limits.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Run signoff-08
     - Run mutant-16, patience 3
     - Run mutant-16, patience 8
   * - Mutants over all modules
     - 25 of 30 (83.3%)
     - 25 of 30 (83.3%)
     - 25 of 30 (83.3%)
   * - Survivors over all modules
     - 0, 13, 16, 23, 24
     - 0, 13, 16, 23, 24
     - 0, 13, 16, 23, 24
   * - Control mutants
     - 18 of 20
     - 18 of 20
     - 18 of 20
   * - Bench check
     - 16 of 16 items
     - 16 of 16 items, 148 s
     - 16 of 16 items, 182 s
   * - Mutants check time
     - 297 s
     - 433 s
     - 476 s
   * - CPU limit of the proofs, of the set-aside analyses
     - 20 s, 26 s
     - 20 s, 26 s
     - 20 s, 26 s

Not checked
-----------

The windows come from reading the RTL and from the probe's 12 runs, and no
proof shows that the abort window is the only one. The design's reload at
the fourth edge was seen only in the probe's tall jobs, which are not bench
runs. In ``test=both_resets +seed=2`` the probe also saw differences inside
jobs, while both unit clocks ran, which come from the two instances taking
different random initial values and not from the mutation. The bench's rest
window between jobs, from the clearing of DONE to the next START, has no
rule of its own in the interface specification, whose Resets section gives
the rest window only after a core reset. Coverage and gate simulation were
not run.
