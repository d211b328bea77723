Dunsmuir-VCE integration notes
==============================

Dunsmuir-VCE is delivered as one hardened block, ``vce_top``, with its four
bank partitions placed inside. The chip sees only the top's pins: the update
lanes on the west edge, the memory fabric's channels at mid-height of the east
edge, and the clocks, resets, AXI4-Lite registers and test ports on the north
edge. The ports and their protocols are specified in Dunsmuir-VCE interface.
These notes list what the chip must provide around them and what it gets back.

Clocks
------

``clk`` is the core clock and runs at 800 MHz in both modes. The engine is
signed off with 40 ps of setup uncertainty in ``func`` and 300 ps in
``shift``, and the clock's jitter at the pin must fit within it.

``clk_axi_phase`` comes from the chip's 400 MHz divider. It is high in the
``clk`` cycle that ends on a rising edge of the chip's 400 MHz clock, and the
engine uses it to gate ``clk`` into ``clk_axi``. The engine's AXI ports
are then in step with the chip's 400 MHz clock. The signal must toggle in each
``clk`` cycle whenever the AXI ports are used, and it must keep toggling while
``rst_n`` or ``axi_rst_n`` is asserted, because the AXI domain keeps its clock
through a core reset and synchronizes its own reset on ``clk_axi``. The divider
must therefore not be held by the engine's core reset.

In test mode ``scan_clk`` must be exactly one eighth of ``clk`` and locked to
it, high for four ``clk`` periods and low for four, with both of its edges
within 0.3 ns of a rising ``clk`` edge at the pins. The engine samples
``scan_clk`` on the falling ``clk`` edges, 0.625 ns from the aligned edges,
without a synchronizer, and the other 0.325 ns of that half-period go to the
sampling flop and to the routes of both clocks to it (an estimate until the
generator is placed). The simplest source is the chip's
PLL with ``scan_clk`` as its reference. The duty cycle of ``clk`` must be
between 40% and 60% in test mode, because the shift phases are made from both
of its edges and an error in its high time shortens every other gap between
phases.

Shift clocks
~~~~~~~~~~~~

The engine makes five shift clocks from ``scan_clk``. Each has the period and
duty cycle of ``scan_clk``, and each rises a fixed time after its rising edge,
before the insertion delay of its own tree.

================  ============================  ====================
Shift clock       Registers                     After ``scan_clk``
================  ============================  ====================
``shift_top``     the top's own, AXI included   0.625 ns
``shift_bank0``   ``u_bank0``                   2.5 ns
``shift_bank1``   ``u_bank1``                   4.375 ns
``shift_bank2``   ``u_bank2``                   6.25 ns
``shift_bank3``   ``u_bank3``                   8.125 ns
================  ============================  ====================

A capture cycle clocks the partitions once each, in this order.

Resets
------

``rst_n`` and ``axi_rst_n`` are asynchronous, active low, and may be asserted
and released in any order and independently. Each must be held for at least the
minimum length given in Dunsmuir-VCE interface, section Resets, and the clock
of its domain must run while it is asserted. For ``axi_rst_n`` that means
``clk`` and ``clk_axi_phase``.

The memory fabric must reset its port to the engine with ``rst_n``. It
discards all outstanding requests and fills, restores its credit counts, and
must have finished when ``rst_n`` rises.

Memory fabric
-------------

The three east channels carry no ready signal, so the engine relies on the
fabric for these rules:

* It starts with the initial credit counts of Dunsmuir-VCE interface, section
  Credits, after every core reset, and never holds more.
* It sends a fill beat only while it holds a fill credit.
* It returns a request credit once it has taken the request.
* It returns a writeback credit only once the beat is visible to every later
  request of that line, and returns writeback credits in the order of the
  beats.
* It sends a fill only for a request that it has received, exactly once, as two
  beats (first, then last) carrying the request's tag. Beats of different fills
  may interleave.
* It resets its port with ``rst_n`` as described above.

The request and writeback channels may be independent inside the fabric. The
engine never requests a line whose writeback is unfinished.

Test access
-----------

``test_mode`` is held at 1 for a whole test session and at 0 otherwise. In
``func`` the test inputs are constants and ``scan_out`` is 0.

The engine retimes all ``scan_in`` and ``scan_en`` on ``shift_bank3`` and all
``scan_out`` on ``shift_top``. Both inputs are therefore delayed by the same one
``scan_clk`` period, and the tester can drive them as for a direct chain. Each
chain has one retiming bit at each end, and the chain map gives the length of
each chain with both bits counted. A chain of L bits is loaded in L ``scan_clk``
periods with ``scan_en`` high, and one period with ``scan_en`` low captures.

``scan_in`` and ``scan_en`` must be stable from 4 ns after a rising edge of
``scan_clk`` until the next rising edge. ``scan_out`` settles at most 6 ns
after a rising edge, so the tester can strobe it in the last 4 ns before the
next one. The functional ports are timed in ``shift`` against ``shift_top``
with their functional budgets, so the chip may drive them from its own scan
chains during a test.

Port timing
-----------

Each budget is the part of the clock period that lies outside the engine. It
counts from the mean arrival of the clock at the engine's registers, so the
chip must add the engine's insertion delay, which the Liberty view will give.
The minimum delay is 0 on all ports, each port is timed with a
BUFx4_ASAP7_75t_R driver and a 5 fF load, and hold is signed off at SS and FF
in both modes.

.. list-table::
   :header-rows: 1
   :widths: 20 34 12 17 17

   * - Interface
     - Ports
     - Clock
     - Input
     - Output
   * - update lanes
     - ``up_valid``, ``up_data``, ``up_ready``
     - ``clk``
     - 500 ps
     - 750 ps
   * - line requests
     - ``mem_req_*``
     - ``clk``
     - 600 ps
     - 650 ps
   * - fills
     - ``mem_fill_*``
     - ``clk``
     - 600 ps
     - 650 ps
   * - writebacks
     - ``mem_wb_*``
     - ``clk``
     - 600 ps
     - 650 ps
   * - registers
     - ``axi_*``
     - ``clk_axi``
     - 1,250 ps
     - 1,250 ps
   * - AXI phase
     - ``clk_axi_phase``
     - ``clk``
     - 500 ps
     -
   * - resets
     - ``rst_n``, ``axi_rst_n``
     - none
     - asynchronous
     -
   * - test
     - ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``
     - ``scan_clk``
     - 4 ns
     - 4 ns

The budgets of ``up_ready`` and ``clk_axi_phase`` are derived in Dunsmuir-VCE
plan, section Port budgets.

Placement and supply
--------------------

The outline is planned at 215 by 323 um and joins the locked limits at RTL
freeze. The block uses every metal layer (signals on M1 to M7, power on M8 and
M9), so chip routing must go around it.

The block has one VDD and one VSS, both always on. Its grid ends in M9 straps
under bumps at 50 um pitch over the whole outline, in columns that alternate
between VDD and VSS. On the planned outline that is four columns of six bumps.
The chip must place the block so that its bump grid falls on these straps. The
engine's static drop is signed off from the bumps inward, banks included, and
the chip's own drop above the bumps is not part of it.

Hand-off views
--------------

The Makefile builds the views from the final routed database.

================  ==========================================================
View              Contents
================  ==========================================================
GDS               ``vce_top`` with its four bank instances and the macros
LEF               outline, pins, obstructions and supply straps of
                  ``vce_top``
Liberty           timing model of ``vce_top`` for each mode, at SS and FF
netlist           Verilog of ``vce_top`` and ``vce_bank`` after scan insertion
SPEF              parasitics of both levels at each corner
SDC               one file for each mode, ``func`` and ``shift``
chain map         for each chain, its ports, partition, shift clock, length
                  and flop order
reports           timing for each mode and corner, static IR drop for each mode
================  ==========================================================

Timing at the macro pins rests on the kit's typical-only SRAM Liberty, derated
by 10%, so the Liberty view and the timing reports are estimates at those pins.

Not yet available
-----------------

No run has been made yet. The outline, the pin positions, the bump count, the
insertion delays, the power, the IR drop and the chain lengths in these notes
are estimates from the plan, and their figures will come from later runs. The
number of scan chains is fixed after the first synthesis.
