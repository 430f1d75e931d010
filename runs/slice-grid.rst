Slice power grid over the memories
==================================

The slice's first whole sign-off run failed static IR drop: 2.67% on VDD and 2.85% on VSS, both at the register file
``u_cmp.u_delay0`` near the PHY edge, while the average drop was 0.18 mV. The drop was local. The memories bring their
supplies as M4 rails, and the core's M5 straps gave each rail of a register file a single via where they happened
to cross it.

Every memory now has M5 straps of its own, 0.216 um wide, with a via on each M4 rail they cross and vias up to the M6
pins above: at a 0.864 um pitch over the register files and 1.152 um over the larger memories, which leaves about 40%
of the M5 tracks over them free for signals. The macro halo was cut to 0.4 um, since at 2 um pdngen dropped the
straps of one register file inside its neighbour's halo.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - IR drop, VDD
     - 2.67% (18.7 mV)
     - 0.41% (2.9 mV)
   * - setup WNS, routed
     - +72.5 ps
     - +63.4 ps
   * - hold WNS, routed
     - +14.5 ps
     - +11.6 ps
   * - utilization
     - 62.8%
     - 62.7%

The check was ``signoff run signoff/apg_slice.toml --only grid,power,ir,routing,drc``, which passed all five.
