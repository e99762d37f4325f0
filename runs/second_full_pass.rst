Second full pass
================

The second pass through the back end, from the frozen RTL (c99593b) with the flow of commit 685f6ce and the changes
of ac3f5b9 to the global-route stage. It took every stage again from synthesis, because the grid, the scan stitching
and the layer table changed.

What changed against the first full pass
----------------------------------------

- Scan: the ring flops are found by their database names. In the first pass the stitching compared the timer's
  names with the database's, which escape bus brackets, so only the 13 ring flops without a bus index ended the first
  chain and 510 sat among core flops. This run's stitching: "Scan: 521 of the 523 ring_clk flops are scan flops"
  (the other two are the ring reset synchronizer), all at the end of the first chain.
- Clock tree (flow/cts.tcl, flow/post_cts.tcl): branches on M6 and M7 without a width rule, a buffer beside the root
  for each quarter, repeaters every 200 um, bottom groups of 40 within 120 um, tree buffers kept off the macros; the
  balance, the ring tree and the macro clocks measured on global-route parasitics. The fitted layer table
  (flow/set_rc.tcl, runs/clock_path.rst) was meant for this, but the flow names it in a variable that ORFS does not
  read, so the platform's table was used (found later, runs/clock_balance_eco.rst). The log: "Clock tree: 347 leaf buffers, 748 clock gates (509 of them
  clones) and 92 tree buffers", balance target 521.5 ps at SS, "Clock balance: 1393 delay buffers in the tree, 24
  macro clock buffers", "Ring tree: 16 delay buffers at its root" (ring arrival from 222 to 526 ps).
- Grid: store vias only on full crossings; a grid of its own over each bitmap macro.
- Repair: design rules after the tree and 20% inside the slew limit; setup only after the tree.

Runs of the global-route stage
------------------------------

Three runs of the stage decided how hold is repaired:

.. list-table::
   :header-rows: 1

   * - Run
     - What happened
   * - hold repaired on global-route parasitics (the flow's own repair)
     - 4,975 endpoints with hold misses at FF, worst -138.2 ps, total -118,797 ps. After 38 minutes the total was
       -71,500 ps with the worst endpoint unchanged, because every buffer reroutes its nets; the run was stopped.
       A trial on the same tree with the global-route parasitics written to SPEF and read back (``build/holdtest``)
       repaired in minutes but inserted 12,751 buffers and stopped at the buffer cap (RSZ-0060).
   * - hold left to the ECO stage, shift mode read on top at the end
     - The stage stopped in its hook: after reading the shift SDC on top of the func one, the timer's first update
       crashed (ORD-2018, a reference pin of an input delay that is no pin), so it wrote no database.
   * - hold left to the ECO stage, func report only
     - Routed with no overflow (27.9% of the resources used, M6 32.7%). Func at global routing: setup -92.4 ps, total
       -1,893 ps; hold -138.2 ps (not repaired). Design area 32,570 um2, 56%.

The hold misses come from the tree's spread at FF. The balance was made at SS, with delay buffers whose delay shrinks
from SS to FF more than that of the long branch wires they balance. At FF the register behind the ingress port that
the trial reported sits 72 ps after the register that the port budget's reference pin names, so the tunnel and rail
inputs miss hold by up to 78 ps on their own; about 1,050 of the 4,975 endpoints are such port registers.

Detailed routing took 33 minutes on 8 threads and ended with no violations. The ECO stage (``make eco``) then stopped
in its setup repair on the extracted parasitics::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_52459_/Y' and net '_20765_' ...

so hold was repaired nowhere in this pass, and the sign-off figures below are those of the routed design.

Sign-off
--------

``signoff run signoff/bohinj_lfs.toml -D variant=base --record`` on the routed database (runs/signoff.csv). Verdict
SIGNOFF FAIL: 23 checks passed; routing, ir and lvs failed only because their pending rows from the first pass had
nothing left under them ("remove the row"), and the rows are gone; slack, clocks and electrical are open.

.. list-table::
   :header-rows: 1

   * - Check
     - First full pass
     - Second full pass
   * - setup, func, SS
     - -85.4 ps, 412 endpoints
     - -84.0 ps, 422 endpoints (store read registers to the rail B frame CRC)
   * - hold, func, FF
     - -108.4 ps after repair, 709 endpoints
     - -133.1 ps, 2,848 endpoints, not repaired
   * - hold, shift, SS
     - -307.9 ps (ring flops stitched among core flops)
     - -130.0 ps (scan_in to a status crossing register), not repaired
   * - output hold, shift
     - -107 ps on ``ring_out_data``
     - -13.6 ps on ``ring_out_addr``, 43 endpoints
   * - port registers from the mean arrival
     - 125 ps at SS
     - 78 ps at SS, 80 ps at FF (limit 50)
   * - clock pin slew, TT
     - 75.5 ps on 782 pins
     - 91.2 ps on 786 pins (limit 60)
   * - slew, SS
     - 123 pins, worst 434 ps
     - 59 pins, worst 375 ps (limit 320)
   * - routing and lvs
     - one VDD to VSS short on M8
     - pass: no short, no open, no router marker
   * - static IR drop
     - 3.95% VDD, 4.34% VSS
     - 2.29% VDD, 2.76% VSS (limit 3%), pass
   * - DRC
     - pass
     - pass
   * - power, workload at TT
     - 181.7 mW
     - 178.7 mW (macros 135.3 mW, estimate)

The sign-off's own figures: clock arrival mean 507 ps at SS for ``clk`` and 473 ps for ``ring_clk`` (the ring tree is
now balanced to the core tree), 556 ps for ``scan_clk`` in shift; skew 200 ps; cell area 8,869 um2 at 55.8%
utilization; wire length 1.03 m.

The two path groups that the requirements name (``scripts/path_groups.tcl`` with sign-off's extraction, func):

.. list-table::
   :header-rows: 1

   * - Group
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - write bus to the sixteen store macros
     - +266.7 ps
     - -77.4 ps, 268 of 2,048
     - -132.3 ps, 924 of 2,048
   * - macro reads to the store's read registers
     - +329.8 ps
     - -49.3 ps, 19 of 1,024
     - +1.2 ps
   * - read registers to the rail A frame registers
     - -78.9 ps, 26 of 289 (frame CRC)
     - +57.8 ps
     - +19.5 ps
   * - read registers to the rail B frame registers
     - -84.0 ps, 29 of 288 (frame CRC)
     - +100.5 ps
     - +25.5 ps

The setup misses are the frame CRC after the bank read, as in the first pass (-58 and -73 ps then). The write bus
misses hold because the macro clocks, which should lead their registers by 40 ps, lag at FF for the same reason as the
registers' spread.

Own checks
----------

``make own-checks`` on the routed database, with sign-off's extraction for the clock report:

- Scan shift simulation: 8 chains of 1,302 or 1,303 flops flushed, PASS.
- Four-state reset simulation on the netlist (Icarus, resets of 8/4 and 16/8 cycles) and four random-start runs on the
  RTL (Verilator, seeds 1 to 4): PASS once the QUIET values were judged from 8 cycles after the release of ``rst_n``.
  The first run of this check failed: it judged them from a fixed 17 ns, inside the 16-cycle reset of the second run,
  where the outputs still held their reset values (3 samples). The random-start bad input still fails at every seed.
- Design figures: hold buffers 0% of cell area (none, hold was not repaired), SLVT 12.25% of cells, PASS.
- Clock report (runs/clock_report.rst): FAIL. Insertion 680.3 ps at SS, 564.1 ps at TT, 499.7 ps at FF; skew 197.5,
  196.5 and 197.2 ps; in shift 734.8 ps and 197.5 ps at SS. Every register and macro pin is timed in both modes.

What is still open, and why
---------------------------

- Hold, both modes: not repaired. It needs the ECO stage to work on the extracted parasitics; the next step is to run
  its repair without ``global_route -start_incremental`` around it (the router's incremental state is what RSZ-0074
  comes from), and to route the changed nets afterwards.
- Skew and port registers: the tree is balanced at SS only. Balance at FF as well, or with delay that scales with the
  branches' wire (shorter bottom groups, so that every branch is cell-dominated alike).
- Insertion: eight stages of 45 to 80 ps on the far path; not met by any tree tried so far (runs/clock_tree.rst).
- Clock pin slew behind the cloned gates: gates of four times the drive with up to 40 registers over 40 um.

Picture: runs/pictures/second_full_pass.png, the routed DEF.
