Tenrec-MIPGEN interface
=======================

You control the engine from the fabric over AHB-Lite, and it reads and
writes memory over an AXI4 manager port on the core clock. This document
gives every port and register, the order of events wherever two requests
can meet on one register or resource, and what each reset does.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, also the AXI port's reset
   * - ``hclk``
     - in
     - 1
     - 
     - fabric clock, 2.0 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - fabric reset, active low, released synchronously to ``hclk``
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - subordinate select
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - byte address; bits 1:0 are ignored
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - only bit 1 (NONSEQ or SEQ) starts a transfer
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - must be 2 (word)
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - the previous transfer ends in this cycle
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - low only in the first cycle of an ERROR response, high from the first ``hclk`` edge of reset
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - ERROR (1) or OKAY (0)
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - read data
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - level interrupt, the AND of STATUS.DONE and CONTROL.IRQ_ENABLE in the same cycle
   * - ``m_axi_arvalid``, ``m_axi_arready``
     - out, in
     - 1, 1
     - ``clk``
     - read address handshake
   * - ``m_axi_araddr``, ``m_axi_arlen``
     - out
     - 40, 8
     - ``clk``
     - beat-aligned address (bits 4:0 are 0), beats minus one (0 to 15)
   * - ``m_axi_rvalid``, ``m_axi_rready``
     - in, out
     - 1, 1
     - ``clk``
     - read data handshake
   * - ``m_axi_rdata``, ``m_axi_rresp``, ``m_axi_rlast``
     - in
     - 256, 2, 1
     - ``clk``
     - read data, response, last beat of a burst
   * - ``m_axi_awvalid``, ``m_axi_awready``
     - out, in
     - 1, 1
     - ``clk``
     - write address handshake
   * - ``m_axi_awaddr``, ``m_axi_awlen``
     - out
     - 40, 8
     - ``clk``
     - beat-aligned address, beats minus one
   * - ``m_axi_wvalid``, ``m_axi_wready``
     - out, in
     - 1, 1
     - ``clk``
     - write data handshake
   * - ``m_axi_wdata``, ``m_axi_wstrb``, ``m_axi_wlast``
     - out
     - 256, 32, 1
     - ``clk``
     - write data, byte strobes, last beat
   * - ``m_axi_bvalid``, ``m_axi_bready``
     - in, out
     - 1, 1
     - ``clk``
     - write response handshake
   * - ``m_axi_bresp``
     - in
     - 2
     - ``clk``
     - write response
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - 
     - scan shift enable and test mode, 0 in function
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - 
     - chains 0 to 6 on ``clk``, chain 7 on ``hclk``

The AXI port has no ID signals, so it uses one read ID and one write ID.
Bursts are INCR of full 32-byte beats (AxSIZE and AxBURST take their
defaults), at most 16 beats, and never cross a 4 KiB boundary. Every AXI
output comes from a register, and the VALID and READY outputs then pass the
reset gate (see Resets). ``m_axi_rlast`` is checked against the burst
length. A mismatch is taken as a read error, and the burst still ends after
ARLEN+1 beats.

Registers
---------

Registers are 32 bits wide at word addresses. Only word transfers are
accepted. A transfer with ``ahb_hsize`` other than 2 gets an ERROR response
and changes nothing. Reads of addresses not listed return 0, and writes to
them are ignored, both with OKAY. Writes to CAPABILITY and to the read-only
bits of STATUS are ignored with OKAY, also while BUSY is 1.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - SRC_BASE_LO
     - RW
     - source base, bits 31:0
   * - 0x04
     - SRC_BASE_HI
     - RW
     - bits 7:0: source base, bits 39:32
   * - 0x08
     - SRC_PITCH
     - RW
     - bits 19:0: source row pitch in bytes
   * - 0x0C
     - SIZE
     - RW
     - bits 14:0 width, bits 30:16 height of level 0
   * - 0x10
     - FORMAT
     - RW
     - bits 2:0: format code
   * - 0x14
     - DST_BASE_LO
     - RW
     - destination base, bits 31:0
   * - 0x18
     - DST_BASE_HI
     - RW
     - bits 7:0: destination base, bits 39:32
   * - 0x1C
     - CONTROL
     - RW
     - bit 1 IRQ_ENABLE
   * - 0x20
     - STATUS
     - RO, W1C
     - bit 0 BUSY, bit 1 DONE (write 1 to clear), bits 7:4 ERROR of the last job
   * - 0x24
     - CAPABILITY
     - RO
     - bits 3:0 LANES (1 in this build), bits 31:16 0x4D47
   * - 0x28
     - START
     - WO
     - any write starts a job; reads 0

Unused bits read 0 and are not stored. All registers reset to 0 on
``hresetn``, except STATUS.BUSY, which follows the job (see Resets).

Job control
~~~~~~~~~~~

A write of START while STATUS.BUSY is 0 starts a job. START has an address
of its own, so that the response to it follows from the address phase. The
descriptor registers are copied into a launch register, and STATUS.BUSY
reads 1 from the next cycle. BUSY falls only when the job has completed
and the core has gone idle, at the ``hclk`` edge at which the job sets
STATUS.DONE and ERROR, and ``irq`` rises then if IRQ_ENABLE is 1. That edge
comes at most 20 ``hclk`` cycles after the last AXI response of the job, or
at most 22 ``hclk`` cycles after START for a job that makes no AXI transfer
(a rejected job or a 1x1 level 0). Both bounds assume that ``clk`` runs at
least twice as fast as ``hclk``, as the rated clocks do. A new START may be
written from the interrupt handler, because BUSY reads 0 once the job has
set DONE.

.. list-table::
   :header-rows: 1

   * - ERROR
     - Meaning
   * - 0
     - the chain was written
   * - 1
     - width or height is 0 or above 16384
   * - 2
     - SRC_BASE, SRC_PITCH or DST_BASE is not a multiple of 32, or SRC_PITCH is less than the row (width times bytes)
   * - 3
     - FORMAT is above 4
   * - 4
     - a read response was SLVERR or DECERR, or RLAST was wrong
   * - 5
     - a write response was SLVERR or DECERR
   * - 6
     - the core was reset during the job

Several faults are reported by the lowest code. With FORMAT above 4 the
row length is undefined, so the pitch is not compared with it. A rejected job (codes 1 to
3) writes nothing. After codes 4 to 6 the contents of the destination are
undefined. The engine does not check that the source and the destination
overlap, nor that the chain stays below 2^40.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - write of a descriptor register or of START while BUSY is 1
     - ERROR response, nothing changes
   * - CONTROL written while BUSY is 1
     - OKAY, IRQ_ENABLE is updated
   * - a descriptor write in the data phase right behind START
     - ERROR (BUSY is checked in the data phase and already reads 1)
   * - START while DONE is set
     - the job starts, and DONE stays set until it is cleared or the next completion
   * - STATUS read in the cycle after START
     - BUSY reads 1
   * - write of 1 to STATUS.DONE in the cycle in which a job completes
     - DONE stays set (the completion wins)
   * - a job completes while ``hresetn`` is asserted
     - the completion is consumed silently; DONE and ``irq`` stay 0, and BUSY reads 1 until the core is idle
   * - ``rst_n`` falls while a job's completion crosses to ``hclk``
     - one completion, with ERROR 6 or the job's own code
   * - tail buffer read and write of one word in one cycle
     - the write is done first, and the read waits a cycle
   * - read of a level row whose write response is outstanding
     - the read request is held until the response returns
   * - R or B beats that arrive while ``rst_n`` is asserted
     - not accepted (READY is 0); ``rst_n`` must be asserted with the interconnect's reset of the port
   * - an error response in mid-burst
     - the burst is still taken to its end, outstanding bursts are finished, then the job completes. A new write burst can still appear on AW up to the second ``clk`` edge after the error response, and a new read burst on AR only up to the edge of the error response itself. Requests already held in the AR and AW port registers and skid buffers (up to three reads and one write) still leave the block. W beats made up to the second ``clk`` edge after the error response keep their strobes, and every later beat has zero strobes. Up to three of them can still wait in the W output register and skid buffer at that edge.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Leaves alone
   * - ``hresetn``
     - 3 ``hclk`` cycles
     - registers, DONE, ERROR, ``irq``, AHB state
     - a running job, the launch register and the handshakes with the core
   * - ``rst_n``
     - 5 ``hclk`` cycles and 3 ``clk`` cycles, with both clocks running
     - the whole core, both AXI channels, the handshakes with the fabric
     - the descriptor registers, IRQ_ENABLE, and DONE and ERROR unless a job is pending

While ``hresetn`` is low, transfers are ignored. ``ahb_hreadyout`` is high
from the first ``hclk`` edge at which ``hresetn`` is low, because the
response state has a synchronous reset. In the first cycle of the reset,
before that edge, it still shows the response of the transfer in its data
phase (low in the first cycle of an ERROR), with its read data, but a write
in that data phase is ignored. The first transfer after the release is
accepted. A job that was running goes on, BUSY reads 1 until it ends, and
its completion after the reset sets DONE as usual (or is consumed silently
while the reset is still low).

When ``rst_n`` falls, the AXI VALID and READY outputs fall in the same
cycle, and no handshake completes at the pins until the reset has been
released. A job that was pending or running completes with ERROR 6 and
raises ``irq``, and it never runs after the reset. DONE and ERROR 6 are set
within 4 ``hclk`` cycles of ``rst_n`` falling, while BUSY still reads 1, and
a START from the interrupt handler gets ERROR until the core has left reset.
While the core is in reset, as seen from ``hclk``, BUSY reads 1 and a START
gets ERROR. BUSY reads 0 only after the core has left reset. The minimum
length of ``rst_n`` covers two ``hclk`` synchronizer stages, the withdrawal
of the launch request, and the core's own synchronizer. The first AXI
transfer after release can be issued in the third ``clk`` cycle.

The core leaves reset at the second rising edge of ``clk`` after ``rst_n``
rises. From that edge until the next START that passes the descriptor
checks, every AXI output holds the value that it takes at that edge, and
``m_axi_arvalid``, ``m_axi_awvalid`` and ``m_axi_wvalid`` stay low. This
holds whatever state the core had before the reset.
