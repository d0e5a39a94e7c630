# Tuamotu-LRM

Tuamotu-LRM is the lookup-result merge and reorder buffer of one ingress pipeline of a 51.2 Tb/s switch. It admits each packet's 224-bit parser metadata, merges up to three lookup results per packet from the exact-match, LPM and TCAM-replacement engines in any order, and releases one 320-bit record per packet in admission order, one admission and one release per cycle at 1.0 GHz in ASAP7. It is built as four copies of one hardened bank (`lrm_bank`, 128 entries and six SRAM macros each), a hub (`lrm_hub`) and the top (`lrm_top`).

![Routed top level of run release_1_4_skew (commit a2c4030), signed off](runs/img/lrm_top_1_4_skew.png)

Release 1.4 is not stated yet, and release 1.3 stays the last release: the candidate is commit d98981f, whose levels are all signed off, but the top's hand-off views, which `make handoff` and the top-model check need, stopped at the slow corner on its build (see Open). This tree holds three revisions: the base, the B0 stepping in which a TCAM-replacement return wins an equal-priority tie, and the B1 stepping of the hub, in which the head-of-line timer holds its count while the release link is down, made in metal only on the hub's spares (plan, Spare cells and Steppings; design review record, third review). Every level's base layout holds spare cells, and the hub's credit logic at the links' edges is mended (a return needs a credit that the engine counted at an earlier edge; a release credit pulse counts only with the block's link-up of its own cycle). The figures below come from three runs on one build folder (records `runs/release_1_4.rst` and `runs/release_1_4_skew.rst`): `credit_build`, a `make signoff SIGNOFF_RECORD=--record` of commit 26fc3d6 on a clean clone, stopped while the tops were building, which built and signed off the bank and the hub; `release_1_4`, which went on step by step and signed off the B0 bank and the B1 hub and built the top; and `release_1_4_skew`, which took the top through its repair stage again with the port registers' clocks and judged the three tops and the own checks. In them **every level of the three revisions is signed off: SIGNOFF PASS for the bank, the hub, the B0 bank, the B1 hub and the three tops, and `signoff run --release` passes on all seven**, and flat timing passes on the three revisions in both modes at every corner. Release 1.3 (commit 027de15) is described in `doc/release.rst`, and `doc/integration.rst` holds the integration notes.

## Targets and measured results

Each figure names its run. Runs credit_build, release_1_4 and release_1_4_skew share one build folder, and the partitions' databases of credit_build are the ones that the tops hold.

| Target | Limit | Measured | Verdict |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz, WNS >= 0 | bank +1.3 ps and hub +1.6 ps (credit_build), B0 bank +1.3 ps (release_1_4), B1 hub +1.6 ps (so_hub_b1_buffer), top, B0 top and B1 top +18.1 ps (release_1_4_skew); flat +18.1 ps (base), +14.4 ps (B0), +12.1 ps (B1) at SS (own check, release_1_4_skew) | met |
| Hold at FF, 8 ps uncertainty | >= 0 | bank +2.8 ps, hub +5.2 ps (+3.3 ps at SS), B0 bank +2.8 ps, B1 hub +3.3 ps at SS, tops +2.8 ps; flat +2.8 ps for each revision | met |
| Scan shift at 100 MHz | setup and hold >= 0 | met at every level (sign-off's shift mode); flat shift passes at every corner on each revision (hold +9.2 ps at FF the least) | met |
| Merge endpoints with the 60 ps margin for the B0 change | >= 0 against the margin | -19.9 ps by the repair stage's reading on the bank of credit_build (-24.0 ps in release_1_3); the B0 bank closed at +1.3 ps | missed on the base, not needed by B0 |
| Admissions and releases per cycle, sustained, lookups answered 470 to 500 cycles after admission | >= 1.0 | 1.0 and 1.0, 508 to 509 of 512 tags in flight (the bench of the top's sign-off, release_1_4_skew) | met |
| Longest lookup latency at full rate | 384 to 512 cycles tolerated | 503 cycles at 128 entries (derived in `doc/interface.rst`, swept in the bench) | met |
| Release latency, three same-cycle returns | <= 10 cycles | 9 (own check, release_1_4_skew) | met |
| Bank and hub utilization, placed | 52% and 50%, each within one point | 52.5% and 50.0% (own check, release_1_4_skew) | met |
| Die | <= 63,127 um2 | 355.32 x 177.66 um (63,126.2 um2) | met |
| SLVT share | <= 35% | bank 17.6%, hub 17.1%, top cells 3.0%, chip 15.9% (own check, release_1_4_skew) | met |
| Plain channels | <= 12 um | 11.664 to 11.976 um | met |
| Static IR drop per rail | <= 0.5% partition, 2.5% top | bank 0.47%, hub 0.16% (credit_build), top 1.87% (release_1_4_skew) | met |
| Clock-pin slew at TT | <= 60 ps | bank 43.4 ps, hub 26.3 ps (credit_build), top 36.6 ps (release_1_4_skew) | met |
| Port-register skew | <= 50 ps | bank 38.6 ps, hub 30.2 ps (credit_build), top 39.5 ps at SS, 27.4 ps at TT, 30.9 ps at FF (release_1_4_skew; functional clock, worst corner) | met |
| Slew on data pins at SS | <= 320 ps | 0 pins over at every level | met |
| Routing and DRC | clean | 0 router violations, opens and shorts at every level of the three revisions; the DRC deck's check passes at every level | met |
| Idle standard-cell power | <= 15% of full load | 10.0% for the base, B0 and B1 (own checks, release_1_4_skew); estimates at the typical corner with typical-only memory models | met |
| B0 change | <= 300 cells added or moved, equivalent to the patched RTL | 80 added, 0 moved; equivalence, frozen, DRC and LVS pass (release_1_4) | met |
| B1 change | metal only, on the hub's spares | 0 cells added or moved, six spares reconnected; equivalence with the patched RTL and frozen pass (so_hub_b1_buffer) | met |
| Coverage, lines and branches | >= 90% | 100% lines and branches at the top (release_1_4_skew) | met |

## Status

Signed off, each with SIGNOFF PASS from `signoff run` and from `signoff run --release`:

| Configuration | Sign-off | Release run | Figures |
|---|---|---|---|
| `lrm_bank` | PASS, 27 checks (credit_build) | PASS, 28 checks (rel_lrm_bank) | setup +1.3 ps at SS, hold +2.8 ps at FF, port-register skew 38.6 ps, clock-pin slew 43.4 ps, IR drop 0.47% |
| `lrm_hub` | PASS, 26 checks (credit_build) | PASS, 27 checks (rel_lrm_hub) | setup +1.6 ps and hold +3.3 ps at SS, hold +5.2 ps at FF, port-register skew 30.2 ps, clock-pin slew 26.3 ps, IR drop 0.16% |
| `lrm_bank_eco` | PASS, 29 checks (release_1_4) | PASS, 30 checks (rel_lrm_bank_eco) | setup +1.3 ps, hold +2.8 ps; 80 cells added, 0 moved |
| `lrm_hub_b1` | PASS, 28 checks (so_hub_b1_buffer) | PASS, 29 checks (rel_lrm_hub_b1) | setup +1.6 ps, hold +3.3 ps; 0 cells added or moved, frozen and equivalence pass |
| `lrm_top` | PASS, 29 checks (so_top_1_4_skew) | PASS, 30 checks (rel_lrm_top_1_4_skew) | setup +18.1 ps at SS, hold +2.8 ps at FF, port-register skew 39.5 ps (`u_allocator.entry_q[1]`, SS), clock-pin slew 36.6 ps, IR drop 1.87%, DRC and router 0, crossings 11 of 11 |
| `lrm_top_eco` | PASS, 30 checks (so_top_eco_1_4_skew) | PASS, 31 checks (rel_lrm_top_eco_1_4_skew) | the base top's layout with the B0 bank; frozen and equivalence pass |
| `lrm_top_b1` | PASS, 30 checks (so_top_b1_1_4_skew) | PASS, 31 checks (rel_lrm_top_b1_1_4_skew) | the base top's layout with the B0 bank and the B1 hub |

The top's repair stage reads each port register's clock against the mean clock arrival of clk's registers before it repairs anything, and moves a register over 35 ps to a leaf of its own tree near the mean; the delay cells that only served such a register then come out while its hold keeps 18 ps, and the stage stops if a port register stays over 45 ps (bad input `make top-port-skew-case`). On this top it moved `u_clock_control.pin_event_q` off a local leaf at the end of a 45 um feed wire, from 87.5 ps after the mean at SS in sign-off to 5.5 ps before it at SS (5.2 ps at TT, 5.6 ps at FF), and took out nine delay cells (record `release_1_4_skew`).

`make handoff` has not run on this build. It needs the top's abstract and Liberty models at SS, TT and FF for each revision, and the top's hand-off view step (`flow/lrm_top/handoff_views.tcl`) stopped at the slow corner of the base top: with the delays annotated by SDF the top read setup 19.3 ps against 24.8 ps flat, and the step stops where the annotated delays do not give the derated timing; the typical and fast views were written (the fast one reads hold -2.1 ps flat with the models' constraints, which leave out the driving cell). Not traced. The hand-off set of release 1.3 is the last one collected (run handoff_1_3).

Open (each of the project's own terms stands in `signoff/pending` with its figure, cause and attempts):
- `make handoff` and `make check-top-model` on this build: the top's hand-off view step stopped at the slow corner (above); release 1.4 is stated once both pass.
- Own checks not run on this build before these records were written: `check-spares` and the bad inputs of flat timing (`flat_timing_small_negative`), the crossing comparison, the top models, the repair route's short, the spares, the constraints and the B1 spare taken. The other own checks and bad inputs ran and pass or fail as they must (record `release_1_4_skew`).
- The crossing comparison, own check (row `crossing_timing`): 123 partition pins read more than 5 ps kinder in the top's timing on the partitions' views than in flat timing (116 in release 1.3): setup into a bank up to 43.5 ps, into the hub up to 27.7 ps, out of a bank up to 52.2 ps (`u_bank0/quar0`, new on this tree's bank and not traced), out of the hub up to 12.5 ps; hold 9.4 to 13.5 ps (release_1_4_skew).
- The top's Liberty models, own check (row `top_model`): not judged on this build, whose view step stopped; in release 1.3 the return and release outputs read 13.0 and 11.7 ps later than flat timing at SS, every input within 2.3 ps.
- The 60 ps setup margin on the base bank's merge endpoints that the design review record (row R12) asks for the B0 change (row `b0_merge_margin`): -19.9 ps by the repair stage's reading on the bank of credit_build (-24.0 ps in release 1.3). The B0 bank signs off at +1.3 ps setup.
- The bank's and the hub's setup margins: +1.3 and +1.6 ps, against +5.8 and +6.8 ps in release 1.3.
- The induction of the hub's queue bound (`make check-lane-depth`, row `lane_depth`), which did not finish.

RTL freeze is declared at commit 21be8a5. Every later RTL change needs a reason from a report, a review or a failing test; the B0 and B1 changes are patches in `eco/`, applied to copies.

## Changes after release 1.3

These changes came after release 1.3 and make up the release 1.4 candidate. Each was first judged on its own in the run named; runs credit_build, release_1_4 and release_1_4_skew give their combined figures above.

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
| Flat timing judges the slack as the timer gives it and rounds only the table; bad input `flat_timing_small_negative` (worst setup -0.04 ps, printed -0.0) | `flat_round_case` | the case's constraints read -0.039996 ps in a small timer session; on the release_1_4_skew build the check passes in both modes at every corner (func setup +18.1 ps at SS, hold +2.8 ps at FF) |
| The tops' crossing entries for the handshakes, the synchronized resets and the held configuration name their destinations; the configuration entry also names the injection command's clock gate, whose enable ANDs the synchronized capture with the held `cfg_inject` | `so_top_1_4`, `so_top_eco_1_4`, `so_top_b1_1_4` | with the destinations alone the top's `crossings` failed on that gate's enable as unlisted; with the gate named, `crossings` passes, 11 of 11, on all three tops |
| The B1 reconnection gives the six spare inputs a spare BUFx2 of the timer's clusters in place of the link-up net, whose NOR2x1 also feeds the hub's root gate enable | `hub_b1_buffer`, `so_hub_b1_buffer` | the enable through the link-up from -14.3 to +12.1 ps at SS by the flow's timing; B1 hub SIGNOFF PASS, 28 checks |
| Top repair stage: up to six hold rounds; a hold path that no delay cell can take within the setup margin has its cells moved to RVT where 15 ps of setup stay; delay cells legalize with two free sites on each side | `release_1_4` | the chip input `ret_em_valid` into `u_clock_control.pin_event_q` from -2.1 to +0.3 ps of hold at FF by the stage's reading (port buffer to RVT, setup 24.8 ps); with one free site, two M2 shorts beside the delay cell of `hub_cg_en` stopped the repair route, and with two the legalizer moved it one site and two shorts on its nets came back against the hub's west record nets on M2 |
| Top repair stage: a delay cell joins the placement group of the cell whose pin it drives | `release_1_4_group` | the `hub_cg_en` delay cell went into `enable_u_hub` beside its register and routed clean; the `bc_valid[1]` delay cell kept one M2 short against a 57 um M2 run of `net2769` through three routes |
| Top repair stage: a delay cell that other nets' M2 wires cross moves to the free site within 5 um with the fewest, keeping two free sites to new and resized neighbours | `release_1_4_sites`, `release_1_4_top` | six of nine delay cells moved to sites with no such wire; the repair route's first route left 0 markers and the finished database 0 shorts; the top went on to GDS and views |
| Interface: a tag's reissue while the release waits, the take two cycles before the output, an armed injection across resets, `STATUS[25:16]`, a transfer of the wrong size, `adm_ready` after a link-up or a reset, a mask-zero packet's latency, a raised quarantine interval; integration notes on the shift timing of `rst_n` | | documents only |
| Top repair stage: each port register over 35 ps from the mean clock arrival of clk's registers moves to a leaf of its own tree within 40 um; a leaf buffer left empty stays as a load of its feed net, its output open; the delay cells that served the moved register alone come out while its hold at FF keeps 18 ps; the stage stops on a port register over 45 ps (bad input `make top-port-skew-case`) | `release_1_4_skew` | `u_clock_control.pin_event_q` from 87.5 ps after the mean at SS to 5.5 ps before it, nine delay cells out, the stage's repair ending at setup +28.2 ps and hold +2.8 ps (+24.8 and +0.3 ps with the late clock); taken out with its feed net routed again, the empty leaf's buffer had left the feed net's other leaves 10 to 20 ps early and sign-off failed setup by 1.8 ps and hold by 13.7 ps |

Records: `lrm_hub_spares`, `lrm_bank_spares`, `spares_integration`, `lrm_hub_b1`, `b1_bench_mutants`, `b1_timer_hold`, `timer_clarifications`, `credit_edges`, `lrm_hub_hold_repair`, `credit_build`, `release_1_4`, `release_1_4_skew`, and the note `doc/eco_b1.rst`.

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
| `make check-crossing-timing`, `make check-top-model`, `make top-handoff-views`, `make top-repair-short-case`, `make top-port-skew-case`, `make partition-images` | The top on the partitions' views against flat timing, the top's models against flat timing, the top's abstract and models, the repair route stage on a drawn short, the repair stage on the routed top with its port-register step's reach at zero, the partitions' layout pictures |

## Sign-off status

Only SIGNOFF PASS from `signoff run` is sign-off. Every check that fails stands in `signoff/pending` with its figure and cause, and the rows of the project's own checks have keys without a colon. No row is a 'tool:' row: no fault of the command has been found.
