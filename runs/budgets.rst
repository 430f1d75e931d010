Partition budgets against the flat timing
=========================================

The first ``make budgets`` ran on the layouts of the slice (sources of commit 6aaa317) and the top (commit 2ddf470),
with the scripts of commit dc20990, and its results are in ``build/checks/budgets``. The slice's SDC of both modes
follows the budget table exactly (``make budgets-sdc``). The flat timing of the eight copies does not: the top uses
more than the slice was given on several port groups, in both modes, while flat timing across both levels meets setup
and hold (``runs/flat-timing.rst``).

Worst outside figure over the eight copies, against the slice's budget (ps; loads in fF). The driver is judged as
the slew at a copy's first cell behind the input, against the slew at the same cells when the slice alone is driven
by the table's BUFx4 cell:

=====  =========================  =====  ==========  ======  =======  ======  ============================
mode   ports                      check  corner      budget  outside  margin  where
=====  =========================  =====  ==========  ======  =======  ======  ============================
func   ``phy_dq_in``              max    SS          380     495.2    -115.2  copy 6 (R0), bit 27
func   ``cfg_*`` inputs           max    SS          333.3   417.6    -84.3   copy 2 (R0), ``cfg_wdata[31]``
func   ``fail_ready``             max    SS          333.3   436.9    -103.6  copy 2 (R0)
func   ``fail_valid``             max    SS          333.3   445.0    -111.7  copy 0 (R0)
func   ``cfg_rsp``                max    SS          333.3   350.4    -17.1   copy 7 (MX)
func   ``rst_n``                  max    SS          333.3   347.1    -13.7   copy 1 (MX)
both   ``fail_data``              load   FF          10      11.4     -1.4    copy 2 (R0), bit 98
both   ``scan_out``               load   FF          10      11.2     -1.2    copy 7 (MX)
shift  ``scan_in``                max    SS          4000    4726.9   -726.9  copy 7 (MX)
shift  ``scan_out``               max    SS          4000    4804.0   -804.0  copy 6 (R0)
shift  ``phy_dq_in``              max    SS          4000    4217.6   -217.6  copy 6 (R0)
shift  ``phy_dq_in``              min    FF          0       -2.4     -2.4    copy 7 (MX)
shift  PHY outputs                max    SS          4000    4142.3   -142.3  copy 7 (MX)
both   ``cfg_*`` inputs           slew   SS          14.7    115.3    -100.6  copy 3 (MX), ``cfg_wdata[25]``
both   ``rst_n``                  slew   SS          21.7    97.4     -75.7   copy 3 (MX)
both   ``ctl_start``              slew   SS          18.0    91.3     -73.3   copy 6 (R0)
both   ``scan_in``                slew   SS          23.1    81.0     -57.9   copy 1 (MX)
both   ``phy_dq_in``              slew   SS          18.9    66.3     -47.4   copy 7 (MX), bit 11
both   ``scan_en``                slew   FF          7.2     51.8     -44.6   copy 1 (MX)
both   ``fail_ready``             slew   SS          20.7    41.7     -21.0   copy 6 (R0)
func   ``ctl_phy_idle``           slew   SS          15.2    22.4     -7.2    copy 1 (MX)
=====  =========================  =====  ==========  ======  =======  ======  ============================

The copies' mean pclk arrival lies 10.6 ps before to 16.9 ps after the spine registers' mean, inside the 40 ps the
budgets allow for it. Every other figure is within its budget; the whole table with margins is in the integration
notes.

Causes, from the paths behind the worst figures (``report_checks -through`` on the copy's pin in the same flat
session):

- PHY inputs. Between the top's port buffer and the slice pin the top's hold repair put two hold buffers (an HB1 and
  an HB4, 151 ps at SS on ``phy_n3_dq_in[27]``), since the top's input budget has a minimum of 0 and the slice's
  input register is clocked about 500 ps after pclk leaves the PLL. The specification allows 50 ps for the top's
  buffer and wire here.
- ``fail_ready`` and ``fail_valid``. The ready reaches the slice from the fail merge's skid state through its
  arbitration logic and rebuffers, not from a column register, and ``fail_valid`` (after the slice's idle clamp)
  ends in the merge's register midway to the west end. The specification's split gives the spine side 40% of the
  period on the assumption of a register in the same column.
- Shift mode. The slice's constraints give its ports the top's own 4,000 ps, so the top's wires from a west-edge port
  to a far slice (about 750 um for the scan ports) come on top of it.
- Slews. The top drives the slice's inputs with its repair's small buffers and inverters (BUFx2, INVx1, HB1 and the
  like) over long wires, not with the BUFx4 that the slice's constraints assume, so the transitions at the slice's
  first cells are up to 100 ps slower. The slice's timing model takes the real transition, so flat timing carries
  the extra delay, but the slice's own sign-off does not.

The slice meets every one of these paths flat because its own paths behind the pins are short: on
``phy_dq_in[27]`` of copy 6 the flat setup slack is +89.3 ps at SS. So the budgets as written are pessimistic for the
slice and optimistic for the top, and the slice's own sign-off does not cover what the chip puts outside it. The flat
check does. Next: the budgets derived again from the top as measured here (for example the PHY input maximum from the
top's hold padding), then the slice's own run repeated at the new figures, and the check run again. Until then the
miss stands in ``signoff/pending`` as ``partition_budgets``.
