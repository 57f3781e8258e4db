Integration notes
=================

``hasel_dsc`` is delivered as one hard macro, an L-shaped block with a notch
at its north-east corner for the display engine's output formatter. It was
planned at about 440 x 220 um with a notch of about 225 x 100 um. Its size
follows the partition's synthesized area, and at the first synthesis it comes
out at about 757 x 289 um with a notch of about 526 x 102 um (see
*Hasel-DSC specification*, Floorplan). It holds four placed copies of the
partition ``port_engine`` and 20 SRAM macros, and it is routed on M1 to M7.
These notes give what the chip must provide and what it gets. The ports and
registers are specified in *Ports and registers*, the design in *Hasel-DSC
specification*.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 22 14 26 38

   * - Clock
     - Period
     - Source
     - Requirement at the block pin
   * - ``clk_core``
     - 1.111 ns
     - SoC PLL
     - 30 ps of setup uncertainty, 8 ps of hold, taken by the block
   * - ``clk_pix``
     - 3.922 ns
     - display engine
     - asynchronous to every other clock
   * - ``tx_clk0`` to ``tx_clk3``
     - 2.469 ns
     - PHY ``p``
     - 50% duty cycle, and the block's insertion delay is at most 350 ps, the
       PHY's round-trip allowance
   * - ``pclk``
     - 10 ns
     - APB fabric
     - asynchronous to every other clock

All clock groups are asynchronous to each other, and so are the four
transmit clocks. ``fwd_clk<p>`` is an output, ``tx_clk<p>`` inverted inside
the block. The tree inside the block holds ``clk_core`` to 100 ps of skew and
600 ps of insertion delay.


Resets
------

Every reset is active low, may be asserted at any time without a clock, and
is released through synchronizers inside the block. Resets may be asserted
and released in any order. Each must be held for at least its minimum length
while the clocks of its crossings run, because the synchronizer chains are
flushed by those clocks.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Reset
     - Minimum length
     - Note
   * - ``rst_core_n``
     - 20 ns (2 ``pclk`` cycles)
     - APB stays usable, and the block fetches the last committed parameters
       again after it
   * - ``rst_pix_n``
     - 7.84 ns (2 ``clk_pix`` cycles)
     - empties the input FIFOs
   * - ``rst_tx<p>_n``
     - 4.94 ns (2 ``tx_clk`` cycles)
     - PHY ``p`` sends idle words while it is held
   * - ``rst_apb_n``
     - 20 ns (2 ``pclk`` cycles)
     - clears the registers, so software must commit a parameter set before
       any pixel is taken

After the resets, software writes the parameter set, then ``CTRL`` with
``commit`` and ``enable`` set. Until the commit has reached the core every
``pix<p>_ready`` is low.


PHY interface
-------------

Each port drives ``phy<p>_data[15:0]``, ``phy<p>_ctrl[1:0]`` and
``fwd_clk<p>``. The 18 data and control outputs change at the falling edge of
``fwd_clk<p>`` and arrive within 25 ps of it at the block pins, at SS and FF.
The PHY samples at the rising edge of ``fwd_clk<p>``, half a period later.
With the PHY's 500 ps setup and 500 ps hold, the routes from the block pins
to the PHY may use 649.5 ps of the setup side and 701.5 ps of the hold side,
less the duty-cycle error of ``tx_clk<p>``. Those routes must match within
each port, because the block keeps the port's pins aligned only at its own
boundary. The measured offsets and slacks of every port are in the per-port
table of the sign-off run.


Port budgets
------------

==========================================  ====================================
Ports                                       Input and output delay
==========================================  ====================================
``pix<p>_*``                                1.76 ns of ``clk_pix``
``apb_*``                                   5.0 ns of ``pclk``
``phy<p>_*``                                within 25 ps of ``fwd_clk<p>`` falling
every other port                            half the period of its clock
every port in ``shift``                     5 ns
==========================================  ====================================

Every input is timed with a ``BUFx4_ASAP7_75t_R`` driver and every output
with a 10 fF load.


Pins
----

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Pins
     - Edge
   * - ``phy<p>_*``, ``fwd_clk<p>``, ``tx_clk<p>``, ``rst_tx<p>_n``
     - south, below partition ``p``, ports 0 to 3 from west to east
   * - ``pix0_*``, ``pix1_*``
     - west edge of the notch
   * - ``pix2_*``, ``pix3_*``
     - south edge of the notch
   * - ``clk_pix``, ``rst_pix_n``
     - corner of the notch
   * - ``apb_*``, ``pclk``, ``rst_apb_n``, ``clk_core``, ``rst_core_n``
     - west
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - west


Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``, with straps on M7
over the whole block that the chip's grid connects to. The block's static IR
drop is within 3% of the supply from its pins, 1.0% inside each partition and
2.0% in the top, so the chip's grid must deliver the supply at the block's M7
pins. The SRAM macros draw 4 mW in each partition and 30 mW in the top, taken
as 2 mW per 128 x 64, 1.5 mW per 64 x 64 and 3 mW per 256 x 128 macro. The
logic's power at the workload's activity is open until the testbench's
workload run and the power check report it.


Test
----

Scan uses ``scan_en``, ``test_mode``, ``scan_in[47:0]`` and
``scan_out[47:0]``. In ``shift`` every clock pin is driven at 10 ns,
``scan_en`` and ``test_mode`` are 1, the clock gates are open, and every
reset synchronizer follows its reset pin. Each chain holds one clock domain
and at most 700 flops. Bits ``9p+7`` to ``9p`` are partition ``p``'s
``clk_core`` chains and bit ``9p+8`` its ``tx_clk`` chain, bits 44 to 36 the
top's ``clk_core`` chains, bit 45 its ``clk_pix`` chain and bits 47 and 46
its ``pclk`` chains. In ``func`` both ``scan_en`` and ``test_mode`` must be
0.


Views
-----

The block is handed over with, for each level, its GDS, LEF abstract,
Liberty timing model for the slow and the fast corner, gate-level netlist,
SPEF from the routed layout, and SDC for ``func`` and ``shift``. ``make
views`` builds them. The flow runs through placement at present, so it writes
only the partition's LEF and Liberty, from the placed database. SRAM figures
rest on the kit's abstract, typical-only macro views and are estimates.
