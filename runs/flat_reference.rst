Flat timing against the hand-off reference pin
==============================================

The top's port budgets count from the clock pin of the top register whose
arrival is nearest the mean of the top's own registers. The hand-off
constraints name it as ``-reference_pin`` for every budget of a clock:
``u_config.inj_bit_b[4]$_DFFE_PP_/CLK`` for ``clk`` and
``u_ahb.default_q[89]$_SDFFE_PN0P_/CLK`` for ``hclk`` in the functional
mode, ``u_counters.uncorrectable_q[7]$_SDFF_PN0_/CLK`` and
``u_ahb.down_count_q[1]$_SDFFE_PN0P_/CLK`` in the shift mode, where
``test_mode`` opens the gates and moves the mean.

Cause
-----

Up to release 1.2, ``make check-flat-timing`` read ``flow/lrm_top/func.sdc``
and ``shift.sdc`` on the flat netlist. There ``at_mean_arrival`` ranks every
register, the partitions' included, and took one whose late arrival at SS is
763.0 ps, while the hand-off constraints count from a top register at
752.4 ps late (706.1 ps midway between early and late). The flat check thus
timed budgets that no chip timer reads, 10.6 ps later than handed off.

Fix
---

* Each mode now reads the top's hand-off constraints (``lrm_top_func.sdc``
  and ``lrm_top_shift.sdc``, from ``build/lrm_top/views`` and
  ``views_shift``), as written after the tree by ``flow/common/views_sdc.tcl``.
* The check records the clock and reference pin of every input and output
  delay that it reads, and fails when one clock's budgets name more than one
  reference pin, or another than the hand-off constraints of that mode name.
* ``check-flat-timing`` runs the base and the B0 revision (the B0 bank's
  views in ``build/lrm_bank/views_eco`` with the base top and hub), both
  modes at SS, TT and FF. The B0 results go to ``build/checks/flat_timing_b0``.
* ``tests/cases/flat_timing_other_reference.sdc`` adds one return-input
  budget counted from a hub register, as a flat reading of ``at_mean_arrival``
  would. ``make check-flat-timing-fails`` expects exit 1 on it::

    reference clk: u_config.inj_bit_b[4]$_DFFE_PP_/CLK, u_hub/ret_arrive_q[5]$_SDFF_PP0_/CLK (hand-off: u_config.inj_bit_b[4]$_DFFE_PP_/CLK)
    reference clk: 2 reference pins read, 1 in the hand-off constraints

The written constraints were compared with ``func.sdc`` and ``shift.sdc``.
They keep the case analysis on ``scan_en`` and ``test_mode`` (0 in the
functional mode, 1 in shift), the global 5% derates, the BUFx4 driver on
every input (``clk`` and ``hclk`` too, with the default zero input
transition), the 5 fF loads, the clock uncertainties and every bound and
hold false path. ``set_propagated_clock`` is written for both clocks, which
the check set anyway. The hold false path and bound from ``hresetn`` to
``all_registers -data_pins -clock hclk`` are written as the top's own hclk
registers' D, SE and SI pins, the same set on the flat netlist because no
partition has an hclk pin. The memories' 10% derate is not in the top's
constraints and is still added by the check. Nothing was found missing.

Results
-------

Runs ``flat_reference`` (``make check-flat-timing`` on copies of the
release_1_2 views, logs ``build/checks/logs/flat_base.log``,
``flat_base_func_fast.log`` and ``flat_b0.log``) against release_1_2. Worst
slack in ps, base revision. The B0 revision gives the same figures, except
hold at SS in the functional mode (+16.6).

============= ============= ============= ===========================
Mode, corner  Setup, all    Setup, edge   Hold, all / edge
============= ============= ============= ===========================
func, SS      -34.3 → -23.7 -34.3 → -23.7 +16.7 / +33.7, unchanged
func, TT      +96.4 → +103.0 same as all  +11.4 / +22.3 → +20.0
func, FF      +164.7 → +171.7 same as all -1.5 → -2.0 / +4.0
shift, SS     +206.0        +7,508.0 → +7,503.0 +34.3 / +67.8 → +71.7
shift, TT     +300.1        +7,631.2 → +7,627.8 +18.4 / +41.5 → +44.1
shift, FF     +350.6        +7,698.8 → +7,695.6 +9.6 / +29.0 → +31.7
============= ============= ============= ===========================

The setup miss is the same 9 return-input paths into the hub's return
registers, 10.6 ps less deep::

    u_hub/ret_arrive_q[5]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1595.27 1618.94  -23.67 (VIOLATED)

The hold miss at FF is still ``adm_valid`` into ``u_allocator.adm_ready``,
now counted from the hand-off reference's early arrival (404.4 ps) against
the register's 498.7 ps.

Not checked
-----------

* The first func/FF session of the base chain ended without a verdict while
  the bank and hub views were being written again in the same build folder;
  it was run again alone (``flat_base_func_fast.log``). The rewritten views
  were byte for byte the release's apart from the SPEF date line.
* The clock-tree check still reads ``func.sdc``, since it reports arrivals
  and names no reference.
