Trial netlist: synthesis and placement
======================================

These runs took the first complete RTL through synthesis, floorplan and detailed placement in ASAP7 at the slow
corner (SS, 0.63 V, 100 C), with 5% derates, 30 ps setup uncertainty, ideal clocks and placement parasitics. They
decided the CRC structure, ``EB_DEPTH`` and two RTL changes. Figures with macros rest on the typical-only macro views
and are estimates.

Serial CRC at the floorplan
---------------------------

The first synthesis wrote the CRC-32 as a bit-serial loop. With ideal clocks and no wires the floorplan report read::

    wns max -875.50
    clk period_min = 1875.50 fmax = 533.19

The worst path ran from a rail input's first CRC stage through about 60 cells to the elastic buffer's count. ABC's area
script had kept the loop as a chain of 136 XOR steps per bit. We rewrote the CRC functions as masked parities of the
start value and the message, with masks built at elaboration, and checked them against the bit-serial form on 2,000
random words and against the standard check value (0x0376E6E7 for "123456789"). A 272-bit CRC is now 9 levels deep in
Yosys, and the floorplan slack became 0.

Cell count and EB_DEPTH
-----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - ``EB_DEPTH``
     - Cells after synthesis
     - Cell and macro area (um2)
     - Placed WNS (ps)
     - Placed TNS (ps)
   * - masked CRC
     - 4
     - 41,534
     - 29,024
     - -97.0
     - -4,045
   * - depth set
     - 6
     - 44,021
     - 29,476
     - -71.9
     - -13,022
   * - any gap shrinks
     - 6
     - 44,987
     - 29,586
     - -127.4
     - -52,932

One buffer word costs about 834 cells across both rails, against the plan's 2,000, because the words are plain
registers behind clock gates. At depth 4 the block came to 41,534 cells, so we set ``EB_DEPTH`` to 6, the value in 2 to
6 nearest to 50,000. Scan replaces flops one for one and adds no cells.

Filter decision on the buffer enables
-------------------------------------

After the filter's gap list was changed so that any open gap shrinks when its first sequence arrives, the worst path at
placement ran from a bitmap macro's read data (240 ps with the 10% macro derate) through the seen-bit test and the
filter's decision into the elastic buffer's pop, and from there into the buffer's space test and the write enables of
its 48 slot clock gates::

    Startpoint: u_receive.u_filter.u_bitmap.g_bank[1].u_sram.u_macro
    Endpoint: u_receive.u_buffer_b.tail_slot[3]$_SDFFE_PP0P_
      1069.18 data time arrival
       941.76 data time required
      -127.42 slack (VIOLATED)

The buffer had credited the head leaving in the same cycle, so that a full buffer could still take a frame. We now
judge space from the registered count alone. That costs one entry of absorbed burst, which the specification's loss
burst derivation now states. The next placement run gives the result.

Not checked in these runs: clock tree, routing, hold and the fast corner.
