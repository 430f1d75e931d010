Metal revision 1: the functional change as a metal-only ECO
===========================================================

The figures come from the clean-checkout ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` of 314e826, which
built the base with spares (the slice's 189 spares in seven groups, the top's 236 in eight), signed it off, made the
ECO on it and signed the ECO off (build folders ``build/eco/slice``, ``build/eco/top``; sign-off runs
``build/signoff/apg_slice_eco`` and ``build/signoff/evora_apg_eco``). The slice's patch, gates and shape counts are
byte for byte those of the first trial on the same slice; the top's base was rebuilt since, and its figures below
are this run's.

The change
----------

The patches in ``eco/`` (``make eco-src`` applies them to ``build/eco/src``) change two things:

- ``apg_slice``: a DUT's ``FAIL_COUNT`` counts only the compares in which it failed while its ``DUT_EN`` bit was
  set. ``apg_cmp`` gets one register a DUT, ``dut_count_q <= dut_fail & dut_en`` with the synchronous reset, and the
  fail counters step on it in place of ``dut_fail_q``.
- ``evora_apg``: ``ID`` reads 0xA9C51100 + ``N_SLICES`` (``SPINE_ID_CODE`` with bit 8 set, the metal revision).

How the ECO is made
-------------------

``make eco`` runs, at each level, the slice first:

1. synthesis of the patched RTL with the base's own script and settings (``tools/synth.tcl``,
   ``tools/synth_top.tcl`` with the ECO's slice view), into ``build/eco/syn/``; registers keep their names;
2. the base's setup slack at every pin (``flow/eco/slacks.tcl``);
3. the patch (``scripts/eco_patch.py``): the base's final netlist with its spares against the new netlist, by
   register name. Both are simulated on random patterns (three uniform blocks and five weighted ones) and on
   patterns justified back to the sources for every net that the random ones never toggle; every net gets a
   signature. A register only in the new netlist takes the nearest spare register, and its D is built from spare
   gates on base nets of the same signature. A register whose next state differs is first rewired (one pin of its
   cone moved to another net), then patched as x OP h at one pin of its cone with one spare gate (the pin with the
   most base slack among the cheapest), and only then given a copy of its cone. Each decision is checked by
   simulating the whole patched base against the new netlist at every register, output and macro input, on the
   search's patterns and on a second set, and the result again on 16,384 patterns of a third seed;
4. the stage (``flow/eco/slice_eco.tcl``, ``flow/eco/top_eco.tcl``): the base's routed database, an incremental
   global route around the edits, the touched nets' wires destroyed, detailed routing with the base's layers and
   pinned threads, extraction, the changed paths' timing before and after. The stage fails on a router violation or
   on any cell added, moved, resized or removed, or a net whose pins changed without an edit;
5. the level's own final checks, abstract, timing views (one session a corner) and GDS from the ECO's checkpoint;
6. the shapes changed per layer (``scripts/eco_layers.py``).

Cones found
-----------

.. list-table::
   :header-rows: 1

   * - level
     - points that differ
     - new registers
     - changed registers
     - patch
   * - apg_slice
     - 124 (4 new, 120 of the 128 counter bits; the 8 upper bits differ only in states that the patterns reach
       rarely, and follow from the same edit)
     - ``u_cmp.dut_count_q[0..3]``
     - ``u_cmp.fail_count[*]`` (their clock gates' enables)
     - 4 spare registers; their D from existing nets: ``_06197_ & _12472_`` and the like (the compare cycle's
       fail of the DUT, with reset, and its enable); 4 rewires, one pin a DUT, each moving the counters' enable
       from ``dut_fail_q``'s output to the spare register's (``_14774_/A2``, ``_14712_/A2``, ``_14751_/A2``,
       ``_14727_/A1``); a rewire of the buffer that also feeds ``dut_failed`` was refused by the check
   * - evora_apg
     - 1
     - none
     - ``u_axil.rdata_q[8]``
     - one AND2 at ``_10854_/C`` of the read-data mux, h the existing net ``_06011_`` (the ID read's select);
       found only through the directed patterns, as the address decode never toggles on random ones

New gates and the spares that took them
---------------------------------------

Distance: Manhattan, from the spare's origin to the load (the register or gate pin that the new gate drives; for
a spare register, the mean place of the base cells that feed it and that it feeds).

.. list-table::
   :header-rows: 1

   * - level
     - gate
     - spare
     - master
     - group
     - distance (um)
   * - slice
     - register ``dut_count_q[0]``
     - ``spare_cmp_dff_0``
     - SDFHx1_ASAP7_75t_R
     - cmp
     - 27.0
   * - slice
     - register ``dut_count_q[1]``
     - ``spare_cmp_dff_1``
     - SDFHx1_ASAP7_75t_R
     - cmp
     - 11.9
   * - slice
     - register ``dut_count_q[2]``
     - ``spare_flog_dff_0``
     - SDFHx1_ASAP7_75t_R
     - flog
     - 32.7
   * - slice
     - register ``dut_count_q[3]``
     - ``spare_flog_dff_1``
     - SDFHx1_ASAP7_75t_R
     - flog
     - 34.0
   * - slice
     - AND2, D of ``dut_count_q[0]``
     - ``spare_cmp_and2_0``
     - AND2x2_ASAP7_75t_L
     - cmp
     - 1.6
   * - slice
     - AND2 as NAND2 and inverter, D of ``dut_count_q[1]``
     - ``spare_cmp_nand2_0``, ``spare_cmp_inv_0``
     - NAND2x1, INVx1 (L)
     - cmp
     - 0.2, 2.6
   * - slice
     - AND2, D of ``dut_count_q[2]``
     - ``spare_flog_and2_0``
     - AND2x2_ASAP7_75t_L
     - flog
     - 0.5
   * - slice
     - AND2 as NAND2 and inverter, D of ``dut_count_q[3]``
     - ``spare_flog_nand2_0``, ``spare_flog_inv_1``
     - NAND2x1, INVx1 (L)
     - flog
     - 0.8, 2.1
   * - top
     - AND2 at ``_10854_/C``
     - ``spare_axil_and2_1``
     - AND2x2_ASAP7_75t_L
     - axil
     - 20.0

The compare group holds two spare registers, so two of the four new registers went to the fail logger's group,
33 um away; the plan's group beside the counters holds none free of the kind.

Layers and shapes changed
-------------------------

Shapes of the signal wiring that differ from the base, per layer: a wire segment or patch is a shape on its layer,
a via a shape on its cut and on both its metals, as sign-off's frozen check reads the layers. The components (every
cell, fill included) and the supplies are the base's at both levels.

.. list-table::
   :header-rows: 1

   * - layer
     - apg_slice removed
     - apg_slice added
     - evora_apg removed
     - evora_apg added
   * - M1
     - 62
     - 72
     - 4
     - 5
   * - V1
     - 62
     - 72
     - 4
     - 5
   * - M2
     - 262
     - 311
     - 14
     - 26
   * - V2
     - 92
     - 112
     - 3
     - 9
   * - M3
     - 220
     - 316
     - 15
     - 37
   * - V3
     - 35
     - 78
     - 4
     - 12
   * - M4
     - 119
     - 221
     - 6
     - 38
   * - V4
     - 40
     - 64
     - 0
     - 10
   * - M5
     - 138
     - 208
     - 0
     - 40
   * - V5
     - 29
     - 43
     - 0
     - 10
   * - M6
     - 46
     - 65
     - 0
     - 27
   * - V6
     - 0
     - 0
     - 0
     - 8
   * - M7
     - 0
     - 0
     - 0
     - 12
   * - V7 to M9
     - 0
     - 0
     - 0
     - 0
   * - nets rerouted
     - 26
     - 
     - 4
     - 

Untouched: V6 to M9 at the slice (which routes up to M6), V7 to M9 at the top. M1 changes only where a V1 via
lands on a cell pin. The changed nets run up to M6 at the slice and to M7 at the top, so this ECO costs the masks
M1 to M6 (slice) and M1 to M7 (top). With these lists as ``[frozen] layers`` the frozen check passes at both levels
(12 of 12 items at the slice, 10 of 10 at the top; runs ``build/signoff/eco_slice_layers_try`` and
``eco_top_layers_try`` of scratch copies of the configurations); a list with M1 fails on the V1 vias' landings.

Timing on the changed paths
---------------------------

The flow's timing on its own extraction, before (base) and after, worst over the changed ends (the counters' D
pins and their clock gates' enables at the slice, ``u_axil.rdata_q[8]/D`` at the top), in ps.

.. list-table::
   :header-rows: 1

   * - level, ends
     - setup SS before
     - setup SS after
     - hold FF before
     - hold FF after
   * - slice, 120 counter D pins
     - 28.9
     - 28.9
     - 34.1
     - 34.1
   * - slice, 20 clock-gate enables
     - 66.3
     - 64.6
     - 92.0
     - 92.0
   * - slice, 4 spare registers' D
     - 
     - 121.5
     - 
     - 62.5
   * - top, ``u_axil.rdata_q[8]/D``
     - 73.4
     - 1.5
     - 101.7
     - 101.7

Level figures: slice setup WNS 21.0 ps and hold 8.4 ps before and after (flow); top setup WNS 14.1 ps before and
1.5 ps after, hold 14.4 ps. At the top the changed end is the read-data register behind the response FIFO's
crossing (``set_max_delay`` of one pclk period), whose path carries two hold delay cells (118 ps at SS); the AND2
and its 20 um of wire add 72 ps there. The flat timing of both levels reads +1.5 ps on the same end
(``make own-checks-eco``), sign-off +12.8 ps.

Sign-off
--------

Both ECO configurations, in the record run (``SIGNOFF PASS`` at each):

.. code-block:: text

   SIGNOFF PASS apg_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS evora_apg_eco: 31 passed; not applicable: antenna, faults, record

- frozen: base_layers, clock_tree, pins, pin_order, outline and the untouched layers (V6 to V9 at the slice, V7 to
  V9 at the top) show 0 changes; cells added, removed, resized and moved 0 at both levels; 26 nets rerouted at the
  slice, 4 at the top.
- equiv against the patched RTL's synthesis: 6 of 6 items at each level.
- slack: slice setup +20.5 ps (``rst_n`` to ``u_cmp.read_q[40]``, base +22.1), hold +5.5 ps (base +5.3); top setup
  +12.8 ps on the changed end (``u_axil.u_rsp_fifo.mem_q[1][34]`` to ``u_axil.rdata_q[8]``, base +21.8 elsewhere),
  hold +15.0 ps (base +14.8).
- mutants of the patched RTL: slice 30 of 30 and 20 of 20; top 27 of 30 and 19 of 20. The top's survivors are in
  logic that the change leaves alone (the return stack's reset, a column's idle synchronizer, the register bus's
  ``line_idx_q`` reset, the ``ISSUE_COUNT`` saturation) and survive in the base's run too.
- ``make own-checks-eco``: every own check passes on the ECO's layouts (scan chains with the four spare registers in
  use off the chains, shift through all chains, SLVT, utilization 62.7%, floorplan, DRC deck, spares, reset runs,
  eqcheck against the patched RTL, channels, budgets, flat timing and clock, IR at 0.7 V and 0.63 V, load table).
- Repeat: the slice's stage run again on the same inputs gives its DEF byte for byte, and a second ``make eco``
  redoes no stage.

Weaknesses
----------

- Changed registers are found by simulation: a change that no pattern shows is missed (here 8 upper counter bits
  were not seen, and mended only because they share the edit). Directed patterns cover nets that never toggle,
  not conditions that are merely rare; sign-off's equivalence check is the proof.
- New logic is built from nets matched by signature on the patterns; each choice is checked on a second pattern
  set and the result on a third, not proved.
- The patch knows slack only at the pins of the base; the delay of its own gate and wire is not estimated, so the
  top's change left 1.5 ps in the flow.
- The router may use any layer up to the base's top layer for a changed net, so the ECO touches every mask from M1
  to the top routing layer.
- A trial outside this release routed the changed nets on M2 to M4 only (a per-net layer range) and held every
  other net's wiring. At the top the masks above M4 then stayed as they were, but the changed end fell to -4.8 ps
  in the flow and +7.0 ps at sign-off; at the slice M5 and M6 still changed where the rewired nets lost their old
  branches. It is not in this release.
