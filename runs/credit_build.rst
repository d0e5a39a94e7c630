Build of the mended credit RTL (credit_build)
==============================================

``make signoff SIGNOFF_RECORD=--record`` on a clean clone of commit 26fc3d6,
with an empty build folder, on the machine's 15 cores. The bank and the hub
had been built from the same sources just before (the hub twice, see
record lrm_hub_hold_repair), so the run found them up to date and went on to
their sign-off runs and the top. It was stopped while the top was in global
routing, so the tops, the B0 bank, the own checks and the hand-off did not
run. The bank's and the hub's figures went into ``runs/signoff.csv``.

A first start with ``SIGNOFF_RECORD="--record --release"`` stopped at once,
since the command refuses to record in a release run::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Results
-------

================= ================ ===================================================
Configuration     Verdict          Figures
================= ================ ===================================================
``lrm_hub``       SIGNOFF PASS     26 checks; setup +1.6 ps at SS, hold +3.3 ps at SS
                                   and +5.2 ps at FF, port-register skew 30.2 ps,
                                   clock-pin slew 26.3 ps, IR drop 0.16%
``lrm_hub_b1``    SIGNOFF FAIL     27 checks pass, frozen and equivalence among them
                                   (0 cells added or moved, 42 nets routed again);
                                   slack fails, setup -14.3 ps at SS
``lrm_bank``      SIGNOFF PASS     27 checks; setup +1.3 ps at SS, hold +2.8 ps at FF,
                                   port-register skew 38.6 ps, clock-pin slew 43.4 ps,
                                   IR drop 0.47%
================= ================ ===================================================

The B1 hub's failing path runs from ``rel_block_up`` through a BUFx3 and the
NOR2x1 that forms the release link-up, then an XNOR2 and the OR tree of
the root gate's wake terms, into ``u_root_gate.u_icg/ENA``::

     3    3.5364    0.0504    0.0808    0.6120 v rel_block_up$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
    18   23.4414    0.0787    0.0572    0.6693 v place5205/Y (BUFx3_ASAP7_75t_L)
    11   10.0497    0.1599    0.1066    0.7759 ^ _24563_/Y (NOR2x1_ASAP7_75t_R)
     1    0.6873    0.0177    0.0835    0.8593 v _28064_/Y (XNOR2x2_ASAP7_75t_R)
     ...
                                       -0.0143   slack (VIOLATED)

B1 puts the link-up on one input of each of six spares, so six of the
NOR2x1's 11 loads are new, and its output slews in 160 ps. The base hub
of this build keeps 1.6 ps on its worst path, so the change has no room on
this one. The B1 figures were not copied into ``runs/signoff.csv``.

Not run
-------

The B0 bank, the three tops, flat timing, the crossing comparison, the top
models, idle power, the scan shift of the tops, the reset X check on the
levels, the hand-off of the three revisions and every ``signoff run
--release``.
