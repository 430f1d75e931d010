Partition budgets against the flat timing
=========================================

``make budgets`` holds every slice copy's port paths in the flat timing (four north R0 and four south MX copies,
both levels' parasitics, both modes, SS and FF) to ``constraints/apg_slice.budgets.csv``; ``make budgets-sdc`` holds
the slice's SDC of both modes to the same table. Outside figures count from the copy's mean clock arrival; a
driver is judged as the slew at the copy's first cells behind an input against the slew that the table's driver
gives the slice alone. Slews and outside times in ps, loads in fF.

Before: main at commit 66e1549
------------------------------

Run: ``make route-slice slice-views slice-gds route-top SLICE_THREADS=4 TOP_THREADS=4`` and ``make budgets
CHECKS_THREADS=4`` in a worktree of commit 66e1549 with only ``scripts/budgets.tcl`` mended (commit 02e3fad: the
check stopped on the slice's new generated clock ``phy_clk``); results kept in
``build/checks/budgets_before_main66e1549``. The top pads hold only where it misses (``-hold_missed_only``), which
took the PHY inputs from 495.2 to 438.4 ps but not under the 380 budget. Every miss (worst copy):

=====  ================  ==========  ======  =======  =======  =======  ====  ==================
mode   ports             check       corner  budget   outside  margin   copy  pin
=====  ================  ==========  ======  =======  =======  =======  ====  ==================
func   ``rst_n``         slew        SS      BUFx4    97.0     -75.7    1     ``rst_n``
func   ``phy_*``         input_max   SS      380      438.4    -58.4    4     ``phy_dq_in[34]``
func   ``phy_*``         slew        SS      BUFx4    53.3     -36.3    7     ``phy_dq_in[34]``
func   ``cfg_*``         input_max   SS      333.333  418.1    -84.8    3     ``cfg_wdata[16]``
func   ``cfg_*``         slew        SS      BUFx4    117.7    -93.3    0     ``cfg_addr[13]``
func   ``fail_*``        input_max   SS      333.333  573.1    -239.8   6     ``fail_ready``
func   ``fail_*``        slew        SS      BUFx4    85.2     -45.8    7     ``fail_ready``
func   ``fail_*``        load        FF      10       12.7     -2.7     1     ``fail_data[121]``
func   ``ctl_phy_idle``  slew        SS      BUFx4    69.6     -39.6    7     ``ctl_phy_idle``
func   ``ctl_*``         slew        SS      BUFx4    131.5    -102.5   3     ``ctl_stop``
func   ``scan_en``       slew        FF      BUFx4    34.7     -23.1    2     ``scan_en``
func   ``scan_in*``      slew        SS      BUFx4    123.4    -106.1   3     ``scan_in[1]``
func   ``scan_out*``     load        FF      10       14.9     -4.9     1     ``scan_out[3]``
shift  ``rst_n``         slew        SS      BUFx4    97.0     -75.7    1     ``rst_n``
shift  ``phy_*``         input_max   SS      4000     4161.2   -161.2   4     ``phy_dq_in[34]``
shift  ``phy_*``         input_min   FF      0        -14.3    -14.3    7     ``phy_dq_in[37]``
shift  ``phy_*``         slew        SS      BUFx4    53.3     -36.3    7     ``phy_dq_in[34]``
shift  ``cfg_*``         slew        SS      BUFx4    117.7    -93.3    0     ``cfg_addr[13]``
shift  ``fail_*``        slew        SS      BUFx4    69.0     -29.6    5     ``fail_ready``
shift  ``fail_*``        load        FF      10       12.7     -2.7     1     ``fail_data[121]``
shift  ``ctl_*``         slew        SS      BUFx4    131.5    -102.5   3     ``ctl_stop``
shift  ``scan_en``       slew        FF      BUFx4    34.7     -23.1    2     ``scan_en``
shift  ``scan_in*``      input_max   SS      4000     4705.6   -705.6   6     ``scan_in[3]``
shift  ``scan_in*``      slew        SS      BUFx4    123.4    -106.1   3     ``scan_in[1]``
shift  ``scan_out*``     load        FF      10       14.9     -4.9     1     ``scan_out[3]``
shift  ``scan_out*``     output_max  SS      4000     6532.6   -2532.6  6     ``scan_out[2]``
=====  ================  ==========  ======  =======  =======  =======  ====  ==================

Besides these, in shift mode the flat session found no tclk path at the PHY outputs, ``ctl_phy_idle`` and
``fail_ready`` of every copy (1,520 and 16 FAIL lines): in test mode the PHY outputs are clamped and those inputs
held, so they are constant flat. The check now notes a pin that case analysis holds constant flat, as it already
noted a tied one, instead of failing on it.

Causes, from ``report_checks -through`` on the worst pins in the same flat session:

- PHY inputs: the top's port buffer (an HB1) and a hold buffer (an HB3, 92 ps at SS) between the port and the slice
  pin, and inside the slice another hold buffer; the top pads them because its route stage keeps 25 ps of hold in
  hand at the slice's pins (1,706 hold buffers at 7_route, all on ends that met hold with less than 25 ps).
- ``cfg_*`` inputs: the column register (SDFHx1, QN) drives the bus through an INVxp67, an HB1 used as a rebuffer,
  a BUFx3, a BUFx5 and another HB1 (282 ps from clock-to-output to the slice pin).
- ``fail_ready``: the fail merge decides it from the slices' ``fail_valid`` in the same cycle. The path runs from a
  slice's ``u_flog.head_valid`` out on ``fail_valid`` (283 ps after its clock, which is itself 185 ps after the copy's
  mean), through the merge's NAND2 and AOI21 and a buffer (105 ps) into the same or a neighbouring slice's
  ``fail_ready``.
- Slews: INVxp67 and BUFx2 cells of the top's repair drive the slice inputs over their wires, not a BUFx4.
- Shift mode: the top's wires from the west edge to the far copies (``scan_in``), and on ``scan_out`` a chain of
  HB1 rebuffers (about 90, 60 ps each) from a far copy to its west-edge port.
- Loads: the top's wire from a slice pin to the merge (``fail_data``) or to the west edge (``scan_out``).

After: the budgets derived again
--------------------------------

The budgets were derived from the measured paths with margin (``doc/specification.rst``, Partition budgets), and
the slice and the top were laid out again on them three times, the top each time around the slice's new views. The
figures below are from the last: ``make route-slice slice-views slice-gds route-top SLICE_THREADS=4 TOP_THREADS=4``
and ``make budgets CHECKS_THREADS=4`` on the SDC and table of the commit that adds this record; results in
``build/checks/budgets``, table in ``doc/budgets.rst``. The slice closes on the new budgets (``build/slice/7_route.rpt``:
setup WNS 25.0 ps, hold 14.7 ps, 0 electrical violations, 0 router violations); the top too
(``build/top/8_eco.rpt``: setup 5.8 ps on ``fail_ready`` into the merge, hold 20.7 ps, 0 router violations), both
passing ``scripts/flow_gate.py``. ``make budgets-sdc`` passes. ``make budgets`` still fails. Every figure with less than
25 of margin (ps, or fF for a load), worst copy:

=====  ==============  ==========  ======  ==============  =======  ======  ====  =====================
mode   ports           check       corner  budget          outside  margin  copy  pin
=====  ==============  ==========  ======  ==============  =======  ======  ====  =====================
func   ``rst_n``       slew        SS      transition 120  99.9     22.2    1     ``rst_n``
func   ``phy_*``       input_max   SS      480             466.6    13.4    4     ``phy_dq_in[62]``
func   ``phy_*``       input_min   FF      -25             -0.5     24.5    7     ``phy_dq_in[15]``
func   ``phy_*``       slew        SS      transition 90   76.8     14.4    6     ``phy_dq_in[23]``
func   ``phy_*``       load        FF      4               1.7      2.3     3     ``phy_we_n[0]``
func   ``cfg_*``       load        FF      12              10.1     1.9     1     ``cfg_rsp_err``
func   ``cfg_*``       output_max  SS      333.333         341.7    -8.3    7     ``cfg_rsp``
func   ``fail_*``      input_max   SS      540             675.7    -135.7  0     ``fail_ready``
func   ``fail_valid``  load        FF      13              12.0     1.0     0     ``fail_valid``
func   ``fail_*``      load        FF      13              13.6     -0.6    0     ``fail_data[126]``
func   ``fail_*``      output_max  SS      333.333         346.2    -12.9   1     ``fail_data[12]``
func   ``ctl_*``       input_min   FF      0               22.7     22.7    0     ``ctl_start``
func   ``ctl_*``       load        FF      10              3.2      6.8     3     ``ctl_fail``
func   ``scan_out*``   load        FF      16              10.5     5.5     2     ``scan_out[3]``
func   ``pclk``        mean_max    SS      40              19.9     20.1    7     ``mean``
shift  ``rst_n``       slew        SS      transition 120  99.9     22.2    1     ``rst_n``
shift  ``phy_*``       input_min   FF      -25             -7.6     17.4    7     ``phy_dq_in[15]``
shift  ``phy_*``       slew        SS      transition 90   76.8     14.4    6     ``phy_dq_in[23]``
shift  ``phy_*``       load        FF      10              1.7      8.3     3     ``phy_we_n[0]``
shift  ``cfg_*``       input_min   FF      0               22.7     22.7    5     ``cfg_addr[9]``
shift  ``cfg_*``       load        FF      12              10.1     1.9     1     ``cfg_rsp_err``
shift  ``cfg_*``       output_min  FF      0               13.9     13.9    4     ``cfg_rsp_rdata[28]``
shift  ``fail_*``      load        FF      13              13.6     -0.6    0     ``fail_data[126]``
shift  ``ctl_*``       input_min   FF      0               14.9     14.9    0     ``ctl_start``
shift  ``ctl_*``       load        FF      10              3.2      6.8     3     ``ctl_fail``
shift  ``scan_out*``   load        FF      16              10.5     5.5     2     ``scan_out[3]``
=====  ==============  ==========  ======  ==============  =======  ======  ====  =====================

Open, in this order:

- ``fail_ready`` (614 to 676 ps against 540 on this layout; 573.1 and 630.7 on the two before it). The budget is
  set with ``fail_valid`` (450 outside, so that the slice's own ``fail_valid`` leaves by 358 ps; 209.6 measured), and
  the slice closes at 540 with 25 ps to spare, not at the 614 to 676 ps that the merge delivers. The merge's
  combinational ready needs a register (in the merge or as a skid stage in the slice), a change of the design.
  Flat timing meets on these paths (the top's 8_eco.rpt: 5.8 ps).
- ``fail_data`` load: 13.6 fF against 13. At 14 fF and more the slice's hold buffers (HB1) before its outputs break
  the 320 ps slew limit (46 and 5 violations in two trial runs at 14 and 16 fF), so the slice cannot take the load
  measured until its route stage sizes those drivers or the top buffers the fail-data wires near the slice pins.
- ``cfg_rsp`` (341.7 against 333.3, copy 7) and ``fail_data[12]`` (346.2, copy 1) outputs: new on this layout of
  the top, within 13 ps; the two earlier layouts met them (317.0 and 324.7 at most).
- Shift mode, south copies: the flat session finds no tclk required time beyond the ``fail_data`` pins of copies 1,
  3, 5 and 7 (1,024 FAIL lines), while the north copies' are timed (282.9 ps at most). Not traced yet.
- The PHY outputs' outside figure fell from 191.1 ps (SS) on main to 23.9 ps on this layout, which is implausibly
  low for the top's 290 ps port budget and its port buffer; the tightened-table test now tightens the PHY inputs for
  that reason. Not traced yet: the figure is read from the setup required time at the slice's last cell.
- Where the top wastes time the budgets take it rather than mend it: the hold padding on the PHY inputs, the HB1
  rebuffers on ``cfg_*`` and on the ``scan_out`` routes, the INVxp67 drivers of ``ctl_start`` and ``ctl_stop``. Each
  is a change to the top's repair (flow/top), not made here.

Buffers beside the slice pins
-----------------------------

On the layouts of commit dc09bc9 (the release 1.0 layouts) ``make budgets`` still failed on 67 figures at SS and 64
at FF in functional mode, and on 1,059 and 1,064 in shift mode. The table had been derived twice from the measured
top, and what was left was of four kinds:

- Drive and load. The top reached the slices' inputs with the small buffers and inverters of its own repair over
  wires of 100 um and more (up to 122.5 ps at the first cells at SS, against 7 to 25 ps with the table's BUFx4), and
  loaded ``fail_data`` and ``fail_valid`` with its long wires to the merge (15.5 and 13.9 fF against 13).
- ``fail_ready`` 553.9 to 582.4 ps against 540, ``rst_n`` 361.9 ps against 333.3, two copies' ``fail_data`` outputs
  (365.4 ps against 333.3) and shift-mode ``scan_in[0]`` (6175.7 ps against 5500).
- In shift mode, no required time flat beyond the south copies' 1,010 ``fail_data`` pins.
- The check itself, as traced below.

Causes, traced in flat sessions of the budget check (``report_checks -through``, ``report_arrival``,
``report_constant``, ``report_disabled_edges``):

- The flat check took the latest arrival at an input over every path. At ``fail_ready`` that is a path from the
  column's idle synchronizer through ``ctl_phy_idle`` and the other copy's ``fail_valid`` and the merge (1101.6 ps
  from the clock source at ``gen_slice_1``), which the slice's constraints time over two cycles: 629.3 ps outside on
  one layout, against 472.1 ps over the single-cycle paths on the same layout.
- In shift mode ``test_mode`` holds ``ctl_phy_idle`` at 1, so every ``fail_valid`` is 0 and the merge's grants to the
  south arms are 0; the south ``fail_data`` reach no register flat. The north copies' are timed only by the merge
  registers' unconditional D check while ``scan_en`` holds their scan enable at 1, with which the SDFH cell takes
  ``SI`` alone. No register samples ``fail_data`` in shift mode, in either orientation.
- Column 0's ``fail_ready`` comes from the gap register slice's skid flag, about 125 um west, through a weak
  clock-to-output and four rebuffers.

What changed (commits efa37ab to 506a238):

- The top puts a buffer of its own beside every slice pin that switches (``flow/top/place.tcl``): a BUFx12f drives
  each input and each output drives a BUFx6f, 2,352 buffers in all; the short net and the buffer are kept out of
  repair. The stage places them itself on the free sites nearest each pin, since the legalizer, left with two
  thousand new cells among placed ones, moved all of them (up to 235 um) whenever a few had no room in its reach,
  and then 695 slew and 89 capacitance violations followed. A BUFx6f and then a BUFx8 at the inputs left the first
  cells 1 to 3 ps slower than a BUFx4 from an ideal edge (7.3 against 6.5 ps at FF, 17.3 against 14.3 at SS): the
  top's long wires give these buffers 90 to 106 ps edges at SS. A BUFx12f, a third faster at these loads, is
  faster than that reference at SS and within 1.5 ps of it at FF.
- The gap register slice's skid flag stands in column 0, beside the node it gives ready to
  (``flow/top/floorplan.tcl``).
- The fail link's output registers get a pclk leaf of their own, balanced like every group (``flow/top/cts.tcl``).
  On the west end's leaf they came about 40 ps (FF) after the mean, and with the pin buffers shift-mode hold from
  ``fail_ready`` missed by 13.3 ps at five ends behind one hold buffer that the ECO could not mend without breaking
  their setup. Left with no delay towards the slices, the leaf set the flat pclk skew at 172.3 ps (SS, against 120);
  balanced, it gives 87.4 ps.
- The ECO stage gives each hold end that its repair leaves a delay cell of its own where setup allows, and lists the
  ends that still miss.
- The check counts single-cycle arrivals: the late arrivals leave out the paths from inputs that the slice's
  constraints time over two cycles (``ctl_phy_idle``), while the early ones keep every path. An output with no
  required time flat passes as not timed only when it has one with the mode's case analysis taken off, so that the
  case analysis is shown to cut it; otherwise it fails (``tests/test_budgets.py`` adds a false path through one such
  pin and sees it fail). The slew at the first cells is held to the budget's driving cell fed by the same input edge
  as the top's last cell, from the slice alone's sweep of that edge (0 to 150 ps); the count of inputs slower than
  the cell from an ideal edge is noted beside it.
- The table was derived again on the top with the pin buffers (``doc/specification.rst``, Partition budgets):
  ``rst_n`` 400 ps, ``cfg_*`` inputs 525, ``fail_data`` outputs 370, every spine-edge output load 10 fF;
  ``fail_ready`` keeps 540.

Figures. Run: ``make route-slice slice-views slice-gds route-top`` and ``make clock-flat ir-flat budgets
CHECKS_THREADS=8`` in a work tree at commit 506a238 (the slice closes at setup +21.8 ps and hold +14.3 ps, the top
after its ECO stage at +20.4 ps and +13.0 ps). ``make budgets`` passes at SS and FF in both modes on all eight copies.
Worst margin of each check over the copies, both modes and both corners (ps, or fF for a load):

=====  ===============  ==========  ======  =======  =======  ======  ====  =====================
mode   ports            check       corner  budget   outside  margin  copy  pin
=====  ===============  ==========  ======  =======  =======  ======  ====  =====================
func   ``rst_n``        input_max   SS      400      367.9    32.1    6     ``rst_n``
func   ``phy_*``        input_max   SS      480      449.3    30.7    7     ``phy_dq_in[3]``
func   ``cfg_*``        input_max   SS      525      463.8    61.2    2     ``cfg_wdata[11]``
func   ``fail_*``       input_max   SS      540      459.8    80.2    0     ``fail_ready``
func   ``fail_*``       output_max  SS      370      304.5    65.5    0     ``fail_data[124]``
func   ``fail_valid``   output_max  SS      450      346.9    103.1   0     ``fail_valid``
func   ``ctl_*``        input_max   SS      380      298.8    81.2    7     ``ctl_stop``
func   ``phy_*``        input_min   FF      -25      -6.9     18.1    7     ``phy_dq_in[47]``
shift  ``phy_*``        input_min   FF      -25      -15.4    9.6     7     ``phy_dq_in[47]``
shift  ``scan_in*``     input_max   SS      5500     4956.4   543.6   7     ``scan_in[0]``
func   ``fail_*``       load        FF      10       5.5      4.5     0     ``fail_data[124]``
func   ``phy_*``        load        SS      4        1.4      2.6     0     ``phy_ce_n[0]``
func   ``cfg_*``        slew        FF      BUFx4    6.3      0.9     3     ``cfg_wdata[19]``
func   ``phy_*``        slew        FF      BUFx4    4.7      1.9     2     ``phy_dq_in[63]``
=====  ===============  ==========  ======  =======  =======  ======  ====  =====================

The alignment of the copies' means with the top's lies within -6.8 and +19.0 ps (C = 40). ``doc/budgets.rst`` has
every row.

Not checked, or weak:

- Nineteen inputs at FF are up to 1.5 ps slower at the first cells than the BUFx4 from an ideal edge gives the slice
  alone; the check notes them, and holds them to the BUFx4 fed by their own edge.
- The north copies' shift-mode ``fail_data`` figures come from a check that guards nothing in that mode (above).
  The project has no capture-mode constraints (``scan_en`` 0 on ``tclk``), so no mode times ``fail_data`` into the
  merge registers on ``tclk``.
- Each new top layout moved the figures by up to 40 ps (``cfg_*`` inputs read 475.5, 496.4, 502.5 and 463.8 ps on
  four layouts), so the thinner margins above may not survive a change to the top.

Layouts of c3cf3c2 (release 1.2)
--------------------------------

The top's buffers beside the slice pins now stand at sites fixed by rule before global placement (slices by index,
pins by name, the free site nearest each pin), and are wired after the top's electrical repair. A first version wired
them before that repair too; the repair then saw only the BUFx12f's input at the end of each long wire, no longer the
slice pin's own slew limit, and five ``cfg_wdata`` inputs met edges of 152 to 162 ps at the buffer's input, beyond the
0 to 150 ps that the slice alone's sweep covers (``make budgets``, FAIL at SS in functional mode). A scan output whose
port lies at the west edge lost its buffer in that version, and three copies' ``scan_out`` loads read 10.1 to 10.6 fF
against 10. Both are mended in the version that was built.

On the clean-checkout ``make signoff`` of c3cf3c2, ``make budgets`` passes on all eight copies in both modes at SS and
FF; the least margin is 0.8 ps (slew at ``cfg_wdata[17]`` of copy 3 at FF), and the slices' means lie within 13.2 ps
(SS) and 11.9 ps (FF) of the top's. At FF, 12 input pins over the eight copies see a slower edge than the budget's
BUFx4 gives the slice alone from an ideal edge, and are held to the BUFx4 fed by their own edge, as before.
``doc/budgets.rst`` has every row with its margin (``make budgets-table`` on that build).

Base with spares: the PHY inputs' hold padding held to the budget
-----------------------------------------------------------------

On the base with spares ``make budgets`` failed one figure: functional mode, SS, ``phy_*`` inputs, copy 7 (MX)
``phy_dq_in[4]`` at 504.4 ps against 480 (margin -24.4). On the layouts of release 1.3 the least margin of that row
at SS was 4.0 to 6.9 ps in copies 4 to 7 and 38.2 ps in copies 0 to 3.

Cause, from ``report_checks -through`` on the routed top (8_eco with its SPEF, both modes) and on its tree stage:

- The east copies' pclk comes about 23 ps after the west copies' (flat means +16 to +19 ps from the top's against
  -6 ps), and in shift mode the top's reference register stands about 20 ps earlier against the slices than in
  functional mode. So the east copies' PHY inputs miss hold in shift mode at FF before padding, and every one of
  them takes a delay cell (HB2xp67 or HB3xp67), while the west copies' take none.
- At ``gen_slice[7]`` ``phy_dq_in[4]`` the tree stage's hold repair (``-hold_margin 15``, placement estimates) put an
  HB4xp67 (50.1 ps at FF, 126 ps at SS). Hold there comes from the ``shift_fast`` scene: 34.4 ps with the cell on the
  estimates, so about -16 ps without it; functional mode at FF reads 23 ps more. On the routed top the pin has
  47.0 ps of hold in ``shift_fast`` with the cell, so about -3 ps without it.
- The top's own setup at that pin, against the slice's Liberty, kept 99.0 ps: the Liberty leaves about 130 ps more
  than the budget, and hold repair spends only setup slack.

Fix (``flow/top/budget_bound.tcl``, sourced by ``flow/top/cts.tcl``, ``route.tcl`` and ``eco.tcl``): before each hold
repair, each PHY input port's max input delay is raised, in the layout session only, by what the slice's Liberty allows
beyond the budget row (480 ps from the copy's mean, read from the table) less 15 ps. The copy's mean is the pin's late
pclk arrival plus the slice's ``min_clock_tree_path``; on the routed base the slack so read is 3 to 5 ps over the flat
margin. The constraints are read again after the repair, so reports and sign-off's SDC are unchanged. On the rebuilt
top the pin's cell is an HB3xp67, and every other PHY input keeps its cell; the east copies' 134 HB3xp67 pads (this
pin's too) now stand between the port and the top's HB1xp67 input buffer rather than after it.

Run: ``make route-top top-gds TOP_THREADS=8`` (tree, route and ECO stages again; the slice unchanged), then ``make
budgets clock-flat channels-top vt-top scan-sim-top gate-top``. Results in ``build/checks/budgets``. Every figure
passes at SS and FF in both modes on all eight copies. The PHY input rows, least margin (ps) over the copies:

==============  ======  =======================  ========================  ==================
check           corner  release 1.3              base with spares, before  after
==============  ======  =======================  ========================  ==================
func max        SS      4.0 (copy 4)             -24.4 (copy 7)            11.6 (copy 5)
func max        SS      38.2 (copies 0 to 3)     38.1 (copies 0 to 3)      37.5 (copies 0 to 3)
func min        FF      23.5 (copy 6)            not run                   33.0 (copy 7)
shift min       FF      14.2 (copy 6)            not run                   24.8 (copy 7)
==============  ======  =======================  ========================  ==================

The east copies' max margins at SS moved from 2.6 to 4.7 ps (copies 4 to 6) to 11.6 to 13.5 ps with the same cells,
from the HB3xp67 pads' new place ahead of the input buffer. The least margin of ``make budgets`` over all rows is 0.6 ps (slew at
``cfg_wdata[19]`` of copy 3 at FF; 0.8 ps in release 1.3). The top after its ECO stage: setup +14.1 ps, hold +14.4 ps
(+13.1 and +14.8 before), flow gate PASS; ``make clock-flat`` passes (flat setup 11.2 ps at SS, hold 8.4 ps at FF,
pclk skew 79.3 ps at SS); channels (10.368 um), SLVT share (3.8%) and the top's scan shift (36 chains, 64 idle
PHY ports held) pass.

Open: the margin is held only on the PHY inputs, whose ports drive the slice pins; the other inputs with top-side
padding (``cfg_*``, ``ctl_*``, ``rst_n``, ``fail_ready``) are not bounded by their rows during hold repair. The east
copies' late pclk, the cause of the padding, stays.
