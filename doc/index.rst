Bohinj-LFS
==========

Bohinj-LFS is the link-failover path switcher of the dual-rail PCIe-over-optical rack extension chip. It carries one
tunneled x8 link over two optical rails and keeps the link up when a fiber is cut.

.. list-table::
   :header-rows: 1

   * - Document
     - Content
   * - Bohinj-LFS specification
     - Design, data flow, sizes and margins, floorplan, clocking, power grid and verification plan
   * - Bohinj-LFS interface
     - Ports, registers and behaviour at the boundary, the contract for verification
   * - Bohinj-LFS integration notes
     - What the chip must provide: clocks, resets, supply, fiber timers, decapsulator duties, hand-off views
   * - Bohinj-LFS model checking
     - Murphi models of the link protocol and the filter pipeline, and what they found
   * - Bohinj-LFS design review
     - Faults found in the plan and the link protocol, with their fixes and the runs that cover them
