Integration notes
=================

The processor carries four copies of ``mipgen``, one beside each copy
engine on the cluster spine. Each copy is the same hard block with its own
AHB-Lite subordinate, AXI4 manager port and interrupt. This note lists what
you must provide around the block and what you can rely on at its edges.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - What you must provide
   * - ``clk``
     - the core clock, 943 ps, driven into the west edge
   * - ``hclk``
     - the fabric clock, 2.0 ns, asynchronous to ``clk``
   * - ``rst_n``
     - asserted together with the interconnect's reset of this AXI port,
       for at least 5 ``hclk`` and 3 ``clk`` cycles with both clocks running
   * - ``hresetn``
     - released synchronously to ``hclk``, straight from the fabric's reset
       synchronizer, for at least 3 ``hclk`` cycles

``rst_n`` must never be asserted alone while the interconnect still holds
transactions of this port, because AXI4 cannot recover a burst that is lost
in flight. ``hresetn`` may be asserted alone at any time, and a running job
goes on. ``hresetn`` is timed as an ``hclk`` input with the AHB-Lite input
budget of 1.0 ns, and it reaches only flops inside the block.

AXI4 manager port
-----------------

* There are no ID signals. Reads and writes each use a single ID, so
  responses must return in order on each channel.
* Every burst is INCR of full 256-bit beats, at most 16 beats, and never
  crosses a 4 KiB boundary. AxSIZE, AxBURST, AxCACHE, AxPROT and AxLOCK are
  absent and take their AXI4 defaults.
* The W beats of a burst can reach the port before its AW, which AXI4
  allows, but never those of the next burst. A burst starts only once every
  earlier write address has been taken, so W leads AW by 16 beats at most.
* Up to 16 read bursts can be outstanding.
* Reads of a level that the engine has just written are issued only after
  the write responses of the rows they cover have returned. The
  interconnect must therefore not answer a write before it is visible to a
  later read from the same manager.

AHB-Lite subordinate and interrupt
----------------------------------

The subordinate decodes 12 address bits, and your decoder drives
``ahb_hsel``. Only word transfers are accepted. ``irq`` is a level in the
``hclk`` domain and stays high until software writes 1 to STATUS.DONE or
clears CONTROL.IRQ_ENABLE.

Test
----

``scan_en`` and ``scan_mode`` must be held at 0 in function. In shift mode
both clocks carry the 200 MHz shift clock. Chains 0 to 6 are clocked by
``clk`` and chain 7 by ``hclk``, and every chain inverts, because the scan
flops have only an inverted output.
