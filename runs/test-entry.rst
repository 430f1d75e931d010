Test-mode entry with refclk stopped
===================================

Class: function. The top bench of metal revision 1 (``eco/tb.patch``) has a run ``test_entry`` that enters test
mode as a tester does, with ``refclk`` stopped before ``rst_n`` falls. The released ``test_mode`` run lets
``refclk`` run into the reset, so the refclk registers of ``apg_pllif`` were cleared and the case was never seen.

The case
--------

The run locks the PLL in functional mode (``PLL_CFG`` = 0x010C, ``PLL_CTL`` = 1, ``PLL_STATUS`` 7). It then holds
``refclk`` low and drives ``rst_n`` low before the next refclk edge was due. 20 ns into the reset ``aclk`` stops,
``test_mode`` rises and ``tclk`` runs at 100 MHz; ``rst_n`` rises 60 ns later. Over AXI4-Lite, now on ``tclk``,
it polls ``PLL_STATUS`` until pclk ready is 1 and expects exactly 0x4 (LOCK 0, ``en`` 0, pclk ready 1). It writes
``PLL_CTL`` = 0 and ``PLL_CFG`` = 0x010C, expects OKAY for both and reads both back. After one capture pulse
(``scan_en`` = 0, ``tclk`` stopped around a single edge) ``PLL_STATUS`` must still read 0x4. The run leaves test mode
with ``rst_n`` asserted across the change and ``refclk`` running again, and locks the PLL once more (``PLL_STATUS``
7).

The enable's refclk synchronizer has a synchronous reset, so with ``refclk`` stopped it keeps the 1 it held. The
PLL sees 0 (``pll_en`` = ``en_ref`` and not ``test_mode``). Before commit 10609ff the aclk synchronizer behind
``PLL_STATUS.en`` took ``en_ref``, so the host saw an enable that the PLL never had, and every ``PLL_CTL`` and
``PLL_CFG`` write was refused because that value differed from ``PLL_CTL.en``. Since 10609ff it takes ``pll_en``.

Outcomes
--------

.. list-table::
   :header-rows: 1

   * - RTL
     - ``tb/run.sh top test_entry``
   * - 8a71655 (``u_en_seen_sync`` on ``en_ref``)
     - FAIL, 5 errors
   * - 10609ff (``u_en_seen_sync`` on ``pll_en``)
     - PASS

On 8a71655's ``rtl/apg_pllif.sv`` the bench printed::

   ERROR 430000: test entry: PLL_STATUS 0x00000006 in test mode, expected 0x4 (LOCK 0, en 0, pclk ready 1)
   ERROR 470000: test entry: PLL_CTL = 0 answered 10, expected OKAY
   ERROR 510000: test entry: PLL_CFG = 0x010c answered 10, expected OKAY
   ERROR 590000: test entry: PLL_CFG after its write (0x3c0004) read 0x00000000, expected 0x0000010c
   ERROR 705000: test entry: PLL_STATUS after a capture pulse (0x3c000c) read 0x00000006, expected 0x00000004
   BENCH FAIL (5 errors)

On 10609ff::

   test entry: PLL_STATUS 0x4 and PLL_CTL, PLL_CFG writes OKAY with refclk stopped before rst_n
   PLL_CFG 0x010c: pclk_out period 0.8333 ns
   BENCH PASS

The whole patched top list (``tb/run.sh top``) passed, 12 of 12, with ``checked_bits_per_cycle`` 512,
``fail_to_branch_cycles`` 4 and ``seq_bubbles`` 0. The sign-off items ``lock``, ``design`` and ``bench`` of
``evora_apg_eco``, which run the bench list in Verilator from ``build/eco/src`` (``test_entry`` among its 17
bench items), passed::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        17 of 17 items passed, 211 s
   SIGNOFF PARTIAL evora_apg_eco (not signed off): 3 passed; not run: coverage, mutants, gatesim, ...

Commands
--------

::

   make eco-src
   cd build/eco/src && bash tb/run.sh top test_entry
   cd build/eco/src && bash tb/run.sh top
   signoff run signoff/evora_apg_eco.toml --only lock,design,bench -j 8 --out build/signoff/tb29_top_eco

The old RTL was run in a scratch copy of ``build/eco/src`` with ``rtl/apg_pllif.sv`` taken from 8a71655
(``git show 8a71655:rtl/apg_pllif.sv``), never in the repository.

Not covered
-----------

The run restarts ``refclk`` before ``test_mode`` falls. If ``refclk`` is still held when ``test_mode`` falls, the
stale ``en_ref`` reaches the PLL's EN pin at once, without a refclk edge, and stays there until the first refclk
edge clears it (seen in a scratch variant of the run: EN high from 735.000 to 758.333 ns, sampled high by the PLL at
that edge). No document yet says that ``refclk`` must run while ``rst_n`` is asserted at the exit from test mode,
and no run checks that order.
