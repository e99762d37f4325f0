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
   * - buffer space from count, set images after the register
     - 6
     - 46,512
     - 29,745
     - -74.0
     - -31,708
   * - filter output per rail
     - 6
     - 45,698
     - 29,707
     - -167.0
     - -51,651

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
burst derivation now states. The next run moved the worst path to the filter's set image and its output register,
both loaded through a select driven by the late decision. Both now register each rail's candidate every cycle and
choose after the register. The run after that read -167 ps, with the worst path from one buffer's head sequence through
the filter's compare and decision into the other buffer's head register, and about 700 failing endpoints, all in the
receive subsystem. Between runs the worst path moves by up to 90 ps with placement alone.

Setup repair at placement
-------------------------

The flow repairs setup only after the clock tree, so every figure above is before any repair. A trial
``repair_timing -setup`` on the last placed database, with placement parasitics, read::

    [INFO RSZ-0094] Found 693 endpoints with setup violations.
    [INFO RSZ-0051] Resized 109 instances: 29 up, 0 up match, 0 down, 80 VT
    [INFO RSZ-0040] Inserted 11 buffers.
    wns max 0.00
    tns max 0.00

So the receive paths close with a few SLVT swaps, and the placement stage now runs this repair before detailed
placement is legalized again. The CI flow run from a clean checkout then read, in its placement log::

    0* |  ... | -166.439 |    -1759.2 |   -52809.7 |    703 | u_receive.u_filter.head_fresh\[0\]$_SDFF_PP0_/D
    final | ... |    0.192 |        0.0 |        0.0 |      0 | u_transmit.u_framer.u_rail_a.tx_crc\[29\]$_DFF_P_/D
    [INFO RSZ-0051] Resized 185 instances: 44 up, 0 up match, 0 down, 141 VT
    max displacement            0.7 u

The same run stitched 8 chains over all 10,422 scan flops and passed the floorplan and scan check (53.5% utilization
with taps at the start, 1.1988 to 1). The flow's stage report of detailed placement is written before this hook, so it
still shows the figure before repair. The SLVT share after the repair is 7.8% of cells.

The early sign-off run on this database first failed because the stitched chains made ``scan_in`` reach flops in the
functional mode, where the SDC gave it only a false path, which then matched no path. The ports now carry an input
delay in that mode, with a budget in the sign-off configuration, and the early run passes.

Not checked in these runs: clock tree, routing, hold and the fast corner.
