Rail pins towards the clock pin
===============================

The ``clk`` pin sits at the south-west corner (x = 1.5 um on the south edge), and the pin script spreads the four
rail groups of 359 pins each over the whole north and east edges. The rail port registers therefore sit up to about
480 um of Manhattan distance from the clock pin, against an insertion limit of 350 ps. This trial packed the rail
groups towards the clock pin's end of each edge, on the same edges and layers, to see whether the tree's longest reach
gets shorter and what placement makes of it. Timing figures rest on the typical-only macro views and are estimates.

The change
----------

The rail pins were placed at a fixed step of four tracks (0.192 um on M5 and on M4) from the clock pin's end of their
edge, instead of being spread over the edge. On the north edge rail A receive starts 4 um from the west corner and
rail A transmit follows. On the east edge rail B receive starts 4 um from the south corner and rail B transmit
follows. The order of the groups, the order of the bits and the layers are unchanged. Both groups of an edge then
take 137.7 um, from 4.1 um to 141.8 um along the edge.

What was run::

    make place BUILD=build/pin_build/trial FLOW_CORES=4    # trial pin script
    make place BUILD=build/pin_build/base FLOW_CORES=4     # unchanged pin script

The baseline is the placed database of the main flow folder (``build/flow/.../3_place.odb``). Its stamps match the
committed inputs, and the rebuild on 4 threads gave the same floorplan and global placement databases byte for byte
and the same figures below. The trial's synthesized database is identical to the baseline's. The figures were read
from each ``3_place.odb`` with a short OpenROAD script that is not in the repository, and from the flow's placement
logs. The floorplan and scan check passes on both databases.

The flow's placement steps read the platform's layer table, and the project's own table (``flow/set_rc.tcl``) is not
sourced there. With the platform's table our script reproduces the log's -0.61 ps exactly. The same database reads
-85.8 ps with the project's table, so both are given.

Results
-------

Distances are Manhattan, from the ``clk`` pin to the clock pin of each of the 10,426 flops (macros left out). The rail
port registers are the 2,216 flops in ``u_receive.u_rail_a``, ``u_receive.u_rail_b``,
``u_transmit.u_framer.u_rail_a`` and ``u_transmit.u_framer.u_rail_b``. Slacks are setup at SS in the ``func`` mode
with placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline
     - Trial
   * - Rail A receive pins, M5, north (um)
     - 4.2 to 134.6
     - 4.1 to 72.8
   * - Rail A transmit pins, M5, north (um)
     - 134.9 to 265.3
     - 73.0 to 141.8
   * - Rail B transmit pins, M4, east (um)
     - 112.5 to 220.5
     - 73.0 to 141.8
   * - Rail B receive pins, M4, east (um)
     - 4.1 to 112.2
     - 4.1 to 72.8
   * - Smallest pin step, north / east (pitches of 0.048 um, script floor 2)
     - 7 / 6
     - 4 / 4
   * - Pins per um, north / east
     - 2.75 / 3.32
     - 5.22 / 5.22
   * - Free pin-layer tracks per pin, north / east
     - 7.2 / 6.3
     - 3.8 / 4.0
   * - All flops, max / 99th percentile / median (um)
     - 479.8 / 461.7 / 240.8
     - 473.6 / 457.6 / 222.0
   * - Rail port flops, max / 99th percentile (um)
     - 479.8 / 455.1
     - 422.5 / 408.4
   * - ``u_receive.u_rail_a``, max / 99th percentile (um)
     - 354.2 / 345.9
     - 311.9 / 295.7
   * - ``u_receive.u_rail_b``, max / 99th percentile (um)
     - 408.1 / 398.8
     - 398.5 / 394.9
   * - ``u_transmit.u_framer.u_rail_a``, max / 99th percentile (um)
     - 463.1 / 459.9
     - 400.3 / 393.2
   * - ``u_transmit.u_framer.u_rail_b``, max / 99th percentile (um)
     - 479.8 / 478.1
     - 422.5 / 413.3
   * - Farthest flops
     - ``u_transmit.u_framer.u_rail_b.tx_seq``, then filter images and lookup words, at (259 to 265, 214 to 219)
     - filter images and lookup words at (255 to 265, 207 to 218)
   * - Farthest macro clock pin (um)
     - 456.7, bitmap bank 3 at (249.0, 209.3)
     - 456.7, the same
   * - Setup WNS / endpoint TNS before repair, flow log (ps)
     - -91.9 / -31,611, 634 endpoints
     - -110.0 / -2,261, 210 endpoints
   * - Setup WNS / TNS after repair, flow log (ps)
     - -0.61 / -0.79
     - -1.28 / -1.28
   * - Setup WNS / TNS, project layer table (ps)
     - -85.8 / -4,936, 382 endpoints
     - -70.9 / -11,418, 567 endpoints
   * - Worst slack at ``rail_a_tx_*`` / ``rail_b_tx_*``, flow table (ps)
     - 189.7 / 167.2
     - 94.6 / 128.6
   * - Worst slack at ``u_receive.u_rail_a`` flops, flow table (ps)
     - 60.4
     - 8.0
   * - Global placement, iterations / final overflow
     - 1,858 / 0.099
     - 2,060 / 0.099
   * - Routability, final weighted congestion / best seen
     - 1.567 / 1.413
     - 1.672 / 1.506
   * - Last routability pass, overflow / tiles over / top 0.5%
     - 789 / 3.21% / 1.50
     - 941 / 3.51% / 1.62
   * - Routability inflation
     - +41.3%
     - +45.1%
   * - HPWL after global placement (um)
     - 757,513
     - 832,890
   * - HPWL after detailed placement and repair (um)
     - 788,218
     - 860,469
   * - HPWL of nets on rail ports / other nets on rail port flops / rest (um)
     - 22,891 / 70,385 / 683,189
     - 20,861 / 108,359 / 717,996

Both global placements end with the same message::

    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

The tree's longest reach did not get shorter. The farthest flops are the filter's images and lookup words beside the
bitmap macros in the north-east corner, and the bitmap clock pins themselves are 456.7 um away in both runs. The
macros and the filter stay where they are, so the longest distance fell by only 6 um. The rail port flops came 47 to
57 um nearer, but some of them stay near the hub (``u_transmit.u_framer.u_rail_b.tx_crc[13]`` at (214.5, 209.6)).
The port nets got shorter, while the other nets on the rail port flops, which reach the hub and the store, grew by
38,000 um, and the total HPWL by 9%. Congestion and inflation rose, and the rail margins fell by 39 to 95 ps. The
repaired WNS is the same in both. The WNS before repair moves by up to 90 ps between placements (trial netlist
record), so it decides nothing here.

Verdict
-------

We do not keep the change. The tree's reach is set by the hub, which the pin script does not move, and the trial
costs wire length, congestion and port margin for a gain of 6 um at the far end. Moving the bitmap macros and the
filter nearer the clock pin is a floorplan change and was not tried.

Had it been kept, the chip would have to put the rail A framer's 718 pins against x = 4.1 to 141.8 um of the block's
north edge on M5, and the rail B framer's against y = 4.1 to 141.8 um of its east edge on M4, both at 0.192 um. The
north-east corner would then carry no rail pins. Chip routing cannot pass over the block, so a framer that does not sit
against these spans would need its 718 signals jogged in the channel beside the block. The pin groups table of the
integration notes and the abstract would change with it.

What was not run
----------------

- No clock tree, global routing or detailed routing on either database. The pin density is judged from the track
  count and the global placement's congestion estimate only, and the congestion was not located on the die.
- Only setup at SS with placement parasitics. Hold, the fast corner and the shift mode were not timed.
- No sign-off and no early sign-off run. The floorplan and scan check was run on both placed databases.
- One step (four tracks) was tried. A tighter or looser packing was not.
