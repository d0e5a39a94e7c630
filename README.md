# Tuamotu-LRM

Tuamotu-LRM is the lookup-result merge and reorder buffer of one ingress pipeline of a 51.2 Tb/s switch. It admits each packet's 224-bit parser metadata, merges up to three lookup results per packet from the exact-match, LPM and TCAM-replacement engines in any order, and releases one 320-bit record per packet in admission order, one admission and one release per cycle at 1.0 GHz in ASAP7. It is built as four copies of one hardened bank (`lrm_bank`, 128 entries and six SRAM macros each), a hub (`lrm_hub`) and the top (`lrm_top`).

![Routed top level of run release_1_3, the clean make signoff of 027de15](runs/img/lrm_top.png)

Release 1.3 is commit 027de15. This tree holds both revisions: the base, and the B0 stepping in which a TCAM-replacement return wins an equal-priority tie. The figures below come from one clean `make signoff SIGNOFF_RECORD=--record` of commit 027de15 on an empty build folder (run `release_1_3`, record `runs/release_1_3.rst`). In that run **every level of both revisions is signed off: SIGNOFF PASS for the bank, the hub, the B0 bank, the top and the B0 top**, and `signoff run --release` on the same build passed as well (runs rel_lrm_bank_1_3 to rel_lrm_top_eco_1_3). Flat timing across the three levels now meets setup at every corner (+11.0 ps at SS) and misses hold at FF by 0.1 ps on one chip input into a top register; the top's Liberty models and the crossing comparison fail their own checks; and the base bank's merge endpoints stay under the 60 ps margin that the plan keeps for the B0 change. Each stands in `signoff/pending`. `doc/release.rst` describes the releases, and `doc/integration.rst` holds the integration notes.

## Targets and measured results

The figures come from run `release_1_3`: `make signoff SIGNOFF_RECORD=--record` on a clean clone of commit 027de15 with an empty build folder, on the machine's 15 cores, which built every level of both revisions from the RTL, ran `signoff run` on the five configurations and ran the own checks. Flat timing and the crossing comparison were run again on the same build after it, because in the run they came before the rule that writes the hand-off constraints that they read (runs release_1_3_flat and release_1_3_crossing).

| Target | Limit | Measured | Verdict |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz, WNS >= 0 | bank +5.8 ps, hub +6.8 ps, top +23.5 ps, B0 bank +2.4 ps, B0 top +23.5 ps; flat +11.0 ps | met |
| Hold at FF, 8 ps uncertainty | >= 0 | bank +3.0 ps, hub +5.8 ps, top +3.9 ps, B0 bank +3.0 ps; flat -0.1 ps (chip input `ret_tcam_engine_up` into the top's `u_clock_control.link_pins_q[2]`) | met at every level, missed flat by 0.1 ps |
| Scan shift at 100 MHz | setup and hold >= 0 | met at every level; flat shift passes at SS, TT and FF (hold +11.3 ps at FF the least) | met |
| Merge endpoints with the 60 ps margin for the B0 change | >= 0 against the margin | -24.0 ps by the bank repair stage's reading; the B0 bank then closed at +2.4 ps | missed on the base, not needed by B0 |
| Admissions and releases per cycle, sustained, lookups answered 470 to 500 cycles after admission | >= 1.0 | 1.0 and 1.0, 508 to 509 of 512 tags in flight | met |
| Longest lookup latency at full rate | 384 to 512 cycles tolerated | 503 cycles at 128 entries (derived in `doc/interface.rst`, swept in the bench) | met |
| Release latency, three same-cycle returns | <= 10 cycles | 9 | met |
| Bank and hub utilization, placed | 52% and 50%, each within one point | 52.5% and 50.4% (routed 58.0% and 55.5%) | met |
| Die | <= 63,127 um2 | 355.32 x 177.66 um (63,126.2 um2) | met |
| SLVT share | <= 35% | bank 18.1%, hub 17.9%, top cells 3.3%, chip 16.5% | met |
| Plain channels | <= 12 um | 11.664 to 11.976 um | met |
| Static IR drop per rail | <= 0.5% partition, 2.5% top | bank 0.46%, hub 0.20%, top 1.87% | met |
| Clock-pin slew at TT | <= 60 ps | bank 41.0 ps, B0 bank 41.0 ps, hub 28.5 ps, top 33.8 ps | met |
| Port-register skew | <= 50 ps | bank 27.5 ps, hub 28.1 ps, top 23.2 ps (functional clock, worst corner) | met |
| Slew on data pins at SS | <= 320 ps | 0 pins over at every level | met |
| Routing and DRC | clean | 0 router violations, opens and shorts at every level of both revisions; the DRC deck's check passes at every level | met |
| Idle standard-cell power | <= 15% of full load | 10.0% for the base and for B0 (own checks of release_1_3); estimates at the typical corner with typical-only memory models | met |
| B0 change | <= 300 cells added or moved, equivalent to the patched RTL | 85 added, 0 moved; equivalence, frozen, DRC and LVS pass | met |
| Coverage, lines and branches | >= 90% | 100% at every level, three written exclusions at the top | met |

## Status

Signed off in run `release_1_3` (a clean `make signoff` of 027de15), each with SIGNOFF PASS from `signoff run`, and from `signoff run --release` as the table in `runs/release_1_3.rst` shows:
- Bank: 27 checks. Each gated branch's first buffer stands beside its clock gate and long leaves are split by a copy of their driver, so the routed skew at SS is 52.4 ps and the clock-pin slew 41.0 ps (records `lrm_bank_tree_routing`, `lrm_bank_leaf_slew`).
- Hub: 26 checks. The return inputs' 20 ps hold budget comes from the top's fastest arrival, and the tree's balance counts each branch from its own target (record `lrm_hub_return_inputs`).
- B0 bank: 29 checks. The change is 85 cells on the routed bank, equivalent to the patched RTL.
- Top and B0 top: 29 and 30 checks. The partitions' views carry the 5% derates in their check arcs (record `partition_views_fidelity`); channel leaves hang on feed buffers and each return port has a BUFx6f on its own M7 run (records `lrm_top_tree_places`, `lrm_top_return_wire`); the repair stage ends at +22.4 ps setup by its own reading and stops on any short (record `lrm_top_repair_stop`).

Open in release 1.3 (each stands in `signoff/pending` with its figure, cause and attempts):
- Flat timing, own check: hold -0.1 ps at FF from the chip input `ret_tcam_engine_up` into the top's `u_clock_control.link_pins_q[2]`, a path inside the top, counted from the hand-off constraints' reference. Setup passes at every corner and in both modes.
- The top's Liberty models, own check: the return and release outputs read 13.0 and 11.7 ps later than flat timing at SS; every input is within 2.3 ps.
- The crossing comparison, own check: 116 partition pins read more than 5 ps kinder in the top's timing on the partitions' views than in flat timing (setup into a bank up to 44.0 ps, into the hub up to 29.1 ps; hold up to 13.1 ps), against 132 on the release_1_2 databases.
- The 60 ps setup margin on the base bank's merge endpoints that the design review record (row R12) asks for the B0 change: -24.0 ps. The B0 bank signs off at +2.4 ps setup.

`make handoff` on the release_1_3 build collected the hand-off set of both revisions into `build/handoff/`, 72 files and their manifest, the top's abstract and Liberty models at SS, TT and FF among them, with every level's sign-off report reading PASS for the GDS that goes with it (run handoff_1_3).

RTL freeze is declared at commit 21be8a5. Every later RTL change needs a reason from a report, a review or a failing test, and the B0 change is a patch in `eco/`, applied to a copy.

## Changes in release 1.3

These changes are in release 1.3. Each was first judged on its own against the release_1_2 databases, in the run named, and run release_1_3 gives their combined figures above.

| Change | Run | Figure |
|---|---|---|
| Flat timing reads the top's hand-off constraints, so every budget counts from their reference register, and fails on a second reference (bad input `flat_timing_other_reference`); it times both revisions | `flat_reference` | func setup -23.7 ps at SS (was -34.3), hold -2.0 ps at FF |
| The partitions' timing models carry the 5% derates in their setup and hold arcs, which `write_timing_model` sets aside | `partition_views_fidelity` | the top's own setup on the release_1_2 top reads -2.2 ps at SS where it read +23.7 ps |
| `make check-crossing-timing` compares the top's timing on the partitions' views with flat timing at each partition pin | `partition_views_fidelity` | 132 pins over 5 ps kinder in the top (163 on the release views) |
| The top's abstract and Liberty at SS, TT and FF for both revisions, from the flat design, in the hand-off set; `make check-top-model` holds them to flat timing | `top_handoff_views_a` | inputs within 2.3 ps, return and release outputs 13.6 and 11.6 ps high at SS |
| Bank: each gated branch's first buffer beside its clock gate, long leaves split by a copy of their driver, repair stage by Vt swaps alone | `so_bank_tree`, `so_bank_eco_tree` | routed skew at SS 52.4 ps (was 83.4), clock-pin slew at TT 41.0 ps (was 59.7), setup +5.8 ps, hold +3.0 ps, SIGNOFF PASS; B0 bank +2.4 ps, PASS |
| Top: channel leaves on feed buffers, delay stages after early clock gates, a BUFx6f at each return port on its own M7 run | `top_places_c` | port-register skew 21.4 ps at SS (was 47.6), flat hold into `adm_ready` +15.1 ps at FF; top setup +19.0 ps, `record` fails on cell area; flat setup -18.0 ps on `rel_receiver_up` from a later hub clock |
| Top repair route stops on router markers and on shorts in its finished database (bad input `make top-repair-short-case`) | `top_repair_short_case` | the stage stopped on 16 drawn shorts |
| Hub: clock balance counts a branch's lateness from its own target; the return inputs' 20 ps hold budget derived from the top's fastest arrival | `hub_return_inputs_c` | setup +6.3 ps, hold +5.8 ps by the flow's extraction; sign-off not run |
| Bank and hub layout pictures made from the release_1_2 GDS (`make partition-images`) | `release_1_2` | |

Records: `flat_reference`, `partition_views_fidelity`, `lrm_top_handoff_views`, `lrm_bank_tree_routing`, `lrm_bank_leaf_slew`, `lrm_top_tree_places`, `lrm_top_return_wire`, `lrm_top_repair_stop`, `lrm_hub_return_inputs`. In release_1_3 the top's setup on the corrected views is +23.5 ps, flat setup into the hub +22.3 ps and the hub's setup +6.8 ps; the top's later hub clock that top_places_c showed did not come back (flat setup +11.0 ps).

## After release 1.3

This tree also holds the next stepping work: spare cells in the base layout of every level and the B1 stepping of the hub, in which the head-of-line timer holds its count while the release link is down, made in metal only on the hub's spares (plan, Spare cells and Steppings; design review record, third review). Its base layout is a new one, with spares, so its figures differ from release 1.3's, and release 1.3 is built from its own commit. `make signoff` of this tree builds and judges three revisions (base, B0 and B1), and `make handoff` collects all three. The hub's RTL also changed after release 1.3: two credit cases at the links' edges are mended (below), so release 1.3's hub still accepts a creditless return in the cycle of its first credit pulse and counts a release credit from the cycle before `rel_block_up` rises.

One `make signoff SIGNOFF_RECORD=--record` of commit 26fc3d6 on a clean clone (run `credit_build`) was stopped while the tops were building. Run `release_1_4` went on from it on the same build folder, step by step rather than as one `make signoff` (record `runs/release_1_4.rst`). Between them, **the four partition configurations of this tree are signed off, and `signoff run --release` passes on each**:

| Configuration | Sign-off | Release run | Figures |
|---|---|---|---|
| `lrm_bank` | PASS, 27 checks (credit_build) | PASS, 28 checks (rel_lrm_bank) | setup +1.3 ps at SS, hold +2.8 ps at FF, port-register skew 38.6 ps, clock-pin slew 43.4 ps, IR drop 0.47% |
| `lrm_hub` | PASS, 26 checks (credit_build) | PASS, 27 checks (rel_lrm_hub) | setup +1.6 ps and hold +3.3 ps at SS, hold +5.2 ps at FF, port-register skew 30.2 ps, clock-pin slew 26.3 ps, IR drop 0.16% |
| `lrm_bank_eco` | PASS, 29 checks (release_1_4) | PASS, 30 checks (rel_lrm_bank_eco) | setup +1.3 ps, hold +2.8 ps; 80 cells added, 0 moved |
| `lrm_hub_b1` | PASS, 28 checks (so_hub_b1_buffer) | PASS, 29 checks (rel_lrm_hub_b1) | setup +1.6 ps, hold +3.3 ps; 0 cells added or moved, frozen and equivalence pass |

![Routed top level of run release_1_4_top (commit b1f3d7d), not signed off: one register's port-register skew](runs/img/lrm_top_1_4.png)

Their figures are recorded in `runs/signoff.csv`; the tops' rows there stay release 1.3's, since no top of this tree is signed off. The three tops were built in release_1_4 as well, from one top layout (commit b1f3d7d, run `release_1_4_top`) with the B0 bank and the B1 hub in the other two. **No top is signed off**: each passes every check of `signoff run` but one, `clocks`, on the port-register skew of one register (below), listed in `signoff/pending`, so release 1.4 is not stated and release 1.3 stays the last release.

| Configuration | Sign-off | Figures (runs so_top_1_4, so_top_eco_1_4, so_top_b1_1_4) |
|---|---|---|
| `lrm_top` | 28 checks pass, `clocks` fails; OPEN under its pending row | setup +20.2 ps at SS, hold +2.6 ps at FF (both on `u_clock_control.pin_event_q` from `ret_em_valid`); port-register skew 87.5 ps at SS against 50 ps on `pin_event_q`, the other 246 port registers within it; crossings 11 of 11; IR drop 1.87%, clock-pin slew 36.6 ps, DRC and router 0 |
| `lrm_top_eco` | 29 checks pass, `clocks` fails; OPEN under its pending row | the base top's layout with the B0 bank; crossings, frozen and equivalence pass; the same skew |
| `lrm_top_b1` | 29 checks pass, `clocks` fails; OPEN under its pending row | the base top's layout with the B0 bank and the B1 hub; the same skew |

`u_clock_control.pin_event_q` hangs alone on a local leaf of the top's tree at the end of a long wire from its feed buffer, whose stage reads 114.9 ps against about 25 ps for the others; the flow's hold repair then put six delay cells on its path from `ret_em_valid`, so its setup (+20.2 ps) now rests on the late clock. A scripted step on the routed top that clocks it from a leaf near it and takes out the delay cells that its inputs' hold no longer needs is the next step; it has not been written or run.

| Change | Run | Figure |
|---|---|---|
| Spare clusters placed before the tree at every level (`flow/common/spares.tcl`; the top's grid over its region of the band, `flow/lrm_top/global_place_pre.tcl`), exempt by name from the scan and endpoint checks, with `make check-spares` and its bad input; the hub's timer count enable and compare kept as single nets in synthesis | `hub_spares_a`, `bank_spares_a`, `int_spares` | hub 380 spares and ties, bank 470, top 200 spares and 50 ties beside 9,144 cells at placement |
| The hub's repair stage takes the drivers of pins over 95% of the slew limit to SLVT, then to a larger drive | `so_hub_int` | SIGNOFF PASS, 27 checks; setup +1.9 ps, hold +2.0 ps, port-register skew 42.1 ps |
| The repair route routes every signal net again after three failed rounds; the bank's leaf stage had stopped at DRT-1231 beside its clock gates | `int_spares`, `v2_partitions` | bank 27 checks pass and `record` fails on the spares' area and wire; setup +1.3 ps, hold +2.8 ps, clock-pin slew 43.4 ps; the script's last form (leaf stage routes everything after its first failed round, repair stages after three) not yet run end to end |
| The B0 bank on the new base | `int_spares` | 80 cells added, 0 moved; 29 checks pass and `record` fails as for the bank |
| The B1 change as `eco/b1_timer_hold.patch` on the B0 tree, with its bench runs and reference model; the B1 bench and model fail on the B0 RTL | `b1_timer_hold`, `b1_sim_all_b` | `make b1-sim-all` 12 of 12, `make b1-bench-fails` |
| The B1 change on six hub spares in metal only (`make hub-b1`), the link-up proved from the cells' Liberty functions and put on early inputs ANDed with the kept nets | `hub_b1_a`, `so_hub_b1_a` | 28 checks pass, frozen and equivalence among them; `record` has no B1 figures yet; setup +1.9 ps, hold +1.9 ps, 0 cells added or moved, 84 nets routed again |
| The `quarantine` run's landing sweep catches the hub's order-sent mutant; the hub's other survivors are listed with their reasons | `so_hub_mut_b` | hub and B1 hub mutants 29 of 30 and 14 of 20 |
| Interface: the engines' return bound is twice the smallest nonzero TIMEOUT in force, the timer saturates and counts at TIMEOUT zero, STATUS[4] is the hub's registered release link; bench runs for each, and `make sim-long` for the saturation | `timer_clarifications` | pass on the base, B0 and B1 |
| Hub credit links: a return needs a credit that the engine counted at an earlier edge, and a release credit pulse counts only with the block's link-up of its own cycle; bench runs `return_credit` and `release_credit` in the landing set | `bench_credit_edges_old`, `bench_credit_edges` | both runs fail on the hub RTL of eb560fb (nine credits for eight entries; a record sent on an ungranted pulse) and pass on the mended RTL; 14 of 14 runs on the base, B0 and B1 |
| The hub's repair stage puts a BUFx2 in front of each register pin under 3 ps of hold, and routes again the signal nets that the router's check over the whole hub finds beside a supply net | `hub_hold_trial`, `credit_build` | hub of credit_build from hold -14.8 ps at SS and an M4 spacing to VDD, to 109 buffers, 141 nets routed to 0 violations; SIGNOFF PASS, setup +1.6 ps, hold +3.3 ps |
| Landing checks apply the B0 and B1 patches and run the bench checks of `lrm_bank_eco`, `lrm_top_eco`, `lrm_hub_b1` and `lrm_top_b1`; the patched tree is made again when any copied file changes | `ci_eco_benches` | 1,929 s for the whole landing with them in series on a busy machine, before they moved beside the base levels |
| Flat timing judges the slack as the timer gives it and rounds only the table; bad input `flat_timing_small_negative` (worst setup -0.04 ps, printed -0.0) | `flat_round_case` | the case's constraints read -0.039996 ps in a small timer session; on the release_1_4 build the check reads func hold -7.3 ps at FF on `pin_event_q` (row `flat_timing`) and setup +18.0 ps at SS |
| The tops' crossing entries for the handshakes, the synchronized resets and the held configuration name their destinations; the configuration entry also names the injection command's clock gate, whose enable ANDs the synchronized capture with the held `cfg_inject` | `so_top_1_4`, `so_top_eco_1_4`, `so_top_b1_1_4` | with the destinations alone the top's `crossings` failed on that gate's enable as unlisted; with the gate named, `crossings` passes, 11 of 11, on all three tops |
| The B1 reconnection gives the six spare inputs a spare BUFx2 of the timer's clusters in place of the link-up net, whose NOR2x1 also feeds the hub's root gate enable | `hub_b1_buffer`, `so_hub_b1_buffer` | the enable through the link-up from -14.3 to +12.1 ps at SS by the flow's timing; B1 hub SIGNOFF PASS, 28 checks |
| Top repair stage: up to six hold rounds; a hold path that no delay cell can take within the setup margin has its cells moved to RVT where 15 ps of setup stay; delay cells legalize with two free sites on each side | `release_1_4` | the chip input `ret_em_valid` into `u_clock_control.pin_event_q` from -2.1 to +0.3 ps of hold at FF by the stage's reading (port buffer to RVT, setup 24.8 ps); with one free site, two M2 shorts beside the delay cell of `hub_cg_en` stopped the repair route, and with two the legalizer moved it one site and two shorts on its nets came back against the hub's west record nets on M2 |
| Top repair stage: a delay cell joins the placement group of the cell whose pin it drives | `release_1_4_group` | the `hub_cg_en` delay cell went into `enable_u_hub` beside its register and routed clean; the `bc_valid[1]` delay cell kept one M2 short against a 57 um M2 run of `net2769` through three routes |
| Top repair stage: a delay cell that other nets' M2 wires cross moves to the free site within 5 um with the fewest, keeping two free sites to new and resized neighbours | `release_1_4_sites`, `release_1_4_top` | six of nine delay cells moved to sites with no such wire; the repair route's first route left 0 markers and the finished database 0 shorts; the top went on to GDS and views |
| Interface: a tag's reissue while the release waits, the take two cycles before the output, an armed injection across resets, `STATUS[25:16]`, a transfer of the wrong size, `adm_ready` after a link-up or a reset, a mask-zero packet's latency, a raised quarantine interval; integration notes on the shift timing of `rst_n` | | documents only |

Records: `lrm_hub_spares`, `lrm_bank_spares`, `spares_integration`, `lrm_hub_b1`, `b1_bench_mutants`, `b1_timer_hold`, `timer_clarifications`, `credit_edges`, `lrm_hub_hold_repair`, `credit_build`, `release_1_4`, and the note `doc/eco_b1.rst`. Open:
- The three tops' port-register skew: 87.5 ps at SS on `u_clock_control.pin_event_q` against 50 ps (row `lrm_top*:clocks:port_skew/func/*` in `signoff/pending`), with its hold at FF at +2.6 ps; the tops' release runs and `make handoff` wait on it, and release 1.4 is not stated until it is mended.
- Own checks on the release_1_4 build (record `release_1_4`): the reset X checks (the RTL and the placed levels with spares), release latency, scan shift of every level of the three revisions, SLVT share, utilization and idle power (10.0% for base, B0 and B1) pass; flat timing misses hold at FF by 7.3 ps on `pin_event_q` (row `flat_timing`); the crossing comparison, the top models, the spare check and the bad inputs of the hand-off, flat timing, the crossing comparison, the top models and the repair route did not run before the session's stop.
- The bank's and the hub's setup margins: +1.3 and +1.6 ps, against +5.8 and +6.8 ps in release 1.3.
- The induction of the hub's queue bound (`make check-lane-depth`, row `lane_depth` in `signoff/pending`), which did not finish.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `lrm_pkg.sv` holds the sizes and the SECDED codes |
| `tb/` | Top-level testbench (`lrm_tb.sv`) and the macro and clock-gate models |
| `model/` | Python reference model and the two Murphi protocol models |
| `flow/` | ORFS configuration, constraints by level and mode, floorplan, grid, scan and report scripts |
| `signoff/` | Sign-off configuration per level, with the locked limits |
| `doc/` | Plan, interface specification, floorplan notes, protocol models, design review record |
| `runs/` | Run table (`runs.csv`), run records and layout pictures. A commit marked `*` in the table is the commit that added the row, since the run's own commit was not written down |
| `tests/cases/` | Inputs that the project's own checks must reject |

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator and Python 3. `make model` also needs Debian's `rumur`.

## Commands

The landing test is `make ci` (called by `.ci/run`). It runs `signoff run --only lock,design,bench,coverage,mutants` at every level, applies the B0 and B1 patches to copies of the tree and runs `signoff run --only lock,design,bench` on `lrm_bank_eco`, `lrm_top_eco`, `lrm_hub_b1` and `lrm_top_b1`, the bank's flow through global placement with its constraint and floorplan checks, the floorplan check on a bad input, and `signoff run --early` at every level.

| Command | What it does |
|---|---|
| `make sim TEST=workload` | One bench run; `make sim-all` runs all of them |
| `make model-check` | Bench trace against the reference model |
| `make model` | Protocol models (outside CI) |
| `make bank-place`, `make hub-place`, `make top-place` | Flow of each level to placement |
| `make bank-final`, `make hub-final` | Partition flow to GDS |
| `make bank-views`, `make hub-views` | Hand-off views of a routed partition, one corner a session |
| `make top-gds`, `make top-views` | Top to GDS on the partitions' views; its netlist and per-corner SPEF |
| `make signoff` | Every level of every revision (base, B0 and B1 in this tree) from a clean checkout to GDS, `signoff run` of each, and the own checks with their bad inputs, in side-by-side chains (4 h 16 min in run release_1_2, 4 h 55 min in run release_1_3); `SIGNOFF_RECORD=--record` records the figures, as for a release; step times in `build/signoff_logs/summary.txt` |
| `make eco-sim-all`, `make eco-bench-fails` | The B0 patch applied to a copy of the tree (`build/eco_src`): every bench run on it, and the patched bench failing on the base RTL |
| `make bank-eco`, `make bank-eco-views`, `make top-eco-gds` | The B0 change on the routed bank as a variant of its own, its views, and the top with them; `signoff/lrm_bank_eco.toml` and `lrm_top_eco.toml` judge them |
| `make check-flat-timing`, `check-clock-tree`, `check-utilization`, `check-idle-power`, `check-idle-power-eco`, `check-release-latency`, `eco-scan-shift` | Own checks on the final databases; `make signoff` also runs their `-fails` targets on stored bad inputs |
| `make bank-repair`, `make bank-congestion`, `make hub-congestion`, `make top-budgets` | The bank's two stages on its routed database (clock leaves, then repair), the partitions' congestion maps, the partitions' port budgets read from their views |
| `make handoff` | The hand-off set of every revision under `build/handoff/`, with a manifest (`make handoff-fails` shows it failing on a missing file) |
| `make sim-long` | The `saturation` run, outside the landing set |
| `make b1-src`, `make b1-sim-all`, `make b1-sim-long`, `make b1-model-check`, `make b1-bench-fails` | The B1 patch applied to a copy of the B0 tree (`build/b1_src`): every bench run on it, the model check, and the B1 bench and model failing on the B0 RTL |
| `make check-spares`, `make check-spares-fails`, `make check-constraints-fails` | The spare clusters on the placed and final levels and their bad input; the constraint check failing on a disabled root gate |
| `make hub-b1`, `make hub-b1-views`, `make top-b1-gds`, `make hub-b1-fails`, `make b1-scan-shift` | The B1 change on the routed hub's spares as a variant of its own, its views, the B1 top's GDS, the reconnection stopping on a taken spare, and the scan shift of the B1 hub and top; `signoff/lrm_hub_b1.toml` and `lrm_top_b1.toml` judge them |
| `make check-lane-depth`, `make check-lane-depth-fails` | Induction of the hub's queue bound in SymbiYosys (does not finish, row `lane_depth`), and its bad input |
| `make check-crossing-timing`, `make check-top-model`, `make top-handoff-views`, `make top-repair-short-case`, `make partition-images` | The top on the partitions' views against flat timing, the top's models against flat timing, the top's abstract and models, the repair route stage on a drawn short, the partitions' layout pictures |

## Sign-off status

Only SIGNOFF PASS from `signoff run` is sign-off. Every check that fails stands in `signoff/pending` with its figure and cause, and the rows of the project's own checks have keys without a colon. No row is a 'tool:' row: no fault of the command has been found.
