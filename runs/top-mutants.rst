Surviving mutants at the top
============================

Class: function. Sign-off's mutants check draws 30 mutants over the top's RTL and 20 in its control logic, and
runs the top's benches on each.

Failing lines
-------------

The top's whole run of commit 2ddf470 (``build/signoff/evora_apg``) passed its bars but left six survivors: 1
(return-stack entries without reset), 22 (PLL CFG bit 13 inverted at the PLL's pins), 27 (``line_idx_q`` of
``apg_dist`` without reset), 28 (address bit 0 of the DUT_FAILED compare in ``apg_sreg``'s read mux inverted),
100 (``!buffer_full`` stuck in the fail log's buffer write) and 103 (ISSUE_COUNT's saturation removed).

Causes and fixes
----------------

No mutant was removed by changing the design; each got a better test, or its reason for being unseen at the ports.

* 22: the PLL model (``tb/models/apg_pll.sv``) keeps the 16 CFG bits it sampled at lock, and every ``pll_start``
  of the top bench compares them with what was written to PLL_CFG; the ``pll`` run also locks once with 0xF10C, so
  that bits 15:12, which have no function in the model, are seen high.
* 100: the ``fail_branch`` run ends with the flog_stress case run with ``fail_ready`` held low, so every slice's
  fail buffer fills and drops; the bench checks per slice that kept records plus DROP_COUNT equal the records
  made, that STATUS.log_overflow is set, and that the kept records are the first made.
* 1, 27, 28, 103 and, after the RTL changes, one new survivor (the idle synchronizer's first flop without reset):
  reasoned from the RTL and the mutated netlists to make no difference at any port within a bench's reach (an
  entry read only after a CALL of the same run wrote it; an index read only under a reset qualifier that shifts with
  it; a compare that feeds only a read-data bit that reads 0 at every address either way; a saturation reached
  after 2^32 instructions, 3.6 s at 1.2 GHz; a clamp released one edge early only when the outputs behind it are
  already idle, which the RTL's release assertion checks). None of these was proved equivalent by a tool. The
  reasons stand in a comment block of ``tb/evora_apg_tb.sv``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - run
     - all mutants caught
     - control mutants caught
   * - whole run of commit 2ddf470 (``build/signoff/evora_apg``)
     - 26 of 30
     - 18 of 20
   * - ``signoff run signoff/evora_apg.toml --only bench,coverage,mutants`` with the new tests, before the RTL
       changes (``build/signoff/func_mut`` of branch commit 9f5eaed)
     - 27 of 30
     - 19 of 20
   * - the same after the RTL changes, which draw a slightly different set (``build/signoff/func_mut2`` of
       branch commit f2e5e50)
     - 26 of 30
     - 19 of 20

The bars are 85% and 70%. The final figures are those of the whole top run in the README.
